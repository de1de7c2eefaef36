Project checks beside the sign-off
==================================

Tuatara-NPE is one flat ASAP7 block with eight scan chains, two clocks (``clk`` and the gated ``axi_clk``) and 14 SRAM macros. The sign-off run does not shift the scan chains, count cells by threshold flavor, measure how far the macro clock pins are ahead of the register leaves, or compare idle with busy power. We check these four properties with scripts of our own. Each is a make target in ``scripts/checks.mk`` that ends on a PASS or FAIL line and exits non-zero on a failure, and also when it cannot run (a missing file or tool, an unread report, a crash). Each has a bad case, run by the same target with ``-bad`` appended, which passes only when the check fails on it for the intended reason.

.. list-table::
   :header-rows: 1

   * - target
     - database
     - passes when
   * - ``scan-shift``
     - ``CHECKS_DB``
     - every chain returns its pattern at ``scan_out`` after as many edges as it has flops, inverted when that count is odd
   * - ``slvt-share``
     - ``CHECKS_DB``
     - at most 35% of the standard cells are SLVT
   * - ``clock-report``
     - ``CTS_DB``
     - every macro clock pin is at least 45 ps ahead of the mean ``clk`` register leaf at the fast corner
   * - ``idle-power``
     - ``CHECKS_DB``
     - standard-cell power while idle is at most 15% of that under the sustained workload

``CHECKS_DB`` defaults to the newer of ``build/flow/6_final.odb`` and ``build/flow/3_place.odb``, and ``CTS_DB`` to ``build/flow/4_cts.odb``. Either can be set on the make command line. Logs and results are written to ``build/checks/``. The top Makefile includes the fragment, so each check runs as ``make TARGET``. No check uses more than four threads.

The figures below are from ``build/flow/3_place.odb`` of the flow stamp ``place.d3917fe74189ba95`` (11,333 scan flops, 47,919 standard cells), except where a scratch clock tree is named.

Scan shift
----------

OpenROAD writes a netlist from the database and traces each chain in the same session, from ``scan_in[k]`` through SI and QN of every flop to ``scan_out[k]``. Buffers are looked through and inverters are counted. The lengths and polarities go to a table that the testbench reads, so the bench holds nothing about the chains. The cell models come from the kit's typical Liberty through Yosys ``read_liberty``. The clock gates have a state table that Yosys cannot model, so they use ``tb/models/ICGx1_ASAP7_75t_L.sv``, and any other gate flavor that the netlist holds gets a generated copy of that model. The macros use their models in ``tb/models/``.

Icarus runs the netlist with ``scan_en`` high, both resets asserted and ``clk`` at the 10 ns period of ``constraints/shift.sdc``. Each chain is fed its own pseudo-random sequence, and 256 bits are compared at each output once the chain is full. Icarus keeps X and Z, so an open link shows up as wrong bits. A run takes about three minutes, nearly all of it in Icarus.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - at ``scan_out``
     - bits right
   * - 0 to 4
     - 1,417
     - inverted
     - 256 of 256
   * - 5 to 7
     - 1,416
     - upright
     - 256 of 256

Every scan flop lies on a chain. The verdict was ``SCAN-SHIFT PASS: 8 chains shifted at 10.0 ns, 1673 edges``.

The bad cases in ``tests/cases/scan_shift_bad/`` edit the design after the chains are traced and before the netlist is written, so the expected table still describes the intact chains.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - result
   * - ``cross_chains.tcl``
     - chains 2 and 5 trade their tails at the 700th flop, and both keep their lengths
     - chains 2 and 5 each have 124 of 256 bits wrong
   * - ``open_scan_input.tcl``
     - the SI pin of the 500th flop of chain 6 is left open
     - chain 6 has 256 of 256 bits wrong

The first case fails only because every chain carries a different sequence. A check that compared lengths alone would pass it.

SLVT share
----------

The count takes every instance that is not a macro and has a signal pin, so taps, fill and decap are left out, and sorts it by the flavor suffix of its master. A master with an unknown suffix fails the check.

.. list-table::
   :header-rows: 1

   * - flavor
     - cells
     - share
   * - LVT
     - 47,845
     - 99.8%
   * - SLVT
     - 74
     - 0.2%
   * - RVT
     - 0
     - 0.0%

The bad case ``tests/cases/slvt_share_bad/slvt_swap.tcl`` swaps two LVT cells in every five for their SLVT twins in the session, which gives 40.1% and ``SLVT-SHARE FAIL``.

Clock tree report
-----------------

The report reads the database after clock tree synthesis in one OpenROAD session for each corner (SS and FF), with ``::clock_tree_built`` set before ``constraints/func.sdc`` is sourced, propagated clocks and parasitics estimated from placement. The latency of a pin is the arrival of the rising clock midway between its early and late values, counted from the ``clk`` port. It gives the following for each clock:

