# the simulator as the project's own checks run it, four-state and without
# cell delays: the testbench top follows, then the sources
CHECK_SIM_THREADS ?= 4
CHECK_SIM = $(SIM_EXE) sim -nospecify --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --top
