Tuatara-NPE integration
=======================

Tuatara-NPE (``tuatara_npe``) executes the SRv6 functions of one packet pipe, and the provider edge ASIC carries four blocks, one per pipe. Each block is flat in ASAP7 at 900 MHz, with 14 SRAM macros. It takes headers from the parser on its west edge and returns results to the next stage on its east edge. The clock, the resets, the AXI4-Lite slave and scan enter on the north edge, and the south edge has no pins. Every port is registered at the block edge, and no path runs combinationally from an input port to an output port. The ports and registers are specified in the Tuatara-NPE interface, and the budgets and the floorplan in the Tuatara-NPE plan.

**Neither revision is signed off.** The design is signed off when one ``make signoff`` from a clean checkout gives SIGNOFF PASS at every level and the project's own checks pass. In the runs below the own clock report fails at FF in both revisions (the macro clock lead, -18.3 ps and -18.2 ps against 45 ps ahead; pending row ``clock_tree``, section "Measured figures"), and no single ``make signoff`` from a clean checkout has been run (README, "Status"). The SIGNOFF PASS that the command gave in each run stands as given.

**The base block gives SIGNOFF PASS in run ``lay-6fbcef7``** (``func`` and ``shift`` at every corner, 29 checks, setup +4.0 ps at SS, hold +3.0 ps at FF, routing, DRC and LVS clean; README, "Targets and results"). Its layout is of the current RTL and was made from an empty build (run record "Closure of the base block", sections "The current RTL from an empty build" and "The FIFO memories' clock lead"). The hand-off views of the base under ``views/tuatara_npe`` are this layout's (section "Hand-off files").

**The revision gives SIGNOFF PASS in run ``eco-lay-6fbcef7``**, a physical ECO on the final layout of ``lay-6fbcef7`` (30 checks, setup +3.8 ps at SS, hold +3.0 ps at FF, ``frozen`` and ``equiv`` passing, 175 cells added and none moved; run record "Revision tuatara_npe_eco", section "Third form"). Its views under ``views/tuatara_npe_eco`` are this layout's. Neither mend of the current RTL (the inconsistent-SRH drop, and the reserve counted in free FIFO entries) touches a pin, port budget or outline.

Outline and layers
------------------

The die is 141.48 um by 199.26 um (28,191.3 um2 in ``lay-6fbcef7``), with a core of 138.78 um by 196.56 um and 1.35 um between die and core on every side. This is the outline that the Tuatara-NPE plan proposes for RTL freeze (section "Outline for RTL freeze").

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5, M6 and M7 straps and a mesh on M8 and M9. The abstract is written with its occupied layers bloated, so it blocks every layer that the block uses over the whole outline, and the chip routes nothing across a block.

Pins
----

The floorplan places every port by script on three edges. On each edge the ports are taken in the order below, and each bus in rising bit order. They are spread evenly along the core's extent of the edge, on both layers of the edge, with neighbours on one layer at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - order runs
     - layers
     - pins
   * - west
     - ``hdr_valid``, ``hdr_ready``, ``hdr_window[0]`` to ``[511]``, ``hdr_meta[0]`` to ``[63]``
     - south to north
     - M4 and M6, and M6 alone along the function table and its 2 um halo
     - 578
   * - east
     - ``res_valid``, ``res_ready``, ``res_window[0]`` to ``[511]``, ``res_desc[0]`` to ``[31]``, ``res_fwd[0]`` to ``[95]``, ``res_meta[0]`` to ``[63]``
     - south to north
     - M4 and M6
     - 706
   * - north
     - ``clk``, ``rst_n``, ``axi_clk_en``, ``s_axi_aresetn``, then the AXI channels in the order AW, W, B, AR, R (each channel's signals by name, buses by bit), then ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - west to east
     - M5 and M7
     - 135
   * - south
     - none
     -
     -
     -

The function table stands against the west edge and is centred north to south, so most header pins cross it on M6 and only the pins above and below it use M4.

Some ports never change, and a chip lint will report them. ``res_desc[17:12]``, ``res_desc[31:28]`` and ``res_fwd[83:64]`` are always zero (Tuatara-NPE interface, section "Results"), and bits [1:0] of ``s_axi_awaddr`` and ``s_axi_araddr`` are not read (section "AXI4-Lite registers").

Power grid and supply pins
--------------------------

The block has one supply pair, VDD and VSS, and its supply pins are the M9 straps of its core grid. M9 runs north to south in ASAP7. The straps are 1.6 um wide at a 21.6 um pitch, with VDD and VSS 0.4 um apart. The M8 straps under them run east to west with the same width and pitch. The chip's grid must connect to the M9 pins of every block. The memories take their supply through M5 stripes over their own M4 supply pins.

The block's own static IR drop is 2.37% (16.6 mV) on VDD and 2.14% on VSS in the sustained workload, from the whole sign-off run ``lay-6fbcef7``. It is an estimate, because most of the block's power is in the memories, whose views are typical only. The limit of 3% per rail (Tuatara-NPE plan, section "Power") is the budget from the chip's supply to the cells, and the chip's grid and the block's grid share it. The chip must therefore leave the block its 2.37%, and the chip's own static drop up to each block's M9 pins must be at most 0.62% (3% less the block's 2.374%) under the same workload.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``clk``
     - port ``clk``
     - 1,111 ps (900 MHz) in ``func``, 10,000 ps (100 MHz) in ``shift``
   * - ``axi_clk``
     - output of the block's AXI clock gate, edges 1, 2 and 5 of ``clk``
     - 2,222 ps in ``func``, not defined in ``shift``

