Karakol-RMC interface
=====================

Karakol-RMC translates device pages into tier and frame numbers. You send lookups on two
request ports and receive answers on two response ports, each answer carrying the tag of
its request. A page that the cache holds is answered at a fixed latency. A page that it does
not hold is read from the memory-resident table through the table port and answered when the
table's entry arrives. The migration engine changes entries through the update port, and
software configures the block and reads its counters over AXI4-Lite. This page defines what is
visible at the ports and registers of ``rmc_top`` in release 3.0.3. Release 3.0 has the function
of release 2.2 at the ports with another value of ``ID``, and the release notes give what releases
3.0.1 to 3.0.3 change (Karakol-RMC release notes).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 ps (1.25 GHz). Every port except AXI4-Lite is sampled on its rising edge.
   * - ``reg_clk``
     - in
     - Register clock, ``clk`` divided by two (1,600 ps). Every rising edge coincides with a rising edge of ``clk``.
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

In scan shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns in phase.
``test_mode`` makes the reset pins act on the registers directly, without their synchronizers.
``scan_out`` reads 0 while ``scan_en`` is 0 once the core has been reset. Chains 0 to 15 pass
through one register of the top at each end, which adds two to their length.

Reset behaviour:

* While ``rst_n`` is low, ``req0_ready``, ``req1_ready``, ``tbl_fill_ready``, ``upd_ready``,
  ``rsp0_valid``, ``rsp1_valid`` and ``tbl_req_valid`` are held at 0 through logic from the
  pin.
* While ``reg_rst_n`` is low, every AXI4-Lite ready and valid output is held at 0 through logic
  from the pin.
* On these outputs no handshake completes at the second edge of the port's clock after the pin
  falls, or at any later edge while the pin is low (see "Reset pin timing" below).
* ``rst_n`` reaches no AXI4-Lite output. The register port takes no write while the core is in
  reset, and it goes on serving reads and write responses (see "AXI4-Lite across a core reset"
  below).
* A core reset cancels every outstanding table read. The table side must be reset together
  with the core and must drop reads that it has not answered.
* After ``rst_n`` rises, every bank writes its 256 sets invalid (256 cycles). The request
  ports stay not ready until every bank has finished and ``CTRL.ENABLE`` is 1.
* A register-domain reset alone leaves the core running on its loaded configuration.
  A core reset alone leaves the register domain running, and configuration registers then
  read their reset values, because readback returns the core's copy.
* An AXI4-Lite write that meets the fall of ``reg_rst_n`` before its write response may or
  may not be applied, and it gets no write response. Your master must repeat it after the reset.

The following rules complete the list above.

* Requests not yet answered when ``rst_n`` falls are never answered, and updates not yet
  applied are never reported in ``UPD_SEQ``. The transaction layer and the migration engine
  must be reset together with the core. The table already holds every update and the cache is
  swept invalid, so nothing stale remains after the reset.
* The table side must present no fill, after ``rst_n`` rises, for a read issued before the
  reset. The block takes a fill as the answer to any open read of its page and cannot tell a
  late fill from the answer to a new read of the same page, which it could then answer with an
  entry older than an applied update. A fill for a page with no open read, including a late fill
  of a cancelled read, is dropped and counted in ``FILL_DROP_COUNT``. A fill never answers
  another page.
* Data outputs (``rspN_data``, ``tbl_req_addr``, ``axi_rdata``) are undefined while their
  ``valid`` is 0, after a reset in particular. Every ``valid`` and ``ready`` output is defined
  from the first edge of the reset on.
* The first handshake after a reset ends completes at the fourth rising edge of the port's clock
  after the pin rises between two edges, or at the fifth when the first synchronizer stage
  misses the rise: two edges for the synchronizer, one at which the registers leave reset and
  load ``ready``, and the handshake itself. This holds for
  ``tbl_fill_ready`` and ``upd_ready`` after ``rst_n``, and for ``axi_arready``, ``axi_awready``
  and ``axi_wready`` after ``reg_rst_n`` while the core is out of reset. "AXI4-Lite across a core
  reset" gives the write readies after ``rst_n``. The request ports open only after the init
  sweep and ``CTRL.ENABLE``.

Reset pin timing
^^^^^^^^^^^^^^^^

