Releases
========

Amur-RTM has six releases. Release 1.1 is release 1.0's layout with one
register added by a functional ECO, and the partition is the same in both.
Release 1.2 implements release 1.1's RTL again at both levels for less power,
area and hold cells, with the same pins and outlines. Release 1.3 adds spare
cells at both levels and a metal-programmable revision in ``ID[7:0]``, so
that a fix after tape-out can change metal and vias only. Release 1.4 is
that fix: release 1.3's layouts with ``STATUS[11]`` and ``ID`` 0x52544D02
added to the top in metal and vias alone. Release 1.5 lays out both levels
again from the RTL to mend seven defects of release 1.4 in the deskew, the
configuration and clear crossings, the lock-event toggles and a crossing
check, with the top's pins and outline of release 1.1.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Signed off by
     - Record
   * - 1.0
     - ``5b86659``
     - one ``make signoff`` from a clean clone at that commit
     - ``runs/hold_closure.rst``
   * - 1.1
     - ``54527e3``
     - one ``make signoff`` from a clean clone at that commit
     - ``runs/eco_release_1_1.rst``
   * - 1.2
     - ``ed501ea``
     - one ``make signoff`` from a clean clone at that commit
     - ``runs/power_release_1_2.rst``
   * - 1.3
     - ``521367f``; the test command passes from ``a326093``, whose routed
       layouts are the same to the byte
     - one ``make signoff`` from a clean clone at ``521367f``
     - ``runs/release_1_3.rst``, ``runs/metal_eco_rehearsal.rst``
   * - 1.4
     - ``bcc8dd0``
     - one ``make signoff`` from a clean clone at that commit
     - ``runs/release_1_4.rst``
   * - 1.5
     - ``baf855b``
     - one ``make signoff`` from a clean clone at that commit
     - ``runs/release_1_5.rst``

A release is named by its commit, since a tag does not travel with a copy of
the repository.

Rebuilding
----------

Each release rebuilds from its own commit with the tools that the README
names, in a clone with an empty ``build/`` (a fresh folder or a link to one):

.. code-block:: sh

   git checkout 5b86659      # release 1.0
   git checkout 54527e3      # release 1.1
   git checkout ed501ea      # release 1.2
   git checkout 521367f      # release 1.3, as signed off
   git checkout a326093      # release 1.3, the same layouts, with a passing test command
   git checkout bcc8dd0      # release 1.4
   git checkout baf855b      # release 1.5
   make signoff              # both levels to GDS, sign-off of each, netlist simulations, latency probe, analysis
   make handoff              # views for chip integration, read back, in build/handoff
   make ci                   # the test command

At release 1.1, ``make signoff`` builds release 1.0's layout first, from the
unchanged sources and the copies of release 1.0's changed files in
``releases/1.0``, and then applies the ECO to its routed top. It takes about
95 minutes on 15 cores. At release 1.2 it builds both levels from the RTL in
one pass, in about 84 minutes; the ECO's sources and ``releases/1.0`` are
gone from that commit, and ``releases/1.1`` holds the frame of release 1.1's
layouts that release 1.2 keeps. Release 1.3 builds the same way, in about
95 minutes. Its routed DEF and GDS at both levels must match the hashes
in ``eco/release_1_3.sha256`` before a metal-only ECO starts from them.

At release 1.4, ``make signoff`` builds release 1.3's layouts first, from the
unchanged sources and the copies of release 1.3's two changed RTL files in
``releases/1.3`` (``make release-sources-check`` compares them with
``521367f``). It checks both levels' routed DEF and GDS against
``eco/release_1_3.sha256``, applies the change list
``eco/amur_rtm.align_lost.tcl`` to a copy of the routed top in
``build/flow/amur_rtm/eco/align_lost``, and signs off the partition and the
fixed top. Release 1.3 stays buildable from its own commit.

At release 1.5, ``make signoff`` builds both levels from the RTL in one pass
again, in about 66 minutes, with the frame of release 1.1's layouts in
``releases/1.1`` for the frozen checks. The metal ECO stage, the mask set and
release 1.3's copies stay in the tree outside the build, and run at
``bcc8dd0``.

Release 1.5
-----------

