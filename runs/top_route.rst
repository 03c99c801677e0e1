Top clock tree, routing and sign-off
====================================

The top was synthesized against the routed partition's slow-corner view,
placed around eight instances of the routed partition's abstract, given its
clock trees, repaired in every mode at the slow and fast corners, routed to
M7, filled and streamed to GDS with the partition's GDS in each instance
(``make top-final``), and then signed off whole. The partition's own run
passed sign-off on the same GDS.

.. image:: ../doc/amur_rtm.png
   :width: 600

Clock trees
-----------

The tree builder met each partition's ``clk_core`` pin earlier than the top's
registers by the latency of the partition's view, so the partitions' registers
and the top's stand together at the end of the tree. The SRAM clock pins, kept
off the tree while it was built, hang on the nearest leaf of the register tree,
5.7 to 24.9 um away.

.. list-table::
   :header-rows: 1

   * - Sinks of the core tree, from the switch output
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - top registers
     - 466.0
     - 65.0
     - 244.6
     - 42.8
   * - SRAM clock pins
     - 470.3
     - 29.1
     - 251.2
     - 29.0
   * - partition ``clk_core`` pins
     - 226.1
     - 17.4
     - 123.4
     - 16.9

With about 210 to 225 ps inside the partition at the slow corner, the
partitions' registers end about 420 to 450 ps below the switch, against 466 ps for
the top's own, within the 600 ps and the 100 ps of skew that the core clock
allows.

The first tree buffered each receive clock, whose port stands 2 um below its
partition pin, through the strip behind the partitions: 174 um of wire, 73 ps
of slew, and one net (``rx2_clk_nrz``) left open by the router. The receive
clocks are now left out of the tree builder's work. Hold repair in that run
also put 1,900 buffers on the PHY nets, against a miss that buffers cannot
close (below), so those nets are now held as wired.

Routing
-------

Global routing ended with no overflow. The repairs on routed wires rerouted
the changed nets with a few gcell edges over capacity (12 tracks at most), and
the detailed route closed them with no violation. The final database has
4,278 hold buffers, 266 clock buffers and 36 port buffers.

Sign-off
--------

DRC (no marker beyond the 76,751 that stock blocks have too), LVS, levels
(the partition's own run passed on the same GDS), routing, placement, grid,
static IR drop (0.67% against the top's 2.0%), power (124.4 mW, 102.9 mW of it
in the SRAMs' typical-only view), setup at every mode and corner, and the
bench passed. The failures::

    FAIL  slack        fail hold/func64/SS: -0.47406 ns, rx0_valid to u_lane0/rx_valid;
                       520 of 13641 endpoints miss
                       fail hold/shift/FF: -0.016815 ns, rx0_data[42] to u_lane0/rx_data[42]
    FAIL  sdc          fail input_delay/func64: rx0_data[0], ... and 517 more: [-0.5212, -0.1212] ns
                       against the mean clock arrival at SS (min at most 0, max at least 0.4)
    FAIL  electrical   fail port_buffers: 1051 ports meet logic with no buffer or pad between
    FAIL  structure    latch (16 lockup latches), constant_output (hreadyout, hresp),
                       unread_input (29 bus inputs)
    FAIL  crossings    unlisted u_deskew.confirmed to u_regs.u_sync_status.stage1[8]; reset and
                       synchroniser entries that reach partition pins, which the check takes for
                       no flip-flop
    FAIL  clocks       fail slew/func64/TT: 75.906 ps (at most 60), u_slice0.write_delay[10]$_DFF_P_/CLK;
                       199 of 5973 pins over
    FAIL  goals        fail bench_max_min_fill_latency_cycles: 19 (at most 8)
    ERROR record       runs/signoff.csv has no row for amur_rtm

The hold and sdc failures have one cause, which lies in the constraints. The
top has no register of its own on a receive port, so its SDC reads the receive
budgets against the ideal clock, while the partition's registers sit about
520 ps down the partition's receive tree at the slow corner. Sign-off measures
the input delays against those registers' mean arrival and finds them 521 ps
early, and the partition's view then asks for 170 ps of hold against the
receive clock. The view also carries ``clk_core`` checks at ``rx_valid`` and
``rx_data``, through the partition's scan bypass, which the functional modes
time as well (the -474 ps). Both go once the top's receive budgets count from
the partition's registers. Buffers on the PHY nets could not close this, and
would cost the receive setup, so the flow holds those nets as wired.

The clock slew miss was the flow's. The SRAM clock pins had been hung straight
on the nearest leaf nets, and their load slowed the edges of every register on
those leaves. Each SRAM's two pins now hang behind a ``BUFx4`` of their own on
that leaf. That layout, rebuilt from the tree on, was checked with
``--only clocks,slack,electrical``: the clock checks pass, slack and
electrical fail only on the pending items (1,048 unbuffered ports, hold
-474.6 ps at the same pins), clock slew is 29.4 ps at the typical corner, and
setup is +19.9 ps at worst (func32 SS). The whole run was
not repeated on this layout.

.. list-table::
   :header-rows: 1

   * - Core tree from the switch, slow corner
     - SRAM pins on the leaves
     - SRAM pins behind a buffer
   * - top registers, insertion and skew (ps)
     - 466.0, 65.0
     - 438.4, 29.6
   * - SRAM clock pins, insertion and skew (ps)
     - 470.3, 29.1
     - 569.9, 15.9
   * - partition pins, insertion and skew (ps)
     - 226.1, 17.4
     - 226.8, 18.2

The SRAMs are now clocked about 130 ps after the registers beside them, which
the read paths carry within their setup slack. The lockup latches are now listed under ``[[allow]]``. The other
items stand in ``signoff/pending`` with their owners.

Port buffers at the top
-----------------------

A second layout put a buffer behind each PHY input and ahead each PHY output,
with a band of rows (2.16 um) under the partitions to hold them. Placement
lengthened those nets with maximum-length and rebuffering cells (a
``rx5_data[3]`` path passed 14 cells), hold repair added 3,044 buffers against
the miss above, and setup fell to -68.5 ps after the tree and -127 ps at
global route, where the flow stops. The change was taken back and the
signed-off layout is the first one. The port buffers wait for the constraints
fix, after which the PHY nets need no hold padding.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Hold buffers
     - Unbuffered ports
   * - first, signed off
     - +25.9 (func32 SS)
     - -474 (func64 SS)
     - 4,278
     - 1,051
   * - with port buffers and a band
     - -127 at global route
     - -396 at global route
     - 3,044 at the tree
     - not routed

Slack of the signed-off layout at each mode and corner, in ps:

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
     - +43.6
     - +117.1
     - +150.6
     - -474.1
     - -337.4
     - -263.4
   * - ``func32``
     - +26.4
     - +85.8
     - +119.3
     - -473.3
     - -336.6
     - -262.4
   * - ``shift``
     - +686.3
     - +628.7
     - +596.8
     - +3.7
     - -6.4
     - -16.8

Every hold miss lies at a partition's receive pins.
