# sign-off power, cell area and cell count of each level by unit and by class of cell
POWER_SPLIT_SIGNOFF := build/signoff
POWER_SPLIT_LANE_NETLIST := $(rtm_lane_DIR)/final.v
POWER_SPLIT_TOP_NETLIST := $(TOP_OUT_DIR)/final.v
POWER_SPLIT_LANE_LEF := $(rtm_lane_DIR)/abstract/rtm_lane.lef
POWER_SPLIT_DIR := build/analysis/power_split
POWER_SPLIT_LEFS := $(foreach flavor,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(SRAM_LEF)

# the clock switches that the rtl instantiates, whose cells on the tree count with the clock gates
POWER_SPLIT_LANE_SWITCH := u_clock.u_switch
POWER_SPLIT_TOP_SWITCH := u_core_clock

# signoff folder, LEFs, output folder
power_split_lane = $(PYTHON) scripts/power_split.py $(1)/power/instances.tsv --netlist $(POWER_SPLIT_LANE_NETLIST) \
  --lef $(2) --clock-ports $(rtm_lane_CLOCKS) --switch $(POWER_SPLIT_LANE_SWITCH) --out $(3)

.PHONY: power-split power-split-lane power-split-top power-split-selftest

power-split-lane:
	$(call power_split_lane,$(POWER_SPLIT_SIGNOFF)/rtm_lane,$(POWER_SPLIT_LEFS),$(POWER_SPLIT_DIR)/rtm_lane)

# each partition counts with the power of its own sign-off run, as sign-off counts it
power-split-top:
	$(PYTHON) scripts/power_split.py $(POWER_SPLIT_SIGNOFF)/amur_rtm/power/instances.tsv \
	  --netlist $(POWER_SPLIT_TOP_NETLIST) --lef $(POWER_SPLIT_LEFS) $(POWER_SPLIT_LANE_LEF) \
	  --clock-ports $(amur_rtm_CLOCKS) --switch $(POWER_SPLIT_TOP_SWITCH) \
	  --partition-report $(POWER_SPLIT_SIGNOFF)/rtm_lane/report.json --out $(POWER_SPLIT_DIR)/amur_rtm

# both levels run whatever the other gives
power-split:
	@failed=0; for step in power-split-lane power-split-top; do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; echo "power-split: $$failed of 2 levels failed"; test $$failed -eq 0

# each damaged copy of the partition's report must fail with its own message, and the clean copy must pass
POWER_SPLIT_SELFTEST := $(POWER_SPLIT_DIR)/selftest
POWER_SPLIT_SOURCE := $(POWER_SPLIT_SIGNOFF)/rtm_lane
POWER_SPLIT_DAMAGES := truncated text negative stranger header duplicate dropped empty missing unsized mismatch

POWER_SPLIT_EDIT_truncated := sed '100s/\t[^\t]*$$//'
POWER_SPLIT_SAYS_truncated := line 100: 5 fields, not 6
POWER_SPLIT_EDIT_text := awk 'BEGIN { FS = OFS = "\t" } NR == 200 { $$4 = "n/a" } 1'
POWER_SPLIT_SAYS_text := line 200: switching_w 'n/a' is not a number
POWER_SPLIT_EDIT_negative := awk 'BEGIN { FS = OFS = "\t" } NR == 300 { $$5 = "-1e-09" } 1'
POWER_SPLIT_SAYS_negative := line 300: leakage_w '-1e-09' is not a finite value of zero or more
POWER_SPLIT_EDIT_stranger := awk 'BEGIN { FS = OFS = "\t" } NR == 400 { $$1 = "u_nowhere.cell" } 1'
POWER_SPLIT_SAYS_stranger := line 400: u_nowhere.cell is not an instance of the netlist
POWER_SPLIT_EDIT_header := sed '1s/total_w/total_mw/'
POWER_SPLIT_SAYS_header := line 1: the header is
POWER_SPLIT_EDIT_duplicate := sed '500p'
POWER_SPLIT_SAYS_duplicate := line 501: .* is listed twice
POWER_SPLIT_EDIT_dropped := sed '600d'
POWER_SPLIT_SAYS_dropped := has instances that .* lacks (1 in all
POWER_SPLIT_EDIT_empty := true
POWER_SPLIT_SAYS_empty := instances.tsv is empty
POWER_SPLIT_SAYS_missing := can't read the power report
POWER_SPLIT_EDIT_unsized := cat
POWER_SPLIT_LEFS_unsized := $(filter-out %_SL_1x_220121a.lef,$(POWER_SPLIT_LEFS))
POWER_SPLIT_SAYS_unsized := line [0-9]*: the cell [A-Za-z0-9_]*_SL has no LEF size
# one cell draws a milliwatt more, a line that parses but does not add up to sign-off's total
POWER_SPLIT_EDIT_mismatch := awk 'BEGIN { FS = OFS = "\t"; CONVFMT = "%.17g" } NR > 1 && !done && $$2 !~ /^(FILLER|TAPCELL|DECAP)/ \
  { $$3 += 0.001; $$6 += 0.001; done = 1 } 1'
POWER_SPLIT_SAYS_mismatch := does not reconcile with .* on power_mw

define power_split_damage
	@rm -rf $(POWER_SPLIT_SELFTEST)/$(1) && mkdir -p $(POWER_SPLIT_SELFTEST)/$(1)/power
	@cp $(POWER_SPLIT_SOURCE)/report.json $(POWER_SPLIT_SELFTEST)/$(1)/
	$(if $(POWER_SPLIT_EDIT_$(1)),@$(POWER_SPLIT_EDIT_$(1)) < $(POWER_SPLIT_SOURCE)/power/instances.tsv \
	  > $(POWER_SPLIT_SELFTEST)/$(1)/power/instances.tsv)
	@! $(call power_split_lane,$(POWER_SPLIT_SELFTEST)/$(1),$(or $(POWER_SPLIT_LEFS_$(1)),$(POWER_SPLIT_LEFS)),$(POWER_SPLIT_SELFTEST)/$(1)/out) \
	  > $(POWER_SPLIT_SELFTEST)/$(1)/power_split.log 2>&1
	@grep -q "$(POWER_SPLIT_SAYS_$(1))" $(POWER_SPLIT_SELFTEST)/$(1)/power_split.log
	@test ! -e $(POWER_SPLIT_SELFTEST)/$(1)/out/summary.txt
	@echo "damage $(1):"
	@grep "^FAIL" $(POWER_SPLIT_SELFTEST)/$(1)/power_split.log | sed 's/^/  /'

endef

power-split-selftest:
	@rm -rf $(POWER_SPLIT_SELFTEST)/clean && mkdir -p $(POWER_SPLIT_SELFTEST)/clean/power
	@cp $(POWER_SPLIT_SOURCE)/report.json $(POWER_SPLIT_SELFTEST)/clean/
	@cp $(POWER_SPLIT_SOURCE)/power/instances.tsv $(POWER_SPLIT_SELFTEST)/clean/power/
	@$(call power_split_lane,$(POWER_SPLIT_SELFTEST)/clean,$(POWER_SPLIT_LEFS),$(POWER_SPLIT_SELFTEST)/clean/out) \
	  > $(POWER_SPLIT_SELFTEST)/clean/power_split.log 2>&1 || { cat $(POWER_SPLIT_SELFTEST)/clean/power_split.log; exit 1; }
	@echo "clean copy:"
	@grep "^power_split:" $(POWER_SPLIT_SELFTEST)/clean/power_split.log | sed 's/^/  /'
	$(foreach damage,$(POWER_SPLIT_DAMAGES),$(call power_split_damage,$(damage)))
	@echo "$(words clean $(POWER_SPLIT_DAMAGES)) passed, 0 failed"
