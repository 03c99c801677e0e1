Scan shift simulation
=====================

The placed netlists were shifted with ``test_mode`` and ``scan_en`` high,
``scan_clk`` at 10 ns and every functional clock held low, in four states
from X. Each chain gets its own pseudo-random stream on ``scan_in``, and the
testbench finds the delay and polarity at which the whole stream reappears on
``scan_out``. All chains shift at once, for twice the longest chain plus 100
cycles. The check compares each chain with the flow's scan report, so a
broken link, a skipped flop or an inversion that the report does not state
fails (``make lane-scan-sim top-scan-sim``).

The top runs flat with the partition's netlist in its eight instances, so
chains 0 to 31 pass through the partitions and must match the partition's
report, and chains 32 to 39 are the top's own.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain (report and simulation)
     - Inverting
     - Failed
     - Run time
   * - ``rtm_lane``
     - 4
     - 967, 969, 967, 969
     - all
     - 0
     - 3 s
   * - ``amur_rtm``, own
     - 8
     - 742, 744, 742, 744, 743, 743, 743, 744
     - 36, 37, 38
     - 0
     - 14 s, whole top
   * - ``amur_rtm``, through ``u_lane0`` to ``u_lane7``
     - 32
     - as ``rtm_lane``
     - all
     - 0
     -

Every ``SDFHx1`` stores its scan input inverted at ``QN``, so a chain with an
odd number of flops inverts. The two lockup latches of each chain add no
cycle, which the simulated lengths confirm::

    chain 31 report 969 inverting   simulation 969 inverting   ok
    chain 32 report 742 true        simulation 742 true        ok
    chain 36 report 743 inverting   simulation 743 inverting   ok
    FIGURE scan_chains 40
    FIGURE scan_chains_failed 0

``make sims-selftest`` takes one flop out of a chain in a copy of the
partition's netlist (``u_deskew.count[3]``, whose successor then reads its
scan input). The check then fails as it must::

    CHECK FAIL: chain 3: report 969 inverting, simulation 968 true

Only the placed netlists were run. The routed netlists, with their clock
trees, are still to be shifted. Capture is not simulated, and no timing is
checked here: shift timing stands in the flow's shift mode.
