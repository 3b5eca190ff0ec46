Release 2.2: where the power goes
=================================

This record breaks down the power of the signed-off 2.2 layouts on the workload run at TT, at
both levels and for the whole block, as the baseline of the 3.0 power and area recovery. It reads
the sign-off runs of a clean clone of commit 5c3e780 built by ``make signoff``
(``/var/cache/karakol/so22/repo/build``, runs ``signoff/rmc_bank`` and ``signoff/rmc_top-2.2``,
written between 06:04 and 06:42). That clone was later fast-forwarded to feed730 for the hand-off,
which wrote nothing into those two runs.

The sign-off's power check runs the workload on each final netlist, counts every pin's toggles
and time at 1 over the whole run (14,122 ``clk`` cycles at 800 ps), and computes the power in
OpenROAD's timer from the final database, the TT parasitics and the run's port loads. The top's
figure adds each bank instance at the bank's own figure, and the bank's adds the specification's
3 mW to each SRAM (``macro_mw.fakeram_256x64 = 3.0`` in the bank's limits). You can rebuild the
tables with::

   make power-breakdown POWER_BUILD=/var/cache/karakol/so22/repo/build
   make power-breakdown-bad POWER_BUILD=/var/cache/karakol/so22/repo/build

``make power-breakdown-json`` copies the figures of that run (``build/power22/breakdown.json``) to
``runs/power-2.2.json``, a generated file that the 3.0 comparison reads (run record "Release 3.0:
where the power goes").

``scripts/power_breakdown.tcl`` loads each run's own database, TT parasitics, ``power/ports.sdc``,
macro views and activity table in the same timer, with the typical cell libraries, and writes the
power of every instance. It then stops the activity of every pin off the clock nets, keeping its
duty, and computes again, so that what a register or SRAM still draws is the internal power of its
clock pin. It walks each clock from its port through buffers, inverters and clock gates, and
follows each hold buffer's chain to the cells that start and end it. ``scripts/power_breakdown.py``
checks every instance against the sign-off's own ``power/instances.tsv``, sorts the instances into
groups and units, and fails when the groups miss the sign-off's ``power_mw`` by more than
0.001 mW at either level or for the block, when a section of the timer's report is missing, or
when a line of it does not parse. The place-and-route tool named in ``tools/`` cannot read the
sign-off's database, so the breakdown uses the sign-off's own timer.

.. code-block:: text

   [power] rmc_bank: 55562 instances match the sign-off's table (largest difference 0 W)
   [power] rmc_bank: groups add up to 32.4272 mW against the sign-off's 32.4272 mW
   [power] rmc_top: 144791 instances match the sign-off's table (largest difference 0 W)
   [power] rmc_top: groups add up to 277.7222 mW against the sign-off's 277.7222 mW
   [power] block: 8 banks and the top add up to 277.7222 mW against the sign-off's 277.7222 mW
   [power] PASS: tables in build/power22/breakdown.txt

The sign-off's own lines for the top (``report.json``, check ``power``)::

   annotated: 100 % (at least 95), of 122138 pins
   total: 277.7 mW on the run test=workload, mode func, corner TT

Both timer runs annotate every cell pin (101,761 in the bank, 122,138 at the top). The timer takes
about 90 s for the bank and 105 s for the top on 4 threads, and the breakdown 10 s.

The block
---------

Each bank counts at its own run's 32.43 mW, as the sign-off counts it.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - SRAM clock pins
     - 32
     - 107.60
     - 38.7%
   * - SRAM other pins and leakage
     -
     - 4.48
     - 1.6%
   * - SRAM figure added by the sign-off (3 mW each)
     -
     - 96.00
     - 34.6%
   * - Clock buffers and inverters
     - 4,058
     - 18.80
     - 6.8%
   * - Clock gates
     - 1,015
     - 0.48
     - 0.2%
   * - Register clock pins
     - 51,008
     - 30.28
     - 10.9%
   * - Registers apart from their clock pins
     -
     - 5.50
     - 2.0%
   * - Combinational buffers and inverters
     - 57,097
     - 9.69
     - 3.5%
   * - Other combinational cells
     - 86,888
     - 3.19
     - 1.1%
   * - Hold buffers on macro pins
     - 3,422
     - 0.40
     - 0.1%
   * - Other hold buffers
     - 14,065
     - 0.61
     - 0.2%
   * - Spare cells
     - 6,149
     - 0.72
     - 0.3%
   * - Total
     - 223,734
     - 277.72
     - 100%

The clock network (tree, gates and register clock pins) draws 49.56 mW, 17.8%. Leakage is
4.46 mW in all, of which the SRAMs' 4.13 mW. The SRAMs take 208.1 mW, 75% of the block, and
96.0 mW of it is the specification's figure that the sign-off adds, not a result of the kit's
model. Step 2's SRAM clock gates can act on the 107.6 mW of clock-pin power alone.

By unit over the block, the four ways of the eight banks take 52.0 mW each, the miss buffers
20.6 mW (17.8 mW of it register clock pins), the banks' clock trees 15.0 mW, the lookups 5.3 mW,
the top's repair and port buffers 4.1 mW and the top's clock tree 3.8 mW. Every hub and spine unit
draws under 1.6 mW.

The bank
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um²)
     - Internal
     - Switching
     - Leakage
     - Total (mW)
   * - SRAM clock pins
     - 4
     - 2,809.0
     - 13.450
     -
     -
     - 13.450
   * - SRAM other pins and leakage
     -
     -
     - 0.023
     - 0.020
     - 0.516
     - 0.559
   * - SRAM figure added by the sign-off
     -
     -
     -
     -
     -
     - 12.000
   * - Clock buffers and inverters
     - 447
     - 66.6
     - 0.628
     - 1.232
     - 0.016
     - 1.875
   * - Clock gates
     - 120
     - 31.5
     - 0.052
     - 0.000
     - 0.000
     - 0.053
   * - Register clock pins
     - 5,519
     - 2,012.6
     - 3.021
     -
     -
     - 3.021
   * - Registers apart from their clock pins
     -
     -
     - 0.409
     - 0.080
     - 0.002
     - 0.491
   * - Combinational buffers and inverters
     - 5,090
     - 287.2
     - 0.072
     - 0.454
     - 0.003
     - 0.529
   * - Other combinational cells
     - 10,036
     - 1,265.1
     - 0.170
     - 0.141
     - 0.005
     - 0.317
   * - Hold buffers on SRAM pins
     - 2
     - 0.2
     - 0.000
     - 0.001
     - 0.000
     - 0.001
   * - Other hold buffers
     - 1,415
     - 108.5
     - 0.044
     - 0.011
     - 0.000
     - 0.056
   * - Spare cells
     - 650
     - 70.0
     - 0.076
     - 0.000
     - 0.000
     - 0.076
   * - Total
     - 23,283
     - 6,650.5
     - 17.946
     - 1.940
     - 0.541
     - 32.427

The clock network draws 4.95 mW, 15.3% of the bank. By unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Clock pins (mW)
     - Total (mW)
   * - ``g_way[0]`` to ``g_way[3]`` (SRAM and wrapper), each
     - 1 or 2
     - 0
     - 3.362
     - 6.50 (3.50 of the model, 3.00 added)
   * - ``u_miss_buffer``
     - 5,077
     - 4,957
     - 2.223
     - 2.577
   * - clock tree
     - 447
     - 0
     -
     - 1.875
   * - ``u_lookup``
     - 380
     - 380
     - 0.545
     - 0.665
   * - flattened gates
     - 13,002
     - 0
     -
     - 0.428
   * - repair and port buffers
     - 2,121
     - 0
     -
     - 0.418
   * - registers outside the units (bank pins)
     - 182
     - 182
     - 0.252
     - 0.321
   * - spare cells
     - 650
     - 0
     -
     - 0.076
   * - hold buffers
     - 1,417
     - 0
     -
     - 0.057

Synthesis keeps only the registers' names of ``u_lookup`` and ``u_miss_buffer``. Their gates are
flattened under names of their own, so the units' rows hold registers and clock gates, and their
combinational cells stand in the flattened row.

The top
-------

The top's own cells draw 18.30 mW (5,241.3 um² of cells) beside the eight banks' 259.42 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um²)
     - Internal
     - Switching
     - Leakage
     - Total (mW)
   * - Clock buffers and inverters
     - 482
     - 83.5
     - 1.371
     - 2.408
     - 0.018
     - 3.797
   * - Clock gates
     - 55
     - 14.4
     - 0.049
     - 0.005
     - 0.002
     - 0.056
   * - Register clock pins
     - 6,856
     - 2,499.1
     - 6.111
     -
     -
     - 6.111
   * - Registers apart from their clock pins
     -
     -
     - 1.291
     - 0.276
     - 0.002
     - 1.570
   * - Combinational buffers and inverters
     - 16,377
     - 1,261.5
     - 1.584
     - 3.778
     - 0.094
     - 5.456
   * - Other combinational cells
     - 6,600
     - 810.2
     - 0.352
     - 0.289
     - 0.012
     - 0.653
   * - Hold buffers on the banks' pins
     - 3,406
     - 248.3
     - 0.211
     - 0.182
     - 0.000
     - 0.394
   * - Other hold buffers
     - 2,745
     - 222.2
     - 0.125
     - 0.033
     - 0.000
     - 0.158
   * - Spare cells
     - 949
     - 102.2
     - 0.110
     - 0.000
     - 0.000
     - 0.110
   * - Eight banks at 32.427 mW
     - 8
     -
     -
     -
     -
     - 259.418
   * - Total
     - 37,478
     -
     - 11.205
     - 6.971
     - 0.128
     - 277.722

