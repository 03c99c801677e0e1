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
     - ``FIFO_TARGET`` 0; prints ``min_fill_latency_cycles``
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
ordered set, divided by the flits between them. ``min_fill_latency_cycles``
is the worst port-to-port time from a flit's last word on its latest lane to
its first transmitted beat, less the specified depths of the partition's
receive path (8 lane cycles and 5 core cycles) and transmit path (2 core
cycles). This is the figure that sign-off takes from the bench. The bench
sees only the ports, so the figure still holds the deskew residence and the
crossing phase, and reads 19.

The specification's limit of 8 core cycles applies inside the top, from the
cycle in which a flit's last beat stands in the slices' input registers to
the cycle in which its corrected beat 0 stands in their output registers.
``make latency-sim`` measures it on the RTL in the ``minfill`` run, with
``tb/amur_rtm_latency_probe.sv`` compiled as a second top-level module beside
the bench. The probe reads the slices' registers by hierarchical reference. A
flit is known on entry by its serial field and four beats as sent, and on
exit by the same as corrected. The run fails when a flit leaves without
having entered, when a flit after warm-up goes unmeasured, or when the worst
latency exceeds 8. It reads 6 against the specification's 8. With three
register stages added ahead of the slices' output registers it reads 9 and
fails. ``make sims`` includes this run. The sign-off goal for
``min_fill_latency_cycles`` stays open, because sign-off reads the
port-to-port figure.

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
