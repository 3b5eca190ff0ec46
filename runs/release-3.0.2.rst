Release 3.0.2: an entry budget for each port in each bank, at both outlines
===========================================================================

Release 3.0.2 mends the case that release 3.0.1 left open, in which a response port held not
ready stopped the other request port through a bank's parked entries, and lays out both tops
again: the 3.0 outline's ``rmc_top`` and W's ``rmc_top_w``. The banks' sources, settings and
layouts are untouched, and their final DEFs are byte for byte those of release 3.0 and 3.0W
(``runs/release-3.0.2.digests``). Every layout figure below is from a build of the named commit on
this machine, with the flow's final timing from OpenROAD's extraction in the stage itself unless
the text says "open timer" (``make LEVEL-final-timing``, one corner a session, as the sign-off
reads them).

The fault
---------

A held port's misses park and give their response credits back, so the port goes on taking them,
and their releases cannot leave once its release queue and response register are full. A bank
raises ``hold`` when at most 9 of its 40 parked entries are free, whichever port's requests hold
them, and the dispatch holds every head for that bank, so the other port stopped at its first
request for the bank, with every request behind it in its skid buffer, until the held port took
answers again.

The repair
----------

The dispatch keeps, for each port and bank, the port's lookups from their pop until they leave the
bank as a hit or as a release, and among them those that parked as the first request of a group,
from the bank's ``res_merge`` pin, which the top had left unconnected and which the row taps now
pass on as a lead flag per port and bank. A lookup weighs two entries, one once it is known to have
led its group: a request that joined a group can keep the group's entry in use after the group's
first request has left. A port takes a request only while every bank stays within the budget with
its skid entries for that bank, the request taken in the cycle and one more counted at two
entries each. The bank is unchanged (Karakol-RMC design plan, "Entry budget").

The budget was set from the workload run (``+test=workload``), the bench's other runs passing at
each value:

.. list-table::
   :header-rows: 1

   * - Rule
     - Commit
     - Lookups per 1,000 cycles
   * - Release 3.0.1, no budget
     - 79d6180
     - 1,863
   * - At most 15 lookups of a port in a bank, skid entries counted against every bank
     - before 441b77e
     - 1,793
   * - The same, skid entries counted against their own bank
     - before 441b77e
     - 1,821
   * - The same, limits of 18, 22 and 30 lookups (for comparison only; none bounds the entries)
     - before 441b77e
     - 1,865, 1,865 and 1,868
   * - Weighted budget of 30, 26, 24 and 20 entries, flags counted as they arrive
     - 441b77e (26)
     - 1,863, 1,860, 1,838 and 1,662
   * - Budget 26, the flags landed in registers first
     - 51cc473 without the budget change
     - 1,842
   * - Budget 28, the flags landed in registers first
     - 51cc473
     - 1,859

A limit of 15 lookups is the bound without the lead flag, since each lookup can keep two entries
in use; it cost too much throughput. With the lead flag the budget of 28 keeps 2 entries under the
hold for requests of the other port that wait behind the held port's for their page, where 26
kept 4; the lower throughput of 26 with registered flags decided it.

The bench
---------

The held-port-parked case runs at the end of ``+test=release_starve``, after the held-port case
of release 3.0.1, and alone as ``+test=held_port_parked``. Each port is held in turn, in three
phases: 48 misses of new pages of one bank with each fill 30 cycles after its read, then six hits
of the other port; 40 misses with the fills held, then two requests of the other port for the
pages of the held port's last two requests, two hits and a miss; and 20 requests of the held port
that join the other port's groups, after its release queue was filled from a third bank, then six
hits. Every hit of the other port must be answered 9 cycles after its handshake, and the held
port must take exactly 36, 27 and 14 requests.

On the sources of release 3.0.1 (commit 79d6180, with the bench of 51cc473) the run fails with 38
errors: the held port takes every request offered (48, 40 and 20), and each of the other port's
hits goes unanswered in all three phases on both ports (12, 4 and 12), as does its miss::

    ERROR cycle 5899: port 0 took 48 of 48 misses of bank 3 while its response port was held, expected 36
    ERROR cycle 5999: behind misses of new pages: port 1 hit 0 not answered while port 0 is held

With every lookup weighed as one entry (budget 28) the run fails with 14 errors, all in the joining
phase, where the held port's requests keep two entries each::

    ERROR cycle 8331: port 0 took 20 of 20 requests that join groups while held, expected 14
    ERROR cycle 8657: beside requests that joined groups: port 1 hit 0 not answered while port 0 is held

``check_high_chain`` of ``+test=update_burst`` parked thirty misses in a bank from port 1 alone;
one port can no longer park thirty in one bank, so it now parks fifteen from each port before the
three requests that take entries 30 to 32.

Layout runs
-----------

Each run below is a build of both tops over the unchanged banks, in the order in which they were
made.

