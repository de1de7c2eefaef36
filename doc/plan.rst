Tuatara-NPE plan
================

Tuatara-NPE executes SRv6 network-programming functions for one packet pipe of the provider edge ASIC, which carries four copies. It takes a 512-bit header window and 64 bits of metadata from the parser, finds whether the destination is a local SID, runs the SID's behavior in one of two microcoded lanes, and sends the edited window, an edit descriptor, a 96-bit forwarding result and the metadata to the next stage, or sends a chained header round again. It is one flat block, ``tuatara_npe``, in ASAP7 at 900 MHz, with 14 SRAM macros and about 50,000 instances. What is seen at the ports and registers is specified in the interface note. This plan gives the units, the budgets, the clocking and the floorplan. A second revision, ``tuatara_npe_eco``, adds a recirculation reserve to the signed-off base as an ECO (last section).

Units and data flow
-------------------

Data moves from west to east. Every port is registered at the block edge.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_intake``
     - ``npe_intake``
     - header input register, merge of new and recirculated headers, FIFO write, credit count, registered ``hdr_ready``
   * - ``u_fifo``
     - ``npe_fifo``
     - nine 64x64 1R1W banks (576 bits an entry), the entry tag array in flops, write, head and look-ahead pointers
   * - ``u_lookup``
     - ``npe_lookup``
     - look-ahead read of the destination banks, the locator entries in flops, function index, function table read, result queue
   * - ``u_dispatch``
     - ``npe_dispatch``
     - lane choice, read of all banks at the head, binding policy and adjacency reads
   * - ``u_lane0``, ``u_lane1``
     - ``npe_lane``
     - sequencer, microcode store, 512-bit working header, field extract and insert, NEXT-C-SID shift, flags, result register
   * - ``u_output``
     - ``npe_output``
     - lane arbitration, descriptor and forwarding result, recirculation decision, two-entry output buffer, recirculation registers, pass limit
   * - ``u_csr``
     - ``npe_csr``
     - AXI4-Lite slave on ``axi_clk``, control and status registers, table and microcode access
   * - ``u_clocking``
     - ``npe_clocking``
     - AXI clock gate, unit clock gates, reset registers

Bank k of the FIFO holds window bits [64k+63:64k] and bank 8 the metadata, so the destination (bits [319:192]) lies in banks 3 and 4. The lookup reads only those two banks, at a look-ahead pointer that runs ahead of the head, so a header waits in the macros and not in flops while its SID is looked up. Dispatch reads all nine banks at the head when a lane can take the header and its lookup result is ready. Dispatch has priority on banks 3 and 4. At the sustained rate of one header every two cycles the look-ahead has every other cycle, so these two banks are busy every cycle. This is the block's tightest margin, and the sustained workload measures it.

The tag array holds what the block carries between passes: the pass count, whether the window is a header pushed by an earlier pass, whether End must still be applied to the packet's own header, whether the next segment has been used and whether the window overwrites the packet. It is written at the merge and read at dispatch, and the final descriptor merges every pass's edits. All 64 metadata bits pass through untouched.

Latency
-------

A single-pass header with a four-instruction behavior and no contention is counted in clock edges, from the edge that takes it at ``hdr_`` (edge 1) to the edge that raises ``res_valid``.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1
     - input register
   * - 2
     - FIFO write
   * - 3
     - destination banks read
   * - 4
     - locator compare
   * - 5
     - first matching entry, function index, argument test
   * - 6
     - function table read
   * - 7
     - entry registered in the result queue
   * - 8
     - first fetch, all banks read, policy or adjacency read
   * - 9
     - working header loaded, first instruction in execute
   * - 10 to 13
     - results of the four instructions, the last into the lane result register
   * - 14
     - output assembly and recirculation decision
   * - 15
     - output register, ``res_valid``

That is 15 of the 16 allowed. A look-ahead read that meets a dispatch read slips one edge, to 16. A stage added anywhere must be paid for elsewhere.

Lane timing
-----------

A lane runs one microinstruction a cycle in two stages. In the fetch stage the store's output drives the branch test on registered flags and the next-address select, which go straight back to the same store's address pins. In the execute stage the instruction register drives the working header's field logic. The flags that a branch sees are the ones registered at the previous edge, so a branch sees the arithmetic flags of the instruction two before it and the header's conditions from the header's second instruction on.

The working header loads one edge after a header's first fetch, when its first instruction enters execute. The last instruction of the previous header writes the lane result register at that same edge, not the working header, so headers follow each other with no gap. The ``ends_next`` bit on the second-to-last instruction gives dispatch one cycle of notice to read the next header's banks. A lane stalls only while that instruction is in execute and its result register still holds an untaken result.

