rmc_top: first clock trees
==========================

These trials built the top's trees on the placed top of the bank chain ends run (RTL b6c5807),
with the generic clock tree stage. Timing is at SS with 5% OCV, propagated clocks and wires
estimated as on M4 and M5.

Bank views without a tree
-------------------------

The bank's first views came from the placed bank with ideal clocks, so its clk pin carried every
flop behind it (1279 fF) and no insertion. The top's tree drove each bank at 1.8 ns of slew and
padded every other branch with a chain of eleven buffers to match::

    [INFO CTS-0901]  Latency 1065.3 - 1127.3 ps, skew 62.0 ps, largest slew at a register 1836.9 ps

The tree stage now reads the views of the finished bank (clk 3.4 fF, insertion 247 to 342 ps).

reg_clk against clk
-------------------

The tree builds each clock alone. With the finished bank's views, clk reached the top's flops at
689 to 720 ps, since they wait for the banks' insertion, and reg_clk at 168 ps, so every path from
clk to reg_clk lost 527 ps (worst -330 ps, u_update_port/upd_seq[0] to u_regs.axi_rdata[0]).
flow/rmc_top/cts_balance.tcl now pads reg_clk's root at its pin until the two mean arrivals meet.

.. list-table::
   :header-rows: 1

   * - Trial
     - clk at the top's flops
     - reg_clk
     - Worst setup, func
   * - Views without a tree
     - 1100 to 1184 ps
     - 168 ps
     - not read
   * - Finished views
     - 689 to 720 ps
     - 168 ps
     - -330 ps (clk to reg_clk)
   * - Finished views, reg_clk padded (12 buffers)
     - 618 to 648 ps
     - 622 to 624 ps
     - -99 ps (reset to AXI outputs)

In the last trial the banks' clk pins saw the edge at 344 to 368 ps, which with their insertion
puts their registers among the top's. Every func path except the reset to the AXI outputs met,
the closest being rst_n to upd_ready (+1 ps), req0_valid to u_ingress0's clock gate (+2 ps) and
E1->E2 to row 3 (+6 ps). Hold at SS after repair was +15 ps.

Open
----

- The generic stages read one set of bank views. The trials pointed the tree stage at the
  finished views by hand; the flow has still to read rmc_top.MACRO_SLOW_LIBS_TREE from the tree
  on.
- Hold at the fast corner, routing and extraction are not run yet.