.. list-table::
   :header-rows: 1

   * - Run
     - 3.0 top: final setup / hold (ps)
     - W's top: final setup / hold (ps)
   * - Budget 26 (441b77e)
     - +5.2 / +10.7 (open timer +3.9 / +12.0)
     - -5.5 / +10.4 (open timer -5.4 / +10.0)
   * - The room found from registers with and without the request taken, the push selecting
       (d6e5c0a)
     - -71.5 / +13.3 (open timer -69.4 / +13.1)
     - +19.8 / +8.3 (open timer +16.8 / +8.3)
   * - The row taps' flags landed in registers in the dispatch, budget 28 (51cc473)
     - +29.4 / +13.9 (open timer +44.0 / +13.4)
     - +19.8 / +9.6 (open timer +22.5 / +7.6)

At 441b77e W's worst path ran from ``req0_valid`` through the skid count's adder and the budget's
compare into ``u_ingress0.ready_q``; the room is now found for both cases from registers. At
d6e5c0a the 3.0 top missed by 56 ps from ``u_row3/ret_lead[3]`` into the dispatch's counts, where
the spine's wire from the top row ran straight into the counts' adders, and by 71.5 ps from
``rsp1_ready`` into ``u_egress1.rel_taken``, which the placer had drawn toward the dispatch behind
seven buffers; with the flags landed in registers neither path is among the worst.

The least budget margin of the 3.0 top fell from +46.3 ps (release 3.0.1) to +4.2 ps of setup at
``u_bank0/res_port``, and W's from +38.0 ps to +5.6 ps at ``u_bank3/way_mask[3]`` (``make
check-budgets``, ``doc/budgets.rst``); every bank passes in both modes. The route stage's hold
repair put 183 buffers on the 3.0 top's bank outputs, where 3.0.1's put 33.

Release run
-----------

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4 make signoff`` in a clean clone of commit bce9668 built all four
levels and passed all 33 of its steps, in 88 minutes, with SIGNOFF PASS at ``rmc_bank`` (30 checks),
``rmc_top`` (31), ``rmc_bank_w`` (29) and ``rmc_top_w`` (30) against the release bars. Every final
DEF equals its digest in ``runs/release-3.0.2.digests``, the banks' those of release 3.0 and 3.0W.
The tops' sign-off figures equal those of the --record runs of the same layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS / hold at FF
     - Power at TT
     - Cell area
     - IR drop
   * - ``rmc_top``
     - +44.0 / +13.4 ps
     - 178.01 mW
     - 5,279.6 um²
     - 1.13%
   * - ``rmc_top_w``
     - +22.5 / +7.6 ps
     - 177.34 mW
     - 5,183.7 um²
     - 1.77%

The project's checks in the same run: flat timing across both levels (``func`` +25.3 / +9.3 ps at
3.0.2, +22.5 / +7.6 ps at W; ``shift`` +4.68 ns / +9.3 ps and +4.66 ns / +7.6 ps), scan shift
through every chain (51,700 and 51,697 flip-flops), the four-state check, spare cover (every
flip-flop within 20.66 um and 19.82 um of a spare group at the tops), the floorplan targets, SLVT
shares (die 5.34% and 6.15%), the bank budgets in all eight contexts, the mutant proofs, the reset
edge bench, the update hold and its mutants, the clock gates' proofs, the published arrivals, and
for 3.0.2 the power breakdown, baselines and recovery targets. ``make handoff`` and ``make
handoff-w`` on the run's build then gave 26 views and a manifest each, OPEN on one item alone, the
top LEF's missing ``OVERLAP`` geometry. ``make budget-table``, ``make budget-table-w``, ``make
layout-picture`` and ``make layout-picture-w`` on the same build wrote the budget tables and the
README's pictures.

The verdict lines of ``rmc_top`` in that run (``build/signoff/rmc_top.log``); ``rmc_top_w``'s are
the same but for ``frozen``, which W's configuration does not ask for, and their times::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  frozen       4 of 4 items passed, 55 s
    PASS  crossings    3 of 3 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 206 s
    PASS  electrical   13 of 13 items passed, 206 s
    PASS  slack        36 of 36 items passed, 208 s
    PASS  corners      11 of 11 items passed, 210 s
    PASS  grid         7 of 7 items passed, 260 s
    PASS  lvs          7 of 7 items passed, 268 s
    PASS  macros       7 of 7 items passed, 433 s
    PASS  power        4 of 4 items passed, 530 s
    PASS  exceptions   3 of 3 items passed, 625 s
    PASS  clocks       16 of 16 items passed, 625 s
    PASS  constrained  19 of 19 items passed, 625 s
    PASS  sdc          23 of 23 items passed, 626 s
    PASS  rtl          6 of 6 items passed, 631 s
    PASS  ir           2 of 2 items passed, 780 s
    PASS  coverage     3 of 3 items passed, 810 s
    PASS  bench        16 of 16 items passed, 832 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  gatesim      24 of 24 items passed, 1281 s
    PASS  mutants      2 of 2 items passed, 2692 s
    PASS  drc          3 of 3 items passed, 3070 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults
