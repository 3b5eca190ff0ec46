Release 3.0: causes of three open items
=======================================

The release layouts of commit e6997fc (the release run, SIGNOFF PASS at both levels) left three
items open beside their goals: 151 hold buffers that the top's own hold repair put on the banks'
outputs besides the 197 padding buffers, the SRAM read path to the E5 registers at +89.7 ps of
setup at SS against 112.3 ps in release 2.2, and 5 hold buffers on the SRAMs' ``ce_in`` pins
against 2 in 2.2. This record gives the cause of each, read from the release run's databases and
reports without a new layout, and the fix that the next layout of a bank or a top should take.
The wide derivative lays out a bank and a top again, so it takes these fixes where they apply.

.. list-table:: The three items in short
   :header-rows: 1

   * - Item
     - Cause
     - Fix for the next layout
   * - 151 repair hold buffers on bank outputs
     - The top's route stage repair also pads ends that already meet its 15 ps margin. Without
       these buffers those paths keep 30.4 ps or more on the route stage's own estimates and
       37.6 ps or more by the sign-off's extraction.
     - The top's repair pads only the ends that miss the margin, or the nets from the bank pins
       to the row taps are kept from it once the padding rule has served them.
   * - E4 to E5 at 89.7 ps
     - The tag parity tree behind ``rd_out``: two full adders' sum outputs in series (219 ps)
       and a last gate 26 um from its E5 register. The data path takes 25.8 ps more than 2.2's.
     - A tighter bound on the SRAM-to-E5 paths during the bank's repair only. In a trial on the
       route database it raised the worst read path from 62.7 to 128.7 ps on the flow's estimates.
   * - 5 hold buffers on ``ce_in``
     - ``ce`` is also the SRAM clock gate's enable. The placement's repair gave three of the
       four ``ce`` drivers the x2 drive, so ``ce`` reaches the SRAM 20 to 30 ps sooner than in
       2.2. On top of that, the repair pads ends that already meet its margin.
     - Keep the ``ce`` drivers at x1, pad only the ends that miss the margin, and repair hold
       once more on the routed bank's extraction, where way 1 alone should need a buffer.

How the figures were taken
--------------------------

Every figure here comes from the release run's build, ``/var/cache/karakol/rel32/repo/build``, and
release 2.2's, ``/var/cache/karakol/so22/repo/build``, both read-only. The first part times each
sign-off's own database (``signoff/LEVEL/layout/final.odb``) with its own extraction
(``parasitics/SS.spef`` and ``FF.spef``), the level's functional constraints and the bank's timing
views, in OpenROAD's timer on 4 threads, at SS for setup and at FF for hold. The second part
repeats the route stage's hold repair in the place-and-route tool on the release's stage
databases (``cts.odb`` and ``route.odb``), through links in a folder of its own, as
``make LEVEL-run`` runs a script. One command runs both parts from a checkout and writes
``build/causes30/causes.rpt``, ``trials.txt`` and every session's log::

    CAUSES_MISSED_ONLY=<option> bash scripts/causes_30.sh

