Revision tuatara_npe_eco: RTL and bench
=======================================

The revision adds the recirculation reserve of the Tuatara-NPE interface, section Revision tuatara_npe_eco. The base RTL stays frozen. ``eco/reserve.patch`` changes ``npe_intake.sv``, ``npe_csr.sv`` and ``tuatara_npe.sv`` in a copy made by ``make eco-rtl`` (44 lines added, 4 removed), which refuses a hunk that applies only with fuzz or at an offset. The specification was reviewed from the requirements, the plan and the specification alone before the bench was run on the RTL; its twelve findings and their fixes are in the review table.

RTL
---

- Four reserve flops in ``u_intake`` on the free-running clock with a load enable, cleared by the intake's reset register, and the ready compare made on registers only: ``accept ? (F + C > reserve + 1) : (F + C > reserve)``. With a reserve of 0 it equals the base rule on every reachable state.
- ``u_csr`` writes the reserve under ``wstrb[1]`` with the hold-write condition, reads CTRL[11:8] from the intake's flops and returns VERSION 0x4E50_0101.
- ``verilator --lint-only -Wall`` gives no warning on the patched design. Synthesis of the intake alone, with the project's steps, gives 1,856 cells against 1,805 (+51, four of them flops, no new clock gate). The trial timing at the slow corner with ideal clocks and no wires: ``hdr_valid`` to the ready register 106 to 119 ps, registers to the ready register 196 to 330 ps. These are estimates; the revision has not been synthesised as a block or placed.

Bench
-----

The bench chooses the revision with ``+revision=eco``; without it, it expects the base (CTRL[11:8] reads zero and has no effect). A reserve monitor checks ``hdr_ready`` after every edge: low whenever the free count is at or below the reserve, and equal to ``F > reserve`` whenever nothing in flight can recirculate, since the merge term is not seen at the ports.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``reserve_table``
     - both worked examples of the specification, row by row
   * - ``reserve_sweep``
     - reserves 0 to 15 with mixed strobes: exactly 64 - R headers taken, and one header for each credit returned (49 at reserve 15)
   * - ``reserve_recirc``
     - 56 three-pass headers make every pass while new headers wait; reserve 15 under mixed traffic peaks at 49 in flight
   * - ``reserve_write``
     - writes that raise or lower the reserve across the free count, strobe cases, a header offered and a credit returned at the write's edge, 150 random writes
   * - ``reserve_over``
     - a reserve above the free count: ready rises at exactly the (reserve - F(W) + 1)th credit returned
   * - ``reserve_core_reset``
     - ``rst_n`` alone, eight rounds, with a CTRL read, a VERSION read and a CTRL write in the first cycle after it
   * - ``reserve_axi_reset``
     - ``s_axi_aresetn`` alone under traffic: the reserve stays, a write taken at AXI edge 0 is lost, first reads at R + 2

Results (commit 917fc00):

- ``make bench`` on the base: the 12 runs pass with the figures unchanged (450.1 Mpps, 15 cycles).
- ``make bench-reserve`` on the base: the 7 reserve runs pass with the reserve reading zero.
- ``make eco-bench`` on the revision: all 19 runs pass, and the outputs of the 11 base runs that write no reserve equal the base RTL's at every edge (port digests). ``tables`` writes reserve 15 and takes 60,849 cycles against 60,823.

Mutants of the revision's logic, made by hand in a scratch copy: 17 of 18 are caught (off-by-one compares, a returned credit ignored, the reserve not cleared by core reset, a write one edge early or late, strobes ignored or wrong, a changed merge priority, the reserve cleared by the slave reset, wrong read-back and VERSION). The survivor lets the write strobe through during a core reset. An access during the core reset is answered without entering EXECUTE, so any load it makes lands at or before the edge where the intake's reset clears the reserve, and nothing differs at the ports; we know of no test that can tell it apart. It stays listed.

