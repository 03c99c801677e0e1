Release 1.5: deskew by marker position, held configuration and clear
=====================================================================

Release 1.5 lays out both levels again from the RTL to mend seven defects of
release 1.4: flits lost in the deskew buffers under back-to-back SKP sets
and under 14 words of lane skew with an ALIGN at bit 0, lanes aligned on
different markers after a flush, a configuration write and a counter clear
that crossed while the receiving side loaded them, a short receive reset
counted as two lock acquisitions, and a crossing FIFO check that counted a
power-up state as a writer start. The plan is in *Amur-RTM specification*,
Deskew alignment and Deskew threshold and depth, and its review findings are
D1 to D11 in ``doc/design_review.rst``.

The release run is one ``make signoff`` from a clean clone and an empty build
folder at commit ``baf855b``, with ``--record``. It laid out both levels from
the RTL, signed off the partition and the top in all three modes, and ran the
regression runs, the netlist simulations, the latency probe and the analysis.
It took 64 minutes on 15 cores. Release 1.4's figures are from its release
run at ``bcc8dd0`` (*Release 1.4: the align_lost metal fix*); its partition
and its layout below the metal are release 1.3's.

.. figure:: ../doc/amur_rtm.png
   :width: 700

   The routed top of the release run, drawn from its DEF by
   ``scripts/layout_picture.py`` in ``make``: the eight partitions in a row
   below the strip of the top's cells and wires.

.. figure:: ../doc/rtm_lane.png
   :width: 300

   The routed partition of the release run, drawn the same way; its pins
   are on the north and south edges, the eleven new deskew ports on the
   north edge beside release 1.1's.

Defects, causes and fixes
-------------------------

Each fix is in the RTL commit ``dba0819``, and each defect has runs in
``make regression-sim`` (*Verification*, Regression runs). On release 1.4's
RTL, with the current benches and checks, 41 of the 54 regression runs fail;
the six power-up runs fail only with release 1.4's crossing FIFO check, which
was the defect there (6 of 6 fail with it).

.. list-table::
   :header-rows: 1
   :widths: 18 32 32 18

   * - Defect
     - Cause
     - Fix
     - Runs failing on release 1.4
   * - Back-to-back SKP sets overflow every deskew buffer
     - The SKP words are removed in the lanes, so the buffers stall below
       the threshold while the sets pass; the SKP_END words then queue, and
       the hold that each one added was served a second time while data
       arrived at full rate.
     - The deskew read is held by a balance: sent SKP words count up, every
       cycle without a pop counts down, and an idle word clears the
       deficit. A regenerated set runs on, up to 7 SKP words, while nothing
       is queued, and idle words sent shorten the next set.
     - ``skp_runs``: 8 of 9
   * - 14 words of skew overflow a buffer when the late lane's ALIGN starts
       at bit 0
     - The aligner compared offsets 0 to 63 of ``{word, previous}``, so an
       ALIGN at bit 0 was found a word late, which the depth budget had no
       room for.
     - The aligner compares offsets 1 to 64, so offset 0 of a word is offset
       64 of the window one word earlier, as at any other offset.
     - ``skew_offset0``: 9 of 12
   * - After a flush lanes align on different markers
     - A lane later at the ports than the marker spacing held an earlier
       marker, and the control confirmed on kinds alone.
     - SKP_END and ALIGN carry flits since the last ALIGN modulo 16; before
       the first pop the control compares the heads' positions and fills,
       flushes a lane whose head is more than 15 words early alone, and
       skips the lanes behind the lead in one cycle.
     - ``marker_alias``: 5 of 5
   * - A configuration write just after the link enable reaches the core's
       copy
     - The core's copy loaded on every core edge while its synchronized
       link enable was low, two or three cycles after the enable rose, and
       the bus registers feeding it could change then.
     - The copy is fed from bus-side registers that load only while the
       link enable is low, so its inputs hold from the enable on; the
       constraints and the crossing entries say so.
     - ``config_window``, ``config_target``, ``config_reset``: 13 of 16
   * - A counter clear met by ``hresetn`` is applied in part
     - ``hresetn`` returned ``snap_clear`` to 0 while its request was in
       flight.
     - ``snap_clear`` has no reset and changes only on an acknowledge.
     - ``clear_reset``: 4 of 4
   * - A receive reset of about one lane cycle counts two lock acquisitions
     - The toggle synchronizer cleared the sender's level after five cycles
       of a lost link, and the cleared level reached the receiver as its
       hold released, as an event.
     - The receiver ignores the sender for three cycles after the sender
       returns, so the cleared level is never taken as an event; the blame
       toggle in the other direction is the same module.
     - ``short_rx_reset`` 1 of 1; the partition's ``short_resets`` 1 of 1
   * - The crossing FIFO check counts a writer start from the power-up state
     - The check counted requests and starts from time zero.
     - The check counts from a reset only.
     - ``workload64`` with ``+reset_order``: 0 of 6 on the RTL, 6 of 6 with
       release 1.4's check

