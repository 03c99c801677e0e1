Spare cells and metal revisions
===============================

Release 1.3 prepares both levels for a fix after tape-out that changes metal
and vias only. Each level carries groups of spare cells spread over its rows,
``ID[7:0]`` becomes a revision that a metal change can alter, and a scripted
stage maps a netlist change onto the spares and routes it without touching a
cell. The function, the outlines, the pins and the scan chains are those of
release 1.2. This document is the plan of the release, with the
figures of its release run (the release 1.3 run record).

Spare group
-----------

A group holds the cells that a metal-only fix most often needs, in the kit's
smallest sizes that the flow allows (the ``xp`` sizes are barred at both
levels). The kit has no multiplexer cell, so ``AO22x1`` with one of the
inverters serves as one, as it does in the clock switches.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 46

   * - Name
     - Cell
     - Inputs
     - Use
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1_ASAP7_75t_R``
     - 4 each
     - registers, the scan flop that the design's registers use
   * - ``inv_0``, ``inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 1 each
     - an inversion, or a pair as a delay or a buffer
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - a repeater or a hold delay
   * - ``nand``, ``nor``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - a qualifying term
   * - ``aoi``, ``oai``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 3 each
     - a term added to an existing condition
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - 4
     - a multiplexer, with an inverter on its select
   * - ``xor``, ``xnor``
     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - 2 each
     - a parity, CRC or comparison term
   * - ``tie_low``, ``tie_high``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - none
     - hold the group's inputs, 15 and 14, and give a fix both constants

Every instance is named ``spare_NN_KIND``, with ``NN`` the group's number,
and the tie nets ``spare_NN_low`` and ``spare_NN_high``. A group covers
1.895 um2 with 14 cells and 29 inputs. Every input, the flops' clocks among
them, is on one of the group's two tie cells and never on a rail, so a metal
change frees an input by cutting its branch of the tie net. The first half of
the inputs, the flops' among them, is on the low tie. Outputs are left open.
The cells and tie nets are held (``dont_touch``) and placed on legal sites as
fixed cells, so no repair resizes or removes them and no legalization moves
them.

The design's registers reset synchronously through their data logic, since no
scan flop of the kit has an asynchronous reset, so the spare flops are the
same ``SDFHx1`` and a fix builds its reset from the group's gates. Only the
two-flop reset synchronizers use a flop with an asynchronous reset
(``DFFASRHQNx1``), and the groups hold none. The spare flops
stay out of the 40 scan chains. A flop in a chain needs a live clock from the
base layers, which would load the register trees, add hold cells on the chain
and leave the flop's clock in no fix's control. With a tied clock a spare flop
belongs to no clock domain and has no timing path, so it adds no crossing and
no scan segment. The chains are stitched after the first placement, before
the spares exist, and the scan scripts skip every ``spare_*`` flop.

A spare flop reaches a clock by metal alone: its clock pin leaves the tie net
and joins the nearest leaf net of the fix's own clock, behind the same clock
gate as the registers it works with (the core clock, a lane's receive clock
or ``hclk``). Leaf buffers stand within a few micrometres of every row of
flops at both levels, so the new wire is short, and the extra load of one
clock pin (about 0.6 fF) is judged by sign-off's clock checks on the changed
layout. A flop that a fix puts into use joins the scan chain that passes on
the same clock leaf, by metal as well, since its scan input and enable are
on the tie nets. The fix's record gives the chain's new length and polarity.

Count and placement
-------------------

Fixes follow the data flow, so the groups stand where the logic stands. The
flow places them after the timing-driven global placement, by these rules:

* A regular grid over the core: 14.256 um by 16.848 um in the partition (three
  columns and five rows) and 34.56 um by 21.6 um at the top. A grid point
  takes a group at the nearest cell, unless no cell lies within half the
  grid's diagonal, so the partitions, SRAMs and channels of the top get none.
  At the top, whose band under the partitions and strip corners fill with
  port buffers, hold cells and repeaters only after the timed placement, a
  grid point on a free row keeps its place, and the signal ports count as
  cells.
* One more group at the centre of each unit where a fix is likeliest: the
  framer, the counters, the bus registers and the CRC at the top, and the
  aligner and the ordered-set classifier in the partition.
* More groups, farthest cell first, until every cell lies within 11 um of a
  group in the partition and 15 um at the top. The 4 um and 10 um left to the
  bounds of 15 um and 25 um cover the later placement, the tree's buffers
  and repair.

The points come from the first placement, which orders the scan chains. Each
group's cells go on free sites of two neighbouring rows at its point, as fixed
cells, before the timed placement, which then places the logic round them. A
cell's distance to the spares is the straight line from its centre to the
centroid of the nearest group, over every cell but fill and taps, on the
routed layout. The channels between the top's partitions carry no cells.
Counts and shares of release 1.3's routed layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Units
     - Groups in all
     - Spare area
     - Share
   * - ``rtm_lane``
     - 15
     - 2
     - 19
     - 36.0 um2
     - 1.59%
   * - ``amur_rtm``
     - 42
     - 4
     - 71
     - 134.6 um2
     - 2.35%

The spares count in each level's cell area and leakage. Their leakage is a
few nanowatts. What they move is the placement: the registers spread round
them, and the clock trees and hold repair follow.

Revision field
--------------

