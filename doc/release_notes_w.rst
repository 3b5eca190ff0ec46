Karakol-RMC release notes of derivative W
=========================================

Release 3.0.4W
--------------

Karakol-RMC 3.0.4W is release 3.0.4 in W's outline: a bank passes only a port whose response port
refuses answers (release notes, "Release 3.0.4"), with both of W's levels laid out again. The
outline, pins, pin order, supply bumps and ``ID`` (0x524D4303) are those of release 3.0W, and the
bank keeps its outline and pins, with ``rsp_held[1:0]`` added at the east end of its pin edge. The
figures come from the record build of 3.0.4 and 3.0.4W, ``SIGNOFF_RECORD=1 make signoff`` in a
clean clone of commit 8577737, which gave SIGNOFF PASS at all four levels.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* With both response ports taking every answer, the requests of one page leave in acceptance
  order across both ports, whatever either port sends (Karakol-RMC integration notes, "Taking
  release 3.0.4").
* Every view is new, the bank's and the top's, and so are the scan chains of both levels.
* The clock arrivals are those of the column "Release 3.0.4W" of W's integration notes: balance
  your trees to them.

What changed in W's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The table port's head and request registers stand in a box 2 to 8 um inside the bottom edge,
  across the ``tbl_req_*`` pins. Left free, they stood up to 220 um along the spine.
* The place stage covers the registers with spare groups again once the row taps' regions are
  gone, since the regions push out the groups that stand in them.
* The finishing stage takes the drivers of every bank input under 10 ps of its setup budget one
  drive size up, and repairs setup to a margin of 5 ps, both by ECO on the routed database (run
  record "Release 3.0.4").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.3W
     - Release 3.0.4W
   * - Top: setup at SS, hold at FF (``func``)
     - +44.7 ps / +3.1 ps
     - +19.4 ps / +9.3 ps
   * - Bank: setup at SS, hold at FF
     - +28.7 ps / +10.1 ps
     - +29.7 ps / +9.8 ps
   * - Flat timing across both levels, ``func`` and ``shift``
     - +28.7 ps / +3.1 ps, +4.67 ns / +3.1 ps
     - +19.4 ps / +9.3 ps, +4.64 ns / +9.3 ps
   * - Bank budgets, least margin in all eight contexts
     - +28.7 ps setup, +19.4 ps hold
     - +16.6 ps setup, +15.5 ps hold
   * - Power on the workload run at TT, the block and each bank
     - 179.83 mW, 20.29 mW
     - 180.44 mW, 20.38 mW
   * - Top standard-cell area
     - 5,198.3 um² (goal 5,400 um²)
     - 5,169.3 um² (goal 5,400 um²)
   * - Bank standard-cell area
     - 4,057.4 um² (goal 4,213 um²)
     - 4,100.9 um² (goal 4,213 um²)
   * - Static IR drop, worst rail, at the top and in a bank
     - 1.51% and 0.46%
     - 1.48% and 0.42%
   * - Padding and repair buffers on the banks' pins
     - 32 and none
     - 87 and none
   * - Hit latency, lookups per 1,000 cycles
     - 9 cycles, 1,863
     - 9 from every bank, 1,863

The limits of release 3.0.4 stand (release notes, "Limits of release 3.0.4"), and so do those of
release 3.0W. W's bank takes 4,100.9 um² of standard cells, 192.9 um² over release 3.0W's goal of
3,908 um², within the goal of 4,213 um² raised in release 3.0.3W. The build makes no baselines of
W, so the SRAM paths of W's bank are not measured on 3.0.4W.

Release 3.0.3W
--------------

Karakol-RMC 3.0.3W is release 3.0.3 in W's outline: the release order of release 3.0.3 in the
bank's miss buffer (release notes, "Release 3.0.3"), with both of W's levels laid out again. The
outline, pins, pin order, supply bumps and ``ID`` (0x524D4303) are those of release 3.0W, and the
bank keeps its outline and pins. The figures come from the release run of 3.0.3 and 3.0.3W,
``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4 make signoff`` in a clean clone of commit 047620e,
which gave SIGNOFF PASS at all four levels.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* The other port's requests for pages whose older request waits for a port held not ready are
  answered once their fills have come and their bank has passed the held port, so they no longer
  keep a bank on hold until the held port takes answers (Karakol-RMC integration notes, "Taking
  release 3.0.3").
* Every view is new, the bank's and the top's, and so are the scan chains of both levels.
* The clock arrivals are those of the column "Release 3.0.3W" of W's integration notes: balance
  your trees to them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.2W
     - Release 3.0.3W
   * - Top: setup at SS, hold at FF (``func``)
     - +22.5 / +7.6 ps
     - +44.7 ps / +3.1 ps
   * - Bank: setup at SS, hold at FF
     - +43.9 / +8.0 ps (the layout of release 3.0W)
     - +28.7 ps / +10.1 ps
   * - Flat timing across both levels, ``func`` and ``shift``
     - +22.5 / +7.6 ps, +4.66 ns / +7.6 ps
     - +28.7 ps / +3.1 ps, +4.67 ns / +3.1 ps
   * - Bank budgets, least margin in all eight contexts
     - +5.6 ps setup, +23.5 ps hold
     - +28.7 ps setup, +19.4 ps hold
   * - Power on the workload run at TT, the block and each bank
     - 177.34 mW, 19.96 mW
     - 179.83 mW, 20.29 mW
   * - Top standard-cell area
     - 5,183.7 um² (goal 5,400 um²)
     - 5,198.3 um² (goal 5,400 um²)
   * - Bank standard-cell area
     - 3,741.2 um² (goal 3,908 um²)
     - 4,057.4 um² (goal 4,213 um²)
   * - Static IR drop, worst rail, at the top and in a bank
     - 1.77% and 0.38%
     - 1.51% and 0.46%
   * - Padding and repair buffers on the banks' pins
     - 15 and 0
     - 32 and none
   * - Hit latency, lookups per 1,000 cycles
     - 9 from every bank, 1,863
     - 9 cycles, 1,863

The limits of release 3.0.3 stand (release notes, "Limits of release 3.0.3"), and so do those of
release 3.0W. W's bank is laid out again, and the release run makes no baselines of W, so the
SRAM paths of W's new bank (release 3.0W: E4 to E5 +112.9 ps of setup at SS, no hold cell on an
SRAM pin) are not measured on 3.0.3W.

Release 3.0.2W
--------------

Karakol-RMC 3.0.2W is release 3.0.2 in W's outline: the entry budget of release 3.0.2 (release
notes, "Release 3.0.2"), with W's top laid out again over the bank of release 3.0W, whose layout
is unchanged byte for byte. The outline, pins, pin order, supply bumps and ``ID`` (0x524D4303) are
those of release 3.0W. The figures come from the release run of 3.0.2 and 3.0.2W,
``SIGNOFF_RELEASE=1 make signoff`` in a clean clone of commit bce9668, which gave SIGNOFF
PASS at all four levels.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* A response port held not ready no longer stops the other request port, and the request ports
  take a request only while every bank has room in the port's entry budget (Karakol-RMC
  integration notes, "Taking release 3.0.2").
