CI_DIR := build/ci
CI_STEPS := model function checks flow equivalence early floorplan
CI_JOBS := 8

# coverage from RTL freeze on
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# a real fault can run the proof to its budget and end with no answer, which fails too
CI_EQUIVALENCE_BUDGET := 900

KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef))

CI_CHECKS := assertion-selftest regression-sim framer-equiv framer-selftest deskew-mutant-sim drop-selftest hold-total-selftest

.PHONY: ci $(addprefix ci-,$(CI_STEPS)) ci-function-lane ci-function-top ci-flow-placed ci-early-lane ci-early-top

# every step runs whatever the others gave, and the last line counts them
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/steps.txt
	@for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) -k --no-print-directory ci-$$step; then result=passed; else result=failed; fi; \
	  echo "$$step $$result $$(($$(date +%s) - start))" >> $(CI_DIR)/steps.txt; \
	  echo "ci: $$step $$result"; \
	done
	@awk 'BEGIN { print "step         result  seconds" } { printf "%-12s %-7s %7d\n", $$1, $$2, $$3; total += $$3 } \
	  END { printf "%-12s %-7s %7d\n", "total", "", total }' $(CI_DIR)/steps.txt
	@passed=$$(grep -c " passed " $(CI_DIR)/steps.txt); failed=$$(grep -c " failed " $(CI_DIR)/steps.txt); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# model self-tests
ci-model:
	$(PYTHON) -m pytest -q model

# RTL and benches at both levels
ci-function: ci-function-lane ci-function-top

# the project's own checks beside the benches, each with its planted faults
ci-checks: $(CI_CHECKS)

ci-function-lane:
	signoff run signoff/rtm_lane.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/lane -j $(CI_JOBS)

ci-function-top:
	signoff run signoff/amur_rtm.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/top -j $(CI_JOBS)

# the partition placed, with the flow's checks by mode and its supply pins and macros
ci-flow: lane-check ci-flow-placed

ci-flow-placed: $(rtm_lane_DIR)/2_place.odb
	@echo "check: rtm_lane 2_place supplies and macros"
	@$(rtm_lane_PNR_ENV) STAGE=2_place $(call run_layout,flow/check_placed.tcl,$(rtm_lane_DIR)/logs/2_place.placed.log)
	@grep "^check:" $(rtm_lane_DIR)/logs/2_place.placed.log

# the placed netlist against the RTL, with scan shifting off
ci-equivalence: $(rtm_lane_DIR)/2_place.odb
	$(PYTHON) tools/rtl_equivalence.py --design $(rtm_lane_DESIGN_JSON) --netlist $(rtm_lane_DIR)/2_place.v \
	  --stages $(rtm_lane_DIR)/synth/stages --work $(CI_DIR)/equivalence/rtm_lane --lib $(call corner_libs,SS) \
	  --hold scan_en=0 --remove-port $(rtm_lane_SCAN_OUT) --budget $(CI_EQUIVALENCE_BUDGET)

# constraints and taps: the partition as placed, the top as synthesized
ci-early: ci-early-lane ci-early-top

ci-early-lane: $(rtm_lane_DIR)/2_place.odb
	signoff run signoff/rtm_lane.toml --early $(rtm_lane_DIR)/2_place.def --out $(CI_DIR)/lane.early -j $(CI_JOBS)

ci-early-top: $(TOP_OUT_DIR)/synth/netlist.v
	signoff run signoff/amur_rtm.toml --early $(TOP_OUT_DIR)/synth/netlist.v --out $(CI_DIR)/top.early -j $(CI_JOBS)

# floorplan and scan targets of the placed partition, after the check's own cases
ci-floorplan: $(rtm_lane_DIR)/2_place.odb
	$(PYTHON) -m pytest -q tests
	$(PYTHON) scripts/check_floorplan.py $(rtm_lane_DIR)/2_place.def --level partition --lef $(KIT_LEFS) \
	  --limits signoff/rtm_lane.limits.toml --utilization $(rtm_lane_UTILIZATION) \
	  --scan-report $(rtm_lane_DIR)/reports/scan_chains.rpt --chains $(rtm_lane_SCAN_CHAINS) \
	  --settings flow/rtm_lane/floorplan.tcl flow/pdn.tcl flow/place.tcl \
	  --layers $(PIN_LAYER_H) $(PIN_LAYER_V) $(rtm_lane_TOP_ROUTING_LAYER)
