Baselines of release 2.2
========================

These are the figures of the 2.2 layouts that the recovery of release 3.0 must hold: the SLVT
share of each level, the bank's paths into and out of its SRAMs and into its clock gates, the
bank pins in all eight places, each clock's mean arrival, and the cause of the top's hold buffers
on the bank pins. They were read from the build that ``make signoff`` made in a clean checkout of
commit 5c3e780: the bank (``build/rmc_bank``), the 2.2 top (``build/metal/r22``) and the sign-off
runs ``rmc_bank`` and ``rmc_top-2.2``. That checkout was later moved on to feed730 for the
hand-off run, which left the layouts and sign-off runs as they were. The commands::

    make baseline-22 BASELINE_BUILD=/var/cache/karakol/so22/repo/build
    make baseline-22-bad BASELINE_BUILD=/var/cache/karakol/so22/repo/build

``make baseline-22-json`` copies the figures of that run (``build/baseline22/baseline.json``) to
``runs/baseline-2.2.json``, a generated file that the 3.0 baselines read as their reference
(run record "Baselines of release 3.0"). The scripts that wrote it also give the clock-gating check
of every clock gate kind at both levels, the SRAM pins and clock gate enables of each of the eight
bank copies flat, and the hold buffers on SRAM pins, and their figures here are unchanged.

How the figures were taken
--------------------------

``scripts/baseline.tcl`` times one scope at one corner in each session, setup at SS and hold at
FF, on 4 threads. The level sessions read each sign-off run's own layout database and extraction
with the project's functional constraints, in the timer that the sign-off uses. The place-and-route
tool's timer read the bank's worst setup 0.5 ps apart (34.34 ps against 34.84 ps), so it was not
used for them. The flat sessions load both levels as ``scripts/flat_timing.tcl`` does, with the
netlists and extractions of the two sign-off runs, and then time every bank pin of the eight
copies. ``scripts/baseline.py`` makes the tables. It fails unless each level session gives its
sign-off's worst slack and mean clock arrival to within 0.05 ps and the same cell count and cell
area, and on a missing file or section and on any line that it cannot read::

    baseline: rmc_bank at SS agrees with its sign-off (worst setup 34.8 ps)
    baseline: rmc_bank at FF agrees with its sign-off (worst hold 13.0 ps)
    baseline: rmc_top at SS agrees with its sign-off (worst setup 27.2 ps)
    baseline: rmc_top at FF agrees with its sign-off (worst hold 11.5 ps)
    flat_timing: worst setup 23.1 ps, worst hold 36.6 ps (build/baseline22/flat.func.SS.rpt)
    flat_timing: worst setup 134.0 ps, worst hold 11.5 ps (build/baseline22/flat.func.FF.rpt)
    flat_timing: 0 unconstrained endpoints, 0 of 106097 endpoints without a setup or hold check, 2 asynchronous inputs bounded for setup alone

The flat figures differ from the release record's flat timing of 2.2 (14.8 ps setup at SS and
12.0 ps hold at FF), which read the flow's own extraction. The sign-off's extraction sets the via
resistances, and these sessions read it so that the levels agree with their sign-off.

``make baseline-22-bad`` fails on three bad inputs, each for its own reason: the bank's SS records
without their SRAM input pins, the top's FF records with a pin record that lost its slack field
(both edited from the good run by ``tests/cases/baseline_*.sed``), and a bank session whose
sign-off folder does not exist::

    case missing_section: failed as it should
    baseline: FAIL, build/baseline22/cases/missing_section/bank.SS.tsv: has no sram_in records
    case unparsed_line: failed as it should
    baseline: FAIL, build/baseline22/cases/unparsed_line/top.FF.tsv: unparsed line 4: 'pin\tu_bank3\toutput\tresult\tres_entry[22]'
    case missing_file: failed as it should
    baseline: FAIL, build/baseline22/cases/no_signoff/layout/final.odb is missing

SLVT share
----------

