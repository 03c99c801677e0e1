Amur-RTM layout
===============

The layout follows the data flow described in the Amur-RTM specification.
Each lane partition takes its PHY's receive word on its south edge and hands
the word to the top on its north edge, and the transmit word runs the other
way. At the top the eight partitions stand in lane order along the south
edge, and the lane slices, their SRAMs and the centre units stand in a strip
behind them. Every size below follows from synthesis by the rules given here,
and the flow derives it again on each run (``scripts/core_size.py``).

Lane partition
--------------

.. figure:: rtm_lane.png
   :width: 200

   The routed partition, drawn by ``make lane-final`` (``scripts/layout_picture.py``).

Core
~~~~

Since release 1.2 the core keeps the size of releases 1.0 and 1.1
(``rtm_lane_OUTLINE``), whatever the synthesized area, and every pin stands
where release 1.1 has it (``releases/1.1/rtm_lane.frame.def``, cut from 1.1's
routed DEF by ``scripts/release_frame.py``). The size was first derived as
follows. The core is sized for the specification's utilization of 62% of the placed
cells. The placed cell area is taken as the synthesized area, plus the scan
swap (0.0729 um2 for each flop that becomes ``SDFHx1``), plus 4% for taps,
the chains' port buffers and repair, which the first placement added. The core
is twice as tall as wide, its width a multiple of 0.432 um (eight sites, nine
M5 tracks) and its height the nearest multiple of 2.16 um (eight rows). A
margin of 1.08 um lies between the core and the die on each side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Last run
   * - synthesized cell area
     -
     - 1,878.3 um2, 3,882 flops
   * - placed cell area
     - (area + 0.0729 x flops) x 1.04
     - 2,247.8 um2
   * - core
     - placed area / 0.62, height = 2 x width
     - 42.768 x 84.240 um
   * - die
     - core + 2 x 1.08 um
     - 44.928 x 86.400 um

Pins
~~~~

Pins were placed by interface, as fractions of the die's width, up to release
1.1; since release 1.2 the floorplan places each pin as the frame of 1.1 has
it. The eleven deskew ports that release 1.5 added (``dsk_skip``,
``dsk_head``, ``dsk_fill``) stand on free M5 tracks of the north edge just
west of the other deskew ports, at 19.356 to 20.316 um, as
``flow/rtm_lane/pins_added.tcl`` lists them. The receive path takes the west
two thirds of the partition and the transmit path the east third.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch
     - Ports
   * - south
     - 0.03 to 0.30
     - ``rx_data``
   * - south
     - 0.31 to 0.36
     - ``rx_clk_pam4``, ``rx_clk_nrz``, ``rx_rst_n``, ``rx_valid``
   * - south
     - 0.68 to 0.97
     - ``tx_valid``, ``tx_data``
   * - north
     - 0.03 to 0.40
     - ``rxc_*``
   * - north
     - 0.41 to 0.47
     - ``dsk_*``, ``sts_*``
   * - north
     - 0.48 to 0.52
     - ``clk_core``, ``core_rst_n``
   * - north
     - 0.53 to 0.64
     - ``lane_id``, ``lane_rate``, ``cfg_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - 0.68 to 0.97
     - ``txc_*``

Signal pins are on M5 across the north and south edges. The lane clock switch
(``u_clock``) is held in a box of 0.11 of the die's width and 4.32 um height
beside the receive clock pins, so the raw PHY clocks stay short. The switch's
cells are kept as the RTL instantiates them, except the bypass's output gate
(``u_clock.u_switch.u_bypass.u_mux``), which drives the root of the receive
tree and is placed as ``AO22x2`` instead of ``AO22x1``. That takes about
15 ps off the receive clock at the slow corner (6 ps at the fast one), and
with it the hold that the top must add on every receive pin. The top's core
switch gets the same gate.

Supply grid
~~~~~~~~~~~

