Release 3.0: recovery, closure and release
==========================================

Release 3.0 is laid out from the sources of step 1 with four changes of design and three of
method. The changes of design are a clock gate in front of each SRAM, clock gates for the
registers with enables on the ungated clocks, the bank outputs' least clock-to-output in their
budgets, and a strong port buffer where the flow puts one back. The changes of method are the
port budgets' reference register in the layout, the flow's final timing in OpenROAD's own
extraction and timer, and the flat timing's reference and parasitics. The sections below give
each cause and fix with the runs that showed them, then the release run.

Padding buffers on the banks' pins
----------------------------------

The 2.2 top held 3,406 padding buffers on the banks' pins, 3,387 of them on the outputs, because
its padding rule took each bank output as changing at the bank's clock edge ("Baselines of release
2.2", section "Cause"). The bank's output budget now states its least clock-to-output at FF,
45 ps after the mean clock arrival at its registers (``set_output_delay -min -45``). The bank's
own timing holds it without a buffer on an output. In the bank's sign-off of the release run the
worst output hold against the new budget is +37.5 ps at FF (``treq_page[15]``), and on the
candidate layouts it was +38.6 ps (``treq_page[28]``). The top's rule counts the 45 ps, and the
budget check counts it too. That check had written an output minimum as a delay after the edge
with the wrong sign, which a minimum of 0 had hidden.

.. list-table:: Padding buffers on the banks' pins of the release layouts, and the padding rule's least hold margins at FF after each stage (outputs, inputs), from the top's clock tree and route logs of the release run
   :header-rows: 1

   * - Bank
     - 2.2 (outputs, inputs)
     - Clock tree stage (outputs, inputs; margins)
     - Route stage (outputs, inputs; margins)
   * - ``u_bank0``
     - 539, 0
     - 0, 0; +34.0, +36.4 ps
     - 0, 0; +20.6, +42.2 ps
   * - ``u_bank1``
     - 476, 0
     - 0, 0; +32.9, +38.3 ps
     - 4, 0; +20.1, +43.3 ps
   * - ``u_bank2``
     - 743, 0
     - 0, 0; +38.5, +29.7 ps
     - 0, 0; +25.5, +39.7 ps
   * - ``u_bank3``
     - 731, 0
     - 30, 0; +20.1, +51.9 ps
     - 115, 0; +20.0, +62.0 ps
   * - ``u_bank4``
     - 399, 0
     - 0, 0; +31.5, +30.5 ps
     - 0, 0; +23.1, +36.5 ps
   * - ``u_bank5``
     - 363, 0
     - 0, 0; +32.5, +33.0 ps
     - 0, 0; +25.2, +38.1 ps
   * - ``u_bank6``
     - 87, 17
     - 0, 41; +66.1, +20.3 ps
     - 0, 0; +56.9, +20.7 ps
   * - ``u_bank7``
     - 49, 2
     - 0, 4; +62.1, +20.9 ps
     - 0, 3; +55.4, +20.9 ps

The release layouts hold 197 padding buffers on the banks' pins, against 3,406 in 2.2 and a goal
of at most 340. 149 stand on outputs, 145 of ``u_bank3`` and 4 of ``u_bank1``, and 48 on inputs,
41 of ``u_bank6`` and 7 of ``u_bank7``. The table takes them from the lines that the top's clock
tree and route stages log for each bank. They were also counted in the top's final netlist of the
release run, by following each ``bank_output_hold`` and ``bank_input_hold`` cell through the
buffers beside it to the bank pin that it serves, which gives the same 197 and the same split. The
first clean build of 3ab44b5 held 273 (232 on outputs, 162 of them on ``u_bank3``, and 41 on
inputs), and the candidate 24, all on the inputs of ``u_bank0``. No buffer moved into the banks,
since the bank's outputs meet the new budget unpadded. The top's own hold repair put 151 more hold
buffers on bank outputs, 64 of them behind the padding of ``u_bank3``, so 348 hold buffers stand on
the banks' pins in all (run record "Release 3.0: where the power goes").

Most of the padding stands on ``u_bank3``, where the route stage's estimate put the return paths
under the rule's 20 ps target. In the release top's final netlist the clock paths of each bank and
of its row's return registers (``u_row<N>/ret_*``) share the tree down to its third level
(``clkbuf_3_*``) in rows 0, 2 and 3. In row 1 the return registers hang under
``clkbuf_3_0__f_clk`` and ``u_bank2`` and ``u_bank3`` under ``clkbuf_3_1__f_clk``, so they part
at the second level, and at FF the return registers of ``u_bank3`` are clocked 18.6 ps after its
edge ("Baselines of release 3.0"). ``u_bank2`` has its clock held back by one buffer and needs no
padding. This is the likely cause of the padding of ``u_bank3``, but no run with a common path
confirmed it. A common path one level further down would save about 2.5 ps more of on-chip
variation at FF, as estimated on the candidate, and was not tried.

