Rehearsal of a metal-only ECO
=============================

Before tape-out, the procedure of ``doc/spare_cells.rst`` (Metal-only ECO) was
run once at each level on release 1.3's routed layouts, to show that a change
of metal and vias alone can be made, routed and signed off against the base
layers. The rehearsal is not released: release 1.3 reads ``ID[7:0]`` as 0x01.

The layouts are those of trial t8b at commit ``4ca2d27``, whose routed DEF
and GDS at both levels have the same SHA-256 as the release run's at commit
``521367f`` (``eco/release_1_3.sha256``, written by ``make release-hashes``
from the release build). The ECO targets check that before they start.
Every result below comes from ``make eco-rehearsal`` on copies of those
layouts.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Level
     - Change
     - Change list
   * - ``amur_rtm``
     - ``ID[7:0]`` from 0x01 to 0x02: the loads of bit 0 move from
       ``u_regs.u_revision.u_high_0`` to ``u_low_0`` beside it, those of bit 1
       from ``u_low_1`` to ``u_high_1``
     - ``eco/amur_rtm.revision_02.tcl``
   * - ``rtm_lane``
     - the data input of ``u_aligner.delay1[5]`` passes through
       ``spare_NN_inv_0`` and ``spare_NN_inv_1`` of the nearest group, whose
       inputs leave the group's tie cells
     - ``eco/rtm_lane.inverter_pair.tcl``
   * - ``amur_rtm``, trial
     - the revision change with one cell moved by one site, which the frozen
       check must refuse
     - ``eco/amur_rtm.revision_02.tcl``, ``ECO_MOVE``

The top's reference for ``equiv`` is the RTL synthesized with ``REVISION``
at ``8'h02``, from a copy of the RTL with ``eco/amur_rtm.revision_02.patch``
applied (``make eco-synth-rev02``). The partition's is its own synthesized
netlist, since two inverters in series change no function.

Results
-------

Both changes pass every check that the rehearsal asks for. Sign-off ran
``frozen``, ``equiv``, ``routing``, ``drc`` and ``placement`` on each with
the configurations ``signoff/eco/amur_rtm.eco.toml`` and
``signoff/eco/rtm_lane.eco.toml``, whose frozen check keeps
``base_layers``, ``pins``, ``pin_order`` and ``outline`` against the
release's routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``amur_rtm``, ``ID[7:0]`` to 0x02
     - ``rtm_lane``, inverter pair
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets changed and rerouted
     - 4 (``_08609_``, ``_08661_``, ``_30389_``, ``_30393_``)
     - 4 (the data net, two new nets, the group's low tie net)
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - ``frozen``
     - PASS, 4 of 4 items, 0 changes of base layers
     - PASS, 4 of 4 items, 0 changes of base layers
   * - ``equiv``
     - PASS against the RTL with ``REVISION`` at ``8'h02``: 554 outputs and
       6,061 registers proved
     - PASS against the partition's netlist: 140 outputs and 3,888 registers
       proved
   * - ``routing``, ``drc``
     - PASS, PASS (2,306 s)
     - PASS, PASS (550 s)

The partition's change took the inverters of group ``spare_03``, the nearest
to ``u_aligner.delay1[5]``. The top's report::

    changes eco/amur_rtm.revision_02.tcl
    cells_added 0
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_changed 4
    nets_rerouted 4
    route_violations 0

On an earlier trial layout, the unchanged top against the RTL with
``REVISION`` at ``8'h02`` failed ``equiv`` on exactly ``u_regs.hrdata[0]``
and ``hrdata[1]``, so the proof sees the revision.

The trial moved ``u_regs.u_revision.u_high_4``, the first revision cell
with a filler beside it, by one site (0.054 um) onto the filler, made the
same revision change, and was refused, as it must be::

    FAIL  frozen       3 of 4 items passed, 143 s
            fail base_layers: 2 changes: u_regs.u_revision.u_high_4 (TIEHIx1_ASAP7_75t_R gone
            from 165.726 128.25 MX), u_regs.u_revision.u_high_4 (TIEHIx1_ASAP7_75t_R new at
            165.78 128.25 MX)
    move trial: refused by the frozen check, as it must be

The stage itself runs a change list with its own operations on pins and
nets only, and compares every cell's master, place and orientation and every
net's wiring with the start before it writes. Four faulty lists, one creating
a cell, one inserting a buffer, one moving a cell and one leaving a pin
unconnected, each stopped it with no result. A list that swaps a master was
not tried; the stage's comparison and the frozen check's ``base_layers``
both cover it.

``make eco-rehearsal`` took 49 minutes beside the release run, 39 of them in
the top's DRC.

What was not checked, or only in part
-------------------------------------

* The changed layouts were not timed. The partition's changed path gains two
  ``INVx2`` and their wires.
* Sign-off's DRC reads a sample of windows at the top, so the changed wires
  may lie outside the windows it read. Its routing check covers every net.
* The router may move wires of untouched nets to make room. The frozen check
  keeps cells, not wires; here the rerouted nets were exactly the changed
  ones.
* The rehearsal changed no function with a spare flop, joined no clock leaf,
  and did not run the top again on a changed partition. A real fix does all
  of that with every check of both levels (``doc/spare_cells.rst``).
