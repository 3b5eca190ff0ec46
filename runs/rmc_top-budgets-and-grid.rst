rmc_top: bank budgets at both corners, port buffers and the supply grid
=======================================================================

These runs took the routed top from RTL 09a5528 to 8baa6c2, which takes the raw rst_n pin off
every internal handshake, with the finished bank's views from the clock tree on. The bank was
not rebuilt: its route stage ran once more after a change to the generic routing script and
wrote byte-identical databases, and its final DEF, GDS, netlist, SPEF and views kept their
SHA-256. Timing is setup at SS and hold at both corners with 5% OCV, on the top's own
extraction, unless a line says flat timing or sign-off.

Bank outputs at the fast corner
-------------------------------

The bank's output budget has a minimum of 0, so an output may change at the bank's own clock
edge, and the row taps register most outputs with nothing between. The tree balances the
banks' registers against the top's at SS only, and at FF the row taps' registers saw their edge
up to 43 ps after the banks' registers::

    FAIL u_bank0: worst hold margin -21.3 ps at u_bank0/res_entry[20] (mean edge 304.7 ps, 344 pins)

The first fix delayed each bank's clock pin by one to three BUFx4 after the tree, and held back
the inputs that then came too early. check-budgets passed everywhere, but the banks' registers
then stood up to 70 ps after the top's own at SS. Flat timing counts the top's port budgets
from the mean clock arrival of every register, the banks' included, and the banks hold most of
them, so every input port lost about 60 ps there::

    flat_timing: worst setup -100.1 ps (reset pins); tbl_fill_valid -49.1 ps, TNS -7146 ps

The clock step (flow/rmc_top/cts_balance.tcl) now leaves the banks' clocks alone and gives each
bank pin that misses a hold margin of 12 ps at FF up to three dont_touch BUFx2 of its own,
where its setup budget at SS keeps 30 ps. In the final run that took 1,735 buffers on outputs
and none on inputs. Banks 2 and 3 reached the three-buffer cap at 1.2 and 2.3 ps of estimated
margin, and check-budgets on the extracted top reads +2.1 ps at worst. The same step held u_bank3/rel_valid's SS budget, -22.7 ps at 09a5528,
where the row tap now registers both banks' releases unmerged.

Ports without a buffer
----------------------

The first whole sign-off of the routed top failed electrical::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_bready

Setup repair takes out a port's buffer where the buffer gains nothing, and later layouts lost
those of req0_valid and axi_wdata[24] the same way. The clock tree stage of the top now puts
back any port buffer that is missing, test_mode's included, and marks every port buffer
dont_touch.

Reset pins in shift mode
------------------------

In shift mode test_mode bypasses the reset synchronizers and the pins are timed as inputs with
a hold check, which the flow, timing the functional mode, never sees::

    fail hold/shift/SS: -0.008806 ns (at least 0), reg_rst_n to u_reg_reset.stage1$_DFF_P_/D

Two dont_touch buffers now stand in front of each synchronizer's first stage.

Setup lost to extraction
------------------------

Repair on the global routes left tbl_fill_valid to u_table_port.hold_page_q[10] at +0.1 ps,
since hold repair takes setup slack down to zero, and extraction then read -6.1 ps. The route
stage now takes a level's setup margin for both repairs. With 15 ps the flow ended at +5.5 ps,
but sign-off read the mean clock arrival of the port budgets 18 ps later than the flow and
missed one path::

    fail setup/func/SS: -0.000433 ns (at least 0), tbl_fill_data[19] to u_table_port.hold_entry_q[19]$_DFFE_PP_/D

With 30 ps (rmc_top.SETUP_MARGIN) the flow ends at +11.8 ps and sign-off at +11.1 ps. The bank
sets no margin, and its route stage runs exactly as before.

Supply grid
-----------

With the supply bumps in signoff/rmc_top.toml, 37 for each net on a 40 um pitch, the top
dropped 5.2% on VDD and 5.9% on VSS, against 2.0%. The drop was already 15 to 20 mV next to
the bumps, so the M8 and M9 straps were the bottleneck. At a pitch of 5.4 um for each net (1.6
um wide, as before) the same bumps give 1.55% and 1.68%. With each bump taken as a 16 um pad,
which joins the three straps of its net under it at three points each, the drop is 0.82% and
0.97% (a trial configuration of the bump sources that was not committed).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 00:30, RTL 09a5528
     - Bank clocks delayed, RTL 8baa6c2
     - Final, RTL 8baa6c2
   * - Setup, reset to AXI outputs
     - -102.5 ps
     - -100.2 ps
     - -100.3 ps
   * - Setup, every other func path (flow / sign-off)
     - -4.4 ps (E7->E8) / not run
     - +6.5 ps / +11.7 ps
     - +11.8 ps / +11.1 ps
   * - Hold (flow / sign-off)
     - +9.0 ps / not run
     - +10.6 ps / +9.7 ps
     - +7.8 ps / +6.5 ps
   * - check-budgets, worst margin
     - -22.7 ps setup, -21.3 ps hold
     - +4.0 ps, +4.6 ps
     - +5.9 ps, +2.1 ps
   * - Flat timing, func, other paths (SS / FF)
     - not run
     - -49.1 ps / not read
     - +17.0 ps / +8.0 ps
   * - Sign-off electrical
     - fails (axi_bready, 00:14 layout)
     - passes
     - passes
   * - Sign-off IR drop, VDD and VSS
     - not judged
     - 5.2% and 5.9%
     - 1.55% and 1.68%
   * - Standard-cell area
     - not read
     - 4,893.5 um2
     - 4,923.2 um2

The final run took 1 min 20 s from floorplan to GDS on four threads, with 0 violations after
detailed routing (4 gcell edges over the adjusted capacity at global routing, none over the
real one) and 32,787 standard cells without fill, decap and taps. The sign-off groups slack,
electrical, clocks, power, ir, crossings and structure (build/topflow/so) pass but for the
reset paths, which stand as an open item. Flat timing fails both func runs on those five paths
alone (TNS -455.1 ps at SS), and passes shift at both corners (hold +31.8 and +8.0 ps).

Open
----

- Reset to AXI4-Lite outputs: -100.3 ps at SS, as before; the specification's two limits
  conflict there, and the constraint is kept as the limits require.
- DRC, LVS, equivalence and the other sign-off groups were not run here on these layouts.
- The bank pins' hold margin at FF is thin (+2.1 ps at u_bank4/res_entry[21] and
  u_bank5/res_tag[8]), because the balance step caps each pin at three buffers.
- One cell violation that the router does not count (Lef58EolKeepOut on M2) stands in the route
  log; check_drc lists it, and it was not looked at.
