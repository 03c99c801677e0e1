Flat timing, clock insertion and floorplan figures of the routed levels
======================================================================

The routed top was timed flat with all eight partitions, and the targets that
sign-off does not measure were taken from the same layouts
(``make flat-timing clock-insertion lane-clock-insertion floorplan-figures``).
The partition came from its sign-off run, which passed: its netlist and its
slow and fast parasitics as sign-off extracted them. The top has had no
sign-off run yet, so its flow netlist and parasitics stood in
(``build/flow/amur_rtm/final.v``, sha256 ``f15042ef``, with ``final.spef``),
given on the command line as ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``. The
design is that of commit ``8999c1c``, and the scripts those of ``b63ef0e``.
Every session holds one mode at one corner.

Constraints across the boundary
-------------------------------

The top's constraints were written for the partition's timing view. Read on
the flat netlist, they stopped the timer at the first arc that they disable
on a partition instance::

    Error: invalid command name "NULL" ... set_disable_timing -from $deselected_clock -to rx_valid $partition

and the bounds to the partitions' pins were dropped, because a hierarchical
pin ends no path::

    Warning 1551: constraints/amur_rtm.sdc line 139, 'u_lane0/rx_rst_n' is not a valid endpoint.

The flat session now holds these constraints back. Each partition's own clock
selection, its crossings, and the bounds through its reset, link enable and
rate select pins stand in the partition's flat constraints, and the session
fails unless every held-back bound is restated through the same pin and no
path through the receive data pins is captured by the deselected receive
clock. No other constraint matched nothing, and no endpoint was left open in
``func64`` or ``func32``.

The first ``shift`` sessions failed hold on the link enable into each
partition's synchronizers (-52.9 ps at SS). The partition cuts hold on these
inputs in every mode, and the top only in its functional modes, so the flat
constraints now cut it in ``shift`` too.

Timing
------

Slack in ps. The crossing columns give the worst path through any partition
pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Crossing setup
     - Crossing hold
   * - ``func64``
     - SS
     - +2.6
     - 0
     - +23.4
     - 0
     - +148.9
     - +37.6
   * - ``func64``
     - FF
     - +150.8
     - 0
     - +5.9
     - 0
     - +360.8
     - +9.8
   * - ``func32``
     - SS
     - +25.7
     - 0
     - +23.4
     - 0
     - +591.8
     - +38.3
   * - ``func32``
     - FF
     - +119.4
     - 0
     - +5.9
     - 0
     - +770.0
     - +9.4
   * - ``shift``
     - SS
     - +591.8
     - 0
     - +23.4
     - 0
     - +591.8
     - +26.2
   * - ``shift``
     - FF
     - +770.0
     - 0
     - -2.2
     - -50.4
     - +770.0
     - -2.2

The worst ``func64`` setup path stays inside partition 0, from a scan lockup
latch on the core tree to the scan input of an aligner register on the lane
tree, a scan path that the partition's own run times with +97.5 ps. Flat, the
latch's clock comes through the top's core tree as well, so the latch opens
582 ps after the falling edge while the register's clock arrives 249 ps after
the next rising edge, which leaves +2.6 ps::

    Startpoint: u_lane0/scan_lockup_1_0 (negative level-sensitive latch clocked by clk_core_a)
    Endpoint: u_lane0/u_aligner.delay2[61]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by rx0_clk_pam4)
      1190.0   data arrival time
      1192.6   data required time
         2.6   slack (MET)

The ``shift`` hold miss at FF lies on the receive data inputs of partition 0
(``rx0_data[42]`` to ``u_lane0/u_aligner.word[42]``, and other bits of
that word). The input
delay counts from the scan clock's mean arrival, and flat that mean is taken
over every register in the design. The reference register then stands in
partition 5, whose clock arrives earlier than that of partition 0's input
registers. It is not fixed and stands open.

The crossing slack of the functional sessions was printed 10\ :sup:`12` times
too large by that run of the script, which then converted the path's slack
from seconds although it was in ps already. The figures above are the printed
ones scaled back, and they agree with the crossing reports.

Clock insertion and skew
------------------------

Insertion counts from each switch output (the top's
``u_core_clock.u_switch.u_bypass.u_mux/Y`` and each partition's
``u_clock.u_switch.u_bypass.u_mux/Y``) to the latest rising arrival at every
register clock pin and SRAM clock pin that the clock reaches, and skew is the
spread of those arrivals. Behind the core switch that is 25,431 registers in
the top and the eight partitions and the 16 SRAM clock pins. Clock gates and
the 40 scan lockup latches are left out, because the latches pass data only in
``shift``. Both rates gave the same figures, since they share every buffer
below the switches.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion max (ps)
     - Insertion min (ps)
     - Skew (ps)
     - Target (ps)
     - Result
   * - core, flat
     - SS
     - 470.7
     - 389.2
     - 81.5
     - 600, skew 100
     - pass
   * - core, flat
     - FF
     - 251.3
     - 201.7
     - 49.6
     - 600, skew 100
     - pass
   * - each lane
     - SS
     - 159.8
     - 155.8
     - 4.0
     - 350, skew 80
     - pass
   * - each lane
     - FF
     - 84.2
     - 79.4
     - 4.9
     - 350, skew 80
     - pass
   * - core, partition share
     - SS
     - 220.8
     - 210.7
     - 10.1
     - none
     -
   * - core, partition share
     - FF
     - 116.1
     - 107.1
     - 9.0
     - none
     -

The SRAM clock pins are the latest sinks of the core tree (603.2 ps at SS,
against 550.3 ps for the latest register), and the earliest are the
partitions' deskew registers. The lane figures are equal in all eight
partitions and equal to those of the partition timed alone. The first pass
counted the lane tree behind each partition's scan bypass as core sinks,
because the timer's register list ignores case analysis. That put the
partition's share of the core skew at 84 ps. Only pins that the clock reaches
are now counted.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
     - Result
   * - partition utilization, cells with taps over the core
     - 65.90%
     - at least 62%
     - pass
   * - channels between the partitions
     - 4.32 um, all seven
     - at most 8 um
     - pass
   * - SLVT share, partition
     - 0.30% (38 of 12,801)
     - at most 35%
     - pass
   * - SLVT share, top
     - 2.82% (1,140 of 40,405)
     - at most 35%
     - pass
   * - SLVT share, all levels
     - 1.01%
     - at most 35%
     - pass

The utilization counts the final layout without its fillers and agrees with
sign-off's figure for the partition.

Not run or unchecked
--------------------

SRAM power and the top's IR drop come from the top's sign-off report, which
does not exist yet (``make signoff-figures`` fails on the missing
``build/signoff/amur_rtm/report.json``). The flat figures rest on the top's
flow extraction, not on sign-off's. The SRAM's timing view is typical only,
so every figure that involves its pins is an estimate. The check that every
loaded net has parasitics was added after the flat timing sessions ran, and
was seen on the partition alone only, where its 216 unannotated drivers are
all unloaded adder outputs. ``make analysis-selftest`` saw each script fail
on the tighter targets in ``tests/cases/analysis`` or on a missing input.
