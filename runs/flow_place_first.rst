First placements
================

These runs took the block from the first synthesis to a placed database that passes the flow's checks and the floorplan check. All were made with ``make place`` (or the same scripts from the global placement checkpoint), 8 threads, on the RTL of the day. Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5% OCV on cells and nets, 10% on the memories and 33 ps of setup uncertainty.

Rows cut away by tapcell
------------------------

The first power grid step cut the rows around the macros with a minimum row width of 14 um, the default below which tapcell leaves a row without taps::

  [INFO ODB-0303] The initial 728 rows (1820000 sites) were cut with 14 shapes for a total of 594 rows (498899 sites).

Every logic strip at the middle of the block is narrower than 14 um once the halos are taken off, so whole bands of rows were removed and only 27% of the sites were left. We now give tapcell a minimum row width of two tap cells. Each row piece then keeps its two end caps, which are tap cells, and the script checks that no point of a row lies farther than 30 um from a tap::

  [INFO ODB-0303] The initial 728 rows (1820000 sites) were cut with 14 shapes for a total of 2489 rows (924661 sites).
  [INFO TAP-0004] Inserted 2912 endcaps.
  [INFO TAP-0005] Inserted 469 tapcells.
  taps: every row within 30.0 um of a tap

Scan enable in timing repair
----------------------------

To let the electrical repair build a buffer tree for ``scan_en`` (11,333 scan flops and 151 clock gates), one run released its case analysis for the whole placement step. Timing repair then started from the scan enable pins, which carry the 500 ps input budget of the port::

     0* |  0 |   0 |   0 |   0 |  0 |  +0.0% | -1123.561 | ... | 9455 | u_intake.input_header\[12\]$_DFF_P_/SE

The repair spent its effort on those pins and left -48.8 ps on functional paths. ``scan_en`` is now released only around ``repair_design`` and held at 0 again for timing repair and the reports, as sign-off holds it in ``func``.

A memory column as a wall
-------------------------

With both microcode stores closing the ends of the east FIFO column, the column ran the full height of the core. A global route of the placed block (five overflow iterations, 25% reserve on M2 to M7) gave 8,744 overflows, 8,733 of them horizontal and all between x = 60 and 80 um, on M4 and M6. About 2,500 nets cross that line, and a memory column leaves only M6 across it. The column now ends 42 um above the south edge, with lane 0's store on top of the banks and lane 1's store at the foot of the tables column ("Floorplan of the first placement", section Columns and strips). The same global route then gave 1,859 overflows, still mostly at the pin face of the east column.

Routability mode
----------------

On the opened floorplan we placed the block once with the placer's routability mode and once without it, everything else equal:

.. list-table::
   :header-rows: 1

   * - global placement
     - place step (min)
     - WNS (ps)
     - TNS (ps)
     - global route overflow
     - wire length (um)
   * - timing and routability driven
     - 15
     - -4.4
     - -140
     - 1,859
     - 845,910
   * - timing driven only
     - 11
     - -11.0
     - -122
     - 1,209
     - 828,622

Routability mode inflated the cells near the memory columns and spread them, which lengthened the wires that cross the east column and left more overflow, not less. The flow now places without it.

Scan chains across clock gates
------------------------------

The first chains followed placement alone, in eight stripes from west to east. A clock tree trial on that database found hold misses on shift paths between flops under different clock gates, whose tree delays differ by up to 470 ps. The chains now follow the clock net of each flop: the flops of one gate are chained in 10 um columns, each group is followed by the nearest remaining group, and the order is cut into eight equal chains. The floorplan check counts the changes of clock net along the chains:

.. list-table::
   :header-rows: 1

   * - stitching
     - changes of clock net along the chains
     - WNS (ps)
   * - by stripes of placement
     - 8,751
     - -11.0
   * - by clock net, then placement
     - 138
     - -10.9

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - locators
     - core (um)
     - density at floorplan / placed
     - WNS (ps)
     - TNS (ps)
     - global route overflow
   * - first complete placement
     - 16
     - 135.00 x 196.56
     - 46.5% / 49.9%
     - +4.4
     - 0
     - not run
   * - scan_en released
     - 24
     - 135.00 x 196.56
     - 54.4% / 60.1%
     - -48.8
     - -3,387
     - not run
   * - stores at the column ends
     - 24
     - 138.78 x 196.56
     - 52.0% / 56.8%
     - -35.7
     - -2,516
     - 8,744
   * - east column opened
     - 24
     - 138.78 x 196.56
     - 52.2% / 56.9%
     - -4.4
     - -140
     - 1,859
   * - timing driven, chains by clock net
     - 24
     - 138.78 x 196.56
     - 52.2% / 57.0%
     - -10.9
     - -172
     - 1,435

The last row is the current state. The RTL moved from 16 to 24 locators between the first two rows, which is why the outline was resized. The worst paths of every run end in ``u_output.asm_fwd_q``, and the note "Long paths for the RTL" describes them. The microcode loops meet timing with 382 ps (lane 0) and 137 ps (lane 1) to spare. SLVT takes 74 of the 47,919 cells, and the placed block holds 53,398 instances: 42,247 from the netlist, 5,465 taps and end caps and 5,686 buffers. The chains by clock net route longer than the stripes (861,087 against 828,622 um of wire in the same global route), which accounts for the higher overflow of the last row.

Not yet checked: hold, which waits for the clock tree; the shift mode in the flow's own timer, where a clock gate whose test enable is held at 1 passes no edge in OpenSTA, so the registers behind the gates are unclocked there; and the routed overflow, since the global route above is an estimate with five overflow iterations.