* The top's views and scan chains are new; the bank's are those of release 3.0W.
* The clock arrivals are those of the column "Release 3.0.2W" of W's integration notes: balance
  your trees to them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.1W
     - Release 3.0.2W
   * - Top: setup at SS, hold at FF (``func``)
     - +33.8 / +5.0 ps
     - +22.5 / +7.6 ps
   * - Flat timing across both levels, ``func`` and ``shift``
     - +33.8 / +5.0 ps, +4.64 ns / +5.0 ps
     - +22.5 / +7.6 ps, +4.66 ns / +7.6 ps
   * - Bank budgets, least margin in all eight contexts
     - +38.0 ps setup, +15.2 ps hold
     - +5.6 ps setup, +23.5 ps hold
   * - Power on the workload run at TT
     - 177.45 mW
     - 177.34 mW
   * - Top standard-cell area
     - 4,924.4 um²
     - 5,183.7 um²
   * - Static IR drop at the top
     - 1.78%
     - 1.77%
   * - Padding and repair buffers on the banks' pins
     - 82 and 1
     - 15 and 0
   * - Hit latency, lookups per 1,000 cycles
     - 9 from every bank, 1,863
     - 9 from every bank, 1,863

The limits of release 3.0W stood, and so did the limit of release 3.0.2 on requests of the other
port that waited behind a held port's (release notes, "Limits of release 3.0.2"), which release
3.0.3W mends.

