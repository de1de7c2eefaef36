Design review
=============

The plan was reviewed by reading it against the requirements, working concrete cases through it. Each finding below was fixed in the plan or the specification before the RTL was written, and each has a bench run, an assertion or a flow run that would fail if the fault came back. Bench runs are named by their plusargs (``test=NAME``). R13 to R18 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With ``axi_clk_en`` registered before the AXI clock gate, the gate passes the edge after the chip's AXI edge, so AXI ports keep 78 ps where the constraints report 1,189 ps. Neither timing analysis nor zero-delay simulation shows it.
     - high
     - ``axi_clk_en`` drives the gate enable directly, is timed as a ``clk`` input and has no reset. ``axi_clk`` is defined by edges 1, 2 and 5. The interface note states the edge relation.
     - Every bench run builds the chip's AXI clock from ``axi_clk_en`` and asserts each AXI handshake on its edges.
   * - R2
     - Entries freed at dispatch are taken by new headers while chained copies are still on their way to the merge; the FIFO fills with chained headers, no lane frees, and the block hangs.
     - high
     - Credits are held from acceptance until the result is taken, a recirculated copy keeps its credit, and new headers are admitted only on a free credit.
     - ``test=credits``: FIFO full of chained headers of mixed lengths with ``res_ready`` stalls and a progress watchdog on ``res_valid``.
   * - R3
     - Loading the next header on its first-fetch edge overwrites the working header before the previous header's last instruction executes; an interlock instead costs a cycle a header (360 Mpps).
     - high
     - The working header loads one edge after the first fetch, the last instruction writes the result register, and ``ends_next`` gives dispatch one cycle of notice.
     - ``test=lane`` (one lane held, both results checked) and the ``throughput_mpps`` figure of ``test=workload``.
   * - R4
     - With one output register behind a registered ready, the block loads the next result at the edge where the next stage first refuses the current one, and a result is lost.
     - high
     - A two-entry output buffer whose acceptance depends only on registered state. ``hdr_ready`` is computed one cycle ahead.
     - ``test=ready``: ``res_ready`` toggling every cycle, then at random; every result delivered exactly once.
   * - R5
     - A macro clock lead built at the slow corner is about 22 ps at the fast corner, so every flop-driven SRAM input misses its 50 ps hold and up to 1,200 hold buffers land in the macro channels.
     - medium
     - The lead is set for the fast corner (at least 45 ps there), or one hold buffer per macro input is budgeted with room at the pin faces.
     - The fast-corner hold report at the SRAM inputs and the hold-buffer count after the clock tree and hold stages (``flow/hold.tcl`` writes both), and ``make clock-report``. At commit 2d259fe the macro clock pins lead the mean leaf by -6.2 to 44.4 ps at the fast corner, short of 45 ps, so the lead is not met and ``clock_tree`` stays open. The fallback holds: 4,145 hold buffers in all, and the worst hold slack at a memory input is +5.0 ps (run record "Clock tree in the flow").
   * - R6
     - With no headers every unit gate is closed, so AXI writes to locators, tables and microcode get no clock edge and a read-back returns stale data with OKAY.
     - medium
     - A unit gate opens for a pending access to its unit, and each macro clock pin has a gate opened by a read or a write.
     - ``test=tables``: load and read back every table, locator and store with no traffic, on the RTL with the gate cells instantiated.
   * - R7
     - Reset from a unit's local copy, ``hdr_ready`` falls one or two edges after ``rst_n`` is sampled low, so a header is accepted while the intake is in reset and is lost. The AXI ready outputs do the same.
     - medium
     - Handshake registers take their reset one stage ahead of the logic behind them and rise only after it leaves reset. The interface note gives each edge.
     - ``test=core_reset`` and ``test=axi_reset``: each reset alone in mid-traffic with a handshake attempt on every edge around it, and an access at every port in the first cycle after it ends.
   * - R8
     - The 576-bit entry has no spare bits; keeping the pass count in metadata bits drops a header whose metadata arrives with those bits set.
     - medium
     - A tag array in flops beside the FIFO holds the pass count; all metadata passes through.
     - ``test=behaviors``: chained headers with all metadata bits set take their passes and leave with their metadata unchanged.
   * - R9
     - With a binding policy whose first SID is local, the first pass's push and original-header edit have nowhere to go, and the second pass's descriptor describes only its own edits.
     - medium
     - The tag array carries the edit state of earlier passes and the final descriptor merges them.
     - ``test=behaviors``: a policy whose first SID is a local End.X, against the model's final descriptor.
   * - R10
     - Once the hold bit is written, a store write can land while the lane still holds a stalled header, which then runs a replaced instruction.
     - medium
     - Store accesses are accepted only with the lane held and shown idle, and get SLVERR otherwise.
     - ``test=tables``: hold set with ``res_ready`` low and two headers in the lane, a store write at once gets SLVERR, both results are right.
   * - R11
     - The kit's SRAM models OR a write into the old word and drive X when not enabled, so a reloaded entry reads back wrong and a stalled lane sees its instruction turn to X.
     - medium
     - Our own models of all four masters; the RTL uses a macro output only in the cycle after a read.
     - ``test=tables``: an entry reloaded with fewer ones reads back right; gate-level runs of the bench.
   * - R12
     - The 52% utilization is the placement density, while the flow's and the sign-off report's utilization count the macros and read about 64% on the same floorplan.
     - medium
     - The target is the placement density; the documents give both figures and our floorplan check computes the target's.
     - The floorplan check in CI, seen to fail on a core sized for the other definition.
   * - R13
     - A closed unit gate keeps the synchronous reset from its flops at power-up: with no work the intake's gate never opens, its credit count is never reset and ``hdr_ready`` stays low. Two-state runs start from chosen values and four-state runs see a 0-to-X clock as an edge, so simulation hides it.
     - high
     - Every unit gate is forced open from an ungated register while reset is sampled and until the units' own reset registers have been clocked.
     - The four-state reset simulation with the gate cells modelled, and gate-level runs from random starts.
   * - R14
     - After an End pass the window's segment field still holds the segment just used, so a second End in a chain forwards to that segment again and the segment after it is never visited.
     - medium
     - The tag marks the segment used. A later pass that needs another segment leaves unchanged by that pass with action REPARSE and code 16.
     - ``test=behaviors``: two chained local End SIDs leave with code 16 and the first pass's edits.
   * - R15
     - Results can leave out of order (two lanes, behaviors of different lengths, recirculation) and nothing at the result port names their packet.
     - medium
     - ``res_meta`` carries each header's metadata, and the interface note states that results may leave in any order.
     - Every bench run matches results to headers by metadata and checks that each header gives exactly one result.
   * - R16
     - A core reset alone clears a pending table access while the AXI slave waits for it, so the master never gets a response; a one-cycle ``rst_n`` pulse can fall between two AXI edges.
     - medium
     - A core-reset flag is held until an AXI edge acknowledges it, and the slave ends each accepted, unanswered access with one SLVERR. Only ``s_axi_aresetn`` clears response valids.
     - ``test=core_reset``: a core reset, including a one-cycle pulse, while a function-table access waits.
   * - R17
     - A wide entry written word by word under traffic is used half updated, for example a policy with the new SID1 and the old SID2.
     - medium
     - A holding register collects an entry's lower words, and the write of its highest word updates the whole entry in one cycle. Locators and the source address work the same way.
     - ``test=tables``: policy and locator updates under traffic; every result uses the old or the new entry whole.
   * - R18
     - A second encapsulation in a chain pushes over a header that exists only in the window, and that header is lost.
     - medium
     - An encapsulation after the first pass leaves before the push with action REPARSE and code 17, and the reparse gives the packet both headers in turn.
     - ``test=behaviors``: a policy whose first SID is a local End.B6.Encaps.Red.
