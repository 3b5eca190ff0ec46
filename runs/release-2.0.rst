Release 2.0: clean-checkout sign-off, release runs and hand-off
===============================================================

``make signoff`` ran in a fresh clone of commit 05bfb2c, with the specification's lock beside it
and the sign-off command on 8 cores. It built both levels at 800 ps from synthesis. Its steps::

    === bank-layout: passed in 59 s
    === bank-signoff: passed in 698 s
    === top-layout: passed in 107 s
    === top-signoff: passed in 1748 s
    === scan-shift: passed in 10 s
    === four-state: passed in 4 s
    === check-faults: passed in 6 s
    === flat-timing: passed in 716 s
    === targets: passed in 11 s
    === mutant-proofs: passed in 287 s
    === reset-edges: passed in 42 s
    signoff: 11 passed, 0 failed

The sign-off verdicts, with the top's frozen check against the pins and outline of release 1.1
and the period goals of 0.8 and 1.6 ns::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 59 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults

Flat timing over both levels, and the project's target checks, in the same run::

    flat_timing: worst setup 13.1 ps, worst hold 32.3 ps (build/rmc_top/reports/flat.func.SS.rpt.next)
    flat_timing: worst setup 141.3 ps, worst hold 12.4 ps (build/rmc_top/reports/flat.func.FF.rpt.next)
    flat_timing: worst setup 4654.8 ps, worst hold 40.8 ps (build/rmc_top/reports/flat.shift.SS.rpt.next)
    flat_timing: worst setup 4771.2 ps, worst hold 13.7 ps (build/rmc_top/reports/flat.shift.FF.rpt.next)
    PASS SLVT share of the die: 11269 of 215938 cells, 5.22%, target at most 35%
    PASS reset bounds: rst_n (constraints/rmc_top.func.sdc:98) bounded to 800 ps, target at most 800 ps, one period of clk
    PASS reset bounds: reg_rst_n (constraints/rmc_top.func.sdc:101) bounded to 1600 ps, target at most 1600 ps, one period of reg_clk
    check_budgets: PASS, func at SS
    check_budgets: PASS, func at FF
    FAIL reset bounds: reg_rst_n (build/cases/reg_rst_n_1778.sdc:101) bounded to 1778 ps, target at most 1600 ps, one period of reg_clk
    case reg_rst_n_1778: failed as it should

Figures of both grades
----------------------

Release 1.1's figures are those of the clean checkout of aa7720e at 889 ps; release 2.0's those of
this run at 800 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (889 ps)
     - 2.0 (800 ps)
   * - Bank setup / hold slack
     - +31.1 / +12.5 ps
     - +43.3 / +11.7 ps
   * - Top setup / hold slack
     - +42.1 / +12.4 ps
     - +25.1 / +12.5 ps
   * - Flat timing, ``func`` setup (SS) / hold (FF)
     - +25.3 / +12.3 ps
     - +13.1 / +12.4 ps
   * - Mean ``clk`` arrival at the top's registers, SS / TT / FF
     - 582.4 / 421.3 / 327.8 ps
     - 385.1 / 301.4 / 255.4 ps
   * - Mean ``reg_clk`` arrival, SS / TT / FF
     - 557.1 / 391.6 / 296.5 ps
     - 359.6 / 259.9 / 203.1 ps
   * - Mean ``clk`` arrival in a bank, SS
     - 245.1 ps
     - 181.7 ps
   * - Power on the workload run (TT)
     - 257.65 mW
     - 277.28 mW
   * - IR drop, top (``VSS`` / ``VDD``) and bank
     - 1.68% / 1.55%, 0.42%
     - 1.80% / 1.66%, 0.39%
   * - SLVT share of the die
     - 0%
     - 5.22%
   * - Cells at synthesis, top / bank
     - 17,886 / 19,098
     - 17,989 / 19,168
   * - Cells over both levels (sign-off count)
     - 170,608
     - 171,271
   * - Bank utilization at synthesis (outline set at 54%) and once finished
     - 53.7%, 62%
     - 53.8%, 61.2%
   * - Hit latency, every bank; lookups per 1000 cycles
     - 9; 1,863
     - 9; 1,863

Release runs
------------

In the same clone, ``signoff run signoff/rmc_bank.toml --release`` and the same for ``rmc_top``,
each with its own ``--out``, applied the release bars with nothing open::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults

The top's release run reported setup +25.1 ps, hold +12.5 ps, power 277.28 mW and 17,989 cells at
synthesis, as ``make signoff`` did.

The reset edge bench is an extra bench of the top's configuration, which the release bars do not
count, so its own runs in ``make signoff`` above stand for it.

Hand-off
--------

``make handoff`` in the same clone took 4 minutes and collected 26 views with a manifest. Both
levels' sign-off runs were found current, and the one open item is the kit's::

    handoff: OPEN lef-overlap: rmc_top.lef has no OVERLAP geometry, so an integrator sees only its 243.216 x 528.93 um SIZE, not the die (0 0) (0 528.93) (243.216 528.93) (243.216 79.38) (145.908 79.38) (145.908 0)
    handoff: sign-off of rmc_bank: PASS; of its 26 inputs, 0 layout or build files and 0 others changed since
    handoff: sign-off of rmc_top: PASS; of its 33 inputs, 0 layout or build files and 0 others changed since
    handoff: OPEN, 1 open items: 26 views and MANIFEST.txt in build/handoff

``make handoff-sdc-cases`` then passed the delivered SDC and failed each of its five bad copies
(sourced, wrong_port, no_output_delay, unmoved_bound, no_views) as it should.

CI
--

``.ci/run`` ran in a clean clone of 3f83e7a with an empty ``HOME`` and 4 cores, beside the top's
release run. It took 1,178 s and passed 8 of its 9 steps. The bank's equivalence check could not
run::

    Verdict: REJECTED (exit 3): candidate-undefined-module in/net.v:21096: instance _19413_ (INVx1_ASAP7_75t_SL) in module rmc_bank: INVx1_ASAP7_75t_SL is defined nowhere
    equivalence: FAIL, the check could not run (exit 3)

The check's reference took the synthesis libraries, RVT and LVT, while the layout's repair places
SLVT cells too. Commit 0250853 gives it the libraries of every threshold voltage, and
``make rmc_bank-equiv`` then passed on the placed bank (649 SLVT cells)::

    Verdict: EQUIVALENT (exit 0)
    equivalence: PASS

The clone had no specification lock beside it, so CI's lock check was not applicable there; the
lock check of ``make signoff`` above compared it and passed.

CI then ran again in a clean clone of 23f6c41, with the lock beside it, an empty ``HOME`` and 4
cores, alone on the machine::

    PASS  lock         3 of 3 items passed, 0 s
    === bank-equivalence: passed in 26 s
    ci: 9 passed, 0 failed

It took 1,202 s. The commit after 23f6c41 changes only this record and the README.
