rmc_top: closure at both levels
===============================

The top was open on one item, the paths from the reset pins to the AXI4-Lite ready and valid
outputs. The specification's limits now bound an asynchronous input by one period of the
slowest functional clock (``max_delay_ns = 1.778``), and the functional constraints bound each
reset pin by its own domain: ``rst_n`` at 889 ps, ``reg_rst_n`` at 1778 ps, and ``rst_n`` to the
two AXI4-Lite write readies, which it also holds low, at 1778 ps. ``set_false_path -hold``
stays on both pins. The shift mode times both pins as inputs against their clocks, so it needed
no change. Both rows of ``signoff/pending`` went once nothing failed under them.

Rebuilding the top (commit d058e98) moved the layout. Slack and flat timing then met, but
``make check-budgets`` missed the bank output hold budget at FF by 0.8 and 1.5 ps at
``u_bank6`` and ``u_bank7``, and the least setup margin at a bank input fell to +0.3 ps
(``u_bank0/upd_page[20]``)::

    FAIL u_bank6: worst hold margin -0.8 ps at u_bank6/res_entry[11] (mean edge 316.0 ps, 344 pins)
    FAIL u_bank7: worst hold margin -1.5 ps at u_bank7/res_entry[29] (mean edge 316.0 ps, 344 pins)

The cause was in the clock-tree step that pads early bank pins. It read each pin's arrival and
slack as pin properties, which take the worst over both corners, so the fast corner's hold
margins came out 20 ps too good at the far banks, and those pins got no buffer. The step now
reads each scene's own arrival and required times (commit 0d5a641). It also delays a bank's
clock by one or two buffers where the row taps' registers launch late into its input budget
(``u_bank0``, ``u_bank1``, ``u_bank5`` to ``u_bank7``), and pads pins to 20 ps above the hold
budget, because the placement estimate reads those short wires up to 14 ps slower than the
extraction does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (clean checkout at 37b5c13)
     - After (0d5a641)
   * - Top sign-off verdict
     - SIGNOFF OPEN, slack open
     - SIGNOFF PASS, 29 checks
   * - Top setup at SS, worst
     - -99.4 ps (``reg_rst_n`` to ``axi_awready``), +11.1 ps elsewhere
     - +42.1 ps (``rsp0_ready`` to ``u_egress0``)
   * - Top hold at FF
     - +6.5 ps
     - +10.7 ps
   * - Reset pin paths, least slack at SS
     - -99.4 ps
     - +67 ps (``rst_n`` to ``upd_ready``)
   * - Flat timing, func
     - -100.3 ps setup at SS
     - +25.3 ps setup at SS, +11.9 ps hold at FF
   * - Bank budgets, least margin
     - +5.9 ps setup, +2.1 ps hold
     - +21.7 ps setup, +4.8 ps hold
   * - Top cells at synthesis
     - 17,737
     - 17,618
   * - Top cell area
     - 4,923.2 um²
     - 4,940.0 um²
   * - Top power, workload at TT
     - 257.5 mW
     - 257.7 mW
   * - IR drop at the top
     - 1.68% (``VSS``)
     - 1.68% (``VSS``)
   * - Bank
     - SIGNOFF PASS, +31.1 ps, +12.5 ps
     - SIGNOFF PASS, unchanged

The sign-off runs at 0d5a641 (``signoff run signoff/rmc_bank.toml --record``, then the same for
``rmc_top``) ended::

    SIGNOFF PASS rmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing (``make rmc_top-flat-timing``) on the same layouts::

    flat_timing: worst setup 25.3 ps, worst hold 33.8 ps (build/rmc_top/reports/flat.func.SS.rpt.next)
    flat_timing: worst setup 209.8 ps, worst hold 11.9 ps (build/rmc_top/reports/flat.func.FF.rpt.next)
    flat_timing: worst setup 4570.8 ps, worst hold 33.8 ps (build/rmc_top/reports/flat.shift.SS.rpt.next)

No ECO stage was needed: the misses closed at their cause.

Mutants
-------

The top's draw left four survivors at the start. Three now fail the testbench; the draw and the
design are unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 22 (all)
     - ``rmc_miss_buffer.sv:346``, bit 18 of ``~grp_writing`` stuck at 1 in ``u_bank2``: group 18 may close before its fill's SRAM write
     - ``+test=update_race`` parks a miss in each of the 24 lowest group slots of every bank and lets the fills in one at a time while hits stream to the bank; a page must be read from the table once. Caught.
   * - 107 (control)
     - ``rmc_lookup.sv:285``, every SRAM write of ``u_bank3`` moves the victim pointer
     - ``+test=basic`` checks the victim choice after a fill into an empty way and an update that replace nothing. Caught.
   * - 110 (control)
     - ``rmc_dispatch.sv:296``, port 0's release turns always go to the lowest pending bank
     - ``+test=release_starve`` holds twelve parked requests in each of banks 7 and 0 for one port; the releases must alternate. Caught.
   * - 94 (control)
     - ``rmc_dispatch.sv:370``, bit 3 of the sweep wait count inverted
     - Survives. The changed count ends the wait after 7 cycles instead of 15, one cycle after the banks' sweep flag has already reached the dispatch, so the wait still lasts the whole 256-cycle sweep. A dump of every top-level output was equal to the RTL's over the ``invalidate_all`` and ``mixed`` runs. It is argued equivalent, not proved.

The sign-off command set mutant 5 aside (a clock gate's scan enable, a scan-mode change), proved
108 equivalent, and counts 13 (the register-domain reset synchronizer inverted) as caught by a
hang. The run at 0d5a641 reads::

    mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

At the bank (bench instance ``u_bank7``), three more checks in ``+test=update_burst`` answer
survivors 18 (an update of a page in way 2 that wrote no way), 99 (a merge that relinked a
request that was not the tail) and 103 (updates held until the fill queue emptied). A run of
the bank's mutation check alone at 213f6df caught 30 of 30 (1 set aside) and 16 of 20 control
mutants. Of the four control survivors, 101 (way 3's SRAM enable when the way is disabled
between its probe and its write) leaves the stray word to the way's sweep before any lookup can
read it, and 104 (``e5_lookup`` without reset) differs only in the first cycle of a reset that
the plan requires to last at least three. Both are argued unobservable at the ports, not proved.
105 and 108 are not analysed.

Not run or not closed
---------------------

* The lint warnings in ``rtl/rmc_pkg.sv`` (an unused local) stay: removing them would change the
  RTL after the freeze for no change in logic.
* The top's LEF has no overlap polygon, as ASAP7's technology LEF declares no ``OVERLAP`` layer;
  its obstructions now give the L and leave the notch free.
* The sign-off command's DRC ran on a sample of windows (265 of 1,325 at the top).