No port shows the survivor, and that still holds. With the strobe let through, a CTRL write in EXECUTE when ``rst_n`` is first sampled low (core edge 0) loads the reserve at edge 1. The intake's reset clears it at edge 2, ``hdr_ready`` is held low from edge 0 to R + 2, and the slave takes no address until the reset has passed, so nothing reads the value. The plan does state the strobe's condition (EXECUTE, a write, CTRL decoded, neither reset), and ``tb/npe_reserve_check.sv`` now checks it on ``u_csr.reserve_write``: the strobe must be low in every ``clk`` cycle after an edge at which ``rst_n`` was sampled low, and in every AXI cycle after an AXI edge at which ``s_axi_aresetn`` was. Sign-off's bench may not reach inside ``dut``, so the checker is bound into ``tuatara_npe`` by ``make eco-bench`` alone (``BENCH_CHECKS`` in ``tb/bench.mk``) and is not part of the revision's sign-off configuration. A hand mutant is run as ``make eco-bench`` does, on a scratch copy of ``build/eco/rtl`` with the change, with ``make bench BENCH_RTL=... BENCH_RUNS="$(BENCH_RUNS) $(ECO_BENCH_RUNS)" BENCH_FLAGS=+revision=eco``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - checker
     - result
   * - ``strobe-mutant-1e15b4f``
     - strobe without ``!core_in_reset``
     - no
     - 19 of 19 runs pass, the mutant survives
   * - ``strobe-mutant-ffb5475``
     - strobe without ``!core_in_reset``
     - yes
     - ``reserve_core_reset`` and ``core_reset`` fail: ``reserve_write high in a cycle after rst_n was sampled low``
   * - ``eco-bench-ffb5475``
     - revision as patched
     - yes
     - 19 of 19 runs pass, and the 11 digested runs give the base RTL's ports

So 18 of 18 hand mutants are caught. The other 17 were not run again.

The base's new bench checks (``runs/checks.rst``, section "Bench checks for mutants") hold on the revision too. ``signoff run signoff/tuatara_npe_eco.toml --only lock,design,bench,coverage,mutants -j 2`` at commit 1e15b4f (run ``function-eco-1e15b4f``) catches 30 of 30 and 20 of 20 mutants, against 96.7% and 95.0% in ``signoff-eco-810010f``, where mutants 4 and 107 survived as in the base. There mutant 4 is caught by ``test=credits`` and 107 by ``test=tables``, both with ``+revision=eco``. Bench and coverage pass (99.7% of lines, 99.3% of branches). The revision was not run again before the change.

At commit 917fc00 the revision had not yet been synthesised as a block or laid out; the sections below give its physical ECO and sign-off. Two statements of the specification still have no run of their own: the first AXI accept edge after a core reset and the edge that a STATUS read samples. The revision's scan chains are shifted by the scan-shift own check on its final layout (below).

Physical ECO
------------

