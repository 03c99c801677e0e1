# four-state simulator for the netlist simulations
SIM_EXE := poppy
SIM_TIMEOUT := 1800
SIM_VERSION := $(shell $(SIM_EXE) --version 2>/dev/null | head -1)

# $(call run_simulation,file list,top modules,log,defines include folders and plusargs); the caller judges the exit code
run_simulation = timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(1) $(foreach top,$(2),--top $(top)) --seed 1 --timescale 1ps/1ps $(4) > $(3) 2>&1

# $(call random_start,module,seed): every flop of the module starts from a random two-state value, as plusargs of
# a regression run (commas for spaces); the later seed takes the place of the one above
random_start = --two-state=random,--two-state-module,$(1),--seed,$(2)
