# netlist simulations: scan shift, reset from X and the clock switches, and the core latency on the RTL
include tools/simulator.mk

SIM_DIR := build/sim
SIM_WORK := $(SIM_DIR)
SIM_LANE_NETLIST := $(rtm_lane_DIR)/2_place.v
SIM_TOP_NETLIST := $(amur_rtm_DIR)/2_place.v
SIM_LANE_SCAN_REPORT := $(rtm_lane_DIR)/reports/scan_chains.rpt
SIM_TOP_SCAN_REPORT := $(amur_rtm_DIR)/reports/scan_chains.rpt
SIM_SRAM_MODEL := tb/models/$(SRAM).sv
SIM_PARTITIONS := 8

# cell models from the kit's Liberty, kept in the build folder only
SIM_CELLS := $(SIM_DIR)/cells
SIM_CELL_LEFS := $(sort $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
SIM_CELL_OPTIONS := --lef $(SIM_CELL_LEFS) --physical 'TAPCELL*' 'FILLER*' 'DECAP*'

# every gate switches in 1 ps and every flop in 20 ps, for both edges: a steady 1 GHz phase stays 500 ps,
# and no chain of clock buffers in the netlist outruns a flop's output
SIM_UNIT_DELAY := unit:1:20

# the specification's switch limits: no pulse under 500 ps, done within 8 cycles of the slower clock
SWITCH_MIN_PULSE := 500
SWITCH_MAX_COMPLETION := 16000
SWITCH_COUNT := 9

# a phase in a switch window may be no shorter than the steady phase of the same level at the same probe, so at
# the corners the buffers' duty-cycle distortion is allowed and any shortening by the switch itself is not
SWITCH_MAX_SHORTENING := 0

$(SIM_CELLS)/cells.v $(SIM_CELLS)/cells_unit.v $(SIM_CELLS)/cells_SS.v &: scripts/cell_models.py
	@echo "cell models: SS"
	@$(PYTHON) scripts/cell_models.py --lib $(call corner_libs,SS) $(SIM_CELL_OPTIONS) \
	  --write none=$(SIM_CELLS)/cells.v $(SIM_UNIT_DELAY)=$(SIM_CELLS)/cells_unit.v table=$(SIM_CELLS)/cells_SS.v

$(SIM_CELLS)/cells_FF.v: scripts/cell_models.py
	@echo "cell models: FF"
	@$(PYTHON) scripts/cell_models.py --lib $(call corner_libs,FF) $(SIM_CELL_OPTIONS) --write table=$@

# $(call sim_verdict,work folder,check arguments): the run and its check both have to pass
sim_verdict = sim_status=$$?; $(PYTHON) scripts/netlist_sim_check.py $(2) > $(1)/result.txt; check_status=$$?; \
  cat $(1)/result.txt; test $$sim_status -eq 0 || echo "simulation exit $$sim_status, log $(1)/sim.log"; \
  test $$sim_status -eq 0 -a $$check_status -eq 0

# each chain shifts twice its length, so that every chain shows a whole stream behind its flops
scan_cycles = $$(awk '/^chain/ { if ($$6 > longest) longest = $$6 } END { print 2 * longest + 100 }' $(1))

.PHONY: lane-scan-sim top-scan-sim lane-reset-sim top-reset-sim switch-sim switch-sim-unit switch-sim-SS switch-sim-FF \
  latency-sim sims sims-selftest

# scan shift: test_mode and scan_en high, every chain at once
lane-scan-sim: $(SIM_CELLS)/cells.v $(SIM_LANE_NETLIST) $(SIM_LANE_SCAN_REPORT)
	@mkdir -p $(SIM_WORK)/scan/rtm_lane
	@printf '%s\n' $(SIM_CELLS)/cells.v $(SIM_SRAM_MODEL) $(SIM_LANE_NETLIST) tb/netlist/scan_shifter.sv \
	  tb/netlist/rtm_lane_scan_tb.sv > $(SIM_WORK)/scan/rtm_lane/files.f
	@echo "scan simulation: $(SIM_LANE_NETLIST)"
	@$(call run_simulation,$(SIM_WORK)/scan/rtm_lane/files.f,rtm_lane_scan_tb,$(SIM_WORK)/scan/rtm_lane/sim.log,\
	  +cycles=$(call scan_cycles,$(SIM_LANE_SCAN_REPORT))); \
	  $(call sim_verdict,$(SIM_WORK)/scan/rtm_lane,scan --log $(SIM_WORK)/scan/rtm_lane/sim.log --report $(SIM_LANE_SCAN_REPORT))

top-scan-sim: $(SIM_CELLS)/cells.v $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_LANE_SCAN_REPORT) $(SIM_TOP_SCAN_REPORT)
	@mkdir -p $(SIM_WORK)/scan/amur_rtm
	@printf '%s\n' $(SIM_CELLS)/cells.v $(SIM_SRAM_MODEL) $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) \
	  tb/netlist/scan_shifter.sv tb/netlist/amur_rtm_scan_tb.sv > $(SIM_WORK)/scan/amur_rtm/files.f
	@echo "scan simulation: $(SIM_TOP_NETLIST) with $(SIM_LANE_NETLIST)"
	@$(call run_simulation,$(SIM_WORK)/scan/amur_rtm/files.f,amur_rtm_scan_tb,$(SIM_WORK)/scan/amur_rtm/sim.log,\
	  +cycles=$(call scan_cycles,$(SIM_LANE_SCAN_REPORT) $(SIM_TOP_SCAN_REPORT))); \
	  $(call sim_verdict,$(SIM_WORK)/scan/amur_rtm,scan --log $(SIM_WORK)/scan/amur_rtm/sim.log \
	  --report $(SIM_TOP_SCAN_REPORT) --partition-report $(SIM_LANE_SCAN_REPORT) --partitions $(SIM_PARTITIONS))

