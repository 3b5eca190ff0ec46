Release 3.0W: the wide derivative
=================================

Derivative W is release 3.0 laid out again for a slot that is an L about twice as wide as tall,
with the retry buffer in its upper-left corner. Its sources, constraints, port budgets and
testbench are those of 3.0, and its two levels, ``rmc_bank_w`` and ``rmc_top_w``, take 3.0's stage
scripts with floorplan settings of their own. Four changes of the layout closed it, each found on
the way to its first sign-off (run records "rmc_bank_w: layout of the wide derivative's bank" and
"W's top: floorplan, first trials and the full pass"). The release run then built and signed off
both outlines from one clean clone of commit 0e6df79, with release 3.0's layouts byte for byte
those of its own release run. Every figure of W below is that run's unless the text names another.

Causes and fixes
----------------

The bank's abstract obstructed every layer from 23 nm below its south edge, over the outer face of
every pin. The metal is real (the via stacks where the straps meet the edge rail), and over that
abstract W's first top left 4,009 DRC violations in routing, shorts on M5 and M6 at every bank
edge. W's settings cut each obstruction to the outline and keep
the supply shapes beyond it as obstructions of their own. The count fell to 35.

The 35 stood at two pins of every bank, one M5 track west of a supply strap that stopped short of
the edge, so the router could not reach them past the strap and its via. The bank's floorplan now
keeps each pin centre 0.144 um from a strap's edge, which lets every strap of the edge rail's net
reach the edge, and the first pin moved from 12.0 to 9.0 um so that the lookup group still ends
before ``clk``. The top then routed with no violation.

The spine's height was left to the first global route, between 134 and 148 rows. With the cut
abstract, 134 rows left 522 gcell edges over capacity, nearly all in the spine around pair 1, and
140 rows left 2, below 3.0's 15. The spine is 140 rows (37.8 um), and the die 521.748 x 248.4 um
(129,602 um² against the bound of 130,800 um²).

