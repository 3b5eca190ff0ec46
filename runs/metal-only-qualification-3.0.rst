Metal-only change stage: qualification on release 3.0
=====================================================

The stage of ``flow/metal/`` is qualified on the release layouts of 3.0 at both levels. Each level
took its own qualification change, and the top's run carried the bank's change, so the top was
timed and signed off over the changed bank's views. Both sign-offs passed with the base layers
frozen and with the figures of the release's own sign-off, and the bank budgets and flat timing
passed on the changed views. Of the other cases, the route-setup case passed with its sign-off,
the bad inputs stopped or failed as they must, and the route case's sign-off failed its
``record`` check alone. No qualification database is released.

Base and runs
-------------

The base is the build of the release run (``make signoff`` in a clean clone of e6997fc), copied
into a fixed folder with the report of its bank's sign-off run before any change was made. Its
final DEFs are those of the release::

    ba2b18fa350dbcdf4892fa3f73a49f4b  rmc_bank/final.def
    26e638a916a14bc2eb0e14f622894540  rmc_top/final.def

The runs were made in a clean clone of 925bd6d with the stage's files of 14161a4. Its ``rtl/``,
``constraints/`` and the sign-off configurations of both levels equal those of e6997fc (``git
diff e6997fc`` lists only the limits of the wide derivative). ``METAL_BASE_ROOT`` named the copy,
with ``SIGNOFF_JOBS=4`` and ``THREADS=4``. The qualification ran in the clone's ``build/metal``
and the other cases in its ``build/cases`` (``METAL_BUILD``). The stage reads ``constraints/`` and
``signoff/`` from the checkout that it runs in, so you need a clean clone whose files equal those
of the base's commit.

