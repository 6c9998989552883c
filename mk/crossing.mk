# CROSSINGS UNDER RESETS

.PHONY: crossing-test

# The base RTL and both 32-byte revisions' copies, each at the base's and the speed grade's core periods
crossing-test: eco-source eco-id-source
	bash tests/sim/crossing_hold.sh rtl
	bash tests/sim/crossing_hold.sh $(ECO_SOURCE)/rtl
	bash tests/sim/crossing_hold.sh $(ECO_ID_SOURCE)/rtl