Each gated output falls at the block's pin within the time below after its reset pin falls. That
time is one period of the port's clock less the port's output budget, so with your side's delay
within the budget the fall reaches your register one period after the pin fell. A handshake at
the first edge of the port's clock after the fall may or may not complete, and none completes
at the second edge or later while the pin is low. Edges here are those at your registers, which
the port budgets align with the block's port registers. In RTL simulation the outputs fall at
once, so no handshake completes at the first edge either.

.. list-table::
   :header-rows: 1

   * - Pin
     - Gated outputs
     - Low at the pin within
     - First edge with no handshake
   * - ``rst_n``
     - ``req0_ready``, ``req1_ready``, ``rsp0_valid``, ``rsp1_valid``
     - 445 ps
     - second ``clk`` edge after the fall
   * - ``rst_n``
     - ``upd_ready``
     - 400 ps
     - second ``clk`` edge after the fall
   * - ``rst_n``
     - ``tbl_req_valid``, ``tbl_fill_ready``
     - 355 ps
     - second ``clk`` edge after the fall
   * - ``reg_rst_n``
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - 710 ps
     - second ``reg_clk`` edge after the fall

The output budgets are those of release 1.1, so each time is 89 ps shorter than in release 1.1
(178 ps for ``reg_rst_n``), and the edge counts are unchanged. A handshake at the first edge after
``rst_n`` falls on a core port is lost with the rest of the core's traffic, and the side across
that port is reset with the core.

AXI4-Lite across a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every AXI4-Lite ready and valid output comes from a register of the register domain and is
gated by ``reg_rst_n`` only, so the handshakes that you see at the pins are the ones that the
block records. While ``reg_rst_n`` is high, every write handshake gets exactly one write
response and every read handshake exactly one read response, and no response comes without a
handshake. This holds at every phase of the fall and of the rise of ``rst_n`` against
``reg_clk``.

In ``func`` the register domain sees a core reset two ``clk`` edges before the core's registers
take it. The write readies are therefore 0 at every ``reg_clk`` edge at which the core's
registers are in reset, and the port takes no write while the logic behind it is in reset.
Reads are never refused. The table counts edges from the fall of ``rst_n``, at the block's port
registers as in "Reset pin timing". The figure in parentheses applies when the first
synchronizer stage misses the fall.

.. list-table::
   :header-rows: 1

   * - Event after the fall of ``rst_n``
     - Edge
   * - The core's registers take the reset
     - fifth ``clk`` edge (sixth)
   * - A write handshake can still complete
     - up to the second ``reg_clk`` edge (third)
   * - No write handshake completes
     - from the third ``reg_clk`` edge (fourth) while ``rst_n`` is low
   * - A read returns the value from before the reset
     - address handshake up to the fifth ``clk`` edge
   * - A read returns the value from before the reset or the reset value
     - address handshake at the sixth ``clk`` edge
   * - A read returns the reset value
     - address handshake from the seventh ``clk`` edge

In ``func`` a write response is OKAY when the core has applied the write and SLVERR when it has not.
A write whose handshake completes before ``rst_n`` falls is applied and answered OKAY, and the core
reset that follows returns the register to its reset value. A write whose handshake completes after
the fall is answered SLVERR and is never applied, except that one at the first ``reg_clk`` edge
after the fall can be applied and answered OKAY when the first synchronizer stage misses the fall. A
response that is pending when ``rst_n`` falls is still given. Because you load the configuration
again after every core reset (see "Start-up"), a write answered SLVERR needs no other handling.

A read returns the register's value at the ``reg_clk`` edge of its address handshake, with an
OKAY response. ``ID`` reads its constant throughout.

Only the assertion of the core reset is held back. After ``rst_n`` rises, the core ports open at
the edges given above for the first handshake after a reset. The write readies follow the core's
synchronizer, which counts ``clk`` edges, so the first write handshake completes at the third
``reg_clk`` edge after the rise. It completes at the fourth when the first synchronizer stage
misses a rise at a ``clk`` edge that is also a ``reg_clk`` edge.

With ``test_mode`` at 1 both synchronizers are bypassed, so the core's registers take the reset
at the same edge at which the register domain sees it. The write readies can then be 1 at an
edge at which the core is in reset, and the edges in the table do not apply. Every handshake
still gets exactly one response. A write is answered OKAY when the core took it before its
reset and SLVERR when it did not. A write that the core took at the edge before its reset is
answered OKAY although the reset can keep it from reaching its register. In either case the
register holds its reset value after the reset.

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