Cells are counted as the floorplan check and the sign-off count them, with fill, decap and taps
aside. The counts agree with the sign-off's ``placed_cells`` and ``cell_area_um2``, and the die's
share is the one that ``scripts/check_die_vt.sh`` takes from them::

    PASS SLVT share of the die: 13724 of 223702 cells, 6.13%, target at most 35%

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT cells
     - Share
     - Cell area (um²)
     - SLVT area (um²)
     - Area share
   * - ``rmc_bank``
     - 23,279
     - 881
     - 3.78%
     - 3,841.5
     - 102.2
     - 2.66%
   * - ``rmc_top``
     - 37,470
     - 6,676
     - 17.82%
     - 5,241.4
     - 720.1
     - 13.74%
   * - block (top and 8 banks)
     - 223,702
     - 13,724
     - 6.13%
     - 35,973.6
     - 1,537.6
     - 4.27%

None of the top's bank pin hold buffers is SLVT. Taking out the 982 of the route stage raises the
top's share to 18.30% (1.027 times), and taking out all 3,406 to 19.60% (1.100 times). The review
finding M2 expected 1.06 for the 982 from a top of about 17,000 cells, but the 2.2 top has 37,470.

SRAM paths and clock gates in the bank
--------------------------------------

The slack at every SRAM pin and every clock gate enable, from the bank's sign-off extraction. The
SRAM pins are shared by the lookup and by the access arbiter's fill, update and sweep work, so
the paths into them (E3 to E4) start at the lookup's ``lkp_`` registers and at the arbiter's
registers alike. The lookup's own worst is given apart. E4 to E5 is the SRAM's clock pin through
``rd_out`` to the compare registers. Bit 31 of the tag word is tied to 0, so ``wd_in[31]`` and
``rd_out[31]`` of each SRAM carry no path and are left out.

.. list-table:: Setup at SS (ps)
   :header-rows: 1

   * - Group
     - Pins
     - Worst
     - 10%
     - Median
     - Worst by way 0, 1, 2, 3
     - Worst path
   * - E3 to E4, ``addr_in``
     - 32
     - 93.9
     - 116.4
     - 130.6
     - 93.9, 116.4, 102.7, 127.4
     - ``u_miss_buffer.svc_page[3]`` to way 0 ``addr_in[0]``
   * - E3 to E4, ``wd_in``
     - 252
     - 155.2
     - 172.2
     - 226.8
     - 155.2, 157.2, 159.2, 161.7
     - ``way_mask_q[0]`` to way 0 ``wd_in[30]``
   * - E3 to E4, ``ce_in``
     - 4
     - 139.0
     - 139.0
     - 171.4
     - 201.2, 154.2, 188.5, 139.0
     - ``u_lookup.job_state[2]`` to way 3
   * - E3 to E4, ``we_in``
     - 4
     - 179.1
     - 179.1
     - 216.2
     - 246.3, 179.1, 325.4, 186.2
     - ``lkp_valid_q`` to way 1
   * - E3 to E4 from the ``lkp_`` registers
     - 
     - 117.6
     - 
     - 
     - 
     - ``lkp_valid_q`` to way 0 ``addr_in[4]``
   * - E4 to E5, ``rd_out``
     - 252
     - 112.3
     - 134.2
     - 198.7
     - 175.5, 112.3, 117.9, 116.3
     - way 1 ``rd_out[4]`` to ``u_lookup.e5_tag_bad[1]``
   * - enable, ``g_group[].u_entry_gate``
     - 40
     - 157.5
     - 179.8
     - 207.7
     - 
     - ``rst_q`` to ``g_group[34]``
   * - enable, ``g_group[].u_page_gate``
     - 40
     - 87.3
     - 98.2
     - 124.3
     - 
     - ``u_miss_buffer.grp_open[33]`` to ``g_group[39]``
   * - enable, ``g_request[].u_gate``
     - 40
     - 77.0
     - 104.0
     - 125.5
     - 
     - ``u_miss_buffer.grp_open[14]`` to ``g_request[37]``