Release 1.5 mends seven defects of release 1.4 (``runs/release_1_5.rst``,
Defects, causes and fixes). Under legal traffic the deskew buffers lost
flits, with back-to-back SKP sets and with a lane 14 words late whose ALIGN
started at bit 0, and after a flush lanes could align on different markers. A
configuration write just after the link enable, and a counter clear met by
``hresetn``, crossed while the receiving side loaded them. A short receive
reset counted two lock acquisitions, and the crossing FIFO check counted a
power-up state as a writer start.

What changed
~~~~~~~~~~~~

* Plan: *Amur-RTM specification*, Deskew alignment and Deskew threshold and
  depth, with review findings D1 to D11 (``doc/design_review.rst``).
* RTL (``dba0819``): the aligner compares offsets 1 to 64; SKP_END and ALIGN
  carry their position, flits since the last ALIGN modulo 16; each deskew
  buffer reports its head and fill, skips to its next marker in one cycle
  and takes a flush of its own; the deskew control compares heads and fills
  before the first pop and holds its read by a balance of sent SKP words
  against cycles without a pop; the FIFO control runs a set on while nothing
  is queued and shortens sets by idle words sent; the core's configuration
  comes from bus registers that load only while the link enable is low, and
  ``snap_clear`` changes only on an acknowledge; the toggle synchronizer
  ignores the sender for three cycles after a return.
* Testbench and checks: the regression runs of each defect (``make
  regression-sim``, in CI and ``make signoff``), the top's crossing
  assertions, the crossing FIFO check counting from a reset, the partition
  bench's checks of the deskew ports, and ``make deskew-mutant-sim``.
* Layout: both levels laid out anew; the partition's eleven new ports on
  free tracks of its north edge; the top's pins and outline as release 1.1's.
* Constraints: the configuration and clear crossings bounded as held values,
  each with its reason.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - regression runs passing
     - 13 of 54
     - 54 of 54
   * - ``func64`` setup at SS, top and partition
     - +38.2 and +89.1 ps
     - +49.1 and +38.8 ps
   * - hold at FF, top, partition and flat
     - +4.8, +6.6 and +1.4 ps
     - +1.8 (``shift``), +6.0 and +2.0 ps
   * - partition power (``rx64``) and cell area
     - 6.486 mW, 2,259.5 um2
     - 6.655 mW, 2,380.0 um2
   * - top's own cells (``workload64``) and cell area
     - 19.784 mW, 5,720.4 um2
     - 20.194 mW, 5,874.3 um2
   * - hold cells over both levels
     - 3,543
     - 3,141
   * - port-to-port latency at minimum fill
     - 19 cycles
     - 16 cycles

Status
~~~~~~

Both levels end SIGNOFF PASS in all three modes with ``--record``, the top
with its pins, pin order and outline frozen against release 1.1's frame and
the partition with them but for its eleven new ports. The regression runs,
the netlist simulations, the latency probe and every analysis check pass.
``signoff run --release`` passes at both levels and ``signoff lock`` passes.

Open, and listed in the README: the power and area goals of releases 1.2 and
1.3 are not met and are no longer bounds; ``ID`` is release 1.4's; markers
of one kind and position within 15 words of each other cannot be told
apart; six mutants of the top survive sign-off's draw and are answered by
the project's own checks.

Release 1.4
-----------

Release 1.4 is the first metal revision of release 1.3 (*Metal fix of release
1.4*). Software that polls ``STATUS`` missed a loss of deskew alignment that
recovered between two polls. ``STATUS[11]`` (``align_lost``) now holds such a
loss until software writes 1 to ``CNT_CTRL[1]``, and ``ID`` reads 0x52544D02.

What changed
~~~~~~~~~~~~

* RTL: ``rtm_regs`` gains ``aligned_last`` and ``align_lost``, and
  ``rtm_revision`` takes ``REVISION = 8'h02``. The interface document and the
  model's ``status`` module specify the bit.
* Testbench: the tests of ``align_lost`` in ``tb/amur_rtm_align_lost.sv``,
  run as a phase of ``+test=rate_switch``, and ``ID`` 0x52544D02; the
  existing ``STATUS`` checks compare bit 11 with its specified value.
* Layout of the top: eight cells of spare group 55 and the ``AO22`` of group
  44 wired in by metal and vias, the two flops on bus clock leaf 19 and in
  scan chain 32, and ``ID[7:0]``'s wires moved to 0x02. No cell is added,
  removed, moved or resized. The partition is release 1.3's.
