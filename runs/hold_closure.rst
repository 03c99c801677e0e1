Closure: hold repair by class and the scan-only crossings
=========================================================

Both levels were built from a clean clone and an empty build folder and
signed off whole by ``make signoff`` at commit ``5b86659``. The design is that
of the RTL freeze. The run ends with both levels SIGNOFF PASS and every
project script passing, as the sign-off section below lists. The figures
called *before* are those of the top's recorded run at ``ced3822`` (flow of
``2623ed5``, ``runs/top_port_band.rst``).

.. image:: ../doc/amur_rtm.release_1_0.png
   :width: 600

Hold cells by class
-------------------

``make hold-classes`` sorts the top's hold cells by the start and end of the
worst hold path through each chain, and gives each class's hold slack at FF
after extraction, with the cells and with the chain's cells bypassed (their
delay taken off the path). Before, the top held 6,837 hold cells (6,827
inserted by hold repair and 10 delay cells inserted by setup repair), about a
fifth of its cells:

.. list-table:: before, ``func64`` at FF (ps)
   :header-rows: 1

   * - Class
     - Cells
     - Worst slack
     - Median slack
     - Median, cells bypassed
     - Removable in every mode
   * - receive pins
     - 1,638
     - +14.1
     - +20.1
     - -75.9
     - 0
   * - partition to slice
     - 1,485
     - +43.9
     - +58.0
     - +15.0
     - 1,396
   * - partition to transmit port
     - 1,175
     - +73.5
     - +93.7
     - +43.1
     - 1,175
   * - bus
     - 178
     - +18.2
     - +183.3
     - +97.3
     - 46
   * - scan
     - 660
     - +13.9
     - +30.5
     - +11.0
     - 456
   * - other (mostly slice to SRAM write data)
     - 1,659
     - +14.3
     - +32.3
     - -18.5
     - 274
   * - untimed in ``func64`` (scan-only)
     - 42
     - 
     - 
     - 
     - 26

No cells stood between the top's registers and the partitions' inputs, so the
class slice to partition is empty in both runs. A chain is removable when its
path keeps the 6 ps margin with its cells bypassed in every mode and corner.
3,373 of the 6,837 cells were.

Cause
-----

The estimates were not the cause. On the final layout of ``ced3822``, the
slice input registers read +43.9 ps worst and +57.8 ps median at FF with the
extracted parasitics, +46.0 and +58.9 with placement estimates, and +32.6 and
+50.0 with global-route estimates. Timing with the slow and fast corners in
one session gave the same figures as the fast corner alone, to 0.1 ps, and
the partitions' views give a clock-to-output that matches extraction inside
the partition (141 ps at FF from ``clk_core``).

The repair's own default was. At global route the log reads::

    [INFO RSZ-0046] Found 110 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   0.211 |   0.000 | u_ram3.u_macro/wdata_in[46]
    final |      94 |    3913 |            0 |    +0.6% |   6.937 |   0.000 | u_fifo.queue\[23\]\[6\]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 3913 hold buffers.

so 3,913 cells went in for 110 ends, every one of which already held. Of the
512 slice input registers, 94 were under the 6 ps margin there, and every one
got at least one cell, as did the transmit ports. The layout program's hold
repair also pads ends that meet the margin narrowly, unless it is told to
pad only those under it. The routed repair added 202 more for one end at
3 ps.

Fix
---

* Hold repair now pads only ends under the margin, at the tree stage, at
  global route and on the extracted routes, with the same 6 ps margin
  (``tools/hooks``).
* In ``func64`` and ``func32`` the scan-only crossings take a bound and no
  hold check (below).
* In ``shift`` the first stages of the synchronizers between the bus tree and
  the core tree take no hold check, since every scan flop takes its scan
  input there. Hold repair for ``shift`` alone had put five buffers on the
  link enable's shared driver, which left the functional path to partition 0
  at +5.9 ps of its 500 ps bound in a scratch build.
* The bypass gate that drives each clock tree (``u_bypass.u_mux``) is an
  ``AO22x2`` instead of the RTL's ``AO22x1``, at both levels (below).

After, the top holds 2,463 hold cells (2,402 delay cells) and the partition
340, against 687 before:

.. list-table:: after, ``func64`` at FF (ps)
   :header-rows: 1

   * - Class
     - Cells
     - Worst slack
     - Median slack
     - Median, cells bypassed
     - Removable in every mode
   * - receive pins
     - 1,565
     - +7.3
     - +17.8
     - -85.4
     - 0
   * - partition to slice
     - 0
     - 
     - 
     - 
     - 
   * - partition to transmit port
     - 0
     - 
     - 
     - 
     - 
   * - bus
     - 119
     - +10.0
     - +159.0
     - +55.9
     - 0
   * - scan
     - 68
     - +6.5
     - +20.4
     - +2.0
     - 10
   * - other (mostly slice to SRAM write data)
     - 715
     - +8.5
     - +20.6
     - -17.4
     - 26
   * - untimed in ``func64``
     - 2
     - 
     - 
     - 
     - 0

Every class now holds its median end within 15 ps of the margin at FF,
except the bus class, whose cells serve ``shift``. There, the bus tree and the
core tree meet the scan clock about 130 ps apart, and the class keeps -42.9 ps
median with its cells bypassed at SS. 36 cells (1.5%) could still go in every
mode and corner. They were left, since removing them needs an ECO with a new
detailed route for a gain well inside the target, and no such stage was run.

Receive pins
------------

A receive pin's need is real. Data changes no earlier than the PHY clock edge
at the port, and the partition's input registers are clocked about 300 ps
down the receive clock's path from its pin. At SS (late) that path runs, in
the partition of ``ced3822``:

.. list-table::
   :header-rows: 1

   * - Stretch
     - Cells
     - ps
   * - pin to the switch's output
     - the tree's root buffer, the switch's gate (``ICGx1``), the merge
       (``OR2x2``), the bypass (``AO22x1``)
     - 136
   * - switch output to the register
     - three levels of the tree and a leaf
     - 157

The bypass gate, an ``AO22x1`` driving the tree's root buffer, was the slowest
stage at 49 ps. As an ``AO22x2`` it takes about 15 ps off the register clock at
SS and 6 ps at FF. Larger gates and merges were tried in a probe and made it
slower, since their input load slowed the stage before. The rest of the path
is the tree and the switch that the specification asks for. The receive class
went from 1,638 to 1,565 cells (three delay cells a pin), with its median end
+17.8 ps at FF.

Scan-only crossings
-------------------

Every scan chain changes tree through a lockup latch on the launching tree.
The scan inputs behind the latches are:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Scan inputs
     - Hold cells before
     - Hold cells after
   * - partition
     - ``clk_core`` latches
     - receive tree
     - 4
     - 0
     - 0
   * - partition
     - receive latches
     - core tree
     - 4
     - 0
     - 0
   * - top
     - core latches
     - ``hclk`` tree
     - 8
     - 0
     - 0
   * - top
     - ``hclk`` latches
     - core tree
     - 8
     - 26
     - 0

In ``func64`` and ``func32`` these 24 paths now take a bound of one fast cycle
and no hold check. The first form named the latches' outputs with
``-through`` and failed sign-off's exception audit, which found no path for
it in a whole run at ``aa8e10e``. The exceptions now end at the scan inputs
that the latches drive. Before, the flat worst ``func64`` path was one of them::

    Startpoint: u_lane0/scan_lockup_1_0
    Endpoint: u_lane0/u_aligner.delay2[61]$_DFFE_PP_
        21.7   slack (MET)

After, the flat worst ``func64`` path lies in the top's syndrome logic, as in
the top's own sign-off::

    Startpoint: u_slice7.syn_p1[5]$_DFF_P_
    Endpoint: u_syndrome.s1[21]$_DFFE_PP_
        17.5   slack (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``ced3822``)
     - After (``5b86659``)
   * - hold cells, top
     - 6,827
     - 2,463
   * - hold cells, partition
     - 687
     - 340
   * - setup WNS ``func64`` SS, top (ps)
     - +27.2
     - +17.5
   * - setup WNS ``func32`` SS, top (ps)
     - +61.4
     - +196.5
   * - hold WNS at FF, top (ps)
     - +8.8
     - +4.9
   * - top power, partitions and SRAMs included (mW)
     - 125.2
     - 124.1
   * - flat worst ``func64`` setup (ps)
     - +21.7, a scan-only crossing
     - +17.5, the syndrome logic
   * - core clock insertion and skew, SS (ps)
     - 447.3 and 69.2
     - 402.6 and 46.5

