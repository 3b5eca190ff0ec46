Runs
====

Each row is one run of the flow that decided something. Slack is the worst at SS with 5% OCV and
27 ps of uncertainty (hold at FF with 8 ps) in the functional mode, in picoseconds; before the
clock tree it is with ideal clocks. Overflow is the global router's, DRC the detailed router's
violation count, area the standard-cell area without macros. The records beside this page give
cause, fix and report lines.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - rmc_bank
     - first synthesis, N = 30 to 40
     - 389fe40
     - synthesis
     - estimate met
     - 0
     - not timed
     - not run
     - not run
     - 2,354 to 3,023
     - rmc_bank-first-layout
   * - rmc_bank
     - N = 40, first layout
     - 68d5d24
     - GDS
     - +29.0
     - 0
     - +14.2
     - 0
     - 0
     - 3,126
     - rmc_bank-first-layout
   * - rmc_top
     - first placement, trial abstract
     - d425ee3
     - placement
     - -1444
     - not read
     - not timed
     - not run
     - not run
     - not read
     - rmc_top-placement
   * - rmc_top
     - units fenced through repair
     - d425ee3
     - placement
     - -2708
     - not read
     - not timed
     - not run
     - not run
     - not read
     - rmc_top-placement
   * - rmc_top
     - regions after the scan swap, flops held
     - bank's abstract
     - placement
     - -143
     - not read
     - not timed
     - not run
     - not run
     - not read
     - rmc_top-placement
