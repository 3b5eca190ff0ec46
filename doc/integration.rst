Karakol-RMC integration notes
=============================

You integrate Karakol-RMC as one hard block, ``rmc_top``, with its eight bank partitions
placed inside it. The block is an L about twice as tall as wide. Its lower-right corner is left
free for the link layer's retry buffer, which you place there. The block is built in ASAP7, and
release 2.0 runs its core at 1.25 GHz. Ports and registers are defined in the interface
specification (Karakol-RMC interface). These notes give what you need to place, connect, clock,
reset, power and test the block.

Release 2.1 is a new base of the release 2.0 grade with spare cells in both levels, so that later
fixes reach you as metal-only releases ("Spare cells and metal-only releases"). It keeps the
outline, pins and function of release 2.0. Its layout is new, so its timing views and clock
arrivals are its own, and the figures below stay those of the releases that they name until the
runs of release 2.1 give them.

Release 2.2 is the first metal-only release on that base. It changes the top in its metal and via
layers alone, so that the update port takes no update while invalidate-all drains the block, and
its ``ID`` reads 0x524D4302. It takes the place of release 2.1 in your floorplan as it stands
("Taking release 2.2"), and your chip must keep one rule of its own for it
("Invalidate-all and the update port"). Release 2.2 was the release before 3.0.

Release 3.0 is a new base. It has the function of release 2.2 at every port, cycle for cycle,
and ``ID`` reads 0x524D4303. Every layer is new, while the outline, pins and pin order stay those
of release 2.2. Its ``reg_clk`` arrives later than that of release 2.2, so your ``reg_clk`` tree
must be balanced again ("Taking release 3.0").

Release 3.0.4 is the current release. Releases 3.0.1 and 3.0.2 mended the top's dispatch, so that
a response port held not ready stops the other request port neither through a skid buffer nor
through a bank's parked entries, and their request ports keep each port within an entry budget in
every bank. Release 3.0.3 mended the order in which a bank releases the requests of one page, so
that the other port's requests for the held port's pages no longer keep a bank on hold until the
held port takes answers. Release 3.0.4 passes a port only while its response port refuses
answers, so a port that takes every answer keeps the acceptance order of each page across both
ports, and lays out both levels again. ``ID`` still reads 0x524D4303. Its views and clock arrivals
are its own ("Taking release 3.0.1" to "Taking release 3.0.4").

Release 2.0 takes the place of release 1.1 in your floorplan. It has the same outline, pins and
function, and new timing views (Karakol-RMC design plan, section "Release 2.0 speed grade"). Its
clock insertion differs, so you must balance your clock tree to the arrivals of release 2.0
("Clock arrival by corner"). Every measured figure below comes from the sign-off runs of release
1.0, ``rmc_top`` and ``rmc_bank`` at commit 0d5a641, both SIGNOFF PASS, or from the project's own
checks on the same layouts, unless the text names another run. Release 1.1 changed only how the
register port behaves across a core reset, by an ECO on the routed top, so its figures are those
of release 1.0. Figures that depend on the period are given for release 2.0 where its runs have
measured them, and otherwise marked as those of release 1.1. The SRAM model
(``fakeram_256x64``) has a typical view only, so every timing and power figure that involves the
SRAMs is an estimate.

Outline and keep-out
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - L with the vertices (0, 0), (145.908, 0), (145.908, 79.38), (243.216, 79.38), (243.216, 528.93) and (0, 528.93) um
   * - Bounding box
     - 243.216 x 528.93 um (128,644 um²)
   * - Area of the L
     - 120,920 um²
   * - Notch
     - lower right, 97.308 x 79.38 um (40% of the width by 15% of the height, rounded out to sites and rows)
   * - Origin
     - lower-left corner of the bounding box

The layout holds no cell, pin, wire or supply strap of the block in the notch on any layer, so
you can place the retry buffer there and route it on every layer. The block's LEF gives the
bounding box as its size and the L by its obstructions, which cover the L on every layer and
leave the notch free. It has no overlap polygon, because ASAP7's technology LEF declares no
``OVERLAP`` layer. If your placer needs one, add that layer to your technology LEF and the L
above as the block's overlap.

Pins
----

Signal pins are on M4 on the left edge and on M5 on the bottom and top edges. Each group is spread
evenly over its stretch of the edge on the routing tracks, so pins of a group stand 0.288 um apart
on the left edge (0.336 um at about one step in eight) and 0.480 or 0.528 um apart on the bottom
and top edges, as the release run's top DEF places them. The table gives each group's range of pin
centres, taken from the block's LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Range (um)
   * - bottom (y = 0)
     - M5
     - ``req0_*`` (50)
     - x = 2.268 to 26.700
   * - bottom
     - M5
     - ``req1_*`` (50)
     - x = 27.180 to 51.612
   * - bottom
     - M5
     - ``rsp0_*`` (66)
     - x = 52.092 to 84.492
   * - bottom
     - M5
     - ``rsp1_*`` (66)
     - x = 84.972 to 117.372
   * - bottom
     - M5
     - ``clk``, ``reg_clk``
     - x = 120.636 and 122.604, at the foot of the spine
   * - top (y = 528.93)
     - M5
     - ``upd_*`` (66)
     - x = 105.804 to 137.436, above the spine
   * - left (x = 0)
     - M4
     - ``tbl_req_*`` (42)
     - y = 2.172 to 14.220
   * - left
     - M4
     - ``tbl_fill_*`` (66)
     - y = 14.508 to 33.660
   * - left
     - M4
     - ``axi_*`` (106)
     - y = 33.948 to 64.812
   * - left
     - M4
     - ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``
     - y = 65.148 to 66.012, in this order
   * - left
     - M4
     - ``scan_in[19:0]``
     - y = 66.300 to 71.916
   * - left
     - M4
     - ``scan_out[19:0]``
     - y = 72.204 to 77.772
   * - whole L
     - M9
     - ``VDD``, ``VSS``
     - straps, see "Supply"

