Karakol-RMC interface
=====================

Karakol-RMC translates device pages into tier and frame numbers. You send lookups on two
request ports and receive answers on two response ports, each answer carrying the tag of
its request. This page defines what is visible at the ports and registers of ``rmc_top``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 889 ps. Every port except AXI4-Lite is sampled on its rising edge.
   * - ``reg_clk``
     - in
     - Register clock, ``clk`` divided by two. Every rising edge coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Minimum length 8 ``clk`` cycles.
   * - ``reg_rst_n``
     - in
     - Register-domain reset, active low, asynchronous assertion. Minimum length 4 ``reg_clk`` cycles.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode. Both 0 in functional operation.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - Scan chains. Chains 0 to 15 run through the banks, 16 to 18 through the core-clock logic of the top, 19 through the register domain.

Reset behaviour:

* While ``rst_n`` is low, ``req0_ready``, ``req1_ready``, ``tbl_fill_ready``, ``upd_ready``,
  ``rsp0_valid``, ``rsp1_valid`` and ``tbl_req_valid`` are 0, combinationally from the pin,
  so no core handshake completes at any edge while ``rst_n`` is low. ``axi_awready`` and
  ``axi_wready`` are also 0 while ``rst_n`` is low, and until the core has left reset.
* While ``reg_rst_n`` is low, every AXI4-Lite ready and valid output is 0.
* A core reset cancels every outstanding table read. The table side must be reset together
  with the core and must drop reads that it has not answered.
* After ``rst_n`` rises, every bank writes its 256 sets invalid (256 cycles). The request
  ports stay not ready until every bank has finished and ``CTRL.ENABLE`` is 1.
* A register-domain reset alone leaves the core running on its loaded configuration.
  A core reset alone leaves the register domain running; configuration registers then read
  their reset values, because readback returns the core's copy.
* An AXI4-Lite write that meets the assertion of ``reg_rst_n`` may or may not be applied.
  Its master sees no handshake and must repeat it after reset.

Request ports
-------------

Ports ``req0_`` and ``req1_`` are identical. A request transfers at a rising edge of
``clk`` where ``valid`` and ``ready`` are both 1. ``ready`` comes from a register.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``reqN_valid``
     - in
     - 1
     - Request valid
   * - ``reqN_ready``
     - out
     - 1
     - Request accepted when 1 with ``valid``
   * - ``reqN_page``
     - in
     - 29
     - Device page
   * - ``reqN_tag``
     - in
     - 12
     - Tag, returned with the answer
   * - ``reqN_opcode``
     - in
     - 7
     - Opcode, returned with the answer. It has no effect on the lookup.

Response ports
--------------

Every request accepted on request port N is answered exactly once on response port N.
Answers carry the request's tag. Hits leave in acceptance order; answers to misses can
leave out of order.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``rspN_valid``
     - out
     - 1
     - Answer valid
   * - ``rspN_ready``
     - in
     - 1
     - Answer taken when 1 with ``valid``
   * - ``rspN_data``
     - out
     - 64
     - Answer, below

