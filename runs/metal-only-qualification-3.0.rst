Metal-only change stage: qualification on release 3.0
=====================================================

The stage of ``flow/metal/`` was qualified again on routed layouts of the 3.0 sources, with the
committed cases of ``tests/cases/``. Four of them were written for the 2.1 sources and no longer
applied, so they were written anew for 3.0 with the purpose they had (``metal_route.patch``,
``metal_route_direct.patch``, ``metal_bad_kept.patch`` and ``metal_revision.patch``). The other
four apply as they were and do what their headers say. Every patch applies without offset to
``rtl/`` with register clock gating (commit 62274ee and later). No qualification database is
released.

Bases
-----

The runs used three bases, each from a copy in a fixed folder, so that later builds could not
move it under the runs. None of them is the release layout of 3.0: that is a clean build of
e6997fc, whose bank keeps 12 ps instead of 15 ps in its hold repair, and whose top was rebuilt
over that bank. The release layouts therefore differ from every base below in the bank's hold
buffers and in everything that the top placed and routed again.

.. list-table::
   :header-rows: 1

   * - Base
     - Layouts
     - Where the stage ran
   * - Candidate
     - The candidate layouts of commit c305b3e, synthesized without port budgets (bank DEF md5
       9e49c30b...)
     - Clean clone of a4a6b8d, whose ``rtl/`` and sign-off configurations equal those of
       c305b3e, and whose ``constraints/`` differ only in an option that flat timing sets
   * - 3ab44b5
     - A clean build of commit 3ab44b5, synthesized with the port budgets (bank DEF md5
       072df8d1..., top 0d3cef70...)
     - Clean clone of e46775a, whose ``rtl/``, ``constraints/``, ``flow/`` and sign-off
       configurations equal those of 3ab44b5
   * - Trial
     - The step 1 trial, ``make signoff`` in a clean clone of ebc1d3f, without any clock gating
     - Clean clone of 3d3a2fb, whose ``rtl/``, ``constraints/`` and sign-off configurations equal
       those of ebc1d3f, with the stage's files of e72b560

On the candidate both levels passed their qualification (change, cell check, sign-off, bank
budgets and flat timing), and the bad inputs, the revision case and the stage runs of the route
cases ran as they must. The sign-offs of the route cases and the moved-cell case were not run
there. The runs were then started again on the build of 3ab44b5 and stopped when the release
moved on, with the results given below. The stage is to be
qualified again on the release layouts before a metal-only release of 3.0 uses it, since the
spares that a change takes, the repair it needs and the slack it keeps all follow from the
layout (the route-setup case below needed repair on one base and none on another).