* Flow and checks: the metal ECO stage traces the scan chains and times the
  changed nets; the top's sign-off configuration freezes the base layers,
  pins, pin order and outline against release 1.3's routed top; ``make
  mask-set`` lists the revision's masks; ``make spare-check`` judges the fix
  against its change list; the hand-off carries the scan reports and shows
  the top's LEF equal to release 1.3's.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - ``ID``
     - 0x52544D01
     - 0x52544D02
   * - masks changed against release 1.3
     - none
     - 12: M2 to M7 and V1 to V6
   * - cells added, removed, moved or resized at the top
     - none
     - none; 26 nets routed again
   * - top's own cells (``workload64``)
     - 19.7824 mW
     - 19.7838 mW
   * - partition power (``rx64``)
     - 6.4865 mW
     - 6.4865 mW, the same layout
   * - ``func64`` setup at SS, top
     - +38.2 ps
     - +38.2 ps
   * - hold at FF, top and flat
     - +4.8 and +1.4 ps
     - +4.8 and +1.4 ps
   * - hold at SS, top, ``func64`` and ``func32``
     - +20.7 ps
     - +19.1 ps
   * - scan chain 32
     - 755 flops
     - 757 flops
   * - spare groups wholly free at the top
     - 71
     - 69

Status
~~~~~~

Both levels end SIGNOFF PASS in all three modes with ``--record``, the top
with its base layers, pins, pin order and outline frozen against release
1.3's routed top and its netlist proved against release 1.4's RTL. The
netlist simulations, the latency probe and every analysis check pass, the
spare check against the change list and the mask set among them. ``signoff
run --release`` passes at both levels, ``signoff lock`` passes, and ``make
handoff`` renewed the top's views and read them back, with the top's LEF
equal to release 1.3's.

Open, and listed in the README: the tests of ``STATUS[11]`` run as a phase
of one bench run; whether a one-cycle ``hresetn`` sets the bit depends on
the phase of the core clock; the fix's scan links rest on the scan
simulation; its rerouted nets got no crosstalk repair.


Release 1.3
-----------

Release 1.3 changes the RTL in one place: ``ID[7:0]`` comes from
``rtm_revision``, a pair of tie cells for each bit, and still reads 0x01. The
testbench, the constraints and the limits are release 1.2's, and the testbench
is the locked copy.

What changed
~~~~~~~~~~~~

* RTL: the metal revision behind ``rtm_revision``
  (``doc/spare_cells.rst``, Revision field).
* Layout of both levels: groups of 14 spare cells, fixed on legal sites after
  the first placement, 19 in the partition and 71 at the top; the revision's
  tie pairs side by side; the removal of hold cells that keep the margin
  without them, after the detailed route; clock clusters of up to 24
  registers under a leaf buffer.
* Layout of the top: the router's crosstalk buffers are back on the nets
  into and over the partitions.
* Checks: the spare check of both routed layouts (``make spare-check``), the
  hold total bound at 3,833, flat timing of the registers behind clock gates
  in ``shift``, and the metal-only ECO stage with its rehearsal
  (``make eco-rehearsal``).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - partition power (``rx64``)
     - 6.473 mW
     - 6.486 mW
   * - top's own cells (``workload64``)
     - 18.29 mW
     - 19.78 mW
   * - the whole top with partitions and SRAMs
     - 114.47 mW
     - 115.95 mW
   * - cell area, partition and top
     - 2,222.5 and 5,109.8 um2
     - 2,259.5 and 5,720.4 um2
   * - spare groups and their share of cell area, partition and top
     - none
     - 19 and 71, 1.59% and 2.35%
   * - farthest cell from a spare group, partition and top
     - none
     - 10.8 and 20.8 um
   * - hold cells, the top's and eight partitions'
     - 3,833
     - 3,543 (1,927 + 8 x 202)
   * - ``func64`` setup at SS, top and partition
     - +44.7 and +114.0 ps
     - +38.2 and +89.1 ps
   * - hold at FF, top and partition
     - +4.5 and +6.3 ps
     - +4.8 and +6.6 ps
   * - core clock insertion and skew at SS
     - 457.0 and 85.9 ps
     - 444.1 and 84.3 ps
   * - lane clock insertion and skew at SS
     - 168.5 and 22.3 ps
     - 171.9 and 16.5 ps
   * - static IR drop, partition and top
     - 0.198% and 0.671%
     - 0.191% and 0.672%