Release 3.0.1W
--------------

Karakol-RMC 3.0.1W is release 3.0.1 in W's outline: the dispatch repair and the top's clock-stage
repair of release 3.0.1 (release notes, "Release 3.0.1"), with W's top laid out again over the
bank of release 3.0W, whose layout is unchanged byte for byte. The outline, pins, pin order,
supply bumps and ``ID`` (0x524D4303) are those of release 3.0W. The figures come from the release
run of 3.0.1 and 3.0.1W, ``SIGNOFF_RELEASE=1 make signoff`` in a clean clone of commit
752e478, which gave SIGNOFF PASS at all four levels.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* The request ports take a request only while their response credits cover their skid buffers, so
  a port whose response port is held takes 16 hits; a held port's misses can still make a bank
  hold (Karakol-RMC integration notes, "Taking release 3.0.1").
* The top's views and scan chains are new; the bank's are those of release 3.0W.
* The clock arrivals are those of the column "Release 3.0.1W" of W's integration notes: balance
  your trees to them.

What changed in W's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the flow changes of release 3.0.1, W's top delays the clocks of ``u_bank2`` and
``u_bank3`` by one buffer each in the global-route stage, where their outputs came early. The
finishing stage's hold ECO took the top from -0.1 ps to +5.3 ps of hold in the stage, with 38 new,
resized or moved cells and 76 nets routed again on the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0W
     - Release 3.0.1W
   * - Top: setup at SS, hold at FF (``func``)
     - +32.5 / +10.4 ps
     - +33.8 / +5.0 ps
   * - Flat timing across both levels, ``func`` and ``shift``
     - +32.5 / +9.7 ps, +4.67 ns / +9.7 ps
     - +33.8 / +5.0 ps, +4.64 ns / +5.0 ps
   * - Bank budgets, least margin in all eight contexts
     - +45.7 ps setup, +14.9 ps hold
     - +38.0 ps setup, +15.2 ps hold
   * - Power on the workload run at TT
     - 177.17 mW
     - 177.45 mW
   * - Top standard-cell area
     - 4,799.3 um²
     - 4,924.4 um²
   * - Static IR drop at the top
     - 1.29%
     - 1.78%
   * - Padding and repair buffers on the banks' pins
     - 47 and 0
     - 82 and 1
   * - Hit latency, lookups per 1,000 cycles
     - 9 from every bank, 1,863
     - 9 from every bank, 1,863

The limits of release 3.0W stand, and so did the open case of release 3.0.1 (a held port's misses
could make a bank hold), which release 3.0.2W mends.

Release 3.0W
------------

Karakol-RMC 3.0W is release 3.0 laid out again for a second chip's slot, an L about twice as wide
as tall whose upper-left corner holds that chip's link-layer retry buffer. Its sources,
constraints, clocks, port budgets, resets, scan chains, ``ID`` (0x524D4303) and testbench are those
of release 3.0, so the block behaves as release 3.0 in every cycle at every port. Every layer of
both levels is new, and so is every view. Release 3.0 in the customer's outline stays the main
design and is built and signed off by the same commit, with final layouts byte for byte those of
its release (Karakol-RMC design plan, "Derivative W (release 3.0W)").

