Amur-RTM integration notes
==========================

Amur-RTM is delivered to the chip as one hard block, ``amur_rtm``, of
393.984 x 133.920 um in ASAP7. It holds eight lane partitions (``rtm_lane``)
in a row along its south edge, facing the PHYs, and a strip behind them with
the top's own logic and eight SRAMs. Signal pins are on M5 at the north and
south edges, and the supplies come in on M7 straps over the whole block. Timing
is checked at SS, TT and FF with 5% OCV, the targets standing at SS (0.63 V,
100 C), and power is taken at TT.

Release 1.5 lays out both levels again from the RTL, with the die, core and
every pin of release 1.1's top (*Release 1.5*). It mends seven defects of
release 1.4 in the deskew, the crossings of the configuration and the
counter clear, the lock-event toggles and one of the project's own checks.
Every base layer changes, and every view must be taken again. Release 1.3
is the release that went to tape-out, and release 1.4 is its first metal
revision, which added ``STATUS[11]`` (``align_lost``) and ``ID`` 0x52544D02
on release 1.3's routed top (*Metal fix of release 1.4*). Release 1.3 placed
spare cells at both levels and a metal-programmable revision in
``ID[7:0]``, which release 1.5 keeps (*Spare cells and metal revisions*).

The closing run of release 1.5 is one ``make signoff`` from a clean clone
and an empty build folder (``runs/release_1_5.rst``). It lays out both
levels from the RTL and signs them off, both passing the sign-off command in
all three modes (SIGNOFF PASS), the top with its pins, pin order and outline
frozen against release 1.1's frame. The regression runs, the netlist
simulations of the scan chains, the reset and the clock switches, the
latency probe and the analysis checks pass. Figures in the section Release
1.5 and in Scan are from that run. Other figures are from release 1.3's
closing run (commit 521367f, ``runs/release_1_3.rst``) unless their source
names a later one, and are superseded where the section Release 1.5 gives a
value for the same figure.

.. image:: amur_rtm.png
   :width: 600

Release 1.5
-----------

Release 1.5 changes the function as follows (*Amur-RTM specification* and
*Amur-RTM interface* give the rules):

- Back-to-back SKP ordered sets, and one lane up to 14 words late at any bit
  offset, no longer overflow a deskew buffer, and a flit that follows a run
  of sets is not held behind the regenerated sets. The deskew read is held by
  a balance of sent SKP words against cycles without a pop, and a regenerated
  set runs on, up to 7 SKP words, while nothing is queued behind it, so idle
  sets follow regenerated ones less often. Sets leave with 1 to 7 SKP words
  as before, and ``CNT_SKP_ADDED`` and ``CNT_SKP_DROPPED`` count as the
  interface defines them.
- After a flush, lanes align on a common marker by its position (flits since
  the last ALIGN) and by how long each lane has held it, so a lane later at
  the ports than the marker spacing no longer aligns on an earlier marker.
  Markers of the same kind and position that arrive within 15 words of each
  other, on either side of an ALIGN or as ALIGN words that close, cannot be
  told apart (*Amur-RTM specification*, Deskew alignment).
- A write of ``CTRL`` or ``FIFO_TARGET`` in the cycles after the link enable
  rises waits for the next enable, and a core reset reloads the values that
  the link epoch started with.
- A counter clear met by ``hresetn`` takes effect in every counter or in
  none.
- A receive reset of any length counts one lock acquisition in
  ``CNT_REALIGN``, and a core reset of any length blames no lane.
- ``ID`` reads 0x52544D02 as in release 1.4, so software cannot tell release
  1.5 from release 1.4 by it.

The top's outline, pins and pin order are release 1.1's, as sign-off's frozen
check shows, so the top's LEF keeps every pin where release 1.4 has it. The
partition gains eleven deskew ports (``dsk_skip``, ``dsk_head``,
``dsk_fill``) between itself and the top, on free tracks of its north edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 1.5, against release 1.4
   * - outline of ``amur_rtm`` and its pins
     - unchanged, as release 1.1's frame; every other view of the top is new
   * - ``rtm_lane``
     - a new layout with eleven more ports; every view is new
   * - top's power, ``workload64`` at TT
     - 117.8 mW (115.9 mW), of which the top's own cells 20.194 mW
       (19.784 mW) and each partition 6.655 mW (6.486 mW)
   * - top's power, ``workload32`` at TT
     - 88.2 mW, of which the top's own cells 10.67 mW and each partition
       3.209 mW
   * - static IR drop, top and partition
     - 0.870% and 0.207% (0.672% and 0.191%)
   * - worst slack at the top's outputs, ``func64`` at SS
     - output setup +49.1 ps at ``scan_out[3]``, output hold +127.1 ps
   * - scan
     - 40 chains, 982 flops in the longest (section Scan)

Release 1.4
-----------

Release 1.4 changes the function in one register and the revision byte:

- ``STATUS[11]`` (``align_lost``) is set by a fall of deskew alignment as
  ``STATUS[8]`` shows it, and stays set until software writes 1 to
  ``CNT_CTRL[1]`` or ``hresetn`` is asserted (*Amur-RTM interface*,
  Alignment lost). ``CNT_CTRL[0]`` keeps its meaning.
- ``ID`` reads 0x52544D02.

Only metal and vias changed. The masks of the revision are the layers whose
shapes differ between the GDS of release 1.3 and release 1.4 (``make
mask-set``): M2 to M7 and V1 to V6, twelve masks. No base layer differs, and
M1 gains no geometry. Sign-off's frozen check finds every cell and fill cell
where release 1.3 placed it, with its pins and outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 1.4, against release 1.3
   * - outline of ``amur_rtm``, its pins and its LEF
     - unchanged; the LEF written from the fixed top equals the one written
       from release 1.3's, to the byte
   * - every view of ``rtm_lane``
     - unchanged, the same layout
   * - GDS, netlists, Liberty and SPEF of ``amur_rtm``
     - new, from the fixed top
   * - ``ID``
     - 0x52544D02 (0x52544D01)
   * - ``STATUS[11]``, ``CNT_CTRL[1]``
     - new (read as zero, ignored)
   * - spare groups used at the top
     - group 55 (eight cells: both flops, ``AO22``, ``NOR2``, ``NAND2``,
       ``INVx2``, ``AOI21``, ``OAI21``) and group 44 (its ``AO22``); 69 of
       71 groups stay wholly free, with every cell at most 20.75 um from
       one. The partition's 19 groups are all free.
   * - scan chain 32
     - 757 flops, inverting (755, inverting); the other 39 chains unchanged
   * - bus clock leaf ``clknet_leaf_19__07171_``
     - 25 registers (23)
   * - cells, cell area
     - unchanged: no cell added, removed, moved or resized
   * - the top's own power, ``workload64`` at TT
     - 19.78 mW, the goal of 19.8 mW met by 0.016 mW

