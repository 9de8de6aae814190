Detailed routing and the supply grid
====================================

The first detailed route of the block closed every signal net, but the
router's final check over all nets then counted 1,222 violations, all of
them on VDD and VSS. Two more routes were needed before the grid was clean.
Each started from the floorplan, because the grid is built there.

.. list-table::
   :header-rows: 1

   * - route
     - violations after the final check
     - kind
   * - first
     - 1,222
     - 1,096 Metal5 shorts between VDD and VSS, 126 TopVia1 cut faults
   * - lowest row found by position
     - 4,670
     - 4,468 TopVia1 cut shorts and 200 cut spacings, same net
   * - datapath straps in mid-row
     - 146
     - TopVia1 cut faults at the inner column edges, x = 798.3 and 2123.5 um
   * - rail stacks removed beside SRAM strap arrays
     - see :doc:`006_first_routed_gds`
     -

Shorts. The datapath Metal5 straps were meant to be centred on a rail of
their own net. The grid script took the orientation of the first row that
the database listed as the row at the bottom of the core, but that row
(``ROW_1_2``, MX) is the second one, so every strap lay on a rail of the
other net. That rail's stack from Metal1 to TopMetal1 then landed inside
the strap:

.. code-block:: text

   Short  srcs: net:VDD net:VSS  bbox = (49.6550, 162.2300) - (51.1150, 162.8500) on Layer Metal5

   VDD Metal5 25.385 160.04 1043.12 165.04        datapath strap
   VSS via via4_5_10000_440_1_2_410_410 50035 162395 50735 162685    rail stack

Cut shorts. With the lowest row taken by position, each strap covered a
rail of its own net, whose stack put a second TopVia1 array across the
strap's own array at every crossing with a TopMetal1 strap of that net. A
strap of 5 um always covers a rail at a row pitch of 3.78 um, so the straps
are now 2.5 um wide and lie in the middle of a row, covering none. Their
count and pitch are unchanged.

Column edges. One pair of finer TopMetal1 straps crosses the inner edge of
each macro column (x = 791.57 to 801.57 um in the west). The SRAM grid's
Metal5 strap runs on under the whole of it, covers a row rail of its own net
just outside the column, and the two TopVia1 arrays overlap again. Leaving
out ``-grid_over_boundary`` on the SRAM grids did not change that. A hook
after the grid generator now removes the rail stacks whose centre lies
within 1 um of such an array (26 stacks, 130 vias); those rails reach
TopMetal1 at the next strap along the row.

The IR drop figures in the Power grid section of the floorplan were taken
on the first grid and have not been measured again.
