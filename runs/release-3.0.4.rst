Release 3.0.4: a bank passes only a port that refuses answers, at both outlines
===============================================================================

Release 3.0.4 mends the release order of release 3.0.3 for a port that takes every answer, and
lays out all four levels again: ``rmc_bank`` and ``rmc_top`` of the 3.0 outline and W's
``rmc_bank_w`` and ``rmc_top_w``. Every layout figure below is from a build of the named commit
on this machine, with the flow's final timing from OpenROAD's extraction in the stage itself
unless the text says "open timer".

The fault
---------

Release 3.0.3 lets a bank pass port p after 32 cycles with a release pending for p and no turn
for p. A port under a stream of its own hits takes every answer, yet its release queue stays
full, because its response register takes hits first and a release only in a withheld slot. Its
turns, which need a release credit, then come at about one in 16 cycles, shared over every
pending bank, and a bank waiting for one reached 32 and passed the port. The other port's younger
request for a page then left the bank first, and the older one could leave after an update and
carry the update's entry.

The repair
----------

Each egress flags the cycles in which its response register holds an answer and ``rspN_ready``
is 0 (``held``). The flag crosses the spine to each row tap and from there to both banks' new
``rsp_held[1:0]`` inputs, three edges in all, and a bank counts toward its pass of p only the
cycles in which p's flag is set (Karakol-RMC design plan, "Releases and the response register").
A port that takes every answer is never passed, and a held port is passed after 32 cycles of
refusals as before. The pins stand as a group of their own after the scan pins at the end of the
bank's pin edge, so every pin of release 2.1 keeps its place, and they take the 370 ps budget of
the bank's control inputs.

The bench
---------

``+test=release_order`` runs at the end of ``+test=release_starve`` and alone, with each port as P
in turn: four pages are cached in every bank, the table answers every read 100 cycles after its
handshake, P sends 12 misses of new pages to the seven other banks, then page X of bank B at cycle
26, Q sends X at cycle 29, and P sends a hit whenever it is ready from cycle 32. An update of X is
offered as Q's answer leaves. On the sources of release 3.0.3 (commit e18a79b) it fails for both
ports::

    ERROR cycle 1171: port 0 request for page 85c438c answered at cycle 449 with the update's version 1, so bank 5 released it after port 1's younger request
    ERROR cycle 1171: port 0 released 10 requests between port 1's answer for page 85c438c and its own, more than the 8 that its release queue and response register hold
    ERROR cycle 1641: port 1 request for page 8418023 answered at cycle 449 with the update's version 1, so bank 2 released it after port 0's younger request

With the repair Q's answer leaves at cycle 272 and P's at 449, both with the fill's entry, and 7 of
P's releases leave between them. The held-port cases of release 3.0.3 pass unchanged.

The sign-off's draw on the new sources left bank mutant 8 alive, group 24's port-0 member flag
cleared while port 0's requests are parked, which the ``mixed +seed=2`` run had caught on 3.0.3 by
a hang. Only the RTL assertion ``release_filled`` saw it, and the draw runs without assertions. A
case at the end of ``+test=update_race`` now parks one port's requests in group slot 24 of bank 7
after the other port's have left and sends a new page beside them; on a copy with the mutant and no
assertions ``update_race`` fails with 8 errors, the parked requests carrying the new page's entry.

Layouts
-------

The bank's two new pins stand after the scan pins, so the L bank's ``frozen`` check excepts only
``rsp_held*`` and passes with 2 allowed changes to ports, pins and pin order. Both banks and the L
top closed on their first run with the flow of release 3.0.3. W's top did not, and took these
runs, each a full layout of the top on this machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - W top, setup / hold at the finishing stage
     - What failed
   * - 1
     - none
     - -20.2 / +5.5 ps
     - ``rsp0_data`` from the response registers, which the placer spread up to 300 um along the
       spine from their pins
   * - 2
     - response registers fenced 2 to 8 um inside the west edge
     - -30.4 / +8.7 ps
     - ``tbl_req_ready`` to the table port's head registers, pushed out along the spine
   * - 3
     - and the table head registers fenced inside the bottom edge
     - +21.2 / +10.0 ps
     - ``res_valid`` of banks 0 and 1 over its output budget (-53.1 ps): row 0's result logic
       stood 40 um west of the banks' pins, between them and the hub
   * - 4
     - response registers fenced 60 to 76 um from the west edge instead
     - -5.2 / +9.0 ps
     - one ingress path
   * - 5
     - setup ECO in the finishing stage, margin 5 ps
     - +11.0 / +9.0 ps
     - four row tap registers 25.7 um from every spare group: the row taps' regions pushed a
       spare group out by 11 um
   * - 6
     - spare cover again after the regions
     - +5.8 / +13.8 ps
     - ``u_bank1/way_mask[3]`` 17.1 ps over its input budget
   * - 7
     - budget ECO in the finishing stage, margin 10 ps
     - +5.8 / +13.8 ps
     - static drop on VSS 2.04% (limit 2%) at the hub's bottom-right corner
   * - 8
     - response registers left free again, the other changes kept
     - +6.8 / +10.5 ps
     - nothing: budgets, spares and both drops (1.22% and 1.48%) pass

