Release 1.1: clean-checkout sign-off and release runs
=====================================================

A first ``make signoff`` in a clean clone of commit 303e3a2 passed every step but the top's
sign-off, which failed only its record check: ``runs/signoff.csv`` still held release 1.0's
exception count (8, now 7) and excepted endpoints (36, now 32), since the ECO's constraints drop
the bound from ``rst_n`` to the write readies. ``signoff run signoff/rmc_top.toml --record`` in the
same clone then gave SIGNOFF PASS with 30 checks and wrote the top's figures (commit aa7720e).

``make signoff`` then ran in a fresh clone of aa7720e with the sign-off command on 8 cores. Its
steps::

    === bank-layout: passed in 49 s
    === bank-signoff: passed in 636 s
    === release-base: passed in 70 s
    === top-eco: passed in 30 s
    === top-signoff: passed in 1695 s
    === scan-shift: passed in 10 s
    === four-state: passed in 4 s
    === check-faults: passed in 5 s
    === flat-timing: passed in 627 s
    === targets: passed in 9 s
    signoff: 10 passed, 0 failed

The sign-off verdicts and the comparison with release 1.0 in the same run::

    PASS  equiv        6 of 6 items passed, 99 s
    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS check-release-base: 15 files equal the release 1.0 build
    PASS  frozen       7 of 7 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 147 s
    SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults

Flat timing over both levels in the same run::

    flat_timing: worst setup 25.3 ps, worst hold 34.1 ps (build/rmc_top_eco/reports/flat.func.SS.rpt.next)
    flat_timing: worst setup 209.8 ps, worst hold 12.3 ps (build/rmc_top_eco/reports/flat.func.FF.rpt.next)
    flat_timing: worst setup 4570.8 ps, worst hold 34.1 ps (build/rmc_top_eco/reports/flat.shift.SS.rpt.next)
    flat_timing: worst setup 4729.6 ps, worst hold 12.3 ps (build/rmc_top_eco/reports/flat.shift.FF.rpt.next)

In the same clone, ``signoff run signoff/rmc_bank.toml --release`` and the same for ``rmc_top``
applied the release bars, with nothing open::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's frozen figures in the top's release run: 34 cells added, 14 removed, none resized or
moved, 81 nets routed again. The top's release run also reported setup +42.1 ps, hold +12.4 ps,
power 257.65 mW and 17,886 cells at synthesis.

Not run in this record: ``make handoff`` in the clone, and CI at aa7720e (CI passed in a clean
clone of 20f7104 in 1,242 s; the commits after it change the mutant proofs, documents and
records, and the Makefile's include of ``formal/formal.mk``). The mutant proofs
(``make prove-mutants``) are not part of ``make signoff`` and ran apart: bank 101, 104 and 108 (functional mode) and top
94 pass.