The top's clock network draws 9.96 mW. By unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Clock pins (mW)
     - Total (mW)
   * - repair and port buffers (spine repeaters among them)
     - 8,813
     - 0
     -
     - 4.079
   * - clock tree
     - 482
     - 0
     -
     - 3.797
   * - ``u_row3``, ``u_row2``, ``u_row0``, ``u_row1``
     - 2,378, 1,743, 1,796, 1,527
     - 527 each
     - 0.747 each
     - 1.556, 1.212, 1.155, 1.062
   * - ``u_table_port``
     - 525
     - 525
     - 0.732
     - 0.803
   * - ``u_regs``
     - 615
     - 598
     - 0.718
     - 0.762
   * - ``u_update_port``
     - 2,843
     - 472
     - 0.672
     - 0.711
   * - flattened gates
     - 6,429
     - 0
     -
     - 0.626
   * - ``u_egress0``, ``u_egress1``
     - 1,368 each
     - 1,343 each
     - 0.255 each
     - 0.581, 0.584
   * - ``u_dispatch``
     - 219
     - 219
     - 0.310
     - 0.409
   * - hold buffers on the banks' pins, other hold buffers
     - 3,406, 2,745
     - 0
     -
     - 0.394, 0.158
   * - ``u_ingress0``, ``u_ingress1``
     - 107 each
     - 105 each
     - 0.063 each
     - 0.125 each
   * - spare cells
     - 949
     - 0
     -
     - 0.110
   * - registers outside the units, ``u_core_reset``, ``u_reg_reset``
     - 32, 11, 7
     - 32, 4, 2
     - 0.056
     - 0.056