The figures of W in these notes come from the release run of 3.0 and 3.0W, ``make signoff`` with
every sign-off in its release form in a clean clone of commit 0e6df79. It built all four levels and
gave SIGNOFF PASS at ``rmc_bank``, ``rmc_top``, ``rmc_bank_w`` and ``rmc_top_w``, with 32 of its 32
steps passed. W's final DEFs have the MD5 digests 42691af3... (top) and 664a9d6b... (bank), and
release 3.0's final DEFs in the same run carry the digests of its release. The figures of release
3.0 are those of its release run (``make signoff`` in a clean clone of commit e6997fc), which this
run reproduces.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* W's views replace those of release 3.0 and must never be mixed with them in one chip, because
  the module and cell names are the same (Karakol-RMC integration notes of derivative W, "W's views
  and those of release 3.0").
* The outline is a wide L, 521.748 x 248.4 um with the notch at the upper left, and the pins stand
  on the west, bottom and east edges: requests, responses and both clocks on the west edge, the
  table port, AXI4-Lite, resets and test pins on the bottom edge, and the update port on the east
  edge.
* The clock arrivals are W's own. At SS ``clk`` reaches the port registers 17.4 ps earlier and
  ``reg_clk`` 6.8 ps earlier than in release 3.0, so you must balance your trees to W's figures,
  which W's integration notes publish from its release run.
* The supply is fed at a bump array of W's own, 37 bumps for each net on a 40 um grid over W's die.

What changed
~~~~~~~~~~~~

Only the layout changed. No source, constraint or budget of release 3.0 was edited for W.

* The top's floorplan is release 3.0's turned through 90 degrees and mirrored. The hub is the west
  strip below the notch, the spine runs east from it, and the four bank pairs stand across the
  spine, one bank above it in R0 and one below it in MX. The spine is 140 rows (37.8 um) tall,
  which global route of W's first placements chose over the 134 rows first planned (522 gcell
  edges over capacity at 134 rows and 2 at 140, against 15 on the top of release 3.0). Channels between pairs are 9.18 um.
* The spine's buses and the ``clk`` trunk run on M2, M4 and M6, where release 3.0's ran on M3, M5
  and M7, since W's spine runs across the kit's vertical layers. The router takes these layers
  from the spine's direction, and no setting forces them.
* The bank keeps release 3.0's outline and ports. Its 347 signal pins stand on its south edge on
  M5, four tracks apart and clear of the bank's M5 supply straps, where release 3.0's stand on its
  east edge on M4. Its four SRAMs stand in one row against the north edge, as two pairs whose pin
  edges face each other across a 15.12 um channel, where release 3.0's stand in two columns.
* The bank's abstract is cut to the bank's outline. Release 3.0's reaches 23 nm past the south and
  north edges, over the outer face of every pin that W puts on the south edge.
* Hold repair in W's clock-tree and route stages pads only the paths that miss its margin. In
  release 3.0 it also padded paths that already met the margin, which put 151 hold buffers on the
  banks' outputs at the top and 5 on the SRAMs' ``ce_in`` pins in the bank, none of them needed.

