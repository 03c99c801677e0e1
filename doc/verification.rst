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

.. list-table::" under the first paragraph to the row of ``lock_loss``):

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload64``
     - 400 flits at 64 GT/s, counters exact, register access rules (writes to
       ``CNT_FLITS_DROPPED`` ignored, 0x044 unmapped), a transfer held by
       ``hready`` low; prints ``cycles_per_flit``
   * - ``workload32``
     - the same at 32 GT/s
   * - ``minfill``
     - ``FIFO_TARGET`` 0; prints ``port_to_port_min_fill_latency_cycles``
   * - ``errors``
     - the model's cases: an error at each of the 256 byte positions, one
       error in each codeword, double errors, CRC errors alone; counters exact
   * - ``ppm_plus``
     - +3,000 ppm: 200 flits with three-word SKP ordered sets, SKP words
       dropped, then 2,200 flits with one-word sets until a deskew buffer
       overflows; exactly one deskew error and one gap, ``CNT_FLITS`` equal
       to the flits delivered and ``CNT_FLITS_DROPPED`` zero
   * - ``ppm_minus``
     - -3,000 ppm, SKP words added (by sets that run on and idle sets),
       one-word sets
   * - ``skew``
     - the skew that the specification derives for the deskew depth; then a
       set after every flit with a receive reset of lane 4 and of lane 3, so
       that the lanes' head markers disagree and lanes skip or are flushed
       alone (one deskew error and one realign each), and four rounds of
       four back-to-back 7-word sets, each flit after them within 7 + 4 + 1
       cycles of the steady latency
   * - ``resets``
     - core, fabric and each lane's receive reset alone in mid-traffic, a read
       of ``CNT_FLITS_DROPPED`` in the first cycle after each (followed by
       ``STATUS`` or ``CTRL``), counter clears that meet increments, counters
       zero after reset
   * - ``slip``
     - one-bit slips on two lanes, recovery and counters
   * - ``rate_switch``
     - 64 to 32 to 64 GT/s under traffic, no corrupted flit, relock time;
       with ``+align_lost``, the tests of ``STATUS[11]`` after the rate
       changes (below)
   * - ``os_damage``
     - one damaged symbol in every ordered-set word
   * - ``lock_loss``
     - two damaged symbols in a SKP word and an ALIGN inside a flit on each
       lane in turn, the 128-flit loss of lock

Every run reads all nine counters after reset, and every run that checks
counters holds ``CNT_FLITS_DROPPED`` to zero, also after each clear and each
reset in ``resets``. The runs that end with every counter exact (the two
workloads, ``minfill``, ``errors``, ``ppm_plus``, ``ppm_minus``, ``skew`` and
``os_damage``) hold ``CNT_FLITS`` to the flits sent less those lost in gaps,
and ``CNT_DESKEW_ERR`` to the number of gaps. The strobe hold keeps the elastic FIFO
at minimum fill, and no traffic at the ports fills it, so no run sees a flit
dropped at the FIFO. The count of a drop, its clear and its snapshot are
therefore not checked by the top bench, but by ``make drop-sim``.

The tests of ``STATUS[11]`` (``align_lost``) are in ``tb/amur_rtm_align_lost.sv``
and run as a phase of ``rate_switch``, since sign-off's bench takes at most 12
runs and the top's bench has 12. The phase reads ``STATUS`` in every
``hclk`` cycle wherever alignment can fall, and checks each read against a
model of the bit that follows the interface document: a fall sets the bit
and it holds over polls after alignment is back; a write of 1 to
``CNT_CTRL[1]`` clears it and no counter; ``CNT_CTRL[0]``, writes to other
registers and writes of other sizes leave it; a rise sets nothing. The fall
of a link disable is found by a first pass, and three more passes put the
clear's data phase one cycle before, in and after the fall. Each reset
alone in mid-traffic follows: the core reset, ``hresetn`` of eight cycles
twice and of one cycle, and the receive resets of lanes 3 and 6, each with a
``STATUS`` read or a ``CNT_CTRL`` write in the first cycle after its
release. Sign-off's draw holds no mutant of the new logic; 26 mutants of it
planted by hand, each a term stuck or inverted, a lost reset or the read bit,
are all caught by the phase.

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
runs take about 8 s.

