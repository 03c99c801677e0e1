Metal fix of release 1.4
========================

Release 1.4 adds ``STATUS[11]`` (``align_lost``) to release 1.3's routed top
by a change of metal and vias alone, and moves ``ID[7:0]`` to 0x02. Software
that polls ``STATUS`` misses a loss of deskew alignment that recovers between
two polls, and the sticky bit keeps that loss visible until software clears
it with ``CNT_CTRL[1]`` (the interface document, Alignment lost). The
partition is release 1.3's, with the same layout hashes. This document is the
plan of the fix. It follows the metal-only ECO procedure of the spare cells
document (Spare cells and metal revisions, Metal-only ECO).

Function in the RTL
-------------------

``rtm_regs`` gains two registers on the bus clock and three assignments:

.. code-block:: systemverilog

   assign write_lost_clear = data_write && (data_addr == ADDR_CNT_CTRL) && hwdata[1];
   assign align_fall       = aligned_last && !aligned_synced;
   assign align_lost_next  = align_fall || (align_lost && !write_lost_clear);
   // synchronous reset by hresetn, as every register of the block
   aligned_last <= hresetn ? aligned_synced : 1'b0;
   align_lost   <= hresetn ? align_lost_next : 1'b0;

``aligned_synced`` is the output of the status synchronizer that ``STATUS[8]``
already reads, so the fix adds no crossing. ``STATUS[11]`` reads
``align_lost_next``, because read data are the values that the registers will
hold in the data phase. ``rtm_revision`` takes ``REVISION = 8'h02``. The RTL
of release 1.4 is this, and release 1.3's two changed files stay in
``releases/1.3`` to rebuild its layout.

Gate-level change
-----------------

The change list is ``eco/amur_rtm.align_lost.tcl``, on the names of release
1.3's routed top. It uses two spare groups and no other cell:

* group 55 (``spare_55_*``), 2 um from the bus clock leaf
  ``clknet_leaf_19__07171_`` and beside the bus decode, takes the two flops
  and the next-state logic;
* group 44 (``spare_44_*``), 5 um from ``u_regs.hrdata[11]``, takes the read
  path.

Every input that the fix uses leaves its group's tie net first. Inputs that
the fix does not use stay on their tie cells, and ``AO22`` inputs that the
fix ties off move from the group's high tie to its low one, so that no input
is left open.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Cell
     - Function
     - Pins
   * - ``spare_55_mux`` (``AO22x1``)
     - ``aligned_last`` next state
     - A1 ``hresetn_buffered13`` (``hresetn``), A2 ``_08815_``
       (``aligned_synced``), B1 and B2 the group's low tie, Y
       ``eco_aligned_last_next``
   * - ``spare_55_flop_0`` (``SDFHx1``)
     - ``aligned_last``
     - D ``eco_aligned_last_next``, QN ``eco_aligned_last_n``
   * - ``spare_55_nor`` (``NOR2x1``)
     - a fall of alignment
     - A ``eco_aligned_last_n``, B ``_08815_``, Y ``eco_align_fall``
   * - ``spare_55_nand`` (``NAND2x1``)
     - clear, low active
     - A ``_29969_`` (``data_write`` with ``data_addr`` of ``CNT_CTRL``, the
       net that already feeds the counter clear), B ``hwdata_1__buffered20``,
       Y ``eco_lost_clear_n``
   * - ``spare_55_inv_0`` (``INVx2``)
     - ``align_lost``
     - A ``eco_align_lost_n``, Y ``eco_align_lost``
   * - ``spare_55_aoi`` (``AOI21x1``)
     - next state, low active, before the reset
     - A1 ``eco_align_lost``, A2 ``eco_lost_clear_n``, B ``eco_align_fall``,
       Y ``eco_align_lost_hold_n``
   * - ``spare_55_oai`` (``OAI21x1``)
     - ``align_lost`` next state with the reset
     - A1 ``_10421_`` (``hresetn`` inverted), A2 ``eco_align_lost_hold_n``,
       B the group's high tie, as before, Y ``eco_align_lost_next``
   * - ``spare_55_flop_1`` (``SDFHx1``)
     - ``align_lost``
     - D ``eco_align_lost_next``, QN ``eco_align_lost_n``
   * - ``spare_44_mux`` (``AO22x1``)
     - ``hrdata[11]`` next state
     - A1 ``_08879_`` (the release's next state of ``hrdata[11]``), A2 the
       group's high tie, as before, B1 ``_08714_`` (the read decode of
       ``STATUS``), B2 ``eco_align_lost_next``, Y ``eco_read_11_next`` to the
       D pin of ``u_regs.hrdata[11]``

Both flops store the true value, as the RTL's registers do, and their QN pins
give the inverted value to the logic, as the release's flops do. The
``OAI21`` with its B input high is a NOR of the inverted reset and the
inverted next state, so ``align_lost`` is low in every cycle in which
``hresetn`` is low. The ``AO22`` gives ``hresetn`` AND ``aligned_synced``, so
``aligned_last`` is low in those cycles too. The read path uses the next
state with the reset applied, and ``_08714_`` already holds ``hresetn``, so
the read equals the RTL's in every cycle.

``_08714_`` is the NOR of two OR gates whose inputs give
``hresetn && hsel && hready && htrans[1] && !hwrite`` and ``haddr[11:2] ==
3``, so it is high only for a read of ``STATUS``. No other register's read
sees bit 11. ``_08879_`` is zero for every ``STATUS`` read, since no other
field of ``STATUS`` has bit 11, so the OR in the ``AO22`` only adds the new
bit. The equivalence check proves all of this against the synthesized RTL.

