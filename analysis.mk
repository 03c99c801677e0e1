# timing across the hierarchy, clock insertion, floorplan figures and sign-off power, beyond what sign-off measures
ANALYSIS_DIR := build/analysis
ANALYSIS_TARGETS := signoff/targets.toml
ANALYSIS_JOBS := 4
ANALYSIS_TIMEOUT := 3600

# each level's netlist and parasitics as sign-off extracted them; CORNER is put in per session
LANE_SIGNOFF_DIR := build/signoff/rtm_lane
TOP_SIGNOFF_DIR := build/signoff/amur_rtm
FLAT_LANE_NETLIST := $(LANE_SIGNOFF_DIR)/layout/final.v
FLAT_LANE_SPEF := $(LANE_SIGNOFF_DIR)/parasitics/CORNER.spef
FLAT_TOP_NETLIST := $(TOP_SIGNOFF_DIR)/layout/final.v
FLAT_TOP_SPEF := $(TOP_SIGNOFF_DIR)/parasitics/CORNER.spef
SIGNOFF_REPORT := $(TOP_SIGNOFF_DIR)/report.json

# the roots that the layout flow counts insertion from: the top's core switch and the partition's lane switch
CORE_CLOCK_ROOT := $(firstword $(amur_rtm_CLOCK_ROOTS))
LANE_CLOCK_ROOT := $(lastword $(rtm_lane_CLOCK_ROOTS))
CLOCK_MODES := func64 func32

FLAT_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef $(FLAT_LANE_SPEF)
ANALYSIS_RUN = --targets $(ANALYSIS_TARGETS) --jobs $(ANALYSIS_JOBS) --timeout $(ANALYSIS_TIMEOUT)
FLOORPLAN_LEFS = $(KIT_LEFS) $(LANE_ABSTRACT)/rtm_lane.lef $(SRAM_LEF)

.PHONY: analysis flat-timing clock-insertion lane-clock-insertion floorplan-figures signoff-figures analysis-selftest

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --modes $(MODES) --corners $(LATE_CORNERS) \
	  --check-modes $(CHECK_MODES) --out $(ANALYSIS_DIR)/flat_timing $(ANALYSIS_RUN)

clock-insertion:
	$(PYTHON) scripts/clock_insertion.py --level flat $(FLAT_INPUTS) --core-root $(CORE_CLOCK_ROOT) \
	  --lane-root $(LANE_CLOCK_ROOT) --modes $(CLOCK_MODES) --corners $(LATE_CORNERS) \
	  --out $(ANALYSIS_DIR)/clock_insertion $(ANALYSIS_RUN)

# the partition alone: its lane clocks, and its share of the core clock from the port
lane-clock-insertion:
	$(PYTHON) scripts/clock_insertion.py --level lane --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef $(FLAT_LANE_SPEF) \
	  --core-root clk_core --lane-root $(LANE_CLOCK_ROOT) --modes $(CLOCK_MODES) --corners $(LATE_CORNERS) \
	  --out $(ANALYSIS_DIR)/lane_clock_insertion $(ANALYSIS_RUN)

floorplan-figures:
	$(PYTHON) scripts/floorplan_figures.py --lane-def $(rtm_lane_DIR)/final.def --lane-netlist $(rtm_lane_DIR)/final.v \
	  --top-def $(TOP_OUT_DIR)/final.def --top-netlist $(TOP_OUT_DIR)/final.v --lef $(FLOORPLAN_LEFS) \
	  --targets $(ANALYSIS_TARGETS)

signoff-figures:
	$(PYTHON) scripts/signoff_figures.py $(SIGNOFF_REPORT)

# every step runs, and any failure fails the whole
analysis:
	@failed=0; for step in flat-timing clock-insertion lane-clock-insertion floorplan-figures signoff-figures hold-classes \
	  lane-hold-classes hold-total power-split spare-check; do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; echo "analysis: $$failed steps failed"; test $$failed -eq 0

# each script must fail on a tighter target or a missing input, and flat timing also on a top whose inferred clock
# gates have their test enable tied high, through which the timer passes no rising edge
ANALYSIS_SELFTEST := $(ANALYSIS_DIR)/selftest
TIGHT_TARGETS := tests/cases/analysis/tight_targets.toml

