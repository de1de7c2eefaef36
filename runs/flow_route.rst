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

The setup repair reached +0.06 ps before the hold repair and the incremental route, and the final figure was read after them.

Reading the worst paths after repair (``route_global_paths_setup.txt``, with the cell locations read from ``5_1_global.odb``) gave two kinds:

- ``clk``, -93 to -95 ps: from a register of the lookup's length table, whose output buffer ``place8343`` stands at (58.5, 135.3) um, to eight readers at about (72, 10 to 25) um, then through twelve levels of logic back north to ``u_output`` at (121.6, 177.4) and (126.1, 170.9) um. One path crosses the core twice, about 290 um of wire; the net of ``place8343`` alone (51.7 fF, 125 um) costs 266 ps up to the input of ``_47394_``. The loss is in placement: the table's registers sit far from both their readers and the output unit. The fix belongs to the placement stage and was not tried in this record.
- ``axi_clk``, -1.9 to -6.4 ps: paths from ``clk`` registers into the CSR counters. In this two-corner session the capture clock ``axi_clk``, generated from ``clk``, took the fast corner's source latency (45.8 ps at the ``clk`` port against 80.6 ps for the launch), so these figures are pessimistic; sign-off, one corner at a time, decides them.

Detailed route
--------------

Run route-7060c43 (8 threads): the first pass ended with 20,141 markers after 40 minutes (most on M2 and M3: end-of-line keep-out, recheck and shorts), the first optimisation pass with 3,173, and the second had reached 40% with 2,821 when the session stopped; it shared the machine with a CI dry run for 21 minutes.

Run route-7d39860 (12 threads, same global route database, same router settings; only the thread count differs):

.. list-table::
   :header-rows: 1

   * - pass
     - markers at its end
     - elapsed
   * - first pass
     - 20,141
     - 39 min 52 s
   * - 1st optimisation
     - 3,173
     - 63 min 35 s
   * - 2nd optimisation
     - 2,226
     - 47 min 37 s
   * - 3rd optimisation
     - 167
     - 24 min 11 s

The fourth optimisation pass had started with 167 markers when this record was written, and the session stopped that run, so no routed database, GDS or whole sign-off run exists yet. Twelve threads did not shorten the first pass against eight (11.5 cores busy on average, the same 40 minutes), and the first two optimisation passes took most of the time. Peak memory was 24.8 GB.

Not yet known: the marker count at the end, the routed slack, and every sign-off check on the layout. ASAP7's technology LEF states no antenna rules, so antenna repair has nothing to act on; the sign-off ``antenna`` check will say so on the routed wires.

Clean build of commit c8cfcd5
-----------------------------

``make signoff`` from an empty ``build/`` rebuilt synthesis to global route with the scripts of commit d4274d3 (unchanged up to c8cfcd5). Placement, the tree and the hold stage repeated their earlier figures exactly (setup +2.27 ps after the tree, hold +3.83 ps after the hold stage, 4,145 hold buffers), so the flow up to there repeats with its pinned thread counts.

Global route (run ``grt-c8cfcd5``) ran on that hold database, later than the one of ``grt-7060c43``: no overflow on M2 to M7, 907,938 um of wire. Setup read -146.3 ps before repair; ``repair_timing -setup`` took it to +1.1 ps by resizing 51 cells, and after the hold repair (6 buffers) and the incremental route it read **-10.65 ps**, a single endpoint, ``u_lookup.index[2]`` from ``u_lookup.match[0]`` (``route_global_paths_setup.txt``). The lookup-table paths of the -94.6 ps figure above are gone with the later tree and hold stage. The fast-corner hold figure of this two-corner session (-181.5 ps) includes the ``axi_clk`` phantom described above.

Detailed route, run ``route-c8cfcd5`` (12 threads, no iteration limit):

.. list-table::
   :header-rows: 1

   * - iteration
     - kind
     - markers at its end
     - elapsed
   * - 0
     - optimisation (rip-up all)
     - 20,160
     - 27 min 38 s
   * - 1
     - optimisation (rip-up all)
     - 2,984
     - 41 min 49 s
   * - 2
     - optimisation (rip-up all)
     - 2,238
     - 26 min 30 s
   * - 3
     - optimisation (rip-up at markers)
     - 129
     - 14 min 11 s
   * - 4
     - optimisation
     - 103
     - 2 min 56 s
   * - 5
     - optimisation
     - 98
     - 2 min 17 s
   * - 6
     - guides tiles
     - 98
     - 14 min 29 s
   * - 7
     - stubborn tiles
     - 50
     - 6 min 1 s
   * - 8
     - guides tiles
     - 50
     - 17 min 18 s
   * - 9
     - stubborn tiles
     - 34
     - 3 min 58 s

After iteration 5 the 98 markers lay on M4 to M6 only: 22 metal spacing, 32 end-of-line keep-out, 23 shorts (15 on M6), 11 end-of-line and 10 cut spacing on V4 and V5. From there the router alternated a guides-tiles iteration, which used little more than one core and changed nothing, with a stubborn-tiles iteration that roughly halved the count, about 20 to 25 minutes a pair. The router's strategy table rips up the whole block again at iterations 17, 25, 33, 41, 49 and 57, each about as long as iteration 1, so the run could not end within the session. It was stopped during iteration 10, and since the router writes its database only when it returns, nothing of it was kept.

Fix (commit bcd5006): ``detailed_route -droute_end_iter 6`` ends the router after iterations 0 to 5, which on this database leave about 98 markers for the sign-off routing check to place and list, and fourteen threads in place of twelve. The ECO stage got the same limit. Clearing the last markers is left to a later run: reading their places in ``route_drc.rpt`` first.