The chip's clock controller divides ``clk`` by two for AXI4-Lite and gives each block the phase on ``axi_clk_en``. The signal is high in the core cycle that ends on a rising edge of the chip's AXI clock, and it must alternate 1, 0, 1, 0 whenever ``clk`` runs, resets included. It drives the enable of the block's AXI clock gate with no register, so the block's AXI flops are clocked on exactly the chip's AXI edges. The phase is defined at the block's pin. A register stage on the way from the clock controller shifts it by one core cycle and puts the block's AXI edges one core cycle after the chip's. The signal has no reset and is timed as a ``clk`` input.

Paths between ``clk`` and ``axi_clk`` are ordinary synchronous paths. The constraints apply 33 ps of setup and 10 ps of hold uncertainty to every clock, 5% OCV on cells and nets, and 10% in place of it on the memories' delays. In ``shift``, ``scan_en`` is 1, every clock gate is open through its test enable, and the AXI flops shift on ``clk``.

The clock tree starts at the north ``clk`` pin. The Liberty models give the tree's earliest and latest arrival at the registers as the clock-tree paths of ``clk``, and the SDC files give the latency of the reference pin from which the port budgets count (section "SDC files"), early for hold and late for setup. The committed views give the figures below, in ps. The base's are from the views of ``lay-6fbcef7``, and the revision's from those of ``eco-lay-6fbcef7``. The clock-tree path is the model's figure for the rising edge.

.. list-table::
   :header-rows: 1

   * - corner
     - clock-tree path, base (``lay-6fbcef7``)
     - clock-tree path, revision (``eco-lay-6fbcef7``)
     - reference latency of ``clk``, base (``lay-6fbcef7``)
     - reference latency of ``clk``, revision (``eco-lay-6fbcef7``)
   * - SS
     - 363.7 to 593.0
     - 365.5 to 596.5
     - 452.0 / 531.5
     - 456.3 / 534.2
   * - TT
     - 275.4 to 449.3
     - 277.0 to 452.1
     - 339.9 / 393.8
     - 342.0 / 396.4
   * - FF
     - 225.1 to 367.8
     - 226.6 to 370.2
     - 275.6 / 320.2
     - 278.2 / 321.5

The chip balances its clock to the block by the model of the corner it times.

Port budgets
------------

The functional constraints time every port against the mean clock arrival at the block's registers, which is the ideal edge before the tree. The input and output delays below are the chip's side of each path, and the block keeps the rest of the period less the 33 ps setup uncertainty. Every minimum delay is 0, so the chip must hold its inputs until the edge. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output sees 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - left to the block (ps)
   * - ``hdr_valid``, ``hdr_window``, ``hdr_meta``
     - ``clk``
     - 450
     -
     - 628
   * - ``hdr_ready``
     - ``clk``
     -
     - 550
     - 528
   * - ``res_ready``
     - ``clk``
     - 500
     -
     - 578
   * - ``res_valid``, ``res_window``, ``res_desc``, ``res_fwd``, ``res_meta``
     - ``clk``
     -
     - 500
     - 578
   * - ``s_axi_`` inputs, ``s_axi_aresetn`` included
     - ``axi_clk``
     - 1,000
     -
     - 1,189
   * - ``s_axi_`` outputs
     - ``axi_clk``
     -
     - 1,000
     - 1,189
   * - ``rst_n``, ``axi_clk_en``, ``scan_en``, ``scan_in``
     - ``clk``
     - 500
     -
     - 578
   * - ``scan_out``
     - ``clk``
     -
     - 500
     - 578

