Release 1.2: power and area recovery
====================================

Release 1.2 is release 1.1's RTL implemented again at both levels, with the
measures of ``doc/power_recovery.rst``: clock gates in the units that hold
words for many cycles (P1), the lane switch's gates on the raw PHY clocks
(P2), delay cells in the partition's hold repair (P3), scan chains reordered
by clock leaf after the tree (P4), the cores and pins of release 1.1 (P5), the
top built in one pass without the ECO (P6), clock trees without ``BUFx12``
below the root in the partition (P7, revised), the top's slack beyond the
repair margins given to area and power (P8), and no crosstalk buffers on the
top's nets into and over the partitions (P9). The RTL, the testbench, the constraints and the limits
are those of release 1.1. The testbench is the locked copy of release 1.1's
(``signoff lock`` passes).

The release run is one ``make signoff`` from a clean clone and an empty build
folder at commit ``ed501ea``, with ``--record`` (release run 4). It took 84
minutes on 15 cores; the top's ``rtl`` check alone took 26 minutes. Release 1.1's figures are from its closing run at ``54527e3``
(``runs/eco_release_1_1.rst``), and its power split and hold classes from
``runs/power_release_1_1.rst``.

.. figure:: ../doc/amur_rtm.png
   :width: 600

   Release 1.2's routed top, drawn by ``make top-final`` in the release run.

.. figure:: ../doc/amur_rtm.release_1_1.png
   :width: 600

   Release 1.1's routed top, after its ECO, for comparison.

.. figure:: ../doc/rtm_lane.png
   :width: 200

   Release 1.2's routed partition; ``doc/rtm_lane.release_1_1.png`` shows
   release 1.1's.

Goals
-----

Each goal is against release 1.1's figure on the same workload (``rx64`` in
the partition, ``workload64`` at the top). The power and area goals are
``[[goal]]`` rows of the sign-off configurations, and sign-off's ``goals``
check passed at both levels. Hold cells are no sign-off figure, so ``make
hold-total`` in the analysis step judges that goal.

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.1
     - Bound
     - Release 1.2
   * - partition ``power_mw``
     - 7.235
     - 6.51
     - 6.473 (-10.5%)
   * - top's own cells, ``power_mw - macro_power_mw``
     - 22.04
     - 19.8
     - 18.29 (-17.0%)
   * - partition ``cell_area_um2``
     - 2,328.8
     - 2,328.8
     - 2,222.5 (-4.6%)
   * - top ``cell_area_um2``
     - 5,841.8
     - 5,841.8
     - 5,109.8 (-12.5%)
   * - hold cells, the top's and eight partitions'
     - 5,191
     - 4,150
     - 3,833 (2,817 + 8 x 127, -26%)

The whole top, partitions and SRAMs included, draws 114.47 mW against
124.14 mW. The partition is the same layout as in release run 3 (commit
``168f444``): its routed DEF is byte-identical, so its figures here are that
run's, measured again.

Sign-off
--------

``make signoff`` took 84 minutes. Both levels pass sign-off, and the
netlist simulations, the latency probe and every analysis check pass::

    layout passed
    signoff-lane passed
    signoff-top passed
    signoff-sims passed
    signoff-analysis passed
    5 passed, 0 failed

    PASS flat timing func64_SS
    PASS clock insertion func64_SS
    flat_timing: all 6 sessions passed
    hold total: 3833 hold cells, 317 within the bound of 4150
    power-split: 0 of 2 levels failed
    analysis: 0 steps failed

::

    SIGNOFF PASS rtm_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amur_rtm: 31 passed; not applicable: antenna, rebuilt, record

