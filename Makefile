include tools/tools.mk

.DEFAULT_GOAL := all

BUILD := build/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
PYTHON := python3
STAMP := $(PYTHON) scripts/stamp.py

# kit views
corner_libs = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(lastword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_*.lib*)))))
SRAM := fakeregfile_64x64
SRAM_LIB := $(LIB_DIR)/$(SRAM).lib
SRAM_LEF := $(PLATFORM)/lef/$(SRAM).lef

# the kit's SRAM view has no layout
GDS_ALLOW_EMPTY := fakeregfile_.*

# a block's units that hold words for many cycles get one clock gate for each enable, for 8 to 72 bits
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS := 8
CLOCK_GATE_MAX_BITS := 72

# never used: the platform's small cells and flops without a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
SYNTH_DONT_USE := $(DONT_USE) SDF* DHL* DLL*
# repair once strung a CKINVDCx20 pair on a data net; clock inverters serve only trees
PNR_DONT_USE := $(DONT_USE) DHL* CKINVDC*

# each level's sources, in order, from its design description
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
MODES := func64 func32 shift

# shift blocks the functional clocks, so the registers and ports behind them are open there by design
CHECK_MODES := func64 func32

# flow defaults, which a block may override
CORE_MARGIN := 1.08
PLACE_DENSITY := 0.80
SETUP_MARGIN := 0
SCAN_BAND := 4.32
SCAN_FIRST := 0
PIN_LAYER_H := M4
PIN_LAYER_V := M5
PICTURE_WIDTH := 400
CORNERS := SS

# behind the tree every mode is timed at the slow and fast corners
LATE_CORNERS := SS FF
CTS_SETUP_MARGIN := 20
# tree buffers below the root; BUFx12 leaves drew twice the power of BUFx6f ones for the same loads
CLOCK_BUFFERS := BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R
HOLD_MARGIN := 6
# registers under one leaf buffer of a tree, where a level sets it; the tree builder's own choice otherwise
CLOCK_CLUSTER_SIZE :=
# routing takes out the hold cells whose paths keep the margin and this guard for the new wires without them
HOLD_RECOVERY := 1
HOLD_RECOVERY_GUARD := 2
# placement and setup repair keep slack beyond their margin (0), or give it for area and power (1)
SLACK_FOR_POWER := 0
# repairs buffer nets into and over hardened blocks against crosstalk (1), or only for their limits (0)
NOISE_CURES := 1
ROUTE_SLACK_FLOOR := 50
ROUTED_ECO := flow/routed_eco.tcl

# spare groups: two scan flops as the design's, two inverters, a buffer, the common gates and the AO22 that
# serves as the kit's multiplexer, every input on the group's low or high tie cell
SPARE_CELLS := flop_0:SDFHx1_ASAP7_75t_R flop_1:SDFHx1_ASAP7_75t_R inv_0:INVx2_ASAP7_75t_R inv_1:INVx2_ASAP7_75t_R \
  buf:BUFx2_ASAP7_75t_R nand:NAND2x1_ASAP7_75t_R nor:NOR2x1_ASAP7_75t_R aoi:AOI21x1_ASAP7_75t_R \
  oai:OAI21x1_ASAP7_75t_R mux:AO22x1_ASAP7_75t_R xor:XOR2x1_ASAP7_75t_R xnor:XNOR2x1_ASAP7_75t_R
SPARE_TIES := tie_low:TIELOx1_ASAP7_75t_R:low tie_high:TIEHIx1_ASAP7_75t_R:high
REVISION_PREFIX :=
SPARE_BY_ROWS := 0

# constraints by level and mode
sdc = constraints/$(1).$(2).sdc
sdc_files = $(wildcard constraints/$(1).sdc) $(foreach mode,$(MODES),$(call sdc,$(1),$(mode)))
setting = $(if $($(1)_$(2)),$($(1)_$(2)),$($(2)))

FLOW_COMMON := flow/setup.tcl flow/scan.tcl flow/pins.tcl

.PHONY: FORCE
FORCE:

define block_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RTL := $$(call design_files,$$($(1)_DESIGN_JSON))
$(1)_SDC := $$(call sdc,$(1),func64)

$(1)_SYNTH_ENV := DESIGN=$(1) SYNTH_DIR=$$($(1)_DIR)/synth SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LIBS="$$(call corner_libs,SS)" \
  SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" RTL_FILES="$$($(1)_RTL)" SYNTH_SDC=$$($(1)_SDC) \
  SYNTH_SDC_DIRS="$(SYNTH_SDC_DIRS)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
  CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) CLOCK_GATE_UNITS="$$($(1)_CLOCK_GATE_UNITS)"

