Release 2.2: the frozen check's cell figures
============================================

The sign-off of ``rmc_top-2.2`` (clean checkout of 5c3e780, ``make signoff``) reads 0 changes in
every frozen item, and yet gives ``cells_added=2`` and ``cells_removed=2``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 53 s
           pass base_layers: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
   figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=33

The lines above are from ``signoff run signoff/rmc_top-2.2.toml --only frozen -v`` in the same
clone, which names no cell. The check writes its own views of both layouts in its ``frozen``
folder: ``start.txt`` and ``final.txt`` (one line a cell with its master, place and orientation)
and ``start.v`` and ``final.v`` (the netlists). These were compared.

- The two ``inst`` lists are equal: 144,791 cells in each, with the same names, masters, places
  and orientations. No cell of the 2.1 top was added, removed, resized or moved.
- The two netlists differ in 33 nets, the ones the check counts as rerouted: the spare cells
  that the change joined, the splice in front of ``u_update_port/ready_q``, the hold buffer
  ``hold28250`` that the splice left without a load (its input is now tied low), and the
  revision ties.
- Counting, in each netlist, the cells that have at least one connected pin, four cells differ,
  all in the revision field:

  .. list-table::
     :header-rows: 1

     * - Cell
       - 2.1 top (start)
       - 2.2 top (final)
     * - ``u_regs.u_revision/tie_hi_0``
       - drives bit 0
       - no connection
     * - ``u_regs.u_revision/tie_lo_0``
       - no connection
       - drives bit 0
     * - ``u_regs.u_revision/tie_hi_1``
       - no connection
       - drives bit 1
     * - ``u_regs.u_revision/tie_lo_1``
       - drives bit 1
       - no connection

The revision moved from 0x01 to 0x02, which changes bits 0 and 1. Each bit has a tie-high and a
tie-low cell beside the read path, and only the one that gives the bit's value is connected. A
cell with no connected pin appears in ``start.v`` and ``final.v`` as an empty instance, the way
fill and tap cells do, so the figures count as added the two ties that gained a connection
(``tie_lo_0``, ``tie_hi_1``) and as removed the two that lost theirs (``tie_hi_0``,
``tie_lo_1``). The count matches exactly, and no other cell changes its connected state: every
spare that the change used already had its inputs tied in the 2.1 top.

So the figures count the change of the revision's value, not a change of the layout. Every
metal-only change of the revision will show one cell added and one removed for each bit that
changes. The figures are not limits of the frozen check, and the check passed.

How the four cells were found (the views are those of the sign-off run in
``build/signoff/rmc_top-2.2/frozen``):

.. code-block:: text

   diff <(grep '^inst' start.txt | sort) <(grep '^inst' final.txt | sort)     (no output)
   diff start.v final.v                                                          (132 lines)
   connected only in final: u_regs.u_revision/tie_hi_1, u_regs.u_revision/tie_lo_0
   connected only in start: u_regs.u_revision/tie_hi_0, u_regs.u_revision/tie_lo_1

The reading of what the command counts comes from its own views and figures alone. Its source
was not read.