The router's hold repair pads ends that already meet its margin (run record "Release 3.0: causes of
three open items"). W's clock tree and route stages pad only the ends that miss it
(``hold_repair_margin_only`` in each level's settings). The top's repair then put no buffer on the
banks' pins, where 3.0's put 151, and the padding rule put 47 where it put 197 in 3.0. In the bank
no hold cell stands on an SRAM pin (3.0: 5 on ``ce_in``), and the sign-off reads ``ce_in`` hold
at FF of +14.3 ps or more without one.

W against release 3.0
---------------------

Both columns come from the release run of 0e6df79, whose 3.0 layouts equal those of the release
run of e6997fc. The E4 to E5 margin and the hold cells on SRAM pins of W come from the record of
W's bank, whose sign-off ran on the same bank layout (final DEF 664a9d6b...), since the release run
makes no baselines of W.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - W
     - W's goal
   * - Die (um), bounding box (um²)
     - 243.216 x 528.93, 128,644
     - 521.748 x 248.4, 129,602
     - at most 130,800
   * - Top, worst setup at SS / hold at FF (ps)
     - +42.9 / +11.6
     - +32.5 / +10.4
     - at least 0
   * - Bank, worst setup at SS / hold at FF (ps)
     - +25.3 / +9.3
     - +43.9 / +8.0
     - at least 0
   * - Flat timing, ``func`` setup at SS / hold at FF (ps)
     - +25.3 / +9.3
     - +32.5 / +9.7
     - at least 0
   * - Bank budgets in eight contexts, least setup / hold margin (ps)
     - +33.7 / +9.8
     - +45.7 / +14.9
     - at least 0
   * - Power, a bank / the block (mW, TT workload)
     - 20.24 / 178.05
     - 20.11 / 177.17
     - at most 20.65 / 181.6
   * - Standard-cell area, a bank / the top (um²)
     - 3,831.3 / 4,966.6
     - 3,741.2 / 4,799.3
     - at most 3,908 / 5,050
   * - Static IR drop, worst rail, a bank / the top
     - 0.38% / 1.43%
     - 0.38% / 1.29%
     - at most 1.0% / 2.0%
   * - SLVT share, bank / top / die
     - 2.55% / 21.11% / 5.56%
     - 2.32% / 21.78% / 5.35%
     - at most 35%
   * - Hold buffers on the banks' pins, padding and the top's repair
     - 197 and 151
     - 47 and 0
     - padding at most 340
   * - Hold cells on SRAM pins, E4 to E5 setup at SS
     - 5, +89.7 ps
     - 0, +112.9 ps
     -
   * - Placed cells, a bank / the top / in all
     - 22,439 / 34,719 / 214,231
     - 21,636 / 31,865 / 204,953
     -
   * - Mean ``clk`` / ``reg_clk`` arrival at the port registers, SS (ps)
     - 382.2 / 378.0
     - 364.8 / 371.2
     - published
   * - Mean ``clk`` / ``reg_clk`` arrival at the port registers, FF (ps)
     - 253.7 / 214.1
     - 242.8 / 211.9
     - published
   * - Hit latency from every bank, lookups per 1000 cycles
     - 9, 1,863
     - 9, 1,863
     - at most 13 and equal, at least 1,800
   * - Spare groups, farthest flip-flop, bank / top
     - 49 at 18.79 um / 66 at 20.44 um
     - 49 at 16.36 um / 64 at 19.49 um
     - within 25 um

W's arrivals are its own, and the release run's arrival check holds the column of W's integration
notes to W's sign-off within 0.05 ps. W's padding stands on the outputs of ``u_bank2`` and
``u_bank3`` (4 each) and the inputs of ``u_bank6`` (14) and ``u_bank7`` (25).

The release run
---------------

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4 make signoff`` ran in a clean clone of commit 0e6df79 and took
86 minutes. It laid out and signed off both outlines side by side, one sign-off run at a time,
each with ``--release``, so that every level's figures were compared with the committed record.
Release 3.0's steps are those of its own release run, with its final DEFs checked against the
release digests after its layout. W's steps are its layouts, the sign-off of both levels, scan
shift, the four-state check, the DFT bad cases, flat timing and its bad cases, the spare cover,
the targets (floorplans, SLVT, padding, budgets in W's four R0 and four MX contexts) with their
bad copies, and the arrival check.

.. code-block:: text

   [30] PASS rmc_bank/final.def: ba2b18fa350dbcdf4892fa3f73a49f4b, as released
   [30] PASS rmc_top/final.def: 26e638a916a14bc2eb0e14f622894540, as released
   [30] SIGNOFF PASS rmc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   [w] SIGNOFF PASS rmc_bank_w: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   [w] flat_timing: worst setup 32.5 ps, worst hold 29.5 ps (build/rmc_top_w/reports/flat.func.SS.rpt.next)
   [w] flat_timing: worst setup 133.2 ps, worst hold 9.7 ps (build/rmc_top_w/reports/flat.func.FF.rpt.next)
   [w] check_padding: PASS padding buffers on the banks' pins: 47, target at most 340; the top's own hold repair put 0 more on them, 47 in all
   [w] PASS u_bank6 (R0): worst setup margin 45.7 ps at u_bank6/res_valid (mean edge 398.6 ps, 344 pins)
   [w] PASS u_bank6 (R0): worst hold margin 14.9 ps at u_bank6/upd_entry[3] (mean edge 259.5 ps, 344 pins)
   [w] SIGNOFF PASS rmc_top_w: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   [w] PASS clk at SS: published 364.8 ps, sign-off 364.816 ps, target within 0.05 ps
   [30] SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults
   [30] check_recovery: OPEN, 2 of 19 targets missed, each listed as open with its reason
   signoff (30 w): 32 passed, 0 failed

What failed or was not run
--------------------------

* No step failed. Release 3.0's two open recovery targets stay open as in its own release run
  (run record "Release 3.0: recovery, closure and release").
* The hand-off views of W were made after the run, on its build, by ``make handoff-w`` (3 min 40 s):
  26 views and a manifest in ``build/handoff-w``, both sign-offs read as SIGNOFF PASS of that
  build's layout and views, every SDC timed as its source, and one item OPEN::

     handoff: OPEN lef-overlap: rmc_top.lef has no OVERLAP geometry, so an integrator sees only its
       521.748 x 248.4 um SIZE, not the die (0 0) (0 149.04) (79.92 149.04) (79.92 248.4) (521.748 248.4) (521.748 0)
     handoff: OPEN, 1 open items: 26 views and MANIFEST.txt in build/handoff-w

* The release run makes no power breakdown or timing baselines of W, so W's SRAM paths other than
  E4 to E5 were not compared with 3.0's.
* The metal-only stage is not qualified on W in this release.
* W's levels freeze nothing, since W has no earlier pins or outline to keep.
* The sign-offs' own notes hold for W as for 3.0: the DRC deck ran on a sample of the windows (265
  of the top's 1,325, 36 of the bank's 121), ASAP7 has no antenna rules, and the bank's mutants 1,
  102 and 104 and the top's 93 survive the bench, as in 3.0.