``signoff run --release`` on the same layouts, each in a folder of its own,
passed at both levels (``SIGNOFF PASS rtm_lane: 29 passed``, ``SIGNOFF PASS amur_rtm: 32 passed``), and
``signoff lock`` passes. ``make handoff`` in the release run's clone renewed
the views of both levels and read them back (``check_views: 0 failed, 65
passed``). Sign-off's ``frozen`` check passes at both levels
against the frame of release 1.1's routed layouts (``releases/1.1``): the
die, the core, every pin and the pin order are unchanged. ``equiv`` compares
each routed netlist with the resynthesized 1.1 RTL and proves it. ``rtl``
leaves 465 of the top's 21,090 compare points (``u_crc.state`` and others) on
20,000 random cycles, where release 1.1 left 460 and release run 3 left 458.

.. list-table:: Partition: power, cell area and cells by class, release 1.1 and 1.2
   :header-rows: 1

   * - Class
     - cells 1.1
     - cells 1.2
     - area 1.1 (um2)
     - area 1.2 (um2)
     - mW 1.1
     - mW 1.2
   * - clock-tree buffers and inverters
     - 268
     - 394
     - 51.0
     - 59.3
     - 1.229
     - 0.977
   * - clock gates and switches
     - 34
     - 44
     - 21.8
     - 27.9
     - 0.059
     - 0.107
   * - registers
     - 3,893
     - 3,893
     - 1,419.6
     - 1,418.0
     - 3.669
     - 3.231
   * - hold cells
     - 340
     - 127
     - 26.9
     - 10.3
     - 0.074
     - 0.022
   * - other logic
     - 7,937
     - 6,614
     - 809.6
     - 706.9
     - 2.203
     - 2.136
   * - macros
     - 0
     - 0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - standard cells
     - 12,472
     - 11,072
     - 2,328.8
     - 2,222.5
     - 7.235
     - 6.473

.. list-table:: Top, its own cells and the macros: power, cell area and cells by class, release 1.1 and 1.2
   :header-rows: 1

   * - Class
     - cells 1.1
     - cells 1.2
     - area 1.1 (um2)
     - area 1.2 (um2)
     - mW 1.1
     - mW 1.2
   * - clock-tree buffers and inverters
     - 246
     - 391
     - 52.0
     - 68.4
     - 3.396
     - 3.007
   * - clock gates and switches
     - 5
     - 61
     - 0.9
     - 26.5
     - 0.006
     - 0.084
   * - registers
     - 6,074
     - 6,074
     - 2,230.5
     - 2,220.7
     - 8.791
     - 7.791
   * - hold cells
     - 2,471
     - 2,817
     - 222.9
     - 222.2
     - 0.512
     - 0.634
   * - other logic
     - 31,540
     - 23,498
     - 3,335.5
     - 2,571.9
     - 9.334
     - 6.778
   * - macros
     - 16
     - 16
     - 32,926.9
     - 32,926.9
     - 102.104
     - 96.178
   * - standard cells
     - 40,336
     - 32,841
     - 5,841.8
     - 5,109.8
     - 22.038
     - 18.294

Registers lost 0.44 mW in the partition and 1.00 mW at the top, nearly all
in the gated units: the crossing FIFO went from 0.853 to 0.417 mW, the
elastic FIFO from 1.520 to 0.284 mW and the counters from 0.760 to 0.429 mW.
The ten gates in the partition and 56 at the top draw 0.11 mW together. The
clock trees lost 0.25 mW in the partition, from its smaller buffers below the
root and the gated branches, although it holds more of them (394 against
268), and 0.39 mW at the top, which has ``BUFx12`` below its root again (P7,
revised) but gated branches and 391 buffers against 246. The top's other
logic lost 2.56 mW: its slack beyond the repair margins went to area and power
(P8), and its wires into and over the partitions carry no crosstalk buffers
(P9). The top's hold cells rose from 2,471 to 2,817 and draw 0.12 mW more
(see Hold cells). ``(layout)`` holds the cells that the layout flow inserted:
the clock trees, hold cells, repair and port buffers, tie cells and the scan
output buffers.

