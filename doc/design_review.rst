Karakol-RMC design review
=========================

The plan was reviewed before design work against the requirements, by working concrete cases
through it. Each fault below was shown with a failing case and has been fixed in the design
plan (Karakol-RMC design plan) and the interface specification (Karakol-RMC interface).
Testbench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both ports saturated at 90% hits and a 450-cycle table: with 24 parked entries a bank holds about 7% of the time and the block reaches only 1.52 to 1.60 lookups per cycle.
     - serious
     - N has a floor of 30 set by throughput and is chosen within 30 to 40 from the cell count (planned 32).
     - ``+test=workload``, ``FIGURE lookups_per_kcycle`` of at least 1800 (1,863 at N = 40)
   * - R2
     - One port streams hits after one miss: its response register is loaded every cycle, the release never finds a slot and, on a shared ordered lane, blocks the other port's releases too.
     - serious
     - A release queue per response port. A release that has waited 16 cycles makes the dispatch withhold one request of its port, which frees that port's response cycle 7 cycles later.
     - ``+test=release_starve`` (answer bounds of the interface, and releases of one port while the other is held)
   * - R3
     - Port 0 takes A (page P) behind a head that loses a bank conflict, port 1 takes B (page P) next cycle, B is dispatched first, leads the group and is released before A.
     - serious
     - The dispatch holds a port's head while the other port holds an older request for the same page, port 0 first when both arrived in one cycle.
     - ``+test=update_race`` (same-page order part)
   * - R4
     - An update for P reaches the bank after the old fill arrived and the leader left, and the followers still leave with the fill's old entry.
     - serious
     - A group stays open to updates until its last request has left, and each release reads the group's entry register as it leaves.
     - ``+test=update_race``, and the message model
   * - R5
     - In the workload run, hits that lose a conflict or wait behind a hold are answered in 10 or more cycles, so the latency differed between banks and runs.
     - serious
     - Any wait before dispatch and ``ready`` held low are contention. Each bank's latency is measured in a run of its own without contention.
     - ``+test=latency``, ``FIGURE hit_latency_min`` and ``hit_latency_max`` (at most 13 with a spread of 0, measured 9 and 9)
   * - R6
     - At 1.8 lookups per cycle no bank is ever free of parked misses, so an invalidate-all that waits for all eight to drain with the ports open never starts.
     - serious
     - The command closes the request ports at once, lets lookups in flight finish and parked misses drain with fills and updates still accepted, then sweeps and reopens.
     - ``+test=invalidate_all``
   * - R7
     - A core reset with about 80 table reads outstanding clears an in-order list of bank numbers, so every later fill goes to the wrong bank or group.
     - serious
     - Every table entry carries its page. Fills are routed by that page and matched by page against the bank's groups, a fill with no open read of its page is dropped and counted, and the table side is reset with the core, so it sends no fill of a read from before the reset.
     - ``+test=reset_core`` (reads outstanding and stray fills)
   * - R8
     - ``reg_rst_n`` alone in mid-traffic returns ``TABLE_BASE`` to 0 under traffic, and after both resets the ports open before software has loaded the base.
     - serious
     - The core's configuration sits in core-domain registers reset by ``rst_n`` only. ``CTRL.ENABLE`` resets to 0 and keeps the request ports closed.
     - ``+test=reset_reg``, ``+test=reset_both``
   * - R9
     - ``rst_n`` falls between two edges while ``req0_valid`` is high, the registered ``ready`` is still 1 at the next edge, and the request is accepted and then lost. Fills, updates, table reads and register writes alike.
     - serious
     - Every ``ready`` and outgoing ``valid`` is gated by its domain's raw reset pin, with the path bounded by one period of the port's clock, its output budget included, so no handshake completes from the second edge after the pin falls.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both`` (every input valid across the reset)
   * - R10
     - With ``clk`` on the left edge the north-end registers are about 580 um from the root and a balanced tree needs about 440 ps of insertion, with the skew of row 3 against the hub falling on the spine crossings.
     - serious
     - Both clock pins at the foot of the spine, a trunk up the spine on M7, bank insertion counted in the balance, ``reg_clk`` balanced to ``clk``.
     - The top's clock-tree runs (run record "rmc_top: first clock trees"): insertion and skew at the port registers and row taps, ``reg_clk`` balanced to ``clk``
   * - R11
     - A parked entry's valid bit behind a clock gate keeps its 1 through reset, and repeated resets leak entries until the bank holds for good.
     - minor
     - ``rmc_clock_gate`` forces its enable during reset.
     - ``+test=reset_core`` (capacity of every bank before and after the reset), the four-state check after reset
   * - R12
     - A core event on an edge that coincides with a ``reg_clk`` edge is missed, and a one-cycle register command is seen on two core edges.
     - minor
     - Events are counted in the core domain, core-to-register signals are levels, commands are edge-detected in the core.
     - ``+test=basic`` (counters after bursts and ``CLEAR``), ``+test=mixed``
   * - R13
     - A stuck parity bit in one way makes it the victim of every fill of its set, so each new page misses again and the bank fills its parked entries.
     - minor
     - Parity-error log (bank, set, way) with a counter, and a per-bank way-disable mask.
     - ``+test=parity`` (stuck bit, log, mask, hit rate restored)
   * - R14
     - An update to a busy bank can finish after a later one to another bank, and with 17 outstanding, numbers 0 and 16 are both pending in 4 bits.
     - minor
     - ``UPD_SEQ`` is the highest number up to which every update is applied, and the port takes no update while 15 are unapplied.
     - ``+test=update_burst``

The outline, the bank area at 54%, the pin pitch on every edge and on the bank's spine side,
the spine tracks and crossings, the SRAM read to compare, the 9-cycle hit latency, the hold
round trip, the response credits, the port field widths and scan shift with synchronous resets
were checked without fault. IR drop and the SLVT share could not be checked before the power
grid and the first synthesis.

Second review
-------------

A second review, of the interface and plan as first drafted, found five more cases. The fixes
are in the drafts as they stand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fill that read the table before an update arrives after the update has set the parked group's entry and overwrites it. Or the fill's SRAM write waits behind lookups while the group's last request leaves, the group closes, the update for the page is dropped and the write then caches the old entry.
     - serious
     - Each group has an "updated" flag that a fill respects. The fill's SRAM write takes the group's entry register as it is at the write, and the group stays open to updates until that write is done.
     - ``+test=update_race`` (older fill after the update, fill write behind a stream of hits), the message model, whose fault runs 2 and 5 must fail
   * - S2
     - AXI4-Lite writes complete while ``rst_n`` is low. The core's copy stays 0 while readback shows the written value, so the ports later open on a base of 0.
     - serious
     - The write readies are 0 while the core is in reset, and configuration reads return the core's copy.
     - ``+test=reset_core`` (a write in each cycle around the reset)
   * - S3
     - ``UPD_SEQ`` reports an update as applied while answers with the old frame still wait in a response or release queue behind a response port held not ready.
     - serious
     - An update counts as applied only once every answer waiting in the queues when its bank finished it has been taken ("Applied updates" in the plan).
     - ``+test=update_burst`` (applied limit with a held port)
   * - S4
     - A way disabled for a parity fault keeps its old words. Clearing its mask bit brings back a translation that an update changed while the way was disabled.
     - serious
     - A disabled way is ignored by lookups, probes and fills, and is swept invalid in every set before a cleared mask bit takes effect.
     - ``+test=parity`` (disable, update, enable again, never the old frame)
   * - S5
     - An asynchronous reset assertion reaches the data logic of registers that reset synchronously, so the domain that keeps running can capture a corrupt value at the assertion.
     - serious
     - Both resets are synchronized on assertion too, and the raw pins only gate port outputs combinationally. An AXI4-Lite write that meets ``reg_rst_n`` assertion may or may not be applied, and its master sees no handshake.
     - ``+test=reset_reg``, ``+test=reset_core`` (the other domain keeps running without a wrong answer)

