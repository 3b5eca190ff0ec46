rmc_top: first routed top
=========================

The top went from synthesis to GDS in about a minute and a half on four threads (RTL 0499acf
with 02b0e5f's reset synchronizer), with the finished bank's views from the clock tree on and the
placed bank's views before it. Detailed routing ended with no violation. Figures are from the
top's own extraction at SS, with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup
     - Worst hold
   * - place (ideal clocks)
     - -105.0 ps
     - +35.2 ps
   * - cts
     - -105.8 ps
     - +15.0 ps
   * - route, repaired
     - -102.0 ps
     - +15.0 ps
   * - final, extracted
     - -101.9 ps
     - +11.3 ps

Every worst setup figure is the reset pins' path to the AXI4-Lite outputs, which no layout can
close (their 890 ps output budget exceeds the 889 ps bound on the reset pins). Every other func
path met, the closest being upd_valid to u_update_port/hold_entry_q[23] (+22.8 ps), E7->E8 (+43 ps)
and E1->E2 (+160 ps); shift mode had 4.49 ns in hand. The tree's balance step padded reg_clk with
13 buffers, to a mean arrival of 568 ps against clk's 566 ps.

The banks' budgets in all eight places failed on the finished top. At SS, the row taps' E7 paths
from res_port and res_valid take 545 ps after the pin against the bank's 400 ps, because hold
repair put up to four buffers on them::

    u_bank0/res_port (rmc_bank)              419.7   726.8
    hold22930/Y (BUFx2_ASAP7_75t_R)           28.7   755.5
    ...
    hold23663/Y (BUFx4_ASAP7_75t_R)           40.8  1271.4
    u_row0/ret_answer[1]$_DFF_P_/D                   1271.5

At FF the top's E7 registers see their edge 29 to 43 ps after the banks' own registers, so the top
needs the banks' outputs held past the edge, which the budget's minimum of 0 does not give. The
tree was balanced at SS only; balancing the row taps' registers to the banks' registers at FF as
well would remove both.

Flat timing over the routed bank's netlist and wires (make rmc_top-flat-timing, ten minutes for
four runs) agreed: func at SS -101.9 ps setup and +36.5 ps hold, func at FF -56.4 ps and +9.4 ps,
both only on the reset to the AXI outputs; shift at SS and FF passed (hold +25.1 and +10.0 ps).

Rerun at RTL 09a5528, where the row taps register each bank's result and the egress selects it by
port: final setup -102.5 ps (reset to AXI outputs), E7->E8 -4.4 ps, every other func path +9 ps or
more, hold +9.0 ps. The banks' budgets, counted from the mean clock edge at the banks' registers,
then failed on one pin at SS (u_bank3/rel_valid -22.7 ps) and on output hold at FF at every bank
(-2.5 to -21.3 ps), since the tree is balanced at SS alone.

Not run yet: sign-off of the top, flat timing of the rerun, and the IR drop at the chosen bump
positions.