Software tells release 1.4 from releases 1.0 to 1.3 by ``ID[7:0]``. The
scan patterns of chain 32 must be made again, since two flops join it ahead
of ``u_regs.data_addr[0]``, and the fixed top's scan report is in the
hand-off (``amur_rtm.scan_chains.rpt``).

Release 1.3
-----------

The function, the registers and the behaviour at the ports are those of
release 1.2. ``ID`` still reads 0x52544D01, but its low byte now comes from
tie cells that a metal revision can rewire (Revision field). The layout of
both levels changed as follows:

- Both levels carry groups of spare cells, fixed on legal sites before the
  timed placement, with every input on a tie cell of its group (Spare cells).
- Each bit of ``ID[7:0]`` is taken from one of a ``TIEHIx1`` and a
  ``TIELOx1`` placed side by side (Revision field).
- The top's repairs buffer its nets into and over the partitions against
  crosstalk again, as in release 1.1 (Crosstalk).
- After the detailed route, hold cells whose paths keep their margin without
  them in every mode and corner are removed, and the routed repair puts back
  what the new wires need.
- The clock trees of both levels gather at most 24 registers under a leaf
  buffer.
- Both outlines and every pin are those of releases 1.1 and 1.2. Sign-off's
  frozen check holds the die, the core, the pins and their order to a frame
  of release 1.1's routed layouts.

Every view of both levels must be taken again from release 1.3. For the chip
the changes are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 1.3, against release 1.2
   * - outline of ``amur_rtm``, and its signal and supply pins
     - unchanged, every pin in the same position, layer and size
   * - LEF of ``rtm_lane``
     - the same to the byte
   * - GDS, netlists, Liberty and SPEF of both levels, every view of
       ``amur_rtm``
     - new, from the new layouts
   * - ``ID``
     - 0x52544D01 as before, with ``ID[7:0]`` now changed by any metal
       revision
   * - scan chains
     - unchanged in length and inversion. The spare flops are outside them.
   * - spare cells
     - 19 groups in each partition and 71 at the top, 14 cells each
       (none)
   * - core clock at the top's registers, the reference of the transmit
       budget
     - 473.2 ps at SS and 249.6 ps at FF after ``clk_core_a``
       (488.2 ps and 253.9 ps)
   * - clock at the receive capture registers, after the receive clock's
       port
     - 260.5 to 263.8 ps at SS and 132.3 to 134.3 ps at FF
       (260.5 to 263.7 ps and 128.3 to 133.1 ps)
   * - block power, ``workload64`` at TT, estimate
     - 115.9 mW (114.5 mW)
   * - static IR drop of both levels together, worst rail
     - 0.86% (0.87%)
   * - hold cells, the top's and eight partitions'
     - 3,543 (3,833)
   * - placed cells at the top, core utilization
     - 38,439 and 76.68% (32,841 and 75.47%)

Figures in parentheses are release 1.2's, from its closing run at commit
ed501ea (``runs/power_release_1_2.rst``). The LEF of ``rtm_lane`` was
compared with the abstract of that run, and the top's pins with its final
DEF.

Release 1.2 implemented the RTL of release 1.1 again at both levels for less
power, cell area and hold padding: clock gates in the units that hold words
for many cycles, the lane switch's gates on the raw PHY clocks, delay cells
in the partition's hold repair, scan chains reordered by clock leaf, and no
crosstalk buffers at the top. Release 1.1 added ``CNT_FLITS_DROPPED`` by an
ECO on release 1.0's top. ``ID`` reads 0x52544D01 in releases 1.0 to 1.3, so
software cannot tell them apart by it.

Outline
-------

The block is placed in its own orientation (``N``), with the south edge
toward the PHYs. All coordinates are in um from the block's lower left
corner. Release 1.3 keeps these figures of releases 1.0 to 1.2, and sign-off's
frozen check compares the die and the core with release 1.1's layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Value
     - Source
   * - die
     - 393.984 x 133.920 (52,762.3 um2), 2.94 times as wide as tall
     - ``runs/release_1_3.rst`` (521367f)
   * - core
     - 389.664 x 129.600, 2.16 um in from every edge of the die
     - ``runs/release_1_3.rst`` (521367f)
   * - partitions
     - 44.928 x 86.400 each, lower edge at y = 6.480, partition K at
       x = 2.160 + 49.248 K
     - ``runs/release_1_3.rst`` (521367f)
   * - channels between partitions
     - 4.32
     - ``runs/release_1_3.rst`` (521367f)
   * - band of rows under the partitions, holding the PHY port buffers
     - 4.32
     - ``runs/release_1_3.rst`` (521367f)
   * - SRAMs (``u_ram0`` to ``u_ram7``)
     - 8.36 x 28.00 each at y = 97.200. SRAMs 0 to 3 at x = 4.320 + 41.040 K,
       mirrored (``FN``). SRAMs 4 to 7 at x = 258.184 + 41.040 (K - 4),
       ``N``. Pins on M4 face the centre.
     - ``runs/release_1_3.rst`` (521367f)
   * - centre column, above partitions 3 and 4
     - 61.3 wide, with the register block and the core clock switch at the
       north edge
     - *Amur-RTM layout*

Pins
----

All 1,238 signal pins are on M5, 0.024 um wide, at a pitch of 0.096 um. Each
bus runs in index order from west to east. The PHY pins of lane K stand on
the south edge straight below the partition pins that they feed. Release 1.3
places every pin where release 1.1 has it, from a frame of release 1.1's
routed layout (``releases/1.1/amur_rtm.frame.def``), so a rebuild at this
commit does not move them. Up to release 1.1 the layout placed the north
pins within stretches of the die's width (AHB-Lite inputs 0.30 to 0.47, core
clocks and reset 0.47 to 0.53, AHB-Lite outputs 0.53 to 0.62, test 0.62 to
0.72, set in ``flow/amur_rtm/pins.tcl``), which a layout without the frame
still uses. The positions below are pin centres in the layout of 521367f,
equal to those of releases 1.1 and 1.2. Every pin lies inside the outline. A
south pin is 0.096 um long and runs from the die's edge (y = 0) to y = 0.096,
and a north pin is 0.084 um long and runs from y = 133.836 to the edge. The
final DEF and the abstract written from the same database give these shapes,
and the abstract's obstructions start at y = 0.

South edge, one group per lane:

