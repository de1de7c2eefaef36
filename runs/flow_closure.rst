Closure of the base block
=========================

The first whole sign-off run on the routed block (``signoff-f5a9fec``) failed on routing, DRC, LVS, setup, hold, clock slew, data slew and structure. Each class below gives what the reports and the layout showed, the cause, the fix, and the figures before and after. The fixes went into one run from the tree stage on (``make signoff`` at commit f18e43f, run ``closure-f18e43f``); the floorplan and grid changes had been placed in the same build, so the placement of that run already carries them.

Pin access at the east FIFO column
----------------------------------

All 98 router markers, the 8 DRC markers and the 16 LVS shorts lay between x = 65.0 and 65.9 um and y = 100 and 134 um, at the west-facing pin edge of ``u_fifo.g_bank[6]`` and the lowest part of ``g_bank[5]``. The router's report (``route_drc.rpt``) lists shorts of ``head_data`` bits against VDD and VSS on M4 at x = 65.652 um, where the memories' own M4 supply pins begin, and M5 and M6 spacing and cut spacing on V4 and V5 within half a micron of the pins.

We counted, for each bank, where the other end of every pin's net lies (``3_place.odb``):

- The read data (64 pins a bank, at 96 nm pitch in the lowest 6.2 um of the bank) of banks 5 and 6 goes east in full, 64 of 64, to the dispatch and output logic beyond the column. Banks 7 and 8 send 47 and 54 bits east, since the lookup reads part of their data in the spine.
- The read data of the facing west banks 0 and 1 also leaves eastwards across the east column.
- Over a memory only M6 runs horizontally (M1 to M4 are blocked and M8 is kept for the grid), so in the band y = 99.8 to 106 um the read data of bank 1 and bank 6, 128 nets, had to cross bank 6 on about 87 free M6 tracks, and bank 6's own 64 nets had to climb from 24 nm long M4 pins through V4 and V5 within 0.54 um of the pin edge, where the memory grid's first M5 stripe stood. The same held at bank 0 and bank 5.

The picture of the routed layout at the pin edge showed every M6 track over bank 6 taken and via stacks crowded between the pins and the first M5 stripe; the same view of bank 7 showed free M6 tracks.

Fix, in the floorplan and grid scripts:

- The east column is mirrored about the x axis (MX), so that its read data pins lie at the top of each bank. No two facing banks now send their read data out in the same band. The memory's corner takes an 8 nm offset so that the mirrored pins stay on the M4 tracks, which the floorplan script checks.
- The memory grid's M5 stripes keep 2 um from the pin edge (two macro grids by orientation, offsets 2.0 and 0.6 um).

Global route on the new floorplan (run ``grt-f18e43f``, before the tree changes below): no overflow on any layer, 901,351 um of wire against 907,938 um.

Detailed route (run ``route-f18e43f``, 14 threads, ``-droute_end_iter 6``, 2 h 38 min, peak 26.3 GB):

.. list-table::
   :header-rows: 1

   * - after iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``route-bcd5006``
     - 20,160
     -
     -
     -
     -
     - 98
     - 98
   * - ``route-f18e43f``
     - 15,414
     - 2,833
     - 2,061
     - 113
     - 50
     - 47
     - 47

The 47 markers (9 shorts, 15 metal spacing, 9 end-of-line keep-out, 8 cut spacing, 6 end-of-line spacing) again lie only at the east column's pin face, x = 65.0 to 66.7 um, but now at y = 121 to 127 um and 151 to 155 um, the mirrored read-data bands at the top of banks 6 and 5; the shorts are ``head_data`` bits against each other, against VDD and against a clock net. Halving the read data that turns at one band halved the markers, and the markers moved with the bands. What is left is the turn itself: 64 nets that leave a west-facing pin band and go straight up to M5 and M6 to cross the bank eastwards. The next fix is to face the east column east (MY), towards the dispatch and output logic that reads it, so that the read data leaves without a turn; the write data then comes from the input register, whose 576 flops the placer can spread along the column, so it crosses the column along its whole height instead of at one pin band. This was not tried in this session.

Clock tree
----------

Sign-off read 196.5 ps of clock slew at TT at 416 register clock pins, worst ``u_lookup.prefix[12][61]``. The pin hangs on ``clknet_3_7_0__36386_``, a leaf net of ten registers that spans 6 by 125 um, driven by one BUFx12f. The 64 registers behind each lookup table gate lie along the 190 um lookup strip, and the tree builder splits a gate's registers by alternate halves in x and y whatever their spread, so its leaves ran up to 95 um north to south. The memories' clock pins were driven by ICGx1 gates, 234 ps at the slow corner.

A first attempt bounded the builder's sink clusters (16 sinks, 25 um), characterised the tree to 50 ps and balanced the gated subtrees by level. It left 329 pins over 60 ps at the slow corner (worst 234.7 ps) and was dropped. The fix that went in keeps the builder's settings and adds two steps after it:

- Every leaf net with a register over 50 ps has its registers taken in runs of at most 20 um and 12 registers along its long side, and each run gets a BUFx4 at its centre (56 nets, 104 buffers).
- The 14 macro clock gates are ICGx4.

