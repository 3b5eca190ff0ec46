Karakol-RMC integration notes
=============================

You integrate Karakol-RMC as one hard block, ``rmc_top``, with its eight bank partitions
placed inside it. The block is an L about twice as tall as wide. Its lower-right corner is left
free for the link layer's retry buffer, which you place there. The block is built in ASAP7 and
runs its core at 1.125 GHz. Ports and registers are defined in the interface specification
(Karakol-RMC interface). These notes give what you need to place, connect, clock, reset, power
and test the block.

Outline and keep-out
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - L, 243.216 x 528.93 um (bounding box)
   * - Notch
     - lower right, 97.308 x 79.38 um (40% of the width by 15% of the height, rounded out to sites and rows)
   * - Origin
     - lower-left corner of the bounding box

The notch holds no cell, pin, wire or supply strap of the block on any layer, so you can place
the retry buffer there and route it on every layer. The block's LEF gives the bounding box as
its size and the L as an overlap polygon, so your placer sees the notch as free. The LEF is
written with the routed block and does not exist yet.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - bottom, left of the notch
   * - ``clk``, ``reg_clk``
     - bottom, at the foot of the spine (about one half of the width from the left)
   * - ``tbl_*``, ``axi_*``
     - left, within the bottom 15% of the height
   * - ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - left, within the bottom 15% of the height
   * - ``upd_*``
     - top, above the middle of the block
   * - ``VDD``, ``VSS``
     - M9 straps over the whole L (see "Supply")

Signal pins are on M4 on the left edge and on M5 on the bottom and top edges. The exact pin
positions are in the LEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 1.125 GHz (0.889 ns)
     - 100 MHz (10 ns)
     - Core clock of the controller
   * - ``reg_clk``
     - 562.5 MHz (1.778 ns)
     - 100 MHz (10 ns)
     - ``clk`` divided by two in the clock generator

You must deliver ``reg_clk`` so that each of its rising edges coincides with a rising edge of
``clk`` at the block's pins, within the clock uncertainty, because the block times the paths
between the two as synchronous paths and has no synchronizer between them. In ``shift`` both
clocks run at 10 ns in phase. Inside the block the ``clk`` tree is balanced over every register,
including those of the banks, and ``reg_clk`` is balanced to ``clk``. The insertion delay of each
clock is in the block's Liberty views. On the routed block it is 552 ps for ``clk`` and 535 ps for
``reg_clk`` at SS, with 38.8 ps of skew.

The block is timed with 27 ps of setup and 8 ps of hold uncertainty on both clocks, at SS
(0.63 V, 100 C) for setup and FF (0.77 V) for hold.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Assertion
     - Release
   * - ``rst_n``
     - core (``clk``)
     - 8 ``clk`` cycles
     - asynchronous
     - any time, synchronized inside
   * - ``reg_rst_n``
     - register domain (``reg_clk``)
     - 4 ``reg_clk`` cycles
     - asynchronous
     - any time, synchronized inside

Both resets are active low. Both clocks must run while a reset is low, because the registers
reset synchronously behind the synchronizers. You may assert and release the two resets in any
order and alone. The usual order after power-up is both together, then ``CTRL.ENABLE`` and
``TABLE_BASE`` written over AXI4-Lite once both are released.

The table side (the memory controller that answers ``tbl_*`` reads), the transaction layer and
the migration engine must be reset together with ``rst_n``. A core reset cancels every read that
the block has issued and drops every request and update in flight. The table side must drop the
reads that it has not answered and send no fill for them after ``rst_n`` rises, because the
block would take such a fill as the answer to a new read of the same page.

While a reset pin is low, the port readies and valids of its domain are held at 0 through
logic from the pin. In ``func`` each pin's paths, into its synchronizer and out to the outputs
that it gates, are bounded by one period of its own domain's clock: 889 ps for ``rst_n`` and
1,778 ps for ``reg_rst_n`` and for ``rst_n`` to ``axi_awready`` and ``axi_wready``. Each bound
includes the port's output budget, so as long as your side of every port stays within its
budget, no handshake completes at the second edge of the port's clock after the pin falls or
later. The interface specification (Karakol-RMC interface, "Reset pin timing") gives the time
within which each gated output falls at the pin, and the case of an AXI4-Lite write that meets
the fall of ``rst_n``. After ``rst_n`` rises the block writes its cache invalid (256 cycles) and
keeps the request ports closed until that is done and software has set ``CTRL.ENABLE``.

