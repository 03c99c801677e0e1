Amur-RTM specification
======================

Amur-RTM is the receive-to-transmit flit datapath of one direction of an x8
CXL 3 / PCIe 6 retimer. Eight lane partitions (``rtm_lane``) take 64 bits per
cycle each from their receive PHYs, align, classify and descramble them, and
pass them into the core clock domain. The top (``amur_rtm``) deskews the eight
lanes, frames 256-byte flits, computes Reed-Solomon syndromes as the beats
arrive, stores flits in an elastic FIFO of eight two-port SRAMs, corrects them
on the way out, checks their CRC and returns them to the lanes, which
rescramble them toward the transmit PHYs. One flit passes every 4 core cycles
at 64 GT/s (core clock 1.0 GHz) and at 32 GT/s (core clock 500 MHz).

The design is implemented in ASAP7. Ports and registers are specified in
:doc:`interface`. The review findings and the tests that cover them are in
:doc:`design_review`.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells at first synthesis
   * - Lane partition, hardened once
     - ``rtm_lane``
     - ``u_lane0`` to ``u_lane7``
     - 10,978, of which 3,884 registers
   * - Top
     - ``amur_rtm``
     - none
     - 27,747 of its own, of which 5,957 registers

Sizes
~~~~~

The requirements estimated about 20,000 cells a partition and 18,000 at the
top, 178,000 in all. Trial synthesis with the deskew depth at 24 gave 10,345
cells a partition and 27,761 at the top. The deskew depth is the one sizing
parameter, and each entry costs about 100 cells a partition, so the top of
its range, 30, comes nearest the estimate: 8 x 10,978 + 27,747 = 115,571
cells, 35% below it. The partition's receive path is smaller than first
estimated (the crossing FIFO and deskew buffer are the only wide stores), and
the top is larger because of the 512-bit CRC network and the class partials.
The planned sizes are corrected to these figures. The design is neither padded
nor cut to meet the estimate. Counts exclude the clock tree and the buffers
added by placement and routing.

The eight SRAMs are the kit's ``fakeregfile_64x64`` (64 words of 64 bits, one
read port and one write port, 8.36 x 28 um). Each stands behind
``rtm_fifo_ram`` as ``u_ram0`` to ``u_ram7``.

Stream format
-------------

Lane words and beats
~~~~~~~~~~~~~~~~~~~~

A lane word is 64 bits, eight symbols of 8 bits. Symbol 0 is bits [7:0].
Bit 0 of the word is first on the wire and bit 63 last. A beat is the eight
lane words of one core cycle, 64 bytes. Byte ``n`` of a beat is symbol
``n / 8`` of lane ``n % 8``.

Flits
~~~~~

A flit is four consecutive beats, 256 bytes, numbered ``i = 64 b + n`` for
beat ``b`` (0 to 3) and byte ``n`` of the beat. Each lane carries exactly four
words of every flit.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 235
     - payload
   * - 236 to 241
     - data-link payload
   * - 242 to 249
     - CRC-64, most significant byte in byte 242
   * - 250 to 255
     - FEC check bytes

CRC
~~~

The CRC field holds the CRC with the generator polynomial of ECMA-182
(Data Interchange on 12,7 mm 48-Track Magnetic Tape Cartridges, Annex B),
``0x42F0E1EBA9EA3693``. The register starts at zero, input and output are not
reflected and there is no final XOR. It is computed over all 256 bytes of the
flit, in byte order and most significant bit first, with bytes 242 to 255
taken as zero. Zero initial value makes this equal to the CRC of bytes 0 to
241 followed by a fixed linear map, so it detects the same errors.

Forward error correction
~~~~~~~~~~~~~~~~~~~~~~~~

Byte ``i`` belongs to codeword ``j = i mod 3``. The three codewords hold 86,
85 and 85 bytes. The field is GF(2^8) with primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 and primitive element alpha = 0x02.

Each byte has the locator exponent ``e(i) = 22 (3 - b) + floor(n / 3)``. The
exponents of one codeword are distinct and lie between 0 and 87. The two
syndromes of codeword ``j`` are::

    S0_j = XOR of c_i                  over the bytes of codeword j
    S1_j = XOR of c_i * alpha^e(i)     over the bytes of codeword j