.. list-table::
   :header-rows: 1

   * - behavior
     - instructions
   * - End, End.X, End.T (and with NEXT-C-SID)
     - 4
   * - End.DT4, End.DT6, End.DX4, End.DX6
     - 4
   * - End.B6.Encaps.Red
     - 4
   * - transit
     - 2
   * - drops and reparses
     - 4 to 6

With four instructions a header, two lanes give one header every two cycles, 450 Mpps at 900 MHz.

Credits, recirculation and back-pressure
----------------------------------------

The intake counts credits, not FIFO entries. A header takes one of 64 credits when it is taken at ``hdr_`` and gives it back when its result is taken at ``res_``. Its recirculated copy keeps the same credit, so a chained header always finds a FIFO entry. A recirculated header wins the merge whenever one waits. A header that would need a fourth pass leaves with a drop code. This keeps the block free of deadlock with all 64 entries shared.

``hdr_ready`` is a register, computed one cycle ahead from the credits, the input register and the early valid of the recirculation path. It is high after an edge only if the input register will be free at the next edge, because it is empty or is written into the FIFO in that cycle, so a new header never overwrites a waiting one. A header taken waits in the input register for as long as recirculated headers arrive. The result buffer holds two entries (the output register and one skid entry), and whether it accepts a new result depends only on registered state. ``res_ready`` reaches only the output register's load enable.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - master
     - size (um)
     - use
   * - ``u_fifo.g_bank[0..8].u_ram``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - header FIFO, 576 bits an entry
   * - ``u_lookup.u_ftable``
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - function table
   * - ``u_lane0.u_ucode``, ``u_lane1.u_ucode``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - microcode store of each lane
   * - ``u_dispatch.u_policy``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - binding policies, two SIDs each
   * - ``u_dispatch.u_adjacency``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - cross-connect adjacencies

Every macro sits behind a wrapper of our own, with its own clock gate opened by a read or a write. We write the simulation models of all four masters from their Liberty and LEF pins, because the kit's models have other ports or OR a write into the old word and drive X whenever the macro is not enabled. Our models overwrite, go to X only on unknown controls, and hold their output when not read. The RTL uses a macro output only in the cycle after a read. The macro Liberty views are typical only, so they carry a 10% derate at every corner, and figures that depend on them are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk``
     - port ``clk``
     - 1.111 ns in ``func``, 10 ns in ``shift``
   * - ``axi_clk``
     - output of the AXI clock gate, edges 1, 2 and 5 of ``clk``
     - 2.222 ns in ``func``

``axi_clk_en`` drives the AXI clock gate's enable directly, with no register, because the gate's latch already retimes it. The block's AXI edges then fall on the chip's. ``axi_clk_en`` is timed as a ``clk`` input and has no reset. The gate's output is high for one core cycle in two, so the constraints define ``axi_clk`` by its edges. Paths between the two clocks are ordinary synchronous paths.

Clock gating has two levels. A unit gate at the root of each unit's subtree closes when the unit has neither work nor a pending AXI access, and synthesis adds register-group gates below it. The intake is the exception. It runs on the free-running ``clk``, so that ``hdr_valid`` and ``rst_n`` never reach a unit gate's enable, and the intake's unit gate clocks only the FIFO behind it. Inside the intake, synthesis gates only the input register (enabled by ``accept``). The ``res_valid`` register is on the free-running ``clk`` as well. A reset forces every unit gate open from an ungated register, from the first sampled edge until the units' own reset registers have been clocked, so a closed gate cannot keep a synchronous reset from its flops at power-up. The macros' clock pins have gates of their own.

Both resets are synchronous and active low. ``rst_n`` is registered once in ``npe_clocking`` and once more in each unit, so the reset fans out as timed data. The handshake registers take the reset from the port itself, one stage ahead of the logic behind them. ASAP7 has no scan flop with an asynchronous reset, so no flop uses one.

The modes are ``func`` and ``shift``. Every flop is a scan flop, in eight chains balanced to within one flop and stitched by placement. In ``shift``, ``scan_en`` is 1 and every clock gate is open through its test enable, so the AXI domain shifts on ``clk`` at 100 MHz. ASAP7 scan flops have only QN, so the data inverts at every flop of a chain, and a chain of an odd length returns it inverted at ``scan_out``. The macros are not in the chains.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C with 5% OCV on cells and nets. Setup uncertainty is 33 ps and hold uncertainty 10 ps in both modes.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - microcode loop
     - 783 ps of logic and wire
     - 1,111 less 33 uncertainty, 240 store clock-to-output with its derate, 55 address setup
   * - ``hdr_`` inputs to registers
     - 628 ps
     - 1,111 less 450 input delay, 33
   * - registers to ``hdr_ready``
     - 528 ps
     - 1,111 less 550 output delay, 33
   * - ``res_`` ports
     - 578 ps
     - 1,111 less 500, 33
   * - ``s_axi_`` ports
     - 1,189 ps
     - 2,222 less 1,000, 33

