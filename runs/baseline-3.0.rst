Baselines of release 3.0
========================

These are the timing baselines of the release 3.0 layouts, put beside those of release 2.2 (run
record "Baselines of release 2.2"): the SLVT share of each level, the bank's paths into and out of
its SRAMs, the enables of every clock gate, the bank pins in all eight places, each clock's mean
arrival and the hold buffers on the banks' pins. They are the release run's: ``make signoff`` with
``SIGNOFF_RECORD=1`` in a clean clone of commit e6997fc, whose sign-off runs ``signoff/rmc_bank``
and ``signoff/rmc_top`` both read SIGNOFF PASS, runs as one of its last steps::

    make baseline-30
    make baseline-30-bad

on its own build, with the top's clock tree stage database in place, so the padding buffers are
split into the clock tree stage's and the later stages'. The 2.2 figures come from
``runs/baseline-2.2.json``, so the 3.0 commands need no 2.2 build. Every table here is in
``build/baseline30/baseline.rpt`` and every figure in ``baseline.json`` beside it. Both commands
took 816 s on 4 threads.

An earlier version of this record read the candidate layouts of commit c305b3e, which synthesis
had built without port budgets (Karakol-RMC release notes, "Candidate and release layouts"). Their
figures differ throughout, and the candidate's are not repeated here.

How the figures were taken
--------------------------

The sessions are those of release 2.2, on 4 threads, setup at SS and hold at FF. Each level
session must give its sign-off's worst slack and mean clock arrival to within 0.05 ps and the same
cell count and area::

    baseline: rmc_bank at SS agrees with its sign-off (worst setup 25.3 ps)
    baseline: rmc_bank at FF agrees with its sign-off (worst hold 9.3 ps)
    baseline: rmc_top at SS agrees with its sign-off (worst setup 42.9 ps)
    baseline: rmc_top at FF agrees with its sign-off (worst hold 11.6 ps)
    baseline: 5811 drivers without wires, 0 of them with a load, 0 with part of their wires
    baseline: 0 unconstrained endpoints, 0 of 106518 endpoints without a setup or hold check, 2 asynchronous inputs bounded for setup alone

The flat sessions link the top over the eight banks from the netlists of the two sign-off runs and
read the sign-off's extractions. Two things changed since the 2.2 record:

* The flat session sets ``::port_reference_skip u_bank*`` before it reads the top's constraints, as
  ``make rmc_top-flat-timing`` does, so that the port budgets count from the top's own registers
  and not from a mean that the 44,000 flat bank registers pull later. Run again with it, the 2.2
  flat session reads a worst setup of 27.2 ps at SS, the 2.2 top sign-off's, where the 2.2 record
  gives 23.1 ps. The paths through the bank pins run from register to register, and none of
  their 2.2 figures moves.
* The top's SPEF is written under the divider ``|`` because its flat names hold a slash
  (``u_row0/_0001_``). The linked netlist keeps that slash as a character of the name, and the
  timer finds those nets only when the SPEF is read under ``/``. Read under ``|``, the header's
  divider, tens of thousands of driven nets of the 3.0 top with a load had no wires in the
  candidate's session. The session therefore reads the top's SPEF under ``/`` and fails on any
  driven net with a load that has no wires or only part of them. The 5,811 drivers without wires
  drive no load. The 2.2 top has 5,917 such drivers and none with a load.

``make rmc_top-flat-timing`` reads OpenROAD's extraction of the final DEF, escaped the same way,
and these sessions read the sign-off's, so that the levels agree with their sign-off. The flat
worst setup at SS (25.3 ps) and worst hold at FF (9.3 ps) are the bank sign-off's, on the same
paths inside the banks.

``make baseline-30-bad`` runs the three bad inputs of 2.2 and four of its own, and passes only when
each fails for its own reason::

    case missing_section: failed as it should
    baseline: FAIL, build/baseline30/cases/missing_section/bank.SS.tsv: has no sram_in records
    case unparsed_line: failed as it should
    baseline: FAIL, build/baseline30/cases/unparsed_line/top.FF.tsv: unparsed line 4: 'pin\tu_bank3\toutput\tresult\tres_entry[22]'
    case missing_file: failed as it should
    baseline: FAIL, build/baseline30/cases/no_signoff/layout/final.odb is missing
    case ungated_sram: failed as it should
    baseline: FAIL, bank at SS: the SRAM clock pin of way 0 is behind no clock gate
    case untimed_bank_pin: failed as it should
    baseline: FAIL, flat at SS: 1 of the 4 pins of E3-E4 ce_in in u_bank5 are untimed
    case missing_figure: failed as it should
    baseline: FAIL, the reference has no figure gates / rmc_bank
    case unwired_net: failed as it should
    baseline: FAIL, 7149 driven nets with a load have no wires and 2217 drivers only part of them, such as {u_row0\/_1259_/Y} {u_row0\/_1260_/Y} {u_row0\/_1261_/Y}

The last case is a flat session at FF on a copy of the top's SPEF in which every name of
``u_row0`` is renamed (``tests/cases/baseline_unwired_net.sed``).

SLVT share
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, 2.2 and 3.0
     - SLVT cells, 2.2 and 3.0
     - Share, 2.2 and 3.0
     - Cell area (um²), 2.2 and 3.0
   * - ``rmc_bank``
     - 23,279, 22,439
     - 881, 573
     - 3.78%, 2.55%
     - 3,841.5, 3,831.3
   * - ``rmc_top``
     - 37,470, 34,719
     - 6,676, 7,329
     - 17.82%, 21.11%
     - 5,241.4, 4,966.6
   * - block (top and 8 banks)
     - 223,702, 214,231
     - 13,724, 11,913
     - 6.13%, 5.56%
     - 35,973.6, 35,617.1

The top's share rose 1.18 times: it lost 2,751 cells and gained 653 SLVT cells. Taking out its
348 hold buffers on the banks' pins, none of them SLVT, would raise the share to 21.32%. The cause
of the added SLVT cells was not analysed.

SRAM paths and clock gates in the bank
--------------------------------------

Each SRAM is clocked through its own gate, ``g_way[N].u_sram.u_clock_gate.u_icg``, and the session
finds every SRAM clock pin behind it. The groups are those of 2.2. The enable of the SRAM clock
gates is a row of its own.

.. list-table:: Worst slack (ps), 2.2 and 3.0
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at FF
     - Worst 3.0 path, setup and hold
   * - E3 to E4, ``addr_in``
     - 93.9, 132.1
     - 31.0, 27.6
     - ``lkp_valid_q`` to way 1, ``u_lookup.way_sweep_set[4]`` to way 0
   * - E3 to E4, ``wd_in``
     - 155.2, 157.1
     - 30.9, 32.9
     - ``lkp_valid_q`` to way 1, ``u_lookup.way_sweep_ways[1]`` to way 1
   * - E3 to E4, ``ce_in``
     - 139.0, 179.2
     - 22.7, 20.1
     - ``lkp_valid_q`` to way 3, ``u_lookup.way_need[1]`` to way 1
   * - E3 to E4, ``we_in``
     - 179.1, 133.5
     - 35.5, 30.8
     - ``lkp_valid_q`` to way 3, ``u_lookup.way_sweep_ways[0]`` to way 0
   * - E3 to E4 from the ``lkp_`` registers
     - 117.6, 132.1
     - 49.1, 71.1
     - ``lkp_valid_q`` to way 1, ``lkp_valid_q`` to way 0
   * - E4 to E5, ``rd_out``
     - 112.3, 89.7
     - 176.9, 173.4
     - way 3 ``rd_out[18]`` to ``u_lookup.e5_tag_bad[3]``, way 3 ``rd_out[39]`` to ``u_lookup.e5_entry[100]``
   * - enable, ``g_way[].u_sram.u_clock_gate``
     - new, 159.7
     - new, 100.6
     - ``lkp_valid_q`` to way 3, ``u_lookup.way_need[1]`` to way 1
   * - enable, every other bank gate
     - 77.0, 57.9
     - 101.7, 101.8
     - ``u_miss_buffer.grp_open[7]`` to ``g_request[27]``, ``u_miss_buffer.grp_updated[11]`` to ``g_group[11].u_entry_gate``

E3 to E4 as a whole keeps more setup than in 2.2 (132.1 ps against 93.9 ps) and 2.6 ps less hold
(20.1 ps against 22.7 ps, on ``ce_in`` of way 1). ``we_in`` loses 45.6 ps of setup but keeps
133.5 ps.

E4 to E5 keeps 89.7 ps of setup at SS, 22.6 ps less than in 2.2, which misses the recovery target
of 10 ps. The SRAM clock and the capture clock are not the cause: way 3's clock pin sees its late
edge at 191.9 ps, 5.0 ps earlier than in 2.2, and the capture register at 958.4 ps against 958.1
ps. The loss is in the tag check behind ``rd_out``, which takes 377.3 ps from ``rd_out[18]`` to
the register through an inverter, an ``AO32x1``, two ``FAx1`` and an ``XOR2x2``, where the worst
2.2 path took 351.6 ps::

    Startpoint: g_way[3].u_sram.u_ram
    Endpoint: u_lookup.e5_tag_bad[3]$_DFF_P_
    ...
      29.7  155.0 ^ g_way[3].u_sram.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
      33.1  188.1 ^ clkbuf_0__05822_/Y (BUFx12_ASAP7_75t_SL)
       3.9  191.9 ^ g_way[3].u_sram.u_ram/clk (fakeram_256x64)
     239.8  431.7 ^ g_way[3].u_sram.u_ram/rd_out[18] (fakeram_256x64)
      12.2  444.0 v _22517_/Y (INVx1_ASAP7_75t_R)
      53.3  497.3 v _22518_/Y (AO32x1_ASAP7_75t_R)
     102.2  599.5 v _22519_/SN (FAx1_ASAP7_75t_R)
     116.9  716.4 v _22524_/SN (FAx1_ASAP7_75t_R)
      89.5  805.9 ^ _22547_/Y (XOR2x2_ASAP7_75t_R)
       3.2  809.0 ^ u_lookup.e5_tag_bad[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
       0.6  958.4 ^ u_lookup.e5_tag_bad[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -27.0  931.4   clock uncertainty
       6.9  938.3   clock reconvergence pessimism
     -39.6  898.7   library setup time
            898.7   data required time
            -809.0   data arrival time
              89.6   slack (MET)

The repair put 5 hold buffers on SRAM pins, all on ``ce_in`` (2 on way 0, one on each other
way), against 2 in release 2.2 (``ce_in`` and ``wd_in[29]`` of way 3). Step 2 allows no added hold
cell on SRAM pins (Karakol-RMC design plan, "Step 2 recovery"), so this target is missed too. Both
stand open in the recovery check with their reasons. The worst ``ce_in`` keeps 20.1 ps of hold
with its buffer, and this run does not time the pins without their buffers, so the cause was not
found.

.. list-table:: SRAM clock pin arrival (ps), early and late, 2.2 and 3.0
   :header-rows: 1

   * - Way
     - SS, 2.2
     - SS, 3.0
     - FF, 2.2
     - FF, 3.0
   * - 0
     - 161.9, 184.9
     - 167.4, 196.1
     - 99.9, 113.3
     - 99.5, 115.0
   * - 1
     - 170.2, 195.9
     - 168.1, 195.1
     - 107.8, 123.4
     - 102.6, 118.1
   * - 2
     - 161.8, 184.2
     - 167.2, 195.5
     - 99.3, 112.3
     - 98.5, 113.7
   * - 3
     - 171.1, 196.9
     - 165.4, 191.9
     - 107.1, 122.5
     - 99.9, 114.9

The gates even out the four ways: their early arrivals at FF lie within 4.1 ps of each other,
where 2.2's spread over 8.5 ps. Ways 1 and 3 arrive 5.3 and 7.2 ps earlier at FF, and at SS the
late arrivals of ways 0 and 2 are 11.2 and 11.3 ps later than in 2.2.

The clock gates' enables
------------------------

The clock-gating check at each gate's enable, by gate kind, worst of each kind. Kinds that 2.2
already had keep their rows in ``baseline.rpt``.

.. list-table:: New clock gates (ps)
   :header-rows: 1

   * - Gate kind
     - Gates
     - Setup at SS
     - Hold at FF
   * - bank ``g_way[].u_sram.u_clock_gate``
     - 4
     - 159.7
     - 100.6
   * - bank ``u_miss_buffer.g_link[].u_link_gate``
     - 40
     - 59.7
     - 104.6
   * - bank ``u_miss_buffer.u_group_flag_gate``
     - 1
     - 66.2
     - 155.9
   * - bank ``u_miss_buffer.u_request_flag_gate``
     - 1
     - 180.1
     - 158.2
   * - bank ``u_miss_buffer.u_fill_queue_gate``, ``u_update_queue_gate``
     - 2
     - 237.8, 260.6
     - 136.0, 137.1
   * - bank ``u_miss_buffer.u_match_gate``, ``u_result_gate``
     - 2
     - 257.4, 295.4
     - 118.3, 141.6
   * - bank ``u_miss_buffer.u_service_entry_gate``, ``u_service_page_gate``
     - 2
     - 70.0, 209.7
     - 151.8, 138.4
   * - top ``u_table_port.g_slot[].u_slot_gate``
     - 8
     - 148.8
     - 80.8
   * - top ``u_table_port.u_accept_gate``, ``u_head_gate``, ``u_issue_gate``
     - 3
     - 66.6, 213.2, 127.2
     - 69.7, 127.3, 145.6
   * - top ``u_update_port/u_accept_gate``, ``u_issue_gate``, ``u_pointer_gate``
     - 3
     - 99.9, 161.1, 134.4
     - 60.3, 123.1, 128.2
   * - top ``u_regs.u_read_gate``, ``u_write_gate``, ``u_capture_gate``
     - 3
     - 434.6, 469.8, 469.6
     - 56.4, 33.5, 71.8

Every new enable keeps at least 59.7 ps of setup and 33.5 ps of hold. Of the kinds that 2.2 had,
the bank's ``g_request[].u_gate`` loses 19.1 ps of setup (57.9 ps) and 20.0 ps of hold, its
``g_group[].u_page_gate`` 13.5 ps of setup (73.9 ps), and the top's ``u_egress1.g_rspq[].u_gate``
falls from 162.5 ps to 81.4 ps of setup.

The bank pins in the eight places
---------------------------------

Both levels flat, the worst slack of any path through a bank's input pins (row tap register to
the bank register) and through its output pins (bank register to the row tap's return register),
with 2.2's flat figure after it.

.. list-table:: Worst slack through the bank pins, flat (ps), 3.0 and 2.2
   :header-rows: 1

   * - Bank
     - Inputs, hold at FF
     - Outputs, hold at FF
     - Inputs, setup at SS
     - Outputs, setup at SS
   * - ``u_bank0``
     - 74.1 (73.5)
     - 47.5 (59.3)
     - 217.9 (207.7)
     - 285.1 (326.9)
   * - ``u_bank1``
     - 78.2 (76.0)
     - 52.5 (61.5)
     - 217.1 (207.2)
     - 296.4 (324.6)
   * - ``u_bank2``
     - 68.1 (77.9)
     - 53.6 (65.5)
     - 204.5 (274.1)
     - 275.8 (297.9)
   * - ``u_bank3``
     - 91.9 (74.0)
     - 54.5 (64.0)
     - 231.4 (259.9)
     - 304.3 (270.2)
   * - ``u_bank4``
     - 67.1 (69.7)
     - 38.6 (54.2)
     - 233.0 (257.9)
     - 291.3 (284.4)
   * - ``u_bank5``
     - 66.0 (66.9)
     - 39.3 (54.4)
     - 231.7 (278.7)
     - 310.3 (268.5)
   * - ``u_bank6``
     - 51.0 (46.0)
     - 75.7 (61.2)
     - 318.1 (262.1)
     - 276.7 (294.8)
   * - ``u_bank7``
     - 51.4 (45.0)
     - 74.1 (66.5)
     - 293.8 (298.1)
     - 217.4 (307.8)

Hold through the outputs is met at 38.6 ps or more and through the inputs at 51.0 ps or more. The
session also gives each worst slack less the delay of the top's hold buffers on the path: the
outputs of ``u_bank3`` would keep 21.1 ps, those of ``u_bank0`` to ``u_bank2`` 42 to 43 ps, and the
inputs of ``u_bank6`` and ``u_bank7`` 42.7 and 45.7 ps. By the sign-off's extraction every bank
pin would therefore meet hold without any of the 348 buffers, though loads and slews without them
were not timed again.

``u_bank3`` stands apart in the clock arrivals at FF. Its row's return registers are clocked
18.6 ps after the bank's own edge, against 2.0 to 2.9 ps for ``u_bank0``, ``u_bank1``, ``u_bank4``
and ``u_bank5``, and its output paths carry 22.8 ps of skew between the two clock paths where
those of ``u_bank0`` to ``u_bank2``, ``u_bank4`` and ``u_bank5`` carry 1.5 to 6.8 ps. In the top's
tree the banks of row 1 and their return registers part at the second level, one level higher
than in the other rows, and ``u_bank2``, the other bank of row 1, has its clock held back by one
buffer (``bank_clock_delay``), which puts its return registers 3.1 ps before its edge. ``u_bank6`` and ``u_bank7`` lie the other way (their return registers 20.7 to 21.9 ps
before the bank's edge), which puts their padding on the inputs.

Clock arrival
-------------

.. list-table:: Mean clock arrival (ps)
   :header-rows: 1

   * - Clock
     - SS, 2.2 and 3.0
     - FF, 2.2 and 3.0
     - Move at SS and FF
   * - ``clk``
     - 382.9, 382.2
     - 253.4, 253.7
     - -0.8, +0.3
   * - ``reg_clk``
     - 357.2, 378.0
     - 200.6, 214.1
     - +20.8, +13.5
   * - ``clk`` inside the bank
     - 175.2, 177.5
     - 105.5, 105.5
     - +2.4, +0.1

The sessions read the sign-off's figures to 0.05 ps. ``reg_clk`` moves more than 10 ps from
release 2.2 at both corners, so it is published anew (Karakol-RMC integration notes, "Clock
arrival by corner"), and ``clk`` stays within 1 ps. The flow's clock report reads 391.4 ps for the
top's port register group (late arrival) at SS.

Hold buffers on the banks' pins
-------------------------------

The release top holds 197 buffers of the bank pin padding, every one a ``BUFx2_ASAP7_75t_R``,
14.36 um² in all, against 3,406 (248.30 um²) in release 2.2. Its own hold repair put 151 more on
bank outputs, 348 in all.

.. list-table:: Hold buffers on the banks' pins by bank, 2.2 and 3.0
   :header-rows: 1

   * - Bank
     - 2.2
     - 3.0 padding, clock tree stage
     - 3.0 padding, later stages
     - 3.0 repair
   * - ``u_bank0``
     - 539
     - 0
     - 0
     - 33
   * - ``u_bank1``
     - 476
     - 0
     - 4
     - 27
   * - ``u_bank2``
     - 743
     - 0
     - 0
     - 21
   * - ``u_bank3``
     - 731
     - 30
     - 115
     - 64
   * - ``u_bank4``, ``u_bank5``
     - 399, 363
     - 0
     - 0
     - 4, 2
   * - ``u_bank6``
     - 104
     - 41
     - 0
     - 0
   * - ``u_bank7``
     - 51
     - 4
     - 3
     - 0
   * - All
     - 3,406
     - 75
     - 122
     - 151

The padding of ``u_bank3`` is on its release, result, status, table and update outputs, that of
``u_bank6`` and ``u_bank7`` on their lookup, fill and update inputs. The repair's 151 stand on
release outputs (122), result outputs (18) and status outputs (11). Elsewhere the top's repair
adds 2,929 hold buffers (236.1 um²), and the padding of the clock tree stage is all still in the
finished top.

What was not checked
--------------------

* The E4 to E5 loss was read from the worst path of each release, not from every path.
* The SRAM pins were not timed without their 5 hold buffers, so the margin that the repair saw at
  those pins is not known, nor their cause.
* The slack without the top's hold buffers is the slack less the buffers' delays. Loads and slews
  without them were not timed again.
* Only ``func`` was timed, and no TT corner (the power breakdown reads TT). ``shift`` was not
  timed.
* The flow's clock report reads the router's extraction, not the sign-off's.
* The cause of the top's added SLVT cells was not analysed.