``CAUSES_MISSED_ONLY`` holds the router's repair option that pads only the ends that miss the
margin (the tool's own name for it is not repeated here). Without it the five trials that need it
are reported as not run. The whole command took 6 min 23 s on 4 threads, and a second run in a
folder of its own gave the same tables and trials. The sessions reproduce the release baselines
(run record "Baselines of release 3.0"): E4 to E5 at 89.7 ps (way 3) and 112.3 ps in 2.2 (way 1),
and 20.1 ps of hold on ``ce_in`` of way 1 with 22.7 ps in 2.2 (way 3). The trials reproduce the
release's repair: run again on the route database without the buffers in question,
the repair put 146 of the 151 back on bank outputs and all 5 back on ``ce_in``.

``scripts/causes_30.py`` fails on a missing table, a record of the wrong length and a view without
arcs, and the Tcl sessions fail on a missing file or a path that they cannot read. Two bad inputs
were seen to fail::

    causes: FAIL, build/causes30/bad/enables.release.tsv is missing
    causes: FAIL, top.FF: a output record has 1 fields, not 13: ['u_bank0']

Hold buffers on the banks' outputs
----------------------------------

The 151 buffers stand on the release outputs ``rel_entry``, ``rel_tag`` and ``rel_opcode`` (122),
the result outputs ``res_entry``, ``res_tag`` and ``res_opcode`` (18) and the status outputs
``perr_set`` (11) of ``u_bank0`` to ``u_bank5``. Each is in front of a row tap's return register
(``u_rowN/ret_rel_answer``, ``ret_answer`` and ``tap_perr_set``). All 151 were inserted at the
route stage, on global routes. The clock tree stage put none on a bank output, where the padding
rule put 30, and ``u_bank6`` and ``u_bank7`` have none.

.. list-table:: Repair hold buffers on bank outputs by bank and register
   :header-rows: 1

   * - Bank
     - ``ret_rel_answer``
     - ``ret_answer``
     - ``tap_perr_set``
   * - ``u_bank0``, ``u_bank1`` (row 0)
     - 29, 21
     - 3, 6
     - 1, 0
   * - ``u_bank2``, ``u_bank3`` (row 1)
     - 20, 47
     - 0, 9
     - 1, 8
   * - ``u_bank4``, ``u_bank5`` (row 2)
     - 3, 2
     - 0, 0
     - 1, 0

None of these paths needed a buffer. In the route database with the 151 taken out, the least hold
at FF on their pins is 30.4 ps on global routes (45.0 ps on placement estimates), against the
top's margin of 15 ps. By the sign-off's extraction they keep 37.6 ps or more without them. In
``u_bank4`` and ``u_bank5`` pins with 41.2 and 41.4 ps kept no buffer while pins with 43.2 and
43.1 ps got one. The router's hold repair keeps slack in hand by default: it also pads ends that meet its
margin narrowly, up to about 48 ps here. Repeating the route stage's hold repair on that database
shows it:

.. list-table:: Hold repair trials on the release top's route database
   :header-rows: 1

   * - Trial
     - Buffers taken out
     - Added by the repair
     - Of them on bank outputs
   * - the 151 out, the route stage's repair
     - 151
     - 246
     - 146
   * - the 151 out, ends that miss the margin only
     - 151
     - 10
     - 0
   * - every repair hold buffer out, the route stage's repair
     - 3,073
     - 2,824
     - 2,821 on the same pins
   * - every repair hold buffer out, ends that miss the margin only
     - 3,073
     - 2,044
     - 2,038 on the same pins
   * - clock tree database, every repair hold buffer out, its repair
     - 1,865
     - 1,864
     - 1,864 on the same pins
   * - clock tree database, ends that miss the margin only
     - 1,865
     - 1,845
     - 1,845 on the same pins

At the route stage about 780 of the top's hold buffers (a quarter) are such padding, and at the
clock tree stage nearly all answer real misses of the margin.

The repair does count the banks' clock-to-output, and more of it than the 45 ps budget. It times
each bank through the bank's FF view, whose arcs give the bank's own clock-to-output at FF from its
``clk`` pin, the bank's clock tree included. The padding rule (``flow/rmc_top/bank_pins.tcl``)
counts 45 ps after the bank's edge, the output budget's minimum. The FF view is the fast one and
was written with the FF libraries alone (``flow/abstract.tcl`` loads one corner a session, and its
log reads no SS or TT library), so the trap of a view written with several corners loaded does not
apply here:

.. code-block:: text

   FF view against the bank netlist at FF, 162 outputs:
     least early arc in the view 189.7 ps (treq_page[15]), least early arrival in the netlist 179.4 ps (treq_page[15])
     view over netlist 1.039 to 1.073; mean register clock 96.6 ps, so the least clock-to-output after it is 82.8 ps (netlist, derated) and 93.1 ps (view)
   SS view against the bank netlist at SS, 162 outputs:
     least early arc in the view 337.2 ps (treq_page[7]), least early arrival in the netlist 320.0 ps (treq_page[7])

The netlist figures are the bank's own sign-off database and extraction under the views'
constraints (no driving cell on ``clk``, 13 fF on each output), with the 5% early derate. The view
holds them underated, which the top then derates. The bank's least clock-to-output at FF is
therefore about 83 ps after its mean register clock, 38 ps more than the 45 ps that its budget
states and the padding rule counts.

The clocks of each bank's worst output, without any of its buffers, at FF by the sign-off's
extraction:

.. list-table:: Bank clock pin and return registers at FF (ps)
   :header-rows: 1

   * - Bank
     - ``clk`` pin (early)
     - Clock to output
     - Data at the pin
     - Return register clock (late)
     - Data less capture clock
     - Hold without buffers
   * - ``u_bank0``
     - 137.2
     - 174.7
     - 311.9
     - 265.1
     - 46.8
     - 44.5
   * - ``u_bank1``
     - 137.1
     - 173.5
     - 310.6
     - 263.9
     - 46.7
     - 44.5
   * - ``u_bank2``
     - 153.9
     - 172.5
     - 326.4
     - 275.7
     - 50.7
     - 45.6
   * - ``u_bank3``
     - 133.6
     - 171.4
     - 305.0
     - 276.7
     - 28.3
     - 22.8
   * - ``u_bank4``
     - 148.2
     - 172.7
     - 320.9
     - 280.0
     - 40.9
     - 41.2
   * - ``u_bank5``
     - 148.1
     - 172.6
     - 320.7
     - 279.6
     - 41.1
     - 41.4
   * - ``u_bank6``
     - 174.1
     - 182.3
     - 356.4
     - 284.3
     - 72.1
     - 77.9
   * - ``u_bank7``
     - 174.1
     - 181.7
     - 355.8
     - 284.2
     - 71.6
     - 76.9

The return registers are clocked 110 to 143 ps after the bank's ``clk`` pin, and the bank's own
clock-to-output of 171 to 182 ps (its tree included) is more than that. ``u_bank3`` stands apart
with 28.3 ps, because its row's return registers part from its clock pin at the second level of
the tree, and its padding buffers (145 of the 149 on bank outputs) come from there.

Fix for the next top. Let the hold repair of the clock tree and route stages pad only the ends
that miss ``HOLD_MARGIN``, with the router's own option in the stages' tool hooks. On the release
route database that left no buffer on a bank output and 780 fewer hold buffers in all. The top's
worst hold at sign-off (+11.6 ps) already lies under the 15 ps margin, so that change must be
followed by a sign-off of the top's hold. The narrower alternative keeps the general repair as it
is and marks the nets from each bank output to its row tap ``dont_touch`` once
``hold_back_pins`` has served them, since the padding rule already holds those pins 20 ps above the
budget. The output budget's 45 ps could also rise toward the bank's 83 ps, which would take most of
``u_bank3``'s 145 padding buffers away, but that changes the bank's interface and its budgets in all
eight contexts.

The SRAM read path to E5
------------------------

.. list-table:: Worst setup from each SRAM to its E5 registers at SS (ps), 2.2 and 3.0
   :header-rows: 1

   * - Way
     - Slack
     - SRAM clock pin
     - Data from ``rd_out``
     - Capture clock
   * - 0
     - 175.5, 122.6
     - 184.9, 196.1
     - 316.3, 344.4
     - 957.4, 958.2
   * - 1
     - 112.3, 94.1
     - 195.9, 195.1
     - 351.5, 377.7
     - 958.1, 958.4
   * - 2
     - 117.9, 100.7
     - 184.2, 195.5
     - 368.7, 360.2
     - 958.1, 957.7
   * - 3
     - 116.3, 89.7
     - 196.9, 191.9
     - 345.1, 377.3
     - 957.8, 958.4

The SRAM's access is 239.8 ps in both. From 2.2's worst path (way 1) to 3.0's (way 3) the slack
falls by 22.6 ps. The SRAM clock arrives 4.0 ps earlier, which gains that much. The capture clock
(+0.3 ps), the pessimism removed (+0.4 ps) and the setup time (-1.5 ps) move little. The data path
from ``rd_out`` takes 25.8 ps more, and that is the loss. The two worst paths stage by stage:

.. list-table:: Worst E4 to E5 paths at SS, from the SRAM's read pin
   :header-rows: 1

   * - Stage
     - 2.2, way 1 (``rd_out[4]``)
     - 3.0, way 3 (``rd_out[18]``)
   * - inverter
     - ``INVx1`` 19.0 ps, 36.8 um from the pin
     - ``INVx1`` 12.2 ps, 4.1 um from the pin
   * - ``AO32x1``
     - 72.0 ps (4.7 fF)
     - 53.3 ps (1.5 fF)
   * - tree, first level
     - ``XOR2x2`` 68.6 ps, 22.6 um on
     - ``FAx1`` sum 102.2 ps (94 ps slew)
   * - tree, second level
     - ``XOR2x2`` 60.2 ps, 21.9 um on
     - ``FAx1`` sum 116.9 ps (86 ps slew)
   * - tree, third level
     - ``XNOR2x2`` 70.7 ps
     - ``XOR2x2`` 89.5 ps, driving 6.2 fF over 26.2 um to the register
   * - tree, fourth level
     - ``FAx1`` sum 61.0 ps, beside its register
     - none
   * - into the register
     - 0.0 ps
     - 3.2 ps
   * - from ``rd_out`` to the E5 register
     - 351.5 ps
     - 377.3 ps

Every cell on both paths is RVT. The parity of the tag field (``e5_tag_bad``, 31 bits) is synthesized
as a tree of full adders' sum outputs and two-input XOR gates, and the tree of 3.0 takes its worst
bit through two full adders in series. A full adder's sum output is weak: each drives the next
adder's input with an 86 to 94 ps slew and takes 102 and 117 ps, where 2.2's worst bit went through
``XOR2x2`` and ``XNOR2x2`` gates of 60 to 71 ps. The three levels of 3.0's tree take 308.6 ps against
260.5 ps for 2.2's four. The inverter and ``AO32x1`` ahead of them are 25.5 ps faster in 3.0, because
3.0 places the whole tree of way 3 within 5 um of the SRAM's pin edge (x about 51 um, the pins at
48.6 um). Its E5 register stands where 2.2's does, in the channel between the SRAM columns
(x 25.4 um), so the tree's last gate drives 26 um of wire. The register takes its clock from an
ungated leaf buffer in both releases (958.4 and 958.1 ps). The SRAM clock gate and the tree's
buffer behind it (``ICGx1`` and ``BUFx12``, 155.0 and 188.1 ps) bring way 3's SRAM clock to 191.9 ps,
where 2.2's last tree buffer brought it to 196.9 ps. The gate therefore gains on this path.