Each codeword has two check bytes, chosen so that both syndromes are zero:

.. list-table::
   :header-rows: 1

   * - Codeword
     - Check bytes
   * - 0
     - 252, 255
   * - 1
     - 250, 253
   * - 2
     - 251, 254

The CRC is computed first, and the check bytes cover it.

Decoding a codeword:

* ``S0 = 0`` and ``S1 = 0``: clean.
* ``S0 != 0`` and ``S1 != 0``: ``e = log(S1 / S0)``, so ``alpha^e = S1 / S0``. With
  ``b = 3 - floor(e / 22)``, ``g = e mod 22`` and
  ``n = 3 g + ((j - b) mod 3)``, the error is at byte ``64 b + n`` with value
  ``S0`` when ``e <= 87`` and ``n <= 63``. Otherwise the codeword is
  uncorrectable.
* Exactly one syndrome zero: uncorrectable.

A flit is clean when all three codewords are clean, corrected when at least
one codeword is corrected and none is uncorrectable, and uncorrectable
otherwise. An uncorrectable flit is forwarded exactly as received.

Because byte ``n`` of every beat has the same class ``n mod 3`` in every beat,
a lane slice forms one partial per class, and the centre maps class ``c`` to
codeword ``(b + c) mod 3``.

Scrambling
~~~~~~~~~~

Data words are XORed with the output of a 23-bit LFSR with polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, in Galois form: for each bit
``t`` of the word, from bit 0 upward, the scrambled bit is
``d[t] XOR s[22]``, and the state then becomes
``{s[21:0], 0} XOR (s[22] ? 0x210125 : 0)``. The LFSR advances 64 steps for
each data word and not at all for ordered-set words. It is loaded with the
lane's seed at each ALIGN word, so the first data word after an ALIGN uses the
seed.

.. list-table::
   :header-rows: 1

   * - Lane
     - Seed
   * - 0
     - 0x1DBFBC
   * - 1
     - 0x0607BB
   * - 2
     - 0x1EC760
   * - 3
     - 0x18C0DB
   * - 4
     - 0x010F12
   * - 5
     - 0x19CFC9
   * - 6
     - 0x0277CE
   * - 7
     - 0x1BB807

Ordered sets
~~~~~~~~~~~~

Ordered sets are whole lane words, sent on all lanes together, only at flit
boundaries and never scrambled.

.. list-table::
   :header-rows: 1

   * - Word
     - Value
     - Use
   * - ``SKP``
     - 0x1E1E1E1E1E1E1E1E
     - clock compensation filler
   * - ``SKP_END``
     - 0xE1E1E1E1E1E1E1E1
     - closes a SKP ordered set
   * - ``ALIGN``
     - 0xF2A74DE452E6B438
     - bit alignment, scrambler reset, deskew marker

A SKP ordered set is one or more SKP words followed by one SKP_END word. An
originator sends three SKP words, at least once every 64 flits. A retimer
regenerates each set with more or fewer SKP words, so every receiver, this one
included, accepts any count from one upward. The
count carried with SKP_END saturates at 7. ALIGN recurs at least every 256
flits.

At a flit boundary a word is taken as an ordered set when at least seven of
its eight symbols match the pattern. A random data word passes this test with
a probability below 10^-15, and a single damaged symbol then no longer throws
the lane off the flit boundary. The aligner searches for ALIGN with an exact
match only.

Clock offset
~~~~~~~~~~~~

The link partner's clock may differ from the core source by up to 3,000 ppm
either way. Each lane removes every SKP word before the crossing FIFO. With
sets of at least one SKP word every 64 flits, the words that cross are at most
257 in 258 word times, which stays below the core clock's rate at +3,000 ppm
(257 / 258 x 1.003 = 0.9991), so the crossing is lossless.

The elastic FIFO can only drop a SKP word from a set that has two or more. A
partner that runs fast and sends one-word sets therefore fills the deskew
buffers until one overflows, which is a deskew error. The read balance keeps
the FIFO itself at minimum fill. Originators send three SKP words, so compensation
holds through up to two retimers in series, each within 3,000 ppm of its
neighbours.

Lane partition
--------------

Receive side
~~~~~~~~~~~~

