Release 2.0 timing closure
==========================

Release 2.0 runs ``clk`` at 800 ps and ``reg_clk`` at 1,600 ps with every other limit unchanged
in absolute units. Both levels were built from synthesis at 800 ps from the first run. Five
builds of both levels took the design from a top that missed by 16 ps to both levels, the bank
budgets in all eight places and flat timing met. No RTL was changed for timing: every path that
missed was answered in the layout.

The slack figures below are the sign-off command's (``signoff run ... --only slack,electrical``),
worst at SS in ``func`` for setup and at FF for hold, unless a line says it is the flow's own
estimate.

Placed timing at 800 ps
-----------------------

The plan names the paths that its review expected to miss at 800 ps. ``make LEVEL-named-paths
NAMED_STAGE=place`` reports each on the placed level at SS, with ideal clocks, scan flops, clock
gates, OCV and uncertainty. On the final working build (commit 4c0feab), in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - 1.1 at 889 (sign-off)
     - 2.0 placed
     - 2.0 routed (flow, extracted)
   * - Bank, worst register path
     - +31.1
     - +47.8
     - +35.1
   * - Bank, SRAM read to E5
     - +108
     - +56.4
     - +56.3
   * - ``rsp0_ready`` into the response egress
     - +42.1
     - +44.8
     - +50.5
   * - Core reset's lead gate
     - +43.8
     - +83.4
     - +76.3
   * - ``rst_n`` to ``upd_ready``
     - +67
     - +57.4
     - +81.6
   * - E1 to E2 at row 3
     - +194
     - +159.7
     - +101.3
   * - E7 to E8, the spine return
     - +113
     - +83.0
     - +87.8

The routing repair's SLVT swaps took most of the 89 ps that the review expected to lose. A
placed path of the top is timed with ideal clocks, so the clock gates' early edge, which
decided the first builds, shows only after the tree.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Bank setup / hold
     - Top setup / hold
     - Flat (func, SS)
   * - 1
     - 800 ps constraints, SLVT in the layout's repair, bank budgets 370/340 ps
     - +38.2 / +12.9
     - -16.2 / -0.1 (and one slew over the limit)
     - -10.9
   * - 2 (c44e649)
     - Top clock gates as SLVT, ``repair_design`` on the global routes, a third hold buffer
       before each reset synchronizer
     - not run
     - -19.9 / +1.1
     - not run
   * - 3 (c44e649 with SLVT clock buffers)
     - SLVT clock buffers at both levels
     - +39.1 / +10.8
     - +40.1 / +6.9
     - +24.3
   * - 4
     - Bank budgets 440 ps for the update and scan inputs
     - +41.4 / +12.3
     - +22.8 / +11.8
     - not run, budgets missed by 13.9 ps
   * - 5 (4c0feab)
     - Bank budgets by pin group from the top's use in all eight places
     - +43.3 / +11.7
     - +25.1 / +12.5
     - +13.1

Build 1 missed at the top only. Its worst path ran from ``rsp0_ready`` to the enable of the
response register's clock gate in ``u_egress0``. The gate took its edge at 365 ps, 240 ps before
the registers' mean arrival from which the port's input budget counts, and its RVT setup was
65 ps::

    Startpoint: rsp0_ready (input port clocked by clk)
    Endpoint: u_egress0.u_out_gate.u_icg (rising clock gating-check end-point clocked by clk)
      1079.3   data arrival time
      -65.1    library setup time
        -6.6   slack (VIOLATED)        (flow, extracted; sign-off -16.2)

An SLVT gate of the same footprint has about 35 ps of setup, so build 2 places all 55 clock
gates of the top as SLVT. It also repaired slew on the global routes, since a scan wire had
reached 342 ps against the 320 ps limit after detailed routing, and held back both reset
synchronizers' first stages by a third buffer, since ``reg_rst_n`` missed shift-mode hold at FF
by 0.1 ps with two.

Build 2 then missed on ``upd_valid`` into ``u_update_port.sequence_q`` (-19.9 ps). The update
port stands at the north end of the spine. Its registers took the clock 77 ps before the mean at
SS but 36 ps after it at FF, since their branch is mostly wire, and hold repair padded the path
with four buffers. The RVT tree reached 580 ps of mean insertion. With SLVT clock buffers (build
3) the mean fell to 380 ps in the flow's estimate, the spread between the corners with it, and
every path of the top met. The bank's tree fell from 245 to 199 ps.

The shorter tree moved the top's use of the bank's port budgets. At 370/340 ps (build 3) the
top used up to 411 ps into the update inputs of ``u_bank1`` (the update port drives every bank
from the north end) and 424 ps from the scan outputs of ``u_bank7``. With 440 ps for those pins
(build 4) it used 454 ps into the update inputs of ``u_bank0`` and 344 ps from ``treq_valid`` of
``u_bank4``. Build 5 gives the budgets by pin group, read from the top's use in all eight places,
and leaves the rest inside the bank:

.. list-table::
   :header-rows: 1

   * - Bank pins
     - Input (ps)
     - Output (ps)
   * - Update inputs (``upd_valid``, ``upd_page``, ``upd_entry``) and scan pins
     - 480
     - 440
   * - Table requests (``treq_*``)
     - 370
     - 380
   * - Way mask
     - 400
     - not an output
   * - Every other pin
     - 370
     - 340

The scan pins carry data only in shift mode, which times them at 10 ns. ``make check-budgets``
on build 5 passes all eight banks in both modes at both corners.

Clock insertion
---------------

``make LEVEL-clock-report`` gives the rising-edge arrival of each group of clock pins on the
extracted level, one corner at a time. Build 5, in ps:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Group
     - Pins
     - Min
     - Mean
     - Max
     - Skew
   * - ``rmc_top``, SS
     - Port registers
     - 821
     - 380.2
     - 393.9
     - 408.0
     - 27.8
   * - ``rmc_top``, SS
     - Row taps
     - 2,108
     - 389.9
     - 397.2
     - 402.5
     - 12.6
   * - ``rmc_top``, SS
     - Bank clock pins
     - 8
     - 207.1
     - 227.3
     - 268.5
     - 61.4
   * - ``rmc_top``, FF
     - Port registers
     - 821
     - 214.0
     - 254.6
     - 268.6
     - 54.6
   * - ``rmc_top``, FF
     - Row taps
     - 2,108
     - 253.4
     - 261.6
     - 270.2
     - 16.9
   * - ``rmc_top``, FF
     - Bank clock pins
     - 8
     - 138.2
     - 153.3
     - 180.6
     - 42.4
   * - ``rmc_bank``, SS
     - Registers and SRAMs
     - 5,523
     - 187.0
     - 198.6
     - 207.7
     - 20.8
   * - ``rmc_bank``, FF
     - Registers and SRAMs
     - 5,523
     - 113.3
     - 119.9
     - 128.1
     - 14.9

The bank clock pins spread by 61 ps because the top delays each bank's clock pin until the
bank's registers meet the row taps, which the budgets need.

Not done
--------

No RTL retiming was tried, since no report asked for it. The shift mode's flat timing still
leaves the registers behind test-enabled clock gates untimed, as OpenSTA does.