$(1)_PNR_ENV := DESIGN=$(1) FLOW_DIR=flow RESULT_DIR=$$($(1)_DIR) PNR_THREADS=$(PNR_THREADS) \
  PNR_HOOK_DIR=$(PNR_HOOK_DIR) CORNERS="$(CORNERS)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
  MACRO_LIBS="$$(or $$($(1)_PNR_MACRO_LIBS),$$($(1)_MACRO_LIBS))" TYPICAL_ONLY_MACROS="$$($(1)_TYPICAL_ONLY_MACROS)" \
  PNR_DONT_USE="$(PNR_DONT_USE)" NETLIST=$$($(1)_DIR)/synth/netlist.v SDC=$$($(1)_SDC) \
  CORE_MARGIN=$$(call setting,$(1),CORE_MARGIN) PIN_LAYER_H=$(PIN_LAYER_H) PIN_LAYER_V=$(PIN_LAYER_V) PIN_FRAME=$$($(1)_PIN_FRAME) \
  SCAN_ENABLE=scan_en SCAN_EXCLUDED_CLOCKS="$$($(1)_SCAN_EXCLUDED_CLOCKS)" \
  SCAN_CHAINS=$$($(1)_SCAN_CHAINS) SCAN_FIRST=$$(call setting,$(1),SCAN_FIRST) SCAN_IN=$$($(1)_SCAN_IN) SCAN_OUT=$$($(1)_SCAN_OUT) \
  SCAN_END_TREE=$$($(1)_SCAN_END_TREE) \
  SCAN_BAND=$(SCAN_BAND) PLACE_DENSITY=$$(call setting,$(1),PLACE_DENSITY) \
  SETUP_MARGIN=$$(call setting,$(1),SETUP_MARGIN) TOP_ROUTING_LAYER=$$($(1)_TOP_ROUTING_LAYER) \
  HELD_CELLS="$$($(1)_HELD_CELLS)" HELD_RESIZE="$$($(1)_HELD_RESIZE)" REPAIR_HELD_PORTS="$$($(1)_REPAIR_HELD_PORTS)" \
  DELAY_CELLS="$$($(1)_DELAY_CELLS)" SLACK_FOR_POWER=$$(call setting,$(1),SLACK_FOR_POWER) \
  NOISE_CURES=$$(call setting,$(1),NOISE_CURES) SPARE_CELLS="$(SPARE_CELLS)" SPARE_TIES="$(SPARE_TIES)" \
  SPARE_PITCH="$$($(1)_SPARE_PITCH)" SPARE_UNITS="$$($(1)_SPARE_UNITS)" SPARE_RADIUS=$$($(1)_SPARE_RADIUS) \
  SPARE_BY_ROWS=$$(call setting,$(1),SPARE_BY_ROWS) \
  REVISION_PREFIX=$$(call setting,$(1),REVISION_PREFIX)
$(1)_LATE_ENV := CORNERS="$(LATE_CORNERS)" MODES="$(MODES)" SDC_PATTERN=$$(call sdc,$(1),MODE) \
  CTS_SETUP_MARGIN=$$(call setting,$(1),CTS_SETUP_MARGIN) HOLD_MARGIN=$$(call setting,$(1),HOLD_MARGIN) \
  ROUTE_SLACK_FLOOR=$$(call setting,$(1),ROUTE_SLACK_FLOOR) CLOCK_ROOTS="$$($(1)_CLOCK_ROOTS)" \
  CLOCK_BUFFERS="$$(call setting,$(1),CLOCK_BUFFERS)" CLOCK_CLUSTER_SIZE=$$(call setting,$(1),CLOCK_CLUSTER_SIZE) \
  ROUTED_ECO=$$(call setting,$(1),ROUTED_ECO)
$(1)_ROUTE_ENV := HOLD_RECOVERY=$$(call setting,$(1),HOLD_RECOVERY) \
  HOLD_RECOVERY_GUARD=$$(call setting,$(1),HOLD_RECOVERY_GUARD)

# synthesis
$$($(1)_DIR)/synth.stamp: FORCE $$($(1)_MACRO_LIBS)
	@$$(STAMP) $$@ $$($(1)_DESIGN_JSON) $$($(1)_RTL) $$(call sdc_files,$(1)) $(SYNTH_TOOL_FILES) $$($(1)_MACRO_LIBS) \
	  --set '$$($(1)_SYNTH_ENV)' --set '$(SYNTH_VERSION)'