The receive side runs on ``rx_clk``, the output of the lane clock switch.
While the synchronized link enable is low, the whole receive path, aligner
included, is held in reset.

1. ``rx_data`` and ``rx_valid`` are registered. A cycle with ``rx_valid`` low
   carries no word and advances nothing, and the window is built from the
   last valid words.
2. The aligner keeps a 128-bit window of the current and previous words
   (previous in the low half) and compares ``window[o +: 64]`` with ALIGN for
   every offset ``o`` from 1 to 64. An ALIGN that fills one received word
   (``o`` = 64) is therefore found in the cycle in which it arrives, as at
   every other offset, and every bit offset delivers its words at the same
   cycle. The compare is registered, and the offset and lock state follow a
   cycle later. The aligner locks after two ALIGN
   words at the same offset and then delivers ``window[o +: 64]`` through a
   byte shift and a bit shift. ALIGN at a new offset while a candidate is
   held replaces the candidate. The first word delivered after lock is the
   second ALIGN, so the descrambler is always seeded.
3. Lock is lost when ALIGN is seen exactly at another offset (that offset
   becomes the next candidate), when an exact ALIGN arrives at word count 1
   to 3 (the word is discarded), after 128 flits (512 data words) with no
   recognized ordered set, when the link enable drops, or when the top blames
   the lane.
4. The classifier counts data words from 0 to 3 and checks each word at a
   flit boundary (count 0) against the ordered sets, seven symbols of eight.
   It passes nothing after lock until it has seen an ALIGN at a flit
   boundary. Data words are descrambled. ALIGN reloads the descrambler with
   the lane's seed.
5. SKP words are counted and dropped. Any other word clears the count.
   SKP_END passes with the count of SKP words directly before it, saturating
   at 7. The classifier also counts the flits since the last ALIGN. Each
   SKP_END and ALIGN passes with its position, that count modulo 16 (0
   for ALIGN), in bits [3:0] of its word. Its other bits are as received.
   The word reaches the crossing FIFO on the ninth ``rx_clk`` edge after
   ``rx_data``.
6. The crossing FIFO ``rtm_cdc_fifo`` holds 8 entries of word, kind and SKP
   count, with Gray-coded pointers through two-flop synchronizers. Either
   side's reset resets both pointers: the reader asks the writer to restart
   only when the writer is idle with its pointer cleared, and a writer reset
   holds its running flag until the reader has seen it, so a reset of any
   length on either side clears both pointer sets. A word that finds the
   FIFO full is dropped, which the rate bound above rules out.
7. Lock gains cross to the core, and blames to the receive side, as level
   toggles through two-flop synchronizers. Each side clears its toggle once
   it has been out of service for five of its cycles. The receiver ignores
   the toggle while either side is out of service and for three of its own
   cycles after both are back, so a toggle cleared in the cycle of the return
   is not taken as an event, and a reset of any length on either side gives
   no false event. The aligner locks no sooner than six lane cycles after a
   receive reset, so that lock is always counted.

Core side
~~~~~~~~~

Core logic leaves reset one cycle after ``core_rst_n`` (registered once
inside), and the read side of the crossing FIFO, the deskew buffer and the
transmit side also wait for the synchronized link enable.

8. The deskew buffer ``rtm_deskew_buffer`` holds ``DESKEW_DEPTH`` entries and
   is written with every word from the crossing FIFO. After a flush it drops
   words until a marker (SKP_END or ALIGN) is at its head. It reports
   ``dsk_ready`` when it holds at least ``DESKEW_THRESHOLD`` words,
   ``dsk_marker`` when a marker is at its head, ``dsk_head`` with that
   marker's kind and position, ``dsk_fill`` with the number of words it
   holds, and ``dsk_error`` on overflow (held until a flush), while out of lock, or while its crossing FIFO is not linked
   (receive side in reset). On ``dsk_skip`` it drops, in one cycle, the
   marker at its head and the data words behind it up to the next marker
   that it holds. Holding none, it empties and drops arriving words as after
   a flush. A flush wins over a skip, push or pop in the same cycle, and a
   skip over a pop. A pop of an empty buffer
   is ignored and is not an error.