The flow's view of the port budgets
-----------------------------------

The trial of step 1 missed setup at the top by 1.3 ps on ``tbl_req_ready`` to
``u_table_port.queue_pop_q``, which the flow had read as +4.9 ps ("Release 3.0 step 1: trial of
the 3.0 sources"). Three things stood between the flow and the sign-off:

* The reference register of the port budgets. A layout session holds the slow and the fast corner,
  and ``at_mean_arrival`` picks one register for both, up to 10 ps from either corner's mean. The
  constraints now pick, in such a session, the register that the sign-off picks at the latest
  corner for the ``-max`` delays and the one at the earliest corner for the ``-min`` delays. In a
  session of one corner they are ``at_mean_arrival``'s register as before.
* The extraction. The router's own extraction read 10 to 20% more capacitance on short nets than
  OpenROAD's, which the sign-off uses (a bank net of 1.15 fF read 1.31 fF).
* The timer. With the sign-off's own parasitics the router's timer still read the bank's worst
  path 4.5 ps slower than the sign-off.

The flow's final timing of each level now runs in OpenROAD on its own extraction of the final DEF,
one corner a session (``make LEVEL-final-timing``). The top's flat names hold a slash
(``u_row1/tap_rel_pending[3]``), so the SPEF takes the divider ``|`` and the reader takes it
likewise, as the sign-off does. An earlier session of step 2, before that was done, had left the
nets of 15,477 names bare and read the top's hold as +3.1 ps.

.. list-table:: Worst slack (ps, setup at SS and hold at FF) of the candidate layouts and of the release run's layouts
   :header-rows: 1

   * - Level and layouts
     - The router's final report
     - The flow's final timing in OpenROAD
     - Sign-off
   * - ``rmc_bank``, candidate
     - +29.6 / +12.4
     - +43.3 / +12.5
     - +43.3 / +12.5
   * - ``rmc_bank``, release
     - +18.5 / +9.9
     - +25.3 / +9.3
     - +25.3 / +9.3
   * - ``rmc_top``, candidate
     - +17.3 / +12.3
     - +7.7 / +11.1
     - +7.7 / +11.1
   * - ``rmc_top``, release
     - +45.5 / +12.8
     - +42.9 / +11.6
     - +42.9 / +11.6

The release rows come from the stage logs (``final``), the final timing logs and the sign-off
reports of the release run. The router's own report misses the sign-off by up to 6.8 ps there,
while the flow's final timing equals it to 0.1 ps.

The cause on ``tbl_req_ready`` itself was the port buffer. Setup repair had taken out the input
buffer of that port, and the clock tree stage put back an RVT ``BUFx2`` under ``dont_touch``, so
no later repair could size it (27 ps). A buffer put back is now the SLVT ``BUFx6f`` that the
repair gives setup-critical inputs. In the candidate and in the release layouts only
``test_mode`` needed one ("1 port buffers added (test_mode)" in the release run's clock tree
log). On the candidate the path from the port at the die's foot to the table port's register
300 um up the spine took 243 ps through nine buffers, against 236 ps in 2.2, and met setup by
7.7 ps, against 27.2 ps in 2.2, because the candidate's tree clocked its registers about 10 ps
later on the mean and that register about 46 ps before the reference. On the release layouts,
whose synthesis saw the port budgets, the path takes 206.8 ps through five buffers, an inverter,
an ``OAI21`` and an ``AND2``, all SLVT, and meets setup by 42.9 ps with its register clocked
50.9 ps before the reference (the release run's sign-off of ``rmc_top``):

.. code-block:: text

   Startpoint: tbl_req_ready (input port clocked by clk)
   Endpoint: u_table_port.queue_pop_q$_SDFF_PP0_
   ...
                       0.0303    0.0009    0.4079 ^ u_egress0.g_rspq[8].entry_q[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.4450    0.8529 ^ input external delay
   ...
        2   12.7783    0.0286    0.0218    0.8801 ^ rebuffer214/Y (BUFx6f_ASAP7_75t_SL)
   ...
                       0.0100    0.0002    1.0597 ^ u_table_port.queue_pop_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   ...
                       0.0327    0.0018    1.1570 ^ u_table_port.queue_pop_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   ...
                                -0.0274    1.1027   library setup time
   ...
                                           0.0429   slack (MET)

Flat timing
-----------

Flat timing now reads OpenROAD's extraction of both levels, as the sign-off extracts them, in place
of the router's. OpenROAD writes the top's SPEF with the divider ``|``, since the top's flat names
hold a slash (``u_row1/tap_rel_pending[3]``), and the netlist gives those names as escaped
identifiers. The first run on that SPEF left the nets of the spine rows and the update port
without parasitics (about 300,000 warnings) and still passed, at +10.4 ps of setup and +3.1 ps of
hold. Flat timing now escapes the slash in the names of a copy, reads it under the divider ``/``,
and fails on any driven net with a load that carries no parasitics; a copy of the top's SPEF
without 40 of its nets is its bad case (``make rmc_top-flat-timing-bad``). The router's own SPEF,
which flat timing read up to release 2.2, is read without such a loss: a run on it gives no
warning. The message of commit c9766e2 says otherwise, and is wrong in that.

Flat timing had also counted the port budgets from the mean clock arrival over every register,
the 44,552 flat bank registers included, which lies about 16 ps after the top's own mean. The
integration notes publish the top's own registers' arrival, and the top's sign-off counts the
budgets from there, so flat timing now does too (``::port_reference_skip``). With the old
reference the candidate layouts fail flat timing by 8.4 ps on ``tbl_req_ready`` to
``u_table_port.queue_pop_q``, its only failing path. With the top's own reference they pass. The
release layouts pass flat timing with the top's own reference at +25.3 ps of setup at SS and
+9.3 ps of hold at FF in ``func`` (the release run), and were not timed with the old one.

.. list-table:: Flat timing of the candidate layouts on OpenROAD's extraction (ps)
   :header-rows: 1

   * - Run
     - ``func`` setup at SS
     - ``func`` hold at FF
   * - Nets with a slash left bare, reference over every register
     - -8.4, and four ``upd_data`` inputs at -3.5 to -1.1
     - not run
   * - Nets with a slash left bare, the top's own reference
     - +10.4
     - +3.1
   * - Every net with its parasitics, reference over every register
     - -8.4, no other failing path
     - not run
   * - Every net with its parasitics, the top's own reference (the check)
     - +7.7
     - +11.1

The candidate and the release layouts
-------------------------------------

The figures of the sections above that name the candidate come from layouts built in the working
tree around noon, which were signed off first. Their netlists had been synthesized while
``constraints/port_reference.tcl`` failed in the synthesis tool's reader of the constraints
(``invalid command name "::clock_arrival::measure"``), so synthesis saw no port budget and built
the port logic for area. The file was mended minutes later, but it did not count among the
synthesis's inputs, so the working build kept those netlists, and a clean build of the same
sources gave other layouts. Every stage now counts the files that the constraints source among
its inputs (commit 3ab44b5).

The clean build of 3ab44b5 missed the bank's area goal: 3,856.4 um2 against 3,841.5 um2, with
222 more hold buffers and 394 more repair buffers than the candidate's bank. The bank's hold
repair now keeps 12 ps in hand at FF, where the top keeps 15 (commit b17fd02), which gives
3,831.3 um2. The release layouts are those of a clean build of e6997fc, and the working build of
the same commit gave the same final DEFs byte for byte.

.. list-table:: Candidate, first clean build and release layouts (final timing from the flow's final timing in OpenROAD)
   :header-rows: 1

   * - Figure
     - Candidate
     - Clean build of 3ab44b5
     - Release (e6997fc)
   * - Top worst setup at SS / hold at FF
     - +7.7 / +11.1 ps
     - +42.9 / +6.3 ps
     - +42.9 / +11.6 ps
   * - Bank worst setup / hold
     - +43.3 / +12.5 ps
     - +45.3 / +13.4 ps
     - +25.3 / +9.3 ps
   * - Bank cell area (goal 3,841.5 um2)
     - 3,801.1 um2
     - 3,856.4 um2
     - 3,831.3 um2
   * - Padding buffers on the banks' pins (outputs, inputs)
     - 24 (0, 24)
     - 273 (232, 41)
     - 197 (149, 48)
   * - SLVT share, top / bank / die
     - 19.83% / 2.22% / 4.94%
     - 19.19% / 2.66% / 5.24%
     - 21.11% / 2.55% / 5.56%
   * - Mean arrival of ``clk`` / ``reg_clk`` at SS
     - 393.2 / 385.3 ps
     - 377.0 / 377.1 ps
     - 382.2 / 378.0 ps
   * - E4 to E5 setup at SS, hold buffers driving SRAM pins
     - +99.7 ps, 5
     - +85.6 ps, 5
     - +89.7 ps, 5

The release column is the release run's: its final timing logs, the cell area and arrivals of its
sign-off, the padding counted as in the first section, its SLVT check, and its baselines for E4 to
E5 (89.65 ps) and the hold buffers on SRAM pins. For the candidate and the build of 3ab44b5 the
arrivals and E4 to E5 come from the sign-off's own procedures in OpenROAD on each build's
extraction, which gave the candidate's sign-off figures exactly, and the hold buffers are those
that drive an SRAM pin, or another such buffer, in each final netlist. Every one of them stands on
a ``ce_in`` pin. The baselines count every hold buffer on a net that reaches an SRAM pin, 11 on
the candidate and 5 on the release layouts. The power breakdown, the baselines and the metal-only
qualification were first made on the candidate. The power breakdown and the baselines were made
again in the release run, and the metal-only qualification was not.

The release run
---------------

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` ran in a clean clone of commit e6997fc with the
lock beside it. It rebuilt both levels from ``rtl/``, ``constraints/`` and the flow, signed off
``rmc_bank`` and ``rmc_top`` with ``--record``, which wrote their main figures into the clone's
``runs/signoff.csv`` in place of comparing them (the record committed after the run), and ran the
project's own checks. A run that records cannot also take ``--release``: the sign-off refuses the
pair ("CI and releases compare figures with the record; write it in a run of your own").

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - bank layout, bank sign-off (in the background while the top is laid out)
     - SIGNOFF PASS ``rmc_bank``, 29 passed; 20.24 mW, 3,831.3 um2, +25.3 / +9.3 ps
     - 109, 775
   * - top layout, top sign-off (in the background beside the own checks)
     - SIGNOFF PASS ``rmc_top``, 30 passed, ``levels`` 1 of 1, frozen 4 of 4; 178.05 mW,
       4,966.6 um2, +42.9 / +11.6 ps
     - 235, 1,835
   * - scan shift, four-state, DFT bad cases
     - pass
     - 10, 3, 5
   * - flat timing and its bad cases
     - ``func`` +25.3 ps setup at SS, +9.3 ps hold at FF; ``shift`` +4.62 ns, +9.3 ps; 0 untimed
       endpoints; the bad cases fail as they must
     - 1,086, 322
   * - spare cover, targets (budgets in all eight contexts, SLVT, reset bounds)
     - pass; least budget margins +33.7 ps setup, +9.8 ps hold
     - 10, 14
   * - mutant proofs, reset edges, update hold, register clock gate proofs
     - pass
     - 176, 32, 23, 83
   * - power breakdown, baselines
     - pass, each with its bad cases (runs "Release 3.0: where the power goes", "Baselines of
       release 3.0")
     - 198, 816
   * - recovery targets
     - OPEN: 17 of 19 met, the E4 to E5 setup margin and the hold buffers on SRAM pins listed
       open with their reasons; the three bad cases fail as they must
     - 6


Verdict lines::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    flat_timing: worst setup 25.3 ps, worst hold 35.8 ps (build/rmc_top/reports/flat.func.SS.rpt.next)
    flat_timing: worst setup 142.5 ps, worst hold 9.3 ps (build/rmc_top/reports/flat.func.FF.rpt.next)
    PASS  padding buffers on the banks' pins           197  (at most 340)
    PASS  reg_clk mean arrival at SS                   378.0 ps (+20.8), published 378.0  (published in the integration notes)
    OPEN  E4-E5 setup margin at SS                     89.7 ps (2.2: 112.3)  (2.2 less 10 ps or better)
    OPEN  hold cells on SRAM pins                      5 (2.2: 2)  (none added)
    PASS  rmc_top worst setup, flow against sign-off   42.9 / 42.9 ps  (within 2 ps)
    check_recovery: OPEN, 2 of 19 targets missed, each listed as open with its reason
    signoff: 18 passed, 0 failed

The release bars
----------------

Once the run had renewed the record in the clone, ``signoff run --release`` judged each level
again on the same build, in a folder of its own, against the release bars and the renewed record:

.. code-block:: text

   SIGNOFF PASS rmc_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rmc_top: 31 passed; not applicable: antenna, rebuilt, faults

The top's run reads the bank's verdict and power from the bank's run of ``make signoff``.
``make handoff`` in the same clone wrote the 26 views and their manifest, OPEN on one item: the
top's LEF has no ``OVERLAP`` geometry for the L-shaped die, which the kit's technology LEF has no
layer for. The committed ``runs/signoff.csv`` holds the run's figures for ``rmc_bank`` and
``rmc_top``, and those of the metal-only qualification on the candidate layouts for
``rmc_bank-metal`` and ``rmc_top-metal``.

What was not run
----------------

* The metal-only stage on the release layouts.
* The flat timing with the old port reference on the release layouts (it failed by 8.4 ps on the
  candidate).
* The common clock path one level deeper for the banks' clock pins.
* The cause of the hold buffers on the SRAMs' ``ce_in`` pins and of the slower tag check behind
  ``rd_out``.


