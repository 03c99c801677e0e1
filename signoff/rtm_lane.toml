include = "signoff/rtm_lane.limits.toml"
design = "designs/rtm_lane.json"

[vars]
flow_dir = "build/flow/rtm_lane"

[files]
synth = "$flow_dir/synth/netlist.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

# the die, core and pins of release 1.1, which every partition instance at the top holds
[frozen]
start = "releases/1.1/rtm_lane.frame.def"
keep = ["pins", "pin_order", "outline"]
# release 1.5's deskew ports, on free tracks of the north edge beside the other deskew ports; dsk_blame keeps its
# place and only its neighbour in the order changes
except = ["dsk_skip", "dsk_head[0]", "dsk_head[1]", "dsk_head[2]", "dsk_head[3]", "dsk_head[4]", "dsk_fill[0]", "dsk_fill[1]", "dsk_fill[2]", "dsk_fill[3]", "dsk_fill[4]", "dsk_blame"]
reason = "the deskew head, fill and skip ports that release 1.5 adds to the partition (specification, Deskew alignment)"

# modes on one layout, each from its own constraint file
[[mode]]
name = "func64"
sdc = ["constraints/rtm_lane.func64.sdc"]

[[mode]]
name = "func32"
sdc = ["constraints/rtm_lane.func32.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtm_lane.shift.sdc"]

# port budgets, outside share of the period at the partition pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rx_data*", "rx_valid"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["tx_data*", "tx_valid"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["core_rst_n", "txc_*", "dsk_pop", "dsk_flush", "dsk_skip", "dsk_blame", "scan_in*"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["rxc_*", "dsk_ready", "dsk_marker", "dsk_head*", "dsk_fill*", "dsk_error", "sts_locked", "sts_realign", "scan_out*"]
output_pct = [0.0, 60.0]

[timing]
max_delay_ns = 1.0

# asynchronous and static inputs
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "receive reset, asserted at once and released through the two-flop reset synchronizer on rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_enable"]
reason = "link enable from the top's bus clock, synchronized separately into rx_clk and clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["lane_rate"]
reason = "rate select, synchronized into both receive clocks by the clock switch"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "lane number, tied at the top"

# receive clock to core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.write_gray*", "u_crossing.read_gray*"]
gated_by = ["u_crossing.write_run", "u_crossing.read_run"]
reason = "Gray-coded crossing FIFO pointers, one bit changing per word; each side's synchronizer is cleared while that side is not running the restart handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.write_run", "u_crossing.write_busy", "u_crossing.read_run", "u_crossing.rd_linked"]
reason = "crossing FIFO restart handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.entry*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["rx_live", "core_live_q", "u_aligner.locked*"]
reason = "live and lock levels"

[[crossing]]
scheme = "synchroniser"
from = ["realign_toggle", "blame_toggle"]
reason = "event toggles; the receiver follows the sender while either side is out of service and for three of its cycles after"

# lane clock switch
[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_switch.enable_a", "u_clock.u_switch.enable_b"]
reason = "each side's enable seen low in the other receive clock before that side starts"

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

# The goals of releases 1.2 to 1.4 (power at most 6.51 mW, cell area at most release 1.1's 2,328.8 um2) are not
# met by release 1.5, whose deskew mends add cells; power and area are recorded by the record check.
