rmc_bank: first sign-off
========================

The sign-off command ran whole on the bank partition at commit f03a381 (bank RTL of 2f83ce1,
N = 40), on the layout that ``make rmc_bank-gds`` builds, with ``--record``. Every check passed,
and its figures were written to ``runs/signoff.csv``. The verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 44 s
    PASS  macros       7 of 7 items passed, 51 s
    PASS  lvs          7 of 7 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 72 s
    PASS  electrical   13 of 13 items passed, 72 s
    PASS  slack        36 of 36 items passed, 72 s
    PASS  corners      11 of 11 items passed, 72 s
    PASS  routing      6 of 6 items passed, 221 s
    PASS  bench        15 of 15 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  crossings    2 of 2 items passed, 272 s
    PASS  exceptions   3 of 3 items passed, 273 s
    PASS  clocks       10 of 10 items passed, 273 s
    PASS  constrained  19 of 19 items passed, 273 s
    PASS  sdc          20 of 20 items passed, 274 s
    PASS  rtl          7 of 7 items passed, 274 s
    PASS  drc          3 of 3 items passed, 471 s
    PASS  gatesim      24 of 24 items passed, 500 s
    PASS  power        3 of 3 items passed, 506 s
    PASS  ir           2 of 2 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 590 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures from the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (SS, OCV, both modes)
     - +31.1 ps
   * - Hold slack (FF, both modes)
     - +12.5 ps
   * - Cells at synthesis
     - 19,098
   * - Cell area after layout (no fill, taps or SRAMs)
     - 3,889.2 um2
   * - Die
     - 103.572 x 105.3 um, 10,906 um2
   * - Power (workload run, typical corner)
     - 30.25 mW
   * - Hit latency (top-level latency run, every bank)
     - 9 cycles
   * - Lookups per 1000 cycles (workload run)
     - 1,863

The bench ran through the top level as the bank stands there (``dut.u_bank7``). Antenna is not
applicable in ASAP7, and no [[fault]], [[rebuilt]] view or [frozen] start is configured.