Rules settled with these fixes
------------------------------

* An update matches every open group for its page, filled or not, and a fill matches only a
  group whose fill has not arrived. A second fill for one group is dropped and counted.
* A write that completed its handshake before a core reset gets its response, and the reset
  undoes it. A write is never applied after the reset that it met.
* A response port held not ready holds ``UPD_SEQ`` back and, after 15 unapplied updates, the
  update port too. This is the cost of the drain rule and is not a fault.
* A way disabled again during its re-enable sweep leaves the sweep and needs a full sweep when
  it is enabled later.
* A reset of one domain issues no command in the other, because commands are detected on the
  rising edge of a level that a reset only lowers.

Review of the change for release 1.1
------------------------------------

Release 1.1 changes how the register port behaves across a core reset. In release 1.0 the raw
``rst_n`` pin gated ``axi_awready`` and ``axi_wready`` (the fix of R9), while ``rmc_regs`` decided
whether it had taken a write from its ungated ready register and the synchronized core reset. When
``rst_n`` fell shortly before a ``reg_clk`` edge, the master could see a write handshake that the
block dropped with no response, and then wait for a response that never came. The change takes every
AXI4-Lite output from a register of the register domain, with no path from ``rst_n``, and answers a
write that the core did not apply with SLVERR. It was reviewed like the plan, against the
requirements, by working cases through it. Edges are ``clk`` rising edges, and ``reg_clk`` edges
fall on the even ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The register domain reads synchronizer stage 2 and the core takes its reset from stage 3. ``rst_n`` falls after edge 10, stage 2 is still 0 when sampled at edge 12, so ``wr_ready_q`` loads 1. The core's registers take the reset at edge 14, where the register domain first sees stage 2 at 1, but ``axi_awready`` is the ready loaded at 12 and a write completes at 14 while the core is in reset.
     - serious
     - The register domain reads ``rst_notice`` from stage 2, and the core's ``rst`` is taken from stages 2 to 4 of the same chain. The register domain then sees the reset two ``clk`` edges before the core takes it, at a ``reg_clk`` edge strictly before.
     - ``+test=reset_core`` (``rst_n`` falling at several phases of a ``reg_clk`` period around a write, no write handshake at an edge at which the core is in reset)
   * - C2
     - With the core's reset taken from stage 4 on release too, ``rst_n`` rises before edge j with ``upd_valid`` high, ``upd_ready`` loads 1 at j + 4 and the first handshake comes at j + 5 or j + 6 instead of the fourth edge. The release checks of the testbench and the minimum lengths of the plan no longer hold.
     - serious
     - Only the assertion of the core's reset moves later. Its release, and the first handshake of each core port after the rise, stay as in release 1.0. The minimum length of ``rst_n`` is derived again and stays 8 ``clk`` cycles.
     - The release checks of ``+test=reset_core`` and ``+test=reset_both``, kept from release 1.0, with the resets at their minimum lengths
   * - C3
     - The functional constraints of release 1.0 bound ``rst_n`` to the write readies at 1,778 ps. Removing that line from the one functional constraint file makes the rebuild of release 1.0 time the path at 889 ps (about -100 ps at SS), so the base of the ECO no longer rebuilds as signed off. Keeping it leaves an exception that matches no path in the ECO's netlist, which sign-off's exception check fails.
     - serious
     - The base is rebuilt from the frozen sources of release 1.0, its constraints included, and the ECO's sign-off reads constraints of its own (plan, "Release 1.1 ECO").
     - ``make check-release-base`` (the bank and the rebuilt top equal to the release 1.0 database) and the ECO's sign-off run of ``rmc_top``
   * - C4
     - With ``test_mode`` at 1 both synchronizers are bypassed, so the core takes the reset at the edge at which the register domain first sees it, and a write can complete at that edge. A rule that the write readies are low whenever the core is in reset fails there.
     - minor
     - The rule is stated for ``func`` only. The interface specification says what test mode does: every handshake still gets one response, OKAY when the core took the write and SLVERR when it did not.
     - ``+test=reset_both`` (the same sweep of ``rst_n`` in test mode, requests withdrawn by the reset included)
   * - C5
     - ``reg_rst_n`` falls with a write response pending. The response is dropped, so "one response for every handshake" cannot hold across a register-domain reset.
     - minor
     - The rule holds while ``reg_rst_n`` is high. The master is reset with ``reg_rst_n``, as in AXI, and a write that meets its fall may or may not be applied.
     - ``+test=reset_reg``, ``+test=reset_both``
   * - C6
     - Three checks of the release 1.0 testbench contradict the change: write readies low from the fall of ``rst_n``, responses always OKAY, and every write taken after the fall applied.
     - minor
     - The three checks are written again from the new specification, not dropped.
     - ``+test=reset_core``
   * - C7
     - The reason "AXI4-Lite responses are always OKAY" in the sign-off configuration, and the same statement in the interface specification, become false.
     - minor
     - The interface specification gives OKAY and SLVERR. The ECO's sign-off configuration states its own reason.
     - The ECO's sign-off run of ``rmc_top``
   * - C8
     - A write answered OKAY just before a core reset reads back as its reset value, so OKAY seems not to mean that the write took effect.
     - minor
     - OKAY means that the core applied the write, and the specification says that a core reset that follows returns the register to its reset value.
     - ``+test=reset_core``

The review found no fault in the plan's account of the release 1.0 hazard in both directions, the
new ``clk`` to ``reg_clk`` path (889 ps, as the reset-to-ready path before it), the ``reg_rst_n``
bound of 1,778 ps, ``reg_rst_n`` alone, both resets in either order of release, command edge
detection across a core reset, reads and pending responses, the banks' reset through the row
taps, scan shift, or the limit of twelve testbench runs, because the new cases fit an existing
reset run.

Review of the change for release 2.0
------------------------------------

