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

Not run yet: the revision's synthesis as a block, its equivalence proof, the physical ECO on the base's final database, its views and its sign-off (``signoff/tuatara_npe_eco.toml`` does not exist yet). Three statements of the specification have no run: the first AXI accept edge after a core reset, the edge that a STATUS read samples, and the revision's scan chains.

Physical ECO
------------

The physical ECO was run on a copy of the base's final database, with ``make eco-route eco-final`` and ``FLOW_DIR``, ``ECO_FLOW_DIR`` and ``ECO_RTL_DIR`` pointing at the copy. The targets take every path from make variables, so they run unchanged on the next base.

One OpenROAD session (``eco/route.tcl``) reads the base, removes the fill, starts the incremental global route and only then sources ``eco/apply.tcl``. The global router follows only the edits made after ``-start_incremental``, and replaying the change list on ``7_1_eco_cells.odb`` would repeat every edit anyway, so the edits and the route share one session. ``7_1_eco_cells.odb`` is still written on the way as a checkpoint, and ``make eco-odb`` still makes it alone. The session then repairs the new paths, legalises the cells that repair added with every other cell locked, and routes the changed nets with ``flow/eco_route.tcl``. ``eco/final.tcl`` fills with the six filler masters of the base, writes the revision's ``6_final`` odb, DEF and Verilog, extracts with the cut resistances of the base flow, and times the SPEF at SS and FF. ``flow/gds.py`` takes its folder from ``FLOW_DIR`` and streams the revision without an edit.

Change list and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

- 90 cells added (four ``SDFHx1`` reserve flops among them), 10 pins reconnected, 27 base cells removed by the sweep of dead gates, 149 nets to route.
- The new cells moved 0.56 um on average and 4.24 um at most in legalisation. No base cell moved.
- The reserve flops sit at (103.7 to 117.8, 189.3 to 194.4) um on ``clknet_1_1__leaf_clk_regs``, the ungated leaf of the credit count.
- Each flop joins one of the four shortest scan chains, between two flops of the base (``scan_in[0]``, ``[3]``, ``[6]`` and ``[7]``), so the chains stay in order and within one flop of each other.

New paths
~~~~~~~~~

On placement estimates the worst new path was ``hdr_valid`` to the ``hdr_ready`` register at -104.9 ps (SS). The change list forms the compare with ``accept`` at its head, so ``accept`` passes six new gates before the register, where the plan expected it only at the final select. Resizing cannot recover 105 ps, so the stage rebuilds the cone between the late input and the last new cell of the worst path twice, with that input tied low and high, and selects the copy with an AO22 on the late input. This is a Shannon expansion and leaves the function as it was. It runs up to three rounds, because ``accept`` reaches the compare both directly and through its inverter:

.. list-table::
   :header-rows: 1

   * - step (placement estimates, SS)
     - worst setup through new cells (ps)
   * - change list as placed
     - -104.9
   * - round 1, late input ``_20817_`` (accept inverted), 7 cells doubled
     - -63.8
   * - round 2, late input ``u_intake.accept``, 12 cells doubled
     - -50.8
   * - round 3, late input ``_34434_``, 7 cells doubled
     - -21.7
   * - after hold repair and legalisation
     - -34.3

Setup repair with ``repair_timing`` cannot be used here. Every net outside the new cells is dont_touch during repair, and the resizer stops on them (ODB-0372, on ``net9667`` in front of ``_50166_``). Hold repair (HB cells, 1% budget) adds buffers on the new nets only. A base cell that repair resizes would get its master back, and none was.

The remaining path runs ``hdr_valid``, ``_50166_``, ``_50167_`` (now six loads), the new inverter, three AO22 selects and the base's hold buffer ``hold13375`` (HB4, 80 ps) into the register.

Route
~~~~~

A first route run of this stage, with the expansion not yet in place, routed 180 nets (149 of the change list and 31 of hold repair) clean in two rounds and 1,353 s: 9 markers after the first round, 0 after the second, 8 neighbours at the markers routed again, and no other net changed. The run with the three expansion rounds routes 218 nets (69 from repair). It left 22 markers after round 1, 2 after round 2 and 1 after round 3 on 4 nets (228 nets in all, 10 of them neighbours at markers, 2,745 s, no other net changed), so the route step stopped the stage as not clean, and no revision database was finished.

Not run yet
~~~~~~~~~~~

- The final stage, the GDS and the timing on extracted parasitics of the revision. The figures above are placement estimates.
- ``signoff run signoff/tuatara_npe_eco.toml --only frozen,structure``, which waits for a finished revision database.
- All of the above ran on the base's ``final-765b8cd`` database. The base has since gained a timing ECO stage, so the revision must be taken again from the new base's final database.
- The scan shift of the revision (``make scan-shift CHECKS_DB=`` the revision's ``6_final.odb``, which ``make eco-signoff`` runs).
- The shift-mode hold of the new chain links. Three of the four reserve flops join chains between flops of ``u_lane1`` and ``u_lookup`` on other leaves.
