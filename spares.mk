# spare cells, the revision's tie pairs and hold cells over both levels, from the routed layouts
SPARES_DIR = $(ANALYSIS_DIR)/spares
SPARES_LANE_DEF = $(rtm_lane_DIR)/final.def
SPARES_TOP_DEF = $(TOP_OUT_DIR)/final.def

# The top carries release 1.4's metal fix: its change list names the spares that must be in use, and its ID byte
# reads 0x02. Release 1.3's top is checked with its own DEF, no change list and 0x01.
SPARES_TOP_CHANGES = $(ECO_FIX_CHANGES)
SPARES_REVISION := 0x02

SPARES_LEFS = $(KIT_LEFS) $(LANE_ABSTRACT)/rtm_lane.lef $(SRAM_LEF)
SPARES_MIN_SHARE := 1.0
SPARES_LANE_DISTANCE := 15
SPARES_TOP_DISTANCE := 25
SPARES_HOLD_MAX := 3833
SPARES_DELAY_CELLS = $(sort $(rtm_lane_DELAY_CELLS) $(amur_rtm_DELAY_CELLS))

.PHONY: spare-check spare-check-selftest

spare-check:
	@$(PYTHON) scripts/spare_check.py --partition-def $(SPARES_LANE_DEF) --top-def $(SPARES_TOP_DEF) \
	  --lef $(SPARES_LEFS) --min-share $(SPARES_MIN_SHARE) --partition-distance $(SPARES_LANE_DISTANCE) \
	  --top-distance $(SPARES_TOP_DISTANCE) --max-hold $(SPARES_HOLD_MAX) --delay-cells $(SPARES_DELAY_CELLS) \
	  --revision $(SPARES_REVISION) $(if $(SPARES_TOP_CHANGES),--top-changes $(SPARES_TOP_CHANGES)) --out $(SPARES_DIR)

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
	@test -n "$(SPARES_TOP_CHANGES)" || { echo "spare-check-selftest: the top has no change list"; exit 1; }
	@sed -n 's/^change list .* spares named: //p' $(SPARES_SELFTEST)/layouts.log | tr ' ' '\n' > $(SPARES_SELFTEST)/named.txt
	@test -s $(SPARES_SELFTEST)/named.txt || { echo "spare-check-selftest: $(SPARES_TOP_CHANGES) names no spare"; exit 1; }
	@spare="$$(head -1 $(SPARES_SELFTEST)/named.txt)"; low="$$(echo $$spare | sed 's/^\(spare_[0-9]*\)_.*/\1_low/')"; \
	  awk -v spare="$$spare" -v low="$$low" 'FNR == NR { line = $$0; \
	      while (match(line, "\\( " spare " [A-Z0-9]+ \\)")) { pin = substr(line, RSTART, RLENGTH); \
	        line = substr(line, RSTART + RLENGTH); if (pin !~ / (Y|QN) \)$$/) { pins[pin] = 1; moved = moved " " pin } } \
	      next } \
	    /^NETS / { nets = 1 } \
	    nets { for (pin in pins) if ((at = index($$0, pin))) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)) } \
	    nets && $$0 ~ "^ *- " low " " { sub(" " low " ", " " low moved " ") } { print }' \
	  $(SPARES_TOP_DEF) $(SPARES_TOP_DEF) > $(SPARES_SELFTEST)/named_on_ties.def
	@$(call spare_case,named_on_ties,SPARES_TOP_DEF=$(SPARES_SELFTEST)/named_on_ties.def,is named in the change list but still on its ties)
	@pin="$$(grep -o '( spare_[0-9]*_inv_0 A )' $(SPARES_TOP_DEF) | grep -v -w -F -f $(SPARES_SELFTEST)/named.txt | head -1)"; \
	  test -n "$$pin" || { echo "spare-check-selftest: no unused spare inverter in $(SPARES_TOP_DEF)"; exit 1; }; \
	  awk -v pin="$$pin" '!moved && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); moved = 1 } \
	    nets && !added && /^ *- / && !/spare_|USE (POWER|GROUND)/ { sub(/ \(/, " " pin " ("); added = 1 } \
	    /^NETS / { nets = 1 } { print }' $(SPARES_TOP_DEF) > $(SPARES_SELFTEST)/unnamed_use.def
	@$(call spare_case,unnamed_use,SPARES_TOP_DEF=$(SPARES_SELFTEST)/unnamed_use.def,is not named in the change list. but its input)
	@spare="$$(head -1 $(SPARES_SELFTEST)/named.txt)"; \
	  pin="$$(grep -o "( $$spare [A-Z0-9]* )" $(SPARES_TOP_DEF) | grep -v -E ' (Y|QN) \)' | head -1)"; \
	  test -n "$$pin" || { echo "spare-check-selftest: no input of $$spare in $(SPARES_TOP_DEF)"; exit 1; }; \
	  awk -v pin="$$pin" '/^NETS / { nets = 1 } \
	    nets && !cut && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); cut = 1 } \
	    { print }' $(SPARES_TOP_DEF) > $(SPARES_SELFTEST)/floating_input.def
	@$(call spare_case,floating_input,SPARES_TOP_DEF=$(SPARES_SELFTEST)/floating_input.def,input .* is floating)
	@{ cat $(SPARES_TOP_CHANGES); echo "eco_disconnect spare_999_inv_0 A"; } > $(SPARES_SELFTEST)/unknown_spare.tcl
	@$(call spare_case,unknown_spare,SPARES_TOP_CHANGES=$(SPARES_SELFTEST)/unknown_spare.tcl,does not run.*no instance spare_999)
	@echo "10 passed, 0 failed"
