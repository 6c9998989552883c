# CLOCK TREE OF THE SPEED GRADE

# The speed grade's tree takes the base's settings: no register is clocked later than the tree leaves it.
SPEED_CTS_ARGS =