Every left-edge pin lies below y = 79.92 um, the top of the hub. No pin is on the right edge or
in the notch.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 1.25 GHz (0.800 ns)
     - 100 MHz (10 ns)
     - Core clock of the controller
   * - ``reg_clk``
     - 625 MHz (1.600 ns)
     - 100 MHz (10 ns)
     - ``clk`` divided by two in the clock generator

You must deliver ``reg_clk`` so that each of its rising edges coincides with a rising edge of
``clk`` at the block's pins, within the clock uncertainty, because the block times the paths
between the two as synchronous paths and has no synchronizer between them. In ``shift`` both
clocks run at 10 ns in phase. Inside the block the ``clk`` tree is balanced over every register,
including those of the banks, and ``reg_clk`` is balanced to ``clk``.

The block is timed with 27 ps of setup and 8 ps of hold uncertainty on both clocks, at SS
(0.63 V, 100 C) for setup and FF (0.77 V) for hold, with 5% OCV on cells and wires.

Clock arrival by corner
^^^^^^^^^^^^^^^^^^^^^^^

The port budgets count from the mean clock arrival at the block's port registers, so your side
launches and captures every port against that arrival. When the block's insertion changes, its
port edges move with it. A block that captures 197 ps earlier than the one that your tree was
balanced to leaves your inputs 197 ps short of setup and your outputs short of hold, and the
block's own budgets cannot show it. Release 2.0 is built with a shorter tree than release 1.1,
which brings ``clk`` at SS from 582.4 ps to 385.1 ps, so a chip tree balanced to release 1.1 must
be balanced again to the arrivals of release 2.0. Release 3.0 keeps ``clk`` within 1 ps of
release 2.2 and moves ``reg_clk`` 13.5 to 20.8 ps later, so a chip tree balanced to release 2.2
must be balanced again to the ``reg_clk`` arrivals of release 3.0. The figures are those of the
sign-off runs of each release (for release 2.0 ``make signoff`` from a clean checkout of commit
05bfb2c, for release 3.0 ``make signoff`` from a clean clone of commit e6997fc, for releases 3.0.1
to 3.0.3 their release runs, run records "Release 3.0.1", "Release 3.0.2" and "Release 3.0.3",
and for release 3.0.4 its record build, run record "Release 3.0.4"). Releases 3.0.1 to 3.0.4 lay
the top out again, and their arrivals move against release 3.0 as their columns show.

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.1
     - Release 2.0
     - Releases 2.1 and 2.2
     - Release 3.0
     - Release 3.0.1
     - Release 3.0.2
     - Release 3.0.3
     - Release 3.0.4
   * - ``clk``
     - SS
     - 582.4 ps
     - 385.1 ps
     - 382.9 ps
     - 382.2 ps
     - 394.9 ps
     - 393.5 ps
     - 374.6 ps
     - 393.1 ps
   * - ``clk``
     - TT
     - 421.3 ps
     - 301.4 ps
     - 299.3 ps
     - 299.3 ps
     - 310.7 ps
     - 310.0 ps
     - 293.1 ps
     - 308.1 ps
   * - ``clk``
     - FF
     - 327.8 ps
     - 255.4 ps
     - 253.4 ps
     - 253.7 ps
     - 264.5 ps
     - 264.3 ps
     - 248.3 ps
     - 261.5 ps
   * - ``reg_clk``
     - SS
     - 557.1 ps
     - 359.6 ps
     - 357.2 ps
     - 378.0 ps
     - 379.7 ps
     - 378.2 ps
     - 349.7 ps
     - 382.3 ps
   * - ``reg_clk``
     - TT
     - 391.6 ps
     - 259.9 ps
     - 257.3 ps
     - 273.5 ps
     - 274.5 ps
     - 273.3 ps
     - 254.7 ps
     - 276.6 ps
   * - ``reg_clk``
     - FF
     - 296.5 ps
     - 203.1 ps
     - 200.6 ps
     - 214.1 ps
     - 214.7 ps
     - 213.6 ps
     - 200.7 ps
     - 216.5 ps

Each figure is the sign-off's clock arrival of its clock: the mean, midway between the early and
the late arrival, over the registers that the clock reaches at the top, with the banks and the
clock gates aside. It stands for the arrival at the port registers, which the flow's clock report
groups apart and puts about 10 ps later (393.0 ps for ``clk`` at SS in release 2.2), so compare
releases by the sign-off's figure. Release 2.2 keeps the tree of release 2.1, and its sign-off
reads the figures of release 2.1 to 0.1 ps (run record "Baselines of release 2.2").