# reset from X in four states, clocks at the func64 periods
lane-reset-sim: $(SIM_CELLS)/cells.v $(SIM_LANE_NETLIST)
	@mkdir -p $(SIM_WORK)/reset/rtm_lane
	@printf '%s\n' $(SIM_CELLS)/cells.v $(SIM_SRAM_MODEL) $(SIM_LANE_NETLIST) tb/netlist/rtm_lane_reset_tb.sv \
	  > $(SIM_WORK)/reset/rtm_lane/files.f
	@echo "reset simulation: $(SIM_LANE_NETLIST)"
	@$(call run_simulation,$(SIM_WORK)/reset/rtm_lane/files.f,rtm_lane_reset_tb,$(SIM_WORK)/reset/rtm_lane/sim.log,); \
	  $(call sim_verdict,$(SIM_WORK)/reset/rtm_lane,reset --log $(SIM_WORK)/reset/rtm_lane/sim.log)

top-reset-sim: $(SIM_CELLS)/cells.v $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	@mkdir -p $(SIM_WORK)/reset/amur_rtm
	@printf '%s\n' $(SIM_CELLS)/cells.v $(SIM_SRAM_MODEL) $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) \
	  tb/netlist/amur_rtm_netlist_tb.sv > $(SIM_WORK)/reset/amur_rtm/files.f
	@echo "reset simulation: $(SIM_TOP_NETLIST) with $(SIM_LANE_NETLIST)"
	@$(call run_simulation,$(SIM_WORK)/reset/amur_rtm/files.f,amur_rtm_netlist_tb,$(SIM_WORK)/reset/amur_rtm/sim.log,\
	  +test=reset); \
	  $(call sim_verdict,$(SIM_WORK)/reset/amur_rtm,reset --log $(SIM_WORK)/reset/amur_rtm/sim.log)

# the nine clock switches, each both ways through the rate register under traffic
define switch_rules
switch-sim-$(1): $(SIM_CELLS)/$(2) $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) scripts/switch_probes.py
	@mkdir -p $(SIM_WORK)/switch/$(1)
	@$(PYTHON) scripts/switch_probes.py --top $(SIM_TOP_NETLIST) --lane $(SIM_LANE_NETLIST) \
	  --out $(SIM_WORK)/switch/$(1)/switch_probes.svh
	@printf '%s\n' $(SIM_CELLS)/$(2) $(SIM_SRAM_MODEL) $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST) \
	  tb/netlist/clock_switch_monitor.sv tb/netlist/amur_rtm_netlist_tb.sv > $(SIM_WORK)/switch/$(1)/files.f
	@echo "switch simulation, $(1) delays: $(SIM_TOP_NETLIST) with $(SIM_LANE_NETLIST)"
	@$$(call run_simulation,$(SIM_WORK)/switch/$(1)/files.f,amur_rtm_netlist_tb,$(SIM_WORK)/switch/$(1)/sim.log,\
	  +define+SWITCH_PROBES +incdir+$(SIM_WORK)/switch/$(1) +test=switch); \
	  $$(call sim_verdict,$(SIM_WORK)/switch/$(1),switch --log $(SIM_WORK)/switch/$(1)/sim.log --tag $(1) \
	  --switches $(SWITCH_COUNT) --max-completion $(SWITCH_MAX_COMPLETION) --max-shortening $(SWITCH_MAX_SHORTENING) $(3))