Rails on M1 and M2 follow the rows. Straps run upright on M5 (0.12 um) and
across on M6 (0.288 um), each at a pitch of 4.32 um. The M6 straps are the
partition's supply pins, which the top reaches from M7. The partition routes
on M2 to M6, clocks from M4.

Clock trees
~~~~~~~~~~~

The core tree runs from the ``clk_core`` port to every core register and
clock gate. The lane tree runs from the lane switch's output
(``u_clock.u_switch.u_bypass.u_mux/Y``) and serves both receive rates with the
same buffers. The switch's own flops and the bypass input that carries
``clk_core`` in shift are taken off their nets while the trees are built and
put back afterwards: each flop on the net of its side's clock gate, which keeps
the switch's enables in step with their gates, and the bypass on the port. A
receive clock left with only those sinks on its port gets one ``BUFx4``. The
builder also puts a root buffer between each receive clock port and its side
of the switch. The switch's gate is moved back onto the port's net, which
takes about 17 ps at FF (30 ps at SS) off every lane register, and the buffer,
sized down to ``BUFx4``, keeps only the switch's own flops. The trees use
``BUFx12`` at the root and ``BUFx4`` to ``BUFx8`` below, since ``BUFx12``
leaves drew twice the power of ``BUFx6f`` leaves for the same loads, with
clock wires estimated on M5, and are built on the slow corner's delays. Each
leaf buffer drives up to 24 registers (``CLOCK_CLUSTER_SIZE``): with the
spare groups among the registers, the builder's own clusters took 335 leaf
buffers against 310 without them, and 0.11 mW more. The
crossing FIFO's eight entries each sit behind a clock gate that synthesis
infers from the write enable, and the tree is balanced through them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Target
     - Insertion, slow corner
     - Skew, slow corner
   * - core, from the port
     - short, the partition's share of 600 ps
     - 225.4 ps
     - 15.9 ps
   * - lane, from the switch output
     - 350 ps, skew 80 ps
     - 160.6 ps
     - 15.2 ps

The core figure includes the port's ``BUFx4`` driver. The partition's timing
views, written without a driver, give the top 211 to 250 ps of core clock
latency at the slow corner, and the top's tree meets each partition's
``clk_core`` pin that much earlier than its own registers.

Routing and views
~~~~~~~~~~~~~~~~~

The partition routes on M2 to M6 and clocks on M4 to M6. Every input port that
meets logic has a ``BUFx2`` at its pin, held against repair. Hold is repaired
with 6 ps in hand, since hold inside a block reads 4 to 6 ps worse in flat
timing. Every gap in the rows is filled. The LEF abstract and the Liberty
views of the slow, typical and fast corners come from the routed layout, each
corner in a session of its own, from the views constraints.

Top
---

.. figure:: amur_rtm.png
   :width: 600

   The routed top of release 1.2, drawn by ``make top-final``
   (``scripts/layout_picture.py``) in the run of ``runs/power_release_1_2.rst``.

Partitions and channels
~~~~~~~~~~~~~~~~~~~~~~~

The partitions stand 4.32 um above the core's south edge, 4.32 um apart,
which keeps the specification's channel limit of 8 um. The channels carry
wires only, so cells are blocked there. The top's PHY ports stand on the die's
south edge straight below the partition pin that each one feeds, on the same
layer, each pin 96 nm long and ending on the die's edge.

Every PHY port has a ``BUFx2`` of the top between it and the partition pin,
since sign-off takes a partition pin for logic. The buffers stand in the band
of rows under the partitions. The taps keep 2 um clear of each partition, so
the band's lower eight rows hold cells, about ten times the row length that
the 131 PHY buffers of a lane take under its partition. Each buffer is inserted at its
port after the timing-driven placement, and legalization puts it in the band
straight above the port. A receive or transmit wire of lane K therefore runs
from the die's edge to a buffer in the band and on to partition K.