.. list-table:: Hold at FF (ps)
   :header-rows: 1

   * - Group
     - Pins
     - Worst
     - 10%
     - Median
     - Worst by way 0, 1, 2, 3
     - Worst path
   * - E3 to E4, ``addr_in``
     - 32
     - 31.0
     - 32.3
     - 44.9
     - 42.4, 31.0, 44.8, 31.4
     - ``u_lookup.way_sweep_set[7]`` to way 1 ``addr_in[7]``
   * - E3 to E4, ``wd_in``
     - 252
     - 30.9
     - 69.6
     - 87.3
     - 53.1, 35.1, 30.9, 33.7
     - ``u_lookup.job_tag_parity`` to way 2 ``wd_in[30]``
   * - E3 to E4, ``ce_in``
     - 4
     - 22.7
     - 22.7
     - 31.5
     - 27.1, 46.0, 35.9, 22.7
     - ``u_lookup.way_need[3]`` to way 3
   * - E3 to E4, ``we_in``
     - 4
     - 35.5
     - 35.5
     - 49.6
     - 55.5, 35.5, 43.7, 73.1
     - ``u_lookup.way_sweep_ways[1]`` to way 1
   * - E3 to E4 from the ``lkp_`` registers
     - 
     - 49.1
     - 
     - 
     - 
     - ``lkp_valid_q`` to way 2 ``wd_in[29]``
   * - E4 to E5, ``rd_out``
     - 252
     - 176.9
     - 181.0
     - 185.2
     - 181.4, 181.0, 180.9, 176.9
     - way 3 ``rd_out[34]`` to ``u_lookup.e5_entry[95]``
   * - enable, ``g_group[].u_entry_gate``
     - 40
     - 101.7
     - 104.0
     - 133.4
     - 
     - ``u_miss_buffer.grp_updated[12]`` to ``g_group[12]``
   * - enable, ``g_group[].u_page_gate``
     - 40
     - 152.3
     - 158.6
     - 183.5
     - 
     - ``rst_q`` to ``g_group[20]``
   * - enable, ``g_request[].u_gate``
     - 40
     - 151.4
     - 161.0
     - 182.3
     - 
     - ``u_miss_buffer.grp_open[27]`` to ``g_request[27]``

Against the SRAM's 50 ps hold the inputs keep 22.7 ps (``ce_in``) to 35.5 ps (``we_in``) at FF, so
an SRAM clock that arrives later than in 2.2 by more than that needs hold cells on its inputs.
The enables of the clock gates have at least 77.0 ps of setup and 101.7 ps of hold. The SRAM
clock pins, which the tree of 3.0 must reach at these arrivals, read:

.. list-table:: SRAM clock pin arrival, early and late (ps)
   :header-rows: 1

   * - Way
     - SS
     - FF
   * - 0
     - 161.9, 184.9
     - 99.9, 113.3
   * - 1
     - 170.2, 195.9
     - 107.8, 123.4
   * - 2
     - 161.9, 184.2
     - 99.3, 112.3
   * - 3
     - 171.1, 196.9
     - 107.1, 122.5

The bank pins in the eight places
---------------------------------