9. The common read strobe ``dsk_pop`` pops one word onto the registered
   ``rxc_*`` outputs.

Deskew threshold and depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

The status and the strobe pass four registers: the lane's status output,
the top's input register, the top's strobe register and the lane's input
register. A pop decided on the count sampled at cycle ``n`` lands at
``n + 4``, after four pops that were already committed. With no words
arriving (a SKP gap), the lane therefore needs 1 + 4 = 5 words at the
sample, so ``DESKEW_THRESHOLD`` is 5.

The read balance (Elastic FIFO and SKP regeneration) holds the read after a
SKP_END only for the part of the regenerated set that its stalls have not
already served, so a set leaves the lane that stands nearest the threshold
(the latest lane) where it found it, or one word lower when the set is
regenerated shorter. The regeneration rule takes a word from that lane
whenever a set's gap left it words in reserve, so the latest lane holds at
most the threshold, the four words in flight and ``R`` = 4 words of reserve. Every other lane holds its skew more, and the crossing
FIFO's synchronizers add up to one word of phase. At depth ``D`` the skew
tolerated is ``D - 5 - 4 - 4 - 1`` words: 16 words at the chosen depth of
30, which covers the 14 words (14 ns at 64 GT/s, 28 ns at 32 GT/s) of the
integration notes with two words to spare.

Transmit side
~~~~~~~~~~~~~

``txc_*`` is registered, data words are scrambled with the lane's seed from
``lane_id``, ordered-set words are generated from ``txc_kind``, and the result
is registered onto ``tx_data`` and ``tx_valid`` two core cycles after
``txc_*``. The scrambler is loaded with the seed at each ALIGN sent.
``tx_valid`` is low while the core side is in reset or the link is disabled.

Top
---

The top is built as eight lane slices, each behind its partition, and a
centre column. Only narrow sums cross the die's width.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Lane slice (x8)
     - ``rtm_lane_slice``
     - input registers, syndrome partials by class, SRAM write, corrector,
       CRC partial of the corrected word, output registers to ``txc_*``
   * - SRAM (x8)
     - ``rtm_fifo_ram``
     - word ``k`` of every beat, 64 entries
   * - Deskew control
     - ``rtm_deskew_ctrl``
     - marker compare, common read strobe, flush, blame, hold after SKP_END
   * - Framing
     - ``rtm_framer``
     - beat and flit counters, ordered-set tokens with SKP counts
   * - Syndromes
     - ``rtm_syndrome``
     - maps class partials onto codewords and accumulates them
   * - FEC decode
     - ``rtm_fec_decode``
     - inverse and locator tables, error location and value, verdict
   * - FIFO control
     - ``rtm_fifo_ctrl``
     - pointers, flit descriptors, SKP regeneration, transmit sequencing
   * - CRC check
     - ``rtm_crc_check``
     - XOR of the lane CRC partials, CRC-64 state, compare
   * - Counters
     - ``rtm_counters``
     - event counters and their snapshot toward ``hclk``
   * - Registers
     - ``rtm_regs``
     - AHB-Lite slave, configuration, status, rate change sequence
   * - Core clock
     - ``rtm_core_clock``
     - glitch-free switch of ``clk_core_a`` and ``clk_core_b``, scan bypass

Core pipeline
~~~~~~~~~~~~~

Cycle 0 is the cycle in which the last beat of a flit stands in the slices'
input registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - lane partials registered in the slices
   * - 2
     - syndromes final at the centre
   * - 3
     - quotient S1 / S0 per codeword (inverse table and multiply)
   * - 4
     - error location and verdict
   * - 5
     - SRAM read of beat 0, correction registered in every slice
   * - 6
     - corrected beat 0 in the slices' output registers

Elastic FIFO and SKP regeneration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 16 flits of four beats. Flits, ALIGN words and SKP_END tokens
are queued in arrival order. A flit is read only after its decode is done. The
transmit side never stops while the link is up: at each flit boundary it
sends the next ready flit, a forwarded ALIGN, or a SKP ordered set.