``ready`` is 1 while the ports are open (``STATUS.OPEN``), the port's two-entry skid buffer
has room, the port's 16 response credits cover every request in its skid buffer and one more, and
every bank has room in the port's entry budget for the requests in the skid buffer for that bank,
the request taken in the cycle and one more. A request holds a credit from its acceptance until
its hit is taken at the response port or its miss has parked in its bank, so no request waits in
a skid buffer for a credit.

The entry budget keeps each port to 28 of a bank's 40 parked entries, three under the 31 at which
a bank holds. A request counts from its acceptance until the dispatch learns, a few cycles after
the fact, that its hit has left the bank or that its release has left for the port's release
queue. It counts two entries while it is in the skid buffer or in the
pipeline and once it has parked as a later request of an open group, since such a request can keep
its group's entry in use after the group's first request has left, and one entry once it has
parked as the first request of a group. ``ready`` leaves room for the requests in the skid buffer
at two entries each, so no request waits in a skid buffer for the budget. A port whose response
port is held therefore never fills a bank's parked entries alone, and the bank never holds on its
account. Requests of the other port that join the held port's groups take entries of their own.
Once their fill has come they leave when their bank passes the held port ("Where requests
meet"), so a bank that holds on their account holds only until the table answers them.

The budget sets how many misses a port takes before ``ready`` falls:

* Misses of new pages of one bank whose fills are held back: 27, all parked. This holds whether
  or not the port's response port is ready.
* The same with the response port held not ready and each fill 30 cycles after its read: 36. Of
  these, 27 stay parked and 9 leave for the release queue and the response register.
* Requests that join open groups of the other port while the response port is held: 14.
* Hits while the response port is held: 16, the response credits.

``ready`` then stays 0 until the port takes answers, or with its response port ready until its
misses in that bank leave. It does not depend on ``valid`` in the same cycle, and the block does
not require ``valid`` to stay high until ``ready`` is 1. Each port accepts at most one request per
cycle. Tags need not be unique. The block never compares them.

Response ports
--------------

Every request accepted on request port N is answered exactly once on response port N.
Answers carry the request's tag. Hits leave in acceptance order, and answers to misses can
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

``valid`` comes from a register. Once it is 1, it stays 1 with the same data until the answer
is taken, except that a core reset removes it. You may hold ``ready`` low for any time. The
answer to a hit leaves 9 cycles after its request's handshake when nothing contends with it.
Contention (any wait before the lookup is dispatched, and ``ready`` held low) is defined in the
design plan (Karakol-RMC design plan, section "Lookup pipeline"). The entry of an answer is the
one that the cache or the table held for the page when the answer left its bank, subject to
the update rules below.

Answer bounds
^^^^^^^^^^^^^

The bounds below hold while the response port is ready and no hit waits in its response queue.
A hit stream on the port does not lengthen them.

* A hit is answered within 13 cycles of its handshake when no same-page wait applies to it or to
  the request ahead of it in its skid buffer and neither of their banks holds: the 9 cycles of the pipeline, one for a request ahead of it in its skid
  buffer, one lost bank conflict for each of the two (the winner alternates) and one withheld
  slot (one in 16 cycles at most). A bank holds while a fill or update waits 12 cycles for the
  SRAM, which can add up to 20 cycles for each such fill or update, and while its free parked
  entries are few.
* A release at the head of its port's release queue leaves within 25 cycles: 16 cycles of
  waiting, one to ask the dispatch to withhold a request of the port, 7 for the freed response
  cycle to reach the response register, and one for the handshake. A release that enters the
  queue behind k others leaves within 25 (k + 1) cycles, at most 200.
* A parked request enters its release queue within 31 cycles of its fill's handshake at
  ``tbl_fill_*`` when its bank has no other fill, update or release waiting and the queue has
  room: 4 cycles to reach the bank, 3 to take, match and apply the fill, 3 for the bank's
  pending flag to reach the dispatch, up to 16 for a turn and 5 for the turn's round trip.
* Each fill or update waiting ahead of it in its bank adds up to 46 cycles, because work that
  waits 12 cycles for the SRAM stops new lookups to the bank. Each release of its bank for the
  same port ahead of it adds up to 16 cycles.
* A parked request that waits for an older request of the other port for its page counts these
  bounds from the cycle in which that request leaves its bank or its bank passes that port
  ("Where requests meet").

The sum of these terms bounds the time from the fill's handshake to the answer's handshake.

Page hash
---------

Each page maps to one bank and one set. With ``h = page[10:0] ^ page[21:11] ^ {4'b0, page[28:22]}``,
the bank is ``h[2:0]`` and the set is ``h[10:3]``.

Table port
----------

A miss reads the page's entry from the memory-resident table. The read address is
``TABLE_BASE + page * 8``. Reads are issued at most once per cycle, and the table side may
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

One read is issued for each group of parked requests for a page, however many requests merge
into it. ``tbl_req_valid`` and ``tbl_req_addr`` come from registers and hold until the read is
taken. You must answer every read exactly once with a fill whose check field holds the read's
page, and you may hold ``tbl_req_ready`` low for any time. ``tbl_fill_ready`` comes from a
register and is 0 in the cycle after every fill that it takes, so the port takes at most one
fill every two cycles. A fill whose page has no open read (a fill sent twice, for example) is
dropped and counted in ``FILL_DROP_COUNT``. A fill is taken as the answer to the open read of its
page, whichever read it was sent for.

Update port
-----------

The migration engine sends entry updates, in sequence-number order modulo 16, on the update
port. The update data has the format of a table entry with the sequence number in bits 63:60.
The engine writes the table before it sends the update. An update changes the cached entry of
its page, if any, and the entry that every parked request for its page will be answered with.
An update for a page that is neither cached nor parked is dropped and counted.
The port accepts no update while 15 accepted updates are not yet applied, or while invalidate-all
drains the block ("Updates during invalidate-all").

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
     - Update taken when 1 with ``valid``. Held at 0 while invalidate-all drains the block.
   * - ``upd_data``
     - in
     - 64
     - Update, above

``upd_ready`` comes from a register and is 0 in the cycle after every update that it takes, so
the port takes at most one update every two cycles. The block neither checks nor reorders the
sequence numbers. It tracks updates in acceptance order and reports in ``UPD_SEQ`` the sequence
field of the latest update that is applied together with every update accepted before it, so
you must number updates consecutively modulo 16 for ``UPD_SEQ`` to be meaningful.

An update counts as applied once its bank has written or dropped it and every answer that was waiting in
the block's response and release queues at that time has been taken at its response port.
Once ``UPD_SEQ`` covers an update for page P, no answer that leaves a response port after that
``UPD_SEQ`` read carries an entry of P older than that update. A response port held not ready
therefore holds ``UPD_SEQ`` back, and after 15 unapplied updates it holds ``upd_ready`` low.

Updates during invalidate-all
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From release 2.2 the update port takes no update while invalidate-all drains the block, so that a
stream of updates cannot keep the sweep from starting. Edges here are rising edges of ``clk``. H
is the edge at which the write handshake of the ``CTRL`` write with ``INVALIDATE`` completes, a
``reg_clk`` edge and so also a ``clk`` edge. The fall is counted from the handshake, not from the
write response, because it can come before the response. S is the edge at which the sweep starts.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``upd_ready``
   * - H + 1 to H + 9
     - As in release 2.1. An update handshake can still complete, at most five of them, because the port takes at most one update every second cycle.
   * - H + 10 to S + 5
     - 0 at every edge, so no update handshake completes
   * - S + 6 on
     - As in release 2.1, so 1 at S + 6 unless 15 updates are unapplied then

S is not visible at the ports, but the request ports show it. ``STATUS.INVALIDATING`` falls at
edge S + 264, and with ``CTRL.ENABLE`` at 1 ``req0_ready`` and ``req1_ready`` are first 1 again
at S + 265. When the update port is otherwise free, the first edge after the hold at which
``upd_ready`` is 1 therefore comes 259 edges before the first edge after the command at which
``reqN_ready`` is 1. No update that the port accepted is dropped, and the rules of ``UPD_SEQ``
and of the limit of 15 hold as before.

A reset that falls in any cycle from H to S + 6 does the following, with each pin low for at
least its minimum length. The outcome is the same in every one of these cycles, except that the
command's write response is lost only to a register-domain reset that falls before its
handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - The command
     - Drain, hold and sweep
     - First access after the reset
   * - ``rst_n`` alone
     - Applied, because its handshake completed before the fall, and answered OKAY (a pending response is still given)
     - Ended: the dispatch returns to its run state and every stage of the hold clears at the first edge at which the core takes the reset. ``upd_ready`` is 0 from the fall as at every core reset. Updates accepted and not applied are never reported in ``UPD_SEQ``. After the rise every bank sweeps its sets as after any core reset, so nothing cached before the command survives.
     - An update or fill at the fourth ``clk`` edge after ``rst_n`` rises (fifth when the synchronizer misses the rise), an AXI4-Lite write at the third ``reg_clk`` edge (fourth), a read at any edge, and a request once the sweep is done and you have loaded the configuration again and set ``CTRL.ENABLE``
   * - ``reg_rst_n`` alone
     - Applied. The core takes it at H + 3, and the register domain takes its reset at H + 6 at the earliest. Its write response is lost when the fall comes before the response handshake, so do not wait for it. A repeat while ``STATUS.INVALIDATING`` is 1 is ignored, and one after it falls starts another invalidate-all.
     - Unchanged: ``upd_ready`` falls at H + 10 and rises at S + 6, and ``STATUS.INVALIDATING`` falls as without the reset
     - An AXI4-Lite handshake at the fourth ``reg_clk`` edge after ``reg_rst_n`` rises (fifth). The other ports follow the hold.
   * - both
     - Applied, as for ``rst_n`` alone. Its write response is lost when ``reg_rst_n`` falls before the response handshake.
     - Ended, as for ``rst_n`` alone
     - Each port as after the reset of its own domain, and AXI4-Lite writes no earlier than the third ``reg_clk`` edge after ``rst_n`` rises

From release 3.0 a shorter core reset also ends the invalidate-all and the hold, provided the
core's registers take it at one edge at least, which ``rst_n`` low for 4 ``clk`` cycles always
gives. Unless you write a new command, ``upd_ready`` then returns at the same edge after ``rst_n``
rises as after a reset of the minimum length. Nothing else is specified at any port for a reset
below the minimum length. In release 2.2 the stages have no reset, and only a reset of the
minimum length clears them.

While the hold stands:

* A second write of ``INVALIDATE`` is ignored, as at any time while ``STATUS.INVALIDATING`` is 1,
  and the hold and its release are unchanged.
* A ``WAY_MASK`` write keeps the hold until the invalidate sweep starts, and the way sweep of a
  way that the write enables runs first. "Register rules" gives what it adds to the bound.

In release 2.1 and before, the port took updates during the drain as at any other time.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one page, set, bank, response
port or SRAM cycle. "Free" means that either order can be seen, and both are correct.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests for one page on different ports
     - Answers after a miss are released by their bank in acceptance order, port 0's request counting as older when both were accepted in the same cycle, unless the bank has passed the older request's port (row "One response port held not ready and the other port's answers"). With both response ports ready and no release waiting ahead of them, they leave in that order. Otherwise each response port keeps the order of its own answers and the order across the ports is free, as is the order of a hit on one port and any answer on the other.
   * - Two requests for one page on one port
     - Hits leave in acceptance order. A later request can hit once the fill has been written to the cache, and it can then leave before older requests of the same page that still wait for their release. Answers after a miss leave in acceptance order.
   * - Two requests for different pages in one bank in one cycle
     - One is dispatched a cycle later. The winner alternates between the ports, port 0 first after reset.
   * - Two requests for different pages in one set
     - Free. A fill for one page can replace the other page's way, so a later lookup of the other page can miss and read the table again.
   * - A hit and a release for one response port in one cycle
     - The hit goes first. A release that has waited 16 cycles makes the block skip one request of that port, so no release starves (see "Answer bounds").
   * - One response port held not ready and the other port's answers
     - The other port's hits and releases go on. A bank releases the requests of one page for each port in acceptance order, and a request also waits until every older request of the other port for its page has left the bank. A bank passes a port only while that response port holds an answer and is not ready. Once a bank has had a release ready for a port, with no release turn for that port, in 32 cycles in which ``rspN_valid`` was 1 and ``rspN_ready`` was 0 on that port (counted three cycles late), it passes the port: every request of the other port whose fill has come stops waiting for that port's older requests, for good, and is released before them. A port that takes every answer is never passed, however long its own hits keep its release queue full, so with both response ports ready in every cycle the requests of one page leave in acceptance order across both ports. The passed requests stay parked and leave later, in their own port's order, once that port takes answers again. Every answer carries the entry that its group held when it left its bank, so a passed request that leaves after an update carries the update's entry, which the other port's younger request, released before the update, does not.
   * - A lookup and a fill or update write in one SRAM cycle
     - The lookup goes first and the write waits. Work that waits 12 cycles stops new lookups to that bank until it is done.
   * - A fill and an update for one page
     - The update wins, in either arrival order. Once the update counts as applied, no answer for the page carries the fill's entry, and the cache ends with the update's entry.
   * - An update and a lookup for one page
     - A lookup that read the cache before the update's write returns the old entry. It leaves before the update counts as applied.
   * - Two updates for one page
     - They are applied in acceptance order, so the later one stands.
   * - Two fills for one page
     - The first is used, the second is dropped and counted.
   * - An update for a page neither cached nor parked
     - Dropped and counted. A later miss reads the new entry from the table.
   * - Invalidate-all and traffic
     - Requests accepted before the command's write response can hit old entries. Requests accepted after the ports reopen never hit an entry cached before the command.
   * - Invalidate-all and updates
     - An update accepted before the hold is written in its bank before the sweep. One accepted after the hold reaches its bank after the bank's sweep has begun. Neither is lost, and ``UPD_SEQ`` covers both as usual.
   * - A ``WAY_MASK`` write and lookups
     - Requests accepted after the write response never hit a way that the write disabled. A way that the write enables is used once the bank has swept it invalid (256 cycles or more).
   * - An AXI4-Lite write and a read of one register
     - A read whose address handshake completes after the write response (``bvalid`` high) returns the new value. Earlier reads return the old or the new value (free).
   * - ``CTRL.CLEAR`` and events
     - Events in the cycles around the clear may or may not be counted (free). Events at least 8 core cycles after the write response are counted.
   * - A parity error and the clear of ``PERR_LOG``
     - An error in the cycle of the clear is logged.
   * - Parity errors in several banks in one cycle
     - The lowest bank is logged, each error is counted.

AXI4-Lite
---------

The register port is an AXI4-Lite slave on ``reg_clk`` with 12-bit addresses and 32-bit data.
Read responses are always OKAY. A write response (``axi_bresp``) is OKAY (``00``) when the write
has been applied and SLVERR (``10``) when it has not, which happens only across a core reset
(see "AXI4-Lite across a core reset"). Unmapped addresses read 0. Unmapped addresses and read-only
registers ignore writes, with an OKAY response outside a core reset. Byte strobes apply to every writable register.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals from the master
     - Signals to the master
   * - Write address
     - ``axi_awvalid``, ``axi_awaddr[11:0]``
     - ``axi_awready``
   * - Write data
     - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - ``axi_wready``
   * - Write response
     - ``axi_bready``
     - ``axi_bvalid``, ``axi_bresp[1:0]``
   * - Read address
     - ``axi_arvalid``, ``axi_araddr[11:0]``
     - ``axi_arready``
   * - Read data
     - ``axi_rready``
     - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``

A write is taken when address and data are both valid. ``axi_awready`` and ``axi_wready`` rise
together for one cycle, one ``reg_clk`` cycle after both valids, so you may raise either valid
first and must keep both until the handshake. One write is handled at a time. Its response
follows once the core has applied it, so an OKAY can be taken at the third ``reg_clk`` edge
after the write handshake at the earliest, and an SLVERR at the second. One read is handled at
a time.
``axi_arready`` rises one cycle after ``axi_arvalid``, and the data, sampled from the core at
the address handshake, follows in the next cycle. Address bits 1:0 are ignored.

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
     - 0x524D4303
     - Bits 31:8 block identifier 0x524D43. Bits 7:0 revision, 0x03 in release 3.0.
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
     - ``TABLE_BASE[31:0]``, bits 2:0 read 0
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
     - Updates applied, dropped ones included

Bits that the table does not name read 0 and ignore writes.

``ID[7:0]`` is the revision of the layout, which a later release can set by a change of the metal
layers alone. ``ID`` reads 0x524D4303 in releases 3.0 to 3.0.3, 0x524D4302 in release 2.2 and
0x524D4301 in release 2.1 and every release before it.

Configuration registers (``CTRL.ENABLE``, ``TABLE_BASE``, ``WAY_MASK``) and counters are
held in the core domain and reset by ``rst_n`` only. Reads return the core's copy. A write
answered OKAY is applied in the core before its write response.

Start-up
^^^^^^^^

After both resets you bring the block up in this order:

#. Write ``TABLE_BASE_LO`` and ``TABLE_BASE_HI``.
#. Write ``WAY_MASK`` if a way is to stay disabled.
#. Write 0x1 to ``CTRL``.
#. Read ``STATUS`` until ``OPEN`` is 1. ``INIT_DONE`` rises about 260 core cycles after
   ``rst_n`` rises, and ``OPEN`` follows once ``ENABLE`` is set.

After a core reset alone you repeat every step, because the configuration has returned to its
reset values. After a register-domain reset alone the block goes on as configured.

Register rules
^^^^^^^^^^^^^^

* Every write to ``CTRL`` with strobe 0 set loads ``ENABLE`` from bit 0, so to start
  invalidate-all with the ports staying enabled you write 0x3. A write of ``INVALIDATE`` while
  ``STATUS.INVALIDATING`` is 1 is ignored.
* Load both halves of ``TABLE_BASE`` before you set ``ENABLE``. The base is used as it stands
  when each read is issued, so a base changed under traffic gives reads from a mixture of the
  two bases.
* ``STATUS.INIT_DONE`` is 0 during every sweep, the one after a core reset and the one of an
  invalidate-all, in an invalidate-all from S + 7 to S + 262 ("Updates during invalidate-all"). ``STATUS.OPEN`` follows ``ENABLE``, ``INIT_DONE`` and ``INVALIDATING`` within
  two core cycles.
* Invalidate-all closes the request ports before its write response, lets every accepted
  request be answered (fills are accepted meanwhile), holds the update port while it drains the
  block ("Updates during invalidate-all"), writes every set of every bank invalid, and reopens
  the ports. ``STATUS.INVALIDATING`` is 1 until the ports may reopen. It falls within
  L + 2P + 16 (U + 5) + 500 core cycles of the write response, whatever the update port is
  offered, provided the response ports take every answer at once and ``tbl_req_ready`` stays 1.
  L is the longest time that the table side takes to answer a read, P the number of requests
  accepted and not yet answered at the command, and U the number of updates accepted up to the
  write handshake and not yet applied at it (at most 15). A ``WAY_MASK`` write whose handshake
  comes during the drain adds 300 cycles, for its way sweep of 256 sets before the invalidate
  sweep. A way sweep that is already running at the command's write handshake adds nothing,
  because it ends within 256 cycles of the handshake whatever the traffic. A second way sweep
  that waits in the same bank behind the running one, for a bit that you cleared while that one
  ran, adds 300 cycles. In release 2.1 the bound was L + 2P + 500 and held only while no update arrived,
  because the sweep started only in a cycle in which no bank had any work.
* A disabled way takes no lookup, probe or fill in its bank. When you clear a ``WAY_MASK``
  bit, the bank first writes that way invalid in every set (256 cycles) and uses it after that,
  so a stale translation never comes back.
* Counters are 32 bits wide and wrap. A counter includes every event that happened at least
  8 core cycles before the read's address handshake. ``HIT_COUNT``, ``MISS_COUNT`` and
  ``MERGE_COUNT`` add up to ``LOOKUP_COUNT`` while no lookup is in flight, if none was in flight
  at the last clear. ``PERR_COUNT`` counts
  a lookup or probe once however many of its ways failed. ``UPD_COUNT`` counts updates as they
  become applied.
* A lookup or probe reports a parity error when any enabled way of its set fails the parity of
  its tag field or of its entry field, whether or not that way is valid or names the page. It is
  counted once in ``PERR_COUNT`` however many ways failed. A lookup can hit in one way and
  report an error in another.
* ``PERR_LOG`` holds the first parity error after it was last cleared. You clear it by writing
  1 to bit 31 with strobe 3 set. ``way`` is the lowest failing way of the lookup or probe.
* ``UPD_SEQ`` reads 0 with ``VALID`` 0 after a core reset until the first update is applied.
  The block takes the number of each update as it comes, so the engine may restart its
  numbering at any value after the reset.
