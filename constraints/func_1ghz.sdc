# units: ps and fF
# The 1 GHz speed grade (level let_builder_1ghz): the func constraints with the core clock at
# 1,000 ps. Every other figure, the port budgets in picoseconds included, is as released.
set core_period 1000
source constraints/func.sdc