The spine rows and the update port are kept through synthesis, so their rows hold their gates
too. The other units' gates stand in the flattened row, as in the bank.

SRAMs against the specification's figure
----------------------------------------

The kit's model charges 1.345 pJ at each edge of the SRAM's clock pin whatever ``ce`` is, which
at 2.5 G edges a second is 3.362 mW for every SRAM.

.. list-table::
   :header-rows: 1

   * - SRAM (``rmc_bank``)
     - Clock pin
     - Other pins
     - Leakage
     - Model
     - Against 3 mW
     - Counted by the sign-off
   * - ``g_way[0].u_sram.u_ram``
     - 3.362
     - 0.017
     - 0.129
     - 3.508
     - 117%
     - 6.508
   * - ``g_way[1].u_sram.u_ram``
     - 3.362
     - 0.013
     - 0.129
     - 3.504
     - 117%
     - 6.504
   * - ``g_way[2].u_sram.u_ram``
     - 3.362
     - 0.008
     - 0.129
     - 3.499
     - 117%
     - 6.499
   * - ``g_way[3].u_sram.u_ram``
     - 3.362
     - 0.006
     - 0.129
     - 3.497
     - 117%
     - 6.497

Each SRAM's model draws about 0.5 mW more than the specification's 3 mW, and the sign-off counts
both, 6.5 mW for each SRAM. These SRAM figures are estimates, since the model is a typical-only
abstract.

Duty of the enables
-------------------

Duty is the fraction of the run's time at 1, and toggles are counted per ``clk`` cycle. The SRAM
pins come from the bank's run (``u_bank7`` in the top's testbench). The top's run simulates the
banks from their RTL, so it has no SRAM pins.

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``ce_in`` duty, toggles
     - ``we_in`` duty, toggles
   * - ``g_way[0]``
     - 0.2534, 0.320
     - 0.0434, 0.049
   * - ``g_way[1]``
     - 0.2455, 0.307
     - 0.0434, 0.049
   * - ``g_way[2]``
     - 0.2420, 0.305
     - 0.0434, 0.049
   * - ``g_way[3]``
     - 0.2400, 0.304
     - 0.0434, 0.049

``we_in`` is the same net at all four SRAMs, and ``ce_in`` selects the way. If each SRAM were
clocked only while its ``ce_in`` is 1, its clock pin would draw about a quarter of 3.362 mW. On
this run that saves about 10.1 mW in a bank and 81 mW in the block, before the gates' own power.