``make latency-selftest`` applies ``tb/amur_rtm_latency_selftest.patch`` to a
copy of the lane slice, which adds three register stages ahead of its output
registers, and runs ``make latency-sim`` on it. The bench still passes every
run, and every case reads 9 and fails. The target passes only when the inner
run fails, no case passes and ``min_fill`` reads 9 at 64 GT/s.

Drops at the elastic FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

No traffic at the ports fills the elastic FIFO, so ``make drop-sim`` makes
the drops by force. It runs the top bench with ``tb/checks/drop_force.sv``
compiled as a second top-level module, ``amur_rtm_drop_force``, which is
selected by ``+drop=CASE`` and does nothing without it. The module waits for
the bench's clear in the training pause, stops the bench's own steps and runs
its case on the same stimulus, with the bench's partner, transmit monitor and
bus tasks. It forces nets of the framer or the FIFO control by hierarchical
reference and reads ``CNT_FLITS_DROPPED`` and ``CNT_FLITS`` over the bus.
Because it names the bench's own steps and variables, a change to them stops
the runs from compiling rather than letting them pass.

The expected drop count is the number of flits that the monitor finds missing
at the transmit ports, and the expected ``CNT_FLITS`` is the number that the
partner sent. Counters that are compared with each other come from one
snapshot: either read twice alike after traffic has stopped, or as the last
values before a clear takes effect. Every case also requires the framer's
drop events to equal the flits lost and ``CNT_DESKEW_ERR`` to stay at zero,
so that no other loss is taken for a drop.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Forced
     - Checks
   * - ``queue``
     - ``resets``
     - ``queue_room`` low for 37 core cycles, three times: before a core
       reset, after it, and after a clear in the partner's first pause
     - ``CNT_FLITS_DROPPED`` equals the flits lost each time (9, 8 and 8).
       It reads 0 in the first transfer after the core reset and after
       recovery, and ``CNT_FLITS`` reads 0 in the second. At the end
       ``CNT_FLITS`` counts all 340 flits sent after the clear, the dropped
       ones included.
   * - ``full``
     - ``workload64``
     - the FIFO control's ``release_slot`` stopped after flit 133
     - All 16 slots are taken and delivery stops without a gap.
       ``CNT_FLITS`` counts the 400 flits sent and ``CNT_FLITS_DROPPED`` the
       281 never delivered. After a core reset both read 0 in the first two
       transfers and the FIFO is empty.
   * - ``clears``
     - ``resets``
     - the framer's ``slots_full`` high between the partner's two pauses
     - All 240 flits between the pauses are dropped. The counters are
       cleared under the drops until at least 8 clears are done and 2 of
       them were captured in a cycle with a drop (11 clears, the last in the
       second pause). Every cleared snapshot holds as many drops as flits,
       the snapshots add up to 240 in both counters, and the bench sees 240
       flits lost. Every drop fell in a cycle with a SKP word added or
       dropped.

A run passes when the simulator exits cleanly, the log holds the case's
``DROP PASS`` line and the last line is ``BENCH PASS``. A case given with
another run fails. The three runs take about 4 s.

``make drop-selftest`` applies each planted fault in ``tests/faults`` below
to a copy of ``rtl/`` and requires ``make drop-sim`` to fail with the listed
message, after the clean sources have passed. The top bench's twelve runs
pass on every one of these faults. The self-test takes about 18 s.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Failing cases
     - Message
   * - ``drop_not_counted.patch``, the drop event register tied to zero
     - all three
     - ``CNT_FLITS_DROPPED after a full queue is 0``
   * - ``drop_not_cleared.patch``, the clear passes over the drop counter
     - ``queue``, ``clears``
     - ``CNT_FLITS_DROPPED never restarted within 500 ns of a clear``
   * - ``drop_capture_lost.patch``, a cleared drop counter restarts from
       zero and loses a drop of the capture cycle
     - ``clears``
     - ``CNT_FLITS_DROPPED in cleared snapshot 4, against CNT_FLITS, is 17``
   * - ``drop_snapshot_kept.patch``, the drop counter's snapshot left out
       of the core reset
     - ``queue``, ``full``
     - ``CNT_FLITS_DROPPED in the first transfer after a core reset is 9``
       (281 in ``full``)