.. list-table::
   :header-rows: 1

   * - Lane K
     - ``rxK_data[63:0]``
     - ``rxK_clk_pam4``, ``rxK_clk_nrz``, ``rxK_rst_n``, ``rxK_valid``
     - ``txK_valid``, ``txK_data[63:0]``
   * - 0
     - 7.308 to 13.356
     - 17.964 to 18.252
     - 37.932 to 44.076
   * - 1
     - 56.556 to 62.604
     - 67.212 to 67.500
     - 87.180 to 93.324
   * - 2
     - 105.804 to 111.852
     - 116.460 to 116.748
     - 136.428 to 142.572
   * - 3
     - 155.052 to 161.100
     - 165.708 to 165.996
     - 185.676 to 191.820
   * - 4
     - 204.300 to 210.348
     - 214.956 to 215.244
     - 234.924 to 241.068
   * - 5
     - 253.548 to 259.596
     - 264.204 to 264.492
     - 284.172 to 290.316
   * - 6
     - 302.796 to 308.844
     - 313.452 to 313.740
     - 333.420 to 339.564
   * - 7
     - 352.044 to 358.092
     - 362.700 to 362.988
     - 382.668 to 388.812

North edge, in order from west to east:

.. list-table::
   :header-rows: 1

   * - Ports
     - x
     - Share of the width
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - 180.060 to 185.148
     - 0.457 to 0.470
   * - ``clk_core_a``, ``clk_core_b``, ``core_rst_n``
     - 201.660 to 201.852
     - 0.512
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 241.020 to 244.188
     - 0.612 to 0.620
   * - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in[39:0]``,
       ``scan_out[39:0]``
     - 244.284 to 252.156
     - 0.620 to 0.640

Every PHY data, valid and reset port meets a buffer of the top in the band
under its partition, and the receive clocks run unbuffered to the partition
pins.
Timing assumes that every input, clocks included, is driven by
``BUFx4_ASAP7_75t_R`` and that every output carries 10 fF. A weaker driver or
a heavier load at the chip needs the port budgets checked again.

Supply grid
-----------

The supply pins are the M7 straps, which run upright over the whole core. The
chip's grid must land on them from M8. Static IR drop was measured with ideal
supplies on these pins (49 shapes of ``VDD``, 48 of ``VSS``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M7
     - block supply pins, upright over the core: ``VSS`` centred at
       x = 6.480 and ``VDD`` at 7.152, repeated every 8.64 (45 pairs from
       y = 2.151 to 131.769), with 4 ``VDD`` and 3 ``VSS`` shorter straps
       over the partition row. Spacing in a pair 0.128, V6 cuts at a pitch
       of 0.078.
     - 0.544
     - 8.64
   * - M6
     - straps across the strip, and the partitions' own supply pins
     - 0.288
     - 4.32
   * - M5
     - upright straps, and straps over each SRAM's M4 supply pins (pitch 2.16)
     - 0.120
     - 4.32
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54

The grid is set in ``flow/pdn.tcl`` and ``flow/amur_rtm/pdn.tcl``, with the
pitches in ``flow/amur_rtm/floorplan.tcl``.

Layers
------

The partitions route on M2 to M6 and the top on M2 to M7 (clocks on M4 and
above). Over the partitions the top uses M7 only. M8 and M9 carry nothing of
the block, so the chip can route over it on those two layers alone.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Top's own wire (um)
   * - M1
     - cell pins, rails
     - 0
   * - M2
     - signals, rails
     - 56,309
   * - M3
     - signals
     - 76,516
   * - M4
     - signals, clocks, SRAM pins
     - 96,474
   * - M5
     - signals, clocks, every block and partition signal pin, straps
     - 48,548
   * - M6
     - signals, clocks, straps, partition supply pins
     - 86,753
   * - M7
     - top's signals and clocks, supply straps and pins
     - 25,354
   * - M8, M9
     - none
     - 0

Wire lengths are from the top's sign-off report in ``runs/release_1_3.rst``
(521367f). No signal wire of the top runs over a partition (read from its
DEF), although its nets into the partitions now carry crosstalk buffers
(Crosstalk).

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
   * - channels between partitions
     - placement blockages of 4.32 x 86.40 um, seven in all, which carry
       wires only
   * - each partition and each SRAM
     - 2 um halo without rows, so no cells stand there
   * - core margin
     - 2.16 um ring inside the die edge, free of cells
   * - over the block, for the chip
     - M1 to M7 over the whole outline

No halo around the block's outline was set or checked at this level, so the
chip's own rules for a hard block apply there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Edge
   * - ``clk_core_a``
     - 1.0 GHz (64 GT/s)
     - chip PLL
     - north
   * - ``clk_core_b``
     - 500 MHz (32 GT/s)
     - the same PLL, synchronous to A
     - north
   * - ``rxK_clk_pam4``
     - 1.0 GHz
     - receive PHY K, asynchronous to every other clock
     - south, lane K
   * - ``rxK_clk_nrz``
     - 500 MHz
     - receive PHY K, asynchronous to every other clock
     - south, lane K
   * - ``hclk``
     - 400 MHz
     - fabric, asynchronous
     - north
   * - ``scan_clk``
     - 100 MHz
     - tester, used only in scan shift
     - north

Paths between sources A and B are timed as synchronous paths, so both must
come from the one PLL. ``CTRL.rate`` selects the source through the core clock
switch and, in each partition, the receive clock through the lane switch. A
switch hands over from one source to the other, so both sources of every
switch must run while the rate changes. The source that no switch selects may
stop once every switch has settled on the other one, that is after the resets
were released with every clock running, or after a rate change has ended
(``STATUS[9]`` low). It must run again before a ``CTRL`` write changes the
rate or ``hresetn`` is asserted, because either can start a switch back to
it. Each switch completes within 16 ns (8 cycles of the slower clock), and the
slowest took 11.9 ns in the netlist simulation in ``runs/release_1_3.rst``
(521367f). The transmit PHY takes its word clock from the same PLL outputs,
and no clock is forwarded. In ``shift`` every functional clock must be held
low, and ``scan_clk`` reaches every register through the switches' test
bypass.

The gate that drives each switched tree (``u_bypass.u_mux`` in the core
switch and in every lane switch) is placed as ``AO22x2`` instead of the RTL's
``AO22x1``, at both levels (*Amur-RTM layout*). The hand-off netlists therefore
carry nine ``AO22x2`` gates where a netlist synthesized from the RTL has
``AO22x1``. The bus clock's scan bypass keeps the RTL's gate. The netlists
also carry the clock gates that synthesis infers since release 1.2, which have
no instance of their own in the RTL, and the spare groups (Spare cells).

Setup uncertainty is 3% of each period and hold uncertainty 10 ps. Cells
and wires are derated by 5% early and late.

Core clock insertion, over the top's registers, the SRAMs and every
partition's registers (``func64``, flat clock insertion in
``runs/release_1_3.rst``, 521367f):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - ``clk_core_a`` port to the switch output
     - 100.8
     - 50.1
   * - switch output to the earliest sink (a register of partition 3)
     - 359.8
     - 190.4
   * - switch output to the latest sink (the write clock of ``u_ram2``)
     - 444.1
     - 237.5
   * - skew over the hierarchy
     - 84.3
     - 47.1
   * - ``clk_core_a`` port to the mean arrival at the top's registers, the
       reference of the port budgets
     - 473.2 (``func32``: 470.7)
     - 249.6 (``func32``: 248.2)