The budgets count from the mean clock arrival at the registers. The loop fits only with the sequencer placed at the store's pins. The working header's 512 bits fan out from the instruction register, so the execute stage buffers its select lines from that register and not from the store. The locator compare, the function index and the recirculation path each have a stage of their own. Long paths are cut in the RTL until placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty, is within 5% of the period (55 ps).

Cells come from LVT, and SLVT is used only where a path needs it, at most 35% of cells.

Floorplan
---------

The 52% utilization target is the standard-cell placement density: standard-cell area, taps included and fill excluded, over the core area less the macros and their 2 um halos. The macros and halos are counted as one area clipped at the core edge, because the memories of a column abut and several stand on the core edge. The macros take 10,393 um2, and 13,034 um2 with their halos (13,847 um2 if each halo were counted alone). The first estimate was 7,200 um2 of cells, which gave a core of 7,200 / 0.52 + 13,847 = 27,700 um2, or 136 um by 204 um at 2:3. The first scan netlist (24 locators) has 7,266 um2 of standard cells and 159 um2 of taps. The memory columns set the height at 196.56 um, and a width of 138.78 um then gives 7,425 / (27,279 - 13,034) = 52.1% from these areas. Our floorplan check read 52.2% on the placed database of that netlist (run record "Floorplan of the first placement"), and 52.2% is the figure we quote. The width to height ratio of 0.71 is as near 2:3 as the columns allow. The outline is resized again and fixed at RTL freeze. The flow's and the sign-off report's utilization count the macros too, and read about 64% on the same floorplan, so we give both figures, and our floorplan check computes the target's.

The first placement is in stripes from west to east:

- The function table sits against the west edge, mirrored so that its pins face east, centred north to south. Header pins cross it on M6, and on M4 above and below it.
- The lookup strip lies east of the function table, with the locator flops and compare next to its pins.
- The nine FIFO banks stand in two columns, five and four, with a 14.5 um spine between them, and both columns face east. The intake, the tag array and the FIFO control were meant for the spine, but the placer is given no regions. In the placed layout most of the intake's registers lie in the lookup strip near the ``hdr_`` pins, the tag array lies in the north-west corner, and the spine holds mostly lookup registers. The read data pins take the lowest 6.2 um of a bank, and the read data of every bank goes east to the lanes. With the east column facing the spine, its read data climbed to M6 at the spine face, where its write data and mask ties arrived and the west column's read data passed over, and every routing marker of the first two routed blocks lay at that face. Facing the dispatch strip, the east column sends its read data east on M4, and only its write data crosses the column on M6.
- Lane 0 takes the north half and lane 1 the south half of the middle. Each microcode store sits at its sequencer with its pins facing it. With both stores at the ends of the east FIFO column, the column ran the full height and about 2,500 nets had to cross it on M6 alone, so lane 0's store now stands on top of that column and lane 1's at the south end of the column of the policy and adjacency tables.
- That column stands on the east side of the middle, between the dispatch strip and the output strip. Lane 1's store stands against the south edge, with the policy table and then the adjacency table above it, and all three face west to the dispatch logic.
- The output unit lies along the east edge. The recirculation path back to the spine has a register halfway.

Pins are placed by script in bit order along their edge, on M4 and M6 on the west and east edges and on M5 and M7 on the north edge. Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5 and M6 straps, M7 straps and an M8 and M9 mesh, with the supply pins on M9. The macros join it through M5 stripes over their M4 supply pins, which keep 2 um clear of the pin edge for the nets that climb there. Soft blockages keep cells out of the macro channel mouths.

Outline for RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

We propose to freeze the outline at a core of 138.78 um by 196.56 um (2,570 sites by 728 rows) and a die of 141.48 um by 199.26 um, with 1.35 um between die and core on every side. The figures come from the scan netlist of commit 2921632 (run ``flow-place-2921632``):

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells of the scan netlist (42,355 cells)
     - 7,283
   * - taps
     - 159
   * - macros
     - 10,393
   * - 2 um halos, clipped at the core edge
     - 2,641

At 52% the cells and taps need 14,312 um2 of free core, and with the macros and halos the core needs 27,346 um2. A 2:3 core of that area would be 135.0 um by 202.5 um. The east memory column sets a height of at least 196.56 um, and at that height 138.78 um gives the 52% target (52.3% by our floorplan check), a width to height ratio of 0.706, taller north to south.

