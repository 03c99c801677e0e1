Release 1.3: spare cells and a metal revision
=============================================

Release 1.3 prepares both levels for a fix after tape-out that changes metal
and vias only, by the plan in *Spare cells and metal revisions*. Both levels
carry fixed groups of spare cells, ``ID[7:0]`` comes from a pair of tie cells
for each bit (``rtm_revision``), and the top's repairs buffer its nets into
and over the partitions against crosstalk again. A step after the detailed
route removes hold cells whose paths keep their margin without them in every
mode and corner, and the clock trees of both levels gather at most 24
registers under a leaf buffer. Flat timing now times the top's registers
behind clock gates in ``shift``. ``ID`` still reads 0x52544D01. The function,
the constraints, the limits and the testbench are those of release 1.2, and
the testbench is the locked copy of release 1.1's (``signoff lock`` passes
within the run). Both levels were laid out anew.

The release run is one ``make signoff`` from a clean clone and an empty build
folder at commit ``521367f``, with ``--record``. It took 95 minutes on 15
cores. Release 1.2's figures are from its release run 4 at ``ed501ea``
(*Release 1.2: power and area recovery*), read again from that run's build
folder where the record did not give them.

.. figure:: ../doc/amur_rtm.png
   :width: 600

   Release 1.3's routed top, drawn by ``make top-final`` in the release run.
   The spare groups stand along the strip, in the band under the partitions
   and at the framer, the counters, the bus registers and the CRC.

.. figure:: ../doc/amur_rtm.release_1_2.png
   :width: 600

   Release 1.2's routed top, for comparison.

.. figure:: ../doc/rtm_lane.png
   :width: 200

   Release 1.3's routed partition. ``doc/rtm_lane.release_1_2.png`` shows
   release 1.2's.

The routed layouts that a metal-only fix must start from are these, and
``eco/release_1_3.sha256`` holds the same hashes:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``rtm_lane/final.def``
     - ``413b8b2ffc89ef81b9919243b215838b85354b6e60126f397fc828462c78ec19``
   * - ``rtm_lane/final.gds``
     - ``a6043775342bdab088ff10a4f396eb260ccb7aa2f70a31e38240cf8407ee4344``
   * - ``amur_rtm/final.def``
     - ``86f09e3279f48de7a50b5626c6f355fb7a9d7ac410520ab0a216a9264b209171``
   * - ``amur_rtm/final.gds``
     - ``8968d3c6b469080005d4aa0972040b0f33b540df24df48dca90a2d9b08bd3747``

Goals
-----

The power and area goals are ``[[goal]]`` rows of the sign-off configurations,
with the spares, the revision's tie cells and the crosstalk buffers included,
on release 1.2's workloads (``rx64`` in the partition, ``workload64`` at the
top). ``make spare-check`` measures the spare figures from each routed DEF,
and it and ``make hold-total`` judge the hold cells of both levels.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Release 1.2
     - Release 1.3
   * - partition ``power_mw``
     - 6.51
     - 6.473
     - 6.4865
   * - top's own cells, ``power_mw - macro_power_mw``
     - 19.8
     - 18.294
     - 19.782
   * - partition ``cell_area_um2``
     - 2,328.8
     - 2,222.5
     - 2,259.5
   * - top ``cell_area_um2``
     - 5,841.8
     - 5,109.8
     - 5,720.4
   * - spares' share of standard-cell area, partition and top
     - at least 1%
     - none
     - 1.59% and 2.35%
   * - farthest standard cell from a group, partition and top
     - 15 and 25 um
     - no groups
     - 10.83 and 20.75 um
   * - spare inputs on a tie cell, partition and top
     - every one
     - none
     - 551 of 551 and 2,059 of 2,059
   * - hold cells, the top's and eight partitions'
     - 3,833
     - 3,833 (2,817 + 8 x 127)
     - 3,543 (1,927 + 8 x 202)

Every goal is met. The top's own cells meet their goal by 0.018 mW. Across the
trials t5 to t8, runs with equivalent settings drew 19.78 to 20.00 mW in the
top's own cells, so this margin is smaller than the spread from run to run
(What was not checked). The partition meets its goal by 0.024 mW, where
release 1.2 had 0.037 mW in hand. The whole top, partitions and SRAMs
included, draws 115.95 mW against 114.47 mW.

Sign-off
--------

``make signoff`` took 95 minutes. Both levels pass sign-off, and the netlist
simulations, the latency probe and every analysis check pass::

    layout passed
    signoff-lane passed
    signoff-top passed
    signoff-sims passed
    signoff-analysis passed
    5 passed, 0 failed

    latency runs failed: 0 of 8
    flat_timing: all 6 sessions passed
    clock_insertion: all 4 sessions passed
    floorplan_figures: every target met
    hold total: 3543 hold cells, 290 within the bound of 3833
    power-split: 0 of 2 levels failed
    spare_check: every check passes
    analysis: 0 steps failed

::

    SIGNOFF PASS rtm_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amur_rtm: 31 passed; not applicable: antenna, rebuilt, record

Sign-off's ``frozen`` check passes at both levels against the frame of release
1.1's routed layouts (``releases/1.1``): the die, the core, every pin and the
pin order are unchanged. ``equiv`` proves each routed netlist equal to its
synthesized netlist, ``ID[7:0]``'s tie pairs included, and ``rtl`` proves it
equal to the RTL but for 465 of the top's 21,090 compare points
(``u_crc.state`` and others), which rest on 64 random runs of 20,000 cycles,
as in release 1.2. Sign-off's ``lock`` check finds the testbench and the
limits unchanged.

After the run, in the same clone and build folder, ``signoff run
--release`` passed at both levels, each with its own ``--out``, ``signoff
lock`` passed, and ``make handoff`` renewed the views of both levels and read
them back::

    SIGNOFF PASS rtm_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS amur_rtm: 32 passed; not applicable: antenna, rebuilt
    LOCK PASS
    check_views: 0 failed, 65 passed

Spare cells
-----------

Each group holds 14 cells on two neighbouring rows: two ``SDFHx1`` flops, two
``INVx2``, a ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``AO22x1``, ``XOR2x1``, ``XNOR2x1``, a ``TIELOx1`` and a ``TIEHIx1``, which
hold the group's 29 inputs. The groups are placed as fixed cells after the
first placement and before the timed placement. The partition takes a grid of
14.256 x 16.848 um, one group at the aligner and one at the ordered-set
classifier, and more until every cell lies within 11 um of a group. The top
takes a grid of 34.56 x 21.6 um, which gives a row of groups in the band under
the partitions, one along the strip's south edge and two across the strip, one
group at each of the framer, the counters, the bus registers and the CRC, and
more until every cell lies within 15 um. At the top, grid points on free rows
keep their place and the signal ports count as cells, because the band and the
strip's corners fill with port buffers, hold cells and repeaters only after
the timed placement.

.. list-table:: Spare groups by reason, from ``reports/spares.rpt``
   :header-rows: 1

   * - Level
     - Grid
     - Units
     - Covering
     - Groups
     - Cells
   * - partition
     - 15
     - 2 (``u_aligner``, ``u_classifier``)
     - 2
     - 19
     - 266
   * - top
     - 42
     - 4 (``u_framer``, ``u_counters``, ``u_regs``, ``u_crc``)
     - 25
     - 71
     - 994

``make spare-check`` on the routed layouts of the release run::

                                       partition         top
    standard cells                        11,376      38,439
    standard-cell area, um2              2,259.5     5,720.4
    spare groups                              19          71
    spare cells                              266         994
    spare area, um2                         36.0       134.6
    spare share, %                          1.59        2.35
    farthest cell from a group, um         10.83       20.75
    distance limit, um                        15          25
    spare inputs                             551       2,059
    spare inputs on their ties               551       2,059
    hold cells                               202       1,927
    partition farthest cell: _11827_, nearest group 04
    top farthest cell: _41757_, nearest group 39
    hold cells over both levels: 1927 + 8 x 202 = 3543, bound 3833
    revision: 0x01, driven by u_high_0 u_low_1 u_low_2 u_low_3 u_low_4 u_low_5 u_low_6 u_low_7
    spare_check: every check passes

The plan expected about 19 groups and 1.6% in the partition, and about 45
groups and 1.7% at the top. The top needed 71 groups, because its covering
radius came down from 18 to 15 um in trial t7 and the grid points on free rows
keep their place from trial t8 on (Trials). The revision reads 0x01 from its
eight tie pairs, bit 0 from its ``TIEHIx1`` and bits 1 to 7 from their
``TIELOx1``. The spare flops stay out of the 40 scan chains, and flat timing
finds their clock pins on tie cells in ``func64`` and ``func32``, where it
lists them as the only unclocked registers.

Power and area by class
-----------------------