``runs/release_1_3.rst`` gives the run, the split by unit and class, the
hold classes and the trials, and ``runs/metal_eco_rehearsal.rst`` the
rehearsal of a metal-only ECO on the released layouts.

Status
~~~~~~

Both levels end SIGNOFF PASS in all three modes with ``--record``, with the
frozen check against release 1.1's frame, and meet every goal of the
release: the power and area goals in sign-off, and the spare share, the
distance to the spares, the ties and the hold total in ``make spare-check``.
``signoff run --release`` passes at both levels. The netlist simulations,
the latency probe and every analysis check pass, flat timing with the gated
registers of ``shift`` included. The metal-only ECO rehearsal passes on the
released layouts.

Open, and listed in the README: the power goals are met by about 0.02 mW at
each level, less than the run-to-run spread of the top's power seen in the
trials; crosstalk is repaired but not analysed; 465 of the top's RTL compare
points rest on random cycles; the rehearsal did not time the changed layouts.

The release is the run at commit ``521367f``. The commit after it,
``a326093``, connects the spares' supply pins at placement and lets the
constraint check pass over the spare flops' clock pins, which the test
command needs; its routed DEF and GDS at both levels are byte-identical to
the release's.

Release 1.2
-----------

Release 1.2 changes no RTL, testbench, constraint or limit. The testbench is
locked at release 1.1's. Both levels are implemented again from the 1.1 RTL
with the measures of ``doc/power_recovery.rst``, and the top no longer has an
ECO stage.

What changed
~~~~~~~~~~~~

* Synthesis: clock gates for the enables of the units that hold words for
  many cycles, the crossing FIFO in the partition and the elastic FIFO,
  counters, bus registers and decoders at the top.
* Layout: the lane switch's gates on the raw PHY clocks; delay cells in the
  partition's hold repair; scan chains reordered by clock leaf after the
  tree; the partition's clock trees without ``BUFx12`` below the root (the
  top keeps them there, for its core clock's skew); the cores and every pin
  of release 1.1, from ``releases/1.1``.
* Layout of the top only: timed placement and setup repair give the slack
  beyond their margins to area and power; repairs add no crosstalk buffers
  on the nets into and over the partitions; the repeaters of ``scan_en`` and
  ``test_mode`` stay as the placement's repair sized them.
* Checks: the power split by unit and class (``make power-split``), the hold
  classes of both levels and their total (``make hold-total``), power at
  32 GT/s (``signoff/LEVEL.func32.toml``), and goals for power and area in
  the sign-off configurations.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition power (``rx64``)
     - 7.235 mW
     - 6.473 mW
   * - top's own cells (``workload64``)
     - 22.04 mW
     - 18.29 mW
   * - the whole top with partitions and SRAMs
     - 124.14 mW
     - 114.47 mW
   * - cell area, partition and top
     - 2,328.8 and 5,841.8 um2
     - 2,222.5 and 5,109.8 um2
   * - hold cells, the top's and eight partitions'
     - 5,191
     - 3,833
   * - ``func64`` setup at SS, top and partition
     - +16.2 and +127.3 ps
     - +44.7 and +114.0 ps
   * - hold at FF, top and partition
     - +3.6 and +5.2 ps
     - +4.5 and +6.3 ps
   * - core clock insertion and skew at SS
     - 402.6 and 46.5 ps
     - 457.0 and 85.9 ps
   * - lane clock insertion and skew at SS
     - 153.4 and 4.3 ps
     - 168.5 and 22.3 ps
   * - static IR drop, partition and top
     - 0.294% and 0.678%
     - 0.198% and 0.671%

``runs/power_release_1_2.rst`` gives the run, the split by unit and class,
the hold classes and the trials.

Status
~~~~~~

Both levels end SIGNOFF PASS in all three modes with ``--record``, with
the frozen check against release 1.1's frame, and meet every goal of the
release. ``signoff run --release`` passes at both levels. The netlist
simulations, the latency probe and every analysis check pass, flat timing
across the hierarchy and the clock insertion and skew of every tree
included.

