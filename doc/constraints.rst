Amur-RTM constraints
====================

Each level has one constraint body, arranged by clock and interface, and a
small file per mode that sets the mode and reads the body. Every mode is
timed on the same layout. Times are in ps and loads in fF, the kit's units.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
     - Use
   * - ``constraints/amur_rtm.func64.sdc``
     - top
     - ``func64``
     - 64 GT/s, sign-off and layout
   * - ``constraints/amur_rtm.func32.sdc``
     - top
     - ``func32``
     - 32 GT/s, sign-off
   * - ``constraints/amur_rtm.shift.sdc``
     - top
     - ``shift``
     - scan shift, sign-off
   * - ``constraints/rtm_lane.func64.sdc``
     - partition
     - ``func64``
     - 64 GT/s, sign-off and layout
   * - ``constraints/rtm_lane.func32.sdc``
     - partition
     - ``func32``
     - 32 GT/s, sign-off
   * - ``constraints/rtm_lane.shift.sdc``
     - partition
     - ``shift``
     - scan shift, sign-off
   * - ``constraints/rtm_lane.views.sdc``
     - partition
     - ``views``
     - the partition's timing views for the top

Clocks
------

Every clock is defined on its port with the period of the specification's
clock table. Setup uncertainty is 3% of the period and hold uncertainty 10 ps
for every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func64``
     - ``func32``
     - ``shift``
   * - ``clk_core_a``
     - top
     - 1000
     - 1000
     - held low
   * - ``clk_core_b``
     - top
     - 2000
     - 2000
     - held low
   * - ``rxK_clk_pam4``
     - top
     - 1000
     - 1000
     - held low
   * - ``rxK_clk_nrz``
     - top
     - 2000
     - 2000
     - held low
   * - ``hclk``
     - top
     - 2500
     - 2500
     - held low
   * - ``scan_clk``
     - top
     - not defined
     - not defined
     - 10000
   * - ``clk_core``
     - partition
     - 1000
     - 2000
     - 10000
   * - ``rx_clk_pam4``
     - partition
     - 1000
     - 1000
     - held low
   * - ``rx_clk_nrz``
     - partition
     - 2000
     - 2000
     - held low

Sources A and B come from one PLL, so paths between them are timed as
synchronous paths. No generated clock is used.

Mode selection
--------------

Each clock switch is set by case analysis on the output of one enable flop
inside ``rtm_clock_switch``: the switch inside ``u_core_clock`` at the top and
``u_clock`` in the partition. Only the deselected side's enable is held low
(its flop's ``QN`` at 1). The selected side's enable stays free, so its clock
gate's enable check remains timed. Holding an enable high would also stop every
edge through the kit's clock gate in OpenSTA, which would leave the layout flow
with unclocked registers.

.. list-table::
   :header-rows: 1

   * - Pin or port
     - ``func64``
     - ``func32``
     - ``shift``
   * - ``enable_b`` of the switch (``QN``)
     - 1
     - free
     - free
   * - ``enable_a`` of the switch (``QN``)
     - free
     - 1
     - free
   * - ``test_mode``
     - 0
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1
   * - functional clock ports
     - clocks
     - clocks
     - 0

In ``shift`` the bypass in every switch passes the scan clock (``clk_core`` in
a partition), so the switches' own flops are the only registers left without
a clock. They stay out of the scan chains.

The ``views`` mode defines both receive clocks and ``clk_core`` at 1000 ps and
holds neither the switch enables nor ``test_mode``, so every receive register
sees all three clocks. The partition's timing views then carry arcs for every
top-level mode: receive data against ``rx_clk_pam4``, ``rx_clk_nrz`` and
``clk_core`` (the scan clock in ``shift``), and the scan ports against
``clk_core``. It leaves out the input drivers, because the timing model would
add a driver's delay to every arc.

Receive clocks at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Both receive clocks of a lane toggle in every functional mode, and the lane's
clock switch inside the partition passes exactly one of them to the receive
registers. The top sees the partition only through its timing view, which has
no case analysis, so without more constraints ``rxK_data`` on
``rxK_clk_nrz`` would be checked against the PAM4 arcs in ``func32`` (and PAM4
data against the NRZ arcs in ``func64``). Those checks stand for no path in
the layout, and they failed ``func32`` by 90 ps at placement.

Each functional mode therefore disables, on every partition instance, the
view's check arcs from the deselected receive clock (``rx_clk_nrz`` in
``func64``, ``rx_clk_pam4`` in ``func32``) to ``rx_valid`` and each bit of
``rx_data``. This is the top's counterpart of the partition's case analysis on
the switch enables. The arcs of ``lane_rate`` stay, because both sides'
synchronizers in the switch run on the raw receive clocks in every mode.

The view also checks receive data against ``clk_core``, which reaches the
receive registers through the partition's scan bypass only while
``test_mode`` is high. The functional modes disable those arcs as well. Left
in, they timed the PHY's receive data against the core clock's arrival inside
the partition and failed hold by 474 ps.