The physical ECO runs on the signed-off base: ``make eco-gds`` with ``FLOW_DIR`` at the final layout of ``signoff-d4d2279`` (the base's ``6_final.odb``, ``6_final.v`` and ``6_final.def``). The base database is only read. The stages, each saving a database:

.. list-table::
   :header-rows: 1

   * - stage (make target)
     - script
     - what it does
   * - ``eco-synth``, ``eco-changes``
     - ``flow/synth.tcl``, ``eco/changes.py``
     - the revision's synthesis, and its cones that differ from the base, written against the base's final netlist
   * - ``eco-route`` (first part)
     - ``eco/route.tcl`` with ``eco/apply.tcl``
     - the edits after ``global_route -start_incremental``, legalisation of the new cells, repair of the new paths, guides for the changed nets (``7_2_eco_route.odb``)
   * - ``eco-hold``
     - ``eco/hold.tcl``
     - hold at FF and SS in ``func`` and ``shift``, one corner a session, on the base's extracted wires (``7_2_eco_hold.odb``)
   * - ``eco-route`` (second part)
     - ``eco/reroute.tcl``
     - every signal wire removed and the whole block routed again from the guides (``7_3_reroute.odb``)
   * - ``eco-swap``
     - ``flow/eco_swap.tcl``
     - threshold-voltage swaps that change no wire, ``func`` then ``shift`` (``7_4_swap.odb``)
   * - ``eco-final``, ``eco-gds``
     - ``eco/final.tcl``, ``flow/gds.py``
     - fill, the revision's ``6_final`` odb, DEF, Verilog and SPEF, the stream

Change list and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

- 90 cells added (four ``SDFHx1`` reserve flops among them), 10 pins reconnected, 27 base cells removed by the sweep of dead gates, 149 nets to route.
- The new cells moved 0.55 um on average and 4.24 um at most in legalisation. No base cell moved.
- The reserve flops sit at (103.7 to 115.3, 190.4 to 194.4) um on ``clknet_1_1__leaf_clk_regs``, the ungated leaf of the credit count.
- Each flop joins one of the four shortest scan chains, between two flops of the base (``scan_in[0]``, ``[3]``, ``[6]`` and ``[7]``), so the chains stay in order and within one flop of each other.

New paths
~~~~~~~~~

On placement estimates for every net the worst new path was ``hdr_valid`` to the ``hdr_ready`` register at -149.3 ps (SS). The change list forms the compare with ``accept`` at its head, so ``accept`` passes six new gates before the register, where the plan expected it only at the final select. Two fixes follow, each from the path report:

- The base's hold buffer ``hold13375`` (HB4) stood between the new compare's select and the ready register, 79 ps of the path at SS, where the register's hold at FF read +94.1 ps with it. A base hold buffer that a new cell drives is taken out when the worst hold through it at FF, less its own delay there (35.0 ps), keeps 25 ps.
- The cone between the late input and the last new cell of the worst path is built twice, with that input tied low and high, and an AO22 on the late input selects the copy. This is a Shannon expansion and leaves the function as it was. It runs up to three rounds, because ``accept`` reaches the compare both directly and through its inverter.

.. list-table::
   :header-rows: 1

   * - step (placement estimates for every net, SS)
     - worst setup through new cells (ps)
   * - change list as placed
     - -149.3
   * - ``hold13375`` taken out
     - -69.4
   * - round 1, late input ``_20817_`` (accept inverted), 7 cells doubled
     - -24.1
   * - round 2, late input ``u_intake.accept``, 12 cells doubled
     - -21.5
   * - round 3, late input ``_34434_``, 7 cells doubled
     - +24.2
   * - after repair and legalisation
     - +18.6

Placement estimates on every net overstate this path: on the base's extracted wires, with estimates only on the changed nets, the same database reads +92.5 ps (SS, ``hdr_valid`` to ``hdr_ready``; the clock arrives at the budget's reference pin at 525.3 ps and at the ready register at 453.5 ps, against 598.2 and 475.3 ps on estimates).

Setup repair with ``repair_timing`` cannot be used here. Every net outside the new cells is dont_touch during repair, and the resizer stops on them (ODB-0372). Hold repair adds buffers on the new nets only, and a base cell that repair resizes would get its master back (none was).

Hold at one corner
~~~~~~~~~~~~~~~~~~

The route step's session loads both corners, and there axi_clk, a clock generated inside the block, gets a latency that mixes them: the new CTRL[11:8] read paths from the reserve flops (``clk``) to ``u_csr.s_axi_rdata`` (``axi_clk``) read -158.4 ps at FF, so that session leaves the checks into axi_clk out. With the fast corner alone and placement estimates they read -28.0 ps. ``eco/hold.tcl`` therefore repairs hold with one corner loaded, on the base's extracted wires with estimates on the changed nets only, and only on the new cells' nets:

.. list-table::
   :header-rows: 1

   * - pass
     - worst hold through new cells
     - buffers added
   * - FF, ``func``
     - +21.8 ps
     - 3 (the worst endpoint was the scan input of ``u_intake.reserve[0]``, +1.5 ps)
   * - FF, ``shift``
     - +21.8 ps
     - 0
   * - SS, ``func``
     - +62.0 ps
     - 0
   * - SS, ``shift``
     - +62.0 ps
     - 0

The worst hold over the block in the FF pass, +5.0 ps at a base scan input, equals sign-off's on the base layout.

Route, swaps and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/reroute.tcl`` removed the wires of 60,945 nets and routed the whole block again from the guides on 14 threads. The router ended at 0 markers by itself at iteration 6 (25,115, 4,102, 2,901, 91, 7, 7, 0), in 1 h 48 min 48 s with a peak of 26.6 GB. The swap passes (``flow/eco_swap.tcl``) then made 41 L to SL swaps for setup in ``func`` (worst -4.8 ps at ``u_output.asm_fwd_q[0]``, two-corner session), four L to R swaps for hold in front of ``u_intake.reserve[1]`` and ``[2]``, and nothing in ``shift``. No wire changed.

