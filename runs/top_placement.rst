Top placement
=============

The top was synthesized with the placed partition's slow-corner view and the
kit's SRAM view, floorplanned around the eight partitions and SRAMs, given its
grid and scan flops, placed, stitched and repaired (``make top-place``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - own cells after synthesis
     - 27,761, of which 5,955 registers, beside 8 partitions and 8 SRAMs
   * - own cell area after synthesis
     - 4,248.4 um2
   * - threshold flavors after synthesis
     - RVT 92.8%, LVT 4.4%, SLVT 2.7%
   * - core
     - 375.84 x 120.96 um (die 380.16 x 125.28 um)
   * - partition row
     - 8 x 43.20 um with 4.32 um channels
   * - logic strip behind the partitions
     - 34.56 um, set by the SRAMs' height
   * - scan flops
     - 5,943 in 8 chains of 742 to 744, 2 lockup latches each

Supply grid
-----------

With a grid of their own over each partition, the M7 straps there ended at the
partition's edge, and the grid check found both supply nets in eight parts:
the strip's grid with 2,319 cells and the SRAMs, and one part for each of
partitions 1 to 7, whose supply pins reached nothing else. The core's M7 straps now cross the partitions, and each partition's grid only
adds the M6 to M7 vias onto its supply pins. Both nets are whole.

Scan chains
-----------

Chains that began on the bus clock's tree made ``scan_in`` to the first flop a
path from the core clock to ``hclk`` in func32::

    scan_in[32] -> u_regs.hrdata[6] (SI)   slack -399.1

Chains now open and close on the core switch's tree, and func32 TNS fell from
-6,233 ps to -690 ps in the same run.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst slack (ps)
     - TNS (ps)
   * - func64
     - +113.3
     - 0
   * - func32
     - -66.8
     - -534.8
   * - shift
     - +491.6
     - 0

The latest func64 path runs from the syndromes to the FEC decoder's logarithm
lookup (``u_syndrome.s0[16]`` to ``u_decode.ratio[17]``). Every func32 miss is
``rxK_valid`` into partition K, checked against the partition view's PAM4
arcs, which stay live in func32 because the view keeps both receive clocks.

Open items
----------

``make top-check`` fails: ``u_laneK/rx_rst_n`` is unconstrained at all eight
partitions. Figures that rest on the SRAM's typical-only view are estimates.
Clock tree, routing and hold are not run.
