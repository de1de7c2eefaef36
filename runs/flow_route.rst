First routing
=============

The route stages ran on the hold stage's database of commit 2d259fe (``make route``, 8 threads). Global route and its repair were made with ``flow/global_route.tcl`` of commit 7060c43.

Global route
------------

A global route of the tree database with 15% kept back on M4 to M7 left 581 overflows, 444 of them on M6 and 127 on M4, nearly all between x = 60 and 80 um and y = 80 and 190 um, over the east FIFO column. The memories block M1 to M4, so only M6 carries horizontal wires across a column, and the nets there are the FIFO's read data (``head_data``). With M6 given in full and M4 at 10% the same route had no overflow in 5.7 minutes, and the route stage then gave::

  M6              676492        236250           34.92%             0 /  0 /  0
  Total          3219129       1371207           42.60%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 903756 um

.. list-table::
   :header-rows: 1

   * - global route stage
     - worst setup, SS (ps)
     - setup TNS (ps)
     - hold repair
   * - before repair
     - -103.6
     - -8,251
     - 1,260 endpoints (two corners, AXI included)
   * - after repair
     - -94.6
     - -6,336
     - 334 endpoints, AXI hold checks left out

The setup repair reached +0.06 ps before the hold repair and the incremental route, and the final figure was read after them. Which step lost the 95 ps was not read in this stop.

Detailed route
--------------

The first detailed route pass ended with 20,141 markers after 40 minutes (most on M2 and M3: end-of-line keep-out, recheck and shorts). The first optimisation pass ended with 3,173 markers, and the second had reached 40% with 2,821 when this record was written, so no routed database, GDS or whole sign-off run exists yet. The run shared the machine with a CI dry run for 21 minutes of that time.

Not yet known: the marker count at the end, the routed slack, antenna, and every sign-off check on the layout.