Each lane clock runs 102.2 to 102.6 ps (50.9 to 51.1 ps at FF) from its port
to the lane switch output, and 155.4 to 171.9 ps (80.1 to 93.2 ps) further to
the registers of the lane tree, with 16.5 ps of skew (13.1 ps at FF). Both
rates share every buffer below the switches, so both give the same figures
there. These are from the same flat clock insertion. The limits are 600 ps and
100 ps on the core clock and 350 ps and 80 ps on each lane clock, counted from
the switches.

The core clock meets its limits, with 84.3 ps of skew at SS against 100 ps and
an insertion of 444.1 ps (release 1.2: 85.9 ps and 457.0 ps). The partitions'
registers take the clock first and the SRAMs' write clocks last. The top's
tree has ``BUFx12`` below its root, and both levels gather at most 24
registers under a leaf buffer. The partition's own share of the core tree
measures 228.9 ps and 22.7 ps at SS (``make lane-clock-insertion``).

Port timing
-----------

Every budget below is the share of the period that lies outside the block.
It counts from the mean clock arrival at the top's own registers, or from
the clock at the port where the clock reaches no register of the top.
Minimum delays are 0 everywhere. Slack was read from the top's sign-off
timing in ``runs/release_1_3.rst`` (521367f), at 64 GT/s with the setup
slack at 32 GT/s beside it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Counted from
     - Setup SS (ps)
     - Setup SS, ``func32`` (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``rxK_valid``, ``rxK_data``
     - 40% input
     - the receive clock at the port
     - +195.5
     - +763.9
     - +32.6
     - +7.2
   * - ``txK_valid``, ``txK_data``
     - 45% output
     - the core clock at the top's registers
     - +176.4
     - +696.5
     - +145.5
     - +62.8
   * - AHB-Lite inputs and ``hresetn``
     - 55% input
     - ``hclk`` at the bus registers
     - +303.3
     - +303.3
     - +21.9
     - +7.8
   * - AHB-Lite outputs
     - 55% output
     - ``hclk`` at the bus registers
     - +585.8
     - +585.8
     - +264.9
     - +120.7

The worst AHB-Lite input path runs from ``haddr[7]`` to ``u_regs.hrdata[27]``.
Release 1.2 kept +392.3 ps of setup on these inputs.

Sign-off times the top with the partitions as timing views. Its worst setup
path at SS runs from ``u_fifo.queue_count[0]/QN`` to
``u_fifo.fix_byte_held[15]/D``, with +38.2 ps. Flat timing of both levels
together gives +38.2 ps of setup at SS at worst in ``func64``, +250.2 ps in
``func32`` and +548.8 ps in ``shift``. Flat hold keeps +16.5 ps at SS and +1.4
ps at FF at worst over the modes, both on the partitions' paths into the
slices, where the top's sign-off, which sees the partitions only through their
views, gives +20.7 ps and +4.8 ps. ``make flat-timing`` passes in all six
sessions, and in ``shift`` it times the top's 1,555 and the partitions' 21,112
registers behind clock gates. The synchronizers between the bus and core trees
take no hold check in ``shift`` (*Amur-RTM constraints*, Exceptions).

Transmit
~~~~~~~~

The transmit budget counts from the mean arrival of the core clock at the
top's registers, 473.2 ps after the edge at ``clk_core_a`` at SS and 249.6 ps
at FF (release 1.2: 488.2 ps and 253.9 ps). The transmit PHY must capture on a
clock from the same PLL output that arrives with that delay and tracks it
across corners, so a PHY clock matched to release 1.2 must be matched again.
The worst transmit path at 64 GT/s (``u_lane3/tx_data[0]`` to ``tx3_data[0]``)
keeps +176.4 ps of setup at SS, so a PHY clock that arrives earlier than the
reference loses that margin first, and one that arrives later eats into the
hold margin of +62.8 ps at FF.

Receive
~~~~~~~

A receive clock reaches no register of the top. It runs on M5 straight from
its port to the partition pin 6.5 um above, with no buffer, so the receive
budget counts from the PHY's clock at the port. Data may change no earlier
than the clock edge there and must settle within 40% of the period after it
(400 ps at 64 GT/s, 800 ps at 32 GT/s). Inside, each partition clocks its
capture registers about 262 ps after the port (260.5 to 263.8 ps at SS), so
its timing views ask 74 to 100 ps of hold at SS and 45 to 56 ps at FF on the
receive pins (``make hold-classes``). The top meets this with delay cells on
every receive net, 1,041 in all and two on most pins (*Amur-RTM constraints*).
The chip must therefore deliver each lane's data and clocks to the ports
together, with no data edge ahead of the clock edge by more than the 7.2 ps of
hold left at FF.

Lane-to-lane skew at the receive ports may reach 14 words (14 ns at 64 GT/s,
28 ns at 32 GT/s) at the deskew depth of 30, and the link partner's clock may
differ from the core source by up to 3,000 ppm either way
(*Amur-RTM specification*, Deskew threshold and depth, Clock offset).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Taken in
   * - ``core_rst_n``
     - core logic of the top and every partition
     - one synchronizer at the top, asserted asynchronously and released on
       the switched core clock, then distributed with equal depth
   * - ``rxK_rst_n``
     - receive side of partition K
     - a synchronizer in the partition, asserted asynchronously and released
       on the switched lane clock
   * - ``hresetn``
     - AHB-Lite slave and registers
     - directly, released on a rising edge of ``hclk``, timed as a bus input

The clock switches have no reset and run through every reset. Every other
flop resets synchronously, so the clocks must run while a reset is held. The
four-state reset simulation holds every reset for 32 core cycles
(``runs/reset_simulation.rst``). The top's bench asserts all three resets
together and releases the lane resets, then ``core_rst_n``, then
``hresetn``. Each reset alone is specified, so no order is required. The
first address phase after ``hresetn`` is released is accepted.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``core_rst_n``
     - Every ``txK_valid`` falls and the flits in flight are lost.
       Configuration stays and the bus stays available. The lanes keep their
       lock, and ``CNT_REALIGN`` counts no acquisition for the core reset.
       ``STATUS[7:0]`` reads zero while the core is in reset, and deskew
       alignment falls, which sets ``STATUS[11]`` if the link was aligned.
       The counters read zero within one snapshot period. Counting and
       traffic restart after the release. A core reset of any length blames
       no lane.
   * - ``hresetn``
     - Every register returns to its reset value at once, so the link
       enable falls and the switches return to 64 GT/s in the same cycle,
       without the intervals of a rate change. The link stays down until
       software enables it again. The core counters are kept, and the
       counter registers read zero until the first snapshot
       (*Amur-RTM interface*, Resets).
   * - ``rxK_rst_n``
     - Lane K loses lock and reports a deskew error, so every deskew buffer
       is flushed and the link stops until all lanes realign on a common
       marker. ``CNT_DESKEW_ERR`` and, at relock, ``CNT_REALIGN`` count one
       each, for a reset of any length.

The bench's recovery times (*Verification*, run ``resets``) depend on
its ordered-set spacing, which is far shorter than a link partner's, and
are not a figure for the chip.

Configuration
-------------

Registers are listed in *Amur-RTM interface*. After reset ``CTRL`` reads 0x4
(link disabled, 64 GT/s, correction on) and ``FIFO_TARGET`` 8.

1. Release the resets with every clock running, both core sources and both
   receive clocks of every lane included.
2. Write ``FIFO_TARGET`` and ``CTRL.correct_enable`` while the link is
   disabled. The core takes its own copy of each only while its link enable
   is low.
3. Write ``CTRL`` with ``link_enable`` and the rate (0x5 for 64 GT/s, 0x7
   for 32 GT/s). A rate other than the applied one runs the rate change
   below first, and the link enable rises at its end.
4. Wait for ``STATUS[9]`` low, ``STATUS[7:0]`` all set and ``STATUS[8]``
   set.

A rate change is a retrain. Writing a new ``CTRL.rate`` runs a fixed
sequence on ``hclk``, counted from the end of the write's data phase:

.. list-table::
   :header-rows: 1

   * - ``hclk`` cycle
     - Event
   * - 0
     - link enable low, ``STATUS[9]`` high
   * - 13 (32.5 ns)
     - select of every clock switch changes, ``STATUS[10]`` follows
   * - 29 (72.5 ns)
     - ``STATUS[9]`` low, link enable restored

While the link enable is low the crossing FIFOs, deskew buffers, framer and
FIFO control are held in reset. The flits in flight are lost, and the lanes
relock on the link partner's next ALIGN words.

Scan
----

The block has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. Chains
4K to 4K+3 run through partition K and chains 32 to 39 through the top.
Every chain opens and closes on the core clock's tree and has two lockup
latches (``DLLx1`` to ``DLLx3`` in the routed netlists), which add no shift
cycle. Every scan flop (``SDFHx1`` to ``SDFHx4``) stores its scan input
inverted, so a chain with an odd number of flops delivers its data inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverting
   * - 4K (each partition)
     - 980
     - no
   * - 4K + 1
     - 981
     - yes
   * - 4K + 2
     - 980
     - no
   * - 4K + 3
     - 982
     - no
   * - 32, 33
     - 770, 770
     - no
   * - 34
     - 771
     - yes
   * - 35, 36
     - 770, 770
     - no
   * - 37
     - 771
     - yes
   * - 38, 39
     - 770, 772
     - no

The lengths come from the scan reports of release 1.5's closing run
(``runs/release_1_5.rst``, ``build/flow/rtm_lane/reports/scan_chains.rpt``
and ``build/flow/amur_rtm/reports/scan_chains.rpt``), and all 40 chains
shifted with these lengths and inversions in the netlist simulation of that
run. Every chain differs from release 1.4's in length or inversion, so
patterns written for an earlier release do not fit. Since the chains are
reordered by clock leaf after the clock tree, the order of the flops along a
chain is that of the routed netlist. A load takes 982 shift cycles, 9.82 us
at 100 MHz. The chains hold 37,548 flops. The clock switches' own flops
and the reset synchronizers stay out of them, 12 flops in each partition and
12 at the top, and so do the spare flops, 38 in each partition and 142 at the
top (Spare cells).

.. list-table::
   :header-rows: 1

   * - Control
     - Use
   * - ``test_mode``
     - Static, high for any scan operation. Every clock switch and the
       ``hclk`` bypass then pass the scan clock.
   * - ``scan_en``
     - High to shift. It drives ``SE`` of every scan flop and the test
       enable of every clock gate.
   * - ``scan_clk``
     - 100 MHz, the only clock in shift.
   * - ``scan_in``, ``scan_out``
     - 40% of the scan clock's period outside, each way. Hold slack in
       shift is +29.4 ps at SS and +11.7 ps at FF on the inputs, and
       +185.2 ps and +86.5 ps on the outputs. Setup slack exceeds 5 ns.

Two timing exceptions inside the block concern scan alone
(*Amur-RTM constraints*, Exceptions). In ``func64`` and ``func32`` the scan
inputs behind the lockup latches (8 in each partition, 16 at the top) take a
bound of one 1 GHz cycle and no hold check, since ``scan_en`` is held at 0
there. In ``shift`` the first stages of the synchronizers between the bus tree
and the core tree take no hold check, since every scan flop takes its scan
input in that mode. Both end at registers inside the block, so neither
changes a port budget or the scan ports' slack. They matter to the chip's
test only in capture, which no mode times.

Latency
-------

A link partner sees the port-to-port time of a flit, from its last word on
the latest lane at the receive ports to its first beat at the transmit
ports. The bench measures it in its ``minfill`` run (``FIFO_TARGET`` 0, lanes
without skew, -300 ppm) and reports ``port_to_port_min_fill_latency_cycles``,
the worst port-to-port time less the fixed depths of the partitions (8 lane
cycles on receive, 5 core cycles to the slices and 2 core cycles on
transmit). That figure still holds the deskew residence and the crossing
phase, and sign-off sets it no limit.

The specification's limit of 8 core cycles applies to the top's own span,
from the slices' input registers to their output registers. The probe beside
the bench (``make latency-sim``) measures it on the RTL in every hard case at
both rates: minimum fill, a flit behind a received SKP set, a flit behind a
set that the FIFO added, a partner 3,000 ppm fast and 3,000 ppm slow, a rate
switch, and the first flits after a retrain (*Verification*, Latency at
minimum fill). Its ``minfill`` runs also print the bench's port-to-port
times at each rate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 GT/s
     - 32 GT/s
     - Source
   * - port to port at minimum fill
     - 28.52 to 33.85 ns over 300 flits
     - 56.62 to 67.27 ns over 300 flits
     - ``make latency-sim`` in ``runs/release_1_3.rst`` (521367f)
   * - ``port_to_port_min_fill_latency_cycles``, in core cycles of the rate
     - 19
     - 19
     - sign-off and ``make latency-sim`` in ``runs/release_1_3.rst``
       (521367f)
   * - the top's own span in every hard case, in core cycles (limit 8)
     - 6
     - 6
     - ``make latency-sim`` in ``runs/release_1_3.rst`` (521367f)

Power and IR drop
-----------------

Power was measured at TT on the bench's ``workload64`` run (``func64``,
2,846.6 ns, 330.1 nJ). The top's sign-off counts every partition at the 6.486
mW of the partition's own sign-off run (``rx64``), so the partitions stand in
the total as 8 x 6.486 mW. The report's total is the block's, and its macro
figure of 96.2 mW holds the eight partitions as well as the SRAMs.
``scripts/signoff_figures.py`` prints both as the report gives them and adds
nothing. The split below subtracts the partitions from the macro figure, and
the SRAMs' share matches the sum of their own instances. The SRAM has a
typical-only view, so every figure that includes it is an estimate. The
requirements assume 2 mW per SRAM, and the second column puts that in place of
the view's figure.