The runs that pass on release 1.4's RTL are each a milder case of a group
that fails: ``skp_runs`` with a pair of sets and no skew, ``skew_offset0``
with the late lane at offset 63 or 12.5 and 13 words late, and the
configuration runs at phase 0 of ``hclk``.

Sign-off
--------

A first clean ``make signoff`` at ``d69730c`` gave the same layouts and the
same sign-off verdicts, but its analysis failed on the spare check::

    revision: 0x02, driven by u_low_0 u_high_1 u_low_2 u_low_3 u_low_4 u_low_5 u_low_6 u_low_7
    FAIL spares: revision reads 0x02, not 0x01
    ...
    4 passed, 1 failed

The check still expected release 1.3's revision 0x01, but the RTL has tied
0x02 since release 1.4, and release 1.5 lays out that RTL. Commit
``baf855b`` sets the expected revision to 0x02, and the release run was
made again from a new clone. Every step passed::

    layout passed
    signoff-lane passed
    signoff-top passed
    signoff-sims passed
    signoff-analysis passed
    5 passed, 0 failed

    regression runs failed: 0 of 54, listed misses: 0
    latency runs failed: 0 of 8
    flat_timing: all 6 sessions passed
    clock_insertion: all 4 sessions passed
    floorplan_figures: every target met
    hold total: 3141 hold cells, 692 within the bound of 3833
    power-split: 0 of 2 levels failed
    analysis: 0 steps failed

::

    PASS  frozen       4 of 4 items passed, 29 s          (rtm_lane)
    PASS  mutants      2 of 2 items passed, 286 s         (rtm_lane)
    SIGNOFF PASS rtm_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed, 65 s          (amur_rtm)
    PASS  bench        34 of 34 items passed, 593 s
    PASS  equiv        6 of 6 items passed, 642 s
    PASS  gatesim      24 of 24 items passed, 886 s
    PASS  mutants      2 of 2 items passed, 1531 s
    SIGNOFF PASS amur_rtm: 31 passed; not applicable: antenna, rebuilt, record

The partition's ``frozen`` check compares it with the frame of release 1.1's
routed partition: every pin, the pin order and the outline are unchanged,
but for the eleven new ports that its ``except`` list names. The top's
``frozen`` check finds its pins, pin order and outline as release 1.1's.
Both levels are laid out anew, so no cell is kept from release 1.4.

Both runs wrote the same routed GDS at each level (SHA-256 ``a03b555e...``
for the partition, ``ca23471f...`` for the top), the same pictures and the
same recorded figures. In the first run's clone and build folder,
``signoff run --release`` passed at both
levels, each with its own ``--out``, ``signoff lock`` passed, and the power
of both levels at 32 GT/s was taken with ``signoff/LEVEL.func32.toml``::

    SIGNOFF PASS rtm_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS amur_rtm: 32 passed; not applicable: antenna, rebuilt
    LOCK PASS
    figures: die_area_um2=3881.8 core_area_um2=3602.8 cell_area_um2=2380 power_mw=3.2089
    figures: die_area_um2=52762 core_area_um2=50500 cell_area_um2=5874.3 power_mw=88.157

Timing
------

.. list-table:: Worst slack by sign-off, internal paths and ports (ps)
   :header-rows: 1

   * - Mode, check
     - top SS
     - top FF
     - partition SS
     - partition FF
   * - func64 setup
     - +49.1 (+38.2 in 1.4)
     - +288.2
     - +38.8 (+89.1 in 1.4)
     - +224.6
   * - func64 hold
     - +13.5
     - +5.4 (+4.8 in 1.4)
     - +27.9
     - +6.0 (+6.6 in 1.4)
   * - func32 setup
     - +136.8 (+181.5 in 1.4)
     - +288.2
     - +110.2 (+129.9 in 1.4)
     - +298.7
   * - func32 hold
     - +13.5
     - +5.4
     - +27.9
     - +6.0
   * - shift setup
     - +656.0
     - +579.6
     - +110.2
     - +298.7
   * - shift hold
     - +13.5
     - +1.8
     - +28.2
     - +6.0