The synthesis of both releases is the same, and so are the lookup unit's sources. The trees differ
because each synthesis ran on its own netlist and constraints (3.0's with the port budgets and the
clock gates). The layout's repair leaves the paths as synthesized, because they meet by 90 ps. The
cones of the tag parity hold 5 to 12 full adders a way in 3.0 and 4 to 12 in 2.2, so the count alone
does not decide. The depth of full adders on the worst bit does.

Fix for the next bank. During the bank's clock tree and route repair, bound the SRAM-to-E5 paths
more tightly than the period, so that the repair works on the tag check, and take the bound off
before the final timing. The bound is a layout setting and not a sign-off constraint, and its
written reason is the recovery target of E4 to E5 (2.2's margin within 10 ps). In a trial on the
release route database, ``set_max_delay 700`` from the four SRAMs to the ``u_lookup.e5_*``
registers, which counts the clock latencies as the period does, followed by the stage's setup
repair, gave:

.. list-table:: Trial of the tighter read bound on the release bank's route database (flow estimates)
   :header-rows: 1

   * - Figure
     - As released
     - After the repair with the bound
   * - E4 to E5 at SS, ways 0 to 3 (ps)
     - 124.9, 62.7, 87.8, 74.1
     - 141.9, 136.3, 131.1, 128.7
   * - Cell area (um2)
     - 3,831.3
     - 3,813.3
   * - SLVT cells
     - 573
     - 723
   * - Worst setup and hold (ps)
     - 8.8, 12.1
     - 13.6, 12.1

The trial was not routed again or signed off. The repair also resized 4,416 cells elsewhere, as it
sizes all cells together before the detailed route. Note that the route stage's estimate reads
way 1 at 62.7 ps where the sign-off reads 94.1 ps. The wide derivative's bank puts its compare
logic at the lower end of the SRAMs' pin edges, about 21 um farther from the pins (Karakol-RMC
design review, finding W5), so the same bound serves it, and its E5 registers should stand beside the
parity trees rather than a channel away from them.