- insertion delay (least, mean and greatest latency over the register clock pins) and skew, which is the spread of those latencies
- the latencies of the port registers, which are the registers that an input port reaches or that reach an output port, with the scan ports left out, against the clock's mean
- the latency of every macro clock pin (``clk``, and ``rclk`` and ``wclk`` of the FIFO banks) and how far it is ahead of the mean and of the earliest ``clk`` leaf

Only the fast corner is judged, against the mean leaf. The slow corner is reported alongside.

``build/flow/4_cts.odb`` does not exist yet, so ``make clock-report`` fails with a message saying so. To try the script we built a scratch tree from a copy of an earlier placement (flow stamp ``place.8c0aee6cf104486a``) with a stock ``clock_tree_synthesis`` (BUFx4, BUFx8 and BUFx12f, sink clustering, M5 resistance for clock wires). That tree is no part of the flow, and its figures only show what a stock tree gives.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - leaves
     - least (ps)
     - mean (ps)
     - greatest (ps)
     - skew (ps)
   * - fast
     - ``clk``
     - 10,571
     - 318.9
     - 371.6
     - 444.6
     - 125.6
   * - fast
     - ``axi_clk``
     - 762
     - 655.6
     - 669.8
     - 697.6
     - 42.0
   * - slow
     - ``clk``
     - 10,571
     - 506.4
     - 578.7
     - 663.1
     - 156.7
   * - slow
     - ``axi_clk``
     - 762
     - 1,074.8
     - 1,093.0
     - 1,134.9
     - 60.1

The 1,263 port registers on ``clk`` lie from 47.9 ps before to 27.3 ps after the mean at the fast corner, and the 97 on ``axi_clk`` within 10.1 ps of theirs. At the fast corner the macro clock pins are 9.6 ps (adjacency table) to 39.2 ps (lane 0's microcode store) ahead of the mean leaf, and at the slow corner -32.9 ps (lane 1's microcode store) to 56.3 ps, so the scratch tree fails with ``CLOCK-REPORT FAIL (fast): u_dispatch.u_adjacency.u_macro/clk is ahead of the clk leaves by 9.6 ps, less than 45 ps``. A stock tree balances the macros with the registers instead of clocking them early. The scratch tree also clocks the AXI registers about 300 ps after the core registers, which the synchronous paths between the two clocks must absorb.

The bad case ``tests/cases/clock_report_bad/late_macros.tcl`` moves every macro clock pin onto the leaf net of the latest ``clk`` register, as if the macros hung at the ends of the register tree. On the scratch tree it fails with the least at -2,690.7 ps, because one leaf net then drives 23 macro pins across the die.

Idle power
----------

The bench is not edited and writes no files, so ``scripts/idle_power/idle_power_top.sv`` instantiates it and adds the activity dump. Verilator builds it on the netlist written from the database, with the same cell and macro models as the scan shift, and dumps SAIF. The ports of every cell are dumped and the wires inside the cells are not. A first run of ``+test=workload`` must end on BENCH PASS, and it gives the window edges from the bench's FIGURE lines. Verilator counts a SAIF opened after time zero as if every net had been low until then, so we dump from time zero to each of the four edges, and ``scripts/idle_power/saif_window.py`` subtracts the dumps at a window's two edges.

OpenROAD then reads the database, the typical Liberty, ``constraints/func.sdc`` and the parasitics. These are ``6_final.spef`` when the database is ``6_final.odb``, and otherwise estimated from placement. For each window it reads the SAIF, checks that at least 95% of the pins are annotated, and runs ``report_power``. Standard-cell power is the design's total less the 14 macros' rows of ``report_power -instances``, so the clock gates and the clock tree are counted. The clocks stay ideal until the database holds a tree. The whole target takes about eight minutes, five of them in the Verilator build, and the bad case reuses the dumps while the database and the sources are unchanged.

.. list-table::
   :header-rows: 1

   * - window
     - time (ns)
     - standard cells (mW)
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - macros (mW)
   * - workload
     - 19,206.5 to 24,558.5
     - 10.520
     - 5.888
     - 4.551
     - 0.081
     - 43.555
   * - idle
     - 24,580.8 to 25,581.6
     - 1.053
     - 0.661
     - 0.300
     - 0.091
     - 1.805

Every pin was annotated from the dumps. Idle power is 10.0% of the workload's, which passes. The figure is an estimate, because the parasitics come from placement and the database has no clock tree yet. The same run on the scratch tree above gave 18.194 mW and 2.223 mW, or 12.2%, because the tree above the unit clock gates runs in both windows. The margin to 15% is therefore smaller than the placed figure suggests.

``make idle-power-bad`` runs the ratio with the two windows swapped, so that the workload is taken for idle, and must see ``IDLE-POWER FAIL``. It read 999.3%.

Bench checks for mutants
------------------------

Sign-off's mutant check on the base left two mutants alive in run ``function-6ec8492`` (``signoff run signoff/tuatara_npe.toml --only lock,design,bench,coverage,mutants -j 2`` at commit 6ec8492), the same two as in the last full runs of both revisions. Neither changed a port in the runs we had, but each breaks a behaviour that the plan or the interface note states, so each now has a check.

.. list-table::
   :header-rows: 1

   * - mutant
     - behaviour it breaks
     - check
     - caught by
   * - 4, ``u_fifo.g_bank[8].u_ram.u_gate.enable`` stuck at 1
     - every macro has its own clock gate, opened by a read or a write (plan, Memories)
     - each of the four macro models fails the run at a clock edge without a read or a write (``ce_in`` not high in the single-port models)
     - ``test=lane``, and every other run
   * - 107, ``u_csr.ft_req`` stuck at 0 in the clear of ``u_lookup.ft_done``
     - an AXI access waits for a free cycle, which the sustained rate always leaves (interface, Access outcomes)
     - ``test=tables`` times a lowest-word read and a highest-word write of the function, adjacency and policy tables in an idle block, then eight times each with headers at the sustained rate, where each must be answered within two ``clk`` edges (one AXI cycle) of its idle time
     - ``test=tables``

The clock check sits in the models and not in the bench, because sign-off's bench may not reach inside ``dut``, and the models see the macro pins in RTL and netlist simulation alike. With the mutant, the FIFO's unit gate is forced open in reset, so bank 8 gets a clock edge with no access at 1.0 ns and all twelve runs fail with ``clock edge without a read or a write`` in ``u_fifo.g_bank[8]``. The check also catches mutant 11 (the policy gate's enable), which the mutant check had set aside as changing only a RAM's idle pins.

Mutant 107 leaves ``ft_done`` high for a single ``clk`` cycle, so the slave sees it only when the table access falls in the right phase of the AXI clock, and repeats the access otherwise. In an idle block that costs one AXI cycle, which nothing checked. At the sustained rate the headers read the function table in every other cycle, the free cycles all fall in the wrong phase, and the access is repeated until the headers stop. The read was answered 2,898 edges after its address, against 8 in an idle block. Without the mutant every access took 6 edges idle and at most 8 at the sustained rate. The ``tables`` run now takes 64,351 cycles instead of 60,823.

Both mutants were applied by hand in scratch copies under ``build/mut/`` and run with ``make bench``. Results of the mutant check:

.. list-table::
   :header-rows: 1

   * - draw
     - ``function-6ec8492``
     - ``function-1e15b4f``
   * - all
     - 29 of 30 (96.7%), survivor 4
     - 30 of 30 (100%)
   * - control
     - 19 of 20 (95.0%), survivor 107
     - 20 of 20 (100%)
   * - set aside and redrawn
     - 11, 12, 91, 109
     - 12, 91, 109

``function-1e15b4f`` ran the same command on a working tree whose sources equal commit 1e15b4f. Bench and coverage pass in both runs, with 99.7% of lines and 99.3% of branches. ``gatesim`` ran the form of commit 8dc47ed on the synthesized and final netlists of the layout of ``signoff-d4d2279`` and passed (``gatesim-8dc47ed``, 24 of 24 items).

The first form of the clock check flagged any edge without a known access. The four-state reset simulation (``make reset-x``) then failed on the RTL (run ``reset-x-1e15b4f``): every macro reported edges at 556 ps while its enables were still unknown, and the run ended with control outputs unknown at 410 edges, where the same run with the previous models passes. Commit 8dc47ed then narrowed the check to edges whose enables are known to be low, which the mutant gives after reset. The failure was later traced to the reset check itself, and the first form is back (section "Unknown outputs in the reset simulation"). In two-state bench simulation both forms are the same; ``function-8dc47ed`` repeated the base's mutant check on the new form with the same result (50 of 50 drawn mutants caught).

Unknown outputs in the reset simulation
---------------------------------------

``make reset-x`` runs the RTL in Icarus with every data input unknown and every valid low, and holds both resets for eight cycles. From the fifth ``clk`` edge of the reset on, it counts the edges at which any of the seven control outputs is unknown (``hdr_ready``, ``res_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``). The run passes when there are none. ``make reset-x-bad`` runs it without resets and must fail. The same testbench runs on a netlist with the cell and macro models of the scan shift.

With the first form of the models' clock check the run failed at 410 edges, yet its message printed all seven outputs as 0 at each of them. The count came from ``$isunknown`` of the 7-bit concatenation of the outputs. Icarus 13.0 passes an expression to a system function in a buffer of 32-bit words and fills only the bits that the value needs, so the rest of the top word keeps whatever an earlier call left there. ``$isunknown``, ``$countones``, ``$onehot`` and ``$onehot0`` count those bits. A variable, a part select or an expression of 32 bits is read correctly. In a scratch test ``$isunknown`` of two zero bits gave 1, and ``$countones({4'b0001, 4'b0000})`` gave 8.

With the first form the 14 macro models wrote their reports at the first three edges, before the outputs were judged, and every later test read stale bits. With the narrowed check of 8dc47ed nothing was written before the outputs were judged, so the run passed by chance. With the first form's condition kept and the message replaced by a counter, the run passed too.

We now test unknown bits with a reduction XOR compared with ``1'bx``, in the reset check and in the four macro models. The register file's test of an unknown write enable became ``wen_in !== 1'b0``, which is the same for one bit. The clock check is back in its first form and reports every edge whose enable is not known to be high. The main testbench still calls ``$isunknown``, but only Verilator runs it, in two states.

.. list-table::
   :header-rows: 1

   * - clock check
     - unknown test
     - ``make reset-x``
     - ``make reset-x-bad``
   * - first form
     - ``$isunknown``
     - FAIL, 410 edges
     - FAIL, 402 edges
   * - known low only (8dc47ed)
     - ``$isunknown``
     - PASS
     - FAIL, 402 edges
   * - known low only
     - reduction XOR
     - PASS
     - FAIL, 402 edges
   * - first form, restored
     - reduction XOR
     - PASS, 42 model reports
     - FAIL, 402 edges, 5,684 model reports

The 42 reports are the 14 macros at the first three ``clk`` edges (0.556, 1.668 and 2.780 ns), each with ``ce_in`` unknown, or ``ren_in`` and ``wen_in`` in the FIFO banks. At edge 0 ``rst_q`` has not yet sampled ``rst_n``, so the unit clock gates see an unknown enable. Each unit takes ``core_rst`` into its own ``unit_rst`` at edge 1 and clears its pointers and valid flags at edge 2. Until then read and write of every macro are decoded from unknown registers, the macro's gate latch holds an unknown through each low phase, and the macro clock rises from 0 to x, which is a positive edge. From edge 3 on the latches hold 0 and no macro sees an edge. These edges occur only at power-up, before any table or microcode is loaded, and the model makes every word they could reach unknown. The reset verdict counts only the outputs, so the run passes with the reports. Without resets the enables never become known, and the bad run reports all 14 macros at each of its 406 edges.

``make models-check-bad`` runs one Icarus case, ``tests/cases/models_check_bad/unknown_enable.sv``, in which all four models see a known read at 1 ns and then a read enable driven x at 3 ns. It passes only when every model reports the 3 ns edge and nothing else. It passes with the restored models. It failed with the models of 8dc47ed (``u_ram_2048x39`` reported nothing), with the register file alone on that form (``u_regfile_64x64``), with models that also reported the known read (8 reports for 4 models), and with a case that did not compile.

The synthesized netlist of the flow at commit 685f952 (stamp ``synth.8092d61c49622853``), whose RTL is that of commit 948350a, was also run through ``tests/reset_x/run.sh --netlist``. It holds 11,336 ``DFFHQNx1_ASAP7_75t_L`` flops and no scan chains, which are stitched after placement. It passed with the same 42 reports at the same edges, and without resets it failed at 402 edges with 5,684 reports, as the RTL does. Each run took about 9 s.

The runs below were made at commit 948350a.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make reset-x``
     - ``RESET-X PASS``
   * - ``make reset-x-bad``
     - ``RESET-X FAIL: a control output was unknown at 402 edges``, as it must
   * - ``make models-check-bad``
     - all 4 models reported the edge with the enable x at 3 ns
   * - ``make check-ucode``
     - image matches its source, bad cases refused
   * - ``make bench``
     - 0 of 12 runs pass
   * - ``make eco-bench``
     - 0 of 19 runs pass, no digest compared
   * - ``make function JOBS=4``
     - lock PASS (2 of 2), design PASS (14 of 14), bench FAIL (0 of 12), coverage ERROR (1 of 2), mutants ERROR (0 of 1)

Every bench run fails at the first header that the RTL drops with code 8 for an inconsistent SRH (commit 685f952), because the reference model still forwards it. The twelve runs stop on the same line at commit 019588c, before these changes. In ``make function`` the coverage and mutant checks stop on the same failure of ``test=workload``, so neither measured anything. In ``make eco-bench`` no run reaches its digest, so all eleven comparisons read DIFFERS. Three reserve runs (``reserve_recirc``, ``reserve_table``, ``reserve_write``) fail earlier, with ``hdr_ready high after edge 17395 with 8 credits free and a reserve of 8`` and the like, because the bench still holds the reserve against free credits while the revision patch compares FIFO entries.

To see the models apart from the SRH check, we ran a scratch copy of commit 948350a with the lane and the microcode of commit 2332e7e. There the twelve bench runs pass, and ``make function`` gives bench PASS (15 of 15), coverage PASS (99.7% of lines, 99.3% of branches) and mutants PASS (30 of 30 and 20 of 20, with mutants 4, 11 and 107 caught). Its ``make eco-bench`` passes the eleven base runs with the base's digests, and ``tables`` and the seven reserve runs fail on the reserve rule alone.

On the final layouts of the current RTL, with the first form restored and the reduction XOR tests: on the base of ``lay-6fbcef7`` (commit f498956 with that layout's views), ``make reset-x`` and ``make reset-x-netlist`` pass, the models reporting the 14 macros at the first three power-up edges (556, 1,668 and 2,780 ps) only, on the RTL and on the final netlist alike; ``make reset-x-netlist-bad`` fails at 402 edges and both cases of ``make scan-shift-bad`` fail, as they must; scan shift passes (8 chains, 1,673 edges), and sign-off's ``gatesim`` (24 of 24) and ``mutants`` (30 of 30, 20 of 20) pass. On the revision of ``eco-lay-6fbcef7`` (``make eco-own-checks`` and its sign-off run), the reset check on its final netlist passes with the same 42 model reports, scan shift passes (8 chains, 1,675 edges), and ``gatesim`` passes 24 of 24 and ``mutants`` 30 of 30 and 20 of 20. No restored check reported an edge after the resets in any of these runs.

Bench checks for the SRH drop and the reserve's entry rule
-----------------------------------------------------------

The interface now drops a header with code 8 when its SRH is inconsistent, after the hop-limit check of End, End.X and End.T (without the flavor, or with NEXT-C-SID and a zero argument) and of End.B6.Encaps.Red on its first pass (Tuatara-NPE interface, Behaviors). Microcode condition 14 makes the test, and condition 12 includes it. In the revision, ``hdr_ready`` now falls when the free FIFO entries, not the free credits, fall to the reserve (Tuatara-NPE interface, Ready and the reserve).

The bench knew neither change. Its model forwarded inconsistent headers, and its header generators gave every header a random last entry and extension length, so most headers meant to be forwarded were inconsistent. On the lane of commit 685f952 every base run stopped at its first result, which the lane dropped with code 8 and the model forwarded. We changed the bench as follows:

- The model drops with code 8 in End, End.X, End.T and End.B6.Encaps.Red, and its microcode interpreter evaluates condition 14 and includes it in condition 12.
- The generators give a consistent SRH whenever SL allows it. The last entry is SL - 1 to SL + 2, and the extension length holds it, odd lengths included. A tenth of the varied headers of the random runs and four new header kinds are inconsistent, so every run with mixed traffic meets code 8 (99 drops in the random run with seed 7). The microcode probes send condition 14 both ways.
- The behaviors run sends 99 headers whose results the bench works out itself, and the model must give the same results. Each of the seven behaviors above meets the twelve shapes below. End, End.X and End.T with NEXT-C-SID and a non-zero argument meet the five inconsistent shapes, which they must not check. End.X and End.T forward, and End goes round to the /1 locator, whose End.X entry drops it with code 8 on the second pass with the first pass's descriptor.
- The reserve monitor, the worked tables and the fill counts of the reserve runs follow the entry rule (below).

.. list-table::
   :header-rows: 1

   * - SL
     - last entry
     - extension length
     - other fields
     - outcome
   * - 5
     - 3
     - 8
     -
     - code 8, SL above last entry + 1
   * - 3
     - 2
     - 4
     -
     - code 8, last entry above extension length / 2 - 1
   * - 4
     - 3
     - 8
     -
     - forwarded, both at their limit
   * - 1
     - 3
     - 9
     -
     - forwarded
   * - 1
     - 4
     - 9
     -
     - code 8
   * - 1
     - 0
     - 1
     -
     - code 8, no entry fits
   * - 127
     - 126
     - 255
     -
     - forwarded
   * - 128
     - 127
     - 255
     -
     - code 8
   * - 0
     - 3
     - 4
     -
     - code 2
   * - 5
     - 3
     - 8
     - HL 1
     - code 3
   * - 3
     - 2
     - 4
     - HL 0
     - code 3
   * - 5
     - 3
     - 8
     - routing type 3
     - code 4

A drop must leave with action DROP, its code, the window as received, one pass and the entry's behavior code in the descriptor, and nothing else set. A failing result names its case.

SRH checks before and after the lane change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We built the bench on ``rtl/`` with the lane and the microcode image of commit 2332e7e, in a scratch folder, and ran the twelve base runs with ``+verilator+error+limit+100000`` so that every miss shows. The after column is ``make bench`` at commit 4528c6d.

.. list-table::
   :header-rows: 1

   * - run
     - lane and microcode of 2332e7e
     - commit 4528c6d
   * - ``behaviors``
     - 56 misses: the 40 directed code-8 cases, 16 model compares
     - pass
   * - ``ucode``
     - 88 misses: 71 probe results, 17 model compares
     - pass
   * - ``random``, seed 7
     - 115 misses
     - pass
   * - ``lane``, ``ready``, ``tables``, ``credits``, ``core_reset``, ``axi_reset``, ``recirc``
     - 8, 25, 77, 33, 54, 41 and 12 misses
     - pass
   * - ``workload``, ``latency``
     - pass (consistent headers only)
     - pass

Every miss expected a drop with code 8, or a probe result that depends on condition 14. The 59 directed cases that forward, or that an earlier check decides, pass on both. The first miss of the behaviors run::

    BENCH FAIL at 19223.700 ns, edge 17288: result for metadata 1d1d045d00000001 (header taken at edge 17273)
      differs from the worked result: End, SL 5, last entry 3, extension length 8, HL 64, routing type 4, code 8
      expected DROP code 8 arg 0000000000000000 | remove 0 push 0 overwrite 0 original_end 0 behavior 1 passes 1 ...
      seen     FIB6 code 0 arg 0000000000000000 | remove 0 push 0 overwrite 1 original_end 0 behavior 1 passes 1 ...

The compare of the worked results with the model was seen to fail on a scratch copy of the model without the End check: 35 of the 40 code-8 cases stopped with ``the model gives FIB6 code 0 ...`` (End.B6.Encaps.Red kept its check).

The reserve's entry rule
~~~~~~~~~~~~~~~~~~~~~~~~

The ports do not show E, the free FIFO entries, so the monitor checks what follows from the two rules of the interface at the ports:

- ``hdr_ready`` is low after every edge with no credit free.
- While no header in flight can recirculate, ``hdr_ready`` is high when F is above the reserve, because E is never below F.
- While no header in flight can recirculate, ``hdr_ready`` is low when F + 7 is at or below the reserve (F + 8 after an edge with a result taken). A credit without an entry is held only by the seven headers beyond the FIFO and by a result whose credit is on its way back.

The interface gives the seven for a block with its results held back. We apply the bound whenever every header in flight makes one pass, and it held at every edge of the nineteen runs on the revision. With a reserve of 0 the monitor is exact, as before.

.. list-table::
   :header-rows: 1

   * - check
     - run
   * - a fill from an empty block takes exactly min(64, 71 - reserve) headers and leaves 64 less that many credits, for all 16 reserves
     - ``reserve_sweep``
   * - after the fill one result at edge t lets a header in at t + 3 with ``hdr_ready`` high after t + 2 (reserve 7 or more), or at t + 2 (below 7, where the credits hold the block); two and three results let in two and three headers
     - ``reserve_sweep``
   * - every locator entry written not valid, CTRL written 0x0000_0F00 with ``wstrb`` 0010, ``res_ready`` low and a header offered at every edge: ``hdr_ready`` high for exactly 56 headers in a row, then low for 600 edges
     - ``reserve_sweep``
   * - the filling table, edges 1 to 109, and the raising table, edges 3 to 43 with the edges that the table leaves out between its rows
     - ``reserve_table``
   * - eleven CTRL writes over 61 held headers (10 entries free), ``hdr_ready`` on both sides of W; a header at W under a lowered and a raised reserve; a result at W - 1, whose dispatch at W + 1 the new reserve must hold back
     - ``reserve_write``
   * - a reserve raised over 10, 7 and 11 free entries is released at the (reserve - E(W) + 1)th dispatch, two edges after the matching result
     - ``reserve_over``
   * - the fill after a reserve of 12 written in the first cycle after a core reset, and after the slave resets
     - ``reserve_core_reset``, ``reserve_axi_reset``
   * - at most 63 headers in the block after both holds are cleared with a reserve of 8, and at most 56 under mixed traffic with a reserve of 15
     - ``reserve_recirc``

The reserve writes around the resets used 6, which never binds the entries (71 - 6 is above 64), so they now use 12. No row of the two worked tables disagreed with the RTL. The interface puts the header at t + 3 after a single result once the block has stood full. That holds where the entries hold the block, with a reserve of 7 or more, and below 7 the credits hold it and the header comes at t + 2, as in the base. The bench expects that.

We applied the patch of commit 2332e7e to a scratch copy of ``rtl/`` and ran the nineteen runs with ``+revision=eco`` and the error limit raised. The after column is ``make eco-bench`` at commit 4528c6d, where the eleven digests against the base with reserve 0 read ``same``.

.. list-table::
   :header-rows: 1

   * - run
     - patch of 2332e7e
     - patch of 019588c
   * - ``reserve_table``
     - 2 misses: ``hdr_ready`` 0 after edge 49 of the filling table, 0 after edge 42 of the raising table
     - pass
   * - ``reserve_sweep``
     - 55 misses: the transit fill stops after 49 headers, each fill with a reserve of 1 or more takes too few (7 too few from a reserve of 7 up), and after each fill with a reserve of 7 or more a single result lets a header in at t + 2
     - pass
   * - ``reserve_recirc``
     - 1 miss: ``test setup: at most 49 headers were in flight with a reserve of 15``
     - pass
   * - ``reserve_write``
     - 6 misses, three write cases and the three cases at W
     - pass
   * - ``reserve_over``
     - 3 misses: ``hdr_ready never rose``
     - pass
   * - ``reserve_core_reset``
     - 2 misses: 52 headers taken, expected 59
     - pass
   * - ``reserve_axi_reset``
     - 1 miss: 12 credits free, expected 5
     - pass
   * - the twelve base runs
     - pass
     - pass

The old patch obeys both bounds of the monitor, so its misses all come from the directed checks. To see the monitor fail we ran the reserve runs on two scratch copies of the new patch. With the entries compared against twice the reserve, all seven runs failed with lines such as ``hdr_ready 0 after edge 17340 with 16 credits free above a reserve of 8, nothing to recirculate``. With the entry term left out of ``hdr_ready``, six failed with ``hdr_ready 1 after edge 19235 with 5 credits free, so at most 12 entries, and a reserve of 12``, and ``reserve_core_reset`` passed until its reset write was raised to 12.

Sign-off on the new bench
~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs used ``--only lock,design,bench,coverage,mutants -j 4`` at commit 4528c6d: ``make function`` on the base, and ``signoff/tuatara_npe_eco.toml`` after ``make eco-design-json`` on the revision, whose extra bench holds the seven reserve runs.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision
   * - bench
     - 12 runs pass
     - 12 runs pass
   * - lines
     - 99.66% (594 of 596)
     - 99.67% (604 of 606)
   * - branches
     - 99.33% (297 of 299)
     - 99.34% (303 of 305)
   * - mutants, all
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20
   * - set aside and redrawn
     - 12, 91, 109
     - 12, 91, 109

Both verdicts are ``SIGNOFF PARTIAL`` with every judged check passing. The lines and branches not reached are two places in ``npe_csr.sv``. Neither draw put a mutant in the lane's SRH condition or in the intake's entry term. A second draw on the revision (``--only design,mutants --seed 2``) caught 26 of 30 and 19 of 20, which clears both bars. It placed two mutants in the intake (the merge term and the credit count), and both were caught by ``random``. Its five survivors lie outside the changed logic. Two of them are now caught, and the other three change no port (section "Survivors of the second revision draw").

Survivors of the second revision draw
-------------------------------------

We repeated the draw at commit 1b98522 (``make eco-design-json``, then ``signoff run signoff/tuatara_npe_eco.toml --only design,mutants --seed 2 -j 4``) and got the same result, 26 of 30 and 19 of 20, with the same five survivors. Each change was applied by hand to a scratch copy of the patched RTL under ``build/mut/``, and the nineteen runs were compared with the unchanged RTL by their port digests. Mutants 1 and 8 moved the ports in runs that checked nothing there. Mutants 10, 17 and 90 gave the RTL's digests in all nineteen runs, with the bench's variables started at zero, at ones and at random values.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - 1
     - ``booked == 3'(DEPTH - 1) && !la_valid`` stuck at 0 in ``u_lookup.la_room``
     - caught by ``lane``
   * - 8
     - ``adjacency_read`` high at every dispatch, whatever the behavior
     - caught by ``tables``
   * - 10
     - ``gates_open`` stuck at 1 in the enable of ``u_clocking.u_gate_intake``
     - equivalent, power only
   * - 17
     - ``u_csr.core_reset_ack`` stuck at 1
     - equivalent while ``axi_clk_en`` alternates
   * - 90
     - reset value of ``u_lane1.uc_done_q`` inverted to 1
     - equivalent, masked by the core reset

Mutant 1 lets the lookup start its fifth look-ahead read only while the read before it is still in flight. After a read that found the one before it finished, the lookup books four results instead of five, and later dispatches and results move by a few edges. The digests differed in eight runs (``behaviors``, ``ready``, ``tables``, ``credits``, ``core_reset``, ``axi_reset``, ``ucode``, ``reserve_recirc``). The interface sets no timing here, so the new check holds the RTL's own look-ahead depth. In ``lane``, eight transit headers are taken one every other edge behind both holds. Once the holds clear, the two lanes take the five booked headers without a look-ahead read between them, and the fifth result must leave at most six edges after the first. The RTL gives 6 and the mutant 9::

    BENCH FAIL at 21392.656 ns, edge 19238: fifth of eight held transit headers left 9 edges after the first, expected at most 6

Mutant 8 reads the adjacency macro at every dispatch, so an AXI adjacency access waits for a cycle without one. The response waits for the next AXI edge in any case, so the access is late only when dispatches fill both core cycles after its request. The sustained check of ``tables`` allows one AXI cycle over the idle time and never saw it. In the interface note the adjacency is read only under behaviors 2, 6 and 7 and the policy only under behavior 8 (section "Microcode"). Beside other headers an access to either table therefore has the port in every cycle. ``tables`` now holds 40 End, End.T and transit headers behind ``res_ready`` low, starts an adjacency or policy read, or the highest word of a write, and raises ``res_ready`` 0 to 11 cycles later. The lanes then take headers in pairs of consecutive cycles, and each of the 48 accesses must take exactly its idle time, 6 edges. With the mutant the adjacency read at offsets 1 and 5 and the write at offset 6 took 8::

    BENCH FAIL at 50729.440 ns, edge 45620: adjacency read answered 8 edges after its address, 6 in an idle block, with held headers released at offset 1

The run grew from 64,551 to 76,485 cycles.

Mutant 10 clocks the FIFO in every cycle. The FIFO's wake request is ``write || !empty``. When it is low there is no write, and the look pointer equals the write pointer, which leaves no look-ahead read to start. No lookup result exists either, and nothing is dispatched. ``la_valid`` is already low, because a read in the cycle before would have left the FIFO not empty. Every FIFO flop then loads its own value, and the bank gates stay closed without a read or a write. Only power changes.

Mutant 17 clears ``core_reset_seen`` at the first edge after the reset hold, without waiting for the acknowledge. The hold lasts at least four ``clk`` cycles (``rst_q`` low, then a count of three), and ``core_reset_seen`` is high from the second of them. With ``axi_clk_en`` alternating, as the interface requires in every cycle and through both resets, an AXI edge has sampled it by then, so the RTL's acknowledge is 1 at that edge as well. The acknowledge has no other load. A scratch SymbiYosys proof of the reset registers and the acknowledge passed by k-induction with ``axi_clk_en`` alternating, and failed at step 5 with ``axi_clk_en`` free, which is how the sign-off's proof leaves it.

Mutant 90 holds ``uc_done[1]`` high from core edge 2 to edge R + 2 of every core reset. The slave reads it in three places, and the core reset covers each. ``target_done`` is masked because the engine's target clears at the first AXI edge of the reset, before the done bit rises. ``start_ready`` is held low by ``core_in_reset`` until after edge R + 4. With a slave reset during the core reset, the holding register is cleared at the first AXI edge after R + 2 instead of at the slave reset, and still before any access can start. The lane's own store access needs ``uc_req``, which is low in the core reset.

.. list-table::
   :header-rows: 1

   * - draw
     - commit 1b98522
     - commit cf67271
   * - revision, seed 2, all
     - 26 of 30 (86.7%), survivors 1, 8, 10, 17
     - 28 of 30 (93.3%), survivors 10, 17
   * - revision, seed 2, control
     - 19 of 20 (95.0%), survivor 90
     - 19 of 20 (95.0%), survivor 90
   * - revision, default draw
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - base, ``make function``
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20

At commit cf67271 ``make bench`` passes its twelve runs, and ``make eco-bench`` passes all nineteen with every digest ``same``. ``make function JOBS=4`` and the revision's default draw (``--only lock,design,bench,coverage,mutants --out build/signoff/eco_function -j 4``) are ``SIGNOFF PARTIAL`` with every judged check passing, and coverage is unchanged: 99.66% of lines and 99.33% of branches on the base, 99.67% and 99.34% on the revision. The sign-off's proof still leaves mutants 10, 17 and 90 undecided, so the seed-2 draw keeps them as survivors. Both bars are met without them.

Open items
----------

- ``clock-report`` cannot pass until the flow writes ``build/flow/4_cts.odb``. A stock tree fell 6 to 35 ps short of the 45 ps at the fast corner, so the flow's own tree must clock the macros early.
- The idle-power ratio is an estimate until it runs on ``6_final.odb`` with ``6_final.spef``. It passes on the placed database and on the scratch tree, the latter with 2.8 points to spare.
- The scan shift is a zero-delay simulation. It proves the connections, the polarities and the test enables of the clock gates, and shift-mode timing is left to the sign-off.
- The clock report has been seen to pass only at the slow corner, where it judges nothing. Its fast-corner pass line has not been seen yet.
- The macro models' clock check in its narrowed form ran in ``gatesim-8dc47ed`` on the netlists of the signed-off base layout. The restored form has run on the RTL and on a synthesized netlist only, and not in ``gatesim`` or on the revision's netlists.
- ``reset-x-netlist`` and ``scan-shift`` have not run with the restored models, because they wait for a new final layout.
- The SRH and entry-rule checks ran on RTL only. Gate-level simulation, ``make reset-x`` and the revision's layout were not rerun with the new bench.
- The monitor's upper bound (F + 7) goes beyond the held-results case that the interface states. It held in every run, but rests on the RTL having no other place where a single-pass header holds a credit without an entry.
- The second mutant draw on the revision (seed 2) still shows three survivors, which change no port and which no test can answer: 10 (the intake clock gate held open, which changes only power), 17 (``core_reset_ack`` stuck at 1, which matters only if ``axi_clk_en`` stops alternating) and 90 (``uc_done_q`` of lane 1 reset to 1, which the core reset masks). Mutants 1 and 8 of that draw are now caught by ``lane`` and ``tables``. The check in ``lane`` holds the RTL's look-ahead depth of five results, which the interface does not state.
