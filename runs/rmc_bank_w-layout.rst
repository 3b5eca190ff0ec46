rmc_bank_w: layout of the wide derivative's bank
================================================

W's bank is release 3.0's ``rmc_bank`` (same RTL, constraints, port budgets and outline of 103.572 x
105.3 um) laid out for a spine that runs east. Its pins stand on the south edge, and the lower bank
of each pair is the same abstract placed MX. The level ``rmc_bank_w`` takes the bank's stage scripts
and reads its own floorplan settings from ``flow/rmc_bank_w/settings.tcl``. Every figure of W below
comes from a build of the commit named with it (``build/rmc_bank_w``). Release 3.0's
figures at the flow's stages come from a clean build of its release sources whose placed and final
DEFs carry the release digests, and its sign-off figures from the release run of e6997fc.

Floorplan
---------

The four SRAMs stand in one row against the north edge as two pairs. In each pair the west SRAM is
placed MY, so that both pin edges face a 15.12 um channel. The pairs abut at mid-width and leave
3.226 um at the east and west edges (4 x 16.72 + 2 x 15.12 = 97.12 um of the width). The placer puts
each SRAM's pins on the M4 tracks, which sets the row at y = 63.264 um, 36 nm below the north edge.
The read data pins are the lowest 18 um of each pin edge, so they face the compare logic below the
channels. Address, ``ce``, ``we`` and ``clk`` stand at the top of the channels, 101 to 105 um from
the bank's pins.

All 346 signal pins and ``clk`` stand on the south edge on M5, four tracks (0.192 um) apart, in
release 3.0's group order from west to east. ``clk`` is at x = 51.804 um, mid-width on the track.
Each pin's centre keeps at least 0.144 um from the edge of an M5 supply strap.

.. list-table::
   :header-rows: 1

   * - Group
     - x (um)
     - Pins
   * - ``upd_*``
     - 8.988 to 22.716
     - 63
   * - ``fill_*``
     - 24.108 to 37.164
     - 63
   * - ``lkp_*``
     - 38.556 to 48.540
     - 50
   * - ``clk``
     - 51.804
     - 1
   * - ``res_*``
     - 53.196 to 64.524
     - 54
   * - ``rel_*``
     - 65.916 to 77.676
     - 56
   * - ``treq_*``
     - 79.068 to 85.548
     - 32
   * - ``hold``, ``ready``, ``idle``, ``perr_*``, ``evt_*``
     - 87.132 to 90.204
     - 17
   * - ``rst``, ``way_mask*``, ``sweep_start``
     - 91.596 to 93.084
     - 6
   * - ``scan_*``
     - 94.476 to 95.244
     - 5

The power grid is release 3.0's: M5 straps up and M6 straps across, the M6 straps being the supply
pins. ``make rmc_bank_w-check-floorplan`` passes every target of ``flow/rmc_bank_w/targets.tcl``,
and ``make rmc_bank_w-check-floorplan-bad`` fails as it should::

    PASS pin edges: 347 signal pins on their edges and layers
    PASS clock pin clk: 0.02 um from the middle of its edge, target within 1.0
    PASS macro edge fakeram_256x64: 4 against the north edge within 0.048 um, target 4
    PASS pin order south: 10 groups in order along the edge
    check_floorplan: every check passed on rmc_bank_w
    case rmc_bank_w: failed as it should

Placement trials
----------------

The first placements tried two arrangements of the SRAM pairs and three places for the first pin,
with the pin pitch at 0.192 um. They ran in a scratch clone whose scripts were those of 2207b4d,
with only W's settings changed. Slacks are the flow's at placement (setup at SS with ideal clocks),
in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst
     - SRAM gate enable
     - E3 to E4
     - E4 to E5
     - E5 to E6
     - Input
     - Output
   * - pairs at the east and west edges, 6.45 um between them, first pin at 2.0 um
     - +42.3
     - +126.3
     - +54.1
     - +71.9
     - +64.6
     - +151.3
     - +97.6
   * - pairs abutting at mid-width, first pin at 2.0 um
     - +41.2
     - +155.0
     - +93.0
     - +76.4
     - +88.3
     - +146.9
     - +107.6
   * - pairs abutting, first pin at 8.0 um
     - +43.5
     - +215.5
     - +78.4
     - +132.1
     - +135.3
     - +146.6
     - +93.9
   * - pairs abutting, first pin at 12.0 um (2207b4d)
     - +46.3
     - +219.2
     - +96.7
     - +116.9
     - +55.1
     - +158.6
     - +97.9

