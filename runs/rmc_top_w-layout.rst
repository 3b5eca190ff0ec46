W's top: floorplan, first trials and the full pass
===================================================

Derivative W lays release 3.0's top out again in the wide L. The top's scripts are those of
release 3.0, which now take every value of the floorplan from the level's settings
(``flow/rmc_top/settings.tcl`` for 3.0 and ``flow/rmc_top_w/settings.tcl`` for W), so the same
scripts make both tops. The move kept 3.0's layouts byte for byte: ``make rmc_top-place`` gives
``place.def`` f0bcb4754d0592b99d43358003ba74b4, and ``make check-digests`` passes on both final
DEFs (commit 2f0da71).

Each figure of W below comes from a build of branch ``w`` into ``build/rmc_top_w`` over the W
bank's views named in the text. The finished layout and its sign-off are those of commit c72203a
over the bank of commit c8b1c21 (views of 19:35), and the trials of the spine's height ran on
the scripts of commit a19c791 with the spine's width changed in W's settings. Each figure of 3.0 comes
from a clean build of release 3.0's sources at commit 2f0da71 in the same flow, whose final DEFs
match the release digests. Slack is the flow's own (the router's estimates, then
its extraction at ``final``) unless a line says the sign-off.

Floorplan
---------

The spine runs east from the hub in the west strip. Pair ``k`` holds ``u_bank<2k>`` above the
spine in R0, flush with the top edge, and ``u_bank<2k+1>`` below it in MX, flush with the bottom
edge. The pairs stand 112.752 um apart (261 steps of the 0.432 um grid), so the channels are
9.18 um. The notch takes the upper-left corner, 40% of the height rounded out to rows and 15% of
the width rounded out to the hub's 79.92 um. With the notch ending at 78.3 um instead, a sliver of
rows 1.62 um wide would have stood between the notch and the first upper bank, inside the banks'
2 um halo.

.. list-table:: W's floorplan as built (140 spine rows)
   :header-rows: 1

   * - Region
     - Place (um)
   * - Die
     - 521.748 x 248.4, box 129,602 um² (bound 130,800)
   * - Notch
     - x 0 to 79.92, y 149.04 to 248.4
   * - Hub
     - x 0 to 79.92, y 0 to 149.04
   * - Spine
     - x 79.92 to 521.748, y 105.3 to 143.1 (140 rows)
   * - Banks
     - lower-left corners x 79.92, 192.672, 305.424, 418.176; y 0 (MX) and 143.1 (R0)
   * - Pins
     - requests and responses on the west edge y 2.0 to 120.2 on M4, ``clk`` and ``reg_clk`` on
       the west edge at 123.2 and 125.2 on M4, table, AXI4-Lite, resets and test on the bottom
       edge x 2.0 to 77.92 on M5, update port on the east edge y 107.3 to 141.1 on M4

The first trial stopped in the power grid stage: the hub's top row under the notch had its upper
rail along the notch's edge, where the notch's obstructions stop every strap, and
``check_power_grid`` found its taps' VSS cut off. The floorplan now removes a row along the
notch's edge when every stretch of it beside the notch lies within a bank's halo (the four
stretches of one row in W, none in 3.0).

Spine height from global route
------------------------------

The plan leaves the spine's height to the global route of W's first placement, between 134 and
148 rows. Each trial ran the flow to the clock tree with the spine at one height and then one
global route as the route stage starts it (layer adjustment 0.25). The figure is the number of
gcell edges over the adjusted capacity in the congestion report.

.. list-table:: Gcell edges over the adjusted capacity at the first global route
   :header-rows: 1

   * - Spine rows
     - W, bank views of 19:01 (abstract past the outline)
     - W, bank views of 19:09 (abstract cut to the outline)
   * - 134
     - 257
     - 522
   * - 136
     -
     - 90
   * - 138
     - 81
     - 56
   * - 140
     - 8
     - 2
   * - 142
     - 5
     -
   * - 144
     - 18
     - 164
   * - 148
     - 1
     - 66

Release 3.0's top gives 15 by the same count. Nearly every edge over lies in the spine (y 100 to
140 um) between x 160 and 280 um, around pair 1, where the hub's units (egress, dispatch, table
port) spread into the spine beside the buses. The count also moves with the placement, as 144
and 148 rows show, but 140 rows gave the lowest count with both bank views, below 3.0's, so the
spine is 140 rows (37.8 um). At 134 rows the lower rows of the spine stay short of tracks in
every trial.

