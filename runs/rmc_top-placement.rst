rmc_top: first placements
=========================

These runs took the top from synthesis through detailed placement with the banks as hardened
macros, first with the trial abstract (114 x 105 um) and then with the bank's own abstract
(103.572 x 105.3 um, ideal clock, no insertion delay). Timing is setup at SS with 5% OCV and
27 ps of uncertainty, ideal clocks, wires estimated from the placement. The placement target is
a worst setup slack of -45 ps in both modes.

Long buses on weak repeaters
----------------------------

The first placement repaired slew and capacitance only. The dispatch's lanes reached row 3 over
a chain of BUFx2 and BUFx3 repeaters of 100 to 120 ps each::

    u_dispatch.lane_valid[6]$_DFF_P_ -> u_row3/bank_lkp_page[26]$_DFF_P_   slack -1430.4
      load_slew11756/Y (BUFx2_ASAP7_75t_R)   20.7 fF  167.4 ps slew  121.7 ps

Setup repair at placement, run a second time after legalization, rebuilt these chains. The
platform's wire figure is that of M2 and M3 (32 ohm/um). The global routes of the placed top put
the long nets higher, so the top now estimates its signal wires as on M4 and M5. On one placed
database the three estimates gave:

.. list-table::
   :header-rows: 1

   * - Wire estimate
     - Worst setup (func)
   * - Platform (M2/M3)
     - -240 ps
   * - M4/M5 (flow/rmc_top/rc.tcl)
     - -147 ps
   * - Global routes
     - -119 ps

Regions and the repair
----------------------

Row taps and the update port are placed by region in global placement. Kept as fences through
repair, they made things worse: repair put its new buffers into the region of their module and
moved unit cells out, and legalization carried them back by up to 420 um (worst -2708 ps at the
reset pin). Dropped before repair, the regions left the row taps free, and repair pulled the E2
registers of row 3 down into the hub. The scan swap also replaces every flop by a new cell, which
belongs to no region, so the first regions held only combinational cells.

The regions are now made after the scan swap (flow/rmc_top/gplace.tcl). At placement the
regions' flops are legalized, held FIRM and the regions dropped, so repair can buffer the spine
freely while every E2 and E7 register stays beside its banks (flow/rmc_top/place.tcl).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract
     - Change
     - Worst setup, func
     - Spine crossings (E1->E2, E7->E8)
   * - First placement
     - trial
     - repair_design only
     - -1444 ps
     - -1430 ps (row 3)
   * - Fenced units
     - trial
     - fences kept through repair
     - -2708 ps
     - not read
   * - Free units
     - trial
     - regions dropped, one repair
     - -99 ps
     - -50 ps (row 3, E2 registers in the hub)
   * - Held registers
     - bank's
     - regions after the swap, flops held, two repairs
     - -143 ps (reset to AXI outputs)
     - +94 ps, -11 ps
   * - Generic repair after legalization
     - bank's
     - the stage's own second repair, close reachable ends
     - -128 ps (reset to AXI outputs)
     - +90 ps, -4 ps
   * - Bank chain ends
     - bank's, placed
     - head and tail registers halfway up the spine, RTL b6c5807
     - -101 ps (reset to AXI outputs), +45 ps on every other path
     - +103 ps, +103 ps
   * - Row-tap registers for way_mask
     - bank's, placed
     - RTL 0499acf, scan pins at the hub's north end, chain ends three fifths up
     - -106 ps (reset to AXI outputs), +55 ps on every other path
     - +59 ps, +75 ps

In the held-registers run the other worst paths were the chains through the banks (scan_in[14] to
u_bank7 -166 ps, u_bank7 to scan_out[14] -267 ps; the bank's scan_in pin has a 203 ps setup
because its chain starts far from the pin), u_regs.cmd_strb_q[3] to perr_log_set_q[7] (-103 ps)
and rsp0_ready to u_egress0 (-112 ps). Shift mode has 4.3 ns of slack or more everywhere. In a
trial run with the router's option to close reachable ends (not in the flow yet), the last two
came to -41 and -26 ps and E7->E8 to +42 ps.

In the last run, with the placement stage's own second repair and the router's option to close
reachable ends, the func mode's worst paths apart from the reset to the AXI outputs were
u_bank7/scan_out[0] to scan_out[14] (-310 ps), scan_in[14] to u_bank7 (-142 ps),
u_regs.perr_clear_q to perr_log_set_q[3] (-115 ps) and rsp0_ready to u_egress0.rspq_count_q[4]
(-80 ps). The run took 13 s of synthesis, 4 s of floorplan, 2 s of scan swap, 3 s of grid, 21 s
of global placement and 29 s of placement; both modes time in 2.5 s, and sign-off's early check
(lock, placement, constrained, exceptions, sdc) passes on its DEF in about a minute.

The top then registers both ends of each bank chain (scan_head_q, scan_tail_q). Beside the scan
pins, the head left 450 ps or more to the upper banks, against their 400 ps input budget, so the
pair of each row stands in the spine's west strip halfway between the hub and the row. In that
run every func path but the reset to the AXI outputs met, worst +45 ps (rsp0_ready to
u_egress0.rspq_count_q[2]), and shift mode had 4.56 ns in hand. The banks' budgets in all eight
places (make check-budgets) still failed in func mode at SS on way_mask and sweep_start, which
go from the hub to the banks without a row-tap register (-60 to -143 ps at rows 1 to 3).

Open
----

- Reset to AXI4-Lite outputs: the raw reset pins gate the AXI ready and valid outputs, whose
  890 ps output budget exceeds the 889 ps bound on the reset pins, so these paths miss by their
  own delay in any layout (-143 ps here).
- With RTL 0499acf, way_mask and sweep_start pass through the row taps and every bank pin meets
  its budget but one output: u_bank4/res_port -26 ps against the 400 ps output budget (the row
  tap's return merge after it; +44 ps at the other banks).
- The placement stage stops at its unconstrained-endpoint check, because the bank's views,
  written with scan_en held at 0, have no arc to scan_out, which feeds the tail registers. The
  last runs used the stage with that check stubbed.
- Clock tree: not built for the top in these runs. A trial with the flow's generic tree gave
  1150 ps of latency (a chain of twelve delay buffers ahead of the hub's registers).
