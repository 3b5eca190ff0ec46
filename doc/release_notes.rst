Karakol-RMC 1.0 release notes
=============================

Karakol-RMC 1.0 is the first release of the hot-page remap cache of the tiered
memory-expansion controller. It is one hard block, ``rmc_top``, with eight placed copies of the
bank partition ``rmc_bank`` and 32 SRAMs, built in ASAP7 for a 1.125 GHz core clock and a
562.5 MHz register clock. The release was signed off at commit 41fa1c3: ``make signoff`` from a
clean checkout of it gave SIGNOFF PASS at both levels with every own check passing, and
``signoff run --release`` then passed at both levels. The commits after it change documents and
records only. The figures below come from the sign-off runs of ``rmc_bank`` and ``rmc_top`` at
commit 0d5a641 and from the project's own checks on the same layouts. The clean checkout of
41fa1c3 rebuilt both levels to the same DEF and reproduced them. Between the two commits the
testbench gained checks, the top's abstract was cut to the L and the GDS writer dropped its
timestamps.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
     - Content
   * - RTL
     - ``rtl/``
     - The hand-written design, one module per file, with the SRAMs, clock gates and reset synchronizers behind wrappers. 40 parked entries per bank.
   * - Testbench and models
     - ``tb/``, ``model/``
     - The self-checking top-level testbench with its reference model and 12 runs, and the two Murphi models of the bank protocol
   * - Constraints
     - ``constraints/``
     - ``func`` and ``shift`` for both levels
   * - Flow
     - ``flow/``, ``tools/``, ``Makefile``
     - Synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS merge of both levels, the project's own checks, and the hand-off target
   * - Sign-off configuration
     - ``signoff/``
     - The specification's limits and the implementation settings of both levels
   * - Hand-off views
     - ``make handoff``
     - GDS of the assembled block and of the bank, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both levels, with a manifest
   * - Documents
     - ``doc/``
     - The design plan, the interface specification, the design review, the integration notes, the bank port budgets and these notes
   * - Run records
     - ``runs/``
     - The table of runs and a record of each run that decided something

The hand-off views are built with ``make handoff`` from a clean build of 41fa1c3 or a later commit of the release. The integration
notes (Karakol-RMC integration notes) give the outline, pins, clocks, resets, supply, scan
chains and the hit latency of each bank, and the table "Bank port budgets" gives the margins of
each bank in its placed context.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Measured
     - Source
   * - Core clock 889 ps, setup at SS and hold at FF, both modes
     - Top: setup +42.1 ps, hold +10.7 ps, shift setup +4.55 ns. Bank: setup +31.1 ps, hold +12.5 ps, shift setup +4.67 ns.
     - Sign-off runs at 0d5a641
   * - Flat timing across both levels with extracted parasitics
     - Setup +25.3 ps at SS and hold +11.9 ps at FF in ``func``, setup +4.57 ns in ``shift``
     - ``make rmc_top-flat-timing`` on the top at 0d5a641
   * - Bank port budgets closed in all eight placed contexts
     - Least margins +21.7 ps for setup and +4.8 ps for hold, both modes
     - ``make check-budgets`` on the top at 0d5a641
   * - Reset pins bounded by one period of their clock
     - Least slack 67 ps (``rst_n`` to ``upd_ready``), AXI4-Lite outputs 563 ps or more
     - Sign-off run of ``rmc_top`` at 0d5a641
   * - The same hit latency from every bank, at most 13 cycles
     - 9 cycles from each of the eight banks over 8 hits each, a spread of 0
     - Latency run, sign-off run of ``rmc_top`` at 0d5a641
   * - 1.8 lookups per cycle at 90% hits and a 450-cycle table
     - 1,863 lookups per 1,000 cycles
     - Workload run, same sign-off run
   * - About 193,000 cells
     - 170,339 over both levels: 19,095 in each bank and 17,579 at the top, at synthesis without buffers and ties
     - Sign-off runs at 0d5a641
   * - L-shaped outline, notch of 40% by 15% for the retry buffer
     - 243.216 x 528.93 um bounding box, 120,920 um² of L, notch 97.308 x 79.38 um. Bank 103.572 x 105.3 um, 62% filled.
     - Sign-off runs at 0d5a641
   * - Static IR drop, 3% in all with each SRAM at 3 mW
     - Top 1.68% (``VSS``) and 1.55% (``VDD``) against 2.0%, each bank 0.42% against 1.0%
     - Sign-off runs at 0d5a641
   * - Power
     - 257.7 mW on the workload run at TT, 30.25 mW in each bank (estimate, see below)
     - Sign-off runs at 0d5a641
   * - SLVT at most 35% of cells
     - 0%, RVT and LVT only
     - The flow reads no SLVT library
   * - Full scan
     - 20 chains (2,762 and 2,761 through the banks, 3 x 2,245 and 86 at the top) shift a random pattern without a mismatch
     - ``make check-scan`` on the routed netlists at 0d5a641
   * - No control output unknown after reset
     - Pass on the RTL and the routed netlist
     - ``make check-fourstate`` at 0d5a641
   * - Testbench coverage and mutants
     - Top: 99.84% of lines and 99.76% of branches, 30 of 30 mutants and 19 of 20 control mutants killed. Bank: 99.59% and 99.41%, 30 of 30 and 16 of 20.
     - Sign-off runs at 0d5a641 (top) and 41fa1c3 (bank mutants)

Limits of this release
----------------------

Both levels give SIGNOFF PASS, and nothing that the sign-off command checks is open. The
following points are not covered by it or rest on estimates.

* The SRAM model ``fakeram_256x64`` has a typical view only and no layout in ASAP7. Every timing
  and power figure that involves the SRAMs is an estimate, and the 32 SRAM instances are empty
  cells in the GDS, to be filled from your SRAM library.
* The top's LEF gives the L by its obstructions and leaves the notch free, but has no overlap
  polygon, because ASAP7's technology LEF declares no ``OVERLAP`` layer.
* An AXI4-Lite write whose handshake comes at the first ``reg_clk`` edge after ``rst_n`` falls
  can be dropped without a write response, because the block and your master sample the fall
  apart. RTL simulation cannot show it. The interface specification (Karakol-RMC interface,
  "Reset pin timing") says how to avoid it.
* Power comes from the workload run simulated without cell delays, so glitch power is left out.
  The IR drop assumes the bump array of the integration notes.
* ASAP7 has no LVS deck, so the layout's wires were traced to the cells' pins and no device was
  extracted. The DRC deck ran on a sample of the windows (265 of 1,325 at the top, 36 of 121 in
  the bank), and markers of rules that stock blocks also break are not judged.
* Equivalence was proved with ``scan_en`` at 0 only. The scan path is covered by the scan shift
  check instead.
* The surviving control mutant at the top is argued equivalent, not proved. Of the bank's four
  surviving control mutants, two are argued unobservable at the ports and two are not analysed
  (``runs/rmc_top-closure.rst``).
* The two Murphi models run outside CI and leave out the other banks and sets, the way mask,
  traffic that never stops, the response slots, credits and release turns, and the update
  port's sequence numbers.
* No constraint limits the slew on clock paths, so the project measures none. Sign-off holds
  the clock-pin slew at TT to 60 ps (worst 34.4 ps).
