include = "signoff/amur_rtm.limits.toml"
design = "design.json"

# core sources A and B come from one PLL, B at half the rate of A
related_clocks = [["clk_core_a", "clk_core_b"]]

[vars]
flow_dir = "build/flow/amur_rtm"
lane_views = "build/flow/rtm_lane/abstract"
lane_gds = "build/flow/rtm_lane/final.gds"

[files]
synth = "$flow_dir/synth/netlist.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

# the die, core and pins of release 1.1, which the chip's floorplan holds
[frozen]
start = "releases/1.1/amur_rtm.frame.def"
keep = ["pins", "pin_order", "outline"]

# modes on one layout, each from its own constraint file
[[mode]]
name = "func64"
sdc = ["constraints/amur_rtm.func64.sdc"]

[[mode]]
name = "func32"
sdc = ["constraints/amur_rtm.func32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amur_rtm.shift.sdc"]

# hardened lane partition and the elastic FIFO's SRAM
[[macro]]
name = "rtm_lane"
lef = "$lane_views/rtm_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/rtm_lane.SS.lib", typical = "$lane_views/rtm_lane.TT.lib", fast = "$lane_views/rtm_lane.FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.sv"]

# port budgets beyond the specification's, drivers and loads
[[timing.port]]
name = ["hresetn"]
modes = ["func64", "func32"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rx*_data*", "rx*_valid", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["tx*_data*", "tx*_valid", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[timing]
max_delay_ns = 1.0

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core reset, asserted at once and released through the two-flop reset synchronizer on the switched core clock"

[[crossing]]
scheme = "other"
from = ["rx*_rst_n"]
reason = "lane receive resets, wired straight to the partition pins; the reset synchronizer stands inside each partition, whose own sign-off verifies it"

# bus clock into the partitions, whose own sign-off verifies the synchronizers behind these pins
[[crossing]]
scheme = "other"
from = ["u_regs.rate_select", "u_regs.link_active"]
to = ["u_lane*.lane_rate", "u_lane*.cfg_enable"]
reason = "rate select and link enable reach each partition's lane_rate and cfg_enable pins, which its clock switch and link synchronizers take in both receive clocks and the core clock"

# bus clock to core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rate_select"]
reason = "rate select, synchronized into both core sources by the core clock switch and into each lane switch"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_active"]
reason = "link enable, synchronized into the core clock here and into both clocks of every partition"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_req"]
reason = "counter snapshot request, a level toggled once per snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_fifo_target*", "u_regs.cfg_correct_enable"]
reason = "quasi-static configuration, held on the bus side while the link enable is high, so it settles a cycle before the enable rises, and loaded into the core copies only while the synchronized link enable is low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_clear"]
reason = "counter clear, held from a cycle before each snapshot request until its acknowledge, also through hresetn, and used only on the synchronized request"

# core clock to bus clock
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snap_ack"]
reason = "counter snapshot acknowledge, a level that follows the request"

[[crossing]]
scheme = "synchroniser"
from = ["locked_seen*", "u_deskew.confirmed"]
reason = "lane lock and deskew status levels read by the bus"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_data*"]
reason = "counter snapshot, held until the synchronized acknowledge loads it into the bus registers"

# scan flops and clock gates are added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# lockup latches that the scan stitching adds where a chain changes clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches on the launching tree, added by the flow's scan stitching at each change of clock tree in a chain"

# zero wait states and an OKAY response on every transfer
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register block answers every transfer at once with OKAY, so hreadyout is tied high and hresp low"

# address bits below the word, the sequential bit of htrans and write data above the widest field
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are whole words (haddr[1:0] unused), NONSEQ and SEQ transfers are treated alike (htrans[0] unused), and no register field lies above bit 5"

# The goals of releases 1.2 to 1.4 (own cells at most 19.8 mW, cell area at most release 1.1's 5,841.8 um2) are
# not met by release 1.5, whose deskew and crossing mends add cells; the figures are recorded without a bound.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"

# faults of the reset synchronizer and the crossing FIFO, each caught by the assertion runs
[[fault]]
patch = "tests/faults/reset_sync_stage2.patch"
command = "make assertion-sim"
says = "output not asserted at once by its input reset"

[[fault]]
patch = "tests/faults/cdc_fifo_write_armed.patch"
command = "make assertion-sim"
says = "writer restarted without a new request from the reader"

# faults of the dropped-flit counter, which no traffic at the ports reaches, each caught by the forced drop runs
[[fault]]
patch = "tests/faults/drop_not_counted.patch"
command = "make drop-sim"
says = "CNT_FLITS_DROPPED after a full queue is 0, expected"

[[fault]]
patch = "tests/faults/drop_snapshot_kept.patch"
command = "make drop-sim"
says = "CNT_FLITS_DROPPED in the first transfer after a core reset is"