.. list-table::
   :header-rows: 1

   * - Part
     - Workload (mW)
     - At 2 mW per SRAM (mW)
   * - top's own cells
     - 19.8
     - 19.8
   * - eight SRAMs
     - 44.3 (5.52 to 5.57 each), estimate
     - 16.0
   * - eight partitions
     - 51.9
     - 51.9
   * - block
     - 115.9, estimate
     - 87.7, estimate

All figures are from the sign-off reports in ``runs/release_1_3.rst``
(521367f). Release 1.2 drew 114.5 mW in all, 18.3 mW in the top's own cells
and 6.473 mW in each partition. The spares' leakage is a few nanowatts. The
top's own cells rose mainly with the crosstalk buffers (Crosstalk).

Power at 32 GT/s, from sign-off's power check alone
(``signoff/rtm_lane.func32.toml``, ``signoff/amur_rtm.func32.toml``, in
``func32`` on the bench's ``rx32`` and ``workload32`` runs), is 3.126 mW for
the partition and 10.43 mW for the top's own cells (release 1.2: 3.120 and
9.67 mW), an estimate.

Static IR drop is shared out between the levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of 3%
     - ``VDD``
     - ``VSS``
   * - partition
     - 1.0%
     - 0.19% (1.34 mV)
     - 0.18% (1.29 mV)
   * - top
     - 2.0%
     - 0.67% (4.70 mV)
     - 0.66% (4.59 mV)
   * - both
     - 3.0%
     - 0.86%
     - 0.84%

