Top with buffered PHY ports and the receive checks of the functional modes
==========================================================================

The top was rebuilt from synthesis to GDS (``make top-final``) and signed off
whole with ``--record`` twice: at commit ``82c63a4`` (flow of ``d12a836``),
and again at commit ``2623ed5`` after the SRAMs' clock buffers were moved
(below). The figures below are those of the second run unless a column says
otherwise. The design is that of the RTL freeze. The partition was rebuilt by the same flow, gave the
same figures as its recorded run, and passed its own sign-off again on the GDS
that the top holds. The verdict is SIGNOFF OPEN: every check passes but the
latency goal, which stays in ``signoff/pending``.

.. image:: ../doc/amur_rtm.png
   :width: 600

Receive pins
------------

The first layout missed hold by 474 ps at every partition's ``rx_valid`` and
``rx_data``. Most of that came from the partition's views, which also check
receive data against ``clk_core`` because the scan bypass can pass
``clk_core`` to the receive registers. The functional modes now disable those
arcs, as they already did for the deselected receive clock. The sign-off
input-delay check then reads the receive budgets against the receive clock,
which reaches no register of the top, and passes. Flat timing checks that no
path through those pins is captured by a core clock.

What remains is the partition's own demand: its receive tree runs about
300 ps from the pin, and its views ask for 145 ps of hold at SS and 77 ps at
FF on every receive pin. Hold repair at the top now may use the kit's delay
cells, ``HB1xp67`` to ``HB4xp67``.

Port buffers
------------

