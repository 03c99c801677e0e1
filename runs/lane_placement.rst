Lane partition placement
========================

The partition was synthesized at 1.0 ns against its func64 constraints,
sized, floorplanned with pins by interface, given its grid and scan flops,
placed, stitched and repaired (``make lane-place``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 10,345, of which 3,458 registers
   * - cell area after synthesis
     - 1,722.0 um2
   * - threshold flavors after synthesis
     - RVT 97.7%, LVT 1.3%, SLVT 1.0%
   * - core
     - 41.04 x 79.92 um (die 43.20 x 82.08 um)
   * - utilization when placed
     - 62.6%
   * - scan flops
     - 3,446 in 4 chains of 861 or 862, 2 lockup latches each
   * - flops left out of the chains
     - 10 of the clock switch, 2 of the reset synchronizer

Sizing
------

The first core was sized for 62% of the synthesized cells with the scan swap,
and the placed partition then stood at 64%. Taps, the chains' port buffers and
repair add about 4% to the scanned cells, so the core now allows for that and
rounds its height to the nearer step of 2.16 um.

.. list-table::
   :header-rows: 1

   * - Core
     - Utilization when placed
   * - 40.18 x 79.92 um
     - 64.0%
   * - 41.04 x 79.92 um
     - 62.6%

Scan chains and the scan ports
------------------------------

The constraints time ``scan_in`` and ``scan_out`` against the core clock in
every mode. Chains cut from one list sorted by clock tree began or ended on the
receive clock's tree, so the top read the partition's scan ports against the
PAM4 clock and missed func32 by up to 270 ps on ``scan_out``. Every chain now
takes a share of each tree, opens and closes on the core clock's tree and has
a lockup latch at each change of tree.

Timing
------

All three modes meet at placement with ideal clocks::

    func64  worst slack max 182.6   tns max 0.0
    func32  worst slack max 193.3   tns max 0.0
    shift   worst slack max 194.7   tns max 0.0

The latest func64 paths run from the descrambler's LFSR state to its output
word (``u_descrambler.u_lfsr.state[2]`` to ``u_descrambler.out_data[47]``),
and from ``lane_id`` to the LFSR seed load under its 500 ps bound.

Open items
----------

``make lane-check`` fails: ``u_clock.u_switch.u_sync_a.stage1[1]/D`` and
``u_clock.u_switch.u_sync_b.stage1[1]/D`` (``lane_rate`` into the switch's
synchronizers) are unconstrained in both functional modes. Clock tree, routing
and hold are not run.
