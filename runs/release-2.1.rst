Release 2.1: clean-checkout sign-off, release runs and hand-off
===============================================================

``make signoff`` ran in a fresh clone of commit 927d1fb, with the specification's lock beside it
and the sign-off command on 8 cores. It built both levels at 800 ps from synthesis, to the same
final DEFs, byte for byte, as the working build. Its steps::

    === bank-layout: passed in 62 s
    === bank-signoff: passed in 687 s
    === top-layout: passed in 104 s
    === top-signoff: passed in 1655 s
    === scan-shift: passed in 8 s
    === four-state: passed in 3 s
    === check-faults: passed in 5 s
    === flat-timing: passed in 1159 s
    === spare-cover: passed in 23 s
    === targets: passed in 14 s
    === mutant-proofs: passed in 241 s
    === reset-edges: passed in 34 s
    signoff: 12 passed, 0 failed

The sign-off verdicts, with the top's frozen check against the pins and outline of release 1.1
and the period goals of 0.8 and 1.6 ns::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 88 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults

Flat timing over both levels, with every endpoint timed and the bad case on the kit's libraries,
the spare cover, and the project's target checks, in the same run::

    flat_timing: worst setup 15.8 ps, worst hold 37.8 ps (build/rmc_top/reports/flat.func.SS.rpt.next)
    flat_timing: 0 unconstrained endpoints, 0 of 106093 endpoints without a setup or hold check, 2 asynchronous inputs bounded for setup alone
    flat_timing: worst setup 136.9 ps, worst hold 11.8 ps (build/rmc_top/reports/flat.func.FF.rpt.next)
    flat_timing: worst setup 4659.6 ps, worst hold 37.8 ps (build/rmc_top/reports/flat.shift.SS.rpt.next)
    flat_timing: worst setup 4762.1 ps, worst hold 11.8 ps (build/rmc_top/reports/flat.shift.FF.rpt.next)
    flat_timing: 0 unconstrained endpoints, 0 of 106095 endpoints without a setup or hold check, 0 asynchronous inputs bounded for setup alone
    flat_timing: 30598 unconstrained endpoints, 63374 of 106095 endpoints without a setup or hold check, 0 asynchronous inputs bounded for setup alone
    case kit libraries: failed as it should
    PASS spare cover: 5569 flip-flops within 25 um of 50 spare groups
    PASS spare cover: 6929 flip-flops within 25 um of 73 spare groups
    PASS SLVT share of the die: 13724 of 223702 cells, 6.13%, target at most 35%
    check_budgets: PASS, func at SS
    check_budgets: PASS, func at FF
    check_budgets: PASS, shift at SS
    check_budgets: PASS, shift at FF

The budget table (``doc/budgets.rst``) was written from this run's check: least margin +60.7 ps
setup (``u_bank1/upd_entry[6]``) and +15.1 ps hold (``u_bank7/upd_page[6]``) in ``func``.

Figures of 2.0 and 2.1
----------------------

