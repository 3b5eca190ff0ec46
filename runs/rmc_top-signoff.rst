rmc_top: whole sign-off from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit b26fa19 (brought to 37b5c13, which changed only
records and the README, before the top's run), with the sign-off command on 4 cores. It rebuilt
the bank to GDS (76 s) and gave SIGNOFF PASS for it (1,300 s), rebuilt the top to GDS (92 s), and
ran the sign-off command on the top (3,012 s). The top's verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 23 s
    PASS  placement    4 of 4 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  crossings    3 of 3 items passed, 153 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  macros       7 of 7 items passed, 393 s
    PASS  routing      6 of 6 items passed, 476 s
    PASS  rtl          6 of 6 items passed, 586 s
    PASS  parasitics   3 of 3 items passed, 633 s
    PASS  electrical   13 of 13 items passed, 633 s
    PASS  corners      11 of 11 items passed, 634 s
    PASS  coverage     3 of 3 items passed, 643 s
    PASS  bench        16 of 16 items passed, 678 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  constrained  19 of 19 items passed, 887 s
    PASS  clocks       16 of 16 items passed, 888 s
    PASS  exceptions   3 of 3 items passed, 888 s
    PASS  sdc          23 of 23 items passed, 888 s
    PASS  ir           2 of 2 items passed, 969 s
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  mutants      2 of 2 items passed, 2772 s
    PASS  drc          3 of 3 items passed, 3009 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN rmc_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The one open item is ``slack``: the five paths from the reset pins to the AXI4-Lite ready and
valid outputs (``reg_rst_n`` to ``axi_awready`` is the worst)::

    fail output_setup/func/SS: -0.099373 ns (at least 0), reg_rst_n to axi_awready; 5 of 199 endpoints miss
    fail output_setup/func/TT: -0.070184 ns (at least 0), reg_rst_n to axi_awready; 5 of 199 endpoints miss
    fail output_setup/func/FF: -0.055104 ns (at least 0), reg_rst_n to axi_awready; 5 of 199 endpoints miss

The raw reset pins gate these outputs so that no handshake completes while a reset is low. The
specification bounds every asynchronous input to 0.889 ns and gives the AXI4-Lite outputs a
0.890 ns budget, so the bound is spent before the path starts, and the miss equals the path's own
delay (about 100 ps through an input buffer, two AND2 gates and an output buffer). No layout can
close it while both limits stand. It is listed in ``signoff/pending``.

Figures: setup -99.4 ps on those paths and +11.1 ps on every other path at SS, hold +6.5 ps at
FF, shift +4.59 ns, power 257.5 mW on the workload run, IR drop 1.68% (VSS) and 1.55% (VDD) at
the assumed bumps, 17,737 cells at synthesis and 170,458 over both levels.

The script then passed the scan shift through all 20 chains (7 s), the four-state check (4 s)
and the bad inputs of both (4 s), and the target checks with the bank budgets in all eight
places (7 s). Flat timing over both levels (151 s) failed on the same five paths alone::

    flat_timing: linked 220187 instances
    flat_timing: wires of the top and of 8 banks read
    flat_timing: worst setup -100.3 ps, worst hold 31.8 ps (build/rmc_top/reports/flat.func.SS.rpt.next)
    flat_timing: FAIL, func at SS

The script closed with ``signoff: 7 passed, 2 failed`` (the top's OPEN verdict and flat timing).