.. list-table:: Partition units (mW)
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - ``(unnamed logic)``
     - 1.738
     - 1.764
   * - ``(layout)``
     - 1.773
     - 1.383
   * - ``u_aligner``
     - 1.086
     - 1.076
   * - ``u_crossing``
     - 0.853
     - 0.417
   * - ``u_classifier``
     - 0.334
     - 0.332
   * - ``u_tx``
     - 0.311
     - 0.307
   * - ``u_deskew``
     - 0.231
     - 0.233
   * - ``u_descrambler``
     - 0.130
     - 0.130

.. list-table:: Top units, own cells (mW)
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - ``(layout)``
     - 8.969
     - 5.838
   * - ``(unnamed logic)``
     - 4.282
     - 4.595
   * - ``u_slice0``
     - 0.710
     - 0.772
   * - ``u_fifo``
     - 1.520
     - 0.284
   * - ``u_counters``
     - 0.760
     - 0.429
   * - ``u_decode``
     - 0.181
     - 0.205
   * - ``u_regs``
     - 0.176
     - 0.175
   * - ``u_deskew``
     - 0.130
     - 0.100
   * - ``u_crc``
     - 0.128
     - 0.123
   * - ``u_syndrome``
     - 0.097
     - 0.091

The units hold their registers and the cells that the RTL places by hand;
synthesis names the combinational logic without its module, so it stands in
``(unnamed logic)``. The slices, which load on every cycle of a flit, are as
in release 1.1 (``u_slice0`` stands for all eight).

Hold cells
----------

.. list-table:: Hold cells at FF in ``func64``, by class
   :header-rows: 1

   * - Level
     - Class
     - 1.1
     - 1.2
   * - partition
     - receive
     - 128
     - 64
   * - partition
     - core inputs
     - 71
     - 56
   * - partition
     - scan
     - 141
     - 7
   * - partition
     - total
     - 340
     - 127
   * - top
     - receive
     - 1,565
     - 1,097
   * - top
     - partition to slice
     - 0
     - 435
   * - top
     - bus
     - 119
     - 160
   * - top
     - scan
     - 70
     - 20
   * - top
     - other (slices to SRAMs and others)
     - 715
     - 1,098
   * - top
     - untimed
     - 2
     - 7
   * - top
     - total
     - 2,471
     - 2,817
   * - both
     - top plus eight partitions
     - 5,191
     - 3,833

