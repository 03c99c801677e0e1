# metal-only changes on the routed levels, each with its result folder and sign-off run
ECO_STAGE := flow/metal_eco.tcl
ECO_FIX_CHANGES := eco/amur_rtm.align_lost.tcl
ECO_TOP_CHANGES := eco/amur_rtm.revision_02.tcl
ECO_LANE_CHANGES := eco/rtm_lane.inverter_pair.tcl
ECO_SIGNOFF_DIR := $(dir $(BUILD))signoff
ECO_SIGNOFF_JOBS := 4
ECO_SIGNOFF_CHECKS := frozen,equiv,routing,drc,placement

# the trial that sign-off's frozen check must refuse moves one of the revision's tie cells, the first with
# fill beside it
ECO_MOVE_CELL := u_regs.u_revision.u_*

ECO_TOP_DIR := $(amur_rtm_DIR)/eco/revision_02
ECO_LANE_DIR := $(rtm_lane_DIR)/eco/inverter_pair
ECO_TRIAL_DIR := $(amur_rtm_DIR)/eco/move_trial
ECO_TOP_SYNTH_DIR := $(ECO_TOP_DIR)/synth

# A metal fix must start from the layout that went to the masks, so the routed DEF and GDS of each level are
# checked against the release's hashes first.
ECO_RELEASE_HASHES := eco/release_1_3.sha256

# $(call eco_rules,level,result folder,change list,moved cell)
define eco_rules
$(2)/final.odb: $$($(1)_DIR)/final.odb $(3) $(ECO_STAGE) flow/setup.tcl flow/scan.tcl $(PNR_TOOL_FILES) $(ECO_RELEASE_HASHES) \
  $$(call sdc_files,$(1))
	@mkdir -p $(2)/logs
	@cd $$($(1)_DIR) && grep " $(1)/" $(CURDIR)/$(ECO_RELEASE_HASHES) | sed 's| $(1)/| |' | sha256sum --check --strict \
	  || { echo "metal eco: $(1) is not the released layout"; exit 1; }
	@echo "metal eco: $(1) $(3) $(4)"
	@$$($(1)_PNR_ENV) $$($(1)_LATE_ENV) RESULT_DIR=$(2) ECO_START=$$< ECO_CHANGES=$(3) ECO_MOVE='$(4)' \
	  $$(call run_layout,$(ECO_STAGE),$(2)/logs/metal_eco.log)
	@head -10 $(2)/reports/metal_eco.rpt

$(2)/final.gds: $(2)/final.odb scripts/gds_merge.py $$($(1)_GDS)
	@echo "gds: $(1) $(2)"
	$(PYTHON) scripts/gds_merge.py $(2)/final.def $$@ --lefs "$$($(1)_MACRO_LEFS)" \
	  --gds "$$($(1)_GDS)" --allow-empty '$(GDS_ALLOW_EMPTY)' > $(2)/logs/gds.log 2>&1 \
	  || { tail -20 $(2)/logs/gds.log; exit 1; }
	@tail -3 $(2)/logs/gds.log
endef

$(eval $(call eco_rules,amur_rtm,$(TOP_OUT_DIR),$(ECO_FIX_CHANGES),))

# the fix starts only when both levels are release 1.3's layouts, byte for byte
RELEASE_1_3_CHECK := $(BUILD)/release_1_3.checked
$(TOP_OUT_DIR)/final.odb: $(RELEASE_1_3_CHECK)
$(RELEASE_1_3_CHECK): $(rtm_lane_DIR)/final.odb $(rtm_lane_DIR)/final.gds $(amur_rtm_DIR)/final.odb $(amur_rtm_DIR)/final.gds \
  $(ECO_RELEASE_HASHES)
	@cd $(BUILD) && grep -v "^#" $(CURDIR)/$(ECO_RELEASE_HASHES) | sha256sum --check --strict > $(abspath $@).tmp \
	  || { cat $(abspath $@).tmp; rm -f $(abspath $@).tmp; echo "metal eco: the layouts are not release 1.3's"; exit 1; }
	@mv $@.tmp $@
	@cat $@
$(eval $(call eco_rules,amur_rtm,$(ECO_TOP_DIR),$(ECO_TOP_CHANGES),))
$(eval $(call eco_rules,rtm_lane,$(ECO_LANE_DIR),$(ECO_LANE_CHANGES),))
$(eval $(call eco_rules,amur_rtm,$(ECO_TRIAL_DIR),$(ECO_TOP_CHANGES),$(ECO_MOVE_CELL)))

