Release 3.0.3: the release order of a page across the ports, at both outlines
==============================================================================

Release 3.0.3 mends the case that release 3.0.2 left open, finding F4 of the design review, and
lays out all four levels again: ``rmc_bank`` and ``rmc_top`` of the 3.0 outline and W's
``rmc_bank_w`` and ``rmc_top_w``. The change is in the bank's miss buffer alone. Every layout
figure below is from a build of the named commit on this machine, with the flow's final timing
from OpenROAD's extraction in the stage itself unless the text says "open timer".

The fault
---------

A group's parked requests were one list in acceptance order across both ports, and only the head
of the list could leave. A held port's request at the head keeps its entry once its release queue
and response register are full, so the other port's later requests of the page kept theirs too.
With the held port at its entry budget (27 of a bank's entries in the bench), 4 such requests
brought the bank to its hold at 31 entries in use, and the other port's hits to that bank then
waited until the held port took answers.

The repair
----------

Each port's requests of a group form their own list, and a request also waits for the youngest
older request of the other port in its group, which it records as it parks. With both ports taking
answers a page is therefore still released in acceptance order across the ports. A bank that has
shown a release pending for a port for 32 cycles with no turn for it passes that port: the other
port's requests whose fill has come stop waiting for its older requests and leave first (Karakol-RMC
design plan, "Releases and the response register"). Releases still read the group's entry register
as they leave, so the ``UPD_SEQ`` rule is unchanged. A first version counted the pass with the
increment cast to the counter's width after the inversion, which inverted every bit of the widened
value, so the count ran down and passed at once; ``+test=update_race`` caught it with 8 errors of
same-page order across the ports.

The bench
---------

``+test=held_port_behind`` runs at the end of ``+test=release_starve`` and alone, each port held in
turn: the held port offers 72 misses of new pages of one bank, the other port sends 4 and then 14
requests for pages of the held port's 13th and later requests, and at cycle 960 two hits. On the
miss buffer of release 3.0.2 (commit dc1a3fd) it fails with 46 errors::

    ERROR cycle 1607: port 0 request 0 for page 105442af not answered while the older request of held port 1 waits
    ERROR cycle 1657: behind requests of the held port's pages: port 0 hit 0 not answered while port 1 is held
    ERROR cycle 2987: port 1 took 34 misses of bank 6 by cycle 960 while held, expected 36

With the repair the hits are answered 9 cycles after their handshakes and the requests behind the
held port's 42 to 56 cycles after their fills. With the pass counted to 128 cycles instead of 32
the case fails with 22 errors, and with an entry budget of 26 with 8.

``+test=update_race`` releases one page's group of 12 requests from each port in turn (161 cycles
from the first answer to the last), 12 from one port (25 cycles), and 6 from port 1 followed by 6
from port 0 behind 0, 7, 13, 15 and 19 misses of other pages parked with their fills held, in
banks 6, 3 and 5, and checks that the answers leave in acceptance order across the ports. It also
holds both response ports while 15 misses of each port are filled in bank 3, and fills banks 3 and
5 beyond their hold, so that entries up to 38 take requests. ``+test=held_port_behind`` ends with a
bank that passes a held port while a request of the other port behind it waits for its fill.

The sign-off's draw on the first version of these cases left mutants of the new logic alive. Each
is now killed: bank 90 and 108 in the sign-off's own mutant runs, the others by copies of the
miss buffer with the same change run in the simulator.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Case that fails on it
   * - bank 7
     - every waiting request's wait ended once its group is filled
     - the 6-and-6 groups, and the same-page order across ports
   * - bank 101, top 95
     - the wait of entry 25, or of entry 21 in bank 5, ended at once
     - the 6-and-6 groups behind 19 and 15 parked misses
   * - bank 90, bank 108
     - the wait of entry 6 ended at once; a wait ended by any release but its own
     - the bench of commit af8b046 and later, in the sign-off's mutant runs at the bank
   * - top 103
     - entry 14 of bank 7 passed while its fill has not come
     - the pass before the fill
   * - top 28
     - bank 3's next release for port 0 taking entry 37 with a lower one
     - bank 3 filled beyond its hold
   * - top 25
     - entry 37 of bank 5 in a group of index 32 or more
     - bank 5 filled beyond its hold

