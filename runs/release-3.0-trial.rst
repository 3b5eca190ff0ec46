Release 3.0 step 1: trial of the 3.0 sources
============================================

The 3.0 sources hold the update hold of release 2.2 as ordinary RTL: the decode in the dispatch,
one stage in each spine row on the core reset, and the term in the update port's ready register.
This trial takes them through the unchanged flow of release 2.1, first to placement and then to a
merged GDS and ``make signoff``, so that the timing of the fold-in is known before step 2 changes
the clock trees. It is a trial and not a release. Release 2.2 stays the release.

The runs were made at ``clk`` 800 ps and ``reg_clk`` 1,600 ps at SS, with scan flops, clock gates,
spare groups, 5% OCV and 27 ps of setup uncertainty (8 ps of hold) in, and the top reading the
bank's abstract. The placement figures come from the working build at commit 2f06730. The layout
and sign-off figures come from ``make signoff`` in a clean clone of commit ebc1d3f
(``SIGNOFF_JOBS=8``), whose layouts are byte for byte those of the working build. The RTL is the
same at both commits. Release 2.2's figures are those of the clean checkout of 5c3e780.

Synthesis
---------

The bank's RTL is that of release 2.1, and its synthesis, layout and views are unchanged. The
top gains four registers and the decode.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 2.2 (2.1 base)
     - Release 3.0 trial
   * - ``rmc_bank``
     - 19,094 cells, 5,519 registers, 5,808.8 um2, clock met by 10 ps (estimate)
     - unchanged
   * - ``rmc_top``
     - 18,019 cells, 6,856 registers, 54,340.0 um2 with the banks
     - 18,027 cells, 6,860 registers, 54,343.1 um2 with the banks

Placement
---------

The top's named paths at placement (``make rmc_top-named-paths NAMED_STAGE=place``). The two legs
of the hold are new named paths. The first leg's worst path starts at the core reset, since the
stages are reset registers, and keeps 216 ps.

.. list-table::
   :header-rows: 1

   * - Named path
     - 2.2 base (ps)
     - 3.0 trial (ps)
   * - ``rsp0_ready`` into the response egress
     - +44.7
     - +58.1
   * - ``rsp1_ready`` into the response egress
     - +68.6
     - +50.7
   * - core reset's lead gate
     - +104.3
     - +111.8
   * - ``rst_n`` to ``upd_ready``
     - +62.1
     - +64.0
   * - E1 to E2 at row 3
     - +137.0
     - +92.5
   * - update hold up the spine
     - (spare flip-flops)
     - +216.2 (``u_core_reset.stage2`` to ``u_row2/upd_hold_out``)
   * - update hold into ``upd_ready``
     - (spare flip-flops)
     - +496.2 (``u_row3/upd_hold_out`` to ``u_update_port/ready_q``)
   * - E7 to E8, the spine return
     - +58.4
     - +72.3
   * - worst register to register
     - +58.4
     - +53.8

