Release 1.1: the dropped-flit counter as a functional ECO
==========================================================

Both levels were built from a clean clone and an empty build folder and
signed off whole by ``make signoff`` at commit ``54527e3``. The run first
rebuilds release 1.0: the partition, and the top from release 1.0's sources
(``releases/1.0``). The ECO stage (``flow/amur_rtm/eco.tcl``) then adds the
dropped-flit counter to that routed and filled top, and sign-off judges the
result against release 1.0's routed top. The run ends with both levels
SIGNOFF PASS in all three modes, with ``--record``, and every project script
passing. The figures called *before* are those of release 1.0's routed top,
rebuilt in this run and timed by the same sign-off command
(``signoff run ... --only slack,clocks,power,ir,placement``).

.. image:: ../doc/amur_rtm.png
   :width: 600

The start and the partition
---------------------------

The rebuilt start is release 1.0's: its files hash as those built from
commit ``5b86659``. So do the partition's views, which release 1.1 does not
change. The partition's repair after routing moved from a common hook into
its own ECO file with the same command and margins, and the result is the
same to the byte.

.. list-table:: SHA-256, first 16 digits
   :header-rows: 1

   * - File
     - Release 1.0 (``5b86659``)
     - This run
   * - ``rtm_lane/final.gds``
     - ``fd78897687d70455``
     - ``fd78897687d70455``
   * - ``rtm_lane/abstract/rtm_lane.lef``
     - ``bac7a2d8e138eefd``
     - ``bac7a2d8e138eefd``
   * - ``rtm_lane/abstract/rtm_lane.SS.lib``
     - ``bd85684fca0e0b04``
     - ``bd85684fca0e0b04``
   * - ``rtm_lane/abstract/rtm_lane.TT.lib``
     - ``d22f9d03fe4e837f``
     - ``d22f9d03fe4e837f``
   * - ``rtm_lane/abstract/rtm_lane.FF.lib``
     - ``93936efac8193a9e``
     - ``93936efac8193a9e``
   * - ``amur_rtm/final.def`` (the ECO's start)
     - ``0b4f9298e9abcbc5``
     - ``0b4f9298e9abcbc5``
   * - ``amur_rtm/final.gds``
     - ``801882cb21458d72``
     - ``801882cb21458d72``

How the ECO was made
--------------------

The counter's logic is written as one small module
(``flow/amur_rtm/eco/dropped_counter.sv``) whose inputs are signals that
release 1.0 already has, and synthesized alone with the project's script.
Its constraints ask the core clock at a third of its period, because its
cells stand among release 1.0's logic where wires run longer than synthesis
assumes: at 1 ns the incrementer was a ripple chain of 1.6 ns once placed.
``scripts/eco_edits.py`` joins the patch's ports to anchor pins of release
1.0 (``anchors.txt``) and names each new register as synthesis of the 1.1
RTL names it (``registers.txt``), and writes the edit list
``flow/amur_rtm/eco/edits.tcl``. The layout step checks that the committed
list is what the generator gives.

Two anchors are not register pins. The counter's reset and the clear enter
the patch at the branches that reset and clear ``counts[7]``, behind release
1.0's own hold delays. From the clear register's output, the clear reached
the new counter some 240 ps early in ``shift``, where the bus tree's
registers are clocked that much before the core tree's, and twelve rounds of
delay cells did not close it.

The ECO stage takes out the fill cells, creates the cells and nets, and
locks every cell of release 1.0 while it legalizes the new ones. Each new
register starts beside its neighbour in ``registers.txt``, and other cells
at the mean of their connections. Each register then joins the clock leaf
and scan enable of the nearest release 1.0 register of its tree, at most
four on one leaf where the tree has the leaves, and enters the chain right
ahead of that register. The constraints are read only after the edit, so
their patterns take in the new registers. Hold is padded with delay cells on
the first new pin of a short path, so that release 1.0's ends keep their
cells. Nets whose pins changed lose their wires and are routed again, and
fill cells clear of the new cells go back under their own names. The
legalizer moved 62 new cells more than 12 rows from their first places, the
farthest 10.6 um. The stage's own log:

.. code-block:: text

   eco: 214493 fill cells taken out
   eco: 501 cells, 101 registers added
   eco: new registers on 30 clock leaves, at most 9 on one
   eco: start cells with a changed status 0
   eco: hold round 0, 2 pins to pad
   eco: hold round 1, 0 pins to pad
   eco: 2 delay cells on the new ends
   eco: 732 nets to route
   eco: 214493 start fill cells, 211946 put back, 2547 under new cells

ECO figures
-----------

Sign-off's frozen check compares the ECO's layout with release 1.0's routed
top and keeps pins, pin order, outline and placement. It passes 4 of 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells added
     - 503: the patch's 501 (101 registers, 377 logic cells, 22 buffers and a
       tie cell) and 2 delay cells
     - sign-off ``frozen``
   * - cells of release 1.0 removed, resized or moved
     - 0, 0 and 0
     - sign-off ``frozen``
   * - fill cells
     - 2,547 of 214,493 taken out under new cells, 242 put in the gaps left
     - ``eco.fillers.rpt``, ``eco/final.def``
   * - nets rerouted
     - 1,164
     - sign-off ``frozen``
   * - of which new
     - 503
     - ``scripts/net_changes.py``
   * - release 1.0 nets with a changed pin
     - 231: anchor nets with new loads, the 32 read data D nets, the scan
       inputs ahead of the new registers, 30 clock leaves and their scan
       enable nets
     - ``scripts/net_changes.py``
   * - release 1.0 nets moved with the same pins
     - 433, in the counter block's region on M5 to M7
     - ``scripts/net_changes.py``
   * - largest move of a new cell in legalization
     - 10.6 um
     - ECO log
   * - clock leaves that took new registers
     - 30, at most 4 a leaf on the core tree and 9 on the bus tree, which has
       few leaves
     - ECO log