The final stage fills, writes the revision's ``6_final`` files and extracts. Its first run wrote nets that bear an instance's name: the expansion named each tie cell and its net alike (``eco_late1_tie_high`` and five more). Sign-off's ``parasitics`` read no parasitics for those six nets, though the SPEF holds all six, so the final stage now renames such a net with the suffix ``_net`` (commit cc8dcc1), and was run again. Against the base: 140 cells added, 28 removed, 41 resized, none moved, fill left out.

The final stage's own two-corner report reads -8.0 ps of setup at SS and -109.0 ps of hold at FF. Both come from axi_clk's latency mixed between the corners in that session, as in the base (runs/flow_closure.rst); sign-off times one corner at a time and reads +13.6 ps and +5.6 ps.

Stage times on this machine: the route step 2.5 min, the four hold passes 8 min, the whole-block route 1 h 51 min with its load, the swap passes 5 min, the final stage and the stream 4 min, the views 10 min, the own checks 10 min and the sign-off run 12 min on 12 jobs.

Sign-off
~~~~~~~~

``signoff run signoff/tuatara_npe_eco.toml --record`` at commit 810010f (run ``signoff-eco-810010f``): SIGNOFF PASS, 30 checks passed, ``antenna``, ``levels`` and ``faults`` not applicable, ``record`` written. Two runs before it failed on the configuration, not on the layout: the revision's design description carried 19 bench runs where a bench may have twelve (``design``), and the power workload named the base's run without ``+revision=eco`` (``power`` and ``ir`` could not run). The description now carries the base's twelve runs with ``+revision=eco`` and the reserve runs are an extra bench of the same top, which counts for coverage and mutants but not at a release; ``make eco-bench`` still runs all nineteen.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``signoff-d4d2279``)
     - revision (``signoff-eco-810010f``)
   * - setup at SS
     - +5.7 ps
     - +13.6 ps
   * - hold at FF / SS / TT
     - +5.0 / +10.3 / +14.5 ps
     - +5.6 / +9.6 / +15.1 ps
   * - clock slew at TT
     - 53.1 ps
     - 54.1 ps
   * - placed standard cells
     - 60,162
     - 60,274
   * - IR drop
     - 2.56%
     - 2.57%
   * - power in the workload
     - 89.9 mW
     - 89.9 mW
   * - ``frozen``
     - not applicable
     - clock tree, pins, pin order and outline unchanged; the four reserve flops are the listed new clock sinks

The ``[frozen]`` section keeps the clock tree, pins, pin order and outline. Its ``placement`` keep would fail on the 28 base cells that the sweep and the hold-buffer step removed, so the macros and the grid are shown by the own check ``make eco-frozen-check``: 14 macros and 61,667 grid shapes equal the base's line for line, and each of its three bad cases (a memory moved one site, a memory mirrored, one VSS shape removed) differs.

Compare points of the two proofs, by kind, from the ``equiv`` items of each run's report:

.. list-table::
   :header-rows: 1

   * - kind
     - base
     - revision
   * - outputs
     - 747
     - 747
   * - registers (next state)
     - 11,353
     - 11,357
   * - clocks and edges
     - 11,334
     - 11,338
   * - resets and sets
     - 11,334
     - 11,338
   * - macro inputs
     - 1,841
     - 1,841

Both proofs hold only ``scan_en`` at 0 (the ``[[inserted]]`` entries of both configurations), and leave out the eight ``scan_out`` ports. The reports give counts, not names, so the register names were compared once by hand on the two synthesized netlists (a Python one-off over the flop instances of ``build/flow/1_synth.v`` and ``build/eco/flow/1_synth.v``, not committed): all 11,334 base flops are in the revision under the same names, and the revision adds exactly ``u_intake.reserve[0]`` to ``[3]``. The port bits and the macro inputs are the same sets in both.

Own checks on the revision's final layout (``make eco-own-checks``): the macro and grid compare and its bad cases pass, the four-state reset on the final netlist passes, scan shift passes (8 chains, 11,338 flops, four chains one flop longer), SLVT share 1.4% of 60,274 cells, idle power 13.9% (3.008 over 21.652 mW). The clock report fails at FF as on the base: the macro lead is -33.6 ps at ``u_fifo.g_bank[2]`` and the worst memory input holds +6.4 ps (``u_fifo.g_bank[8]`` ``wdata_in[19]``).

Views: ``make eco-views`` built the revision's files, every SDC read back at the original worst slacks, and ``make integrator-check VIEWS_DIR=build/eco/views`` met 8 of 8 budgets at SS, TT and FF.

