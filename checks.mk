# assertions on the reset synchronizers and crossing FIFOs, bound into the RTL under both levels' testbenches
ASSERTION_WORK := $(SIM_DIR)/assertions
ASSERTION_RTL_DIR := rtl
ASSERTION_CHECKS := tb/checks/reset_sync_checks.sv tb/checks/cdc_fifo_checks.sv tb/checks/crossing_checks.sv tb/checks/binds.sv
ASSERTION_TOP_RUNS := resets rate_switch lock_loss slip
ASSERTION_LANE_RUNS := resets rate slip
ASSERTION_TOP_JSON := design.json
ASSERTION_LANE_JSON := designs/rtm_lane.json

bench_top = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(1))

# $(call source_copy,files,folder): the same RTL files taken from another folder
source_copy = $(patsubst rtl/%,$(2)/%,$(1))

ASSERTION_RUN_LIST = $(foreach test,$(ASSERTION_TOP_RUNS),amur_rtm:$(call bench_top,$(ASSERTION_TOP_JSON)):$(test)) \
  $(foreach test,$(ASSERTION_LANE_RUNS),rtm_lane:$(call bench_top,$(ASSERTION_LANE_JSON)):$(test))

.PHONY: assertion-sim assertion-selftest framer-equiv framer-sim framer-selftest deskew-mutant-sim

