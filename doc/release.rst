Release 1.0
===========

Release 1.0 of Amur-RTM is the design of commit ``5b86659``, signed off by one
``make signoff`` from a clean clone and an empty build folder
(``runs/hold_closure.rst``). Later commits of the release change only records
and documents. The repository tag is ``v1.0``.

Rebuilding
----------

A clone of the tag rebuilds every result with the tools that the README names:

.. code-block:: sh

   make signoff     # both levels to GDS, sign-off of each, netlist simulations, latency probe, analysis
   make handoff     # views for chip integration, read back, in build/handoff
   make ci          # the test command

``build/`` should be a fresh folder (or a link to one). ``make signoff``
takes about 75 minutes on 15 cores, of which the top's sign-off is about half.

Status
------

Both levels end SIGNOFF PASS in all three modes, and every project script of
the closing run passes. ``signoff run --release`` passes at both levels.
Against the specification, ``func64`` setup at SS is +17.5 ps at the top and
+127.3 ps in the partition, hold at FF is +4.9 ps and +5.2 ps, the core
clock's insertion is 402.6 ps with 46.5 ps of skew, the top draws 124.1 mW
with its SRAMs and partitions, and the latency at minimum fill inside the top
is 6 cycles in every case.

Open, and listed in the README: 464 of the RTL check's compare points rest
on random cycles, four of the top's mutants cannot be seen at the ports, the
SRAM has a typical view only, so power and its paths are estimates, the kit
has no LVS deck, and at SS the clock path's cells leave a 1 GHz low phase of
483 ps with or without a switch.

Changes since RTL freeze
------------------------

The RTL is that of the freeze at ``d7d5fb6``, unchanged. Since then the
following changed:

* Layout of both levels to GDS: clock trees, repair in every mode and corner,
  routing, fill, the GDS merge, and the partition's abstract and timing
  views, one corner a session.
* Top floorplan: a band of rows under the partitions with a buffer for every
  PHY port, each PHY pin straight below its partition pin and ending on the
  die edge, and the SRAMs' clock buffers level with the tree's leaves.
* Clock switches: the bypass gate that drives each tree is one size up
  (``AO22x2``) at both levels.
* Constraints: the partition views' ``clk_core`` checks on the receive pins
  are off in the functional modes, scan paths that change tree through a
  lockup latch are bounded without hold in the functional modes, and the
  synchronizers between the bus and core trees take no hold check in
  ``shift``.
* Hold repair pads only ends under its margin, which took the top from 6,827
  hold cells to 2,463.
* Verification: the latency probe covers every hard case at both rates, the
  clock-switch simulation tells the buffers' duty-cycle distortion from the
  switches, and the bench's latency is named as measured at the ports.
* The specification's limits now carry the die area of both levels as goals,
  and the minimum-fill latency as the probe's, not the bench's.
* Hand-off views (``make handoff``) and the integration notes
  (``doc/integration.rst``).