The sign-off command's faults check plants ``drop_not_counted.patch`` and
``drop_snapshot_kept.patch`` as well. Sign-off's mutant draw has no mutant in
the new counter, so these planted faults stand for mutants of its logic.

``CNT_SKP_ADDED`` and ``CNT_SKP_DROPPED`` are not compared with an expected
count in the cycles in which a SKP word meets a drop. Only the meeting
itself is required.

Partition bench
---------------

``tb/rtm_lane_tb.sv`` drives the partition as the top does, through the same
four-register deskew loop. Its runs are ``rx64``, ``rx32``, ``tx``,
``resets``, ``slip`` (one-bit slips through all 64 word offsets, each
relocked) and ``rate``.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and runs the top's bench on each in Verilator. It reads the RTL
without its assertions, and the bench sees only the ports. In release 1.5's
run the top's bench catches 26 of 30 and 18 of 20 (bars 85% and 70%), after
the command proved one mutant equivalent and set 21 aside that change only a
RAM's idle pins, unused reads, the order of words or scan mode. The
partition's bench catches 30 of 30 and 20 of 20. The six survivors at the
top change nothing at the ports in any run of the top's bench, so each is
answered by a check of the project's own, which the sign-off count does not
see:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Answered by
   * - ``rtm_deskew_buffer`` of lane 4, bit 2 of the skip's clearing mask
       inverted (``occupied``)
     - slot 2 leaves the occupied mask a cycle after each store, so a skip
       misses a marker there or leaves the count one word high
     - the partition bench's ``resets`` run fails on it (data of the wrong
       item delivered), in ``make deskew-mutant-sim``
   * - ``rtm_deskew_buffer`` of lane 3, bit 12 of the at-or-after mask stuck
       at 0
     - a skip passes a later marker in slot 12 and drops too many words
     - the partition bench's ``resets`` run fails on it (``dsk_fill`` 31
       above the depth), in ``make deskew-mutant-sim``
   * - ``rtm_reset_sync`` of lane 2, second stage never reset
     - the reset asserts one lane-clock edge late and admits one more word
       after the reset input is asserted
     - the reset synchronizer assertions in ``make assertion-sim``
   * - ``rtm_cdc_fifo`` of lane 7, ``write_armed`` term stuck at 0
     - after a receive reset shorter than the handshake, the writer restarts
       on the reader's old request, and its words are lost until the
       withdrawn request stops it again
     - the crossing FIFO assertions in ``make assertion-sim``, on the
       partition bench's ``resets`` run
   * - ``rtm_framer``, ``arrival_valid && !arrival_agree`` stuck at 0 in
       ``dropping``
     - none: ``dropping`` is written only for an agreed data word, so the
       removed term never decides anything
     - proved equivalent by ``make framer-equiv``
   * - ``rtm_framer``, ``marker_word`` inverted in ``synced``
     - an agreed data word with no marker before it is taken as a beat,
       which the deskew control never delivers
     - ``make framer-sim``, the framer's own testbench

``make deskew-mutant-sim`` applies each deskew-buffer patch in
``tests/mutants`` to a copy of the RTL and runs the partition bench's
``resets`` run on it; the check fails if a run passes or shows no mismatch.
It runs in CI, and was seen to fail on a patch that changes only a comment.

Assertion runs
~~~~~~~~~~~~~~