In ``shift`` every input and output has 4,000 ps of the 10,000 ps period, with the same driver and load.

Resets
------

Both resets are synchronous and active low, and each is timed as an input of its own clock, ``rst_n`` on ``clk`` and ``s_axi_aresetn`` on the AXI clock. The chip must therefore assert and release each reset on its own clock, from a synchronizer in that domain. ``clk`` and ``axi_clk_en`` must run throughout either reset.

The two resets are independent, and either can be asserted alone. Counted from edge R, the first edge of the reset's own clock at which it is sampled high again (Tuatara-NPE interface, section "Resets"):

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - first transfer after release
   * - ``rst_n``
     - FIFO, lanes, output buffer, credits, CTRL and SRCADDR
     - ``hdr_ready`` rises at core edge R + 2, so the first header is taken at R + 3
   * - ``s_axi_aresetn``
     - the AXI slave and its holding registers
     - the first address is taken at AXI edge R + 2 at the earliest (Tuatara-NPE interface, section "Resets")

While the core is in reset the AXI slave raises no ready, and an access taken as the reset starts is answered SLVERR, so software should access a block only after both resets have been released. Neither reset clears the locators, the function table, the microcode, the policies or the adjacencies. After power-up, software loads them in every block over its AXI4-Lite slave before the parser offers headers. A lane's microcode can be written only while CTRL holds that lane and STATUS shows it idle.

Measured figures
----------------

The figures below come from the whole sign-off run of the base block, ``lay-6fbcef7`` (SIGNOFF PASS in both modes at every corner, 29 checks), and from the project's own checks on the same layout. How the layout was made is given in the run record "Closure of the base block", sections "The current RTL from an empty build" and "The FIFO memories' clock lead". Setup is judged at SS (0.63 V, 100 C) and hold at every corner. Figures marked as estimates rest on the memories' typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - required
     - measured
     - run
     - state
   * - sustained rate (``test=workload``)
     - at least 450 Mpps
     - 450.0 Mpps over whole periods of both lanes: results 200 to 2,398 leave 4,396 cycles apart, two cycles a result
     - bench ``test=workload`` at commit 722a16c
     - met
   * - latency, one header, four-instruction behavior
     - at most 16 cycles
     - 15 cycles
     - ``lay-6fbcef7``
     - met
   * - setup at SS
     - no violation at 1,111 ps
     - +4.0 ps in ``func``
     - ``lay-6fbcef7``
     - met
   * - hold
     - no violation at any corner
     - +3.0 ps at FF, +4.7 ps at SS, +11.4 ps at TT, in ``func`` and ``shift``
     - ``lay-6fbcef7``
     - met
   * - clock slew at TT
     - at most 60 ps
     - 43.6 ps
     - ``lay-6fbcef7``
     - met
   * - port skew
     - within 55.6 ps of the mean arrival
     - 47.8 ps at SS, ``clocks`` passes
     - ``lay-6fbcef7``
     - met
   * - data slew
     - at most 320 ps
     - 315.3 ps at worst, ``electrical`` passes
     - ``lay-6fbcef7``
     - met
   * - macro clock pins ahead of the register leaves at FF
     - at least 45 ps
     - -18.3 ps at ``u_fifo.g_bank[4]`` (``rclk``), with hold at every memory input +7.8 ps or more
     - own clock report on the same layout
     - not met
   * - routing, DRC, LVS
     - no marker, clean
     - no marker; DRC and LVS pass
     - ``lay-6fbcef7``
     - met
   * - power in the workload
     - reported
     - 89.5 mW at TT, 67.9 mW of it in the memories and 9.8 mW in the clock tree
     - ``lay-6fbcef7``
     - estimate
   * - static IR drop in the workload
     - at most 3% per rail
     - 2.37% (16.6 mV) on VDD, 2.14% on VSS
     - ``lay-6fbcef7``
     - met, estimate
   * - idle power over workload power, standard cells
     - at most 15%
     - 14.1% (2.990 over 21.243 mW)
     - own check on the same layout
     - met
   * - SLVT share
     - at most 35% of cells
     - 1.7% of 59,692 cells
     - own check on the same layout
     - met
   * - scan shift
     - eight chains balanced within one flop
     - 8 chains of 1,417 flops, 11,336 in all
     - own check on the same layout
     - met
   * - die area
     - 28,180 to 28,200 um2
     - 28,191.3 um2
     - ``lay-6fbcef7``
     - met

