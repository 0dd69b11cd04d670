# four-state simulation for the reset check and the assertion run; the simulator compiles and
# runs in one call, starts every variable at X and exits 1 on $error
SIM_CHECK_THREADS ?= 4

# simulation of top $(1) over files $(2)
sim_check_command = $(SIM_EXE) sim $(SIM_OPTIONS) --threads $(SIM_CHECK_THREADS) \
  --build-threads $(SIM_CHECK_THREADS) --top $(1) $(2)

# the same with timescale $(3) for the files that set none
sim_bench_command = $(call sim_check_command,$(1),--timescale $(3) $(2))