The revision on the local ECO route (run ``eco-local-e1d7f05``)
----------------------------------------------------------------

The revision was built again on the base layout of run ``local-e1d7f05`` (``runs/flow_closure.rst``), with ``eco/reroute.tcl`` routing only the changed nets by the ECO route step (``flow/eco_route.tcl``) instead of the whole block: ``make eco-views`` in the same build with ``build/eco`` removed first, the views copied under ``views/tuatara_npe_eco/``, then ``signoff run signoff/tuatara_npe_eco.toml`` with the variables of ``make eco-signoff`` and ``make eco-own-checks``, beside the base's own sign-off run.

The change list, the repair and the hold passes went as before (209 nets to route after repair, three hold buffers at FF in the functional mode). The route of the 212 nets without wires took three rounds and 2,144 s, against 1 h 49 min for the whole-block route of ``signoff-eco-810010f``: 212, 37 and 4 nets routed, with 27, 2 and 0 new markers in the router's check and 18, 1 and 0 left in the scratch session; 232 nets in all, 20 of them held neighbours at markers, and no other net's wiring changed. The swap passes then made three hold swaps in the functional mode and none in shift.

Sign-off on that layout: **SIGNOFF PASS** for ``tuatara_npe_eco``, 31 checks passing (antenna, levels and faults not applicable), with ``frozen``, ``rebuilt`` (the views copied as above), routing, DRC, LVS and ``equiv`` among them: setup +5.3 ps at SS (``u_lane0.result_valid_q`` to ``_66624__clone2``), hold +5.2 ps at FF in both modes, port skew 45.7 ps, IR drop 2.56%, 140 cells added by the ECO (at most 300). Both revisions thus sign off with no whole-block route in either ECO. The own checks follow.

Own checks (``make eco-own-checks``) on that layout: the macro and grid compare (14 macros, 61,667 grid shapes as in the base) and its three bad cases, the four-state reset on the final netlist, scan shift (8 chains, 1,674 edges), SLVT share (1.4% of 60,268 cells) and idle power (13.9%: 3.007 over 21.665 mW) pass; the clock report fails at FF on the macro lead, -28.5 ps at ``u_fifo.g_bank[2]`` wclk, as on the base (pending row ``clock_tree``).

The reserve of free FIFO entries on the base of run ``lay-685f952``
--------------------------------------------------------------------

The revision's patch now compares the reserve with the FIFO entries held (commit 019588c), and the base is laid out again for the current RTL (run ``lay-685f952``, ``runs/flow_closure.rst``). ``make eco-gds eco-views`` ran on that base's final layout.

First form: the pointers' difference (commit 019588c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change list stopped at first on the one R cell of the base's final netlist (an AND2x2 from a hold swap), which the ECO's netlist tools had no view of; they now read the R libraries as well (commit 4747108). The route step then read, on placement estimates at SS: -210.5 ps on the new paths before repair, -138.5 ps once the base hold buffer ``hold12580`` was taken out, -53.7 ps after the late-input expansion of ``u_intake.accept``, and -73.4 and -88.9 ps after two more expansions (of ``u_fifo.g_bank[0].u_ram.waddr[0]`` and ``_34491_``), each of which built a larger cone twice and loaded the FIFO's pointers more; -97.8 ps after repair. The worst path runs from ``u_fifo.head_ptr[0]`` (a fanout of 31, 153.5 ps from its clock) through the 7-bit subtraction of the pointers, the sum with the reserve and the compares to ``u_intake.hdr_ready``, whose clock arrives 129 ps before the head pointer's (475.1 against 604.4 ps), since the ready register is a port register. The hold passes found the new paths' hold at +26.2 ps (FF) and +61.8 ps (SS). The route of the 308 changed nets left 59 and then 1 new markers in rounds 1 and 2; from round 3 the scratch session kept two end-of-line keep-out markers of ``u_intake.accept`` against the pins of ``u_fifo.g_bank[5]``, which the router's check of the block did not find. The run was stopped in round 4, since the path could not close with a swap pass alone.