The drops are from the sign-off reports in ``runs/release_1_3.rst`` (521367f).
Release 1.2 had 0.87% and 0.84% over both levels. The top's worst ``VDD`` node
is at ``u_ram4`` and its worst ``VSS`` node beside ``u_ram7``. The top was
measured at the SRAM view's power, not at 2 mW per SRAM, and its drop is an
estimate. In a static analysis the drop at every node grows with each current
drawn, so the drop at 2 mW per SRAM lies below it, but it was not run. The
chip grid's own drop up to the M7 pins is not included.

Spare cells
-----------

Both levels carry groups of spare cells for a fix that changes metal and vias
only. A group holds 14 cells on two neighbouring rows, in the smallest sizes
that the flow allows:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Use
   * - ``spare_NN_flop_0``, ``spare_NN_flop_1``
     - ``SDFHx1_ASAP7_75t_R``
     - a register; its reset is built from the group's gates, as in the
       design's own registers
   * - ``spare_NN_inv_0``, ``spare_NN_inv_1``
     - ``INVx2_ASAP7_75t_R``
     - an inversion, or a pair as a buffer or delay
   * - ``spare_NN_buf``
     - ``BUFx2_ASAP7_75t_R``
     - a repeater or a hold delay
   * - ``spare_NN_nand``, ``spare_NN_nor``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - a qualifying term
   * - ``spare_NN_aoi``, ``spare_NN_oai``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - a term added to an existing condition
   * - ``spare_NN_mux``
     - ``AO22x1_ASAP7_75t_R``
     - a multiplexer with one of the inverters on its select, since the kit
       has no multiplexer cell
   * - ``spare_NN_xor``, ``spare_NN_xnor``
     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - a parity, CRC or comparison term
   * - ``spare_NN_tie_low``, ``spare_NN_tie_high``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - hold the group's 29 inputs on nets ``spare_NN_low`` and
       ``spare_NN_high``, and give a fix both constants

Every input, the flops' clocks among them, is on one of the group's two tie
cells and never on a rail, so a metal change frees an input by cutting its
branch of the tie net. Outputs are left open. The cells and tie nets are held
from repair and placed as fixed cells, so no later step moves, resizes or
removes them. The spare flops stay out of the scan chains and, with their
clocks on a tie, belong to no clock domain.

The groups stand where fixes are likeliest, on a regular grid over the logic
and at the units named below, and further groups cover every cell that the
grid leaves beyond the covering radius. Each group's position is listed in
``build/flow/LEVEL/reports/spares.rpt``. The figures are from ``make
spare-check`` on the routed layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtm_lane``
     - ``amur_rtm``
   * - grid
     - 14.256 x 16.848 um over the partition
     - 34.56 x 21.6 um, giving a row of groups in the band under the
       partitions, one along the strip's south edge and two across the strip
   * - groups at units
     - ``u_aligner``, ``u_classifier``
     - ``u_framer``, ``u_counters``, ``u_regs``, ``u_crc``
   * - groups, all told
     - 19
     - 71
   * - spare cells and their area
     - 266, 36.0 um2
     - 994, 134.6 um2
   * - share of the standard-cell area (at least 1%)
     - 1.59%
     - 2.35%
   * - farthest standard cell from a group's centre (at most 15 and 25 um)
     - 10.83 um
     - 20.75 um

The partitions' spares are in every lane, so the block holds 223 groups in
all. The channels between the partitions carry no cells. A fix can use only
what stands near the logic it changes, so these limits apply:

* A fix in the partition changes every instance of ``rtm_lane`` and so lands
  in all eight lanes.
* The strongest spare drives as an x2 cell. A fix that drives a long net or
  many loads needs a chain of spares or a base-layer change.
* A change across a wide datapath, more bits than the nearby groups hold
  gates for, needs base layers.
* After a fix, every view of the changed level and of the top must be taken
  again, and scan patterns must be made again wherever a chain changes.

Revision field
--------------

``ID`` (byte address 0x000) reads 0x52544D02 in release 1.4 and 0x52544D01
in releases 1.0 to 1.3. Its upper 24 bits are
constants of the register block, and ``ID[7:0]`` is the metal revision
(*Amur-RTM interface*, Registers). Each bit ``N`` comes from
``u_regs.u_revision``, which places a ``TIEHIx1`` (``u_high_N``) and a
``TIELOx1`` (``u_low_N``) side by side in one row as fixed cells. The bit's
wire leaves one of them: in release 1.3, bit 0 leaves ``u_high_0`` and bits 1
to 7 leave ``u_low_1`` to ``u_low_7``; in release 1.4, bit 0 leaves
``u_low_0`` and bit 1 ``u_high_1``. A metal revision moves a bit's wire to
the other cell's output pin, which changes at least the V1 and M2 masks and
no base layer. No register, scan path or reset lies between the tie cells
and the read multiplexer, so neither reset nor scan shift alters the byte.

The first metal revision, release 1.4, reads 0x52544D02, and each later one
adds one to the byte, whichever level it changes. A new set of base layers also takes
the next value, through the RTL parameter ``REVISION``, so every set of
masks reads its own byte.

Metal-only fixes
----------------

A fix after tape-out is made on release 1.3's routed layouts by the procedure
in *Spare cells and metal revisions* (Metal-only ECO), rehearsed before
tape-out as recorded in ``runs/metal_eco_rehearsal.rst``:

1. The RTL change is made in a copy and synthesized. That netlist is the
   reference of sign-off's ``equiv`` check for the fix.
2. The change is written in ``eco/`` as a list of pins taken off nets, pins
   put on nets and new nets, on the routed database's names. Spare inputs
   enter a net by leaving their group's tie net. The list names no new,
   moved, resized or removed cell.
3. ``flow/metal_eco.tcl`` checks the start against the SHA-256 of the
   released layout (``eco/release_1_3.sha256``), applies the list to a copy
   of the routed database, and stops on any cell added, removed, moved,
   resized or given another master, or any pin left without a driver. It
   routes the touched nets again and writes the fix's database, DEF, netlist
   and parasitics, and the GDS is merged from them (``make eco-top-gds``,
   ``make eco-lane-gds``).
4. Sign-off runs on the fix with its own configuration, whose ``[frozen]``
   section keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``
   against release 1.3's routed DEF, and with the same limits as the
   release.
5. Every metal revision also moves the wires of ``ID[7:0]`` to the next
   value. A fix in the partition is followed by a run of the top on the
   changed partition's views and GDS, with flat timing.

Release 1.4 is the first such fix (*Metal fix of release 1.4*). Its change
list is ``eco/amur_rtm.align_lost.tcl``, and the top's own sign-off
configuration, ``signoff/amur_rtm.toml``, is the fix's, with every check of
the level. The change lists in ``eco/`` are the ledger of the spares: release
1.4 used eight cells of the top's group 55 and the ``AO22`` of group 44, and
every other spare of both levels is on its tie cells.

Crosstalk
---------

Release 1.2 left the router's crosstalk buffers off the top's nets into and
over the partitions. Release 1.3 puts them back, since no extraction on this
machine shows that they are not needed: the router's own extraction takes most
couplings as ground, and none gives a net's coupling capacitance as a share of
its total against a stated limit. After the detailed route the repair found
3,529 of the top's nets into or over the partitions to buffer against
crosstalk and inserted 3,079 buffers. No signal wire of the top runs over a
partition, so these are the nets that end on a partition pin or cross a
channel. The buffers are counted in the top's power and area and in its goals.
Crosstalk itself is not analysed (Not checked).

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed databases
into ``build/handoff/amur_rtm/`` and ``build/handoff/rtm_lane/``.
``scripts/check_views.py`` then reads every view back and writes
``build/handoff/manifest.txt``, which holds the commit, the read-back's
verdict with each failure, the conditions of each corner and a SHA-256 of
every file. The manifest is written when the read-back fails too, so a copy of
the views always carries its verdict. The views of release 1.4 are those
written from the routed databases of its closing run, the partition's from
``build/flow/rtm_lane`` and the top's from the fixed top in
``build/flow/amur_rtm/eco/align_lost``, with a manifest that names commit
bcc8dd0. The manifest gives the read-back's verdict and notes any file
changed in the working tree. The read-back of release 1.4's views passed
("0 failed, 65 passed"). Each level's folder also holds its scan report
(``LEVEL.scan_chains.rpt``), traced from the layout. A metal fix changes no
pin, so ``make handoff`` also writes the top's LEF from release 1.3's routed
top and compares the two, which are the same to the byte. Every view of the
partition is release 1.3's, and of the top's views only the LEF is.

.. list-table::
   :header-rows: 1

   * - View
     - ``amur_rtm``
     - ``rtm_lane``
   * - GDS
     - the layout with the partition's GDS in its eight instances and empty
       SRAM cells, since the kit's SRAM has no layout
     - the layout
   * - LEF
     - the abstract, obstructing M1 to M7 over the whole outline
     - the abstract that the top was built with
   * - netlists
     - the routed netlist without supply ports, taps, fillers and decaps
       (``.v``), and one with every cell and the supply ports (``.pg.v``)
     - the same
   * - Liberty
     - one view for each mode and corner (SS, TT, FF), since case analysis
       selects the legs of the clock switches
     - one view for each corner, written from the views constraints, which
       keep both receive clocks and the scan bypass live, so it serves every
       mode
   * - SPEF
     - one for each corner
     - one for each corner
   * - SDC
     - one for each mode (``func64``, ``func32``, ``shift``), as the timer
       read it, sourcing no other file
     - one for each mode

The read-back holds each level against itself and the level below:

.. list-table::
   :header-rows: 1

   * - View
     - Checked
   * - LEF and GDS
     - macro name and size, every pin inside the size, the GDS outline at
       the origin and equal to the size with nothing outside it, layout for
       every placed cell but the SRAM, each partition instance as large as
       its LEF, and every LEF pin over a GDS pin shape with its label
   * - netlists
     - the ports of both netlists against the LEF pins, with directions
   * - Liberty
     - every port of the netlist with its direction, setup, hold and
       clock-to-output arcs present, and arcs only on the mode's clocks
   * - netlist, SPEF and SDC
     - each level linked with the views below it, in every mode and corner,
       with parasitics on every driven net and the constraints read without
       a warning
   * - timing views
     - each output's clock-to-output within 2 ps and 1% of the timer's on
       the routed netlist, both without OCV derates

