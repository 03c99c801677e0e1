Design review
=============

The plan was reviewed before design work began, in passes that each hunted one
kind of failure: ordinary operation; limits, errors and mode changes; and the
budgets. A second reading of the plan added cases C1 to C4. Reading the routed
top, its constraints and the sign-off limits at closure added S1 to S3. Each row gives the
failing case, its severity, the fix or the reason for none, and the bench run
(``+test=NAME`` of the top's bench), model test or flow run that covers it.
Every bench run, netlist simulation and sign-off figure named here was run in
the closing ``make signoff`` at commit 5b86659 (``runs/hold_closure.rst``),
whose sign-off bench check runs every test of both benches.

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