In ``test_mode`` the reset pins act on the registers directly, without their synchronizers. In
``shift`` they are timed as ordinary inputs against their own clocks, with the shift budget.

Port budgets
------------

The budgets are the delays that you may spend outside the block, counted from the clock edge at
the block's port registers (the mean arrival of the block's clock tree). Every input goes to a
register and every output comes from one, except the reset gating above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``req*``, ``rsp*``
     - ``clk``
     - 355 ps
     - 355 ps
   * - ``upd_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``tbl_*``
     - ``clk``
     - 445 ps
     - 445 ps
   * - ``axi_*``
     - ``reg_clk``
     - 890 ps
     - 890 ps
   * - every port in ``shift``
     - both
     - 2.5 ns
     - 2.5 ns

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.
``scan_en`` and ``test_mode`` are static in ``func``. The reset pins take no input delay in
``func`` and are bounded instead, as "Resets" describes.

Scan
----

The block has full scan over 20 chains, which never mix the two clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
   * - 0 to 15
     - the banks, two chains each (bank ``b`` holds chains ``2b`` and ``2b + 1``)
   * - 16 to 18
     - the core-clock registers of the top
   * - 19
     - the register domain

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0.889 ns and 1.778 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns, in phase

A bank chain holds about 2,700 registers (first synthesis at N = 40) and one register of the top
at each end. The chain lengths are fixed at stitching and are listed with the netlist. The SRAM
contents are not on the chains. Every ``scan_out`` reads 0 while ``scan_en`` is 0.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its pins are its M9 straps, 1.6 um wide at a
pitch of 5.4 um for each net (``VSS`` at x = 5.0 + 5.4 k um, ``VDD`` 2.6 um to its right), which
you connect to the chip's bumps. The top's grid runs on M9, M8 (straps of the same size across),
M7 (0.544 um at 10.8 um pitch) and down to the banks' M6 pins and the hub's and spine's cells. The specification allows 3% static IR drop per
rail with every SRAM at 3 mW. The block uses 2.0% of it at the top and 1.0% inside each bank.
Its drop is analysed with the supply fed at a bump array that the block assumes: ``VDD`` and
``VSS`` bumps alternate on a 40 um pitch in both directions over the L, none over the notch,
37 of each, each feeding the nearest M9 strap of its net (the positions are listed in the top's
sign-off configuration). Your bumps must feed the M9 straps at those positions or closer
together, and the drop between a bump and its strap is outside the block's 3%. At these positions
the top's grid drops 1.55% on ``VDD`` and 1.68% on ``VSS``, and each bank 0.42%, so the block
stays within about 2.1%. Each bank draws 30.3 mW at the workload's activity, with each SRAM counted at 3 mW,
about 242 mW for the eight, and the whole block draws 257.5 mW (typical corner; the SRAM share is
an estimate from their typical-only model).

Layers
------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use inside the block
   * - M1 to M6
     - signals of the banks and the top
   * - M7
     - signals of the top, also over the banks, and supply straps
   * - M8, M9
     - supply only, with ``VDD`` and ``VSS`` pins on M9

The block uses every layer up to M9 over its L, so do not route over it. The notch is free on
every layer.

Hand-off views
--------------

``make handoff`` builds every view from the repository's own checkout with the installed tools
and collects them in ``build/handoff``. The bank partition is merged into the block's GDS, so you
receive one block. The views come from the routed levels.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The assembled layout of ``rmc_top`` with the eight banks and 32 SRAMs merged
   * - LEF
     - The abstract of ``rmc_top``: outline with the notch, pins, obstructions on M1 to M7 and on the supply straps of M8 and M9
   * - Liberty, one per corner
     - Timing views of ``rmc_top`` at SS, TT and FF, written from the routed block without input driving cells, so you add your own drivers
   * - Netlist
     - Verilog of ``rmc_top`` after routing, with the banks as instances of ``rmc_bank`` and the bank's own netlist beside it
   * - SPEF
     - Parasitics of the top and of the bank partition. ASAP7 has one set of extraction rules, so one file of each level serves every corner
   * - SDC
     - Constraints of ``rmc_top`` for ``func`` and ``shift``

The SRAM timing inside the views rests on a typical-only model of ``fakeram_256x64`` with a 10%
derate, so every SRAM-related figure in them is an estimate.
