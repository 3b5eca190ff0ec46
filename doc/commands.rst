Make targets
============

The commands of the first table take release 3.0's two levels, and those of the second the levels
of derivative W. Every result lands in ``build/``, which is not committed. The tools behind the targets, their versions and the step that each runs are listed in
``tools/README.rst``. A target whose name ends in ``-bad`` runs its check on inputs that are wrong
on purpose, and passes only when the check catches each of them for its own reason.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make ci``
     - The test command, as CI runs it: sources, testbench, coverage and mutants at both levels,
       the reset edge bench, the update-hold case and its mutants, the small clock-gate shift
       case, the bank through placement with its equivalence check, the floorplan and scan
       targets, and the early sign-off of both levels
   * - ``make sim``
     - Every testbench run in the simulator
   * - ``make rmc_bank-gds``, ``make rmc_top-gds``
     - The bank and the top from their RTL to a merged GDS
   * - ``make rmc_top_eco-gds ECO_PATCHES=... ECO_POINTS=...``
     - A functional ECO on the routed top (``ECO_BASE``), from patches to ``rtl/`` and ``constraints/``, to a merged GDS in ``build/rmc_top_eco``
   * - ``make metal-qualify-bank``, ``make metal-qualify-top``
     - The metal-only change stage on the routed bank and top with the qualification changes in ``tests/cases/``, their sign-off with the base layers frozen, then the bank budgets and flat timing on the changed views
   * - ``make metal-qualify-route``, ``make metal-qualify-route-setup``
     - The stage's splice, pipeline and slew repair, and its setup repair, each on a change of the top in ``tests/cases/`` that keeps the function, with its sign-off
   * - ``make metal-route-setup-case``
     - The setup repair's case without its sign-off: the stage, its cell check, and a check that the repair placed a setup buffer and no slew buffer
   * - ``make metal-revision-case``
     - The revision change on the routed top, which must move the tie joints of the changed bits of ``ID`` and nothing else
   * - ``make metal-bad-master``, ``make metal-bad-kept``, ``make metal-bad-move``
     - The stage stopping on a change that needs a cell no nearby spare group holds or a new register inside a kept unit, and the frozen check failing on a copy of the stage that moves one cell
   * - ``make hold-bench``, ``make hold-mutants``
     - The update-hold case (``+test=update_stream``) on the sources, and five mutants of the hold, each of which must fail it for its own reason
   * - ``make mask-list OLD=... NEW=... OUT=...``, ``make mask-list-bad``
     - The mask layers in which two merged GDS files differ, and the copy that moves a cell, which must list a base layer
   * - ``make power-breakdown-30``, ``make power-breakdown-30-bad``
     - The power of the build's signed-off layouts by group and unit from the sign-off's own database, parasitics and activity, beside release 2.2 (``runs/power-2.2.json``) and the savings that its breakdown modelled, and bad inputs that must stop it; ``make power-breakdown POWER_BUILD=...`` breaks down a 2.2 build
   * - ``make baseline-30``, ``make baseline-30-bad``
     - The timing baselines of the build's signed-off layouts beside release 2.2's (``runs/baseline-2.2.json``): SLVT shares, SRAM paths, clock gate enables, bank pins in all eight places, clock arrival, padding buffers on the bank pins; ``make baseline-22 BASELINE_BUILD=...`` times a 2.2 build
   * - ``make check-recovery``, ``make check-recovery-bad``
     - The recovery targets of 3.0 on the build and its sign-off runs, against 2.2 and the goals, with the open ones listed in ``runs/recovery-open.txt``, and three bad inputs that must fail it
   * - ``make gating-prove``, ``make gating-registers``, ``make gating-duty``
     - Each register-gated unit proved equal to its sources before the gates, the enabled registers left on the ungated clocks held to a limit per unit, and each gate's enable duty on the workload run
   * - ``make LEVEL-final-timing``
     - The level's worst setup at SS and hold at FF in OpenROAD's own extraction and timer, one corner a session, as the sign-off reads them
   * - ``make check-spares``, ``make check-spares-bad``, ``make spare-report``
     - The 25 um spare cover of every flip-flop on the final layouts, its bad copies, and the spares' cells, area, utilization and power apart from the function's
   * - ``make edges``, ``make edges-bad``
     - The reset edge bench, and the synchronizer copies that it must fail
   * - ``make LEVEL-named-paths``, ``make LEVEL-clock-report``
     - The setup and hold slack of the plan's named paths (``NAMED_STAGE=place``, ``cts`` or ``final``), and the clock insertion by group of clock pins at SS and FF
   * - ``make prove-mutants``, ``make prove-mutants-bad``
     - The formal proofs of the surviving mutants, and the same flow failing on a mutant that is caught
   * - ``make handoff``
     - The hand-off views of both levels in ``build/handoff``, checked against the build and its sign-off runs: the merged GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, with a manifest
   * - ``make check-padding``, ``make check-padding-bad``
     - The hold buffers on the banks' pins of the finished top, the padding rule's held to at most 340
       and the top's own hold repair on those pins counted beside them, and a copy of the top whose
       repair buffers are named as padding, which must fail on the count
   * - ``make check-budgets``, ``make budget-table``
     - The bank's port budgets in all eight placed contexts, and the table ``doc/budgets.rst`` from them
   * - ``make layout-picture``
     - A picture of the top's merged GDS (``LAYOUT_GDS``, ``LAYOUT_PNG``); the one above was drawn from the 3.0 top
   * - ``make check-digests``, ``make check-digests-w``, ``make check-digests-placed``, ``make check-digests-bad``
     - The final DEFs of the 3.0 levels or of W's, or the placed bank's DEF, compared with the MD5
       digests of the current release's layouts in ``runs/release-3.0.2.digests``, and a changed
       copy of the placed DEF that must fail the comparison
   * - ``make write-digests DIGESTS_OUT=...``
     - The digest file of a release, written from the build
   * - ``make check-arrivals``, ``make check-arrivals-bad``
     - Each clock's mean arrival at the port registers in the top's sign-off report against the
       column "Release 3.0" of the integration notes' arrival table, to 0.05 ps, and a copy with
       ``clk`` 11 ps later at SS, which must fail
   * - ``make signoff``, ``make signoff-30``, ``make signoff-w``
     - Every level that the repository ships from a clean checkout to GDS, or one outline's levels
       (release 3.0's or W's), the sign-off command at each level, then the project's own checks on
       the layouts: scan shift through every chain, the four-state check after reset, flat timing
       across both levels with every endpoint timed and its bad cases, the spare cover, the bank's
       budgets in all eight placed contexts and the other targets, the mutant proofs, the reset
       edge bench, the update-hold case with its mutants, the register clock gates' proofs, and for
       release 3.0 the digest check of its layouts, the power breakdown, timing baselines and
       recovery targets. ``SIGNOFF_RELEASE=1`` judges every level against the release bars.
   * - ``make model``
     - The two Murphi models of the bank protocol, both with the drain rule of 2.2 (needs Debian's ``rumur``; not run in CI)

Derivative W
------------

W's levels, ``rmc_bank_w`` and ``rmc_top_w``, take the same stage scripts with floorplan settings
of their own, so every ``LEVEL-`` target above also takes them (``make rmc_bank_w-gds``). W's own
checks mirror those of release 3.0 on W's builds.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make check-targets-w``, ``make check-targets-w-bad``
     - The floorplan targets of both W levels on their final layouts, the SLVT share of each level
       and the die, the padding on the banks' pins, the bank budgets in W's four R0 and four MX
       contexts and the spare cover, and bad copies of the floorplans, budgets and spare cover that
       must fail
   * - ``make rmc_top_w-flat-timing``, ``make rmc_top_w-flat-timing-bad``
     - Flat timing of W's top over W's banks in both modes, and its bad cases
   * - ``make check-scan-w``, ``make check-fourstate-w``
     - Scan shift through every chain of W's netlists, and the four-state check of W's top
   * - ``make budget-table-w``
     - The table of W's bank budgets, ``doc/budgets_w.rst`` unless ``BUDGET_TABLE_W`` names another
       file
   * - ``make check-arrivals-w``, ``make check-arrivals-w-bad``
     - W's mean clock arrivals against the column "Derivative W" of W's integration notes, and the
       late-clock copy that must fail
   * - ``make handoff-w``
     - W's hand-off views in ``build/handoff-w``, whose manifest says that they replace those of
       release 3.0
   * - ``make layout-picture-w``
     - A picture of W's merged top, ``doc/images/rmc_top_w.png``
