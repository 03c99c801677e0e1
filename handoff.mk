# views for chip integration, from the routed databases of the partition and the top
HANDOFF_DIR := build/handoff
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := rtm_lane amur_rtm
HANDOFF_SCRIPTS := flow/handoff.tcl flow/setup.tcl $(PNR_TOOL_FILES)
LANE_HANDOFF := $(HANDOFF_DIR)/rtm_lane
TOP_HANDOFF := $(HANDOFF_DIR)/amur_rtm

# GDS as the flow merged it, netlists and each mode's constraints, from the level's released layout
define handoff_rules
$(HANDOFF_DIR)/$(1)/$(1).gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(3)/final.odb $$(call sdc_files,$(1)) $$($(1)_LATE_INPUTS) $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D) $(HANDOFF_LOG_DIR)
	@echo "hand-off: $(1) netlists and constraints"
	@$$($(1)_PNR_ENV) $$($(1)_LATE_ENV) RESULT_DIR=$(3) HANDOFF_STEP=layout HANDOFF_DIR=$$(@D) WRITE_LEF=$(2) \
	  $$(call run_layout,flow/handoff.tcl,$(HANDOFF_LOG_DIR)/$(1).layout.log)

$(HANDOFF_DIR)/$(1)/$(1).pg.v $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(1).v

$(1)_HANDOFF_VIEWS := $(foreach name,gds v pg.v $(addsuffix .sdc,$(MODES)),$(HANDOFF_DIR)/$(1)/$(1).$(name))
endef

$(eval $(call handoff_rules,rtm_lane,0,$(rtm_lane_DIR)))
# the top as released
$(eval $(call handoff_rules,amur_rtm,1,$(TOP_OUT_DIR)))

# The partition's abstract, timing views and parasitics are those that the top was built with. Their
# constraints keep both receive clocks and the scan bypass live, so one view a corner serves every mode.
LANE_VIEWS := rtm_lane.lef $(foreach corner,$(HANDOFF_CORNERS),rtm_lane.$(corner).lib rtm_lane.$(corner).spef)
$(addprefix $(LANE_HANDOFF)/,$(LANE_VIEWS)): $(LANE_HANDOFF)/%: $(LANE_ABSTRACT)/rtm_lane.lef
	@mkdir -p $(@D)
	cp $(LANE_ABSTRACT)/$* $@
rtm_lane_HANDOFF_VIEWS += $(addprefix $(LANE_HANDOFF)/,$(LANE_VIEWS))

# The top's clocks differ by mode, and case analysis picks the legs of its clock switches, so it gets one
# timing view a mode, each written in a session of its own from its corner's parasitics.
$(TOP_HANDOFF)/amur_rtm.%.spef: $(TOP_OUT_DIR)/final.odb $(LANE_ABSTRACT)/rtm_lane.lef $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_LOG_DIR)
	@echo "hand-off: amur_rtm parasitics $*"
	@$(amur_rtm_PNR_ENV) $(amur_rtm_LATE_ENV) RESULT_DIR=$(TOP_OUT_DIR) CORNERS=$* HANDOFF_STEP=parasitics HANDOFF_DIR=$(@D) \
	  $(call run_layout,flow/handoff.tcl,$(HANDOFF_LOG_DIR)/amur_rtm.$*.log)

define top_view_rules
$(TOP_HANDOFF)/amur_rtm.$(1).$(2).lib: $(TOP_HANDOFF)/amur_rtm.$(2).spef $(call sdc_files,amur_rtm) $(HANDOFF_SCRIPTS)
	@echo "hand-off: amur_rtm view $(1) $(2)"
	@$$(amur_rtm_PNR_ENV) $$(amur_rtm_LATE_ENV) RESULT_DIR=$(TOP_OUT_DIR) CORNERS=$(2) MODES=$(1) HANDOFF_STEP=views HANDOFF_DIR=$$(@D) \
	  HANDOFF_LOG_DIR=$(HANDOFF_LOG_DIR) $$(call run_layout,flow/handoff.tcl,$(HANDOFF_LOG_DIR)/amur_rtm.$(1).$(2).log)

TOP_LIBS += $(TOP_HANDOFF)/amur_rtm.$(1).$(2).lib
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES),$(eval $(call top_view_rules,$(mode),$(corner)))))