.. list-table::
   :header-rows: 1

   * - Clock gates
     - Count
     - ``ENA`` duty, least, mean and most
     - Cycles passed
   * - bank ``u_miss_buffer.g_group[*].u_entry_gate``
     - 40
     - 0.0010, 0.0016, 0.0026
     - 0.0016
   * - bank ``u_miss_buffer.g_group[*].u_page_gate``
     - 40
     - 0.0010, 0.0059, 0.0195
     - 0.0059
   * - bank ``u_miss_buffer.g_request[*].u_gate``
     - 40
     - 0.0010, 0.0059, 0.0195
     - 0.0059
   * - top ``u_egress*.g_rspq[*].u_gate``
     - 32
     - 0.0000, 0.042, 0.681
     - 0.042
   * - top ``u_egress*.g_relq[*].u_gate``
     - 16
     - 0.0120, 0.0122, 0.0124
     - 0.0122
   * - top ``u_egress*.u_out_gate``
     - 2
     - 1.0000 (no toggle)
     - 1.0000
   * - top ``u_ingress*.u_head_gate``
     - 2
     - 0.777, 0.778, 0.779
     - 0.778
   * - top ``u_ingress*.u_second_gate``
     - 2
     - 0.056, 0.061, 0.065
     - 0.061
   * - top ``u_regs.u_config_gate``
     - 1
     - 0.0013
     - 0.0013

"Cycles passed" is the gated clock's toggles over the gate's clock, and matches the enable's duty
at every gate. Each gate is listed in ``build/power22/rmc_bank.gates.tsv`` and
``rmc_top.gates.tsv``. The two egress output gates never close on this run.

From the top's run, each bank's ``lkp_valid`` is at 1 for 0.190 to 0.197 of the time
(``u_bank7`` 0.196), ``fill_valid`` 0.021 to 0.024 and ``upd_valid`` 0.0006 to 0.0015. The banks
are loaded within 3% of ``u_bank7``, whose run stands for all eight in the block's figure. These
duties cover the whole run with its warm-up and drain: 21,951 lookups in 14,122 cycles are 0.194 a
bank and cycle, while the workload's window runs at 0.233.

Registers on the ungated clocks
-------------------------------

A register behind a clock gate draws almost nothing at its clock pin on this run. The clock pins
on the ungated clocks are where step 2's register gating can act. "With enable" counts the ungated
registers that synthesis mapped from an enabled register type (``$_DFFE_``, ``$_SDFFE_`` and
``$_SDFFCE_`` in their names). "Changes" is their mean output toggles per cycle, which is a lower
bound on how often they are enabled.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gated, clock pins (mW)
     - Ungated, clock pins (mW)
     - With enable, clock pins (mW)
     - Changes
   * - bank ``u_miss_buffer``
     - 4,957
     - 3,440, 0.021
     - 1,517, 2.203
     - 1,239, 1.787
     - 0.0017
   * - bank ``u_lookup``
     - 380
     - 0
     - 380, 0.545
     - 39, 0.058
     - 0.0079
   * - bank pin registers
     - 182
     - 0
     - 182, 0.252
     - 0
     -
   * - top ``u_row0`` to ``u_row3``, each
     - 527
     - 0
     - 527, 0.747
     - 0
     -
   * - top ``u_table_port``
     - 525
     - 0
     - 525, 0.732
     - 434, 0.600
     - 0.048
   * - top ``u_regs``
     - 598
     - 70, 0.000
     - 528, 0.718
     - 95, 0.082
     - 0.0026
   * - top ``u_update_port``
     - 472
     - 0
     - 472, 0.672
     - 383, 0.541
     - 0.0018
   * - top ``u_dispatch``
     - 219
     - 0
     - 219, 0.310
     - 24, 0.034
     - 0.048
   * - top ``u_egress0``, ``u_egress1``, each
     - 1,343
     - 1,303, 0.196
     - 40, 0.059
     - 14, 0.020
     - 0.024
   * - top ``u_ingress0``, ``u_ingress1``, each
     - 105
     - 102, 0.059
     - 3, 0.004
     - 0
     -

The miss buffer's 1,239 enabled registers on the ungated clock draw 1.79 mW in each bank, 14.3 mW
over the block, and change in 0.17% of cycles. The spine rows' registers load in every cycle and
have no enable.

Hold buffers on the banks' pins
-------------------------------