The one figure not met is the macro clock lead of the Tuatara-NPE plan (review finding R5, pending row ``clock_tree``). It touches only hold inside the block, which sign-off passes at every corner; the chip sees none of it at the ports.

Four blocks on the chip
-----------------------

The four blocks are the same block with the same views. Per block, the chip must provide:

- its own ``clk`` from the chip's core clock
- its own ``axi_clk_en`` in the phase of the AXI clock of the interconnect port that serves that block, alternating whenever ``clk`` runs
- its own ``rst_n`` and ``s_axi_aresetn``, each released from a synchronizer on its own clock
- a connection to every M9 supply pin, within the chip's share of the IR drop budget (section "Power grid and supply pins")
- the parser of its pipe on the west edge and the pipe's next stage on the east edge, within the port budgets above
- its own AXI4-Lite slave port with a 64 KiB window, because the slave decodes 16 address bits, and its own load of tables and microcode
- ``scan_en``, its eight scan inputs and its eight scan outputs, with ``scan_en`` at 0 in functional operation

Results leave in any order, and the next stage of each pipe pairs a result with its packet by the metadata that returns on ``res_meta``.

Revision tuatara_npe_eco
------------------------

The second revision, ``tuatara_npe_eco``, has the ports, the pins and the port budgets of the base. It adds a recirculation reserve in CTRL[11:8] (0 to 15), written when ``wstrb[1]`` is set, which holds back ``hdr_ready`` before the FIFO is full. ``hdr_ready`` is then high only while more FIFO entries than the reserve are free (and a credit, as in the base). With results held back, seven headers wait beyond the FIFO, so from an empty block the parser can bring in 71 headers less the reserve, at most 64, before ``hdr_ready`` stays low (56 with a reserve of 15). Recirculated headers keep the credit of their first pass and are not delayed by the reserve. A reserve written is in force from the AXI edge at which the write's ``bvalid`` rises. ``rst_n`` clears it, and ``s_axi_aresetn`` leaves it as it was.

With a reserve of 0 the revision behaves as the base at the header, result and AXI ports, cycle for cycle. The visible differences are the following:

- CTRL[11:8] reads back the reserve written, where the base reads zero and ignores the write.
- VERSION reads 0x4E50_0101, where the base reads 0x4E50_0100.
- The scan chains are longer by the revision's eleven new flops (the four of the reserve and the seven of the FIFO's entry count), which join the eight chains in turn: chains 0, 1 and 7 hold 1,419 flops (two more than the base's 1,417), chains 2 to 6 hold 1,418 (one more), 11,347 flops in all, within one flop of each other. Chains 0, 1 and 7 return the shifted data inverted at ``scan_out``, as the base's chains do, and chains 2 to 6, of an even length, return it upright (own scan shift check on ``eco-lay-6fbcef7``).

The parser needs no change, because the valid and ready rule at ``hdr_`` is the same. The revision's RTL passes the base runs and the reserve runs of the bench, 19 runs in all, and the outputs of the base runs that write no reserve equal the base RTL's at every edge (``make eco-bench``, run record "Revision tuatara_npe_eco: RTL and bench").

The revision is laid out by a physical ECO on the base's final layout (``make eco-gds``): macros, supply grid, clock tree, pins and outline are the base's, 175 cells are added and none moved, and only the changed nets are routed, every other wire of the base kept. On the final layout of ``lay-6fbcef7`` it gives SIGNOFF PASS (``eco-lay-6fbcef7``) with setup +3.8 ps at SS and hold +3.0 ps at FF, and the macro clock lead at FF is not met, as in the base (-18.2 ps). For the chip, the revision's views replace the base's one for one: the same cell name, pins, outline, supply pins and port budgets. ``make integrator-check`` meets 8 of 8 budgets at every corner on them. Against the base views of ``lay-6fbcef7``, their port slacks at the top differ by up to 26 ps on the setup of ``hdr_ready`` (which keeps 160 ps or more) and by 23 ps on its hold, and by 14 ps or less elsewhere (section "Integrator load test"). A chip built for the base takes the revision with a reserve of 0 and no other change.

Hand-off files
--------------

The hand-off files of the base are built by ``make views`` from the final database in ``FLOW_DIR`` (``build/flow`` unless named) into ``VIEWS_DIR`` (``build/views``), and those of the revision by ``make eco-views`` from ``ECO_FLOW_DIR`` (``build/eco/flow``) into ``ECO_VIEWS_DIR`` (``build/eco/views``), with the same sessions. The block keeps its name, ``tuatara_npe``, in both revisions, so the files have the same names in their two folders. The LEF, Liberty and SDC files of each revision are committed under ``views/tuatara_npe`` and ``views/tuatara_npe_eco``; each file's first line (in the Liberty models, the library's comment) names the make target that generated it. Sign-off's ``rebuilt`` check compares the committed files with the ones that ``make signoff`` and ``make eco-signoff`` build before their runs, so a committed view that no longer matches its layout fails sign-off. The GDS, netlist and SPEF files are built, not committed. A flow folder that holds a final database but no stamp of the final stage is taken as a copy of a finished layout, so no flow stage runs and the DEF for the stream is written from the database.