amur_rtm_HANDOFF_VIEWS += $(TOP_HANDOFF)/amur_rtm.lef $(TOP_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/amur_rtm.$(corner).spef)
$(TOP_HANDOFF)/amur_rtm.lef: $(TOP_HANDOFF)/amur_rtm.v

top_views_sdc = $(foreach mode,$(MODES),$(HANDOFF_LOG_DIR)/amur_rtm.$(mode).$(1).views.sdc)
TOP_VIEWS_SDC := $(foreach corner,$(HANDOFF_CORNERS),$(call top_views_sdc,$(corner)))

# the scan chains as the layouts wire them, for the tester's patterns
$(LANE_HANDOFF)/rtm_lane.scan_chains.rpt: $(rtm_lane_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(rtm_lane_DIR)/reports/scan_chains.rpt $@
$(TOP_HANDOFF)/amur_rtm.scan_chains.rpt: $(TOP_OUT_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_OUT_DIR)/reports/scan_chains.rpt $@
rtm_lane_HANDOFF_VIEWS += $(LANE_HANDOFF)/rtm_lane.scan_chains.rpt
amur_rtm_HANDOFF_VIEWS += $(TOP_HANDOFF)/amur_rtm.scan_chains.rpt

# every view read back, then the manifest
HANDOFF_CHECK = $(PYTHON) scripts/check_views.py $(1) --levels $(2) --modes $(MODES) \
  --corners $(HANDOFF_CORNERS) --layer-map $(PLATFORM)/KLayout/asap7.lyt --allow-empty '$(GDS_ALLOW_EMPTY)' \
  --macro-libs $(SRAM_LIB) \
  $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) $(call corner_libs,$(corner))) --jobs 3

.PHONY: handoff handoff-selftest
handoff: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_VIEWS))
	$(call HANDOFF_CHECK,$(HANDOFF_DIR),$(HANDOFF_LEVELS)) --views-sdc $(TOP_VIEWS_SDC) \
	  --manifest $(HANDOFF_DIR)/manifest.txt

# The read-back must fail on a copy of the partition's views with a LEF pin and a Liberty pin taken out,
# and with the fast corner's timing view in place of the slow one's.
SELFTEST_DIR := build/handoff-selftest
SELFTEST_LANE := $(SELFTEST_DIR)/rtm_lane
handoff-selftest: $(rtm_lane_HANDOFF_VIEWS)
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_LANE)
	@for view in $(rtm_lane_HANDOFF_VIEWS); do ln -s $(CURDIR)/$$view $(SELFTEST_LANE)/; done
	@rm $(SELFTEST_LANE)/rtm_lane.lef $(SELFTEST_LANE)/rtm_lane.TT.lib $(SELFTEST_LANE)/rtm_lane.SS.lib
	@sed '/^  PIN dsk_pop$$/,/^  END dsk_pop$$/d' $(LANE_HANDOFF)/rtm_lane.lef > $(SELFTEST_LANE)/rtm_lane.lef
	@sed '/^    pin("sts_locked") {$$/,/^    }$$/d' $(LANE_HANDOFF)/rtm_lane.TT.lib > $(SELFTEST_LANE)/rtm_lane.TT.lib
	@cp $(LANE_HANDOFF)/rtm_lane.FF.lib $(SELFTEST_LANE)/rtm_lane.SS.lib
	@! cmp -s $(LANE_HANDOFF)/rtm_lane.lef $(SELFTEST_LANE)/rtm_lane.lef
	@! cmp -s $(LANE_HANDOFF)/rtm_lane.TT.lib $(SELFTEST_LANE)/rtm_lane.TT.lib
	@! $(call HANDOFF_CHECK,$(SELFTEST_DIR),rtm_lane) > $(SELFTEST_DIR)/check.log 2>&1
	@grep -A1 "^FAIL rtm_lane v netlist ports" $(SELFTEST_DIR)/check.log | grep "dsk_pop"
	@grep -A1 "^FAIL rtm_lane Liberty rtm_lane.TT.lib" $(SELFTEST_DIR)/check.log | grep "sts_locked"
	@grep -A1 "^FAIL rtm_lane timing view against the netlist func64 SS" $(SELFTEST_DIR)/check.log | grep "gives"
	@echo "handoff-selftest: the damaged views fail the read-back"