Release 2.0's figures are those of the clean checkout of 05bfb2c; release 2.1's those of this run
and of ``make spare-report`` in it. Cells, area and power with and without the spares are given
where the spares change them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Bank setup / hold slack
     - +43.3 / +11.7 ps
     - +34.8 / +13.0 ps
   * - Top setup / hold slack
     - +25.1 / +12.5 ps
     - +27.7 / +11.5 ps
   * - Flat timing, ``func`` setup (SS) / hold (FF)
     - +13.1 / +12.4 ps
     - +15.8 / +11.8 ps
   * - Flat timing, endpoints of ``shift`` without a check
     - about 30,600 (not counted by the check then)
     - 0 (30,598 with the kit's libraries, which the bad case shows)
   * - Bank budgets, least margin in all eight contexts (setup / hold)
     - +17.3 / +1.2 ps
     - +60.7 / +15.1 ps
   * - Power on the workload run at TT
     - 277.3 mW, 32.46 mW a bank
     - 277.7 mW, 32.43 mW a bank; spares 0.076 mW a bank and 0.110 mW at the top, 0.71 mW in all,
       so 277.0 mW without them
   * - Spare leakage at TT / SS
     - (no spares)
     - bank 0.083 / 1.016 uW, top 0.121 / 1.485 uW
   * - Cells at synthesis, bank / top
     - 19,168 / 17,989
     - 19,090 / 18,011
   * - Standard cells placed (fill, decap and taps aside), bank / top
     - not counted apart
     - bank 23,279, of them 22,629 the function's and 650 spares; top 37,470, of them 36,505
       the function's, 949 spares and 16 revision ties
   * - Cell area, bank / top (sign-off)
     - 3,805.8 / 4,912.4 um²
     - 3,841.5 / 5,241.4 um²; spares 70.0 / 102.2 um²
   * - Bank utilization as the flow counts it
     - 61.2%
     - 61.5% with the spares, 60.8% without
   * - Spares: groups, cells, area, share of the function's cell area
     - none
     - bank 50, 650, 70.0 um², 1.86%; top 73, 949, 102.2 um², 1.99%
   * - Spare cover, worst distance of a flip-flop to a group
     - none
     - bank 18.7 um, top 19.8 um (at most 25 um)
   * - Static IR drop
     - bank 0.39%, top 1.80% / 1.66%
     - bank 0.47% (``VDD``), top 1.80% (``VSS``) / 1.66% (``VDD``)
   * - SLVT share of the die
     - 5.22%
     - 6.13%
   * - Mean clock arrival at the port registers, SS / TT / FF
     - ``clk`` 385.1 / 301.4 / 255.4 ps, ``reg_clk`` 359.6 / 259.9 / 203.1 ps
     - ``clk`` 382.9 / 299.3 / 253.4 ps, ``reg_clk`` 357.2 / 257.3 / 200.6 ps, bank 175.2 / 130.1 /
       105.5 ps
   * - Hit latency, lookups per 1000 cycles
     - 9 from every bank, 1,863
     - 9 from every bank, 1,863

The top's SLVT share rose from the hold buffers that the second padding of the banks' pins adds
on the global routes. The bank's IR drop moved with its new placement and stays under half its
limit.

Release runs
------------

In the same clone, after ``make signoff``, each level ran ``signoff run --release`` into its own
folder::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff`` in the same clone collected 26 views and a manifest, with the sign-off of both
levels current, and is OPEN only on the LEF's overlap layer, which ASAP7's technology LEF lacks::

    handoff: sign-off of rmc_bank: PASS; of its 26 inputs, 0 layout or build files and 0 others changed since
    handoff: sign-off of rmc_top: PASS; of its 34 inputs, 0 layout or build files and 0 others changed since
    handoff: OPEN, 1 open items: 26 views and MANIFEST.txt in build/handoff

Its SDC sessions read the generated sequential libraries, and every delivered SDC loads and times
as its source. ``make handoff-sdc-cases`` passed the delivered SDC and failed its six bad copies,
the new one (``kit_libraries``) on the endpoints that the kit's libraries leave untimed::

    case kit_libraries: expecting a failure
    handoff-sdc: FAIL rmc_bank.shift.SS.sdc leaves the hold paths of port scan_out[1] unconstrained, which the source SDC constrains
    case kit_libraries: failed as it should

CI
--

CI ran in a clean clone of df324d9, the base before the records and documents, with the lock
beside it, an empty ``HOME`` and 4 cores::

    ci: 10 passed, 0 failed

The ten steps took 1,173 s in all, the testbench, coverage and mutants of the top 678 s of it.

CI then ran again in a clean clone of 430e8b4, which holds this record and the README but for
this paragraph, in the same way::

    PASS  lock         3 of 3 items passed, 0 s
    === bank-equivalence: passed in 29 s
    ci: 10 passed, 0 failed

It took 1,177 s. The commit after 430e8b4 changes only this record and the README.