Second form: a count of entries held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO now keeps its entry count in a 7-bit register, ``u_fifo.entries_held``, which adds the FIFO write and takes away the dispatch's pop at each edge, so the ready path starts at a register with no subtraction ahead of the sum (``doc/plan.rst``, section "Revision tuatara_npe_eco"). The count equals the write pointer less the head pointer after every edge by construction: both are zero after the unit reset, and each edge moves both by the same amounts. ``tb/npe_reserve_check.sv`` checks the equality at every ``clk`` edge of every ``make eco-bench`` run, and ``make eco-entries-check-bad`` shows it failing on a copy whose count leaves out the pops ("FIFO entry count 7, but write_ptr - head_ptr is 6" in ``test=reserve_table``). ``make eco-bench`` passes 19 of 19 with the base's port digests.

On the same base, the route step read -53.2 ps before repair, -30.8 ps once ``hold12580`` was taken out, and -39.0, -47.2 and -41.2 ps after three late-input expansions (of the count's adder input ``_14040_`` and twice of ``disp_pop``), which again made the path slower. Its first run stopped in repair with EST-0104 (inconsistent parasitics), since the sweep of dead cells after the expansions had removed cells without a new estimate; the step now estimates again after the sweep.

With the step's two fixes (the estimate after the sweep, and base nets of the change list whose pins are all as in the base again, here ``_02160_`` to ``_02162_``, keeping their base wires instead of stopping the step) it read -11.8 ps at SS after repair, with 411 nets to route. The hold passes added six buffers at FF in the functional mode (new paths' hold +8.7 ps before and +27.5 ps after) and nothing in the other three. The route of the 425 changed nets left 138 new markers in the router's check after round 1 and went on with 125 nets in round 2 (run ``eco-lay-685f952-b``). Rounds 2 and 3 routed 125 and 11 nets, with 7 and 3 new markers in the router's check. From round 1 on the scratch session also kept markers of its own at ``u_fifo.g_bank[5]``, whose pins lie on its east edge on M4: end-of-line keep-outs with a box of zero width on that edge (at x = 73.909 and 73.915 um) between the macro's pins and new nets routed along it, ``eco_late2_high_2_y``, ``eco_late2_low_14_y`` and ``eco_net_102`` among them, which the router's check of the block did not find. The same kind of marker stopped the first form's route and the first trial of the base's mend. The run was stopped in round 4 (6 nets) when the session's time ran out, so the revision has no routed database on this base and no sign-off. What the scratch session sees at a macro edge that the check of the block does not is the next question for this step.


Third form: the count's next value chosen by the pop, on the base of ``lay-6fbcef7``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second form's worst path at the route step ran from ``u_lane1.exec_valid_q`` through a base hold buffer (110 ps at SS) and the dispatch's pop logic, which gave ``disp_pop`` at 1,056 ps, then through nine levels of the count's adder (``entries_held + write - disp_pop``, 430 ps) into ``u_fifo.entries_held[6]``, whose clock leaf arrives 145 ps before the lane's. The count now loads ``entries_held + 1`` or ``entries_held - 1``, both made from the register alone, or keeps its value, so the pop only steers the register's enable and select (commit 582b326; same function: ``make eco-bench`` 19 of 19 with the entry-count check and the base's port digests, ``make eco-entries-check-bad`` failing with "FIFO entry count 7, but write_ptr - head_ptr is 6" on a copy that drops the pop, and the revision's function sign-off passing bench, coverage (99.7%, 99.4%) and mutants (30 of 30, 20 of 20)).

A dry run of the route step on the base of ``lay-685f952`` then showed a fault of the step itself. The worst new path ended at a new register, ``u_fifo.entries_held[6]``, and the late-input expansion took that register as the last cell of its cone: it built the register twice, with the late input tied low and high, and selected the copies at their outputs with the late input of a later cycle, which is not the revision's function (sign-off's ``equiv`` would have refused the netlist). The expansion now builds only new logic cells twice; a new register ends or starts a cone and is never in it, and a path with no new logic cell is not expanded (commit f498956). The cells that the first form of the expansion had placed beside the east pins of ``u_fifo.g_bank[5]`` were such copies; the scratch session's end-of-line markers at that edge came with them.