Strip behind the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 4.32 um gap of rows separates the partitions from the strip. The strip's
height is the larger of the area that the top's own logic needs at 60% beside
the SRAMs with a 2 um halo, and the SRAM's height with its halo and one row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Last run
   * - top's own synthesized cell area
     -
     - 4,250.1 um2, 5,955 flops
   * - core width
     - 8 partitions + 7 channels
     - 389.664 um
   * - strip by area
     - ((area + 0.0729 x flops) / 0.60 + 8 SRAMs of 12.36 x 32 um) / width
     - 28.16 um, 30.24 um on the row grid
   * - strip by SRAM
     - 28 + 2 x 2 um and one row, on the row grid
     - 34.56 um
   * - core height
     - band + partition + gap + strip
     - 129.600 um
   * - die
     - core + 2 x 2.16 um
     - 393.984 x 133.920 um, 2.94 times as wide as tall

Slice columns and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~

Each slice column is narrower than a partition: the core's width less a
centre column of 60 um, over eight, on the 0.432 um grid (41.040 um in the
last run). Columns 0 to 3 are packed from the west end and columns 4 to 7
from the east end, which leaves a centre column of 61.3 um above partitions 3
and 4 for the centre units. SRAM K stands 4.32 um above partition K's row at
the outer end of column K, 2.16 um in from the column's edge. Its pins are on
one long edge on M4: SRAMs 0 to 3 are mirrored so that the pins face east,
and SRAMs 4 to 7 face west, toward their slice and the centre. No fence holds
a slice, since its gates carry no names of their module; its flops and gates
follow their wires to partition K's north pins and to SRAM K.

Pins and the core clock
~~~~~~~~~~~~~~~~~~~~~~~

AHB-Lite inputs, the core clock sources and ``core_rst_n``, the AHB-Lite
outputs and the test ports stand in that order along the north edge, from 0.30
to 0.72 of the die's width. The core clock switch and the core reset
synchronizer (``u_core_clock``) are held in a box at the north edge between
0.46 and 0.54 of the width, beside the core clock pins.

Supply grid
~~~~~~~~~~~

The top has the partition's M1, M2, M5 and M6 grid in its strip, and M7
straps (0.544 um at a pitch of 8.64 um) over the whole core, which are the
top's supply pins. Over each partition the M7 straps drop onto the
partition's M6 pins. V6 cuts stand at a pitch of 78 nm, since pdngen's own
pitch leaves them 34 nm apart where the deck asks for 45. Each SRAM has M5
straps at 2.16 um over its M4 supply pins, which the strip's M6 straps meet.
The top routes on M2 to M7.

Clock trees
~~~~~~~~~~~

The core tree runs from the core switch's output
(``u_core_clock.u_switch.u_bypass.u_mux/Y``) to the top's registers, the
SRAMs and each partition's ``clk_core`` pin, and the bus tree from the bus
clock's scan bypass. As in the partition, the switch's own flops and both
bypass inputs that carry ``scan_clk`` stay off the trees while they are built.
The SRAMs' clock pins stay off too, since the tree builder would put them on a
macro tree of their own. Each SRAM's two pins then hang behind a ``BUFx12`` of
their own on the net that drives the nearest leaf's buffer, so that the SRAM's
buffer stands level with the leaf buffer. On the leaf itself their load slowed
its registers' clock edges to 76 ps at the typical corner, against the limit
of 60 ps. Behind a ``BUFx4`` on the leaf the two pins (50 fF) took 200 ps of
slew and were clocked about 130 ps after the registers beside them at the
slow corner, which put the core clock's skew over the hierarchy at 180 ps.
The builder meets each partition pin earlier than the top's
registers by the latency that the partition's view gives. Each receive clock
runs from its port straight to the partition pin above it and gets no tree.