Assertion modules in ``tb/checks`` are bound into every instance of the
reset synchronizer and of the crossing FIFO. Those of the crossing FIFO are
written from the specification's rules for its restart (Lane partition,
Receive side, item 6).

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
   * - ``rtm_reset_sync``
     - the output is asserted one step after the input falls, also between
       clock edges
   * -
     - the output is asserted at every clock edge at which the input is low
   * -
     - the output is released only on a clock edge
   * - ``rtm_cdc_fifo``
     - every start of the writer answers a request that the reader raised
       after the writer's previous start
   * -
     - the reader raises its request only while the writer is idle with its
       pointer cleared
   * -
     - a writer that stops while the request stands has been seen running by
       the reader
   * -
     - the writer starts, and the reader links, with its own pointer cleared
   * - ``amur_rtm``
     - the inputs of the core's configuration copies do not change in a core
       cycle in which the copies load while the bus side's link enable is
       high
   * -
     - ``snap_clear`` holds from each toggle of ``snap_req`` until its
       acknowledge
   * -
     - no copy loads, and no counter captures, within the 1000 ps that the
       constraints give these paths after a change of their inputs; the
       changed bits read as unknown for that time

The crossing FIFO's assertions start once the crossing has been at rest
(no request, no link, the writer stopped) for four edges of each clock, the
state that a reset leaves, and a crossing that never comes to rest fails the
run at its end. Flops power up with any value, so nothing is counted from
time zero.

``make assertion-sim`` compiles the RTL with the assertions under each
level's testbench in the simulator and runs the top's ``resets``,
``rate_switch``, ``lock_loss`` and ``slip`` and the partition's ``resets``,
``rate`` and ``slip``. A run passes when the simulator exits cleanly, no
assertion fails and the last line is ``BENCH PASS``. The seven runs take
about 6 s.

Only the partition bench's ``resets`` run reaches the crossing FIFO's
restart race, with its 0.3 ns pulse on ``rx_rst_n``. The top's bench holds
each lane reset for at least 40 ns, and the handshake is done long before
the writer leaves reset, in either version.

``make assertion-selftest`` applies each planted fault in ``tests/faults`` to
a copy of ``rtl/`` and requires ``make assertion-sim`` to fail with that
fault's assertion. The clean sources must pass. The sign-off command's faults
check plants the same two patches.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Failing runs
     - Assertion
   * - ``reset_sync_stage2.patch``
     - all four of the top, the partition's ``resets``
     - output not asserted at once by its input reset
   * - ``cdc_fifo_write_armed.patch``
     - the partition's ``resets``
     - writer restarted without a new request from the reader

A patch changes the module, so it reaches every instance, not only the lane
of the drawn mutant. Every other assertion was also seen to fail once on a
copy of the RTL made for it, a synchronizer whose output follows the input's
release and crossing FIFOs that keep either pointer over a restart.

Regression runs
~~~~~~~~~~~~~~~

