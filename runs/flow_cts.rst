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
   * - after setup and hold repair, two corners, AXI hold left out (``cts``)
     - +2.3
     - 0
     - -90.9 (``scan_en`` free, at scan-enable pins only)
   * - after the fast-only hold stage (``hold``)
     - not read
     - not read
     - +3.8 (``scan_en`` held at 0); +5.0 at the memory inputs

Hold repair
-----------

The first hold repair made no pass in 30 minutes over 6,683 endpoints. The platform bars the HB delay cells with every other ``xp`` size, so a 150 ps miss took a chain of about 20 buffers. With HB2, HB3 and HB4 freed for hold repair alone, it finished in about 7 minutes.

With both corners in one session, ``axi_clk`` takes the slow corner's source latency at the fast corner too. That session showed hold TNS of -180 ns at the fast corner, against -73 ns in a session with the fast corner alone, and 256 misses at ``u_csr.read_hold`` against 59. The tree stage therefore leaves the hold checks into ``axi_clk`` out of its own session, and a hold stage (``flow/hold.tcl``) loads the fast views alone and repairs what is left::

  [INFO RSZ-0046] Found 441 endpoints with hold violations.
  hold: 4145 hold buffers

The misses left with ``scan_en`` free are at scan-enable pins, reached from the ``scan_en`` port. Neither mode times them, since sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``.

Macro clock lead (review finding R5)
------------------------------------

``make clock-report`` on ``build/flow/4_cts.odb`` (fast corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - clock
     - leaves
     - mean (ps)
     - skew (ps)
   * - clk
     - 10,572
     - 352.6
     - 111.1
   * - axi_clk
     - 762
     - 335.1
     - 67.1

The macro clock pins lead the mean ``clk`` leaf by -6.2 ps (FIFO bank 7) to 44.4 ps (FIFO bank 0) at the fast corner, short of the plan's 45 ps everywhere. The target was set at the gate's clock pin as 100 ps at the slow corner, but the gate and its wire to the macro take more than the 40 ps allowed, and the lead shrinks to about half at the fast corner. The plan's fallback holds instead: hold repair buffered the memory inputs, and the worst hold slack at a memory input after the hold stage is +5.0 ps (``build/flow/reports/hold_memory.txt``). The check ``clock_tree`` stays open until the lead is set at the fast corner.
