# settings of the stages from the clock tree on, apart from the floorplan's so that a change here
# reruns only those stages
DERIVATIVE_LATE := ECO_SEPARATE_MOVES=1 ECO_SEPARATE_JOINS=1 CLOCK_GATE_CLEARANCE=1