Open, and listed in the README: the partition's power goal is met by
0.04 mW; crosstalk is not analysed, and the top's nets into and over the
partitions carry no crosstalk buffers; 223 of the top's hold cells are
surplus after extraction; 465 of the top's RTL compare points rest on random
cycles.

Release run 3, at commit ``168f444``, met every goal but missed the core
clock's skew target (115.3 ps at SS) and flat hold (by 2.0 ps at SS), from a
top tree without ``BUFx12`` below its root; it is not a release.

Release 1.1
-----------

Release 1.1 adds ``CNT_FLITS_DROPPED`` at 0x040, which counts the flits that
the elastic FIFO drops whole (``doc/interface.rst``). The change was made as
an ECO on release 1.0's routed top. No cell of release 1.0 moved, was removed
or changed size, and the partition's GDS, LEF and Liberty views are
byte-identical to release 1.0's.

What changed
~~~~~~~~~~~~

* RTL: the framer's existing drop event feeds a ninth counter, the snapshot
  carries it, and the bus registers decode byte address 0x040. Every other
  address reads as before.
* Bench and checks: the top bench reads nine counters and holds the new one
  exactly; forced drops at the FIFO (``make drop-sim``); assertions on every
  reset synchronizer and crossing FIFO (``make assertion-sim``); the framer's
  own bench and equivalence proofs of its mutants.
* Layout: ``flow/amur_rtm/eco.tcl`` adds 503 cells to release 1.0's
  routed and filled top, from a patch synthesized alone and an edit list
  generated from it (``flow/amur_rtm/eco``). The partition's repair after
  routing moved into its own ECO file, with the same result.
* Documents: the specification names the deskew buffers, not the FIFO, as
  what a fast partner with one-word SKP sets overflows.

ECO figures
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (registers)
     - 503 (101)
   * - cells of release 1.0 removed, resized or moved
     - none
   * - nets rerouted
     - 1,164: 503 new, 231 of release 1.0 with a changed pin, and 433 of
       release 1.0 that the router moved to make way
   * - ``func64`` setup at SS, hold at FF
     - +16.2 ps and +3.6 ps (release 1.0: +17.5 ps and +4.9 ps)
   * - paths through the new logic
     - +70.7 ps setup at SS, +10.4 ps hold at FF
   * - power, IR drop
     - 124.14 mW and 0.678%, as release 1.0
   * - scan chains of the top
     - 744 to 770 registers (release 1.0: 742 to 744)

``runs/eco_release_1_1.rst`` gives the run and the rest of its figures.

Status
~~~~~~

Both levels end SIGNOFF PASS in all three modes with ``--record``, the top
with a frozen table against release 1.0's routed top, and every project
script of the run passes. ``signoff run --release`` passes at both levels.

Open, and listed in the README: the router moved 433 nets of release 1.0 that
the edit did not touch; sign-off's netlist check against the resynthesized
1.1 RTL leaves 48 registers undecided, which the project's equivalence
checker proves; no traffic at the ports makes the FIFO drop a flit, so the
counter is checked with forced drops; ``ID`` is unchanged, so software
cannot tell the releases apart by it.

Release 1.0
-----------

Release 1.0 is the design of commit ``5b86659``, signed off by one ``make
signoff`` from a clean clone and an empty build folder
(``runs/hold_closure.rst``). Both levels end SIGNOFF PASS in all three modes,
and ``signoff run --release`` passes at both levels. Against the
specification, ``func64`` setup at SS is +17.5 ps at the top and +127.3 ps in
the partition, hold at FF is +4.9 ps and +5.2 ps, the core clock's insertion
is 402.6 ps with 46.5 ps of skew, the top draws 124.1 mW with its SRAMs and
partitions, and the latency at minimum fill inside the top is 6 cycles in
every case.

The RTL of release 1.0 is that of the freeze at ``d7d5fb6``. Since the
freeze, release 1.0 changed the layout of both levels to GDS, the top's
floorplan band for the PHY ports, the clock switches' bypass gate (one size
up), the constraints of the partition views, the scan-only crossings and the
shift synchronizers, hold repair (only ends under its margin, 6,827 hold
cells down to 2,463), the latency probe, the clock-switch simulation, the
limits' area goals, the hand-off views and the integration notes.