.. list-table:: Partition: power, cell area and cells by class, release 1.2 and 1.3
   :header-rows: 1

   * - Class
     - cells 1.2
     - cells 1.3
     - area 1.2 (um2)
     - area 1.3 (um2)
     - mW 1.2
     - mW 1.3
   * - clock-tree buffers and inverters
     - 394
     - 368
     - 59.3
     - 55.6
     - 0.977
     - 0.976
   * - clock gates and switches
     - 44
     - 44
     - 27.9
     - 27.9
     - 0.107
     - 0.095
   * - registers
     - 3,893
     - 3,931
     - 1,418.0
     - 1,431.9
     - 3.231
     - 3.224
   * - hold cells
     - 127
     - 202
     - 10.3
     - 15.1
     - 0.022
     - 0.039
   * - other logic
     - 6,614
     - 6,831
     - 706.9
     - 729.0
     - 2.136
     - 2.152
   * - macros
     - 0
     - 0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - standard cells
     - 11,072
     - 11,376
     - 2,222.5
     - 2,259.5
     - 6.473
     - 6.486

.. list-table:: Top, its own cells and the macros: power, cell area and cells by class, release 1.2 and 1.3
   :header-rows: 1

   * - Class
     - cells 1.2
     - cells 1.3
     - area 1.2 (um2)
     - area 1.3 (um2)
     - mW 1.2
     - mW 1.3
   * - clock-tree buffers and inverters
     - 391
     - 427
     - 68.4
     - 66.2
     - 3.007
     - 2.989
   * - clock gates and switches
     - 61
     - 61
     - 26.5
     - 25.8
     - 0.084
     - 0.078
   * - registers
     - 6,074
     - 6,216
     - 2,220.7
     - 2,284.1
     - 7.791
     - 7.322
   * - hold cells
     - 2,817
     - 1,927
     - 222.2
     - 174.5
     - 0.634
     - 0.409
   * - other logic
     - 23,498
     - 29,808
     - 2,571.9
     - 3,169.8
     - 6.778
     - 8.984
   * - macros
     - 16
     - 16
     - 32,926.9
     - 32,926.9
     - 96.178
     - 96.166
   * - standard cells
     - 32,841
     - 38,439
     - 5,109.8
     - 5,720.4
     - 18.294
     - 19.782

The spares add 36.0 um2 to the partition and 134.6 um2 to the top, and their
leakage is a few nanowatts. In the partition the registers spread round the
groups, and with the tree builder's own clusters the tree grew from 394 to 421
buffers (trial t2). Clusters of at most 24 registers under a leaf buffer took
it to 368 buffers, which draw 0.976 mW against 0.977 mW. The registers, the
spare flops among them, draw 3.224 mW against 3.231 mW. The partition's hold
cells rose from 127 to 202, two delay cells on each receive bit where release
1.2 had one.

At the top, the repair after the detailed route found 3,529 nets into or over
the partitions to buffer against crosstalk, and inserted 2,925 buffers in
2,894 nets, with 154 more in the last repair after the final route. Release
1.2's top had none. These buffers stand in other logic, which changed by
+6,310 cells and +2.206 mW. Against that, the hold cells changed by -0.225 mW
and the registers by -0.469 mW, with hold recovery and clock clusters of 24 at
the top. The tree builder inserted 418 buffers at the top (382 in release
1.2).

Hold cells
----------

Hold recovery runs on the extracted detailed routes. It removes a chain of
hold cells where the path keeps the 6 ps margin and a 2 ps guard without it in
every mode and corner, routes the changed nets again, and the routed repair
then puts back what the new wires need. It removed 316 of the top's 2,230
cells and 1 of the partition's 203 (``reports/hold_recovery.rpt``). The worst
slack of every mode and corner is the same before and after the removal at
both levels.

.. list-table:: Hold cells at FF in ``func64`` by class, and those still removable
   :header-rows: 1

   * - Level
     - Class
     - 1.2
     - 1.3
     - 1.3, removable in every mode and corner
   * - partition
     - receive
     - 64
     - 128
     - 0
   * - partition
     - core inputs
     - 56
     - 70
     - 6
   * - partition
     - scan
     - 7
     - 4
     - 0
   * - partition
     - total
     - 127
     - 202
     - 6
   * - top
     - receive
     - 1,097
     - 1,041
     - 0
   * - top
     - partition to slice
     - 435
     - 111
     - 46
   * - top
     - bus
     - 160
     - 34
     - 1
   * - top
     - scan
     - 20
     - 14
     - 2
   * - top
     - other (slices to SRAMs and others)
     - 1,098
     - 724
     - 7
   * - top
     - untimed
     - 7
     - 3
     - 0
   * - top
     - total
     - 2,817
     - 1,927
     - 56