Clock groups between ``rxK_clk_pam4`` and ``rxK_clk_nrz`` would cut the same
checks, but sign-off counts the cut paths as crossings without a bound,
because the switch that makes the clocks exclusive is hidden in the view. A
view per mode would need no exception, but sign-off takes one Liberty view
per corner for a hardened block, and every functional mode must define both
receive clocks.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, through the
sign-off procedure ``at_mean_arrival``. Minimum delays are 0 everywhere.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock (``func64``, ``func32``, ``shift``)
     - Outside share
   * - ``rxK_valid``, ``rxK_data``
     - ``rxK_clk_pam4``, ``rxK_clk_nrz``, ``scan_clk``
     - 40% input
   * - ``txK_valid``, ``txK_data``
     - ``clk_core_a``, ``clk_core_b``, ``scan_clk``
     - 45% output
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``, ``hclk``, ``scan_clk``
     - 55% input
   * - AHB-Lite outputs
     - ``hclk``, ``hclk``, ``scan_clk``
     - 55% output
   * - ``scan_in``, ``scan_out``
     - ``clk_core_a``, ``clk_core_b``, ``scan_clk``
     - 40% each way

The receive, transmit and AHB-Lite shares are the specification's. A receive
clock reaches no register of the top, only its partition's pin, so the
receive budgets count from the clock at the port. The partition's receive tree
runs about 300 ps from that pin, and its views ask for 145 ps of hold at the
slow corner and 77 ps at the fast one on every receive pin, which the layout
meets with delay cells on the receive nets.
``hresetn`` is released on a rising edge of ``hclk`` and is timed as a bus
input.

Partition
~~~~~~~~~

Every partition port is registered inside the partition, and every top signal
to or from a partition is registered in the top. A top-side path therefore runs
from a register in one level to a register in the other within one core cycle.
It is split so that the two budgets add up to exactly one period: the top takes
60% (its register, the wire from the lane slice across the channel, and the
skew between the top's and the partition's clock) and the partition takes 40%
(pin to its port register). At 1 GHz the partition's 400 ps holds a
clock-to-output of about 60 ps, a port buffer, the setup time and the 30 ps of
uncertainty with margin.

On the PHY side the top's receive budget is 40% at its port. The partition
lies directly behind its PHY pins, so the top adds only a port buffer and a
short wire, for which 5% of the period is kept (50 ps at 1 GHz). The partition
takes 45% outside for receive data. Transmit data gets 45% at the top and
therefore 50% at the partition.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock (``func64``, ``func32``, ``shift``)
     - Outside share
   * - ``rx_valid``, ``rx_data``
     - ``rx_clk_pam4``, ``rx_clk_nrz``, ``clk_core``
     - 45% input
   * - ``tx_valid``, ``tx_data``
     - ``clk_core``
     - 50% output
   * - ``core_rst_n``, ``txc_*``, ``dsk_pop``, ``dsk_flush``, ``dsk_skip``,
       ``dsk_blame``, ``scan_in``
     - ``clk_core``
     - 60% input
   * - ``rxc_*``, ``dsk_ready``, ``dsk_marker``, ``dsk_head``, ``dsk_fill``,
       ``dsk_error``, ``sts_*``, ``scan_out``
     - ``clk_core``
     - 60% output

Drivers, loads and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and every
output carries 10 fF. Cells and nets are derated by 5% early and late. The
SRAM has a typical view only and is derated by 10% at every corner, so its
figures are estimates.

Exceptions
----------

Crossings and asynchronous inputs are bounded with
``set_max_delay -ignore_clock_latency`` and have no hold check
(``set_false_path -hold`` on the same paths). The bound is one period of the
fastest clock, 1000 ps, so the bits of a Gray pointer arrive within one cycle
of each other and held data settles before the two-flop synchronizer that
qualifies it lets it be used. A path from the top into a partition's
synchronizer is split as 500 ps at the top to the partition pin and 500 ps
inside. Each exception names the clock it starts from and the synchronizer
first stages or held registers it ends at, so paths inside one clock keep
their setup and hold checks. No clock groups and no full false paths are used.

Two asynchronous inputs feed nothing but a synchronizer: ``lane_rate`` in the
partition and ``rxK_rst_n`` at the top. The layout flow's check counts such an
endpoint as unconstrained unless some arrival there is clocked, whatever bound
it has. In the functional modes each of these inputs therefore gets an input
delay of 0 against both receive clocks of its lane. The bound still replaces
the setup check and hold stays cut, so the delay changes no figure.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Bound
     - Reason
   * - partition
     - ``rx_rst_n``, ``cfg_enable``, ``lane_rate``, ``lane_id``
     - any
     - 500
     - reset synchronizer, enable and rate synchronizers; ``lane_id`` is tied
       at the top
   * - partition
     - receive clocks
     - first stages of the write-pointer, handshake, lock, realign and live
       synchronizers
     - 1000
     - Gray pointer and levels through two-flop synchronizers
   * - partition
     - receive clocks
     - crossing FIFO read registers (``rd_kind``, ``rd_skp_count``,
       ``rd_data``)
     - 1000
     - words read only behind the synchronized write pointer
   * - partition
     - ``clk_core``
     - first stages of the read-pointer, handshake, live and blame
       synchronizers
     - 1000
     - Gray pointer and levels through two-flop synchronizers
   * - partition
     - one receive clock
     - the other side's enable synchronizer in the lane switch
     - 1000
     - the receive clocks are asynchronous to each other
   * - top
     - ``core_rst_n``
     - any
     - 1000
     - reset synchronizer
   * - top
     - any
     - ``u_laneK/rx_rst_n``
     - 500
     - reset synchronizer inside the partition
   * - top
     - the deselected receive clock's pin of ``u_laneK``
     - ``u_laneK/rx_valid``, ``u_laneK/rx_data``
     - arc disabled
     - the lane's clock switch passes only the mode's receive clock
   * - top
     - the ``clk_core`` pin of ``u_laneK``
     - ``u_laneK/rx_valid``, ``u_laneK/rx_data``
     - arc disabled in ``func64`` and ``func32``
     - the scan bypass passes ``clk_core`` to the receive registers only in test
   * - top
     - ``hclk``
     - ``u_laneK/cfg_enable``, ``u_laneK/lane_rate``
     - 500
     - synchronizers inside the partition
   * - top
     - ``hclk``
     - first stages of the core switch's select, link enable and snapshot
       request synchronizers
     - 1000
     - levels through two-flop synchronizers
   * - top
     - ``hclk``
     - core copies of the configuration
     - 1000
     - the bus side holds the values from a cycle before the link enable
       rises until after it falls, and the copies load last one core cycle
       after its synchronizer first takes the rise, at least 3.5 ns after
       the last change
   * - top
     - ``hclk``
     - counters, through the clear
     - 1000
     - the clear is held from a cycle before each snapshot request until its
       acknowledge, also through ``hresetn``, and the counters take it at
       least 4.5 ns after it settles
   * - top
     - core sources
     - first stages of the acknowledge and status synchronizers
     - 1000
     - levels through two-flop synchronizers
   * - top
     - core sources
     - bus counter registers and read data
     - 1000
     - counter snapshot, used only behind the synchronized acknowledge
   * - partition
     - ``clk_core``
     - scan inputs behind a lockup latch
     - 1000
     - scan path only, ``scan_en`` is 0
   * - partition
     - receive clocks
     - scan inputs behind a lockup latch
     - 1000
     - scan path only, ``scan_en`` is 0
   * - top
     - ``hclk``
     - scan inputs behind a lockup latch
     - 1000
     - scan path only, ``scan_en`` is 0
   * - top
     - core sources
     - scan inputs behind a lockup latch
     - 1000
     - scan path only, ``scan_en`` is 0

Functional exceptions are set only in ``func64`` and ``func32``. In ``shift``
every register is on one scan clock and is timed normally, with one exception
at the top. The first stages of the synchronizers between the bus tree and
the core tree (the link enable and rate select pins of the partitions, the
core switch's select, link enable, snapshot request, acknowledge and status)
take no hold check in ``shift``. The two trees meet the scan clock about
130 ps apart, and hold repair for that mode alone put five buffers on the
link enable's shared driver, which left its functional path to partition 0
at +5.9 ps of its 500 ps bound. Every scan flop selects its scan input while
``scan_en`` is 1, and ``shift`` holds ``scan_en`` at 1, so these data pins
carry nothing in that mode. Sign-off counts this as a false path inside one
clock and asks for the project's evidence. It is the scan shift simulation of
the routed netlists (``make top-scan-sim``): the top's synchronizer first
stages (``u_link_sync``, ``u_counters.u_sync_req``, ``u_regs.u_sync_ack``,
``u_regs.u_sync_status``) and each partition's ``u_rx_enable.stage1`` sit in
the scan chains, whose streams arrive whole at the scan outputs, so each took
its scan input at every shift. Whether their data inputs changed during that
run was not checked. The core switch's own
synchronizers and the lane switches' are in no chain and have no clock in
``shift``.

Scan chains change tree only through a lockup latch on the launching tree
(``scan_lockup_CHAIN_N``), which drives the scan input of the first register
on the next tree. In the functional modes ``scan_en`` is held at 0, so these
paths carry no data, yet without an exception they are timed as 1 GHz
transfers between asynchronous clocks and repaired for hold. Each partition
has four such scan inputs on its receive tree and four on its core tree, and
the top has eight on ``hclk`` and eight on the core tree. The exceptions run
from the other tree's clock to the scan inputs that the latches drive, so they
match these paths (8 in each partition, 16 at the top) and no other. A form
that named the latches' outputs with ``-through`` found no path in the
sign-off's exception audit, and failed it. Synthesis and the floorplan see no latch, since
the chains are stitched after placement, and the exceptions are then left
out.