The flow's worst slack at placement was +25.2 ps setup and +35.0 ps hold (2.2 base: +26.2 and
+34.6). The bank's named paths at placement are those of 2.1: worst register to register +44.3 ps,
SRAM read to E5 +117.1 ps, input port to register +157.8 ps, register to output port +98.4 ps.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - 2.2 base setup / hold (ps)
     - 3.0 trial setup / hold (ps)
   * - global placement
     - -270.4 / +9.9
     - -129.6 / +10.3
   * - placement
     - +26.2 / +34.6
     - +25.2 / +35.0
   * - clock tree, after repair
     - -0.5 / +14.6
     - -28.9 / +15.0
   * - global route, after repair
     - +0.4 / +13.7
     - -18.1 / +14.1
   * - final (the flow's own report)
     - +23.3 / +11.7
     - +4.9 / +9.1

The spare groups came out at 66 (858 cells) against 2.2's 73 (949 cells), every flip-flop within
20.7 um of a group. The hold repair put 2,502 buffers on the banks' output pins and 170 on their
input pins, against 3,387 and 19 in 2.2 (run record "Release 2.2: where the power goes").

Sign-off
--------

``make signoff`` in the clean clone of ebc1d3f passed 12 of its 14 steps in about 58 minutes and
failed two: the top's sign-off and flat timing. Both fail on the same input path.

.. code-block:: text

   SIGNOFF PASS rmc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL  slack        35 of 36 items passed, 134 s
           fail setup/func/SS: -0.001263 ns (at least 0), tbl_req_ready to u_table_port.queue_pop_q$_SDFF_PP0_/D; 1 of 15307 endpoints miss, by 0.001263 ns in all
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: -0.001263, recorded as 0.025117 (within 0.016)
   SIGNOFF FAIL rmc_top (not signed off): 29 passed; failed: slack, record; not applicable: antenna, rebuilt, faults
   flat_timing: worst setup -7.1 ps, worst hold 33.7 ps (build/rmc_top/reports/flat.func.SS.rpt.next)
   flat_timing: FAIL, func at SS
   signoff: 12 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - 3.0 trial
   * - ``rmc_bank``
     - SIGNOFF PASS, +34.8 / +13.0 ps
     - SIGNOFF PASS, +34.8 / +13.0 ps, frozen against the 2.1 bank (4 of 4); DEF byte for byte
       that of 2.1
   * - ``rmc_top`` setup at SS / hold at FF
     - +27.2 / +11.5 ps
     - -1.3 / +8.7 ps
   * - ``rmc_top`` other checks
     - all pass
     - all pass but slack and record, frozen against the 2.2 top (4 of 4), DRC and LVS clean
   * - flat timing, ``func``
     - +14.8 ps at SS, +12.0 ps at FF, 0 untimed
     - -7.1 ps at SS (stopped there), 0 untimed
   * - bank budgets in all eight contexts, least margin
     - +59.7 ps setup, +15.1 ps hold
     - +55.7 ps setup (``u_bank4/treq_valid``), +14.3 ps hold (``u_bank5/rel_valid``)
   * - top cell area, placed cells
     - 5,241.4 um2, 37,470
     - 5,226.4 um2, 36,806
   * - SLVT share (top, die)
     - 17.82%, 6.13%
     - 25.3%, 7.34%
   * - power on the workload run (TT)
     - 277.72 mW
     - 277.79 mW
   * - clock arrival, ``clk`` SS / FF (the sign-off's figure)
     - 382.9 / 253.4 ps
     - 378.9 / 251.7 ps
   * - clock arrival, ``reg_clk`` SS / FF
     - 357.2 / 200.6 ps
     - 359.6 / 203.4 ps
   * - hit latency, lookups per 1000 cycles
     - 9 from every bank, 1,863
     - 9 from every bank, 1,863
   * - spare cover, worst distance
     - 19.8 um (top)
     - 20.7 um (top), 18.7 um (bank)

The scan shift, four-state, DFT bad cases, flat timing's bad cases and the clock-gate cases, the
spare cover, the targets (budgets, SLVT, reset bounds), the mutant proofs, the reset edge bench
and the update-hold cases with their mutants all passed on the trial's layouts and sources. The
record check fails because the top's setup slack moved by more than its tolerance from the figure
that ``runs/signoff.csv`` holds for the 2.1 top, and the record was not renewed for a trial.

The trial's clock arrivals stay within 5 ps of release 2.2's. Its top holds more SLVT cells than
2.2 (25.3% against 17.82%), since the repair swapped more cells on its way to the missed path,
which review finding M2 makes a figure to watch in step 2.

Cause of the setup miss
-----------------------

The worst path at SS is the same in both releases, from ``tbl_req_ready`` to
``u_table_port.queue_pop_q``. In release 2.2 it met with +27.2 ps. In the trial it misses by
1.3 ps in the sign-off and by 7.1 ps in flat timing:

.. code-block:: text

   release 2.2 (sign-off of rmc_top-2.2)
      0.8519 v input external delay     reference u_egress1.g_relq[2].entry_q[44]/CLK at 0.4069
      1.0878 v u_table_port.queue_pop_q$_SDFF_PP0_/D     five BUFx12f on the way
      -0.0186  library setup time (slew at D 19 ps)
       0.0272  slack (MET)
   release 3.0 trial (sign-off of rmc_top)
      0.8477 ^ input external delay     reference u_row2/bank_lkp_page[37]/CLK at 0.4027
      0.8769 ^ port_buffer13133/Y (BUFx2_ASAP7_75t_R)   27 ps in an RVT port buffer
      1.0918 ^ u_table_port.queue_pop_q$_SDFF_PP0_/D     four BUFx12f on the way
      -0.0365  library setup time (slew at D 47 ps)
      -0.0013  slack (VIOLATED)

The trial loses 28.5 ps on this path against release 2.2. The slower edge at the register's D
pin raises its setup time from 19 to 37 ps (18 ps), the path from the port to the D pin takes
8 ps longer (an RVT port buffer and a slow OAI21 in place of 2.2's SLVT buffer and INV), and the
endpoint's clock comes 7 ps earlier against a reference 4 ps earlier (2 ps). The hold stages take
no part in the path. They change the placement of the whole top a little, and the repair came out
differently on this input path, which the 2.1 base had met with 27 ps to spare. The flow's own
final report read +4.9 ps for the same path, with the reference register's clock at 393 ps against the sign-off's 403 ps, so the flow did not see
the miss. The second path that misses in flat timing, ``upd_valid`` to
``u_update_port/hold_entry_q[5]`` at -2.1 ps, is of the same kind.

Step 2 rebuilds the top's clock tree and the repair in any case. It must meet these input paths
with the sign-off's reference, and close the gap between the flow's and the sign-off's view of
the port budgets.
