Runs
====

Each row is one run of the flow that decided something. Slack is the worst at SS with 5% OCV and
27 ps of uncertainty (hold at FF with 8 ps) in the functional mode, in picoseconds. Before the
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
     - 2f83ce1
     - GDS
     - +36.7
     - 0
     - +14.2
     - 0
     - 0
     - 3,126
     - rmc_bank-first-layout
   * - rmc_bank
     - whole sign-off, SIGNOFF PASS
     - 2f83ce1 (flow f03a381)
     - sign-off
     - +31.1
     - 0
     - +12.5
     - 0
     - 0
     - 3,889
     - rmc_bank-signoff
   * - rmc_top
     - first placement, trial abstract
     - d425ee3
     - placement
     - -1444
     - not read
     - +13
     - not run
     - not run
     - 3,100
     - rmc_top-placement
   * - rmc_top
     - units fenced through repair
     - before 021fa9d
     - placement
     - -2708
     - not read
     - +21
     - not run
     - not run
     - not read
     - rmc_top-placement
   * - rmc_top
     - units free, one repair, trial abstract
     - before 021fa9d
     - placement
     - -99
     - -4346
     - +18
     - not run
     - not run
     - not read
     - rmc_top-placement
   * - rmc_top
     - registers held, two repairs, bank abstract
     - 741ca0f
     - placement
     - -143 (reset to AXI)
     - -4431
     - +25
     - not run
     - not run
     - not read
     - rmc_top-placement
   * - rmc_top
     - repair after legalization
     - 2f83ce1
     - placement
     - -128 (reset to AXI)
     - -4816
     - +23
     - not run
     - not run
     - not read
     - rmc_top-placement
   * - rmc_top
     - bank chain ends, placed views
     - b6c5807
     - placement
     - -101 (reset to AXI), +45 other
     - -437
     - +21
     - not run
     - not run
     - not read
     - rmc_top-placement
   * - rmc_top
     - clock tree trial, reg_clk balanced
     - b6c5807
     - clock tree
     - -99 (reset to AXI), +1 other
     - -437
     - +15
     - not run
     - not run
     - not read
     - rmc_top-clock-tree
   * - rmc_top
     - first routed top
     - 0499acf
     - GDS
     - -101.9 (reset to AXI), +22.8 other
     - not read
     - +11.3
     - 0
     - 0
     - not read
     - rmc_top-route
   * - rmc_top
     - bank budgets by delayed bank clocks, port buffers kept
     - 8baa6c2
     - GDS
     - -100.2 (reset to AXI), +6.5 other
     - -454.5
     - +10.6
     - 2 edges over the adjusted capacity, 0 real
     - 0
     - 4,893.5
     - rmc_top-budgets-and-grid
   * - rmc_top
     - pin hold buffers, 30 ps route margin, M8 and M9 at 5.4 um
     - 8baa6c2 (flow b26fa19)
     - GDS
     - -100.3 (reset to AXI), +11.8 other
     - -455.2
     - +7.8
     - 4 edges over the adjusted capacity, 0 real
     - 0
     - 4,923.2
     - rmc_top-budgets-and-grid
   * - rmc_top
     - whole sign-off, 27 pass, slack open
     - 8baa6c2 (flow b26fa19)
     - sign-off
     - -99.4 (reset to AXI), +11.1 other
     - -452
     - +6.5
     - 0
     - 0
     - 4,923.2
     - README.rst at c543a33 (Status)
   * - rmc_top
     - make signoff from a clean checkout: SIGNOFF OPEN, 29 pass
     - 8baa6c2 (37b5c13)
     - sign-off
     - -99.4 (reset to AXI), +11.1 other
     - -452
     - +6.5
     - 0
     - 0
     - 4,923.2
     - rmc_top-signoff
   * - rmc_top
     - reset pins bounded by their own domains
     - 8baa6c2 (flow d058e98)
     - sign-off
     - +50.5
     - 0
     - +9.2
     - 0
     - 0
     - 4,981.8
     - rmc_top-closure
   * - rmc_top
     - bank balance per corner, bank clocks delayed, pins padded to 20 ps
     - 8baa6c2 (flow 0d5a641)
     - GDS
     - +44.2
     - 0
     - +11.7
     - 0
     - 0
     - not read
     - rmc_top-closure
   * - rmc_bank
     - whole sign-off, SIGNOFF PASS, outline goal
     - 2f83ce1 (flow 0d5a641)
     - sign-off
     - +31.1
     - 0
     - +12.5
     - 0
     - 0
     - 3,889
     - rmc_top-closure
   * - rmc_top
     - whole sign-off, SIGNOFF PASS
     - 8baa6c2 (flow 0d5a641)
     - sign-off
     - +42.1
     - 0
     - +10.7
     - 0
     - 0
     - 4,940.0
     - rmc_top-closure
   * - both
     - make signoff from a clean checkout, then the release runs: SIGNOFF PASS at both levels
     - 8baa6c2 (41fa1c3)
     - release
     - +42.1 (top), +31.1 (bank)
     - 0
     - +10.7 (top), +12.5 (bank)
     - 0
     - 0
     - 4,940.0 (top), 3,889 (bank)
     - release-1.0
   * - rmc_top
     - release 1.1 ECO on the routed 1.0 top, logic and timing sign-off
     - 1.0 with eco/ patches (9ec9c78)
     - ECO, sign-off of logic and timing
     - +42.1
     - 0
     - +12.4
     - 0
     - 0
     - 4,942.4
     - rmc_top-eco
   * - both
     - make signoff from a clean checkout: top FAIL on record only (1.0's exception count), then signoff run --record, SIGNOFF PASS
     - 303e3a2
     - sign-off
     - +42.1 (top), +31.1 (bank)
     - 0
     - +12.4 (top), +12.5 (bank)
     - 0
     - 0
     - 4,942.3 (top), 3,889 (bank)
     - release-1.1
   * - both
     - make signoff from a clean checkout, then the release runs: SIGNOFF PASS at both levels
     - aa7720e
     - release
     - +42.1 (top), +31.1 (bank)
     - 0
     - +12.4 (top), +12.5 (bank)
     - 0
     - 0
     - 4,942.3 (top), 3,889 (bank)
     - release-1.1
   * - both
     - release 2.0, build 1: 800 ps, SLVT in the layout's repair, bank budgets 370/340 ps
     - 0c6b975 (folded 1.1)
     - GDS, sign-off slack
     - -16.2 (top), +38.2 (bank)
     - -16.2 (top)
     - -0.1 (top, shift), +12.9 (bank)
     - 0
     - 0
     - not read
     - release-2.0-timing
   * - rmc_top
     - release 2.0, build 2: SLVT clock gates, slew repair on the global routes
     - c44e649
     - GDS, sign-off slack
     - -19.9
     - -38.7
     - +1.1
     - 0
     - 0
     - not read
     - release-2.0-timing
   * - both
     - release 2.0, build 3: SLVT clock buffers at both levels
     - c44e649 with CTS_VT=SL
     - GDS, sign-off slack, flat timing
     - +40.1 (top), +39.1 (bank)
     - 0
     - +6.9 (top), +10.8 (bank)
     - 0
     - 0
     - not read
     - release-2.0-timing
   * - both
     - release 2.0, build 5: bank budgets by pin group; full sign-off of both levels in the working tree
     - 4c0feab
     - sign-off
     - +25.1 (top), +43.3 (bank)
     - 0
     - +12.5 (top), +11.7 (bank)
     - 0
     - 0
     - 4,912.4 (top), 3,805.8 (bank)
     - release-2.0-timing
   * - both
     - release 2.0: make signoff from a clean checkout, then the release runs and make handoff: SIGNOFF PASS at both levels
     - 05bfb2c
     - release
     - +25.1 (top), +43.3 (bank)
     - 0
     - +12.5 (top), +11.7 (bank)
     - 0
     - 0
     - 4,912.4 (top), 3,805.8 (bank)
     - release-2.0
   * - both
     - release 2.1, build 1: spare groups and revision ties, flow's final timing, spare cover and budgets
     - 2b3232e
     - GDS, own checks
     - +41.8 (top), +33.4 (bank)
     - 0
     - +9.5 (top), +10.3 (bank)
     - 0
     - 0
     - not read
     - release-2.1-base
   * - both
     - release 2.1, build 2: table request budget 440 ps, second padding of the banks' pins; full sign-off of both levels in the working tree
     - 28ef2d7
     - sign-off
     - +27.7 (top), +34.8 (bank)
     - 0
     - +11.5 (top), +13.0 (bank)
     - 0
     - 0
     - 5,241.4 (top), 3,841.5 (bank)
     - release-2.1-base
   * - both
     - metal-only stage qualified on the 2.1 base: one change a level from spares, SIGNOFF PASS with base layers frozen
     - 28ef2d7 with tests/cases/metal_*.patch
     - metal-only change, sign-off
     - +27.7 (top), +34.8 (bank)
     - 0
     - +11.5 (top), +13.0 (bank)
     - 0
     - 0
     - 5,241.4 (top), 3,841.5 (bank)
     - metal-only-qualification
   * - both
     - release 2.1: make signoff from a clean checkout, then the release runs and make handoff: SIGNOFF PASS at both levels
     - 927d1fb
     - release
     - +27.7 (top), +34.8 (bank)
     - 0
     - +11.5 (top), +13.0 (bank)
     - 0
     - 0
     - 5,241.4 (top), 3,841.5 (bank)
     - release-2.1
   * - rmc_top
     - release 2.2, first runs of the update hold on the 2.1 top: spliced behind the hold buffer, gates spread along the spine
     - 45028c5 with eco/upd_hold.patch
     - metal-only change (stopped)
     - -29.1
     - not read
     - +12.0
     - 0
     - 0
     - 5,241.4
     - release-2.2-change
   * - rmc_top
     - release 2.2 change: splice ahead of the pin's own buffer, logic beside its inputs, repeaters; working build, SIGNOFF PASS rmc_top-2.2 with base layers frozen
     - 1235804 with eco/upd_hold.patch
     - metal-only change, sign-off
     - +27.2
     - 0
     - +11.5
     - 0
     - 0
     - 5,241.4
     - release-2.2-change
   * - rmc_top
     - metal-only stage's splice, pipeline and repair qualified (metal_route, metal_route_direct): SIGNOFF PASS rmc_top-metal with base layers frozen
     - 1235804 with tests/cases/metal_route*.patch
     - metal-only change, sign-off
     - +27.7 (route), +26.2 (direct)
     - 0
     - +11.5
     - 0
     - 0
     - 5,241.4
     - release-2.2-change
   * - both
     - release 2.2: make signoff from a clean checkout (the 2.1 base rebuilt, the change applied), then the release runs, make r22-handoff and CI: SIGNOFF PASS rmc_bank and rmc_top-2.2
     - 5c3e780
     - release
     - +27.2 (top), +34.8 (bank)
     - 0
     - +11.5 (top), +13.0 (bank)
     - 0
     - 0
     - 5,241.4 (top), 3,841.5 (bank)
     - release-2.2
   * - rmc_top
     - release 3.0 step 1 trial: the 3.0 sources (hold stages in the spine rows) through placement, unchanged flow
     - 2f06730
     - placement
     - +25.2
     - 0
     - +35.0
     - not run
     - not run
     - not read
     - release-3.0-trial
   * - both
     - release 3.0 step 1 trial: make signoff from a clean clone, SIGNOFF PASS rmc_bank, SIGNOFF FAIL rmc_top (setup -1.3 ps on tbl_req_ready, record), flat timing -7.1 ps
     - ebc1d3f
     - sign-off
     - -1.3 (top), +34.8 (bank)
     - -1.3 (top)
     - +8.7 (top), +13.0 (bank)
     - 0
     - 0
     - 5,226.4 (top), 3,841.5 (bank)
     - release-3.0-trial
   * - both
     - release 3.0 candidate: power breakdown against 2.2, bank 20.30 mW and block 178.87 mW (goals 22.3 and 195.5 met), SRAM gates save 10.12 mW a bank against 10.15 modelled
     - 9761c3e (candidate layouts of c305b3e)
     - sign-off, power
     - +7.7 (top), +43.3 (bank)
     - 0
     - +11.1 (top), +12.5 (bank)
     - not read
     - not read
     - 4,859.8 (top), 3,801.1 (bank)
     - power-3.0 as first committed (ce7ccf7), and release-3.0
   * - both
     - release 3.0 candidate: timing baselines against 2.2, 24 padding buffers (2.2: 3,406), E4 to E5 setup 99.7 ps (2.2: 112.3), 11 hold cells on SRAM pins (2.2: 2), flat hold through the bank pins +42.9 ps or more
     - 9761c3e (candidate layouts of c305b3e)
     - sign-off, flat timing
     - +7.7 (top), +43.3 (bank), flat +7.7
     - 0
     - +11.1 (top), +12.5 (bank), flat +11.1
     - not read
     - not read
     - 4,859.8 (top), 3,801.1 (bank)
     - baseline-3.0 as first committed (ce7ccf7), and release-3.0
   * - both
     - release 3.0, first clean build of 3ab44b5 (synthesis with the port budgets): bank cell area 3,856.4 um2 over its goal of 3,841.5, 273 padding buffers on the banks' pins; the bank's hold repair then kept 12 ps instead of 15 (b17fd02)
     - 3ab44b5
     - GDS, final timing
     - +42.9 (top), +45.3 (bank)
     - not read
     - +6.3 (top), +13.4 (bank)
     - not read
     - not read
     - not read (top), 3,856.4 (bank)
     - release-3.0
   * - both
     - metal-only stage qualified on the 3.0 candidate layouts of c305b3e, not the release's: one change a level from spares, SIGNOFF PASS rmc_bank-metal and rmc_top-metal with base layers frozen, budgets and flat timing unchanged; the rerun on a clean build of 3ab44b5 stopped part way
     - a4a6b8d with tests/cases/metal_*.patch
     - metal-only change, sign-off
     - +7.7 (top), +43.3 (bank)
     - 0
     - +11.1 (top), +12.5 (bank)
     - not read
     - not read
     - 4,859.8 (top), 3,801.1 (bank)
     - metal-only-qualification-3.0
   * - both
     - metal-only stage qualified on the release layouts of e6997fc: one change a level from spares, SIGNOFF PASS rmc_bank-metal and rmc_top-metal with base layers frozen and the release's own figures, budgets and flat timing within 1 ps; the route-setup case misses setup after the first route and one repair round meets it (SIGNOFF PASS), the route case's sign-off fails its record check alone
     - 925bd6d with the stage's files of 14161a4 and f5fdb74
     - metal-only change, sign-off
     - +42.9 (top), +25.3 (bank)
     - 0
     - +11.6 (top), +9.3 (bank)
     - not read
     - not read
     - 4,966.6 (top), 3,831.3 (bank)
     - metal-only-qualification-3.0
   * - both
     - release 3.0: power breakdown of the release run against 2.2, bank 20.24 mW and block 178.05 mW (goals 22.3 and 195.5 met), SRAM gates save 10.12 mW a bank against 10.15 modelled, 348 hold buffers on the banks' pins (197 of them padding) against 3,406
     - e6997fc
     - sign-off, power
     - +42.9 (top), +25.3 (bank)
     - 0
     - +11.6 (top), +9.3 (bank)
     - not read
     - not read
     - 4,966.6 (top), 3,831.3 (bank)
     - power-3.0
   * - both
     - release 3.0: timing baselines of the release run against 2.2, 197 padding and 151 repair buffers on the banks' pins (2.2: 3,406), E4 to E5 setup 89.7 ps (2.2: 112.3), 5 hold cells on SRAM ce_in pins (2.2: 2), flat hold through the bank pins +38.6 ps or more, reg_clk +20.8 ps at SS
     - e6997fc
     - sign-off, flat timing
     - +42.9 (top), +25.3 (bank), flat +25.3
     - 0
     - +11.6 (top), +9.3 (bank), flat +9.3
     - not read
     - not read
     - 4,966.6 (top), 3,831.3 (bank)
     - baseline-3.0
   * - both
     - release 3.0: SIGNOFF_RECORD=1 make signoff in a clean clone, 18 of 18 steps, SIGNOFF PASS rmc_bank and rmc_top, then signoff run --release PASS at both levels; padding 197, recovery targets 17 of 19 met and 2 open
     - e6997fc
     - sign-off, release
     - +42.9 (top), +25.3 (bank), flat +25.3
     - 0
     - +11.6 (top), +9.3 (bank), flat +9.3
     - 0
     - 0
     - 4,966.6 (top), 3,831.3 (bank)
     - release-3.0
   * - both
     - release 3.0: causes of the open items read from the release run's layouts, no new layout; the top's 151 repair hold buffers on bank outputs are the route repair's padding of ends that met its margin (30.4 ps or more without them), E4 to E5 loses 25.8 ps in the tag parity tree, the 5 ``ce_in`` buffers follow x2 ``ce`` drivers and the same padding
     - e6997fc
     - sign-off databases, route stage trials
     - +42.9 (top), +25.3 (bank)
     - 0
     - +11.6 (top), +9.3 (bank)
     - not read
     - not read
     - 4,966.6 (top), 3,831.3 (bank)
     - release-3.0-causes
   * - rmc_bank_w
     - derivative W's bank, placement trials: two arrangements of the SRAM pairs and three places of the first pin
     - 2207b4d with W's settings
     - placement
     - +41.2 to +46.3
     - not read
     - not read
     - not run
     - not run
     - not read
     - rmc_bank_w-layout
   * - rmc_bank_w
     - derivative W's bank, pairs abutting, first pin at 12 um: placement and global route against release 3.0
     - c8b1c21
     - global route
     - +12.9
     - not read
     - +7.8
     - 928 at the first routes, 0 at the end
     - not run
     - not read
     - rmc_bank_w-layout
   * - rmc_bank_w
     - derivative W's bank, first sign-off, before the pin clearance and the hold repair of missed ends only: fails only the record, which had no row for the level
     - not named in its record
     - sign-off
     - +53.3
     - 0
     - +9.7
     - not read
     - not read
     - 3,785.6
     - rmc_bank_w-layout
   * - rmc_bank_w
     - derivative W's bank: SIGNOFF PASS rmc_bank_w (28 checks), 20.106 mW, E4 to E5 +112.9 ps, no hold cell on an SRAM pin
     - c8b1c21
     - sign-off
     - +43.9
     - 0
     - +8.0
     - 0
     - 0
     - 3,741.2
     - rmc_bank_w-layout
   * - rmc_top_w
     - derivative W's top, height of the spine from the first global route, 134 to 148 rows: 522 gcell edges over capacity at 134 rows, 2 at 140 (3.0: 15)
     - a19c791 with W's settings
     - global route
     - not read
     - not read
     - not read
     - 2 edges over the adjusted capacity at 140 rows
     - not run
     - not read
     - rmc_top_w-layout
   * - rmc_top_w
     - derivative W's top over bank views whose abstract reached past the outline, then cut to it: router DRC 4,009, then 35 at two pins of every bank beside a strap; 144 padding and 40 repair buffers on the banks' pins
     - before c72203a
     - GDS
     - not read
     - not read
     - not read
     - not read
     - 4,009, then 35
     - not read
     - rmc_top_w-layout
   * - rmc_top_w
     - derivative W's top, 140-row spine, bank pins clear of the straps, hold repair of missed ends only: 47 padding and 0 repair buffers on the banks' pins; first sign-off failed power, ir, levels and goals on the bank's missing report and the record on its missing row
     - c72203a over the bank of c8b1c21
     - sign-off
     - +32.5 (flow's final +33.2)
     - 0
     - +10.4
     - not read
     - 0
     - 4,799.3
     - rmc_top_w-layout
   * - rmc_top_w
     - derivative W's top: SIGNOFF PASS rmc_top_w (28 checks) with --record, 177.17 mW, IR 1.29%, 1,863 lookups per 1000 cycles, hit latency 9 from every bank
     - c72203a over the bank of c8b1c21
     - sign-off
     - +32.5
     - 0
     - +10.4
     - not read
     - 0
     - 4,799.3
     - rmc_top_w-layout
   * - all four
     - releases 3.0 and 3.0W: SIGNOFF_RELEASE=1 make signoff over both outlines in a clean clone, 32 of 32 steps, SIGNOFF PASS rmc_bank, rmc_top, rmc_bank_w and rmc_top_w with the release bars, 3.0's final DEFs as released; W: 47 padding and 0 repair buffers on the banks' pins, 177.17 mW, flat +32.5 / +9.7 ps
     - 0e6df79
     - release
     - +42.9 (top), +25.3 (bank), +32.5 (W top), +43.9 (W bank)
     - 0
     - +11.6 (top), +9.3 (bank), +10.4 (W top), +8.0 (W bank)
     - not read
     - 0
     - 4,966.6 (top), 3,831.3 (bank), 4,799.3 (W top), 3,741.2 (W bank)
     - release-3.0W
   * - rmc_top, rmc_top_w
     - release 3.0.1, the dispatch repair with the budgets by pin group: the 3.0 top pads 1,215 outputs of banks 0 to 3 and misses setup at tbl_req_ready into the table port by 13.6 ps
     - 4eb6274
     - GDS
     - -13.6 (3.0 top)
     - not read
     - +11.5 (3.0 top)
     - not read
     - not read
     - not read
     - release-3.0.1
   * - rmc_top, rmc_top_w
     - release 3.0.1: a bank's clock is delayed where its outputs come early, the table port's pop register beside its pin, a hold ECO in the finishing stage; both tops SIGNOFF PASS with --record, W's then pads 474 outputs on the routes
     - ca1767d
     - sign-off
     - +44.4 (3.0 top), +16.1 (W top)
     - 0
     - +10.1 (3.0 top), +2.7 (W top)
     - not read
     - not read
     - 4,972.1 (3.0 top), 4,923.7 (W top)
     - release-3.0.1
   * - rmc_top, rmc_top_w
     - release 3.0.1: the clock delay also on the global routes, two buffers at most; both tops SIGNOFF PASS with --record, W's u_bank3 then misses its input hold budget by 0.3 ps
     - 1d8f55b
     - sign-off
     - +42.2 (3.0 top), +36.2 (W top)
     - 0
     - +11.0 (3.0 top), +4.2 (W top)
     - not read
     - not read
     - 4,909.7 (3.0 top), 4,863.5 (W top)
     - release-3.0.1
   * - rmc_top, rmc_top_w
     - release 3.0.1: one clock-delay buffer at most on the global routes; both tops SIGNOFF PASS with --record, budgets pass at both outlines
     - 9484ed4
     - sign-off
     - +45.4 (3.0 top), +33.8 (W top)
     - 0
     - +9.6 (3.0 top), +5.0 (W top)
     - not read
     - 0
     - 4,945.9 (3.0 top), 4,924.4 (W top)
     - release-3.0.1
   * - all four
     - releases 3.0.1 and 3.0.1W: SIGNOFF_RELEASE=1 make signoff over both outlines in a clean clone, 33 of 33 steps in 88 minutes, SIGNOFF PASS rmc_bank, rmc_top, rmc_bank_w and rmc_top_w with the release bars, every final DEF equal to its digest; flat +25.3 / +9.3 ps (3.0.1) and +33.8 / +5.0 ps (W)
     - 752e478
     - release
     - +45.4 (top), +25.3 (bank), +33.8 (W top), +43.9 (W bank)
     - 0
     - +9.6 (top), +9.3 (bank), +5.0 (W top), +8.0 (W bank)
     - not read
     - 0
     - 4,945.9 (top), 3,831.3 (bank), 4,924.4 (W top), 3,741.2 (W bank)
     - release-3.0.1
   * - rmc_top, rmc_top_w
     - release 3.0.2, the entry budget of 26 with the row taps' flags counted as they arrive: W's top misses setup from req0_valid into u_ingress0.ready_q
     - 441b77e
     - GDS
     - +3.9 (3.0 top), -5.4 (W top), open timer
     - not read
     - +12.0 (3.0 top), +10.0 (W top)
     - not read
     - not read
     - not read
     - release-3.0.2
   * - rmc_top, rmc_top_w
     - release 3.0.2: the budget's room found from registers, the push selecting; the 3.0 top misses setup from u_row3/ret_lead into the dispatch's counts and from rsp1_ready into u_egress1.rel_taken
     - d6e5c0a
     - GDS
     - -69.4 (3.0 top), +16.8 (W top), open timer
     - not read
     - +13.1 (3.0 top), +8.3 (W top)
     - not read
     - not read
     - not read
     - release-3.0.2
   * - rmc_top, rmc_top_w
     - release 3.0.2: the row taps' flags landed in registers, budget 28; both tops pass every check of the sign-off with --record but the area goal of 5,050 um², which rises to 5,400 um²
     - 51cc473
     - sign-off
     - +44.0 (3.0 top), +22.5 (W top)
     - 0
     - +13.4 (3.0 top), +7.6 (W top)
     - not read
     - 0
     - 5,279.6 (3.0 top), 5,183.7 (W top)
     - release-3.0.2
   * - all four
     - releases 3.0.2 and 3.0.2W: SIGNOFF_RELEASE=1 make signoff over both outlines in a clean clone, 33 of 33 steps in 88 minutes, SIGNOFF PASS rmc_bank, rmc_top, rmc_bank_w and rmc_top_w with the release bars, every final DEF equal to its digest; flat +25.3 / +9.3 ps (3.0.2) and +22.5 / +7.6 ps (W)
     - bce9668
     - release
     - +44.0 (top), +25.3 (bank), +22.5 (W top), +43.9 (W bank)
     - 0
     - +13.4 (top), +9.3 (bank), +7.6 (W top), +8.0 (W bank)
     - not read
     - 0
     - 5,279.6 (top), 3,831.3 (bank), 5,183.7 (W top), 3,741.2 (W bank)
     - release-3.0.2
   * - rmc_bank, rmc_top, rmc_bank_w, rmc_top_w
     - release 3.0.3, the record build: the release order in the miss buffer; both banks pass every check of the sign-off with --record but the area goal of 3,841.5 um² (W 3,908 um²), which rises to 4,141 um² (W 4,213 um²), and the tops fail only levels, which reads the banks' verdicts
     - 3a21ba9
     - sign-off
     - +31.3 (bank), +43.7 (top), +28.7 (W bank), +44.7 (W top)
     - 0
     - +10.1 (bank), +9.0 (top), +10.1 (W bank), +3.1 (W top)
     - not read
     - 0
     - 4,130.3 (bank), 5,200.2 (top), 4,057.4 (W bank), 5,198.3 (W top)
     - release-3.0.3
   * - all four
     - releases 3.0.3 and 3.0.3W: SIGNOFF_RELEASE=1 make signoff over both outlines in a clean clone, 32 of 33 steps (mutant-proofs failed), SIGNOFF PASS rmc_bank, rmc_top, rmc_bank_w and rmc_top_w with the release bars, every final DEF equal to its digest; flat +31.3 / +9.0 ps (3.0.3) and +28.7 / +3.1 ps (W)
     - 047620e
     - release
     - +43.7 (top), +31.3 (bank), +44.7 (W top), +28.7 (W bank)
     - 0
     - +9.0 (top), +10.1 (bank), +3.1 (W top), +10.1 (W bank)
     - not read
     - 0
     - 5,200.2 (top), 4,130.3 (bank), 5,198.3 (W top), 4,057.4 (W bank)
     - release-3.0.3
   * - all four
     - make signoff over both outlines in a clean clone after the mutant proofs' repair, 33 of 33 steps, SIGNOFF PASS at all four levels, every final DEF equal to its digest; flat +31.3 / +9.0 ps (3.0.3) and +28.7 / +3.1 ps (W)
     - c754f41
     - sign-off
     - +43.7 (top), +31.3 (bank), +44.7 (W top), +28.7 (W bank)
     - 0
     - +9.0 (top), +10.1 (bank), +3.1 (W top), +10.1 (W bank)
     - not read
     - 0
     - 5,200.2 (top), 4,130.3 (bank), 5,198.3 (W top), 4,057.4 (W bank)
     - release-3.0.3
   * - rmc_top_w
     - release 3.0.4W layout, runs 1 to 8 of the run record: response and table head registers fenced by their pins, setup ECO, spare cover after the regions, bank input budget ECO, response registers left free again
     - f40aa00 to bcc597f
     - finish
     - -20.2 (run 1) to +6.8 (run 8)
     - not read
     - +5.5 (run 1) to +10.5 (run 8)
     - not read
     - 0
     - not read
     - release-3.0.4
   * - all four
     - release 3.0.4 record build: SIGNOFF_RECORD=1 make signoff over both outlines in a clean clone, 33 of 33 steps, SIGNOFF PASS rmc_bank, rmc_top, rmc_bank_w and rmc_top_w, every final DEF equal to its digest; flat +31.7 / +7.4 ps (3.0.4) and +19.4 / +9.3 ps (W)
     - 8577737
     - sign-off
     - +37.7 (bank), +31.7 (top), +29.7 (W bank), +19.4 (W top)
     - 0
     - +10.4 (bank), +7.4 (top), +9.8 (W bank), +9.3 (W top)
     - not read
     - 0
     - 4,133.9 (bank), 5,247.2 (top), 4,100.9 (W bank), 5,169.3 (W top)
     - release-3.0.4
