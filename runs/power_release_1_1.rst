Power split of release 1.1 by class and unit
============================================

Release 1.1's sign-off power was split by class of cell and by RTL unit at
both levels, with cell area and cell count beside it. The data are those of
release 1.1's closing run (``make signoff --record`` at commit ``54527e3``):
each level's per-instance power table from sign-off, the routed netlists
(the top's as the ECO finished it) and the partition's abstract LEF. The
power is that of sign-off: the ``func64`` mode at the TT corner, with
activity from the workload ``test=rx64`` for the partition and
``test=workload64`` for the top. Sign-off notes that the activity comes from
a run without cell delays, so glitch power is left out, and that the SRAMs'
power is only what their typical-only Liberty view gives, so every SRAM
figure below is an estimate. The split was made by::

    make power-split POWER_SPLIT_SIGNOFF=$RUN/signoff \
      POWER_SPLIT_TOP_NETLIST=$RUN/flow/amur_rtm/eco/final.v \
      POWER_SPLIT_LANE_NETLIST=$RUN/flow/rtm_lane/final.v \
      POWER_SPLIT_LANE_LEF=$RUN/flow/rtm_lane/abstract/rtm_lane.lef \
      POWER_SPLIT_DIR=$POWER_SPLIT_OUT

where ``RUN`` is the closing run's build folder. Both levels passed
(``power-split: 0 of 2 levels failed``).

.. list-table:: Inputs, SHA-256, first 16 digits
   :header-rows: 1

   * - File
     - Digest
   * - ``signoff/rtm_lane/power/instances.tsv``
     - ``1986fe018e510df3``
   * - ``signoff/amur_rtm/power/instances.tsv``
     - ``78292b823fe538e5``
   * - ``flow/rtm_lane/final.v``
     - ``ff02785216c838de``
   * - ``flow/amur_rtm/eco/final.v``
     - ``8640b9667969e836``
   * - ``flow/rtm_lane/abstract/rtm_lane.lef``
     - ``bac7a2d8e138eefd``

Classes
-------

The clock network was traced in each routed netlist from the clock ports
through buffers, inverters, clock gates and the cells of the clock switch
(``u_clock.u_switch`` in the partition, ``u_core_clock`` at the top) to the
register and macro pins. It reached every register clock pin (3,893 in the
partition, 6,074 at the top) and 40 macro pins at the top, and no data pin.
Hold cells are the hold repair's own instances (``hold*``) and every delay
cell (``HB*xp67``), as the hold class analysis counts them. Registers are the
flip-flops and latches, the scan lockup latches included.

.. list-table:: Partition ``rtm_lane``
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
   * - clock-tree buffers and inverters
     - 268
     - 51.00
     - 1.2288
     - 17.0%
   * - clock gates and switches
     - 34
     - 21.75
     - 0.0589
     - 0.8%
   * - registers
     - 3,893
     - 1,419.60
     - 3.6692
     - 50.7%
   * - hold cells
     - 340
     - 26.86
     - 0.0744
     - 1.0%
   * - other logic
     - 7,937
     - 809.60
     - 2.2035
     - 30.5%
   * - macros
     - 0
     - 0
     - 0
     - 0
   * - total
     - 12,472
     - 2,328.81
     - 7.2348
     - 100%

The top's share is given both of the level's whole power and of its own
standard cells (22.0377 mW), which leave out the partitions and the SRAMs.

.. list-table:: Top ``amur_rtm``
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
     - Share of own cells
   * - clock-tree buffers and inverters
     - 246
     - 52.04
     - 3.3955
     - 2.7%
     - 15.4%
   * - clock gates and switches
     - 5
     - 0.89
     - 0.0056
     - 0.0%
     - 0.0%
   * - registers
     - 6,074
     - 2,230.52
     - 8.7909
     - 7.1%
     - 39.9%
   * - hold cells
     - 2,471
     - 222.90
     - 0.5116
     - 0.4%
     - 2.3%
   * - other logic
     - 31,540
     - 3,335.47
     - 9.3341
     - 7.5%
     - 42.4%
   * - macros (8 partitions, 8 SRAMs)
     - 16
     - 32,926.87
     - 102.1043
     - 82.2%
     -
   * - total
     - 40,352
     - 38,768.69
     - 124.1420
     - 100%
     -

The macros' power is 57.8784 mW for the eight partitions, each counted with
the 7.2348 mW of its own sign-off run as sign-off counts it, and 44.2258 mW
for the eight SRAMs (5.516 to 5.553 mW each). Counted through the
partitions in the same way, the block draws 13.23 mW in clock-tree buffers
and inverters (10.7%), 0.48 mW in clock gates and switches (0.4%), 38.14 mW in
registers (30.7%), 1.11 mW in hold cells (0.9%), 26.96 mW in other logic
(21.7%) and 44.23 mW in the SRAMs (35.6%). This rests on the partition's own
workload, not on the top's.

The partition's clock-tree buffers sit entirely under the layout flow's
names. At the top, the 246 clock-tree cells are the 237 ``clkbuf*`` cells of
the tree builder, the eight SRAM clock buffers and the ``scan_clk`` port
buffer. The other logic of the top includes the layout flow's repair
buffers: 5,807 ``rebuffer*`` cells draw 3.67 mW and 2,256 ``load_slew*``
cells 0.96 mW.

The traced clock network agrees with sign-off's own clock group, which holds
the cells with a clock on an output pin in its power mode: 1.2877 against
1.2876 mW in the partition and 3.4011 against 3.4009 mW at the top. The trace
holds three cells more, the switches' ``u_gate_b`` clock gates at both levels
and the top's ``scan_clk`` port buffer, whose outputs carry no clock in
sign-off's ``func64`` session.

Fillers, taps and decaps are no class. There are 45,642 of them in the
partition (1,273.97 um2) and 214,728 at the top (6,082.06 um2), all outside
the RTL hierarchy, and they draw no power. Sign-off's ``cell_area_um2`` and
``placed_cells`` leave them out. They count every standard cell with a
signal pin, tie cells included, which is the sum of the first five classes
at each level.

Units
-----

A cell belongs to the module instance before the last dot of its name, and a
macro is a unit of its own. Cells without hierarchy fall in three groups:
``(layout)`` for the cells that the layout flow and the ECO inserted (clock
tree, repair buffers, hold cells, port buffers, tie cells, fillers and
taps), the level's own registers under the module's name, and
``(unnamed logic)``. Synthesis flattens the RTL and names almost every
combinational cell ``_N_`` without its module. The units therefore hold
their registers and the cells that the RTL instantiates by hand, and the
combinational logic stands in ``(unnamed logic)``: 7,030 cells and 1.74 mW
(24.0%) of the partition, 21,409 cells and 4.28 mW of the top. Tie cells
that the layout flow named after an SRAM pin (``u_ram0.u_macro_10043``) fall
in the SRAM's wrapper (``u_ram0``) by the same rule.

.. list-table:: Partition, top 15 units
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
   * - ``(layout)``
     - 1,521
     - 151.95
     - 1.7726
     - 24.5%
   * - ``(unnamed logic)``
     - 7,030
     - 737.22
     - 1.7376
     - 24.0%
   * - ``u_aligner``
     - 539
     - 196.64
     - 1.0858
     - 15.0%
   * - ``u_crossing``
     - 645
     - 235.18
     - 0.8526
     - 11.8%
   * - ``u_classifier``
     - 173
     - 63.06
     - 0.3338
     - 4.6%
   * - ``u_tx``
     - 132
     - 48.96
     - 0.3110
     - 4.3%
   * - ``u_deskew``
     - 142
     - 51.98
     - 0.2305
     - 3.2%
   * - ``u_descrambler``
     - 70
     - 25.63
     - 0.1299
     - 1.8%
   * - ``u_descrambler.u_lfsr``
     - 23
     - 8.78
     - 0.0644
     - 0.9%
   * - ``u_tx.u_lfsr``
     - 23
     - 8.43
     - 0.0501
     - 0.7%
   * - ``(rtm_lane)``
     - 16
     - 5.85
     - 0.0193
     - 0.3%
   * - ``u_deskew.g_entry[4]``
     - 69
     - 25.18
     - 0.0174
     - 0.2%
   * - ``u_deskew.g_entry[3]``
     - 69
     - 25.17
     - 0.0174
     - 0.2%
   * - ``u_deskew.g_entry[12]``
     - 69
     - 25.17
     - 0.0174
     - 0.2%
   * - ``u_deskew.g_entry[21]``
     - 69
     - 25.15
     - 0.0174
     - 0.2%

The last four rows stand for the 30 deskew entries, each 0.0172 to
0.0174 mW and 0.52 mW together. Each entry's clock gate (``u_gate``) is a
unit of its own, 0.053 mW for the 30.

.. list-table:: Top, top 15 units
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
   * - ``(layout)``
     - 12,332
     - 1,099.86
     - 8.9687
     - 7.2%
   * - ``u_lane0`` to ``u_lane7``, each
     - 1
     - 3,881.78
     - 7.2348
     - 5.8%
   * - ``u_ram7.u_macro``
     - 1
     - 234.08
     - 5.5528
     - 4.5%
   * - ``u_ram1.u_macro``
     - 1
     - 234.08
     - 5.5384
     - 4.5%
   * - ``u_ram3.u_macro``
     - 1
     - 234.08
     - 5.5370
     - 4.5%
   * - ``u_ram0.u_macro``
     - 1
     - 234.08
     - 5.5312
     - 4.5%
   * - ``u_ram2.u_macro``
     - 1
     - 234.08
     - 5.5178
     - 4.4%
   * - ``u_ram4.u_macro``
     - 1
     - 234.08
     - 5.5171
     - 4.4%

Next come the two other SRAMs (5.5159 and 5.5156 mW), ``(unnamed logic)``
(4.2821 mW), ``u_fifo`` (1,250 cells, 1.5197 mW), ``u_counters`` (0.7597 mW)
and the eight ``u_slice`` units (0.70 to 0.72 mW each). ``(layout)`` holds the
whole clock tree, the hold cells and the repair buffers, so no RTL unit of
the top carries clock or hold power. The tables of every unit and of the
first hierarchy level are in ``by_unit.tsv`` and ``summary.txt`` of the
output folder.

Reconciliation with sign-off
----------------------------

The split must give sign-off's own figures, or it fails. Power is held to
0.1%, areas to one part in a million and the cell count exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, sign-off
     - Partition, split
     - Top, sign-off
     - Top, split
   * - ``power_mw``
     - 7.2348
     - 7.2348
     - 124.1420
     - 124.1420
   * - ``macro_power_mw``
     - 0
     - 0
     - 102.1043
     - 102.1043
   * - ``internal_power_mw``
     - 4.4830
     - 4.4830
     - 55.6198
     - 55.6198
   * - ``switching_power_mw``
     - 2.7472
     - 2.7472
     - 9.5952
     - 9.5952
   * - ``leakage_power_mw``
     - 0.0046
     - 0.0046
     - 1.0486
     - 1.0486
   * - ``cell_area_um2``
     - 2,328.8051
     - 2,328.8051
     - 5,841.8123
     - 5,841.8123
   * - ``placed_cells``
     - 12,472
     - 12,472
     - 40,336
     - 40,336
   * - ``macro_area_um2``
     - 0
     - 0
     - 32,926.8736
     - 32,926.8736

Sign-off's internal, switching and leakage figures leave out the
partitions' power, which it adds only to the total, so they are compared
with the table's own rows. Every instance of each table is in its netlist
with the same cell, and every netlist instance is in the table. The top's
flow netlist before the ECO (``flow/amur_rtm/final.v``) fails on its first
instance, ``ECO_FILLER_100_4362``, as it must.

Self-test
---------

``make power-split-selftest`` damages copies of the partition's table and
expects each damage to fail with its own message. The clean copy passes.

.. code-block:: text

   damage truncated:   ... instances.tsv line 100: 5 fields, not 6
   damage text:        ... instances.tsv line 200: switching_w 'n/a' is not a number
   damage negative:    ... instances.tsv line 300: leakage_w '-1e-09' is not a finite value of zero or more
   damage stranger:    ... instances.tsv line 400: u_nowhere.cell is not an instance of the netlist ...
   damage header:      ... instances.tsv line 1: the header is '...total_mw', not '...total_w'
   damage duplicate:   ... instances.tsv line 501: FILLER_101_541 is listed twice
   damage dropped:     the netlist ... has instances that ... lacks (1 in all, first FILLER_102_464)
   damage empty:       the power report ... is empty
   damage missing:     can't read the power report ...: No such file or directory
   damage unsized:     ... instances.tsv line 14026: the cell FILLER_ASAP7_75t_SL has no LEF size
   damage mismatch:    rtm_lane does not reconcile with ... on power_mw, internal_power_mw
   12 passed, 0 failed

With one expected message changed on the command line, the self-test
stopped at that damage with an error.

Not checked
-----------

The classes were checked against sign-off's figures only in total and
against its clock group. No figure here was measured apart from sign-off's
one power run per level, and the partition's figures inside the top assume
its own workload. The split of the layout flow's cells from synthesis's by
their names (``_N_`` and names with ``$`` for synthesis) was read off this
run's netlists only.

Hold cells by class
-------------------

``make hold-classes`` and ``make lane-hold-classes`` classify each level's
hold cells by the path that they pad, on the same routed layouts, and ``make
hold-total`` adds the top's cells to eight times the partition's. Release 1.1
has 5,191 hold cells over both levels, 1,041 above the bound of 4,150 that
release 1.2 sets, so ``make hold-total`` fails on it as it should.

.. list-table:: Hold cells at FF in ``func64``
   :header-rows: 1

   * - Level
     - Class
     - Cells
     - Slack without them, worst (ps)
   * - partition
     - receive (``rx_data`` to ``u_aligner.word``)
     - 128
     - -13.8
   * - partition
     - core inputs (``txc_data`` to ``u_tx.word`` and others)
     - 71
     - -14.0
   * - partition
     - scan (``QN`` to ``SI``, 139 of them in the deskew buffer)
     - 141
     - -24.2
   * - top
     - receive (``rxN_data``, ``rxN_valid`` to the partitions)
     - 1,565
     - -88.9
   * - top
     - slices to SRAMs and other
     - 715
     - -40.8
   * - top
     - bus
     - 119
     - 0.6
   * - top
     - scan
     - 70
     - -30.7
   * - top
     - untimed
     - 2
     - 
   * - both
     - total, the top plus eight partitions
     - 5,191
     -

The receive pins are padded at both levels: the partition's own constraints
launch the PHY's data at the mean internal clock arrival, and the top's at
the bare port clock. At FF the receive clock reaches the capture registers
148 ps after the partition's pin (median), so the partition's view asks
about 86 ps of hold at each receive pin of the top.

Power at 32 GT/s
----------------

Sign-off measures power in one mode on one workload. A second configuration
for each level (``signoff/LEVEL.func32.toml``) includes the level's own and
sets only the power mode to ``func32`` and the workload to the bench's
``workload32`` at the top and ``rx32`` in the partition, so the same layout
gives its 32 GT/s power with ``--only placement,power``.

.. list-table::
   :header-rows: 1

   * - Level
     - ``power_mw``
     - ``macro_power_mw``
     - Own cells (mW)
   * - partition, ``rx32``
     - 3.5053
     - 0
     - 3.5053
   * - top, ``workload32``
     - 35.8346
     - 24.1946
     - 11.6400

The top's run found no 32 GT/s run of the partition, so its
``macro_power_mw`` holds the SRAMs alone; the top's own cells do not depend on
it.
