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

Revision tuatara_npe_eco
------------------------

The plan and the specification of the second revision were read the same way once its RTL patch existed. Every finding was fixed in the documents, and none needed a change to the RTL. E12 concerns the base's floorplan text. Runs with ``+revision=eco`` use the revision's RTL. Where no run covers a finding yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The reserve flops' clock was ambiguous. The plan's logic put them on the free-running ``clk``, its placement paragraph on the intake's existing leaf nets, and its clocking section a unit gate at every unit. Behind a gate whose enable lacks ``reserve_write``, a CTRL write of 0x800 with ``wstrb[1]`` to an idle block (F = 64) is lost, CTRL reads back 0, and ``hdr_ready`` falls at F = 0 instead of 8.
     - high
     - The RTL was right. The intake runs on the free-running ``clk``, and its unit gate clocks only the FIFO. The plan's clocking section now says so. The four flops sit on an ungated ``clk`` leaf of the intake, as the credit count does, with ``reserve_write`` as a load mux, off the input register's inferred gate and off the ``hdr_ready`` port leaf, so the port skew is unchanged.
     - ``test=reserve_sweep`` with ``+revision=eco`` writes each reserve to an idle block, reads it back and fills the block to 64 less the reserve. That is on the RTL only. No gate-level run of the revision exists yet, and that is where a gated leaf would show.
   * - E2
     - "At most 48 headers with a reserve of 15" contradicted the ready rule, which takes a header at F = 16 and leaves 49 in the block. "Recirculated copies included" suggested that a copy takes a credit of its own.
     - medium
     - The note now says that, with results held back, an empty block takes 71 headers less the reserve and at most 64 (56 at 15), that a copy uses its header's credit and no new entry, and that only a reserve raised above the free entries lets the block hold more.
     - ``test=reserve_recirc``: at most 63 headers in the block with a reserve of 8 and 56 with 15. ``test=reserve_sweep``: the fill for every reserve.
   * - E3
     - "High exactly when" rested on a merge term that the ports do not show, and the base never said when recirculation makes the merge busy. The plan's "a header taken on a ready cycle always finds the merge free" disagreed with the note's "a waiting header goes in at the next cycle without one". With a reserve of 4, F = 7 and a chained header near the merge, ``hdr_ready`` was not defined.
     - medium
     - With no header in the input register the merge term is 1, so the RTL defines the case, but the documents did not say so. The sections "Credits" and "Ready and the reserve" give the ready rule once. ``hdr_ready`` is never high without a free credit or with the free entries at or below the reserve, and while no header has a pass still to make it is high exactly when both allow it, with the consequences that the ports show. The section also says when the merge holds it low and leaves those cycles open. The plan now states the input register's rule.
     - The reserve monitor in every run with ``+revision=eco`` checks at every edge that a credit is free when ``hdr_ready`` is high, and while no chained header is in flight that it is high when F is above the reserve and low when F + 7 is at or below it.
   * - E4
     - The core reset table gave no edge for the first AXI access after ``rst_n``.
     - medium
     - The slave's RTL fixes it. ``awready``, ``wready`` and ``arready`` can rise at the first AXI edge after core edge R + 4, and the first address is taken at the next AXI edge, R + 7 or R + 8 depending on the phase. The base bench checks only that no address is taken before R + 2, so the base table is unchanged, and the revision's reset section gives the edge that its reset test uses (R + 7).
     - No run checks the edge yet. ``test=reserve_core_reset`` offers a CTRL write from the first cycle after a reset and checks only the reserve that it sets.
   * - E5
     - "With a reserve of 0 every port behaves exactly as in the base, and only VERSION tells them apart" is false. The revision's new flops lengthen the scan chains, and CTRL[11:8] reads back a non-zero reserve once written.
     - medium
     - The claim now covers the header, result and AXI ports while the reserve is 0, and the note names the differences: VERSION, the CTRL[11:8] read-back with the ``hdr_ready`` that follows it, and the scan chains as built (eleven new flops over the eight chains, 1,419 or 1,418 flops each).
     - ``make eco-bench``: every base run but ``test=tables`` with ``+revision=eco`` gives the base RTL's port digest (read data aside). The own scan shift check of ``make eco-own-checks`` shifts 256 bits through each of the revision's chains on its final layout (``eco-lay-6fbcef7``: 1,419 flops in chains 0, 1 and 7, 1,418 in chains 2 to 6).
   * - E6
     - The requirement counts free FIFO entries, and the documents count free credits. Entries are freed at dispatch, but credits only when the result is taken.
     - medium
     - The reserve is compared with the free FIFO entries, as the requirement asks. A header holds an entry from the edge at which it is taken until its dispatch, and a credit until its result is taken (interface, "Ready and the reserve").
     - ``test=reserve_sweep`` fills the block behind ``res_ready`` low for every reserve and takes 56 transit headers at a reserve of 15. ``test=reserve_table`` checks both worked tables edge by edge, and the monitor checks the bounds above.
   * - E7
     - "A header taken and a credit returned at the same edge leave F and ``hdr_ready`` as they were" fails when a reserve write takes effect at that edge, and when the merge holds ``hdr_ready`` low.
     - low
     - The sentence is removed. The count's update already covers that edge, and ``hdr_ready`` follows the ready rule with the reserve in force.
     - ``test=reserve_write``: a reserve raised with a credit returned at W, and random writes that meet a taken header and a returned credit at W.
   * - E8
     - ``reserve_wdata`` from "``wdata[11:8]``" read as the AXI port, which the master may change once the write is taken.
     - low
     - The plan now names bits [11:8] of the write data that the slave captured with the write.
     - ``test=reserve_write``: the bench master drives other data once a write is taken, and every CTRL read-back and ``hdr_ready`` at W is checked.
   * - E9
     - Rules were given more than once: the VERSION value three times, the ready rule twice, and CTRL[11:8] in two tables.
     - low
     - VERSION is given in the register table only, CTRL[11:8] in its CTRL row only, and the ready rule at the ports in the section "Credits" only. The plan keeps only the RTL form of the ready register's credit term and names no VERSION value.
     - None needed, as the fault is in the text only.
   * - E10
     - The core edge that a STATUS read samples was missing.
     - low
     - The section "Credits" now gives it from the slave's RTL. A read whose address is taken at edge A returns F(A + 1), the count just before the edge at which ``rvalid`` rises.
     - No run checks the edge yet. The reserve monitor checks only STATUS reads taken while F is steady.
   * - E11
     - Room in the spine was claimed without a figure, the floorplan text did not place ``u_csr``, and neither the nets from ``u_csr`` nor their buffers could be checked against the 300-cell limit.
     - low
     - The claim is withdrawn. In the placed layout most intake registers lie in the lookup strip, not the spine. The plan now gives the size of the new logic (51 cells and 7.3 um2 in the intake's trial synthesis) and says where the placer put ``u_csr``, about 70 um east of the intake's registers. It also defines the cell count that the ECO run reports against the 300.
     - No run yet. The ECO's placement run will report the count.
   * - E12
     - Base floorplan: lane 1's store "at the south end of the table column" does not fit, since 166.6 + 42.0 um exceeds 196.56 um with the function table centred. The 52.2% did not follow from the section's figures, which give 7,365 / (27,279 - 13,847) = 54.8%.
     - medium
     - The store stands at the south end of the column of the policy and adjacency tables on the east side of the middle, where the floorplan script puts it. The paragraph now uses the floorplan check's definition, with the macros and halos as one area clipped at the core edge (13,034 um2), and the taps of the run record (159 um2, not 99). Its figures give 52.1%. The 52.2% stays because it is what the floorplan check measured on the placed database of the first scan netlist, and the plan says so.
     - ``make check-floorplan`` measures the density. No check covers the text's placement of the store.
