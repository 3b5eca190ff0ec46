Release 2.2: the update hold as a metal-only change
===================================================

The change of ``eco/upd_hold.patch`` was made on the routed 2.1 top (``build/rmc_top``, the same
DEF as the 2.1 release) with the base bank's views, by the metal-only stage in
``flow/metal/``. The stage needed four new edits for it, and the first runs of the change, on
the working build at 45028c5 to 1235804, showed what each had to do. The figures in this record
are the stage's own timing (one extraction for both corners), not sign-off figures.

First runs
----------

The first run took the splice's existing net at the D pin of ``u_update_port/ready_q``, behind
the base's hold buffer ``hold28250``, and placed every new cell at the mean of what it joins. It
left the change with -29.1 ps at SS on ``ready_q``, against +58.1 ps in the base, and the decode
gates of the hub spread up the spine with the flip-flops, so that the dispatch's state registers
drove wires of up to 80 um::

    [rmc_top] metal.routed: worst setup slack -220.7 ps, worst hold slack 12.0 ps
    [rmc_top] spare054_buf4 on spare054_ao21_Y: setup -3.5 ps at u_update_port/ready_q$_SDFF_PP0_/D
    Error: metal.tcl, 1054 the change leaves slow with -29.1 ps of setup and 38.2 ps of hold (base 23.2 and 38.2)

The base path into ``ready_q`` is the port budget of ``upd_valid`` through the bank hash and the
pointer compare, and the hold buffer alone takes 25.6 ps of it. The repair had also buffered the
spliced gate's own output, a net of 0.4 um, which only adds delay. Four changes followed:

* The spliced gate takes the pin's net from ahead of any buffer that serves that pin alone, so
  that its delay takes the hold buffer's place. The buffer is left without load and its input is
  tied, as the stage does for every dead gate, and no cell is removed.
* A gate stands beside the nets it reads, a spliced gate at its register, and only the
  flip-flops of a pipeline spread along the route. The flip-flops had first gathered at the
  north end, because each counted the next stage twice among its anchors.
* Setup repair buffers only a changed net whose farthest load lies more than 30 um from its
  driver.
* A repaired net gets a buffer beside its driver and one every 100 um towards its farthest load.

