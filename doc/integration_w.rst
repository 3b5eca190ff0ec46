Karakol-RMC integration notes of derivative W
=============================================

You integrate derivative W of Karakol-RMC (release 3.0.4W) as one hard block, ``rmc_top``, with
its eight bank partitions placed inside it. W is release 3.0.4 laid out again for a slot that is an L
about twice as wide as tall. Its upper-left corner is left free for your link-layer retry buffer.
The block expects the transaction layer to its west, the table walker and the register bus below
it, and the migration engine to its east. The block is built in ASAP7 and runs its core at
1.25 GHz.

Ports, registers and function are those of release 3.0.4, cycle for cycle, and ``ID`` reads
0x524D4303 (Karakol-RMC interface). Release 3.0.4W replaces release 3.0.3W ("Taking release
3.0.4W"), and the sections before it give the earlier steps from release 3.0W. These notes give
what differs from release 3.0: the views, the outline, the pins, the clock arrivals and the supply
bumps. Everything else in the integration notes of release 3.0 (Karakol-RMC integration notes)
holds for W as written there, namely the resets and their bounds, the rule that nothing in your
chip waits on the update port during an invalidate-all, the scan modes, the layers and the spare
cells.

The SRAM model (``fakeram_256x64``) has a typical view only, so every timing and power figure that
involves the SRAMs is an estimate.

W's views and those of release 3.0
----------------------------------

W's views replace those of release 3.0, and you must never mix the two in one chip. The module,
cell and pin names are the same in both, because the function is. Both define ``rmc_top`` and
``rmc_bank``, and both GDS files hold cells of the same names. A tool that reads views of both
takes whichever definition it reads last, usually without an error, so a W top over the bank GDS
of release 3.0, or the Liberty of release 3.0 with W's netlist, gives a layout or timing that
neither release has signed off. Take every view from W's own hand-off, which ``make handoff-w``
collects in ``build/handoff-w`` with its manifest: GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF and SDC. They hold the same kinds of view as release 3.0's (Karakol-RMC integration notes,
"Hand-off views"). A chip that needs both outlines must rename one set first,
which neither release provides.

W's bank is a new layout of the same ``rmc_bank``. Its pins stand on its south edge on M5, where
those of release 3.0 stand on its east edge on M4, so no view of one bank fits the other's top.

