Power and area recovery
=======================

Release 1.2 takes back power, area and hold cells that the closure of
releases 1.0 and 1.1 spent, without changing the function, the pins or any
target. Both levels are implemented again from the 1.1 RTL, which is left
unchanged. Every measure below is a change of synthesis settings or of the
layout flow.

Where the power goes
--------------------

The split of release 1.1's sign-off power (``runs/power_release_1_1.rst``,
made by ``make power-split``) is the starting point. Power is sign-off's, at
TT on the ``rx64`` workload for the partition and ``workload64`` for the top.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition (mW)
     - Partition cells
     - Top's own cells (mW)
     - Top cells
   * - clock-tree buffers and inverters
     - 1.229
     - 268
     - 3.396
     - 246
   * - clock gates and switches
     - 0.059
     - 34
     - 0.006
     - 5
   * - registers
     - 3.669
     - 3,893
     - 8.791
     - 6,074
   * - hold cells
     - 0.074
     - 340
     - 0.512
     - 2,471
   * - other logic
     - 2.204
     - 7,937
     - 9.334
     - 31,540
   * - total
     - 7.235
     - 12,472
     - 22.038
     - 40,336

Registers draw half of the partition's power and two fifths of the top's.
Most of that is the clock pin's own power, paid on every cycle whether the
register loads or not. The partition's crossing FIFO entries load once in
eight cycles at most, the top's FIFO queue and counter snapshot more rarely,
and each still takes every clock edge behind an enable multiplexer.

Hold cells cost little power but count heavily: 5,191 over both levels, of
which 2,589 sit on the 520 receive pins (1,565 at the top and 128 in each
partition), and 141 in each partition on scan links.

Receive hold
^^^^^^^^^^^^

The PHY may change receive data at its own clock edge. At FF, that clock
reaches the capture registers 148 ps after the partition's clock pin: 17 ps
in a root buffer that the tree builder puts on the raw source clock, 40 ps in
the lane clock switch and 90 ps in the lane tree. Hold at the receive pins
is therefore padded at both levels, to about 130 ps per pin.

Scan hold
^^^^^^^^^

Each scan link joins one flop's QN to the next flop's SI with no logic
between. The chains are stitched by location at placement, before the clock
tree, so a link often joins two different clock leaves. On a link where the
receiving flop is clocked later, OCV on the unshared part of the tree leaves
too little of the clock-to-output delay for hold in shift.