# a run passes on exit 0, no failed check and BENCH PASS as its last line
assertion-sim:
	@mkdir -p $(ASSERTION_WORK)
	@printf '%s\n' $(call source_copy,$(call design_files,$(ASSERTION_TOP_JSON)),$(ASSERTION_RTL_DIR)) \
	  $(call bench_files,$(ASSERTION_TOP_JSON)) $(ASSERTION_CHECKS) > $(ASSERTION_WORK)/amur_rtm.f
	@printf '%s\n' $(call source_copy,$(call design_files,$(ASSERTION_LANE_JSON)),$(ASSERTION_RTL_DIR)) \
	  $(call bench_files,$(ASSERTION_LANE_JSON)) $(ASSERTION_CHECKS) > $(ASSERTION_WORK)/rtm_lane.f
	@echo "assertion runs on $(ASSERTION_RTL_DIR): top $(ASSERTION_TOP_RUNS), partition $(ASSERTION_LANE_RUNS)"
	@failed=0; runs=0; \
	  for run in $(ASSERTION_RUN_LIST); do \
	    level=$${run%%:*}; test=$${run##*:}; bench=$${run#*:}; bench=$${bench%:*}; \
	    log=$(ASSERTION_WORK)/$${level}_$$test.log; runs=$$((runs + 1)); \
	    $(call run_simulation,$(ASSERTION_WORK)/$$level.f,$$bench,$$log,+test=$$test); \
	    status=$$?; checks=$$(grep -c "CHECK FAIL" $$log); \
	    if [ $$status -eq 0 ] && [ "$$checks" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      echo "PASS $$level +test=$$test"; \
	    else \
	      echo "FAIL $$level +test=$$test: exit $$status, $$checks failed assertions, log $$log"; \
	      grep -o "CHECK FAIL.*" $$log | sed 's/ ([0-9].*//' | sort | uniq -c | head -20; \
	      grep -m 5 "MISMATCH\|BENCH FAIL" $$log; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "assertion runs failed: $$failed of $$runs"; \
	  test $$runs -gt 0 -a $$failed -eq 0

# each planted fault must fail the runs with its own assertion, on a patched copy of rtl/
ASSERTION_SELFTEST := $(ASSERTION_WORK)/selftest
ASSERTION_FAULTS := reset_sync_stage2 cdc_fifo_write_armed
ASSERTION_SAYS_reset_sync_stage2 := output not asserted at once by its input reset
ASSERTION_SAYS_cdc_fifo_write_armed := writer restarted without a new request from the reader

define assertion_fault
	@rm -rf $(ASSERTION_SELFTEST)/$(1) && mkdir -p $(ASSERTION_SELFTEST)/$(1)
	@cp -r rtl $(ASSERTION_SELFTEST)/$(1)/
	@cd $(ASSERTION_SELFTEST)/$(1) && patch --quiet --fuzz=0 -p1 < $(CURDIR)/tests/faults/$(1).patch
	@! $(MAKE) --no-print-directory assertion-sim ASSERTION_RTL_DIR=$(ASSERTION_SELFTEST)/$(1)/rtl \
	  ASSERTION_WORK=$(ASSERTION_SELFTEST)/$(1)/work > $(ASSERTION_SELFTEST)/$(1)/assertion-sim.log 2>&1
	@grep -q "$(ASSERTION_SAYS_$(1))" $(ASSERTION_SELFTEST)/$(1)/assertion-sim.log
	@echo "fault $(1):"
	@grep "^FAIL\|$(ASSERTION_SAYS_$(1))\|^assertion runs failed" $(ASSERTION_SELFTEST)/$(1)/assertion-sim.log

endef

assertion-selftest:
	@mkdir -p $(ASSERTION_SELFTEST)
	@$(MAKE) --no-print-directory assertion-sim ASSERTION_WORK=$(ASSERTION_SELFTEST)/clean \
	  > $(ASSERTION_SELFTEST)/clean.log 2>&1 || { cat $(ASSERTION_SELFTEST)/clean.log; exit 1; }
	@echo "clean sources:"
	@grep "^assertion runs failed" $(ASSERTION_SELFTEST)/clean.log
	$(foreach fault,$(ASSERTION_FAULTS),$(call assertion_fault,$(fault)))
	@echo "$(words clean $(ASSERTION_FAULTS)) passed, 0 failed"

# framer mutants that the top's testbench can't tell apart, each against the original from reset
FRAMER_WORK := $(SIM_DIR)/framer
FRAMER_RTL := rtl/rtm_pkg.sv rtl/rtm_framer.sv
FRAMER_RTL_DIR := rtl
FRAMER_MUTANTS := framer_dropping_term:proved framer_synced_marker:counterexample
FRAMER_KILLED := framer_synced_marker

# $(call framer_copy,mutant): a patched copy of the framer's sources
framer_copy = rm -rf $(FRAMER_WORK)/$(1) && mkdir -p $(FRAMER_WORK)/$(1)/rtl && cp $(FRAMER_RTL) $(FRAMER_WORK)/$(1)/rtl/ && \
  (cd $(FRAMER_WORK)/$(1) && patch --quiet --fuzz=0 -p1 < $(CURDIR)/tests/mutants/$(1).patch)

# a verdict other than the expected one fails, and so does a check that ends in no verdict
framer-equiv:
	@mkdir -p $(FRAMER_WORK)
	@failed=0; \
	  for entry in $(FRAMER_MUTANTS); do \
	    mutant=$${entry%:*}; expected=$${entry#*:}; \
	    $(call framer_copy,$$mutant) || { failed=$$((failed + 1)); continue; }; \
	    $(PYTHON) tools/module_equiv.py --name $$mutant --top rtm_framer --golden $(FRAMER_RTL) \
	      --candidate $(call source_copy,$(FRAMER_RTL),$(FRAMER_WORK)/$$mutant/rtl) --clock clk --reset rst_n=0 \
	      --lib $(call corner_libs,SS) --work $(FRAMER_WORK)/$$mutant/equivalence > $(FRAMER_WORK)/$$mutant/verdict.txt 2>&1; \
	    cat $(FRAMER_WORK)/$$mutant/verdict.txt; \
	    grep -q "^EQUIVALENCE $$mutant: $$expected" $(FRAMER_WORK)/$$mutant/verdict.txt || \
	      { echo "$$mutant: expected $$expected"; failed=$$((failed + 1)); }; \
	  done; \
	  echo "framer mutants off their expected verdict: $$failed of $(words $(FRAMER_MUTANTS))"; \
	  test $$failed -eq 0

# the framer's own testbench
framer-sim:
	@mkdir -p $(FRAMER_WORK)
	@printf '%s\n' $(call source_copy,$(FRAMER_RTL),$(FRAMER_RTL_DIR)) tb/checks/rtm_framer_tb.sv > $(FRAMER_WORK)/files.f
	@$(call run_simulation,$(FRAMER_WORK)/files.f,rtm_framer_tb,$(FRAMER_WORK)/sim.log,); \
	  status=$$?; grep "MISMATCH\|^BENCH" $(FRAMER_WORK)/sim.log; \
	  test $$status -eq 0 -a "$$(tail -n 1 $(FRAMER_WORK)/sim.log)" = "BENCH PASS"

# the framer's testbench must fail on every mutant that the equivalence check does not prove
framer-selftest: framer-sim
	@for mutant in $(FRAMER_KILLED); do \
	    $(call framer_copy,$$mutant) || exit 1; \
	    ! $(MAKE) --no-print-directory framer-sim FRAMER_RTL_DIR=$(FRAMER_WORK)/$$mutant/rtl \
	      FRAMER_WORK=$(FRAMER_WORK)/$$mutant/sim > $(FRAMER_WORK)/$$mutant/framer-sim.log 2>&1 || exit 1; \
	    grep -q "^BENCH FAIL" $(FRAMER_WORK)/$$mutant/framer-sim.log || exit 1; \
	    echo "$$mutant: $$(grep -c MISMATCH $(FRAMER_WORK)/$$mutant/framer-sim.log) mismatches"; \
	  done
	@echo "$(words $(FRAMER_KILLED)) passed, 0 failed"

# mutants of the deskew buffer that the top's bench lets through in sign-off's draw: each, applied to a copy of the
# RTL, must fail the partition bench's resets run, whose skips reach every slot of the buffer
DESKEW_MUTANT_WORK := $(SIM_DIR)/deskew_mutants
DESKEW_MUTANTS := deskew_occupied_bit2 deskew_at_or_after_bit12
DESKEW_MUTANT_RUN := +test=resets

deskew-mutant-sim:
	@rm -rf $(DESKEW_MUTANT_WORK) && mkdir -p $(DESKEW_MUTANT_WORK)
	@failed=0; \
	  for mutant in $(DESKEW_MUTANTS); do \
	    mkdir -p $(DESKEW_MUTANT_WORK)/$$mutant && cp -r rtl $(DESKEW_MUTANT_WORK)/$$mutant/ && \
	      (cd $(DESKEW_MUTANT_WORK)/$$mutant && patch --quiet --fuzz=0 -p1 < $(CURDIR)/tests/mutants/$$mutant.patch) || \
	      { echo "$$mutant: the patch does not apply"; failed=$$((failed + 1)); continue; }; \
	    $(MAKE) --no-print-directory regression-sim REGRESSION_RTL_DIR=$(DESKEW_MUTANT_WORK)/$$mutant/rtl \
	      REGRESSION_WORK=$(DESKEW_MUTANT_WORK)/$$mutant/sim REGRESSION_TOP_RUNS= REGRESSION_MISSES= \
	      REGRESSION_LANE_RUNS=$(DESKEW_MUTANT_RUN) > $(DESKEW_MUTANT_WORK)/$$mutant/run.log 2>&1; \
	    if grep -q "^FAIL rtm_lane" $(DESKEW_MUTANT_WORK)/$$mutant/run.log && \
	       grep -q "MISMATCH" $(DESKEW_MUTANT_WORK)/$$mutant/run.log; then \
	      echo "KILLED $$mutant: $$(grep -c MISMATCH $(DESKEW_MUTANT_WORK)/$$mutant/run.log) mismatch lines"; \
	    else \
	      echo "SURVIVED $$mutant: log $(DESKEW_MUTANT_WORK)/$$mutant/run.log"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "deskew mutants surviving the partition bench: $$failed of $(words $(DESKEW_MUTANTS))"; \
	  test $$failed -eq 0

# Traffic at the ports never fills the elastic FIFO, so a second top-level module takes over the top's testbench
# after its training clear and forces the framer's or the FIFO control's nets. Runs are case:test.
DROP_WORK := $(SIM_DIR)/drop
DROP_RTL_DIR := rtl
DROP_JSON := design.json
DROP_RUNS := queue:resets full:workload64 clears:resets

.PHONY: drop-sim drop-selftest

# a run passes on exit 0, its own case's verdict and BENCH PASS as its last line
drop-sim:
	@mkdir -p $(DROP_WORK)
	@printf '%s\n' $(call source_copy,$(call design_files,$(DROP_JSON)),$(DROP_RTL_DIR)) \
	  $(call bench_files,$(DROP_JSON)) tb/checks/drop_force.sv > $(DROP_WORK)/files.f
	@echo "drop runs on $(DROP_RTL_DIR): $(DROP_RUNS)"
	@failed=0; runs=0; \
	  for run in $(DROP_RUNS); do \
	    case=$${run%%:*}; test=$${run#*:}; log=$(DROP_WORK)/$$case.log; runs=$$((runs + 1)); \
	    start=$$(date +%s%N); \
	    $(call run_simulation,$(DROP_WORK)/files.f,$(call bench_top,$(DROP_JSON)) amur_rtm_drop_force,$$log,\
	      +test=$$test +drop=$$case); \
	    status=$$?; tenths=$$((($$(date +%s%N) - start) / 100000000)); \
	    if [ $$status -eq 0 ] && grep -q "^DROP PASS $$case:" $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      echo "PASS +drop=$$case +test=$$test in $$((tenths / 10)).$$((tenths % 10)) s: $$(grep "^DROP PASS" $$log | sed 's/^[^:]*: //')"; \
	      grep "\] drop $$case: " $$log | sed 's/^/  /'; \
	    else \
	      echo "FAIL +drop=$$case +test=$$test: exit $$status, log $$log"; \
	      grep -m 5 "^BENCH FAIL\|rror" $$log; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "drop runs failed: $$failed of $$runs"; \
	  test $$runs -gt 0 -a $$failed -eq 0

# each planted fault of the drop counter must fail the drop runs with its own message, on a patched copy of rtl/
DROP_SELFTEST := $(DROP_WORK)/selftest
DROP_FAULTS := drop_not_counted drop_not_cleared drop_capture_lost drop_snapshot_kept
DROP_SAYS_drop_not_counted := CNT_FLITS_DROPPED after a full queue is 0, expected
DROP_SAYS_drop_not_cleared := CNT_FLITS_DROPPED never restarted within 500 ns of a clear
DROP_SAYS_drop_capture_lost := CNT_FLITS_DROPPED in cleared snapshot [0-9]*, against CNT_FLITS, is
DROP_SAYS_drop_snapshot_kept := CNT_FLITS_DROPPED in the first transfer after a core reset is [1-9]

define drop_fault
	@rm -rf $(DROP_SELFTEST)/$(1) && mkdir -p $(DROP_SELFTEST)/$(1)
	@cp -r rtl $(DROP_SELFTEST)/$(1)/
	@cd $(DROP_SELFTEST)/$(1) && patch --quiet --fuzz=0 -p1 < $(CURDIR)/tests/faults/$(1).patch
	@! $(MAKE) --no-print-directory drop-sim DROP_RTL_DIR=$(DROP_SELFTEST)/$(1)/rtl \
	  DROP_WORK=$(DROP_SELFTEST)/$(1)/work > $(DROP_SELFTEST)/$(1)/drop-sim.log 2>&1
	@grep -q "$(DROP_SAYS_$(1))" $(DROP_SELFTEST)/$(1)/drop-sim.log
	@echo "fault $(1):"
	@grep "^PASS\|^FAIL\|^BENCH FAIL\|^drop runs failed" $(DROP_SELFTEST)/$(1)/drop-sim.log | sed 's/^/  /'

endef

drop-selftest:
	@mkdir -p $(DROP_SELFTEST)
	@$(MAKE) --no-print-directory drop-sim DROP_WORK=$(DROP_SELFTEST)/clean \
	  > $(DROP_SELFTEST)/clean.log 2>&1 || { cat $(DROP_SELFTEST)/clean.log; exit 1; }
	@echo "clean sources:"
	@grep "^PASS\|^drop runs failed" $(DROP_SELFTEST)/clean.log | sed 's/^/  /'
	$(foreach fault,$(DROP_FAULTS),$(call drop_fault,$(fault)))
	@echo "$(words clean $(DROP_FAULTS)) passed, 0 failed"

# runs of the benches beyond sign-off's list, each a level and its plusargs (spaces as commas), with the
# assertions bound in; a run passes on exit 0, no failed check and BENCH PASS as its last line
REGRESSION_WORK := $(SIM_DIR)/regression
REGRESSION_RTL_DIR := rtl
REGRESSION_TOP_RUNS :=

# runs of back-to-back SKP sets
REGRESSION_TOP_RUNS += +test=skp_runs +test=skp_runs,+rate=32 +test=skp_runs,+ppm=-3000 +test=skp_runs,+ppm=3000 \
  +test=skp_runs,+sets=3 +test=skp_runs,+sets=2 +test=skp_runs,+sets=2,+late_skew=10 +test=skp_runs,+sets=2,+late_skew=14 \
  +test=skp_runs,+sets=2,+late_skew=12,+rate=32,+ppm=-3000

# a lane 12.5 to 14 words late at several bit offsets
REGRESSION_TOP_RUNS += +test=skew_offset0 +test=skew_offset0,+ppm=3000 +test=skew_offset0,+ppm=-3000 \
  +test=skew_offset0,+rate=32 +test=skew_offset0,+rate=32,+ppm=3000 +test=skew_offset0,+rate=32,+ppm=-3000 \
  +test=skew_offset0,+late_offset=1 +test=skew_offset0,+late_offset=32 +test=skew_offset0,+late_skew=13.5 \
  +test=skew_offset0,+late_offset=63,+ppm=3000 +test=skew_offset0,+late_skew=13,+ppm=-3000 \
  +test=skew_offset0,+late_skew=12.5,+rate=32,+ppm=3000

# markers closer than the lane skew, at link-up, after a lane reset and after relocks
REGRESSION_TOP_RUNS += +test=marker_alias +test=marker_alias,+case=lane_reset +test=marker_alias,+case=relock \
  +test=marker_alias,+case=relock,+late_skew=5,+seed=3 +test=marker_alias,+case=relock,+late_skew=4,+seed=3

# receive resets of about one lane cycle, each counted once at relock
REGRESSION_TOP_RUNS += +test=short_rx_reset

# configuration writes just after the link enable and in the reload after a core reset, and a counter clear met
# by hresetn, each at several phases of hclk against the core clock
REGRESSION_TOP_RUNS += +test=config_window,+phase=0 +test=config_window,+phase=1 +test=config_window,+phase=2 \
  +test=config_window,+phase=3 +test=config_window,+phase=0,+seed=250 +test=config_window,+phase=1,+seed=250 \
  +test=config_window,+phase=2,+seed=250 +test=config_window,+phase=3,+seed=250 \
  +test=config_target,+phase=0 +test=config_target,+phase=1 +test=config_target,+phase=2 +test=config_target,+phase=3 \
  +test=config_reset,+phase=0 +test=config_reset,+phase=1 +test=config_reset,+phase=2 +test=config_reset,+phase=3 \
  +test=clear_reset,+phase=0 +test=clear_reset,+phase=1 +test=clear_reset,+phase=0,+seed=250 \
  +test=clear_reset,+phase=1,+seed=250

# power-up from random flop values, with the three resets asserted and released in each order; random_start in
# tools/ gives the simulator's options for a random start
REGRESSION_TOP_RUNS += +test=workload64,+reset_order=lch,$(call random_start,amur_rtm,11) \
  +test=workload64,+reset_order=lhc,$(call random_start,amur_rtm,12) \
  +test=workload64,+reset_order=clh,$(call random_start,amur_rtm,13) \
  +test=workload64,+reset_order=chl,$(call random_start,amur_rtm,14) \
  +test=workload64,+reset_order=hlc,$(call random_start,amur_rtm,15) \
  +test=workload64,+reset_order=hcl,$(call random_start,amur_rtm,16)

REGRESSION_LANE_RUNS :=

# runs that fail on the current RTL and stay in as listed misses (doc/verification.rst, Regression runs)
REGRESSION_MISSES :=

# short receive resets, one realign each, and short core resets after a blame, none of which blames again
REGRESSION_LANE_RUNS += +test=short_resets

REGRESSION_RUN_LIST = $(foreach run,$(REGRESSION_TOP_RUNS),amur_rtm:$(call bench_top,$(ASSERTION_TOP_JSON)):$(run)) \
  $(foreach run,$(REGRESSION_LANE_RUNS),rtm_lane:$(call bench_top,$(ASSERTION_LANE_JSON)):$(run))

.PHONY: regression-sim

regression-sim:
	@mkdir -p $(REGRESSION_WORK)
	@printf '%s\n' $(call source_copy,$(call design_files,$(ASSERTION_TOP_JSON)),$(REGRESSION_RTL_DIR)) \
	  $(call bench_files,$(ASSERTION_TOP_JSON)) $(ASSERTION_CHECKS) > $(REGRESSION_WORK)/amur_rtm.f
	@printf '%s\n' $(call source_copy,$(call design_files,$(ASSERTION_LANE_JSON)),$(REGRESSION_RTL_DIR)) \
	  $(call bench_files,$(ASSERTION_LANE_JSON)) $(ASSERTION_CHECKS) > $(REGRESSION_WORK)/rtm_lane.f
	@echo "regression runs on $(REGRESSION_RTL_DIR)"
	@failed=0; missed=0; runs=0; \
	  for run in $(REGRESSION_RUN_LIST); do \
	    level=$${run%%:*}; args=$${run##*:}; bench=$${run#*:}; bench=$${bench%:*}; \
	    name=$$(echo "$$args" | tr -c 'A-Za-z0-9_=\n' '_' | sed 's/+//g'); \
	    log=$(REGRESSION_WORK)/$${level}_$$name.log; runs=$$((runs + 1)); \
	    case " $(REGRESSION_MISSES) " in *" $$args "*) listed=1;; *) listed=0;; esac; \
	    $(call run_simulation,$(REGRESSION_WORK)/$$level.f,$$bench,$$log,$$(echo "$$args" | tr ',' ' ')); \
	    status=$$?; checks=$$(grep -c "CHECK FAIL" $$log); \
	    if [ $$status -eq 0 ] && [ "$$checks" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	      if [ $$listed = 1 ]; then \
	        echo "FAIL $$level $$(echo "$$args" | tr ',' ' '): listed as a miss but passes"; failed=$$((failed + 1)); \
	      else \
	        echo "PASS $$level $$(echo "$$args" | tr ',' ' ')"; \
	      fi; \
	    else \
	      if [ $$listed = 1 ]; then \
	        echo "MISS $$level $$(echo "$$args" | tr ',' ' '): listed miss, log $$log"; missed=$$((missed + 1)); \
	      else \
	        echo "FAIL $$level $$(echo "$$args" | tr ',' ' '): exit $$status, $$checks failed assertions, log $$log"; \
	        failed=$$((failed + 1)); \
	      fi; \
	      grep -o "CHECK FAIL.*" $$log | sed 's/ ([0-9].*//' | sort | uniq -c | head -20; \
	      grep -m 5 "MISMATCH\|BENCH FAIL" $$log; \
	    fi; \
	  done; \
	  echo "regression runs failed: $$failed of $$runs, listed misses: $$missed"; \
	  test $$runs -gt 0 -a $$failed -eq 0