Run ``route-bcd5006`` (14 threads, ``-droute_end_iter 6``) repeated the markers of ``route-c8cfcd5`` iteration for iteration (20,160 after iteration 0, 98 after iteration 5) in 1 h 56 min; the limit of 6 runs iterations 0 to 6, so one guides-tiles iteration followed, leaving 98. Fourteen threads gained little against twelve (26 against 27.6 minutes for iteration 0). The detailed route's database was written; the filler placement that followed in the same script then stopped with ``DPL-0050 No fillers found for RVTN``: the 5,465 taps are RVT cells and the script offered LVT fillers only.

Fix (commit f5a9fec): fill, the final database and extraction moved to a stage of their own, ``final`` (``flow/final.tcl``), which offers LVT, RVT and SLVT fillers, so that a change there no longer routes the block again. The route stage's commands up to its database did not change, so the stamp of the new route stage was set by hand on this build instead of routing the block a third time; a clean build runs both stages.

First whole sign-off run (``signoff-f5a9fec``)
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran the final stage, the GDS and ``signoff run signoff/tuatara_npe.toml --out build/signoff/full -j 8`` on the routed block of run ``route-bcd5006``, both modes, in 30 minutes; ``runs/signoff.csv`` holds its recorded figures. Verdict: **SIGNOFF FAIL**. Thirteen checks failed only because their pending rows had become stale (the checks passed); those rows are removed. What the run measured:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim, equiv, rtl, crossings, bench, coverage, mutants, size, design, sdc, constrained, exceptions, goals
     - pass, on the routed netlist where the check reads one
   * - placement, macros, grid, antenna, corners, parasitics
     - pass (utilisation 71.8% with the macros; the kit has no antenna rules)
   * - power, ir
     - pass: 86.8 mW in the workload, 67.9 mW of it in the macros, 7.3 mW in the clock tree; static drop 2.35% (16.5 mV)
   * - routing
     - open: 97 markers (23 shorts, no opens), 789,030 um of wire, 680,360 vias
   * - drc
     - open: 8 markers (M5.S.2, M6.S.1, V5.S.1-2-3)
   * - lvs
     - open: 16 shorts
   * - slack
     - open: setup -62.1 ps at SS in ``func`` (85 of 24,061 endpoints); hold -6.8 ps at FF in ``func``, -26.3 ps in ``shift``
   * - clocks
     - open: clock slew 196.5 ps at TT against 60 ps, 416 of 11,334 clock pins; skew 122 ps
   * - electrical
     - open: data slew over 0.32 ns at 115 pins at SS
   * - structure
     - open: 30 constant outputs and four unread AXI address bits, not yet listed with the specification's reasons

Every routing, DRC and LVS marker lies in one strip, x = 65.0 to 65.9 um and y = 100 to 134 um, the pin edge of the FIFO banks ``u_fifo.g_bank[5]`` and ``[6]``, where the read-data nets ``head_data`` leave the memories on M4 and climb to M5 and M6 among the supply straps. The cause to work on is pin access at that edge (the strap positions against the memory pins, and the number of nets that leave the column there), not the router's effort. The worst setup path, ``u_lookup.length[2][6]`` to ``u_output.asm_fwd_q[15]``, is the lookup-table path of ``grt-7060c43`` again, which the global route estimate of ``grt-c8cfcd5`` had put at -10.65 ps; the extracted wires of the table's long nets cost more than the estimate. The timing ECO stage (``make eco``) is the next run; it was not run here.

The flow's own view of the routed timing
----------------------------------------

The final stage's report read +153.4 ps of setup slack where sign-off read -62.1 ps. A session on ``6_final.odb`` with the flow's kit and ``func.sdc`` read +153.40 ps before ``read_spef build/flow/6_final.spef`` and -62.12 ps after it, the sign-off figure: ``extract_parasitics`` alone leaves the timer's two corners without wires, so the final stage's ``route_slack.txt`` and the first ECO attempt timed the block without them. The SPEF itself is whole (56,319 nets, the same size as sign-off's slow-corner SPEF). Fix: the ECO stage reads the SPEF back after each extraction (commit cf032be); the final stage's reports get the same fix. The first ECO attempt, which saw no setup miss and 2,695 hold endpoints with a 5 ps margin, was stopped before it changed anything that was kept.

Timing ECO, first runs (stopped)
--------------------------------

``make eco`` on ``6_final.odb``, with the SPEF read back: the session read -62.12 ps of setup (89 endpoints) and -165.4 ps of hold (the ``axi_clk`` phantom included) before repair. ``repair_design`` inserted 36 buffers on 31 nets; ``repair_timing -setup`` resized 47 cells and reached +0.17 ps on its estimate; ``repair_timing -hold`` (AXI hold left out as in the global route stage) inserted 30 buffers and reached +0.002 ps; 387 nets were marked to route again. The detailed route that followed ``global_route -end_incremental`` ripped up the whole block in its first iteration: 0 markers at 10% after 5 minutes, then 1,116,135 at 30% after 12.7 minutes with 27 GB in use. It was stopped; nothing of it was kept. The recipe's plain ``detailed_route`` after an incremental global route, seen on another platform, does not serve this block as written: the next attempt has to route only the 387 changed nets, keeping the others' wires (the DEF splice that ``signoff help closing`` describes, or the router's own incremental mode), and be judged at its first 10%.
