Floorplan of the first placement
================================

Tuatara-NPE is placed as one flat block with its 14 memories in columns that follow the data flow from west to east. This note derives the outline and the strip widths from the first scan netlist, so that they can be redone when the RTL freezes. The figures are from ``make place`` on the RTL with its default ``LOCATORS`` of 24.

Netlist
-------

Yosys maps the RTL to LVT cells at the slow corner. Every register becomes a DFFHQNx1, and the floorplan step swaps each one for the SDFHx1 of the same drive before anything is sized.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - cells after synthesis
     - 42,263
     - 6,440
   * - flops (DFFHQNx1, SDFHx1 after the swap)
     - 11,333
     - 3,305 (4,131 as scan flops)
   * - clock gates (ICGx1), RTL and inferred
     - 151
     - 40
   * - scan netlist, standard cells
     - 42,263
     - 7,266
   * - taps and end caps
     - 5,465
     - 159

The locator count moves the size most. One synthesis each at 8, 16 and 24 locators gave 32,440, 36,078 and 41,880 cells (4,976, 5,603 and 6,496 um2), so a locator costs about 600 cells and 95 um2. At 24, the placed block holds about 50,000 instances once taps and the buffers of placement are counted. The earlier runs of this note used the RTL while it was still being written, with 16 locators.

Outline
-------

The target is a standard-cell placement density of 52%: standard cells with taps, without fill, over the core less the macros and their 2 um halos. We measure the halos as the union of the halo rectangles clipped to the core, because the memories of a column abut and several memories stand on the core edge. That union is 13,034 um2 here, against 13,847 um2 when each macro's halo is counted alone.

The height comes from the memories that share a column with the policy table: lane 1's microcode store, the policy table and the adjacency table take 42 + 84 + 42 um and two 4 um gaps, 176 um. The east FIFO column, four banks under lane 0's store, takes 154 um and must leave a passage below it (see below). A core of 196.56 um (728 rows of 0.27 um) holds both.

The width then follows from the area:

- cells: 7,266 + 159 = 7,425 um2
- free core at 52%: 7,425 / 0.52 = 14,279 um2
- core: 14,279 + 13,034 = 27,313 um2
- width: 27,313 / 196.56 = 139.0 um

We set the width to 138.78 um (2,570 sites) on the first count of taps, which was lower, and kept it: the core is 138.78 um by 196.56 um (27,279 um2), width to height 0.71, near the planned 2:3, and the density on the scan netlist reads 52.2%. Counting the macros, the same floorplan reads 65.3%. The floorplan check holds the density within 2 points of 52%. After placement, with 5,686 port, repair and scan enable buffers, the standard cells fill 57.0% of the free core, and 67.9% of the core with the macros. The die adds 1.35 um on each side for the pins.

Columns and strips
------------------

At the middle of the block, four macro columns stand side by side: the function table (20.33 um), the two FIFO columns (8.36 um each) and the policy table (33.25 um). With their halos they take 84.3 um, which leaves 54.5 um for the logic strips between them.

.. list-table::
   :header-rows: 1

   * - strip (west to east)
     - width (um)
     - contents
   * - function table
     - 20.33 + halo
     - against the west edge, centred, pins east (MY)
   * - lookup
     - 13.0
     - locators, compare, function table pins
   * - west FIFO column
     - 8.36 + halos
     - banks 2, 4, 3, 1, 0 from south to north, pins east (MY), ending under lane 0's store
   * - spine
     - 14.5
     - intake, tag array, FIFO control, and lane 0's sequencer at its north end
   * - east FIFO column
     - 8.36 + halos
     - banks 8 to 5 from south to north under lane 0's store, against the north edge, pins west (R0)
   * - dispatch
     - 12.5
     - lane choice and table addresses, facing the pins of the tables column
   * - tables column
     - 33.25 + halos
     - lane 1's store on the south edge, the policy table, the adjacency table, pins west (R0)
   * - output
     - 14.48
     - output registers along the east edge

Lane 0's store sits at the north end of the east FIFO column, aligned on the east edge of the banks, with its pins facing the open area above the west FIFO column, where its sequencer is placed. Lane 1's store sits at the south end of the tables column, with its pins facing the open area below the east FIFO column. The policy and adjacency tables stand between them on the east side of the middle.

Every memory blocks M1 to M4, so a column of memories is a wall for the horizontal layers M2 and M4, and only M6 crosses it. About 2,500 nets cross each north to south line through the middle of the block. M6 over 196 um holds about 2,000 of them after the router's 25% reserve and the power straps, so no column may run the full height. In the first arrangement both microcode stores closed the two ends of the east FIFO column, and a global route of the placed block showed 8,744 overflows, all within x = 60 to 80 um on M4 and M6. The east FIFO column now leaves 42 um free at the south edge, and the tables column 18 um at the north edge.

The strips at the middle are 12.5 to 14.5 um wide, under the 14 um below which tapcell drops a row by default. We give tapcell a minimum row of two tap widths instead, and every row piece keeps its end caps, which are tap cells, so each cell is within 30 um of a tap. The flow stops if a row has a point farther than that.

Pins and channels
-----------------

Pins are placed by script, each bus in bit order, alternating between two layers on every second track of each. ``hdr_`` pins are on the west edge on M6 over the function table and on M4 and M6 above and below it. ``res_`` pins are on the east edge on M4 and M6. The AXI, clock, reset and scan pins are on the north edge on M5 and M7. A gap of less than 10 um between two macros gets a soft placement blockage, which covers the two 4 um gaps in the tables column.
