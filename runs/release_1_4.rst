Release 1.4: the align_lost metal fix
=====================================

Release 1.4 adds ``STATUS[11]`` (``align_lost``) and moves ``ID`` to
0x52544D02 on release 1.3's routed top by a change of metal and vias alone,
by the plan in *Metal fix of release 1.4*. The partition is release 1.3's.

The release run is one ``make signoff`` from a clean clone and an empty build
folder at commit ``bcc8dd0``, with ``--record``. It laid out release 1.3 from
the current sources and the copies in ``releases/1.3``, found both levels'
routed DEF and GDS equal to ``eco/release_1_3.sha256``, ran the metal ECO
stage on a copy of the routed top, and signed off the partition and the
fixed top. It took 59 minutes on 15 cores. Release 1.3's figures are
from its release run at ``521367f`` (*Release 1.3: spare cells and a metal
revision*), read again from that run's build folder where the record did not
give them.

::

    rtm_lane/final.def: OK
    rtm_lane/final.gds: OK
    amur_rtm/final.def: OK
    amur_rtm/final.gds: OK
    metal eco: cells added 0, removed 0, resized 0, moved 0; nets changed 26, rerouted 26; route violations 0

.. figure:: ../doc/amur_rtm.align_lost.png
   :width: 700

   The 26 nets that the fix changed, drawn by ``make top-eco`` in the release
   run over the cells around them (109.4 to 186.0 um across, 117.6 to
   138.9 um up). Wires are coloured by layer: M1 grey, M2 blue, M3 green, M4
   red, M5 purple, M6 orange, M7 cyan. The cells of groups 55 (right) and 44
   (left) and the revision's tie cells are red. The two long wires carry
   ``eco_align_lost_next`` and the ``STATUS`` read decode ``_08714_`` from
   the bus decode to the read path of ``hrdata[11]``, over the top of
   ``u_ram3``, the grey block below them.

Change list
-----------

``eco/amur_rtm.align_lost.tcl`` changes 26 nets and no cell. Eight cells of
group 55 and the ``AO22`` of group 44 take the function, as the plan gives
them, and the loads of ``ID[7:0]``'s bits 0 and 1 move to the other cell of
their tie pairs::

    changed: _00002_ _08609_ _08661_ _08714_ _08815_ _08879_ _10421_ _29969_ _30389_ _30393_
      clknet_leaf_19__07171_ eco_align_fall eco_align_lost eco_align_lost_hold_n eco_align_lost_n
      eco_align_lost_next eco_aligned_last_n eco_aligned_last_next eco_lost_clear_n eco_read_11_next
      hresetn_buffered13 hwdata_1__buffered20 net411 spare_44_high spare_55_high spare_55_low

Of these, 11 are new nets, 4 carry the revision (``_08609_`` and ``_08661_``
lose their loads, ``_30389_`` and ``_30393_`` take them), 3 are the two
groups' tie nets, and 8 are nets of the release that a pin joins or leaves.
Every other wire of the release is as it was.

Mask set
--------

``make mask-set`` compares the fixed top's GDS with release 1.3's, layer by
layer. Twelve layers differ, all of them metal or via, and no base layer::

    20/0     M2 drawing        metal     3,345,806   3,345,908         80
    21/0     V1 drawing        via       6,356,084   6,356,104         60
    25/0     V2 drawing        via       1,442,402   1,442,462        116
    30/0     M3 drawing        metal     2,559,460   2,559,603         72
    35/0     V3 drawing        via         750,326     750,378         48
    40/0     M4 drawing        metal     1,374,569   1,374,666         29
    45/0     V4 drawing        via         476,248     476,272         12
    50/0     M5 drawing        metal       828,632     828,690         10
    55/0     V5 drawing        via         199,904     199,920          8
    60/0     M6 drawing        metal       274,061     274,087          6
    65/0     V6 drawing        via          95,403      95,407          4
    70/0     M7 drawing        metal        32,502      32,508          2
    gds_layers: 12 layers differ, all metal or via

The columns are the shapes before and after and the polygons of their
difference. M1 gains 20 shapes whose area adds nothing to the layer's, the
router's pin access patches over existing M1, so M1 is not in the set. The
two long wires climb to M6 and M7 to cross the strip; a first trial that kept
the fix below M6 failed (Trials).

