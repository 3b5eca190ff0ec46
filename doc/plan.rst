Karakol-RMC design plan
=======================

Karakol-RMC is the hot-page remap cache of a tiered memory-expansion controller. It takes
lookups on two request ports, hashes each 29-bit device page to one of eight banks, and
answers on two response ports with the page's tier and 28-bit frame. Each bank is a 4-way
set-associative cache of 256 sets with one 256x64 SRAM per way. Ports and registers are
defined in the interface specification (Karakol-RMC interface).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``rmc_ingress`` (x2)
     - top, hub
     - Two-entry skid buffer per request port with registered ``ready``; bank and set hash
   * - ``rmc_dispatch``
     - top, hub
     - 2x8 arbitration, same-page order across ports, bank hold, response credits, release and table-request turns, two outbound lanes
   * - ``rmc_spine_row`` (x4)
     - top, spine
     - Row tap: lane-to-bank select, return merge per response port, release, table-request, fill and update taps, status taps, reset register
   * - ``rmc_egress`` (x2)
     - top, hub
     - Response queue (16), release queue (8), response register
   * - ``rmc_table_port``
     - top, hub
     - Table read queue, address from ``TABLE_BASE``, fill routing by the fill's page, per-bank fill credits
   * - ``rmc_update_port``
     - top, north end
     - Update register, hash, per-bank update credits, applied-sequence tracking
   * - ``rmc_regs``
     - top, hub
     - AXI4-Lite slave, core-domain configuration, counters, parity-error log, commands
   * - ``rmc_bank`` (x8)
     - partition
     - ``rmc_lookup``, ``rmc_miss_buffer``, four ``rmc_sram_256x64``
   * - ``rmc_clock_gate``, ``rmc_reset_sync``, ``rmc_sram_256x64``
     - both
     - Wrappers of ``ICGx1_ASAP7_75t_R``, of the reset synchronizer and of ``fakeram_256x64``

Lookup pipeline
---------------

E0 is the clock edge at which the request handshake completes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Where
   * - E1
     - dispatch (hash, bank conflict, lane and credit)
     - hub
   * - E2
     - row tap, lane selected for the bank
     - spine
   * - E3
     - bank input ``lkp_``
     - bank pins
   * - E4
     - SRAM address captured
     - bank
   * - E5
     - per-way compare and parity, four entries
     - bank
   * - E6
     - way select, hit, merge or park, result ``res_``
     - bank pins
   * - E7
     - row return merge per response port
     - spine
   * - E8
     - response register (queue bypassed when empty)
     - hub

The response handshake completes at E9 when ``rspN_ready`` is 1, so the hit latency is
9 cycles for every bank.

Bank partition interface
------------------------

Every input of ``rmc_bank`` is registered at its pins before use, and every output comes
from a register at its pins. Single-bit event outputs are one-cycle pulses; levels are
marked. Widths use the interface specification's fields (entry = ``{mapped, tier, frame}``,
31 bits).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, from the row tap's reset register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Scan; ``scan_out`` is 0 until stitching
   * - ``lkp_valid``, ``lkp_port``, ``lkp_page``, ``lkp_tag``, ``lkp_opcode``
     - in
     - 1, 1, 29, 12, 7
     - Lookup (captured at E3)
   * - ``res_valid``, ``res_port``, ``res_hit``, ``res_merge``, ``res_tag``, ``res_opcode``, ``res_entry``
     - out
     - 1, 1, 1, 1, 12, 7, 31
     - Result at E6, exactly 3 cycles after the lookup was captured. ``res_hit`` = 0 is a parked result; ``res_merge`` says it joined an open group.
   * - ``rel_grant``
     - in
     - 1
     - Release turn
   * - ``rel_valid``, ``rel_port``, ``rel_tag``, ``rel_opcode``, ``rel_entry``
     - out
     - 1, 1, 12, 7, 31
     - Release, one cycle after the captured grant; ``rel_valid`` is 0 if nothing is releasable
   * - ``rel_pending``
     - out (level)
     - 1
     - A release is waiting
   * - ``treq_grant``
     - in
     - 1
     - Table-request turn
   * - ``treq_valid``, ``treq_page``
     - out
     - 1, 29
     - Table read for a new group, one cycle after the captured grant
   * - ``treq_pending``
     - out (level)
     - 1
     - A table read is waiting
   * - ``fill_valid``, ``fill_page``, ``fill_entry``
     - in
     - 1, 29, 31
     - Fill routed to this bank
   * - ``fill_done``, ``fill_drop``
     - out
     - 1, 1
     - A fill has been consumed (credit returned); with ``fill_drop`` it matched no group
   * - ``upd_valid``, ``upd_page``, ``upd_entry``
     - in
     - 1, 29, 31
     - Update routed to this bank
   * - ``upd_done``, ``upd_drop``
     - out
     - 1, 1
     - An update has been applied (credit returned), in arrival order; with ``upd_drop`` it matched nothing
   * - ``way_mask``
     - in (level)
     - 4
     - Disabled ways
   * - ``sweep_start``
     - in
     - 1
     - Start an invalidate-all sweep; only sent while ``idle``
   * - ``hold``, ``ready``, ``idle``
     - out (level)
     - 1, 1, 1
     - Dispatch nothing; not sweeping; nothing parked, pending or in flight
   * - ``perr_valid``, ``perr_set``, ``perr_way``
     - out
     - 1, 8, 2
     - A lookup or probe read a parity error (lowest failing way)
   * - ``evt_hit``, ``evt_miss``, ``evt_merge``
     - out
     - 1, 1, 1
     - Counter events, with ``res_valid``

