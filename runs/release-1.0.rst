Release 1.0: clean-checkout sign-off and release runs
=====================================================

``make signoff`` ran in a fresh clone of commit 41fa1c3 with the sign-off command on 8 cores
(``SIGNOFF_JOBS=8``). It rebuilt the bank to GDS (47 s) and signed it off (697 s), rebuilt the
top to GDS (80 s) and signed it off (1,802 s), then ran the project's own checks. Both levels
came out with the same DEF as the main build at 0d5a641, and every figure equal to the runs of
that commit (``rmc_top-closure``). The script's steps::

    === bank-layout: passed in 47 s
    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    === bank-signoff: passed in 697 s
    === top-layout: passed in 80 s
    SIGNOFF PASS rmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    === top-signoff: passed in 1802 s
    === scan-shift: passed in 11 s
    === four-state: passed in 3 s
    === check-faults: passed in 6 s
    === flat-timing: passed in 678 s
    === targets: passed in 10 s
    signoff: 9 passed, 0 failed

Flat timing over both levels in the same run::

    flat_timing: worst setup 25.3 ps, worst hold 33.8 ps (build/rmc_top/reports/flat.func.SS.rpt.next)
    flat_timing: worst setup 209.8 ps, worst hold 11.9 ps (build/rmc_top/reports/flat.func.FF.rpt.next)
    flat_timing: worst setup 4570.8 ps, worst hold 33.8 ps (build/rmc_top/reports/flat.shift.SS.rpt.next)
    flat_timing: worst setup 4729.6 ps, worst hold 11.9 ps (build/rmc_top/reports/flat.shift.FF.rpt.next)

In the same clone, ``signoff run signoff/rmc_bank.toml --release`` and then the same for
``rmc_top`` (12 cores each) applied the release bars, with nothing open::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run, check by check::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 25 s
    PASS  placement    4 of 4 items passed, 27 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  crossings    3 of 3 items passed, 54 s
    PASS  electrical   13 of 13 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 100 s
    PASS  corners      11 of 11 items passed, 102 s
    PASS  slack        36 of 36 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  rtl          6 of 6 items passed, 187 s
    PASS  macros       7 of 7 items passed, 222 s
    PASS  bench        16 of 16 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 287 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  power        4 of 4 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  clocks       16 of 16 items passed, 384 s
    PASS  exceptions   3 of 3 items passed, 384 s
    PASS  constrained  19 of 19 items passed, 384 s
    PASS  sdc          23 of 23 items passed, 384 s
    PASS  routing      6 of 6 items passed, 425 s
    PASS  ir           2 of 2 items passed, 506 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1172 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The latency run in the top's release run gives every bank the same hit latency::

    bank 0 hit latency 9 to 9 cycles over 8 hits
    bank 1 hit latency 9 to 9 cycles over 8 hits
    bank 2 hit latency 9 to 9 cycles over 8 hits
    bank 3 hit latency 9 to 9 cycles over 8 hits
    bank 4 hit latency 9 to 9 cycles over 8 hits
    bank 5 hit latency 9 to 9 cycles over 8 hits
    bank 6 hit latency 9 to 9 cycles over 8 hits
    bank 7 hit latency 9 to 9 cycles over 8 hits

What the runs leave out: the sign-off command's DRC reads a sample of the windows (265 of 1,325
at the top), ASAP7's SRAM has a typical view and no layout, the top's LEF has no overlap polygon
(``make handoff`` lists it as open), and four of the bank's twenty control mutants survive
(``rmc_top-closure``). ``make handoff`` in the same clone then collected the 18 views with their
manifest against the release runs::

    handoff: sign-off of rmc_bank: PASS; of its 26 inputs, 0 layout or build files and 0 others changed since
    handoff: sign-off of rmc_top: PASS; of its 31 inputs, 0 layout or build files and 0 others changed since
    handoff: OPEN, 1 open items: 18 views and MANIFEST.txt in build/handoff