Over both levels the hold cells number 3,543 against release 1.2's 3,833
(``make hold-total``). 56 of the top's cells and 6 of each partition's still
count as removable in every mode and corner, against 223 and 5 in release 1.2.
The hold classes count a cell removable at 6 ps, where hold recovery keeps a
further 2 ps guard, and the repairs after the recovery add cells of their own.
The partition-to-slice class fell from 435 to 111 cells, and its paths now
hold the smallest flat hold margin (Timing).

Timing
------

.. list-table:: Worst slack by sign-off, every mode at SS and FF (ps)
   :header-rows: 1

   * - Mode, check, corner
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - func64 setup SS
     - +114.0
     - +89.1
     - +44.7
     - +38.2
   * - func64 setup FF
     - +236.0
     - +234.9
     - +284.4
     - +317.7
   * - func64 hold SS
     - +21.1
     - +34.9
     - +20.1
     - +20.7
   * - func64 hold FF
     - +6.3
     - +6.6
     - +4.5
     - +4.8
   * - func32 setup SS
     - +145.3
     - +129.9
     - +44.7
     - +181.5
   * - func32 setup FF
     - +318.2
     - +316.7
     - +284.4
     - +317.7
   * - func32 hold SS
     - +21.1
     - +34.9
     - +20.1
     - +20.7
   * - func32 hold FF
     - +6.3
     - +6.6
     - +4.5
     - +4.8
   * - shift setup SS
     - +147.3
     - +129.9
     - +660.0
     - +658.2
   * - shift setup FF
     - +318.2
     - +316.7
     - +583.1
     - +583.9
   * - shift hold SS
     - +27.7
     - +34.9
     - +20.1
     - +20.7
   * - shift hold FF
     - +6.3
     - +6.6
     - +4.5
     - +4.8

Flat timing of both levels together gives setup +38.2 ps and hold +16.5 ps at
SS, and hold +1.4 ps at FF in ``func64`` (release 1.2: +44.7, +12.8 and +2.4
ps). In ``shift`` it now times every register behind a clock gate, 1,555 of
1,555 at the top and 21,112 of 21,112 in the partitions, with a setup and a
hold check each, where release 1.2's flat timing gave the top's no clock
arrival. Hold in ``shift`` is +16.5 ps at SS and +1.4 ps at FF. In ``func64``
and ``func32`` the only unclocked registers are the spare flops, whose 446
clock pins stand on tie cells.

The worst flat hold at FF, in every mode, is on a partition's path into its
slice. That class holds 111 hold cells against 435 in release 1.2, and the
top's own timing sees the partitions only through their views::

    func64_FF hold      1.4 ps  u_lane7/u_deskew.rxc_data[23]$_DFFE_PP_/QN -> u_slice7.in_data[23]$_DFF_P_/D
    func64_FF hold      2.2 ps  u_lane6/u_deskew.rxc_data[49]$_DFFE_PP_/QN -> u_slice6.in_data[49]$_DFF_P_/D
    func64_FF hold      2.3 ps  u_lane3/u_deskew.rxc_data[57]$_DFFE_PP_/QN -> u_slice3.in_data[57]$_DFF_P_/D

The top's sign-off gives +4.8 ps of hold at FF, and flat timing +1.4 ps
against release 1.2's +2.4 ps. It passes, with less in hand than before (What
was not checked).

Clock trees
-----------

.. list-table:: Insertion / skew from the switch outputs, by ``make clock-insertion`` and ``make lane-clock-insertion`` (ps)
   :header-rows: 1

   * - Tree, mode, corner
     - 1.2
     - 1.3
   * - partition core_share func64 SS
     - 230.0 / 18.8
     - 228.9 / 22.7
   * - partition lane func64 SS
     - 168.5 / 22.3
     - 171.9 / 16.5
   * - top core func64 SS
     - 457.0 / 85.9
     - 444.1 / 84.3
   * - top lane0 func64 SS
     - 168.5 / 22.3
     - 171.9 / 16.5
   * - partition core_share func64 FF
     - 119.4 / 16.2
     - 118.5 / 16.3
   * - partition lane func64 FF
     - 89.0 / 16.6
     - 93.2 / 13.1
   * - top core func64 FF
     - 240.2 / 49.3
     - 237.5 / 47.1
   * - top lane0 func64 FF
     - 89.0 / 16.6
     - 93.2 / 13.1
   * - partition core_share func32 SS
     - 230.0 / 18.8
     - 228.9 / 22.7
   * - partition lane func32 SS
     - 168.5 / 22.3
     - 171.9 / 16.5
   * - top core func32 SS
     - 457.0 / 85.9
     - 444.1 / 84.3
   * - top lane0 func32 SS
     - 168.5 / 22.3
     - 171.9 / 16.5
   * - partition core_share func32 FF
     - 119.4 / 16.2
     - 118.5 / 16.3
   * - partition lane func32 FF
     - 89.0 / 16.6
     - 93.2 / 13.1
   * - top core func32 FF
     - 240.2 / 49.3
     - 237.5 / 47.1
   * - top lane0 func32 FF
     - 89.0 / 16.6
     - 93.2 / 13.1

The core clock meets its limits of 600 ps and 100 ps with 444.1 ps of
insertion and 84.3 ps of skew over all partitions at SS (47.1 ps at FF). Its
earliest sink is ``u_lane3/u_tx.word[44]/CLK`` and its latest
``u_ram2.u_macro/wclk``. The lane clocks meet 350 ps and 80 ps with 171.9 ps
and 16.5 ps at SS. In the partition, the lane tree's skew went from 22.3 to
16.5 ps and the core tree's share from 18.8 to 22.7 ps at SS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - ``power_mw``
     - 6.473
     - 6.486
     - 114.472
     - 115.948
   * - ``macro_power_mw`` (partitions at their own run's power, SRAMs)
     - 0.000
     - 0.000
     - 96.178
     - 96.166
   * - clock, sequential, combinational power (mW)
     - 1.083, 3.231, 2.158
     - 1.071, 3.224, 2.191
     - 3.090, 7.791, 7.413
     - 3.066, 7.322, 9.394
   * - ``cell_area_um2``
     - 2,222.5
     - 2,259.5
     - 5,109.8
     - 5,720.4
   * - placed cells
     - 11,072
     - 11,376
     - 32,841
     - 38,439
   * - utilization (sign-off, with taps)
     - 62.3%
     - 63.3%
     - 75.5%
     - 76.7%
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.198%, 0.182%
     - 0.191%, 0.184%
     - 0.671%, 0.656%
     - 0.672%, 0.656%
   * - signal wire length (um)
     - 106,492
     - 106,738
     - 357,282
     - 389,954

The SLVT share is 0.35% in the partition and 2.19% at the top (0.90% over all
levels, limit 35%), and the partition's utilization by the floorplan check is
63.35% (target 62%).

Netlist simulations and latency
-------------------------------

All 40 scan chains shift in the routed netlists, with the lengths and
inversions of release 1.2 (967 to 969 flops in the partition, 755 to 757 at
the top), since the spare flops stay out of them. The four-state reset
simulation finds no unknown control output at either level. The clock switches
give pulses of at least 500 ps at unit delays, 489 ps at SS and 496 ps at FF,
none shortened by a switch, and the slowest switch completes within 11.9 ns
(limit 16 ns). The latency probe reads 6 core cycles in every case at both
rates, and the bench 4.000 cycles per flit.

Trials
------

Each trial was routed at its level and judged with sign-off's placement,
power, slack and goal checks (``--only``) and with the spare check, before the
release run. Power figures are the partition's ``power_mw`` and the top's own
cells. The trial folders are not kept. The top's trial t8b and the partition's
t8a are the release configuration.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Settings
     - Result
   * - t1
     - spares inserted after the timed placement and legalized among the
       logic; crosstalk buffers back at the top
     - 17 groups in the partition and 63 at the top. The spare flops' clock
       pins in the partition were left off the ties, which was fixed before
       t2. Partition 6.519 mW, over its goal, with 415 tree buffers against
       394. Top 19.903 mW, over its goal, with 2,390 hold cells.
   * - t2
     - spares fixed on legal sites before the timed placement, two flops and a
       high tie in each group
     - partition 6.579 mW, with 421 tree buffers (335 leaf buffers against
       310 in release 1.2). The scan reorder failed to trace a chain through a
       ``CKINVDCx20`` that repair had put on a data net. Fixed: the reorder
       follows clock inverters, and layout repair may no longer use
       ``CKINVDC`` cells.
   * - t3
     - partition clock clusters of 16 and of 24 registers
     - 6.570 and 6.487 mW, so clusters of 24 were kept. The partition had
       203 hold cells, two delay cells on each receive bit against one in
       release 1.2.
   * - t4
     - top grid of 34.56 x 21.6 um, covering radius 18 um
     - 19.477 mW, but 2,617 + 8 x 203 = 4,241 hold cells over both levels,
       above the bound of 3,833. The hold classes found 652 of the top's
       cells removable in every mode and corner.
   * - t5
     - hold recovery after the detailed route
     - The top's hold cells went from 2,284 to 1,859 (433 removed) and the
       partition's to 202 (1 removed), 3,475 in all, and the top drew
       19.854 mW. But 1,935 cells in the band under the partitions lay up to
       96 um from a group, since the band held only 36 port buffers at the
       first placement.
   * - t6
     - the signal ports count as cells
     - 60 groups; 3 cells at the north-east corner of the strip lay 28 um from
       a group, and the top drew 20.000 mW
   * - t7a, t7b
     - top covering radius 15 um, default clusters and clusters of 24
     - 19.823 and 19.893 mW, still 27.5 um at the same corner
   * - t8a, t8b
     - grid points on free rows keep their place, so the band and the
       strip's corners get groups before they fill; default clusters and
       clusters of 24 at the top
     - 71 groups, farthest cell 20.75 um; 19.871 and 19.782 mW. t8b had
       setup +38.2 ps, hold +4.8 ps and 1,927 + 8 x 202 = 3,543 hold cells.
       The partition, the same in both, drew 6.4865 mW with setup +89.1 ps
       and hold +6.6 ps.
   * - t9
     - top setup margin of 10 ps at the clock tree (and 30 ps at placement)
     - stopped before it was judged, to leave time for the release run
   * - release run
     - commit ``521367f``, the settings of t8a and t8b
     - the figures of this record

The top's power goal was missed in t1, t5, t6 and t7a to t8a and met in t4 and
t8b. The partition's goal was missed in t1, t2 and with clusters of 16 in t3,
and met with clusters of 24.

What was not checked, or only in part
-------------------------------------

* The top's own cells meet their goal of 19.8 mW by less than the spread
  between runs. Across trials t5 to t8, runs with equivalent settings drew
  19.78 to 20.00 mW, so a rebuild at the same commit that is not
  byte-identical, or any later change at the top, can take the goal back over
  its bound. The partition's margin is 0.024 mW.
* Flat hold at FF passes by 1.4 ps, on the partitions' paths into the slices,
  against 2.4 ps in release 1.2. Hold recovery judges each level on its own,
  the top with the partitions as timing views, and keeps 6 ps there. Flat
  timing is the only check of these paths across the boundary, so any change
  at either level must be followed by it.
* Crosstalk is repaired by the router on the top's nets into and over
  the partitions, but not analysed. No extraction on this machine gives those
  nets' coupling capacitance as a share of their total, the router's own
  extraction takes most couplings as ground, and sign-off sets no noise
  limit. Delay change and glitches from switching neighbours are unchecked,
  at both levels, and so is the coupling between a chip's wires over the
  block and the block's own.
* The spare flops are outside the 40 scan chains. A spare flop that a fix
  puts into use is unscanned unless the same fix stitches it into a chain by
  metal, which no run has tried.
* The rehearsal of a metal-only fix (``runs/metal_eco_rehearsal.rst``)
  changes no function with a spare flop and joins no clock leaf, and the
  frozen check sets no bound on the layers that a fix reroutes (review rows
  V13 and V17).
* Power is sign-off's, from a zero-delay run of each workload, so glitches
  are not counted, and the SRAMs' power and IR drop rest on their
  typical-only view and are estimates. Power at 32 GT/s was measured by
  sign-off's power check alone (``signoff/LEVEL.func32.toml``): 3.126 mW in
  the partition and 10.43 mW in the top's own cells (release 1.2: 3.120 and
  9.671 mW).
* The spare distance is measured from each cell's centre to the centroid of
  its nearest group. The check judges the released layouts only, since a
  used spare leaves its ties.
* DRC ran on 112 of 560 windows at the top and 36 of 45 in the partition.
  The 82,184 and 23,712 markers there lie in rules that stock blocks break
  too, and were not judged (release 1.2: 70,488 and 23,516).
* The receive pins are still padded at both levels, because the capture
  clock arrives well after the PHY's clock at FF.
* Each setting was judged on one layout. No trial was repeated with another
  seed, and t9 was not judged.
