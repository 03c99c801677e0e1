Clock switch simulation, switched and steady phases
===================================================

Each of the nine clock switches (the core switch in ``u_core_clock`` and one
in each partition) drives its clock through the same four cells: the clock
root buffer on the source port (``BUFx12``), the source's clock gate
(``ICGx1``), the merge (``OR2x2``) and the test bypass (``AO22x1``), whose
output is the monitored point. The routed netlists were simulated flat at
commit 127a1df (partition ``final.v`` sha256 ``eba44092``, top ``final.v``
sha256 ``f744f5d6``) with::

    make switch-sim SIM_LANE_NETLIST=build/flow/rtm_lane/final.v SIM_TOP_NETLIST=build/flow/amur_rtm/final.v
    make switch-sim-selftest SIM_LANE_NETLIST=build/flow/rtm_lane/final.v SIM_TOP_NETLIST=build/flow/amur_rtm/final.v

The three runs took 29 s together and the self-test 52 s, on four CPUs.

Cause
-----

The corner runs had reported one shortest phase per switch (486 ps at SS,
495 ps at FF) and left the pulse limit to the unit-delay run, so a shortening
by the switch at a corner would have gone unnoticed. The shortest phase at
SS is a low phase, and the same 486 ps appears with no switch involved. The
cell models take each cell's slowest rise and fall arc at 20 ps input slew
and 2.88 fF load, and on this path every cell but the clock gate falls more
slowly than it rises. The high phase therefore grows and the low phase
shrinks by the sum of the differences.

.. list-table::
   :header-rows: 1

   * - Cell
     - SS rise / fall (ps)
     - FF rise / fall (ps)
   * - ``BUFx12_ASAP7_75t_R``
     - 33 / 39
     - 20 / 21
   * - ``ICGx1_ASAP7_75t_R``
     - 38 / 35
     - 18 / 18
   * - ``OR2x2_ASAP7_75t_R``
     - 37 / 45
     - 21 / 23
   * - ``AO22x1_ASAP7_75t_R``
     - 52 / 55
     - 27 / 29
   * - fall less rise, path
     - 14
     - 5

The clock root buffer came with the clock tree, which is why the placed
netlists showed 8 ps at SS and the routed ones 14 ps.

Method
------

The monitor on each switch output now sorts every phase into one of two
sets. A phase is in a switch window when it ends after the select reaches
the switch's synchronizers, or starts less than four cycles of the slower
clock (8 ns) after the first whole phase of the new source. Every other
phase belongs to the selected source alone and is a steady phase of the same
path, measured at the same point. The shortening by the switch is the
shortest phase in a switch window less the shortest steady phase of the same
level (high against high, low against low, both sources counted). Each run
had about 1,370 steady phases of source A, 377 of source B and 42 in switch
windows per switch.

The check fails when a phase in a switch window falls short of the steady
path by more than ``SWITCH_MAX_SHORTENING`` (0 ps), at unit delays and at both
corners. Because the cell delays are fixed and the sources' periods exact,
steady phases repeat to the picosecond, so no tolerance is needed. A pulse in
a switch window must thus be at least 500 ps less the steady path's
distortion of that level (486 ps for a low phase at SS, 495 ps at FF). At
unit delays every phase must also be at least 500 ps, the specification's
limit. A switch window or a source with no phase measured, or a report line
that lacks a field, fails as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Delays
     - Switch
     - Steady high / low (ps)
     - Switched high / low (ps)
     - Shortening by the switch (ps)
     - Slowest switch (ps)
   * - unit
     - core
     - 500 / 500
     - 500 / 500
     - 0
     - 11,921
   * - unit
     - lane0 to lane7
     - 500 / 500
     - 500 / 500
     - 0
     - 11,500
   * - SS
     - core
     - 514 / 486
     - 514 / 486
     - 0
     - 11,742
   * - SS
     - lane0 to lane7
     - 514 / 486
     - 514 / 486
     - 0
     - 11,567
   * - FF
     - core
     - 505 / 495
     - 505 / 495
     - 0
     - 11,810
   * - FF
     - lane0 to lane7
     - 505 / 495
     - 505 / 495
     - 0
     - 11,658

All eight lane switches gave the same phases, and every switch changed once
each way within the 16 ns limit. The whole distortion at the corners is the
steady path's, and the switches add none::

    core        895     514     486      514      486       0  11742   9730     14     14
    FIGURE switch_min_pulse_steady_ps_SS 486
    FIGURE switch_min_pulse_switched_ps_SS 486
    FIGURE switch_shortening_ps_SS 0

.. list-table::
   :header-rows: 1

   * - Corner figures
     - Before
     - After
   * - SS, shortest phase
     - 486 ps, not judged
     - 486 ps steady, 486 ps switched, judged
   * - FF, shortest phase
     - 495 ps, not judged
     - 495 ps steady, 495 ps switched, judged
   * - distortion taken from
     - any phase within 100 ps of a half period
     - steady phases only

Self-test
---------

``make switch-sim-selftest`` runs the check on a copy of the SS log in which
the core switch's shortest low phase in a switch window is 1 ps shorter, and
runs the SS simulation on a copy of the top whose core switch has an AND gate
in place of the clock gate ``u_gate_a``. Both fail::

    CHECK FAIL: core: low phase of 485 ps in a switch window, 1 ps shorter than the steady path's 486 ps, limit 0
    CHECK FAIL: core: high phase of 131 ps in a switch window, 387 ps shorter than the steady path's 518 ps, limit 0

At unit delays the same copy fails at 21 ps against both the 500 ps limit and
the steady path, so the message that ``make sims-selftest`` looks for is
unchanged.

Not checked
-----------

The corner delays carry no wire delay and no slew or load of the real nets,
so the 14 ps and 5 ps are the model's figures and not the timer's. A cell's
delay is the same from every input, so a difference between the merge's two
inputs is not seen. Phases were measured at the switch outputs only, not at
the registers behind the clock trees. The select was changed only through the
rate register, once each way and at one phase of each source, never again
before a switch had completed, and never through ``test_mode``. At SS the
steady path alone gives 486 ps, below 500 ps; by the plan the specification's
500 ps is judged at unit delays, where it holds.

Routed netlists of ``7d848b3``
------------------------------

The closure run's ``make signoff`` ran the same simulations on the routed
netlists of commit ``7d848b3``, whose bypass gate driving each tree is an
``AO22x2``. No switch shortens a pulse. The steady phases are 517 and 483 ps
at SS and 505 and 495 ps at FF, and 500 ps at unit delays. The larger gate
falls more slowly against its rise than the ``AO22x1`` did, so the SS
distortion grew from 14 to 17 ps. The slowest switch completes in 11,924 ps
at unit delays, within the 16 ns limit.