Release 2.0 is a 1.25 GHz grade of the same block, with ``clk`` at 800 ps and ``reg_clk`` at
1,600 ps (plan, "Release 2.0 speed grade"). The change was reviewed like the plan, against the
requirements, by working the new budgets through it with the figures of the release 1.1 sign-off
runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The locked limits give 0.889 ns and 1.778 ns as the longest periods and 1.778 ns as the longest bound, so constraints left at 0.889 ns pass them, and so does a ``reg_rst_n`` bound of 1,778 ps. Under that bound, ``reg_rst_n`` falling 100 ps before a ``reg_clk`` edge lets a gated AXI4-Lite output complete a handshake at the second edge, at 1,700 ps, which the interface forbids.
     - serious
     - The constraints set the periods of 0.800 ns and 1.600 ns, and each level's sign-off configuration holds them as goals on the run's period figures. The reset bounds are 800 ps and 1,600 ps, and the project's target check reads them from the constraints.
     - The release 2.0 sign-off runs with the period goals, ``make check-targets``, and ``make check-reset-bounds-bad``, which must fail on a ``reg_rst_n`` bound of 1,778 ps
   * - D2
     - At 800 ps the bank's worst register path goes to about -58 ps, ``rsp0_ready`` into the response egress to about -47 ps, the core reset's lead gate to about -45 ps and flat timing to about -64 ps. A shorter clock tree saves about 13 ps on a spine crossing and 7 ps on a port path, and retiming cannot help an input path, which has no earlier stage, or the combinational reset gates.
     - serious
     - The plan names these paths, and restructuring and SLVT come first, the placement of the bank's pins, SRAMs and compare logic second, the clock tree third and retiming last (plan, "Paths that miss at 800 ps").
     - Placed timing of both levels at 800 ps, before the clock tree, with each of these paths reported (run record "Release 2.0 timing closure"). In the working build every named path meets, the least being ``rsp0_ready`` at +44.8 ps and the bank's worst register path at +47.8 ps.
   * - D3
     - The port budgets count from the block's mean clock arrival, 582 ps for ``clk`` at SS in release 1.1. Cutting it by 131 ps makes the block capture 131 ps earlier, so a chip tree balanced to release 1.1 leaves the inputs 131 ps short and the outputs short of hold. The block's own budgets, relative to its own arrival, cannot show it.
     - serious
     - Release 2.0 keeps the outline, pins and function with new timing views, and the integration notes give each clock's mean arrival per corner, against which the chip balances its tree.
     - The hand-off SDCs and Liberty views of release 2.0, with the arrivals stated in the integration notes ("Clock arrival by corner")
   * - D4
     - The bank's synthesized netlist of release 1.1 already fills 53.7% of the bank's outline, so upsizing for speed takes it past the 54% that set the outline.
     - minor
     - The outline stands whatever the utilization of release 2.0 is, which is reported against 54%. SLVT keeps a cell's footprint in ASAP7 and costs no area.
     - The bank's utilization at synthesis and in the finished layout, reported by ``make check-targets``
   * - D5
     - A state read moved to an earlier stage by retiming can miss a write. The miss buffer's page match started at E3 would miss the allocation that the lookup two ahead makes at E6.
     - minor
     - A read that moves earlier is restated in the plan's bank rules with its bypass and run again through the pipeline model. No path of release 2.0 needed retiming, so no read has moved.
     - The pipeline model (``make model``), run again with any such change

The review found no fault in the budgets of 773, 418, 373, 328 and 683 ps, the paths between
``clk`` and ``reg_clk`` at one ``clk`` period, the reset bounds of the request, response and table
ports (about +172 ps and +86 ps at 800 ps) and of ``reg_rst_n`` to AXI4-Lite (about +487 ps), the
reset lengths, which are counted in cycles, E1 to E2 (about +105 ps at 800 ps), the bank's port
budgets, scan shift at 10 ns, hold, which does not depend on the period, static IR drop with the
dynamic power scaled by 1.11 (about 0.45% in a bank and 1.80% at the top), the SLVT cap, the
throughput or the locked outlines.

Findings on release 1.1 closed in release 2.0
---------------------------------------------