endef

# the pulse limit holds at unit delays; at the corners the kit's unequal rise and fall narrow one phase of every
# clock, switch or not, so there the switch is held to the steady path instead
$(eval $(call switch_rules,unit,cells_unit.v,--min-pulse $(SWITCH_MIN_PULSE)))
$(eval $(call switch_rules,SS,cells_SS.v,))
$(eval $(call switch_rules,FF,cells_FF.v,))

switch-sim: switch-sim-unit switch-sim-SS switch-sim-FF
	@cat $(foreach tag,unit SS FF,$(SIM_WORK)/switch/$(tag)/result.txt) | grep "^FIGURE"

# the shortening check must fail on the SS log with one core phase 1 ps short of the steady path, and at SS on a
# copy of the top whose core switch has an AND gate for its clock gate
SWITCH_SELFTEST := $(SIM_WORK)/selftest/switch
SWITCH_CHECK_SS := --switches $(SWITCH_COUNT) --max-completion $(SWITCH_MAX_COMPLETION) \
  --max-shortening $(SWITCH_MAX_SHORTENING) --tag SS

.PHONY: switch-sim-selftest
switch-sim-selftest: switch-sim-SS
	@mkdir -p $(SWITCH_SELFTEST)
	@awk '/^SWITCH core pulses/ { for (i = 1; i < NF; i++) if ($$i == "switched_low") $$(i + 1) -= 1 } { print }' \
	  $(SIM_WORK)/switch/SS/sim.log > $(SWITCH_SELFTEST)/short_low.log
	@! $(PYTHON) scripts/netlist_sim_check.py switch --log $(SWITCH_SELFTEST)/short_low.log $(SWITCH_CHECK_SS) \
	  > $(SWITCH_SELFTEST)/short_low.txt
	@grep -q "CHECK FAIL: core: low phase of .* 1 ps shorter than the steady path" $(SWITCH_SELFTEST)/short_low.txt
	@grep "CHECK FAIL" $(SWITCH_SELFTEST)/short_low.txt
	@$(PYTHON) scripts/netlist_mutate.py $(SIM_TOP_NETLIST) $(SWITCH_SELFTEST)/top_ungated.v \
	  ungate --instance u_core_clock.u_switch.u_gate_a
	@! $(MAKE) --no-print-directory switch-sim-SS SIM_TOP_NETLIST=$(SWITCH_SELFTEST)/top_ungated.v \
	  SIM_WORK=$(SWITCH_SELFTEST)/ungated > $(SWITCH_SELFTEST)/ungated.log 2>&1
	@grep -q "CHECK FAIL: core: .* phase of .* in a switch window" $(SWITCH_SELFTEST)/ungated/switch/SS/result.txt
	@grep "^core\|CHECK FAIL" $(SWITCH_SELFTEST)/ungated/switch/SS/result.txt
	@echo "2 passed, 0 failed"

# latency at minimum fill inside the top, measured by the probe beside the top-level testbench, in one run of the
# testbench for each case and starting rate (run:GT/s)
bench_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))

LATENCY_RUNS := minfill:64 minfill:32 ppm_plus:64 ppm_plus:32 ppm_minus:64 ppm_minus:32 rate_switch:64 rate_switch:32
LATENCY_RTL = $(TOP_RTL)

