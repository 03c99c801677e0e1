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
response. Only word transfers write; a write with ``hsize`` other than 2 is
ignored. Unmapped addresses read as zero and ignore writes.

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
     - 0x52544D01
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000004
     - [0] ``link_enable``; [1] ``rate`` (0: 64 GT/s, 1: 32 GT/s);
       [2] ``correct_enable``
   * - 0x008
     - ``FIFO_TARGET``
     - RW
     - 0x00000008
     - [5:0] target fill of the elastic FIFO in beats
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [7:0] lane locked; [8] deskew aligned; [9] rate change in progress;
       [10] rate applied to the clock switches
   * - 0x010
     - ``CNT_CTRL``
     - WO
     - 0
     - [0] write 1 to clear every counter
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
     - flits forwarded as received
   * - 0x02C
     - ``CNT_CRC_FAIL``
     - RO
     - 0
     - clean or corrected flits whose CRC check failed
   * - 0x030
     - ``CNT_SKP_ADDED``
     - RO
     - 0
     - SKP words sent beyond those received
   * - 0x034
     - ``CNT_SKP_DROPPED``
     - RO
     - 0
     - received SKP words not sent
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

``FIFO_TARGET`` and ``correct_enable`` are quasi-static. The core holds its
own copy of each, loaded only while its synchronized link enable is low, so a
write while the link is enabled takes effect at the next enable.

Counters are 32 bits and wrap. They live in the core domain and reach
``hclk`` through a continuous request and acknowledge snapshot: every counter
register is updated together, with values from one core cycle.
