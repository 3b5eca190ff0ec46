Karakol-RMC design plan
=======================

Karakol-RMC is the hot-page remap cache of a tiered memory-expansion controller. It takes
lookups on two request ports, hashes each 29-bit device page to one of eight banks, and
answers on two response ports with the page's tier and 28-bit frame. Each bank is a 4-way
set-associative cache of 256 sets with one 256x64 SRAM per way. A miss parks in its bank,
where later requests for the same page merge with it, and one read goes to the
memory-resident table. The migration engine changes entries through the update port, and
software configures and observes the cache over AXI4-Lite.

Release 2.0 builds the block in ASAP7 at 1.25 GHz as a top level, ``rmc_top``, and eight placed
copies of one hardened partition, ``rmc_bank``. Release 2.1 is a new base of the same grade with
spare cells, so that later fixes can be made in the metal layers alone ("Release 2.1 spare cells
and metal-only changes"). Release 2.2 is the first metal-only release on that base. It holds the
update port while invalidate-all drains ("Release 2.2 update hold during invalidate-all"), and it
was the release before 3.0. Release 3.0 is the next base, with the function of release 2.2 at every
port and less power and area ("Release 3.0 new base"). Releases 3.0.1 and 3.0.2 change the top's
dispatch ("Dispatch", "Entry budget"), and release 3.0.3, the current release, changes the order in
which a bank's miss buffer releases the requests of one page ("Releases and the response
register"). The sources in this tree are those of release 3.0.3. Derivative W (release 3.0W) lays
the same sources out again for a second chip's wide outline ("Derivative W (release 3.0W)"), and
release 3.0.3W is its current release. Releases 1.0 and 1.1 ran at 1.125 GHz, and they and releases
2.0 to 2.2 are built from their own commits. What you see at the ports and registers is defined in
the interface specification (Karakol-RMC interface). Figures that rest on the typical-only SRAM
model are marked as estimates, and measured figures name the run that gave them.

Levels and units
----------------

Bank ``b`` is instance ``u_bank<b>``. It stands in row ``b / 2`` (row 0 is nearest the hub,
row 3 at the top edge) on side ``b % 2`` (0 is left, 1 is right).

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``rmc_ingress`` (x2)
     - top, hub
     - Two-entry skid buffer per request port with registered ``ready``, and the bank hash (the bank computes the set)
   * - ``rmc_dispatch``
     - top, hub
     - 2x8 arbitration, same-page order across ports, bank hold, response credits, release turns, two outbound lanes, port opening and invalidate-all
   * - ``rmc_spine_row`` (x4)
     - top, spine
     - Row tap: lane-to-bank select, return merge per response port, release, table-request, fill and update taps, status taps, reset register, one stage of the update hold
   * - ``rmc_egress`` (x2)
     - top, hub
     - Response queue (16), release queue (8), response register, starvation count
   * - ``rmc_table_port``
     - top, hub
     - Table-request turns, table read queue (8), address from ``TABLE_BASE``, fill routing by the fill's page, per-bank fill credits
   * - ``rmc_update_port``
     - top, north end
     - Update register, hash, per-bank update credits, applied-sequence tracking, the hold during the invalidate-all drain
   * - ``rmc_regs``
     - top, hub
     - AXI4-Lite slave, core-domain configuration, counters, parity-error log, commands
   * - ``rmc_bank`` (x8)
     - partition
     - ``rmc_lookup``, ``rmc_miss_buffer`` with its fill and update queues (``rmc_service_queue``), four ``rmc_sram_256x64``
   * - ``rmc_clock_gate``, ``rmc_reset_sync``, ``rmc_sram_256x64``
     - both
     - Wrappers of ``ICGx1_ASAP7_75t_R``, of the reset synchronizer and of ``fakeram_256x64``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk``
     - 0.800 ns
     - 10 ns
     - Lookup, banks, spine, hub, core-domain registers of ``rmc_regs``
   * - ``reg_clk``
     - 1.600 ns
     - 10 ns
     - AXI4-Lite slave and its write and read channels

The clock generator divides ``reg_clk`` from the core clock, so every rising edge of
``reg_clk`` coincides with a rising edge of ``clk`` at the pins. Paths between the two clocks
are timed as synchronous paths and have no synchronizer. Signals from the core to the register
domain are levels, and commands from the register domain are edge-detected in the core,
because a one-cycle core pulse can fall between two ``reg_clk`` edges.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Operation
   * - ``shift``
     - 1
     - 1
     - Scan shift, both clocks at 10 ns in phase

Setup is timed at SS (0.63 V, 100 C) with maximum RC and hold at FF (0.77 V) with minimum RC,
in both modes, with 5% OCV on cells and nets and a clock uncertainty of 27 ps for setup and
8 ps for hold. The SRAMs carry a further 10% derate because their Liberty is a typical view
only. The periods are those of release 2.0. Releases 1.0 and 1.1 ran at 0.889 ns and 1.778 ns,
which are the specification's longest periods, and "Release 2.0 speed grade" gives what the
shorter periods change.

Lookup pipeline
---------------

Every bank is the same number of register stages from the hub in both directions, so the hit
latency is equal by construction and no bank is padded. The long spine wires each get a whole
cycle. E0 is the clock edge at which the request handshake completes.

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
     - row tap, each bank's result with its hit flags per response port
     - spine
   * - E8
     - response register, the port's answer selected by the flags (queue bypassed when empty)
     - hub

The response handshake completes at E9 when ``rspN_ready`` is 1, so the hit latency is
9 cycles for every bank, against the specification's limit of 13. The latency run measures 9
cycles at every bank (``hit_latency_min`` and ``hit_latency_max`` both 9). The four cycles up to
the limit were kept for stages that placed timing might need, to be added equally for all banks.
The routed block closed timing without them.

The hit latency is counted from the request handshake to the response handshake of a lookup
that is dispatched at once and whose response port is ready. Every other case is contention:
any wait before dispatch (a bank conflict with the other port, an older request in the skid
buffer, a same-page hold, the bank's ``hold`` or sweep, a withheld slot for a starving release),
``reqN_ready`` held low for want of response credits or of room in a bank's entry budget, and
``rspN_ready`` held low. The latency of each bank is measured in a run
of its own, in which hits reach the banks in turn with no contention, and the run prints each
bank's count and the minimum and maximum over the eight banks.

Dispatch
--------

The dispatch takes at most one request from the head of each skid buffer per cycle and sends
at most one lookup to each bank per cycle. A head is eligible when all of the following hold:

* it is valid and no older request for the same page waits in the other port's skid buffer,
* its bank does not show ``hold``,
* its port has a response credit, which a head always has (below),
* its port's egress has not asked for a withheld slot (``starve``) in this cycle.

When both heads are eligible and map to the same bank, one waits a cycle. The winner
alternates, so the port that lost the last conflict wins the next one, and port 0 wins the
first conflict after reset.

Requests for one page are released in the order in which the block accepted them, unless their bank
passes a port whose releases get no turns ("Releases and the response register"). The dispatch
therefore holds a port's head while the other port's skid buffer holds an older request for the
same page. Port 0 counts as older when both arrived in the same cycle. The older request holds its
credit, so only the waits of its own port's head (a bank conflict, its bank's ``hold``, a withheld
slot) can delay it.

Each port holds 16 response credits, one per lookup in flight. A credit is taken at dispatch
and comes back when a hit leaves the response register or when a parked result reaches the hub
at E8, so a hit always finds room in its port's response queue.

The request ports are open when ``CTRL.ENABLE`` is 1, every bank has finished its sweep and no
invalidate-all is in progress. ``ready`` of an ingress falls one cycle after the ports close,
whenever its second skid entry would be full, whenever its port's credits after the cycle,
with their returns, would not exceed the requests in its skid buffer and the one taken in the
cycle, and whenever some bank lacks room in its port's entry budget ("Entry budget" below). A
dispatch takes a credit and an entry alike, so every request in a skid buffer holds a credit
(assertion ``credit_covers_skid``). The entry budget counts every request in a skid buffer too,
so no request waits there for a response handshake, and no bank holds on the account of a port
whose response port is held.

Releases and the response register
----------------------------------

Misses return a parked result at E6, which frees the credit. Parked requests come back later on
a shared release lane, one per cycle and only on a turn given by the dispatch, into a release
queue for each response port. Each turn is for one response port. A port is eligible for a turn
when some bank shows a releasable request for it (``rel_pending[p]``) and its release queue has
room for every turn for that port still in flight. The dispatch alternates between the eligible
ports and goes round robin over the banks pending for the chosen port, and the bank then
releases only a request for that port.

Within a group the bank links each port's requests in acceptance order and releases a request
only when it heads its own port's list, so each port's answers of one page keep their order. A
request that joins a group holding requests of the other port records the youngest of them and
waits until that one has left the bank. The other port's requests leave in their own order, so
every older one has left by then. With both response ports taking answers, the requests of one
page are therefore released in acceptance order across both ports, port 0's counting as older
when both were accepted in one cycle ("Dispatch").

A port whose release queue stays full gets no turns, and the other port's requests that wait for
its requests would wait with it. Each egress therefore flags every cycle in which its response
register holds an answer and ``rspN_ready`` is 0 (``rsp_held``), and the flag reaches every bank
through its row tap, three edges later. A bank that has shown a release pending for port p, with
no turn for p, in 32 cycles in which p's flag was set passes p. Every request of the other port
whose fill has come then stops waiting for p's older requests of its page, for good, and is
released before them. While a port's release queue can take releases, its longest wait for a
turn is about 16 cycles, since the dispatch alternates the eligible ports and goes round robin
over at most 8 pending banks, so fewer than 32 of its refusals fall in that wait. A port under a
stream of its own hits also keeps its release queue full, since its response register takes a
release only in a withheld slot, but a port that takes every answer refuses none, so its turns
come however long they take and its requests keep their order. Only a port that takes no
answers, or takes them too slowly to keep room in its queue, is passed. The passed requests stay
parked and leave later in their own port's order. Each release reads its
group's entry register as it leaves, so a passed request that leaves after an update carries the
update's entry, which the other port's younger request, released before the update, did not.
Releases for one port therefore wait for the other port's releases only within one page, and only
until the pass.

The release order costs each parked entry a 6-bit pointer to the request that it waits for and a
wait flag, each group a member flag for each port, and each bank two 6-bit pass counters, about
340 registers a bank ("Bank area").

The response register takes, in this order of priority, the oldest hit waiting in the response
queue, a hit arriving at E8 (bypassing the empty queue), or the oldest release. A release
therefore takes a response cycle in which its port's E7 carries no hit and no hit waits. When
the release at the head of a queue has waited 16 cycles, the egress asks the dispatch to
withhold one request of its port, which frees that port's response cycle 7 cycles later. The
count restarts, so under a stream of hits one slot in every 16 cycles goes to the releases and
no release starves.

Within one class the egress is first in, first out. Hits leave in the order in which they
arrived at E8, and releases in the order in which they entered the release queue.

Bank partition interface
------------------------

Every input of ``rmc_bank`` is registered at its pins before use, and every output comes
from a register at its pins. Single-bit event outputs are one-cycle pulses and levels are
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
     - Scan. ``scan_out`` is 0 in the RTL and comes from the bank's chains once they are stitched in the layout.
   * - ``lkp_valid``, ``lkp_port``, ``lkp_page``, ``lkp_tag``, ``lkp_opcode``
     - in
     - 1, 1, 29, 12, 7
     - Lookup (captured at E3)
   * - ``res_valid``, ``res_port``, ``res_hit``, ``res_merge``, ``res_tag``, ``res_opcode``, ``res_entry``
     - out
     - 1, 1, 1, 1, 12, 7, 31
     - Result at E6, exactly 3 cycles after the lookup was captured. ``res_hit`` = 0 is a parked result, and ``res_merge`` says that it joined an open group.
   * - ``rel_grant``, ``rel_grant_port``
     - in
     - 1, 1
     - Release turn and the response port it is for
   * - ``rel_valid``, ``rel_port``, ``rel_tag``, ``rel_opcode``, ``rel_entry``
     - out
     - 1, 1, 12, 7, 31
     - Release, one cycle after the captured grant, for the granted port (``rel_port`` equals ``rel_grant_port``). ``rel_valid`` is 0 if nothing is releasable for it.
   * - ``rel_pending``
     - out (level)
     - 2
     - Bit p: some filled group holds a request for response port p that heads that port's requests in the group and waits for no request of the other port
   * - ``rsp_held``
     - in
     - 2
     - Bit p: response port p held an answer and was not ready, three cycles earlier. Such cycles count toward the bank's pass of p.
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
     - A fill has been consumed and its credit returned. With ``fill_drop`` it matched no group.
   * - ``upd_valid``, ``upd_page``, ``upd_entry``
     - in
     - 1, 29, 31
     - Update routed to this bank
   * - ``upd_done``, ``upd_drop``
     - out
     - 1, 1
     - An update has been applied and its credit returned, in arrival order. With ``upd_drop`` it matched nothing.
   * - ``way_mask``
     - in (level)
     - 4
     - Disabled ways
   * - ``sweep_start``
     - in
     - 1
     - Start an invalidate-all sweep, sent only while ``idle``
   * - ``hold``, ``ready``, ``idle``
     - out (level)
     - 1, 1, 1
     - Dispatch nothing, not sweeping, and nothing parked, pending or in flight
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

The spine carries no backpressure. The dispatch gives release turns and the table port gives
table-request turns, at most one of each per cycle over all banks, round robin among banks
whose ``*_pending`` they see. A turn is given only when the hub can store what it may bring
back (the release queue of the turn's port, the table read queue) counting every turn still in
flight. A turn that finds nothing brings back ``valid`` = 0. The table port holds ``FILL_DEPTH`` = 4
fill credits for each bank and the update port ``UPD_DEPTH`` = 4 update credits, which
``fill_done`` and ``upd_done`` return. Response credits are described under "Dispatch".

Bank rules
^^^^^^^^^^

* Lookups always get the SRAM. Fill and update probes and writes, the init sweep and the
  invalidate sweep take cycles with no lookup, one operation at a time, so a probe and its
  write are never separated by another write.
* A word is a tag field (bits 31:0: page 28:0, valid 29, even parity over 29:0 in bit 30,
  bit 31 is 0) and an entry field (bits 63:32: entry 30:0, even parity over it in bit 31).
* A hit needs an enabled way with valid, matching page and good parity in both fields.
  A parity error is a miss and is reported, and that way is the preferred victim.
* A miss with no open group for its page becomes the leader of a new group and requests a
  table read. Any other miss joins its page's group. A lookup sees the group allocated by the lookup
  one cycle ahead of it (bypass), so one page never has two groups.
* A fill that matches a group whose fill has not arrived sets the group's entry register,
  unless an update has already set it, and queues the SRAM write. Other fills are dropped.
* A way holds the page when it is enabled and valid and its tag field has good parity and
  names the page, whatever the entry field's parity. Fill and update probes write that way.
* The SRAM write of a fill probes the set and writes into the way that holds the page, else
  an invalid or parity-failed enabled way, else a round-robin victim among enabled ways. It
  writes the group's entry register as it is at the write.
* The miss-buffer page match of a lookup is taken at E5 from its E4 page. A lookup joins
  only a group that is still open at its E6 decision. A group that closed after the match is
  not joined, and the lookup leads a new group, which reads the table again. A group does not
  close at an edge where the lookup in E6 joins it. A group closes no earlier than two cycles
  after its SRAM write, so a lookup that read the SRAM before the write still finds the group
  open. The second read therefore happens only when the page's way was replaced, disabled or
  failed its parity in the meantime.
* An update overwrites the entry register of an open group for its page and marks it updated,
  and rewrites the page's way if the page is cached. A group is open from its allocation until
  its last request has left and its SRAM write has finished.
* Releases of one group leave in arrival order for each port, and across the ports unless the
  bank passes a port ("Releases and the response register"). Each reads the group's entry
  register as it leaves. Groups become releasable once their fill has arrived.
* ``upd_done`` leaves the bank no earlier than the result of every lookup that read the SRAM
  before the update's write.
* ``hold`` is asserted when the free parked entries fall to the lookups that can still reach
  the bank, or when SRAM work has waited too long.
* A disabled way is ignored by lookups, probes and fills. When a ``way_mask`` bit clears, the
  bank writes that way invalid in every set before it uses it again.

The following rules complete the ones above and are fixed by the RTL as built.

* Fills and updates wait in two queues of four entries in the bank and are served one at a
  time. When both queues hold work, fills and updates take turns. Each is matched against the
  open groups in one cycle and applied to them in the next. Its SRAM work (probe, read, choice
  of way, write) then runs to its end before the next one is taken, so the SRAM write of a fill
  always reads the entry register after every update served before it.
* An update matches every open group for its page, filled or not. A fill matches only an open
  group whose fill has not arrived, so a second fill for one group is dropped and counted.
* The way of a fill is chosen in this order: the way that holds the page, the lowest enabled
  way with a parity error, the lowest enabled invalid way, and the next enabled way after the
  one last replaced (one pointer per bank, at way 0 after a core reset, moved only by a
  round-robin choice). An update writes only the way that holds its page. With every way of a
  bank disabled, fills write nothing and their requests are still released with the fill's
  entry.
* A parked request, including every merged one, takes one of the N entries. An entry holds one
  request and, if that request led, its group, so it is free only when both have gone.
* A fill is taken as the answer of the open group of its page whose fill has not arrived,
  whichever read it answers. The bank has no read numbers, so this is correct only because the
  table side is reset with the core and sends no fill of a read from before the reset.
* A lookup that reads the page's way after the fill's write hits, even while older requests of
  its group still wait for release, and its hit can leave before them. The parked requests of a
  page keep the order of release above. The answers agree, because the way and the group's
  entry register hold the same entry and an update rewrites both.
* Between groups the release order is free. On a turn the bank releases, among the requests for
  the turn's port that head their port's list in a filled group and wait for no request of the
  other port, the one in the lowest entry.
* SRAM work that has waited 12 cycles for a cycle without a lookup asserts ``hold`` until it
  gets its cycle.
* ``upd_done`` leaves the bank two cycles after the update's SRAM write, or after its probe when
  nothing is written, which is after the result of every lookup that read the old word.

Applied updates
^^^^^^^^^^^^^^^

An update counts as applied, for ``UPD_SEQ`` and the limit of 15, once its bank has returned
``upd_done`` and every answer that was in the response and release queues and registers at
that time has been taken at its response port.

The update port implements this with a drain barrier. It counts the answers held in each egress
by class (hits and releases), and when the earliest unapplied updates have all returned
``upd_done`` it takes a snapshot of those counts. Each class leaves its egress in order, so the
barrier ends when as many answers of each class have left as the snapshot held, and every
update covered by it becomes applied at once. The answer flow is registered in the egress
before it crosses the spine, so it reaches the update port up to two cycles after an
``upd_done`` that left its bank in the same cycle. The barrier takes its snapshot at least two
cycles after it registered the ``upd_done``, so an answer that left its bank in or before the
cycle of an ``upd_done`` is counted as held. A response port held not ready therefore stops
``UPD_SEQ``, and after 15 unapplied updates it stops the update port too.

Invalidate-all and the way mask
-------------------------------

The invalidate-all command closes the request ports at once. The dispatch still sends the
requests already in the skid buffers, waits 15 cycles for the lookups on the spine, and then
waits until every bank shows ``idle`` and ``ready`` in the same cycle. Fills are accepted all the
while, so parked misses drain. The update port takes no update while the dispatch waits in this
drain, so that a stream of updates cannot keep a bank busy in every cycle ("Release 2.2 update
hold during invalidate-all"). The dispatch then sends ``sweep_start``, every bank writes its 256
sets invalid in cycles without a lookup, and the ports reopen when every bank shows ``ready``
again and ``CTRL.ENABLE`` is 1. The update port opens again shortly after the sweep starts. The
drain lasts about as long as the longest table read outstanding, and the sweep 256 cycles.

In release 2.1 updates were accepted during the drain as well, and an update that reached a bank
between its ``idle`` and its ``sweep_start`` could write its page after the sweep. That entry is
the newest one for the page, so no old translation survives. From release 2.2 an update accepted
after the hold ends reaches its bank after the bank's sweep has begun.

A way whose ``way_mask`` bit is set takes no lookup, probe or fill in its bank from the cycle
the mask reaches the bank's input register. Clearing the bit does not enable the way at once.
The bank first writes every set of that way invalid, one set per cycle (256 cycles, using the
way's idle SRAM, so lookups are not delayed), and then enables it. A way whose bit is set again
during that sweep leaves the sweep and stays disabled, and clearing its bit later starts a new
full sweep. Ways whose bits clear during a sweep are swept after it, starting one cycle after it
ends.

A bank is not ``idle`` while a way sweep runs, so invalidate-all waits for it. The way sweep
takes every cycle of its own way's SRAM, which nothing else uses while the way is disabled, so it
neither waits for the drain nor delays it. Between two way sweeps the bank shows ``idle`` for one
cycle, and the drain can end in that cycle when every other bank is idle too. The invalidate
sweep then runs beside the second way sweep. The way sweep writes its own way, which stays
disabled until that sweep ends, six cycles before the invalidate sweep ends.

Protocol models
---------------

The ordering rules are a main job of the block, so two Murphi models of one bank were checked
before the miss-buffer RTL was frozen. ``make model`` runs them outside CI with all their
mutations. Each model is also run with one rule of this plan broken on purpose, and
each such run must fail with the error that the broken rule causes, so every check is seen to
fail. Both pages of a model hash to one bank and one set, so every request collides. The models'
own guide (Protocol models, in the model directory) gives every check, mutation and trace.

.. list-table::
   :header-rows: 1

   * - Model
     - Holds
     - Size
     - Result
   * - Messages (``bank_messages.m``)
     - One message at a time: requests on two ports with the same-page hold, lookup, park and merge, table reads answered in any order, fills, a stray fill, an update, releases on turns of each port with the wait for the other port and the pass, a core reset, an invalidate-all with the update hold of release 2.2, and a parity error
     - 2 pages, 2 ways, 2 parked entries and 2 skid entries, 2 groups, 2 reads, 2 fills, 1 update
     - pass, 2,330,665 states, about 3 minutes
   * - Messages, three parked entries
     - The same without the core reset, the parity error and the stray fill
     - 3 parked entries and 5 request slots
     - pass, 428,278 states, under a minute
   * - Pipeline (``bank_pipeline.m``)
     - One clock edge per step from E3 to E6, with only the stalls and bypasses of "Bank rules": SRAM arbiter, page match, allocation bypass, group entry registers, fill and update service, release, ``upd_done`` timing, ``hold``, and an invalidate-all with the update hold
     - 2 pages, 2 ways, 3 parked entries, 2 groups, 2 reads, 2 updates
     - pass, 954,174 states, about 2 minutes

Both check that no page sits in two ways, that no cached entry and no answer leaving the bank is
older than an update already applied to its page, that a page has at most one group, that no
parked entry, group or read overflows, that every request can still be answered and
invalidate-all can still complete from every state, and that no state deadlocks. A fill of a read
that the bank sent must find its group waiting, which is the message that no other state
expects. The pipeline model also checks that no lookup merges into a closed group. The message
model also checks acceptance and release order within a page and that the answers of a page
never go back in version. Since release 3.0.3 it checks release order for each port, and across the
ports unless the bank passed the older request's port, and that every parked request whose group is
filled can leave on a turn of its own port, waits behind an older request of its own port, or waits
for the other port while a pass of that port is possible, so a port held for good stops none of the
other port's releases. A held port is a port whose releases never fire, and the model lets the bank
pass a port whenever it shows a releasable request, so the 32-cycle count is left out. Mutation 10,
one release list per group across both ports as in release 3.0.2, must fail with "request stuck
behind the other port". In the pipeline that last check does not hold and is not made. Before
an update's ``upd_done``, a release can read the updated entry register one edge before a hit
that read the SRAM ahead of the update's write leaves with the older entry, which the plan
allows because both leave before the update counts as applied.

From release 2.2 the message model sends no update from the invalidate-all command until the
sweep, and an update taken before the command still reaches the bank and is applied. The sweep
waits for the bank's ``idle``. The model checks that the drain ends within the work that was left
at the command, whatever the update source offers: every step taken during the drain must lower a
count of the steps left with the ports closed and no new update. Its mutation 8 takes updates
during the drain, as release 2.1 did, and must fail with "drain outlasts its bound". Mutation 9
loses an update taken before the hold and still counts it applied, and must fail with "older than
an applied update".

The pipeline model holds the update source in the same way and checks the drain on every clock
edge. An edge at which the bank only waits for the table or the response port may keep the count
of steps left, and every other edge must lower it. The hold leaves its reachable states as they
were. Its mutation 8 takes updates during the drain and its mutation 9 leaves an update taken
before the hold unserved in the bank's input register, and both must fail with "drain outlasts its
bound".

The models found three rules that the first draft of this plan lacked, and each counterexample
is now a testbench case:

.. list-table::
   :header-rows: 1

   * - Finding
     - Rule, in "Bank rules" or the interface
     - Testbench case
   * - A lookup matched a group at E5 that closed before its E6 decision, merged into the closed group and was never answered.
     - A lookup joins only a group still open at E6, and a group does not close at an edge where the lookup in E6 joins it.
     - ``+test=update_race``, lookup against a closing group
   * - A way whose entry field had a parity error was not counted as holding its page, so the fill wrote the page into a second way.
     - A way holds the page when its tag field is valid, has good parity and names the page, whatever the entry field reads.
     - ``+test=parity``, entry error seen by lookup and probe
   * - A fill of a read cancelled by a core reset arrived after the ports reopened and answered a new read of its page with an entry older than an applied update.
     - The table side presents no fill, after ``rst_n`` rises, for a read issued before the reset.
     - ``+test=reset_core``, fills of reads left open across the reset

The models leave out the other banks and sets, the way mask and its sweep, traffic that never
stops (so release starvation under a hit stream and invalidate-all under a running stream of
updates are not shown), the response slots, credits and the dispatch's choice of release turns, and the update port's
sequence numbers, its limit of 15 and its barrier of applied updates. The message model checks the
drain with one update, because it ran past five minutes with two. The message model has two
parked entries because it ran past five minutes with three. The pipeline model has no core reset,
parity error or stray fill, which the message model covers, and no ports, so it does not choose
which request of a group leaves. The barrier of "Applied updates" is
checked by the update port's unit bench, with the answer flow delayed by 0 to 3 cycles, and by
``+test=update_burst``.

Resets
------

``rmc_reset_sync`` synchronizes both assertion and release of each reset into its clock, so
every register sees a clock-aligned synchronous reset. The register domain's instance
``u_reg_reset`` has two stages. The core's instance ``u_core_reset`` has four (``LEAD`` = 2).
Its second stage drives ``rst_notice``, which the register domain reads, and the core's reset
``rst`` is the AND of stages 2, 3 and 4. In ``func`` the core's registers therefore take the
reset two ``clk`` edges after ``rst_notice`` rises and leave it when stage 2 falls, as a
two-stage synchronizer would. ``test_mode`` bypasses the synchronizers, so ``rst_notice`` and
``rst`` then both follow the pin. ``rst_notice`` crosses into the register domain as a level on
a synchronous ``clk`` to ``reg_clk`` path of one ``clk`` period.

``rst_n`` gates the ready and valid outputs of the core ports and ``reg_rst_n`` those of
AXI4-Lite, through logic, so that the ports close within one period of the pin's fall, before
the synchronized reset arrives. ``rst_n`` reaches no AXI4-Lite output. The core reset reaches
the banks through one register in each row tap, so all banks leave reset together.
``rmc_clock_gate`` forces its enable during reset.

ASAP7's scan flops have no asynchronous reset, so registers reset synchronously. Every register
that holds state (valid bits, pointers, counts, credits, state machines, configuration) is
reset. Registers that only carry data beside a valid bit that is reset (lane payloads, queue
entries, the answers in the row taps and the response register) take no reset, which keeps the
reset off the data paths. Their contents are unknown after reset and are never used before they
are loaded. The row tap's reset register and the bank's input register on ``rst`` are not reset
themselves. The banks therefore enter and leave reset two cycles after the hub and the row taps.

Reset pin timing
^^^^^^^^^^^^^^^^

In ``func`` each reset pin is bounded by one period of its own domain's clock, from the pin into
its synchronizer and out to every port output that it gates. The bound ignores clock latency,
because the pin belongs to no clock edge, and the pins have no hold check, because they assert
asynchronously. A gated output's bound includes its port's output budget, so the path inside the
block must be shorter by that budget.

.. list-table::
   :header-rows: 1

   * - Pin
     - Gated outputs
     - Bound
     - Output budget
     - Path inside the block
     - Slack at SS, release 1.0 at 889 ps
     - Expected at 800 ps
   * - ``rst_n``
     - ``req0_ready``, ``req1_ready``, ``rsp0_valid``, ``rsp1_valid``
     - 800 ps
     - 355 ps
     - 445 ps
     - 261 ps
     - about 172 ps
   * - ``rst_n``
     - ``upd_ready``
     - 800 ps
     - 400 ps
     - 400 ps
     - 67 ps
     - about -22 ps
   * - ``rst_n``
     - ``tbl_req_valid``, ``tbl_fill_ready``
     - 800 ps
     - 445 ps
     - 355 ps
     - 175 ps
     - about 86 ps
   * - ``reg_rst_n``
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - 1,600 ps
     - 890 ps
     - 710 ps
     - 665 ps
     - about 487 ps

A gated output therefore reaches the register on the far side of its port, the outside delay
included, within one period of its clock after the pin falls. The first edge of that clock after
the fall may or may not see the output low, and no handshake completes at the second edge or at
any later edge while the pin is low. The core's registers take the synchronized reset at the
fifth or sixth ``clk`` edge after the fall and the register domain's at the third or fourth
``reg_clk`` edge, so the registered readies and valids keep the ports closed after the pin rises
until the registers leave reset.

These edge counts are the same in every release, because the synchronizers count edges and each
bound is one period of the release's own clock. The bounds must follow the period. If
``reg_rst_n`` falls 100 ps before a ``reg_clk`` edge, a bound left at 1,778 ps lets the fall of a
gated AXI4-Lite output reach the master's register as late as 1,778 ps after the pin, past the
second edge at 1,700 ps, so a handshake could still complete there. ``make check-targets``
therefore reads both bounds from the functional constraints and fails unless each equals one
period of its clock at 800 ps and 1,600 ps.

The slack is that of the worst output of each row in the sign-off run of release 1.0
(``rmc_top`` at commit 0d5a641), and the last column takes off the 89 ps (178 ps for
``reg_rst_n``) by which the bound shrinks. ``upd_ready`` has the least, because its path runs
from the west edge of the hub up the spine to the north end. It would miss at 800 ps as laid out
in release 1.0, and the placed top of release 2.0 meets it by 57.4 ps ("Paths that miss at
800 ps").

In ``shift`` the synchronizers are bypassed and the tester drives both pins in step with its
clocks, so each pin is timed as an ordinary input against its own clock with the shift budget
of 2.5 ns, and no bound applies.

AXI4-Lite writes across a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The master of the register port is reset with ``reg_rst_n`` only, so it must see every write
handshake that the block records, and it must get a response for each. The write readies
``axi_awready`` and ``axi_wready`` are the register ``wr_ready_q`` gated by ``reg_rst_n``, and
every other AXI4-Lite output comes from a register in the same way, so the block and the master
see the same handshakes at the same edges.

``wr_ready_q`` loads 0 at every ``reg_clk`` edge at which ``rst_notice`` is high. A registered
ready shows at an edge what it loaded one ``reg_clk`` edge earlier, which is why the register
domain must see the core reset two ``clk`` edges ahead of the core. If the core's registers are
in reset at a ``reg_clk`` edge E, stage 4 is high at E. It holds what stage 2 was at edge E - 2,
which is also a ``reg_clk`` edge, and ``wr_ready_q`` loaded 0 there, so the readies are 0 at E.
All stages are one chain, so the order holds whichever way the first stage resolves.

A write handshake at ``reg_clk`` edge E sets ``wr_held_q``, and the register domain decides at
edge E + 2.

.. list-table::
   :header-rows: 1

   * - ``rst_notice`` at E + 2
     - What follows
     - Response
   * - high
     - No request goes to the core.
     - SLVERR, ``bvalid_q`` set at E + 2
   * - low
     - ``cmd_req_q`` rises. The core takes the request at ``clk`` edge E + 3 (``cmd_seen_q`` and the decoded write registers), and the configuration register loads at E + 4.
     - OKAY, ``bvalid_q`` set at E + 4

When ``rst_notice`` is low at E + 2, stage 3 at E + 3 and stage 4 at E + 4 hold that same low
value, so the core cannot be in reset at either edge and a request that has been issued is always
applied. A core reset that comes later returns the register to its reset value. ``axi_bresp`` is
``{slverr_q, 0}``, and a request that ``rst_notice`` withdraws before the core has acknowledged
it is answered SLVERR. That can happen only in ``test_mode``, where ``rst_notice`` and ``rst``
rise at the same edge, so the readies-low rule holds in ``func`` only.

Read data is sampled from the core's registers at the ``reg_clk`` edge of the address handshake,
and reads are never refused. The edges at which a write can still complete and a read returns the
old or the reset value are listed in the interface specification (Karakol-RMC interface, section
"AXI4-Lite across a core reset").

What each reset does
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps running
   * - ``rst_n`` alone
     - Every core register: skid buffers, dispatch, credits, row taps, egresses, table and update ports, parked entries and groups, the core's configuration (``CTRL.ENABLE``, ``TABLE_BASE``, ``WAY_MASK`` return to 0), counters, ``PERR_LOG`` and ``UPD_SEQ``. Requests, table reads, fills and updates in flight are lost. After release every bank sweeps its 256 sets (the SRAMs have no reset) and the request ports stay closed until the sweep is done and software sets ``CTRL.ENABLE``.
     - The register domain. AXI4-Lite reads go on and return the core's copy. Writes are not taken while the core is in reset, and a write that the register domain holds when it sees the reset is answered SLVERR.
   * - ``reg_rst_n`` alone
     - The AXI4-Lite channels and the write request to the core. A write in progress may or may not be applied.
     - The core on its loaded configuration, with traffic, counters and the parity log. No command is issued by the reset, because the core detects a command on the rising edge of the request level and a reset only lowers it.
   * - both
     - The union of the two rows above. They may be asserted and released in any order.
     - Nothing. The ports open only after software has loaded ``TABLE_BASE`` and set ``CTRL.ENABLE``.

Minimum lengths
^^^^^^^^^^^^^^^

The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles (8 ``clk``
cycles) for ``reg_rst_n``. A pin held low for L cycles of its clock gives stage 2 of its
synchronizer a pulse of at least L - 1 cycles, because the first stage can miss one edge at each
end. In the core, stages 3 and 4 hold back the assertion by two cycles but not the release, so
``rst_notice`` lasts at least L - 1 cycles and ``rst`` at least L - 3. Each pulse must be long
enough for the following.

.. list-table::
   :header-rows: 1

   * - What the core reset must clear
     - Pulse
     - Cycles of ``clk`` needed
     - ``rst_n`` low for
   * - Row tap reset register and bank ``rst`` input register
     - ``rst``
     - 3: the banks enter reset two cycles after the hub, and every bank output register must hold its reset value before the row taps leave reset, so that no tap captures bank state from before the reset.
     - 6
   * - Write readies and the decision on a held write
     - ``rst_notice``
     - 4: it must meet two ``reg_clk`` edges, the one at which ``wr_ready_q`` loads 0 and the next, at which a write taken at the first of the two is answered SLVERR. A write decided after the notice has fallen again would be applied after the reset.
     - 5
   * - Clock gates
     - ``rst``
     - 1: the enable is forced during reset, so gated registers take the reset on the same edge as the others.
     - 4
   * - Handshakes at the request, table, update and response ports
     - ``rst``
     - The pin gating holds these ports closed until their registered readies and valids take the reset, at the fifth or sixth ``clk`` edge after the fall, so the pin must still be low at the sixth edge.
     - 6
   * - Update hold stages
     - ``rst``
     - 1: the dispatch's state and the four stages in the row taps take the reset on its first edge.
     - 4

The longest need is a pin low for 6 cycles, and 8 cycles leave a margin of 2 for a reset source
whose low time is not an exact number of cycles. In release 2.2 the four stages of the update hold
stand on spare flip-flops without reset, which needed 5 edges of ``rst`` and so the whole
8 cycles, with no margin ("Four stages without reset"). From release 3.0 they are ordinary
registers on ``rst``, and the margin of 2 holds again. Nothing can reach a bank before it leaves reset, because
the first fill or update that the ports can accept after the hub leaves reset reaches a bank's input
registers four cycles later, two cycles after the bank itself left reset.

For the register domain, a pin low for 4 ``reg_clk`` cycles gives a pulse of at least 3. The
AXI4-Lite channel registers reset on one edge. The core must see the write request level fall
and lower its acknowledge before the register domain raises its next request, so that the next
write is seen as new. The core needs one core cycle after the request falls, which a pulse of
one ``reg_clk`` cycle covers, and a new write takes at least three more ``reg_clk`` cycles to
raise its request. The margin is 2 cycles.

Scan
----

The design has full scan with 20 chains. Chains never mix clock domains, and in ``shift`` both
clocks run at 10 ns in phase, so no lock-up latches are needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Pins
   * - 0 to 15
     - Bank ``b`` holds chains ``2b`` and ``2b + 1``
     - ``scan_in[2b+1:2b]`` and ``scan_out[2b+1:2b]`` of ``rmc_top``, through the bank's own ``scan_in[1:0]`` and ``scan_out[1:0]``
   * - 16 to 18
     - Core-clock registers of the top
     - ``scan_in[18:16]``, ``scan_out[18:16]``
   * - 19
     - Register-domain registers (``reg_clk``)
     - ``scan_in[19]``, ``scan_out[19]``

The chains are stitched in the layout after the first global placement, by location, and each
starts and ends at the flops nearest its pins. In release 3.0 a bank's 5,519 registers and the
flip-flops of its spare groups, 5,568 in all, form two chains of 2,784. Each bank chain has one
register of the top at each end, placed on the bank's own side of the spine three fifths of the
way from the scan pins (at the north end of the hub's west edge) to the bank's row, so both legs
of the long path between the pins and the bank fit their budgets, and the chain is 2,786 long at
the top's pins. The top's core-clock scan flip-flops are dealt out over three chains of 2,268,
2,268 and 2,269, near the length of the bank chains, along a serpentine from the hub up the spine
and back, and the register domain's 89 form chain 19. Spare flip-flops are counted in every chain.
The scan shift check passes through all 20 chains of the routed netlists of the release run
(``make signoff`` in a clean clone of commit e6997fc). At commit 0d5a641, before the spare groups,
the chains were 2,760 and 2,759 in a bank, three of 2,245 and one of 86 at the top. Every
scan output is gated with ``scan_en`` in the layout, so it reads 0 in ``func``. ``test_mode``
bypasses the reset synchronizers, so the tester drives the resets directly, and the clock gates
take ``scan_en`` on their SE input, so every gated register shifts. The SRAM contents are not
scanned.

Verification
------------

The reference model and this plan came before the RTL. The top-level testbench is
self-checking against that model and was written from this plan and the interface
specification, not from the RTL. It drives every port with its own table side, migration
engine and AXI4-Lite master, checks every answer's entry against the table and the updates,
and checks the port rules, the counters and the bounds of the interface. Its SRAM model can flip
or hold a bit of any word. The same runs serve the RTL and the netlists in sign-off, which also
measures coverage and kills mutants with them.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - What it exercises
   * - ``basic``
     - hits, misses, merges and releases on both ports, registers and counters
   * - ``update_race``
     - fills against updates, a lookup against a closing group, same-page order across ports, one page's group released from both ports in several banks and entries, many releases waiting in one bank, banks filled beyond their hold, and one port's requests parked in group slot 24 of bank 7 after the other port's have left
   * - ``release_starve``
     - releases under a stream of hits with misses parked on both ports, one port held while the other releases, each port held with hits, then with misses parked, then with the other port's requests behind the held port's, a pass before a fill, and the order of one page's requests while the older request's port streams hits with both response ports ready (``held_port``, ``held_port_parked``, ``held_port_behind`` and ``release_order`` also run alone)
   * - ``invalidate_all``
     - invalidate-all in mid-traffic with misses parked
   * - ``reset_core``
     - core resets in mid-traffic with reads outstanding, late fills, an access in the first cycle after each, a reset in each cycle of a register write, parked capacity before and after
   * - ``reset_reg``
     - register-domain resets alone in mid-traffic
   * - ``reset_both``
     - both resets together, and no request before ``CTRL.ENABLE``
   * - ``parity``
     - parity errors, a stuck bit, the way mask and a way enabled again
   * - ``update_burst``
     - bursts of updates across banks, and the applied limit behind a held port
   * - ``latency``
     - the hit latency of every bank without contention (``FIGURE hit_latency_min`` and ``hit_latency_max``)
   * - ``workload``
     - both ports offered a request every cycle at a 90% hit rate and a 450-cycle table (``FIGURE lookups_per_kcycle``), and the activity for power
   * - ``mixed``
     - random traffic, back-pressure, updates and commands
   * - ``update_stream``
     - updates to the eight banks in turn at the port's full rate with invalidate-all issued into them: the hold's edges and bound, the last update before the hold at H + 8 and at H + 9, a way sweep running at the command, 15 updates unapplied at the command, a ``WAY_MASK`` write and a second invalidate-all during the drain, each reset alone and both together at their minimum lengths started in every cycle from H to S + 6, and core resets shorter than the minimum. The sign-off takes twelve runs at most, so ``invalidate_all`` makes these rounds after its own checks, and ``update_stream`` makes them alone for ``make hold-bench`` and ``make hold-mutants``.

The project's own checks cover what the sign-off command does not.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it does
   * - Scan shift
     - ``make check-scan``
     - Traces every chain of the routed netlists from its input pin to its output pin, then shifts a random pattern of twice the longest chain through all chains in ``shift``
   * - Four-state
     - ``make check-fourstate``
     - Simulates the top's RTL and routed netlist from unknown inputs through both resets at their minimum length. No ``valid``, ``ready``, response code or scan output may be unknown afterwards, and the pin-gated outputs must be 0 while ``rst_n`` is low.
   * - Bad inputs
     - ``make check-dft-cases``
     - Runs both checks above on broken inputs (a reconnected scan input, a flop whose scan enable is tied off, ``CTRL.ENABLE`` without a reset), each of which must fail
   * - Flat timing
     - ``make rmc_top-flat-timing``
     - Times both levels as one netlist with extracted parasitics, in both modes at SS and FF. It reads copies of the sequential libraries in which the clock gates' falling ``CLK`` to ``GCLK`` arc has no ``when`` condition, because with the kit's condition and ``scan_en`` at 1 the timer clocks no register behind a clock gate in ``shift``. It fails on any endpoint that is unconstrained or has no setup or hold check, where a reset pin bounded by ``set_max_delay`` without a hold check counts as timed.
   * - Bad flat timing
     - ``make rmc_top-flat-timing-bad``
     - Runs flat timing in ``shift`` at SS with the kit's sequential libraries, which must fail on the untimed endpoints
   * - Clock gates in ``shift``
     - ``make check-icg-shift``, ``make check-icg-shift-bad``
     - Times five registers, two of them behind one clock gate, in ``shift``, and a read mux beside a tie cell that switches off one of its inputs. It must pass with the copies of the libraries and fail with the kit's. A copy with a register behind an open input must fail too (from release 2.2).
   * - Targets
     - ``make check-targets``
     - The floorplan and scan targets on the finished levels, utilization, the SLVT share of each level and of the whole die, the bank budgets in all eight placed contexts, and the reset pins' bounds against one period of each pin's clock at the release's periods. No constraint limits the clock-path slew, and the check fails if one does, because the project has no measurement of it.
   * - Reset edges
     - ``make edges``
     - Holds the first handshake after each reset pin rises to exactly the edge that the interface gives, for ``tbl_fill_ready``, ``upd_ready`` and the write readies after ``rst_n`` and the AXI4-Lite readies after ``reg_rst_n``, at several phases of the rise and with a missed rise. CI and ``make signoff`` run it, and the top's sign-off runs it as an extra bench in the sign-off's simulator.
   * - Bad reset edges
     - ``make edges-bad``
     - Runs the reset edge bench on copies of the synchronizer that release one edge early or late, each of which must fail
   * - Bad reset bound
     - ``make check-reset-bounds-bad``
     - Runs the bound check on a copy of the functional constraints with ``reg_rst_n`` bounded at 1,778 ps, which must fail
   * - Update hold
     - ``make hold-bench``
     - Runs ``update_stream`` on the sources, which must pass
   * - Update hold mutants
     - ``make hold-mutants``
     - Runs ``update_stream`` on five copies of the RTL, each of which must fail with its own error: the hold dropped, the hold kept through the whole invalidate-all, one stage fewer, one stage more, and the row stages without reset, which only a core reset shorter than the minimum shows
   * - Register clock gates
     - ``make gating-prove``, ``make gating-registers`` and their bad cases
     - Proves each gated unit (the miss buffer, the table port, the update port, the register file) equal to its sources at commit 3d3a2fb with ``scan_en`` at 0, the miss buffer's release order of release 3.0.3 applied to those sources as a patch (``tests/gating/miss_buffer_pass.patch``), and holds the enabled registers left on an ungated clock to 4 in the miss buffer, 9 in the table port, 48 in the update port and 4 in the register file. A copy with a wrong enable must fail the proof, and the bank synthesized from its sources before the gates must fail the count (from release 3.0).
   * - Final timing
     - ``make rmc_bank-final-timing``, ``make rmc_top-final-timing``
     - Extracts the finished level with OpenROAD and times it one corner a session, setup at SS and hold at FF, as the sign-off reads it. The recovery check holds its worst slacks to the sign-off's (from release 3.0).
   * - Power and baselines of release 3.0
     - ``make power-breakdown-30``, ``make baseline-30`` and their bad cases
     - The power of the 3.0 layouts by group and unit beside that of release 2.2, and the SLVT shares, SRAM paths, clock gate enables, bank pins and clock arrivals beside the 2.2 baselines. The bad cases of both must fail on an SRAM without its clock gate and on a missing 2.2 figure, and those of the baselines also on an untimed flat SRAM pin (from release 3.0).
   * - Recovery
     - ``make check-recovery``, ``make check-recovery-bad``
     - The targets of "Step 2 recovery" against the sign-off runs, the 3.0 baselines and the integration notes. A clock moved 11 ps with no published figure and a baseline without the SRAM clock gates must each fail (from release 3.0).

The locked limits keep the specification's bars, the periods of 0.889 ns and 1.778 ns, which
the release 2.0 constraints meet. The sign-off configuration of each level
therefore also holds the release's own periods, 0.800 ns and 1.600 ns, as goals on the run's
period figures, so that a run at the older periods fails. In ``make signoff`` from a clean
checkout of release 2.0 at commit 05bfb2c the sign-off timing gives the bank +43.3 ps of setup and +11.7 ps of hold, the
top +25.1 ps and +12.5 ps, and flat timing +13.1 ps of setup in ``func`` at SS, and the bank
budgets pass in all eight placed contexts. The latency run gives 9 cycles from every bank and the
workload run 1,863 lookups per 1,000 cycles, as in release 1.1. Both levels give SIGNOFF PASS
in that run and in the release runs after it.

Flat timing with the copies of the sequential libraries (scripts of commit dd82cb1) times every
endpoint of the release 2.0 layouts in both modes. In ``shift`` it gives +4,654.7 ps of setup and
+32.4 ps of hold at SS and +12.4 ps of hold at FF, where the kit's libraries, which left the
registers behind clock gates untimed, gave +40.9 ps and +13.7 ps of hold. In ``func`` the copies
change nothing.

Both levels pass the sign-off command whole, in the runs of release 1.1 (``make signoff`` from a
clean checkout of commit aa7720e). The bank's figures are those of release 1.0, since its layout
is unchanged; the top's are those of the ECO's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rmc_bank``
     - ``rmc_top``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, ``func`` at SS
     - +31.1 ps
     - +42.1 ps
   * - Hold slack at FF
     - +12.5 ps
     - +12.4 ps
   * - Setup slack, ``shift`` at SS
     - +4.67 ns
     - +4.55 ns
   * - Line and branch coverage
     - 99.59% and 99.41%
     - 99.84% and 99.76%
   * - Mutants killed, all and control
     - 30 of 30 and 17 of 20
     - 30 of 30 and 19 of 20
   * - Clock insertion at SS, skew
     - 245 ps, 34.5 ps
     - 582 ps (``clk``) and 557 ps (``reg_clk``), 34.6 ps
   * - Cells at synthesis, buffers and ties aside
     - 19,095 (5,519 registers)
     - 17,848 (6,856 registers), 170,608 over both levels
   * - Power on the workload run, TT
     - 30.25 mW
     - 257.6 mW
   * - Static IR drop, worst rail
     - 0.42%
     - 1.68%

The one control mutant that survives at the top (``u_dispatch.wait_q[3]`` inverted in its
increment) is argued equivalent. On the same layouts the project's own checks pass: flat timing
across both levels (setup +25.3 ps at SS and hold +12.3 ps at FF in ``func``, setup +4.57 ns in
``shift``), the bank budgets in all eight placed contexts (least margins +21.7 ps for setup and
+4.8 ps for hold), the scan shift through all 20 chains and the four-state check of the RTL and
the routed netlist. SRAM-related timing and power figures are estimates, because the SRAMs
have a typical-only model.

Floorplan
---------

The die is an L about twice as tall as wide. Its lower-right corner (40% of the width, 15% of
the height) belongs to the link layer's retry buffer and is kept free of cells, pins and
routing of this block.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (top floorplan with the bank of 103.572 x 105.3 um)
   * - Die
     - 243.216 x 528.93 um
   * - Notch (retry buffer)
     - lower right, 97.308 x 79.38 um
   * - Hub
     - bottom strip left of the notch, 145.908 x 79.92 um
   * - Banks
     - four rows from y = 79.92 um to the top edge, left column flush with the west edge, right column flush with the east edge
   * - Spine
     - 36.072 um wide between the columns, from the hub to the top edge, holding the row taps, the update port at the north end and the repeaters of the spine buses
   * - Channels between bank rows
     - 9.18 um, no logic

Every plain channel between partitions is at most 10 um wide. The banks of a row abut the
spine, which is a placement region of the top and not a channel.

.. list-table::
   :header-rows: 1

   * - Instance
     - Row
     - Side
     - Orientation
     - Lower-left corner (um)
   * - ``u_bank0``, ``u_bank1``
     - 0
     - left, right
     - R0, MY
     - (0, 79.92), (139.644, 79.92)
   * - ``u_bank2``, ``u_bank3``
     - 1
     - left, right
     - R0, MY
     - (0, 194.4), (139.644, 194.4)
   * - ``u_bank4``, ``u_bank5``
     - 2
     - left, right
     - R0, MY
     - (0, 308.88), (139.644, 308.88)
   * - ``u_bank6``, ``u_bank7``
     - 3
     - left, right
     - R0, MY
     - (0, 423.36), (139.644, 423.36)

One GDS serves all eight banks. Each right bank is the left one flipped about the vertical
axis. The floorplan script finds the banks and the SRAMs by query and places them from the
bank's LEF size, so the coordinates above follow the outline fixed at RTL freeze.

Inside a bank the four SRAMs stand in two columns of two against the outer edge (west in the
bank's own frame), placed MY so their pins face the spine, with a channel of 15.12 um between
the columns for the outer column's pin wiring. The compare logic sits beside the SRAM pins and the
parked-miss entries between it and the bank pins.

.. figure:: images/rmc_bank.png
   :width: 400px

   The routed bank in its own frame, with the spine side to the east (layout of the sign-off run
   of ``rmc_bank`` at commit 0d5a641), drawn by ``doc/images/rmc_bank.tcl`` with the wires and
   fill cells left out. The four SRAMs stand in two columns at the west edge, and the placed
   cells fill the rest of the bank.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - bottom, left of the notch
   * - ``clk``, ``reg_clk``
     - bottom, at the foot of the spine
   * - ``tbl_*``, ``axi_*``, ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - left, within the hub's height
   * - ``upd_*``
     - top, above the spine

Every bank pin is on the spine-side edge (east in the bank's own frame), grouped by interface,
with the clock pin at mid-height. MY keeps the pins' heights, so the two banks of a row face
each other across the spine with matching pins. A bank has 186 signal inputs and 162 outputs
on M4, five tracks (0.24 um) apart with a gap of 1.2 um between groups, which spread over its
105.3 um edge from y = 2.0 um to 102.3 um. From the bottom the groups are the update, fill and
lookup inputs, ``clk`` at 52.7 um, the result, release and table-request outputs, the status
and event outputs, then ``rst``, ``way_mask``, ``sweep_start`` and the scan pins, and last the two
``rsp_held`` inputs, which stand after every pin of release 2.1.

Layers
^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply
   * - ``rmc_bank``
     - M1 to M6
     - VDD and VSS grid up to M6, with pins on M6
   * - ``rmc_top``
     - M1 to M7, M7 also over the banks
     - M7 straps onto the banks' M6 pins, M8 and M9 power only, fed on M9 at the chip's bump positions

Clock tree
----------

Both clock pins sit at the foot of the spine on the bottom edge. The ``clk`` trunk runs up
the spine on M7 with strong buffers and taps at each row for the row registers and the two
banks' clock pins, and it ends at the update port's registers at the north end. The tree is
balanced over the hub, the north-end registers, the row taps and the registers inside the
banks, with each bank's own insertion delay counted, so that the port registers of each clock
lie within 5% of the period (40 ps) of their mean arrival. ``reg_clk`` is balanced to the hub's
``clk`` arrival, so the synchronous paths between the two clocks see no more skew than paths
within one.

The root sits at the foot of the spine because the north-end registers are then about 530 um
from it, against about 580 um and a detour across the hub from a root on the left edge. A
balanced tree to the deepest register of ``u_bank7`` was estimated at about 450 ps of
insertion: about 200 ps for 480 um of repeated M7 trunk at SS and 250 ps inside the bank, as the
bank's own tree measured at its first layout (13 ps of skew inside the bank). The first
clock-tree trials of the top, before routing, gave more. ``clk`` reached the banks' clock pins at
344 to 368 ps, the banks' registers 247 to 342 ps later, and the top's registers at 618 to
648 ps, where they waited for the banks. The tree builds each clock alone, so ``reg_clk`` is
padded at its root with buffers until its mean arrival meets that of ``clk``. Budgets
count from the mean arrival, so the insertion itself costs no budget, but the skew between row 3
and the hub falls on the spine crossings and is counted there.

In the sign-off run of ``rmc_top`` at commit 0d5a641 (releases 1.0 and 1.1) the mean arrival
at SS was 582 ps for ``clk`` and 557 ps for ``reg_clk``. The port registers lay within 16.8 ps
(``clk``) and 1.2 ps (``reg_clk``) of their mean, against 44 ps and 89 ps (5% of each period at
1.125 GHz), the clock skew was 34.6 ps and the worst clock-pin slew 34.4 ps at TT. Inside a bank
the tree measured 245 ps of insertion and 34.5 ps of skew at SS. Release 2.0 keeps this
structure and aims at a shorter insertion ("Clock tree of release 2.0").

Power
-----

The specification allows a static IR drop of 3% on each rail, with every SRAM at 3 mW. The
drops of the two levels add, so the limit is shared out as 1.0% inside a bank, from its M6
pins to its cells, and 2.0% at the top, from the bumps on M9 down to the banks' M6 pins and to
the hub's and spine's cells. The top takes the larger share because all eight banks' current
(32 SRAMs) flows through its grid, while a bank's grid spans only its own area and carries its
own four SRAMs and logic.

In the sign-off runs at commit 0d5a641 a bank draws 30.25 mW on the workload run at TT, of which
its four SRAMs take 24.66 mW (their typical Liberty power with the specification's 3 mW added to
each). The eight banks draw 242.0 mW and the hub and spine 15.7 mW, 257.7 mW in all. The activity
comes from the workload run without cell delays, so glitch power is left out, and the SRAM share
is an estimate. The bank's grid drops 0.42% (2.94 mV) against its 1.0%. The top's grid drops
1.55% on ``VDD`` and 1.68% on ``VSS`` against its 2.0%, with the supply fed at the bump array of
the integration notes and M8 and M9 straps of 1.6 um at a pitch of 5.4 um for each net. At the
first pitch of 21.6 um the top dropped 5.2% and 5.9%. The two levels together stay within 2.1%
of the specification's 3%.

These are the figures of releases 1.0 and 1.1. At 1.25 GHz the dynamic power grows by the ratio of
the clocks, 1.11, which puts the drops at about 0.45% in a bank and 1.80% at the top, still within
their shares. In the sign-off run of release 2.0 from a clean checkout a bank draws 32.46 mW, of
which its SRAMs take 26.0 mW, and its grid drops 0.39%. The block draws 277.3 mW, and the top's
grid drops 1.80% on ``VSS`` and 1.66% on ``VDD``, so the two levels together stay within 2.2%.

Release 3.0 clocks each SRAM only in the cycles that read or write it ("Step 2 recovery"). In its
layouts a bank draws 20.24 mW, of which its SRAMs take 15.86 mW, and its grid drops 0.38%. The
block draws 178.05 mW, and the top's grid drops 1.43%, so the two levels together stay within
1.8%. The IR analysis takes the sign-off's power, in which every SRAM still carries the specification's
3 mW on top of its model.

Release 1.1 ECO
---------------

Release 1.1 changed how the register port behaves across a core reset ("AXI4-Lite writes across
a core reset" above) and was built as a functional ECO on the routed top of release 1.0. The
bank did not change, and its netlist, layout and views stayed those of release 1.0. The RTL,
testbench, reference model and constraints of release 1.0 stayed frozen, so that make rebuilt
the release 1.0 database from them, and every change of the release was a patch that make
applied to a copy. The patched RTL was synthesized again with the top's settings.

``flow/eco_patch.py`` takes from that netlist the fan-in cones of the registers and outputs that
the change touches, and ``flow/eco.tcl`` changes the routed top to match. It finds the old cones
by query and deletes them, adds the new cells (in release 1.1 three registers among them,
``stage3`` and ``stage4`` of ``u_core_reset`` and ``slverr_q``) and places them beside the logic
that they join with every other cell locked. It then sizes the new gates for setup, pads hold,
routes only the touched nets again, extracts and fills. The sign-off configuration of release 1.1
froze the ports, pins, pin order, outline, placement and clock tree against the release 1.0
database, with the deleted gates and the three new registers as its exceptions, and the
equivalence check compared the ECO's netlist with the resynthesized RTL.

Release 2.0 folds the patches of release 1.1 into ``rtl/``, ``tb/``, ``model/`` and
``constraints/``, which are now the sources of record, and builds both levels anew from them.
Releases 1.0 and 1.1 are built from their own commits. The ECO stage stays in the flow for later
changes to the routed top of release 2.0, with the patch and the registers and outputs that it
changes given on make's command line.

Release 2.0 speed grade
-----------------------

Release 2.0 is a 1.25 GHz grade of the same block, and it takes the place of release 1.1 in the
chip's floorplan. The top keeps the outline, port names, pin positions and pin order of release
1.1, which its sign-off configuration freezes against a view of the 1.1 top's routed DEF, and the
bank keeps its outline of 103.572 x 105.3 um. The bank's pins may move along its spine-side edge.
The function at every port is the same cycle for cycle: a hit latency of 9 from every bank, bank
conflicts answered at 9 and 10, the register map, the reset behaviour and its edge counts, and
every result of the release 1.1 testbench, which is kept unchanged with the reference model.
Checks added for release 2.0 are in files of their own. Both levels are implemented again, so
every timing view is new.

Every other limit of the specification holds in absolute units. The port budgets of 355, 400, 445
and 890 ps are the delays of the block's neighbours, which do not shrink with this block's clock.
The uncertainty, OCV, the SLVT cap, the layers, the IR-drop shares, the channels, N = 40 and
1.8 lookups per cycle stay as they are. The locked limits keep the specification's longest
periods of 0.889 ns and 1.778 ns, so the release's own periods are goals of its sign-off
configurations ("Verification"), and ``make check-targets`` holds its reset bounds ("Reset pin
timing").

Budgets at 800 ps
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1 (889 ps)
     - Release 2.0 (800 ps)
   * - Core register to register, after 27 ps of setup uncertainty
     - 862 ps
     - 773 ps
   * - Request and response ports, inside the block
     - 507 ps
     - 418 ps
   * - Update port, inside the block
     - 462 ps
     - 373 ps
   * - Table port, inside the block
     - 417 ps
     - 328 ps
   * - AXI4-Lite, inside the block
     - 861 ps of 1,778 ps
     - 683 ps of 1,600 ps
   * - Between ``clk`` and ``reg_clk``, one ``clk`` period
     - 889 ps
     - 800 ps
   * - ``rst_n`` to the registers beyond its gated outputs
     - 889 ps
     - 800 ps
   * - ``reg_rst_n`` to the registers beyond its gated outputs
     - 1,778 ps
     - 1,600 ps
   * - Bank inputs and outputs, outside the bank
     - 400 ps and 400 ps
     - 370 ps and 340 ps

The outside delays are absolute, so every path through a port of the top loses the whole 89 ps
(178 ps at AXI4-Lite). "Top port budgets", "Bank port budgets" and "Reset pin timing" derive the
figures.

Paths that miss at 800 ps
^^^^^^^^^^^^^^^^^^^^^^^^^

Every core-clock path of release 1.1 with less than 89 ps of slack misses at 800 ps unless it
is made faster. The table gives the paths nearest to that line in the runs of release 1.1 at
889 ps, whose bank and most of whose top are those of release 1.0, and what the placed levels of
release 2.0 give for them at 800 ps (working build at commit 4c0feab, SS, ideal clocks, with the
scan flops, clock gates, OCV and uncertainty in place).

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1 at 889 ps
     - Same path at 800 ps
     - Release 2.0, placed
   * - Bank, from the release port register to the choice of the candidate group (the bank's worst)
     - +31.1 ps
     - about -58 ps
     - +47.8 ps
   * - ``rsp0_ready`` into the response egress
     - +42.1 ps
     - about -47 ps
     - +44.8 ps
   * - Core reset's lead gate (``u_core_reset.g_lead.u_lead_gate``)
     - +43.8 ps
     - about -45 ps
     - +83.4 ps
   * - ``rst_n`` to ``upd_ready``
     - +67 ps
     - about -22 ps
     - +57.4 ps
   * - E7 to E8, the spine return
     - +113 ps
     - about +24 ps
     - +83.0 ps
   * - SRAM read to E5 (estimate, typical-only SRAM model)
     - +108 ps
     - about +19 ps
     - +56.4 ps
   * - E1 to E2 at row 3
     - +194 ps
     - about +105 ps
     - +159.7 ps

Flat timing across both levels had +25.3 ps at 889 ps, about -64 ps at 800 ps. In the placed top
of release 2.0 the worst register path is ``u_regs.count_q`` with +24.4 ps and ``rsp1_ready``
into its egress has +67.6 ps. The run record "Release 2.0 timing closure" gives the reports and
each step.

The paths were closed with these measures, in this order:

#. Restructure and speed up the paths above. SLVT cells go on the critical paths within the
   cap, a port's ``ready`` is used only as the last select of its logic, and the reset gates of
   each output are placed at that output, with the reset routed to them on upper metal.
#. Place the bank's pins, SRAMs and compare logic for the new paths, and derive the bank's port
   budgets again from the top's use ("Bank port budgets").
#. Shorten the clock tree ("Clock tree of release 2.0").
#. Retime the RTL ("Retiming").

The order follows what each measure can reach. A shorter tree saves about 13 ps of OCV on a
spine crossing and 7 ps on a port path, and nothing inside a bank. Retiming cannot help an input
path, which has no earlier stage, or the combinational reset gates.

Threshold voltages
^^^^^^^^^^^^^^^^^^

Synthesis maps to RVT and LVT cells only. SLVT cells come in at three places: the timing repair
of the place-and-route stages, which swaps cells on the critical paths to SLVT, the clock buffers
of both levels, and the top's 55 clock gates, which placement swaps to SLVT. A clock gate stands
at the head of its branch and takes its edge up to 240 ps before the mean arrival of the
registers, from which the port budgets count, so a port that reaches a gate's enable
(``rsp0_ready``, ``req1_valid``) loses that much. The SLVT gate (``ICGx1``) needs about 35 ps of
setup at SS, against about 60 ps for RVT. The share of SLVT is held to the specification's 35%
of cells at each level by ``make check-targets`` and over the whole die, with each bank counted
eight times, by ``make check-die-vt``. In release 2.0 11,269 of the die's 215,938 cells
(5.22%) are SLVT. A change of threshold voltage keeps a cell's footprint in
ASAP7, so SLVT costs no area. Releases 1.0 and 1.1 used no SLVT cell, and at the bank's first
layout 11% of its cells were LVT, because RVT alone missed the clock by 31 ps.

Upsizing is the costly measure. The bank's synthesized netlist of release 1.1 already fills 53.7%
of the bank's outline ("Bank area"), and the outline, fixed at 54% at RTL freeze, does not change.
The utilization of release 2.0 is reported against the 54% that set the outline.

Clock tree of release 2.0
^^^^^^^^^^^^^^^^^^^^^^^^^

The tree keeps the structure of "Clock tree" and is built from SLVT buffers (``BUFx4``, ``BUFx8``
and ``BUFx12``) at both levels. The bank clock pins of row 3 are about 490 um from the root and a
bank added about 245 ps in release 1.1, so the target for the mean arrival of ``clk`` at SS was
about 450 ps. The faster buffers took it further, to 385.1 ps, and the insertion inside a bank
from 245.1 ps to 181.7 ps. The port registers of each clock must lie within 5% of the period of
their mean, 40 ps for ``clk`` and 80 ps for ``reg_clk``. Each clock-tree run records the
insertion and skew at the port registers, the row taps and the bank clock pins. The figures
below are those of the working build, on the layout of commit 4c0feab, at SS, which the clean
checkout of 05bfb2c rebuilt unchanged. The means come from its sign-off runs, and the groups from the flow's clock report on the extracted levels, which
puts the mean of the top's registers at 397.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Target
     - Release 1.1
     - Release 2.0
   * - Mean arrival of ``clk`` at the registers
     - about 450 ps
     - 582.4 ps
     - 385.1 ps
   * - Port registers of ``clk``
     - within 40 ps of their mean
     - within 16.8 ps
     - 380.2 to 408.0 ps, mean 393.9 ps, skew 27.8 ps
   * - Row taps
     - with the port registers
     - not recorded
     - 389.9 to 402.5 ps, skew 12.6 ps
   * - Update port at the north end
     - with the port registers
     - not recorded
     - 394.9 to 398.9 ps
   * - Bank clock pins
     - earlier by the bank's own insertion
     - not recorded
     - 207.1 to 268.5 ps, mean 227.3 ps
   * - Registers inside a bank
     - no target
     - 245.1 ps, skew 34.5 ps
     - 181.7 ps, 187.0 to 207.7 ps in the clock report, skew 20.8 ps
   * - Mean arrival of ``reg_clk``
     - that of ``clk``
     - 557.1 ps
     - 359.6 ps

At FF the port registers of ``clk`` lie between 214.0 and 268.6 ps (mean 254.6 ps), the row taps
at a mean of 261.6 ps with 16.9 ps of skew, and the bank clock pins at a mean of 153.3 ps. Inside
a bank the registers see a mean of 119.9 ps with 14.9 ps of skew.

The port budgets count from the block's mean clock arrival, so a new insertion moves the edges at
which the chip must launch and capture. The integration notes give each clock's mean arrival per
corner for release 2.0, and a chip tree balanced to release 1.1 must be balanced again.

Retiming
^^^^^^^^

No RTL was retimed, because no path in the timing reports of release 2.0 needed it. The bank's
rules and the pipeline model are therefore unchanged. Any later retiming moves logic only
between existing stages and adds no stage to the hit path, whose latency is part of the
interface. A state read that moves to an earlier stage must still see every write that lands by
its old stage. For example, the miss buffer's page match started at E3 instead of E5 would miss
the allocation that the lookup two ahead makes at E6, unless a bypass covers it. Such a move is
restated in "Bank rules" with its bypass and run again through the pipeline model.

Release 2.1 spare cells and metal-only changes
----------------------------------------------

Release 2.0 has no spare cells, so any change to it, however small, needs every mask again.
Release 2.1 is a new base of the same grade in which a later fix can be made in the metal and
via layers alone. Both levels are implemented again at 800 ps and 1,600 ps with groups of spare
cells where fixes are most likely to land, a revision field that metal alone can change, and a
scripted stage that makes a metal-only change on the routed database of either level. Later
fixes to release 2.1 are metal-only releases made with that stage.

Everything else stays as in release 2.0. The function at every port is the same cycle for cycle,
with the testbench and reference model unchanged and the same results, and ``ID`` still reads
0x524D4301. The periods, the reset bounds and every other target are those of "Release 2.0 speed
grade". The top keeps the outline, ports, pin positions and pin order of release 1.1, and the bank
its outline of 103.572 x 105.3 um. The hit latency stays 9 from every bank, and the block must
still sustain 1,800 lookups per 1,000 cycles.

Spare groups
^^^^^^^^^^^^

A spare group is 13 RVT cells in two adjacent rows, 1.400 um² in all. Its masters are the gates
that a small fix needs most often: one more term on an enable or a valid, a changed polarity, one
more register, a bit of a compare, or a buffer for hold.

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Use in a fix
   * - ``spareNNN_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - A new register or pipeline stage, with the scan flop that the rest of the design uses
   * - ``spareNNN_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - Holds the group's inputs low, and later the inputs of gates that a fix leaves dead
   * - ``spareNNN_nand2_0``, ``spareNNN_nand2_1``
     - ``NAND2x1_ASAP7_75t_R``
     - Two-input AND terms in either polarity, and with the NOR gates any small function
   * - ``spareNNN_nor2_0``, ``spareNNN_nor2_1``
     - ``NOR2x1_ASAP7_75t_R``
     - Two-input OR terms in either polarity
   * - ``spareNNN_inv1``, ``spareNNN_inv3``
     - ``INVx1_ASAP7_75t_R``, ``INVx3_ASAP7_75t_R``
     - A changed polarity at a light and at a heavier load, and the true output of a spare flop, which has only ``QN``
   * - ``spareNNN_buf2``, ``spareNNN_buf4``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - Hold repair after a change, and a repeater on a net that the change makes longer
   * - ``spareNNN_ao21``
     - ``AO21x1_ASAP7_75t_R``
     - A qualified term added to an OR, such as one more load condition of a register
   * - ``spareNNN_oa21``
     - ``OA21x2_ASAP7_75t_R``
     - An OR of two conditions gated by a third, such as a qualified enable
   * - ``spareNNN_xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - A bit of a page or tag compare or of a parity tree. The x2 cell is used because it is smaller than the x1 in this library.

``NNN`` is the group's number. Every gate input and the flop's ``D`` are on the group's tie net,
``spareNNN_tie_lo``, and every gate output is left open, so an unused spare holds a constant and
drives nothing. The gates, the tie cell and the tie net are dont_touch, so that the repair steps of
the layout neither remove nor resize them. The flop is left free, for the reason that "Spare
flip-flops" gives.

Each level takes groups for 2% of the area of its function cells at the first global placement,
rounded to whole groups, and more where the coverage rule below needs them. The bank's function
cells take 3,464.6 um² there, so the bank holds 50 groups of 650 cells and 70.0 um², which is
0.64 points of utilization in its outline of 10,906 um². The top holds more than its share of
about 2%, because its registers spread along the whole spine and across the hub, so there the
coverage rule sets the count. Every figure of cells, area, utilization and power is given
with the spares and without them, so that the function's own figures stay comparable with
release 2.0.

Placement of the groups
^^^^^^^^^^^^^^^^^^^^^^^

A fix most likely lands in the logic that carries the block's ordering rules and its critical
paths, so most groups are placed there. The spare step runs right after the first global
placement, before the scan chains are stitched. It finds the cells of each class below by query
(the registers of a unit, with the gates of their data inputs a few levels deep), splits them into
as many clusters as the class has groups by k-means of their places, and puts a group at the
centre of each cluster. It then adds groups at the register farthest from any group until the
level has its share of the area and every register lies within 20 um (Manhattan) of the centre of
a group. The groups are held in place while the chains are stitched and the timing-driven global
placement runs. That placement moves some registers away from every group, so a second pass then
adds a group at each register that lies more than 20 um from all of them, before the groups are
legalized with the other cells.

.. list-table:: Spare groups of the bank
   :header-rows: 1

   * - Class
     - Groups
     - Why a fix lands there
   * - Page match of the miss buffer (``u_miss_buffer``) against lookups, fills and updates
     - 10
     - The ordering rules between lookups, fills, updates and releases, and the bank's longest paths
   * - Four-way compare and way select of the lookup (``u_lookup``, E4 to E6)
     - 10
     - The tag and parity compare after the SRAM read, the hit and the choice of the way
   * - The two service queues, for fills and updates
     - 6
     - The service of fills and updates and its credits
   * - Rows within 6 um of the spine-side (east) pin edge
     - 8
     - Every bank input and output is registered at its pin, so a fix of a port or of its timing lands there
   * - Farthest registers
     - 16
     - The rest of the bank, covered to 20 um

.. list-table:: Spare groups of the top
   :header-rows: 1

   * - Class
     - Groups
     - Why a fix lands there
   * - Each row tap (``u_row0`` to ``u_row3``)
     - 2 in each
     - Lane select, return merge, the release, table-request, fill and update taps, and the reset register of each row
   * - Ingress (``u_ingress0``, ``u_ingress1``)
     - 2
     - The skid buffers and the bank hash behind the request pins
   * - Dispatch (``u_dispatch``)
     - 2
     - Arbitration, same-page order, credits and release turns
   * - Egress (``u_egress0``, ``u_egress1``)
     - 4
     - The response and release queues and the response registers, the largest logic of the hub
   * - Register block (``u_regs``)
     - 3
     - The AXI4-Lite slave, configuration, counters and commands
   * - Table port (``u_table_port``)
     - 3
     - Table-request turns, the read queue and the routing of fills
   * - North end of the update port (``u_update_port``)
     - 2
     - The update register, the update credits and the applied-sequence tracking, far from the hub
   * - Farthest registers
     - as the coverage needs
     - The rest of the top, covered to 20 um

The row taps and the update port are fenced regions of the top, so a group placed inside one of
them joins that region.

Every flip-flop of a level, the spare flops included, must lie within 25 um (Manhattan) of the
centre of a spare group on the final layout, so that a fix anywhere finds spares beside the logic
that it changes. The spare step aims at 20 um at global placement, which leaves 5 um for the
moves of legalization, detailed placement and repair that follow. ``make check-spares`` measures
the rule on the final layout of both levels. ``make check-spares-bad`` runs it on six broken copies
of the bank's layout, each of which it must fail for its own reason: the groups near one flip-flop
removed, a group short of a cell, a spare on a master of another threshold voltage, no groups at
all, a file without its units, and a wrong count of components.

Spare flip-flops
^^^^^^^^^^^^^^^^

The spare flops of the first pass are inserted before the chains are stitched, so each stands on a
chain of its own clock domain like every other scan flop, with ``SI`` from the flop before it,
``QN`` to the next ``SI`` and ``SE`` on ``scan_en``. A group that the second pass adds puts its flop
into the chain just ahead of the nearest chained register of its domain, so that the ends and the
order of the chains elsewhere stay as stitched. Every spare flop has its ``CLK`` joined to the
ungated clock net of its domain at the clock port before the clock tree is built, so the tree
balances it with the other registers. The domain is that of the nearest register at placement.
The bank has only ``clk``, and at the top a spare flop takes ``clk`` or ``reg_clk``. Only ``D`` is
tied. A spare flop with its clock tied would
be an unconstrained endpoint, which stops the placement stage's check, and one off the chains would
fail the check that every scan flop is on a chain.

The flop is not dont_touch, because the clock tree builder stops on a dont_touch flop when it
joins the flop's clock pin to the tree. A fix that uses it rewires ``D`` and gives ``QN`` its new
readers, and leaves ``SI``, ``SE`` and ``CLK`` as they are, so neither the chains nor the tree
change. The chain coverage, constrained-endpoint, scan shift and clock checks therefore hold with
the spares in. Each chain is longer than in release 2.0 by the spare flops that it passes, and the
scan shift check ("Verification") traces the chains as they are.

Revision field
^^^^^^^^^^^^^^

``ID[7:0]`` is the revision of the layout, 0x01 in release 2.1, 0x02 in release 2.2 and 0x03 in
release 3.0. It comes
from ``rmc_revision``, a module in a file of its own with the parameter ``REVISION``, instantiated
in ``rmc_regs`` as ``u_regs.u_revision``, and ``ID`` reads ``{24'h524D43, revision}``. Left to
itself, synthesis propagates the constant through the read mux, removes the bits of 0 and drives
the bits of 1 from one tie cell through buffers, which leaves no pin that a change of metal could
move. Synthesis therefore keeps the module with its ports, so the read mux keeps a pin for each
bit.

Right after the spare groups, the top's revision step of the layout removes the tie cell and
buffers that synthesis put inside the wrapper. For each bit ``b`` it places a
``TIEHIx1_ASAP7_75t_R`` named ``u_regs.u_revision/tie_hi_<b>`` and a ``TIELOx1_ASAP7_75t_R`` named
``u_regs.u_revision/tie_lo_<b>``, sixteen cells side by side in one row at the centre of the read
path's gates. Each bit's net is joined to the tie of its value, and the cells and the nets are
dont_touch. A metal-only release changes a bit by moving its net from one tie to the other.

The testbench and the reset edge bench of release 2.1 check that ``ID`` reads 0x524D4301. The
revision therefore moves only in a metal-only release that changes function, together with its
benches, and the qualification changes of the metal-only stage keep the revision of their base.
Release 2.2 is the first such release. Its change moves bits 0 and 1 to their other ties, and its
bench patch moves both benches to 0x524D4302. Release 3.0 sets ``REVISION`` to 0x03 in the sources,
and its layout builds the sixteen ties again in the same way. The stage's revision case, which no
release takes, moves 0x03 to 0x04 on the 3.0 base (bits 0 and 1 to their tie-low cells and bit 2 to
its tie-high cell) and checks that the base's ties read 0x03.

Metal-only change stage
^^^^^^^^^^^^^^^^^^^^^^^

The stage works on the routed database of either level of its base, release 2.1 until release 2.2
and release 3.0 from its step 2. It reads a patch to ``rtl/``, applies it to a copy of the sources
and synthesizes the changed cones with every master set dont-use except those of the spare group, so
that each new gate can find a spare of its own master. The patch names the change's points, the
registers of the level's top module and the output ports whose cones it changes, on its ``Points:``
line. From release 2.2 it can also name a register inside a kept unit on its ``Splices:`` line ("New
edits of the metal-only stage"). The stage maps each new flop onto the nearest unused spare flop of
the same clock domain and each new gate onto the nearest unused spare of the same master, within 30
um (Manhattan) of the pins that it joins. Every register lies within 25 um of a group, so the groups
around a point hold a few spares of each master, and 30 um of wire on the lower layers costs a path
a few picoseconds. When a cone needs a master that no group within that distance provides, the stage
stops with its reason, the point, the master and the nearest free spare with its distance, before it
changes anything.

The stage changes connections and wires only. It rewires the pins of spare cells and of the gates
that the change leaves dead, ties the inputs of each dead gate to the tie net of a nearby group,
routes the touched nets again and repairs hold with spare buffers alone, and from release 2.2
setup and slew as well. It adds, removes, resizes, moves and swaps the threshold voltage of no
instance, and it leaves fill and tap cells as they are.
The ECO stage of release 1.1 ("Release 1.1 ECO") does each of these things, so it is not used for a
metal-only change. The spare gates, the tie cells and the revision's ties are dont_touch, and the
database refuses to connect a pin of a dont_touch instance, so the stage clears the flag on each
cell that it rewires and sets it again afterwards.

At the bank the stage writes the database, netlist, parasitics, GDS, LEF and Liberty at SS, TT and
FF, and the top is then timed and signed off with those views. One GDS serves all eight banks, so a
fix in the bank reaches every instance. The router also moves wires of neighbouring nets and clock
trunks, so after a metal-only change at either level both levels are timed again, with the bank
budgets in all eight placed contexts and flat timing.

Each level has a sign-off configuration of its own for the stage, with the limits of its base,
which keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` frozen against
that level's base. ``base_layers`` holds every cell, fill included, to its master and place.

The stage is qualified at each level on a patch of its own, kept in ``tests/cases/``, that keeps
the function at every port cycle for cycle but that the stage must build from spares, with at
least one spare flop and three spare gates. Each qualification run must pass the frozen check and
the sign-off command with the benches unchanged, and it is recorded in ``runs/``. No qualification
database is released. A qualification run first checks that the level's metal configuration
shares every setting of the level's own configuration apart from its files, views and frozen base,
and it records its figures with the other sign-off runs. The stage itself fails where the change
leaves negative slack at a corner at which the base had none. The top's run ends with
``make metal-timing``: the bank budgets in all eight placed contexts (``make check-budgets`` with
``BUDGET_TOP_BUILD`` and ``BUDGET_BANK_VIEWS`` set to the change's top and bank views) and flat
timing across both changed levels.

.. list-table::
   :header-rows: 1

   * - Run
     - What it must show
   * - ``make metal-qualify-bank``
     - The bank's patch built from spares, the stage's own check that no cell was added, removed, resized or moved, and the bank's metal sign-off
   * - ``make metal-qualify-top``
     - The bank's patch carried over, the top's patch built from spares, the same cell check, the top's metal sign-off with the bank's new views, then the bank budgets in all eight contexts and flat timing across both changed levels (``make metal-timing``)
   * - ``make metal-bad-master``
     - Two patches, one with a cell that the sources instantiate and that no group holds, one with more XOR gates than the groups nearby hold. The stage must stop on each with its reason and write no database.
   * - ``make metal-bad-move``
     - A copy of the stage that moves one cell. The stage's cell check and the frozen check of the bank's metal sign-off must both fail.

Sign-off with spares
^^^^^^^^^^^^^^^^^^^^

The sign-off command needs no entry for spare cells, and its usual checks apply to them. The
unused gates and ties hold constants and drive nothing, and the spare flops are on the chains and
on the clock tree like every other register. Unused spare gates add leakage only. The spare flops
also draw the internal power of their clock pins, because they sit on the ungated clock, and they
load the tree. The power figures give the spares apart from the function.

The project's own equivalence check of the placed netlist, which CI runs, takes the spare groups
out first and joins each spare flop's chain neighbours. Nothing reads the spares while
``scan_en`` is held at 0, and with them in the checker found no partner for the spare flops and
gave no answer within its time limit. The sign-off command's equivalence checks read the netlist
with the spares in.

Release 2.2 update hold during invalidate-all
---------------------------------------------

Release 2.2 is the first functional change on the 2.1 base, made in the metal and via layers alone
with the metal-only stage. While the dispatch waits in its drain state before the invalidate
sweep, the update port holds ``upd_ready`` at 0, and from the start of the sweep it takes updates
again. ``ID`` reads 0x524D4302. Every other rule of the interface stands cycle for cycle, the hit
latency stays 9 from every bank, and the block must still sustain 1,800 lookups per 1,000 cycles.
The bank, its GDS and its views are those of release 2.1. The top keeps its outline, ports, pin
positions and pin order, the periods of release 2.0 and the spare groups that the change does not
use. This section describes release 2.2 as released. Release 3.0 carries the same function in its
sources ("Release 3.0 new base").

The fault
^^^^^^^^^

In release 2.1 invalidate-all closes the request ports, and the dispatch starts the sweep only in
a cycle in which every bank shows ``idle`` and ``ready`` ("Invalidate-all and the way mask"). The
update port takes an update every second cycle at most, and each update keeps its bank busy for
about ten cycles, through its probe, its write and the two cycles after it. Updates sent to the
eight banks in turn reach each bank every 16 cycles and keep some bank busy in every cycle, as
does any stream of more than about one update per ten cycles. The sweep then never
starts, ``STATUS.INVALIDATING`` never falls, and the request ports stay closed while the
migration engine goes on sending. The transaction layer has no other path to the cache, so it
stalls. The interface of release 2.1 bounded the invalidate-all only while no update arrived.

The change
^^^^^^^^^^

The change lies at the top alone. The dispatch decodes ``upd_hold`` as ``state_q`` equal to
``PORTS_DRAIN``, four registers without reset carry it up the spine, and the last of them enters
the next state of the update port's ready register as one more term, so that
``u_update_port/ready_q`` loads its next state of release 2.1 and not the hold. Updates already accepted
finish, the banks go idle, the sweep starts, and the port opens again a few cycles later. No
accepted update is dropped. The order of updates, fills and answers, ``UPD_SEQ``, the barrier of
"Applied updates" and the limit of 15 unapplied updates are unchanged.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Place
   * - Decode of ``state_q``
     - Spare gates
     - Hub, beside the dispatch
   * - Driver of the flag out of the hub
     - A spare buffer, so that no existing net takes the load of the long wire
     - Hub
   * - ``upd_hold_stage1_n_q`` to ``upd_hold_stage4_q``
     - Spare flip-flops, on ``clk``
     - Spare groups along the spine between the hub and the north end, about 430 um
   * - ``D`` and not hold in front of ``u_update_port/ready_q``
     - One spare ``AO21x1`` spliced in front of the ``D`` pin, its ``B`` input tied low
     - North end

A spare flip-flop has only the ``QN`` output, so the stages hold the flag in turn inverted and
true. Stages 1 and 3 hold it inverted, each stage loads the inverted output of the one before it,
and the splice takes the inverted output of stage 4. The splice keeps the register's existing
cone, with the bank hash of the held page and the pointer compare against 15, instead of building
it again from spares. It acts on ``D`` alone, so the output path from the core reset through the
pin gating to ``upd_ready`` is not loaded. That path runs from the west edge of the hub to the
north end and has the least slack of the reset bounds ("Reset pin timing").

Four stages without reset
^^^^^^^^^^^^^^^^^^^^^^^^^

A flag driven over 430 um in one cycle would rest on the x2 and x4 spare buffers where the groups
stand, not where a repeater is wanted. The first clock-tree trial drove the 450 um spine crossing
with six ``BUFx2`` repeaters and kept only 6 ps at 889 ps ("Spine crossings"), so one cycle on
spares is uncertain at 800 ps. The flag therefore travels through spare flip-flops as pipeline
stages, and the interface gives the cycles that they add.

Spare flip-flops have no reset, so the core reset must clear the stages by itself. While ``rst``
is high the dispatch is held in its run state, so the decode is 0 from the first edge of the
reset, and each stage takes the 0 one edge after the stage before it. ``rst`` lasts at least five
edges at the minimum length of ``rst_n`` ("Minimum lengths"), one for the decode and one for each
stage. Four stages is therefore the most that the reset clears before the first edge after it,
and ``upd_ready`` then opens after a reset exactly as in release 2.1, whether or not the hold
stood when ``rst_n`` fell. This takes the whole minimum length of ``rst_n``, which is why release
3.0 gives each stage a reset.

The flag passes the decode, four stages and the ready register, so ``upd_ready`` falls six edges
after the dispatch enters the drain and rises six edges after the sweep starts, four edges later
each way than a decode straight into the ready register. Updates accepted in the cycles before
the fall still reach their banks, and the dispatch's wait after the skid buffers empty covers
their arrival in the banks' ``idle``. An update accepted after the rise reaches its bank after
the bank's sweep has begun. The interface specification (Karakol-RMC interface,
"Updates during invalidate-all") gives the edges of the fall and the rise.

Bound of invalidate-all
^^^^^^^^^^^^^^^^^^^^^^^

In release 2.1 ``STATUS.INVALIDATING`` falls within L + 2P + 500 core cycles of the write
response, where L is the longest time that the table side takes to answer a read and P the number
of requests accepted and not yet answered at the command. The bound holds only while no update
arrives. Release 2.2 adds a term for the updates, 16 (U + 5), which holds whatever the update port
is offered.

U is the number of updates accepted and not yet applied at the write handshake, at most 15. The
hold takes effect at the tenth edge after the handshake, and the port takes at most one update
every second cycle, so at most five more updates can be accepted before it. With the request
ports closed, an update keeps its bank busy for at most 16 cycles. In the worst case all U + 5
updates go to one bank and are served one after the other, which delays the cycle in which every
bank is idle by at most 16 (U + 5) cycles, and from the fall no update is accepted until the
sweep has started.

A ``WAY_MASK`` write whose handshake comes during the drain adds 300 cycles, because the bank then
sweeps the way through its 256 sets before it can take the invalidate sweep. The conditions are
those of release 2.1, the response ports taking every answer at once and ``tbl_req_ready``
staying 1.

A way sweep that is already running at the command's write handshake H adds nothing. The register
port handles one write at a time and takes the next write at least 10 edges after the last one,
and a cleared ``WAY_MASK`` bit starts its sweep 7 edges after its handshake (``cfg_way_mask`` at
+4, the row tap at +5, the bank's input register at +6). The sweep therefore began by H - 3. It
takes every cycle of its own way's SRAM and waits for nothing ("Invalidate-all and the way mask"),
so it ends by H + 253. The bank shows ``idle`` at H + 254, the dispatch sees it at H + 256 and
starts the sweep by H + 257, and ``STATUS.INVALIDATING`` reads 0 from H + 521. That is 515 cycles
after the earliest write response at H + 6, inside the 580 cycles that the bound gives with L, P
and U at 0. The drain's other work neither waits for the way sweep nor delays it, so the drain
ends at the later of the two, and the bound stands as it is. A second way sweep that waits in the
same bank behind the running one, for a bit cleared while that one ran, starts one edge after it
ends and takes 256 cycles more. It adds 300 cycles, like a write during the drain. The round
"way sweep running" of ``update_stream`` checks the first case against the bound.

The drain waits on the table side's answers, on ``tbl_req_ready`` and on the response ports
taking releases, and the update port waits on the drain. None of the three may wait on the update
port, or the block and its neighbours deadlock (Karakol-RMC integration notes, "Invalidate-all and
the update port").

Sources and patches
^^^^^^^^^^^^^^^^^^^

Release 2.2 is an ECO on the frozen 2.1 base, as release 1.1 was on release 1.0. At its commits
``rtl/``, ``constraints/``, ``tb/``, ``model/rmc_model_pkg.sv``, ``tests/reset_edges/`` and the
scripts that build the base stay exactly at release 2.1, and ``make`` rebuilds the 2.1 base from
them to the same DEF. The change is two patches in ``eco/``: ``upd_hold.patch`` changes the RTL,
and its ``Points:`` and ``Splices:`` lines name the four stages and the splice at
``u_update_port/ready_q``. ``upd_hold.bench.patch`` adds the update-stream rounds to the
testbench and moves ``ID`` to 0x524D4302 in both benches. ``make r22-src`` copies the sources to
``build/r22/src`` and applies both patches there, and the 2.2 benches, the metal-only stage and
the 2.2 sign-off read that copy.

You rebuild release 2.2 from a clean checkout of commit 0cf3ca0, its last commit. Release 3.0 holds
the change in its sources, so ``eco/`` no longer holds either patch, and the targets of this
section are not in the tree at release 3.0.

New edits of the metal-only stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 2.1 the stage took its points on registers of the level's top module and on output
ports, and it repaired hold alone. A change at ``u_update_port/ready_q`` needs four more
edits:

* Register inside a kept unit. The stage reaches such a register by its layout name
  (``u_update_port/ready_q``), which a patch names on its ``Splices:`` line. A new register
  inside a kept unit still stops the stage.
* Splice. One spare gate goes in front of an existing pin and takes the pin's existing net and
  the new term. For the hold it is an ``AO21x1`` whose ``B`` input is tied low, fed by the last
  stage's inverted output, so that the pin sees ``D`` and not hold. The existing cone stays in
  place. The gate takes the net from ahead of any buffer that serves the pin alone, so that its
  delay takes that buffer's place. At ``u_update_port/ready_q`` this is a hold buffer of the base,
  which is then left without a load and tied like any other dead gate.
* Pipeline along a route. New registers of a change that form a pipeline are placed along the
  straight route between their source and their load, each on the nearest free spare flip-flop of
  its clock within the stage's reach, and each stage then drives the next.
* Setup and slew repair. After the reroute, a changed net whose loads see more than 120 ps of
  slew gets free spare ``BUFx4`` or ``BUFx2`` cells in front of its distant loads, beside its
  driver and along a long wire, or one halfway to its farthest load when a repair buffer drives
  it already. A path of the change with less than 20 ps of setup slack gets them on its changed
  net whose farthest load lies farthest from the driver, if that load is more than 30 um away.
  The touched nets are then routed again, for up to four rounds.

The edits are qualified on cases in ``tests/cases/`` that keep the function at every port, as the
2.1 edits were. Each decodes the dispatch's unused state encoding, which is 0 at every edge after
the first reset edge, so that the change is real in the layout and invisible at the ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it must show
   * - ``make metal-qualify-route``
     - ``metal_route.patch``
     - The decode carried up the spine through four spare flip-flops into a splice at ``u_update_port/ready_q``, reached by its layout name, with slew repair on the wires between the stages, and the top's metal sign-off over the base bank
   * - ``make metal-qualify-route-setup``
     - ``metal_route_direct.patch``
     - The same kind of term spliced in one cycle at ``u_row2/bank_rst``, about 345 um up the spine, with the slew target lifted, so that setup repair alone must buffer the wire
   * - ``make metal-bad-kept``
     - ``metal_bad_kept.patch``
     - A new register inside the update port, which must stop the stage with its name before it changes anything

Sign-off of release 2.2
^^^^^^^^^^^^^^^^^^^^^^^

At commit 0cf3ca0, ``make signoff`` in a clean checkout builds the bank and signs it off as in
release 2.1, since the bank does not change. It then builds the 2.1 top, makes the change on it (``make r22-layout``) and
signs off the 2.2 top in a configuration of its own, ``signoff/rmc_top-2.2.toml``. That
configuration holds the locked limits and the goals of 0.8 ns for ``clk`` and 1.6 ns for
``reg_clk``, and it keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``
frozen against the 2.1 top. The top's change is timed and merged over the base bank's views and
read with the base bank's sign-off report, not over the views of the bank's qualification change.

The project's own checks then run on the 2.2 layouts: scan shift, the four-state check of the 2.2
sources and netlist, flat timing across both levels in both modes with every endpoint timed, the
spare cover, the targets with the bank budgets in all eight placed contexts, the mutant proofs and
the reset edge bench on the patched copy, with the bad cases of the scan, four-state and flat
timing checks. ``make r22-masks`` compares
the merged GDS of the 2.2 top with that of the 2.1 top layer by layer. The list of layers that
differ must name metal and via layers only, and the release notes give it. ``make mask-list-bad``
runs the comparison on a layout from a copy of the stage that moves one cell, in which it must
fail and name a base layer.

Verification of release 2.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^

These are the runs of release 2.2 at commit 0cf3ca0. Release 3.0 keeps the testbench's checks of
the hold in its own sources ("Release 3.0 new base").

.. list-table::
   :header-rows: 1

   * - Run
     - What it must show
   * - ``+test=update_stream``, ``make r22-bench`` and ``make r22-bench-verilator``
     - Every run of the 2.2 testbench passes on the 2.2 sources, in the flow's simulator and in the sign-off's. The new run offers updates to the eight banks in turn at the port's full rate with invalidate-all issued into them, and checks the bound, the fall and the rise of ``upd_ready`` at their edges, that every accepted update is applied, a ``WAY_MASK`` write and a second invalidate-all during the drain, and each reset alone and both together at their minimum lengths while the hold stands.
   * - ``make r22-bench-on-21``
     - The new run fails on the 2.1 RTL, because the sweep does not start within the bound. Its log lines are kept in the run record.
   * - ``make r22-mutants``
     - The new run fails on a copy whose update port ignores the hold and on one whose hold lasts through the whole invalidate-all.
   * - ``make model``
     - The message model of the bank with the drain rule, and its mutations, each failing with its own error ("Protocol models")
   * - ``make metal-qualify-route``, ``make metal-qualify-route-setup``, ``make metal-bad-kept``
     - The new edits of the stage on their qualification cases ("New edits of the metal-only stage")
   * - ``make signoff``
     - Both levels SIGNOFF PASS as above, with the 2.2 testbench on the RTL and the netlists, the project's checks on the 2.2 layouts, the list of differing layers, and ``make r22-bench-on-21`` and ``make r22-mutants``

Release 3.0 new base
--------------------

Release 3.0 is the next base after release 2.2. Every layer is new, the function at every port is
that of release 2.2 cycle for cycle, and the block is to draw less power and the top to take less
cell area. The top keeps the outline, ports, pins and pin order of release 2.2, and the bank those
of release 2.1, so chip integration and the top's floorplan stay as they are. ``ID`` reads
0x524D4303. The release is made in two steps. Step 1 puts the change of release 2.2 into the
sources and measures where the power of the 2.2 layouts goes. Step 2 recovers power and area
against those baselines. Nothing of step 1 is released, and release 2.2 stays the release.

Update hold in the sources
^^^^^^^^^^^^^^^^^^^^^^^^^^

The hold keeps the route and the cycles of release 2.2. Its four stages stand where the spine's
pipeline already stands, one in each row tap, and they are ordinary registers on the core reset.

.. list-table::
   :header-rows: 1

   * - Part
     - Unit and place
     - Logic
   * - Decode ``upd_hold``
     - ``u_dispatch``, hub
     - ``state_q`` equal to ``PORTS_DRAIN``
   * - Stages ``upd_hold_out``
     - ``u_row0`` to ``u_row3``, beside the row taps, hub side first
     - One register on ``clk`` in each row, reset to 0 by ``rst``, loading the stage below it
   * - Term in the ready register
     - ``u_update_port``, north end
     - ``ready_q`` loads its next state and not ``upd_hold`` from ``u_row3``

The dispatch enters its drain at H + 4, where H is the edge of the command's write handshake. The
rows load the flag at H + 5 to H + 8 and ``ready_q`` loads 0 at H + 9, so ``upd_ready`` is 0 from
the tenth edge. The dispatch leaves the drain at S, the edge at which the sweep starts, and
``upd_ready`` is 1 again at S + 6. These are the edges of release 2.2, and the bound of
invalidate-all is that of release 2.2 too ("Bound of invalidate-all").

Every stage takes the reset at the first edge of ``rst``, so after any core reset the flag is 0
whatever the synchronizer saw, and the item of release 2.2 without margin is closed ("Minimum
lengths"). This holds for a reset shorter than the minimum too, as long as ``rst`` is asserted at
one edge, which ``rst_n`` low for 4 cycles always gives, so that ``upd_ready`` comes back at the
same edge after the rise as after a reset of the minimum length. A register-domain reset alone
does not reach the stages. The top's named paths gain the two legs of the flag, up the spine from
the dispatch through the rows and from ``u_row3`` into ``ready_q``, so that placed timing reports
them.

Sources and sign-off
^^^^^^^^^^^^^^^^^^^^

``rtl/``, ``tb/`` and ``model/`` hold the function of release 3.0, and ``eco/`` holds no patch of
release 2.2, which would apply to sources that already hold the change. ``make signoff`` in a
clean checkout builds both levels from the sources and signs off ``rmc_bank`` and ``rmc_top``.
The top's configuration keeps ``ports``, ``pins``, ``pin_order`` and ``outline`` frozen against a
view of the routed 2.2 top, and the bank's against a view of the routed 2.1 bank. The base
layers are new, so they are not frozen and no list of differing mask layers is made. The
project's own checks then run on the 3.0 layouts as listed in "Verification", with
``make hold-bench`` and ``make hold-mutants`` in place of the runs of release 2.2 on a patched
copy. The configurations carry the periods of release 2.0 as goals, as before, and from step 2
the goals of power and cell area ("Step 2 recovery").

The ECO stage of release 1.1 and the metal-only stage stay in the flow for later changes of
release 3.0. Their qualification runs were made on the 2.1 base, so step 2 qualifies the
metal-only stage again on the release layouts of 3.0 at both levels before any change of release
3.0 uses it.

Step 1 baselines
^^^^^^^^^^^^^^^^

Step 1 reads the signed-off layouts of release 2.2 (``make signoff`` in a clean checkout of commit
5c3e780) and records what step 2 must hold or improve:

* The frozen check of the 2.2 top reads 2 cells added and 2 removed while every frozen item
  reads 0 changes. The change moved revision bits 0 and 1 from one tie cell of each pair to the
  other, and the figures count a tie that gained its connection as added and one that lost it as
  removed. No cell was added, removed, resized or moved (run record "Release 2.2: the frozen
  check's cell figures").
* The power of the 2.2 layouts on the workload run at TT, at both levels, by group and by unit
  (``make power-breakdown``, run record "Release 2.2: where the power goes"). The block draws
  277.72 mW, of which the SRAMs' clock pins take 107.6 mW and the clock network 49.6 mW. The top
  holds 3,406 hold buffers on the banks' pins, 3,387 of them on the banks' outputs.
* The timing baselines (``make baseline-22``): each level's SLVT share, the setup margin at SS and
  the hold margin at FF of the paths into the SRAM pins (E3 to E4) and from the SRAM clock pin
  to the E5 registers (E4 to E5), the hold slack at FF of the bank's inputs and of its outputs
  at the row taps in all eight contexts, and each clock's mean arrival at the port registers at
  SS and FF.
* The 3.0 sources through placement at 800 ps, with the named paths of both levels reported, so
  that the timing of the fold-in is known before step 2.

Step 2 recovery
^^^^^^^^^^^^^^^

Step 2 sets its goals from the step 1 baselines on the sign-off's ``power_mw`` at each level and
the top's ``cell_area_um2``, with the 3.0 testbench locked. Each goal is the figure of release
2.2 less 85% of the saving that the power breakdown models for the changes below, and each
level's sign-off configuration holds it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Modelled saving
     - Goal of release 3.0
   * - ``rmc_bank`` ``power_mw`` (TT, workload run)
     - 32.43 mW
     - SRAM clock pins gated at a ``ce`` duty of 0.24 to 0.25, 10.1 mW. The miss buffer's 1,239 enabled registers on the ungated clock, 1.8 mW
     - at most 22.3 mW
   * - ``rmc_top`` ``power_mw`` (the block)
     - 277.72 mW
     - Eight banks, 95.2 mW. The top's enabled registers on the ungated clock (table port, update port, register file), 1.2 mW. Padding buffers, 0.4 mW
     - at most 195.5 mW
   * - ``rmc_top`` ``cell_area_um2``
     - 5,241.4 um²
     - Padding buffers on the banks' pins, 223 of their 248.3 um². Enable multiplexers of gated registers
     - at most 5,050 um²
   * - ``rmc_bank`` ``cell_area_um2``
     - 3,841.5 um²
     - none (must not grow)
     - at most 3,841.5 um²

The specification's 3 mW for each SRAM (96 mW of the block's figure) is added by the sign-off on
top of the kit's model, so no change in the block lowers it.

* Each SRAM gets a clock gate of its own behind ``rmc_clock_gate``, enabled by its ``ce`` in the
  cycles in which the SRAM is read or written, because the kit's model charges every edge of the
  SRAM's clock pin whatever ``ce`` is. In ``shift`` the gate's test enable keeps the SRAM clocked.
  Three paths meet at the gate: the enable into the gate, the paths into the SRAM pins (E3 to E4,
  with the model's 50 ps of setup and hold), and the SRAM's clock pin to the E5 registers (E4 to
  E5). The clock tree gives each SRAM's clock pin the arrival that it has in release 2.2, so that
  each of the three keeps its 2.2 setup margin at SS and hold margin at FF without added hold
  cells. An enable that misses at the gate is made one stage earlier. The saving is that of the
  kit's model, and a compiled SRAM that gates its own clock saves less, which the release notes
  say.
* Registers with an enable and a low duty on the ungated clocks get clock gates where the
  breakdown shows a saving: in the bank's miss buffer, and in the top's table port, update port
  and register file. Each gated unit must be equal to its sources of step 1 with ``scan_en`` at 0
  (``make gating-prove``), and the enabled registers left on an ungated clock are held to a count
  for each unit (``make gating-registers``): 4 of the miss buffer's 1,239, and 9, 48 and 4 in the
  table port, update port and register file, 61 of their 912.
* The hold buffers on the banks' pins are removed at their cause. Each bank output's budget states
  the bank's least clock-to-output at FF, 45 ps, the bank is closed to it, and the top's padding
  rule and the budget check count it ("Bank port budgets"). The top's tree gives each row's return
  registers and the banks' clock pins a common path as far down as the floorplan allows, so that
  less OCV is charged between them. Skew taken from one direction is given to the other, so the
  clock tree and route stages report the hold margin of the bank's inputs and outputs in all eight
  contexts, and the budgets and flat timing must hold. Goal: at most 340 padding buffers on the
  banks' pins, a tenth of release 2.2's.
* The flow times the ports as the sign-off does, from the same reference registers ("Top port
  budgets"), so that its worst paths agree with the sign-off's. The flow's final figures of each
  level come from OpenROAD's own extraction and timer, one corner a session as the sign-off reads
  them (``make rmc_bank-final-timing`` and ``make rmc_top-final-timing``), and must equal the
  sign-off's worst setup at SS and hold at FF within 2 ps. The router's own extraction reads 10 to
  20% more capacitance on short nets, and its timer puts the worst paths 10 to 15 ps from the
  sign-off's, so neither decides a final figure. The bank budgets in all eight contexts are still
  timed in the router's timer on its own extraction of the top (``make check-budgets``).
* A port buffer that the flow puts back before the top's clock tree is dont_touch and can no longer
  be sized, so it is the strong SLVT buffer (``BUFx6f``) that the timing repair gives the
  setup-critical inputs. The RVT ``BUFx2`` put back on ``tbl_req_ready`` in the step 1 trial cost
  that path 27 ps, and the top missed setup there by 1.3 ps.
* Flat timing reads each level's OpenROAD extraction, for the same reason as the final figures.
  OpenROAD writes the top's SPEF under the divider ``|``, since the top's flat names hold a slash
  (``u_row1/tap_rel_pending[3]``), so flat timing escapes the slash in those names as the netlist
  gives them, and it fails on any driven net with a load that carries no parasitics. Flat timing
  counts the top's port budgets from the top's own registers ("Top port budgets").
* Each clock's mean arrival at the port registers stays within 10 ps of release 2.2 at SS and at
  FF, because the chip balances its neighbours against it. A figure that moves further is
  published again in the integration notes and the release notes.
* Each level's SLVT share is reported and stays within the specification's 35%. Removing hold
  buffers that are not SLVT cells raises the share of the level that held them.
* Everything else stands: the periods of release 2.0 at SS with hold at FF in both modes, the
  bank budgets in all eight contexts, flat timing with every endpoint timed, a hit latency of 9
  from every bank, at least 1,800 lookups per 1,000 cycles, IR drop with each SRAM at 3 mW, the
  layers, the channels, the spare groups at both levels and the revision's ties.

``make signoff`` adds four steps for release 3.0 after the project's other checks: the clock gates'
proofs and counts with their bad cases, the power breakdown of the 3.0 layouts against release 2.2
(``make power-breakdown-30``), the timing baselines against release 2.2 (``make baseline-30``), and
the recovery check (``make check-recovery``). The recovery check fails on more than 340 padding
buffers, an SLVT share over 35% at either level or the die, a clock arrival moved more than 10 ps at
SS or FF that the integration notes do not publish to within 0.05 ps, an SRAM path or clock gate
enable more than 10 ps below its 2.2 margin, more hold cells on SRAM pins than the two of release
2.2, and a final slack of the flow more than 2 ps from the sign-off's. A missed target that
``runs/recovery-open.txt`` lists with its reason stands open, and a listed target that is met fails.
``make check-recovery-bad`` must fail on a clock moved 11 ps with no figure published and on a
baseline without the SRAM clock gates.

The layouts of release 3.0 are those of a clean build of commit e6997fc. From commit 3ab44b5 every
stage counts the files that the constraints source among its inputs, and from commit b17fd02 the
bank's hold repair keeps 12 ps in hand where the top's keeps 15 ps, so that the bank's cell area
meets its goal. Earlier figures of step 2 came from candidate layouts of commit c305b3e, whose
synthesis had read no port budget (Karakol-RMC release notes, "Candidate and release layouts").
``make signoff`` in a clean clone of commit e6997fc gives SIGNOFF PASS at both levels. The block
draws 178.05 mW and the bank 20.24 mW, and the top's cells take 4,966.6 um² and the bank's 3,831.3
um², all within their goals. In the release layouts 197 padding buffers remain on the banks' pins,
against the goal of 340, and the top's own hold repair put 151 more hold buffers there. The SLVT
share is 2.55% in the bank, 21.11% at the top and 5.56% of the die. ``clk`` arrives within 1 ps of
release 2.2 and ``reg_clk`` 20.8 ps later at SS and 13.5 ps later at FF, so ``reg_clk`` is published
anew (Karakol-RMC integration notes, "Clock arrival by corner"). Two targets stand open: E4 to E5
keeps 22.6 ps less setup at SS than in release 2.2, and the repair put 5 hold cells on the SRAMs'
``ce_in`` pins where release 2.2 had 2. The release notes give every figure.

Derivative W (release 3.0W)
---------------------------

A second chip takes the remap cache in a slot that is an L about twice as wide as tall. The
slot's upper-left corner, 15% of its width by 40% of its height, holds that chip's link-layer
retry buffer. The transaction layer lies to the west of the slot, the table walker and the
register bus below it, and the migration engine to the east. Derivative W is release 3.0 laid
out again for that slot. Its sources, constraints by mode, clocks, port budgets, resets, scan
chains, ``ID`` (0x524D4303) and testbench are those of release 3.0, and every layer of both of
its levels is new. The bank of release 3.0 cannot be reused as hardened, because its pins stand
on a vertical edge, and a partition turned by 90 degrees would put its rows and preferred routing
directions across the top's.

Release 3.0 in the customer's outline stays the main design. One commit builds and signs off both
outlines, and the final layouts of release 3.0 stay byte for byte those of its release.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Configuration and limits
     - Build folder
   * - ``rmc_top_w``
     - ``rmc_top``
     - ``signoff/rmc_top_w.toml``, ``signoff/rmc_top_w.limits.toml``
     - ``build/rmc_top_w``
   * - ``rmc_bank_w``
     - ``rmc_bank``
     - ``signoff/rmc_bank_w.toml``, ``signoff/rmc_bank_w.limits.toml``
     - ``build/rmc_bank_w``

Instances, clocks, modes, resets and port prefixes are those of release 3.0. Pair ``k`` (0
nearest the hub, 3 at the east end) holds ``u_bank<2k>`` above the spine, placed R0, and
``u_bank<2k+1>`` below it, the same abstract placed MX. The spine's row ``k`` of the RTL
(``u_row<k>``) serves pair ``k``, so the hit latency stays 9 cycles from every bank with no change
of stages.

The sizes below were first worked out from the kit's tracks and the settings of release 3.0, and
the figures of release 3.0 that they are compared with come from its release layouts (``make
signoff`` in a clean clone of commit e6997fc). W's first trials then set the spine's height, the
bank's pin pitch and the SRAM row, and each figure of W names the run that gave it. The budgets in
W's contexts and the clock arrivals come from W's release run.

Floorplan of W
^^^^^^^^^^^^^^

The die is the hub, four bank pairs and three channels wide, and two banks and the spine tall.
The hub is the west strip below the notch. The spine runs east from the hub's east edge, which it
meets in the hub's upper part, to the east edge of the die. The upper bank of each pair is flush
with the top edge and the lower bank with the bottom edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (bank of 103.572 x 105.3 um, spine of 140 rows)
   * - Die
     - 521.748 x 248.4 um, L-shaped, bounding box 129,602 um²
   * - Notch (retry buffer)
     - upper left, x from 0 to 79.92 um and y from 149.04 um to the top edge (79.92 x 99.36 um), free of cells, pins and routing of this block
   * - Hub
     - x from 0 to 79.92 um, y from 0 to 149.04 um
   * - Spine
     - x from 79.92 um to the east edge, y from 105.3 to 143.1 um (rows 390 to 529), holding the row taps, the update port at the east end and the repeaters of the spine buses
   * - Banks
     - four pairs from x = 79.92 um to the east edge, 112.752 um apart
   * - Channels between pairs
     - 9.18 um, above and below the spine, no logic

.. list-table::
   :header-rows: 1

   * - Instance
     - Pair
     - Side
     - Orientation
     - Lower-left corner (um)
   * - ``u_bank0``, ``u_bank1``
     - 0
     - above, below
     - R0, MX
     - (79.92, 143.1), (79.92, 0)
   * - ``u_bank2``, ``u_bank3``
     - 1
     - above, below
     - R0, MX
     - (192.672, 143.1), (192.672, 0)
   * - ``u_bank4``, ``u_bank5``
     - 2
     - above, below
     - R0, MX
     - (305.424, 143.1), (305.424, 0)
   * - ``u_bank6``, ``u_bank7``
     - 3
     - above, below
     - R0, MX
     - (418.176, 143.1), (418.176, 0)

The height is two banks and the spine, 2 x 105.3 + 37.8 = 248.4 um (920 rows). The width is the
hub, four banks and three channels, 79.92 + 4 x 103.572 + 3 x 9.18 = 521.748 um. The box around
the L is 129,602 um², against 128,644 um² in release 3.0, and the specification's bound for W is
130,800 um². The notch takes 15% of the width (78.26 um) rounded out to the hub's width and 40% of
the height (99.36 um, whole rows), 15.3% by 40.0% in all. The hub holds 11,911 um², where 3.0's
hub, 145.908 um wide and 79.92 um high, holds 11,661 um². With the notch 78.3 um wide, a sliver of
rows 1.62 um wide would stand between it and the first upper bank, inside the banks' halo.

Every x coordinate of a bank lies on a grid of 0.432 um, the least common multiple of the site
(0.054 um) and the M3 and M5 pitches (0.036 and 0.048 um), so the banks' M5 pins stand on the top's
M5 tracks. The hub is 185 steps of that grid wide and the pairs stand 261 steps apart. Note that
3.0's rule for the channels, the largest pitch on the grid that leaves a channel of at most 10 um,
would give 262 steps here, channels of 9.612 um and a die 523.044 um wide, whose box at 148 spine
rows (131,054 um²) exceeds the bound. W therefore fixes the channels at 9.18 um, as in release 3.0.

The spine's row count must be even, because the upper bank starts on the top's row 390 plus that
count and takes that row's rails as its own bottom rails. At 133 rows, the count nearest 3.0's
36.072 um, the upper bank's bottom VSS rail would meet the top's VDD rail along its edge
(Karakol-RMC design review, finding W3). The spine was first set at 134 rows (36.18 um), and the
bound admits up to 148 (39.96 um, a die 250.56 um tall and a box of 130,729 um²). That holds only
with W's bank abstract cut to the bank's outline ("Bank floorplan of W"). With a row of clearance
at the top and bottom edges, as release 3.0 keeps under its north edge, the die would be 0.54 um
taller and the bound would admit at most 146 rows.

W's first placements were routed globally after the clock tree with the spine at heights from 134
to 148 rows and the route stage's layer adjustment of 0.25, and the congestion report counted the
gcell edges over the adjusted capacity. Over W's first bank views, whose abstract still reached
past the outline, the count was 257 at 134 rows and 8 at 140. Over the abstract cut to the outline
it was 522 at 134 rows, 90 at 136, 56 at 138, 2 at 140, 164 at 144 and 66 at 148, against 15 on
the top of release 3.0 by the same count (run record "W's top: floorplan, first trials and the
full pass"). The count moves with the placement, and the trials' reports were not kept, but 140
rows gave the lowest count with both bank views. The spine is therefore 140 rows (37.8 um,
y from 105.3 to 143.1 um), and the upper banks stand at y = 143.1 um.

Spine tracks
^^^^^^^^^^^^

The kit's preferred directions are horizontal on M2, M4, M6 and M8 and vertical on M1, M3, M5, M7
and M9. W's spine runs east, so its long buses and the ``clk`` trunk use M2, M4 and M6, where 3.0's
used M3, M5 and M7 at the same pitches. M3, M5 and M7 cross W's spine to the banks' pins.

.. list-table:: Tracks across the spine and the wires of the release top of 3.0
   :header-rows: 1

   * - W layer
     - Tracks in 36.18 um
     - Clear of the supply
     - 3.0 layer
     - Tracks in 36.072 um
     - Clear of the supply
     - 3.0 wires at y = 150 um
     - 3.0 wires, busiest height
   * - M2
     - 937
     - 804
     - M3
     - 1,002
     - 1,002
     - 505
     - 546
   * - M4
     - 754
     - 754
     - M5
     - 751
     - 690
     - 411
     - 446
   * - M6
     - 565
     - 473
     - M7
     - 563
     - 495
     - 242
     - 263
   * - All
     - 2,256
     - 2,031
     - All
     - 2,316
     - 2,187
     - 1,158
     - 1,219

Tracks are counted from the kit's track pattern. M2 has seven tracks in each row of 0.27 um, and
one of them lies on the row's followpin rail, which takes 133 tracks of W's spine. A clear track
keeps the wide-metal spacing from every supply strap of 3.0's top grid. In W the top's M6 straps
(0.288 um at 5.4 um) run along the spine and take 92 tracks. In release 3.0 its M5 straps (0.12 um
at 5.4 um) and M7 straps (0.544 um at 10.8 um) ran along the spine and took 61 and 68.

The wires were counted on the final DEF of the release top as routed segments on a vertical layer
that cross a horizontal line within the spine's width, on lines 0.5 um apart from y = 80.1 um to
the north end. At y = 150 um, 70 um above the hub, 1,158 wires of 1,156 nets cross (Karakol-RMC
design review, finding W4). The busiest line, y = 190.6 um beside the foot of row 1, carries
1,219 wires of 1,207 nets, and each layer's maximum in the table lies at a height of its own. No wire of the spine runs
over a bank, and the one wire found outside the spine's width is a clock net in the channel
between rows 0 and 1. A line also counts the short jogs of wires that cross the spine, so these
counts bound the spine's buses from above.

W's spine has 7.1% fewer clear tracks than 3.0's (2,031 against 2,187). The first estimate of about
6% counted the rails alone. M2's seven tracks in a row also give 65 fewer tracks than M3's pitch,
while W's supply straps take 37 fewer than 3.0's. The busiest line of release 3.0 would fill 60% of W's clear tracks at 134 rows, against 56% of 3.0's
own, and M2 the most (546 of 804, 68%) if the router keeps 3.0's share of each layer. Global route
of W's first placement sets the spine's height from its congestion report, between 134 rows and 148
rows (39.96 um, 2,251 clear tracks). At the 140 rows that it set ("Floorplan of W"), W's spine has
2,124 clear tracks (M2 840, M4 787, M6 497), 2.9% fewer than 3.0's, and the busiest line of
release 3.0 would fill 57% of them.

Pins of W
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Stretch (um)
     - Count
   * - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - west, below the notch
     - M4
     - y from 2.0 to 120.2
     - 232
   * - ``clk``, ``reg_clk``
     - west, at the spine's middle height
     - M4
     - y about 123.2 and 125.2
     - 2
   * - ``tbl_*``, ``axi_*``, ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - bottom, within the hub's width
     - M5
     - x from 2.0 to 77.92
     - 258
   * - ``upd_*``
     - east, at the spine's end
     - M4
     - y from 107.3 to 141.1
     - 66

A pin on the west or east edge is on a horizontal layer and one on the bottom edge on a vertical
layer, as in release 3.0, whose left edge is on M4 and bottom and top edges on M5. The groups keep
3.0's order along their edges, counted from the die's lower-left corner. On the west edge the
requests come first and the responses stand nearest the spine, because their registers close the
return crossing (E7 to E8). On the bottom edge the table port comes first, then AXI4-Lite, the
resets beside it, and the scan pins at the east end, nearest the banks' chains. So the hub's data
flow from the ports to the spine is that of release 3.0 turned through 90 degrees. The pins stand
0.51 um apart on the west edge, 0.29 um on the bottom edge and 0.51 um on the east edge, where
3.0's stood 0.50, 0.29 and 0.49 um apart on its bottom, left and top edges.

Bank floorplan of W
^^^^^^^^^^^^^^^^^^^

The bank keeps the outline of release 3.0, 103.572 x 105.3 um (1,918 sites by 390 rows), which 54%
utilization fixed at RTL freeze, and the same ports. Every signal pin stands on the south edge, the
spine side (north after MX), on M5, grouped by interface in 3.0's order from west to east, with
``clk`` at mid-width. MX keeps the pins' x positions, so the two banks of a pair face each other
across the spine with matching pins, and the pair's row taps stand between them.

The bank's LEF of release 3.0 has 347 signal pins, 185 inputs with ``clk`` and 162 outputs, and
that of release 3.0.4 two inputs more, ``rsp_held``, at the east end of the edge. The
south edge holds 2,158 M5 tracks, and the bank's own M5 straps (pairs of 0.12 um at 5.4 um) reach
that edge and leave 1,958 of them. At 3.0's spacing, five tracks (0.24 um) between pins and 1.44 um
between groups, the pins would run from 2.0 um to between 102.0 and 103.5 um once the straps'
tracks are skipped, past the 1 um kept free at the edge. W's pins therefore stand four tracks
(0.192 um) apart, with 1.2 um between groups, and each pin's centre keeps at least 0.144 um from
the edge of an M5 strap. At the spacing of the layer alone, two pins stood one track from a strap
whose via onto M6 hemmed them in for the top's router. The first pin stands at 9.0 um, so that the
lookup group ends just before ``clk`` at 51.804 um and the result group starts just after it,
under the point where the two SRAM pairs meet, and the last pin stands at 95.244 um (run record
"rmc_bank_w: layout of the wide derivative's bank", commit c8b1c21).

The abstract of release 3.0 obstructs M1 to M6 from 0.023 um below the bank's south edge to
0.023 um above its north edge. In 3.0 this does no harm, since the pins stand on the east edge,
where the obstruction ends at the outline, and the top keeps a row of clearance under its north
edge. In W the obstruction would reach past every M5 pin into the spine, and each bank stands
flush with an edge of the die. W's bank abstract is therefore cut to the bank's outline, as the
top's abstract is cut to its L. The 23 nm are the via stacks where the bank's straps meet the rail
on its edge, and the abstract keeps those supply shapes beyond the outline as obstructions of
their own.

The SRAMs keep their pins on a vertical edge on M4, so they cannot face the spine. The four stand
in one row against the north edge (the outer edge), as two pairs whose pin edges face each other
across a channel of 15.12 um, with the west SRAM of each pair placed MY. The row takes
4 x 16.72 + 2 x 15.12 = 97.12 um of the 103.572 um width and 42 um of the 105.3 um height. The two
pairs stand side by side, meeting at mid-width, where neither has pins, with 3.226 um left at the
east and west edges. The placer puts each SRAM's pins on the M4 tracks, which sets the row 36 nm
below the north edge:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orientation
     - x (um)
     - y (um)
   * - ``g_way[0]``
     - MY
     - 3.226 to 19.946
     - 63.264 to 105.264
   * - ``g_way[1]``
     - R0
     - 35.066 to 51.786
     - 63.264 to 105.264
   * - ``g_way[2]``
     - MY
     - 51.786 to 68.506
     - 63.264 to 105.264
   * - ``g_way[3]``
     - R0
     - 83.626 to 100.346
     - 63.264 to 105.264

An SRAM's pins stand 63.3 to 105.0 um from the bank's pins. In the bank of release 3.0 the SRAMs
stand MY at x = 0 and 31.84 um, so their pin edges are 86.9 um (ways 0 and 1) and 55.0 um (ways 2
and 3) from its pins. Along its pin edge the SRAM has, from its foot, the read data (``rd_out``,
0.05 to 18.2 um), the write data (19.1 to 37.2 um), the address (38.2 to 40.2 um) and then
``we``, ``ce`` and ``clk`` (41.1 to 41.7 um). In R0 and MY the read data therefore take the lowest
18 um of the row, 63 to 81 um from the bank's pins, and the address, enables and clock the top
4 um, 101 to 105 um away. MX or R180 would turn this round, so no SRAM is placed so.

The compare logic sits below the two channels, and the parked-miss entries between it and the pins.
Each channel takes the 278 signal pins of its two SRAMs down to the compare logic on M3 and M5,
which have 420 and 315 tracks across it. Against release 3.0, E3 to E4 runs to address pins about
102 um from the bank's pins, where 3.0's stood 55 and 87 um away, E4 to E5 adds the read data's run
of up to 18 um down the pin edge after the SRAM's 240 ps read, and E5 to E6 runs from the compare
logic to the result registers at the pins. The three paths are taken from W's first placed trial
(``make rmc_bank_w-named-paths NAMED_STAGE=place``) against the same paths of release 3.0, whose
baselines give E3 to E4 +132.1 ps of setup at SS and +20.1 ps of hold at FF and E4 to E5 +89.7 ps
and +173.4 ps on the release layouts (run record "Baselines of release 3.0"). The baselines hold
no figure for E5 to E6, so the bank's named paths gained that group, from the E5 registers to
every register, and the trial reads it on a clean build of 3.0's release sources too.

.. list-table:: Named paths at placement, ideal clocks, in ps (W at commit c8b1c21)
   :header-rows: 1

   * - Path
     - 3.0 setup at SS
     - W setup at SS
     - 3.0 hold at FF
     - W hold at FF
   * - into the SRAM pins (E3 to E4)
     - +103.2
     - +120.1
     - +110.0
     - +85.3
   * - SRAM read to E5 (E4 to E5)
     - +75.6
     - +77.5
     - +189.3
     - +188.9
   * - E5 to E6
     - +100.2
     - +84.9
     - +60.1
     - +60.7
   * - worst register to register
     - +43.6
     - +41.8
     - +40.8
     - +39.7

Placed timing supports the arrangement, which is kept. A trial with the pairs at the east and
west edges and 6.45 um between them left rows 2.4 um wide in that gap and lost about 40 ps on
E3 to E4 (run record "rmc_bank_w: layout of the wide derivative's bank"). The paths moved by 30 to
60 ps from one placement trial to the next, so only the worst slack and the trend of E3 to E4 were
read from the trials. In the sign-off of W's bank, E4 to E5 keeps +112.9 ps at SS, against +89.7 ps
in release 3.0, and the tag check behind ``rd_out`` stands right below the read pins.

Clock tree of W
^^^^^^^^^^^^^^^

Both clock pins enter on the west edge at the spine's middle height, the place that the foot of the
spine has in release 3.0. The ``clk`` trunk crosses the hub eastward (79.92 um, as 3.0's trunk
crosses the hub's 79.92 um height), runs east along the spine on M6 with strong buffers and taps at
each pair for the row registers and the two banks' clock pins, and ends at the update port's
registers at the east end, 521.7 um from the root (about 529 um in release 3.0). The banks' clock
pins face each other across the spine at x of about 131.7, 244.5, 357.2 and 470.0 um. The tree
uses M4 to M7, as in release 3.0, with the trunk on M6 where 3.0's ran on M7.

The tree is balanced over the hub, the east-end registers, the row taps and the banks' registers,
each bank's own insertion counted, so the port registers of each clock lie within 5% of the period
(40 ps) of their mean arrival, and ``reg_clk`` is balanced to the hub's ``clk`` arrival. As in
release 3.0, each pair's return registers and its two banks' clock pins share a path as far down
the tree as the floorplan allows, and the clock tree and route stages report the hold margin of
every bank's inputs and outputs in all eight contexts. W's arrivals are its own. W's integration
notes publish them, and the arrivals of release 3.0 are no reference for a chip that takes W.

Power grid of W
^^^^^^^^^^^^^^^

The bank's grid is that of release 3.0, with rails on M1 and M2, M5 straps up (0.12 um at 5.4 um)
and M6 straps across (0.288 um at 5.4 um), which are its supply pins. In W the M6 pins run east,
along the spine, in both orientations. The top's M7 straps (0.544 um at 10.8 um) run north over the
whole die and cross them, nine or ten of each net over every bank as in release 3.0, because a
bank is 103.572 um wide across the straps in both outlines. Over the hub and the spine the top keeps
3.0's grid, so its M6 straps run along W's spine, which the track count allows for. M8 and M9 carry
power only, in straps of 1.6 um at 5.4 um for each net, and the supply is fed on M9. IR drop is
shared as in release 3.0, 1.0% in a bank and 2.0% at the top, with each SRAM at 3 mW.

The IR analysis feeds the top at a bump array that the block assumes. The array of release 3.0 has
its bumps on a 40 um grid from (20, 20) um, ``VDD`` where the column and row indices add up to an
even number and ``VSS`` elsewhere, none over the notch, 37 for each net (Karakol-RMC integration
notes, "Supply"). W assumes the same pitch over its own die, 13 columns (x from 20 to 500 um) by 6
rows (y from 20 to 220 um). That is 78 sites less the 4 over the notch, again 37 for each net. Each
bump feeds the M9 strap of its net nearest to it, which with 3.0's grid (``VDD`` straps at
x = 7.6 + 5.4 k um, ``VSS`` straps at x = 5.0 + 5.4 k um) gives these points:

.. list-table::
   :header-rows: 1

   * - Rows (y, um)
     - ``VDD`` feed points (x, um)
     - ``VSS`` feed points (x, um)
   * - 20, 100
     - 18.4, 99.4, 180.4, 261.4, 342.4, 418.0, 499.0
     - 59.0, 140.0, 221.0, 302.0, 377.6, 458.6
   * - 60, 140
     - 61.6, 142.6, 218.2, 299.2, 380.2, 461.2
     - 21.2, 102.2, 177.8, 258.8, 339.8, 420.8, 501.8
   * - 180
     - 99.4, 180.4, 261.4, 342.4, 418.0, 499.0
     - 140.0, 221.0, 302.0, 377.6, 458.6
   * - 220
     - 142.6, 218.2, 299.2, 380.2, 461.2
     - 102.2, 177.8, 258.8, 339.8, 420.8, 501.8

Note that the feed points of release 3.0 were chosen on the top's first grid, whose M9 straps stood
21.6 um apart for each net. They are still on straps of their own net, up to 9.8 um from their
bumps, while W's lie within 2.7 um of theirs.

Budgets and targets of W
^^^^^^^^^^^^^^^^^^^^^^^^

The bank's port budgets are those of release 3.0 wherever they close in W's eight placed contexts,
four upper banks in R0 and four lower banks in MX. A budget that must change is derived again from
W's spine and written into W's bank configuration with its reason. The eight contexts are checked
in both modes at both corners, and flat timing across ``rmc_top_w`` and ``rmc_bank_w`` closes with
every endpoint timed.

W's targets are those of release 3.0, except for cell area. Power may not exceed 3.0's release
figures by more than 2%, which is below 3.0's goals. The bank's cells may grow by 2%, above 3.0's
goal of 3,841.5 um², because W's longer paths from the SRAM pins to the bank's pins may need more
repair buffers, and the customer bounds the bank's outline, which W keeps, and not its cells. The
top's cells keep 3.0's goal.

.. list-table::
   :header-rows: 1

   * - Target
     - W
     - Release 3.0, release layouts
   * - Periods at SS, hold at FF, both modes
     - ``clk`` 800 ps, ``reg_clk`` 1,600 ps
     - the same
   * - Hit latency from every bank, top-level test on W's netlist
     - 9 cycles
     - 9 cycles
   * - Throughput on the workload run
     - at least 1,800 lookups per 1,000 cycles
     - the same target
   * - ``rmc_bank_w`` ``power_mw``
     - at most 20.65 mW
     - 20.24 mW
   * - ``rmc_top_w`` ``power_mw`` (the block)
     - at most 181.6 mW
     - 178.05 mW
   * - ``rmc_bank_w`` ``cell_area_um2``
     - at most 3,908 um²
     - 3,831.3 um²
   * - ``rmc_top_w`` ``cell_area_um2``
     - at most 5,050 um²
     - 4,966.6 um²
   * - Padding buffers on the banks' pins, with the banks' 45 ps clock-to-output counted
     - at most 340
     - 197
   * - SLVT share of each level and of the die
     - at most 35%
     - 2.55%, 21.11% and 5.56%
   * - Static IR drop, each SRAM at 3 mW
     - 1.0% in a bank, 2.0% at the top
     - 0.38% and 1.43%
   * - Die bounding box
     - at most 130,800 um²
     - 128,644 um²
   * - Channels between partitions
     - at most 10 um
     - 9.18 um
   * - Layers
     - bank M1 to M6, top M1 to M7, M8 and M9 power only
     - the same
   * - Spare groups
     - at both levels, every flip-flop within 25 um of one
     - the same

Views and build of W
^^^^^^^^^^^^^^^^^^^^

W hands over its own GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC. The module and
cell names are those of release 3.0, since the function is, so W's views replace 3.0's and must
never be mixed with them in one chip, which W's integration notes say. The metal-only stage is not
qualified on W in this release. W's spare groups are placed so that it can be.

``make signoff`` signs off every level that the repository ships, the two of release 3.0 and the two
of W, with the check that every final layout is byte for byte that of the current release's run.
``make signoff-30`` and ``make signoff-w`` each run one outline, and each outline has build folders
of its own. Every value in which W's floorplan differs from 3.0's lives in each level's floorplan
settings and not in the scripts: the outline and notch, the regions, each pin group's edge, layer
and order, the clock pins' places, the macros' places and orientations, the partitions'
orientations, and the layers of the trunk and the spine's buses. 3.0's literal values move into its
settings in a commit of their own before any change for W, and 3.0's placed and final DEFs must
then be unchanged. A clean build of 3.0's release sources gives final DEF digests (MD5) of
ba2b18fa350dbcdf4892fa3f73a49f4b for the bank and 26e638a916a14bc2eb0e14f622894540 for the top,
and cc14344d21d6b616f448e6193d987029 for the placed bank. Each later release keeps the digests of
its own release run, and the checks compare a build with those of the current release. CI
compares the placed bank's digest,
which it builds anyway (``make check-digests-placed``), ``make signoff`` compares the final ones
(``make check-digests``), and ``make check-digests-bad`` must fail on a copy of the placed DEF
with one character changed.

The release run of 3.0 and 3.0W, ``make signoff`` in a clean clone of commit 0e6df79, gives SIGNOFF
PASS at all four levels and keeps release 3.0's final DEFs byte for byte. W's release notes give
its figures against release 3.0 (Karakol-RMC release notes of derivative W).

Sizes and margins
-----------------

Parked-miss entries
^^^^^^^^^^^^^^^^^^^

N, the parked-miss entries per bank, is the parameter ``PARKED_ENTRIES`` of ``rmc_bank``.
At 1.8 lookups per cycle and a 90% hit rate, each bank parks 1.8 x 0.1 / 8 = 0.0225 requests
per cycle, and each stays about 490 cycles (450 cycles of table latency plus the turns, the
spine, the fill's service and the release). A bank therefore holds about 11 parked entries on
average, with a Poisson spread. It holds while its free entries are at most 8 (see below), that
is while its parked entries reach N - 8:

.. list-table::
   :header-rows: 1

   * - N
     - Share of cycles a bank holds (Poisson, mean 11)
     - Lookups per cycle (cycle models of the dispatch)
   * - 24
     - about 7 to 9%
     - 1.52 to 1.60
   * - 28
     - about 1%
     - 1.80
   * - 30
     - about 0.2%
     - between 1.80 and 1.87
   * - 32
     - about 0.05%
     - 1.87

A bank on hold stalls every port whose head maps to it, so a hold share of a few percent per
bank costs far more than that share of throughput. Throughput sets the floor at 30, which keeps
a margin over the required 1.8. Within 30 to 40, N is the value whose bank comes nearest the
estimate of 22,000 cells at the first synthesis:

.. list-table::
   :header-rows: 1

   * - N
     - Bank cells at the first synthesis
   * - 30
     - 15,125
   * - 32
     - 16,270
   * - 36
     - 17,888
   * - 40
     - 19,366 (5,423 registers)

Each entry costs about 400 cells, and even N = 40 stays 12% under the estimate, so N is 40. At
N = 40 a bank holds in fewer than one cycle in a million (Poisson tail beyond 31 entries), and
the workload run confirms the throughput: 1,863 lookups per 1,000 cycles at N = 40, against
the required 1,800.

Planned size
^^^^^^^^^^^^

The first estimate of the design was about 193,000 cells: 22,000 for each bank at N = 32, about
3,000 of them registers, and 17,000 at the top, about 5,000 of them registers. The planned size
is now the design as signed off at N = 40, the top of the accepted range, 170,339 cells in
releases 1.0 and 1.1 and 164,718 in release 3.0. The figures count the cells at synthesis without
buffers and ties, as the sign-off's size check reports them in the sign-off runs of both levels at
commit 0d5a641 and in the release run of 3.0 (``make signoff`` in a clean clone of commit e6997fc).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate, cells and registers
     - Releases 1.0 and 1.1, cells and registers
     - Release 3.0, cells and registers
   * - ``rmc_bank``, each
     - 22,000 and about 3,000 (N = 32)
     - 19,095 and 5,519 (N = 40)
     - 18,431 and 5,519 (N = 40)
   * - ``rmc_top``
     - 17,000 and about 5,000
     - 17,579 and 6,853
     - 17,270 and 6,860
   * - Both levels
     - 193,000 and about 29,000
     - 170,339 and 51,005
     - 164,718 and 51,012

With port buffers, clock trees, hold cells, ties and spare groups, the release layouts of 3.0 place
22,439 cells in a bank and 34,719 at the top, 214,231 in all.

Registers run well above the estimate at both levels. Each parked entry holds about 110
registers (its request, its group's page and entry register, and the links between them), which
is what the first synthesis added per entry from N = 30 to N = 40. The top registers every bank
pin once more in its row taps (527 registers in each row) and keeps its response and release
queues in registers (1,343 in each egress). The bank's other logic comes out far smaller than
estimated, at about 13,600 cells against the 19,000 that the estimate left beside the
registers. Even at N = 40 a bank therefore stays 13% under 22,000 cells, and the whole design
12% under 193,000, and in release 3.0 16% and 15% under. These shares of the logic are those of
commit 0d5a641. The function is the one specified, with nothing added to reach the estimate
and nothing removed to stay under it.

Hold threshold
^^^^^^^^^^^^^^

``hold`` leaves the bank from a register, is registered again in the row tap and once more at
the dispatch, which uses it for its E1 decision. While it travels, lookups keep arriving. When
the bank reads its free entries in one cycle, the lookups that can still allocate an entry are
those then in E1 to E5 (five) and the three dispatched while ``hold`` crosses the bank's output
register, the row tap and the dispatch's register: 8 in all. The bank asserts ``hold`` when at
most 9 entries are free (``HOLD_RESERVE`` = 9), so even if every one of those lookups misses, one
entry stays free as a spare against one more register on the path.

Entry budget
^^^^^^^^^^^^

A bank's parked entries are shared by both ports, and the requests of a port whose response port
is held cannot leave their bank once its release queue and response register are full. Without a
limit they could fill the bank to its hold threshold alone, and the bank would then hold the other
port's requests until the held port took answers again. The dispatch therefore keeps each port
within a budget of entries in each bank.

A bank holds with 31 of its 40 entries in use. A request that parks as the first of a new group
takes one entry, the group's own. A request that joins an open group takes an entry of its own,
and it can keep the group's entry in use as well once the group's first request has left, for the
group stays open while any of its requests waits. A lookup not yet parked may become either, and
a hit takes none. For each port and bank the dispatch counts the port's lookups from their
dispatch until they leave the bank as a hit or as a release, and among them those that parked as
the first of a group, from the bank's ``res_merge`` flag, which the row tap passes on per port and
bank. The dispatch lands the row taps' flags in registers before it counts them, so a count falls a
cycle late, which only overstates it. A release does not say whether it led its group, so each
release lowers the count of first requests while it is above zero: that count never exceeds the
true one. The port's weight in the bank is two entries for each counted lookup less one for each
that led its group, an upper bound of the entries that its requests can keep in use.

A port takes a request only while, in every bank, its weight plus two entries for each request in
its skid buffer for that bank, for the request taken in the cycle and for one more stays within 28.
The skid buffer's requests are counted at their worst before they are taken, so a request that is
taken never finds its bank without room, and none waits in a skid buffer for the budget. The room
is found from registers both with and without a request taken in the cycle, and the request port's
``valid`` only selects between the two. The assertion ``entries_within_budget`` checks every
weight against 28 in every bench run.

The requests of a held port therefore keep at most 28 entries of a bank in use. Requests of the
other port that join the held port's groups take entries beside them, and 3 of them in one bank
can bring it to its hold. Each leaves once its fill has come and the bank has passed the held port
("Releases and the response register"), so the bank holds on their account only until the table
answers them (Karakol-RMC interface, section "Request ports").

The budget trades throughput against the entries that it leaves below the hold for the other port.
In the workload run (+test=workload, 90% hits, 450-cycle table latency), with the flags counted as
they arrive, a budget of 30 gave 1,863 lookups per 1,000 cycles, 26 gave 1,860, 24 gave 1,838 and
20 gave 1,662, and a flat limit of 15 lookups a bank, which bounds the entries without the lead
flag, gave 1,821. Landing the flags in registers took 18 from the figure at 26, and the budget of
28 gives 1,859. Each figure changes only the budget or the registers, and comes from the simulator
of ``make sim`` (run record "Release 3.0.2"). The sign-off's build of the same bench gives 1,863 at
28.

Response credits and queue
^^^^^^^^^^^^^^^^^^^^^^^^^^

A credit taken at E1 returns, for a hit, when the hit leaves the response register at E9, and
the dispatch can use it again two cycles later, a round trip of 10 cycles. One lookup per cycle
on a port therefore needs 10 credits. The 16 credits match the 16 entries of the response
queue, so a hit never finds the queue full, and the 6 beyond the round trip let a port absorb
6 cycles of ``rspN_ready`` low before its ``reqN_ready`` falls. A port whose response port is
held takes 16 hits and then holds ``reqN_ready`` low, so none of its requests waits in its skid
buffer for a credit.

Release queue and turns in flight
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A release turn goes from the dispatch's grant register to the row tap, the bank's input
register and the bank's release register, back to the row tap and into the release queue, a
round trip of 5 cycles during which up to 5 turns are in flight. Each turn is for one port, so
the dispatch holds 8 release credits for each port, one per entry of its queue. A turn takes one,
and it comes back when the release leaves the queue or when the turn returns empty. With 8
entries against a round trip of 5, the lane gives one release per cycle from several banks. The
requests of one group for one port leave their bank at 3 in 7 cycles: 12 of them are answered
within 25 cycles of the first. Requests of a group that alternate between the ports, such as 12 of
one page on each port accepted before the fill, leave one every 7 cycles, 161 cycles from the first
answer to the last, because each waits until the other port's older request has left the bank. Both
figures come from ``+test=update_race``, which reports them. The block needs about 0.18 releases per cycle (every miss and merge at 1.8 lookups per cycle
and 10% misses), so the lane has more than five times that rate.

Table reads
^^^^^^^^^^^

Table-request turns have the same round trip of 5 cycles. The table port keeps a read queue of
8 entries and reserves one entry for every turn in flight, so a returning read always finds
room. It issues at most one read per cycle. The table side needs about 0.18 reads per cycle at
most (fewer with merges), so a full queue is rare. Each bank has 4 fill credits, for the four
entries of its fill queue. The table port holds one fill at a time until its bank has a credit,
and accepts at most one fill every two cycles, which is over ten times the fill rate needed.

Update credits and the limit of 15
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each bank has 4 update credits, for the four entries of its update queue. An update takes a
bank about 8 cycles from its queue to ``upd_done`` when no lookup delays it, and the
port accepts at most one update every two cycles, so 4 credits keep a bank busy under a burst
aimed at it. The sequence number has 4 bits. The port accepts no update while 15 are
unapplied, so the window from the last applied number to the newest accepted one spans at most
15 of the 16 values, and ``UPD_SEQ`` is never ambiguous.

Bank area
^^^^^^^^^

The bank's utilization is its cell and SRAM area over its area, as the sign-off figure and the
placer count it. At N = 40 the first synthesis gives 3,081 um² of standard cells, and the four
SRAMs take 2,809 um² (16.72 x 42 um each), so at the specification's 54% the bank needs
10,908 um². The bank is 390 rows of 0.27 um (105.3 um) high, which keeps its pins' edge at the
trial height, and 103.572 um (1,918 sites) wide, so 103.572 x 105.3 um at 54.0%. The trial bank of
114 x 105 um used before synthesis left room for 22,000 cells at an area per cell that the
synthesis did not reach (about 0.16 um² per cell at N = 40).

The outline was fixed at RTL freeze. In releases 1.0 and 1.1 the bank's synthesis in the flow
gave 19,102 cells (5,519 registers) and 3,045.8 um² of cells, 53.7% in that outline, and the
finished bank, with its port buffers, clock tree and hold cells, filled 62%. Release 2.0 keeps
the outline whatever its utilization ("Threshold voltages").

The release order of release 3.0.3 adds about 340 registers to each bank ("Releases and the
response register"), and the finished bank's standard cells take 4,130.3 um², where those
of release 3.0 took 3,831.3 um². Release 3.0's goal of 3,841.5 um² allowed the bank no growth,
so the goal rises to 4,141 um² for these registers. The outline stays as it is. The finished bank
of release 3.0.4, with the two ``rsp_held`` input registers, takes 4,133.9 um², which meets the
raised goal and stays 292.4 um² over release 3.0's.

Die outline
^^^^^^^^^^^

The die is two bank columns and the spine wide, W = 2 w + s, for a bank of width w and a spine
of width s. Its height is the hub (15% of the height, the notch's share), four rows and three
channels of 10 um, so 0.85 H = 4 h + 30 um for a bank of height h. With the trial bank of
114 x 105 um and a 37 um spine this gave 265 x 529 um, about 265 x 530 um, with a notch of
106 x 79 um (40% of the width, 15% of the height). The hub fills the width left of the notch,
so the right bank of row 0 stands on the notch.

With the bank at 103.572 x 105.3 um and the spine at 36 um, the top's floorplan gives a die of
243.216 x 528.93 um, 2.2 times as tall as wide, with a notch of 97.308 x 79.38 um, a hub
145.908 um wide and 79.92 um high, and channels of 9.18 um between the rows. The top's floorplan
snaps every figure to the rows, sites and pin tracks.

Spine crossings
^^^^^^^^^^^^^^^

The critical top-level paths are the spine crossings E1 to E2 and E7 to E8, up to about 450 um
from the hub to row 3, and the answer-flow signals from the egresses to the update port at the
north end. A repeated wire of 450 um at SS costs about 180 to 300 ps, depending on layer and
repeater (for example about 205 ps on M7 with a ``BUFx12f`` every 90 um, about 235 ps on M5).
The budget of the worst crossing, hub to the row tap of ``u_bank7``, is, as an estimate:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Launch register clock to output (SS)
     - 65
   * - Repeated wire, 450 um
     - 270
   * - Lane select before the row tap register
     - 40
   * - Setup of the row tap register
     - 30
   * - OCV, 5% of cells and wire
     - 20
   * - Skew between the hub and row 3 (5% of the period)
     - 40
   * - Uncertainty
     - 27
   * - Total against 800
     - 492

The return crossing adds the selection of the port's answer among the eight banks' results by
their flags and the choice of the response register's input (about 100 ps) and stays near
560 ps. Both leave more than 240 ps of slack in this estimate, so one cycle per crossing holds
even if the wire costs nearly twice the estimate. At the first clock-tree
trial the repair drove the 450 um with six ``BUFx2`` repeaters of about 90 ps each, twice this
estimate, and E1 to E2 at row 3 kept only 6 ps. Once the row taps registered each bank's result
as it is, E7 to E8 missed by 4.4 ps, until the egress landed a bypassed hit in a register of its
own and the row taps registered each bank's release unmerged. In the sign-off run of ``rmc_top``
at commit 0d5a641, extracted at SS at 889 ps, E1 to E2 at row 3 met by 194 ps and E7 to E8 by at
least 113 ps (row 2 into the response queue's clock gate). The block's worst path was an input
path (``rsp0_ready``, +42.1 ps). "Paths that miss at 800 ps" gives what these become.

About 1,170 signals run up the foot of the spine if the four rows' returns are merged at the hub
(outbound lanes 112, fills 64, turns, mask and reset 53, returns 744, bank status 176, update
tracking 17), or about 610 if the merge is placed along the spine. The spine's 36 um give 750
tracks on M5 and 560 on M7, and M7 over the inner half of each bank adds about 800 more on each
side, so the buses fit at well under half of the tracks.

SRAM read to compare
^^^^^^^^^^^^^^^^^^^^

E4 to E5 is the bank's critical path: the SRAM read, the 29-bit page compare and the two parity
trees (31 and 32 bits) of each way, registered at E5. Way select, hit and the park decision
follow in E5 to E6. The SRAM's clock to output is 218 ps in its Liberty and 240 ps with the 10%
derate. As an estimate at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - SRAM clock to output, derated
     - 240
   * - Wire from the SRAM pins to the compare logic
     - 10
   * - Parity tree, five levels of XOR2
     - 230
   * - Setup of the E5 register
     - 30
   * - OCV and skew inside the bank
     - 40
   * - Uncertainty
     - 27
   * - Total against 800
     - 577

This figure rests on the typical-only SRAM model and is an estimate. The page compare (an
XNOR and a 29-input AND tree) is shorter than the parity tree. The SRAM needs 50 ps of setup and
50 ps of hold on every input at every corner, because its one view is used at each corner. At FF
a register's clock to output is about 31 ps, so each of the 74 inputs of each SRAM (address,
enables, write data) was estimated to need 30 to 40 ps of added delay for hold, about 300 hold
buffers per bank. The routed bank needs far fewer. The bank of release 2.2 has 2 hold buffers on
SRAM pins, and most of its other hold buffers join its own registers or follow its input ports
(run record "Release 2.2: where the power goes").
E3 to E4 (the bank input register, the set hash and the address select to the
SRAM pins) is about 340 ps including the SRAM's setup.

Miss-buffer paths
^^^^^^^^^^^^^^^^^

The miss buffer compares a page against all N group pages three times: the lookup's page in E4
to E5, the page of a fill or update in its match cycle, and the lookup's decision at E6, where
the choice of a free entry and the merge into a group fan out to every entry. The release path
(the lowest ready head, its group's entry register and the release register) is of the same
kind. These paths grow with N, and in the first runs they, not the SRAM read, are the bank's
longest. Before repair the first synthesis at N = 32 missed by 123 ps on the allocation at E6
(ideal clocks, wires by fan-out). After the first placement, still at N = 32, the worst setup
path is the release choice, with 59 ps of slack at SS before the clock tree is built. It stays
the worst in the finished bank at N = 40, which met setup by 31.1 ps at SS at 889 ps (from the
release port register to the choice of the candidate group) and hold by 12.5 ps at FF in the
sign-off run of ``rmc_bank`` at commit 0d5a641, with a clock insertion of 245 ps and 34.5 ps of
skew inside the bank. In the same run the SRAM read to E5 met by 108 ps, an estimate that rests on
the typical-only SRAM model. Both are in "Paths that miss at 800 ps".

Top port budgets
^^^^^^^^^^^^^^^^

A budget is the delay outside the block, counted from the mean clock arrival at the port
registers. What remains of the cycle, less the uncertainty, is the block's own.

The sign-off times one corner a session and counts each budget from the register nearest that
corner's mean arrival, over the registers that the clock reaches at the level, with the hardened
banks aside. Every session of the flow counts from the same register. A layout session holds the
slow and the fast corner together, so it takes the register of the slow corner for the ``-max``
delays and that of the fast corner for the ``-min`` delays. Flat timing sees the banks' registers
too, and leaves them out of the mean, which they would pull about 16 ps later. Until release 2.2
the layout took one register for both corners, up to 10 ps from either mean, and flat timing
took the mean over every register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Inside the block
   * - ``req*``, ``rsp*``
     - ``clk``
     - 355 ps
     - 418 ps
   * - ``upd_*``
     - ``clk``
     - 400 ps
     - 373 ps
   * - ``tbl_*``
     - ``clk``
     - 445 ps
     - 328 ps
   * - ``axi_*``
     - ``reg_clk``
     - 890 ps
     - 683 ps
   * - every port in ``shift``
     - both, 10 ns
     - 2.5 ns
     - 7.47 ns

Every input goes straight to a register (the request hash is two levels of XOR before the skid
buffer) and every output comes from a register, apart from the reset gating, so each inside
budget is more than a plain path needs. The exception is an input that steers the register it
reaches. ``rsp0_ready`` selects the response register's next answer and is the top's worst path
("Paths that miss at 800 ps"). The reset gating has bounds of its own, given in
"Resets".

Bank port budgets
^^^^^^^^^^^^^^^^^

Every bank pin is registered on both sides, in the row tap and at the bank's pins, so the bank's
budgets come from the crossing between the row tap's register and the bank's pin. The delays
below count from the mean clock arrival at the bank's registers, as the top's balanced tree
delivers it. Every minimum input delay is 0. Every minimum output delay is -45 ps from release
3.0 (-20 ps before), the bank's least clock-to-output at FF, derived below.

.. list-table::
   :header-rows: 1

   * - Pins in ``func`` (0.800 ns)
     - Direction
     - Delay outside, max
     - Left inside the bank
   * - ``lkp_*``, ``rel_grant``, ``rel_grant_port``, ``treq_grant``, ``fill_*``, ``rst``, ``sweep_start``, ``rsp_held``
     - in
     - 370 ps
     - 403 ps
   * - ``way_mask``
     - in
     - 400 ps
     - 373 ps
   * - ``upd_valid``, ``upd_page``, ``upd_entry``, ``scan_en``, ``scan_in``
     - in
     - 480 ps
     - 293 ps
   * - ``res_*``, ``rel_*``, ``fill_done``, ``fill_drop``, ``upd_done``, ``upd_drop``, ``hold``, ``ready``, ``idle``, ``perr_*``, ``evt_*``
     - out
     - 340 ps
     - 433 ps
   * - ``treq_valid``, ``treq_page``, ``treq_pending``
     - out
     - 440 ps
     - 333 ps
   * - ``scan_out``
     - out
     - 440 ps
     - 333 ps

In ``shift`` (10 ns) every input and output has 5.000 ns outside. Every input, ``clk`` included,
is driven by ``BUFx2_ASAP7_75t_R``, as at the top's ports, and every output carries 13 fF (about
70 um of wire at 0.173 fF/um and one buffer input). What is left inside is 773 ps less the delay
outside, far more than a buffer and a register at the pin need.

In ``func`` an input's delay outside the bank is estimated as the row tap's clock to output
(65 ps), about 70 um of wire and its repeater (45 ps), the skew between the row tap and the bank's
registers (40 ps, 5% of the period) and OCV (8 ps), 158 ps in all. An output's delay outside is
estimated as the wire and repeater (45 ps), the row tap's flag gates (about 40 ps), the row tap
register's setup (30 ps), the skew (40 ps) and OCV (10 ps), 165 ps in all. The routed top used
more. At 889 ps, with budgets of 400 ps, the top of release 1.1 used at most 362 ps on a
functional input (``upd_page[20]`` of ``u_bank0``), 378 ps on the scan input ``scan_in[0]`` of
``u_bank4``, which is timed in ``func`` too, and 292 ps on an output (``treq_valid`` of
``u_bank7``).

Release 2.0 first gave every input 370 ps and every output 340 ps, 8 ps over the worst
functional input of release 1.1 and 48 ps over its worst output. The placed contexts of release
2.0 showed the top spending more on the groups whose wires run the length of the spine, and
those were derived again from the top's use in all eight contexts. The row tap registers of the
update inputs take their data from the update port at the north end of the spine, the table
requests and the way mask cross the spine to and from the hub, and the scan pins carry data only
in ``shift``, where they are timed at 10 ns. The other groups keep 370 ps and 340 ps. In the clean checkout of commit 05bfb2c every bank
meets its budgets in its placed context, with least margins of +17.3 ps for setup (the outputs of
``u_bank7``) and +1.2 ps for hold (the result outputs of ``u_bank4``), as the generated table
"Bank port budgets" lists by bank and by pin group.

In ``shift`` a bank chain enters and leaves the bank through a register of the top on its side of
the spine, so the crossing needs far less than the 10 ns period, and half of it goes to each
side. The minimum input delay of 0 leaves every input's hold to the bank, and the minimum output
delay says that the row tap needs each output held for 20 ps after the edge.

The budgets are closed in all eight placed contexts, the mirrored ones included, in both modes
at SS and FF. In release 1.0 three measures of the top's clock stage got them there, each after a routed run
that missed. Hold repair had put up to four buffers behind the result outputs, and the row taps'
registers saw their edge 29 to 43 ps after the banks' registers at FF, because the tree was
balanced at SS only. The clock stage now holds back the banks' early pins with buffers of their
own after the tree is built, and it balances each bank against its row taps from each corner's
own arrival times. A bank whose row taps launch late into its input budget has its clock delayed
by up to two buffers, and the early bank pins are padded to 20 ps. On the top at commit 0d5a641
the least margins over the eight banks were +21.7 ps for setup and +4.8 ps for hold against
budgets of 400 ps. The generated table "Bank port budgets" gives every bank's margins in the
latest run of the top. It counts them against the bank's sign-off
limits, which give 2.5 ns in ``shift`` where the constraints above give 5 ns. From release 3.0
both give -45 ps as the output minimum, where until release 2.2 the limits gave 0 and the
constraints -20 ps.

Release 3.0 states in the output minimum what the bank guarantees. No output of the bank changes
sooner than 45 ps after the bank's clock edge at its registers at FF, and the bank's sign-off holds
it, with +37.5 ps to spare in the release layout (``treq_page[15]``). Until release 2.2 the minimum of 0 (the constraints' -20 ps) said that an output could change at
the edge itself. The top's padding rule read it so and counted none of the 82 to 99 ps that the
bank's clock-to-output and the wire to the row tap take at FF, and about 31 ps of OCV fell between
the two clock paths, which part near the root. The 2.2 top therefore put 3,406 hold buffers on the
banks' pins, 3,387 of them on the outputs (run record "Baselines of release 2.2"). The top's padding
rule and the budget check now count the 45 ps, and the 3.0 top holds 197 such buffers, 145 of them
on the outputs of ``u_bank3``. The budget check had taken a non-zero output minimum as a delay after
the edge with the wrong sign, which only a minimum of 0 hid. The bank's inputs and outputs are the
same short path in opposite directions, so the clock tree and route stages report the hold margin of
both in all eight contexts (Karakol-RMC design review, finding M5).
