Verification
============

Both levels have a self-checking testbench written from the specification
and the reference model. The sign-off command runs each bench in Verilator on
the RTL and on the netlists, and draws its mutants from the RTL.

Top bench
---------

``tb/amur_rtm_tb.sv`` drives eight receive PHYs, each with its own clocks,
clock offset, bit offset and skew, and an AHB-Lite master. It rebuilds flits
from the eight transmit lanes, descrambles them, checks every SKP ordered set
for legal form, and compares every delivered flit with the expected one, in
order, with no loss and no duplicate. Expected flits come from the model's
cases in ``tests/cases`` or from the bench's own functions in
``tb/rtm_tb_pkg.sv``, which agree on all 432 case flits.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload64``
     - 400 flits at 64 GT/s, counters exact, register access rules, a
       transfer held by ``hready`` low; prints ``cycles_per_flit``
   * - ``workload32``
     - the same at 32 GT/s
   * - ``minfill``
     - ``FIFO_TARGET`` 0; prints ``port_to_port_min_fill_latency_cycles``
   * - ``errors``
     - the model's cases: an error at each of the 256 byte positions, one
       error in each codeword, double errors, CRC errors alone; counters exact
   * - ``ppm_plus``, ``ppm_minus``
     - +3,000 and -3,000 ppm, SKP words dropped and added, one-word sets
   * - ``skew``
     - the skew that the specification derives for the deskew depth
   * - ``resets``
     - core, fabric and each lane's receive reset alone in mid-traffic, an
       access or transfer in the first cycle after each, counter clears that
       meet increments, counters zero after reset
   * - ``slip``
     - one-bit slips on two lanes, recovery and counters
   * - ``rate_switch``
     - 64 to 32 to 64 GT/s under traffic, no corrupted flit, relock time
   * - ``os_damage``
     - one damaged symbol in every ordered-set word
   * - ``lock_loss``
     - two damaged symbols in a SKP word and an ALIGN inside a flit on each
       lane in turn, the 128-flit loss of lock

``cycles_per_flit`` counts transmit-side core cycles between the first beats
of the first and last flit of an unbroken run of at least 32 flits with no
ordered set, divided by the flits between them.
``port_to_port_min_fill_latency_cycles`` is the worst port-to-port time from a
flit's last word on its latest lane to its first transmitted beat, less the
specified depths of the partition's receive path (8 lane cycles and 5 core
cycles) and transmit path (2 core cycles). The bench sees only the ports, so
the figure still holds the deskew residence and the crossing phase, and reads
19. Sign-off reports it with no limit.

Latency at minimum fill
~~~~~~~~~~~~~~~~~~~~~~~

The specification's limit of 8 core cycles applies inside the top, from the
cycle in which a flit's last beat stands in the slices' input registers to
the cycle in which its corrected beat 0 stands in their output registers. The
sign-off limits carry no latency goal, so ``make latency-sim`` holds the RTL to
it. It runs the bench eight times with ``tb/amur_rtm_latency_probe.sv``
compiled as a second top-level module: ``minfill``, ``ppm_plus``,
``ppm_minus`` and ``rate_switch``, each once from 64 GT/s and once from
32 GT/s. The probe sets the bench's starting rate before its bring-up and
reads the slices' registers and the FIFO pointers by hierarchical reference. A
flit is known on entry by its serial field and four beats as sent, and on exit
by the same as corrected.

A flit is at minimum fill when no flit but the one still leaving the FIFO is
stored ahead of it as its last beat arrives. Only ``minfill`` sets
``FIFO_TARGET`` to 0. The other runs keep the reset value, and the strobe hold
after SKP_END keeps the FIFO at minimum fill all the same. Each case is judged
on its own worst flit at each rate:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Flits judged
     - 64 GT/s
     - 32 GT/s
   * - ``min_fill``
     - ``minfill``
     - every flit after warm-up, partner at -300 ppm
     - 6
     - 6
   * - ``skp_set``
     - ``minfill``
     - a flit that follows a flit and a received set of three SKP words and
       SKP_END
     - 6
     - 6
   * - ``added_set``
     - ``minfill``
     - a flit sent directly behind a SKP ordered set that the FIFO added
     - 6
     - 6
   * - ``ppm_fast``
     - ``ppm_plus``
     - every flit after warm-up, partner 3,000 ppm fast
     - 6
     - 6
   * - ``ppm_slow``
     - ``ppm_minus``
     - every flit after warm-up, partner 3,000 ppm slow
     - 6
     - 6
   * - ``rate_switch``
     - ``rate_switch``
     - every flit after warm-up, through two rate changes
     - 6
     - 6
   * - ``retrain``
     - ``rate_switch``
     - the first 8 flits after each rate change
     - 6
     - 6

Every flit reads 6, the pipeline depth. An added set is closed as soon as the
next flit's token arrives, while its decode is still running, so the SKP_END
costs that flit no cycle.

A run fails when a case exceeds 8, when a flit of a case is above minimum
fill, when a case that the run must show has no flit, when a flit leaves
without having entered, or when a flit that the bench received at the ports
was not measured. ``make sims`` includes ``make latency-sim``, whose eight
runs take about 5 s.

``make latency-selftest`` applies ``tb/amur_rtm_latency_selftest.patch`` to a
copy of the lane slice, which adds three register stages ahead of its output
registers, and runs ``make latency-sim`` on it. The bench still passes every
run, and every case reads 9 and fails. The target passes only when the inner
run fails, no case passes and ``min_fill`` reads 9 at 64 GT/s.

Partition bench
---------------

``tb/rtm_lane_tb.sv`` drives the partition as the top does, through the same
four-register deskew loop. Its runs are ``rx64``, ``rx32``, ``tx``,
``resets``, ``slip`` (one-bit slips through all 64 word offsets, each
relocked) and ``rate``.

Mutants
-------

The top's benches catch 28 of 30 mutants over all modules and 18 of 20 in
control logic. The partition's catch 30 of 30 and 20 of 20. Four survivors
at the top are not observable at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``rtm_framer``, ``arrival_valid && !arrival_agree`` stuck at 0 in
       ``dropping``
     - equivalent: ``dropping`` is written only for an agreed data word, so
       the removed term never decides anything
   * - ``rtm_framer``, ``marker_word`` inverted in ``synced``
     - popping starts only with a marker at every lane's head, so the first
       word after the start is always an agreed marker and both versions
       agree from there on
   * - ``rtm_reset_sync`` of lane 2, second stage never reset
     - the reset takes hold one lane-clock edge later, and the one extra word
       it admits is flushed with the lane's loss of lock before it can be
       popped
   * - ``rtm_cdc_fifo`` of lane 7, ``write_armed`` term stuck at 0
     - an early writer restart is stopped again by the reader's handshake,
       so only the number of words dropped during relock differs, which the
       specification does not fix

Netlist simulations
-------------------

``make sims`` runs the scan shift through every chain, the four-state reset
simulation and the clock-switch simulation on a level's netlists. Their
results on the routed netlists are in the run records.