Five weaknesses of release 1.1 are closed in release 2.0. The first four were left open at its
sign-off, and the fifth was found by the check that closes the second.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The RTL, testbench, reference model and constraints of release 1.1 were patches that make applied to a copy of the frozen release 1.0 sources, so the files in the source directories were not the design that was signed off.
     - minor
     - The patches are folded into the source directories, which are the sources of record of release 2.0. Releases 1.0 and 1.1 are built from their own commits, and the flow keeps its ECO stage for later changes.
     - The sign-off configurations of release 2.0, which read the source directories directly
   * - F2
     - The testbench's release checks of the core ports accept the first handshake at the third rising edge after the reset pin rises, where the interface gives the fourth, or the fifth when the first synchronizer stage misses the rise. A design that opens its ports one edge early passes.
     - minor
     - A check of its own, beside the locked testbench, holds ``tbl_fill_ready`` and ``upd_ready`` after ``rst_n`` and ``axi_arready`` after ``reg_rst_n`` to exactly the edge that the interface gives.
     - The reset edge bench (``make edges``, also in the sign-off's simulator), and ``make edges-bad``, in which copies of the synchronizer that release one edge early or late must fail
   * - F3
     - Bank control mutant 108 (group 3's entry clock gate not forced on in reset) is proved equal at every bank port only with ``scan_en`` held at 0. With ``scan_en`` free the proof's invariants fail with a trace at step 13, and whether a port can then differ is not settled.
     - minor
     - The mutant is proved equal at every bank port with ``scan_en`` and ``scan_in`` free. The design's facts hold from a reset of the miss buffer up to the next edge with ``scan_en`` high, which loads group 3's entry register again in both copies. The proof is on the RTL, which has no scan chains, so it says nothing of the netlist in scan shift, where a shift after a reset carries the value that the mutant kept to ``scan_out``.
     - ``make prove-mutants`` (Mutant proofs, section "Mutant 108"), and ``make prove-mutants-bad``, in which a copy whose entry clock gate of group 3 ignores ``scan_en`` must fail
   * - F4
     - The release record of 1.1 ran neither ``make handoff`` in its clean checkout nor CI at the released commit, where CI had last passed at an earlier commit.
     - minor
     - The release record of 2.0 runs both on the released commit.
     - The release 2.0 run record
   * - F5
     - The interface gave the opening of the write readies after ``rst_n`` rises by the rule of the core ports, the fourth ``reg_clk`` edge. The RTL of release 1.1 opens them one ``reg_clk`` edge earlier, because they follow the core's synchronizer, which counts ``clk`` edges.
     - minor
     - The interface gives the third ``reg_clk`` edge after the rise, and the fourth when the first synchronizer stage misses a rise at a ``clk`` edge that is also a ``reg_clk`` edge. The RTL stays as it is.
     - ``make edges`` (its test ``core``), and ``make edges-bad``, whose copy that releases ``rst_notice`` one edge early must fail on the write readies

Review of the change for release 2.1
------------------------------------

Release 2.1 is a new base of the release 2.0 grade with spare cells in both levels, a revision
field that metal alone can change, and a stage that makes metal-only changes on the routed
database of either level (plan, "Release 2.1 spare cells and metal-only changes"). The change was
reviewed like the plan, against the requirements and the project as built at release 2.0, by
working cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The testbench checks that ``ID`` reads 0x524D4301 after reset and on every read of address 0, and the reset edge bench does the same. A qualification run that sets the revision to 0x02 fails the sign-off command's runs of the testbench on the RTL and the netlists, and so would every later revision.
     - serious
     - Release 2.1 keeps the revision at 0x01, and the metal-only stage is qualified on patches that keep the function. The first metal-only release that changes function moves the revision and its benches together.
     - The qualification runs of the metal-only stage at both levels (``make metal-qualify-bank`` and ``make metal-qualify-top``), with the benches unchanged
   * - G2
     - ``rmc_regs`` is flattened in synthesis and its constants are propagated, so a read bit of 0 at address 0 is removed and the bits of 1 share one tie cell through buffers. No pin is left to join again, and no tie of the other value exists.
     - serious
     - The revision comes from a wrapper, ``rmc_revision``, that synthesis keeps with its ports. The layout holds a tie-high and a tie-low cell side by side for each bit, sixteen cells found by query, and joins each bit to the one of its value.
     - The netlist and layout of the top of release 2.1, in which the layout's revision step (``flow/rmc_top/revision.tcl``) finds the wrapper's bits and places the sixteen tie cells, and the equivalence check of the top
   * - G3
     - A spare flop with its clock tied is an unconstrained endpoint, which stops the placement stage's check of constrained endpoints, and a spare flop off the chains fails the floorplan's check that every scan flop is on a chain.
     - serious
     - The spare flops are inserted before the chains are stitched and stand on a chain of their own clock domain. Their clock pins are joined to the ungated clock of their domain before the tree is built, and they are left free, not dont_touch. Only ``D`` is tied.
     - Chain coverage, constrained endpoints, scan shift (``make check-scan``) and the clock checks on the layouts of release 2.1 with the spares in (``make signoff``)
   * - G4
     - The metal-only stage was planned for the top alone. A fix in the miss buffer changes the one bank GDS under all eight instances, but nothing wrote the bank's LEF or Liberty again, so the top would be timed on stale views of the bank and the least hold margin of the bank budgets, +1.2 ps, would go unchecked.
     - serious
     - The stage runs at either level. At the bank it writes the database, netlist, parasitics, GDS, LEF and Liberty at every corner, and the top is timed and signed off with those views. The bank budgets in all eight placed contexts and flat timing are timed again.
     - The bank's qualification run (``make metal-qualify-bank``), then the top's (``make metal-qualify-top``), whose sign-off reads the bank's new views and which ends with the bank budgets in all eight contexts and flat timing across both changed levels (``make metal-timing``). All passed on the qualification changes (run record "Metal-only change stage: qualification on release 2.1").
   * - G5
     - A changed cone synthesized with the flow's libraries maps ``valid & match`` to an AND2 and compare logic to XNOR2, AOI21 or NAND3, none of which a spare group holds, so the stage stops although NAND2 and INV spares sit beside the logic. A change of the revision maps no gate at all, so a qualification on it shows nothing of the mapping.
     - serious
     - The changed cones are synthesized with every master but those of the spare group set dont-use. Each level's qualification patch needs at least one spare flop and three spare gates.
     - The qualification runs, and ``make metal-bad-master``, whose two patches need a cell that no group holds and more XOR gates than the groups nearby hold, on each of which the stage must stop with its reason
   * - G6
     - The ECO stage of release 1.1 resizes cells and swaps their threshold voltage, deletes dead cones, inserts hold buffers and removes and replaces fill. Each of these changes the base layers.
     - minor
     - The metal-only stage does none of these. It ties the inputs of dead gates and repairs hold with spare buffers alone, and its sign-off keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` frozen against the level's 2.1 base.
     - The stage's cell check and the frozen check of each qualification run, and ``make metal-bad-move``, a copy of the stage that moves one cell, which must fail both
   * - G7
     - The router also moves wires of neighbouring nets and clock trunks, so a metal-only change can move the timing of paths that it does not touch, inside a level and across the bank's pins.
     - minor
     - After a metal-only change both levels are timed again, with the bank budgets in all eight placed contexts and flat timing.
     - The qualification runs (``make metal-qualify-bank`` and ``make metal-qualify-top``, the latter followed by the bank budgets in all eight contexts and flat timing on the changed views), which passed

The review found no fault in the spare area (about 75 um² in a bank by its estimate, 70.0 um² as
built, about 0.7 points of the bank's finished utilization of 61.2%), in about 50 groups in a bank
as enough for the rule of 25 um, in the SLVT share, which RVT spares lower, in the top's pins and
outline, which the base's own frozen check holds to release 1.1, or in ``base_layers``, ``ports``,
``pins``, ``pin_order`` and ``outline`` as the frozen set of a metal-only change. It found no fault
in IR drop and power either, counting leakage alone for unused spares. The spare flops also draw
the internal power of their clock pins, because they sit on the ungated clock, so the power
figures give the spares apart from the function.

Findings on release 2.0 closed in release 2.1
---------------------------------------------

One weakness left open at the sign-off of release 2.0 is closed in release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The project's flat timing and the check of the hand-off SDCs left 3,440 endpoints of the bank and 3,078 of the top untimed in ``shift``. With ``scan_en`` at 1 the timer finds the kit's condition on the clock gates' falling ``CLK`` to ``GCLK`` arc always true and disables the unconditional rising arc, so no register behind a clock gate is clocked. An integrator who timed scan shift with the delivered files timed none of those registers.
     - minor
     - Both checks read copies of the sequential libraries in which that arc has no ``when`` condition, and fail on any endpoint that is unconstrained or has no setup or hold check. The integration notes say how to time ``shift`` with the delivered files.
     - ``make rmc_top-flat-timing`` and ``make handoff``, with ``make rmc_top-flat-timing-bad``, the case ``kit_libraries`` of ``make handoff-sdc-cases`` and ``make check-icg-shift-bad``, each of which must fail with the kit's libraries

Review of the change for release 2.2
------------------------------------

Release 2.2 holds the update port while invalidate-all drains the block, as a metal-only change of
the top on the 2.1 base (plan, "Release 2.2 update hold during invalidate-all"). The change was
reviewed like the plan, against the requirements and the project as built at release 2.1, by
working cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - ``rmc_update_port`` is kept through synthesis, and the metal-only stage took a point only on a register of the level's top module or on an output port, so the point ``u_update_port/ready_q`` stops it. Taking ``upd_ready`` as the point gives an empty cone. Gating the pin outside the unit would let ``accept = upd_valid & ready_q`` take an update that the master saw refused, and would load the core reset's path to ``upd_ready``. Even inside the unit the stage builds a point's whole cone from spares, for ``ready_q`` the bank hash of the held page and the pointer compare against 15, about a dozen XOR2 at the north end against one in each group within 30 um. The stage's XOR bad input already stops on that shortage.
     - serious
     - The stage reaches a register inside a kept unit by its layout name and splices one spare gate in front of its ``D`` pin (``D`` and not hold), which keeps the existing cone. New registers inside kept units still stop the stage.
     - ``make metal-qualify-route`` (a splice at ``u_update_port/ready_q`` reached by its layout name), ``make metal-bad-kept``, in which a new register inside the update port must stop the stage, and the change of release 2.2 at the top in ``make signoff``
   * - K2
     - ``make signoff`` builds both levels from ``rtl/``. With ``rtl/`` at release 2.2 it would make a new layout with new base layers, and nothing would rebuild the 2.1 base. The stage copies ``rtl/`` and applies its patch, which fails on sources that already hold it, and without a patch the stage has no points, leaves the function of release 2.1 in the layout and fails equivalence against the RTL of release 2.2. The qualification patches would no longer apply either.
     - serious
     - ``rtl/``, ``constraints/``, ``tb/`` and the scripts that build the base stay at release 2.1. The changes of release 2.2 are ``eco/upd_hold.patch``, with its points and its splice, and ``eco/upd_hold.bench.patch``, which make applies to a copy in ``build/r22/src``. The stage, the 2.2 sign-off and the 2.2 benches read the copy.
     - ``make signoff`` from a clean checkout, which rebuilds the 2.1 base to the same DEF and applies the change
   * - K3
     - Spare flip-flops have no reset. A hold flag left in a stage across a core reset would keep ``upd_ready`` low after the reset, and at power-up the stages start unknown.
     - minor
     - The flag has no more stages than the minimum length of ``rst_n`` clears. ``rst`` lasts at least five edges, one for the decode and one for each of four stages, so the flag is 0 at the first edge after the reset. This takes the whole of the minimum length ("Minimum lengths" in the plan).
     - The core resets of ``+test=update_stream`` while the hold stands, at the minimum length, which hold ``upd_ready`` to the first-handshake rule (``make r22-bench``, and on the netlists in ``make signoff``), and the four-state check of the 2.2 sources and netlist in ``make signoff``. No run resets for less than the minimum length.
   * - K4
     - The flag crosses about 430 um from the hub to the north end. Driven in one cycle it would rest on spare buffers where the groups stand, and the first clock-tree trial kept only 6 ps on a 450 um spine crossing with six ``BUFx2`` at 889 ps, so one cycle is uncertain at 800 ps.
     - minor
     - The flag travels through four spare flip-flops as pipeline stages, and the interface gives the cycles that they add.
     - The timing of the 2.2 top, the bank budgets in all eight contexts and flat timing on the 2.2 views in ``make signoff``, and the edges checked by ``+test=update_stream``
   * - K5
     - The drain waits on the table side's answers, on ``tbl_req_ready`` and on the response ports taking releases. A chip that makes any of them wait on the update port deadlocks once the update port is held, and a response port held not ready holds the update port for as long.
     - minor
     - The integration notes give the rule and its consequence, and the interface states the bound's conditions.
     - The integration notes ("Invalidate-all and the update port"). This is a rule for the chip, which the block's own runs cannot show.
   * - K6
     - A bench that checks only that the sweep starts within the bound passes a copy that holds ``upd_ready`` through the whole invalidate-all.
     - minor
     - The benches check the edges of the fall and the rise of ``upd_ready``.
     - ``make r22-mutants``, whose copies that drop the hold and that keep it through the whole invalidate-all must each fail ``+test=update_stream``
   * - K7
     - A master that holds ``axi_bready`` low takes the write response of the invalidate-all after ``upd_ready`` has fallen, so a fall counted from the write response cannot be checked.
     - minor
     - The interface counts the fall from the write handshake of the command.
     - ``+test=update_stream``, which counts the fall from the write handshake
   * - K8
     - A ``WAY_MASK`` write during the drain makes the bank sweep the enabled way through its 256 sets before the invalidate sweep, which the bound did not count.
     - minor
     - The bound adds 300 cycles for a ``WAY_MASK`` write whose handshake comes during the drain.
     - The ``WAY_MASK`` case of ``+test=update_stream``, against the bound with the 300 cycles
   * - K9
     - The protocol model of the bank's messages has no rule for updates during the drain.
     - minor
     - The message model gains the rule that no update is sent during the drain, and a check that every step of the drain lowers the work left at the command, so that the sweep starts within a bound whatever the update source offers.
     - ``make model``, whose mutations 8 (updates taken during the drain, as in release 2.1) and 9 (an update taken before the hold lost) must fail with "drain outlasts its bound" and "older than an applied update"
   * - K10
     - The stage's top rules took the bank's views from the bank's qualification change, so the 2.2 top would be timed and merged over a bank that is not released.
     - minor
     - The top's change is timed and signed off over the base bank's views.
     - The top's sign-off of release 2.2 in ``make signoff`` (``signoff/rmc_top-2.2.toml``), which reads the base bank's views and sign-off report

The review confirmed that release 2.1 starves the sweep, because an update keeps its bank busy for
about ten cycles and eight banks reached in turn every 16 cycles cover every cycle, and that the
hold removes the fault. It found no fault in the following. The dispatch's wait after the skid buffers empty covers the arrival
of the last update accepted before the hold in the banks' ``idle``, and an update accepted after
the sweep starts reaches its bank after the bank's sweep has begun. The order of updates, fills
and answers, ``UPD_SEQ``, the barrier of applied updates and the limit of 15 unapplied updates are
unchanged. The block cannot deadlock inside, because a bank's ``idle`` never depends on the update
port. A second invalidate-all outside the run state is ignored. ``CTRL.ENABLE`` at 0, core resets,
register-domain resets and a term on the ``D`` side, which leaves the ``upd_ready`` output path
unloaded, were checked as well, and the spare buffers and flip-flops along the spine and at the
north end are enough for the route.

Findings on release 2.1 closed in release 2.2
---------------------------------------------

Two weaknesses left open at the sign-off of release 2.1 are closed in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The metal-only stage repaired hold with spare buffers but had no setup repair. A first top change of its qualification, a copy of ``wr_held_q`` feeding ``cmd_req_q``, took a path from ``reg_clk`` to ``clk`` from +15.8 ps to -17.1 ps of setup, and the stage could only fail it.
     - minor
     - After the reroute, a changed net that misses the stage's slew target, or carries the longest wire of a path of the change short of its setup margin, gets free spare ``BUFx4`` or ``BUFx2`` cells spliced in, and the touched nets are routed again, for a few rounds (plan, "New edits of the metal-only stage").
     - ``make metal-qualify-route-setup``, whose term in one cycle about 345 um up the spine setup repair alone must buffer, the slew repair of ``make metal-qualify-route``, and the change of release 2.2 in ``make signoff``
   * - L2
     - The count of untimed endpoints passes over an input whose every arc a constant switches off, as at the read path's gates beside the revision's tie-low cells. The small clock-gate test had no case of that kind, so a count that passed over an input left without a path for another reason would not have been seen to fail.
     - minor
     - ``tests/icg_shift`` gains a case that must pass, a read mux whose input a tie cell switches off, and one that must fail, a register behind an open input.
     - ``make check-icg-shift``, which must pass with ``read_mux/A2`` switched off by the tie (a count without the rule for switched-off inputs reports that pin), and ``make check-icg-shift-bad``, which must report ``open_stage/D`` as an endpoint without a setup or hold check

Review of the change for release 3.0
------------------------------------

Release 3.0 is a new base with the function of release 2.2 in its sources, and power and area
recovered against the 2.2 layouts (plan, "Release 3.0 new base"). The change was reviewed like
the plan, against the requirements and the plan, by working cases through it with the kit's SRAM
model for the figures. No serious fault was shown. The step 1 baselines are recorded from the
signed-off 2.2 layouts (``make baseline-22`` and ``make power-breakdown``), and the step 2 runs
hold the 3.0 layouts to them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Release 3.0 builds a new clock tree, adds register clock gates and changes the clock plan between the levels. The hub's mean ``clk`` arrival at the port registers moves, and every path of the chip to the block's neighbours, balanced against the figure of release 2.2, moves with it. Nothing held the published arrival.
     - minor
     - Each clock's mean arrival at the port registers stays within 10 ps of release 2.2 at SS and at FF, or it is published again in the integration notes and the release notes.
     - The arrivals of the 2.2 layouts in the step 1 record (``make baseline-22``: ``clk`` 382.9 ps at SS and 253.4 ps at FF, ``reg_clk`` 357.2 ps and 200.6 ps, as the sign-off measures them) against the sign-off of the 3.0 top. The recovery check of ``make signoff`` passes a clock that moved 10 ps or less, and holds a figure that moved further to the column that the integration notes ("Clock arrival by corner") publish for release 3.0, within 0.05 ps. The release layouts, a clean build of commit e6997fc, bring ``clk`` to 382.2 ps at SS and 253.7 ps at FF, within 1 ps of release 2.2, and ``reg_clk`` to 378.0 ps and 214.1 ps, 20.8 ps and 13.5 ps later, so ``reg_clk`` is published anew. The candidate layouts of commit c305b3e, which synthesis built without port budgets, had moved ``clk`` 10.3 ps at SS and ``reg_clk`` 28.1 ps.
   * - M2
     - Taking about 982 hold buffers that are not SLVT cells out of about 17,000 top cells multiplies the top's SLVT share by about 1.06, so a share near 35% would cross the limit.
     - minor
     - Each level's SLVT share is part of the step 1 baseline, and the share is reported and held within 35% at each level of release 3.0.
     - The SLVT share of each 2.2 level in the step 1 record (``make baseline-22``: 3.78% of the bank's cells, 17.82% of the top's, 6.13% of the die), and the share of each 3.0 level in the step 2 sign-off and ``make check-targets``. The 2.2 top has 37,470 cells, so taking out 982 buffers raises its share by a factor of 1.027 and taking out all 3,406 on the banks' pins by 1.100 (19.60%). The release layouts of 3.0 hold 2.55% SLVT cells in the bank (573 of 22,439), 21.11% at the top (7,329 of 34,719) and 5.56% of the die, counted in their final layouts, and the recovery check of ``make signoff`` holds each within 35%.
   * - M3
     - A clock gate in front of each SRAM whose delay is absorbed by a later SRAM clock keeps the margin of the path to E5, but every SRAM input (8 address bits, ``ce``, ``we`` and 64 data bits) loses that delay against the model's 50 ps of hold at FF, about 296 hold cells a bank.
     - minor
     - The enable into the gate, the paths into the SRAM pins (E3 to E4) and the path from the SRAM clock pin to the E5 registers (E4 to E5) each keep their 2.2 setup margin at SS and hold margin at FF without added hold cells.
     - The margins of E3 to E4 and E4 to E5 of the 2.2 bank in the step 1 record (``make baseline-22``: E3 to E4 +93.9 ps setup at SS and +22.7 ps hold at FF, E4 to E5 +112.3 ps and +176.9 ps, the clock gates' enables +77.0 ps and +101.7 ps), and the same figures of the 3.0 bank (``make baseline-30``, run record "Baselines of release 3.0"), which the recovery check of ``make signoff`` holds to those of release 2.2 within 10 ps with no more hold cells on SRAM pins. The release layouts of commit e6997fc keep E3 to E4 at +132.1 ps and +20.1 ps and the SRAM gates' enables at +159.7 ps and +100.6 ps, but E4 to E5 falls to +89.7 ps of setup at SS, 22.6 ps below release 2.2, on the read path through the tag check, and the hold repair put 5 cells on SRAM pins, one or two on the ``ce_in`` pin of each way, where release 2.2 had 2. The fix therefore does not hold in full on the release layouts, and both items stand open in the recovery check with their reasons (``runs/recovery-open.txt``). The SRAM clock pins arrive within 7.6 ps of release 2.2 at FF, and the setup lost on E4 to E5 lies in the tag check behind ``rd_out``, 377.3 ps on the worst path against 351.6 ps (run record "Baselines of release 3.0"). The cause of the hold cells was not analysed. The candidate layouts of commit c305b3e, which synthesis built without port budgets, had kept +99.7 ps on E4 to E5 and put 11 hold cells on SRAM pins.
   * - M4
     - With the change in ``rtl/``, applying ``eco/upd_hold.patch`` fails or applies twice, so the 3.0 build breaks.
     - minor
     - ``eco/`` holds no patch of release 2.2 at release 3.0, and release 2.2 is rebuilt from its own commit (0cf3ca0).
     - The removal of both 2.2 patches from ``eco/`` with the change folded into ``rtl/`` and ``tb/``, and ``make signoff`` at release 3.0, which builds both levels from the sources. ``make signoff`` in a clean clone of commit e6997fc, with no ``eco/`` folder, builds both levels of the release from the sources, and both sign-offs pass.
   * - M5
     - The bank's inputs (row tap to bank) and outputs (bank to the row tap's return registers) are the same short path in opposite directions. Skew that the top's tree takes from the input hold paths is given to the output hold paths, so hold buffers come back on the return side at the top.
     - minor
     - The cause is fixed where it lies, and not by moving skew from one direction to the other. As first planned, that was inside the bank (an earlier branch of its tree for the registers concerned) or in a row-register branch of the top that tracks the bank's tree across SS and FF. Step 1 found the cause in the top's padding rule, so each bank output's budget states the bank's least clock-to-output at FF, the bank is closed to it, and the top's padding rule and budget check count it. The clock tree and route stages report the hold slack in both directions in all eight contexts.
     - The hold slack at FF of the bank's inputs and outputs at the row taps in all eight contexts in the step 1 record (``make baseline-22``), and the clock-tree and budget runs of step 2. The step 1 power record (run record "Release 2.2: where the power goes") finds 3,387 of the 3,406 hold buffers on the banks' pins on their outputs and 19 on their inputs, so in the 2.2 layouts the case runs the other way, and the fix must take the skew off the output side without giving it to the inputs. Flat hold at FF through the bank inputs is +45.0 to +77.9 ps and through the outputs +54.2 to +66.5 ps in the eight contexts, with the buffers in. In step 2 the least clock-to-output is 45 ps. The release top holds 197 padding buffers on the banks' pins, 149 on the outputs of ``u_bank3`` and ``u_bank1`` and 48 on the inputs of ``u_bank6`` and ``u_bank7``, and its own hold repair put 151 more on bank outputs (348 in all, run record "Release 3.0: where the power goes"), and every bank keeps a hold margin in both directions in all eight contexts at the clock tree and route stages (table below). ``make check-budgets``, which times the top in the router's timer on its own extraction, passes all eight banks in both modes, with least margins of +33.7 ps setup and +9.8 ps hold (the generated table "Bank port budgets"). The candidate layouts of commit c305b3e had held 24 padding buffers.

The hold margins of finding M5 are the flow's own, reported by the top's clock tree and route stages
of the release layouts for each bank against the bank's budgets at FF, after each stage's padding.
The budget margins are those of ``make check-budgets`` on the finished top. The clock tree stage
put 75 padding buffers in and the route stage 122.

.. list-table:: Bank pins of the 3.0 top in their eight contexts, in ps
   :header-rows: 1

   * - Bank
     - Output hold at FF, clock tree
     - Input hold at FF, clock tree
     - Output hold at FF, route
     - Input hold at FF, route
     - Least budget margin, hold at FF
     - Least budget margin, setup at SS
     - Padding buffers, outputs and inputs
   * - ``u_bank0``
     - 34.0
     - 36.4
     - 20.6
     - 42.2
     - +31.2
     - +76.0
     - 0, 0
   * - ``u_bank1``
     - 32.9
     - 38.3
     - 20.1
     - 43.3
     - +30.4
     - +75.2
     - 4, 0
   * - ``u_bank2``
     - 38.5
     - 29.7
     - 25.5
     - 39.7
     - +27.4
     - +33.7
     - 0, 0
   * - ``u_bank3``
     - 20.1
     - 51.9
     - 20.0
     - 62.0
     - +33.6
     - +42.0
     - 145, 0
   * - ``u_bank4``
     - 31.5
     - 30.5
     - 23.1
     - 36.5
     - +28.7
     - +91.6
     - 0, 0
   * - ``u_bank5``
     - 32.5
     - 33.0
     - 25.2
     - 38.1
     - +25.6
     - +85.2
     - 0, 0
   * - ``u_bank6``
     - 66.1
     - 20.3
     - 56.9
     - 20.7
     - +9.8
     - +84.7
     - 0, 41
   * - ``u_bank7``
     - 62.1
     - 20.9
     - 55.4
     - 20.9
     - +9.8
     - +48.8
     - 0, 7

The top's tree gives the clock pins of ``u_bank0`` and ``u_bank1`` and their row's return
registers a common path down to the third level of the tree (``clkbuf_3_1__f_clk``), and so it
does in rows 2 and 3 (``clkbuf_3_0__f_clk``). In row 1 the return registers of ``u_bank2`` and
``u_bank3`` part from the banks' path one level higher: the banks hang under
``clkbuf_3_1__f_clk`` and all 240 registers under ``clkbuf_3_0__f_clk`` (traced in the top's final
netlist). ``u_bank2`` has its clock delayed by one buffer and takes no padding, while ``u_bank3``
takes 145 buffers on its outputs. The flat baselines find the return registers of ``u_bank3``
clocked 18.6 ps after the bank's edge at FF, against 3 ps or less for ``u_bank0``, ``u_bank1``,
``u_bank4`` and ``u_bank5`` (run record "Baselines of release 3.0"), so the parting in row 1 is the
likely cause of most of the padding. It was not confirmed by a run with a common path.

The review found no fault in the following. The kit's SRAM model charges 1.345 pJ on each edge of
the SRAM's clock pin whatever ``ce`` is, 3.36 mW an SRAM at 1.25 GHz and 107.6 mW for the 32. A
bank sees about 0.23 lookups a cycle on the workload run, so each SRAM's enable is high about a
quarter of the cycles. The function holds with gated SRAM clocks, because read data is used only
at the next edge and an enable made a stage early only adds edges with ``ce`` at 0, and ``shift``
keeps the SRAMs clocked as in release 2.2. In the folded hold a minimum ``rst_n`` clears the four
stages and the decode, the fall at H + 10 and the rise at S + 6 are those of release 2.2, and a
register-domain reset alone does not touch the stages. The port budgets at 800 ps, the IR split
with each SRAM still counted at 3 mW, and the frozen outlines and pins were checked as well.

Case K3 of release 2.2 is closed in release 3.0, since each stage of the hold is a register on the
core reset and the minimum length of ``rst_n`` again leaves a margin of 2 cycles.


Review of derivative W (release 3.0W)
-------------------------------------

Derivative W lays the sources of release 3.0 out again for a second chip's wide L (plan,
"Derivative W (release 3.0W)"). It was reviewed like the plan, against the requirements and the
plan, by working cases through it. Two serious and five minor faults were shown, each fixed in the
plan. The last column gives the run that covers each fault, with the trials of W and the release
run of 3.0 and 3.0W (``make signoff`` in a clean clone of commit 0e6df79) where they have shown it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - W's bank keeps 3.0's outline, so with only the outline taken from settings every value that makes W's bank different (pins on the south edge on M5, ``clk`` at mid-width, the SRAM row of MY and R0 pairs) would sit in the scripts that 3.0 shares, and so would the top's (MX for MY, the pin edges, the notch's corner, the trunk's layers). Either W's bank comes out as 3.0's, or the change for W edits 3.0's scripts, which a digest notices only afterwards.
     - serious
     - Every value that differs lives in each level's floorplan settings. 3.0's literal values move there first, in a commit of their own, with 3.0's placed and final DEFs unchanged. The digests of a clean build of 3.0's release sources are kept in ``runs/release-3.0.digests``. CI compares the placed bank's digest and ``make signoff`` the final ones.
     - ``make check-digests-placed`` in CI, ``make check-digests`` in ``make signoff``, and ``make check-digests-bad``, which must fail on a copy of the placed DEF with one character changed. The script behind these targets passes the three DEFs of the release run of commit e6997fc and fails such a copy of its placed bank DEF (digest 05de26c3 against cc14344d). After W's levels joined the tree (commit 7821866), ``make check-digests-placed check-digests`` gave the three digests of the release.
   * - W2
     - With W only under ``make signoff-w``, a W bank that misses its IR drop or a budget in an MX context leaves ``make signoff`` passing while the README calls the repository signed off.
     - serious
     - ``make signoff`` signs off all four levels with 3.0's digest check. ``make signoff-30`` and ``make signoff-w`` are subsets, and the README's targets table gets a column for W.
     - ``make signoff`` from a clean checkout at W's release, which must give SIGNOFF PASS at ``rmc_bank``, ``rmc_top``, ``rmc_bank_w`` and ``rmc_top_w`` and pass the digest check. The release run of 3.0 and 3.0W, in a clean clone of commit 0e6df79, gives SIGNOFF PASS at all four levels, passes the digest check and its bad case, and passes 32 of its 32 steps.
   * - W3
     - A spine of 36.072 um is 133.6 rows. At 133 rows the upper bank (R0) starts on an odd row, and its bottom ``VSS`` rail meets the spine's ``VDD`` rail along the shared edge.
     - minor
     - The spine is 134 rows (36.18 um, y from 105.3 to 141.48 um) and the die 246.78 um tall. A taller spine keeps an even row count.
     - ``make rmc_top_w-check-floorplan``, which holds each pair's two banks an even row count of 134 to 148 rows apart, and ``make rmc_top_w-check-floorplan-bad``, which moves ``u_bank7`` up one row and must fail on that gap. In the release run every pair stands 140 rows (37.8 um) apart, and the moved copy fails with 139 rows, not an even count.
   * - W4
     - 3.0's spine runs north on M3, M5 and M7 and W's east on M2, M4 and M6 at the same pitches, but M2 carries the followpin rails. The review first assumed that 3.0's spine also used M7 over the banks, which W would lose. A clean build of 3.0's release sources routes 1,158 nets across the foot of its spine (505 on M3, 411 on M5, 242 on M7) and none over the banks, so W loses only about 6% of the free tracks.
     - minor
     - Global route of W's first placement sets the spine's height between 134 and 148 rows, and the bound on W's die allows 148 (130,800 um² against 128,757 um² as planned).
     - The congestion report of the global route in ``make rmc_top_w-route`` (``reports/route.congestion.rpt`` of ``build/rmc_top_w``). Counted again on the final DEF of the release top (plan, "Spine tracks"), 1,158 wires of 1,156 nets cross the spine at y = 150 um and 1,219 at its busiest height, none over a bank. With the top's supply straps counted, W has 7.1% fewer clear tracks than 3.0, and the busiest height of 3.0 would fill 60% of W's at 134 rows. Global route of W's first placements over the bank abstract cut to its outline counted 522 gcell edges over the adjusted capacity at 134 rows and 2 at 140, against 15 on 3.0's top, so the spine is 140 rows (run record "W's top: floorplan, first trials and the full pass").
   * - W5
     - The SRAMs' pin edges run across the bank's pin edge in W, so their pins stand 63 to 105 um from it (55 and 87 um for the two columns in 3.0), and the compare logic sits at the lower end of the 42 um pin edges, which adds up to about 21 um to E4 to E5 after the SRAM's 240 ps read.
     - minor
     - The plan states the distances, and E3 to E4, E4 to E5 and E5 to E6 are taken from W's first placed trial against 3.0's baselines. The SRAMs stand in R0 and MY only, so their read data take the lowest 18 um of the row, next to the compare logic, and the address, enables and clock the top 4 um (plan, "Bank floorplan of W").
     - ``make rmc_bank_w-named-paths NAMED_STAGE=place`` against the baselines of release 3.0 (E3 to E4 +132.1 ps of setup at SS and +20.1 ps of hold at FF, E4 to E5 +89.7 ps and +173.4 ps). The bank's named paths gained a group for E5 to E6, which the baselines lack. At placement W keeps +120.1 ps on E3 to E4, +77.5 ps on E4 to E5 and +84.9 ps on E5 to E6, against +103.2, +75.6 and +100.2 ps on a clean build of 3.0 (run record "rmc_bank_w: layout of the wide derivative's bank", commit c8b1c21), and the sign-off of W's bank reads E4 to E5 at +112.9 ps.
   * - W6
     - W's caps on cell area, 3,908 um² a bank and 5,066 um² at the top, were looser than 3.0's goals of 3,841.5 um² and 5,050 um², while the plan said that W's targets are 3.0's.
     - minor
     - Power takes the lower figure (20.65 mW a bank, 181.6 mW the block). The top's cells keep 3.0's goal of 5,050 um². The bank may grow 2% to 3,908 um², with the reason stated (longer paths from the SRAM pins to the bank's pins, and the customer bounds the bank's outline, which W keeps).
     - ``make signoff-w`` with these goals, which ``signoff/rmc_bank_w.common.toml`` and ``signoff/rmc_top_w.common.toml`` hold. The sign-offs of the release run (clean clone of commit 0e6df79) pass them with 20.106 mW and 3,741.2 um² in the bank and 177.17 mW and 4,799.3 um² at the top.
   * - W7
     - The description of the slot put the table side south of a slot that stands at the die's south edge.
     - minor
     - The slot lies with the transaction layer to the west, the table walker and the register bus below it, and the migration engine to the east.
     - None, since the fix is a correction of the plan's text

The review found no fault in the outline arithmetic, the notch and the hub, the spine's distance to
the farthest pair (441.8 um from the hub's edge against 449 um in release 3.0, so 9 cycles need no
added stage), the bank's 346 pins besides ``clk`` on its 103.572 um south edge, the crossing of the
top's M7 straps over the banks' M6 pins, and the SRAM row (97.12 um). On the release top of 3.0 the
north edge lies 449.01 um from the hub's edge (y = 79.92 um) and the far edge of row 3's banks
448.74 um, and row 3's taps reach 430.1 um. W's east edge lies 441.83 um from the hub's edge.

Working the plan's sizes into the specification showed three more faults, which the plan now fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WS1
     - The bank's abstract of release 3.0 obstructs M1 to M6 from 0.023 um below its south edge to 0.023 um above its north edge. With W's pins on the south edge on M5, the obstruction reaches past every pin into the spine, so each wire that joins a pin from the spine overlaps it. Each W bank also stands flush with the top or bottom edge of the die, which the obstruction crosses.
     - serious
     - W's bank abstract is cut to the bank's outline, as the top's abstract is cut to its L, and keeps the supply shapes beyond it (the via stacks where the straps meet the edge rail) as obstructions of their own. Two clearance rows instead would make the die 0.54 um taller and limit the spine to 146 rows under the bound.
     - No check of the abstract itself. The routing, LVS and DRC checks of the sign-off of W's top, over the banks' pins, which pass in the release run (DRC on 265 of the die's 1,325 windows). Over the uncut abstract the router left 4,009 violations, M5 and M6 shorts at every bank edge (run record "W's top: floorplan, first trials and the full pass").
   * - WS2
     - 3.0's rule for the channels, the largest pitch on the grid that leaves at most 10 um, gives 9.612 um channels on W's grid of 0.432 um and a die 523.044 um wide. At 148 spine rows its box is 131,054 um², over the bound of 130,800 um².
     - minor
     - W's channels are 9.18 um, a pair pitch of 112.752 um, and the die is 521.748 um wide.
     - ``make rmc_top_w-check-floorplan`` (channels at most 10 um), and the die area goal of ``signoff/rmc_top_w.limits.toml`` in ``make signoff-w``, which fails a box over 130,800 um²
   * - WS3
     - The bank's own M5 straps (pairs of 0.12 um at 5.4 um) reach its south edge and leave 1,958 of its 2,158 M5 tracks. 347 pins at 3.0's spacing (0.24 um, groups 1.44 um apart) then run to between 102.0 and 103.5 um, past the 1 um that 3.0's pin script keeps free at the end of the edge.
     - minor
     - The pins stand four tracks (0.192 um) apart, each centre at least 0.144 um from a strap's edge, from 9.0 to 95.244 um.
     - W's bank floorplan, which stops with an error when a pin group passes the end of its edge, ``make rmc_bank_w-check-floorplan`` (347 pins on the south edge on M5, in 3.0's group order), and ``make rmc_bank_w-check-floorplan-bad``, which moves the first update pin past the other groups and must fail on the order

Findings on release 3.0 closed in releases 3.0.1 to 3.0.3
---------------------------------------------------------

Two faults of release 3.0, one in the dispatch of the plan and one in the top's clock-tree stage,
are closed in release 3.0.1 at both outlines. A third case, found while testing the first, is
closed in release 3.0.2 at both outlines, and a fourth, found by reasoning on the fix of the
third, in release 3.0.3 at both outlines.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Response port 0 held not ready. Port 0 sends 18 hits over the eight banks; 16 are dispatched on its credits and 2 stay in its skid buffer. Port 1 then sends a hit for the 18th page and one for a third bank: port 1's head waits behind port 0's older request for its page, which waits for a credit that only port 0's response handshakes give back, so port 1 answers nothing until port 0 is let go.
     - serious
     - A port takes a request only while its response credits cover every request in its skid buffer and the one it takes, so no request waits there for a credit (plan, "Dispatch"; interface, "Request ports"). A port whose response port is held takes 16 hits.
     - ``+test=release_starve``, its held-port case with each port held in turn: 16 of 18 hits taken, and ten hits on the other port each answered 9 cycles after their handshakes. It fails on release 3.0.
   * - F2
     - The top's clock-tree and global-route stages judged every bank input against 370 ps and every output against 340 ps. ``u_bank2/upd_entry`` read -34.8 ps of setup where the budget check gives +75.2 ps against 480 ps, and the bank's clock was delayed for it.
     - minor
     - The stages read each pin's budget from its group in the bank's sign-off files, with the reader that the budget check uses.
     - The top's stage logs, and ``make check-budgets`` in all eight contexts on the layouts of release 3.0.1
   * - F3
     - Response port 0 held not ready while port 0 sends 40 misses to bank 3. Their fills arrive, but their releases cannot leave, so bank 3 keeps few free parked entries and holds. Port 1's hit to bank 3 then waits in its skid buffer until port 0 is let go, and every port-1 request behind it too.
     - serious
     - Release 3.0.2: an entry budget for each port in each bank (plan, "Entry budget"; interface, "Request ports"). A port takes a request only while its requests in every bank, each counted as two entries until it is known to have led its group, stay within 28 of the 40 entries, three under the bank's hold. A held port's requests then never make a bank hold alone, and up to two requests of the other port that wait behind them for their page never make it hold either. A held port takes 36 misses of new pages of one bank with their fills 30 cycles after their reads.
     - ``+test=release_starve``, its held-port-parked case with each port held in turn: six hits of the other port answered 9 cycles after their handshakes behind 36 misses of the held port, then behind two of its requests waiting for the held port's with the fills held, then beside 14 requests of the held port that joined its groups. It fails on release 3.0.1 with 38 errors, and with every lookup counted as one entry with 14.
   * - F4
     - Found by reasoning on the fix of F3. Response port 0 held not ready with 28 entries of bank B in use by its requests, as its budget allows. Port 1 sends three or more requests for pages whose older request waits for port 0, each joining its page's group behind it. They keep three entries of bank B in use, the bank holds, and port 1's other requests for bank B wait until port 0 takes answers.
     - minor
     - Release 3.0.3, in the bank's miss buffer: a group's requests are linked in acceptance order for each port, and a request is released only when it heads its own port's list and no older request of the other port for its page is still in the bank. A bank that has shown a release pending for a port for 32 cycles with no turn for it passes that port, and every request of the other port whose fill has come is then released before that port's older requests (plan, "Releases and the response register"; interface, "Where requests meet"). The entry budget and its figures are unchanged, so such requests can still bring the bank to its hold, but only until their fills have come and the bank has passed the held port.
     - ``+test=held_port_behind``, also at the end of ``+test=release_starve``, with each port held in turn: the held port takes 27 of 72 misses of new pages of bank B in 60 cycles and 36 by cycle 960, the other port sends 4 and then 14 requests that join the held port's groups, and then hits for cached pages of bank B and bank C. The hits are answered 9 cycles after their handshakes, and the requests behind the held port's within 100 cycles of their fills, while the held port stays held. It fails on release 3.0.2 with 46 errors. In the second phase of the held-port-parked case the other port's two requests behind the held port's must be answered within 300 cycles of the fills being let through while the held port stays held. The assertion ``wait_on_parked`` checks in every bench run that the older request of the other port that a request waits for is parked in the same group.