The top's flow holds back each bank pin that changes too early at FF with ``dont_touch``
``BUFx2`` buffers beside the pin, named ``bank_output_hold*`` on a bank's outputs and
``bank_input_hold*`` on its inputs, three rounds at most, once at the clock tree and once on the
global routes. The breakdown finds them by name, and checks by their chains that each starts at a
bank output or ends at a bank input. The router's own hold repair names its buffers ``hold*``; none
of those at the top joins a bank pin.

.. list-table::
   :header-rows: 1

   * - Bank
     - On outputs
     - On inputs
     - Area (um²)
     - Power (mW)
   * - ``u_bank0``
     - 539
     - 0
     - 39.29
     - 0.055
   * - ``u_bank1``
     - 476
     - 0
     - 34.70
     - 0.056
   * - ``u_bank2``
     - 743
     - 0
     - 54.16
     - 0.069
   * - ``u_bank3``
     - 731
     - 0
     - 53.29
     - 0.076
   * - ``u_bank4``
     - 399
     - 0
     - 29.09
     - 0.043
   * - ``u_bank5``
     - 363
     - 0
     - 26.46
     - 0.041
   * - ``u_bank6``
     - 87
     - 17
     - 7.58
     - 0.032
   * - ``u_bank7``
     - 49
     - 2
     - 3.72
     - 0.022
   * - Total
     - 3,387
     - 19
     - 248.30
     - 0.394

Nearly all of them sit between a bank's outputs and the row taps' return registers, on the
result (``res_entry`` 705, ``res_tag`` 283, ``res_opcode`` 159), release (``rel_entry`` 791,
``rel_tag`` 296, ``rel_opcode`` 172), table request (``treq_page`` 484) and parity-error
(``perr_set`` 199) buses. The 19 on inputs are on ``lkp_page``, ``upd_entry`` and a few single
pins of the two top banks. The counts agree with the flow's own lines for every bank, for
example::

   cts.log:   [rmc_top] u_bank2: 446 output and 0 input hold buffers; hold margins 3.0 ps (outputs) and 49.3 ps (inputs) at the fast corner
   route.log: [rmc_top] u_bank2: 297 output and 0 input hold buffers; hold margins 19.2 ps (outputs) and 53.9 ps (inputs) at the fast corner

The clock-tree stage added 2,405 on outputs and 19 on inputs, and the route stage 982 more on
outputs. The 982 buffers that "Release 2.1 base: spare groups, the revision field and closure at
800 ps" reports for its second build are therefore the route stage's share alone, and the buffers
stand on the banks' outputs, not on their inputs. Together they take 248.3 um², 4.7% of
the top's cell area, and draw 0.39 mW. The top's other 2,745 hold buffers (2,739 of the repair's
and 6 at the reset synchronizers) join registers of the hub and spine: 1,708 from a register to a
register, 652 from logic to a register, 133 from input ports (the table's fill data and the
request fields among them) and 124 from a register to logic. Inside each bank, of its 1,417
``hold*`` buffers, 964 stand between registers, 431 on paths from the bank's input ports to its
registers, 20 on other paths through logic, and 2 on SRAM pins (``ce_in`` and one ``wd_in`` bit of
``g_way[3]``).

The bad cases
-------------

``make power-breakdown-bad`` writes three bad inputs with ``tests/cases/power_bad_report.py`` and
passes only when the breakdown stops on each with its own reason:

.. code-block:: text

   power_breakdown: FAIL: build/power22/cases/no_activity.power.txt: section [activity] is missing
   case missing_section: failed as it should
   power_breakdown: FAIL: build/power22/cases/bad_number.power.txt:12: internal_w is not a number: 'n/a'
   case bad_number: failed as it should
   power_breakdown: FAIL: rmc_bank: the groups add up to 32.4272 mW, the sign-off reads 33.4272 mW (tolerance 0.001 mW)
   case raised_total: failed as it should

What is not covered
-------------------

- Each bank counts at ``u_bank7``'s activity, as the sign-off counts it. The top's run gives the
  other banks' inputs, not their power.
- The activity is counted without cell delays, so glitch power is left out, and it covers the
  whole run, warm-up and drain included.
- Gates that synthesis flattened are not given to a unit. Following each gate to the registers it
  feeds would place them, and was not done.
- One bank register (of 5,519) draws less in all than at its clock pin, because the kit's tables
  hold some negative internal energies. Its other pins then count slightly below zero, and the sum
  stays exact.
- Hold buffers are found by their names. A buffer of another name that the repair placed for hold
  would be counted as a combinational buffer.
- The SRAM and clock-pin figures rest on the typical-only SRAM model and are estimates.