.. list-table:: Answer fields (``rspN_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 27:0
     - frame
     - Frame number of the entry
   * - 29:28
     - tier
     - Memory tier of the entry
   * - 41:30
     - tag
     - The request's tag
   * - 48:42
     - opcode
     - The request's opcode
   * - 49
     - hit
     - 1 when the lookup hit in the cache, 0 when it was answered after a miss
   * - 50
     - mapped
     - The entry's mapped bit. Frame and tier are the table's, whatever its value.
   * - 63:51
     - reserved
     - 0

Page hash
---------

Each page maps to one bank and one set. With ``h = page[10:0] ^ page[21:11] ^ {4'b0, page[28:22]}``,
the bank is ``h[2:0]`` and the set is ``h[10:3]``.

Table port
----------

A miss reads the page's entry from the memory-resident table. The read address is
``TABLE_BASE + page * 8``. Reads are issued at most once per cycle; the table side may
answer them in any order. Each fill carries its page in a check field, and the block routes
it by that page.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``tbl_req_valid``
     - out
     - 1
     - Table read valid
   * - ``tbl_req_ready``
     - in
     - 1
     - Table read taken
   * - ``tbl_req_addr``
     - out
     - 40
     - Byte address of the 8-byte table entry
   * - ``tbl_fill_valid``
     - in
     - 1
     - Fill valid
   * - ``tbl_fill_ready``
     - out
     - 1
     - Fill taken when 1 with ``valid``
   * - ``tbl_fill_data``
     - in
     - 64
     - Table entry, below

.. list-table:: Table entry and update fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 27:0
     - frame
     - Frame number
   * - 29:28
     - tier
     - Memory tier
   * - 30
     - mapped
     - Page is mapped
   * - 59:31
     - page
     - Page that the entry belongs to (check field)
   * - 63:60
     - sequence
     - Update port only: update sequence number. Ignored on fills.

Update port
-----------

The migration engine sends entry updates, in sequence-number order modulo 16, on the update
port. The update data has the format of a table entry with the sequence number in bits 63:60.
The engine writes the table before it sends the update. An update changes the cached entry of
its page, if any, and the entry that every parked request for its page will be answered with.
An update for a page that is neither cached nor parked is dropped and counted.
The port accepts no update while 15 accepted updates are not yet applied.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``upd_valid``
     - in
     - 1
     - Update valid
   * - ``upd_ready``
     - out
     - 1
     - Update taken when 1 with ``valid``
   * - ``upd_data``
     - in
     - 64
     - Update, above

AXI4-Lite
---------

The register port is an AXI4-Lite slave on ``reg_clk`` with 12-bit addresses and 32-bit data:
``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]``, ``axi_rresp[1:0]``. Responses are always OKAY. Unmapped addresses read 0
and ignore writes. Byte strobes apply to every writable register.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x524D4301
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: request ports may open. Bit 1 ``INVALIDATE``: write 1 to start invalidate-all, reads 0. Bit 2 ``CLEAR``: write 1 to clear every counter, reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``OPEN``: request ports open. Bit 1 ``INIT_DONE``: every bank has finished its sweep. Bit 2 ``INVALIDATING``: invalidate-all in progress.
   * - 0x010
     - ``TABLE_BASE_LO``
     - RW
     - 0
     - ``TABLE_BASE[31:0]``; bits 2:0 read 0
   * - 0x014
     - ``TABLE_BASE_HI``
     - RW
     - 0
     - ``TABLE_BASE[39:32]`` in bits 7:0
   * - 0x018
     - ``WAY_MASK``
     - RW
     - 0
     - Bits 4b+3:4b disable ways 3 to 0 of bank b when 1
   * - 0x01C
     - ``UPD_SEQ``
     - RO
     - 0
     - Bits 3:0: highest sequence number up to which every update is applied. Bit 8 ``VALID``: an update has been applied since reset.
   * - 0x020
     - ``PERR_LOG``
     - RW1C
     - 0
     - First parity error since cleared. Bits 1:0 way, 9:2 set, 12:10 bank, 31 ``VALID`` (write 1 to clear).
   * - 0x040
     - ``LOOKUP_COUNT``
     - RO
     - 0
     - Lookups dispatched to the banks
   * - 0x044
     - ``HIT_COUNT``
     - RO
     - 0
     - Lookups that hit
   * - 0x048
     - ``MISS_COUNT``
     - RO
     - 0
     - Lookups that missed and started a table read
   * - 0x04C
     - ``MERGE_COUNT``
     - RO
     - 0
     - Lookups that missed and joined a parked request for their page
   * - 0x050
     - ``FILL_DROP_COUNT``
     - RO
     - 0
     - Fills that matched no parked request
   * - 0x054
     - ``UPD_DROP_COUNT``
     - RO
     - 0
     - Updates for a page neither cached nor parked
   * - 0x058
     - ``PERR_COUNT``
     - RO
     - 0
     - Lookups and probes that read a parity error
   * - 0x05C
     - ``UPD_COUNT``
     - RO
     - 0
     - Updates applied

Configuration registers (``CTRL.ENABLE``, ``TABLE_BASE``, ``WAY_MASK``) and counters are
held in the core domain and reset by ``rst_n`` only. Reads return the core's copy. A write
is applied in the core before its write response.
