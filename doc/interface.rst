Tuatara-NPE interface
=====================

Tuatara-NPE takes a 512-bit header window and 64 bits of metadata from the parser, runs the behavior of the local SID that the destination names, and returns the edited window with an edit descriptor, a forwarding result and the metadata. This note gives everything that is seen at the ports and through the AXI4-Lite registers. Sizes and timing inside the block are in the plan.

Two revisions are delivered. The base, ``tuatara_npe``, shares all 64 FIFO entries between new and recirculated headers. The second revision, ``tuatara_npe_eco``, adds a recirculation reserve that holds back ``hdr_ready`` before the FIFO is full. Everything in this note holds for both revisions, except where the section "Revision tuatara_npe_eco" says otherwise.

Ports
-----

Every port is registered at the block edge. No path runs combinationally from an input port to an output port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``axi_clk_en``
     - in
     - 1
     - ``clk``
     - phase of the chip's AXI clock (see below); no reset
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - a header is offered
   * - ``hdr_ready``
     - out
     - 1
     - ``clk``
     - the block takes the header at this edge; driven by a register
   * - ``hdr_window``
     - in
     - 512
     - ``clk``
     - header window
   * - ``hdr_meta``
     - in
     - 64
     - ``clk``
     - metadata, returned unchanged on ``res_meta``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is offered; driven by a register
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the next stage takes the result at this edge
   * - ``res_window``
     - out
     - 512
     - ``clk``
     - edited window
   * - ``res_desc``
     - out
     - 32
     - ``clk``
     - edit descriptor
   * - ``res_fwd``
     - out
     - 96
     - ``clk``
     - forwarding result
   * - ``res_meta``
     - out
     - 64
     - ``clk``
     - the header's metadata
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI
     - AXI slave reset, synchronous to the AXI clock, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     -
     - AXI
     - AXI4-Lite slave: ``awaddr[15:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``, ``araddr[15:0]``, ``rdata[31:0]``, ``rresp[1:0]`` and the valid and ready of each channel; no ``prot`` signals
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``clk``
     - scan chain outputs; tied low in the RTL, connected by scan insertion

Both handshakes follow the usual valid and ready rule. A transfer takes place at a rising edge of ``clk`` where valid and ready are both high. Once raised, ``res_valid`` stays high with its data stable until the transfer, except in reset. ``hdr_valid`` may be raised and dropped freely by the parser.

Header window
-------------

Byte 0 of the window is bits [511:504], and byte *b* is bits [511-8b:504-8b], so every field reads in network order. The window holds the outer IPv6 header, the fixed part of the segment routing header (SRH) and the next segment, which is Segment List[Segments Left - 1] of the packet's SRH. The parser sends only packets that have an SRH directly after the outer IPv6 header. When Segments Left is 0 the parser sends zero in the next segment.

.. list-table::
   :header-rows: 1

   * - bytes
     - bits
     - field
   * - 0 to 3
     - [511:480]
     - version, traffic class, flow label
   * - 4 to 5
     - [479:464]
     - payload length
   * - 6
     - [463:456]
     - next header (43 for a routing header)
   * - 7
     - [455:448]
     - hop limit
   * - 8 to 23
     - [447:320]
     - source address
   * - 24 to 39
     - [319:192]
     - destination address
   * - 40
     - [191:184]
     - SRH next header
   * - 41
     - [183:176]
     - SRH header extension length
   * - 42
     - [175:168]
     - routing type (4)
   * - 43
     - [167:160]
     - segments left
   * - 44
     - [159:152]
     - last entry
   * - 45
     - [151:144]
     - flags
   * - 46 to 47
     - [143:128]
     - tag
   * - 48 to 63
     - [127:0]
     - next segment

The metadata is not read by the block. It travels with its header and leaves unchanged on ``res_meta`` with every result of that header.

Local SID lookup
----------------

The destination address DA is matched against the locator entries. Entry *n* matches when it is valid and the top ``length`` bits of DA equal the top ``length`` bits of its 64-bit prefix (prefix bit 63 is DA bit 127). The lowest-numbered matching entry wins. With no match the header is not for this node, and it leaves after one pass as a transit result. With a match, the ``fbits`` bits of DA that follow the locator form the function, and the function table index is ``base | function``. Software aligns ``base`` to a multiple of 2 to the power ``fbits``; the block does not add. With ``fbits`` of 0 the index is ``base``.

The argument of the SID is every DA bit after the locator. The NEXT-C-SID flavor reads it: the locator is the locator block followed by the active compressed SID of 16 bits, so the locator block length is ``length - 16``.

A function table entry has 39 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [38]
     - valid
   * - [37:34]
     - behavior code
   * - [33]
     - NEXT-C-SID flavor (End, End.X and End.T only)
   * - [32]
     - reserved, write 0
   * - [31:0]
     - argument: the table ID for End.T, End.DT4 and End.DT6; an adjacency index in [7:0] for End.X, End.DX4 and End.DX6; a binding policy index in [7:0] for End.B6.Encaps.Red; unused for End

.. list-table::
   :header-rows: 1

   * - code
     - behavior
   * - 1
     - End
   * - 2
     - End.X
   * - 3
     - End.T
   * - 4
     - End.DT4
   * - 5
     - End.DT6
   * - 6
     - End.DX4
   * - 7
     - End.DX6
   * - 8
     - End.B6.Encaps.Red
   * - 0, 9 to 15
     - unsupported: dropped with code 7

Behaviors
---------

Each pass runs one behavior on the window. The checks are made on the window as this pass receives it, in the order given, and the first that fails decides the result. A drop leaves with action DROP and its code, the window as received, and no recirculation. A reparse leaves with action REPARSE, the window as received and the descriptor of the earlier passes (a drop keeps that descriptor too), so that the next stage can apply the edits made so far and send the packet back to the parser. HL is the hop limit, SL the segments left and NH the SRH next header.

End, End.X and End.T without the flavor:

#. Reparse (code 16) if an earlier pass of this header has already used the next segment.
#. Drop with code 4 if the routing type is not 4.
#. Drop with code 2 if SL is 0.
#. Drop with code 3 if HL is 0 or 1.
#. Drop with code 8 if the SRH is inconsistent: the last entry is above (extension length / 2) - 1, or SL is above the last entry + 1.
#. Edit: SL is decremented, DA takes the next segment, HL is decremented. The segment is marked used, and the descriptor's ``overwrite`` is set so that the next stage copies the edited header into the packet.
#. End forwards with action FIB6 in table 0 and may recirculate. End.X forwards with action ADJ and the adjacency entry of its argument. End.T forwards with action FIB6 in the table of its argument, and never recirculates.

With the NEXT-C-SID flavor, the argument is tested first. If it is zero the behavior continues as without the flavor. Otherwise HL is checked as in step 4 (the SRH is not checked), and then DA keeps its locator block, its bits after the active compressed SID move up by 16 and the last 16 bits become zero. HL is decremented, SL and the segment are untouched, ``overwrite`` is set, and step 6 applies.

End.DT4, End.DT6, End.DX4 and End.DX6:

#. Drop with code 5 if SL is not 0, if the routing type is not 4, if NH is not 4 (DT4, DX4) or 41 (DT6, DX6), or if the window is an encapsulation pushed by an earlier pass.
#. Decapsulate: the descriptor removes the outer IPv6 header and the SRH, 40 + 8 x (extension length + 1) bytes. DT4 forwards with action FIB4_INNER and DT6 with FIB6_INNER, in the table of the argument. DX4 and DX6 forward with action ADJ and the adjacency entry of the argument. The window is returned as received.

End.B6.Encaps.Red:

#. Reparse (code 17) if this is not the header's first pass.
#. Drop with code 4 if the routing type is not 4, code 2 if SL is 0, code 3 if HL is 0 or 1, code 8 if the SRH is inconsistent as for End.
#. Push: the window becomes a new outer header, and the descriptor tells the next stage to insert it and to apply End to the original header (SL decremented, DA from Segment List[SL - 1], HL decremented). The policy of the argument holds SID1 and SID2. The new window has the received version, traffic class and flow label; payload length increased by 64; next header 43; hop limit the received one less 1; the encapsulation source address register as source; DA SID1; an SRH with next header 41, extension length 2, routing type 4, SL 1, last entry 0, flags 0 and tag 0; and SID2 as next segment.
#. Forward with action FIB6 in table 0, and the header may recirculate.

A header with no locator match leaves after one pass with action FIB6 in table 0, its window unchanged, and descriptor bit ``transit`` set. A matched entry whose valid bit is 0 is dropped with code 1.

Recirculation and the pass limit
--------------------------------

A result that may recirculate is sent round again when its new DA matches a locator entry. The lookup of the next pass finds its behavior. The header keeps its metadata and carries the edit state of its earlier passes (pass count, pushed header, original End, segment used, window overwrite). A header that would need a fourth pass leaves after its third with action DROP and code 6, the window as the third pass edited it, and the merged descriptor. A later pass whose lookup finds no match, because a locator changed after the recirculation decision, leaves as a transit result: action FIB6 in table 0, behavior code 0, ``transit`` clear, and the descriptor of the earlier passes.

Results
-------

Each header gives exactly one result. Results may leave in any order; the next stage pairs a result with its packet by its metadata. Headers dispatched to one lane leave in dispatch order unless one of them recirculates.

``res_desc``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - ``remove``: bytes at the front of the packet to remove (0, or 40 + 8 x (extension length + 1) for a decapsulation)
   * - [18:12]
     - ``push``: bytes at the front of ``res_window`` to insert before the packet (0 or 64)
   * - [19]
     - ``overwrite``: ``res_window`` bytes 0 to 47 replace the packet's first 48 bytes (0 when ``push`` is not 0)
   * - [20]
     - ``original_end``: apply End to the packet's own outer header after the push
   * - [24:21]
     - behavior code of the last pass's function entry, valid or not (0 for transit)
   * - [26:25]
     - passes made, 1 to 3
   * - [27]
     - ``transit``: no locator matched on the first pass
   * - [31:28]
     - zero

``res_fwd``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [95:92]
     - action: 0 DROP, 1 FIB6 (look up the outer DA), 2 ADJ (send to the adjacency), 3 FIB4_INNER, 4 FIB6_INNER, 5 REPARSE
   * - [91:84]
     - code: 0, a drop code or a reparse code
   * - [83:64]
     - zero
   * - [63:0]
     - ADJ: the adjacency entry; FIB6, FIB4_INNER and FIB6_INNER: the table ID in [31:0] and zero above; DROP and REPARSE: zero

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - 1
     - matched locator, function entry not valid
   * - 2
     - segments left is 0
   * - 3
     - hop limit 0 or 1
   * - 4
     - routing type is not 4
   * - 5
     - decapsulation not allowed (SL, next header or an own encapsulation)
   * - 6
     - pass limit: a fourth pass was needed
   * - 7
     - unsupported behavior code
   * - 8
     - inconsistent SRH: last entry above (extension length / 2) - 1, or segments left above last entry + 1
   * - 16
     - reparse: the next segment was used by an earlier pass
   * - 17
     - reparse: an encapsulation after the first pass

Two cases need care. The window holds one segment, so a second End in a chain would need Segment List entries the block has never seen; the header leaves with code 16 and the next stage reparses it. A second encapsulation would push over a header that exists only in the window; it leaves with code 17 before the push, and the reparse gives the packet both headers in turn.

AXI4-Lite registers
-------------------

Addresses are byte addresses of 32-bit words; bits [1:0] of an address are ignored. A wide entry is written through a holding register: words below the entry's highest word are collected there, and the write of the highest word updates the whole entry in one cycle, so the datapath never sees a partly written entry. The holding register is shared by every entry and every table; software writes an entry's words in rising order without other writes in between. A read of an entry's lowest word reads the whole entry into a read holding register, and reads of its higher words return from there. The read holding register is shared in the same way, and a read of a higher word returns that word of the entry whose lowest word was read last. ``wstrb`` selects the bytes written to a register or to the holding register. The highest word is merged into the holding register by ``wstrb`` like the others, and the entry takes the whole holding register. An address that maps to nothing answers DECERR, and a read of it returns zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000
     - CTRL
     - RW
     - [0] hold lane 0, [1] hold lane 1, written when ``wstrb[0]`` is set. [11:8] recirculation reserve (0 to 15): in ``tuatara_npe`` it reads as zero and writes are ignored, and in ``tuatara_npe_eco`` it is written when ``wstrb[1]`` is set and read back. Other bits read as zero
   * - 0x0004
     - STATUS
     - RO
     - [0] lane 0 idle, [1] lane 1 idle, [14:8] free credits (0 to 64)
   * - 0x0008
     - VERSION
     - RO
     - 0x4E50_0100 in ``tuatara_npe``, 0x4E50_0101 in ``tuatara_npe_eco``
   * - 0x000C
     - LOCATORS
     - RO
     - number of locator entries
   * - 0x0010 to 0x001C
     - SRCADDR
     - RW
     - encapsulation source address, word *k* holds bits [32k+31:32k]; highest word 0x001C
   * - 0x0100 + 16n
     - locator *n*, word 0
     - RW
     - prefix [31:0]
   * - 0x0104 + 16n
     - word 1
     - RW
     - prefix [63:32]
   * - 0x0108 + 16n
     - word 2 (highest)
     - RW
     - [6:0] length (1 to 64), [11:8] fbits (0 to 11), [26:16] base, [31] valid
   * - 0x4000 + 8i
     - function entry *i*, word 0
     - RW
     - entry bits [31:0]
   * - 0x4004 + 8i
     - word 1 (highest)
     - RW
     - [6:0] entry bits [38:32]
   * - 0x8000 + 8i
     - lane 0 microcode word *i*, low
     - RW
     - bits [31:0]
   * - 0x8004 + 8i
     - high (highest)
     - RW
     - bits [63:32]
   * - 0x8800 + 8i
     - lane 1 microcode word *i*
     - RW
     - as lane 0
   * - 0x9000 + 8i
     - adjacency *i*, words 0 and 1
     - RW
     - bits [31:0], [63:32]
   * - 0xA000 + 32i
     - binding policy *i*, words 0 to 7
     - RW
     - word *k* holds bits [32k+31:32k]; SID2 is [127:0] and SID1 is [255:128]

Word 3 of a locator and the unused bits of the registers read as zero. Writes to STATUS, VERSION, LOCATORS and locator word 3 are answered OKAY and change nothing. Locator numbers at or above LOCATORS answer DECERR.

Access outcomes
~~~~~~~~~~~~~~~

- The slave handles one access at a time. When a read and a write are both waiting at an AXI edge, the write goes first, so a read of the address just written returns the new value.
- ``awready`` and ``wready`` rise together, once both channels are valid. An access's response is given when its table access is complete.
- The function table, the policy table and the adjacency table are single-port macros. A datapath read wins every conflict, and an AXI access waits for a free cycle, which the sustained rate always leaves. An updated entry is used by every header whose table read comes after the update.
- A microcode store is read every cycle while its lane runs. It can be written or read only while CTRL holds that lane and STATUS shows it idle (no header assigned, working header and result register empty). Any other access to a store answers SLVERR at once and changes nothing. Setting a hold does not stop the header already in the lane; it stops new ones from being assigned.
- Locator entries are flops. An update reaches the lookups at a core edge after the AXI edge that takes its highest word and before the edge at which ``bvalid`` rises. A header taken at ``hdr_`` at or after that ``bvalid`` edge uses the new entry, and one taken earlier uses the old or the new entry, whole.

Results and lanes
~~~~~~~~~~~~~~~~~

- Both lanes can finish in one cycle. The result of lane 0 goes first and lane 1 waits one cycle.
- A recirculated header and a new header at the merge: the recirculated header always goes first. ``hdr_ready`` is lowered a cycle ahead, so a header taken at ``hdr_`` is never refused later.

Credits
~~~~~~~

The block holds at most 64 headers. A header takes a credit at the edge at which it is taken at ``hdr_``, and its recirculated copies use that same credit. A result taken at ``res_`` at edge t returns its credit at edge t + 1. F(n) is the free credit count after ``clk`` edge n, so F(n) = F(n - 1) - (1 if a header is taken at n) + (1 if a credit returns at n).

STATUS[14:8] shows F. A STATUS read whose address is taken at edge A returns F(A + 1), the count after the core edge just before the one at which ``rvalid`` rises.

Outside reset, ``hdr_ready`` after edge n obeys two rules at the ports:

- It is high only if F(n) is at least 1.
- While no header in the block has a pass still to make, it is high exactly when F(n) is at least 1.

The revision adds a condition on free FIFO entries (section "Ready and the reserve").

While a chained header is in the block, the merge can also hold ``hdr_ready`` low. It does so after edge n when the input register holds a header after that edge (taken at n, or still waiting) and a recirculated header takes the merge at edge n + 1, so that a new header cannot overwrite the waiting one. The ports do not show when a recirculated header reaches the merge, so those cycles are left open, and a check at the ports can rely on the two rules above and nothing more.

AXI clock
---------

The chip's clock controller divides the core clock by two for AXI4-Lite and gives the block its phase on ``axi_clk_en``. ``axi_clk_en`` is high in the core cycle that ends on a rising edge of the chip's AXI clock, so the rising edges of the chip's AXI clock are exactly the ``clk`` edges at which ``axi_clk_en`` is sampled high. It must alternate 1, 0, 1, 0 whenever ``clk`` runs, resets included. The block enables its AXI clock gate directly with it, so its AXI flops are clocked on those same edges. Every AXI input is sampled, and every AXI output changes, only at those edges, and the AXI ports have 1,000 ps of the 2,222 ps AXI period on each side.

Resets
------

Both resets are synchronous and active low. Counted below in edges of the reset's own clock: for ``rst_n`` the ``clk`` edges, for ``s_axi_aresetn`` the AXI edges. Edge 0 is the first edge at which the reset is sampled low, and edge R the first at which it is sampled high again.

``rst_n``, the core:

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - 0
     - ``hdr_ready`` and ``res_valid`` go low. A header taken at edge 0 and every header in the block are lost without a result. A result taken at edge 0 counts as delivered.
   * - 1
     - the units' reset registers assert
   * - 2
     - every unit clears its state: FIFO, lanes, output buffer, credits (all 64 free), CTRL and SRCADDR to zero
   * - R
     - the reset register releases
   * - R + 2
     - the units run; ``hdr_ready`` rises at this edge if a credit is free, so the first header can be taken at edge R + 3
   
No ready rises while the core is in reset. An address whose ready rose at or before core edge 0 is still taken at the next AXI edge. It is answered SLVERR with read data zero and has no effect. An AXI access that was accepted and not yet answered when the core reset starts is answered with SLVERR, once, at the slave's next edges, and a read returns zero; the slave does this even when ``rst_n`` is low for a single core cycle. A write answered so may or may not have updated its entry, and software writes it again. The locator entries, function table, microcode, policies and adjacencies keep their contents. A core reset alone keeps both holding registers.

``s_axi_aresetn``, the AXI slave:

.. list-table::
   :header-rows: 1

   * - AXI edge
     - what happens
   * - 0
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` go low; an access taken at edge 0 is lost, and a response offered is withdrawn
   * - 1
     - the slave clears its state and the holding registers
   * - R + 1
     - the slave runs; ``awready``, ``wready`` and ``arready`` can rise at this edge, so the first address can be taken at AXI edge R + 2. If the reset cut a table access that the core still completes, they rise only once that access has completed and the holding register is cleared, and the first address can be taken no later than AXI edge 6 or R + 2, whichever is later. A microcode access completes in that time. An access to the locators or to the function, policy or adjacency table first waits for a core cycle in which no header uses that table, so the first address can come later by as long as headers keep it busy

While the slave alone is in reset, the core keeps forwarding with its current tables and registers, and a table access that the slave had passed to the core still completes there without a response.

Microcode
---------

Each lane has a 256-word store of 64-bit microinstructions and runs one instruction a cycle. A header starts at entry address ``{behavior, flavor, 000}``, which gives eight words to each behavior code and flavor. The flavor bit is taken only for behaviors 1 to 3 and is 0 for the others. A header with no locator match starts at address 8 (behavior 0 with the flavor), and a matched entry that is not valid at address 248 (behavior 15 with the flavor). Neither address can be reached by a valid entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [63]
     - ``end``
     - last instruction of the header: it writes the lane result register, and the next address is the next header's entry
   * - [62]
     - ``ends_next``
     - the next instruction executed is the last; gives dispatch one cycle of notice
   * - [61]
     - ``invert``
     - inverts the condition
   * - [60:57]
     - ``cond``
     - condition to branch on (table below)
   * - [56:49]
     - ``target``
     - branch target
   * - [48:46]
     - ``wide``
     - 0 none, 1 DA takes the next segment, 2 NEXT-C-SID shift of DA, 3 push the encapsulation, which builds the new header from the working header's version, traffic class, flow label, payload length and hop limit as they stand. The policy of a push is read only under behavior 8, and under other codes its value is undefined
   * - [45:42]
     - ``dst``
     - narrow field written with ``src + imm`` (0 writes nothing)
   * - [41:38]
     - ``src``
     - narrow field read
   * - [37:30]
     - ``imm``
     - signed 8-bit immediate
   * - [29:26]
     - ``action``
     - forwarding action written when ``setfwd`` is 1
   * - [25:18]
     - ``code``
     - drop or reparse code written when ``setfwd`` is 1
   * - [17]
     - ``setfwd``
     - write action, code and argument
   * - [16:15]
     - ``argsel``
     - argument written with them: 0 zero, 1 the table ID from the function entry, 2 the adjacency entry, 3 zero. The adjacency entry is read only under behaviors 2, 6 and 7, and under other codes its value is undefined
   * - [14]
     - ``overwrite``
     - set descriptor ``overwrite``
   * - [13]
     - ``push``
     - set descriptor ``push`` to 64, mark the window pushed and the next segment unused. Where a pass both pushes and marks the segment used, the later instruction decides, and within one instruction ``segused`` wins
   * - [12]
     - ``original_end``
     - set descriptor ``original_end``
   * - [11]
     - ``decap``
     - set descriptor ``remove`` from the received extension length
   * - [10]
     - ``segused``
     - mark the next segment used
   * - [9]
     - ``recirc``
     - the result may recirculate
   * - [8:0]
     - 
     - zero

Narrow fields, read zero-extended to 16 bits and written from the low bits of the sum: 1 SL, 2 HL, 3 last entry, 4 SRH next header, 5 IPv6 next header, 6 payload length (16 bits), 7 extension length, 8 routing type, 9 flags, 10 tag (16 bits); 0 and 11 to 15 read zero and write nothing. Narrow fields are read from the working header, with the edits of the pass's earlier instructions. The sum of ``src`` and the sign-extended ``imm`` sets flag Z when its 16 bits are zero and flag N when bit 15 is set, whatever ``dst`` is.

Conditions: 0 false, 1 Z, 2 N, 3 SL is 0, 4 HL is 0 or 1, 5 NH is 4, 6 NH is 41, 7 the argument is zero, 8 the next segment was used by an earlier pass, 9 the window was pushed by an earlier pass, 10 routing type is not 4, 11 first pass, 12 any of 3, 4, 8, 10 and 14, 13 SL is not 0 or routing type is not 4 or pushed, 14 the SRH is inconsistent (drop code 8), 15 false. Conditions 3 to 14 describe the window as this pass received it. The branch is taken when the condition, inverted if ``invert`` is set, is true.

Timing rules that the microcode keeps:

- The instruction fetched for a header is executed on the next cycle. A branch decides the next fetch from the flags registered at the previous edge, so it sees the Z and N flags of the instruction two before it, and it sees the conditions of the header only from the second instruction of the header on. The first instruction of a header therefore does not branch, and edits nothing that a path after a branch must keep.
- Exactly one instruction follows an ``ends_next`` instruction on every path, and that instruction has ``end``. An ``end`` instruction does not branch.
- A header's fields as received decide every condition, so a behavior can edit and test in any order.

A result holds the window, the descriptor flags and the recirculation as the program left them, whatever its action. The shipped programs edit only after their last check, so their drops and reparses return the window as received.

The source of the microcode, its assembler and the image are in ``ucode/``.

Revision tuatara_npe_eco
------------------------

The second revision holds back part of the header FIFO from the parser, so that recirculated headers find room. CTRL[11:8] holds a recirculation reserve of FIFO entries, which enters ``hdr_ready`` as the section "Ready and the reserve" gives. Ports and the other registers are those of the base, and one CTRL write can set the holds and the reserve together.

While the reserve is 0, the header, result and AXI ports behave as in the base, cycle for cycle, and only a read of VERSION returns another value. A non-zero reserve shows in a read of CTRL[11:8] and in ``hdr_ready``. The scan chains differ as well. The revision's eleven new flops, the four of the reserve and the seven of the FIFO's entry count, join the eight chains in turn: chains 0, 1 and 7 (``scan_in[0]``, ``[1]``, ``[7]``) grow by two flops to 1,419, chains 2 to 6 by one to 1,418, against 1,417 in every chain of the base, so the chains stay within one flop of each other. Each flop passes its data on inverted (ASAP7 scan flops have only QN), so chains 0, 1 and 7 return the data inverted at ``scan_out``, as every chain of the base does, and chains 2 to 6 return it upright. The longest chain is two flops longer than the base's, so a full load or unload of the chains takes two more shift edges. These are the chains of the layout of run ``eco-lay-6fbcef7``, as its own scan shift check reports them.

Ready and the reserve
~~~~~~~~~~~~~~~~~~~~~

Edges here are ``clk`` edges, and F(n) is the count of the section "Credits". The FIFO has 64 entries. A header taken at ``hdr_`` holds an entry from the edge at which it is taken, while it waits in the input register and then in the FIFO, and a recirculated header holds one from its FIFO write. Each gives its entry back at the edge at which the dispatch takes it from the FIFO. E(n) is the number of free entries after edge n. Every header that holds an entry also holds a credit, so E(n) is never below F(n).

Outside reset, ``hdr_ready`` after edge n obeys two rules:

- It is high only if F(n) is at least 1 and E(n) is greater than the reserve in force at edge n.
- While no header in the block has a pass still to make, it is high exactly when both hold.

The merge can also hold it low, as in the base (section "Credits"). The ready register is computed a cycle ahead from the counts it will hold, so ``hdr_ready`` falls at the edge at which a taken header brings E down to the reserve, and rises at the edge at which a dispatch brings E above it. With a reserve of 0 the entry rule follows from the credit rule, so the revision then behaves as the base.

The ports do not show E, but these consequences of the rules can be checked there:

- While F(n) is greater than the reserve and no pass is pending, ``hdr_ready`` is high, as in the base.
- Headers beyond the FIFO hold credits but no entries, so ``hdr_ready`` can stay high with F(n) at or below the reserve.
- With results held back and single-pass headers, at most seven headers wait beyond the FIFO (one taken by the dispatch, two in each lane and two in the output buffer). The block then never holds more than 71 headers less the reserve, or 64. From an empty block with ``res_ready`` low and a header offered at every edge, ``hdr_ready`` stays low after exactly that many headers: 56 with a reserve of 15, and 64 (the credits) with a reserve of 7 or less.
- Once the block has stood full in that way with a reserve of 7 or more, a single result taken at edge t returns its credit at edge t + 1, and a lane then takes the next header from the FIFO at edge t + 2. ``hdr_ready`` is high after edge t + 2, and one header can be taken at edge t + 3.

With a reserve of 15, single-pass headers, ``res_ready`` low except at edge 106, and ``hdr_valid`` high throughout from an empty block:

.. list-table::
   :header-rows: 1

   * - edge
     - header taken
     - result taken
     - F
     - E
     - ``hdr_ready`` after the edge
   * - 1 to 55
     - yes
     - no
     - 63 down to 9
     - 16 or more
     - 1
   * - 56
     - yes
     - no
     - 8
     - 15
     - 0
   * - 57 to 105
     - no
     - no
     - 8
     - 15
     - 0
   * - 106
     - no
     - yes
     - 8
     - 15
     - 0
   * - 107
     - no
     - no
     - 9
     - 15
     - 0
   * - 108
     - no
     - no
     - 9
     - 16
     - 1
   * - 109
     - yes
     - no
     - 8
     - 15
     - 0

The reserve is in use after edge n when the reserve in force is not 0 and E(n) is at or below it. A recirculated header wins the merge in both revisions. It is written into the FIFO in the cycle in which it arrives, and a header waiting in the input register goes in at the first cycle without one. Recirculated headers keep the credit of their first pass and never wait for ``hdr_ready``, so they go round while the reserve is in use, and the reserve does not delay them.

Writing the reserve
~~~~~~~~~~~~~~~~~~~

W is the AXI edge at which the write's ``bvalid`` rises, and the reserve written is in force from edge W on. ``hdr_ready`` after edge W - 1 and earlier therefore follows the old reserve, and after edge W and later the new one. A header offered at edge W is still taken or refused under the old reserve. The first header that a raised reserve can refuse, or a lowered reserve can admit, is one offered at edge W + 1. A read of CTRL accepted after the write returns the new reserve.

A reserve above the free entries takes nothing back. Every header already taken keeps its credit and its entry and gives its result, recirculated headers go on as before, and E stays at or below the reserve until the dispatch takes headers from the FIFO. ``hdr_ready`` stays low until then. With no header taken meanwhile, it rises at the edge of the (reserve - E(W) + 1)th dispatch after edge W. Raising the reserve from 0 to 15 with 57 single-pass headers held behind ``res_ready`` low (7 credits and 14 entries free), with ``hdr_valid`` high from edge 4 on and a single result taken at edges 10, 20, 30 and 40:

.. list-table::
   :header-rows: 1

   * - edge
     - AXI
     - header taken
     - result taken
     - F
     - E
     - reserve in force
     - ``hdr_ready`` after the edge
   * - 3
     - write taken
     - no
     - no
     - 7
     - 14
     - 0
     - 1
   * - 4
     - 
     - yes
     - no
     - 6
     - 13
     - 0
     - 1
   * - 5 (W)
     - ``bvalid`` rises
     - yes
     - no
     - 5
     - 12
     - 15
     - 0
   * - 6 to 9
     - 
     - no
     - no
     - 5
     - 12
     - 15
     - 0
   * - 10
     - 
     - no
     - yes
     - 5
     - 12
     - 15
     - 0
   * - 11
     - 
     - no
     - no
     - 6
     - 12
     - 15
     - 0
   * - 12
     - 
     - no
     - no
     - 6
     - 13
     - 15
     - 0
   * - 20, 21, 22
     - 
     - no
     - yes at 20
     - 6, 7, 7
     - 13, 13, 14
     - 15
     - 0
   * - 30, 31, 32
     - 
     - no
     - yes at 30
     - 7, 8, 8
     - 14, 14, 15
     - 15
     - 0
   * - 40, 41
     - 
     - no
     - yes at 40
     - 8, 9
     - 15
     - 15
     - 0
   * - 42
     - 
     - no
     - no
     - 9
     - 16
     - 15
     - 1
   * - 43
     - 
     - yes
     - no
     - 8
     - 15
     - 15
     - 0

Writing 0 restores the base behaviour from edge W.

Resets in the revision
~~~~~~~~~~~~~~~~~~~~~~

The edges are those of the section "Resets".

- ``rst_n`` alone: the reserve clears with the rest of CTRL at core edge 2 and stays zero until it is written again, whatever CTRL write was in progress or had just been answered. ``hdr_ready`` goes low at edge 0 and rises at edge R + 2, as in the base, since all 64 credits and entries are then free. With no response waiting, the slave can raise ``awready``, ``wready`` and ``arready`` at the first AXI edge after core edge R + 4, and takes its first address at the AXI edge after that, which is core edge R + 7 or R + 8 depending on the AXI phase. The revision's reset test holds ``rst_n`` low for six cycles from just after an AXI edge and offers a CTRL write from the first cycle after the reset. R is then not an AXI edge, the write is taken at core edge R + 7, and its reserve is in force from its W at R + 9. A CTRL read taken before that write returns zero in [11:8].
- ``s_axi_aresetn`` alone: the reserve keeps its value, and ``hdr_ready`` follows it throughout with no gap. A CTRL write taken at AXI edge 0 is lost, and the reserve keeps its old value. A CTRL write whose ``bvalid`` would rise at AXI edge 0 gets no response, but its reserve and holds take effect as if W were that edge. A CTRL read offered in the first cycle after the reset is taken at AXI edge R + 2 at the earliest and returns the reserve as it was set.
