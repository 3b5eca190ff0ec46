Metal-only change stage: qualification on release 2.1
=====================================================

The stage ran on a copy of the routed 2.1 base of both levels, built at 28ef2d7, whose final DEFs
are byte for byte those of the clean checkout of 927d1fb (the release). Each level took one
change from ``tests/cases/`` that keeps the function at every port cycle for cycle but must be
built from spares: a copy of a register that then feeds one reader of the original. The top's
run also carried the bank's change, so the top was timed and signed off on the changed bank's
LEF, Liberty, netlist and GDS. No qualification database is released.

.. list-table::
   :header-rows: 1

   * - Item
     - Bank (``make metal-qualify-bank``)
     - Top (``make metal-qualify-top``)
   * - Change
     - ``u_miss_buffer.upd_finish_copy`` feeds ``upd_drop``
     - ``u_regs.rd_ready_copy_q`` feeds ``rvalid_q``
   * - Spares used
     - ``spare037_flop``, ``spare017_nor2_1``, ``spare037_nand2_0``, ``spare037_inv1``, 0.7 to
       10.0 um from the pins they join
     - ``spare024_flop``, ``spare028_nor2_0``, ``spare028_oa21``, ``spare028_nand2_0``,
       ``spare028_inv1``, 12.3 to 18.2 um
   * - Hold repair
     - none needed
     - ``spare028_buf2`` spliced in front of ``u_regs.rvalid_q/D`` (10.9 ps before, against the
       flow's 15 ps margin)
   * - Dead gates tied to a group's tie net
     - 2
     - 4
   * - Nets routed again (stage's count)
     - 10
     - 14
   * - Cells added, removed, resized, moved (own check against the base DEF)
     - 0, 0, 0, 0 of 55,562
     - 0, 0, 0, 0 of 144,791
   * - Flow's timing, setup / hold, before and after
     - +24.0 / +14.3 ps, unchanged
     - +23.2 / +12.0 ps, unchanged
   * - Sign-off (frozen: ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``)
     - SIGNOFF PASS ``rmc_bank-metal``, 29 passed, frozen 5 of 5, +34.8 / +13.0 ps
     - SIGNOFF PASS ``rmc_top-metal``, 30 passed, frozen 5 of 5, levels 1 of 1, +27.7 / +11.5 ps
   * - Bank budgets in all eight contexts and flat timing, on the changed views of both levels
     - (run by the top's qualification)
     - budgets pass in both modes at SS and FF (least +59.7 ps setup, +15.1 ps hold); flat timing
       passes in both modes with no untimed endpoint (+14.8 ps at SS, +12.0 ps at FF)

Lines from the runs::

    [rmc_bank] spare037_flop takes flop u_miss_buffer.upd_finish_copy, 7.4 um from its pins
    [rmc_bank] metal-only change: 4 spares used, 0 hold buffers, 2 dead gates tied, 10 nets rerouted
    PASS cells: 55562 cells: 0 added, 0 removed, 0 resized, 0 moved
    PASS  frozen       5 of 5 items passed, 69 s
    SIGNOFF PASS rmc_bank-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    [rmc_top] metal-only change: 5 spares used, 1 hold buffers, 4 dead gates tied, 14 nets rerouted
    PASS cells: 144791 cells: 0 added, 0 removed, 0 resized, 0 moved
    PASS  frozen       5 of 5 items passed, 98 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rmc_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The benches ran unchanged in both sign-off runs, ``ID`` reading 0x524D4301. Both runs were made
with ``--record``, which wrote their figures as the rows ``rmc_bank-metal`` and ``rmc_top-metal``
of ``runs/signoff.csv``.

Bad inputs
----------

``make metal-bad-master`` runs two changes that the stage must refuse before it changes anything.
One instantiates an AND3, which no group holds; the other builds a 60-bit parity, whose XOR gates
outnumber the groups within 30 um::

    [rmc_bank] STOP point u_miss_buffer.upd_drop: gate u_miss_buffer.u_drop_gate needs AND3x1_ASAP7_75t_R and no spare group has a free one
    [rmc_bank] STOP point u_miss_buffer.upd_drop: gate _54030_ needs XOR2x2_ASAP7_75t_R; the nearest free one, spare030_xor2, lies 30.6 um from the pins it joins (radius 30 um)

``make metal-bad-move`` makes a copy of the stage that moves one spare flop by one site. The
sign-off command's frozen check fails it::

    fail base_layers: 2 changes: spare020_flop (SDFHx1_ASAP7_75t_R gone from 94.608 8.91 MX), spare020_flop (SDFHx1_ASAP7_75t_R new at 94.662 8.91 MX)
    SIGNOFF FAIL rmc_bank-metal (not signed off): 0 passed; failed: frozen

``make metal-revision-case`` takes the revision from 0x01 to 0x02 on the top: bits 0 and 1 move to
their other tie cells, two nets are routed again and no cell changes. It is not signed off, since
the locked benches expect 0x524D4301 (design review, G1).

What the qualification leaves open
----------------------------------

* The stage repairs hold with spare buffers but does no setup repair. A first top change, a copy
  of ``wr_held_q`` feeding ``cmd_req_q``, loaded a path from ``reg_clk`` to ``clk`` and took its
  setup from +15.8 to -17.1 ps, and the stage failed it, as it must on new negative slack. The
  qualification change was moved to the read path.
* The 30 um reach is measured from the centre of the pins a cell joins, so a wire can run nearly
  twice as far: the bank's NOR2 drives ``upd_drop`` about 28 um away (about 35 ps on a x1 spare at
  SS).
* Each changed cone is built from spares whole, apart from nets that the base already has, so a
  point with a large cone needs many spares. New registers inside the kept units (row taps,
  update port) stop the stage.
* A change whose point is an output port, or whose cone holds a constant, was tried by hand but
  has no committed case.
* A release that changes only the bank would time the top's base with the changed bank views
  (``make metal-rmc_top_over_bank``); that target's sign-off was not run.