Outline and keep-out
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - L with the vertices (0, 0), (521.748, 0), (521.748, 248.4), (79.92, 248.4), (79.92, 149.04) and (0, 149.04) um
   * - Bounding box
     - 521.748 x 248.4 um (129,602 um²)
   * - Area of the L
     - 121,661 um²
   * - Notch
     - upper left, 79.92 x 99.36 um (40% of the height, and 15% of the width rounded out to the hub's width of 79.92 um)
   * - Origin
     - lower-left corner of the bounding box

The floorplan obstructs the notch on every routing layer and blocks it for placement, as in
release 3.0, so you can place the retry buffer there and route it on every layer. The block's LEF
gives the bounding box as its size and the L by its obstructions, which leave the notch free. It
has no overlap polygon, for the reason that the integration notes of release 3.0 give
("Outline and keep-out").

Inside the block the spine runs east from the hub in the west strip, from x = 79.92 um to the east
edge and from y = 105.3 to 143.1 um. The banks stand in four pairs across it, one bank above and
one below (Karakol-RMC design plan, "Derivative W (release 3.0W)").

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the bottom edge. They stand about
0.51 um apart within a group on the west and east edges and 0.29 um apart on the bottom edge. The
table gives each group's range of pin centres as the floorplan of commit 7821866 places them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Range (um)
   * - west (x = 0)
     - M4
     - ``req0_*`` (50)
     - y = 2.268 to 27.228
   * - west
     - M4
     - ``req1_*`` (50)
     - y = 27.756 to 52.716
   * - west
     - M4
     - ``rsp0_*`` (66)
     - y = 53.196 to 86.316
   * - west
     - M4
     - ``rsp1_*`` (66)
     - y = 86.844 to 119.964
   * - west
     - M4
     - ``clk``, ``reg_clk``
     - y = 123.228 and 125.196, at the spine's middle height
   * - east (x = 521.748)
     - M4
     - ``upd_*`` (66)
     - y = 107.580 to 140.844, at the spine's end
   * - bottom (y = 0)
     - M5
     - ``tbl_req_*`` (42)
     - x = 2.172 to 14.220
   * - bottom
     - M5
     - ``tbl_fill_*`` (66)
     - x = 14.508 to 33.660
   * - bottom
     - M5
     - ``axi_*`` (106)
     - x = 33.948 to 64.860
   * - bottom
     - M5
     - ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``
     - x = 65.148 to 66.012, in this order
   * - bottom
     - M5
     - ``scan_in[19:0]``
     - x = 66.300 to 71.916
   * - bottom
     - M5
     - ``scan_out[19:0]``
     - x = 72.204 to 77.772
   * - whole L
     - M9
     - ``VDD``, ``VSS``
     - straps, see "Supply"

Every west-edge pin lies below y = 149.04 um, the notch's lower edge, and every bottom-edge pin
within x = 79.92 um, the hub's width. No pin is on the top edge or in the notch. Each group keeps
the order along its edge that it has in release 3.0, counted from the block's lower-left corner,
so W's pin arrangement is that of release 3.0 mirrored about the block's diagonal. The groups of
release 3.0's bottom edge stand on W's west edge, those of its left edge on W's bottom edge, and
its top edge's update port on W's east edge.

Clocks
------

The clocks, their periods in ``func`` and ``shift``, the uncertainty and the corners are those of
release 3.0 (Karakol-RMC integration notes, "Clocks"). You must deliver ``reg_clk`` so that each
of its rising edges coincides with a rising edge of ``clk`` at the block's pins.

Both clock pins enter on the west edge at the spine's middle height. The ``clk`` trunk crosses the
hub and runs east along the spine to the update port at the east end, with taps at each bank pair.
The tree is balanced over every register of both levels, the banks' included, and ``reg_clk`` is
balanced to ``clk``, so the port registers of each clock lie within 5% of the period of their mean
arrival.

Clock arrival by corner
^^^^^^^^^^^^^^^^^^^^^^^

The port budgets count from the mean clock arrival at the block's port registers, so your tree
must be balanced to W's arrivals, not to those of release 3.0. W's tree has its own shape and
insertion. The arrivals below are those of the sign-off of W's top in each release run (``make
signoff`` in a clean clone of commit 0e6df79 for release 3.0W, the release runs of run records
"Release 3.0.1" to "Release 3.0.3" for releases 3.0.1W to 3.0.3W, and the sign-off of the
release's layout for 3.0.4W, run record "Release 3.0.4"), which checks the current
column against its own figures to within 0.05 ps. Never balance the block into a chip from the
figures of an earlier release once you take a later one.

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - Clock
     - Corner
     - Release 3.0W
     - Release 3.0.1W
     - Release 3.0.2W
     - Release 3.0.3W
     - Release 3.0.4W
   * - ``clk``
     - SS
     - 364.8 ps
     - 369.0 ps
     - 368.2 ps
     - 378.2 ps
     - 372.8 ps
   * - ``clk``
     - TT
     - 286.1 ps
     - 289.8 ps
     - 287.1 ps
     - 294.4 ps
     - 291.0 ps
   * - ``clk``
     - FF
     - 242.8 ps
     - 246.0 ps
     - 242.5 ps
     - 247.6 ps
     - 246.1 ps
   * - ``reg_clk``
     - SS
     - 371.2 ps
     - 384.9 ps
     - 384.0 ps
     - 389.6 ps
     - 384.0 ps
   * - ``reg_clk``
     - TT
     - 269.5 ps
     - 277.9 ps
     - 278.5 ps
     - 282.0 ps
     - 278.8 ps
   * - ``reg_clk``
     - FF
     - 211.9 ps
     - 217.2 ps
     - 218.5 ps
     - 221.0 ps
     - 219.0 ps

Port budgets
------------

W keeps every port budget of release 3.0 at the top, in both modes, since its configuration
changes none (Karakol-RMC integration notes, "Port budgets"):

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
input's hold is met with no delay outside. The reset pins take no input delay in ``func`` and are
bounded instead, as for release 3.0.

The eight banks keep the port budgets of the bank of release 3.0, which must close in W's eight
placed contexts, four banks above the spine in R0 and four below it in MX. The generated table
"Bank port budgets of derivative W" beside these notes gives every bank's margins. In the release
run of 3.0.3W the least margins in ``func`` are +28.7 ps of setup at SS and
+19.4 ps of hold at FF.

Hit latency
-----------

A hit with no contention leaves 9 cycles after its request's handshake, from every bank, as in
release 3.0. In the release run of 3.0.3W the latency run on W's top measures 9 cycles,
and the workload run reaches 1,863 lookups per 1,000 cycles.

Scan
----

The chains are those of release 3.0 in number, clocks and order of domains, stitched again by
location in W's layouts, so you generate the test patterns from W's netlist. The scan shift check
of the release run (``make check-scan-w``) traced every chain of W's routed netlists and shifted a
random pattern through all 20 without a mismatch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
     - Length
     - Inverting
   * - 0 to 15
     - chain 0 or 1 of bank ``b`` for chain ``2b`` or ``2b + 1``, with one register of the top at each end
     - ``clk``
     - 2,960
     - no
   * - 16
     - core-clock registers of the top
     - ``clk``
     - 2,343
     - yes
   * - 17
     - core-clock registers of the top
     - ``clk``
     - 2,341
     - yes
   * - 18
     - core-clock registers of the top
     - ``clk``
     - 2,344
     - no
   * - 19
     - the register domain
     - ``reg_clk``
     - 91
     - yes

Every chain holds the spare flip-flops along its path. Every ``scan_out`` reads 0 while ``scan_en``
is 0.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are its M9 straps. The layers of
the grid are those of release 3.0 (Karakol-RMC integration notes, "Supply"): M9 straps up and M8
straps across, 1.6 um wide at a pitch of 5.4 um for each net, with ``VSS`` centred at
x = 5.0 + 5.4 k um and ``VDD`` 2.6 um to its right. In the power grid of commit 7821866 the M9
straps west of x = 79.92 um stop 1 um below the notch, at y = 148.04 um, and the others run the
full height. M7 straps run up over
the whole L, the banks included, and land on each bank's M6 supply pins, which run east across the
bank in both of its orientations.

The specification allows a static IR drop of 3% on each rail with every SRAM at 3 mW, shared out as
2.0% for the top, from the bumps to the banks' M6 pins and the hub's and spine's cells, and 1.0%
inside each bank. The analysis feeds each net at a bump array that the block assumes. Its bumps
stand on a 40 um grid from (20, 20) um, ``VDD`` where the column and row indices add up to an even
number and ``VSS`` elsewhere, none over the notch, 37 for each net, as in release 3.0. Each bump
feeds the M9 strap of its net nearest to it:

.. list-table::
   :header-rows: 1

   * - Rows (y, um)
     - ``VDD`` feed points (x, um)
     - ``VSS`` feed points (x, um)
   * - 20, 100
     - 18.4, 99.4, 180.4, 261.4, 342.4, 418.0, 499.0
     - 59.0, 140.0, 221.0, 302.0, 377.6, 458.6
   * - 60, 140
     - 61.6, 142.6, 218.2, 299.2, 380.2, 461.2
     - 21.2, 102.2, 177.8, 258.8, 339.8, 420.8, 501.8
   * - 180
     - 99.4, 180.4, 261.4, 342.4, 418.0, 499.0
     - 140.0, 221.0, 302.0, 377.6, 458.6
   * - 220
     - 142.6, 218.2, 299.2, 380.2, 461.2
     - 102.2, 177.8, 258.8, 339.8, 420.8, 501.8

Your bumps must feed the M9 straps at these positions or closer together. The drop between a bump
and its strap is outside the block's share. In the release run of 3.0.3W W's top drops
1.51% from these bumps to the banks' pins and the top's cells, and each bank
0.46% from its M6 pins to its cells, so the two levels together stay within
1.97% of the specification's 3%. Note that the array is not that of release 3.0 moved
over, because the die and the notch differ, so a chip that takes W must place its own bumps for it.

Taking release 3.0.1W
---------------------

Release 3.0.1W is release 3.0.1 in W's outline. It replaces release 3.0W in your floorplan as it
stands: the outline, pins, pin order and supply bumps are those of release 3.0W, the bank's views
are those of release 3.0W byte for byte, and ``ID`` reads 0x524D4303 as before. The request ports
take fewer requests while their response port is held, and the rule on misses of a held port
applies (Karakol-RMC integration notes, "Taking release 3.0.1"). The top's views are new, so take
every view of the top from the hand-off of 3.0.1W, generate the test patterns again from its
netlist, and balance your trees again to the column "Release 3.0.1W" of "Clock arrival by corner".

Taking release 3.0.2W
---------------------

Release 3.0.2W is release 3.0.2 in W's outline. It replaces release 3.0.1W in your floorplan as it
stands: the outline, pins, pin order and supply bumps are those of release 3.0W, the bank's views
are those of release 3.0W byte for byte, and ``ID`` reads 0x524D4303 as before. A response port
held not ready no longer stops the other request port through a bank's parked entries, and the
request ports keep each port within an entry budget in every bank (Karakol-RMC integration notes,
"Taking release 3.0.2"). The top's views are new, so take every view of the top from the hand-off
of 3.0.2W, generate the test patterns again from its netlist, and balance your trees again to the
column "Release 3.0.2W" of "Clock arrival by corner". The block draws 177.34 mW on the workload run
at TT, and the top's standard cells take 5,183.7 um² (release 3.0.1W: 177.45 mW and 4,924.4 um²).

Taking release 3.0.3W
---------------------

Release 3.0.3W is release 3.0.3 in W's outline. It replaces release 3.0.2W in your floorplan as it
stands: the outline, pins, pin order and supply bumps are those of release 3.0W, the bank keeps
its outline and pins, and ``ID`` reads 0x524D4303 as before. The bank's miss buffer releases the
requests of one page in a new order, so that the other port's requests for the pages of a held
port's requests no longer keep a bank on hold until the held port takes answers (Karakol-RMC
integration notes, "Taking release 3.0.3"). Both levels are laid out again, so take every view of
the bank and of the top from the hand-off of 3.0.3W, generate the test patterns again from its
netlists, whose scan chains are stitched again, and balance your trees again to the column
"Release 3.0.3W" of "Clock arrival by corner". The block draws 179.83 mW on the workload
run at TT and each bank 20.29 mW, and the standard cells take 4,057.4 um² in a
bank and 5,198.3 um² at the top (release 3.0.2W: 177.34 mW, 19.96 mW, 3,741.2 um² and
5,183.7 um²).

Taking release 3.0.4W
---------------------

Release 3.0.4W is release 3.0.4 in W's outline. It replaces release 3.0.3W in your floorplan as it
stands: the outline, pins, pin order and supply bumps are those of release 3.0W, the bank keeps
its outline and its pins and has two inputs more, ``rsp_held[1:0]``, at the east end of its pin
edge, and ``ID`` reads 0x524D4303 as before. A bank passes a port only while that response port
refuses answers, so a port that takes every answer keeps the acceptance order of each page across
both ports (Karakol-RMC integration notes, "Taking release 3.0.4"). Both levels are laid out again,
so take every view of the bank and of the top from the hand-off of 3.0.4W, generate the test
patterns again from its netlists, whose scan chains are stitched again, and balance your trees
again to the column "Release 3.0.4W" of "Clock arrival by corner". The block draws
180.44 mW on the workload run at TT and each bank 20.38 mW, and the standard cells take
4,100.9 um² in a bank and 5,169.3 um² at the top (release 3.0.3W: 179.83 mW, 20.29 mW,
4,057.4 um² and 5,198.3 um²).
