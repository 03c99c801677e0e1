Amur-RTM interface
==================

Top ports
---------

``K`` runs from 0 to 7. Directions are seen from ``amur_rtm``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rxK_clk_pam4``
     - in
     - 1
     -
     - receive clock of lane K at 64 GT/s, 1.0 GHz
   * - ``rxK_clk_nrz``
     - in
     - 1
     -
     - receive clock of lane K at 32 GT/s, 500 MHz
   * - ``rxK_rst_n``
     - in
     - 1
     - async
     - lane K receive reset, active low
   * - ``rxK_valid``
     - in
     - 1
     - lane K
     - ``rxK_data`` holds a word
   * - ``rxK_data``
     - in
     - 64
     - lane K
     - received word, bit 0 first on the wire
   * - ``txK_valid``
     - out
     - 1
     - core
     - ``txK_data`` holds a word
   * - ``txK_data``
     - out
     - 64
     - core
     - transmitted word
   * - ``clk_core_a``
     - in
     - 1
     -
     - core source A, 1.0 GHz
   * - ``clk_core_b``
     - in
     - 1
     -
     - core source B, 500 MHz, synchronous to A
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released on a rising edge of ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses every clock switch with the scan clock
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 100 MHz
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - ``scan_clk``
     - chain inputs; chains ``4K`` to ``4K+3`` are lane K's, the last
       ``TOP_SCAN_CHAINS`` the top's
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - ``scan_clk``
     - chain outputs, numbered as ``scan_in``

Lane partition ports
--------------------

Directions are seen from ``rtm_lane``. Every port is registered inside the
partition, except clocks, resets, ``lane_id``, ``lane_rate`` and
``cfg_enable``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clk_pam4``, ``rx_clk_nrz``
     - in
     - 1
     -
     - receive clocks
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - receive reset, synchronized inside on the switched lane clock
   * - ``rx_valid``, ``rx_data[63:0]``
     - in
     -
     - lane
     - received word
   * - ``tx_valid``, ``tx_data[63:0]``
     - out
     -
     - core
     - transmitted word
   * - ``clk_core``
     - in
     - 1
     -
     - core clock from the top's switch; the scan clock in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - core
     - synchronized core reset from the top
   * - ``lane_id``
     - in
     - 3
     - static
     - lane number, tied at the top; selects the scrambler seed
   * - ``lane_rate``
     - in
     - 1
     - async
     - 0 selects ``rx_clk_pam4``, 1 ``rx_clk_nrz``
   * - ``cfg_enable``
     - in
     - 1
     - async
     - link enable, synchronized inside into each domain
   * - ``rxc_valid``, ``rxc_kind[1:0]``, ``rxc_data[63:0]``,
       ``rxc_skp_count[2:0]``
     - out
     -
     - core
     - word popped from the deskew buffer
   * - ``txc_valid``, ``txc_kind[1:0]``, ``txc_data[63:0]``
     - in
     -
     - core
     - word to transmit
   * - ``dsk_ready``
     - out
     - 1
     - core
     - the deskew buffer holds at least ``DESKEW_THRESHOLD`` words
   * - ``dsk_marker``
     - out
     - 1
     - core
     - a marker is at the head of the deskew buffer
   * - ``dsk_head[4:0]``
     - out
     - 5
     - core
     - the head marker's position (bits 3 to 0) and kind (bit 4 set for
       SKP_END)
   * - ``dsk_fill[4:0]``
     - out
     - 5
     - core
     - words held in the deskew buffer
   * - ``dsk_error``
     - out
     - 1
     - core
     - overflow, out of lock, or receive side in reset
   * - ``dsk_pop``
     - in
     - 1
     - core
     - common read strobe
   * - ``dsk_flush``
     - in
     - 1
     - core
     - empty the deskew buffer and wait for a marker
   * - ``dsk_skip``
     - in
     - 1
     - core
     - drop the head marker and the data behind it, up to the next marker
   * - ``dsk_blame``
     - in
     - 1
     - core
     - drop lock and search for ALIGN again
   * - ``sts_locked``
     - out
     - 1
     - core
     - the aligner is locked (synchronized)
   * - ``sts_realign``
     - out
     - 1
     - core
     - one-cycle pulse each time the aligner gains lock
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``LANE_SCAN_CHAINS``
     - ``clk_core``
     - scan chains