The deskew read is held so that the FIFO neither fills nor runs dry around a
SKP ordered set, and a flit that follows a set is not delayed behind the
regenerated set. The deskew control keeps a read balance: the SKP words of
each regenerated set, added as its SKP_END reaches the slices, less every
cycle in which the read does not pop, whether held or stalled for want of
words. The read is held while the balance is positive. The lanes removed the
received SKP words, so the read may already have stalled while a set's time
passed, and those stalled cycles count against the set's hold. A balance
below zero is the FIFO's deficit. An idle set, or a set that runs on (below),
means that the FIFO ran dry and starts again from its least fill, so its
first such word clears the deficit. While words of idle sets are owed
(below), regenerated sets overlap the decode of the next flit and are not
added. The balance starts with the first flit sent after
alignment. The first SKP word of a set is counted from lane 3's slice input
register, a cycle ahead of the FIFO control's regenerated count. This relies
on the partition taking exactly three cycles from the top's strobe register
to the slice input register.

Because of the hold, the FIFO itself stays near its minimum fill, and the
clock offset accumulates in the deskew buffers instead. Each received SKP
ordered set is therefore regenerated with:

* one SKP word fewer when the fill is above ``FIFO_TARGET`` or the read
  stalled, since the previous SKP_END, for fewer cycles than the received
  count (the deskew buffers had words in reserve);
* the same count otherwise;

never fewer than one or more than 7. A received count of 0 is sent as one.
``FIFO_TARGET`` only has an effect below about 8 beats.

Words of idle sets fill the time of sets whose SKP_END has not yet reached
the slices, so they are owed and taken off later regenerated sets, down to
one SKP word each. A set's count is fixed as its SKP_END reaches the slices,
and the words owed at that moment are taken off it. Words still owed when a
queued set starts, including those sent after its count was fixed, are taken
off that set. Owed words are cleared when a flit starts, and at most 63 are
kept.