The change as released
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Spare
     - Where
   * - decode of the drain state (``~(state_q == PORTS_DRAIN)``)
     - ``spare009_inv1``, ``spare009_nand2_1``
     - hub, beside ``u_dispatch.state_q``
   * - stage 1 (inverted), 2, 3 (inverted), 4
     - ``spare021_flop``, ``spare030_flop``, ``spare072_flop``, ``spare007_flop``
     - spine, at y = 159, 248, 343 and 432 um
   * - spliced gate, D' = D and not hold
     - ``spare023_ao21`` (B tied low, A2 from stage 4's QN)
     - beside ``u_update_port/ready_q``, y = 520 um
   * - slew repair
     - ``spare009_buf4``, ``spare039_buf4``, ``spare021_buf4``, ``spare030_buf4``,
       ``spare066_buf4``, ``spare072_buf4``, ``spare049_buf4``, ``spare007_buf4``
     - beside each stage's driver, and halfway on the two longest wires
   * - dead gate tied
     - ``hold28250`` (the base's hold buffer in front of ``ready_q``)
     - input on ``spare023_tie_lo``

Seven spares build the function and eight buffers repair its slew: 15 of the top's 949 spare
cells. The revision bits 0 and 1 moved to their other ties. No hold buffer and no setup buffer
was needed. The longest wires run 125 um (hub to stage 1, two buffers) and 89 to 104 um between
the stages. The stage's endpoint report::

    endpoint                              corner   setup_ps    hold_ps
    u_update_port/ready_q$_SDFF_PP0_/D    slow         43.1      134.0
    u_update_port/ready_q$_SDFF_PP0_/D    fast        202.1       51.5
    spare021_flop/D                       slow        365.2      242.0
    spare030_flop/D                       slow        509.6      118.2
    spare072_flop/D                       slow        503.4      177.5
    spare007_flop/D                       slow        490.0      170.6

    corner   setup_before  setup_after  hold_before   hold_after
    slow             23.2         23.1         38.2         38.2
    fast            140.2        140.1         12.0         12.0

    PASS cells: 144791 cells: 0 added, 0 removed, 0 resized, 0 moved

The ``ready_q`` path lost 15 ps of its 58.1 ps. Its hold rose from 44.7 to 51.5 ps at FF.

Qualification of the new edits
------------------------------

Each edit was run on a committed change of ``tests/cases/`` that keeps the function, on the 2.1
base of the top over the base bank, with the code of 1235804.

.. list-table::
   :header-rows: 1

   * - Case
     - Edits
     - Result
   * - ``metal_route.patch`` (``make metal-qualify-route``): the dispatch's unused state 2'b11
       decoded, four stages, spliced in front of ``u_update_port/ready_q``
     - register inside a kept unit by its layout name, splice, pipeline along the spine, slew
       repair
     - 8 spares and 8 slew buffers, 0 cells added, removed, resized or moved, setup and hold of
       the level unchanged; SIGNOFF PASS ``rmc_top-metal`` (31 passed, frozen 5 of 5)
   * - ``metal_route_direct.patch`` (``make metal-qualify-route-setup``): the same decode spliced
       in front of ``u_row2/bank_rst`` in the same cycle, about 345 um up the spine, with the slew
       target lifted
     - setup repair
     - -84.1 ps at ``u_row2/bank_rst/D`` after the first route, met after four repeaters
       (``spare009``, ``spare038``, ``spare058``, ``spare020`` BUFx4) in one round, no slew
       buffer; SIGNOFF PASS ``rmc_top-metal`` (31 passed, frozen 5 of 5)
   * - ``metal_bad_kept.patch`` (``make metal-bad-kept``): a new register inside the update port
     - new registers inside kept units still stop the stage
     - ``cone: new registers inside kept modules, which the stage does not change:
       u_update_port/ready_copy_q``, no database written

A one-stage variant of the route case (two wires of about 230 um from x1 spares) met 800 ps
without any buffer, +146 ps at its stage, so it could not qualify setup repair and was dropped.
The same decode in front of ``ready_q`` in one cycle (460 um) was buffered from -587 to -50 ps
and did not close: one cycle over the spine on spare buffers does not fit 800 ps, as the plan
expects, which is why the hold is pipelined.

The bad inputs of 2.1 ran again on the final stage: ``make metal-bad-master`` stopped on the AND3
and on the XOR shortage with their reasons, and ``make metal-bad-move`` failed the frozen check::

    fail base_layers: 2 changes: spare020_flop (SDFHx1_ASAP7_75t_R gone from 94.608 8.91 MX), spare020_flop (SDFHx1_ASAP7_75t_R new at 94.662 8.91 MX)
    case bad_move: failed as it should

The 2.1 qualifications ran again on the final stage at 0a3f41a, over the 2.1 base that ``make``
rebuilds. The bank's change took four spares (``spare037`` flop, NOR2, NAND2 and INV) and the
top's five (``spare024`` flop, OA21, NAND2 and INV, ``spare028`` NOR2), with no buffer, no cell
added, removed, resized or moved, and SIGNOFF PASS at both levels with the base layers frozen.
The bank budgets in all eight contexts and flat timing on the changed views of both levels
passed::

    SIGNOFF PASS rmc_bank-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS u_bank1: worst setup margin 59.7 ps at u_bank1/upd_entry[6] (mean edge 354.5 ps, 344 pins)
    PASS u_bank7: worst hold margin 15.1 ps at u_bank7/upd_page[6] (mean edge 268.3 ps, 344 pins)
    flat_timing: worst setup 17.7 ps, worst hold 38.3 ps (build/metal/rmc_top/reports/flat.func.SS.rpt.next)
    flat_timing: worst setup 138.7 ps, worst hold 12.0 ps (build/metal/rmc_top/reports/flat.func.FF.rpt.next)

The gates now stand beside the nets they read, so the top's NOR2 and OA21 moved to other groups
than in 2.1; the bank's NOR2 moved from group 017 to group 037.