``make regression-sim`` runs both benches with the assertions bound in, on
cases beyond sign-off's twelve runs. On release 1.4's RTL with the current
benches and checks, 41 of the 54 runs fail, and every group has failing
runs but the six ``+reset_order`` runs: those test the crossing FIFO check
itself, and all six fail with release 1.4's check. Release 1.5 passes all
54 (``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1

   * - Runs
     - Checks
   * - ``skp_runs`` (9 runs: 4, 3 and pairs of back-to-back sets of 7 SKP
       words, both rates, 0 and 3,000 ppm either way, no lane or one lane
       10 to 14 words late)
     - no deskew error, no lost flit, and every flit after a run of sets
       leaves no more than 7 + sets + 1 cycles later than the steady latency
   * - ``skew_offset0`` (12 runs)
     - a lane 12.5 to 14 words late with ALIGN at bit 0 and other offsets,
       both rates, 0 and 3,000 ppm either way: no deskew error and no loss
   * - ``marker_alias`` (5 runs)
     - lane 7 eight words late with a set after every flit, at link enable
       and after lane resets, and 40 relocks with markers one to six flits
       apart and ALIGN groups at least four flits apart: every flit as
       received, one gap and one count of each kind per reset
   * - ``short_rx_reset``
     - receive resets of 0.3 to 80 ns at several phases: ``CNT_REALIGN`` and
       ``CNT_DESKEW_ERR`` advance by one each
   * - ``config_window``, ``config_target``, ``config_reset`` (16 runs)
     - a configuration write in the cycles after the link enable and during
       the reload after a core reset, at four phases of ``hclk`` against the
       core clock: the epoch keeps the values of its enable
   * - ``clear_reset`` (4 runs)
     - a counter clear met by ``hresetn``: every counter cleared or none
   * - ``workload64`` with ``+reset_order`` (6 runs)
     - every flop from a random two-state value, the three resets asserted
       and released in each order: no assertion fires
   * - partition ``short_resets``
     - short receive and core resets: one realign each and no false blame

A run that fails and is kept as a miss goes into ``REGRESSION_MISSES`` in
``checks.mk``, and ``make regression-sim`` then fails on any other failure
or when a listed miss passes. The list is empty in release 1.5.

Framer mutants
~~~~~~~~~~~~~~

``make framer-equiv`` applies each patch in ``tests/mutants`` to a copy of
``rtm_framer`` and compares it with the original by sequential equivalence
checking, from two clock cycles of ``rst_n`` low. The target fails when a
verdict differs from the one listed in ``checks.mk``, or when the check ends
without one.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
   * - ``framer_dropping_term.patch``
     - proved equivalent
   * - ``framer_synced_marker.patch``
     - counterexample: with ``aligned`` high and agreed data words from the
       end of reset, the mutant raises ``beat_valid`` a cycle later and the
       original never does

In the top the counterexample cannot occur. The deskew control starts
popping only with a marker at every lane's head, and the first popped word
reaches the framer four cycles after ``running`` rises. The framer's own
testbench, ``tb/checks/rtm_framer_tb.sv``, drives it all the same, because a
flit begins only at an ordered set:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - data words before the first marker
     - no beat, SRAM write or flit token
   * - SKP_END, eight data words, ALIGN, four data words
     - beats 0 to 3 three times, SRAM addresses 0 to 11, slots 0 to 2, one
       SKP_END token with its count, one ALIGN token
   * - a marker in the first cycle of ``aligned``
     - the four words behind it form a flit
   * - a disagreeing word inside a flit
     - no beat until the next marker, and the partial flit is not committed
   * - all 16 slots taken at beat 0
     - the flit is dropped whole, counted as a flit and a drop, and the next
       one takes the same slot
   * - too few free queue entries
     - neither the marker nor the flit leaves a token

``make framer-sim`` runs it on the RTL. ``make framer-selftest`` requires it
to fail on the ``synced`` mutant, which it does with 13 mismatches.

Netlist simulations
-------------------

``make sims`` runs the scan shift through every chain, the four-state reset
simulation and the clock-switch simulation on a level's netlists. Their
results on the routed netlists are in the run records.

Since release 1.2 the scan chains are reordered after the clock tree, so the
scan shift through every chain of the routed netlists is the check that the
reorder kept each chain whole (its length and its inversion as stitched).
Equivalence with the synthesized netlist (sign-off's ``equiv``) and the
gate simulation of every bench run on the routed netlist (``gatesim``) are the
checks that it left the function alone: a trial of the top whose reorder had
moved the input of a chain's output buffer, which repair had made drive logic
too, failed both on ``u_slice2.write_delay[33]``, and the flow was fixed.

Analysis checks
---------------

The analysis scripts judge figures that sign-off does not measure. Each is
seen to fail on a bad input by its own self-test.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Self-test
   * - ``make hold-total``
     - the top's hold cells plus eight times the partition's, counted by
       ``scripts/hold_classes.py`` on the routed layouts, are at most 4,150
     - ``make hold-total-selftest`` (a missing, truncated, wrong-level or
       stale result and a count one above the bound), also in CI
   * - ``make power-split``
     - sign-off's per-instance power of each level is read in full and its
       totals by class give sign-off's ``power_mw``, ``macro_power_mw`` and
       ``cell_area_um2``
     - ``make power-split-selftest`` (eleven damaged copies of a report)
