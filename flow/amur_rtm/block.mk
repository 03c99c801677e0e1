BLOCKS += amur_rtm
amur_rtm_ALIAS := top
amur_rtm_DESIGN_JSON := design.json

# the partition stands in as its placed abstract, the SRAMs as the kit's macro
LANE_ABSTRACT := $(BUILD)/rtm_lane/abstract
amur_rtm_MACRO_LEFS := $(LANE_ABSTRACT)/rtm_lane.lef $(SRAM_LEF)
amur_rtm_MACRO_LIBS := $(LANE_ABSTRACT)/rtm_lane.SS.lib $(SRAM_LIB)

# layout reads the partition's view of each corner that it times, the GDS merge its routed layout
amur_rtm_PNR_MACRO_LIBS := $(LANE_ABSTRACT)/rtm_lane.CORNER.lib $(SRAM_LIB)
amur_rtm_LATE_INPUTS := $(foreach corner,$(LATE_CORNERS),$(LANE_ABSTRACT)/rtm_lane.$(corner).lib)
amur_rtm_GDS := $(BUILD)/rtm_lane/final.gds
amur_rtm_TYPICAL_ONLY_MACROS := $(SRAM)
amur_rtm_CORE_MARGIN := 2.16

# eight partitions in a row along the south edge, the top's logic and SRAMs in a strip behind them
amur_rtm_UTILIZATION := 0.60
amur_rtm_CHANNEL := 4.32
amur_rtm_GAP := 4.32
# rows under the partitions for the PHY ports' buffers; the taps' 2 um halo takes the upper part of the band
amur_rtm_BAND := 4.32
amur_rtm_CORE_INPUTS := scripts/core_size.py $(LANE_ABSTRACT)/rtm_lane.lef
amur_rtm_CORE_COMMAND = $(PYTHON) scripts/core_size.py $(amur_rtm_DIR)/synth/cells.rpt $@ \
  --utilization $(amur_rtm_UTILIZATION) --partition-lef $(LANE_ABSTRACT)/rtm_lane.lef --partitions 8 \
  --channel $(amur_rtm_CHANNEL) --gap $(amur_rtm_GAP) --band $(amur_rtm_BAND) --macro-lef $(SRAM_LEF) --macros 8 --macro-halo 2 \
  --exclude rtm_lane --exclude $(SRAM) --outline $(amur_rtm_OUTLINE)

# the core and pins as released in 1.0 and 1.1, whatever the synthesized area, so that the chip floorplan still fits
amur_rtm_OUTLINE := 389.664 129.600
amur_rtm_PIN_FRAME := releases/1.1/amur_rtm.frame.def

# the core switch's own flops sit on the raw core sources and stay out of the chains
amur_rtm_SCAN_CHAINS := 8
amur_rtm_SCAN_FIRST := 32
amur_rtm_SCAN_IN := scan_in
amur_rtm_SCAN_OUT := scan_out
amur_rtm_SCAN_EXCLUDED_CLOCKS := clk_core_a clk_core_b

# the scan ports are timed against the core clock, so every chain opens and closes on the core switch's tree
amur_rtm_SCAN_END_TREE := u_core_clock.u_switch.u_bypass.u_mux

# test controls that run the die's width to every partition, repaired for slew although each mode holds them
amur_rtm_REPAIR_HELD_PORTS := test_mode scan_en

# The partitions' views ask 145 ps of hold at SS on every receive pin, since the receive tree inside runs about
# 300 ps, so the top's hold repair may use the kit's delay cells, which the don't-use list otherwise bars.
amur_rtm_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# the top routes to M7, over the partitions
amur_rtm_TOP_ROUTING_LAYER := M7

# the elastic FIFO's queue, the counters, the bus registers and the decoders load once a flit or more rarely
amur_rtm_CLOCK_GATE_UNITS := u_fifo u_counters u_regs u_decode u_deskew u_crc u_syndrome u_framer

# the core clock switch and the bus clock bypass as the rtl placed them
amur_rtm_HELD_CELLS := u_core_clock.u_switch.u_gate_? u_core_clock.u_switch.u_merge \
  u_core_clock.u_switch.u_bypass.u_* u_core_clock.u_bus_bypass.u_*
# the bypass gate that drives the tree, one size up from the rtl's
amur_rtm_HELD_RESIZE := u_core_clock.u_switch.u_bypass.u_mux AO22x2_ASAP7_75t_R

# the partition's views come with its LEF
$(LANE_ABSTRACT)/rtm_lane.SS.lib $(LANE_ABSTRACT)/rtm_lane.TT.lib $(LANE_ABSTRACT)/rtm_lane.FF.lib: $(LANE_ABSTRACT)/rtm_lane.lef

# insertion delay counts from the core switch's output and from the bus clock's scan bypass
amur_rtm_CLOCK_ROOTS := u_core_clock.u_switch.u_bypass.u_mux/Y u_core_clock.u_bus_bypass.u_mux/Y

# the die is three times as wide as tall
amur_rtm_PICTURE_WIDTH := 800

# repair keeps 50 ps in hand at placement for the clock tree's skew to come
amur_rtm_SETUP_MARGIN := 50

# Slack beyond the margins goes to area and power; in the partition that drew more power. Nets into and over
# the partitions keep the repair's crosstalk buffers, since no extraction here prices their coupling.
amur_rtm_SLACK_FOR_POWER := 1

# Without BUFx12 below the root, the tree to the slices ran six levels against two to the partitions' clock
# pins, and the core clock's skew over all partitions broke its budget.
amur_rtm_CLOCK_BUFFERS := BUFx12_ASAP7_75t_R $(CLOCK_BUFFERS)

# clock ports, for the equivalence check
amur_rtm_CLOCKS := clk_core_a clk_core_b hclk scan_clk $(foreach lane,0 1 2 3 4 5 6 7,rx$(lane)_clk_pam4 rx$(lane)_clk_nrz)

# Spare groups every 35 um in two rows along the strip and one in the band under the partitions, one more at
# the framer, the counters, the bus registers and the CRC, and every cell within 15 um of a group at the first
# placement. With 18 um, repeaters placed later at the strip's corners ended 28 um from a group.
amur_rtm_SPARE_PITCH := 34.56 21.6
amur_rtm_SPARE_UNITS := u_framer u_counters u_regs u_crc
amur_rtm_SPARE_RADIUS := 15
# The band's rows and the strip's corners fill with port buffers, hold cells and repeaters only after the timed
# placement, so grid points on free rows keep their place and the signal ports count as cells.
amur_rtm_SPARE_BY_ROWS := 1

# ID[7:0] comes from a pair of tie cells for each bit
amur_rtm_REVISION_PREFIX := u_regs.u_revision

# Clusters of up to 24 registers under a leaf buffer, as in the partition. Across trials with the crosstalk
# buffers back, the top's own cells drew 19.5 to 20.0 mW from run to run, and this setting is the one whose
# trial met 19.8 mW.
amur_rtm_CLOCK_CLUSTER_SIZE := 24
