Release 2.2: sign-off and release
=================================

``make signoff`` ran in a clean clone of commit 5c3e780 with the lock beside it, at
``SIGNOFF_JOBS=8``. It rebuilt the 2.1 base of both levels from ``rtl/``, ``constraints/`` and the
flow, applied ``eco/upd_hold.patch`` and ``eco/upd_hold.bench.patch`` to ``build/r22/src``, made
the change on the routed top, and signed off ``rmc_bank`` and ``rmc_top-2.2``. All 16 steps
passed in about 62 minutes. The base's final DEFs are byte for byte those of the 2.1 release
(clean checkout of 927d1fb), and the change's DEF is byte for byte that of the working build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - bank layout, bank sign-off
     - SIGNOFF PASS ``rmc_bank``, 29 passed
     - 52, 587
   * - 2.1 top layout, the 2.2 change
     - 7 spares and 8 spare buffers used; 0 of 144,791 cells added, removed, resized or moved
     - 85, 26
   * - 2.2 top sign-off
     - SIGNOFF PASS ``rmc_top-2.2``, 31 passed, frozen 5 of 5
     - 1,535
   * - scan shift, four-state, DFT bad cases
     - 20 chains shift clean; 2.2 RTL and netlist have no unknown control output after reset
     - 7, 3, 5
   * - flat timing, and its bad cases and the clock-gate cases
     - pass in both modes, 0 untimed endpoints
     - 716, 182
   * - spare cover, targets (bank budgets on the 2.2 top)
     - pass
     - 7, 11
   * - mask list
     - 12 metal and via layers differ, no base layer; the moved-cell copy fails
     - 217
   * - mutant proofs, reset edge bench on the 2.2 copy, the new run on 2.1 and its mutants
     - pass
     - 200, 27, 95

Verdict lines::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    [rmc_top] metal-only change: 7 spares used, 8 setup and slew buffers, 0 hold buffers, 1 dead gates tied, 29 nets rerouted
    PASS cells: 144791 cells: 0 added, 0 removed, 0 resized, 0 moved
    SIGNOFF PASS rmc_top-2.2: 31 passed; not applicable: antenna, rebuilt, faults
    flat_timing: worst setup 14.8 ps, worst hold 38.3 ps (build/metal/r22/reports/flat.func.SS.rpt.next)
    flat_timing: worst setup 136.7 ps, worst hold 12.0 ps (build/metal/r22/reports/flat.func.FF.rpt.next)
    flat_timing: 0 unconstrained endpoints, 0 of 106097 endpoints without a setup or hold check, 2 asynchronous inputs bounded for setup alone
    PASS u_bank1: worst setup margin 59.7 ps at u_bank1/upd_entry[6] (mean edge 354.5 ps, 344 pins)
    PASS u_bank7: worst hold margin 15.1 ps at u_bank7/upd_page[6] (mean edge 268.2 ps, 344 pins)
    gds_layers: 12 metal and via layers and 0 base layers differ (177.8 s)
    r22-bench-on-21: reason: ERROR cycle 1671: update stream, plain: the sweep did not start within the bound, INVALIDATING still 1 936 cycles after the write response (bound 932)
    r22-mutants hold_dropped: reason: ERROR cycle 2078: update stream, plain: update taken at edge H+10, while the hold stands until H+968
    r22-mutants hold_kept: reason: ERROR cycle 1270: update stream, plain: upd_ready first 1 after the hold at edge H+418, expected H+155, 259 edges before the request ports reopen
    signoff: 16 passed, 0 failed