Turns and credits
^^^^^^^^^^^^^^^^^

The spine carries no backpressure. The dispatch gives release and table-request turns, at
most one of each per cycle over all banks, round robin among banks whose ``*_pending`` it
sees. A turn is given only when the hub can store what it may bring back (release queue of
each port, table read queue) counting every turn still in flight. A turn that finds nothing
brings back ``valid`` = 0. The table port holds ``FILL_DEPTH`` = 4 fill credits for each
bank and the update port ``UPD_DEPTH`` = 4 update credits; ``fill_done`` and ``upd_done``
return them. The dispatch holds 16 response credits per port, one per lookup, returned when
a hit leaves the response register or a parked result reaches the hub.

Bank rules
^^^^^^^^^^

* Lookups always get the SRAM. Fill and update probes and writes, the init sweep and the
  invalidate sweep take cycles with no lookup, one operation at a time, so a probe and its
  write are never separated by another write.
* A word is a tag field (bits 31:0: page 28:0, valid 29, even parity over 29:0 in bit 30,
  bit 31 is 0) and an entry field (bits 63:32: entry 30:0, even parity over it in bit 31).
* A hit needs an enabled way with valid, matching page and good parity in both fields.
  A parity error is a miss and is reported; that way is the preferred victim.
* A miss with no open group for its page becomes the leader of a new group and requests a
  table read; otherwise it joins the group. A lookup sees the group allocated by the lookup
  one cycle ahead of it (bypass), so one page never has two groups.
* A fill that matches a group whose fill has not arrived sets the group's entry register,
  unless an update has already set it, and queues the SRAM write. Other fills are dropped.
* The SRAM write of a fill probes the set and writes into the way that holds the page, else
  an invalid or parity-failed enabled way, else a round-robin victim among enabled ways. It
  writes the group's entry register as it is at the write.
* An update overwrites the entry register of an open group for its page and marks it updated,
  and rewrites the page's way if the page is cached. A group is open from its allocation until
  its last request has left and its SRAM write has finished.
* Releases of one group leave in arrival order, each reading the group's entry register as it
  leaves. Groups become releasable once their fill has arrived.
* ``upd_done`` leaves the bank no earlier than the result of every lookup that read the SRAM
  before the update's write.
* ``hold`` is asserted when the free parked entries fall to the lookups that can still reach
  the bank, or when SRAM work has waited too long.
* A disabled way is ignored by lookups, probes and fills. When a ``way_mask`` bit clears, the
  bank writes that way invalid in every set before it uses it again.

Applied updates
^^^^^^^^^^^^^^^

An update counts as applied, for ``UPD_SEQ`` and the limit of 15, once its bank has returned
``upd_done`` and every answer that was in the response and release queues and registers at
that time has been taken at its response port.

Resets
------

``rmc_reset_sync`` synchronizes both assertion and release of each reset into its clock (two
stages), so every register sees a clock-aligned synchronous reset. The raw reset pin gates
only the ports' ``ready`` and ``valid`` outputs, combinationally, so that no handshake
completes while the pin is low. ``test_mode`` bypasses the synchronizers. The core reset
reaches the banks through one register in each row tap, so all banks leave reset together.
``rmc_clock_gate`` forces its enable during reset.