$$($(1)_DIR)/synth/netlist.v: $$($(1)_DIR)/synth.stamp scripts/vt_share.py
	@mkdir -p $$(@D) $$($(1)_DIR)/logs
	@echo "synthesis: $(1)"
	@$$($(1)_SYNTH_ENV) $$(call run_synthesis,$$($(1)_DIR)/logs/synth.log)
	@grep -E "$(SYNTH_SUMMARY)" $$($(1)_DIR)/logs/synth.log || true
	$(PYTHON) scripts/vt_share.py $$@ > $$($(1)_DIR)/synth/vt_share.rpt
	@cat $$($(1)_DIR)/synth/vt_share.rpt

# core size
$$($(1)_DIR)/core.tcl: $$($(1)_DIR)/synth/netlist.v $$($(1)_CORE_INPUTS)
	$$($(1)_CORE_COMMAND)

# floorplan, pins, taps, grid and scan swap
$$($(1)_DIR)/floorplan.stamp: FORCE $$($(1)_DIR)/synth/netlist.v $$($(1)_DIR)/core.tcl $$($(1)_MACRO_LEFS)
	@$$(STAMP) $$@ $$($(1)_DIR)/synth/netlist.v $$($(1)_DIR)/core.tcl $$(call sdc_files,$(1)) \
	  $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl $$(filter-out flow/$(1)/cts.tcl flow/$(1)/eco.tcl,$$(wildcard flow/$(1)/*.tcl)) $(PNR_TOOL_FILES) \
	  $$($(1)_PIN_FRAME) \
	  $$($(1)_MACRO_LEFS) --set '$$($(1)_PNR_ENV)' --set '$(PNR_VERSION)'

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	@mkdir -p $$($(1)_DIR)/logs
	@echo "floorplan: $(1)"
	@$$($(1)_PNR_ENV) $$(call run_layout,flow/floorplan.tcl,$$($(1)_DIR)/logs/1_floorplan.log)

# placement, scan stitching and setup repair
$$($(1)_DIR)/place.stamp: FORCE $$($(1)_DIR)/1_floorplan.odb
	@$$(STAMP) $$@ $$($(1)_DIR)/1_floorplan.odb $$(call sdc_files,$(1)) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl \
	  $(PNR_TOOL_FILES) --set '$$($(1)_PNR_ENV)' --set '$(PNR_VERSION)'

$$($(1)_DIR)/2_place.odb: $$($(1)_DIR)/place.stamp
	@echo "placement: $(1)"
	@$$($(1)_PNR_ENV) $$(call run_layout,flow/place.tcl,$$($(1)_DIR)/logs/2_place.log)

# clock trees, then setup and hold repair in every mode and corner
$$($(1)_DIR)/cts.stamp: FORCE $$($(1)_DIR)/2_place.odb $$($(1)_LATE_INPUTS)
	@$$(STAMP) $$@ $$($(1)_DIR)/2_place.odb $$($(1)_LATE_INPUTS) $$(call sdc_files,$(1)) $(FLOW_COMMON) flow/cts.tcl \
	  $$(wildcard flow/$(1)/cts.tcl) $(PNR_TOOL_FILES) --set '$$($(1)_PNR_ENV) $$($(1)_LATE_ENV)' --set '$(PNR_VERSION)'

$$($(1)_DIR)/3_cts.odb: $$($(1)_DIR)/cts.stamp
	@echo "clock tree: $(1)"
	@$$($(1)_PNR_ENV) $$($(1)_LATE_ENV) $$(call run_layout,flow/cts.tcl,$$($(1)_DIR)/logs/3_cts.log)

# global route, judged before the detailed route
$$($(1)_DIR)/route.stamp: FORCE $$($(1)_DIR)/3_cts.odb $$($(1)_LATE_INPUTS)
	@$$(STAMP) $$@ $$($(1)_DIR)/3_cts.odb $$($(1)_LATE_INPUTS) $$(call sdc_files,$(1)) flow/setup.tcl flow/route.tcl \
	  flow/hold_recovery.tcl $$(call setting,$(1),ROUTED_ECO) $(PNR_TOOL_FILES) \
	  --set '$$($(1)_PNR_ENV) $$($(1)_LATE_ENV) $$($(1)_ROUTE_ENV)' --set '$(PNR_VERSION)'

$$($(1)_DIR)/4_route.odb: $$($(1)_DIR)/route.stamp
	@echo "routing: $(1)"
	@$$($(1)_PNR_ENV) $$($(1)_LATE_ENV) $$($(1)_ROUTE_ENV) $$(call run_layout,flow/route.tcl,$$($(1)_DIR)/logs/4_route.log)

# fill and the final database, DEF, netlist and parasitics
$$($(1)_DIR)/final.stamp: FORCE $$($(1)_DIR)/4_route.odb $$($(1)_LATE_INPUTS)
	@$$(STAMP) $$@ $$($(1)_DIR)/4_route.odb $$($(1)_LATE_INPUTS) $$(call sdc_files,$(1)) flow/setup.tcl flow/finish.tcl \
	  $(PNR_TOOL_FILES) --set '$$($(1)_PNR_ENV) $$($(1)_LATE_ENV)' --set '$(PNR_VERSION)'

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.stamp
	@echo "finish: $(1)"
	@$$($(1)_PNR_ENV) $$($(1)_LATE_ENV) $$(call run_layout,flow/finish.tcl,$$($(1)_DIR)/logs/5_final.log)

# the layout's GDS with the kit's cells and the level's blocks as instances
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb scripts/gds_merge.py $$($(1)_GDS)
	@echo "gds: $(1)"
	$(PYTHON) scripts/gds_merge.py $$($(1)_DIR)/final.def $$@ --lefs "$$($(1)_MACRO_LEFS)" \
	  --gds "$$($(1)_GDS)" --allow-empty '$(GDS_ALLOW_EMPTY)' > $$($(1)_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/6_gds.log; exit 1; }
	@tail -3 $$($(1)_DIR)/logs/6_gds.log

# the placed netlist against the synthesized one, with the scan chains held still
.PHONY: $(1)-equiv
$(1)-equiv: $$($(1)_DIR)/2_place.odb
	@echo "equivalence: $(1) 2_place"
	@$(EQUIV_RUN) --top $(1) --golden $$($(1)_DIR)/synth/netlist.v --candidate $$($(1)_DIR)/2_place.v \
	  --work $$($(1)_DIR)/equiv $$(foreach clock,$$($(1)_CLOCKS),--clock $$(clock)) --const scan_en=0 \
	  --remove-output scan_out --ignore-cell TAPCELL_ASAP7_75t_R \
	  $$(foreach lib,$$(call corner_libs,SS) $$($(1)_MACRO_LIBS),--lib $$(lib))

# pictures
$$($(1)_DIR)/$(1).place.png: $$($(1)_DIR)/2_place.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $$($(1)_DIR)/2_place.def $$@ --lefs "$$($(1)_MACRO_LEFS)"

# the routed level's picture for the documents, kept small
doc/$(1).png: $$(or $$($(1)_PICTURE_DIR),$$($(1)_DIR))/final.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $$(or $$($(1)_PICTURE_DIR),$$($(1)_DIR))/final.def $$@ --lefs "$$($(1)_MACRO_LEFS)" \
	  --width $$(call setting,$(1),PICTURE_WIDTH) --colors 32
endef

# a partition's abstract, one corner a session, so that no view takes another corner's delays
define abstract_rules
$$($(1)_DIR)/abstract.stamp: FORCE $$($(1)_DIR)/$(2).odb
	@$$(STAMP) $$@ $$($(1)_DIR)/$(2).odb $$(wildcard constraints/$(1).sdc) $$(call sdc,$(1),views) flow/abstract.tcl \
	  flow/setup.tcl $(PNR_TOOL_FILES)

$$($(1)_DIR)/abstract/$(1).lef: $$($(1)_DIR)/abstract.stamp
	@echo "abstract: $(1) $(2)"
	@$$($(1)_PNR_ENV) SDC=$$(call sdc,$(1),views) STAGE=$(2) CORNERS=SS WRITE_LEF=1 \
	  $$(call run_layout,flow/abstract.tcl,$$($(1)_DIR)/logs/abstract.SS.log)
	@$$($(1)_PNR_ENV) SDC=$$(call sdc,$(1),views) STAGE=$(2) CORNERS=TT WRITE_LEF=0 \
	  $$(call run_layout,flow/abstract.tcl,$$($(1)_DIR)/logs/abstract.TT.log)
	@$$($(1)_PNR_ENV) SDC=$$(call sdc,$(1),views) STAGE=$(2) CORNERS=FF WRITE_LEF=0 \
	  $$(call run_layout,flow/abstract.tcl,$$($(1)_DIR)/logs/abstract.FF.log)
endef

define mode_rules
$(1)_STAGE_ENV_$(3) := $(if $(filter 2_place,$(3)),,$$($(1)_LATE_ENV))

$$($(1)_DIR)/reports/$(3).$(2).stamp: FORCE $$($(1)_DIR)/$(3).odb
	@$$(STAMP) $$@ $$($(1)_DIR)/$(3).odb $$(call sdc_files,$(1)) flow/report.tcl flow/setup.tcl $(PNR_TOOL_FILES) \
	  --set '$$($(1)_STAGE_ENV_$(3))'

$$($(1)_DIR)/reports/$(3).$(2).wns.rpt: $$($(1)_DIR)/reports/$(3).$(2).stamp
	@echo "timing: $(1) $(3) $(2)"
	@$$($(1)_PNR_ENV) $$($(1)_STAGE_ENV_$(3)) STAGE=$(3) MODE=$(2) SDC=$$(call sdc,$(1),$(2)) \
	  $$(call run_layout,flow/report.tcl,$$($(1)_DIR)/logs/$(3).$(2).log)
	@cat $$@ $$($(1)_DIR)/reports/$(3).$(2).tns.rpt

$(1)_REPORTS_$(3) += $$($(1)_DIR)/reports/$(3).$(2).wns.rpt
endef

# constraints that match nothing, open endpoints, illegal cells and cut supplies fail the flow
define check_rules
.PHONY: $(1)-check-$(2)
$(1)-check-$(2): $$($(1)_DIR)/$(3).odb
	@echo "check: $(1) $(3) $(2)"
	@$$($(1)_PNR_ENV) STAGE=$(3) MODE=$(2) SDC=$$(call sdc,$(1),$(2)) \
	  $$(call run_layout,flow/check.tcl,$$($(1)_DIR)/logs/$(3).$(2).check.log)
	@! grep -E "$(PNR_CONSTRAINT_MISMATCH)" $$($(1)_DIR)/logs/$(3).$(2).check.log

$(1)_CHECKS += $(if $(filter $(2),$(CHECK_MODES)),$(1)-check-$(2))
endef

include flow/rtm_lane/block.mk
include flow/amur_rtm/block.mk

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))

# the top as released, and its RTL
TOP_OUT_DIR := $(amur_rtm_DIR)
TOP_DESIGN_JSON := design.json
TOP_RTL := $(call design_files,$(TOP_DESIGN_JSON))
REPORT_STAGES := 2_place 3_cts 4_route final
$(foreach block,$(BLOCKS),$(foreach stage,$(REPORT_STAGES),$(foreach mode,$(MODES),$(eval $(call mode_rules,$(block),$(mode),$(stage))))))
$(foreach block,$(BLOCKS),$(foreach mode,$(MODES),$(eval $(call check_rules,$(block),$(mode),2_place))))

$(eval $(call abstract_rules,rtm_lane,final))

define alias_rules
.PHONY: synth-$(2) $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-final $(2)-gds $(2)-reports $(2)-picture
.PHONY: $(2)-abstract $(2)-check $(2)-equiv
synth-$(2): $$($(1)_DIR)/synth/netlist.v
$(2)-floorplan: $$($(1)_DIR)/1_floorplan.odb
$(2)-place: $$($(1)_DIR)/2_place.odb $$($(1)_REPORTS_2_place) $$($(1)_DIR)/$(1).place.png
$(2)-cts: $$($(1)_DIR)/3_cts.odb $$($(1)_REPORTS_3_cts)
$(2)-route: $$($(1)_DIR)/4_route.odb $$($(1)_REPORTS_4_route)
$(2)-final: $$($(1)_DIR)/final.odb $$($(1)_REPORTS_final) $$($(1)_DIR)/final.gds doc/$(1).png
$(2)-gds: $$($(1)_DIR)/final.gds
$(2)-reports: $$($(1)_REPORTS_2_place)
$(2)-picture: $$($(1)_DIR)/$(1).place.png
$(2)-abstract: $$($(1)_DIR)/abstract/$(1).lef
$(2)-check: $$($(1)_CHECKS)
$(2)-equiv: $(1)-equiv
endef
$(foreach block,$(BLOCKS),$(eval $(call alias_rules,$(block),$($(block)_ALIAS))))

.PHONY: all check
all: lane-final lane-abstract top-final
check: lane-check top-check
include ci.mk
include sims.mk
include analysis.mk
include signoff.mk
include handoff.mk
include checks.mk
include power.mk
include spares.mk