latency-sim:
	@mkdir -p $(SIM_WORK)/latency
	@printf '%s\n' $(LATENCY_RTL) $(call bench_files,$(TOP_DESIGN_JSON)) tb/amur_rtm_latency_probe.sv \
	  > $(SIM_WORK)/latency/files.f
	@echo "latency simulation on the RTL: $(LATENCY_RUNS)"
	@failed=0; \
	  for run in $(LATENCY_RUNS); do \
	    log=$(SIM_WORK)/latency/$${run%:*}_$${run#*:}.log; \
	    $(call run_simulation,$(SIM_WORK)/latency/files.f,amur_rtm_tb amur_rtm_latency_probe,$$log,\
	      +test=$${run%:*} +latency_rate=$${run#*:}); \
	    sim_status=$$?; grep "^LATENCY\|^BENCH" $$log; \
	    test $$sim_status -eq 0 || { echo "simulation exit $$sim_status, log $$log"; failed=$$((failed + 1)); }; \
	  done; \
	  echo "latency runs failed: $$failed of $(words $(LATENCY_RUNS))"; \
	  test $$failed -eq 0

# the probe must fail every case on a copy whose slices take three more cycles to their output registers
LATENCY_SELFTEST := $(SIM_WORK)/latency/selftest

.PHONY: latency-selftest
latency-selftest:
	@mkdir -p $(LATENCY_SELFTEST)
	@cp rtl/rtm_lane_slice.sv $(LATENCY_SELFTEST)/rtm_lane_slice.sv
	@patch --quiet --fuzz=0 $(LATENCY_SELFTEST)/rtm_lane_slice.sv tb/amur_rtm_latency_selftest.patch
	@! $(MAKE) --no-print-directory latency-sim SIM_WORK=$(LATENCY_SELFTEST) \
	  LATENCY_RTL="$(patsubst rtl/rtm_lane_slice.sv,$(LATENCY_SELFTEST)/rtm_lane_slice.sv,$(TOP_RTL))" \
	  > $(LATENCY_SELFTEST)/latency.log 2>&1
	@grep "^LATENCY FAIL .* worst" $(LATENCY_SELFTEST)/latency.log
	@! grep "^LATENCY PASS" $(LATENCY_SELFTEST)/latency.log
	@grep -q "^LATENCY FAIL min_fill at 64 GT/s: worst 9 " $(LATENCY_SELFTEST)/latency.log
	@echo "latency self-test: every case fails on the longer copy"

sims: lane-scan-sim top-scan-sim lane-reset-sim top-reset-sim switch-sim latency-sim

# each check must fail on a netlist copy with one fault put in
SIM_SELFTEST := $(SIM_DIR)/selftest

sims-selftest: $(SIM_CELLS)/cells.v $(SIM_CELLS)/cells_unit.v $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	@mkdir -p $(SIM_SELFTEST)
	@$(PYTHON) scripts/netlist_mutate.py $(SIM_LANE_NETLIST) $(SIM_SELFTEST)/lane_skip_flop.v skip-flop
	@! $(MAKE) --no-print-directory lane-scan-sim SIM_LANE_NETLIST=$(SIM_SELFTEST)/lane_skip_flop.v \
	  SIM_WORK=$(SIM_SELFTEST)/skip_flop > $(SIM_SELFTEST)/skip_flop.log 2>&1
	@grep -q "CHECK FAIL: chain" $(SIM_SELFTEST)/skip_flop/scan/rtm_lane/result.txt
	@grep "CHECK FAIL" $(SIM_SELFTEST)/skip_flop/scan/rtm_lane/result.txt | head -4
	@$(PYTHON) scripts/netlist_mutate.py $(SIM_LANE_NETLIST) $(SIM_SELFTEST)/lane_open_valid.v \
	  open-pin --instance 'u_tx.tx_valid' --pin D
	@! $(MAKE) --no-print-directory lane-reset-sim SIM_LANE_NETLIST=$(SIM_SELFTEST)/lane_open_valid.v \
	  SIM_WORK=$(SIM_SELFTEST)/open_valid > $(SIM_SELFTEST)/open_valid.log 2>&1
	@grep -q "CHECK FAIL: .* unknown control output, idle" $(SIM_SELFTEST)/open_valid/reset/rtm_lane/result.txt
	@grep -q "RESET output tx_valid unknown in [1-9]" $(SIM_SELFTEST)/open_valid/reset/rtm_lane/result.txt
	@grep "CHECK FAIL\|tx_valid" $(SIM_SELFTEST)/open_valid/reset/rtm_lane/result.txt
	@$(PYTHON) scripts/netlist_mutate.py $(SIM_TOP_NETLIST) $(SIM_SELFTEST)/top_ungated.v \
	  ungate --instance u_core_clock.u_switch.u_gate_a
	@! $(MAKE) --no-print-directory switch-sim-unit SIM_TOP_NETLIST=$(SIM_SELFTEST)/top_ungated.v \
	  SIM_WORK=$(SIM_SELFTEST)/ungated > $(SIM_SELFTEST)/ungated.log 2>&1
	@grep -q "CHECK FAIL: core: pulse of" $(SIM_SELFTEST)/ungated/switch/unit/result.txt
	@grep "CHECK FAIL" $(SIM_SELFTEST)/ungated/switch/unit/result.txt
	@$(MAKE) --no-print-directory switch-sim-selftest
	@$(MAKE) --no-print-directory latency-selftest
	@echo "5 passed, 0 failed"