Release 3.0 builds both trees again, with a clock gate in front of each SRAM and register clock
gates in the banks' miss buffers and in the top's table port, update port and register file. The
design plan holds each clock within 10 ps of release 2.2 at SS and FF, so that a chip tree
balanced to release 2.2 serves the new release, or else publishes the new figures (Karakol-RMC
design plan, "Step 2 recovery"). Against release 2.2, ``clk`` arrives 0.8 ps earlier at SS, at the
same time at TT and 0.3 ps later at FF, and ``reg_clk`` arrives 20.8 ps, 16.2 ps and 13.5 ps
later. ``clk`` therefore serves a chip tree balanced to release 2.2, while ``reg_clk`` is
published anew in the column of release 3.0 above, and you must balance your ``reg_clk`` tree to
it. The recovery check of ``make signoff`` compares that column at SS and FF with the sign-off's
figures and fails on a difference of more than 0.05 ps.

Inside each bank the tree of release 2.0 adds 181.7 ps at SS, 135.6 ps at TT and 110.7 ps at FF,
against 245.1 ps, 171.9 ps and 130.4 ps in release 1.1. The tree of release 2.1, built again
with the spare flops on it, brings a bank's port registers to 175.2 ps at SS, 130.1 ps at TT and
105.5 ps at FF. Its arrivals at the top differ from those of release 2.0 by less than 3 ps, so a
chip tree balanced to release 2.0 serves release 2.1. The release 2.1 figures are those of the
sign-off runs of ``make signoff`` from a clean checkout (named in the release notes). The bank's
tree of release 3.0 also drives the SRAMs' clock gates and the miss buffer's register clock
gates, and brings the bank's port registers to 177.5 ps at SS, 131.0 ps at TT and 105.5 ps at FF,
within 2.3 ps of release 2.1.

In release 1.1 the port registers lay within 16.8 ps (``clk``) and 1.2 ps (``reg_clk``) of their
mean arrival at SS, the clock skew that sign-off reported was 34.6 ps, and the worst clock-pin
slew was 34.4 ps at TT. Inside each bank the tree added 245 ps at SS with 34.5 ps of skew. The
tree of release 2.0 must hold the port registers of each clock within 5% of the period of their
mean (40 ps for ``clk``, 80 ps for ``reg_clk``). In its working build the flow's clock report
puts the port registers of ``clk`` between 380.2 and 408.0 ps at SS, with 27.8 ps of skew. In
release 3.0 the sign-off puts every port register of ``clk`` within 15.0 ps of its mean at each
corner and every one of ``reg_clk`` within 2.3 ps, and the worst clock-pin slew at TT is 35.4 ps.
The Liberty views of each release carry its own insertion delay, and each hand-off SDC names, in
its header, the register nearest the mean arrival of its corner and that register's arrivals
("Hand-off views").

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

While ``rst_n`` is low, the readies and valids of the core ports are held at 0 through logic
from the pin, and while ``reg_rst_n`` is low those of AXI4-Lite. In ``func`` each pin's paths,
into its synchronizer and out to the outputs that it gates, are bounded by one period of its own
domain's clock, 800 ps for ``rst_n`` and 1,600 ps for ``reg_rst_n``. Each bound includes the
port's output budget, so as long as your side of every port stays within its budget, no
handshake completes on these ports at the second edge of the port's clock after the pin falls
or later. The interface specification (Karakol-RMC interface, "Reset pin timing") gives the
time within which each gated output falls at the pin. On the signed-off layout of release 1.0,
at 889 ps, the tightest of these paths was ``rst_n`` to ``upd_ready``, with 67 ps to spare at SS,
and the AXI4-Lite outputs had 665 ps. After ``rst_n`` rises the block writes its cache invalid
(256 cycles) and keeps the request ports closed until that is done and software has set
``CTRL.ENABLE``.

``rst_n`` reaches no AXI4-Lite output, because your AXI4-Lite master is reset with ``reg_rst_n``
only. Across a core reset the register port keeps its write readies low at every ``reg_clk`` edge at
which the core is in reset, answers a write that the core did not apply with SLVERR, and goes on
serving reads and write responses (Karakol-RMC interface, "AXI4-Lite across a core reset"). Your
master gets exactly one response for every handshake that it sees while ``reg_rst_n`` is high. After
a core reset you load the configuration again in any case, so a write answered SLVERR needs no other
handling.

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

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output, and every
input's hold is met with no delay outside. ``scan_en`` and ``test_mode`` are static in
``func``. The reset pins take no input delay in ``func`` and are bounded instead, as "Resets"
describes. The budgets are the same in every release, so at 800 ps the block keeps 89 ps less
inside at each port. With these budgets the top of release 1.1 met setup by 42.1 ps at SS in
``func`` at 889 ps (4.55 ns in ``shift``) and hold by 12.4 ps at FF.

The eight banks are hardened partitions with budgets of their own, met in each of their eight
placed contexts. The margins of every bank are listed in the generated table "Bank port budgets"
beside these notes.

