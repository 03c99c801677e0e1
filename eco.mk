# release 1.1: the dropped-flit counter, a functional ECO on release 1.0's routed top
ECO_DIR := $(TOP_OUT_DIR)
RELEASE_1_0 := 5b86659
ECO_SOURCES := flow/amur_rtm/eco
ECO_PATCH_TOP := rtm_dropped_counter_eco
ECO_EDITS := $(ECO_SOURCES)/edits.tcl

# the 1.1 rtl synthesized whole: the equivalence reference and the new registers' names
ECO_RTL := $(call design_files,design.json)
ECO_SYNTH_ENV := $(subst SYNTH_DIR=$(amur_rtm_DIR)/synth,SYNTH_DIR=$(ECO_DIR)/synth,$(subst \
  RTL_FILES="$(amur_rtm_RTL)",RTL_FILES="$(ECO_RTL)",$(amur_rtm_SYNTH_ENV)))

$(ECO_DIR)/synth.stamp: FORCE $(amur_rtm_MACRO_LIBS)
	@$(STAMP) $@ design.json $(ECO_RTL) $(call sdc_files,amur_rtm) $(SYNTH_TOOL_FILES) $(amur_rtm_MACRO_LIBS) \
	  --set '$(ECO_SYNTH_ENV)' --set '$(SYNTH_VERSION)'

$(ECO_DIR)/synth/netlist.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(@D) $(ECO_DIR)/logs
	@echo "synthesis: amur_rtm release 1.1"
	@$(ECO_SYNTH_ENV) $(call run_synthesis,$(ECO_DIR)/logs/synth.log)

# the patch alone, from its own rtl and constraints
ECO_PATCH_ENV := DESIGN=$(ECO_PATCH_TOP) SYNTH_DIR=$(ECO_DIR)/patch SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIBS="$(call corner_libs,SS)" SYNTH_MACRO_LIBS="" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="" RTL_FILES=$(ECO_SOURCES)/dropped_counter.sv \
  SYNTH_SDC=$(ECO_SOURCES)/dropped_counter.sdc SYNTH_SDC_DIRS=""

$(ECO_DIR)/patch.stamp: FORCE
	@$(STAMP) $@ $(ECO_SOURCES)/dropped_counter.sv $(ECO_SOURCES)/dropped_counter.sdc $(SYNTH_TOOL_FILES) \
	  --set '$(ECO_PATCH_ENV)' --set '$(SYNTH_VERSION)'

$(ECO_DIR)/patch/netlist.v: $(ECO_DIR)/patch.stamp
	@mkdir -p $(@D) $(ECO_DIR)/logs
	@echo "synthesis: ECO patch"
	@$(ECO_PATCH_ENV) $(call run_synthesis,$(ECO_DIR)/logs/patch.log)

# the edit list, generated from the patch and the anchor tables; the committed copy is what the layout reads.
# The generator also applies the patch to release 1.0's synthesized netlist: sign-off's netlist check compares
# the ECO's layout with that, as it compared release 1.0's layout with release 1.0's synthesis.
ECO_EDITS_COMMAND = $(PYTHON) scripts/eco_edits.py --patch $(ECO_DIR)/patch/netlist.v --anchors $(ECO_SOURCES)/anchors.txt \
  --registers $(ECO_SOURCES)/registers.txt --names $(ECO_DIR)/synth/netlist.v

$(ECO_DIR)/patched/netlist.v: $(ECO_DIR)/patch/netlist.v $(ECO_DIR)/synth/netlist.v $(amur_rtm_DIR)/synth/netlist.v \
  scripts/eco_edits.py $(ECO_SOURCES)/anchors.txt $(ECO_SOURCES)/registers.txt
	@mkdir -p $(@D)
	@$(ECO_EDITS_COMMAND) --output $(ECO_DIR)/edits.tcl --start-netlist $(amur_rtm_DIR)/synth/netlist.v --netlist $@

.PHONY: eco-edits eco-edits-check
eco-edits: $(ECO_DIR)/patch/netlist.v $(ECO_DIR)/synth/netlist.v
	$(ECO_EDITS_COMMAND) --output $(ECO_EDITS)

