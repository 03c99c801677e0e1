Design review
=============

The plan was reviewed before design work began, in passes that each hunted one
kind of failure: ordinary operation; limits, errors and mode changes; and the
budgets. A second reading of the plan added cases C1 to C4. Reading the routed
top, its constraints and the sign-off limits at closure added S1 to S3. For
release 1.1, the surviving mutants of release 1.0 added M1 to M3, and the plan
of the dropped-flit counter's ECO (function, ECO netlist, placement, scan and
clock hook-up) was reviewed before any layout work by a reviewer who had only
the specification and that plan, which added E1 to E14. For release 1.2, the
plan of the power and area recovery (``doc/power_recovery.rst``) went the same
way to a reviewer who had only the specification and that plan, which added
W1 to W14. Three measures added to that plan after release run 3 (P7 revised,
P8 and P9) went to another reviewer in the same way, after their trial
layouts and before release run 4, which added W15 to W25. For release 1.3,
the plan of the spare cells, the metal revision and the metal-only ECO
(``doc/spare_cells.rst``) went to a reviewer who had only the specification
and that plan, before any layout of the release was judged, which added V1 to
V27. For release 1.4, the plan of the metal fix (``doc/metal_fix.rst``) and
its change list went to a reviewer who had only the specification, the plan
and the routed netlist that the plan names, which added L1 to L8; the first
trial of the fix ran on a scratch copy while the review was under way. For
release 1.5, the change of the deskew scheme (marker positions and fills,
the skip, the read balance in place of the hold after SKP_END, and the
aligner's offsets 1 to 64) went to a reviewer who had only the requirements
and the plan, which added D1 to D8, and the plan as fixed went to a second
reviewer in the same way, which added D9 to D11. The RTL was drafted on a
scratch copy while the first review was under way and follows the plan as
fixed. Each
row gives the failing case, its severity, the fix or the reason for none, and the bench run
(``+test=NAME`` of the top's bench), model test, check or flow run that covers
it. Rows R1 to S3 name runs of the closing ``make signoff`` of release 1.0 at
commit 5b86659 (``runs/hold_closure.rst``); rows M1 to E14 name those of
release 1.1 (``runs/eco_release_1_1.rst``); rows W1 to W25 name those of
release 1.2 (``runs/power_release_1_2.rst``); rows V1 to V27 name those of
release 1.3 (``runs/release_1_3.rst``) and its rehearsal of a metal-only ECO
(``runs/metal_eco_rehearsal.rst``); rows L1 to L8 name those of release 1.4
(``runs/release_1_4.rst``); rows D1 to D11 name the runs of ``make
regression-sim`` and those of release 1.5 (``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The partner sends one-word SKP sets and runs 3,000 ppm fast. If the
       smallest regenerated set is one SKP word plus SKP_END, nothing is ever
       removed and the elastic FIFO overflows in about 20 us.
     - Each received set is regenerated with one SKP word fewer, the same
       number or one more, never below one, which moves up to one word in 259.
     - ``ppm_plus``, ``ppm_minus``
   * - R2
     - serious
     - CRC partials taken ahead of the corrector fail on every corrected flit,
       so correctable flits are counted as failed.
     - CRC partials are taken from the corrected words. Only uncorrectable
       flits are forwarded as received. CRC failures are counted.
     - ``errors``
   * - R3
     - minor
     - Cycles per flit measured over a run that contains SKP sets is 4.05, so
       the limit of 4 fails by construction.
     - The figure counts an unbroken run of at least 32 flits with no ordered
       set.
     - ``workload64``, ``workload32``
   * - R4
     - minor
     - Syndrome constants that depend on the lane alone put bytes in the wrong
       codeword, because codeword membership depends on the beat.
     - Slices form one partial per byte class. The centre maps classes to
       codewords by beat number. Beat 3 masks bytes 242 to 255 out of the CRC.
     - model tests (error at each of the 256 byte positions); ``errors``
   * - R5
     - minor
     - With a threshold of "not empty", the four-register deskew loop pops
       empty buffers at each SKP set.
     - A lane reports ready only with at least ``DESKEW_THRESHOLD`` words.
     - ``skew``
   * - R6
     - serious
     - A rate switch under traffic stops the core clock while the lanes keep
       writing their crossing FIFOs, which overflow with no recovery.
     - A rate change is a retrain. The link enable drops before either switch
       moves and returns after both have finished, and the lanes relock on
       ALIGN.
     - ``rate_switch``; netlist clock-switch simulation of the routed top
   * - R7
     - serious
     - A lane held in reset, or one that slips a bit, stalls the common strobe
       while the other buffers overflow, and no error is raised.
     - Overflow, a lane out of lock or in reset, and a marker popped alone are
       deskew errors that flush every buffer. The minority lane is blamed and
       drops lock.
     - ``resets``, ``slip``, ``lock_loss``
   * - R8
     - serious
     - A synchronizer on ``hresetn`` delays the slave past the first address
       phase. One-sided toggle resets count false events. ``hresetn`` alone
       changes live settings.
     - ``hresetn`` resets the bus interface directly. Toggle receivers follow
       the sender while either side is in reset. Counters cross by a request
       and acknowledge snapshot. ``hresetn`` alone takes the link down.
     - ``resets``
   * - R9
     - serious
     - With the kit's rise and fall delays a 1 GHz phase through the switch is
       486 ps at SS on the routed netlist with no switch at all, so a
       delay-annotated simulation fails the 500 ps limit by construction.
     - The switch simulation runs with unit delays, and a second run at the
       slow and fast corners reports the duty-cycle distortion. The output
       stage is an OR2 and an AO22 with close rise and fall delays.
     - netlist clock-switch simulation of the routed top, at unit delays and at SS and FF, with switched pulses compared with the steady path's (``runs/clock_switch_sim.rst``: no switch shortens a pulse)
   * - R10
     - minor
     - Reset synchronizers on raw clocks can release while a switch is
       stopped, and one synchronizer per partition can release a cycle apart
       from the top's.
     - Synchronizers sit on the switched clocks, the switches have no reset,
       and ``core_rst_n`` is synchronized once at the top and distributed with
       equal depth.
     - four-state reset simulation of both routed levels; ``resets``
   * - R11
     - minor
     - ``DFFHQx4`` has Q where ``SDFHx1`` has only QN, so a swap inverts the
       output. The platform's don't-use list bars scan flops and clock gates.
     - Synthesis maps to ``DFFHQN`` types. The don't-use list is the
       project's own.
     - equivalence of the placed netlist with scan held off (CI); scan shift simulation of every chain of the routed levels
   * - R12
     - serious
     - The top's planned 18,000 cells leave out the 512-bit CRC and the
       beat-dependent syndrome networks.
     - The top is planned at about 32,000 cells. Trial synthesis sets the
       deskew depth and corrects the planned sizes.
     - first synthesis, in the run table
   * - R13
     - serious
     - The SRAM's Liberty gives about 5.4 mW at 1 GHz against the 2 mW basis
       for IR drop, so a grid sized for 2 mW sees 2.7 times the drop.
     - The grid is sized for the Liberty figure at the workload's activity.
     - sign-off power and IR drop at the top: 124.1 mW, of which 44.2 mW in the SRAMs and 57.9 mW in the partitions, and 0.68% drop against 2.0%
   * - R14
     - minor
     - The latency pipeline is 6 cycles, and a flit may wait for SKP_END, so
       the margin is one cycle.
     - The plan states 7 cycles worst case against 8.
     - ``minfill``, and the probe run ``latency-sim`` (6 cycles)
   * - R15
     - minor
     - Slices directly north of each partition leave only the channel for a
       centre column of about 60 um.
     - Slices are narrower than the partitions, leaving a centre column above
       partitions 3 and 4.
     - placed top, congestion map in its run record
   * - C1
     - serious
     - One flipped bit in a SKP word makes the lane take it as data. The flit
       counter leaves the boundary and the lane stays wrongly descrambled
       until the next ALIGN, up to 256 flits.
     - At a flit boundary a word is an ordered set when at least seven of its
       eight symbols match.
     - ``os_damage``, ``lock_loss`` (two damaged symbols); model test of the 7-of-8 match
   * - C2
     - serious
     - Regeneration turns a legal two-word set into one word, and an idle
       FIFO makes sets of any length, which a receiver built to the format
       may reject.
     - Originators send three SKP words. Every receiver accepts one or more,
       with the count saturating at 7. Idle sets close after 7 SKP words.
     - ``ppm_minus`` with one-word sets; model test of two retimers in series
   * - C3
     - serious
     - A flit that follows a SKP set waits behind the regenerated set and
       leaves 10 or 11 cycles after its last beat, against 8.
     - The deskew read is held after each SKP_END for as many cycles as SKP
       words will be sent.
     - ``minfill``
   * - C4
     - serious
     - ``hresetn`` alone returns quasi-static configuration to its defaults
       while the link still runs, and live core logic samples it while it
       changes.
     - The core holds its own copy of each setting, loaded only while its
       synchronized link enable is low.
     - ``resets`` (``hresetn`` in mid-traffic with non-default settings)
   * - S1
     - serious
     - The bench's minimum-fill latency is measured port to port (19 cycles),
       while the specification's 8 cycles span from a flit's last beat at the
       top to its first corrected beat out of the FIFO, inside the top. A
       goal on the bench's figure fails a design that meets the
       specification, and a bench that reached inside would break sign-off's
       black-box rule.
     - The probe beside the bench measures the span in every hard case at
       both rates and fails the make above 8. The bench keeps the port figure
       as ``port_to_port_min_fill_latency_cycles``, with no limit.
     - ``make latency-sim`` in ``make signoff`` (every case 6 cycles), and
       ``make latency-selftest`` (9 on a copy three stages longer)
   * - S2
     - serious
     - The top carried 6,827 hold cells, about a fifth of its cells, while
       extraction showed the 512 slice input registers holding 44 to 97 ps at
       FF against a margin of 6 ps. Hold repair at global route padded ends
       that met the margin as well as the 110 that missed it.
     - Hold repair pads only ends under the margin, at every stage. In
       ``shift`` the synchronizers between the bus and core trees take no
       hold check, since their data pins are unused there.
     - ``make hold-classes`` before and after, in ``runs/hold_closure.rst``; hold cells 6,827 to 2,463
   * - S3
     - minor
     - Scan paths from a lockup latch on one tree to a register on another
       are timed in ``func64`` and ``func32`` as 1 GHz transfers between
       asynchronous clocks, though ``scan_en`` is 0 there, and the flat worst
       ``func64`` path was one of them.
     - In the functional modes these paths take a one-cycle bound and no hold
       check, matched to the scan inputs behind the lockup latches. ``shift`` times them
       in full.
     - flat timing and the sign-off runs in ``runs/hold_closure.rst``
   * - M1
     - serious
     - Lane 2's receive reset is asserted between lane-clock edges, as the
       top's bench does it, on a reset synchronizer whose second stage has
       lost its asynchronous reset. The synchronized reset asserts one
       lane-clock edge late, and the partition takes one more word while its
       input reset is asserted, against the rule that no port accepts a
       transfer while the logic behind it is in reset. The word is flushed
       with the lane's loss of lock, so the bench passes and the mutant
       survives sign-off.
     - No change to the RTL, which resets both stages. Assertions bound into
       every reset synchronizer require the output asserted one step after
       the input falls, asserted at every clock edge while the input is low,
       and released only on a clock edge.
     - ``make assertion-sim`` (top ``resets``, ``rate_switch``,
       ``lock_loss``, ``slip`` and partition ``resets``, ``rate``, ``slip``,
       all with the assertions bound); ``make assertion-selftest`` and the
       sign-off faults check with the planted fault
       ``tests/faults/reset_sync_stage2.patch``, which fails five of the
       seven runs
   * - M2
     - minor
     - A receive reset shorter than the crossing FIFO's handshake (the
       partition bench's 0.3 ns pulse on ``rx_rst_n``) on a crossing FIFO
       whose writer stays armed after it starts (lane 7's ``write_armed``
       term stuck at 0). The writer restarts on the reader's old request
       before the reader has cleared its pointer and asked again, writes
       words that are never read, and is stopped again when the withdrawn
       request arrives. The ports see only more words lost during relock,
       which the specification does not fix. The top's bench holds every
       lane reset for at least 40 ns, long enough for the handshake to finish
       in either version, so it cannot reach the case.
     - No change to the RTL. Assertions bound into every crossing FIFO,
       written from the specification's description of the FIFO, require
       every writer start to answer a request that the reader raised after
       the previous start, the reader to ask only an idle writer with its
       pointer cleared, a writer stopped under a standing request to have
       been seen running, and both pointers cleared when words move again.
     - ``make assertion-sim`` (partition ``resets``); ``make
       assertion-selftest`` and the sign-off faults check with the planted
       fault ``tests/faults/cdc_fifo_write_armed.patch``, which fails the
       partition's ``resets`` run only
   * - M3
     - minor
     - Two framer mutants survive the top's bench. One drops
       ``arrival_valid && !arrival_agree`` from the condition of
       ``dropping``. The other inverts ``marker_word`` in the condition of
       ``synced``, which then rises on any aligned word but a marker, so an
       agreed data word with no marker before it is taken as a beat.
     - None in the RTL. Equivalence checking from reset proves the first
       mutant equal to the original, because ``dropping`` is written only for
       an agreed data word. For the second it finds a difference at
       ``beat_valid``, on an input that the deskew control never delivers,
       because popping starts only with a marker at every lane's head and
       the first popped word lands four cycles after ``running`` rises. The
       framer's own testbench drives that input and holds the framer to
       counting beats only from an agreed marker.
     - ``make framer-equiv`` (proved, and a counterexample at
       ``beat_valid``); ``make framer-sim``; ``make framer-selftest`` (the
       second mutant fails the framer's testbench with 13 mismatches)
   * - E1
     - serious
     - The ECO taps the D nets of ``u_framer.flit_event`` and
       ``u_framer.token_flit`` and the D nets of the read data registers,
       assuming each carries the register's next state in true polarity. If
       synthesis had moved an inversion to the D side, ``flit.D & !token.D``
       would never be 1 and the new address would read zero while every
       other address still reads correctly.
     - Synthesis keeps every register's polarity (``-same_polarity``), and the
       new ``u_framer.drop_event`` register stays, as in the RTL, so the
       equivalence checks pair every register. The sign-off ``equiv`` check
       proves every register's next state and every output of the ECO
       netlist against the resynthesized 1.1 RTL, and ``rtl`` against the RTL
       itself.
     - sign-off ``equiv`` and ``rtl``; ``make drop-sim`` (the counter moves
       with forced drops)
   * - E2
     - serious
     - The edit adds loads to release 1.0's nets (framer D nets, port buffers,
       the reset and clear branches, clock leaves), puts an OR gate on every
       read data path and reroutes the touched nets. A 1.0 path could lose
       setup or hold, and delay cells on new ends alone cannot mend it.
     - The ECO stage times every mode at SS and FF after extraction and
       reports the paths through the new logic, and sign-off's slack check
       covers the whole top. Each clock leaf takes at most four new
       registers. Hold is padded where a short path enters the new logic, not
       on 1.0 ends.
     - sign-off ``slack`` in all three modes; before and after table in
       ``runs/eco_release_1_1.rst``
   * - E3
     - minor
     - If the clear's and snapshot's exceptions named only end points, the
       address decode into ``hrdata`` and the incrementer into
       ``counts[8]`` would lose their hold checks.
     - The exceptions run ``-from`` the other clock to the held registers'
       D pins (``u_counters.counts*``, ``u_regs.counters*``,
       ``u_regs.hrdata*``), so same-clock paths into them keep full setup
       and hold checks. The constraints are read after the edit, so their
       patterns take in the new registers.
     - ECO stage path report (``counts[8]`` setup in ``clk_core_a``),
       sign-off ``exceptions`` and ``constrained``
   * - E4
     - minor
     - A leaf gated by another counter's enable would clock the new counter
       only on that counter's events, and added loads move the insertion of
       the 1.0 registers on the same leaf.
     - No counter clock is gated: the top's only clock gates are the core
       clock switch's.
       Each new register joins the leaf of a nearby register of its tree, at
       most four on one leaf, and the run record gives insertion and skew.
     - sign-off ``clocks``; ``make clock-insertion`` in ``make signoff``
   * - E5
     - minor
     - ``capture`` and ``snap_load`` are rebuilt from register outputs. If the
       1.0 strobe had a further term, the new counter would load in another
       cycle than the others and a snapshot could read more drops than
       flits.
     - Both are rebuilt exactly as the RTL writes them, from the registers
       that the RTL names, and the equivalence checks prove the new
       registers' next states against the 1.1 RTL in every state.
     - sign-off ``equiv`` and ``rtl``; ``make drop-sim`` (``clears``: each
       cleared snapshot holds as many drops as flits)
   * - E6
     - minor
     - "The ``top_rst_n`` register" as the reset anchor could be a stage
       earlier or later than the reset of the other counters.
     - The reset is taken from the pin of the cell that resets
       ``counts[7][0]`` (``_35944_/A1``), and the clear from the branch that
       reaches the counter block behind release 1.0's own hold delays
       (``_35331_/A``). Both are named in ``flow/amur_rtm/eco/anchors.txt``
       and proved by the equivalence checks.
     - sign-off ``equiv``; ``make drop-sim`` (``queue``: both counters read 0
       after a core reset)
   * - E7
     - minor
     - A new register inserted after a lockup latch or before a register of
       another tree would leave a tree change without a latch; the new
       registers lengthen the chains; the scan tests must follow.
     - Each new register goes right ahead of a 1.0 register of its own tree
       and on that register's clock leaf, so a latch before it stays at the
       change of tree. The ECO traces every chain again from its scan input
       and writes the chain report that the scan simulation checks.
     - ``make top-scan-sim`` on the ECO netlist (all chains shift); chain
       lengths in ``runs/eco_release_1_1.rst``
   * - E8
     - minor
     - The specification said that dropped flits count only in
       ``CNT_FLITS``. ``ID`` stays 0x52544D01, so software that reads 0 at
       0x040 cannot tell a part without drops from a release 1.0 part.
     - The specification and interface name the new register. ``ID`` is not
       changed: release 1.1 adds exactly one register, and a new ``ID`` would
       be a second change to the signed-off logic. Left open for the chip
       team.
     - documents; open item in the README
   * - E9
     - note
     - A drop is decided at beat 0 and counted at the flit's last beat. A
       flit that loses sync between the two is counted nowhere; a clear in
       between puts the drop into the new period.
     - Both ``CNT_FLITS`` and ``CNT_FLITS_DROPPED`` count at the last beat,
       through increment registers of equal latency, so a snapshot never
       holds more drops than flits. The interface document says where the
       count falls.
     - ``make drop-sim`` (``clears``)
   * - E10
     - note
     - ``hresetn`` during a pending clear may or may not clear the counters.
     - Release 1.0's behaviour, unchanged; the new counter takes the same
       clear as the other eight in the same cycle.
     - ``+test=resets``
   * - E11
     - note
     - ``increments[8][3:1]`` are held at 0. A resynthesis could remove them,
       and after a scan load they can hold ones until a core reset.
     - Synthesis keeps every written register, so the resynthesized netlist
       has them and the ECO adds them as scan flops, as release 1.0 has
       ``increments[7][3:1]``. A core reset follows scan, as for every counter.
     - sign-off ``equiv``
   * - E12
     - note
     - Word address 0x010 and byte offset 0x010 (``CNT_CTRL``) are easy to
       confuse.
     - The documents use byte addresses only (0x040); the RTL names the word
       address ``ADDR_CNT_DROPPED``.
     - ``+test=workload64`` (a write to 0x040 is ignored, 0x044 unmapped)
   * - E13
     - note
     - The plan placed neither ``drop_event`` nor the decode, and set no
       bound on legalization's moves or a check of congestion.
     - Each new register starts beside its neighbour (``drop_event`` beside
       ``flit_event``), other cells at the mean of their connections, and the
       legalizer's largest move and the router's result are in the record.
     - ECO stage log; sign-off ``routing``, ``placement`` and ``frozen``
   * - E14
     - note
     - A chip team needs the full list of checks after an ECO: equivalence,
       timing in every mode and corner, electrical limits on loaded nets,
       crossings, clock reports, scan, a register-map regression at gate
       level, DRC, LVS and density.
     - One ``make signoff`` with ``--record`` runs every one of these, and
       ``make handoff`` renews the views.
     - ``runs/eco_release_1_1.rst``
   * - W1
     - serious
     - Reordering a chain by clock leaf makes the flop ahead of each lockup
       latch the earliest of its segment, while the latch stays on its old
       launching flop's leaf. If that leaf's clock rises later than the new
       flop's clock-to-output, the latch passes the new bit and a bit is lost
       at every latch on every shift.
     - The reorder moves each lockup latch to the clock net of its segment's
       new last flop, so it opens on the launching flop's clock again.
     - Sign-off's hold in ``shift`` at FF at both levels; the routed
       netlists' scan flush (``make sims``)
   * - W2
     - serious
     - Gated branches in the balanced lane tree either delay every lane
       register, the receive capture registers too, by more than the 17 ps
       that P2 takes off, or arrive late and break the 80 ps lane skew budget.
     - Gating in the partition is limited to the crossing FIFO's 8 entries
       (10 gates). The receive capture registers' arrival is measured before
       and after.
     - ``make hold-classes`` and ``make lane-hold-classes`` (receive
       arrivals at FF and SS); ``make lane-clock-insertion``
   * - W3
     - serious
     - By the plan's own figures the top's own cells end near 21 mW, above
       the goal of 19.8 mW, and downsizing the setup and slew buffers on the
       long wires would cost setup at SS or slew.
     - The goal is judged on the routed top after each attempt; a miss after
       three attempts stays open with its best figure. Downsizing is not
       allowed to take setup below the flow's margin.
     - Sign-off's ``goals`` at the top; ``make power-split``
   * - W4
     - serious
     - Gating the classifier, descrambler and transmit side saves nothing,
       since they load on nearly every word, and the crossing FIFO can save
       0.46 mW at most, so the partition's 0.6 mW is not supported.
     - Gating is limited to the crossing FIFO. The partition's other savings
       come from the clock tree, the hold cells and the enable multiplexers
       removed, measured by the power split.
     - ``make power-split``; sign-off's ``goals`` in the partition
   * - W5
     - moderate
     - "Every enable of eight bits or more" also gates the slices, the
       deskew control, the bus registers and the framer, and could take the
       enable multiplexer off the receive capture registers.
     - Synthesis gates only the named units (``u_crossing`` in the
       partition; ``u_fifo``, ``u_counters``, ``u_regs``, ``u_decode``,
       ``u_deskew``, ``u_crc``, ``u_syndrome`` and ``u_framer`` at the top,
       none of which holds the receive capture registers), and reports the
       gates and bits it made.
     - The synthesis summary; receive arrivals in ``make lane-hold-classes``
   * - W6
     - moderate
     - Gating takes the enable multiplexer off the paths into the gated
       entries, so hold repair may add a cell on every entry bit.
     - Measured by class of path at both levels; the crossing entries need
       none in the partition.
     - ``make lane-hold-classes``, ``make hold-classes``, ``make hold-total``
   * - W7
     - moderate
     - P2 takes 30 ps of capture clock off the receive inputs at SS, which is
       30 ps less setup, and delay cells slow more at SS than the buffers
       that they replace, on the core inputs too.
     - Setup at SS is part of sign-off in every mode.
     - Sign-off's ``slack`` at both levels
   * - W8
     - moderate
     - P2 is an edit after the tree. A later repair could buffer the raw net
       again, or the top could be built against the partition's old views.
     - The top always reads the views written from the partition's routed
       layout of the same build. The arrival at the switch output is
       measured at both rates.
     - ``make lane-clock-insertion``; the clock-switch simulation in
       ``make sims``
   * - W9
     - moderate
     - An inferred gate whose test enable stays tied low stops shift behind
       it whenever its functional enable is low.
     - The floorplan's scan step ties every inferred gate's test enable to
       ``scan_en`` and reports how many it opened.
     - The scan swap report; the routed netlists' scan flush (``make sims``)
   * - W10
     - moderate
     - Inferred gates can leave registers unmatched or unproved in the
       equivalence checks.
     - Sign-off's ``equiv`` and ``rtl`` prove gates as enables, with
       ``scan_en`` held at 0; both report every point that is not proved.
     - Sign-off's ``equiv`` and ``rtl`` at both levels
   * - W11
     - moderate
     - The reorder moves the chain ends: the first flop after a scan input
       is the latest leaf, and a synchronizer's first stage could end a
       chain.
     - The reorder keeps the rule that no chain ends on a synchronizer's
       first stage. Scan port timing is in the views of every mode.
     - Sign-off's ``crossings``, ``slack`` in ``shift``
   * - W12
     - moderate
     - Ordering leaves by arrival ignores distance, so chains may cross the
       die many times and need slew buffers.
     - Chains keep their stitched parts of the die, and only leaves within a
       part are reordered.
     - Sign-off's ``electrical`` and ``routing``; wire length in the run
       record
   * - W13
     - moderate
     - Building the top in one pass drops the ECO, and with it whatever the
       ECO added.
     - The ECO added only the dropped-flit counter, which is in the 1.1 RTL
       that the top is now synthesized from.
     - Sign-off's ``rtl`` against the 1.1 RTL, and the top's bench
   * - W14
     - minor
     - The plan said the cores keep 1.0's size but the pins of 1.1.
     - The ECO of 1.1 kept 1.0's outline and pins. Both levels now take their
       pins and outline from a frame of 1.1's routed layouts.
     - Sign-off's ``frozen`` at both levels
   * - W15
     - serious
     - Without the router's crosstalk buffers (P9), coupling on the long
       nets into and over the partitions is not analysed anywhere. Receive
       bits that switch together on the PHY edge speed each other up, which
       can take hold at FF below its margin at the receive pins, and an
       opposing neighbour can slow the slice-to-port paths beyond the setup
       slack that P8 leaves.
     - None in the layout: sign-off times with coupling capacitance and no
       noise analysis, at both levels and in every release. The integration
       notes say which nets P9 leaves without such buffers (the 2,336 that
       end on a partition pin, and the runs between the partitions, slices
       and SRAMs) and that the delivered timing holds no crosstalk
       analysis.
     - Not covered by a check; ``doc/integration.rst`` (Not checked)
   * - W16
     - serious
     - Low-activity control nets that run far (resets, ``scan_en``, the
       clock-switch selects, configuration) can glitch from coupling once
       P8 shrinks their drivers and P9 leaves their runs long. No timing
       check sees a glitch.
     - The repeaters on ``scan_en`` and ``test_mode`` are held as the
       placement's repair sized them, since a trial showed that later
       repairs shrank them (6 pins over the slew limit at SS). No noise
       analysis is made of these nets, the resets, the selects or the
       configuration.
     - Sign-off's ``electrical``; the rest is listed in
       ``doc/integration.rst`` (Not checked)
   * - W17
     - serious
     - The plan gives no figure that the top's tree with ``BUFx12`` meets
       the core clock's 100 ps skew and 600 ps insertion, at SS and FF.
     - The trials were measured: core skew 93.3 ps at SS (t11), 65.2 ps
       (t12a), 76.7 ps at SS and 57.2 ps at FF (t13a), all within the
       budget, with flat timing passing in all six sessions.
     - ``make clock-insertion`` and ``make flat-timing`` in release run
       4's analysis: 85.9 ps at SS and 49.3 ps at FF, insertion 457.0 ps at
       SS, flat timing passed in all six sessions
   * - W18
     - moderate
     - P8 leaves less setup room for hold repair on the paths between the
       top and the partitions and on the receive pins.
     - Hold is repaired in every mode and corner after the tree and on the
       extracted wires, and counted by class.
     - Sign-off's ``slack`` at FF; ``make hold-classes``, ``make
       hold-total`` and ``make flat-timing``
   * - W19
     - moderate
     - P8's 20 ps margin behind the tree is small next to the change from
       estimated to extracted wires, which P9's longer runs make larger.
     - The routed repair works on extracted wires in every mode and corner;
       the combination is judged by a whole sign-off.
     - The release run's ``make signoff``
   * - W20
     - moderate
     - The plan's power figures come from different bases, and P9 is not
       needed for the goal if P8 alone meets it.
     - The trials table gives t11, t12a and t13a in one chain, each a
       change of one setting from the last. P8 alone left 0.38 mW of margin,
       less than the 0.4 mW seen between runs of equal settings, so P9 is
       kept for margin.
     - ``runs/power_release_1_2.rst`` (Trials)
   * - W21
     - moderate
     - Each saving comes from one layout, so small ones may be noise.
     - P9's saving (about 1 mW) is over twice the spread seen between runs;
       P8's 0.4 mW is within it. No trial was repeated with another seed.
     - Listed in ``runs/power_release_1_2.rst``
   * - W22
     - moderate
     - P9 could reach clock nets into the partitions and add skew.
     - Repairs leave clock nets to the tree builder, whose rules stay; the
       clock reports and the flat insertion and skew figures cover them.
     - Sign-off's ``clocks``; ``make clock-insertion``
   * - W23
     - moderate
     - Slower edges at the partitions' pins would move the partitions'
       first stages off their signed-off delays.
     - Sign-off times the top through the partitions' views, which take the
       real input slew, and checks every pin's slew limit.
     - Sign-off's ``slack`` and ``electrical`` at the top
   * - W24
     - moderate
     - A chip team must know which nets carry no crosstalk buffers and that
       no crosstalk analysis was made, including the coupling between the
       top's wires over a partition and the partition's own.
     - The integration notes say so.
     - ``doc/integration.rst``
   * - W25
     - minor
     - The plan's Result and Expected sections were out of date, and the
       dropped downsizing candidate resembles P8.
     - Result is written from release run 4. The downsizing that was
       dropped acted after the tree alone; P8 acts from placement on.
     - ``doc/power_recovery.rst``
   * - V1
     - serious
     - With the crosstalk repair back on the top's nets into and over the
       partitions, the top's own cells lose the 0.38 mW that held the power
       goal without it.
     - The repair returns, as no extraction here prices those nets' coupling.
       The top's power is closed again from the release layout
       (runs/release_1_3.rst, Top).
     - sign-off ``goals`` of the top
   * - V2
     - serious
     - A metal ECO is started from a rebuilt database. If the rebuild differs
       from the layout taped out, the frozen check passes against the wrong
       base layers.
     - The release record gives the SHA-256 of both levels' routed DEF and
       GDS, and ``eco/release_1_3.sha256`` holds them. The ECO targets check
       the start against it and stop on a mismatch. The release run and the
       last trial at the same commit are compared.
     - ``make eco-top``, ``make eco-lane``
   * - V3
     - moderate
     - Spares that repair or legalization may move after they are placed
       drift from their groups.
     - The groups are placed on legal sites and fixed (FIRM) before the timed
       placement; no later step moves a fixed cell. The revision pairs are
       fixed the same way.
     - ``make spare-check``
   * - V4
     - moderate
     - A spare flop joined to the nearest clock leaf can land on another
       clock domain, or behind an unrelated clock gate.
     - The procedure names the leaf of the fix's own clock and gate. The
       fix's full sign-off runs ``crossings`` and ``clocks``, which flag a
       new crossing.
     - ``doc/spare_cells.rst``, Metal-only ECO
   * - V5
     - moderate
     - No spare group holds a flop with an asynchronous reset, as the reset
       synchronizers use.
     - None. The design's registers reset synchronously; only the two-flop
       reset synchronizers use ``DFFASRHQNx1``, and a change there is not a
       likely metal fix. Listed.
     - ``doc/spare_cells.rst``, Spare group
   * - V6
     - moderate
     - A spare flop put into use is not scanned, although its scan pins are
       on ties and metal could stitch it in.
     - The procedure stitches a used spare flop into the chain that passes on
       the same clock leaf, and the fix's record gives the chain's new length
       and polarity.
     - ``doc/spare_cells.rst``, Metal-only ECO
   * - V7
     - moderate
     - If the spares exist before the chains are stitched, the stitcher takes
       the spare flops into the chains.
     - Chains are stitched after the first placement and the spares inserted
       after that; the scan scripts skip every ``spare_*`` flop. The
       specification's DFT section lists the spare flops as outside the
       chains.
     - scan shift simulation, 40 chains
   * - V8
     - moderate
     - Both tie cells of a group are low, so a fix that needs a 1 spends an
       inverter.
     - Each group has a ``TIELOx1`` (``tie_low``) and a ``TIEHIx1``
       (``tie_high``).
     - ``make spare-check``
   * - V9
     - moderate
     - One flop a group is thin for a register fix with an enable and a
       reset.
     - A second flop in every group. Four inverters were not added, to keep
       the groups small.
     - ``doc/spare_cells.rst``
   * - V10
     - moderate
     - A fix in the partition's metal alone leaves ``ID`` unchanged.
     - Any metal revision, at either level, advances ``ID[7:0]``.
     - ``doc/interface.rst``, Registers
   * - V11
     - moderate
     - Flipping a revision bit needs V1 and M2, whatever layers the fix
       itself uses.
     - None; the masks are stated: every metal revision changes at least V1
       and M2 at the top.
     - ``doc/spare_cells.rst``, Revision field
   * - V12
     - minor
     - A tie-fanout repair could move the revision bits onto new tie cells.
     - No stage of the flow splits tie nets, the 16 cells are held from
       placement on, and the check reads which cell of each pair drives each
       bit.
     - ``make spare-check``
   * - V13
     - moderate
     - A reroute of whole nets may move neighbouring wires on many layers,
       and no bound is set on the layers a fix changes.
     - None in the frozen check. The ECO stage reports the nets rerouted, and
       the rehearsal's record gives them.
     - ``runs/metal_eco_rehearsal.rst``
   * - V14
     - minor
     - A change of a cell's master (a Vt swap) is not named as refused.
     - The frozen check's ``base_layers`` fails on any master change, and the
       stage compares every instance's master before and after.
     - ``make eco-top``
   * - V15
     - moderate
     - A partition fix leaves the top unchecked against the changed
       partition.
     - A partition fix is followed by a top run on the changed partition's
       views and GDS, with flat timing.
     - ``doc/spare_cells.rst``, Metal-only ECO
   * - V16
     - moderate
     - A change list can leave an input without a driver.
     - The stage refuses a list that leaves a pin of a touched net undriven,
       and a real fix runs ``structure``.
     - ``make eco-lane``
   * - V17
     - moderate
     - The rehearsal changes no function with a flop and joins no clock leaf.
     - None in this release; the rehearsal is the one the release asks for.
       Listed as a weakness of the rehearsal.
     - ``runs/metal_eco_rehearsal.rst``
   * - V18
     - minor
     - The spare check fails on every layout after a real fix, since used
       spares leave their ties.
     - The check judges the release layouts. The change lists in ``eco/`` are
       the ledger of spares used by each revision.
     - ``make spare-check``
   * - V19
     - moderate
     - The distance measure is undefined, and cells added after the spares,
       or in the channels, may lie far from any group.
     - Straight-line distance from a cell's centre to its nearest group's
       centroid, over every cell but fill and taps, measured on the routed
       DEF. The channels between partitions carry no cells.
     - ``make spare-check``
   * - V20
     - minor
     - The plan's utilization after spares was overstated.
     - Taken from the release layout.
     - ``runs/release_1_3.rst``
   * - V21
     - moderate
     - Hold cells removed on per-level timing may leave flat hold short at
       partition pins, in shift, or with no margin for a later fix.
     - Removal keeps the 6 ps margin in every mode and corner on extracted
       wires, and flat timing must pass in all six sessions with the gated
       registers of ``shift``.
     - ``make analysis``
   * - V22
     - moderate
     - The gated registers' timing in ``shift`` is fixed only in flat timing.
     - Sign-off times them at each level. Flat timing counts them and fails
       if one stays untimed.
     - ``make flat-timing``
   * - V23
     - minor
     - Making an RTL change for a fix departs from the frozen RTL.
     - A fix's RTL is a copy in the build folder with its change; the
       rehearsal synthesizes such a copy with ``REVISION`` at ``8'h02``.
     - ``make eco-synth-rev02``
   * - V24
     - minor
     - Whether fill is kept or cleared for new wires is unclear.
     - The flow places filler cells only and no metal fill; the fillers stay.
     - ``doc/spare_cells.rst``
   * - V25
     - minor
     - The plan blamed the spares' leakage for the risk to the partition's
       power.
     - The risk is the spares' effect on placement and the clock tree; the
       plan says so.
     - ``doc/spare_cells.rst``
   * - V26
     - minor
     - The plan cited other documents by file name.
     - Cited by title and section.
     - ``doc/spare_cells.rst``
   * - V27
     - minor
     - A chip team needs to know what a metal fix cannot do and what follows
       it.
     - The integration notes give: a partition fix lands in all eight lanes,
       wide datapath changes need base layers, the strongest spare is x2, and
       views and test patterns are made again after a fix.
     - ``doc/integration.rst``
   * - L1
     - moderate
     - An ``hresetn`` of one cycle on an aligned link is released before the
       cleared link enable has taken the alignment down. The synchronizer
       then passes the old alignment high for a cycle and low after it, and
       that fall sets ``STATUS[11]`` after the release, while a long
       ``hresetn`` leaves it at 0. The plan said a release is never a fall.
     - The interface document states the outcome by reset length, as a fall
       that ``hresetn`` itself causes: a reset of one or two cycles may set
       the bit after the release, by the phase of the core clock, and a reset
       held until ``STATUS[8]`` has fallen does not. The bench checks a reset
       of one cycle whose fall comes after the release and two of eight
       cycles. The design is unchanged.
     - ``+test=rate_switch +align_lost`` (one-cycle and eight-cycle
       ``hresetn``)
   * - L2
     - moderate
     - The flow's scan report gives the chains as stitched, not as reordered
       after the tree, and a metal fix changes no scan database, so a report
       written as before would misstate chain 32's length after the fix.
     - The metal ECO stage traces every chain from port to port on the
       changed database and writes the report that the scan simulation and
       the hand-off read. The scan simulation fails on the ECO netlist with
       release 1.3's report, on chain 32.
     - ``make top-scan-sim``; ``make handoff``
   * - L3
     - minor
     - The specification's DFT section and the integration notes give the
       chains, the spare flops and the scan totals of release 1.3.
     - Both are updated with release 1.4's figures.
     - ``doc/specification.rst``, ``doc/integration.rst``
   * - L4
     - minor
     - Leaf 19 of the bus tree goes from 23 to 25 registers, above the cluster
       of 24 that the integration notes give for every leaf, and the plan
       counted lockup latches as registers.
     - The plan and the notes give leaf 19 as the one leaf of 25; sign-off
       judges its slew and arrival, and the run record quotes them.
     - sign-off ``clocks`` and ``electrical`` at the top
   * - L5
     - moderate
     - Six nets of the release, among them a clock leaf and a scan enable,
       are routed again whole, and the stage's table covered only the new
       endpoints.
     - Sign-off times every endpoint in every mode at SS and FF. The router
       cannot keep a net's old wires and add a branch, which the plan says.
     - sign-off ``slack``, ``clocks`` and ``electrical`` at the top
   * - L6
     - moderate
     - The reference netlist names the registers ``u_regs.aligned_last`` and
       ``u_regs.align_lost``, the fix ``spare_55_flop_0`` and ``_1``, and the
       plan gave no map, so an unmatched point could go unnoticed.
     - The plan gives the map, both flops with the true value, D to D; an
       undecided point fails sign-off's ``equiv``.
     - sign-off ``equiv`` and ``rtl`` at the top
   * - L7
     - minor
     - A fall between a read that returned ``STATUS[11]`` low and a later
       clear is erased by the clear and is lost if alignment recovers before
       the next read.
     - The interface document states it, and that software reads ``STATUS``
       again after a clear.
     - ``doc/interface.rst``
   * - L8
     - minor
     - The plan said the read path differs from the RTL while ``hresetn`` is
       low, but ``_08714_`` already holds ``hresetn``.
     - Corrected: the read equals the RTL's in every cycle.
     - sign-off ``equiv``
   * - D1
     - serious
     - An idle stream of 20 or more back-to-back sets of 6 SKP words, then
       data: held cycles did not count as stall credit, so the SKP_ENDs
       that waited behind the threshold were held again when data resumed,
       the latest lane rose by 12 words and the earliest reached 36.
     - The stall credit and the hold after each SKP_END gave way to the read
       balance, in which held and stalled cycles both count and nothing is
       dropped.
     - ``+test=skp_runs`` (8 variants)
   * - D2
     - serious
     - 40 flits, then four back-to-back sets of 7 SKP words: the transmit
       side sent idle sets while the SKP_ENDs waited and then all four
       regenerated sets, so later flits waited 20 cycles in the FIFO.
     - Words of idle sets sent after the last flit that had started are
       taken off the next regenerated sets, down to one SKP word, and an
       idle set clears the read balance's deficit.
     - ``+test=skp_runs`` (latency of every flit against the steady one)
   * - D3
     - moderate
     - Sets of 2 SKP words every 64 flits at 14 words of skew: a stall of 5
       cycles left 3 cycles of credit dropped, so the next flit missed its
       boundary and an idle set went out in steady traffic.
     - The read balance drops nothing, and a set is lengthened to the FIFO's
       deficit.
     - ``+test=skp_runs``, ``+test=skew_offset0``
   * - D4
     - moderate
     - The credit relied on the latest lane being empty at a stall, which
       holds only for an exact four-register loop.
     - The read balance counts every cycle without a pop, wherever the stall
       falls.
     - ``+test=skp_runs`` at both rates
   * - D5
     - serious
     - Sets of 1 SKP word every 8 flits, one lane 13 words late: the late
       lane's head and the early lanes' next SKP_END, 34 words apart, had
       the same position modulo 8 and were confirmed.
     - Lanes report their fill (``dsk_fill``), and a lane whose fill exceeds
       the least by more than 15 words is flushed alone. Positions are
       counted modulo 16.
     - ``+test=marker_alias`` (link enable, lane reset, relocks)
   * - D6
     - moderate
     - Sets every 5 flits, one lane 8 to 14 words late: modulo 8 the early
       heads seemed 3 flits behind, the wrong lanes skipped, and the late
       lane overflowed before confirmation.
     - Positions modulo 16 with a lead of less than 8 flits, and the fill
       rule. A deskew error before confirmation flushes every buffer, which
       the specification states.
     - ``+test=marker_alias``
   * - D7
     - moderate
     - ALIGN every 10 flits with no set before it: the SKP_ENDs on either
       side of the ALIGN both carried position 1 and were confirmed.
     - The fill rule separates them, since they arrive more than 15 words
       apart. Closer markers across an ALIGN are a stated limit.
     - ``+test=marker_alias`` (relocks)
   * - D8
     - moderate
     - The requirements plan a depth of 24, and the plan used 30 with two
       words to spare.
     - None: the depth was set to 30 after trial synthesis as the sizing
       parameter (specification, Sizes), inside the 16 to 30 that the
       requirements accept, and the budget is derived at 30.
     - ``+test=skew_offset0``, ``+test=skew``
   * - D9
     - moderate
     - Sets of 3 SKP words every 64 flits at 0 ppm: one fewer whenever the
       read stalled less than the count drove the latest lane down until a
       stall of 5 cycles left the FIFO a word short and forced an idle set.
     - A regenerated set is lengthened, up to 7 SKP words, to the FIFO's
       deficit, so the flit behind it is on time.
     - ``+test=skp_runs``, sign-off bench ``ppm_minus``
   * - D10
     - moderate
     - ALIGN every 20 flits, a set after every flit, one lane 8 words late:
       the late lane's SKP_END before the ALIGN seemed to lead the early
       lanes' ALIGN, so the early lanes skipped the ALIGN.
     - An ALIGN among the heads leads every SKP_END.
     - ``+test=marker_alias`` (relocks)
   * - D11
     - minor
     - The plan gave no value for ``FIFO_TARGET``.
     - None: its reset value, 8 beats, is in the interface's register table.
     - ``doc/interface.rst``
