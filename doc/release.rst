Releases
========

Amur-RTM has two releases. Release 1.1 is release 1.0's layout with one
register added by a functional ECO, and the partition is the same in both.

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

A release is named by its commit, since a tag does not travel with a copy of
the repository.

Rebuilding
----------

Each release rebuilds from its own commit with the tools that the README
names, in a clone with an empty ``build/`` (a fresh folder or a link to one):

.. code-block:: sh

   git checkout 5b86659      # release 1.0
   git checkout 54527e3      # release 1.1
   make signoff              # both levels to GDS, sign-off of each, netlist simulations, latency probe, analysis
   make handoff              # views for chip integration, read back, in build/handoff
   make ci                   # the test command

At release 1.1, ``make signoff`` builds release 1.0's layout first, from the
unchanged sources and the copies of release 1.0's changed files in
``releases/1.0``, and then applies the ECO to its routed top. It takes about
95 minutes on 15 cores.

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
