Top with buffered PHY ports and the receive checks of the functional modes
==========================================================================

The top was rebuilt from synthesis to GDS (``make top-final``) and signed off
whole with ``--record`` at commit ``82c63a4``, whose flow is that of
``d12a836``. The design is that of the RTL freeze. The partition was rebuilt by the same flow, gave the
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
     - First layout
     - This layout
   * - setup, SS, ``func64`` / ``func32`` / ``shift`` (ps)
     - +43.6 / +26.4 / +686.3
     - +29.7 / +57.9 / +657.0
   * - hold, worst of all modes and corners (ps)
     - -474.1 (``func64`` SS)
     - +7.5 (FF)
   * - PHY ports without a buffer
     - 1,051
     - 0
   * - hold cells
     - 4,278 buffers
     - 7,287 delay cells
   * - die (um)
     - 393.984 x 129.600
     - 393.984 x 133.920, 2.94 times as wide as tall
   * - clock slew at TT (ps)
     - 75.9
     - 28.4
   * - power, of which in the SRAMs' typical view (mW)
     - 124.4, 102.9
     - 125.2, 102.9
   * - static IR drop
     - 0.67%
     - 0.67%

Open and unchecked
------------------

The latency goal reads 19 cycles from the ports against 8. The bench cannot
see inside the design, and the specification's span, from the slices' input
registers to their output registers, reads 6 in the probe run
``make latency-sim``.

The hold repair is heavy. A sampled transfer from a partition to the slices
(``u_lane0/rxc_data[5]`` to ``u_slice0.in_data[5]``) holds +55 ps at FF with
three ``HB1xp67`` on it, and would hold about +12 ps without them. The repair
ran at the tree stage on placement estimates, with both corners in one
session. Fewer delay cells would save area and power but were not tried.

The partition's GDS file changed when the final stage began to drop its
placement region, so its own sign-off was run again on that GDS and passed
with the same figures. What differs inside the file was not looked at.