With the pairs at the edges, the narrow gap between them held 2.4 um wide rows of cells, and E3 to
E4 (``lkp_valid_q`` to way 3's address) lost about 40 ps. The abutting pairs were kept. A first pin
near 2 um left the lookup group about 12 um west of ``clk``. Moved east, it ends just before
``clk``, and the response group starts just after it, both under the two pairs' meeting point. Note
that placement moves the SRAM-side paths by 30 to 60 ps from one trial to the next, so only the
worst slack and the E3 to E4 trend were read from this table.

W against release 3.0 at placement and global route
---------------------------------------------------

The named paths at placement (``make rmc_bank-named-paths NAMED_STAGE=place`` on 3.0's build and
``make rmc_bank_w-named-paths NAMED_STAGE=place`` on W's build at c8b1c21), setup at SS and hold at
FF with ideal clocks, in ps. E5 to E6 is a new named path, from ``u_lookup.e5_*`` to every register.

.. list-table::
   :header-rows: 1

   * - Path
     - 3.0 setup
     - W setup
     - 3.0 hold
     - W hold
   * - worst register to register
     - +43.6
     - +41.8
     - +40.8
     - +39.7
   * - SRAM clock gate enable
     - +187.4
     - +174.2
     - +181.4
     - +187.9
   * - into the SRAM pins (E3 to E4)
     - +103.2
     - +120.1
     - +110.0
     - +85.3
   * - SRAM read to E5 (E4 to E5)
     - +75.6
     - +77.5
     - +189.3
     - +188.9
   * - E5 to E6
     - +100.2
     - +84.9
     - +60.1
     - +60.7
   * - input port to register
     - +142.3
     - +148.2
     - +18.8
     - +14.2
   * - register to output port
     - +91.8
     - +90.6
     - +73.5
     - +70.3

Global route of the clock-tree stage with the route stage's settings (layer adjustment 0.25):

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0
     - W (c8b1c21)
   * - worst setup / hold after global route (ps)
     - +8.9 / +0.8
     - +12.9 / +7.8
   * - overflow of the first routes (tracks)
     - 5,321
     - 928
   * - overflow in the final congestion report
     - 0
     - 0
   * - usage of M2 to M6
     - 26.8%
     - 24.8%
   * - wire length (um)
     - 220,164
     - 206,308
   * - tightest area
     - 96%, at (70.7, 61.6)
     - 89%, at (73.0, 62.7), the foot of the east channel

Pins along one edge: the 346 signal pins take 346 of the edge's 2,158 M5 tracks, one in four over 86
um. In the routed layout, 639 wires cross a line 3 um inside the south edge (458 on M3, 181 on M5),
out of 2,877 M3 and about 1,960 M5 tracks that the straps leave. In 3.0, 572 wires cross the same
line inside the east edge (226 on M2, 288 on M4, 58 on M6). The pin edge is therefore not the bank's
crowded place. The mouths of the two channels are, where the 278 signal pins of a pair's two SRAMs
leave downward, and they stay below 90% at global route.

Causes and fixes on the way to sign-off
---------------------------------------

Pins beside the straps. The first pin placement kept each pin clear of the M5 straps by the layer's
spacing alone. Two pins, ``rel_entry[3]`` and ``rel_entry[30]``, then stood one track west of a
strap, those two straps stopped short of the edge, and the top's router reported the pins hemmed in
by the strap and its via onto M6. The bank's floorplan script now takes a level's own clearance from a
strap's edge to a pin's centre, 0.144 um in W (at least 156 nm on the layout). All 20 straps of the
edge rail's net now reach the edge (the other net's 20 start at their first rail, 0.247 um inside),
and the first pin moved from 12.0 to 9.0 um, so that the lookup group still ends before ``clk``.

Abstract. The bank's abstract obstructed every layer from y = -0.023 um, over the outer face of
every pin on the south edge. The 23 nm are real metal: the via stacks where the straps meet the rail
on the die's edge. With ``abstract_exact_edges`` in W's settings, each obstruction is cut to the
outline, and the 203 supply shapes beyond it are kept as obstructions of their own.

Hold buffers on the SRAMs' ``ce_in``. Release 3.0's bank has 5, because the router's hold repair
also pads ends that already meet its margin. W's settings switch on ``hold_repair_margin_only``, which the
tool hooks of the clock-tree and route stages turn into the repair's option for missed ends only.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Clock tree
     - Route stage
     - Buffers in the finished bank
     - On SRAM pins
   * - default (W at 2207b4d)
     - 874
     - 7 + 411
     - 1,292
     - 3, all on ``ce_in``
   * - missed ends only (W at c8b1c21)
     - 790
     - 7 + 63
     - 853
     - 0

The sign-off then reads ``ce_in`` hold at FF of +14.3 ps (way 1), +19.4 (way 0) and +20.0 (way 3)
without any buffer, so the two further fixes found for 3.0's bank were not applied: ``ce`` drivers
held at x1 (two of W's four are AO331x2) and a bound on the SRAM-to-E5 paths during repair. E4 to E5
keeps +112.9 ps at SS at sign-off, against +89.7 in 3.0 and +112.3 in 2.2. The tag check behind
``rd_out`` that costs 3.0 its margin sits right below the read pins in W.

Sign-off
--------

``signoff run signoff/rmc_bank_w.toml --out build/signoff/rmc_bank_w -j 4 --record`` on the layout
of c8b1c21 (figures committed in ``runs/signoff.csv``)::

    PASS  slack        36 of 36 items passed, 229 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rmc_bank_w: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A second run without ``--record``, on the same layout, compared its figures with those rows::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rmc_bank_w: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 release
     - W
     - W's goal
   * - setup slack at SS (ps)
     - +25.3
     - +43.9 (``u_miss_buffer.hold``)
     - at least 0
   * - hold slack at FF (ps)
     - +9.3
     - +8.0 (``lkp_page[1]`` input)
     - at least 0
   * - power (mW)
     - 20.24
     - 20.106
     - at most 20.65
   * - standard-cell area (um2)
     - 3,831.3
     - 3,741.2
     - at most 3,908
   * - lookups per 1000 cycles
     - 1,863
     - 1,863
     - at least 1,800
   * - hit latency (cycles)
     - 9
     - 9
     - 9

The first sign-off, of an earlier layout (before the pin clearance and the hold repair change),
failed only the record check, since ``runs/signoff.csv`` had no row for the level: setup +53.3 ps,
hold +9.7 ps, 20.286 mW, 3,785.6 um2.

What was not run or stays open
------------------------------

* The bank's port budgets were not checked in W's eight placed contexts (four R0, four MX), and
  flat timing across ``rmc_top_w`` and ``rmc_bank_w`` was not run here. Both need W's top. The
  budgets are release 3.0's until that check shows one that must change.
* The sign-off's own notes: DRC ran on 36 of the die's 121 windows and left
  17,575 markers in 11 rules that stock blocks also break, IR drop is static with ideal supplies,
  the SRAM's power is the kit's model plus the specification's 3 mW, two of 17,070 equivalence
  points rest on 20,000 random cycles, and three mutants of the clock gate's and the lookup's
  logic survive the bench.
* The placement trials are single runs. The SRAM-side paths moved by 30 to 60 ps between trials,
  so the choice between the first-pin places is not settled by them.
* The ``ce`` drivers of ways 0 and 1 are AO331x2. The flow reads the ``ce_in`` hold of ways 0, 1
  and 3 within 2 ps of the sign-off in W, but a later layout that loses that margin would need the
  x1 drivers or a hold repair on the sign-off's extraction.
