Placement with a setup margin
=============================

These runs follow an RTL update that brought the partition to 10,978 cells
(3,884 registers, 1,878.3 um2) and the top to 27,794 cells of its own (5,955
registers, 4,254.1 um2). The partition's core became 42.768 x 84.240 um and
the top's die 393.98 x 129.60 um.

With repair aiming at zero slack, the top met func64 by only 34 ps, on the
path from the syndromes to the FEC decoder's logarithm lookup::

    clk_core_a u_syndrome.s0[16] -> u_decode.ratio[17]   34.2

A clock tree will take some of that in skew, so both levels now repair setup
with 50 ps in hand.

.. list-table::
   :header-rows: 1

   * - Level
     - Margin (ps)
     - func64 worst slack (ps)
     - func32 worst slack (ps)
     - Design area (um2)
   * - ``amur_rtm``
     - 0
     - +34.2
     - -90.1
     - 38,393
   * - ``amur_rtm``
     - 50
     - +100.0
     - -90.1
     - 38,383
   * - ``rtm_lane``
     - 0
     - +151.0
     - +173.1
     - 2,249
   * - ``rtm_lane``
     - 50
     - +115.8
     - +115.8
     - 2,247

The design area of the top counts the partitions and SRAMs. The partition's
worst slack with the margin is the 500 ps bound from the tied ``lane_id`` to
the descrambler's LFSR seed load, which repair does not work on; its register
paths keep +145 ps (``u_tx.u_lfsr.state[13]`` to ``u_tx.tx_data[63]``) and
+149 ps (``u_descrambler.u_lfsr.state[3]`` to ``u_descrambler.out_data[44]``).
The top's worst func64 path is now a scan path into a lockup latch
(``u_slice3.txc_data[54]`` to ``scan_lockup_2_0``, +100 ps), which functional
modes time because ``scan_en`` holds only the flops' multiplexers.

A later run on updated top RTL (27,747 cells of its own, 5,957 registers)
gave +110.8 ps in func64, again between the syndromes and the decoder
(``u_syndrome.s0[5]`` to ``u_decode.ratio[0]``), with the same func32 misses.
Both placed netlists prove equal to their synthesized netlists with
``scan_en`` held low (``make lane-equiv top-equiv``).

The top's func32 misses are all ``rxK_valid`` into partition K against the
view's PAM4 arcs, as before. Clock tree, routing and hold are not run.
