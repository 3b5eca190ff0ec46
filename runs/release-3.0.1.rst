Release 3.0.1: the dispatch repair and the top's clock stage, at both outlines
==============================================================================

Release 3.0.1 mends two faults of release 3.0 and lays out both tops again: the 3.0 outline's
``rmc_top`` and W's ``rmc_top_w``. The banks' sources, settings and layouts are untouched, and
their final DEFs are byte for byte those of release 3.0 and 3.0W (``runs/release-3.0.1.digests``).
Every layout figure below is from a build of the named commit on this machine, with the flow's
final timing from OpenROAD's extraction in the stage itself unless the text says "open timer"
(``make LEVEL-final-timing``, one corner a session, as the sign-off reads them).

The dispatch fault
------------------

A request waited in its port's skid buffer for a response credit, and those credits come back
only when the port's response handshakes take answers. The dispatch also holds a head while the
other port's skid buffer holds an older request for the same page. With response port 0 held not
ready, port 0 took 18 hits: 16 were dispatched on its credits and 2 stayed in its skid buffer.
Port 1's request for the 18th page then waited behind port 0's older request, and every port-1
request behind it with it, until port 0 was let go.

The bench's new held-port case, at the end of ``+test=release_starve`` and also alone as
``+test=held_port``, holds each port in turn. The held port must take exactly 16 of 18 hits, and
the other port's hit for the 18th page, a hit for a third bank and eight more must each be
answered 9 cycles after their handshakes while the port is held. On the sources of release 3.0
(the commit before the repair, with the bench of the repair) it failed with 22 errors: 18 hits
taken on each held port, and none of the other port's ten answered within 100 cycles. With the
repair it passes, and so do all twelve runs of the bench, with a hit latency of 9 from every bank
and 1,863 lookups per 1,000 cycles.

The repair keeps an ingress's ``ready`` low unless its port's credits after the cycle, with their
returns, exceed the requests in its skid buffer and the one taken in the cycle. A dispatch takes
a credit and an entry alike, so every request in a skid buffer holds a credit, which the
assertion ``credit_covers_skid`` checks in every run.

While testing the repair a second case came up: the held port's misses give their credits back
once parked, so the port goes on taking misses, and once they leave a bank few free parked
entries that bank holds until the held port takes answers. ``+test=held_port_parked`` sends 40
misses to bank 3 on the held port and then a hit to bank 3 on the other port, which is not
answered within 100 cycles on either port. The case stays open (Karakol-RMC design review,
finding F3), and the run stands outside the bench's twelve, which it would fail.

The clock stage's budgets
-------------------------

``bank_margins`` in ``flow/rmc_top/bank_pins.tcl`` took 370 ps for every bank input and 340 ps
for every output. The top's stages now take each pin's budget from its group in the bank's
sign-off files, with the reader that the budget check already used.

Layout runs
-----------

Each run below is a build of both tops over the unchanged banks, in the order in which they were
made. Padding is the pin padding of the top's clock-tree and global-route stages on the banks'
pins, repair the route stage's own hold buffers on them (``make check-padding``); the goal is at
most 340 padding buffers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - 3.0 top: final setup / hold (ps)
     - W's top: final setup / hold (ps)
     - Padding and repair on the bank pins (3.0, W)
   * - Release 3.0's sources and flow (5c0b62d), in a clean clone
     - +45.5 / +12.8
     - not built
     - 197 and 151, as in release 3.0
   * - The dispatch repair alone, the old budgets
     - +12.2 / +5.3
     - not built
     - 1,134 and 298
   * - The dispatch repair and the budgets by pin group
     - -13.6 / +11.5
     - not read
     - 1,215 and 312; 9 and 0
   * - The clock-tree stage also delays a bank's clock whose outputs come early
     - -2.4 / +6.0
     - -38.4 / +10.1
     - 9 and 167; 9 and 0
   * - The table port's pop register in a box beside ``tbl_req_ready``
     - +31.1 / +8.9
     - +15.3 / -0.9
     - not read
   * - The finishing stage's hold ECO (both tops set 5 ps). Both tops got SIGNOFF PASS with
       --record: 3.0 +44.4 / +10.1 ps, 178.57 mW, 4,972.1 um²; W +16.1 / +2.7 ps, 177.39 mW,
       4,923.7 um², IR drop 1.78%. Neither stands: W missed the padding goal.
     - +31.1 / +8.9, no ECO needed
     - +15.3 / +5.2 (open timer +16.1 / +2.7)
     - not read; 474 and 0
   * - The global-route stage delays a bank's clock too, up to two buffers in all (1d8f55b). Both
       tops got SIGNOFF PASS with --record: 3.0 +42.2 / +11.0 ps, 178.49 mW, 4,909.7 um²; W
       +36.2 / +4.2 ps, 177.31 mW, 4,863.5 um², IR drop 1.79%. W's budgets missed by 0.3 ps
       (below), so neither stands.
     - +38.8 / +10.9 (open timer +42.2 / +11.0)
     - +38.6 / +5.1 (open timer +36.2 / +4.2)
     - 0 and 17; 9 and 0
   * - The same, with each bank's global routes read after its new buffer's nets are routed
     - +3.1 / +9.3
     - +31.0 / +5.4
     - 0 and 17; 9 and 0
   * - The global-route stage adds one buffer at most (9484ed4)
     - +41.4 / +11.6
     - +17.5 / +5.3
     - 4 and 33; 82 and 1

