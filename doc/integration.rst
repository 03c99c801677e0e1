Amur-RTM integration notes
==========================

Amur-RTM is delivered to the chip as one hard block, ``amur_rtm``, of
393.984 x 133.920 um in ASAP7. It holds eight lane partitions (``rtm_lane``)
in a row along its south edge, facing the PHYs, and a strip behind them with
the top's own logic and eight SRAMs. Signal pins are on M5 at the north and
south edges, and the supplies come in on M7 straps over the whole block. Timing
is checked at SS, TT and FF with 5% OCV, the targets standing at SS (0.63 V,
100 C), and power is taken at TT.

The block is not signed off. The partition passes the sign-off command in
all three modes. The top's last recorded run ends SIGNOFF OPEN on the latency
goal alone (``runs/top_port_band.rst``, commit 2623ed5), and every figure
below is that run's unless its source says otherwise. Where a figure is not
quoted in a run record, it was read from the same run's layout
(``final.def``), its sign-off report, its bench logs or its flat clock
insertion, and the source column says which. Figures from an older run name
that run, so that all of them can be refreshed from the closing sign-off.

.. image:: amur_rtm.png
   :width: 600

Outline
-------

The block is placed in its own orientation (``N``), with the south edge
toward the PHYs. All coordinates are in um from the block's lower left
corner.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Value
     - Source
   * - die
     - 393.984 x 133.920 (52,762.3 um2), 2.94 times as wide as tall
     - ``runs/top_port_band.rst`` (2623ed5)
   * - core
     - 389.664 x 129.600, 2.16 um in from every edge of the die
     - sign-off report (2623ed5)
   * - partitions
     - 44.928 x 86.400 each, lower edge at y = 6.480, partition K at
       x = 2.160 + 49.248 K
     - layout (2623ed5)
   * - channels between partitions
     - 4.32
     - ``runs/top_port_band.rst`` (2623ed5)
   * - band of rows under the partitions, holding the PHY port buffers
     - 4.32
     - ``runs/top_port_band.rst`` (2623ed5)
   * - SRAMs (``u_ram0`` to ``u_ram7``)
     - 8.36 x 28.00 each at y = 97.200. SRAMs 0 to 3 at x = 4.320 + 41.040 K,
       mirrored (``FN``). SRAMs 4 to 7 at x = 258.184 + 41.040 (K - 4),
       ``N``. Pins on M4 face the centre.
     - layout (2623ed5)
   * - centre column, above partitions 3 and 4
     - 61.3 wide, with the register block and the core clock switch at the
       north edge
     - :doc:`layout`

Pins
----

All 1,238 signal pins are on M5, 0.024 um wide, at a pitch of 0.096 um. Each
bus runs in index order from west to east. The PHY pins of lane K stand on
the south edge straight below the partition pins that they feed, so they
move only with the partitions. The north pins are placed by the layout
within stretches of the die's width (AHB-Lite inputs 0.30 to 0.47, core
clocks and reset 0.47 to 0.53, AHB-Lite outputs 0.53 to 0.62, test 0.62 to
0.72, set in ``flow/amur_rtm/pins.tcl``), and can move within them when the
layout is rebuilt. The positions below are pin centres in the layout of
2623ed5. The south pins are centred on the die's edge, so each reaches
0.048 um below the outline, and the abstract's obstructions start there too.
The north pins lie inside the outline.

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
     - 136.188 to 141.276
     - 0.346 to 0.359
   * - ``clk_core_a``, ``clk_core_b``, ``core_rst_n``
     - 192.060 to 192.252
     - 0.487 to 0.488
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 208.860 to 212.028
     - 0.530 to 0.538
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

The supply pins are the M7 straps, which run upright over the whole core.
The chip's grid must land on them from M8. Static IR drop was measured with
ideal supplies on these pins (49 shapes of ``VDD``, 48 of ``VSS``).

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
     - 49,971
   * - M3
     - signals
     - 74,658
   * - M4
     - signals, clocks, SRAM pins
     - 90,292
   * - M5
     - signals, clocks, every block and partition signal pin, straps
     - 47,069
   * - M6
     - signals, clocks, straps, partition supply pins
     - 83,383
   * - M7
     - top's signals and clocks, supply straps and pins
     - 17,577
   * - M8, M9
     - none
     - 0

Wire lengths are from the sign-off report of 2623ed5.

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
come from the one PLL. ``CTRL.rate`` selects the source through the core
clock switch and, in each partition, the receive clock through the lane
switch. A switch hands over from one source to the other, so both sources of
every switch must run while the rate changes. Each switch completes within
16 ns (8 cycles of the slower clock), and the slowest took 11.9 ns in the
netlist simulation of 2623ed5. The transmit PHY takes its word clock from
the same PLL outputs, and no clock is forwarded. In ``shift`` every
functional clock must be held low, and ``scan_clk`` reaches every register
through the switches' test bypass.