The partition's worst setup path is new logic: from a stored word of the
deskew buffer through the skip's marker search to the buffer's count
(``u_deskew.g_entry[2].stored[68]`` to ``u_deskew.count[4]``, +38.8 ps). At
the top the worst is the scan output of partition 0 to ``scan_out[3]``
(+49.1 ps), then the deskew control's fill comparison into ``dsk_skip``
(+52.4 ps). The worst hold, +1.8 ps at FF in ``shift``, is ``scan_in[38]``
into the counters' snapshot chain. Flat timing across the hierarchy passes
all six sessions: setup +38.8 ps at SS in ``func64`` and +192.7 ps in
``func32``, hold +5.1 ps at SS, +4.3 ps at FF and +2.0 ps at FF in
``shift``.

Clock tree and scan
-------------------

Insertion from the switches is 467.5 ps on the core clock and 164.2 ps on
each lane clock at SS (limits 600 and 350 ps). The core clock's skew over
all partitions is 89.4 ps at SS and 47.0 ps at FF (limit 100 ps), and each
lane clock's 19.5 ps (limit 80 ps). The scan simulation shifts all 40
chains of the routed netlists: the partition's four chains hold 980, 981
(inverting), 980 and 982 flops, the longest chain of the design being 982;
the reset simulation finds no unknown control output at either level. The
clock switch simulation gives 500 ps pulses at unit delays (489 ps at SS,
496 ps at FF, none shortened by a switch) and 11.9 ns to complete.

Power, area and spares
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - synthesized cells, partition and top
     - 9,867 and 25,426
     - 10,896 and 26,419
   * - cell area, partition and top (um2)
     - 2,259.5 and 5,720.4
     - 2,380.0 and 5,874.3
   * - partition utilization with taps
     - 63.3%
     - 66.7%
   * - power, partition ``rx64`` and top's own cells ``workload64`` (mW)
     - 6.486 and 19.784
     - 6.655 and 20.194
   * - power at 32 GT/s, partition and top's own cells (mW)
     - 3.126 and 10.43
     - 3.209 and 10.67
   * - top's total power, ``workload64`` (mW)
     - 115.9
     - 117.8
   * - wire length, partition and top (um)
     - 106,738 and 390,146
     - 107,009 and 399,751
   * - hold cells, top + 8 x partition
     - 1,927 + 8 x 202 = 3,543
     - 2,381 + 8 x 95 = 3,141
   * - SLVT share of placed cells, over both levels
     - 0.90%
     - 2.50% (partition 1.69%, top 4.53%)
   * - static IR drop, partition and top
     - 0.191% and 0.672%
     - 0.207% and 0.870%
   * - spare share of standard-cell area, partition and top
     - 1.59% and 2.35%
     - 1.43% and 2.32%
   * - farthest cell from a spare group, partition and top (um)
     - 10.8 and 20.75
     - 10.9 and 24.1

The deskew's position compare, skip and balance add about 1,000 cells to the
partition and 1,000 to the top. The goals that releases 1.2 and 1.3 set for
power and area (partition 6.51 mW and 2,328.8 um2, the top's own cells
19.8 mW) are not met by release 1.5 and are no longer bounds (README,
Targets). The top's own cells split as 7.60 mW registers, 8.76 mW other
logic, 3.27 mW clock tree, 0.49 mW hold cells and 0.08 mW clock gates
(``make power-split``); the eight slices draw 5.9 mW, the counters
0.43 mW, the deskew control 0.30 mW.

Hand-off
--------

Every view of both levels changes, as both are laid out anew. ``make
handoff``, run in the first run's clone on the same layouts, wrote the views
of both levels and read them back against each other::

    check_views: 0 failed, 65 passed

What was not checked, or only in part
-------------------------------------

- Six mutants of the top survive sign-off's draw (26 of 30 and 18 of 20
  caught, against 85% and 70%). Four are release 1.4's survivors, answered
  as before; the two in the deskew buffer fail the partition bench, which
  ``make deskew-mutant-sim`` shows (*Verification*, Mutants).
- ALIGN words, or markers of one kind and position, that arrive within 15
  words of each other cannot be told apart by the position compare; the
  specification states this limit, and the tests keep ALIGN groups at least
  four flits apart.
- That the toggle synchronizer's three ignored cycles cover every reset
  length rests on the timing argument of *Amur-RTM specification*, Lane
  partition, Receive side, item 7, and on the short-reset runs at several
  lengths and phases; it is not proved.
- ``ID`` reads 0x52544D02 as in release 1.4, so software cannot tell release
  1.5 from release 1.4.
- The regression runs are the project's, in ``make signoff`` and CI; they
  are not sign-off bench runs, since sign-off's bench takes at most 12 runs.
