Clock switch simulation
=======================

The placed top ran flat with the partition's netlist in its eight
instances, so all nine clock switches (the core switch and one in each
partition) were in the run. ``clk_core_a`` and the PAM4 receive clocks ran
at 1 GHz, ``clk_core_b`` and the NRZ receive clocks at 500 MHz, each lane at
its own phase, and ``hclk`` at 400 MHz. After reset the link was enabled at
64 GT/s, and every lane received an ALIGN word, a SKP set of three and four
flits of pseudo-random words, repeated, on its selected clock. ``CTRL`` was
then written to 32 GT/s and, once ``STATUS[9]`` had fallen, back to
64 GT/s, so each switch changed both ways under traffic. A monitor on each
switch output (the test bypass ``u_bypass.u_mux``) measured every high and
low phase, and the time from the select reaching the switch (the first
synchronizer stage of its A side) to the end of the first whole phase of the
new source. Run with ``make switch-sim``.

The first run gives every gate 1 ps and every flop 20 ps, the same for both
edges, so a steady 1 GHz phase stays exactly 500 ps and any shorter pulse is
a switching fault. The second and third runs take each cell's rise and fall
from the kit's Liberty at SS and at FF (slowest arc of each output, at
20 ps input slew and 2.88 fF load) and report the switch path's duty-cycle
distortion (DCD, the largest departure of a steady phase from its half
period).

.. list-table::
   :header-rows: 1

   * - Delays
     - Shortest phase (ps)
     - Slowest switch to B (ps)
     - Slowest switch to A (ps)
     - DCD at 1 GHz (ps)
     - DCD at 500 MHz (ps)
     - Verdict
   * - unit
     - 500
     - 11,929 (core)
     - 9,929 (core)
     - 0
     - 0
     - pass
   * - SS
     - 492
     - 11,927 (core)
     - 9,921 (core)
     - 8
     - 8
     - pass on completion
   * - FF
     - 496
     - 11,945 (core)
     - 9,927 (core)
     - 4
     - 4
     - pass on completion

The limits are a phase of at least 500 ps and a switch within 16 ns, eight
cycles of the slower clock. The pulse limit is judged at unit delays only,
because at the corners the kit's unequal rise and fall narrow one phase of
every clock by the DCD, switch or not. Each switch completed exactly once
in each direction, and no output was unknown once the monitors were armed.

.. list-table::
   :header-rows: 1

   * - Switch
     - To B, unit (ps)
     - To A, unit (ps)
     - Shortest phase, unit (ps)
   * - core
     - 11,929
     - 9,929
     - 500
   * - lane0
     - 11,452
     - 8,940
     - 500
   * - lane1
     - 11,505
     - 8,977
     - 500
   * - lane2
     - 9,559
     - 9,015
     - 500
   * - lane3
     - 9,612
     - 9,052
     - 500
   * - lane4
     - 9,664
     - 9,088
     - 500
   * - lane5
     - 9,716
     - 9,124
     - 500
   * - lane6
     - 9,768
     - 9,160
     - 500
   * - lane7
     - 9,821
     - 9,197
     - 500

A switch to B ends on the slower clock. The A side drops its enable within
three A cycles of the select, the B side needs up to three B cycles to see
that and enable its gate, and the first whole B phase adds 1 ns. Where each
NRZ clock's edges fall against the select moves the result by one NRZ cycle,
so the core and lanes 0 and 1 come out near 11.5 to 11.9 ns and the other
lanes near 9.6 ns. Traffic flowed through the
switches: after each rate change every lane was locked and the deskew
aligned::

    RATE 1 applied, STATUS 00000400 after 95000 ps
    TRAFFIC rate 1 locked 11111111 aligned 1 tx_valid 11111111 at 835300

``make sims-selftest`` replaces the core switch's ``u_gate_a`` clock gate by
an AND gate in a copy of the top's netlist. Its enable then falls 20 ps into
a high phase of ``clk_core_a``, and the check fails::

    CHECK FAIL: core: pulse of 21 ps, limit 500

Only the placed netlists were run, whose clocks have no tree yet, and the
corner delays carry no wire load. The routed netlists (and an SDF from the
timer for the corner runs) are still to be simulated. The select was changed
only through the rate register, never twice within one switch.