Measured figures against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - W
     - W's target
   * - Bank, worst setup at SS and hold at FF (sign-off)
     - +25.3 / +9.3 ps
     - +43.9 / +8.0 ps
     - at least 0
   * - Top, worst setup at SS and hold at FF (sign-off)
     - +42.9 / +11.6 ps
     - +32.5 / +10.4 ps
     - at least 0
   * - Flat timing across both levels, ``func``, setup at SS and hold at FF
     - +25.3 / +9.3 ps
     - +32.5 / +9.7 ps
     - at least 0, every endpoint timed
   * - Bank ``power_mw`` (TT, workload run)
     - 20.24 mW
     - 20.106 mW
     - at most 20.65 mW
   * - Block ``power_mw``
     - 178.05 mW
     - 177.17 mW
     - at most 181.6 mW
   * - Bank ``cell_area_um2``
     - 3,831.3 um²
     - 3,741.2 um²
     - at most 3,908 um²
   * - Top ``cell_area_um2``
     - 4,966.6 um²
     - 4,799.3 um²
     - at most 5,050 um²
   * - Die bounding box
     - 128,644 um²
     - 129,602 um²
     - at most 130,800 um²
   * - Hold buffers on the banks' pins, padding and the repair's own
     - 197 and 151
     - 47 and 0
     - padding at most 340
   * - Hold buffers on the SRAMs' pins
     - 5
     - 0
     -
   * - SLVT share of the bank, the top and the die
     - 2.55%, 21.11%, 5.56%
     - 2.3%, 21.8%, 5.35%
     - at most 35%
   * - Static IR drop at the top and in a bank
     - 1.43% and 0.38%
     - 1.29% and 0.38%
     - at most 2.0% and 1.0%
   * - E4 to E5 in the bank, setup at SS
     - +89.7 ps
     - +112.9 ps
     -
   * - Bank budgets in eight contexts, least setup and hold margin
     - +33.7 / +9.8 ps
     - +45.7 / +14.9 ps
     - at least 0
   * - Lookups per 1,000 cycles, hit latency from every bank
     - 1,863, 9
     - 1,863, 9
     - at least 1,800, 9 with a spread of 0

.. list-table:: Mean clock arrival at the port registers (sign-off)
   :header-rows: 1

   * - Clock
     - Corner
     - Release 3.0
     - W
   * - ``clk``
     - SS
     - 382.2 ps
     - 364.8 ps
   * - ``clk``
     - FF
     - 253.7 ps
     - 242.8 ps
   * - ``reg_clk``
     - SS
     - 378.0 ps
     - 371.2 ps
   * - ``reg_clk``
     - FF
     - 214.1 ps
     - 211.9 ps

The sign-off figures are those of the four sign-offs of the release run. The flat timing, SLVT
shares, budgets in the eight contexts, padding count, spare cover, scan shift and four-state check
come from the project's own checks in the same run (``make rmc_top_w-flat-timing``, ``make
check-targets-w``, ``make check-scan-w`` and ``make check-fourstate-w``). The figure of E4 to E5 is
that of the sign-off of W's bank on the same layout (run record "rmc_bank_w: layout of the wide
derivative's bank"). E4 to E5 keeps more setup in W than in release 3.0, and the tag check behind
``rd_out`` stands right below the SRAMs' read pins, where release 3.0 loses 22.6 ps against release
2.2. The spine crossings to the farthest pair also keep more slack, while the port paths at
the hub's edges keep less, since the hub's data flow turns through the corner between the west pins
and the spine's foot.

Limits of release 3.0W
~~~~~~~~~~~~~~~~~~~~~~

* The metal-only stage is not qualified on W in this release. W's spare groups are placed so that
  it can be, every flip-flop within 25 um of one.
* W's clock arrivals differ from those of release 3.0, so no chip tree balanced to release 3.0
  serves W.
* The SRAM's typical-only model makes every SRAM-related timing and power figure an estimate, as
  in release 3.0, and the SRAM clock gates' saving is that of the kit's model.
* The bank's placement trials were single runs, and its SRAM-side paths moved by 30 to 60 ps from
  one trial to the next, so the first pin's place is not settled by them.
* Two of the bank's SRAM ``ce`` drivers are ``AO331x2`` cells. The sign-off reads the ``ce_in``
  hold of ways 0, 1 and 3 at +14.3 to +20.0 ps without hold buffers, but a later layout that loses
  that margin would need x1 drivers or a hold repair on the sign-off's extraction.