Routed wires crossing the spine, counted on ``route.odb`` as segments on the spine's own layers
that cross a line across it (lines 0.5 um apart from the hub's end; 3.0's spine is 36.072 um wide,
W's 37.8 um). A clear track keeps the layer's spacing from the supply straps that run along the
spine.

.. list-table:: Spine crossings after routing
   :header-rows: 1

   * - Top
     - 70 um from the hub
     - Busiest line
     - Most on each layer
     - Tracks (clear)
   * - 3.0
     - 1,184 (M3 524, M5 411, M7 242)
     - 1,272 at y = 155.1 um
     - M3 567, M5 455, M7 265
     - M3 1,002 (1,002), M5 751 (709), M7 563 (505)
   * - W
     - 1,016 (M2 356, M4 394, M6 266)
     - 1,210 at x = 187.6 um
     - M2 462, M4 514, M6 327
     - M2 979 (840), M4 787 (787), M6 590 (506)

Both spines fill about 57% of their clear tracks at their busiest line. No spine wire of either
top runs over a bank. The ``clk`` trunk runs along W's spine on M6 (4.6 mm of the tree's first
levels) where 3.0's ran on M7 (6.7 mm). The router chooses these layers itself from the spine's
direction, so no setting forces them.

Placement and the named paths
-----------------------------

.. list-table:: Worst slack at each stage (ps, setup / hold), W with the bank views of 19:35
   :header-rows: 1

   * - Stage
     - 3.0
     - W
   * - Global placement
     - -190.8
     - -203.4
   * - Placement
     - +25.2 / +18.9
     - +16.4 / +18.9
   * - Clock tree, before repair
     - -39.6 / -45.4
     - -22.2 / -45.9
   * - Clock tree
     - +10.6 / +15.0
     - -15.7 / +15.0
   * - Global route
     - -2.4 / -1.0
     - -14.7 / -14.4
   * - Route, repaired
     - +30.2 / +15.0
     - +26.0 / +15.0
   * - Final
     - +45.5 / +12.8
     - +33.2 / +10.8

.. list-table:: Named paths at placement (setup slack, ps)
   :header-rows: 1

   * - Path
     - 3.0
     - W
   * - E1 to E2 at row 3
     - +45.7
     - +117.4
   * - E7 to E8 from row 3
     - +44.0
     - +73.2
   * - Page match in the dispatch (skid buffers on)
     - +35.2
     - +41.6
   * - ``tbl_req_ready`` into the table port
     - +27.7
     - +16.4
   * - Response ports out of the egress
     - +48.6
     - +17.5
   * - ``rsp0_ready`` into the response egress
     - +78.4
     - +45.3
   * - Request ports into the skid buffers
     - +75.7
     - +81.8
   * - ``rst_n`` to ``upd_ready``
     - +76.8
     - +62.7
   * - Update hold up the spine
     - +190.7
     - +185.2

The spine crossings to the farthest pair keep more slack in W than in 3.0. The port paths at
the hub's edges keep less, because the hub's data flow now turns through the corner between the
west pins and the spine's foot: the response registers of ``u_egress0`` sat 151 um east of their
pins in one trial. The clock tree and route stages close them, and the sign-off's timing agrees.

The clock tree stage delays the clock of ``u_bank6`` and ``u_bank7`` by one buffer each (3.0:
``u_bank2``, ``u_bank6``, ``u_bank7``), and ``reg_clk`` takes 7 buffers at its pin to meet the
hub's ``clk`` (mean arrivals 383.5 and 382.3 ps in the flow).

Bank pins, routing and hold buffers
-----------------------------------

.. list-table:: W's top over successive bank views
   :header-rows: 1

   * - Bank views
     - Router DRC left
     - Hold buffers on the banks' pins (padding, repair)
   * - 19:01, abstract 23 nm past the outline on M1 to M6
     - 4,009 (M5 and M6 shorts at every bank edge)
     -
   * - 19:09, abstract cut to the outline
     - 35, at two pins of every bank one M5 track from a bank strap
     - 144, 40
   * - 19:09, route repair kept off the banks' pin nets
     - 35
     - 144, 0
   * - 19:35, pins three tracks clear of the straps, repair pads missed ends only
     - 0
     - 47, 0

Release 3.0's top holds 197 padding buffers and 151 of the route stage's hold repair on the
banks' pins. The repair pads ends that already meet its margin, so W's clock-tree and route
stages pad only the ends that miss it (``hold_repair_margin_only`` in W's settings, through the tool
hook). Keeping the banks' pin nets from the repair gave the same count and is not used. The
47 padding buffers are the padding rule's against the banks' 45 ps least clock-to-output, within
the goal of 340. Cell area of the top falls from 4,866.8 to 4,799.3 um² with the hook (3.0:
4,966.6 um²).