The views have these limits:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - Effect
   * - path exceptions
     - The timing-model writer leaves out exceptions given with
       ``-through`` or ``-to``, so a view can be tighter than the
       constraints. The top's functional views give ``rxK_rst_n`` setup
       checks against the mode's core clock and both receive clocks, for
       example, where the constraints give it only a 500 ps bound.
   * - OCV
     - The views carry no derate. The chip must apply its own 5%.
   * - ``test_mode``, ``scan_en``
     - No arcs, since both are held constant in every mode.
   * - parasitics
     - The kit has one extraction rule set, so the SPEF of every corner
       comes from the same rules.
   * - antennas
     - The LEF has no antenna data, since the kit has no antenna rules.

Not checked
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - latency on the netlist
     - The probe runs on the RTL only. The routed netlists rest on their
       equivalence with it, which at the top is not a full proof (below).
   * - equivalence of the top with its RTL
     - 463 of 21,096 compare points (parts of the CRC state among them)
       rest on 64 random runs of 20,000 cycles, not on proof. Scan is held
       off and ``scan_out`` is not compared, so the fix's scan links rest on
       the scan simulation (``runs/release_1_4.rst``).
   * - mutants
     - The top's benches catch 28 of 30 mutants (18 of 20 in control
       logic), and the survivors cannot be seen at the ports
       (*Verification*, Mutants). The partition's catch 30 of 30.
   * - reference model
     - It leaves out the deskew read hold after SKP_END, the deskew term of
       the SKP regeneration rule and the control loops' register delays.
       The bench checks their outcome only.
   * - fabric reset at 32 GT/s
     - ``hresetn`` returns every switch to 64 GT/s at once, without the
       rate change's intervals. The bench applies it at 64 GT/s only.
   * - dropped flits
     - No traffic at the ports fills the elastic FIFO, so the top's bench
       sees no drop. ``CNT_FLITS_DROPPED`` is checked by the forced drop runs
       (``make drop-sim``) on the RTL only, with nets of the framer and the
       FIFO control forced (*Verification*).
   * - SRAM
     - The view is typical only, derated by 10% at every corner. SRAM path
       timing, power and IR drop are estimates.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to
       the cells' pins, extracted no device, traced the partitions to their
       pins only and took the SRAMs as their LEF pins.
   * - DRC
     - The deck ran on 112 of 560 windows at the top and 36 of 45 in the
       partition. At the top 82,186 markers lie in 14 rules that stock
       blocks break too (82,184 in release 1.3), and in the partition 23,712
       lie in 11 such rules. They were not judged.
   * - antennas
     - The kit has no antenna rules.
   * - IR drop at 2 mW per SRAM
     - Not run. The measured drop at the view's power bounds it.
   * - power and IR drop at 32 GT/s
     - Power was measured by sign-off's power check alone, IR drop was not.
       Glitch power is left out, since the activity comes from runs without
       cell delays.
   * - the top's power goal
     - The fixed top's own cells meet their goal of 19.8 mW by 0.016 mW
       (release 1.3: 0.018 mW). Trial layouts of equivalent settings drew
       19.78 to 20.00 mW from run to run, so a rebuild that is not
       byte-identical, or any later change of the top, can take the figure
       over the goal. The fix's two flops draw 0.95 uW on the workload,
       whose alignment never falls.
   * - ``STATUS[11]`` tests
     - Sign-off's bench takes at most 12 runs, and the top's bench has 12,
       so the tests of ``align_lost`` run as a phase of the ``rate_switch``
       run (``+align_lost``), on the RTL and on the fixed netlist. Whether a
       one-cycle ``hresetn`` sets the bit depends on the phase of the core
       clock; the bench checks the phase in which the fall comes after the
       release, and two resets of eight cycles, which do not set it.
   * - crosstalk on the fix's nets
     - The 26 nets that the fix routed again got no crosstalk repair, since
       a metal fix adds no buffer. Crosstalk is not analysed.
   * - scan capture
     - Not simulated, and no mode times it (``shift`` holds ``scan_en``
       high). No test patterns or fault coverage exist. With the scan clock
       on both trees, the first stages of the synchronizers between the bus
       and core trees are checked for hold in no mode.
   * - crossings
     - Checked for structure only. The top's check does not see inside the
       partitions, and Gray coding, pulse widths and data stability rest on
       the benches.
   * - clock switches
     - The netlist simulation changed each switch only through the rate
       register, never again while a switch was in progress. A source
       stopped after a switch has left it was not simulated.
   * - ``shift`` hold on the bus-to-core synchronizers
     - These data pins take no hold check in ``shift``. The scan shift
       simulation shows that their registers take the scan input there, not
       that their data inputs changed during it.
   * - hand-off views
     - ``make handoff`` is not part of ``make signoff``. It is run on the
       closing run's build folder after the sign-off, and the manifest of
       each build of the views gives its own read-back verdict.
   * - hold padding
     - The top holds 1,927 hold cells and each partition 202. Of the top's,
       1,041 meet the partitions' hold on the receive pins, and 111 pad paths
       from the partitions into the slices. 56 of the top's and 6 of each
       partition's could still go in every mode and corner (``make
       hold-classes`` and ``make lane-hold-classes`` in
       ``runs/release_1_3.rst``, 521367f).
   * - crosstalk
     - Repaired, not analysed. The router's repair buffers the top's nets
       into and over the partitions against crosstalk, but no extraction on
       this machine gives a net's coupling as a share of its total, and
       sign-off sets no noise limit. Sign-off's timing takes the extracted
       coupling capacitance as load, with no change of delay from a
       switching neighbour. Receive bits that switch together on the PHY's
       edge, the long runs between the partitions, the slices and the SRAMs,
       the partitions' own nets, and the low-activity control nets (resets,
       ``scan_en``, ``test_mode``, the clock-switch selects, configuration)
       are unchecked for delay change and glitches, and so is the coupling
       between a chip's wires over the block and the block's own.
   * - flat hold at FF
     - Passes by 1.4 ps, on the partitions' paths into the slices. Each
       level's own timing sees the other through views, so any change at
       either level must be followed by flat timing.
   * - spare flops
     - Outside the 40 chains. A spare flop that a fix puts into use is
       unscanned unless the same fix stitches it into a chain by metal, which
       no run has tried.
   * - metal-only fixes
     - The rehearsal (``runs/metal_eco_rehearsal.rst``) changes no function
       with a spare flop and joins no clock leaf, and the frozen check sets
       no bound on the layers that a fix reroutes, since the stage routes
       each touched net again whole (review rows V13 and V17).