``ID`` reads ``0x52544D01``. Its upper 24 bits are constants of the register
block, and ``ID[7:0]`` comes from ``rtm_revision`` (``u_regs.u_revision``),
which places a ``TIEHIx1`` (``u_high_N``) and a ``TIELOx1`` (``u_low_N``) for
each bit ``N`` and takes the bit's wire from one of them, as its parameter
``REVISION`` (``8'h01``) selects. Synthesis keeps both cells of every pair
and does not fold the constant into the read multiplexer, so the tie's output
pin feeds the read logic. The flow holds the 16 cells and places the unused
cell of each pair beside the used one, in the same row, as fixed cells. A
metal revision moves the bit's wire from one cell's output pin to the other's,
which changes at least the V1 and M2 masks, and no base layer. The bits hold
no state: no register, scan path or reset lies between the tie cells and the
read multiplexer.

The first metal revision reads ``0x52544D02``, and each later one adds one to
the byte, whichever level it changes. A new set of base layers takes the next
value too, through ``REVISION``, so every set of masks reads its own byte (the
interface document, Registers).

Metal-only ECO
--------------

No tool computes a functional patch, so a fix is mapped by hand:

1. The RTL change is made in a copy of the RTL in the build folder and
   synthesized with the project's script. That netlist is the reference of
   sign-off's ``equiv`` check for the fix.
2. The change is written as a change list in ``eco/``: pins taken off nets,
   pins put on nets and new nets, on the routed database's names. Spare cells
   enter a net by cutting their inputs from the group's tie net. A list never
   names a new, moved, resized or removed cell.
3. The stage ``flow/metal_eco.tcl`` reads a copy of the level's routed
   database, after checking it against the SHA-256 of the released layout,
   applies the list and stops on any operation that would add, remove, move or
   change a cell, or leave a pin without a driver. It removes the wires of
   every touched net, routes them again with an incremental global route and
   the detailed router, keeps the filler cells as they stand (the flow places
   no metal fill), and writes the database, DEF, netlist and GDS of the fix.
4. Sign-off runs on the fix with a configuration of its own, whose
   ``[frozen]`` section names release 1.3's routed DEF as the start and keeps
   ``base_layers``, ``pins``, ``pin_order`` and ``outline``, and whose
   ``files.synth`` is the netlist of step 1. A real fix runs every check of
   the level there; the rehearsal below runs ``frozen``, ``equiv``, ``routing``
   and ``drc``.
5. Every metal revision also moves the wires of ``ID[7:0]`` to the next
   value. A fix in the partition is followed by a top run on the changed
   partition's views and GDS, with flat timing, and lands in all eight lanes.
   The change lists in ``eco/`` are the ledger of the spares each revision
   uses.

The rehearsal before tape-out changes ``ID[7:0]`` to ``0x02`` at the top (bit
0 to its ``TIELOx1``, bit 1 to its ``TIEHIx1``), and wires one spare inverter
pair into a data net of the partition's aligner. A trial that moves one cell
by one site must fail the frozen check. The rehearsal is recorded in
``runs/`` and not released.

The first real fix, release 1.4, follows these steps with two additions of
its own (*Metal fix of release 1.4*). The stage traces every scan chain on
the changed database, because a fix that uses a spare flop stitches it into
a chain, and times every changed net. ``make spare-check`` then judges the
fixed top against its change list: the spares it names are in use, every
other spare is on its ties, and every cell lies within 25 um of a group that
no fix has touched. ``make mask-set`` lists the masks of the revision.

Crosstalk
---------

Release 1.2 left the router's crosstalk buffers off the top's nets into and
over the partitions. No extraction on this machine gives those nets' coupling
capacitance as a share of their total against a stated limit: the router's
extraction prices most couplings as ground, as release 1.2's trials showed.
So the repair returns on those nets. It cost 1.1 mW and about 3,000 buffers in
release 1.2's trials, and the top's power goal held with only 0.38 mW in hand
without it (the power and area recovery plan, P9), so the top's power has to
be won back elsewhere.

Further items
-------------

Surplus hold cells
   Release 1.2's top carries 223 hold cells whose chains could be bypassed
   with 6 ps of hold slack left in every mode and corner after extraction. A
   step on the routed, extracted layout removes such chains, routes their
   nets again, and lets the routed repair put back any cell that turns out
   needed. The hold cells of both levels must stay at or below release 1.2's
   3,833.

Gated registers in flat timing
   OpenSTA passes no rising edge through a clock gate whose enable or test
   enable is held at 1, so flat timing in ``shift`` left the top's registers
   behind inferred clock gates untimed. The flat sessions of ``shift`` time
   them, and count every register behind a gate, failing if one stays
   untimed.

Goals
-----

Release 1.3 keeps release 1.2's goals, with the spares, the revision pairs
and the crosstalk buffers included:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Judged by
   * - Partition power, ``rx64``
     - at most 6.51 mW
     - sign-off's ``goals``
   * - Top's own cells, ``workload64``
     - at most 19.8 mW
     - sign-off's ``goals``
   * - Cell area, spares included
     - at most 2,328.8 um2 and 5,841.8 um2
     - sign-off's ``goals``
   * - Spares' share of standard-cell area
     - at least 1% at each level
     - ``make spare-check``
   * - Farthest standard cell from a group
     - at most 15 um partition, 25 um top
     - ``make spare-check``
   * - Spare inputs on tie cells
     - every one
     - ``make spare-check``
   * - Hold cells, top plus eight partitions
     - at most 3,833
     - ``make spare-check`` and ``make hold-total``

Every other target holds at least at its release 1.2 state. The partition's
power goal is the tightest: release 1.2 met it by 0.04 mW, and the spares
move the placement and with it the clock tree.