Setup uncertainty is 3% of each period and hold uncertainty 10 ps. Cells
and wires are derated by 5% early and late.

Core clock insertion, over the top's registers, the SRAMs and every
partition's registers (``func64``, flat clock insertion of the layout of
2623ed5):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Source
   * - ``clk_core_a`` port to the switch output
     - 130.0
     - 66.1
     - flat clock insertion (2623ed5)
   * - switch output to the earliest sink (a register of partition 5)
     - 378.1
     - 204.2
     - :doc:`layout`, ``runs/top_port_band.rst`` (2623ed5)
   * - switch output to the latest sink (an SRAM clock pin)
     - 447.3
     - 242.2
     - :doc:`layout`, ``runs/top_port_band.rst`` (2623ed5)
   * - skew over the hierarchy
     - 69.2
     - 38.0
     - ``runs/top_port_band.rst`` (2623ed5)
   * - ``clk_core_a`` port to the mean arrival at the top's registers, the
       reference of the port budgets
     - 503.8 (``func32``: 502.1)
     - 267.9 (``func32``: 266.6)
     - sign-off report (2623ed5)

Each lane clock runs 137.8 ps (69.6 ps at FF) from its port to the lane
switch output, and 155.8 to 159.8 ps (79.4 to 84.2 ps) further to the
receive registers, with 4.0 ps of skew. Both rates share every buffer below
the switches, so both give these figures. The lane figures were first
recorded in ``runs/flat_analysis.rst`` (8999c1c) and are unchanged on the
layout of 2623ed5. The limits are 600 ps and 100 ps on the core clock and
350 ps and 80 ps on each lane clock, counted from the switches.

Port timing
-----------

Every budget below is the share of the period that lies outside the block.
It counts from the mean clock arrival at the top's own registers, or from
the clock at the port where the clock reaches no register of the top.
Minimum delays are 0 everywhere. Slack was read from the timing of the
sign-off run of 2623ed5, at 64 GT/s with the setup slack at 32 GT/s beside
it.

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
     - +96.3
     - +665.1
     - +49.7
     - +13.4
   * - ``txK_valid``, ``txK_data``
     - 45% output
     - the core clock at the top's registers
     - +27.2
     - +547.2
     - +180.6
     - +88.7
   * - AHB-Lite inputs and ``hresetn``
     - 55% input
     - ``hclk`` at the bus registers
     - +414.8
     - +414.8
     - +51.6
     - +16.3
   * - AHB-Lite outputs
     - 55% output
     - ``hclk`` at the bus registers
     - +480.1
     - +480.1
     - +392.1
     - +182.8

Sign-off times the top with the partitions as timing views. Flat timing of
both levels together gives +21.7 ps of setup and +5.9 ps of hold at worst
(``runs/top_port_band.rst``, Flat timing).

Transmit
~~~~~~~~

The transmit budget counts from the mean arrival of the core clock at the
top's registers, 503.8 ps after the edge at ``clk_core_a`` at SS and
267.9 ps at FF. The transmit PHY must capture on a clock from the same PLL
output that arrives with that delay and tracks it across corners. The
transmit port is the top's worst setup path at 64 GT/s (``u_lane7/tx_data[25]``
to ``tx7_data[25]``, +27.2 ps at SS), so a PHY clock that arrives earlier
than the reference loses that margin first, and one that arrives later eats
into the hold margin of +88.7 ps at FF.

Receive
~~~~~~~

A receive clock reaches no register of the top. It runs on M5 straight from
its port to the partition pin 6.5 um above, with no buffer, so the receive
budget counts from the PHY's clock at the port. Data may change no earlier
than the clock edge there and must settle within 40% of the period after it
(400 ps at 64 GT/s, 800 ps at 32 GT/s). Inside, each partition clocks its
receive registers about 300 ps after the pin (293.6 to 297.6 ps at SS), so
its timing views ask 145 ps of hold at SS and 77 ps at FF on every receive
pin. The top meets this with delay cells on every receive net
(:doc:`constraints`, ``runs/top_port_band.rst``). The chip must therefore
deliver each lane's data and clocks to the ports together, with no data
edge ahead of the clock edge by more than the 13.4 ps of hold left at FF.