Every session reads the libraries of one corner only, the flop libraries without the clock gates' enable condition as the flow and sign-off read them (otherwise the registers behind a gate whose enable is held lose their arcs), and runs on four threads. The sessions run one after another, the stream first and then the slow, typical and fast corner, each with a functional and a shift session, a model session and one read-back session for each SDC file.

.. list-table::
   :header-rows: 1

   * - file
     - make target
     - what it is
   * - ``tuatara_npe.gds``
     - ``make views``, a copy of ``make gds``
     - the final layout, with the 14 memories as empty cells
   * - ``tuatara_npe.lef``
     - ``make views`` (slow model session)
     - abstract, every used layer blocked over the outline
   * - ``tuatara_npe.v``
     - ``make views`` (slow model session)
     - netlist of the final database
   * - ``tuatara_npe_slow.lib``, ``tuatara_npe_typical.lib``, ``tuatara_npe_fast.lib``
     - ``make views``
     - timing models of ``func`` at SS, TT and FF
   * - ``tuatara_npe_slow.spef``, ``tuatara_npe_typical.spef``, ``tuatara_npe_fast.spef``
     - ``make views``
     - extracted parasitics, with the same RC at every corner
   * - ``tuatara_npe_func_CORNER.sdc``, ``tuatara_npe_shift_CORNER.sdc`` (CORNER is slow, typical or fast)
     - ``make views``
     - the constraints of each mode at each corner, with plain values
   * - ``reports/tuatara_npe_MODE_CORNER.check``
     - ``make views``
     - worst slacks of the original and of the plain SDC, read back in a fresh session
   * - integrator report ``ports_CORNER.txt`` in ``INTEGRATOR_DIR``
     - ``make integrator-check``
     - the views loaded at a small top, with the timing of every port budget

SDC files
~~~~~~~~~

``at_mean_arrival`` chooses the reference pin of the port budgets at each corner alone, as sign-off does, so each mode has an SDC file for each corner. Each file is written by ``write_sdc`` in a session that read the block's constraints on the final database. It contains only SDC commands and ``set``, and no ``source`` line or procedure of the sign-off installation. The units are added after ``current_design``, because ``write_sdc`` leaves them out. An SDC file for all corners at once was tried first. In a session with the three corners loaded, axi_clk's latency mixes the corners (on an earlier layout of the base, a mean arrival of 335.0 ps at FF, against 268.1 ps with FF alone), and the file written there moved the input hold slack at FF by 1.9 ps.

A chip that times the block by its Liberty model can't see the reference pins, so each file ends with their latency at its corner, as ``set reference_latency(CLOCK) {HOLD SETUP}`` in ps. Every port budget counts from that latency, the hold one in hold analysis and the setup one in setup analysis.

The read-back session of each file first evaluates it in an interpreter that knows only SDC commands and ``set``, then reads it on the final database and must find the six worst slacks of the original constraints to 0.001 ps. ``make check-views-sdc-bad`` runs the cases in ``tests/cases/views_sdc_bad``, and each must fail: one sources the sign-off procedures, and one rounds the period.

Liberty models
~~~~~~~~~~~~~~

The models are made from the plain functional SDC without port delays and without the input driving cell, because ``write_timing_model`` builds a driving cell into every arc. ``write_timing_model`` also drops the arcs of a clock that has no port, so the model is made without axi_clk. Its flops are then timed on ``clk`` through the AXI gate, with the same latency, and the chip must give the paths between ``clk`` and its AXI clock two ``clk`` cycles. Without this every ``s_axi_`` port and ``scan_in[7]`` and ``scan_out[7]`` had no arc.