Measures
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 20 18 28

   * - Id
     - Measure
     - Acts on
     - Expected saving
     - Targets at risk
   * - P1
     - Synthesis turns the enables of the units that hold words for many
       cycles into integrated clock gates (ICGx1), one gate for each enable
       shared by 8 to 72 bits, in place of the enable multiplexers. The units
       are the partition's crossing FIFO (``u_crossing``, 8 entries of 71
       bits, each loaded once in eight cycles at most) and the top's elastic
       FIFO and counters (``u_fifo``, ``u_counters``). After the first release
       run missed the top's goal, the top's bus registers, decoders, deskew
       control, CRC, syndrome and framer units were added (``u_regs``,
       ``u_decode``, ``u_deskew``, ``u_crc``, ``u_syndrome``, ``u_framer``),
       which brought three gates more. Units that load on
       nearly every cycle (aligner, classifier, descrambler, transmit side,
       slices) keep their multiplexers, since a gate there costs more than it
       saves. The floorplan's scan step ties each inferred gate's test enable
       to ``scan_en``.
     - Registers of ``u_crossing`` (568 bits, 10 gates) and of the top's
       units (1,553 bits, 56 gates)
     - Partition registers 0.4 mW, top registers 0.6 mW; synthesized
       area 5% in the partition
     - Skew and insertion of the lane tree, which now has gated branches;
       hold into the gated entries, whose multiplexer delay is gone; setup of
       enables at the gates; shift through the gates; equivalence of gates
       and enables
   * - P2
     - The lane clock switch's gates go back onto the raw source nets after
       the tree is built. The root buffer on each source clock is left to the
       switch's own flops and sized down to BUFx4.
     - Clock arrival at every lane register, receive hold cells at the top
     - 17 ps of insertion at FF (30 ps at SS), about half a hold cell per
       receive pin
     - The switch's enable timing (its flops are clocked 17 ps after the
       gate), the clock-switch simulation, lane insertion and skew
   * - P3
     - The partition's hold repair may use the kit's delay cells, as the
       top's does.
     - Receive and core-input hold cells in the partition
     - One delay cell per receive pin in place of two buffers: 63 cells
       per partition
     - Slew of the delay cells' outputs, hold at FF under OCV
   * - P4
     - After the clock tree, each scan chain is reordered between its lockup
       latches: the flops of one clock leaf stay together in their stitched
       order, and the leaves follow each other from the latest arrival to the
       earliest. Each lockup latch moves to the clock net of its segment's new
       last flop, so it still opens on the launching flop's clock. Chain
       membership, lengths, lockups, inversion and scan ports do not change,
       and no chain ends on a synchronizer's first stage.
     - Scan hold cells at both levels
     - 130 cells per partition, some of the top's 70
     - Shift of every chain (flush simulation), hold at the lockups and the
       scan ports in shift at FF, chain wire length and routing
   * - P5
     - Both cores keep the size of releases 1.0 and 1.1 (the ECO of 1.1 kept
       1.0's outline) whatever the synthesized area, since P1 shrinks it and
       the core is otherwise sized from it. Sign-off's frozen check compares
       the die, core and pins with a frame of 1.1's routed layouts.
     - Outline and pins
     - None; it keeps the pins and outline of 1.1
     - Utilization falls, which no target bounds
   * - P6
     - The top is built from the 1.1 RTL in one pass, without the ECO of
       release 1.1.
     - The top's layout as a whole
     - None by itself; it lets P1 to P4 act on the top
     - Everything that 1.1 signed off at the top: it is all checked again

   * - P7
     - The clock trees are built with ``BUFx12`` at the root only and
       ``BUFx4`` to ``BUFx8`` below. This measure came after the review: on
       the partition with its final pins, the ``BUFx12`` leaves drew twice
       the power of ``BUFx6f`` leaves for the same loads, and the partition
       missed its goal by 0.08 mW with them.
     - Clock-tree buffers at both levels
     - 0.1 mW in the partition
     - Clock slew, insertion and skew; hold on every register-to-register
       path
   * - P7, revised
     - The partition keeps P7. The top's tree takes ``BUFx12`` below the root
       again (``amur_rtm_CLOCK_BUFFERS``). Without them, release run 3 built
       six levels of buffers to the slices against two to the partitions'
       clock pins, and the core clock's skew over all partitions reached
       115.3 ps at SS against 100 ps, with flat hold missed by 2.0 ps at SS.
     - The top's core tree
     - None: it costs about 0.3 mW of clock power at the top (trial t11)
     - The top's own power goal: with it alone the top drew 19.815 mW
       (t11), just over the goal
   * - P8
     - At the top, timed placement and setup repair give the slack beyond
       their margins (50 ps at placement, 20 ps behind the tree) for area and
       power, in place of keeping it (``amur_rtm_SLACK_FOR_POWER``).
     - Setup buffers and cell sizes of the top's other logic
     - 0.4 mW at the top (trial t12a against t11)
     - Setup at SS in every mode. The repeaters on ``scan_en`` and
       ``test_mode``, whose slew no repair sees while the modes hold them,
       were shrunk by later repairs (6 pins over the slew limit at SS in
       t13a), so they are held as the placement's repair sized them. In the
       partition the same setting drew more power (trial t12c), so the
       partition keeps its slack.
   * - P9
     - At the top, repairs buffer the nets into and over the partitions only
       for their slew, load and fanout limits, and no longer against
       crosstalk from their neighbours (``amur_rtm_NOISE_CURES``). The router
       added about 3,000 such buffers on the extracted wires of release
       run 3; sign-off sets no limit that asks for them.
     - The slew buffers on the wires between the partitions, the slices and
       the SRAMs
     - 1.0 mW at the top (trial t13a against t12a)
     - Slew and load limits at the partitions' pins, setup at SS on the
       ports of the partitions; crosstalk on those wires, which sign-off does
       not analyse

Other candidates were judged and left out:

- A short branch of the lane tree for the receive capture registers. A
  branch early enough to remove the padding (about 60 ps at FF) breaks the
  lane skew budget of 80 ps at SS, and moves hold onto the aligner's
  register-to-register stages behind the capture registers, which have about
  30 ps of logic between them.
- An input stage on the falling edge or a latch. The testbench drives receive
  data on the falling edge of the PHY clock, so either one changes what the
  RTL captures in simulation.
- Skew targets set from the budgets. The trees are built balanced
  (``-max_skew 0``); a looser tree saves few buffers here and adds hold
  cells on every register-to-register path.
- Power recovery by downsizing on paths with slack after the tree (the
  router's own recovery of power). In a trial of the partition it resized
  417 cells and took setup from +110 to +65 ps at the tree, but the
  partition's power stayed within 0.01 mW of the same layout without it, so
  it was dropped.
- Placement and repairs that price the power of random inputs, on top of
  P8 (trial t12b). The top's own cells drew 19.61 mW against 19.42 mW with
  P8 alone. Random inputs are not the workload, and pricing them did not
  lower the workload's power. Dropped.
- P8 in the partition (trial t12c): its power rose from 6.473 to 6.527 mW
  and its setup slack fell from +114 to +72 ps, so the partition keeps its
  slack.
- SRAM enables only on an access. The SRAM view's power does not depend on
  its enables, and SRAM power is outside the top's own cells.
- Gating the slices' beat registers. They load on every cycle of a flit,
  and workload64 keeps flits moving on nearly every cycle.

Expected result
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Goal of 1.2
     - Expected
   * - partition ``power_mw``
     - 7.235
     - 6.51 or less
     - 6.4
   * - top's own cells, ``power_mw - macro_power_mw``
     - 22.04
     - 19.8 or less
     - 20.5 to 21
   * - partition ``cell_area_um2``
     - 2,328.8
     - 2,328.8 or less
     - 2,200
   * - top ``cell_area_um2``
     - 5,841.8
     - 5,841.8 or less
     - 5,750
   * - hold cells over both levels
     - 5,191
     - 4,150 or less
     - 3,300

The top's own power is the goal at risk. Its largest items after the
registers are 5,807 setup buffers and 2,256 slew buffers on the long wires
between the partitions, the slices and the SRAMs (4.6 mW), and the clock tree
(3.4 mW). If P1 to P4 leave it short, power recovery by downsizing on paths
with slack after the tree is the next measure, at the cost of setup slack at
SS.

Result
------

Release run 3 (commit ``168f444``) met every goal: the partition drew
6.473 mW, the top's own cells 19.36 mW, the cell areas were 2,222.5 and
5,539.0 um2, and both levels held 3,472 hold cells. P7 cost the top's core
tree its skew target (115.3 ps at SS against 100 ps) and the flat hold check
2.0 ps at SS. P7 was then revised, and P8 and P9 added at the top.

Release 1.2's run, release run 4 (``runs/power_release_1_2.rst``, commit
``ed501ea``), meets every goal and every target: the partition draws
6.473 mW (same layout as release run 3), the top's own cells 18.29 mW, the
cell areas are 2,222.5 and 5,109.8 um2, and both levels hold 3,833 hold cells
(2,817 at the top). The core clock's skew over all partitions is 85.9 ps at
SS, and flat timing passes in all six sessions (hold +12.8 ps at SS, +2.4 ps
at FF). P8 and P9 saved about 1.5 mW at the top against t11, more than the
expected 1.4 mW, and cost setup slack at SS (+44.7 ps against +82.1 ps in
t11) and 361 more hold cells at the top than release run 3.
