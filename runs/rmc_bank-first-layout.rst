rmc_bank: first synthesis and layout
====================================

These runs took the bank partition from its first RTL to a routed, extracted layout in the
flow's own stages. Timing is setup at SS and hold at FF with 5% OCV, 27 ps of setup and 8 ps of
hold uncertainty, and the port budgets counted from the mean clock arrival at the bank's
registers. The placement target is a worst setup slack of -45 ps in both modes.

Parked entries and the outline
------------------------------

The first synthesis at 889 ps, with RVT and LVT cells, registers kept under their names and
DFFHQx4 barred, gave these counts (the four SRAMs and the clock gates included):

.. list-table::
   :header-rows: 1

   * - Parked entries
     - Cells
     - Registers
     - Area (um2, SRAMs included)
   * - 30
     - 15,125
     - 4,311
     - 5,163.0
   * - 32
     - 16,270
     - 4,517
     - 5,321.9
   * - 36
     - 17,888
     - 5,003
     - 5,608.6
   * - 40
     - 19,366
     - 5,423
     - 5,832.9

With RVT alone, 40 entries gave 20,296 cells and missed the clock by 31 ps in the estimate, so
the flow mixes LVT in (11% of the cells). 40 entries come nearest the estimate of 22,000 cells,
and the bank was fixed at 40. The outline takes 3,081.4 um2 of cells and 2,809.0 um2 of SRAMs
(their LEF footprint) at 54%, 10,908 um2, on 390 rows of 0.27 um, which gives 103.572 x 105.3 um.

Supply pins
-----------

The floorplan check failed on the first power grid::

    FAIL supply pins VDD: on M1, M2, M6, target M6
    FAIL supply pins VSS: on M1, M2, M5, M6, target M6

The rails and a few M5 straps end at the die edge, since die and core are one box, and the
grid made pins of them. The power stage now keeps only the shapes on the level's pin layer (M6
for the bank), which is what the top's M7 straps land on.

Stacked SRAMs
-------------

With the two SRAMs of each column abutted, detailed routing ended with two violations that
eleven rounds did not clear::

    violation type: Metal Spacing
        srcs: net:_04582_ inst:g_way\[0\].u_sram.u_ram
        bbox = (16.6960, 42.0000) - (16.7200, 42.0480) on Layer M4

The lowest pin of the upper SRAM (at 0.048 um from its foot) lies too close to the M4
obstruction of the lower one. Four rows (1.08 um) between the two clear it, and no rows are lost
since the halos cover the gap. Routing then ended with no violation.

Port budgets behind the clock tree
----------------------------------

The finished layout first showed a hold miss on a scan input that global routing had passed::

    scan_in[0] -> u_miss_buffer.u_update_queue.slots[215]$_SDFFE_PP0P_/SI   slack -24.1 (slow)

Two faults added up. The port budgets take their reference register (``at_mean_arrival``) when
the constraints are read, and the stages read them before any wire was estimated, so the
reference was the register nearest the mean of a tree without wires. The extraction was also
never seen by timing until its SPEF was written and read back. The stages behind the tree now
estimate or extract the wires first and read the constraints after, and the finishing stage
reads its SPEF back. The scan input then met hold by 88 ps.

Ports without a buffer
----------------------

The sign-off electrical check failed on the routed bank::

    fail port_buffers: 10 ports meet logic with no buffer or pad between: fill_valid, lkp_valid,
    rel_grant, sweep_start, treq_grant and 5 more

Placement now buffers every port (346 buffers) before it repairs the design.

Results
-------

RTL 2f83ce1 (40 entries), flow of this record, 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - synthesis
     - estimate met
     - 
     - 19,102 cells, 5,519 registers
   * - placement, func
     - +45.6
     - +18.7
     - ideal clock, SS
   * - placement, shift
     - +4,645.6
     - +18.7
     - ideal clock, SS
   * - clock tree
     - +29.5
     - +14.3
     - 250 ps latency, 13 ps tree skew
   * - routing
     - +20.9
     - +15.0
     - global routes, 0 violations after detailed routing
   * - finished, extracted
     - +36.7
     - +14.2
     - setup SS, hold FF
   * - sign-off slack and electrical
     - +49.3
     - +14.2
     - both pass

The flow through placement takes about 20 s from a clean build folder, the later stages about
30 s more, the equivalence check of the placed netlist about 50 s, and the sign-off slack and
electrical checks 93 s. The SRAMs have only a typical view, so every path through them is an
estimate.

Sign-off groups on the finished bank
------------------------------------

With the flow of commit 1392836 (port buffers, a second setup repair, chains that start and
end at their pins), the finished bank gave, group by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Note
   * - slack
     - pass
     - setup +27.0 ps, hold +14.1 ps
   * - electrical
     - pass
     - no fanout limit in Liberty or the SDC
   * - placement, macros, grid, routing, clocks
     - pass
     - 
   * - power, IR drop
     - pass
     - 30.4 mW, SRAM power only as Liberty states it (run before 1392836)
   * - equiv, rtl, structure
     - pass
     - scan_en held at 0; 2 of 17,017 compare points rest on random cycles
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - 
   * - crossings, size
     - pass
     - 19,095 cells of the 44,000 planned
   * - DRC, LVS
     - pass
     - DRC on 36 of 121 windows; the SRAMs are black boxes taken by their LEF pins

The function groups (bench, coverage, mutants, gate simulation) were not run by these runs.

Scan outputs gated
------------------

A four-state run of the stitched netlists showed each scan output unknown after reset in
functional mode, since every chain ends on a data register that takes no reset. Each scan output
is now driven through an AND2 with the scan enable, so it reads 0 in functional mode as the RTL
has it. With the enable freed in the flow (for hold repair of the shift paths), the path from the
enable through the gate to the port failed setup at 889 ps (place stage -268 ps); the flow now
times no setup from the enable, whose own mode has 10 ns. The same flow at commit 8ef8afb:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
   * - placement, func
     - +45.3
     - +18.7
   * - placement, shift
     - +4,612.5
     - +18.7
   * - clock tree
     - +21.9
     - +14.9
   * - routing (global routes)
     - +15.8
     - +15.0
   * - finished, extracted
     - +24.9
     - +13.2

Routing again ended with no violation. On this layout the sign-off slack (setup +31.1 ps, hold
+12.5 ps), electrical, equiv and structure groups pass; the others were not rerun.