The bank 3 case puts a request of port 0 in entry 37 only because port 1 starts a cycle late and
the dispatch's alternation then falls that way, so a change ahead of it in the run can move it.

On the release commit the proofs of bank mutants 102 and 104 (105 and 107 in the draw) did not
finish on the new miss buffer. Runs of 23 to 37 minutes, and of 25 minutes with other
correspondence settings, did not finish, so each proof stopped at its limit of 1,200 s and failed.
Both pass since commit 878fa6e (section "make signoff on commit c754f41").

Layouts
-------

The record build (``SIGNOFF_RECORD=1 make signoff`` on the release sources with an empty build)
gave the figures of ``runs/signoff.csv`` and the digests of ``runs/release-3.0.3.digests``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS / hold at FF
     - Power at TT
     - Cell area
     - IR drop, worst rail
   * - ``rmc_bank``
     - +31.3 ps / +10.1 ps
     - 20.37 mW
     - 4,130.3 um²
     - 0.31%
   * - ``rmc_top``
     - +43.7 ps / +9.0 ps
     - 180.11 mW
     - 5,200.2 um²
     - 1.46%
   * - ``rmc_bank_w``
     - +28.7 ps / +10.1 ps
     - 20.29 mW
     - 4,057.4 um²
     - 0.46%
   * - ``rmc_top_w``
     - +44.7 ps / +3.1 ps
     - 179.83 mW
     - 5,198.3 um²
     - 1.51%

The bank's synthesis rose from 18,438 to 20,001 cells (5,519 to 5,863 registers), and the finished
bank's standard cells from 3,831.3 to 4,130.3 um², over the goal of 3,841.5 um², which rises to
4,141 um² (W's to 4,213 um², 2% over the 3.0 outline's bank). The synthesized bank fills 55.6% of
its outline, over the floorplan check's band of 53% to 55% around the 54% that fixed the outline at
RTL freeze; the outline is frozen, so the band's top rises to 56%. The record build's first sign-off
of both banks failed only the area goal, and both tops only ``levels``, which reads the banks'
verdicts.

The recovery check (``make check-recovery``) finds three targets missed, each listed in
``runs/recovery-open.txt``: E4 to E5 setup +84.2 ps at SS (release 3.0: +89.7 ps, 2.2: +112.3 ps),
E4 to E5 hold +165.6 ps at FF (2.2: +176.9 ps, 10 ps allowed), and 8 hold buffers on SRAM pins
(release 3.0: 5, 2.2: 2). The first two were met or listed in release 3.0; the hold margin is new.

Flat timing across both levels: ``func`` +31.3 ps / +9.0 ps (3.0.3),
+28.7 ps / +3.1 ps (3.0.3W); ``shift`` +4.64 ns /
+9.0 ps and +4.67 ns / +3.1 ps. The bank budgets pass in
all eight contexts, least margins +52.9 ps / +11.7 ps (3.0.3) and
+28.7 ps / +19.4 ps (3.0.3W) in ``func``.

Release run
-----------

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4 make signoff`` in a clean clone of commit 047620e built all four
levels on an empty build in 119 minutes, while CI ran beside it for its first half
hour, and passed 32 of its 33 steps, with SIGNOFF PASS at ``rmc_bank``, ``rmc_top``,
``rmc_bank_w`` and ``rmc_top_w`` against the release bars. Every final DEF equals its digest, and
the levels' sign-off figures equal those of the record build. The step that failed is
``mutant-proofs``: the proofs of bank mutants 102 and 104 stop at their limit of 1,200 s, and mutant
1 and top mutant 93 are proved. The sign-off's own mutant check passes at every level: the banks'
survivors are 1, 105 and 107, those proofs' mutants, and the tops' only 93, which is proved.