Qualification on the release layouts
------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Bank (``make metal-qualify-bank``)
     - Top (``make metal-qualify-top``)
   * - Change
     - ``u_miss_buffer.upd_finish_copy`` feeds ``upd_drop``
     - ``u_regs.rd_ready_copy_q`` feeds ``rvalid_q``
   * - Spares used
     - ``spare022`` flop and INV, ``spare044_nor2_1``, ``spare003_nand2_1``, 1.6 to 6.2 um from
       the pins they join
     - ``spare024`` flop, AO21, INV, NAND2 and two NOR2, 6.7 to 16.5 um
   * - Repair
     - ``spare044_buf4`` on the NOR2's output for slew (135.1 ps against the target of 120 ps)
     - ``spare024_buf4`` in front of ``u_regs.rvalid_q/D`` for hold (6.6 ps before, against the
       flow's margin of 15 ps)
   * - Dead gates tied, nets rerouted (stage's count)
     - 2, 13
     - 4 (among them the base's hold buffers ``hold12878`` and ``hold12879``), 16
   * - Cells added, removed, resized, moved (own check against the base DEF)
     - 0, 0, 0, 0 of 52,974
     - 0, 0, 0, 0 of 142,706
   * - Flow's timing, setup at SS / hold at FF, before and after
     - +18.2 / +9.9 ps, unchanged
     - +46.4 / +12.8 ps, unchanged
   * - Sign-off (frozen: ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``)
     - SIGNOFF PASS ``rmc_bank-metal``, 28 passed, frozen 5 of 5, +25.3 / +9.3 ps
     - SIGNOFF PASS ``rmc_top-metal``, 29 passed, frozen 5 of 5, levels 1 of 1, +42.9 / +11.6 ps
   * - Bank budgets in all eight contexts and flat timing, on the changed views of both levels
     - (run by the top's qualification)
     - Budgets pass in both modes at SS and FF (least +33.1 ps setup at ``u_bank2/way_mask[3]``,
       +9.9 ps hold at ``upd_entry`` of ``u_bank6`` and ``u_bank7``). Flat timing passes in both
       modes with no untimed endpoint (``func`` +25.3 ps at SS, hold +9.3 ps at FF).

Lines from the runs::

    [rmc_bank] spare022_flop takes flop u_miss_buffer.upd_finish_copy, 4.7 um from its pins
    [rmc_bank] spare044_buf4 on spare044_nor2_1_Y: slew 135.1 ps
    [rmc_bank] metal-only change: 4 spares used, 1 setup and slew buffers, 0 hold buffers, 2 dead gates tied, 13 nets rerouted
    PASS cells: 52974 cells: 0 added, 0 removed, 0 resized, 0 moved
    PASS  frozen       5 of 5 items passed, 48 s
    SIGNOFF PASS rmc_bank-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    [rmc_top] spare024_flop takes flop u_regs.rd_ready_copy_q, 15.7 um from its pins
    [rmc_top] spare024_buf4 in front of u_regs.rvalid_q$_SDFFE_PP0P_/D: hold 6.6 ps, setup 467.8 ps
    [rmc_top] metal-only change: 6 spares used, 0 setup and slew buffers, 1 hold buffers, 4 dead gates tied, 16 nets rerouted
    PASS cells: 142706 cells: 0 added, 0 removed, 0 resized, 0 moved
    PASS  frozen       5 of 5 items passed, 94 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rmc_top-metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    PASS u_bank2: worst setup margin 33.1 ps at u_bank2/way_mask[3] (mean edge 396.7 ps, 344 pins)
    PASS u_bank6: worst hold margin 9.9 ps at u_bank6/upd_entry[6] (mean edge 271.8 ps, 344 pins)
    flat_timing: worst setup 25.3 ps, worst hold 35.8 ps (build/metal/rmc_top/reports/flat.func.SS.rpt.next)
    flat_timing: worst setup 142.5 ps, worst hold 9.3 ps (build/metal/rmc_top/reports/flat.func.FF.rpt.next)
    flat_timing: 0 unconstrained endpoints, 0 of 106527 endpoints without a setup or hold check, 2 asynchronous inputs bounded for setup alone

The sign-off's figures of both changed levels are those of the release's own sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - After both changes
   * - Bank setup at SS / hold at FF, sign-off
     - +25.3 / +9.3 ps
     - +25.3 / +9.3 ps
   * - Top setup at SS / hold at FF, sign-off
     - +42.9 / +11.6 ps
     - +42.9 / +11.6 ps
   * - Power, bank / block (TT, workload run)
     - 20.24 / 178.05 mW
     - 20.24 / 178.05 mW
   * - Cell area, bank / top
     - 3,831.3 / 4,966.6 um2
     - 3,831.3 / 4,966.6 um2
   * - Wire length, bank / top
     - 171,138 / 599,995 um
     - 171,187 / 600,110 um
   * - Bank budgets, least setup at SS / hold at FF
     - +33.7 / +9.8 ps
     - +33.1 / +9.9 ps
   * - Flat ``func`` setup at SS / hold at FF
     - +25.3 / +9.3 ps
     - +25.3 / +9.3 ps

The release's budgets come from the same check on a copy of the release top with the release
bank's views, and its flat timing from the release run. Every bank's budget margins moved by 1.0
ps or less, the changed bank's views giving its outputs some 0.6 ps less setup margin. The benches
ran unchanged in both sign-off runs. The runs were made with ``--record``, which wrote the rows
``rmc_bank-metal`` and ``rmc_top-metal`` of ``runs/signoff.csv``.

The first run of ``make metal-qualify-top`` passed its sign-off and then failed in the bank
budgets, which read the bank's LEF from the checkout's own bank build::

    check_budgets: FAIL, build/rmc_bank/abstract/placed/rmc_bank.lef is missing

A clean clone has no such build, so ``make metal-timing`` now points the check at the changed
bank's LEF (commit f5fdb74). It was then run again alone, on the top whose final DEF has the
SHA-256 that the sign-off run recorded for it.

Route-setup case and the setup repair
-------------------------------------

The route-setup case (``make metal-qualify-route-setup``) qualifies the setup repair on a change
of the top over the base bank. It used to splice the dispatch's unused port state (2'b11) in
front of ``u_row2/bank_rst``, about 376 um up the spine in one cycle. That wire needed repair on
the candidate layouts (-35.4 ps after the first route) but met the repair's margin on the first
clean build of 3ab44b5 (+39.6 ps) and met setup on the release layouts (+35.0 ps), so the case
qualified nothing there and failed its own check.

The case now splices the same term in front of ``u_row3/upd_hold_out``, the fourth row tap's
update hold register, about 420 um up the spine. That wire is long enough for a spare x1 inverter
to miss setup after the first route on each base, and short enough for spare repeaters to close
it in one round. ``make metal-route-setup-case`` runs the stage and its checks without the
sign-off: the repair must place buffers for setup alone, the first route must leave the change's
worst setup slack below 0 and the repair must leave it at 0 or above.

.. list-table::
   :header-rows: 1

   * - Base
     - Span of the wire
     - After the first route
     - After the repair
     - Repeaters (BUFx4)
   * - Release layouts
     - 424.5 um
     - -212.6 ps
     - +82.7 ps
     - ``spare009``, ``spare032``, ``spare020``
   * - Candidate layouts of c305b3e
     - 416.3 um
     - -157.1 ps
     - +116.0 ps
     - ``spare009``, ``spare056``, ``spare020``

On both bases the repair took one round, placed no slew buffer, changed no cell and left the
level's worst setup slack at SS and hold slack at FF as they were. On the release layouts the
whole case passed, its sign-off included::

    case route_setup: setup slack of the change -212.6 ps after the first route, 82.7 ps after the repair
    case route_setup: the first route missed setup and the setup repair alone met it
    PASS  frozen       5 of 5 items passed, 74 s
    SIGNOFF PASS rmc_top-metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

The sign-off gave +42.8 / +11.6 ps, against +42.9 / +11.6 ps for the release top. It compared its
figures with the rows that the qualification had just written, so ``record`` counts among its 30
passed checks.

The case's check was seen to fail on the former splice at ``u_row2/bank_rst`` with the repair's
margin raised to 80 ps, where the first route met setup (``the first route did not miss setup, so
the case qualifies nothing``), and on a report whose last round was made to read -12.0 ps (``the
repair did not meet setup``).

The setup repair's later rounds
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The repair gave a changed wire a BUFx4 beside its driver and one every 100 um, and in each later
round it put one more halfway along the longest segment that a repair buffer already drove. On
the release top, the former splice at ``u_row2/bank_rst`` with the margin raised to 80 ps shows
what each round did. The paths come from a copy of the former stage that writes the report of
each round, which the stage now writes itself (``reports/metal.repairN.change.rpt``).

.. list-table::
   :header-rows: 1

   * - Round
     - Buffer added
     - Setup slack of the change
   * - First route
     - none
     - +35.0 ps
   * - 1
     - four repeaters over 375.9 um
     - +77.1 ps
   * - 2
     - ``spare047`` halfway along the 100.2 um segment of ``spare040``
     - +43.5 ps
   * - 3
     - ``spare038`` halfway along the 98.9 um segment of ``spare009``
     - +4.1 ps
   * - 4
     - ``spare017`` halfway along the 96.9 um segment of ``spare044``
     - -43.8 ps

The cause is the spare BUFx4's own delay. In round 2 the segment of ``spare040`` went from
120.4 ps (its 25.4 fF and the wire to the next pin) to 81.7 ps, but ``spare047`` added 83.4 ps of
its own, so the path lost 44.7 ps at that stage. A BUFx4 stage took 58 to 68 ps at SS with 9 fF
or less, so no segment of 100 um or less saved what a buffer cost, and the 100 um spacing of the
first round was already too short. Over the same wire, two repeaters at 200 um left
+212.6 ps against +77.1 ps for four.

The stage was changed in three ways (commit 14161a4):

* Repeaters stand every 200 um (``METAL_REPEATER_UM``).
* A wire that a repair buffer drives is split again for slew alone, never for setup. A path that
  still misses after its first round keeps its repeaters, and the stage reports it.
* The stage reports the change's worst setup slack after each round, and a round that lowers it
  below the margin ends the repair. The round's buffers then stay, since the stage does not undo
  a round.

With the margin raised to 300 ps on the same splice, the former repair went from +35.0 to +212.6,
+114.7, +67.0 and +32.7 ps over four rounds, and the changed stage stopped after the first with
+212.6 ps (``no unrepaired changed net over 30 um on the path``).

Route case
----------

``make metal-qualify-route`` carries the same term through four spare flip-flops up the spine
into a splice at ``u_update_port/ready_q``. On the release layouts it took the flops ``spare018``,
``spare033``, ``spare063`` and ``spare014``, the splice ``spare022_ao21``, five slew buffers in
the first round and one more in the second, and changed no cell of 142,706. The change's worst
setup slack was +11.3 ps after the first route and +11.9 ps after the repair, on the base's own
path into ``ready_q``, which now passes the splice.

Its sign-off passed every check but ``record``, so it ends in SIGNOFF FAIL::

    PASS  frozen       5 of 5 items passed, 92 s
    PASS  slack        36 of 36 items passed, 486 s
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.016242, recorded as 0.0429 (within 0.016)
    SIGNOFF FAIL rmc_top-metal (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

The top's worst setup path now ends at ``u_update_port/ready_q`` with +16.2 ps, since the splice
lies on that register's own path. The ``record`` check compares the run with the row
``rmc_top-metal``, which the top's qualification had just written with +42.9 ps, and allows
16 ps. The case is a different change from the qualification's, so that comparison says little
about it, but the case has no row of its own and the failure stands.

Bad inputs and the revision
---------------------------

``make metal-bad-master``, ``make metal-bad-kept`` and ``make metal-bad-move`` each stopped or
failed for its own reason on the release layouts::

    [rmc_bank] STOP point u_miss_buffer.upd_drop: gate u_miss_buffer.u_drop_gate needs AND3x1_ASAP7_75t_R and no spare group has a free one
    [rmc_bank] STOP point u_miss_buffer.upd_drop: gate _30926_ needs XOR2x2_ASAP7_75t_R; the nearest free one, spare020_xor2, lies 31.1 um from the pins it joins (radius 30 um)
    cone: new registers inside kept modules, which the stage does not change: u_update_port/ready_copy_q
    FAIL cells: 52974 cells: 0 added, 0 removed, 0 resized, 1 moved
    fail base_layers: 2 changes: spare000_flop (SDFHx1_ASAP7_75t_R gone from 94.446 19.44 MY), spare000_flop (SDFHx1_ASAP7_75t_R new at 94.5 19.44 MY)
    case bad_move: failed as it should

``make metal-revision-case`` took the revision from 0x03 to 0x04. Bits 0 and 1 moved to their
tie-low cells and bit 2 to its tie-high cell, and no cell changed (0 of 142,706)::

    revision bits moved: 3, expected 3
    case revision: 0x04 joined as it should

It is not signed off, because ``ID`` then reads 0x524D4304 and the benches expect 0x524D4303.

Earlier bases
-------------

Before the release layouts existed the stage ran on three other bases, none of which is a
release layout:

* The candidate layouts of c305b3e, synthesized without port budgets. Both levels passed their
  qualification there (bank +43.3 / +12.5 ps, top +7.7 / +11.1 ps, flat ``func`` +10.4 / +3.1 ps),
  and the bad inputs, the revision and the route cases' stages ran as they must.
* A clean build of 3ab44b5. The bank's sign-off failed its cell area goal with the base's own
  figure (3,856.4 against 3,841.5 um2), so the top's was stopped unfinished.
* The step 1 trial of ebc1d3f, without clock gating. The bank passed, and the top failed on the
  base's own path from ``tbl_req_ready`` (-1.3 ps).

Those runs used the stage as it was before 14161a4, with repeaters every 100 um and the former
route-setup case.

What failed, and what was not checked
-------------------------------------

* ``make metal-qualify-route`` ends in SIGNOFF FAIL on its ``record`` check alone, as described
  above. A row of its own for each case, or a configuration name of its own, would let the
  sign-off compare the case with itself. Neither was made.
* ``make metal-qualify-top`` was not run again as a whole after the fix of ``make
  metal-timing``, so its budgets and flat timing come from the second run of that step alone.
* The repair never undoes a round. A round that leaves the change's worst setup slack lower and
  under the margin ends the repair with its buffers in place, and the stage then fails only where
  a corner is left with negative slack.
* The spacing of 200 um was chosen on one wire of the release top at SS. Segments of 140 to
  210 um reached 100 to 180 ps of slew at their far ends, mostly above the slew target of
  120 ps, so a change that needs setup repair under the usual target will have its segments
  split again for slew, which costs setup. The route-setup case lifts the target and does not
  test this.
* The route-setup case was run on two bases, where the first route missed by 157 ps or more and
  the repair met by 83 ps or more. On the candidate the stage ran with the constraints of
  e6997fc, which differ from those of c305b3e in ``constraints/port_reference.tcl``, and the
  case's sign-off was not run there.
* The qualification changes of both levels needed no setup repair, so the changed repair is
  qualified by the route-setup and route cases alone.
* The budget check times the top with placement estimates and ideal clocks, and still passes, when
  the top's folder has no ``final.spef``. A copy of the release top without it gave every clock
  edge as 0.0 ps.
* Notes that the sign-off runs share with the release's own: the bank's equivalence check leaves
  2 of 17,069 compare points (``u_lookup.job_tag_parity``, ``u_miss_buffer.hold``) to 20,000 random
  cycles, the DRC deck ran on 265 of the top's 1,325 windows, and the same mutants survive (bank 1,
  102 and 104, top 93).
* ``make metal-rmc_top_over_bank`` (the top's base over a changed bank) was not signed off, and
  the revision case is not signed off because its ``ID`` differs from the benches'.
