Constraints at placement
========================

The placements left three constraint faults: two open endpoints in the
partition, eight at the top, and a ``func32`` miss at the top on every receive
port. Both levels were rebuilt with the corrected constraints (``make
lane-place top-place``). The partition's views now come from its routed
database, so the top's figures below rest on those views.

Open endpoints
--------------

``lane_rate`` drives only the first stages of the lane switch's two
synchronizers, and ``rxK_rst_n`` at the top drives only the partition's reset
synchronizer. Both already had a bound and no hold check, yet the layout
flow's check listed the endpoints as unconstrained::

    u_clock.u_switch.u_sync_a.stage1[1]$_DFF_P_/D
    u_clock.u_switch.u_sync_b.stage1[1]$_DFF_P_/D
    u_lane0/rx_rst_n ... u_lane7/rx_rst_n

The check wants a clocked arrival at each endpoint, and a bound from a port
without an input delay does not give one (a bound ending at the pins did not
either). In the functional modes both inputs now count from the lane's two
receive clocks with a delay of 0. The bound still replaces the setup check,
so the paths keep their slack (+413 ps for ``lane_rate``, +492 ps for
``rx0_rst_n``).

Receive ports in func32
-----------------------

The partition's view carries checks against both receive clocks, so the top
timed NRZ data against the PAM4 arcs::

    rx0_valid (rx0_clk_nrz) -> u_lane0 (rx0_clk_pam4)   -90.1

Logically exclusive clock groups between each lane's two receive clocks
removed the miss, but sign-off's early run failed them, because it counts the
cut paths as crossings without a bound when the switch is hidden in a view::

    fail crossings/func32: rx0_clk_nrz to rx0_clk_pam4: no bound on the paths
    to u_lane0/rx_data[0], u_lane0/rx_data[10] and 64 more

Each functional mode now disables the view's checks from the deselected
receive clock to ``rx_valid`` and ``rx_data`` on every partition, which is
what the lane switch's case analysis does inside the partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - open endpoints, partition (``func64``, ``func32``)
     - 2, 2
     - 0, 0
   * - open endpoints, top (``func64``, ``func32``)
     - 8, 8
     - 0, 0
   * - top ``func64`` worst slack (ps)
     - +110.8
     - +115.2
   * - top ``func32`` worst slack (ps)
     - -90.1
     - +116.5
   * - top ``func32`` TNS (ps)
     - -720.7
     - 0
   * - top ``shift`` worst slack (ps)
     - +491.6
     - +492.4
   * - partition worst slack, every mode (ps)
     - +115.8
     - +115.8

The top's worst ``func32`` paths are now scan paths (``u_counters.counts[4][7]``
at its scan input, +116.5 ps). ``rx0_valid`` keeps +963 ps against the NRZ
clock.

Unchecked
---------

``make top-check`` still fails: the timer writes a warning about the
partitions' tied pins (``lane_id``, ``scan_en``, ``test_mode``) into the same
report as the endpoint check, and the check fails on any text there. With a
timing update ahead of the check the report is empty. The view's checks from
``clk_core`` on the receive pins, which stand for the scan bypass, stay timed
in the functional modes (+783 ps in ``func32``). Hold is not judged at
placement. With ideal clocks and a minimum input delay of 0, ``scan_in``
straight into a scan input misses hold by about 10 ps in ``shift`` at both
levels, which hold repair after the clock tree is expected to mend.