Clock slew at the slow corner on the placement estimate (``cts_clock_slew_*.txt``):

.. list-table::
   :header-rows: 1

   * - tree
     - pins over 60 ps
     - worst
   * - builder alone
     - 322
     - 158.3 ps (``u_lookup.prefix[8][0]``)
   * - after the leaf split
     - 5
     - 64.3 ps (``u_lookup.u_ftable.u_macro/clk``)

The split has a cost that the tree stage's estimate hid. Behind the lookup table gates (87 registers each) the registers of one gate now arrive up to 62 ps apart at the slow corner on the placement estimate, since only the leaves over the limit got a buffer, and on the global routes the net from the gate's last tree buffer to its new leaf buffers still runs 125 um: at ``grt-f18e43f`` the leaf buffer ``leafbuf_clknet_3_7_0__36386__011521`` took 98 ps and the register ``u_lookup.length[12][0]`` was clocked at 642 ps against a mean leaf of 535 ps. Setup at global route read -99.4 ps before repair and -98.0 ps after it (``u_lookup.length[12][0]`` to ``u_lookup.index[6]``, 164 ps of clock skew), against -10.65 ps on the previous tree. The right fix is a tree of its own under each gate whose registers lie along the strip (a trunk along the strip with taps every 25 um, fed from the gate at its middle), balanced against the other gates; it is not written yet.

On the routed block with the SPEF read back, the final stage read setup -158.6 ps (TNS -5,807.6 ps), worst ``u_lookup.length[12][0]`` to ``u_lookup.index[8]``, the lookup paths that the split leaves made late (``route_paths_setup.txt``).

Setup, hold and data slew
-------------------------

- Setup at SS was -62.1 ps at 85 endpoints, ``u_lookup.length[2][6]`` to ``u_output.asm_fwd_q[15]``. In that path the launching register's clock arrived at 0.551 ns and the capturing one's at 0.426 ns, with 0.110 ns of clock slew at the launch. Most of the miss was the slow leaf of the lookup gate, which the leaf split above removes; the global route repair also gets a 20 ps setup margin, since the extracted wires came out up to 52 ps slower than that estimate.
- Hold in shift was -26.3 ps from ``s_axi_rready`` to ``u_csr.state[3]``. Shift times every port against the mean core leaf, while the AXI registers sit about 30 ps after it, and the flow repaired hold in ``func`` only. The hold stage now runs a second session with ``shift.sdc``, where only the port paths are repaired, with a 40 ps margin (the register paths keep their functional repair). Hold in ``func`` was -6.8 ps into the FIFO write data with 5 ps of margin on the estimate; the margin is now 12 ps.
- Data slew was over 0.32 ns at 115 pins at SS, most of them scan inputs at the end of long hops. ``repair_design`` at global route did not see them while ``scan_en`` held the scan inputs unselected; it now runs with ``scan_en`` free and a 20% slew margin.

Structure
---------

The 30 constant outputs are ``res_desc[17:12]`` (``push`` is 0 or 64), ``res_desc[31:28]`` and ``res_fwd[83:64]``, all zero by the Tuatara-NPE interface, section Results, and the four unread inputs are bits [1:0] of both AXI addresses, which the section AXI4-Lite registers says are ignored. Each is listed under ``[[allow]]`` with that reason, and ``signoff run --only structure`` passed on the last final netlist.

Whole sign-off run (``signoff-f18e43f``)
----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from the tree stage on, on a placement of the same commit's scripts in the same build; its sign-off run took 32 minutes and ended in SIGNOFF OPEN (22 checks pass, and every failure is on the pending list). The own checks were run beside it on the same final database (run ``checks-f18e43f``).

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-f5a9fec``
     - ``signoff-f18e43f``
   * - routing
     - 97 markers, 23 shorts
     - 45 markers, 9 shorts
   * - DRC
     - 8
     - 1 (V4.S.1-2-3)
   * - LVS
     - 16 shorts
     - 5 shorts
   * - setup at SS
     - -62.1 ps, 85 endpoints
     - -158.6 ps, 91 endpoints
   * - hold at FF
     - -6.8 ps func, -26.3 ps shift
     - -160.7 ps in both modes, 85 endpoints (lookup scan hops)
   * - clock slew at TT
     - 196.5 ps, 416 pins
     - 66.5 ps, 10 pins
   * - port skew at SS
     - 51.5 ps
     - 60.7 ps against 55.6 ps, 11 port registers
   * - data slew at SS
     - 115 pins, 0.423 ns
     - 110 pins, 0.638 ns
   * - structure
     - 30 constant outputs, 4 unread inputs
     - pass (listed)
   * - IR drop
     - 2.35%
     - 2.35% VDD, 2.13% VSS
   * - power
     - 86.8 mW
     - 87.3 mW

Own checks on the final layout: scan shift PASS (8 chains), four-state reset PASS on the RTL and on the final netlist, SLVT share PASS (1.1% of 58,847 cells), idle power PASS (14.1%, 2.682 over 18.966 mW), clock report FAIL (macro lead -36.1 ps at ``u_fifo.g_bank[8]`` wclk at the fast corner).

What the run decided:

- The mirrored column and the moved stripes halved the routing markers and cut DRC and LVS to 1 and 5, but the turn of 64 read-data nets at one pin band is still too much; the east column should face east.
- The leaf split fixed the clock slew at 406 of 416 pins but made the lookup gates' registers skewed by up to 160 ps after routing, which the hold and setup repairs before routing did not see. Setup and hold are far worse than on the previous block; the split has to come with a balanced tree under those gates, or go.
- The data slew did not improve with ``scan_en`` free at global route; its worst pins are now on logic nets (``_53296_/A1``), which are still to be read.
- Not run: a clean ``make signoff`` in one invocation, the timing ECO on this block, and the views.

Second closure run (commit 765b8cd)
-----------------------------------

The run ``signoff-765b8cd`` is one ``make signoff`` in a clean checkout of commit 765b8cd with an empty ``build/``, started at 08:50. It carries two changes, each judged before the run as below.

East column facing east
~~~~~~~~~~~~~~~~~~~~~~~

Both routed blocks so far had every marker at the spine face of the east column: 98 with the column facing the spine unmirrored, 47 with it mirrored. Mirroring moved the markers with the read-data bands but did not clear them. At that face four streams meet: the column's own read data (64 nets a bank) climbing from M4 to M6 to cross the column towards the lanes, its write data (64 a bank) and write-mask ties (64 a bank) arriving on M4, and the west column's read data passing over on M6. The east column now faces east (MY), towards the dispatch strip and the lanes that read it. Its read data then leaves on M4 without a turn, and only its write data crosses the column, so the spine face carries nothing but passing traffic. Both columns now face east, and the floorplan check plans every bank that way. The memory grid's stripes of mirrored-in-y memories start 0.6 um from the back edge, so the last stripe stands 2.36 um from the pins.

This is the third attempt at this face. If the router still ends with markers there, the item stays pending with the best count.

Clock gate clones instead of split leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf split of the first closure run left lookup registers 160 ps apart after routing. The hold miss of that run shows why: ``leafbuf_clknet_3_7_0__36385__011528`` took 231 ps at FF, fed by a 60 fF net from a tree buffer 95 um away. The split had only moved the long wire one level up the tree.

We then read where the stock tree's slow leaves come from, on the closure placement (``3_place.odb`` of commit f18e43f, tree stage alone, placement estimate). The worst leaf, ``clknet_3_7_0__36382_``, is driven from (54.5, 122.7) um and holds one register at (56.2, 133.4) and eight at x = 64 to 79 um, y = 26 to 44 um. The table gates' registers follow their compare logic over the whole lookup area, up to 180 um north to south, and the builder's H-tree puts their branch points where the sinks are sparse, so a leaf can serve two groups 90 um apart. Settings of the builder did not change that:

.. list-table:: Clock slew at the slow corner after the tree, placement estimate
   :header-rows: 1

   * - tree
     - pins over 60 ps
     - worst, ps
   * - stock (``-sink_clustering_enable``)
     - 322
     - 158.3
   * - sink clusters of 12 within 20 um
     - 325
     - 158.3
   * - the same with ``-balance_levels``
     - 325
     - 158.3
   * - ``-clustering_unbalance_ratio 0.9``
     - 438
     - 166.5
   * - ``-no_obstruction_aware``
     - 238
     - 148.8
   * - a BUFx4 tap for each group of registers, before the tree
     - 1,720
     - 82.6
   * - gate clones, groups within 40 um of at least 16 registers
     - 28
     - 97.9
   * - gate clones, also groups of fewer than 16 within 80 um
     - 11
     - 74.7