The hold buffers on the SRAMs' ``ce_in`` pins
---------------------------------------------

The SRAM wrapper (``rtl/rmc_sram_256x64.sv``) takes the clock gate's enable from ``ce`` itself, so
in 3.0 each ``ce`` driver has two loads, the gate's enable and the SRAM's ``ce_in``. The hold
buffers stand on the ``ce_in`` branch alone. The path runs from the lookup unit's way register
(``u_lookup.way_need[N]``, on way 0 ``way_sweep_active``) through one ``AO331`` to the pin, against
the model's 50 ps hold.

.. list-table:: Hold into ``ce_in`` at FF by the sign-off's extraction (ps), 2.2 and 3.0
   :header-rows: 1

   * - Way
     - Register clock
     - ``ce`` driver
     - Its loads
     - Hold buffers
     - SRAM clock pin
     - Hold
     - Hold less the buffers
   * - 0
     - 100.3, 98.6
     - ``AO331x1``, ``AO331x1``
     - 1, 2
     - 0, 2
     - 113.3, 115.0
     - 27.1, 42.1
     - 27.1, 9.7
   * - 1
     - 98.1, 99.3
     - ``OR3x1``, ``AO331x2``
     - 1, 2
     - 0, 1
     - 123.4, 118.1
     - 46.0, 20.1
     - 46.0, -3.2
   * - 2
     - 100.4, 98.8
     - ``AO331x1``, ``AO331x2``
     - 1, 2
     - 0, 1
     - 112.3, 113.7
     - 35.9, 29.8
     - 35.9, 5.6
   * - 3
     - 100.1, 98.7
     - ``AO331x2``, ``AO331x2``
     - 1, 2
     - 1, 1
     - 122.5, 114.9
     - 22.7, 30.4
     - -3.3, 1.8