# the top's RTL with revision 0x02, from a copy of its sources with the revision patch applied
ECO_TOP_RTL := $(addprefix $(ECO_TOP_DIR)/,$(amur_rtm_RTL))

$(ECO_TOP_DIR)/rtl.stamp: $(amur_rtm_RTL) eco/amur_rtm.revision_02.patch
	@rm -rf $(ECO_TOP_DIR)/rtl
	@mkdir -p $(ECO_TOP_DIR)
	cp --parents $(amur_rtm_RTL) $(ECO_TOP_DIR)
	patch -d $(ECO_TOP_DIR) -p1 --no-backup-if-mismatch < eco/amur_rtm.revision_02.patch
	@touch $@

$(ECO_TOP_DIR)/synth/netlist.v: $(ECO_TOP_DIR)/rtl.stamp $(call sdc_files,amur_rtm) $(SYNTH_TOOL_FILES) $(amur_rtm_MACRO_LIBS)
	@mkdir -p $(@D) $(ECO_TOP_DIR)/logs
	@echo "synthesis: amur_rtm revision 0x02"
	@$(amur_rtm_SYNTH_ENV) SYNTH_DIR=$(@D) RTL_FILES="$(ECO_TOP_RTL)" \
	  $(call run_synthesis,$(ECO_TOP_DIR)/logs/synth.log)
	@grep -E "$(SYNTH_SUMMARY)" $(ECO_TOP_DIR)/logs/synth.log || true

# release 1.4's RTL synthesized whole: the reference of the fix's equivalence check, and the top's early check
TOP_FIX_SYNTH_ENV := $(subst SYNTH_DIR=$(amur_rtm_DIR)/synth,SYNTH_DIR=$(TOP_OUT_DIR)/synth,$(subst \
  RTL_FILES="$(amur_rtm_RTL)",RTL_FILES="$(TOP_RTL)",$(amur_rtm_SYNTH_ENV)))

$(TOP_OUT_DIR)/synth.stamp: FORCE $(amur_rtm_MACRO_LIBS)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_DESIGN_JSON) $(TOP_RTL) $(call sdc_files,amur_rtm) $(SYNTH_TOOL_FILES) $(amur_rtm_MACRO_LIBS) \
	  --set '$(TOP_FIX_SYNTH_ENV)' --set '$(SYNTH_VERSION)'

$(TOP_OUT_DIR)/synth/netlist.v: $(TOP_OUT_DIR)/synth.stamp
	@mkdir -p $(@D) $(TOP_OUT_DIR)/logs
	@echo "synthesis: amur_rtm release 1.4"
	@$(TOP_FIX_SYNTH_ENV) $(call run_synthesis,$(TOP_OUT_DIR)/logs/synth.log)
	@grep -E "$(SYNTH_SUMMARY)" $(TOP_OUT_DIR)/logs/synth.log || true

# the nets that the fix changed, over the cells around them, with the groups it used and the revision's ties
ECO_PICTURE := doc/amur_rtm.align_lost.png
$(ECO_PICTURE): $(TOP_OUT_DIR)/final.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py $(TOP_OUT_DIR)/final.def $(TOP_OUT_DIR)/reports/metal_eco.rpt $@ \
	  --lefs $(KIT_LEFS) $(amur_rtm_MACRO_LEFS) --cells 'spare_55_*' 'spare_44_*' 'u_regs.u_revision.*' --scale 10

.PHONY: top-eco
top-eco: $(TOP_OUT_DIR)/final.gds $(TOP_OUT_DIR)/synth/netlist.v $(ECO_PICTURE)

# sign-off of each result against the released layout
eco_signoff = signoff run $(1) --only $(2) --out $(ECO_SIGNOFF_DIR)/$(3) -j $(ECO_SIGNOFF_JOBS) \
  -D flow_dir=$(4) -D eco_dir=$(5)
ECO_TOP_VARS := -D synth_dir=$(ECO_TOP_SYNTH_DIR) -D lane_views=$(LANE_ABSTRACT) -D lane_gds=$(amur_rtm_GDS)