The taps failed because the builder leaves a net that already has a buffer as it is, so each gate drove its taps directly. What went in is the last row: before the tree is built, each gate whose registers spread over 40 um is cloned, one clone for each group of registers within 40 um (80 um for a group of fewer than 16). A clone shares the gate's clock, enable and test enable, and is placed at its group's centre. The AXI and intake gates stay single, since the steps after the tree move them by name. On the cloned netlist of that experiment, ``signoff run --only equiv`` passed (6 of 6 items, 11,334 registers' clocks proved, 63 s), since the check proves clock gates as enables.

The run so far
~~~~~~~~~~~~~~

Stage ends, from the logs of ``signoff-765b8cd``: synthesis 08:51, floorplan 08:52, grid 08:53, placement 09:11, tree 09:32, hold 09:35, global route 09:44; detailed routing started at 09:45 on 12 threads.

- Tree stage: 330 clones of 50 gates. Clock pins over 60 ps at the slow corner on the placement estimate: 5, worst 65.5 ps at the clock pin of ``u_lane0.u_ucode.u_macro`` (322 and 158.3 ps with the stock tree). Setup before repair read -351.5 ps, on the gating check of the port register gate ``_66650_``, whose enable now drives twelve gates, and after repair -57.5 ps, on the gating check of ``u_clocking.u_gate_lane1.u_icg``, whose enable net (an OR3x1) now drives the gate and four clones with 297 ps of slew. The output register's gate and its six clones came out 12 to 60 ps early against the mean leaf, which the tree stage moves only when they are late.
- Hold stage: +11.7 ps in ``func`` and +12.1 ps in ``shift`` on the estimate, 2 hold buffers in the tree stage's pass.
- Global route: no overflow, 912,943 um. Setup -95.2 ps before repair and -12.1 ps after it. Hold reads -143.4 ps there, all into ``axi_clk``, the two-corner artefact that this session's repair leaves out (the hold stage times that clock with the fast corner alone).

Router markers after each iteration, against the first closure run:

.. list-table::
   :header-rows: 1

   * - iteration
     - east column facing the spine (MX), ``route-f18e43f``
     - facing east (MY), ``signoff-765b8cd``
   * - 0
     - 15,414
     - 23,257
   * - 1
     - 2,833
     - 3,619
   * - 2
     - 2,061
     - 2,886

Iteration 0 took 37 minutes where the first run took 28, on 12 threads against 14. The counts after the early iterations are higher than before, and where they lie is not known until the router writes its report at the end.

The earliest of these gates lies past the port window (55.6 ps) on its mean, so some of its registers may fail it. A fix was tried at the tree stage alone on this placement: each such gate gets one BUFx4 for each 17 ps that it is early (16 buffers in front of seven gates). Its worst setup after the tree stage was the same -57.5 ps, with TNS -235.0 ps against -91.4 ps. It is not committed, since the port skew that sign-off reads on this run decides whether it is needed.

Result of the second closure run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router ended at zero markers by itself, at iteration 7, in 3 h 13 min on 12 threads (peak 25.3 GB), with 803,607 um of wire. The whole ``make signoff`` took 5 h 0 min in one invocation, from 08:50 to 13:50: synthesis to global route 55 minutes, detailed route 3 h 13 min, final stage, stream, sign-off and own checks the rest.

.. list-table:: Router markers after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - facing the spine, mirrored (``route-f18e43f``)
     - 15,414
     - 2,833
     - 2,061
     - 113
     - 50
     - 47
     - 47
     - not run
   * - facing east (``signoff-765b8cd``)
     - 23,257
     - 3,619
     - 2,886
     - 57
     - 6
     - 4
     - 4
     - 0

The whole sign-off run on that layout (``signoff-765b8cd``):

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff-f18e43f``
     - ``signoff-765b8cd``
   * - routing markers, shorts
     - 45, 9
     - 0, 0 (routing passes)
   * - DRC
     - 1 marker
     - 0 (passes)
   * - LVS
     - 5 shorts
     - passes
   * - setup at SS (func)
     - -158.6 ps, 91 endpoints
     - -36.8 ps, 79 endpoints
   * - hold, worst
     - -160.7 ps at FF
     - -52.7 ps at SS in shift, -31.3 ps at FF in func
   * - clock slew at TT
     - 66.5 ps at 10 pins
     - 48.5 ps (passes)
   * - port skew at SS
     - 60.7 ps, 11 registers
     - 117.2 ps, 67 registers
   * - clock skew, latency at SS
     - 291 ps
     - 212 ps, 489 ps
   * - data slew over 0.32 ns, SS
     - 110 pins, worst 0.638 ns
     - 16 pins, worst 0.457 ns
   * - IR drop, power
     - 2.35%, 87.3 mW
     - 2.50%, 90.1 mW
   * - placed cells
     - 58,847
     - 58,663

What is left, and its cause as far as the reports show:

- Setup, -36.8 ps at 79 endpoints: ``u_lane0.result_valid_q`` to ``u_output.asm_fwd_q[41]``, the lane to output path that also led at placement (-1.3 ps there, ``place-765b8cd``).
- Hold: ``rst_n`` into ``u_clocking.rst_q`` is the worst (-52.7 ps at SS in shift), a port path whose register now sits late on the tree. The 228 endpoints at FF in shift are not yet read one by one.
- Port skew: ``u_output.out_valid_q`` arrives 117 ps after the mean at SS. The port register gates of the output stage were cloned, and each clone was moved up the tree by its own lateness, so some of their registers now lie late and others early (up to 60 ps, see above).
- Data slew: the 16 pins are the test enables of gate clones, on the ``scan_en`` net, which reaches 330 more gates than before. ``repair_design`` at global route runs with ``scan_en`` free but sees the net under the placement estimate.
- Own checks: scan shift, four-state reset on the RTL and the final netlist, and SLVT share (1.2% of 58,663 cells) pass. The clock report fails at the fast corner (macro lead -104.5 ps at ``u_fifo.g_bank[2]`` wclk, against at least 45 ps), and idle power is 15.0% of the workload's power (3.271 over 21.775 mW), just over the 15% limit (14.1% on the previous block).
- The verdict of this run was SIGNOFF FAIL, because the pending list still held routing, DRC and LVS, which now pass, and the record check found the moved figures. The pending list was updated and ``signoff run --record`` on the same layout (``record-765b8cd``) ended in SIGNOFF OPEN: 25 checks pass, and slack, clocks and electrical are open on the pending list.

Timing ECO on the routed block (commit 543e396)
-----------------------------------------------

The misses that the second closure run left are all timing, so they are closed on the routed database of that run (``5_2_route.odb`` of ``signoff-765b8cd``, whose stage hashes are unchanged) by a timing ECO ahead of fill, in two passes. Each pass extracts the block, reads the SPEF back, makes its edits with the incremental global route started, legalises only new and resized cells with every other cell locked, and routes only the nets whose pins changed (``flow/eco_route.tcl``). The route holds every other net as special wiring in a scratch session and splices the result back. A round that leaves markers is followed by a round on the nets that the markers name, held neighbours included, three rounds at most. The stage fails if a marker is left or if any other net's wiring changed.

Causes read from the routed block (single-corner sessions on ``6_final.odb`` and its SPEF):

- Port skew. The 15 registers of the ungated subtree (``u_clocking.rst_q``, the credit count, ``hdr_ready``, ``u_output.out_valid_q``) hang behind the builder's chain of 32 BUFx12f delay buffers and arrive 117 ps after the mean leaf at SS. The port registers behind two clones of the output register gate ``_66623_`` arrive 54 to 57 ps before it.
- Hold. The worst miss, ``rst_n`` into ``u_clocking.rst_q``, is the same late subtree; the 190 misses at FF are input paths into ``u_intake.input_header``.
- Setup. ``u_lane0.result_valid_q`` feeds 1 ns of logic into ``u_output.asm_fwd_q``, behind four clones of the output assembly gate ``_66624_``. The paths out of those registers have over 700 ps to spare, and the setup repair found no buffering for the result fanout (RSZ-0075).
- Idle power. 58 BUFx12f of the tree drive no register: the tree stage moved the AXI, intake, port and macro gates up the tree after the builder had buffered their old branches. They switch every cycle.
- Data slew. The test enables of the gate clones hang on ``scan_en``, which case analysis holds in the repair sessions.

The fixes:

- Clock pass (``flow/eco_clock.tcl``). A late port subtree moves up its delay chain by its lateness and the bypassed buffers are removed (8). Each early port gate gets one BUFx4 for each 17 ps that its earliest port register is early beyond 40% of the window. Each gate whose registers miss setup gets BUFx4 in front of its clock for the miss plus 10 ps, as far as the paths out of its registers allow with 20 ps left, unless it clocks port registers (useful skew on the four ``_66624_`` clones and ``_66619_``). The dead branches are removed, except their first buffer, which stays as a load.
- Repair pass (``flow/eco.tcl``). ``repair_design`` with ``scan_en`` free, setup repair with 5 ps margin, and hold repair with ``scan_en`` free and 4 ps margin, with the HB cells freed.

Two trials went before the committed stage:

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed, rounds
     - setup after (ECO session, SS)
     - hold (ECO session, FF)
     - what it showed
   * - one pass, dead buffers kept
     - 696, 2
     - -45.4 ps
     - -4.8 ps at ``u_output.out_window_q``
     - the route step is clean (5 markers after round 1, 0 after round 2, no other net changed); port skew moved into the window
   * - one pass, all edits
     - 1,145, 2
     - -2.0 ps
     - -72.9 ps at the FIFO write data
     - port skew -41 to +26 ps at SS and -24 to +20 ps at FF; the edited clock nets were timed without wires in the session
   * - clock pass alone, dead branches removed in full
     - 39, 2
     - -24.6 ps
     - 1,269 misses, 452 of them FIFO write data at up to -70 ps
     - rerouted, the FIFO gates' 82 fF clock net came out 66 ps slower at FF, and the repair pass then needed 2,044 hold buffers
   * - two passes, first dead buffer kept as a load
     - 28 and 2,122, 2 each
     - +5.8 ps before the route
     - 957 misses found, the worst -113 ps at a test enable behind ``scan_en`` (``u_output.asm_meta_q[32]/SE``)
     - the route ended at 0 markers, but a held neighbour routed again at a marker was counted as changed wiring, because the marker report escapes the brackets of its name, and the stage stopped before writing its database

The committed stage (run ``eco-bd5d357``, on the routed database of ``signoff-765b8cd``):

- Clock pass, 9 minutes: 49 of the 58 dead buffers removed and 9 kept as loads; the ungated subtree moved up 8 delay buffers; 2 BUFx4 in front of each of ``_66623_``, ``_66623__clone1`` and ``_66623__clone4``; 3, 3, 3, 2 and 2 BUFx4 in front of ``_66624__clone19``, ``clone22``, ``clone21``, ``clone20`` and ``_66619_``. 28 nets routed in two rounds (1 marker after the first), no other wire changed.
- Repair pass, 40 minutes: ``repair_design`` mended 28 slew violations with 32 buffers; setup repair resized 16 cells and reached +5.8 ps on its estimate; hold repair found 864 endpoints and inserted 1,005 hold buffers. 2,097 nets routed in two rounds (10 markers after the first, 9 held neighbours routed again at them), no other wire changed.
- Re-extracted in the same session: setup -5.0 ps at SS (TNS -17.3 ps), ``u_lane0.result_valid_q`` to ``u_output.asm_fwd_q[15]``; the worst ``clk`` hold path at FF +1.9 ps. Port registers on that extraction, in sessions of one corner: -41.5 to +27.6 ps from the mean leaf at SS and -24.3 to +21.3 ps at FF, against a window of 55.6 ps (-45.3 to +82.8 ps and 117.2 ps over before).
- The final stage (fill, extraction) took 4 minutes, and the stream 7. The stream found 13 spliced wires that end in a stub shorter than the wire's width, which the reader joins to the segment before; ``flow/gds.py`` now accepts that warning, and sign-off's DRC judges the result.

Not done: the clock pass does not touch the macro clocks, so the macro clock lead is unchanged, and the scan hops are not read one by one.

Sign-off of the ECO layout (run ``signoff-eco-bd5d357``, the whole ``signoff run`` on that layout, stopped after DRC and before its last checks and verdict, so nothing was recorded) found what the stage's own checks had not:

- LVS: 38 shorts, between rerouted and held nets and into cells (``_13861_`` to the inside of ``u_lane1.result_window_q[299]``, ``acc_wdata[30]`` to three other nets, and 36 more), and 12 wires of the database missing from the GDS, all at the short end stubs that the stream joined. The scratch route holds only the cells within one routing cell of a changed net's pins, and a long rerouted net runs over cells that the router does not see. That is the likely cause, not yet confirmed short by short. The stage's own marker count is blind to such shorts, and the stream's joining does lose the stubs, so the warning is refused again.
- Routing: 6,914 corner-spacing violations and more on M2 to M4 (``_00014_`` and ``_31314_`` at (42.51, 178.91) um on M2, 4,176 on M3, 2,131 on M4, 21 of 24 items fail), where the layout of ``signoff-765b8cd`` had none. DRC showed the same: 13,637 V1 vias without their 5 nm M2 enclosure on one side (V1.M2.EN.2), and 1,149 and 194 corner spacings on M3 and M2. The likely cause is that the spliced wires are encoded with other end extensions than the router's own, so the splice has to be checked and redone.
- What the run showed besides (``signoff-eco-bd5d357``): setup -5.0 ps at 5 endpoints at SS; hold -22.0 ps in ``shift`` at SS and -4.0 ps at FF in ``func``, worst ``s_axi_wdata[17]`` to ``u_csr.wdata[17]``, an AXI port path that the two-corner repair session leaves out; data slew at 18 pins (worst 383 ps at ``_66595_/SE``, 457 ps before), which ``repair_design`` did not mend; equivalence, structure, bench and power pass. The own checks on that layout: idle power 14.2% (3.054 over 21.555 mW), which passes, with the dead clock buffers gone; clock report -41.5 ps of macro lead at FF on the extracted wires; scan shift, four-state reset and SLVT share (1.3% of 59,662 cells) pass.
- The ECO stage was taken back out of the chain: ``final`` reads the detailed route's database again, and ``make eco`` builds ``5_3_eco.odb`` beside it. The next fix is to hold every cell under the rerouted nets' guides in the scratch session (the whole block's pin access took 6 minutes on four threads), and to write the end stubs as the router's own database does.

Third closure run from a clean checkout (commit b401895)
--------------------------------------------------------

The run ``signoff-b401895`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a new checkout of commit b401895 with an empty ``build/`` (a link to a new folder under ``/var/cache``), in one invocation, from 21:49:08 to 00:28:31: **2 h 39 min**, peak 25.7 GB. Every stage script is that of ``signoff-765b8cd``; the timing ECO is not in the chain.

.. list-table:: Stage times (end of each stage's log)
   :header-rows: 1

   * - stage
     - ended
     - took
   * - synthesis, floorplan, grid
     - 21:50:27
     - 1 min 19 s
   * - placement
     - 21:58:12
     - 7 min 45 s
   * - tree, hold (both modes)
     - 22:07:38
     - 9 min 26 s
   * - global route with repair
     - 22:14:37
     - 7 min 0 s
   * - detailed route (12 threads)
     - 00:05:22
     - 1 h 50 min 45 s
   * - final stage and stream
     - 00:06:55
     - 1 min 33 s
   * - ``signoff run`` (both modes, ``-j 8``)
     - about 00:20:30
     - 13 min 37 s (817 s to its last check)
   * - own checks
     - 00:28:31
     - about 8 min

The layout is not that of ``signoff-765b8cd``, although every stage script and input is the same: the router's first iteration left 22,988 markers against 23,257, and the router then ended at zero markers at iteration 6 instead of 7 (22,988, 3,693, 2,746, 69, 12, 12, 0), with 803,549 um of wire. Thread counts are pinned in every stage, so a stage before the route does not repeat exactly on this machine; which one is not yet found. The classes of misses are the same, with other figures.

Sign-off: **SIGNOFF OPEN**, 25 checks pass, open slack, clocks and electrical (``runs/signoff.csv`` recorded from this run). Routing, DRC (the deck on 60 of 300 windows) and LVS pass; the pending list now carries this run's figures.

- Setup -78.1 ps at SS in ``func``, 81 of 24,391 endpoints, TNS -5,284 ps; hold -70.7 ps at SS in ``func``, -48.1 ps at FF in ``func`` (167 endpoints) and -50.6 ps at FF in ``shift`` (219 endpoints).
- Clock slew 50.8 ps at TT (passes), clock skew 218 ps and latency 483.5 ps at SS; port skew 123.9 ps at SS (179 of 1,278 port registers over the 55.6 ps window), 94.7 ps at TT and 78.7 ps at FF.
- Data slew over 0.32 ns at 64 pins at SS, 35 at TT and 44 at FF, worst 0.374 ns at ``u_lookup.length[15][5]`` SI (SS) and 0.358 ns at ``_66595_/SE`` (TT, FF).
- IR drop 2.56% (17.9 mV), 90.1 mW in the workload (67.9 mW in the macros), 58,537 placed standard cells.

Worst setup path (``timing/func/SS/setup.rpt`` of the run, excerpt, ns)::

   Startpoint: u_lane0.result_valid_q$_SDFFE_PP0P_ (clocked by clk)
   Endpoint:   u_output.asm_fwd_q[41]$_SDFF_PP0_ (clocked by clk)
                                  1.5756   data arrival time
                 -0.0330          1.4999   clock uncertainty
                  0.0227          1.5226   clock reconvergence pessimism
                 -0.0251          1.4974   library setup time
                                 -0.0781   slack (VIOLATED)

Worst hold path (``timing/func/SS/hold.rpt``; the same path is the worst in ``shift`` and at FF)::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint:   u_clocking.rst_q$_DFF_P_ (clocked by clk)
                                  0.5962   data arrival time
                  0.0100          0.6575   clock uncertainty
                  0.0094          0.6669   library hold time
                                 -0.0707   slack (VIOLATED)

The reset synchroniser's clock arrives 660 ps after the edge at SS, at the end of the builder's chain of 32 BUFx12f delay buffers (``delaybuf_334_clk`` to ``delaybuf_365_clk``) in front of the ungated subtree, which is the cause read on the previous layout.

Own checks on the final layout: scan shift PASS (8 chains, 1,673 edges at 10 ns), four-state reset PASS on the RTL and on the final netlist, SLVT share PASS (1.2% of 58,537 cells), idle power FAIL (15.0%, 3.265 over 21.762 mW), clock report FAIL. The clock report, with the hold slack at each macro's inputs added (commit 606b198, run on the same final layout and SPEF):

.. list-table:: Macros at FF on the final layout of ``signoff-b401895``
   :header-rows: 1

   * - macro
     - clock pin ahead of the mean clk leaf (ps)
     - worst hold slack at its inputs (ps)
   * - ``u_fifo.g_bank[0]`` to ``[8]``
     - -33.8 (``g_bank[2]``) to +8.8 (``g_bank[0]``)
     - -3.7 (``g_bank[8]`` ``wdata_in[53]``) to +23.2
   * - ``u_dispatch.u_adjacency``, ``u_policy``
     - +43.8, +48.7
     - +49.9, +72.5
   * - ``u_lane0.u_ucode``, ``u_lane1.u_ucode``
     - +26.9, +37.5
     - +16.7, +62.4
   * - ``u_lookup.u_ftable``
     - +53.6
     - +22.3

Every FIFO bank, both microcode stores and the adjacency table are short of the plan's 45 ps; ``clock_tree`` stays a listed miss for them, and their inputs hold by the flow's hold buffers, except ``g_bank[8]``, 3.7 ps short.

ECO route: three forms tried
----------------------------

The timing ECO's layout of ``signoff-eco-bd5d357`` failed routing, DRC and LVS all over the block. Three forms of the route step were tried on the routed block of ``signoff-b401895`` (and first on the routed database of the OpenROAD-flow-scripts example ``gcd`` on the same platform), each judged by sign-off's own checks where a layout was made.

1. Scratch session and splice (the form of commit b401895). On ``gcd``, with 40 nets taken as changed, the nets written from the database after the splice equal the scratch session's DEF path for path, so the splice is exact. The router's check of the whole database (``drt::check_drc``, a session of its own) found 2 corner-spacing markers beyond the 5 that the block had before, each between a rerouted net and a held one, and they came back unchanged when both nets of each were routed again for three more rounds.
2. The detailed router in the database itself, after the changed nets' wires were removed (commit 81b7ec5). On ``gcd`` it ended at 0 markers in 26 s and the check read the block's own 5 markers only; it moved the wires of 5 other nets, 2 of them clock nets. On the block, with the 39 nets of the clock pass, its first iteration had 1,211,390 markers at 40% after 15 minutes and was stopped.
3. Scratch session and splice again, with the cells under the changed nets' guides held as well (commit 2615fae), after the fault below was found.

Extraction re-encodes the wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream of the clock pass's layout (form 3 before the fix) refused 13 short end stubs, the warning that ``signoff-eco-bd5d357`` had let through. One of them is on ``_10924_``, a net that the ECO never touched. Written from ``5_2_route.odb`` its wiring is one path for each segment (``+ ROUTED M2 ( 9117 188847 0 ) ( 9120 * ) NEW M2 ( 9120 188847 ) ( 9693 * ) ...``); written from the ECO session's ``5_3_clock.odb`` it is one joined path from the M1 pin through both vias, ending ``( 9120 * ) ( 9117 * 0 )``, a 3 nm segment that the GDS reader joins to the one before. The ECO session had done nothing to that net but ``extract_parasitics``, which orders every net's wire into paths for its RC network and leaves the database so; the session then wrote it. The router's check read 920 markers on ``5_2_route.odb`` and 80,003 in the ECO session after extraction, and the detailed router run on such a database (form 2) met the same geometry. So every wire of the ECO layouts had been rewritten, which is where the routing, DRC and LVS failures of ``signoff-eco-bd5d357`` all over the block came from, not from the splice.

The ECO sessions now take their SPEF from a session of its own (``flow/eco_extract.tcl``) and never extract before they write a database. With that, the clock pass (39 nets, two rounds, 3 minutes for the route) gave a layout whose stream had no warning, and ``signoff run --only routing,drc,lvs,slack,clocks,electrical`` on it (run ``eco-clock-2615fae``) read: LVS pass, DRC pass, and routing 4 corner-spacing violations, each at a net of the pass or a neighbour it routed again (``clockdelay_22_net`` and ``_05258_`` at (128.80, 161.56) um on M2, ``clockdelay_24_net`` against ``_12998_`` and ``net5870`` on M3, ``_12369_`` and ``_12460_`` on M2), against 6,914 before. Setup read -23.6 ps at SS (3 endpoints) and hold -105.6 ps at SS (the useful skew of the pass, which the repair pass mends). The scratch router does not see these corner spacings, in line with the ``gcd`` trial; finding why is the next step.

The timing ECO on the routed block of ``signoff-b401895`` (run ``eco-2615fae``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` at commit 2615fae (with the empty-pass fix of the next commit) in a copy of that run's flow folder, all three passes, 39 minutes:

- Clock pass: 49 of 58 dead clock buffers removed, the ungated subtree moved up its delay chain, delay in front of the early port gates and of the output assembly gate clones; 39 nets, routed with 4 neighbours in two rounds (4 markers after the first), 187 s of route.
- Port pass (``shift``, both corners, 6 ps margin): no hold miss found, nothing changed.
- Repair pass: ``repair_design`` 31 slew violations, 35 buffers; setup repair resized 20 cells; hold repair 474 endpoints, 868 hold buffers; 1,830 nets routed with 5 neighbours in two rounds (5 markers after the first), 679 s of route, no other wire changed. The session's extraction afterwards read setup -3.9 ps.

The whole ``signoff run`` on that layout (``signoff-eco-2615fae``, final stage and stream of the same scripts on ``5_3_eco.odb``, nothing recorded) ended SIGNOFF FAIL with 23 checks passing:

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-b401895``
     - ``signoff-eco-2615fae``
   * - setup at SS
     - -78.1 ps, 81 endpoints
     - -3.9 ps, 1 endpoint (``u_lane0.ir_q[39]`` to ``u_lane0.cond_q[2]``)
   * - hold
     - -70.7 ps (SS), ``rst_n`` to ``u_clocking.rst_q``
     - -20.6 ps at FF in ``shift``, -19.2 ps at FF in ``func`` (``hdr_window[432]`` to ``u_intake.input_header[432]``, 146 endpoints in ``func``); -13.2 ps at SS in ``shift`` (``scan_in[3]``)
   * - port skew
     - 123.9 ps at SS, 179 registers over
     - within the window at every corner (the clocks check fails only on its now stale pending row)
   * - data slew over 0.32 ns
     - 64 pins at SS
     - 25 pins at SS, 16 at TT, 14 at FF, worst 379 ps at ``_66595_/SE``
   * - routing
     - pass
     - 151 corner-spacing violations (57 on M2, 93 on M3, 1 on M4), at rerouted nets
   * - DRC (60 of 300 windows)
     - pass
     - 21 M2.S.6 and 25 M3.S.6 (corner to corner, 20 nm)
   * - LVS
     - pass
     - pass
   * - idle power (own check)
     - 15.0%
     - 13.5% (2.909 over 21.536 mW): pass
   * - macro lead at FF (own check)
     - -33.8 ps
     - -31.5 ps at ``u_fifo.g_bank[2]`` rclk; worst macro input hold +6.1 ps

Scan shift, four-state reset, SLVT share (1.3% of 59,414 cells), equivalence, bench, power, IR (2.56%) and the rest pass. So the ECO closes port skew and idle power and brings setup within 4 ps, but its route is not clean: every routing and DRC violation is a corner spacing at a net that the scratch session routed against held special wires, which its router does not check; and the remaining hold misses are port paths at FF, where the port pass (ahead of the repair pass, on the clock pass's extraction) found nothing. The ECO therefore stays outside ``make signoff``.

A cleanup trial (``detailed_route`` on ``5_3_eco.odb`` itself, 10 threads, which no longer carries re-encoded wires) did not explode as form 2 had: it left 1,911 markers after its first iteration (18 minutes), most of them of the kind that the router's check reads on any routed database read back, but its second iteration had reached only 50% after 25 more minutes, and it was stopped there to land this record; nothing of it was kept. The next step is to make the scratch router see the held wires near the changed nets as routing (regular nets with their pins and wires, guides for the changed nets only), which on ``gcd`` kept every held data net and its check read the block's own markers only, but the router rerouted two clock nets and its own count ended at 4 markers, all on one of them.