Both levels flat, the worst slack of any path through a bank's input pins (row tap register to
the bank register) and through its output pins (bank register to the row tap's return register).
The figures in brackets time the top over the bank's view, as its sign-off does.

.. list-table:: Worst slack through the bank pins (ps), flat and (over the view)
   :header-rows: 1

   * - Bank
     - Inputs, hold at FF
     - Outputs, hold at FF
     - Inputs, setup at SS
     - Outputs, setup at SS
   * - ``u_bank0``
     - 73.5 (73.3)
     - 59.3 (60.2)
     - 207.7 (209.4)
     - 326.9 (317.3)
   * - ``u_bank1``
     - 76.0 (75.6)
     - 61.5 (63.0)
     - 207.2 (208.9)
     - 324.6 (319.0)
   * - ``u_bank2``
     - 77.9 (77.7)
     - 65.5 (66.2)
     - 274.1 (273.1)
     - 297.9 (292.2)
   * - ``u_bank3``
     - 74.0 (73.6)
     - 64.0 (64.6)
     - 259.9 (259.6)
     - 270.2 (260.7)
   * - ``u_bank4``
     - 69.7 (69.4)
     - 54.2 (54.9)
     - 257.9 (257.6)
     - 284.4 (200.2)
   * - ``u_bank5``
     - 66.9 (66.5)
     - 54.4 (55.8)
     - 278.7 (278.4)
     - 268.5 (249.2)
   * - ``u_bank6``
     - 46.0 (45.5)
     - 61.2 (62.2)
     - 262.1 (265.9)
     - 294.8 (173.5)
   * - ``u_bank7``
     - 45.0 (44.7)
     - 66.5 (67.1)
     - 298.1 (297.9)
     - 307.8 (184.5)

The view agrees with the flat netlist to within 1.5 ps on hold. Its worse setup on the outputs of
``u_bank4`` to ``u_bank7`` is ``scan_out``, which the view times in ``func`` while the flat
netlist holds it at 0 behind the bank's scan output gate. ``res_merge`` drives nothing at the
top. The records give every pin, and the report ``build/baseline22/baseline.rpt`` the worst of
each interface group.

Clock arrival
-------------

The integration notes publish "mean clock arrival at the port registers" from the sign-off runs.
That figure is the sign-off's ``clock_arrival``: the mean over every rising-edge register of the
clock, with the banks and the clock gates aside, midway between the early and late arrival. The
level sessions measure it the same way (``mean_clock_arrival``, which the constraints load
beside ``at_mean_arrival``) and
give the sign-off's figures to 0.05 ps. The flow's clock report (``scripts/clock_report.tcl``) is
no substitute: its port register group (821 registers, late arrival) reads 393.0 ps at SS.

.. list-table:: Mean clock arrival (ps)
   :header-rows: 1

   * - Clock
     - SS
     - FF
     - Release 2.1 (SS, FF)
   * - ``clk``
     - 382.9
     - 253.4
     - 382.9, 253.4
   * - ``reg_clk``
     - 357.2
     - 200.6
     - 357.2, 200.6
   * - ``clk`` inside the bank
     - 175.2
     - 105.5
     - 175.2, 105.5

The metal-only change left every arrival where 2.1 had it, so 3.0 must keep each within 10 ps of
these or publish its own.

The top's hold buffers on the bank pins
---------------------------------------

The design review of release 3.0 (finding M2) counts about 982 hold buffers on the banks' pins.
The 2.2 top holds 3,406 buffers of the bank pin padding (``flow/rmc_top/bank_pins.tcl``), every
one a ``BUFx2_ASAP7_75t_R`` of 0.0729 um², 248.30 um² in all, and 3,387 of them stand on the
banks' outputs, between a bank register and the row tap's
return register. Only 19 delay an input, all in row 3. The clock tree stage added 2,424 and the
route stage 982 more, which is the figure quoted. The repair's 2,739 other hold buffers
(``hold<N>``, 221.7 um²) reach no bank pin through buffers alone.

.. list-table:: Pin padding buffers by bank (clock tree stage + route stage)
   :header-rows: 1

   * - Bank
     - ``rel_`` outputs
     - ``res_`` outputs
     - ``treq_`` outputs
     - Status outputs
     - Other outputs
     - Inputs
     - All
     - Area (um²)
   * - ``u_bank0``
     - 155 + 50
     - 149 + 43
     - 66 + 18
     - 38 + 8
     - 8 + 4
     - 0
     - 539
     - 39.29
   * - ``u_bank1``
     - 149 + 30
     - 141 + 41
     - 56 + 6
     - 33 + 9
     - 6 + 5
     - 0
     - 476
     - 34.70
   * - ``u_bank2``
     - 162 + 127
     - 151 + 76
     - 92 + 58
     - 36 + 32
     - 5 + 4
     - 0
     - 743
     - 54.16
   * - ``u_bank3``
     - 162 + 111
     - 159 + 92
     - 92 + 32
     - 41 + 34
     - 6 + 2
     - 0
     - 731
     - 53.29
   * - ``u_bank4``
     - 159 + 14
     - 116 + 21
     - 44 + 4
     - 33 + 3
     - 4 + 1
     - 0
     - 399
     - 29.09
   * - ``u_bank5``
     - 157 + 29
     - 83 + 30
     - 23 + 5
     - 25 + 7
     - 3 + 1
     - 0
     - 363
     - 26.46
   * - ``u_bank6``
     - 3 + 14
     - 20 + 29
     - 0 + 12
     - 6 + 3
     - 0 + 0
     - 17 + 0
     - 104
     - 7.58
   * - ``u_bank7``
     - 1 + 5
     - 21 + 20
     - 0 + 0
     - 0 + 2
     - 0 + 0
     - 2 + 0
     - 51
     - 3.72
   * - All
     - 948 + 380
     - 840 + 352
     - 373 + 135
     - 212 + 98
     - 32 + 17
     - 19 + 0
     - 3,406
     - 248.30

The other outputs are ``fill_done``, ``fill_drop``, ``upd_done``, ``upd_drop`` and, in the clock
tree stage, five ``scan_out`` pins. The inputs are 11 ``lkp_`` and 6 ``upd_`` pins of
``u_bank6`` and one ``fill_`` and one ``upd_`` pin of ``u_bank7``.

Cause
^^^^^

The padding takes each bank output as changing at the bank's register edge, which it puts at the
middle of the early and late arrival at the bank's clock pin plus the view's insertion, and it
pads every output whose hold at the return register falls under 20 ps on that assumption. The
bank's budget lets its outputs change at its edge (its output minimum is 0 ns), so the top has to
hold them for that, but the bank's clock-to-output, its output path and the wire to the row tap
take 82 to 99 ps at FF on average, which neither the budget nor the padding counts. At FF the
hold paths read:

.. list-table:: Hold at FF, bank register to the return register (ps; means over the 161 endpoints of each bank)
   :header-rows: 1

   * - Bank
     - Launch clock (early)
     - Capture clock (late)
     - Mid skew
     - OCV
     - Uncertainty less CRPR
     - Library hold
     - Data without the padding
     - Pin padding
     - Worst slack
     - Worst without the padding
   * - ``u_bank0``
     - 228.4
     - 262.6
     - 3.2
     - 30.9
     - −5.1
     - 6.7
     - 82.2
     - 40.6
     - 59.3
     - 16.1
   * - ``u_bank1``
     - 228.7
     - 262.2
     - 2.5
     - 30.9
     - −5.1
     - 5.8
     - 81.9
     - 38.0
     - 61.5
     - 20.3
   * - ``u_bank2``
     - 226.2
     - 271.5
     - 14.6
     - 30.8
     - −3.1
     - 5.7
     - 85.1
     - 57.1
     - 65.5
     - 4.9
   * - ``u_bank3``
     - 226.4
     - 272.4
     - 15.2
     - 30.8
     - −2.8
     - 5.8
     - 82.5
     - 56.4
     - 64.0
     - 6.1
   * - ``u_bank4``
     - 242.2
     - 277.0
     - 2.9
     - 31.9
     - −7.5
     - 6.1
     - 85.2
     - 31.4
     - 54.2
     - 18.9
   * - ``u_bank5``
     - 242.4
     - 276.4
     - 2.1
     - 31.9
     - −7.5
     - 5.6
     - 85.3
     - 28.6
     - 54.4
     - 21.7
   * - ``u_bank6``
     - 267.5
     - 279.2
     - −22.0
     - 33.7
     - −7.5
     - 3.9
     - 93.5
     - 9.0
     - 61.2
     - 45.7
   * - ``u_bank7``
     - 267.6
     - 278.3
     - −22.9
     - 33.6
     - −7.5
     - 3.6
     - 99.2
     - 5.3
     - 66.5
     - 49.8

The skew that the timer sees, capture less launch, is 34 to 46 ps in rows 0 to 2 and 11 ps in
row 3. Most of it is on-chip variation, not imbalance. Midway between early and late the return
registers are clocked 2 to 3 ps after the bank registers in rows 0 and 2, 15 ps after them in
row 1 and 22 ps before them in row 3. The timer pairs an early launch with a late capture, and the two clock
paths part near the root of the tree, so 5% either way on the rest of each costs about 31 ps and
their common part gives back only 11 to 16 ps. The parts of the arrival:

.. list-table:: Clock arrival at FF, midway between early and late (ps)
   :header-rows: 1

   * - Bank
     - Bank clock pin (top's tree)
     - View's insertion
     - Bank registers (bank's tree)
     - Return registers (row branch)
     - Row tap registers
     - Return registers less the view's edge
   * - ``u_bank0``
     - 142.7
     - 97.4
     - 243.8 (101.2 in the bank)
     - 247.1
     - 247.7
     - 7.0
   * - ``u_bank1``
     - 142.9
     - 97.4
     - 244.2 (101.2)
     - 246.7
     - 247.7
     - 6.4
   * - ``u_bank2``
     - 140.2
     - 97.4
     - 241.4 (101.2)
     - 256.0
     - 248.4
     - 18.3
   * - ``u_bank3``
     - 140.5
     - 97.4
     - 241.7 (101.2)
     - 256.9
     - 248.6
     - 19.0
   * - ``u_bank4``
     - 157.3
     - 97.4
     - 258.4 (101.1)
     - 261.3
     - 257.2
     - 6.6
   * - ``u_bank5``
     - 157.5
     - 97.4
     - 258.7 (101.2)
     - 260.8
     - 257.3
     - 5.9
   * - ``u_bank6``
     - 184.9
     - 97.4
     - 285.3 (100.4)
     - 263.4
     - 261.7
     - −19.0
   * - ``u_bank7``
     - 185.0
     - 97.4
     - 285.4 (100.4)
     - 262.4
     - 261.6
     - −19.9

The top's tree brings the bank clock pins of row 3 about 42 ps after those of row 0, and the row
registers only 14 to 16 ps after theirs. The bank's tree adds 101 ps
at FF (157.5 ps at SS) to the registers on its pins. The view's insertion, from the first entries
of its tables, is 3.8 ps short of that at FF and 1.1 ps at SS. In row 1 the return registers sit
8 ps after the row tap registers and 12 ps further from the view's edge than in rows 0 and 2,
which is why ``u_bank2`` and ``u_bank3`` took the most padding.
The OCV and the padding's zero clock-to-output outweigh all of these, and flat hold through the
outputs would stay positive without any padding buffer (4.9 ps at ``u_bank2`` by the buffers'
delays, more for every other bank). The same paths at SS have 268 to 327 ps of setup, so setup
does not bind them.

In the other direction the row tap registers launch and the bank registers capture. The bank
registers of rows 0 to 2 sit 3 to 11 ps before the row tap registers, those of row 3 20 ps after
them, and flat hold is 45.0 ps (row 3) to 77.9 ps, with the top's padding on 19 of the 1,464
input paths. The bank's own hold repair puts 32.6 ps on these paths on average, inside the bank,
since the bank's input budget also starts at 0 ns.

.. list-table:: Hold at FF, row tap register to the bank register (ps; means over the 183 endpoints of each bank)
   :header-rows: 1

   * - Bank
     - Launch clock (early)
     - Capture clock (late)
     - Mid skew
     - OCV
     - Uncertainty less CRPR
     - Library hold
     - Data
     - Of it, the bank's hold buffers
     - Worst slack
   * - ``u_bank0``
     - 232.2
     - 255.0
     - −7.7
     - 30.5
     - −5.1
     - 7.7
     - 134.2
     - 32.6
     - 73.5
   * - ``u_bank1``
     - 232.2
     - 255.3
     - −7.4
     - 30.5
     - −5.1
     - 7.7
     - 135.3
     - 32.6
     - 76.0
   * - ``u_bank2``
     - 232.8
     - 252.3
     - −10.8
     - 30.3
     - −4.9
     - 7.7
     - 124.8
     - 32.6
     - 77.9
   * - ``u_bank3``
     - 233.0
     - 252.6
     - −10.8
     - 30.3
     - −4.8
     - 7.7
     - 122.0
     - 32.6
     - 74.0
   * - ``u_bank4``
     - 241.8
     - 270.3
     - −2.7
     - 31.2
     - −7.5
     - 7.7
     - 115.0
     - 32.6
     - 69.7
   * - ``u_bank5``
     - 241.9
     - 270.6
     - −2.6
     - 31.3
     - −7.5
     - 7.7
     - 114.0
     - 32.6
     - 66.9
   * - ``u_bank6``
     - 245.9
     - 298.8
     - 19.8
     - 33.2
     - −7.5
     - 7.7
     - 119.1
     - 32.6
     - 46.0
   * - ``u_bank7``
     - 245.8
     - 298.9
     - 19.9
     - 33.2
     - −7.5
     - 7.7
     - 120.5
     - 32.6
     - 45.0

If the row tap registers move earlier with the return registers to cut
the output padding, the inputs have 45 ps (row 3) to 78 ps of hold to give before they need
padding of their own (finding M5).

One of the paths, as the flat session reports it (``build/baseline22/flat.FF.paths.rpt``)::

    Startpoint: u_bank2/u_lookup.res_tag[5]$_DFF_P_
    Endpoint: u_row1/ret_answer[36]$_DFF_P_
    Path Type: min
    ...
      33.1   84.3 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_SL)
      22.7  107.0 ^ clkbuf_3_1__f_clk/Y (BUFx12_ASAP7_75t_SL)
      22.3  129.3 ^ clkbuf_leaf_3_clk/Y (BUFx8_ASAP7_75t_SL)
      19.1  148.4 ^ u_bank2/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
    ...
       2.4  224.6 ^ u_bank2/u_lookup.res_tag[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      39.5  264.1 ^ u_bank2/u_lookup.res_tag[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       5.9  270.0 v u_bank2/_19396_/Y (INVx1_ASAP7_75t_R)
      12.7  282.7 v u_bank2/output2016/Y (BUFx2_ASAP7_75t_R)
      11.8  294.5 v bank_output_hold18651/Y (BUFx2_ASAP7_75t_R)
      11.5  306.0 v bank_output_hold13721/Y (BUFx2_ASAP7_75t_R)
      11.4  317.4 v bank_output_hold13429/Y (BUFx2_ASAP7_75t_R)
      15.0  332.5 v bank_output_hold13127/Y (BUFx2_ASAP7_75t_R)
       1.1  333.5 v u_row1/ret_answer[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
      37.0   94.8 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_SL)
    ...
      27.5  263.3 ^ clkbuf_leaf_77_clk/Y (BUFx12_ASAP7_75t_SL)
       4.2  267.5 ^ u_row1/ret_answer[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  275.5   clock uncertainty
     -13.1  262.4   clock reconvergence pessimism
       5.7  268.0   library hold time
            268.0   data required time
           -333.5   data arrival time
             65.5   slack (MET)

The two clock paths share the tree down to ``clkbuf_2_0_0_clk`` (84.3 ps early, 94.8 ps late).
The bank's register is clocked at 224.6 ps and the return register at 267.5 ps, 43 ps later, of
which the common path gives back 13.1. The four padding buffers take 49.7 ps of the 65.5 ps.

What was not checked
--------------------

* The slack without the padding is the slack less the buffers' delays on each path. The loads
  and slews without the buffers were not timed again.
* Only ``func`` was timed, and no TT corner (the power breakdown reads TT).
* The flow's clock report reads the flow's extraction, not the sign-off's, in the place-and-route
  tool, and it stands here only to show that its port register group is not the published figure.
* The split of the padding buffers into the clock tree stage's and the route stage's rests on the
  names in the base build's ``build/rmc_top/cts.odb``.
* The view's insertion is read from the first entry of its tables, as the budget check and the
  padding read it, not at the slew that the clock pin sees.
* The padding ran on the estimates of the clock tree stage and of the global routes. The figures
  here are of the finished layout, so they show why it padded, not the margins that it saw.
* The E3 to E4 groups hold every path into the SRAM pins, the arbiter's as well as the lookup's,
  and only the lookup's worst is given apart.
* The top's own clock gate enables are in the records (worst 52.0 ps setup, from ``rsp0_ready``
  into ``u_egress0.u_out_gate``, and 81.1 ps hold) but are not broken down here.
* ``shift`` mode was not timed.