Sign-off
--------

``make signoff`` took 59 minutes. Both levels pass sign-off, and the netlist
simulations, the latency probe and every analysis check pass::

    layout passed
    signoff-lane passed
    signoff-top passed
    signoff-sims passed
    signoff-analysis passed
    5 passed, 0 failed

    latency runs failed: 0 of 8
    flat_timing: all 6 sessions passed
    clock_insertion: all 4 sessions passed
    floorplan_figures: every target met
    hold total: 3543 hold cells, 290 within the bound of 3833
    power-split: 0 of 2 levels failed
    spare_check: every check passes
    gds_layers: 12 layers differ, all metal or via
    analysis: 0 steps failed

::

    PASS  frozen       4 of 4 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 885 s
    PASS  gatesim      24 of 24 items passed, 844 s
    PASS  drc          3 of 3 items passed, 1364 s
    SIGNOFF PASS rtm_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS amur_rtm: 31 passed; not applicable: antenna, rebuilt, record

The top's ``frozen`` check passes against release 1.3's routed DEF with
``base_layers``, ``pins``, ``pin_order`` and ``outline``: no cell was added,
removed, resized or moved, and sign-off counts 26 nets rerouted. ``equiv``
proves the fixed netlist equal to release 1.4's RTL synthesized whole, with
``spare_55_flop_0`` and ``spare_55_flop_1`` taken as ``u_regs.aligned_last``
and ``u_regs.align_lost``. ``rtl`` proves it equal to the RTL but for 463 of
21,096 compare points, which rest on 64 random runs of 20,000 cycles as in
release 1.3. The bench, the new tests among them, passes on the RTL and on
the fixed netlist (``gatesim``). The partition's sign-off is release 1.3's
and gives the same figures.

After the run, in the same clone and build folder, ``signoff run
--release`` passed at both levels, each with its own ``--out``, ``signoff
lock`` passed, and the power of both levels at 32 GT/s was taken with
``signoff/LEVEL.func32.toml``::

    SIGNOFF PASS rtm_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS amur_rtm: 32 passed; not applicable: antenna, rebuilt
    LOCK PASS

Timing
------

.. list-table:: Worst slack of the top by sign-off, every mode at SS and FF (ps)
   :header-rows: 1

   * - Mode, check, corner
     - release 1.3
     - release 1.4
   * - func64 setup SS
     - +38.2
     - +38.2
   * - func64 setup FF
     - +317.7
     - +317.7
   * - func64 hold SS
     - +20.7
     - +19.1
   * - func64 hold FF
     - +4.8
     - +4.8
   * - func32 setup SS
     - +181.5
     - +181.5
   * - func32 setup FF
     - +317.7
     - +317.7
   * - func32 hold SS
     - +20.7
     - +19.1
   * - func32 hold FF
     - +4.8
     - +4.8
   * - shift setup SS
     - +658.2
     - +658.2
   * - shift setup FF
     - +583.9
     - +583.9
   * - shift hold SS
     - +20.7
     - +20.7
   * - shift hold FF
     - +4.8
     - +4.8

The worst hold at SS in the functional modes is now the input ``haddr[3]``
into ``u_regs.data_addr[1]``, a register of leaf 19, whose clock arrives
1.4 ps later with the two new loads. It keeps 19.1 ps. The partition's
figures are release 1.3's (+89.1 ps setup at SS, +6.6 ps hold at FF).

The new paths, by sign-off, at their worst over the modes:

.. list-table:: Slack of the endpoints that the fix made or changed (ps)
   :header-rows: 1

   * - Endpoint
     - setup SS
     - hold SS
     - hold FF
     - release 1.3
   * - ``spare_55_flop_0/D`` (``aligned_last``)
     - +856.1
     - +44.9
     - +17.9
     - new
   * - ``spare_55_flop_1/D`` (``align_lost``)
     - +697.9
     - +82.2
     - +36.0
     - new
   * - ``spare_55_flop_0/SI``, ``shift``
     - +9,568.6
     - +67.6
     - +23.0
     - new
   * - ``spare_55_flop_1/SI``, ``shift``
     - +9,569.0
     - +66.3
     - +22.6
     - new
   * - ``u_regs.data_addr[0]/SI``, ``shift``
     - +9,567.7
     - +66.8
     - +23.6
     - +65.9 and +22.5 hold
   * - ``u_regs.hrdata[11]/D`` from ``haddr[3]``
     - +431.9
     - +147.5
     - +66.5
     - +504.4 setup, +117.9 and +53.4 hold

The read of bit 11 costs 72.5 ps of the 1.125 ns that the AHB-Lite budget
leaves the read path, through the ``AO22`` and the 43 um of wire from the bus
decode. No hold or slew repair was needed, so no spare buffer or inverter
was used.

Flat timing of both levels together gives setup +38.2 ps and hold +16.5 ps at
SS, and hold +1.4 ps at FF in ``func64``, as in release 1.3, and setup
+250.1 ps at SS in ``func32`` (release 1.3: +250.2 ps). The worst flat paths
are release 1.3's. The spare flops with their clock pins on tie cells are
444 now, against 446, since the fix's two are clocked and timed.

Clock tree and scan
-------------------

The flops join leaf 19 of the bus clock, which then drives 25 registers.
Timed at SS in ``func64`` on the stage's extraction, its worst slew rose from
35.2 to 37.9 ps and its arrivals from 282.6 to 283.3 ps to 284.0 to 284.7 ps,
beside leaf 18 at 37.5 ps and 283.9 to 284.7 ps. Sign-off's worst clock slew
at the top is 34.4 ps as before, and the bus clock's mean arrival at SS
moved from 269.9 to 270.2 ps. The core clock's tree is untouched.

The analysis of the trees gives the core clock 444.1 ps of insertion and
84.3 ps of skew at SS (47.1 ps at FF), and each lane clock 171.9 ps and
16.5 ps, all as in release 1.3.

The metal ECO stage traced every chain from port to port on the fixed
database. Chain 32 holds 757 flops, 2 more than in release 1.3, and still
inverts; the other 39 chains are release 1.3's. The scan simulation shifted
all 40 chains with those lengths. The same simulation with release 1.3's
scan report fails, as it must::

    CHECK FAIL: chain 32: report 755 inverting, simulation 757 inverting

Power, area and spares
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - top's own cells, ``workload64``, goal 19.8 mW
     - 19.7824 mW
     - 19.7838 mW
   * - the whole top with partitions and SRAMs
     - 115.948 mW
     - 115.949 mW
   * - top's own cells and partition at 32 GT/s (``workload32``, ``rx32``)
     - 10.429 and 3.126 mW
     - 10.431 and 3.126 mW
   * - partition, ``rx64``, goal 6.51 mW
     - 6.4865 mW
     - 6.4865 mW
   * - cell area, partition and top
     - 2,259.5 and 5,720.4 um2
     - unchanged
   * - static IR drop, partition and top
     - 0.191% and 0.672%
     - 0.191% and 0.672%
   * - hold cells, both levels
     - 3,543
     - 3,543
   * - spare groups wholly free, top
     - 71
     - 69
   * - farthest cell from a free group, top
     - 20.8 um
     - 20.75 um

The two flops draw 0.95 uW on the workload, whose alignment never falls, and
the fix as a whole adds 0.0014 mW to the top's own cells. The goal keeps
0.016 mW. ``make spare-check`` judges the fixed top against the change list::

    spare inputs                             551       2,059
    spare inputs on their ties               551       2,036
    free spare groups                       none          69
    farthest from a free group, um          none       20.75
    change list eco/amur_rtm.align_lost.tcl: 9 spares named: spare_44_mux spare_55_aoi spare_55_flop_0
      spare_55_flop_1 spare_55_inv_0 spare_55_mux spare_55_nand spare_55_nor spare_55_oai
    revision: 0x02, driven by u_low_0 u_high_1 u_low_2 u_low_3 u_low_4 u_low_5 u_low_6 u_low_7
    spare_check: every check passes

In the same build folder the self-tests of the two new checks each failed
on their damaged inputs, as they must (``make mask-set-selftest``, ``make
spare-check-selftest``)::

    gds_layers: cannot read build/analysis/masks_selftest/truncated.gds: Unexpected end-of-file ...
    FAIL masks: base layer 11/0 (Active drawing) differs in 1 shapes
    FAIL masks: layer 240/0 has no name in the kit's layer map
    5 passed, 0 failed
    FAIL spares: top: spare spare_44_mux is named in the change list but still on its ties
    FAIL spares: top: spare spare_00_inv_0 is not named in the change list, but its input A is on net _00001_
    FAIL spares: top: spare spare_44_mux input B1 is floating, on no net
    10 passed, 0 failed

Testbench
---------

Against release 1.3, ``tb/`` changes in two files, and ``design.json``'s
bench list in two lines:

* ``tb/amur_rtm_align_lost.sv`` (new, 661 lines): the tests of
  ``STATUS[11]``, run as a phase of ``+test=rate_switch +align_lost``.
* ``tb/amur_rtm_tb.sv`` (17 lines changed): ``ID`` 0x52544D02 in four
  checks; the ``STATUS`` checks under traffic, with the link disabled, after
  a core reset and in ``lock_loss`` now compare bit 11 with its specified
  value (0 on a first link-up, 1 after a lane reset, a rate change or a loss
  of lock); the phase's module and its longer stream in ``rate_switch``.
* ``design.json``: the new file and ``+align_lost`` on the ``rate_switch``
  run.

No check was removed or loosened. Coverage and mutants are as in release
1.3: lines 99.80%, branches 98.88%, 28 of 30 mutants and 18 of 20 in control
logic, with the same four survivors. Sign-off's draw holds no mutant of the
new logic. Twenty-six planted by hand, each a term stuck or inverted, a lost
reset or the read bit, are all caught by the phase, and a bench with the
clear given priority over a fall fails with::

    BENCH FAIL align_lost: clear in the cycle of the fall: STATUS reads 0x000000ff in hclk cycle 1243,
      STATUS[11] expected 1 (fall in cycle 1243, clear in cycle 1243 ...)

Hand-off
--------

``make handoff`` renewed the views in the same clone and read them back, and
wrote the top's LEF again from release 1.3's routed top to compare it::

    check_views: 0 failed, 65 passed
    hand-off: the top's LEF equals release 1.3's (19dd413a96f0a561)

Against release 1.3's hand-off, by the manifests' SHA-256: every view of the
partition and the top's LEF, ``func32`` and ``shift`` constraints are the
same; the top's GDS, netlists, parasitics and all nine timing views are new.
The top's ``func64`` constraints differ only in the register that the scan
inputs' budgets name as their reference pin, which the constraints pick at
the core clock's mean arrival: ``u_slice4.request_valid`` now, in place of
``u_fifo.queue[22][3]``, with the same values. Each level's scan report is
new in the hand-off.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - t1
     - the change list on a copy of release 1.3's routed top, in a scratch
       build, signed off with every check but the bench's
     - 26 nets routed with no violation and no cell changed, frozen, equiv,
       rtl, slack, DRC and the rest pass; ``levels`` and ``goals`` could not
       pass without the partition's run and the bench. Its DEF and GDS equal
       the release run's to the byte.
   * - t1-M5
     - the same with the fix's nets held to M5, to keep M6, M7, V5 and V6
       out of the mask set
     - stopped: the detailed router counted the release's own wires on M6
       and M7 as 48,771 violations

What was not checked, or only in part
-------------------------------------

* The tests of ``STATUS[11]`` run as a phase of ``rate_switch``, because
  sign-off's bench takes at most 12 runs and the top's bench has 12.
* Whether a one-cycle ``hresetn`` sets ``STATUS[11]`` depends on the phase
  of the core clock against ``hclk``. The bench checks the phase in which
  the fall comes after the release, and two resets of eight cycles.
* The 26 rerouted nets got no crosstalk repair, since a metal fix adds no
  buffer, and crosstalk is not analysed.
* ``equiv`` holds scan off, so the new scan links rest on the scan
  simulation.
* 463 of the top's 21,096 RTL compare points rest on random cycles.
* DRC markers in rules that stock blocks also break are 82,186 at the top
  (82,184 in release 1.3), not judged.