The revision was then built on the final layout of ``lay-6fbcef7`` (``make eco-gds eco-views`` with the base's files named by ``ECO_BASE_*``, in a build of its own), its views copied under ``views/tuatara_npe_eco``, and signed off by ``signoff run signoff/tuatara_npe_eco.toml --record`` with the variables of ``make eco-signoff``, beside ``make eco-own-checks``.

The first build (run ``eco-lay-6fbcef7-a``, commit f498956) read +18.0 ps at SS after the route step's repair, routed its 263 nets clean in 3 rounds (1,989 s) and met setup after 52 swaps, but sign-off failed: ``structure`` found the A1 inputs of ``eco_cell_14``, ``eco_cell_20`` and ``eco_cell_34`` undriven, the workload of ``power`` and ``ir`` stopped on the final netlist with ``hdr_ready`` low and ten credits free, and ``frozen`` counted the seven entry-count flops as clock tree changes. The change list had paired the revision's eleven new registers one to one with the eight scan chains, so the three beyond eight (``u_intake.reserve[1]`` to ``[3]``) were never added and their loads had no driver. ``make eco-proof``, which was not in the chain, then also failed at ``u_fifo.entries_held[0]``: every new flop had gone on the ungated clk leaf of ``u_intake.free_credits[0]``, while the RTL clocks the entry count behind the intake's clock gate, so the flop's next state lost the gate's enable. Three mends (commits 9ac37d7 and 6befbad): the chains take the new flops in turn and a register left out stops the plan; a new register goes on a leaf of its own revision clock (the entry count on ``clknet_1_1__leaf_clk_intake_regs``, the leaf of ``u_fifo.la_valid``); the route step starts only after the proof passes, and the frozen check lists the entry-count flops as new sinks. The proof then passes (11,347 registers, 747 outputs, 1,818 memory inputs, 23 memory clock enables).

The second build (run ``eco-lay-6fbcef7``, commit 6befbad):

- change list: 6 changed and 11 new compare points, 138 cells to add (11 flops), 14 pins to reconnect, 23 cells to remove
- route step, on placement estimates at SS: -75.5 ps before repair, -4.8 ps once the base hold buffers ``hold12580`` and ``hold17801`` were taken out, -25.3 and +23.0 ps after two late-input expansions (of ``_34492_`` and ``_20759_``, 2 and 8 cone cells), +11.2 ps after repair; 252 nets to route
- hold passes: one buffer at FF in ``func`` (new paths' hold +9.1 ps before and +11.5 ps after it), nothing in the other three
- route of the 253 nets without wires: 5 rounds and 2,536 s, 253 / 87 / 6 / 2 / 1 nets, 108 / 4 / 1 / 0 / 0 new markers in the router's check of the block, 26 / 0 / 0 / 0 / 0 left in the scratch session; 303 nets in all, 50 of them held neighbours at markers, no other net's wiring changed
- swap passes: setup +3.8 ps at SS on the route's extraction, no setup swap, one hold swap in ``func``, none in ``shift``

Sign-off on that layout: **SIGNOFF PASS** for ``tuatara_npe_eco``, 30 checks passing (antenna, levels and faults not applicable), with ``frozen`` (0 changes to the clock tree, pins, pin order and outline beyond the eleven listed new sinks), ``rebuilt``, ``equiv`` (11,366 registers, 747 outputs, 1,841 macro inputs), ``gatesim`` (24 of 24), routing, DRC and LVS among them: setup +3.8 ps at SS, hold +3.0 ps at FF, +4.7 ps at SS and +11.4 ps at TT in both modes, port skew 47.9 ps at SS, clock slew 53.2 ps at TT (at ``u_fifo.entries_held[5]``), IR drop 2.37%, 89.6 mW, 175 cells added by the ECO and none moved (at most 300), 25 removed; coverage 99.7% of lines and 99.4% of branches, mutants 30 of 30 and 20 of 20.

Own checks (``make eco-own-checks``) on that layout: the macro and grid compare (14 macros, 61,667 grid shapes as in the base) and its three bad cases, the four-state reset on the final netlist (the models report the 14 macros at the first three power-up edges only, as on the RTL), scan shift (8 chains, 1,675 edges: chains 0, 1 and 7 of 1,419 flops and inverted at ``scan_out``, chains 2 to 6 of 1,418 and upright, against 1,417 and inverted in every chain of the base), SLVT share (1.7% of 59,842 cells) and idle power (14.1%: 2.999 over 21.305 mW) pass; the clock report fails at FF on the macro lead, -18.2 ps at ``u_fifo.g_bank[4]`` rclk, as on the base (pending row ``clock_tree``). ``make integrator-check VIEWS_DIR=views/tuatara_npe_eco`` meets 8 of 8 budgets at SS, TT and FF.