``scripts/net_changes.py build/flow/amur_rtm/final.def
build/flow/amur_rtm/eco/final.def`` splits the rerouted nets. The router
loads the wires that it keeps but may move them to make way, and 433 nets of
release 1.0 that the edit did not touch were moved so. Only the touched nets
should have been rerouted, and this run does not meet that. The router has no
setting that keeps a sound wire in place. Marking the untouched wires fixed
was not tried, because fixed wires are known to stall this router.

Before and after
----------------

Both columns are from the same sign-off command, release 1.0's on its
rebuilt routed top and release 1.1's in this run. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``func64`` setup, SS / TT / FF
     - +17.5 / +253.7 / +298.8
     - +16.2 / +253.7 / +298.8
   * - ``func32`` setup, SS / TT / FF
     - +196.5 / +273.4 / +309.3
     - +196.4 / +273.4 / +309.3
   * - ``shift`` setup, SS / TT / FF
     - +647.1 / +603.0 / +578.6
     - +647.1 / +603.0 / +578.6
   * - hold in every mode, SS / TT / FF
     - +19.9 / +12.4 / +4.9
     - +17.3 / +10.4 / +3.6
   * - flat ``func64`` setup at SS, hold at FF
     - +17.5, +4.9
     - +16.2, +3.6
   * - core clock insertion and skew at SS (flat, from the switch)
     - 402.6 ps, 46.5 ps
     - 402.6 ps, 46.5 ps
   * - placed cells
     - 39,833
     - 40,336
   * - cell area
     - 5,772.5 um2
     - 5,841.8 um2
   * - utilization (sign-off, of the core less the partitions and SRAMs)
     - 76.78%
     - 76.92%
   * - wire length
     - 372,057 um
     - 386,050 um
   * - power, top with SRAMs and partitions, ``workload64`` at TT
     - 124.14 mW
     - 124.14 mW
   * - static IR drop, worst rail
     - 0.678%
     - 0.678%

The worst hold end is the same scan path in both, from
``u_slice5.write_delay[39]`` to the scan input of ``u_counters.counts[6][31]``.
Its capture leaf took new registers, which made its clock 2.4 ps later (the
ECO stage's own timing), and hold fell from +4.9 to +3.6 ps. Setup at SS lost
1.3 ps on the syndrome path through the counter block's region, whose nets
the router moved. The AHB-Lite inputs' setup slack fell from +547.1 to
+231.3 ps, because the worst input path now runs from ``haddr[4]`` through the
new address decode and the OR gate into ``u_regs.hrdata[28]``.

Paths through the new logic
---------------------------

From the ECO stage's report on extracted wires (``eco.paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Worst end through the new logic
     - Slack
   * - ``func64`` setup at SS, ``clk_core_a``
     - ``u_counters.counts[8][27]`` D, the incrementer
     - +70.7 ps
   * - setup, the clear into the counter (bounded crossing)
     - ``u_counters.counts[8][26]`` D
     - +168.2 ps
   * - setup at SS, ``hclk``
     - ``u_regs.counters[8][23]`` SI
     - +32.6 ps
   * - hold at FF, core tree
     - ``u_counters.counts[1][1]`` SI, behind a new register
     - +10.4 ps
   * - hold at FF, bus tree
     - ``u_regs.counters[8][21]`` SI
     - +16.0 ps

Scan chains
-----------

Each new register enters the chain of the release 1.0 register whose leaf it
takes. The ECO traces every chain again from its scan input
(``eco/reports/scan_chains.rpt``), and the scan simulation of the routed
netlists shifts all 40 chains with these lengths and inversions.

.. list-table::
   :header-rows: 1

   * - Top chain (port)
     - Release 1.0
     - Release 1.1
   * - 32
     - 742
     - 765
   * - 33
     - 744
     - 759
   * - 34
     - 742
     - 746
   * - 35
     - 744
     - 744
   * - 36
     - 743
     - 747
   * - 37
     - 743
     - 750
   * - 38
     - 743
     - 770
   * - 39
     - 744
     - 765

Every chain keeps its two lockup latches. The scan ports are unchanged.

Equivalence
-----------

* Sign-off's ``rtl`` check compares the ECO's netlist with the 1.1 RTL: 7 of
  7, with 460 of 21,090 compare points resting on 20,000 random cycles
  (``u_crc.state`` and others), as in release 1.0.
* Sign-off's ``equiv`` check compares it with release 1.0's synthesized
  netlist with the patch applied (``eco/patched/netlist.v``, written by the
  generator): 6 of 6.
* Against the resynthesized 1.1 RTL (``-D reference=synth/netlist.v``),
  ``equiv`` leaves registers undecided within its effort, so it does not
  pass. On this run's build it left 48 bits of ``u_slice2.crc_partial``
  (``signoff run ... --only equiv``, 636 s), and all 64 on a byte-identical
  build under heavier load. These points are not proved by sign-off.
  Release 1.0's layout took its CRC cones from release 1.0's synthesis
  through the repair of its layout, and a new synthesis forms them
  otherwise: two other seeds left 49 and 50 registers open, and a build for
  proofs 386.
* ``make eco-equiv`` proves the same pair, the ECO's netlist against the
  resynthesized 1.1 RTL, with the project's equivalence checker
  (EQUIVALENT, with ``scan_en`` at 0). Against release 1.0's synthesis it
  reports NOT-EQUIVALENT, as it must.

Trials
------

The stage was tried on a copy of release 1.0's routed top before this run.
Each row's fix is in the committed stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Fix
   * - patch synthesized at 1 ns
     - the incrementer a ripple chain, ``counts[8]`` setup -838 ps on
       estimated wires
     - patch constraints at 350 ps
   * - constraints read before the edit
     - the clear and snapshot crossings timed as 1 GHz paths
     - constraints read after the edit
   * - reset and clear from their registers' outputs
     - hold short by up to 115 ps in ``shift``, twelve rounds of delay cells
       not enough
     - anchors on the branches behind release 1.0's hold delays
   * - new registers together at one point
     - global route overflow 683, 533 nets of release 1.0 moved
     - each register beside its neighbour
   * - twelve registers on a leaf
     - hold on release 1.0's scan ends -0.1 ps by the stage's timing
     - at most four a leaf
   * - new names without escaped brackets
     - parasitics missing for 365 nets, power stopped
     - names escaped as release 1.0's are
   * - cells and nets of one name
     - the netlist unreadable by sign-off
     - ``_net_`` in new net names
   * - one scan-enable buffer a block
     - 69 scan enables over the slew limit
     - each register on its host's enable net
   * - the read decode unbuffered
     - 32 pins over the slew limit
     - patch synthesized with a fanout limit of 8 and 150 ps slew

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amur_rtm: 31 passed; not applicable: antenna, rebuilt, record
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        63 of 63 items passed
   PASS  faults       4 of 4 items passed
   PASS  mutants      2 of 2 items passed

Every project script of the run passes: flat timing in all six sessions
(``func64`` setup +16.2 ps at SS, hold +3.6 ps at FF; ``func32``'s worst end
is now the bounded clear into the new counter, +202.1 ps of its 1 ns bound),
clock insertion and skew (402.6 ps and 46.5 ps on the core tree, 153.4 ps
and 4.3 ps on the lane trees, at SS), floorplan figures (partition 65.27%,
channels 4.32 um), SLVT share (0.82% over both levels), the hold classes
(2,471 hold cells, the ECO's two delay cells among them; release 1.0's own
class table sums to 2,469, though the text of its record gives 2,463), scan
shift through all 40 chains, reset from X with no unknown control output, the
clock switches (500 ps at unit delays, 483 ps at SS, 495 ps at FF, none
shortened; 11.9 ns), the latency probe (6 cycles in every case at both
rates), the ECO's edit list against its generator, ``make eco-equiv`` and
release 1.0's sources against their commit. ``signoff run
--release`` passes at both levels on the same layouts.

``make handoff`` from another clean clone, at the last commit of the
release's documents, rebuilt both levels byte for byte (the same hashes for
the partition's views and the ECO's DEF and GDS) and read back every view:
65 of 65 pass, in the views of ``amur_rtm`` taken from the ECO's layout.

Not checked, or open
--------------------

* 433 nets of release 1.0 that the edit did not touch were moved by the
  router.
* Sign-off's ``equiv`` against the resynthesized 1.1 RTL leaves 48 to 64
  bits of ``u_slice2.crc_partial`` undecided; the project's checker proves
  the pair.
* The four mutants that sign-off's port-level bench cannot see still count
  as survivors in its draw (28 of 30, 18 of 20). Three are killed by the
  project's checks and one is proved equivalent (``doc/verification.rst``).
* No flit is dropped at the FIFO by traffic at the ports, so the counter is
  checked by forced drops only (``make drop-sim``).
* ``ID`` still reads 0x52544D01.
