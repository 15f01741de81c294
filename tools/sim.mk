# simulator for the project's own checks; gate-level runs take the kit's cell models without their timing
SIM_RUN = $(SIMULATOR) sim -nospecify --threads 4 --top
SIM_INCDIR = +incdir+