In run 7 the fenced response registers had drawn both egresses' queues into the hub. An analysis
of the same layout with the hub's cells set to zero power gave 1.20% on VSS, and with the cells in
the response boxes alone set to zero 2.02%, so the drop came from the hub's current as a whole
rather than from the boxes. In run 8 egress 0 stands in the spine again, about 180 um from the west edge as in
release 3.0.3, and the setup ECO
mends the response port's last paths (7 cells resized or moved, -13.5 ps to +6.8 ps).

The budget ECO exists because the top's own timing reads each bank's view, in which every input
is registered at its pin, so no repair of the top sees a bank input that misses its budget. It
takes the buffers and inverters in front of each such pin one drive size up, back to the row
tap's register, and routes them again; hold buffers keep their size. The L levels set none of
the new settings, and their final DEFs are the same with and without these flow changes, checked
by a second build of both L levels in a folder of their own.

Record build
------------

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` in a clean clone of commit 8577737, on an empty
build, passed all 33 steps in 90 minutes (5,427 s), with SIGNOFF PASS at
``rmc_bank``, ``rmc_top``, ``rmc_bank_w`` and ``rmc_top_w``. Every final DEF equals its digest in ``runs/release-3.0.4.digests``, and the
run wrote ``runs/signoff.csv``. Its rows of ``rmc_bank``, ``rmc_top`` and ``rmc_bank_w`` equal
those of the sign-off runs with ``--record`` on the same layouts before it, and the row of
``rmc_top_w`` is its own. The record runs go one at a time, so the run took longer than a run that
compares its figures; the first attempt with 4 jobs a run was stopped after 7 minutes and started
again with 8. CI (``.ci/run``, empty ``HOME``, ``CI_CORES=4``) passed its 16 steps in 23 minutes
beside it, on the same commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS / hold at FF
     - Power at TT
     - Cell area
     - IR drop, worst rail
   * - ``rmc_bank``
     - +37.7 ps / +10.4 ps
     - 20.44 mW
     - 4,133.9 um² (goal 4,141 um²)
     - 0.34%
   * - ``rmc_top``
     - +31.7 ps / +7.4 ps
     - 180.69 mW
     - 5,247.2 um²
     - 1.15%
   * - ``rmc_bank_w``
     - +29.7 ps / +9.8 ps
     - 20.38 mW
     - 4,100.9 um² (goal 4,213 um²)
     - 0.42%
   * - ``rmc_top_w``
     - +19.4 ps / +9.3 ps
     - 180.44 mW
     - 5,169.3 um²
     - 1.48%

The sign-off's own mutant check passes at every level. The banks' survivors are 1, 105 and 107,
each proved in ``mutant-proofs``, and mutant 8 is caught by ``update_race``; the tops' only
survivor is 93, which is proved. Flat timing in ``func``: +31.7 / +7.4 ps (L) and +19.4 / +9.3 ps
(W); in ``shift`` +4.65 ns and +4.64 ns of setup. The bank budgets pass in all eight contexts,
least margins +18.7 ps / +20.7 ps (L) and +16.6 ps / +15.5 ps (W) in ``func``. The recovery check
(``make check-recovery``) is OPEN with three targets missed, each listed in
``runs/recovery-open.txt``: E3 to E4 setup +80.7 ps at SS (2.2: +93.9 ps), newly missed, E4 to E5
setup +88.8 ps (2.2: +112.3 ps) and 9 hold buffers on SRAM pins (2.2: 2). The E4 to E5 hold margin
of release 3.0.3's list is met again (+172.8 ps) and its row is gone. ``make handoff`` and ``make
handoff-w`` on the record build then gave 26 views and a manifest each, OPEN on the top LEF's
missing ``OVERLAP`` geometry alone, and the budget tables and the README's pictures were drawn from
the same build by ``make budget-table``, ``make budget-table-w``, ``make layout-picture`` and
``make layout-picture-w``.

Not checked in this release: the metal-only stage and the ECO patches of ``tests/cases/`` (they
build only at commit 5c0b62d), and ``bank108scan_late`` of the mutant proofs. The bank's area
stays 292.4 um² over release 3.0's goal of 3,841.5 um², and W's 192.9 um² over 3,908 um².

The verdict lines of ``rmc_top`` in the record build (``build/signoff/rmc_top.log``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  frozen       4 of 4 items passed, 46 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 126 s
    PASS  slack        36 of 36 items passed, 126 s
    PASS  corners      11 of 11 items passed, 130 s
    PASS  crossings    3 of 3 items passed, 133 s
    PASS  lvs          7 of 7 items passed, 273 s
    PASS  macros       7 of 7 items passed, 368 s
    PASS  clocks       16 of 16 items passed, 400 s
    PASS  constrained  19 of 19 items passed, 401 s
    PASS  exceptions   3 of 3 items passed, 401 s
    PASS  sdc          23 of 23 items passed, 401 s
    PASS  bench        16 of 16 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 421 s
    PASS  rtl          6 of 6 items passed, 451 s
    PASS  routing      6 of 6 items passed, 514 s
    PASS  power        4 of 4 items passed, 566 s
    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  ir           2 of 2 items passed, 704 s
    PASS  mutants      2 of 2 items passed, 1466 s
    PASS  drc          3 of 3 items passed, 1502 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
