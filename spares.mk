# spare cells, the revision's tie pairs and hold cells over both levels, from the routed layouts
SPARES_DIR = $(ANALYSIS_DIR)/spares
SPARES_LANE_DEF = $(rtm_lane_DIR)/final.def
SPARES_TOP_DEF = $(TOP_OUT_DIR)/final.def
SPARES_LEFS = $(KIT_LEFS) $(LANE_ABSTRACT)/rtm_lane.lef $(SRAM_LEF)
SPARES_MIN_SHARE := 1.0
SPARES_LANE_DISTANCE := 15
SPARES_TOP_DISTANCE := 25
SPARES_HOLD_MAX := 3833
# the revision that the RTL ties, 0x02 since release 1.4 (ID 0x52544D02)
SPARES_REVISION := 0x02
SPARES_DELAY_CELLS = $(sort $(rtm_lane_DELAY_CELLS) $(amur_rtm_DELAY_CELLS))

.PHONY: spare-check spare-check-selftest

spare-check:
	@$(PYTHON) scripts/spare_check.py --partition-def $(SPARES_LANE_DEF) --top-def $(SPARES_TOP_DEF) \
	  --lef $(SPARES_LEFS) --min-share $(SPARES_MIN_SHARE) --partition-distance $(SPARES_LANE_DISTANCE) \
	  --top-distance $(SPARES_TOP_DISTANCE) --max-hold $(SPARES_HOLD_MAX) --delay-cells $(SPARES_DELAY_CELLS) \
	  --revision $(SPARES_REVISION) --out $(SPARES_DIR)

# Each damaged copy must fail with its own message, which the real layouts must not give, so a fault already in
# the layouts cannot pass for a detected one.
SPARES_SELFTEST = $(ANALYSIS_DIR)/spares_selftest
SPARES_CASE = $(MAKE) --no-print-directory spare-check

spare_case = ! $(SPARES_CASE) SPARES_DIR=$(SPARES_SELFTEST)/$(1) $(2) > $(SPARES_SELFTEST)/$(1).log 2>&1 && \
  grep -m1 "$(3)" $(SPARES_SELFTEST)/$(1).log && ! grep -q "$(3)" $(SPARES_SELFTEST)/layouts.log || \
  { echo "spare-check-selftest: $(1) did not fail with its own message"; exit 1; }

spare-check-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	@$(SPARES_CASE) SPARES_DIR=$(SPARES_SELFTEST)/layouts > $(SPARES_SELFTEST)/layouts.log 2>&1 || true
	@grep -q "^spare_check: " $(SPARES_SELFTEST)/layouts.log || { cat $(SPARES_SELFTEST)/layouts.log; false; }
	@head -c $$(($$(stat -c %s $(SPARES_LANE_DEF)) / 2)) $(SPARES_LANE_DEF) > $(SPARES_SELFTEST)/truncated.def
	@$(call spare_case,truncated,SPARES_LANE_DEF=$(SPARES_SELFTEST)/truncated.def,does not end with END DESIGN)
	@$(call spare_case,no_abstract,SPARES_LEFS="$(KIT_LEFS) $(SRAM_LEF)",is a rtm_lane. which no LEF gives)
	@pin="$$(grep -o -m1 '( spare_[0-9]*_inv_0 A )' $(SPARES_LANE_DEF))"; \
	  test -n "$$pin" || { echo "spare-check-selftest: no spare inverter in $(SPARES_LANE_DEF)"; exit 1; }; \
	  awk -v pin="$$pin" '!moved && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); moved = 1 } \
	    nets && !added && /^ *- / && !/spare_|USE (POWER|GROUND)/ { sub(/ \(/, " " pin " ("); added = 1 } \
	    /^NETS / { nets = 1 } { print }' $(SPARES_LANE_DEF) > $(SPARES_SELFTEST)/moved_input.def
	@$(call spare_case,moved_input,SPARES_LANE_DEF=$(SPARES_SELFTEST)/moved_input.def,input A is on net .* not on a tie)
	@first="$$(grep -o -m1 '^ *- spare_[0-9]*_' $(SPARES_LANE_DEF) | sed 's/.*- //')"; \
	  test -n "$$first" || { echo "spare-check-selftest: no spare group in $(SPARES_LANE_DEF)"; exit 1; }; \
	  sed -e 's/\bspare_\([0-9]*_\)/former_\1/g' -e "s/\bformer_$${first#spare_}/$$first/g" $(SPARES_LANE_DEF) \
	  > $(SPARES_SELFTEST)/one_group.def
	@$(call spare_case,one_group,SPARES_LANE_DEF=$(SPARES_SELFTEST)/one_group.def,from the nearest spare group .* more than)
	@awk '/^COMPONENTS / { components = 1 } /^END COMPONENTS/ { components = 0 } \
	  components && /^ *- u_regs[\\.]*u_revision[\\.]*u_low_3 / && match($$0, /\( -?[0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3) + 5000; sub(/\( -?[0-9]+ /, "( " x " ") } { print }' \
	  $(SPARES_TOP_DEF) > $(SPARES_SELFTEST)/revision_apart.def
	@$(call spare_case,revision_apart,SPARES_TOP_DEF=$(SPARES_SELFTEST)/revision_apart.def,revision bit 3: .* apart)
	@awk '/^COMPONENTS / { print "COMPONENTS " $$2 + 1 " ;"; print "    - hold999999 HB1xp67_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;"; next } \
	  { print }' $(SPARES_LANE_DEF) > $(SPARES_SELFTEST)/extra_hold.def
	@total=$$(sed -n 's/^ *"total": \([0-9]*\).*/\1/p' $(SPARES_SELFTEST)/layouts/spares.json); \
	  test -n "$$total" || { echo "spare-check-selftest: no hold count from the real layouts"; exit 1; }; \
	  $(call spare_case,extra_hold,SPARES_LANE_DEF=$(SPARES_SELFTEST)/extra_hold.def SPARES_HOLD_MAX=$$((total + 7)),$$((total + 8)) hold cells over both levels. 1 above the bound)
	@echo "6 passed, 0 failed"