The top's tree may use ``BUFx12`` below its root as well as at it
(``amur_rtm_CLOCK_BUFFERS`` in ``flow/amur_rtm/block.mk``), where the
partition's may not. Built with ``BUFx4`` to ``BUFx8`` below the root, the
top's tree ran six levels deep to the slices and two to the partitions' clock
pins, and the core clock's skew over the hierarchy reached 115.3 ps at the
slow corner against 100 ps. With ``BUFx12`` it is 85.9 ps (49.3 ps at the
fast corner) in release 1.2's run (``runs/power_release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - Core tree from the switch, over the top's registers, the SRAMs and every
       partition's registers
     - Slow corner
     - Fast corner
   * - latest insertion
     - 447.3 ps (an SRAM clock pin)
     - 242.2 ps
   * - earliest insertion
     - 378.1 ps (a register of partition 5)
     - 204.2 ps
   * - skew
     - 69.2 ps
     - 38.0 ps

The figures are those of flat clock insertion on the layout of the run record
"Top with buffered PHY ports and the receive checks of the functional modes".

Routing
~~~~~~~

The top routes on M2 to M7 and may cross the partitions on M7 only; in
release 1.2's layout no signal wire of the top runs over a partition, read
from its DEF. Every
gap in the rows is filled, and the GDS holds the eight partitions as
instances of the partition's routed GDS.

A receive clock reaches no register of the top, so the receive budgets count
from the clock at the port, while each partition's view asks for 145 ps of
hold at the slow corner (77 ps at the fast one) on every receive pin, because
its receive tree runs about 300 ps from the pin. Transfers between the
partitions and the top's slices are register to register with about 450 ps
of clock insertion on each side, so the 5% derates leave them short of hold
as well. Hold repair may therefore use the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which the don't-use list otherwise bars. Only hold repair gets
them, because slew repair took ``HB1xp67`` as a repeater on ``scan_en`` and
left its edges at 369 ps against 320.

Hold repair runs at the tree stage on placement estimates, at global route
and on the extracted routes, each time with 6 ps in hand, and pads only the
ends under that margin. The layout program's default also pads ends that meet
the margin narrowly, and at global route it put 3,913 delay cells on paths
that already held, most of them from the partitions' outputs to the slices
and the transmit ports. The hold cells of the routed top by class of path,
with the slack that each class would keep without them, come from
``make hold-classes``.

Repair leaves nets alone that the mode holds constant, and ``test_mode`` and
``scan_en`` are held in every mode. Sign-off still limits their slew, and
``test_mode`` runs the die's width to all eight partitions, so the placement
repair lifts their case analysis while it buffers and puts it back after.
The repeaters that it puts on these two nets are then kept as sized: later
repairs see no slew on held nets, and in a trial they shrank the
``scan_en`` inverters until six pins missed the slew limit at the slow
corner.

At the top, timed placement and setup repair give the slack beyond their
margins (50 ps at placement, 20 ps behind the tree) to area and power
(``amur_rtm_SLACK_FOR_POWER``), and the repairs buffer nets for their slew,
load and fanout limits but not against crosstalk
(``amur_rtm_NOISE_CURES``), which no limit asks for; on the extracted wires
the layout program had added about 3,000 such buffers on the nets into and
over the partitions. The partition keeps both defaults, since giving its
slack to power raised its power in a trial. ``doc/power_recovery.rst`` (P8,
P9) gives the reasons and the risks.

Scan
----