The make variables of the stage name the base (``METAL_BASE_ROOT``), the base bank's sign-off
reports (``METAL_BASE_SIGNOFF``), the tree whose ``rtl/`` the patches go to (``METAL_SOURCE``,
which must hold the base's own sources) and the stage's folder (``METAL_BUILD``). Each run took
``METAL_BUILD`` in its clone's ``build/`` and ``METAL_BASE_ROOT`` set to the copy of its base, with
``SIGNOFF_JOBS=4`` and ``THREADS=4``. The stage reads ``constraints/`` and ``signoff/`` from the
checkout it runs in, so it needs a clean clone whose files equal those of the base's commit.

Qualification on the candidate
------------------------------

Each level took its own change, a copy of a register that then feeds one reader of the original,
and the top's run carried the bank's change, so the top was timed and signed off over the
changed bank's views.

.. list-table::
   :header-rows: 1

   * - Item
     - Bank (``make metal-qualify-bank``)
     - Top (``make metal-qualify-top``)
   * - Change
     - ``u_miss_buffer.upd_finish_copy`` feeds ``upd_drop``
     - ``u_regs.rd_ready_copy_q`` feeds ``rvalid_q``
   * - Spares used
     - ``spare015`` flop, NOR2, NAND2 and INV, 4.4 to 12.4 um from the pins they join
     - ``spare024`` flop, OA21, two NOR2 and INV, ``spare026_inv1``, 6.5 to 28.7 um
   * - Repair
     - none needed
     - ``spare024_buf4`` in front of ``u_regs.rvalid_q/D`` for hold (7.5 ps before, against the
       flow's 15 ps margin)
   * - Dead gates tied, nets rerouted (stage's count)
     - 2, 9
     - 4 (among them the base's hold buffers ``hold15400`` and ``hold15401``), 16
   * - Cells added, removed, resized, moved (own check against the base DEF)
     - 0, 0, 0, 0 of 52,911
     - 0, 0, 0, 0 of 137,693
   * - Flow's timing, setup at SS / hold at FF, before and after
     - +29.1 / +12.5 ps, unchanged
     - +17.2 / +12.3 ps, unchanged
   * - Sign-off (frozen: ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``)
     - SIGNOFF PASS ``rmc_bank-metal``, 29 passed, frozen 5 of 5, +43.3 / +12.5 ps
     - SIGNOFF PASS ``rmc_top-metal``, 30 passed, frozen 5 of 5, levels 1 of 1, +7.7 / +11.1 ps
   * - Bank budgets in all eight contexts and flat timing, on the changed views of both levels
     - (run by the top's qualification)
     - Budgets pass in both modes at SS and FF (least +36.2 ps setup, +19.3 ps hold); flat
       timing passes in both modes with no untimed endpoint (``func`` +10.4 ps at SS, hold
       +3.1 ps at FF)

Lines from the runs::

    [rmc_bank] spare015_flop takes flop u_miss_buffer.upd_finish_copy, 4.4 um from its pins
    [rmc_bank] metal-only change: 4 spares used, 0 setup and slew buffers, 0 hold buffers, 2 dead gates tied, 9 nets rerouted
    PASS cells: 52911 cells: 0 added, 0 removed, 0 resized, 0 moved
    PASS  frozen       5 of 5 items passed, 58 s
    SIGNOFF PASS rmc_bank-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    [rmc_top] spare024_flop takes flop u_regs.rd_ready_copy_q, 14.0 um from its pins
    [rmc_top] spare024_buf4 in front of u_regs.rvalid_q$_SDFFE_PP0P_/D: hold 7.5 ps, setup 419.9 ps
    [rmc_top] metal-only change: 6 spares used, 0 setup and slew buffers, 1 hold buffers, 4 dead gates tied, 16 nets rerouted
    PASS cells: 137693 cells: 0 added, 0 removed, 0 resized, 0 moved
    PASS  frozen       5 of 5 items passed, 98 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rmc_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS u_bank7: worst setup margin 36.2 ps at u_bank7/scan_out[1] (mean edge 411.5 ps, 344 pins)
    PASS u_bank0: worst hold margin 19.3 ps at u_bank0/lkp_page[9] (mean edge 263.1 ps, 344 pins)
    flat_timing: worst setup 10.4 ps, worst hold 29.3 ps (build/q30/rmc_top/reports/flat.func.SS.rpt.next)
    flat_timing: worst setup 119.9 ps, worst hold 3.1 ps (build/q30/rmc_top/reports/flat.func.FF.rpt.next)
    flat_timing: 0 unconstrained endpoints, 0 of 106539 endpoints without a setup or hold check, 2 asynchronous inputs bounded for setup alone

The sign-off's figures of both changed levels equal those of the candidate's own sign-off runs,
and flat timing of the candidate itself, run the same way on the same copy, gives the same worst
slacks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate
     - After both changes
   * - Bank setup at SS / hold at FF, sign-off
     - +43.3 / +12.5 ps
     - +43.3 / +12.5 ps
   * - Top setup at SS / hold at FF, sign-off
     - +7.7 / +11.1 ps
     - +7.7 / +11.1 ps
   * - Flat ``func`` setup at SS / hold at FF
     - +10.4 / +3.1 ps
     - +10.4 / +3.1 ps
   * - Power, bank / block (TT, workload run)
     - 20.30 / 178.87 mW
     - 20.30 / 178.87 mW
   * - Cell area, bank / top
     - 3,801.1 / 4,859.8 um2
     - 3,801.1 / 4,859.8 um2

The flat hold of +3.1 ps at FF runs from ``u_row1/tap_rel_pending[3]`` to
``u_egress0.g_relq[2].entry_q[5]``, a path of the base that the changes do not touch. The benches
ran unchanged in every sign-off run, ``ID`` reading 0x524D4303. The runs were made with
``--record`` in their clones, whose ``runs/signoff.csv`` is not committed.

The build of 3ab44b5 and the trial
----------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Bank, 3ab44b5
     - Top, 3ab44b5
     - Bank, trial
     - Top, trial
   * - Spares used, repair
     - ``spare022`` flop and INV, ``spare044_nor2_1``, ``spare003_nand2_1``; one slew buffer
       (``spare044_buf4``, 137.1 ps over 51.7 um)
     - ``spare024`` flop, OA21, two NOR2 and INV, ``spare041_inv1``; one hold buffer (6.0 ps
       before)
     - ``spare037`` flop, NOR2, NAND2 and INV; none
     - ``spare029`` flop, NOR2 and INV, ``spare024`` OA21, NOR2 and INV; one hold buffer
   * - Cells added, removed, resized, moved
     - 0 of 53,372
     - 0 of 140,129
     - 0 of 55,562
     - 0 of 143,991
   * - Flow's timing, before and after
     - +37.5 / +13.9 ps, unchanged
     - +43.1 / +7.9 ps, unchanged
     - +24.0 / +14.3 ps, unchanged
     - +4.9 / +9.2 ps, unchanged
   * - Sign-off
     - SIGNOFF FAIL, 28 passed, frozen 5 of 5, +45.3 / +13.4 ps; goals failed on cell area,
       3,856.4 um2 against 3,841.5, which is the base's own figure (the change adds no cell)
     - Started after the bank's run and stopped unfinished when the release moved on
     - SIGNOFF PASS, 29 passed, +34.8 / +13.0 ps
     - SIGNOFF FAIL, 29 passed, slack -1.3 ps on the base's own path from ``tbl_req_ready``
       to ``u_table_port.queue_pop_q`` (the base's own sign-off fails there too)
   * - Budgets and flat timing
     -
     - not run
     -
     - not run, since the sign-off failed first

Route and setup repair
----------------------

Both cases decode the dispatch's unused port state (2'b11), which is 0 at every edge after the
first reset edge, so the change is real in the layout and invisible at the ports. They are
changes of the top over the base bank, and the top's sign-off reads the base bank's views and the
report of its sign-off run (``METAL_BASE_SIGNOFF``). Their sign-offs were not run on any base: on
the candidate the runs were stopped when the base moved, and on the build of 3ab44b5 the base
bank's report would fail the top's ``levels`` check on the bank's cell area goal. The stage and
its own cell check ran on both:

.. list-table::
   :header-rows: 1

   * - Case
     - Candidate
     - 3ab44b5
   * - ``metal_route.patch`` (``make metal-qualify-route``): four stages up the spine into a
       splice at ``u_update_port/ready_q``, beside the update hold that ``ready_q`` takes from
       ``u_row3``
     - 8 spares (flops ``spare021``, ``spare028``, ``spare067``, ``spare060``, splice
       ``spare057_ao21``) and 6 slew buffers, the base's hold buffer ``hold23699`` in front of
       ``ready_q`` tied as a dead gate, 0 cells changed, the level's timing unchanged;
       ``ready_q`` keeps +47.0 ps of setup at SS and +51.5 ps of hold at FF
     - 8 spares (flops ``spare018``, ``spare033``, ``spare063``, ``spare014``, splice
       ``spare022_ao21``) and 8 slew buffers, 0 cells changed, the level's timing unchanged;
       ``ready_q`` at +52.6 / +40.5 ps
   * - ``metal_route_direct.patch`` (``make metal-qualify-route-setup``): the decode spliced in
       front of ``u_row2/bank_rst`` in one cycle, about 350 um up the spine, with the slew target
       lifted
     - -35.4 ps after the first route, met at +27.1 ps after four repeaters (``spare009``,
       ``spare052``, ``spare050``, ``spare020`` BUFx4) in one round, no slew buffer, 0 cells
       changed
     - +39.6 ps after the first route, above the repair's 20 ps margin, so no repair buffer is
       placed and the case's own check fails (``setup repair placed no buffer``)

The route case's slew buffers stand on the nets that the spare flops drive, which are also their
scan chain nets, so the chain passes through a spare BUFx4 after each used flop, as in release
2.2.

Whether the route-setup case calls the repair depends on the base. Trials on both bases show the
repair itself, and a fault in it:

* With the repair's margin raised to 60 ps on the build of 3ab44b5, one round of four repeaters
  took the path from +39.6 to +62.6 ps. With the margin at 80 ps the later rounds, each adding a
  buffer halfway along a wire that a repair buffer already drives, took it to +31.3, -1.8 and
  -44.4 ps, and the stage stopped on the negative slack. On the candidate, a margin of 45 or
  60 ps did the same (+27.1, -0.1, -35.0, -76.5 ps).
* The term spliced one row further, at ``u_row3/bank_rst`` (about 460 um), left -607.4 ps after
  the first route on the build of 3ab44b5. Repeaters every 100 um gave -27.6 ps and each later
  round made it worse (-161.4 ps after four). Every 70 um gave -115.9 ps, and every 150 um gave
  +27.0 ps in one round there but -51.7 ps on the candidate, and worse after.

The stage stops rather than leave negative slack, so no layout was harmed, but the setup repair
mends only what its first round mends: a later round never improved a path in these runs. This
agrees with release 2.2, where one cycle over 460 um of spine did not close.

Bad inputs and the revision
---------------------------

Each bad case stopped or failed for its own reason on every base it ran on. On the build of
3ab44b5::

    [rmc_bank] STOP point u_miss_buffer.upd_drop: gate u_miss_buffer.u_drop_gate needs AND3x1_ASAP7_75t_R and no spare group has a free one
    [rmc_bank] STOP point u_miss_buffer.upd_drop: gate _30926_ needs XOR2x2_ASAP7_75t_R; the nearest free one, spare020_xor2, lies 31.1 um from the pins it joins (radius 30 um)
    cone: new registers inside kept modules, which the stage does not change: u_update_port/ready_copy_q
    FAIL cells: 53372 cells: 0 added, 0 removed, 0 resized, 1 moved
    fail base_layers: 2 changes: spare000_flop (SDFHx1_ASAP7_75t_R gone from 94.446 19.44 MY), spare000_flop (SDFHx1_ASAP7_75t_R new at 94.5 19.44 MY)
    case bad_move: failed as it should

``make metal-bad-master`` and ``make metal-bad-kept`` stopped the same way on the candidate and
the trial. ``make metal-bad-move`` ran on the build of 3ab44b5 alone.

``make metal-revision-case`` takes the revision from 0x03 to 0x04. Bits 0 and 1 move to their
tie-low cells and bit 2 to its tie-high cell, three nets are routed again, and no cell changes
(0 of 137,693 on the candidate, 0 of 140,129 on the build of 3ab44b5). The case now also checks
that the base's ties read 0x03, and it failed as it should when run with
``METAL_REVISION_NEW=0x06`` and with ``METAL_REVISION_BASE=0x02``::

    revision bits moved: 3, expected 3
    case revision: 0x04 joined as it should
    case revision: WRONG (expected u_regs.u_revision/tie_hi_1 H u_regs.u_revision/tie_hi_2 H ...)
    case revision: WRONG base (expected u_regs.u_revision/tie_hi_1 H u_regs.u_revision/tie_lo_0 L ...)

It is not signed off, because ``ID`` then reads 0x524D4304 and the locked benches expect
0x524D4303.

What failed, and what was not checked
-------------------------------------

* No base is the release layout of 3.0 (e6997fc). The stage must be qualified again there
  before a metal-only release of 3.0.
* ``make metal-qualify-route-setup`` fails on the build of 3ab44b5, as described above: the case
  as written no longer needs the setup repair there. It passed the stage on the candidate, and
  the case stays as it is. A case that calls the repair on any base needs a wire that the first
  route always leaves short and that one round always mends, which the trials above did not
  find.
* The setup repair's later rounds made the path slower in every trial. A fix would keep a round
  only when it improves the change's worst endpoint and undo it otherwise. It was not made here,
  because a change of the stage needs the whole qualification again.
* The sign-offs of the route cases were not run on any base, nor ``make metal-bad-move`` on the
  candidate (its first run died when the disk filled up).
* On the build of 3ab44b5 the bank's sign-off fails the cell area goal with the base's own
  figure. The top's sign-off reads that bank report, so its ``levels`` check cannot pass there,
  and the run was stopped unfinished.
* On the trial base the top's sign-off failed on the base's own path, so budgets and flat timing
  were not run there. The route cases on the trial ran only in the shared checkout while its
  constraints were being edited, so their figures were discarded, and the trial's layouts were
  removed from the disk before they could be run again.
* The metal-only configurations share the level's goals of power and cell area (the settings
  check holds them equal), so a base that misses those goals fails its qualification, as the
  build of 3ab44b5 did. The trial's runs used the configurations of 3d3a2fb, which had no such
  goals.
* The stage on the gated sources of HEAD over the trial base, which has no clock gating, stops at
  its cones on registers that the gating renamed (``u_miss_buffer.g_link[*].next_q``), as it
  must: ``METAL_SOURCE`` has to hold the base's own sources.
* The bad XOR case stops on gates whose nearest free XOR2 lies 30.3 to 36.5 um away, close to the
  30 um reach. A base whose groups stand a little nearer would still stop on the 60-bit parity,
  but on fewer gates.
* ``make metal-rmc_top_over_bank`` (the top's base over a changed bank) was not signed off, as in
  2.1.
* ``runs/signoff.csv`` keeps the 2.1 figures in its rows ``rmc_bank-metal`` and ``rmc_top-metal``.
  The candidate's runs wrote their rows in the clone's copy of the file, which is not committed.