After freeze, an RTL change needs a reason from a report, a review finding or a failing test, and the run record names it.

Clock tree
----------

The tree starts at the north ``clk`` pin. The SRAMs need 50 ps of hold at every input at every corner, because their views are typical only, and hold binds at the fast corner, where a lead built from buffers shrinks to about 0.55 of its slow-corner value. The macros' clock pins are therefore clocked ahead of the register leaves by at least 45 ps at the fast corner, about 80 ps at the slow corner, and the flop-to-macro setup paths pay for it. Where they cannot, one hold buffer per macro input is budgeted, with room at the pin faces. The microcode loop runs from a store back to the same store, so the lead does not touch it. Port registers get leaf nets of their own to stay within the port-skew window. Before the tree is built, each clock gate whose registers spread over more than 40 um is cloned, one clone for each group of registers within 40 um, because the builder otherwise gives a leaf buffer groups up to 90 um apart. The AXI and intake gates stay single.

Power
-----

Macro power is taken as 4 mW for the function table and 1.5 mW for each other macro, 23.5 mW in all. Static IR drop is at most 3% on each rail. Idle power is the standard-cell power, clock tree included and macros excluded, with the clock running, no headers and the AXI port quiet. It must be at most 15% of the standard-cell power under the sustained workload. Both figures come from the final netlist with extracted parasitics.

Size
----

The locator entry count is the sizing parameter (``LOCATORS``, 8 to 24). We set it at the first synthesis. At 8, 16 and 24 locators the synthesized netlist held 31,476, 35,479 and 41,588 cells, about 630 cells a locator, so even 24 stays below 50,000 before placement. Placement adds taps, port buffers and repair buffers, and the first placement at 24 holds 53,398 instances, the count nearest 50,000 of the allowed range. ``LOCATORS`` is therefore 24. The runs are recorded in the run table (``sizing-8`` to ``sizing-24``).

Revision tuatara_npe_eco
------------------------

The second revision adds a 4-bit recirculation reserve in CTRL[11:8] that holds back ``hdr_ready``. The interface note gives its rules at the ports and registers. It is built as an ECO on the signed-off base, and the base stays deliverable as it is.

The merge needs no change. The base writes a recirculated header into the FIFO in every cycle in which one arrives and holds the input register meanwhile (``fifo_write`` is ``recirc_valid`` or ``input_full``, and the recirculated data is selected first). It has to, because the second recirculation register has no stall, and the copy keeps its credit, so an entry is always free for it. A recirculated header therefore wins the merge while the reserve is in use in both revisions, and the revision adds only an entry term to the ready register.

Logic
~~~~~

- ``u_csr`` drives ``reserve_write`` with the condition that writes the holds (EXECUTE, a write, CTRL decoded, neither reset) and ``wstrb[1]``. It drives ``reserve_wdata`` from bits [11:8] of the write data that the slave captured when it took the write, not from the ``s_axi_wdata`` port, which the master may change once the write is taken. Its read mux returns ``reserve`` in CTRL[11:8], and its VERSION constant takes the revision's value.
- ``u_intake`` holds ``reserve`` in four flops on the free-running ``clk``, with no gate at any level. They load ``reserve_wdata`` through a load mux when ``reserve_write`` is high and clear on the intake's own reset register (``unit_rst``), so they are zero from core edge 2 of a reset, together with the credit count. EXECUTE lasts one AXI cycle, two core cycles, so the flops load the same value at the core edge before the response edge W and again at W. The ready register therefore uses the new reserve from edge W.
- ``u_fifo`` gives its entry count (0 to 64) to the intake from a 7-bit register, ``entries_held``, which adds the FIFO write and takes away the dispatch's pop at each edge of the FIFO's clock: it loads the count one up or one down, both made from the register alone, or keeps its value, so that the pop, which the dispatch decides late in the cycle, only steers the register's enable and select. It therefore equals the write pointer less the head pointer after every edge: both are zero after the unit reset, and each edge moves both by the same amounts. ``make eco-bench`` checks that equality at every edge of its runs. The count stands in for the pointers' subtraction, whose 7-bit carry chain lay ahead of the sum and the compares in the ready path. The top connects the dispatch's ``disp_pop`` to the intake as well.
- The ready register becomes ``hdr_ready <= credit_left && entries_left && merge_free``, and the base's ``credit_left`` stays. The entries held after the edge are N + I + R + A - P, with N the FIFO's count, I the input register full, R a recirculated header written, A the header taken and P the pop at that edge. I + R counts the one FIFO write of the cycle and a header left waiting beside a recirculated one, and A the header that the input register takes. ``entries_left`` asks whether fewer than 64 less the reserve are held. The sum N + I + R + reserve (0 to 81) is compared with 63, 64 and 65, and ``accept`` and ``disp_pop`` select among the three outcomes, so neither lengthens its path by more than a mux. With a reserve of 0 the term is 1 whenever ``credit_left`` is, because every header that holds an entry holds a credit, so the revision then equals the base function on every reachable state.