analysis-selftest:
	@mkdir -p $(ANALYSIS_SELFTEST)
	@! $(MAKE) --no-print-directory floorplan-figures ANALYSIS_TARGETS=$(TIGHT_TARGETS) > $(ANALYSIS_SELFTEST)/floorplan.log 2>&1
	@grep "^FAIL" $(ANALYSIS_SELFTEST)/floorplan.log
	@! $(MAKE) --no-print-directory flat-timing FLAT_TOP_SPEF=$(ANALYSIS_SELFTEST)/missing.spef \
	  > $(ANALYSIS_SELFTEST)/flat_missing_spef.log 2>&1
	@grep -m1 "missing.spef does not exist" $(ANALYSIS_SELFTEST)/flat_missing_spef.log
	@! $(MAKE) --no-print-directory lane-clock-insertion ANALYSIS_TARGETS=$(TIGHT_TARGETS) CLOCK_MODES=func64 \
	  LATE_CORNERS=SS ANALYSIS_DIR=$(ANALYSIS_SELFTEST) > $(ANALYSIS_SELFTEST)/lane_clock.log 2>&1
	@grep "lane: insertion .* more than\|lane: skew .* more than" $(ANALYSIS_SELFTEST)/lane_clock.log
	@! $(MAKE) --no-print-directory signoff-figures SIGNOFF_REPORT=$(ANALYSIS_SELFTEST)/missing.json \
	  > $(ANALYSIS_SELFTEST)/signoff_missing.log 2>&1
	@grep "can't read" $(ANALYSIS_SELFTEST)/signoff_missing.log
	@! $(MAKE) --no-print-directory hold-classes HOLD_CLASSES_SPEF=$(ANALYSIS_SELFTEST)/missing.spef \
	  HOLD_CLASSES_DIR=$(ANALYSIS_SELFTEST)/hold_classes > $(ANALYSIS_SELFTEST)/hold_missing_spef.log 2>&1
	@grep -m1 "missing.spef does not exist" $(ANALYSIS_SELFTEST)/hold_missing_spef.log
	@sed -E '/^ *ICGx[^ ]+ +\\clockgate/,/;/ s/\.SE\([^)]*\)/.SE(1'\''b1)/' $(FLAT_TOP_NETLIST) \
	  > $(ANALYSIS_SELFTEST)/held_gates.v
	@! $(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(ANALYSIS_SELFTEST)/held_gates.v MODES=shift \
	  LATE_CORNERS=SS ANALYSIS_DIR=$(ANALYSIS_SELFTEST) > $(ANALYSIS_SELFTEST)/flat_held_gates.log 2>&1
	@grep "registers behind clock gates in the top lack" $(ANALYSIS_SELFTEST)/flat_held_gates.log
	@echo "6 passed, 0 failed"

# hold cells of the routed top by class of path, with their slack and the slack left without them
HOLD_CLASSES_DIR := $(ANALYSIS_DIR)/hold_classes
HOLD_CLASSES_ODB := $(TOP_OUT_DIR)/final.odb
HOLD_CLASSES_SPEF := $(TOP_OUT_DIR)/final.spef
HOLD_CLASSES_MODES := $(MODES)
# corners in the flow's order, so that the same corner's library defines every cell and its arcs
HOLD_CLASSES_CORNERS := $(LATE_CORNERS)
HOLD_CLASSES_STAGES := tree=$(amur_rtm_DIR)/3_cts.v route=$(amur_rtm_DIR)/4_route.v
HOLD_CLASSES_RECEIVE := rx*_data[*] rx*_valid
HOLD_CLASSES_RECEIVE_MODES := $(CHECK_MODES)
BUS_CLOCK_ROOT := $(lastword $(amur_rtm_CLOCK_ROOTS))

.PHONY: hold-classes lane-hold-classes hold-total hold-total-selftest
hold-classes:
	@$(amur_rtm_PNR_ENV) $(amur_rtm_LATE_ENV) $(PYTHON) scripts/hold_classes.py classes --level top \
	  --layout "$(PNR_EXE)" --odb $(HOLD_CLASSES_ODB) --spef $(HOLD_CLASSES_SPEF) --sdc-pattern $(call sdc,amur_rtm,MODE) \
	  --modes $(HOLD_CLASSES_MODES) --corners $(HOLD_CLASSES_CORNERS) --class-corner FF \
	  --margin $(call setting,amur_rtm,HOLD_MARGIN) --partition rtm_lane --bus-root $(BUS_CLOCK_ROOT) \
	  --receive-ports $(foreach port,$(HOLD_CLASSES_RECEIVE),'$(port)') --receive-modes $(HOLD_CLASSES_RECEIVE_MODES) \
	  --stage-netlists $(HOLD_CLASSES_STAGES) \
	  --out $(HOLD_CLASSES_DIR) --jobs $(ANALYSIS_JOBS) --threads $(PNR_THREADS) --timeout $(ANALYSIS_TIMEOUT)

# the routed partition on its own constraints, one instance's worth
HOLD_CLASSES_LANE_DIR := $(ANALYSIS_DIR)/lane_hold_classes
HOLD_CLASSES_LANE_ODB := $(rtm_lane_DIR)/final.odb
HOLD_CLASSES_LANE_SPEF := $(rtm_lane_DIR)/final.spef
HOLD_CLASSES_LANE_STAGES := tree=$(rtm_lane_DIR)/3_cts.v route=$(rtm_lane_DIR)/4_route.v
HOLD_CLASSES_LANE_RECEIVE := rx_data[*] rx_valid

lane-hold-classes:
	@$(rtm_lane_PNR_ENV) $(rtm_lane_LATE_ENV) $(PYTHON) scripts/hold_classes.py classes --level partition \
	  --layout "$(PNR_EXE)" --odb $(HOLD_CLASSES_LANE_ODB) --spef $(HOLD_CLASSES_LANE_SPEF) \
	  --sdc-pattern $(call sdc,rtm_lane,MODE) --modes $(HOLD_CLASSES_MODES) --corners $(HOLD_CLASSES_CORNERS) \
	  --class-corner FF --margin $(call setting,rtm_lane,HOLD_MARGIN) \
	  --receive-ports $(foreach port,$(HOLD_CLASSES_LANE_RECEIVE),'$(port)') \
	  --receive-modes $(HOLD_CLASSES_RECEIVE_MODES) --stage-netlists $(HOLD_CLASSES_LANE_STAGES) \
	  --out $(HOLD_CLASSES_LANE_DIR) --jobs $(ANALYSIS_JOBS) --threads $(PNR_THREADS) --timeout $(ANALYSIS_TIMEOUT)

# hold cells over the hierarchy from the two runs above: the top's own and each partition instance's
HOLD_TOTAL_MAX := 3833
HOLD_TOTAL_TOP := $(HOLD_CLASSES_DIR)/hold_cells.json
HOLD_TOTAL_LANE := $(HOLD_CLASSES_LANE_DIR)/hold_cells.json
HOLD_TOTAL_OUT := $(ANALYSIS_DIR)/hold_total.txt

hold-total:
	@$(PYTHON) scripts/hold_classes.py total --top $(HOLD_TOTAL_TOP) --partition $(HOLD_TOTAL_LANE) \
	  --max-total $(HOLD_TOTAL_MAX) --out $(HOLD_TOTAL_OUT)

# the total must fail on a missing, unreadable or stale result, a result of the wrong level and a count above the bound
HOLD_TOTAL_SELFTEST := $(ANALYSIS_DIR)/hold_total_selftest

hold-total-selftest:
	@mkdir -p $(HOLD_TOTAL_SELFTEST)
	@touch $(HOLD_TOTAL_SELFTEST)/top.odb $(HOLD_TOTAL_SELFTEST)/lane.odb
	@printf '{"generator": "make hold-total-selftest", "level": "top", "design": "amur_rtm", "database": "%s", ' \
	  $(abspath $(HOLD_TOTAL_SELFTEST)/top.odb) > $(HOLD_TOTAL_SELFTEST)/top.json
	@printf '"hold_cells": 2471, "partition": "rtm_lane", "partition_instances": 8}\n' >> $(HOLD_TOTAL_SELFTEST)/top.json
	@printf '{"generator": "make hold-total-selftest", "level": "partition", "design": "rtm_lane", "database": "%s", ' \
	  $(abspath $(HOLD_TOTAL_SELFTEST)/lane.odb) > $(HOLD_TOTAL_SELFTEST)/lane.json
	@printf '"hold_cells": 340, "partition": null, "partition_instances": 0}\n' >> $(HOLD_TOTAL_SELFTEST)/lane.json
	@head -c 60 $(HOLD_TOTAL_SELFTEST)/lane.json > $(HOLD_TOTAL_SELFTEST)/truncated.json
	@! $(MAKE) --no-print-directory hold-total HOLD_TOTAL_TOP=$(HOLD_TOTAL_SELFTEST)/top.json \
	  HOLD_TOTAL_LANE=$(HOLD_TOTAL_SELFTEST)/missing.json HOLD_TOTAL_OUT=$(HOLD_TOTAL_SELFTEST)/total.txt \
	  > $(HOLD_TOTAL_SELFTEST)/missing.log 2>&1
	@grep "missing.json does not exist" $(HOLD_TOTAL_SELFTEST)/missing.log
	@! $(MAKE) --no-print-directory hold-total HOLD_TOTAL_TOP=$(HOLD_TOTAL_SELFTEST)/top.json \
	  HOLD_TOTAL_LANE=$(HOLD_TOTAL_SELFTEST)/truncated.json HOLD_TOTAL_OUT=$(HOLD_TOTAL_SELFTEST)/total.txt \
	  > $(HOLD_TOTAL_SELFTEST)/truncated.log 2>&1
	@grep "cannot read the partition result" $(HOLD_TOTAL_SELFTEST)/truncated.log
	@! $(MAKE) --no-print-directory hold-total HOLD_TOTAL_TOP=$(HOLD_TOTAL_SELFTEST)/top.json \
	  HOLD_TOTAL_LANE=$(HOLD_TOTAL_SELFTEST)/top.json HOLD_TOTAL_OUT=$(HOLD_TOTAL_SELFTEST)/total.txt \
	  > $(HOLD_TOTAL_SELFTEST)/level.log 2>&1
	@grep "holds the top level" $(HOLD_TOTAL_SELFTEST)/level.log
	@! $(MAKE) --no-print-directory hold-total HOLD_TOTAL_TOP=$(HOLD_TOTAL_SELFTEST)/top.json \
	  HOLD_TOTAL_LANE=$(HOLD_TOTAL_SELFTEST)/lane.json HOLD_TOTAL_OUT=$(HOLD_TOTAL_SELFTEST)/total.txt \
	  HOLD_TOTAL_MAX=5190 > $(HOLD_TOTAL_SELFTEST)/above.log 2>&1
	@grep "5191 hold cells, 1 above the bound" $(HOLD_TOTAL_SELFTEST)/above.log
	@$(MAKE) --no-print-directory hold-total HOLD_TOTAL_TOP=$(HOLD_TOTAL_SELFTEST)/top.json \
	  HOLD_TOTAL_LANE=$(HOLD_TOTAL_SELFTEST)/lane.json HOLD_TOTAL_OUT=$(HOLD_TOTAL_SELFTEST)/total.txt \
	  HOLD_TOTAL_MAX=5191 > $(HOLD_TOTAL_SELFTEST)/within.log 2>&1
	@grep "5191 hold cells, 0 within the bound" $(HOLD_TOTAL_SELFTEST)/within.log
	@touch $(HOLD_TOTAL_SELFTEST)/lane.odb
	@! $(MAKE) --no-print-directory hold-total HOLD_TOTAL_TOP=$(HOLD_TOTAL_SELFTEST)/top.json \
	  HOLD_TOTAL_LANE=$(HOLD_TOTAL_SELFTEST)/lane.json HOLD_TOTAL_OUT=$(HOLD_TOTAL_SELFTEST)/total.txt \
	  HOLD_TOTAL_MAX=5191 > $(HOLD_TOTAL_SELFTEST)/stale.log 2>&1
	@grep "lane.odb is newer than its count" $(HOLD_TOTAL_SELFTEST)/stale.log
	@echo "6 passed, 0 failed"