With the dispatch repair alone the 3.0 top's clock tree came out with banks 0 to 3 early against
the row-tap registers that their outputs feed: their outputs missed the 20 ps hold target by up to
tens of ps while their inputs kept 45 to 70 ps of hold room, and the stages padded over a
thousand outputs. The clock-tree stage's rule that delays a bank's clock looked only at the
inputs' setup; it now also delays the clock of a bank whose outputs miss the hold target while
its inputs' hold and its outputs' setup keep a buffer's step (25 ps) of room. Release 3.0 had
kept its padding low partly by the misread budget, which delayed ``u_bank2``'s clock.

The worst path of both tops then ran from ``tbl_req_ready``, which arrives 445 ps into the 800 ps
cycle, into ``u_table_port.queue_pop_q``. The placer had put that register beside its only load,
the turn reservation, up to 400 um from the pin, with four or five slew buffers on the wire; it now
stands in a 6 um box 10 to 16 um inside the die from the pin. W's top then came out of detailed
routing with a shift path at -0.9 ps of hold (``u_dispatch.rel_pending_q[5]`` to a scan input of
``u_egress0.out_local_answer_q[13]``), where the route stage's repair on the global routes had left
every end at 13.5 ps or more. The finishing stage now mends such ends by a hold ECO on the routed
database, with a stop on any routing violation.

In the W build after the ECO the outputs of ``u_bank2`` and ``u_bank3`` read 22.5 and 21.2 ps of
hold after the tree, just above the target, and fell below it on the global routes, where their
inputs kept 63 to 65 ps; the global-route stage padded 465 outputs. The same clock-delay rule now
runs in the global-route stage as well, two buffers at most in all.

In that build W's ``u_bank3`` took two buffers on the routes and read +30.1 ps of input hold there,
and ``make check-budgets-w`` on the finished top failed it by 0.3 ps at ``u_bank3/lkp_page[23]``:
the routes read the inputs' hold up to 30 ps above the extracted figure. Routing the new buffer's
nets before reading the margins again moved the reading by 0.2 ps only, and cost the 3.0 top 39 ps
of setup through the extra legalization, so it was dropped. The stage now adds one buffer at most
(about 18 ps at FF), and pads what the outputs still miss; W's least budget hold margin is then
+15.2 ps at ``u_bank3/lkp_page[23]``.

Release run
-----------

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4 make signoff`` in a clean clone of commit 752e478 built all four
levels and passed all 33 of its steps, in 88 minutes, with SIGNOFF PASS at ``rmc_bank`` (30 checks),
``rmc_top`` (31), ``rmc_bank_w`` (29) and ``rmc_top_w`` (30) against the release bars. Every final
DEF equals its digest in ``runs/release-3.0.1.digests``, the banks' those of release 3.0 and 3.0W.
The tops' sign-off figures equal those of the --record runs of the same layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS / hold at FF
     - Power at TT
     - Cell area
     - IR drop
   * - ``rmc_top``
     - +45.4 / +9.6 ps
     - 178.62 mW
     - 4,945.9 um²
     - 1.55%
   * - ``rmc_top_w``
     - +33.8 / +5.0 ps
     - 177.45 mW
     - 4,924.4 um²
     - 1.78%

The project's checks in the same run: flat timing across both levels (``func`` +25.3 / +9.3 ps at
3.0.1, +33.8 / +5.0 ps at W; ``shift`` +4.66 ns / +9.3 ps and +4.64 ns / +5.0 ps), scan shift
through every chain, the four-state check, spare cover (every flip-flop within 23.14 um and
20.49 um of a spare group at the tops), the floorplan targets, SLVT shares (die 5.58% and
5.57%), the bank budgets in all eight contexts, the mutant proofs, the reset edge bench, the update
hold and its mutants, the clock gates' proofs, the published arrivals, and for 3.0.1 the power
breakdown, baselines and recovery targets. ``make handoff`` and
``make handoff-w`` on the run's build then gave 26 views and a manifest each, OPEN on one item
alone, the top LEF's missing ``OVERLAP`` geometry.

The verdict lines of ``rmc_top`` in that run (``build/signoff/rmc_top.log``); ``rmc_top_w``'s are
the same but for ``frozen``, which W's configuration does not ask for, and their times::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  frozen       4 of 4 items passed, 56 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  rtl          6 of 6 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 290 s
    PASS  crossings    3 of 3 items passed, 302 s
    PASS  parasitics   3 of 3 items passed, 384 s
    PASS  electrical   13 of 13 items passed, 384 s
    PASS  slack        36 of 36 items passed, 384 s
    PASS  corners      11 of 11 items passed, 384 s
    PASS  power        4 of 4 items passed, 525 s
    PASS  bench        16 of 16 items passed, 654 s
    PASS  constrained  19 of 19 items passed, 675 s
    PASS  clocks       16 of 16 items passed, 675 s
    PASS  exceptions   3 of 3 items passed, 675 s
    PASS  sdc          23 of 23 items passed, 675 s
    PASS  macros       7 of 7 items passed, 834 s
    PASS  coverage     3 of 3 items passed, 843 s
    PASS  routing      6 of 6 items passed, 902 s
    PASS  ir           2 of 2 items passed, 1063 s
    PASS  gatesim      24 of 24 items passed, 1139 s
    PASS  mutants      2 of 2 items passed, 2530 s
    PASS  drc          3 of 3 items passed, 2979 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults
