Baselines of release 3.0
========================

These are the timing baselines of the 3.0 layouts, put beside those of release 2.2 (run record
"Baselines of release 2.2"): the SLVT share of each level, the bank's paths into and out of its
SRAMs, the enables of every clock gate, the bank pins in all eight places, each clock's mean
arrival and the padding buffers on the banks' pins. They were read from the release candidate
build ``/var/cache/karakol/snapB/repo/build``, made from the sources of commit 9761c3e, with its
sign-off runs ``signoff/rmc_bank`` (written at 12:30) and ``signoff/rmc_top`` (13:21) and the
top's routed layout ``rmc_top/``. That build was synthesized without the port budgets, and the
release layouts, a clean build of commit 3ab44b5, differ from it (Karakol-RMC release notes,
"Candidate and release layouts"), so these are the candidate's figures. The commands::

    make baseline-30 BASELINE30_BUILD=/var/cache/karakol/snapB/repo/build BASELINE30_STAGE=
    make baseline-30-bad BASELINE30_BUILD=/var/cache/karakol/snapB/repo/build BASELINE30_STAGE=

The build is a copy of the two levels without their stage databases, so ``BASELINE30_STAGE`` is
set empty and the padding buffers are not split into the clock tree stage's and the route stage's.
In a build that ``make signoff`` made, ``rmc_top/cts.odb`` is there and the split is made. The
2.2 figures come from ``runs/baseline-2.2.json``, so the 3.0 commands need no 2.2 build. Every
table here is in ``build/baseline30/baseline.rpt`` and every figure in ``baseline.json`` beside
it.

How the figures were taken
--------------------------

The sessions are those of release 2.2, on 4 threads, setup at SS and hold at FF. Each level
session must give its sign-off's worst slack and mean clock arrival to within 0.05 ps and the same
cell count and area::

    baseline: rmc_bank at SS agrees with its sign-off (worst setup 43.3 ps)
    baseline: rmc_bank at FF agrees with its sign-off (worst hold 12.5 ps)
    baseline: rmc_top at SS agrees with its sign-off (worst setup 7.7 ps)
    baseline: rmc_top at FF agrees with its sign-off (worst hold 11.1 ps)
    baseline: 6112 drivers without wires, 0 of them with a load, 0 with part of their wires
    baseline: 0 unconstrained endpoints, 0 of 106530 endpoints without a setup or hold check, 2 asynchronous inputs bounded for setup alone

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
  divider, 37,927 driven nets of the 3.0 top with a load had no wires and 9,338 drivers only part
  of them. The session therefore reads the top's SPEF under ``/`` and fails on any driven net with
  a load that has no wires or only part of them. The 6,112 drivers without wires drive no load.
  The 2.2 top has 5,917 such drivers and none with a load, and its figures are unchanged.

``make rmc_top-flat-timing`` reads OpenROAD's extraction of the final DEF, escaped the same way,
and these sessions read the sign-off's, so that the levels agree with their sign-off. The flat
worst setup at SS (7.7 ps) and worst hold at FF (11.1 ps) are the top sign-off's.

On 4 threads ``make baseline-30`` takes 12 minutes and ``make baseline-30-bad`` one.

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
    baseline: FAIL, 7180 driven nets with a load have no wires and 2241 drivers only part of them, such as {u_row0\/_1261_/Y} {u_row0\/_1262_/Y} {u_row0\/_1263_/Y}

The last case is a flat session at FF on a copy of the top's SPEF in which every name of
``u_row0`` is renamed (``tests/cases/baseline_unwired_net.sed``). ``make baseline-22`` and
``make baseline-22-bad`` were run again with the same scripts. They pass, and every figure of
``runs/baseline-2.2.json`` is as before but for the count of drivers without wires, which is new.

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
     - 23,279, 22,239
     - 881, 494
     - 3.78%, 2.22%
     - 3,841.5, 3,801.1
   * - ``rmc_top``
     - 37,470, 32,499
     - 6,676, 6,445
     - 17.82%, 19.83%
     - 5,241.4, 4,859.8
   * - block (top and 8 banks)
     - 223,702, 210,411
     - 13,724, 10,397
     - 6.13%, 4.94%
     - 35,973.6, 35,268.4

The die's check reads ``PASS SLVT share of the die: 10397 of 210411 cells, 4.94%, target at most
35%``. The top's share rose by 1.11 times, since it lost 4,971 cells and only 231 of them SLVT.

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
     - 93.9, 100.8
     - 31.0, 28.4
     - ``u_miss_buffer.svc_page[3]`` to way 1, ``u_lookup.way_sweep_set[3]`` to way 3
   * - E3 to E4, ``wd_in``
     - 155.2, 143.4
     - 30.9, 41.4
     - ``way_mask_q[2]`` to way 2, ``u_lookup.job_entry_parity`` to way 1
   * - E3 to E4, ``ce_in``
     - 139.0, 156.1
     - 22.7, 31.0
     - ``u_lookup.sweep_active`` to way 0, ``u_lookup.way_need[1]`` to way 1
   * - E3 to E4, ``we_in``
     - 179.1, 187.7
     - 35.5, 50.6
     - ``u_lookup.sweep_active`` to way 3, ``u_lookup.way_sweep_ways[2]`` to way 2
   * - E3 to E4 from the ``lkp_`` registers
     - 117.6, 129.1
     - 49.1, 66.2
     - ``lkp_page_q[3]`` to way 1, ``lkp_page_q[19]`` to way 2
   * - E4 to E5, ``rd_out``
     - 112.3, 99.7
     - 176.9, 173.1
     - way 3 ``rd_out[9]`` to ``u_lookup.e5_tag_bad[3]``, way 3 ``rd_out[32]`` to ``u_lookup.e5_entry[93]``
   * - enable, ``g_way[].u_sram.u_clock_gate``
     - new, 121.1
     - new, 92.9
     - ``u_lookup.sweep_active`` to way 3, ``u_lookup.way_need[0]`` to way 0
   * - enable, every other bank gate
     - 77.0, 58.7
     - 101.7, 96.9
     - ``u_lookup.e5_lookup`` to ``u_group_flag_gate``, ``u_miss_buffer.req_tail[39]`` to ``g_link[39]``

E3 to E4 as a whole keeps more than its 2.2 margin (100.8 ps of setup against 93.9 ps, 28.4 ps of
hold against 22.7 ps), though ``wd_in`` loses 11.8 ps of setup and ``addr_in`` 2.6 ps of hold.
E4 to E5 loses 12.6 ps of setup at SS. Its SRAM clock and its capture clock arrive as in 2.2
(195.7 ps and 960.5 ps against 195.9 ps and 958.1 ps on the worst paths of each), and the loss is
in the logic behind ``rd_out``: the 3.0 tag check takes 371.3 ps from ``rd_out[9]`` to the
register through three ``FAx1`` and two XOR stages, where the worst 2.2 path took 351.6 ps, and
the capture register's setup time gives back 5.1 ps.

The repair put 11 hold buffers on 9 SRAM pins, against 2 in release 2.2 (``ce_in`` and
``wd_in[29]`` of way 3): 3 on ``ce_in`` of way 0, one on each ``ce_in`` of ways 1 and 2, one on
each of ``addr_in[0]``, ``[1]``, ``[5]`` and ``[6]`` of way 1, and one on ``wd_in[63]`` of ways 0
and 2. Step 2 allows no added hold cell on SRAM pins (Karakol-RMC design plan, "Step 2
recovery"), so this item is missed and the recovery check fails on it. The SRAM clock pins arrive
within 6.1 ps of release 2.2 at FF (table below), and this run does not time the pins without
their buffers.

.. list-table:: SRAM clock pin arrival (ps), early and late, 2.2 and 3.0
   :header-rows: 1

   * - Way
     - SS, 2.2
     - SS, 3.0
     - FF, 2.2
     - FF, 3.0
   * - 0
     - 161.9, 184.9
     - 166.4, 195.1
     - 99.9, 113.3
     - 101.8, 117.9
   * - 1
     - 170.2, 195.9
     - 166.7, 197.4
     - 107.8, 123.4
     - 102.6, 119.5
   * - 2
     - 161.8, 184.2
     - 168.8, 197.3
     - 99.3, 112.3
     - 102.0, 117.8
   * - 3
     - 171.1, 196.9
     - 165.8, 195.7
     - 107.1, 122.5
     - 101.1, 117.3

The gate evens out the four ways: their early arrivals at FF lie within 1.5 ps of each other,
where 2.2's spread over 8.5 ps. Ways 0 and 2 arrive up to 5.5 ps later at FF, ways 1 and 3 up to
6.1 ps earlier. At SS the late arrivals of ways 0 and 2 are 10.1 and 13.1 ps later than in 2.2.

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
     - 121.1
     - 92.9
   * - bank ``u_miss_buffer.g_link[].u_link_gate``
     - 40
     - 62.1
     - 96.9
   * - bank ``u_miss_buffer.u_group_flag_gate``
     - 1
     - 58.7
     - 151.1
   * - bank ``u_miss_buffer.u_request_flag_gate``
     - 1
     - 244.0
     - 143.0
   * - bank ``u_miss_buffer.u_fill_queue_gate``, ``u_update_queue_gate``
     - 2
     - 287.7, 242.8
     - 143.0, 161.2
   * - bank ``u_miss_buffer.u_match_gate``, ``u_result_gate``
     - 2
     - 191.3, 365.6
     - 124.8, 105.6
   * - bank ``u_miss_buffer.u_service_entry_gate``, ``u_service_page_gate``
     - 2
     - 90.7, 290.2
     - 144.8, 116.5
   * - top ``u_table_port.g_slot[].u_slot_gate``
     - 8
     - 154.8
     - 76.2
   * - top ``u_table_port.u_accept_gate``, ``u_head_gate``, ``u_issue_gate``
     - 3
     - 80.6, 223.5, 173.7
     - 58.5, 119.0, 147.1
   * - top ``u_update_port/u_accept_gate``, ``u_issue_gate``, ``u_pointer_gate``
     - 3
     - 133.9, 162.6, 142.7
     - 48.4, 107.5, 109.2
   * - top ``u_regs.u_read_gate``, ``u_write_gate``, ``u_capture_gate``
     - 3
     - 235.3, 462.7, 372.3
     - 154.9, 37.5, 77.7

Every new enable keeps at least 58.7 ps of setup and 37.5 ps of hold. Of the kinds that 2.2 had, the
bank's ``g_group[].u_page_gate`` loses 18.5 ps of setup (68.9 ps) and 28.1 ps of hold, the
top's ``u_egress0.u_out_gate`` falls from 52.0 ps to 20.1 ps of setup, from ``rsp0_ready``, and
``u_egress1.u_out_gate`` from 87.3 ps to 64.1 ps of hold.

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
     - 48.4 (73.5)
     - 65.3 (59.3)
     - 252.6 (207.7)
     - 283.8 (326.9)
   * - ``u_bank1``
     - 51.7 (76.0)
     - 68.8 (61.5)
     - 250.6 (207.2)
     - 215.5 (324.6)
   * - ``u_bank2``
     - 74.7 (77.9)
     - 50.4 (65.5)
     - 249.3 (274.1)
     - 312.0 (297.9)
   * - ``u_bank3``
     - 72.2 (74.0)
     - 56.3 (64.0)
     - 244.1 (259.9)
     - 267.1 (270.2)
   * - ``u_bank4``
     - 69.7 (69.7)
     - 42.9 (54.2)
     - 263.8 (257.9)
     - 194.6 (284.4)
   * - ``u_bank5``
     - 65.1 (66.9)
     - 44.2 (54.4)
     - 256.6 (278.7)
     - 203.4 (268.5)
   * - ``u_bank6``
     - 52.9 (46.0)
     - 72.2 (61.2)
     - 273.6 (262.1)
     - 262.6 (294.8)
   * - ``u_bank7``
     - 53.5 (45.0)
     - 80.0 (66.5)
     - 283.8 (298.1)
     - 233.8 (307.8)

Hold through the outputs is now met without a single padding buffer, at 42.9 ps or more, and
through the inputs at 48.4 ps or more. The inputs of ``u_bank0`` and ``u_bank1`` gave 24 to 25 ps
of their 2.2 hold margin to the outputs, as the design review of release 3.0 expected (finding M5),
and ``u_bank0`` holds the 24 padding buffers that remain. The top's view agrees with the flat
netlist to within 1.4 ps on hold. The outputs of ``u_bank6`` and ``u_bank7`` read 66.8 and 118.8 ps
less setup over the view, on ``scan_out``, which the view times in ``func`` and the flat netlist
holds at 0, as in 2.2. The worst output path, as the flat session reports it
(``build/baseline30/flat.FF.paths.rpt``)::

    Startpoint: u_bank4/u_lookup.res_entry[4]$_DFF_P_
    Endpoint: u_row2/ret_answer[4]$_DFF_P_
    Path Type: min
    ...
      38.4   91.6 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_SL)
      35.5  127.1 ^ clkbuf_3_0__f_clk/Y (BUFx12_ASAP7_75t_SL)
      21.1  148.2 ^ clkbuf_leaf_0_clk/Y (BUFx4_ASAP7_75t_SL)
      19.2  167.5 ^ u_bank4/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
    ...
       1.0  243.0 ^ u_bank4/u_lookup.res_entry[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      42.7  285.8 ^ u_bank4/u_lookup.res_entry[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      17.4  303.2 v u_bank4/_18656_/Y (INVx1_ASAP7_75t_R)
      23.5  326.7 v u_bank4/output1985/Y (BUFx2_ASAP7_75t_R)
       1.3  328.0 v u_row2/ret_answer[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
       1.9  288.2 ^ u_row2/ret_answer[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       8.0  296.2   clock uncertainty
     -15.5  280.6   clock reconvergence pessimism
       4.5  285.1   library hold time
            285.1   data required time
           -328.0   data arrival time
             42.9   slack (MET)

The return register is clocked 45.2 ps after the bank's register, as in 2.2 (43 ps), but the two
clock paths now part below ``clkbuf_3_0__f_clk``, which gives back 15.5 ps against 13.1 ps, and
the bank's own 85 ps from clock to pin covers the rest, where the 2.2 path of its record needed
four padding buffers. On average a bank output path carries 12.8 to 13.6 ps of the bank's own hold
buffers, since its repair placed 142 of them between logic and its output ports to meet the
output budget's least clock-to-output of 45 ps.

Clock arrival
-------------

.. list-table:: Mean clock arrival (ps)
   :header-rows: 1

   * - Clock
     - SS, 2.2 and 3.0
     - FF, 2.2 and 3.0
     - Move at SS and FF
   * - ``clk``
     - 382.9, 393.2
     - 253.4, 262.9
     - +10.3, +9.5
   * - ``reg_clk``
     - 357.2, 385.3
     - 200.6, 220.7
     - +28.1, +20.1
   * - ``clk`` inside the bank
     - 175.2, 175.7
     - 105.5, 106.4
     - +0.5, +0.9

The sessions read the sign-off's figures to 0.05 ps. ``clk`` at SS and ``reg_clk`` at both corners
move more than 10 ps from release 2.2, so they are published anew (Karakol-RMC integration notes,
"Clock arrival by corner"). The flow's clock report reads 403.1 ps for the top's port register
group (817 registers, late arrival) at SS.

Padding buffers on the banks' pins
----------------------------------

The 3.0 top holds 24 buffers of the bank pin padding, every one a ``BUFx2_ASAP7_75t_R``, 1.75 um²
in all, against 3,406 (248.30 um²) in release 2.2. All 24 delay inputs of ``u_bank0``.

.. list-table:: Padding buffers by bank and bus, 2.2 and 3.0
   :header-rows: 1

   * - Bank
     - 2.2
     - 3.0
     - 3.0 by bus
   * - ``u_bank0``
     - 539
     - 24
     - ``lkp_page`` 15, ``lkp_tag`` 4, ``fill_page`` 2, ``lkp_opcode``, ``fill_entry`` and ``fill_valid`` 1 each
   * - ``u_bank1`` to ``u_bank5``
     - 476, 743, 731, 399, 363
     - 0
     -
   * - ``u_bank6``, ``u_bank7``
     - 104, 51
     - 0
     -
   * - All
     - 3,406
     - 24
     -

The top's repair adds 2,811 hold buffers of its own (``hold<N>``, 227.4 um²), none of them on a
bank pin (2.2: 2,739, 221.7 um²). Taking the 24 out would raise the top's SLVT share by 1.001
times.

What was not checked
--------------------

* The E4 to E5 loss was read from the worst path of each release, not from every path.
* The SRAM pins were not timed without the 11 hold buffers, so the margin that the repair saw at
  those pins is not known, nor their cause. Way 1, whose clock arrives earlier than in 2.2, carries
  five of them.
* The padding was not split by stage, since the candidate build holds no clock tree stage
  database. The release run's build holds it.
* Only ``func`` was timed, and no TT corner (the power breakdown reads TT). ``shift`` was not
  timed.
* The flow's clock report reads the router's extraction, not the sign-off's.
* The slack without padding is the slack less the buffers' delays. Loads and slews without them
  were not timed again.
* The records were taken from the candidate build, not from the release run.
