Clock tree in the flow
======================

These runs built the clock tree stage (``make cts``, ``flow/cts.tcl``) on the placed database of commit 2921632, whose intake and ``res_valid`` run on the free clock. Each was read at the slow corner for setup and at the fast corner for hold, with placement parasitics and the clock wires estimated on M5. Arrivals below are the latest rising clock at the slow corner.

Builder's balance
-----------------

With the gated subtrees balanced by the builder, the core leaves (10,572 registers) reach a mean of 544 ps, and most lie within 75 ps of it::

  hist 500 4348    hist 550 5078    hist 600 1176    hist 650 64

Three groups were far from that mean, and the stage now moves each of them by script after the builder:

.. list-table::
   :header-rows: 1

   * - group
     - what the builder did
     - fix in the stage
   * - AXI registers (700)
     - about 40 delay buffers in front of the AXI gate, 546 ps after the core mean
     - the gate's clock pin moves up the tree by that lateness
   * - input register (576)
     - its gate's deep subtree, 58 ps after the mean
     - the same, by 58 ps, since the header port budget counts from the mean
   * - macro clock gates (14)
     - balanced as leaves, so each macro was clocked about 40 ps after its address registers
     - each gate moves up its unit's tree to 140 ps ahead of the mean (100 ps of lead and 40 ps for the gate)

The macro gates were also far from their macros: the placer left each where its enable logic pulled, and one FIFO bank's gate drove 98 ps of wire at the fast corner. The stage now places each gate at its macro's clock pin before the tree is built.

Two attempts that failed
------------------------

- Macro gates taken off the tree before it was built and hung back on afterwards. The intake gate had been delayed by the builder, so no point of its tree was early enough for the nine FIFO banks, and hanging them on the gate's own output across 150 um put one bank's clock at 958 ps.
- Moving the intake gate up and putting the delay behind it was written for that case, and is kept, but with the macro gates left on the tree the builder no longer delays the intake gate (4 ps), so it adds no buffers.

Before and after timing repair
------------------------------

.. list-table::
   :header-rows: 1

   * - slow setup / fast hold (ps), scan_en held at 0
     - worst setup
     - setup TNS
     - worst hold
   * - stock balance, macro gates off the tree (dev run)
     - -331
     - -127,187
     - -755
   * - AXI chain removed, FIFO gates on a far tap (dev run)
     - -80
     - -5,717
     - -371
   * - stage as committed, before repair
     - -76
     - -5,141
     - -184
