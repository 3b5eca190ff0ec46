Release 2.1 base: spare groups, the revision field and closure at 800 ps
=========================================================================

Both levels were built again from synthesis at 800 ps with the spare groups and the revision
field in. The RTL changed only in ``rmc_regs``, whose ``ID`` word now takes its low byte from the
kept wrapper ``rmc_revision``. Every run below is a working build of the flow on 4 threads.

Build 1 (2b3232e): spares by query and by cover
-----------------------------------------------

The spare step placed the bank's 50 groups in one pass (34 where the named logic lies, 16 by
greedy cover, every register within 13.9 um of a group at the first global placement). At the
top the first pass placed 24 groups by query and 39 by cover, 63 in all against the 50 that the
2% share gives. The flow's own timing was met at both levels (bank +33.4 / +10.3 ps, top +41.8 /
+9.5 ps in the finished databases).

The cover check on the finished top then failed: 173 of 6,919 registers lay more than 25 um from a
group, up to 34.4 um (``u_egress1.g_relq[0].entry_q[12]``). The top's place.def failed the same
way, so the registers had moved in the timing-driven placement that follows the chain stitching,
not later. A second cover pass after that placement now adds groups at the registers that have
drifted beyond 20 um and splices each new spare flop into the chain just ahead of the nearest
register of its clock. It added 8 groups at the top and none in the bank::

    [rmc_top] spares: 65 groups, 845 cells
    [rmc_top] spares: 8 groups added after placement, every register then within 19.9 um
    PASS spare cover: 6929 flip-flops within 25 um of 73 spare groups

The budget check on build 1 failed in two places. ``u_bank5/treq_valid`` missed its setup budget
by 45.9 ps at SS: the top's path to the row tap's ``ret_treq_page`` registers took 426 ps through
a hold buffer, three fanout buffers and three repeaters, against the 380 ps that the bank left it,
while the bank drove the pin with 160 ps to spare inside its own budget. The table request
outputs now take 440 ps, as the scan outputs do. With that, ``u_bank4/res_entry[22]`` missed its
hold budget by 1.3 ps at FF. The clock tree's stage had left it unpadded on the placement
estimate, and the routes then moved it by about 20 ps. The route stage now holds back the
banks' early pins a second time on the global routes, which added 982 dont_touch buffers over the
eight banks.

Build 2 (28ef2d7): all checks of the base
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Build 1
     - Build 2
   * - Bank, flow's final timing (setup / hold)
     - +33.4 / +10.3 ps
     - +24.4 / +14.3 ps
   * - Top, flow's final timing (setup / hold)
     - +41.8 / +9.5 ps
     - +23.3 / +11.7 ps
   * - Bank budgets in all eight contexts
     - FAIL: -45.9 ps setup (``u_bank5/treq_valid``), then -1.3 ps hold (``u_bank4/res_entry[22]``)
     - PASS in both modes at SS and FF, least margin +15.1 ps (hold, ``u_bank7/upd_page[6]``)
   * - Spare cover, 25 um
     - bank PASS (15.7 um), top FAIL (34.4 um)
     - bank PASS, top PASS (73 groups)
   * - Sign-off, whole run
     - not run
     - bank SIGNOFF PASS (+34.8 / +13.0 ps); top all 30 checks pass but ``record``, whose cell
       area and wire length had moved (5,241.4 um² against 4,942.3, 602 mm against 582 mm), then
       recorded again

The placed bank's equivalence check, which CI runs, gave no answer in 600 s with the spares in:
the checker found no partner for the 50 spare flops and left 48 points resting on them. With the
scan enable held at 0 nothing reads a spare, so the netlist written for that check leaves the
groups out and joins each spare flop's chain neighbours. It then passed in 30 s. The sign-off
command's own equivalence checks read the netlist with the spares, and both passed.

Flat timing of the 2.1 layouts first failed ``func`` at SS on 7 pins "without a setup or hold
check". They are the read path's gates beside the revision field's tie-low cells: with the bit
tied to 0, the timer switches off the arcs of the gate's other inputs, as it should. The count of
untimed endpoints now passes over an input whose every arc a constant switches off. A weakness
remains: such a pin is taken as carrying no path without a case of its own in the small test.

Clock trees of build 2
----------------------

``make LEVEL-clock-report`` on the finished levels of build 2, the same layouts as the release's,
gives the insertion by group of clock pins (spare flops included among the registers)::

    rmc_bank SS: group                      pins    min ps   mean ps    max ps   skew ps
                 registers and macros       5573     179.8     190.8     200.3      20.5
                 port registers              340     181.8     186.0     195.5      13.7
    rmc_bank FF: registers and macros       5573     105.7     113.9     123.2      17.5
                 port registers              340     109.8     113.7     121.6      11.8
    rmc_top SS:  registers and macros       6937     206.9     393.5     427.4     220.6
                 port registers              821     379.8     392.9     418.7      38.9
                 row taps                   2108     386.0     393.3     399.5      13.5
                 bank clock pins               8     206.9     227.3     268.5      61.6
                 update port                 472     391.4     396.5     398.4       7.0
    rmc_top FF:  registers and macros       6937     137.9     256.9     277.3     139.5
                 port registers              821     212.9     253.0     270.5      57.6
                 row taps                   2108     250.1     259.3     269.7      19.6
                 bank clock pins               8     137.9     153.3     180.9      43.1
                 update port                 472     262.6     267.3     269.2       6.7

The top's spread over all registers comes from the bank clock pins, which the tree drives early
by the banks' own insertion. The sign-off's port skew, measured per clock against the mean
arrival of the port registers, is 23.0 ps for ``clk`` and 0.5 ps for ``reg_clk`` at SS, within
their limits of 40 and 80 ps.