The project's checks in the same run: flat timing across both levels (``func`` +31.3 / +9.0 ps at
3.0.3, +28.7 / +3.1 ps at W; ``shift`` +4.64 ns / +9.0 ps and +4.67 ns / +3.1 ps), scan shift
through every chain, the four-state check, spare cover, the floorplan targets, SLVT shares (die
6.36% and 5.66%), the bank budgets in all eight contexts, the reset edge bench, the update hold and
its mutants, the clock gates' proofs, the published arrivals, and for 3.0.3 the power breakdown,
baselines and recovery targets (three open, each listed). ``make handoff`` and ``make handoff-w``
on the run's build, with ``HANDOFF_BUILD`` set to it, then gave 26 views and a manifest each, OPEN on
one item alone, the top LEF's missing ``OVERLAP`` geometry. The budget tables and the README's
pictures were drawn from the same build by the scripts of ``make budget-table``, ``make
budget-table-w``, ``make layout-picture`` and ``make layout-picture-w``.

The verdict lines of ``rmc_top`` in that run (``build/signoff/rmc_top.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  frozen       4 of 4 items passed, 71 s
    PASS  crossings    3 of 3 items passed, 231 s
    PASS  lvs          7 of 7 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  grid         7 of 7 items passed, 428 s
    PASS  macros       7 of 7 items passed, 615 s
    PASS  electrical   13 of 13 items passed, 695 s
    PASS  parasitics   3 of 3 items passed, 696 s
    PASS  corners      11 of 11 items passed, 697 s
    PASS  slack        36 of 36 items passed, 698 s
    PASS  bench        16 of 16 items passed, 906 s
    PASS  power        4 of 4 items passed, 914 s
    PASS  exceptions   3 of 3 items passed, 1021 s
    PASS  clocks       16 of 16 items passed, 1022 s
    PASS  rtl          6 of 6 items passed, 1022 s
    PASS  constrained  19 of 19 items passed, 1022 s
    PASS  sdc          23 of 23 items passed, 1022 s
    PASS  ir           2 of 2 items passed, 1141 s
    PASS  routing      6 of 6 items passed, 1181 s
    PASS  coverage     3 of 3 items passed, 1204 s
    PASS  gatesim      24 of 24 items passed, 1404 s
    PASS  mutants      2 of 2 items passed, 2940 s
    PASS  drc          3 of 3 items passed, 3422 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults

make signoff on commit c754f41
------------------------------

``make signoff`` (``SIGNOFF_JOBS`` at its default of 4) in a clean clone of commit c754f41, on an
empty build, passed all 33 steps in 138 minutes (8,305 s), with CI running beside it for 36 of
them. The sources, constraints and layout scripts are those of 047620e; the commits after it
change the mutant proofs' miter, the output of the baseline cases and documents. Every final DEF
equals its digest, and the sign-off figures equal those of the release run: SIGNOFF PASS at
``rmc_bank`` (+31.3 / +10.1 ps), ``rmc_top`` (+43.7 / +9.0 ps), ``rmc_bank_w`` (+28.7 / +10.1 ps)
and ``rmc_top_w`` (+44.7 / +3.1 ps). Flat timing in ``func``: +31.3 / +9.0 ps (L) and
+28.7 / +3.1 ps (W).

The ``mutant-proofs`` step passed in 639 s. The proofs of bank mutants 102 and 104 had failed
because the elaboration leaves 5,453 undefined bits in each copy of the bank, and the formal flow
made each a free value of its own in each copy, so the register correspondence merged no register
pair. The miter now proves them dead and sets them to 0 (the mutant proofs' notes, "The miter").
The step's lines::

    top93 environment: sby exit 0, status PASS, 6 s
    top93 dispatch: sby exit 0, status PASS, 6 s
    prove bank1: PASS after 120 s
    prove bank102: PASS after 97 s
    prove bank104: PASS after 64 s

``make prove-mutants-bad`` on the same sources passed: bank107 and bank108scan fail with
counterexamples, bank1bad on unproven registers, bankxlive, whose reset gives a group's member
flags undefined values, on an undefined bit that reaches a register, and the three top 93 cases
with counterexamples.