``ID[7:0]`` moves to 0x02 as in release 1.3's rehearsal: the loads of bit 0
move from ``u_regs.u_revision.u_high_0`` to ``u_low_0``, those of bit 1 from
``u_low_1`` to ``u_high_1``.

Clock, reset and scan
---------------------

The register block has no clock gate. Synthesis gates only the enables of 8
to 72 bits of the units that hold words, and the bus registers' enables in
``u_regs`` are multiplexers. Every register of ``u_regs`` runs on the bus
clock behind the test clock multiplexer ``u_core_clock.u_bus_bypass.u_mux``,
whose leaves clock 19 to 24 registers each, some with lockup latches beside
them. The flops join ``clknet_leaf_19__07171_``, the leaf nearest group 55,
whose buffer (``BUFx8``) stands 2 um away. The leaf then clocks 25 registers,
against 23 before, and is the only leaf of the top above the tree builder's
cluster of 24. Sign-off's clock and electrical checks judge its slew and the
arrival at the new sinks, and the run record gives both.

The reset is built from the group's gates in the block's style, a
synchronous reset by ``hresetn``, as the RTL's registers have it. No flop of
the fix is left unknown after the first cycle of ``hresetn``: both D inputs
are low in that cycle whatever the other inputs are.

The block is full scan, so both flops join the chain that passes on their
leaf. ``u_regs.data_addr[0]``, on the same leaf, takes its scan input from
``u_regs.hrdata[1]``, also on the same leaf. The flops go between the two:
``hrdata[1]`` to ``flop_0``, ``flop_0`` to ``flop_1``, ``flop_1`` to
``data_addr[0]``. Each new link joins two flops of the bus tree's leaf 19, so
no lockup latch is needed and the chain's two lockups stay where they are.
Their scan enable is ``net411``, the repeater that drives ``data_addr[0]``'s.
The chain is chain 32, the top's first (``scan_in[32]`` to
``scan_out[32]``). It grows from 755 to 757 flops, and its inversion is
unchanged, since every scan flop inverts and two are added. The metal ECO
stage traces every chain from its input port to its output port on the
changed database and writes ``reports/scan_chains.rpt``, which the scan
simulation and the hand-off use.

Timing
------

The new paths are bus-clock paths of 2.5 ns, and the first trial of the stage
(t1, on a copy of release 1.3's routed top) timed them after extraction in
every mode at SS and FF:

.. list-table::
   :header-rows: 1

   * - Path through
     - Setup at SS
     - Hold at FF
   * - ``aligned_last`` D
     - +855 ps
     - +19.1 ps
   * - ``align_lost`` D
     - +632 ps
     - +39.7 ps
   * - the new scan links (``shift``)
     - +3,599 ps and more
     - +22.9 ps
   * - ``hrdata[11]`` D
     - +640 ps
     - +71.1 ps

These are the stage's own figures from one session with every mode and both
corners loaded. Sign-off's figures are those of the run record. Six nets of
the release are routed again whole, because a pin joins or leaves them: the
clock leaf ``clknet_leaf_19__07171_``, the scan enable ``net411``, the read
decode ``_08714_``, ``hresetn_buffered13``, the chain link ``_00002_`` and
``_08879_``. The router cannot keep a net's old wires and add a branch, since
fixed wires stall it, so every endpoint on those nets is timed again, and
sign-off times them all in every mode at both corners. A hold or
slew miss would be fixed with the spare groups' buffers and inverter pairs
only (``buf``, ``inv_1``, and an ``XOR2`` with one input on the low tie),
added to the change list in the same groups.

Layers
------

The reroute may use the top's routing stack, M2 to M7 for signal nets and M4
to M7 for the clock net, with the router's pin access on M1. Only the 26 nets
that the change list touches lose their wires and are routed again, and
every other wire of the release stays as it is. A trial that bounded the
fix's nets at M5, to keep M6, M7 and their vias out of the mask set, stopped
the detailed router at 48,771 violations: the router takes the release's own
wires above the bound as violations. So the fix keeps the full stack, and the
mask set is what the router used: the layers whose shapes differ between the
GDS of release 1.3 and release 1.4 (``make mask-set``). Every listed layer
must be a metal or via layer.

Checks
------

* ``equiv`` maps ``spare_55_flop_0`` to ``u_regs.aligned_last`` and
  ``spare_55_flop_1`` to ``u_regs.align_lost``, both with their true value
  in the flop and D to D. An undecided point fails the check. Scan is held
  off there, so the new scan links rest on the scan simulation.
* The stage checks the routed DEF and GDS of both levels against
  ``eco/release_1_3.sha256`` before it starts, and stops on any operation that
  adds, removes, moves or resizes a cell.
* The top's sign-off configuration names release 1.3's routed DEF in
  ``[frozen]`` and keeps ``base_layers``, ``pins``, ``pin_order`` and
  ``outline``. ``equiv`` proves the changed netlist against release 1.4's RTL
  synthesized whole, and ``rtl`` against the RTL itself.
* ``make mask-set`` lists the layers whose shapes differ, and fails on a file
  it cannot read and on a base layer that differs.
* ``make spare-check`` judges the changed top against the change list: the
  spares that it names are in use, every other spare is on its ties, no spare
  input is open, and the farthest cell from a free group is reported.
* The bench runs the new tests on the RTL and on the changed netlist, and the
  scan simulation shifts all 40 chains with the new length of chain 32.

Documents that the fix changes: the interface document (``STATUS[11]``,
``CNT_CTRL[1]``, ``ID``), the specification's DFT section (two spare flops are
in a chain now), and the integration notes (chain 32 of 757 flops,
37,032 scan flops over both levels, 140 spare flops left at the top, leaf 19
with 25 registers, and the mask set).