Word kinds
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rxc_kind``
     - Word
   * - 0
     - data, descrambled
   * - 1
     - SKP_END, with ``rxc_skp_count``
   * - 2
     - ALIGN

.. list-table::
   :header-rows: 1

   * - ``txc_kind``
     - Word sent
   * - 0
     - ``txc_data``, scrambled
   * - 1
     - SKP
   * - 2
     - SKP_END
   * - 3
     - ALIGN

Registers
---------

The AHB-Lite slave answers every transfer with zero wait states and an OKAY
response. A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are
high in its address phase. Only word transfers write, so a write with
``hsize`` other than 2 is ignored. ``haddr[1:0]`` is ignored, so a read of
any size returns the whole word that holds the addressed byte. Words not
listed below, up to 0xFFC, are unmapped. They read as zero and ignore writes.
``hrdata`` is zero outside read data phases.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52544D02
     - [31:8] design code ``0x52544D``; [7:0] metal revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000004
     - [0] ``link_enable``; [1] ``rate`` (0: 64 GT/s, 1: 32 GT/s);
       [2] ``correct_enable``. With ``correct_enable`` at 0 every flit is
       forwarded as received and none is counted in ``CNT_CORRECTED``.
       ``CNT_UNCORRECTABLE`` and ``CNT_CRC_FAIL`` count as with correction
       on, the CRC being checked on the flit as forwarded.
   * - 0x008
     - ``FIFO_TARGET``
     - RW
     - 0x00000008
     - [5:0] target fill of the elastic FIFO in beats
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [7:0] lane locked; [8] deskew aligned; [9] rate change pending or
       in progress; [10] rate applied to the clock switches; [11]
       ``align_lost``, deskew alignment lost since last cleared
   * - 0x010
     - ``CNT_CTRL``
     - WO
     - 0
     - [0] write 1 to clear every counter; [1] write 1 to clear
       ``STATUS[11]``; reads as zero
   * - 0x020
     - ``CNT_FLITS``
     - RO
     - 0
     - flits received
   * - 0x024
     - ``CNT_CORRECTED``
     - RO
     - 0
     - flits corrected
   * - 0x028
     - ``CNT_UNCORRECTABLE``
     - RO
     - 0
     - flits found uncorrectable, which are forwarded as received
   * - 0x02C
     - ``CNT_CRC_FAIL``
     - RO
     - 0
     - flits not found uncorrectable whose CRC check failed
   * - 0x030
     - ``CNT_SKP_ADDED``
     - RO
     - 0
     - SKP words by which a regenerated set, as it starts, exceeds the
       received count as carried with SKP_END, which saturates at 7; every
       word by which a set runs on while nothing is queued behind it; and
       every SKP word of an idle set
   * - 0x034
     - ``CNT_SKP_DROPPED``
     - RO
     - 0
     - SKP words by which a regenerated set, as it starts, falls short of
       the received count as carried with SKP_END, which saturates at 7
       (a set shortened by idle words already sent, and then run on, counts
       in both registers)
   * - 0x038
     - ``CNT_REALIGN``
     - RO
     - 0
     - lane lock acquisitions, all lanes
   * - 0x03C
     - ``CNT_DESKEW_ERR``
     - RO
     - 0
     - deskew errors
   * - 0x040
     - ``CNT_FLITS_DROPPED``
     - RO
     - 0
     - flits dropped whole at the elastic FIFO, also counted by ``CNT_FLITS``

