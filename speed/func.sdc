# Functional mode of the 1.1 GHz speed grade: the base's constraints with the core clock at 908 ps. The limit is
# 0.909 ns; 908 ps gives the testbench's clock, which has 1 ps resolution, a whole 454 ps half period.
set speed_grade_period 908
source constraints/func.sdc