.. list-table:: Named paths of the finished tops, in the flow's extraction (setup slack, ps)
   :header-rows: 1

   * - Path
     - 3.0
     - W
   * - E1 to E2 at row 3
     - +88.5
     - +129.0
   * - E7 to E8 from row 3
     - +89.5
     - +111.6
   * - Page match in the dispatch (skid buffers on)
     - +53.1
     - +89.3
   * - ``tbl_req_ready`` into the table port
     - +46.6
     - +33.3
   * - Response ports out of the egress
     - +50.7
     - +71.9
   * - Update port inputs
     - +46.4
     - +65.4
   * - ``rst_n`` to ``upd_ready``
     - +59.5
     - +104.7
   * - Worst register to register
     - +48.6
     - +73.2

Sign-off
--------

The full pass runs synthesis, scan, the clock tree, routing, fill and extraction, the GDS merge
and the abstract views (``make rmc_top_w-gds rmc_top_w-abstract rmc_top_w-final-timing``) over
W's finished bank of commit c8b1c21, whose own sign-off passes (``build/signoff/rmc_bank_w``). The
flow's final timing in the open timer reads +32.5 ps of setup at SS and +10.4 ps of hold at FF,
and the sign-off reads the same.

A first sign-off without its DRC check passed 23 checks. It failed power, ir, levels and goals
because the bank's ``report.json`` was missing (the bank's own run had emptied its folder to run
again), and record because ``runs/signoff.csv`` had no row for the level. Once the bank's run
had passed, ``--only power,ir,levels`` passed. The whole run then passed with ``--record``:

.. code-block:: text

   signoff run signoff/rmc_top_w.toml --out build/signoff/rmc_top_w -j 4 --record
   PASS  slack        36 of 36 items passed, 265 s
   PASS  clocks       16 of 16 items passed, 523 s
   PASS  power        4 of 4 items passed, 720 s
           note: each rmc_bank counts with the 20.11 mW of its own run
   PASS  ir           2 of 2 items passed, 898 s
   PASS  drc          3 of 3 items passed, 3104 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rmc_top_w: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures of W's top against release 3.0's (release run of e6997fc)
   :header-rows: 1

   * - Figure
     - 3.0
     - W
     - W's bar
   * - Worst setup, SS (ps)
     - +42.9
     - +32.5
     - at least 0
   * - Worst hold, FF (ps)
     - +11.6
     - +10.4
     - at least 0
   * - ``power_mw`` (the block, TT workload)
     - 178.05
     - 177.17
     - at most 181.6
   * - ``cell_area_um2`` (the top's cells)
     - 4,966.6
     - 4,799.3
     - at most 5,050
   * - Static IR drop, ``VDD`` / ``VSS``
     - 1.18% / 1.43%
     - 1.20% / 1.29%
     - at most 2.0%
   * - Die area (um²)
     - 128,644
     - 129,602
     - at most 130,800
   * - Hold buffers on the banks' pins, padding and repair
     - 197 and 151
     - 47 and 0
     - padding at most 340
   * - Lookups per 1000 cycles, hit latency
     - 1,863, 9 to 9
     - 1,863, 9 to 9
     - at least 1,800, at most 13, spread 0
   * - Mean ``clk`` arrival at the port registers, SS / FF (ps)
     - 382.2 / 253.7
     - 364.8 / 242.8
     -
   * - Mean ``reg_clk`` arrival at the port registers, SS / FF (ps)
     - 378.0 / 214.1
     - 371.2 / 211.9
     -

The padding count is ``make check-padding-w`` (PASS, 4 on ``u_bank2`` and ``u_bank3`` outputs,
14 and 25 on ``u_bank6`` and ``u_bank7`` inputs).

What was not run or not judged: the sign-off found no lock of the limits to compare, ASAP7 has
no antenna rules, and its DRC deck runs on a fifth of the die's 10 um windows. W's top freezes
nothing, since it has no earlier pins to keep. The record check wrote W's figures and compared
none in that run. The sign-off times each bank by its Liberty view, so flat timing across both
levels and the bank budgets in W's eight contexts are the project's own checks (``make
check-budgets-w`` and the flat timing of W), which this record does not cover. The metal-only
stage is not qualified on W in this release. One control mutant survives the bench
(``u_dispatch.wait_q[3]`` inverted in ``wait_q + 1'b1``), and the check passes at 95.0% of the
control mutants against its 70%. The bench and its mutants are release 3.0's and were not
changed for W.
