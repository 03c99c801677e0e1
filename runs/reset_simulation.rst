Reset simulation
================

The placed netlists were run in four states from X with the clocks at their
func64 periods (core and PAM4 receive clocks 1 ns, NRZ 2 ns, ``hclk``
2.5 ns). Every reset is held for 32 core cycles and released, and the clock
switches, which have no reset, settle by themselves within a few cycles. The
control outputs are then sampled on every core cycle, first while the link
is idle and then under traffic (an ALIGN word, a SKP set of three and four
flits of pseudo-random words, repeated). Any unknown sample fails
(``make lane-reset-sim top-reset-sim``).

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
     - Idle, unknown / samples
     - Traffic, unknown / samples
     - Run time
   * - ``rtm_lane``
     - ``tx_valid``, ``rxc_valid``, ``dsk_ready``, ``dsk_marker``,
       ``dsk_error``, ``sts_locked``, ``sts_realign``
     - 0 / 300
     - 3,428 / 700 (fails)
     - 4 s
   * - ``amur_rtm``
     - ``tx0_valid`` to ``tx7_valid``, ``hreadyout``, ``hresp``
     - 0 / 304
     - 0 / 702
     - 6 s

Data outputs may stay unknown and are not judged: ``tx_data``,
``rxc_data``, ``rxc_kind`` and ``rxc_skp_count`` at the partition,
``txK_data`` and ``hrdata`` at the top, and ``scan_out`` at both. They come
from registers without reset (pipeline, FIFO and SRAM words) and are only
read where a valid flag says so. ``scan_out`` carries the last flop of each
chain, which is such a register in functional modes.

The partition fails under traffic. After the first word arrives,
``u_aligner.state`` becomes unknown, and ``sts_locked``, ``sts_realign``,
``dsk_ready``, ``dsk_marker`` and ``dsk_error`` follow and stay unknown to the
end of the run::

    RESET output dsk_ready unknown in 681 samples
    RESET output dsk_error unknown in 689 samples
    RESET output sts_locked unknown in 689 samples

The aligner registers ``match`` every cycle from the window of ``word`` and
``previous``, and ``match_valid`` follows ``word_valid`` alone. The first
valid compare therefore reads ``previous`` before any word has been loaded
into it, and in four states ``found`` is unknown, which the lock state
machine keeps. In silicon ``previous`` holds an arbitrary value, so that
compare can also find a false ALIGN. The fix belongs in the aligner: either
qualify ``match_valid`` with a second valid word, or reset ``previous``. The
top shows no unknown at its own ports because its transmit side and bus do
not depend on the lanes' status within the run, although its ``STATUS``
register reads unknown lock bits after the link comes up::

    TRAFFIC rate 0 locked xxxxxxxx aligned x tx_valid 11111111 at 1037800

``make sims-selftest`` leaves the D input of ``u_tx.tx_valid`` undriven in a
copy of the partition's netlist, and the check fails on ``tx_valid`` from
the first idle sample::

    RESET output tx_valid unknown in 1000 samples
    CHECK FAIL: 300 samples with an unknown control output, idle

Only the placed netlists were run. Each reset alone in mid-traffic is left to
the RTL testbenches.