The four reserve flops, the compares and the select go next to the credit count and the ``hdr_ready`` register, and the seven count flops next to the FIFO's pointers, on the FIFO's clock. The reserve flops join a ``clk`` leaf net with no gate above it, as the credit count's flops do, and neither the input register's gated leaves nor the ``hdr_ready`` register's own port leaf, so the port skew is unchanged. They take their enable as a load mux because the frozen clock tree can take no new gate. The eleven new flops, the four of the reserve and the seven of the count, join the eight scan chains in turn, each at the link of its chain nearest the ``hdr_ready`` register and, where it can, between flops of its own clock leaf, and a chain's second new flop right after its first, so three chains grow by two flops and five by one, and the chains stay within one flop of each other (in ``eco-lay-6fbcef7``: chains 0, 1 and 7 of 1,419 flops, chains 2 to 6 of 1,418, against 1,417 in the base). Since every flop inverts, the five chains of an even length return their data upright at ``scan_out``.

``u_csr`` has no region in the floorplan. In the placed layout of the base its registers lie in the north-east quarter, along the dispatch strip and under the north edge, about 70 um east of most of the intake's registers in the lookup strip. The nine nets between the two units (``reserve_write``, four of ``reserve_wdata`` and four of ``reserve``) are therefore long, and the ECO's repair buffers them. The count from ``u_fifo`` (seven nets) and ``disp_pop`` come from the FIFO's count register and the dispatch, which lie in the spine next to the intake. In a trial synthesis of the intake alone (LVT, slow corner, no wires) the revision adds 61 cells, and the FIFO's count adds seven flops and its adder. The ECO places them at free sites next to the registers they connect to, without moving a base cell.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - effect of the revision
   * - ``hdr_ready`` register to pin
     - 528 ps (1,111 less 550 output delay, 33)
     - none, because the register, its net and its port buffer are unchanged, and the select taps the existing ``accept`` gate, so the ``hdr_ready`` net gets no new load
   * - ``hdr_valid`` to the ready register
     - 628 ps (1,111 less 450 input delay, 33)
     - ``accept`` enters only at the final selects, so the path keeps a few gates
   * - registers to the ready register
     - 1,078 ps (1,111 less 33)
     - the FIFO's count, the sum with the reserve and the compares, all from registers
   * - FIFO write and ``disp_pop`` to the count register
     - 1,078 ps less their own logic
     - a 7-bit adder of plus or minus one
   * - ``disp_pop`` to the ready register
     - 1,078 ps less the dispatch's own logic
     - ``disp_pop`` selects among the compares, so it adds a mux and one load on its net
   * - ``reserve_write`` and ``reserve_wdata`` from ``u_csr``, ``reserve`` back to its read mux
     - 1,078 ps
     - new paths between ``axi_clk`` and ``clk`` registers, each with a full core cycle. The ECO mends their hold with buffers.

The trial figures are estimates without placement or wires, and the ECO's own timing run on extracted parasitics replaces them.

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - reserve flops, load and clear
     - 12
   * - entry sum, compares and selects in the intake (trial synthesis)
     - about 50
   * - entry count in ``u_fifo``
     - about 20
   * - write strobe, read mux bits and VERSION bit in ``u_csr``
     - about 10
   * - buffers on the nine nets between ``u_csr`` and the intake, hold buffers and resized cells
     - up to 40
   * - total
     - about 130 of the 300 allowed

The count held to the 300 is taken from the ECO's final database. It is every instance that the base's final database lacks or holds with another master, fill and taps excluded, and the ECO run reports it.

Build
~~~~~

The RTL change is a patch in ``eco/`` that make applies to a copy of ``rtl/``, so the base RTL and scripts stay as they are and make still rebuilds the base database. The patched copy is the revision's RTL for its testbench and its equivalence proof. The physical change is a script on the base's final database. It adds and connects the new cells, places them next to the registers they connect to, keeps macros, clock tree and power grid fixed, and routes only the nets that changed. The proof compares the patched netlist with the patched RTL at every compare point of the base proof and the four new flops, with no input held constant. The revision has its own sign-off configuration with the same limits.