Hit latency
-----------

A hit with no contention leaves 9 cycles after its request's handshake, from every bank. The
latency run of the testbench (``+test=latency``, seed 1, in the sign-off run of ``rmc_top`` at
commit 0d5a641) sends hits to each bank in turn and measures each bank on its own.

.. list-table::
   :header-rows: 1

   * - Bank
     - Hit latency (cycles)
     - Hits measured
   * - ``u_bank0``
     - 9
     - 8
   * - ``u_bank1``
     - 9
     - 8
   * - ``u_bank2``
     - 9
     - 8
   * - ``u_bank3``
     - 9
     - 8
   * - ``u_bank4``
     - 9
     - 8
   * - ``u_bank5``
     - 9
     - 8
   * - ``u_bank6``
     - 9
     - 8
   * - ``u_bank7``
     - 9
     - 8

Every hit of every bank took exactly 9 cycles, so the spread is 0. The same run passes on the
synthesized and the routed netlists in sign-off. The workload run reaches 1,863 lookups per
1,000 cycles with both ports offered a request every cycle at a 90% hit rate and a 450-cycle
table.

Scan
----

The block has full scan over 20 chains, which never mix the two clocks.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0.800 ns and 1.600 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns, in phase

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
     - Length
     - Inverting
   * - 0, 2, 4, ..., 14
     - chain 0 of bank ``b``, for chain ``2b``, with one register of the top at each end
     - ``clk``
     - 2,762
     - no
   * - 1, 3, 5, ..., 15
     - chain 1 of bank ``b``, for chain ``2b + 1``, with one register of the top at each end
     - ``clk``
     - 2,761
     - yes
   * - 16, 17, 18
     - the core-clock registers of the top
     - ``clk``
     - 2,245 each
     - yes
   * - 19
     - the register domain
     - ``reg_clk``
     - 86
     - no

The scan flops shift through their inverted output, so a chain of an odd number of flops
delivers each bit inverted at ``scan_out``. The lengths and inversions come from the
scan shift check of the project (``make check-scan``) on the routed netlists at commit 0d5a641,
which traced every chain and shifted a random pattern through all 20 without a mismatch. The
SRAM contents are not on the chains. Every ``scan_out`` reads 0 while ``scan_en`` is 0.

