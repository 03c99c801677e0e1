# whole sign-off: both levels to GDS, the sign-off command at each level, then the project's own checks
SIGNOFF_JOBS := 8
SIGNOFF_STEPS := layout signoff-lane signoff-top signoff-sims signoff-analysis

.PHONY: signoff layout signoff-lane signoff-top signoff-sims signoff-regression signoff-netlist-sims signoff-analysis

# every step runs whatever the others gave, and the last line counts them
signoff:
	@mkdir -p build
	@rm -f build/signoff-steps.txt
	@for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) -k --no-print-directory $$step; then result=passed; else result=failed; fi; \
	  echo "$$step $$result" >> build/signoff-steps.txt; \
	done
	@cat build/signoff-steps.txt
	@passed=$$(grep -c " passed" build/signoff-steps.txt); failed=$$(grep -c " failed" build/signoff-steps.txt); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

layout: lane-final lane-abstract top-final

# the partition first: the top's levels check reads its report
signoff-lane:
	signoff run signoff/rtm_lane.toml --record --out build/signoff/rtm_lane -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/amur_rtm.toml --record --out build/signoff/amur_rtm -j $(SIGNOFF_JOBS)

# the RTL regression runs, and the routed netlists in the netlist simulations
signoff-sims: signoff-regression signoff-netlist-sims

signoff-regression:
	$(MAKE) --no-print-directory regression-sim

signoff-netlist-sims:
	$(MAKE) --no-print-directory sims SIM_LANE_NETLIST=$(rtm_lane_DIR)/final.v SIM_TOP_NETLIST=$(TOP_OUT_DIR)/final.v \
	  SIM_TOP_SCAN_REPORT=$(TOP_OUT_DIR)/reports/scan_chains.rpt

signoff-analysis: analysis