After the floorplan every ``DFFHQN`` flop becomes ``SDFHx1`` of the same
threshold flavor. Both store D inverted at QN, so the function is unchanged.
Flops whose clock comes straight from a raw source clock port (the clock
switches' enable and synchronizer flops) stay plain, and the reset
synchronizers have no scan twin. ``SE`` joins ``scan_en``.

After a first global placement the chains are stitched by location. Each
clock tree's flops are ordered in a snake over bands of 4.32 um and cut into
one part for each chain. A chain opens with the first half of its part of the
core clock's tree, takes its parts of the other trees, and closes with the
second half, because the scan ports are timed against the core clock. A
``DLLx1`` lockup latch on the launching tree stands at each change of tree,
and a chain never ends on a synchronizer's first stage. The last QN reaches
``scan_out`` through a ``BUFx2``. Every ``SDFHx1`` inverts, so a chain with an
odd number of flops delivers its data inverted; ``scan_chains.rpt`` gives the
parity and ``scan_order.tsv`` the stitched order.

Clock gates that synthesis infers come with their test enable tied low; the
floorplan's scan step ties each one to ``scan_en``, so that shift passes every
gate. After the clock tree, each chain is reordered between its lockup
latches: the flops of one clock leaf stay together in their stitched order,
and the leaves follow each other from the latest clock arrival to the
earliest, so that a QN to SI link rarely meets a later clock. Each lockup
latch moves to the clock net of its segment's new last flop. Chain
membership, lengths, parity and ports stay as stitched, and the chain's output
buffer is put back where repair took it out. ``scan_reorder.rpt`` gives the
links to a later leaf before and after. In the partition this took the scan
hold cells from 141 to 9.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Flops per chain, last run
   * - ``rtm_lane``
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 967 to 969
   * - ``amur_rtm``
     - 8
     - ``scan_in[39:32]``, ``scan_out[39:32]``
     - 742 to 744

Releases
~~~~~~~~

Release 1.1 added ``CNT_FLITS_DROPPED`` to the routed top of release 1.0 by a
functional ECO (``runs/eco_release_1_1.rst``). Release 1.2 builds both levels
from the 1.1 RTL in one pass, with no ECO stage; its top keeps 1.1's outline
and pins (``amur_rtm_OUTLINE``, ``releases/1.1/amur_rtm.frame.def``). Release
1.3 keeps them too and adds the spare groups, the revision's tie pairs, the
removal of surplus hold cells after the detailed route and the top's
crosstalk buffers (``doc/spare_cells.rst``).

Spare cells
~~~~~~~~~~~

Both levels place groups of 14 spare cells after the first placement, on
legal sites and fixed, before the timed placement places the logic round
them (``flow/spares.tcl``). The partition has a grid of 14.256 by 16.848 um,
one more group at the aligner and one at the ordered-set classifier, and
more wherever a cell lies over 11 um from a group. The top has a grid of
34.56 by 21.6 um, one more group at each of the framer, the counters, the
bus registers and the CRC, and more wherever a cell lies over 15 um from a
group. The top's band under the partitions and the strip's corners fill with
port buffers, hold cells and repeaters only later, so at the top a grid
point on a free row keeps its place and the signal ports count as cells. The
revision's two tie cells of each bit are fixed side by side where the timed
placement put the one in use.

Flow
----

``make`` runs both levels to GDS, the partition first. Each stage writes its database,
DEF and netlist under ``build/flow/LEVEL`` and reruns only when the content of
its inputs or settings changes, by the stamps of ``scripts/stamp.py``. The
programs behind each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``synth-lane``, ``synth-top``
     - ``synth/netlist.v``
   * - ``lane-floorplan``, ``top-floorplan``
     - ``1_floorplan.odb`` and ``.def``: core, macros, pins, taps, grid, scan flops
   * - ``lane-place``, ``top-place``
     - ``2_place.odb`` and ``.def``: placement, chains, repair, timing by mode, picture
   * - ``lane-cts``, ``top-cts``
     - ``3_cts.odb``: clock trees, setup and hold repair in every mode at SS and FF, timing and insertion by mode
   * - ``lane-route``, ``top-route``
     - ``4_route.odb``: global route (overflow stops the flow), repair, detailed route when setup misses by at most 50 ps
   * - ``lane-final``, ``top-final``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds`` and the picture in ``doc/``
   * - ``lane-abstract``
     - the routed partition's LEF and its Liberty view at SS, TT and FF, one corner a session, from the views constraints
   * - ``lane-check``, ``top-check``
     - fails on a constraint that matches nothing, an open endpoint, an illegal cell or a cut supply