The top's ``func64`` setup fell from +27.2 to +17.5 ps. The worst path is
now in the syndrome logic (``u_slice7.syn_p1[5]`` to ``u_syndrome.s1[21]``),
which the routed repair closes with no margin asked, so its slack moves from
layout to layout (+102 ps in a scratch build before the PHY pins moved inside
the die). The core tree's insertion fell from 447.3 to 402.6 ps and its skew
from 69.2 to 46.5 ps at SS. The larger bypass gate accounts for part of the
insertion; the rest was not traced.

Sign-off
--------

``make signoff`` at ``5b86659``, from a clean clone and an empty build
folder::

    SIGNOFF PASS rtm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amur_rtm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... die_area_um2=52762 ... power_mw=124.14 period_ns=1 setup_slack_ns=0.017475 hold_slack_ns=0.004917 ...
    layout passed
    signoff-lane passed
    signoff-top passed
    signoff-sims passed
    signoff-analysis passed
    5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Level
     - Setup ``func64`` SS
     - Setup ``func32`` SS
     - Hold (worst, FF)
     - Power
     - IR drop
   * - ``rtm_lane``
     - +127.3
     - +128.8
     - +5.2
     - 7.23 mW
     - 0.29%
   * - ``amur_rtm``
     - +17.5
     - +196.5
     - +4.9
     - 124.1 mW (102.1 in SRAMs and partitions)
     - 0.68%

The project's scripts in the same run: flat timing passes all six sessions
(``func64`` SS setup +17.5 ps, hold +4.9 ps at FF); clock insertion
402.6 ps and 46.5 ps of skew for the core clock and 153.4 ps and 4.3 ps for
each lane clock at SS; partition utilization 65.3% with taps and channels of
4.32 um; SLVT 0.8% of all cells; all 40 scan chains shift; no unknown control
output after reset; no switch shortens a pulse (500 ps at unit delays,
11.9 ns at most to switch); and the latency probe reads 6 cycles in every case
at both rates.

The whole run before this one, at ``7d848b3``, ended "4 passed, 1 failed":
flat timing missed hold in ``shift`` by 118.5 ps at SS, on the first stages
of the link enable's and snapshot request's synchronizers. The top's
exception for those pins also named the partitions' link enable and rate
pins, and the flat script held back any exception that named a partition pin
and dropped it whole, so the top's own pins lost it without a message. The
script now keeps an exception for its other points. On that run's netlists and
parasitics the two ``shift`` sessions then passed. The layout of ``5b86659`` is
that of ``7d848b3``, since only the flat script changed.

``signoff run --release`` passed at both levels on the layouts of
``7d848b3``.

Hand-off views
--------------

``make handoff`` on the same build folder wrote the views of both levels and
read them back, and ``make handoff-selftest`` failed the damaged copies as it
should::

    PASS amur_rtm timing view against the netlist func64 SS: amur_rtm.func64.SS.lib against 592 outputs and clocks, early within 0.8 ps, late within 0.8 ps
    check_views: 0 failed, 65 passed
    handoff-selftest: the damaged views fail the read-back

The first build of the top's views, on an earlier layout, failed two of its
checks: each south PHY pin stood 48 nm out of the die, in the LEF and the GDS
alike. The pins now end on the die's edge.

Not checked
-----------

* Whole chains only are counted as removable, judged on each exit's worst
  path, and the bypassed slack ignores the slew and load that removing a cell
  would change. No cell was removed after routing.
* The hold classes are timed with the slow and fast corners in one session,
  in the flow's order. The fast corner's release of the kit defines an XOR
  arc that the slow one lacks, and with the order reversed a few lockup paths
  read as untimed.
* ``bus`` is judged over every mode; its cells serve ``shift``, where the bus
  and core trees meet the scan clock 130 ps apart.
* The receive class's three delay cells a pin were not compared with a
  repair that prefers the largest delay cell.
