Amur-RTM reference model
========================

The reference model is a Python 3.11 package, ``model``, that implements the
stream format of :doc:`specification` bit for bit and the receive, deskew and
elastic FIFO behaviour at word and beat level. It uses only the standard
library. Its self-tests need pytest, and the testbench reads the case files
that it writes into ``tests/cases``.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``gf``
     - GF(2^8) with polynomial 0x11D, logarithm and antilogarithm tables
   * - ``flit``
     - byte striping into lane words and beats, CRC-64, check byte
       encoding, syndromes, decoding and correction, and the lane slices'
       syndrome and CRC partials with their combination at the centre
   * - ``scrambler``
     - the per-lane LFSR and its seeds
   * - ``lane``
     - ordered-set words and the 7-of-8 match, the transmit side, and the
       receive side (aligner, classifier with marker positions, descrambler,
       SKP removal)
   * - ``elastic``
     - SKP count regeneration, a lockstep deskew model and a beat-level
       elastic FIFO model driven at a clock offset, which drops a flit that
       finds all 16 slots taken or fewer than two free queue entries
   * - ``counters``
     - the counter registers, their offsets, and the snapshot with its clear
   * - ``status``
     - ``STATUS[11]`` (``align_lost``) on the bus clock, cycle by cycle, with
       its set, clear and reset, and the value that a read returns
   * - ``gen_cases``
     - writes the testbench cases

The deskew and elastic FIFO models leave out the register delays of the
control loops. They check the rules (marker compare, overflow, count
regeneration, fill held near its target at 3,000 ppm either way) rather than
cycle timing. The deskew model aligns on marker kinds alone and leaves out the
positions, fills and skips of the design's search. The FIFO model also leaves
out the read balance, so the clock offset collects in its FIFO. In the design it collects in the
deskew buffers. Where the model drops flits for a fast partner that sends
one-word SKP ordered sets, the design overflows a deskew buffer and drops no
flit at the FIFO.

Running
-------

Every command runs from the repository root.

.. code-block:: sh

   python3 -m pytest -q model
   python3 -m model.gen_cases
   python3 -m model.scrambler 3 16

The second command rewrites ``tests/cases`` with a fixed seed. The self-tests
regenerate the cases into a temporary folder and fail when the committed files
differ, so the generator and the cases are always committed together. The
third command prints the first 16 scrambler masks of lane 3 after a seed load,
with the LFSR state before each word, followed by the ordered-set words. A
data word on the wire is the data XOR its mask.

Results
-------

The self-tests cover the log and antilog tables against shift-and-add
multiplication, CRC-64 against a bitwise polynomial division (the check value
of the ASCII string ``123456789`` is 0x6C40DF5F0B497347), correction of a
single error at each of the 256 byte positions, every error value in the CRC
and check bytes, one error in each codeword at once, and a payload change with
recomputed check bytes that only the CRC detects. They also show that the
class partials combined by the rule ``S1 = S1 * alpha^22 + P1`` and the lane
CRC partials combined by ``state * x^512 mod G XOR partials`` equal the direct
syndromes and CRC.

The elastic FIFO tests drop a flit on a full FIFO and on a full queue, count
it in both ``CNT_FLITS`` and ``CNT_FLITS_DROPPED``, and show that the cleared
snapshots and the last count add up to every drop, with clears placed on
drops. A drop in the capture cycle of a clear counts toward the new period.

The status tests set ``align_lost`` on a fall of alignment and hold it across
a recovery, set nothing on a rise, clear it by ``CNT_CTRL[1]`` and not by
``CNT_CTRL[0]``, keep it set when a fall meets a clear, return it with the
fall in a read of the same cycle, and clear it by ``hresetn``, whose release
is no fall.

A double error in one codeword cannot always be detected, because the minimum
distance is 3. It is miscorrected when the ratio of the syndromes points at a
third byte of the same codeword. Counted over every pair of positions and
every pair of error values:

.. list-table::
   :header-rows: 1

   * - Codeword
     - Bytes
     - Miscorrected
     - Uncorrectable
   * - 0
     - 86
     - 84/255 (32.9%)
     - 171/255
   * - 1 and 2
     - 85
     - 83/255 (32.5%)
     - 172/255

A random sample of 3,000 double errors in one flit gave 31.2% miscorrected.
Every miscorrected flit failed its CRC check.

Case files
----------

Every hex file starts with a ``//`` comment line, which ``$readmemh`` skips.
Hex digits are lower case. The flit sets are:

.. list-table::
   :header-rows: 1

   * - Set
     - Flits
     - Received flits
   * - ``clean``
     - 64
     - encoded flits of random payload
   * - ``single``
     - 256
     - flit ``m`` is clean flit ``m mod 64`` with byte ``m`` changed, so
       every byte position is covered once
   * - ``per_codeword``
     - 32
     - one changed byte in each of the three codewords
   * - ``double``
     - 64
     - two changed bytes in codeword ``m mod 3``
   * - ``crc_only``
     - 16
     - one to three payload bytes changed and the check bytes recomputed

Each set has three files:

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Content
   * - ``SET_in.hex``
     - 512 bits, 128 digits
     - received beats, four lines per flit in beat order
   * - ``SET_out.hex``
     - 512 bits, 128 digits
     - expected beats after correction, four lines per flit
   * - ``SET_verdict.hex``
     - 4 bits, one digit
     - expected verdict per flit

In a beat line, lane ``k``'s word is bits ``[64 k + 63 : 64 k]``, so lane 0's
word is the last 16 digits. Within a word symbol ``s`` is bits
``[8 s + 7 : 8 s]``, and flit byte ``64 b + 8 s + k`` is symbol ``s`` of lane
``k`` in beat ``b``. A testbench reads a set with ``logic [511:0] beats [N]``
and drives ``beats[i][64*k +: 64]`` on lane ``k``.

The verdict digit holds the FEC verdict in bits [1:0] (0 clean, 1 corrected,
2 uncorrectable) and the CRC failure in bit 2. Bit 2 is set only for clean or
corrected flits, which are the flits that ``CNT_CRC_FAIL`` counts. An
uncorrectable flit is expected exactly as received. A miscorrected double
error is expected as the decoder leaves it, with verdict 5. ``index.txt``
lists per set the number of flits and the expected counts of clean, corrected,
uncorrectable and CRC-failed flits.

The wire streams carry every set, in the order of ``index.txt``, on all eight
lanes:

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Content
   * - ``stream_laneK.hex``
     - 64 bits, 16 digits
     - words for ``rxK_data`` in order, bit 0 first on the wire
   * - ``rx_laneK.hex``
     - 72 bits, 18 digits
     - expected receive-side output ``{kind[3:0], skp_count[3:0], word[63:0]}``

Each stream starts with two ALIGN words, then sends the flits scrambled, with
a SKP ordered set before every 16th flit and ALIGN instead of it before flits
128, 256 and 384, and ends with a SKP ordered set of three SKP words. SKP
counts cycle through 3, 2, 1, 4, 9, 3, 2 and 7, so the count of 9 arrives
saturated at 7. Three ordered-set words carry one damaged symbol, which the
7-of-8 match must accept: the third SKP_END on lane 5, the fourth SKP on
lane 2 and the third ALIGN on lane 6. The streams are byte aligned, and a
testbench that wants a bit offset shifts them itself.

The receive model locks on the second ALIGN and delivers that ALIGN first. It
passes ``kind`` as on ``rxc_kind``, the SKP count with SKP_END, the pattern
word for SKP_END and ALIGN with the marker's position in bits 3 to 0, and
descrambled data. The window delivers ``window[o +: 64]`` for ``o`` from 1 to
64, so each entry leaves with the received word that completes it.