The scan reorder took the partition's scan class from 141 cells to 7, and
the top's from 70 to 20. Delay cells in the partition give each receive pin
one cell where it had two buffers. At the top, 435 cells now pad
partition-to-slice paths, which release 1.1 had none on; hold repair on the
global routes added 295 of them. The partitions' registers are the core
tree's earliest sinks (371.1 ps at SS) and the SRAMs' write clocks its latest
(457.0 ps), so data from the partitions and from the slices into the SRAMs
needs padding (883 cells on the slices' paths into the SRAMs). Of the top's
2,817 cells, 431 are surplus by 6 ps or more at FF in ``func64`` after
extraction, among them 156 on the counters' own paths and 153 on the bus read
data, but most of those serve ``shift``, where the scan clock reaches the bus
registers and the core registers through different trees. Over every mode
and corner 223 are surplus, 75 of them on partition-to-slice paths (``make
hold-classes``). No step removes surplus hold cells. The hold total
of both levels, 3,833, is 317 cells within its bound; release run 3 had 3,472,
with 361 fewer cells at the top.

Receive pins
~~~~~~~~~~~~

.. list-table:: Receive capture at FF in ``func64``, median over the pins (ps)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - partition: clock at the capture registers (``u_aligner.word``)
     - 147.9
     - 130.1
   * - partition: data at their D pins, with the hold cells
     - 181.1
     - 184.5
   * - partition: data without the hold cells
     - 152.7
     - 143.0
   * - partition: hold slack without the hold cells
     - -11.5
     - -1.2
   * - top: hold that the partition's view asks at each receive pin
     - 85.7
     - 57.4
   * - top: data at the partition pins, with the hold cells
     - 116.2
     - 86.8
   * - top: hold slack without the hold cells
     - -85.4
     - -59.0
   * - hold cells on a receive path, median (partition, top)
     - 2, 3
     - 1, 2

Each hold cell left on a receive pin is needed, by the slack that its path
has without the pin's hold cells, listed pin by pin in ``receive.csv`` of
``make hold-classes`` and ``make lane-hold-classes``:

* At the top, all 1,097 cells stand on the 520 pins whose hold misses by 42.8
  to 65.2 ps at FF without them. The PHY's data may change at its clock's
  edge at the port, and the capture registers see that clock through the
  switch and the lane tree, about 130 ps later.
* In the partition, 64 cells stand on 64 of the 65 pins. Without them, hold
  misses by up to 4.3 ps, or meets it by less than the 6 ps that the flow keeps
  in hand, on the partition's own constraints, which count the PHY's data
  from the mean clock arrival at its registers. ``word_valid`` needs none.

Timing
------

.. list-table:: Worst slack by sign-off, every mode at SS and FF (ps)
   :header-rows: 1

   * - Mode, check, corner
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - func64 setup SS
     - +127.3
     - +114.0
     - +16.2
     - +44.7
   * - func64 setup FF
     - +240.1
     - +236.0
     - +298.8
     - +284.4
   * - func64 hold SS
     - +29.5
     - +21.1
     - +17.3
     - +20.1
   * - func64 hold FF
     - +5.2
     - +6.3
     - +3.6
     - +4.5
   * - func32 setup SS
     - +128.8
     - +145.3
     - +196.4
     - +44.7
   * - func32 setup FF
     - +308.9
     - +318.2
     - +309.3
     - +284.4
   * - func32 hold SS
     - +29.5
     - +21.1
     - +17.3
     - +20.1
   * - func32 hold FF
     - +5.2
     - +6.3
     - +3.6
     - +4.5
   * - shift setup SS
     - +141.8
     - +147.3
     - +647.1
     - +660.0
   * - shift setup FF
     - +322.1
     - +318.2
     - +578.5
     - +583.1
   * - shift hold SS
     - +29.5
     - +27.7
     - +17.3
     - +20.1
   * - shift hold FF
     - +5.2
     - +6.3
     - +3.6
     - +4.5

Setup at SS improved at the top (+44.7 against +16.2 ps in ``func64``), since
the top is no longer release 1.0's layout with the ECO's paths added. Hold at
FF holds its margin at both levels. The top's worst setup path, in ``func64``
and ``func32`` alike, is the bus's counter clear into the counters
(``u_regs.snap_clear`` on ``hclk`` to ``u_counters.counts[8][0]`` on the core
clock), bounded by a 1.0 ns ``set_max_delay`` with no hold check. It passes
through nine hold cells (0.58 ns of its 0.94 ns arrival) that the same path
needs in ``shift``: there the scan clock reaches ``u_regs`` through the bus
bypass and the counters through the core tree, and the path takes a hold
check, which it misses by 51.4 ps at FF without the cells
(``chains.csv`` of ``make hold-classes``). Flat timing of
both levels together passes in all six sessions: setup +44.7 ps and hold
+12.8 ps at SS, hold +2.4 ps at FF in ``func64``.

Clock trees
-----------

The partition's trees meet their targets: the lane tree's insertion is
168.5 ps at SS (limit 350 ps) with 22.3 ps of skew (limit 80 ps). The top's
core tree, with ``BUFx12`` below its root again (P7, revised), meets its
targets too: its insertion is 457.0 ps at SS (limit 600 ps) and its skew over
all partitions 85.9 ps at SS (limit 100 ps) and 49.3 ps at FF. The earliest
sinks are partition registers (``u_lane5/u_deskew``, 371.1 ps at SS) and the
latest the SRAMs' write clocks (``u_ram0.u_macro/wclk``, 457.0 ps). Release
run 3, whose top tree had no ``BUFx12`` below the root, ran six levels deep
to the top's own registers and SRAMs and reached 115.3 ps of skew, and flat
timing missed hold by 2.0 ps at SS. Release 1.1's tree had 46.5 ps of skew:
the 1.2 tree spends 39 ps more of the 100 ps budget, and the partitions'
early clock is what the partition-to-slice hold cells pay for.

.. list-table:: Insertion / skew from the switch outputs, by ``make clock-insertion`` and ``make lane-clock-insertion`` (ps)
   :header-rows: 1

   * - Tree, mode, corner
     - 1.1
     - 1.2
   * - partition core_share func64 SS
     - 221.1 / 11.5
     - 230.0 / 18.8
   * - partition lane func64 SS
     - 153.4 / 4.3
     - 168.5 / 22.3
   * - top core func64 SS
     - 402.6 / 46.5
     - 457.0 / 85.9
   * - top lane0 func64 SS
     - 153.4 / 4.3
     - 168.5 / 22.3
   * - partition core_share func64 FF
     - 115.1 / 8.5
     - 119.4 / 16.2
   * - partition lane func64 FF
     - 82.0 / 5.7
     - 89.0 / 16.6
   * - top core func64 FF
     - 220.8 / 36.2
     - 240.2 / 49.3
   * - top lane0 func64 FF
     - 82.0 / 5.7
     - 89.0 / 16.6
   * - partition core_share func32 SS
     - 221.1 / 11.5
     - 230.0 / 18.8
   * - partition lane func32 SS
     - 153.4 / 4.3
     - 168.5 / 22.3
   * - top core func32 SS
     - 402.6 / 46.5
     - 457.0 / 85.9
   * - top lane0 func32 SS
     - 153.4 / 4.3
     - 168.5 / 22.3
   * - partition core_share func32 FF
     - 115.1 / 8.5
     - 119.4 / 16.2
   * - partition lane func32 FF
     - 82.0 / 5.7
     - 89.0 / 16.6
   * - top core func32 FF
     - 220.8 / 36.2
     - 240.2 / 49.3
   * - top lane0 func32 FF
     - 82.0 / 5.7
     - 89.0 / 16.6


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - ``power_mw``
     - 7.235
     - 6.473
     - 124.142
     - 114.472
   * - ``macro_power_mw`` (partitions at their own run's power, SRAMs)
     - 0
     - 0
     - 102.104
     - 96.178
   * - clock, sequential, combinational power (mW)
     - 1.288, 3.669, 2.278
     - 1.083, 3.231, 2.158
     - 3.401, 8.791, 9.846
     - 3.090, 7.791, 7.413
   * - ``cell_area_um2``
     - 2,328.8
     - 2,222.5
     - 5,841.8
     - 5,109.8
   * - placed cells
     - 12,472
     - 11,072
     - 40,336
     - 32,841
   * - utilization (sign-off, with taps)
     - 65.3%
     - 62.3%
     - 76.9%
     - 75.5%
   * - static IR drop
     - 0.294%
     - 0.198%
     - 0.678%
     - 0.671%
   * - signal wire length (um)
     - 93,034
     - 106,492
     - 386,050
     - 357,282

The partition's wires are 14% longer: the scan chains, reordered by clock
leaf, cross their parts of the die more often than the stitched snake. Its
routing passes sign-off with no violation.

Power at 32 GT/s
----------------

Measured with ``signoff/LEVEL.func32.toml`` on the release run's layouts
(``--only placement,power``).

.. list-table::
   :header-rows: 1

   * - Level and workload
     - 1.1 (mW)
     - 1.2 (mW)
   * - partition, ``rx32``
     - 3.505
     - 3.120
   * - top's own cells, ``workload32``
     - 11.640
     - 9.671

The top's 32 GT/s run counts each partition at its own run's 64 GT/s power
in ``macro_power_mw``, and release 1.1's found no partition run, so only the
own cells compare.

Netlist simulations and latency
-------------------------------

All 40 scan chains shift in the routed netlists, with the lengths and
inversions that the stitching reported (968 or 969 flops in the partition,
755 to 757 at the top). The four-state reset simulation finds no unknown
control output at either level. The clock switches give 500 ps pulses at
unit delays (489 ps at SS and 496 ps at FF, none shortened by a switch). The
latency probe reads 6 core cycles in every case at both rates, and the
bench 4.000 cycles per flit.

Trials
------

Each measure was judged on a routed trial of its level with sign-off's
placement, power, slack and goal checks (``--only``), and on the hold classes,
before the release run. Layout takes a few minutes for each level, so the
trials were routed rather than stopped at the tree. The trial folders are not
kept; their figures are in the table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Trial
     - Settings
     - Result
   * - t1
     - clock gates on every enable of 8 bits or more but the aligner's;
       partition delay cells; switch gates on the raw PHY clocks; chains
       reordered in bands of clock arrival
     - scan hold cells rose from 141 to 230, since the bands broke up the
       chains' shared clock leaves; reordered by leaf instead, the partition
       held 151 hold cells. 171 clock gates drew 0.45 mW and saved little
       outside the crossing FIFO. The core had shrunk with the synthesized
       area.
   * - t2, t3
     - gates only in ``u_crossing`` (partition) and ``u_fifo``, ``u_counters``
       (top); the core held at 1.1's size
     - partition 6.467 mW, 145 hold cells; top's own cells 19.71 mW, 2,545
       hold cells. Sign-off's frozen check failed: 196 partition pins had
       moved, since the pin placer follows the netlist.
   * - t4a
     - pins from the frame of 1.1
     - frozen check passes; partition 6.593 mW, missing its goal of 6.51 mW.
       This was the first of the three attempts at the partition's goal.
   * - t4b
     - tree buffers without ``BUFx12`` below the root
     - partition 6.475 mW (clock power 1.197 down to 1.090 mW), 128 hold
       cells, setup +113.7 ps, hold +6.5 ps: goal met at the second attempt
   * - t5
     - as t4a, with the router's power recovery after the tree
     - 6.598 mW, no gain over t4a; dropped
   * - t6
     - the top on t4b's partition, tree buffers without ``BUFx12``
     - the routed top failed equivalence and every gate-simulation run on
       ``u_slice2.write_delay[33]``: repair had made chain 4's output buffer
       drive logic as well, and the reorder moved its input. Fixed: each chain
       now gets an output buffer of its own.
   * - t7
     - with that fix
     - partition 6.479 mW; top's own cells 19.56 mW, 5,576 um2, setup
       +72.5 ps; hold cells 3,562 over both levels. Crossings failed: a chain
       segment ended on ``u_link_sync.stage1``, whose QN then fed a lockup
       latch. Fixed: no segment ends on a synchronizer's first stage.
   * - t8
     - with that fix
     - partition unchanged, byte for byte; top's own cells 19.58 mW, 5,606
       um2, setup +44.4 ps, hold +4.2 ps, crossings pass
   * - release run 1
     - the settings of t8
     - the partition passed; the top failed ``clocks``: 25 register pins saw
       up to 221 ps of clock slew, on a bus-clock leaf that the reorder had
       stretched 200 um to the place of a lockup latch that it moved onto the
       leaf. Fixed: the latch moves beside its new launching flop. Flat
       timing also failed in ``shift`` with a domain error, since OpenSTA
       gives registers behind a gate whose test enable is held at 1 no
       arrival. Fixed in the analysis.
   * - release run 2
     - with both fixes
     - both levels passed every sign-off check but the top's power goal,
       19.98 mW against 19.8; its analysis step was stopped unfinished.
       The top changed with the partition's new views, and its repair
       buffers rose by 0.4 mW. This was the first miss of the top's goal.
   * - t10
     - clock gates also in the top's bus registers, decoders, deskew
       control, CRC, syndrome and framer units
     - top's own cells 19.36 mW, setup +57.8 ps, equivalence passes; kept
   * - release run 3
     - commit ``168f444``
     - both levels signed off and every goal met, but the top's core clock
       skew was 115.3 ps at SS (limit 100 ps) and flat timing missed hold by
       2.0 ps at SS; see P7 revised in ``doc/power_recovery.rst``
   * - t11
     - the top's tree with ``BUFx12`` below the root again, the partition
       unchanged
     - core skew 93.3 ps at SS, flat timing passed in all six sessions
       (hold +16.3 ps at SS, +5.2 ps at FF), setup +82.1 ps, but the top's
       own cells drew 19.815 mW, 0.015 mW over the goal. This was the
       second miss of the top's goal.
   * - t12a
     - t11 with P8 at the top
     - 19.418 mW, 5,509.8 um2, setup +92.4 ps, hold +5.2 ps; core skew
       65.2 ps at SS, flat timing passed in all six sessions
   * - t12b
     - t12a with placement and repairs pricing the power of random inputs
     - 19.609 mW; dropped
   * - t12c
     - t12a with P8 in the partition too
     - partition 6.527 mW against 6.473, setup +72.1 ps against +114.0;
       dropped in the partition
   * - t13a
     - t12a with P9 at the top
     - 18.384 mW, 5,092.2 um2, setup +68.7 ps, hold +3.2 ps, core skew
       76.7 ps at SS and 57.2 ps at FF, flat timing passed in all six
       sessions, ``clocks`` passed; but ``electrical`` failed on 6 pins of
       the ``scan_en`` tree at SS (0.380 ns against 0.32 ns), whose
       inverters later repairs had shrunk
   * - t13c
     - t13a with the repeaters of ``scan_en`` and ``test_mode`` held as the
       placement's repair sized them
     - 18.294 mW, 5,109.8 um2, setup +44.7 ps, hold +4.5 ps,
       ``electrical`` passed
   * - release run 4
     - commit ``ed501ea``
     - the figures of this record

The partition's power goal took three attempts: met with pins that had
moved (t3), missed with the final pins (t4a) and met with smaller tree
buffers (t4b). The top's goal was met in the trials before release run 2,
missed in release run 2, met in release run 3 after one more measure (t10),
and missed again in t11, when the top's tree took ``BUFx12`` back for its
skew; P8 and P9 then met it with 1.5 mW in hand. Layout takes a few minutes a
level, and the power split reads sign-off's routed reports, so every measure
was judged on a routed trial rather than at placement or on the global
routes.

What was not checked, or only in part
-------------------------------------

* Power is sign-off's, from a zero-delay run of each workload: glitches are
  not counted, and the SRAMs' power is their typical-only view's. The
  partition's goal is met by 0.04 mW and the top's by 1.51 mW; release runs
  of the same settings differed by 0.4 mW at the top, so a later change in
  the partition can take its goal back over its bound.
* Crosstalk is not analysed. P9 leaves the top's wires into and over the
  partitions without the router's crosstalk buffers, and sign-off sets no
  noise limit; 2,336 top nets end on a partition pin. A chip team that signs
  off crosstalk should analyse these nets.
* Flat timing in ``shift`` leaves out the registers behind the inferred
  clock gates at the top: OpenSTA passes no edge through a gate whose test
  enable is held at 1. Sign-off times them at each level.
* 223 of the top's hold cells are surplus by 6 ps or more in every mode and
  corner after extraction, 75 of them on partition-to-slice paths. No step
  removes surplus hold cells.
* The receive pins are still padded at both levels, 1,097 cells at the top
  and 64 in each partition, since the capture clock arrives about 130 ps
  after the PHY's clock at FF.
* 465 of the top's RTL compare points rest on random cycles (460 in 1.1).
* Each measure's saving was judged on one layout; no trial was repeated with
  another seed, and P8's 0.4 mW lies within the spread seen between runs of
  equal settings.