At the transmit ports, the words that can shorten a set are therefore the
words of idle sets sent after the last flit that had started when the set's
SKP_END reached the slices, less those already taken off earlier sets.
Flits queued ahead of the set can start after that moment, so up to 16
flits (the FIFO's capacity) can leave between those words and the set.
More than one needs the transmit side to fall behind the read, which sets do
only when they are read from words held in reserve in the deskew buffers or
were received with no SKP word.

When nothing is queued at a flit boundary, the transmit side opens an idle
SKP ordered set. It closes the set with SKP_END as soon as an item is queued
or a token is arriving, or after 7 SKP words. A regenerated set runs on in
the same way, up to 7 SKP words, while nothing is queued behind it, so a
flit that arrives late is sent at once and no idle set follows the
regenerated one. Each SKP word of an idle set, and each word by which a set
runs on, counts as added. These words and the SKP_END of each idle set count
as words of idle sets above. An open idle
set is closed before a regenerated set starts. A partner that runs slow is
compensated by the sets that run on and by idle sets. The first word after reset is an ALIGN, so a
downstream receiver can lock before any data.

A flit whose beat 0 finds all 16 slots taken, or fewer than two free queue
entries, is dropped whole: nothing is written, no token is queued and its
decode is ignored. Such flits are counted by ``CNT_FLITS`` and by
``CNT_FLITS_DROPPED``.

Deskew alignment
~~~~~~~~~~~~~~~~

After a flush the deskew control starts popping only when every lane shows a
marker at its head, their fills lie within 15 words of each other, and the
markers agree in kind and position. A lane whose fill exceeds the smallest
by more than 15 words (14 of skew and one of phase) received its marker
earlier than any lane skew explains, so it is flushed alone and starts
again from the next marker that it receives.
Otherwise positions are compared modulo 16 flits, a SKP_END counting as later than an ALIGN at the
same position. When one lane's marker is at or later than every other
lane's by less than eight flits, each lane whose marker is earlier skips to
its next marker, and the control waits for fresh status before comparing
again. This is what aligns a lane that is later at the ports than the
spacing of the markers, since after a flush it holds an earlier marker than
the others. When no marker leads, every buffer is flushed, as on an
overflow or any other deskew error before alignment is confirmed.

Alignment is confirmed by an agreed data word following an agreed marker.
Before that a kind mismatch only restarts the search, with no blame and no
count, because markers at the same position (back-to-back SKP sets, or ALIGN
words with no flit between) can alias across the skew, and the data word
after them shows it. Once confirmed, a kind mismatch, an overflow, a lane
out of lock or a lane in reset is a deskew error: every buffer is flushed,
the error is counted once per event, and on a kind mismatch the lanes in the
minority (more than four agree) are blamed and drop lock. A link disable, a
rate change, ``hresetn`` and a core reset are not deskew errors. STATUS bit
8 reports confirmed alignment.

Positions restart at each ALIGN. Markers on either side of an ALIGN that
arrive within the skew window of each other with the same position, and
ALIGN words that follow each other within the window with the same flits
and sets between them every time, cannot be told apart. Such a stream can
align a lane on another marker than the others, which the next marker of
another kind or position turns into a deskew error, and the flits between
fail their CRC.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (port)
     - Level
     - ``func64``
     - ``func32``
     - ``shift``
   * - ``clk_core_a``
     - top
     - 1.0 ns
     - 1.0 ns
     - blocked
   * - ``clk_core_b``
     - top
     - 2.0 ns
     - 2.0 ns
     - blocked
   * - ``rxK_clk_pam4`` / ``rx_clk_pam4``
     - top / lane
     - 1.0 ns
     - 1.0 ns
     - blocked
   * - ``rxK_clk_nrz`` / ``rx_clk_nrz``
     - top / lane
     - 2.0 ns
     - 2.0 ns
     - blocked
   * - ``hclk``
     - top
     - 2.5 ns
     - 2.5 ns
     - blocked
   * - ``scan_clk``
     - top
     - unused
     - unused
     - 10 ns
   * - ``clk_core``
     - lane
     - 1.0 ns
     - 2.0 ns
     - 10 ns

``func64`` selects source A and the PAM4 receive clocks, ``func32`` source B
and the NRZ receive clocks. Blocked clocks are held low in ``shift``.

Each clock switch (``rtm_clock_switch``) synchronizes its select into both
source domains. A side enables its clock gate only after the other side's
enable has been seen low in its own domain, so the output never carries a
pulse shorter than either source's phases. The output stage is an OR2 of the
two gated clocks followed by the test bypass, which passes ``scan_clk`` (in a
partition, ``clk_core``) while ``test_mode`` is high.

Resets
------

``core_rst_n`` is synchronized once at the top on the switched core clock and
reaches the top and every partition with equal pipeline depth. Each
``rxK_rst_n`` is synchronized in its partition on the switched lane clock.
``hresetn`` resets the bus interface directly, and the first address phase
after its release is accepted. The clock switches are not reset and keep
running through every reset.

Rate change
-----------

A rate change is a retrain. Writing a new rate drops the link enable for
a fixed sequence on ``hclk``, changes the select of every clock switch once
the disable has reached every domain, and restores the enable after the
switches have completed. While the link enable is low, the crossing FIFOs,
deskew buffers, framer and FIFO control are held in reset, so no crossing
FIFO is written while a switch is busy. The lanes then relock on the next
ALIGN.

DFT
---

Full scan replaces every flop with ``SDFHx1``, except the clock switches'
enable and synchronizer flops and the reset synchronizers, whose
asynchronous reset no scan flop has. These stay out of the chains: 10 switch
flops and 2 reset-synchronizer flops in each partition, and the core
switch's and the core reset synchronizer's flops at the top. The spare flops
of both levels (two in each spare group) stay out of the chains too, with
their clock, data and scan pins on tie cells (Spare cells and metal
revisions), until a metal fix puts them into use and stitches them into the
chain on their clock leaf. Release 1.4's fix stitches two flops of the top's
group 55 into chain 32 (Metal fix of release 1.4). Each partition has
``LANE_SCAN_CHAINS`` (4) chains of 967 to 969 flops, and the top has
``TOP_SCAN_CHAINS`` (8) of its own of 755 to 757 flops, on the last eight
``scan_in`` and ``scan_out`` bits. Every chain opens and closes on the core
clock's tree and has a ``DLLx1`` lockup latch at each change of tree, and no
chain ends on a synchronizer's first stage. In ``shift`` every clock switch
passes the scan clock, so the whole design shifts on one clock. Clock gates
are ``ICGx1_ASAP7_75t_R`` behind ``rtm_clock_gate``, with ``SE`` on
``scan_en``.