.PHONY: eco-top eco-lane eco-move-trial eco-top-gds eco-lane-gds eco-move-trial-gds eco-synth-rev02
.PHONY: eco-signoff-top eco-signoff-lane eco-signoff-move-trial eco-rehearsal
eco-top: $(ECO_TOP_DIR)/final.odb
eco-lane: $(ECO_LANE_DIR)/final.odb
eco-move-trial: $(ECO_TRIAL_DIR)/final.odb
eco-top-gds: $(ECO_TOP_DIR)/final.gds
eco-lane-gds: $(ECO_LANE_DIR)/final.gds
eco-move-trial-gds: $(ECO_TRIAL_DIR)/final.gds
eco-synth-rev02: $(ECO_TOP_DIR)/synth/netlist.v

eco-signoff-top: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_SYNTH_DIR)/netlist.v
	$(call eco_signoff,signoff/eco/amur_rtm.eco.toml,$(ECO_SIGNOFF_CHECKS),eco-top,$(amur_rtm_DIR),$(ECO_TOP_DIR)) \
	  $(ECO_TOP_VARS)

eco-signoff-lane: $(ECO_LANE_DIR)/final.gds
	$(call eco_signoff,signoff/eco/rtm_lane.eco.toml,$(ECO_SIGNOFF_CHECKS),eco-lane,$(rtm_lane_DIR),$(ECO_LANE_DIR))

# The trial passes only when sign-off fails it on the frozen base layers; a run that cannot read its
# configuration (exit 2) is no such failure.
eco-signoff-move-trial: $(ECO_TRIAL_DIR)/final.gds $(ECO_TOP_SYNTH_DIR)/netlist.v
	@$(call eco_signoff,signoff/eco/amur_rtm.eco.toml,frozen,eco-move-trial,$(amur_rtm_DIR),$(ECO_TRIAL_DIR)) \
	  $(ECO_TOP_VARS) > $(ECO_TRIAL_DIR)/logs/signoff.log 2>&1; \
	  status=$$?; cat $(ECO_TRIAL_DIR)/logs/signoff.log; \
	  if [ $$status -ne 1 ] || ! grep -q "fail base_layers" $(ECO_TRIAL_DIR)/logs/signoff.log; then \
	    echo "move trial: the frozen check must fail on base_layers (sign-off exit $$status)"; exit 1; fi
	@echo "move trial: refused by the frozen check, as it must be"

eco-rehearsal: eco-signoff-top eco-signoff-lane eco-signoff-move-trial

# the released layouts' hashes, written once from the release run's build
.PHONY: release-hashes
release-hashes:
	@{ echo "# written by make release-hashes from the release run's routed layouts"; \
	  cd $(BUILD) && sha256sum rtm_lane/final.def rtm_lane/final.gds amur_rtm/final.def amur_rtm/final.gds; } \
	  > $(ECO_RELEASE_HASHES)
	@cat $(ECO_RELEASE_HASHES)

# release 1.3's changed RTL files, from which its layout is rebuilt
RELEASE_1_3 := 521367f
.PHONY: release-sources-check
release-sources-check:
	$(PYTHON) scripts/release_sources.py --commit $(RELEASE_1_3) --out releases/1.3 --check

# A metal fix changes no pin, so the top's LEF must equal the one written from release 1.3's routed top.
RELEASED_LEF_DIR := $(HANDOFF_DIR)/release_1_3
$(RELEASED_LEF_DIR)/amur_rtm.lef: $(amur_rtm_DIR)/final.odb $(call sdc_files,amur_rtm) $(amur_rtm_LATE_INPUTS) $(HANDOFF_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_LOG_DIR)
	@echo "hand-off: amur_rtm LEF of release 1.3"
	@$(amur_rtm_PNR_ENV) $(amur_rtm_LATE_ENV) RESULT_DIR=$(amur_rtm_DIR) HANDOFF_STEP=layout HANDOFF_DIR=$(@D) WRITE_LEF=1 \
	  $(call run_layout,flow/handoff.tcl,$(HANDOFF_LOG_DIR)/amur_rtm.release_1_3.log)

.PHONY: handoff-lef-check
handoff-lef-check: $(TOP_HANDOFF)/amur_rtm.lef $(RELEASED_LEF_DIR)/amur_rtm.lef
	@cmp $(TOP_HANDOFF)/amur_rtm.lef $(RELEASED_LEF_DIR)/amur_rtm.lef \
	  || { echo "hand-off: the top's LEF differs from release 1.3's"; exit 1; }
	@echo "hand-off: the top's LEF equals release 1.3's ($$(sha256sum < $(TOP_HANDOFF)/amur_rtm.lef | cut -c1-16))"