From release 2.1 each chain also holds the spare flops along its path ("Spare cells and metal-only
releases"), so it is longer than the table gives.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Top level
     - Inside each bank
   * - M9
     - straps up, 1.6 um wide at a pitch of 5.4 um for each net, ``VSS`` centred at x = 5.0 + 5.4 k um and ``VDD`` 2.6 um to its right. Those west of the notch run the full height, and those above it start at y = 80.38 um.
     -
   * - M8
     - straps across, 1.6 um wide at 5.4 um for each net
     -
   * - M7
     - straps up, 0.544 um at 10.8 um, also over the banks, landing on the banks' M6 straps
     -
   * - M6
     - straps across, 0.288 um at 5.4 um
     - straps across, 0.288 um at 5.4 um, the bank's supply pins
   * - M5
     - straps up, 0.12 um at 5.4 um
     - straps up, 0.12 um at 5.4 um, joined to the SRAMs' M4 supply bars
   * - M1, M2
     - rails of the standard-cell rows
     - rails of the standard-cell rows

The specification allows a static IR drop of 3% on each rail with every SRAM at 3 mW. The block
shares it out as 2.0% for the top, from the bumps to the banks' M6 pins and the hub's and spine's
cells, and 1.0% inside each bank. The analysis feeds each net at a bump array that the block
assumes, 37 bumps for each net on a 40 um grid from (20, 20) um, with ``VDD`` where the column and
row indices add up to an even number, ``VSS`` where they add up to an odd one, and none over the
notch. Each bump feeds the M9 strap of its net that lay nearest to it on the first grid of the
top, whose straps stood 21.6 um apart for each net. The present grid of 5.4 um keeps those straps,
so every feed point is on a strap of its net, up to 9.8 um from its bump:

.. list-table::
   :header-rows: 1

   * - Rows (y, um)
     - ``VDD`` feed points (x, um)
     - ``VSS`` feed points (x, um)
   * - 20
     - 29.2, 94.0
     - 69.8, 134.6
   * - 60
     - 50.8, 137.2
     - 26.6, 91.4
   * - 100, 180, 260, 340, 420, 500
     - 29.2, 94.0, 180.4
     - 69.8, 134.6, 221.0
   * - 140, 220, 300, 380, 460
     - 50.8, 137.2, 223.6
     - 26.6, 91.4, 177.8

Your bumps must feed the M9 straps at these positions or closer together. The drop between a
bump and its strap is outside the block's share.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1, ``VDD`` drop
     - Release 1.1, ``VSS`` drop
     - Release 2.0, ``VDD`` and ``VSS``
     - Release 3.0, ``VDD`` and ``VSS``
     - Limit
   * - Top, bumps to the banks' pins and the top's cells
     - 1.55% (10.8 mV, at ``u_bank1``)
     - 1.68% (11.7 mV, at ``u_bank6``)
     - 1.66% and 1.80% (12.6 mV, at ``u_bank6``)
     - 1.18% and 1.43% (10.0 mV)
     - 2.0%
   * - Each bank, its M6 pins to its cells
     - 0.42% (2.94 mV)
     - 0.41% (2.83 mV)
     - 0.39% on the worst rail
     - 0.35% and 0.38% (2.67 mV)
     - 1.0%

The two levels together drop at most 2.1% in release 1.1, 2.2% in release 2.0 and 1.8% in
release 3.0, against the specification's 3%. Releases 2.1 and 2.2 drop as release 2.0 at the top
and 0.47% in a bank.

In release 2.0, at 1.25 GHz, the block draws 277.3 mW at TT in ``func`` in its sign-off run from
a clean checkout, 259.7 mW of it in the eight banks. A bank draws 32.46 mW, of which its four
SRAMs take 26.0 mW. Release 1.1, at 1.125 GHz, drew 257.7 mW, with 30.25 mW in each bank. The
activity comes from the testbench's workload run (``+test=workload``), simulated without cell
delays, so glitch power is not included. Each SRAM counts its typical Liberty power with the
specification's 3 mW added, so the SRAM share is an estimate.

In release 3.0 the block draws 178.05 mW in the same run, against 277.72 mW in release 2.2, and
161.9 mW of it in the eight banks. A bank draws 20.24 mW, of which its four SRAMs take 15.86 mW,
12 mW of that being the specification's 3 mW for each. Each SRAM is now clocked only in the
cycles that read or write it, about a quarter of the cycles in this run, and the kit's model
charges its clock pin on every edge that reaches it.
A compiled SRAM that gates its own clock when deselected draws less than this model in those
cycles, so the saving on silicon is smaller than the model shows.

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

The block uses every layer up to M9 over its L, so do not route over it. The layout and the
LEF leave the notch free on every layer.

Hand-off views
--------------

``make handoff`` collects every view from the routed levels in ``build/handoff``, with a
manifest of their sizes, checksums, commit and sign-off verdicts.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The assembled layout of ``rmc_top`` with the eight banks merged, and the bank's own GDS. ASAP7 has no layout for ``fakeram_256x64``, so its 32 instances are empty cells that you fill from your SRAM library.
   * - LEF
     - The abstracts of ``rmc_top`` and ``rmc_bank``: size, pins and obstructions. The top's obstructions cover its L and leave the notch free, as "Outline and keep-out" explains.
   * - Liberty, one per corner
     - Timing views of both levels at SS, TT and FF, written from the routed levels without input driving cells, so you add your own drivers
   * - Netlist
     - Verilog of ``rmc_top`` after routing, with the banks as instances of ``rmc_bank``, and the bank's own netlist
   * - SPEF
     - Parasitics of the top and of the bank. ASAP7 has one set of extraction rules, so one file of each level serves every corner.
   * - SDC
     - Constraints of both levels for ``func`` and ``shift``, one file for each corner (such as ``rmc_top.func.SS.sdc``), each read with no other file

In release 3.0 the delivered SPEF of each level and the Liberty views are written from the
router's own extraction, while the sign-off and flat timing read OpenROAD's extraction of the same
layout, which puts 10 to 20% less capacitance on short nets. Timing that you run with the views
therefore differs from the signed-off figures by the longer delays of those nets.

In the merged GDS of release 3.0, 162 cells carry a suffix ``$N`` (such as
``AND2x2_ASAP7_75t_L$1``). The bank's GDS and the top's cell library both define these cells,
and the merge renamed the bank's copies, so match them by the name before the suffix if your flow
replaces library cells (manifest of the release run's ``make handoff``).

Each SDC gives the port budgets as plain delays against the clock at the port. The source
constraints count the budgets from the mean clock arrival of the routed tree, so ``make handoff``
times each level at each corner and adds the clock arrival at the register nearest that mean to
every input delay (early for ``-min``, late for ``-max``) and takes it from every output delay. The
reset bounds with ``-ignore_clock_latency`` move by the same amount where they end at such an
output. The header of each file names that register and its arrivals. From release 3.0 the flow
counts the budgets from the same registers. A layout session holds the slow and the fast corner
together, so it takes the register nearest the slow corner's mean for the ``-max`` delays and the
one nearest the fast corner's mean for the ``-min`` delays. Flat timing leaves the banks' registers
out of that mean, as the top's sign-off does. The flow, the sign-off and the delivered SDCs
therefore time every port from the same edge. Read an SDC with the netlist and SPEF of its level and
the cell Liberty of its corner, and for ``rmc_top`` the bank's Liberty of the same corner.
``make handoff`` checks that each file loads without a warning in such a session and gives every
port the slack of its source to within 0.01 ps.

The delivered SDCs time every endpoint of both levels in both modes when you read them with a
copy of the kit's sequential libraries (``asap7sc7p5t_SEQ_*_nldm_220123.lib``) in which the clock
gates' ``CLK`` to ``GCLK`` falling arc has no ``when`` condition. The kit's libraries give that arc
the condition ``(ENA) + (!ENA * SE)`` and keep the rising arc unconditional. With ``scan_en`` held
at 1 the timer finds the condition always true and then disables the unconditional arcs, the rising
one among them, so no register behind a clock gate is clocked in ``shift``. ``make handoff`` times
each SDC with such copies, which ``scripts/icg_liberty.py`` writes, and fails on any untimed
endpoint. If you time ``shift`` with the kit's libraries as they are, expect 3,440 unconstrained
endpoints in the bank and 3,078 in the top at SS, TT and FF alike, and 30,598 when the two levels
are timed flat (measured on the layouts of release 2.0). 7,116 of the bank's 11,616 endpoints and
6,411 of the top's 15,447 then have no setup or hold check. In ``func`` the timer lists the first
stage of each reset synchronizer as unconstrained with either library, because ``rst_n`` and
``reg_rst_n`` are bounded by ``set_max_delay`` without a hold check. Both are timed for setup.

The SRAM timing inside the views rests on the typical-only model of ``fakeram_256x64`` with a
10% derate, so every SRAM-related figure in them is an estimate.

Invalidate-all and the update port
----------------------------------

An invalidate-all drains the block before it sweeps the cache. The drain waits for the table side
to answer every read that the block has issued, for ``tbl_req_ready`` to take the reads that are
still to go, and for every release to leave its bank. From release 2.2 the update port
holds ``upd_ready`` at 0 while the drain lasts, so that a stream of updates cannot keep the sweep
from starting.

None of the three may wait on the update port in your chip. If your table side, ``tbl_req_ready``
or a consumer of a response port waits until the migration engine gets an update accepted, the
drain never ends and the chip deadlocks. A response port held not ready stops the drain, and the update
port with it, only while more releases wait for it than its release queue holds (8). The bound on the end of an invalidate-all
(Karakol-RMC interface, "Register rules") holds only while the response ports take every answer
at once and ``tbl_req_ready`` stays 1.

In release 2.1 the update port took updates during the drain, and a stream of updates, such as
one sent to the eight banks in turn, could keep the sweep from ever starting. Release 3.0 keeps
the hold and this rule.

Spare cells and metal-only releases
-----------------------------------

From release 2.1 both levels hold groups of spare cells, so that a later fix can be made in the
metal and via layers alone. A group is 13 RVT cells and 1.400 um²: a scan flop, a tie-low cell,
two NAND2, two NOR2, two inverters, two buffers, an AO21, an OA21 and an XOR2. Each bank holds 50
groups (650 cells, 70.0 um²), 400 groups in the eight banks. Every flip-flop of either level must
lie within 25 um (Manhattan) of a group. At the top this rule sets the count, which is more than
the share of about 2% of the function cells. The spare cells are named ``spareNNN_<kind>`` at
both levels.

The spare gates are dead logic. Their inputs are tied low and their outputs are open, so they add
leakage and nothing else. The spare flops stand on the scan chains and on the ungated clock of
their domain, so they shift with the chains, load the clock tree and draw the internal power of
their clock pins in every cycle. The power figures of release 2.1 give the spares apart from the
function.

A metal-only release changes wires and vias only. Its sign-off holds the outline, pins and pin
order frozen against the 2.1 base of each level, so your floorplan, your pin assignment and your
wiring to the block stay as they are. You take the new views and time your chip again, because
the router also moves wires of neighbouring nets and clock trunks, which can move the block's
clock arrival.

.. list-table::
   :header-rows: 1

   * - View
     - Fix in the bank
     - Fix in the top
   * - GDS
     - The bank's GDS, which serves all eight banks, and the assembled top with it
     - The assembled top
   * - Netlist
     - The bank's netlist
     - The top's netlist
   * - SPEF
     - The bank's parasitics
     - The top's parasitics
   * - Liberty at SS, TT and FF
     - The bank's views, and the top's, which is timed again with them
     - The top's views
   * - LEF
     - Written again, with the same size, pins and pin order
     - Written again, with the same size, pins and pin order
   * - SDC
     - Written again from the new timing, with the same budgets
     - Written again from the new timing, with the same budgets

``ID[7:0]`` is the revision of the layout (Karakol-RMC interface, "Registers"). It reads 0x01 in
release 2.1 and 0x02 in release 2.2, the first metal-only release that changes function. Release
3.0 is a new base with its own spare groups and reads 0x03. Its metal-only stage is qualified on
the release layouts of 3.0 at both levels, so later fixes of 3.0 can reach you as metal-only
releases.

Taking release 2.2
^^^^^^^^^^^^^^^^^^

Release 2.2 changes the top alone. Its bank is that of release 2.1, with the same GDS and views.
The top's LEF has the same size, obstructions, pins and pin order, and its outline and keep-out
are those above, so your floorplan and your wiring to the block stay as they are. The top's
Liberty has arcs of the same kinds at every port, with new values from the changed wiring.
``upd_ready`` still comes from a register and is gated by ``rst_n``, and no port gains or loses an
arc. You take the top's new views and time your chip again with them, as the table above gives.

The change uses four spare flip-flops and a few spare gates and buffers of the top. The spare
flops keep their place on the scan chains, so every chain keeps its length, order and inversion,
but the changed logic captures other values, so you generate the test patterns again from the
netlist of release 2.2.

Software and the migration engine see two changes. ``ID`` reads 0x524D4302, and ``upd_ready`` is
0 from the tenth ``clk`` edge after the write handshake of an invalidate-all and opens again six
edges after its sweep starts, 259 edges before the request ports reopen (Karakol-RMC interface,
"Updates during invalidate-all"). In exchange an invalidate-all ends within its bound whatever
the engine sends. Every other rule at the ports is that of release 2.1, cycle for cycle.

Taking release 3.0
^^^^^^^^^^^^^^^^^^

Release 3.0 is built again on every layer from sources that hold the function of release 2.2, so
your software and your migration engine see release 2.2 in every cycle at every port, except
that ``ID`` reads 0x524D4303. The update hold keeps its edges: ``upd_ready`` is 0 from the tenth
``clk`` edge after the write handshake of an invalidate-all and opens again six edges after its
sweep starts. Its four stages are now ordinary registers on the core reset, so a core reset
clears them whatever its phase, and the minimum length of ``rst_n`` (8 cycles) again has a margin
of 2 cycles over what the block needs.

The top's outline, pins and pin order are those of release 2.2, and the bank's those of release
2.1, so your floorplan and your wiring to the block stay as they are. Every view is new: GDS,
LEF, Liberty, netlist, parasitics and SDC. Every mask layer is new too, since release 3.0 is a
new base and not a metal-only release. The scan chains are stitched again, so you generate the
test patterns again from the netlist of release 3.0.

``clk`` arrives within 1 ps of release 2.2, while ``reg_clk`` arrives 20.8 ps later at SS and
13.5 ps later at FF, beyond the 10 ps within which release 3.0 was to keep the figures of release
2.2. Balance your ``reg_clk`` tree again to the figures of release 3.0 ("Clock arrival by
corner"). The port budgets are unchanged and count from these arrivals, as the delivered SDCs
give them.

The block draws 178.05 mW on the workload run at TT against 277.72 mW in release 2.2 ("Supply"),
and the top's standard cells take 4,966.6 um² against 5,241.4 um². The top no longer puts 3,406
padding buffers on the banks' pins, because each bank's output
budget now states the bank's least clock-to-output of 45 ps at FF. 197 remain, 149 on the outputs
of ``u_bank3`` and ``u_bank1`` and 48 on the inputs of ``u_bank6`` and ``u_bank7``. None of this
is seen at the block's ports.

Taking release 3.0.1
^^^^^^^^^^^^^^^^^^^^

Release 3.0.1 changes the top's dispatch and the top's layout. The outline, pins and pin order are
those of release 3.0, the bank's views are those of release 3.0 byte for byte, and ``ID`` reads
0x524D4303 as before.

* A request port takes a request only while its 16 response credits cover every request in its
  skid buffer and the one that it takes (Karakol-RMC interface, "Request ports"). While its
  response port is held not ready, a port takes 16 hits and then holds ``reqN_ready`` at 0, where
  release 3.0 took 18 and could then stop the other port at a request for the same page.
* A port whose response port is held still takes misses, which give their credits back once
  parked. Once they leave a bank few free parked entries, that bank holds until the held port
  takes answers again, and the other port's requests wait from the first one for that bank.
  Release 3.0.2 mends this ("Taking release 3.0.2").
* The top's views are new: GDS, LEF, Liberty, netlist, parasitics and SDC. The top's scan chains
  are stitched again, so you generate the test patterns again from the netlist of release 3.0.1.
* ``clk`` and ``reg_clk`` arrive as the column "Release 3.0.1" of "Clock arrival by corner" gives,
  so balance your trees again to those figures. The port budgets are unchanged and count from
  these arrivals.
* The block draws 178.62 mW on the workload run at TT, and the top's standard cells take
  4,945.9 um² (release 3.0: 178.05 mW and 4,966.6 um²). The top puts 4 padding buffers on the
  banks' pins, and its own hold repair puts 33 hold buffers on them (release 3.0: 197 and 151).
  None of this is seen at the block's ports.

Taking release 3.0.2
^^^^^^^^^^^^^^^^^^^^

Release 3.0.2 changes the top's dispatch and the top's layout. The outline, pins and pin order are
those of release 3.0, the bank's views are those of release 3.0 byte for byte, and ``ID`` reads
0x524D4303 as before.

* A response port held not ready no longer stops the other request port, so a consumer of one
  response port may wait for answers on the other (Karakol-RMC interface, "Where requests meet").
* A request port takes a request only while every bank has room in the port's entry budget, 28 of
  the bank's 40 parked entries (Karakol-RMC interface, "Request ports"). A port that sends misses
  of new pages of one bank takes 27 before their fills come and then holds ``reqN_ready`` at 0
  until some of them leave the bank; with its response port held it takes 36 such misses when
  their fills come 30 cycles after their reads. Spread over the banks, at 90% hits and a 450-cycle
  table latency, the ports take 1,863 lookups per 1,000 cycles, as in release 3.0.1.
* Requests of the other port for pages whose older request waited for the held port were answered
  after it. Up to 2 of them waiting in one bank never made it hold; with more, that bank could hold
  until the held port took answers. Release 3.0.3 mends this ("Taking release 3.0.3").
* The top's views are new: GDS, LEF, Liberty, netlist, parasitics and SDC. The top's scan chains
  are stitched again, so you generate the test patterns again from the netlist of release 3.0.2.
* ``clk`` and ``reg_clk`` arrive as the column "Release 3.0.2" of "Clock arrival by corner" gives,
  so balance your trees again to those figures. The port budgets are unchanged and count from
  these arrivals.
* The block draws 178.01 mW on the workload run at TT, and the top's standard cells take
  5,279.6 um² (release 3.0.1: 178.62 mW and 4,945.9 um²). The top puts 43 padding buffers on the
  banks' pins, and its own hold repair puts 183 hold buffers on them (release 3.0.1: 4 and
  33). None of this is seen at the block's ports.

Taking release 3.0.4
^^^^^^^^^^^^^^^^^^^^

Release 3.0.4 changes when a bank passes a port, and lays out both levels again. The top's
outline, pins and pin order are those of release 3.0, so your floorplan and your wiring to the
block stay as they are, and ``ID`` reads 0x524D4303 as before.

* A bank passes a port only while that response port holds an answer and is not ready: once it has
  had a release ready for the port, with no release turn for it, in 32 cycles in which
  ``rspN_valid`` was 1 and ``rspN_ready`` 0 (Karakol-RMC interface, "Where requests meet"). A port
  that takes every answer is never passed, so with both response ports ready in every cycle the
  requests of one page are released in acceptance order across both ports, whatever mix of hits
  and misses either port sends. In release 3.0.3 a port whose own hits kept its release queue full
  was passed too, and its older request for a page could then leave after the other port's
  younger one and carry an update's entry.
* A held port is passed as in release 3.0.3, so the other port's requests behind a held port's
  requests are still answered once their fills have come while the held port stays held. Every
  other rule at the ports is that of release 3.0.3.
* Every view is new, the bank's and the top's: GDS, LEF, Liberty, netlist, parasitics and SDC. The
  bank has two inputs more, ``rsp_held[1:0]``, after its scan pins, and the scan chains of both
  levels are stitched again, so you generate the test patterns again from the netlists of release
  3.0.4.
* ``clk`` and ``reg_clk`` arrive as the column "Release 3.0.4" of "Clock arrival by corner" gives,
  18.5 ps later than in release 3.0.3 for ``clk`` at SS, so balance your trees again to those
  figures. The port budgets are unchanged and count from these arrivals.
* The block draws 180.69 mW on the workload run at TT and each bank 20.44 mW, and the standard
  cells take 4,133.9 um² in a bank and 5,247.2 um² at the top (release 3.0.3: 180.11 mW,
  20.37 mW, 4,130.3 um² and 5,200.2 um²). The top puts 5 padding buffers on the banks' pins, and
  its own hold repair puts 242 hold buffers on them (release 3.0.3: 12 and 178). None of this is
  seen at the block's ports.

Taking release 3.0.3
^^^^^^^^^^^^^^^^^^^^

Release 3.0.3 changes the bank's miss buffer and lays out both levels again. The top's sources are
those of release 3.0.2. The top's outline, pins and pin order are those of release 3.0 and the
bank's those of release 2.1, so your floorplan and your wiring to the block stay as they are, and
``ID`` reads 0x524D4303 as before.

* A request whose page has an older request waiting for the other response port, held not ready, is
  answered once its fill has come and its bank has passed the held port. In release 3.0.3 a bank
  passes a port that has had a release ready in it for 32 cycles with no release turn; release
  3.0.4 counts only the cycles in which that response port refuses an answer ("Taking release
  3.0.4"). Such requests therefore no longer keep a bank on hold until the held port takes
  answers, and a consumer of one response port may wait for answers on the other whatever pages the
  two ports share.
* With both response ports taking answers, the requests of one page are still released in
  acceptance order across both ports. Once a bank has passed a port, the other port's younger
  requests for a page leave before that port's older ones. Each answer carries the entry that its
  page's group held when it left its bank, so a passed request that leaves after an update carries
  the update's entry, while the other port's younger request, released before the update, carries
  the older one. Every other rule at the ports is that of release 3.0.2, the entry budget and the
  number of requests that a port takes before ``reqN_ready`` falls included.
* Every view is new, the bank's and the top's: GDS, LEF, Liberty, netlist, parasitics and SDC. The
  bank holds about 340 registers more, and the scan chains of both levels are stitched again, so
  you generate the test patterns again from the netlists of release 3.0.3.
* ``clk`` and ``reg_clk`` arrive as the column "Release 3.0.3" of "Clock arrival by corner" gives,
  so balance your trees again to those figures. The port budgets are unchanged and count from
  these arrivals.
* The block draws 180.11 mW on the workload run at TT and each bank 20.37 mW, and
  the standard cells take 4,130.3 um² in a bank and 5,200.2 um² at the top
  (release 3.0.2: 178.01 mW, 20.09 mW, 3,831.3 um² and 5,279.6 um²). The top puts
  12 padding buffers on the banks' pins, and its own hold repair puts
  178 hold buffers on them (release 3.0.2: 43 and 183). None of this is
  seen at the block's ports.
