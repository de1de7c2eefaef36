First clock-tree trial
======================

We built a clock tree on the placed database of the trial netlist (``build/flow/3_place.odb`` of 02:50, commit 70b24df's RTL) with ``flow/cts.tcl``, to see what the tree does to timing before the routing stages are written. The run was stopped during hold repair. It decided the next RTL and flow changes, listed at the end.

Tree with insertion-delay balancing
-----------------------------------

The tree builder treats the seven RTL clock gates on ``clk`` (six unit gates and the AXI gate) as a separate tree and balances it against the register tree with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 7 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4 sinks.
    [INFO CTS-0036]  inserted 259 delay buffers

The AXI gate's clock input went through 40 delay buffers, and the leaves of lane 1 were reached 667 ps after the clock port at the slow corner. With that much insertion delay every port budget, which counts from the mean arrival at the registers, lost most of its margin. Worst setup slack after the tree was -482 ps over 959 endpoints.

Tree without it
---------------

With ``-no_insertion_delay`` the tree has no delay buffers, but the gated subtrees are no longer balanced against each other::

    164.93 setup skew      (clk)
    467.02 skew            (gated subtrees, slow corner)

.. list-table::
   :header-rows: 1

   * - after the tree, slow corner
     - worst slack (ps)
     - endpoints
   * - before repair
     - -337.5
     - 146
   * - after setup repair
     - -218.6
     - 6
   * - hold, both corners, scan_en free
     - -294.8
     - 12,187

The setup misses that repair cannot fix are all clock-gate enables that start at a port:

.. list-table::
   :header-rows: 1

   * - endpoint
     - start
     - slack before repair (ps)
   * - ``u_clocking.u_gate_intake.u_icg/ENA``
     - ``hdr_valid``
     - -372
   * - ``u_clocking.u_gate_lane0.u_icg/ENA`` (and the other unit gates)
     - ``rst_n``
     - -120
   * - the output register's inferred gate
     - ``res_ready``
     - -98

A unit gate sits near the root, so its enable is checked against an early clock, while a port's budget counts from the mean arrival at the leaves, about 450 ps later. ``hdr_valid`` enters the intake gate's enable so that the gate opens for a transfer, and the raw ``rst_n`` enters every unit gate so that ``hdr_ready`` and ``res_valid`` clear at the first reset edge.

The hold misses are mostly scan shift paths between flops of different gated subtrees, whose clocks differ by up to 470 ps. The chains are stitched by placement only, so a chain crosses from one subtree to another many times.

Changes that follow
-------------------

- RTL: the handshake registers (``hdr_ready``, ``res_valid``), the intake's input register, credit count and input-full flag move to the free-running clock, so that no unit gate's enable depends on a port. The output register is kept out of Yosys's inferred gating, so ``res_ready`` reaches only its load enable.
- Clock tree: the unit gates are balanced by the tree builder with a bounded delay-buffer budget, and the port registers get leaf nets of their own, as the plan asks.
- Scan: chains are stitched within one gated subtree where possible, so that shift paths do not cross between subtrees with different insertion delays.

Not run: routing, and hold repair to the end.
