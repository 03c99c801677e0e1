Lane partition clock tree, routing and sign-off
===============================================

The placed partition was given its clock trees, repaired in every mode at the
slow and fast corners, routed to M6, filled and streamed to GDS
(``make lane-final lane-abstract``), and then signed off whole.

.. image:: ../doc/rtm_lane.png
   :width: 200

Clock trees
-----------

The first tree was built from every clock source with the stock settings. The
core tree took in the lane tree behind the scan bypass (3,882 sinks, 290 to
303 ps), and the switch's own flops were delayed to the lane tree's latency
behind their own clock gate (path depth 3 to 10). The switch enable then
reached its clock gate 330 ps late::

    Clock rx_clk_pam4
     337.94 source latency u_clock.u_switch.enable_a$_DFF_P_/CLK ^
     -32.80 target latency u_clock.u_switch.u_gate_a/CLK ^
    worst slack max -175.00

The switch's flops and the bypass pin ``u_clock.u_switch.u_bypass.u_mux/B1``
are now taken off their nets while the trees are built. Each flop goes back on
the net of its side's clock gate, and the bypass on the ``clk_core`` port. A
receive clock left with its few sinks on the port gets one buffer, so that
every clock has a tree.

A second run showed the tree 94 to 100 ps long by the builder's estimate and
205 to 238 ps by the slow corner's timing. The session held both corners'
libraries without scenes, and such a session times with the last library
read, which was the fast one. The slow corner is now read last, so the tree is
built on slow-corner delays.

The builder's skew bound is 0, which keeps the balanced tree through the
repairs that follow. The tree uses ``BUFx12`` at the root, ``BUFx4`` to
``BUFx12`` below, with clock wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - core
     - ``clk_core`` port
     - 225.4
     - 15.9
     - 118.0
     - 10.1
   * - lane, both rates
     - switch output
     - 160.6
     - 15.2
     - 84.5
     - 11.4

Insertion counts from the root to the latest register, with the port's
``BUFx4`` driver, so the partition's share of the core clock's 600 ps is about
225 ps at the slow corner. Its views give the top 211 to 250 ps
(``max_clock_tree_path`` of ``clk_core`` at the slow corner, over the input
slews), without the driver.

Hold and routing
----------------

Hold is repaired with 6 ps in hand at every scene, for the flat timing of the
top. Of the 687 hold buffers in the final netlist, most stand on scan inputs,
where neighbouring flops of a chain meet at the fast corner. Global routing
left no overflow, and the detailed route ended with no violation after five
passes.

Sign-off
--------

The first whole run failed on three items that were the flow's::

    FAIL  structure    fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
    FAIL  electrical   fail port_buffers: 78 ports meet logic with no buffer or pad between: cfg_enable, ...
    ERROR record       runs/signoff.csv has no row for rtm_lane

The lockup latches of the scan stitching are now listed under ``[[allow]]``.
Every input port that meets logic gets a ``BUFx2`` at its pin after the scan
stitching, held against repair (148 ports), and the run was recorded with
``--record``. The second run left one failure, which is not the layout's::

    FAIL  crossings    fail synchroniser/u_crossing.write_gray*: u_crossing.read_gray[0] to
          u_crossing.u_sync_read_pointer.stage1[0]: logic between stage 1 and stage 2 takes
          u_crossing.write_run (a clear or an enable goes under gated_by), ... and 5 more

It stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - verdict
     - FAIL: structure, electrical, crossings, record
     - FAIL: crossings
   * - setup slack func64 SS (ps)
     - +93.2
     - +97.5
   * - hold slack FF (ps)
     - +8.3
     - +5.9
   * - cell area (um2)
     - 2,372.2
     - 2,351.6
   * - utilization
     - 66.5%
     - 65.9%
   * - wire length (um)
     - 93,902
     - 94,078
   * - router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass

Slack of the second run at each mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func64``
     - +97.5
     - +194.2
     - +232.6
     - +31.2
     - +18.1
     - +5.9
   * - ``func32``
     - +112.8
     - +234.5
     - +302.1
     - +31.2
     - +18.1
     - +5.9
   * - ``shift``
     - +124.0
     - +249.4
     - +313.8
     - +31.5
     - +18.1
     - +5.9

Clock slew at the registers is 24.9 ps at the typical corner, port skew
18.6 ps, static IR drop 0.22% against the partition's 1.0%, and power
7.33 mW. The drc deck ran on 36 of the die's 45 windows. Utilization rose
from 62% at placement to 65.9%, mostly by the clock and hold buffers.

The synthesized netlist grew from 10,978 to 11,021 cells between the runs,
after an RTL update, and the whole flow was rerun on it.
