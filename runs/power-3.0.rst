Release 3.0: where the power goes
=================================

This record breaks down the power of the release 3.0 layouts on the workload run at TT, at both
levels and for the whole block, and puts each figure beside release 2.2 (run record "Release 2.2:
where the power goes"). It is the release run's: ``make signoff`` with ``SIGNOFF_RECORD=1`` in a
clean clone of commit e6997fc, whose sign-off runs ``signoff/rmc_bank`` and ``signoff/rmc_top``
both read SIGNOFF PASS, runs as its last steps::

   make power-breakdown-30
   make power-breakdown-30-bad

on its own build, and writes the tables to ``build/power30/compare.txt`` and ``breakdown.txt``
and every figure to ``breakdown.json``. The 2.2 figures come from ``runs/power-2.2.json``, which
``make power-breakdown-json`` writes from the 2.2 breakdown, so the 3.0 command needs no 2.2
build. Both levels match the sign-off instance by instance, and the groups add up to the
sign-off's ``power_mw`` at each level and for the block:

.. code-block:: text

   [power] rmc_bank: 52974 instances match the sign-off's table (largest difference 0 W)
   [power] rmc_bank: groups add up to 20.2384 mW against the sign-off's 20.2384 mW
   [power] rmc_top: 142706 instances match the sign-off's table (largest difference 0 W)
   [power] rmc_top: groups add up to 178.0459 mW against the sign-off's 178.0459 mW
   [power] rmc_bank: SRAM clock gates g_way[0].u_sram.u_clock_gate.u_icg, g_way[1].u_sram.u_clock_gate.u_icg, ...
   [power] block: 8 banks and the top add up to 178.0459 mW against the sign-off's 178.0459 mW
   [power] compare: 3.0 saves 12.189 mW a bank and 99.676 mW in the block against 2.2

An earlier version of this record read the candidate layouts of commit c305b3e, which synthesis
had built without port budgets (Karakol-RMC release notes, "Candidate and release layouts"). The
candidate drew 20.30 mW a bank and 178.87 mW in the block, and its clock gates saved what they
save here to within 0.01 mW.

How the tables are made
-----------------------

The breakdown is the one of release 2.2, with the SRAM clock gates added. The clock walk goes
through every clock gate, so each SRAM clock pin is found behind its own gate
(``g_way[N].u_sram.u_clock_gate.u_icg``), and each clock buffer is tagged with the gate in front
of it. The 3.0 breakdown fails unless every SRAM is clocked through a gate of its own
(``--sram-gates``). Each SRAM row gives its clock pin's power, the share of clock edges that reach
the pin, its ``ce`` duty, the gate's enable duty and the power of the gate and of the buffers
behind it. ``scripts/power_breakdown.py compare`` then puts 3.0 beside 2.2 by group and by unit,
and each saving beside the saving that the 2.2 breakdown models. It fails when a figure that it
needs is missing from either file, and when the 2.2 file models another saving than the 3.0 goals
rest on (10.1, 1.8, 1.2 and 0.4 mW, to 0.1 mW).

Against release 2.2
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - 2.2 (mW)
     - 3.0 (mW)
     - Saving (mW)
     - Goal (mW)
   * - ``rmc_bank``
     - 32.43
     - 20.24
     - 12.19
     - at most 22.3, met
   * - ``rmc_top``, its own cells
     - 18.31
     - 16.14
     - 2.17
     -
   * - block (``rmc_top``)
     - 277.72
     - 178.05
     - 99.68
     - at most 195.5, met

Each saving of step 2 beside the one that the 2.2 breakdown models. A unit's measured saving is
the change of its total, its own clock gates and the buffers behind them included. The goals
take 85% of the model.

.. list-table::
   :header-rows: 1

   * - Change
     - Modelled (mW)
     - Measured (mW)
     - Measured over modelled
   * - SRAM clock gates, a bank
     - 10.15 (``ce`` duty 0.24 to 0.25)
     - 10.12
     - 1.00
   * - Miss buffer register gates, a bank
     - 1.79 (1,239 enabled registers)
     - 1.44
     - 0.81
   * - Top's table port, update port and registers
     - 1.22
     - 0.98
     - 0.80
   * - Hold buffers on the banks' pins
     - 0.39
     - 0.34
     - 0.87
   * - The bank, both changes
     - 11.94
     - 11.56 (12.19 in all)
     - 0.97
   * - The block, eight banks and the top
     - 97.12
     - 93.84 (99.68 in all)
     - 0.97

Beyond the modelled changes, each bank's clock tree draws 0.51 mW less, though it holds 476
buffers against 447, because the gated registers and SRAMs no longer load it on every edge. The
bank's other hold buffers draw 0.04 mW more, and the top's clock tree 0.49 mW less.

The block
---------

Each bank counts at its own run's 20.24 mW, as the sign-off counts it.

.. list-table::
   :header-rows: 1

   * - Group
     - 2.2 (mW)
     - 3.0 (mW)
     - Saving (mW)
   * - SRAM clock pins
     - 107.60
     - 26.38
     - 81.21
   * - SRAM other pins and leakage
     - 4.48
     - 4.47
     - 0.00
   * - SRAM figure added by the sign-off (3 mW each)
     - 96.00
     - 96.00
     - 0
   * - Clock buffers and inverters
     - 18.80
     - 14.26
     - 4.55
   * - Clock gates
     - 0.48
     - 0.72
     - −0.24
   * - Register clock pins
     - 30.28
     - 16.64
     - 13.64
   * - Registers apart from their clock pins
     - 5.50
     - 5.59
     - −0.09
   * - Combinational buffers and inverters
     - 9.69
     - 9.08
     - 0.61
   * - Other combinational cells
     - 3.19
     - 3.28
     - −0.10
   * - Hold buffers on macro pins
     - 0.40
     - 0.07
     - 0.33
   * - Other hold buffers
     - 0.61
     - 0.87
     - −0.26
   * - Spare cells
     - 0.72
     - 0.69
     - 0.02
   * - Total
     - 277.72
     - 178.05
     - 99.68

The clock network (tree, gates and register clock pins) draws 31.6 mW against 49.6 mW. The SRAMs
take 126.9 mW, 71% of the block, and 96.0 mW of it is the specification's figure that the
sign-off adds.

The bank
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, gated in 2.2 and 3.0
     - Clock pins (mW), 2.2 and 3.0
     - Total (mW), 2.2 and 3.0
   * - ``g_way[0]`` to ``g_way[3]`` (SRAM, its gate and wrapper), each
     - 0
     - 3.362, 0.807 to 0.852
     - 6.50, 3.94 to 4.00
   * - ``u_miss_buffer``
     - 3,440 and 4,681 of 4,957
     - 2.223, 0.650
     - 2.577, 1.032
   * - clock tree
     -
     -
     - 1.875, 1.369
   * - ``u_lookup``
     - none of 380
     - 0.545, 0.545
     - 0.665, 0.668
   * - registers outside the units (bank pins)
     - none of 182
     - 0.252, 0.253
     - 0.321, 0.322
   * - hold buffers
     -
     -
     - 0.057, 0.097

The miss buffer keeps 276 registers on the ungated clock, 4 of them with an enable (2.2: 1,517
and 1,239). The lookup's 39 enabled registers (0.058 mW) stay ungated.

SRAM clocks
-----------

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``ce`` duty
     - Edges passed
     - Clock pin, 2.2 and 3.0 (mW)
     - Gate and its buffers (mW)
     - Saving, modelled and measured (mW)
   * - ``g_way[0]``
     - 0.2534
     - 0.2534
     - 3.362, 0.852
     - 0.007
     - 2.510, 2.503
   * - ``g_way[1]``
     - 0.2455
     - 0.2455
     - 3.362, 0.825
     - 0.007
     - 2.537, 2.530
   * - ``g_way[2]``
     - 0.2420
     - 0.2420
     - 3.362, 0.814
     - 0.007
     - 2.549, 2.542
   * - ``g_way[3]``
     - 0.2400
     - 0.2400
     - 3.362, 0.807
     - 0.007
     - 2.556, 2.549

Each gate passes exactly the cycles in which its ``ce`` is 1, and the clock pin draws the model's
1.345 pJ on each edge that reaches it. The ``ce`` and ``we`` duties are those of 2.2, since the
function is unchanged. The gate itself draws 1 µW and the clock buffer behind it 6 µW.

This saving is that of the kit's SRAM model, which charges its clock pin on every edge whatever
``ce`` is. A compiled SRAM that gates its own clock when it is deselected draws less than this
model in those cycles, so the saving on silicon is smaller. The SRAM figures rest on the
typical-only SRAM model and are estimates.

New clock gates
---------------

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Enable duty (cycles passed), least to most
     - Clock pins behind
     - Gates and their buffers (mW)
   * - bank ``g_way[*].u_sram.u_clock_gate``
     - 4
     - 0.2400 to 0.2534
     - 4
     - 0.029
   * - bank ``u_miss_buffer.g_link[*].u_link_gate``
     - 40
     - 0.0010 to 0.0012
     - 240
     - 0.021
   * - bank ``u_miss_buffer.u_group_flag_gate``, ``u_request_flag_gate``
     - 2
     - 0.3615, 0.2832
     - 240, 160
     - 0.060, 0.034
   * - bank ``u_miss_buffer.u_fill_queue_gate``, ``u_update_queue_gate``
     - 2
     - 0.0481, 0.0025
     - 247, 247
     - 0.009, 0.001
   * - bank ``u_miss_buffer.u_match_gate``, ``u_result_gate``, ``u_service_entry_gate``, ``u_service_page_gate``
     - 4
     - 0.0244 to 0.0253
     - 40, 7, 31, 29
     - 0.005
   * - top ``u_table_port.g_slot[*].u_slot_gate``
     - 8
     - 0.0225 to 0.0226
     - 232
     - 0.012
   * - top ``u_table_port.u_head_gate``, ``u_accept_gate``, ``u_issue_gate``
     - 3
     - 0.3024, 0.1803, 0.1803
     - 70, 60, 63
     - 0.039
   * - top ``u_update_port/u_accept_gate``, ``u_issue_gate``, ``u_pointer_gate``
     - 3
     - 0.0081, 0.0081, 0.0091
     - 128, 191, 16
     - 0.005
   * - top ``u_regs.u_read_gate``, ``u_write_gate``, ``u_capture_gate``
     - 3
     - 0.0967, 0.0006, 0.0000
     - 32, 46, 13
     - 0.003

At every gate the cycles passed equal the enable's duty. ``u_regs.u_capture_gate`` never opens on
this run. Each gate is listed in ``build/power30/rmc_bank.gates.tsv`` and ``rmc_top.gates.tsv``,
and ``build/power30/compare.txt`` lists every new gate on its own.

At the top, the table port keeps 100 registers on the ungated clock (9 with an enable), the update
port 137 (48), and the register file 437 (4). The spine rows' 2,112 registers and the dispatch's
219 load in every cycle or nearly so and stay ungated.

Hold buffers on the banks' pins
-------------------------------

The top holds 348 hold buffers on the banks' pins, 26.10 µm² and 0.050 mW, against 3,406 in 2.2
(248.30 µm², 0.394 mW), 3,387 of them on outputs. 197 of them are the padding rule's
(``bank_output_hold`` and ``bank_input_hold``): 145 on outputs of ``u_bank3``, 4 on outputs of
``u_bank1``, 41 on inputs of ``u_bank6`` and 7 on inputs of ``u_bank7``. The other 151 are the
top's own hold repair (``hold<N>``), all on outputs: 64 of ``u_bank3``, 33 of ``u_bank0``, 27 of
``u_bank1``, 21 of ``u_bank2``, 4 of ``u_bank4`` and 2 of ``u_bank5``. In 2.2 and in the
candidate every hold buffer on a bank pin was the padding rule's.

.. list-table:: Hold buffers on the banks' pins, 2.2 and 3.0
   :header-rows: 1

   * - Bank and side
     - 2.2
     - 3.0
     - 3.0, µm² and mW
   * - ``u_bank0`` outputs
     - 539
     - 33
     - 2.67, 0.001
   * - ``u_bank1`` outputs
     - 476
     - 31
     - 2.41, 0.003
   * - ``u_bank2`` outputs
     - 743
     - 21
     - 1.56, 0.001
   * - ``u_bank3`` outputs
     - 731
     - 209
     - 15.53, 0.031
   * - ``u_bank4`` outputs
     - 399
     - 4
     - 0.29, 0.000
   * - ``u_bank5`` outputs
     - 363
     - 2
     - 0.15, 0.000
   * - ``u_bank6`` inputs, outputs
     - 17, 87
     - 41, 0
     - 2.99, 0.012
   * - ``u_bank7`` inputs, outputs
     - 2, 49
     - 7, 0
     - 0.51, 0.002
   * - All
     - 3,406
     - 348
     - 26.10, 0.050

By bus, ``rel_entry`` carries 121 of them, ``res_entry`` 40, ``rel_tag`` 37, ``perr_set`` 27 and
``rel_opcode`` 26. The bank's outputs are held inside the bank as well: its hold repair placed 178
buffers between logic and its output ports (14.20 µm², 0.038 mW a bank), where 2.2 had none,
because the bank's output budget now promises 45 ps of clock-to-output. Its other hold buffers
number 1,232, and 5 stand on SRAM pins (2.2: 2), all on ``ce_in``: 2 on way 0 and one on each
other way.

The bad cases
-------------

``make power-breakdown-30-bad`` runs the three cases of 2.2 on the 3.0 reports and three of its
own, and passes only when each stops for its own reason:

.. code-block:: text

   case missing_section: failed as it should
   case bad_number: failed as it should
   case raised_total: failed as it should
   power_breakdown: FAIL: rmc_bank: the clock pin of SRAM g_way[0].u_sram.u_ram is behind no clock gate
   case ungated_sram: failed as it should
   power_breakdown: FAIL: the 2.2 breakdown has no figure levels / rmc_bank / srams
   case missing_figure: failed as it should
   power_breakdown: FAIL: the 2.2 breakdown models 0.800 mW for padding, where the goals rest on 0.4 mW
   case other_model: failed as it should

The ungated SRAM case marks the first SRAM clock pin in the timer's list of clock sinks, whose
order changes from run to run: way 0 here, way 1 in the candidate's run.

The tools were first run on the step 1 trial of the 3.0 sources (``/var/cache/karakol/so30``,
commit ebc1d3f), which has no SRAM gate. There the bank reads 32.43 mW, exactly 2.2's, the block
277.79 mW, and the ``--sram-gates`` check fails on its first SRAM.

What is not covered
-------------------

- Each bank counts at ``u_bank7``'s activity, as the sign-off counts it.
- The activity is counted without cell delays, so glitch power is left out, and it covers the
  whole run, warm-up and drain included.
- The measured saving of a unit is the change of its own cells and of the tree behind its gates.
  The change of the shared clock tree above the gates (0.51 mW a bank) is not given to a unit.
- Gates that synthesis flattened are not given to a unit, as in 2.2.
- Hold buffers are found by their names, and the padding rule's by theirs.