The clock gate does not move the SRAM's edge against the ``ce`` register: the SRAM clock pin
arrives 14.9 to 18.8 ps after the register's clock in 3.0 and 11.9 to 25.3 ps after it in 2.2. The
gate's own clock pin arrives 47 to 49 ps before the SRAM's. The data is faster. Synthesis gave
every ``ce`` driver the x1 drive in both releases, and the placement's repair gave three of 3.0's
the x2 drive, where it did so on 2.2's way 3 alone, the one way that needed a buffer in 2.2. On
way 2, ``ce`` reaches the pin about 75 ps after the register's clock in 3.0 without its buffer (a lightly
loaded ``QN`` at 43.3 ps and ``AO331x2`` at 31.1 ps) against 102.6 ps in 2.2 (``QN`` into 7.0 fF at
54.9 ps and ``AO331x1`` into 8.7 fF at 41.7 ps). The paths have 179 ps of setup at SS into
``ce_in`` and 160 ps into the gate's enable, so nothing in timing asked for the x2 drive. This run
does not show why the repair chose it.

The repair then did what it did at the top. On the route database without the 5 buffers, the
flow's own estimates give 26.8, 17.1, 19.3 and 23.5 ps of hold (ways 0 to 3), all above the bank's
12 ps margin, and the repair put all 5 back. By the sign-off's extraction only way 1 would miss
hold without its buffer (-3.2 ps). The route stage's estimates read ``ce_in`` hold 4 to 11 ps above
the sign-off with the buffers in, and 14 to 22 ps above it without them:

.. list-table:: Hold repair trials on the release bank's route database, the 5 ``ce_in`` buffers taken out
   :header-rows: 1

   * - Trial
     - Least ``ce_in`` hold before the repair (ps)
     - Buffers added on ``ce_in``
     - Buffers added in all
   * - drivers as released, the route stage's repair
     - 17.1
     - 5
     - 46
   * - drivers as released, ends that miss the margin only
     - 17.1
     - 0
     - 0
   * - the three ``AO331x2`` back to x1, the route stage's repair
     - 25.8
     - 4
     - 46
   * - x1 drivers, ends that miss the margin only
     - 25.8
     - 0
     - 0