Unused bits of every register read as zero. ``STATUS[8:0]`` is sampled through
two-flop synchronizers on ``hclk`` and lags the lanes by up to three cycles.

``ID[7:0]`` is the metal revision. It reads 0x01 on the base layers' first
set of masks, which releases 1.0 to 1.3 share, and 0x02 from release 1.4,
the first metal revision. Each bit comes from a pair of tie cells placed side
by side, so a revision that changes metal and vias only sets the byte to the
next value: 0x03 for the second, and so on. A new set of base layers also
takes the next value, through the RTL, so every set of masks reads its own
byte. The byte is a constant of the layout, so no reset or scan shift changes
it (Spare cells and metal revisions, Revision field).

Read and write timing
~~~~~~~~~~~~~~~~~~~~~

A write takes effect at the end of its data phase. Read data are registered at
the end of the address phase from the values that the registers will hold in
the data phase. A read in the data phase of a write therefore returns the
written value when both address the same register, and ``STATUS[9]`` is
already set by a read that follows a ``CTRL`` write of a new rate in this way.
There is no read hazard and no transfer is stalled.

Link enable and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link enable seen by the lanes and the core (the partitions'
``cfg_enable``) is ``link_enable`` while no rate change is pending or in
progress. It falls at the end of the data phase of the write that clears
``link_enable`` or writes a new ``rate``. It rises one cycle after the write
that sets ``link_enable``, and never in a cycle in which ``CTRL`` or
``FIFO_TARGET`` is written.

``FIFO_TARGET`` and ``correct_enable`` are quasi-static. The bus side passes
them to the core through registers that load only while the link enable is
low, so the core sees the values of the cycle before the enable rose for the
whole link epoch. The core holds its own copy of each, loaded while its
synchronized link enable is low, which includes the two cycles after a core
reset. A write while the link is enabled, also in the cycle after the enable
rises, takes effect at the next enable, and a core reset during the epoch
reloads the values that the epoch started with. Reads of ``CTRL`` and
``FIFO_TARGET`` return the written values at once.

Rate change
~~~~~~~~~~~

A ``CTRL`` write whose ``rate`` differs from the applied rate (``STATUS[10]``)
starts a rate change, counted in ``hclk`` cycles from the end of the write's
data phase.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
     - Reason for the interval
   * - 0
     - link enable low, ``STATUS[9]`` high
     -
   * - 13
     - select of every clock switch changes, ``STATUS[10]`` follows
     - the disable needs up to 8 ns to pass a two-flop synchronizer and one
       register at 500 MHz, and as long again for the crossing FIFOs'
       resets to reach the other domain; 32.5 ns is about twice that
   * - 29
     - ``STATUS[9]`` low, link enable returns to ``link_enable``
     - a switch completes within 16 ns, and its new clock needs four
       cycles of 500 MHz (8 ns) to carry the synchronized resets; 40 ns
       leaves 16 ns of margin

A ``rate`` written during a rate change is stored. The running change
completes with the rate that started it. If ``CTRL.rate`` then differs from
the applied rate, a new change starts in the cycle in which the running change
completes, so the running change's cycle 29 is the new change's cycle 0. The
link enable stays low and ``STATUS[9]`` stays high between the two. Writing
``link_enable`` during a change only sets the level that is restored at its
end.

Alignment lost
~~~~~~~~~~~~~~

``STATUS[11]`` (``align_lost``) records that deskew alignment was lost, so
that a loss which recovers between two polls is still seen. It is set by a
fall of ``STATUS[8]``, that is, by an ``hclk`` cycle in which the
synchronized alignment is low after a cycle in which it was high. It takes
no new crossing. The bit is held until software writes 1 to ``CNT_CTRL[1]``
or ``hresetn`` is asserted. ``CNT_CTRL[0]`` does not clear it, and
``CNT_CTRL[1]`` clears no counter.

Reads follow the rule of the other registers. A read whose address phase
falls in the cycle of a fall returns ``STATUS[8]`` low and ``STATUS[11]``
high together, since the bit is 1 in the read's data phase. A read whose
address phase falls in the data phase of a write of 1 to ``CNT_CTRL[1]``
returns the cleared bit, unless a fall occurs in that same cycle. A rise of
alignment changes nothing, and so does a fall while the bit is already set.

Every cause of a fall sets the bit: a deskew error, a loss of lock in any
lane, a receive reset of a lane, a core reset, a rate change or a link
disable, which take the link down, and ``hresetn``, which clears the link
enable. After a rate change or a link enable, software clears the bit once
``STATUS[8]`` is high again.

``hresetn`` holds the bit at 0 while it is low. The link's alignment falls
only after the cleared link enable has crossed into the core clock, 2 to 3 ns
after ``hresetn`` at 64 GT/s and later at 32 GT/s, where the core clock also
switches back. An ``hresetn`` of one or two cycles on an aligned link can
therefore be released before the synchronizer has seen the fall. That fall
then reaches ``STATUS[8]`` after the release and sets the bit, as any fall
does, and whether a reset of one cycle does so depends on the phase of the
core clock against ``hclk``. An ``hresetn`` that is held until ``STATUS[8]``
has fallen leaves the bit at 0. After ``hresetn``, software clears the bit
once the link is up again, as after any link enable.

A clear erases every fall before its data phase. A fall between a read that
returned ``STATUS[11]`` low and the clear's data phase is therefore lost, if
alignment recovers before the next read. Software that clears the bit reads
``STATUS`` once more after the clear, and a low ``STATUS[8]`` there shows a
loss still in progress.

.. list-table::
   :header-rows: 1

   * - In one ``hclk`` cycle
     - ``align_lost`` in the next cycle
   * - a fall of ``STATUS[8]``
     - 1
   * - a fall and a clear (``CNT_CTRL[1]`` written with 1)
     - 1, so that no loss is missed
   * - a clear, and no fall
     - 0
   * - neither
     - unchanged
   * - ``hresetn`` low, with or without a fall or a clear
     - 0
   * - the first two cycles after ``hresetn`` is released
     - 0, because the synchronizer holds ``STATUS[8]`` low for two cycles
       after the release, so the release itself is never a fall

Counters
~~~~~~~~

Counters are 32 bits and wrap. They live in the core domain and count events
registered in the core cycle after they occur. In one core cycle a counter
advances by at most 1, except ``CNT_SKP_ADDED`` and ``CNT_SKP_DROPPED``
(0 to 7 words) and ``CNT_REALIGN`` (one for each lane that gains lock in that
cycle).

``CNT_CORRECTED`` and ``CNT_UNCORRECTABLE`` count a flit when its decode is
done, before any of its beats is sent, so a forwarded flit is never missing
from them. ``CNT_CRC_FAIL`` takes its result from the CRC check, which
finishes after the last beat has left, and a link disable resets the check and
its event register. A flit whose last beat is at the transmit ports
(``txK_valid`` high) in the first core cycle in which the core's synchronized
link enable is low, or in the cycle before, is therefore forwarded whole, but
is missing from ``CNT_CRC_FAIL`` if its check fails. A flit that is still in
the FIFO when the link goes down is lost, and can already be counted by
``CNT_FLITS``, ``CNT_CORRECTED`` and ``CNT_UNCORRECTABLE``.

A flit that the elastic FIFO drops is counted by ``CNT_FLITS`` and
``CNT_FLITS_DROPPED`` in the same core cycle, at its last beat. The strobe
hold after SKP_END keeps the FIFO at minimum fill, so the register reads zero
in operation. A partner that runs fast and sends one-word SKP ordered sets
overflows a deskew buffer instead. That is a deskew error, counted by
``CNT_DESKEW_ERR``, and no flit is dropped at the FIFO.

The counters reach ``hclk`` through a request and acknowledge snapshot that
runs continuously, one snapshot every 5 to 7 ``hclk`` cycles while the core
clock runs. Every counter register is loaded in the same ``hclk`` cycle, with
values from one core cycle. A read during a snapshot returns the old or the
new value of the register that it addresses. Two reads can return values
from different snapshots, because reading does not freeze the registers.

A write of 1 to ``CNT_CTRL[0]`` is carried by the next snapshot request.
Clears written before the request that carries them is sent are carried by it
as one clear. The snapshot of that request holds the totals up to the clear,
and the counters restart from the events of the cycle in which they are
captured. An event in
that cycle counts toward the new period. The sum of the cleared snapshot and
every later count is therefore exactly the number of events, with none lost
or counted twice. A clear written while a cleared snapshot is still pending
is carried by the following request.

Where events meet, the outcome is as follows:

* A flit dropped in the capture cycle of a clear counts toward the new period
  in both ``CNT_FLITS`` and ``CNT_FLITS_DROPPED``. It is in neither register
  of the cleared snapshot.
* A flit dropped in the same core cycle as a SKP word added or dropped is
  counted in both registers, and the SKP word in ``CNT_SKP_ADDED`` or
  ``CNT_SKP_DROPPED``. The counters are separate, so neither event is lost.
* A read whose address phase falls in the ``hclk`` cycle that loads a
  snapshot returns the new value, because read data are taken from the
  values that the registers will hold in the data phase. Two reads can still
  return values of different snapshots, so ``CNT_FLITS_DROPPED`` compared with
  ``CNT_FLITS`` must come from one snapshot, for example read twice until both
  repeat.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome at the registers
   * - ``hresetn``
     - Every register returns to its reset value at once. The link enable
       falls and the switches' select returns to 64 GT/s in the same cycle,
       without the intervals above, because the link is taken down anyway.
       The core counters are not cleared. The counter registers read zero
       until the first snapshot. Counted from cycle 0, the first ``hclk``
       cycle with ``hresetn`` high, the first read that returns the snapshot
       has its address phase in cycle 37 while the core clock runs at
       1.0 GHz, in cycle 38 or 39 while it runs at 500 MHz, and in cycle 41
       at the latest when the core clock switches in that interval.
       ``STATUS[11]`` is cleared, and can be set again after a short
       ``hresetn`` on an aligned link, if its alignment falls only after the
       release (Alignment lost). A clear whose request was pending when
       ``hresetn`` was asserted may or may not take effect, and takes
       effect in every counter or in none. The first address phase after
       release is accepted.
   * - ``core_rst_n``
     - Configuration is unchanged and the bus stays available. Deskew
       alignment falls in the core reset, so ``STATUS[11]`` is set if the
       link was aligned, and it stays set after the core reset ends.
       The lanes keep their lock, and ``CNT_REALIGN`` counts no acquisition
       for the core reset. ``STATUS[7:0]`` reads zero while the core is in
       reset. The counters and their snapshot are zero while the core is in
       reset, and snapshots continue, so the counter registers read zero
       within one snapshot period. Counting restarts when the core reset is
       released. The core's copies of ``FIFO_TARGET`` and ``correct_enable``
       reload the values of the running link epoch, so a write since the
       link enable rose still waits for the next enable.
   * - ``rxK_rst_n``
     - Lane K loses lock, so ``STATUS[K]`` reads low until the lane locks
       again. Alignment of the link falls with it, so ``STATUS[11]`` is set
       if the link was aligned.

The snapshot handshake cannot stall on a reset of either side. While the core
is in reset it acknowledges every request at once with zero data. After
``hresetn`` the bus side waits 32 cycles before it accepts an
acknowledgement, so that one answering a request from before the reset cannot
be taken for the first new one. It then sends the first request at the end of
cycle 33. The core captures the counters on its third edge after the request
and returns the acknowledgement on its fourth. The acknowledgement then passes
two ``hclk`` registers, and a read in the following cycle returns the
snapshot.