The ports without arcs are the 30 output bits that are always zero, the four address bits that are not read (section "Pins") and ``scan_en``, which the functional model holds at 0. ``VDD`` and ``VSS`` appear as input pins without arcs.

Note that the models are simpler than the block's own timing:

- ``write_timing_model`` sets every derate aside, so the models carry neither the 5% OCV nor the 10% on the memories.
- Each clock-to-output arc holds the late delay only, and it also serves hold at the outputs.
- Paths that enter at a port get no clock reconvergence credit inside the block.

Integrator load test
~~~~~~~~~~~~~~~~~~~~

``make integrator-check`` loads the views as a chip would, one corner a session, and builds nothing first. Each session reads the platform's technology and cell LEF files, the abstract, the corner's model and the RVT buffer Liberty for the port drivers, and links the top ``tests/cases/integrator/npe_top.v``, which holds one ``tuatara_npe`` with every port on a top port. The block is placed 20 um inside a die of 181.48 um by 239.26 um. The corner's functional SDC is then read and mapped to the top:

- The clock on ``clk``, case analysis, drivers, loads and the global derates apply as written.
- Each clock of the budgets becomes an ideal virtual clock on the chip's side, and each budget is moved by its reference latency.
- axi_clk takes its period from its edges, and the paths between ``clk`` and it take two ``clk`` cycles.

Every signal pin of the abstract must be on a top net and be a port of the model with an arc, except the ports listed above. Every port must have the delay, the clock and the time left to the block of its row in the section "Port budgets". The run fails with a FAIL line and a non-zero exit when a file is missing, a pin has no arc or no port in the model, a port differs from its row or is not timed, or the section "Port budgets" or the run's own PORT BUDGETS report is incomplete. ``make integrator-check-bad`` runs the cases in ``tests/cases/integrator_bad`` (a missing model, a model without a port, a port without arcs, a note without the budgets), and each must fail.

The views under ``views/tuatara_npe`` were built by ``make views`` from the final database of ``lay-6fbcef7`` (committed in d6f761a), and sign-off's ``rebuilt`` check passed on them in that run. Those under ``views/tuatara_npe_eco`` were built by ``make eco-views`` from the final database of ``eco-lay-6fbcef7`` (committed in 1833274), on which ``rebuilt`` passed in that run. ``make integrator-check`` ran with ``VIEWS_DIR=views/tuatara_npe`` on the views of ``lay-6fbcef7`` and passed 8 of 8 budgets at every corner. The run with ``VIEWS_DIR=views/tuatara_npe_eco`` on the views of ``eco-lay-6fbcef7`` also passed 8 of 8 at every corner. The table gives the worst port slacks (ps) at the top (the PORT BUDGETS report), over all budgets, base (``lay-6fbcef7``) / revision (``eco-lay-6fbcef7``).

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - SS
     - 40.9 / 42.2
     - 20.8 / 20.5
     - 186.3 / 160.4
     - 90.0 / 89.5
   * - TT
     - 179.3 / 179.6
     - 7.8 / 7.4
     - 269.9 / 252.2
     - 57.6 / 58.3
   * - FF
     - 250.0 / 251.0
     - 1.5 / 1.2
     - 318.9 / 305.4
     - 40.3 / 39.9

On the base views of ``lay-6fbcef7`` the worst input setup is on ``axi_clk_en`` at SS and TT and on ``res_ready`` at FF, the worst input hold on ``s_axi_aresetn``, the worst output setup on ``hdr_ready`` and the worst output hold on ``res_fwd[4]`` at SS and ``res_window[208]`` at TT and FF. On the revision's views of ``eco-lay-6fbcef7`` they are on the same ports. The block's own timing of the same ports on these layouts (the read-back reports of ``make views``) is not committed and was not compared here. On the earlier views of ``signoff-d4d2279`` the top read input setup and output hold up to 35 ps better than the block's own timing, because of the model's simplifications above (no OCV derate, late delays only), and input hold 3.5 to 14 ps worse on ``s_axi_wdata`` and ``s_axi_wstrb``, where the block's own timing has clock reconvergence credit that the model cannot carry. The chip should therefore keep up to 35 ps of hold margin at the block's outputs beyond what the model shows, and take the input hold of the AXI ports from the model, which is the lower figure.