The lower hold margin of the 3.0 bank (12 ps against 15 ps in 2.2) is not the cause, since it
asks for fewer buffers, not more.

The estimates are optimistic here because they give these short nets more capacitance than the
extraction does: on way 3 the ``ce`` net carries 11.2 fF in the estimate against 7.1 fF extracted.
The data reaches the pin 17.3 ps later in the estimate, 7.8 ps of it in the ``ce`` register's clock
branch, while the SRAM's clock arrives 6.5 ps later. The sign-off's session with the three drivers set
back to x1 and the buffers kept shows what the weaker drive is worth there:

.. list-table:: ``ce_in`` hold at FF by the sign-off's extraction with x1 drivers (ps)
   :header-rows: 1

   * - Way
     - Hold, as released
     - Hold, x1 drivers
     - Less the buffers, x1 drivers
   * - 0
     - 42.1
     - 42.1 (already x1)
     - 9.7
   * - 1
     - 20.1
     - 23.6
     - -1.8
   * - 2
     - 29.8
     - 35.8
     - 8.7
   * - 3
     - 30.4
     - 37.6
     - 5.4

With x1 drivers, ways 0, 2 and 3 meet hold at sign-off without a buffer, and way 1 still needs one,
as 2.2's way 3 did.

Fix for the next bank. Keep each SRAM's ``ce`` driver at the x1 drive (``set_dont_touch`` on the
driver of every ``g_way[*].u_sram.u_ram/ce_in`` net once synthesis has mapped it, found by that
query). The paths keep more than 150 ps of setup. Let the repair on estimates pad only the ends that
miss its margin, and repair hold once more on OpenROAD's extraction of the routed bank, padding only
missed ends, which the flow does not do now. That second repair is where way 1's one buffer belongs,
since no margin on the estimates tells way 1 (25.8 ps estimated, -1.8 ps at sign-off) from way 3
(35.0 ps estimated, +5.4 ps at sign-off). The result would be one hold buffer on an SRAM pin
against 2.2's two. No run here has confirmed it, so the first sign-off of such a bank must read
``ce_in`` hold at FF.

What was read and what was not
------------------------------

Read: the release run's sign-off databases and extractions of both levels, the bank's views at SS
and FF and their logs, the top's and the bank's clock tree and route databases, logs and reports,
and release 2.2's bank sign-off database and extraction. Not read: the TT corner, the shift mode,
2.2's top (its padding is the record "Baselines of release 2.2"), the power breakdown and the
bank's placement log, which would tell why the repair upsized the ``ce`` drivers.

Not checked:

* No fix was laid out, routed or signed off. The trials ran on global-route estimates of the routed
  databases, which read ``ce_in`` hold 4 to 22 ps above the sign-off and way 1's read path 31 ps
  below it.
* The sign-off figures without buffers are the slack less the buffers' delays. Loads and slews
  without the buffers were not timed again.
* Only the worst read path of each way was taken stage by stage. The cones were counted, not timed.
* Whether padding only the missed ends keeps the top's hold at sign-off, whose worst is +11.6 ps.

Weaknesses found:

* The router's hold repair pads ends that meet its margin, about a quarter of the top's hold buffers
  at the route stage (780 of 2,824 in the trial), 146 of them on bank outputs, and the 5 on
  ``ce_in``. The flow's margins (15 and 12 ps) were set without knowing it.
* The route stage's estimates disagree with the sign-off's extraction by up to 22 ps of hold on
  ``ce_in`` and 31 ps of setup on the read path of way 1.
* The banks' timing views are written from the router's extraction (``final.spef``), where the final
  timing and the sign-off use OpenROAD's. The FF view's arcs lie 3.9 to 7.3% above the netlist's
  derated arrivals, where the derate alone accounts for 5.3%.
* The output budget's 45 ps lies 38 ps under the bank's least clock-to-output at FF, so the padding
  rule pads against a figure that the bank exceeds by far.