2.1 beside 2.2
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (clean checkout of 927d1fb)
     - 2.2 (clean checkout of 5c3e780)
   * - Top setup at SS / hold at FF, sign-off
     - +27.7 / +11.5 ps
     - +27.2 / +11.5 ps
   * - Bank setup / hold
     - +34.8 / +13.0 ps
     - the same bank
   * - Flat ``func`` setup at SS / hold at FF
     - +15.8 / +11.8 ps
     - +14.8 / +12.0 ps
   * - Flat ``shift`` setup at SS / hold at FF
     - +4.66 ns / +11.8 ps
     - +4.66 ns / +12.0 ps
   * - Bank budgets, least setup / hold margin over eight contexts
     - +60.7 / +15.1 ps
     - +59.7 / +15.1 ps
   * - Power at TT on the workload run (estimate)
     - 277.7 mW
     - 277.7 mW
   * - Static IR drop at the top
     - 1.80%
     - 1.80%
   * - Top spare cells used / left
     - 0 / 949
     - 15 / 934 (4 flip-flops, NAND2, INVx1, AO21, 8 BUFx4)
   * - Spare cover, top's worst flip-flop to group distance
     - 19.8 um
     - 19.8 um (the check counts groups, whether or not the change used their cells)
   * - ``ID``
     - 0x524D4301
     - 0x524D4302

The new net runs from ``spare009`` in the hub (y = 60 um) through the stages at ``spare021``,
``spare030``, ``spare072`` and ``spare007`` (y = 159, 248, 343 and 432 um) to ``spare023_ao21``
beside ``u_update_port/ready_q`` (y = 520 um). In the stage's timing the stages' D pins keep 365
to 510 ps of setup and 43 ps or more of hold at FF, and ``ready_q`` keeps 43.1 ps of setup and
51.5 ps of hold (``runs/release-2.2-change.rst``). The sign-off's worst top path is not on the new
net: it runs from ``tbl_req_ready`` to ``u_table_port.queue_pop_q`` at +27.2 ps (+27.9 ps in 2.1),
and the worst of 2.1, ``upd_valid`` to ``u_update_port/sequence_q[13][0]``, went from +27.7 to
+27.5 ps. Neither path passes through a cell or net of the change; the cause of their small
shifts was not traced.

Release runs, hand-off and CI
-----------------------------

``signoff run --release`` of both levels in the same clone, with the lock beside it::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmc_top-2.2: 31 passed; not applicable: antenna, rebuilt, faults

``make r22-handoff`` in the same clone, at feed730 (whose later commits add the views stamp of the
metal-only stage and change no input of the layouts), and ``make handoff-sdc-cases`` on it::

    handoff: sign-off of rmc_bank: PASS; of its 26 inputs, 0 layout or build files and 0 others changed since
    handoff: sign-off of rmc_top: PASS; of its 35 inputs, 0 layout or build files and 0 others changed since
    handoff: OPEN lef-overlap: rmc_top.lef has no OVERLAP geometry, so an integrator sees only its 243.216 x 528.93 um SIZE, not the die (0 0) (0 528.93) (243.216 528.93) (243.216 79.38) (145.908 79.38) (145.908 0)
    handoff: OPEN, 1 open items: 26 views and MANIFEST.txt in build/handoff22
    case delivered: passed as it should
    case kit_libraries: failed as it should

The hand-off's one open item is the kit's missing ``OVERLAP`` layer, as in 2.1. The other five bad
SDC copies failed as they must.

CI (``.ci/run`` with ``CI_CORES=4`` and an empty ``HOME``) in a clean clone of 5c3e780::

    === top-function: passed in 676 s
    === bank-function: passed in 272 s
    === change-bench: passed in 108 s
    ci: 12 passed, 0 failed

and again in a clean clone of 0a3f41a, in about 1,200 s::

    === top-function: passed in 637 s
    === bank-function: passed in 267 s
    === change-bench: passed in 103 s
    ci: 12 passed, 0 failed

The commits after 0a3f41a change only the README and the run records.


What was not run or stays open
------------------------------

* The sign-off command's frozen figures read 2 cells added and 2 removed for the 2.2 top, while
  every frozen item reads 0 changes, the frozen check's own listings of both layouts hold the same
  cells at the same places, and the project's cell check reads 0. The 2.1 qualifications without
  a revision change read 0 and 0, so the figure likely counts the two revision ties that change
  their connection; it was not traced further.
* CI runs no equivalence check of the 2.2 netlist: the checker gives no verdict on the top's
  synthesized netlist (INCONCLUSIVE, several clocks). The sign-off command's equivalence check of
  the 2.2 top passed on its synthesized and routed netlists against the patched sources.
* The new run's bench weaknesses (a loose bound, one phase of the last update before the hold,
  one reset phase) are listed in the README.