Every PHY port has a ``BUFx2`` in a band of rows (4.32 um, the lower eight
rows usable beside the taps' halo) under the partitions, inserted at its port
after the timing-driven placement and legalized straight above it. The die
grew by the band, from 129.600 to 133.920 um in height.

Three faults of the first rebuilds were mended before the recorded run:

* ``test_mode`` reached the partitions through its port buffer alone, with
  688 ps of slew at ``u_lane0/test_mode`` against 320 ps, since repair leaves
  nets alone that case analysis holds. Placement repair now lifts the case
  analysis of ``test_mode`` and ``scan_en`` while it buffers.
* With the delay cells free for every repair, slew repair built part of the
  ``scan_en`` tree from ``HB1xp67``, and its edges reached 369 ps. Only hold
  repair gets them now.
* Sign-off's placement check stopped with a range error inside the timer's
  legality check::

      error legal: check_placement gave no verdict
      RESULT 1 vector::_M_range_check: __n (which is 465) >= this->size() (which is 146)

  It passed once the core switch's placement group was empty or gone, and
  failed with any one of its 22 cells in it, wherever its box stood. The
  final stage now drops placement regions and groups before it writes the
  database. The cells stay where placement put them.

SRAM clocks
-----------

Flat clock insertion on the first recorded layout failed the core clock's
skew over the hierarchy::

    FIGURE clock_core_insertion_max_func64_SS_ps 559.3
    FIGURE clock_core_insertion_min_func64_SS_ps 379.2
    FIGURE clock_core_skew_func64_SS_ps 180.1
    ... earliest u_lane5/u_deskew.g_entry[12].stored[16]$_DFF_P_/CLK, latest u_ram3.u_macro/wclk
    FAIL clock insertion func64_SS

Each SRAM's two clock pins (25 fF each) hung behind a ``BUFx4`` on the
nearest leaf net, which gave them 200 ps of slew and 130 ps of delay at the
slow corner, on top of the leaf's own arrival. The buffer is now a ``BUFx12``
on the net that drives the nearest leaf's buffer, so it stands level with
that buffer. At placement estimates the SRAM pins moved from about 80 ps to
about 25 ps after the registers, and flat insertion now gives 447.3 ps at
most and 69.2 ps of skew at SS (38.0 ps at FF).

Sign-off
--------

::

    PASS  placement    4 of 4 items passed
    PASS  crossings    15 of 15 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       21 of 21 items passed
    PASS  sdc          51 of 51 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        1 of 2 items passed
            fail bench_max_min_fill_latency_cycles: 19 (at most 8) [open: ...]
    SIGNOFF OPEN amur_rtm (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (earlier record)
     - Port band, first run
     - Port band, SRAM clocks level
   * - verdict
     - FAIL
     - OPEN (latency goal)
     - OPEN (latency goal)
   * - setup, SS, ``func64`` / ``func32`` / ``shift`` (ps)
     - +43.6 / +26.4 / +686.3
     - +29.7 / +57.9 / +657.0
     - +27.2 / +61.4 / +656.8
   * - hold, worst of all modes and corners (ps)
     - -474.1 (``func64`` SS)
     - +7.5 (FF)
     - +8.8 (FF)
   * - PHY ports without a buffer
     - 1,051
     - 0
     - 0
   * - hold cells
     - 4,278 buffers
     - 7,287
     - 6,827, of which 6,576 delay cells
   * - die (um)
     - 393.984 x 129.600
     - 393.984 x 133.920
     - 393.984 x 133.920, 2.94 times as wide as tall
   * - clock slew at TT (ps)
     - 75.9
     - 28.4
     - 28.1
   * - core clock skew over the hierarchy, flat, SS (ps)
     - 81.5 (flow netlist)
     - 180.1
     - 69.2
   * - flat setup, ``func64`` SS (ps)
     - +2.6 (flow netlist)
     - -198.2, then +15.2 with the reference below
     - +21.7
   * - power, of which in the SRAMs' typical view (mW)
     - 124.4, 102.9
     - 125.2, 102.9
     - 125.2, 102.9
   * - static IR drop
     - 0.67%
     - 0.67%
     - 0.67%

Flat timing
-----------

Flat timing (``make flat-timing``, both netlists and every partition copy's
parasitics from the sign-off runs) first failed ``func64`` at SS by 198 ps on
the receive inputs (``rx2_valid`` to ``u_lane2/u_aligner.word[10]``). Flat,
the sign-off procedure ``at_mean_arrival`` took the receive budgets from the
partitions' registers, about 300 ps down their receive trees, while the top's
own sign-off, with the partitions as views, takes them from the port, and the
layout padded hold to match. The flat session now measures every port budget
as the top's sign-off does: from the mean arrival at the top's own registers,
and from the port where a clock reaches none of them. It reports each
reference register it takes. The same change mends the ``shift`` hold miss
at FF (-2.2 ps) of the earlier record, whose reference register lay in
partition 5. All six sessions pass on the final layout:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``func64``
     - +21.7
     - +22.1
     - +196.2
     - +5.9
   * - ``func32``
     - +61.4
     - +22.1
     - +164.7
     - +5.9
   * - ``shift``
     - +499.9
     - +22.1
     - +743.1
     - +7.8

The partition's own hold (+5.9 ps at FF) is the smallest slack flat, as in
its own sign-off. The floorplan figures (``make floorplan-figures``) are
unchanged for the partition: 65.9% utilization routed and channels of
4.32 um. SLVT cells are 0.3% of the partition, 4.2% of the top and 1.5% over
both levels. The netlist simulations (``make signoff-sims``) pass on the
final netlists: all 40 chains shift, no control output is unknown after
reset, and the nine switches give 500 ps and 11.9 ns at unit delays.

Open and unchecked
------------------

The latency goal reads 19 cycles from the ports against 8. The bench cannot
see inside the design, and the specification's span, from the slices' input
registers to their output registers, reads 6 in the probe run
``make latency-sim``.

The hold repair is heavy. On the first run's layout a sampled transfer from
a partition to the slices (``u_lane0/rxc_data[5]`` to ``u_slice0.in_data[5]``)
held +55 ps at FF with three ``HB1xp67`` on it, and would have held about
+12 ps without them. The repair ran at the tree stage on placement estimates,
with both corners in one session. A scratch build of commit ``6017de0`` with
no hold repair at the tree stage, leaving it all to the repair on the global
routes, inserted 7,255 hold cells there, so the count does not come from the
tree stage's estimates. It was not kept. On the final layout with its extracted parasitics, the
512 slice input registers hold 43.9 to 97.3 ps at FF (median 57.8 ps) in
both ``func64`` and ``shift``, against the 6 ps margin that the repair asks.
Both repair stages therefore read these transfers far worse than extraction
does. Removing the surplus cells by an ECO on the routed database, or making
the estimates agree with extraction, would be the next step.

The two conventions for the receive budgets differ by the partition's
receive tree. The layout follows the top's sign-off, which counts from the
PHY's clock at the port, and pads hold on every receive net. Under the
partition's own sign-off, which counts from its registers, that padding would
not be needed.

The partition's GDS file changed when the final stage began to drop its
placement region, so its own sign-off was run again on that GDS and passed
with the same figures. What differs inside the file was not looked at.