Lane-to-lane skew at the receive ports may reach 14 words (14 ns at 64 GT/s,
28 ns at 32 GT/s) at the deskew depth of 30, and the link partner's clock may
differ from the core source by up to 3,000 ppm either way
(:doc:`specification`, Deskew threshold and depth, Clock offset).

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
       Configuration and status stay, the bus stays available, and the
       counters read zero within one snapshot period. Counting and traffic
       restart after the release.
   * - ``hresetn``
     - Every register returns to its reset value at once, so the link
       enable falls and the switches return to 64 GT/s in the same cycle,
       without the intervals of a rate change. The link stays down until
       software enables it again. The core counters are kept, and the
       counter registers read zero until the first snapshot, 33 to 45
       ``hclk`` cycles after the release.
   * - ``rxK_rst_n``
     - Lane K loses lock and reports a deskew error, so every deskew buffer
       is flushed and the link stops until all lanes realign on a common
       marker. ``CNT_DESKEW_ERR`` and, at relock, ``CNT_REALIGN`` count one
       each.

The bench's recovery times (:doc:`verification`, run ``resets``) depend on
its ordered-set spacing, which is far shorter than a link partner's, and
are not a figure for the chip.

Configuration
-------------

Registers are listed in :doc:`interface`. After reset ``CTRL`` reads 0x4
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
Every chain opens and closes on the core clock's tree and has two ``DLLx1``
lockup latches, which add no shift cycle. ``SDFHx1`` stores its scan input
inverted, so a chain with an odd number of flops delivers its data
inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Inverting
   * - 4K (each partition)
     - 967
     - yes
   * - 4K + 1
     - 969
     - yes
   * - 4K + 2
     - 968
     - no
   * - 4K + 3
     - 969
     - yes
   * - 32, 33, 34, 35
     - 742, 744, 742, 744
     - no
   * - 36, 37, 38
     - 743 each
     - yes
   * - 39
     - 744
     - no