eco-edits-check: $(ECO_DIR)/patched/netlist.v
	@diff -q $(ECO_EDITS) $(ECO_DIR)/edits.tcl > /dev/null \
	  || { echo "eco: $(ECO_EDITS) is not what scripts/eco_edits.py generates; run make eco-edits"; exit 1; }
	@echo "eco: $(ECO_EDITS) matches its generator"

# the ECO on the routed and filled start
# new ends keep 10 ps of hold in hand on estimated wires, for the route to come
ECO_HOLD_MARGIN := 10
# new registers that a clock leaf may take on
ECO_LEAF_LOADS := 12
ECO_ENV := $(amur_rtm_PNR_ENV) $(amur_rtm_LATE_ENV) RESULT_DIR=$(ECO_DIR) ECO_START=$(amur_rtm_DIR)/final.odb \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LEAF_LOADS=$(ECO_LEAF_LOADS)

$(ECO_DIR)/eco.stamp: FORCE $(amur_rtm_DIR)/final.odb $(amur_rtm_LATE_INPUTS)
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ $(amur_rtm_DIR)/final.odb $(amur_rtm_LATE_INPUTS) $(call sdc_files,amur_rtm) $(FLOW_COMMON) \
	  flow/amur_rtm/eco.tcl $(ECO_EDITS) $(PNR_TOOL_FILES) --set '$(ECO_ENV)' --set '$(PNR_VERSION)'

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco: amur_rtm release 1.1"
	@$(ECO_ENV) $(call run_layout,flow/amur_rtm/eco.tcl,$(ECO_DIR)/logs/eco.log)
	@grep "^eco:" $(ECO_DIR)/logs/eco.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb scripts/gds_merge.py $(amur_rtm_GDS)
	@echo "gds: amur_rtm release 1.1"
	$(PYTHON) scripts/gds_merge.py $(ECO_DIR)/final.def $@ --lefs "$(amur_rtm_MACRO_LEFS)" \
	  --gds "$(amur_rtm_GDS)" --allow-empty '$(GDS_ALLOW_EMPTY)' > $(ECO_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }
	@tail -3 $(ECO_DIR)/logs/6_gds.log

# the ECO's timing in every mode, as the flow's own stages report it
$(ECO_DIR)/reports/final.%.wns.rpt: $(ECO_DIR)/final.odb
	@echo "timing: amur_rtm release 1.1 $*"
	@$(ECO_ENV) STAGE=final MODE=$* SDC=$(call sdc,amur_rtm,$*) \
	  $(call run_layout,flow/report.tcl,$(ECO_DIR)/logs/final.$*.log)
	@cat $@ $(ECO_DIR)/reports/final.$*.tns.rpt

.PHONY: top-eco
top-eco: $(ECO_DIR)/final.gds $(ECO_DIR)/patched/netlist.v $(foreach mode,$(MODES),$(ECO_DIR)/reports/final.$(mode).wns.rpt)

# release 1.0's sources of the files that release 1.1 changed, against the release commit
.PHONY: release-sources-check
release-sources-check:
	$(PYTHON) scripts/release_sources.py --commit $(RELEASE_1_0) --out releases/1.0 --check

# the ECO netlist against the resynthesized 1.1 rtl, scan held still, by the project's own equivalence check
.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/final.odb $(ECO_DIR)/synth/netlist.v
	@echo "equivalence: amur_rtm release 1.1 ECO against its resynthesized rtl"
	@$(EQUIV_RUN) --top amur_rtm --golden $(ECO_DIR)/synth/netlist.v --candidate $(ECO_DIR)/final.v \
	  --work $(ECO_DIR)/equiv $(foreach clock,$(amur_rtm_CLOCKS),--clock $(clock)) --const scan_en=0 \
	  --remove-output scan_out --ignore-cell TAPCELL_ASAP7_75t_R \
	  $(foreach lib,$(call corner_libs,SS) $(amur_rtm_MACRO_LIBS),--lib $(lib))