The lengths come from the scan reports of the layout of 2623ed5
(``build/flow/*/reports/scan_chains.rpt``), whose 40 chains all shifted in
the netlist simulation of that run. ``runs/scan_simulation.rst`` gives 967,
969, 967, 969 for the partition from an earlier placed netlist. A load takes
969 shift cycles, 9.69 us at 100 MHz. The chains hold 36,929 flops. The
clock switches' own flops and the reset synchronizers stay out of them, 12
flops in each partition and 12 at the top.

.. list-table::
   :header-rows: 1

   * - Control
     - Use
   * - ``test_mode``
     - Static, high for any scan operation. Every clock switch and the
       ``hclk`` bypass then pass the scan clock.
   * - ``scan_en``
     - High to shift. It drives ``SE`` of every scan flop and every clock
       gate.
   * - ``scan_clk``
     - 100 MHz, the only clock in shift.
   * - ``scan_in``, ``scan_out``
     - 40% of the scan clock's period outside, each way. Hold slack in
       shift is +41.0 ps at SS and +12.2 ps at FF on the inputs, and
       +224.5 ps and +110.3 ps on the outputs. Setup slack exceeds 5 ns.

Latency
-------

A link partner sees the port-to-port time of a flit, from its last word on
the latest lane at the receive ports to its first beat at the transmit
ports. The bench measures it in its ``minfill`` run (``FIFO_TARGET`` 0, lanes
without skew, -300 ppm). Sign-off takes from it the figure
``min_fill_latency_cycles``, which is the worst port-to-port time less the
fixed depths of the partitions (8 lane cycles on receive, 5 core cycles to
the slices and 2 core cycles on transmit). That figure still holds the
deskew residence and the crossing phase. The specification's limit of 8
core cycles applies to the top's own span, from the slices' input registers
to their output registers, which the probe beside the bench measures.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 GT/s
     - 32 GT/s
     - Source
   * - port to port at minimum fill
     - 28.52 to 33.85 ns over 300 flits
     - not measured
     - bench log of the sign-off run (2623ed5)
   * - the same less the fixed depths, in core cycles
     - 19
     - not measured
     - ``runs/top_port_band.rst`` (2623ed5), and first the bench run
       ``minfill`` (8999c1c)
   * - the top's own span, in core cycles
     - 6
     - not measured
     - ``make latency-sim`` (d88a6e2)

The probe is being extended. The rows below take their figures from its run
record, and replace the rows above where they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - 64 GT/s
     - 32 GT/s
     - Source
   * - port to port at minimum fill, from the extended probe
     - pending its run record
     - pending its run record
     - pending
   * - the top's own span, from the extended probe
     - pending its run record
     - pending its run record
     - pending

Power and IR drop
-----------------

Power was measured at TT on the bench's ``workload64`` run (``func64``,
2,801.6 ns, 350.6 nJ), with every partition counted at the 7.33 mW of the
partition's own bench run (``runs/lane_route.rst``, 6215614). The SRAM has
a typical-only view, so every figure that includes it is an estimate. The
requirements assume 2 mW per SRAM, and the second column puts that in place
of the view's figure.

.. list-table::
   :header-rows: 1

   * - Part
     - Workload (mW)
     - At 2 mW per SRAM (mW)
   * - top's own cells
     - 22.2
     - 22.2
   * - eight SRAMs
     - 44.3 (5.52 to 5.59 each), estimate
     - 16.0
   * - eight partitions
     - 58.6
     - 58.6
   * - block
     - 125.2, estimate
     - 96.8, estimate

The total is recorded in ``runs/top_port_band.rst`` (2623ed5) and the split
was read from that run's sign-off report. The record's 102.9 mW for the
macros holds the eight partitions as well as the SRAMs.

Static IR drop is shared out between the levels, since their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of 3%
     - ``VDD``
     - ``VSS``
     - Source
   * - partition
     - 1.0%
     - 0.21% (1.48 mV)
     - 0.22% (1.54 mV)
     - ``runs/lane_route.rst`` (6215614)
   * - top
     - 2.0%
     - 0.67% (4.70 mV)
     - 0.66% (4.59 mV)
     - ``runs/top_port_band.rst`` (2623ed5)
   * - both
     - 3.0%
     - 0.88%
     - 0.88%
     -

Both figures were measured at the SRAM view's power, not at 2 mW per SRAM,
and are estimates. In a static analysis the drop at every node grows with
each current drawn, so the drop at 2 mW per SRAM lies below them, but it was
not run. The chip grid's own drop up to the M7 pins is not included.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed
databases into ``build/handoff/amur_rtm/`` and ``build/handoff/rtm_lane/``,
reads every view back and then writes ``build/handoff/manifest.txt``.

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
     - the routed netlist, and a copy with supply connections (``.pg.v``)
     - the same
   * - Liberty
     - one view for each mode and corner (SS, TT, FF), since case analysis
       selects the legs of the clock switches
     - one view for each corner, from the views constraints, which serves
       every mode
   * - SPEF
     - one for each corner
     - one for each corner
   * - SDC
     - one for each mode (``func64``, ``func32``, ``shift``)
     - one for each mode

Not checked
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - latency goal
     - Open. Sign-off reads 19 cycles from the ports against 8, and the
       top's own span reads 6.
   * - equivalence of the top with its RTL
     - 452 of 20,787 compare points (parts of the CRC state among them)
       rest on 64 random runs of 20,000 cycles, not on proof. Scan is held
       off and ``scan_out`` is not compared (sign-off report, 2623ed5).
   * - mutants
     - Four survivors at the top cannot be seen at the ports
       (:doc:`verification`, Mutants).
   * - reference model
     - It leaves out the deskew read hold after SKP_END, the deskew term of
       the SKP regeneration rule and the control loops' register delays.
       The bench checks their outcome only.
   * - fabric reset at 32 GT/s
     - ``hresetn`` returns every switch to 64 GT/s at once, without the
       rate change's intervals. The bench applies it at 64 GT/s only.
   * - dropped flits
     - A flit dropped whole at a full FIFO has no counter of its own. It is
       counted only in ``CNT_FLITS``.
   * - SRAM
     - The view is typical only, derated by 10% at every corner. SRAM path
       timing, power and IR drop are estimates.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to
       the cells' pins, extracted no device, traced the partitions to their
       pins only and took the SRAMs as their LEF pins.
   * - DRC
     - The deck ran on 112 of the top's 560 windows and 36 of the
       partition's 45. 71,816 markers at the top lie in 13 rules that stock
       blocks break too, and were not judged.
   * - antennas
     - The kit has no antenna rules.
   * - IR drop at 2 mW per SRAM
     - Not run. The measured drop at the view's power bounds it.
   * - power at 32 GT/s
     - Not measured. Glitch power is left out, since the activity comes from
       a run without cell delays.
   * - latency at 32 GT/s
     - Not measured.
   * - scan capture
     - Not simulated, and no mode times it (``shift`` holds ``scan_en``
       high). No test patterns or fault coverage exist.
   * - crossings
     - Checked for structure only. The top's check does not see inside the
       partitions, and Gray coding, pulse widths and data stability rest on
       the benches.
   * - clock switches
     - The netlist simulation changed each switch only through the rate
       register, never again while a switch was in progress. A source
       stopped after a switch has left it was not simulated.
   * - hold padding
     - 6,827 hold cells, of which 6,576 delay cells. On the slice input
       registers extraction shows them largely surplus
       (``runs/top_port_band.rst``).
   * - partition GDS
     - It changed when the final stage began to drop its placement region.
       The partition's sign-off passed again on it, but what differs inside
       the file was not looked at.
