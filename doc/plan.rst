Vivianite-RXE plan
==================

Vivianite-RXE is the NVMe/TCP receive engine of one 200GbE port. It takes in-order TCP payload from the TOE as 32-byte beats on ``core_clk``, finds PDU boundaries, checks header and data digests, strips headers, digests and PDO padding, and writes payload byte-exact into page-aligned host buffers as 128-byte lines on the DMA port, which runs on ``div4_clk``. Command capsules go to the command processor, and every PDU ends in an event. The block is hardened flat in ASAP7 as one level, ``rxe``. What is seen at the ports and registers is in *Vivianite-RXE interface*.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ps)
     - setup uncertainty (ps)
     - contents
   * - core_clk
     - port, chip PLL via the spine
     - 941.176
     - 28.2
     - datapath, all SRAMs, capsule, event and phase ports
   * - div2_clk
     - core_clk divided by 2 in the block
     - 1882.353
     - 56.5
     - AXI4-Lite slave, write holding register, read snapshot
   * - div4_clk
     - core_clk divided by 4 in the block
     - 3764.706
     - 112.9
     - DMA output registers and handshake
   * - scan_clk
     - tester port
     - 10000
     - 300
     - every flop, in shift mode only

Hold uncertainty is 10 ps on every clock. The dividers are ``core_clk`` flops next to the clock entry. A two-bit count drives both divided clocks, which rise together every fourth core edge. Each divided clock passes a clock mux (``rxe_clock_mux``) that selects ``scan_clk`` when ``test_mode`` is 1, and its generated clock is declared on the mux output, never on the divider flop. The count flops drive only the clock muxes. A second copy of the count, stored inverted so that synthesis keeps it apart, feeds the next count and the phase flags, so that no data path runs through a clock source net. The count is also the phase reference that the core logic uses at every crossing: ``rxe_clocks`` gives the core one-cycle and two-cycle early flags for each divided rising edge.

Every path among the three functional clocks is timed with the default single-edge relationship. A path from ``core_clk`` into a divided clock gets one core period, launched at the core edge just before the divided edge, and a path back gets one core period from the divided edge. There are no synchronizers, false paths, multicycle paths or clock groups between them. The only asynchronous inputs are the three resets.

Modes: ``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis; ``shift`` holds both at 1, so only ``scan_clk`` runs.

Resets
------

Each domain has an active-low asynchronous reset through ``rxe_reset_sync``: two DFFASRHQNx1 stages followed by two plain flops. The plain flops make assertion synchronous as well as release, so no register sees the synchronizer's asynchronous edge and every reset path is timed. Every other flop uses synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. The divider count has no reset and is set by ``div_sync``.

Reset of one domain alone (the rules are in *Vivianite-RXE interface*, section Resets):

- Core reset: the capsule and event output stages keep their own "in flight" state out of reset until the current capsule or event has been accepted. The DMA side releases a staging line only when the DMA port accepts it, and the core counts only acceptances of lines it loaded since its own reset.
- Div2 reset: a request of an abandoned AXI4-Lite transaction carries a sequence bit; the core drops a completion whose bit does not match the live request.
- Div4 reset: the core sees the div4 domain's reset (a timed div4-to-core path) and rewinds its load pointer to the oldest unaccepted line, so that line is sent again.

Derived budgets
---------------

Stage budget at the slow corner (SS, 0.63 V, 100 C): 941.2 ps minus 28.2 ps of uncertainty leaves 913 ps. With about 55 ps of flop clock-to-output, 25 ps of setup and 5% late derate on the rest, a register-to-register stage has about 790 ps of logic and wire. An SRAM read stage has 240 ps of derated clock-to-output (218 ps typical plus 10%), which leaves about 620 ps from the SRAM pins to the next register.

Port budgets count from the mean clock arrival at the port registers, so insertion delay does not consume them. The TOE inputs leave 941 − 425 − 28 = 488 ps to the input register, and the 470-ps core outputs leave about 440 ps from the output register. The DMA port has 3765 − 1500 − 113 = 2150 ps for ``dma_ready`` to reach the 1,217 load enables of the output register. In ``func`` the scan ports carry nothing and the tester holds ``scan_in`` still, so they get a nominal 50 ps outside budget. Their first and last chain registers stay constrained, and the div2 and div4 chains, whose registers stand 300 um or more from the west edge, get most of the core period for that wire.

Staging to DMA: the line is read from all four banks at the core edge just before the div4 edge and is captured by the div4 output register at that edge, so the path has one core period. The offer, its line record and the bank read are held across the div4 edge, so every value that the core launches into a div4 register is unchanged across the edge that the two clocks share. The path has 240 ps from the banks plus the wire to the output band (at most about 60 um) and the load-enable mux.

Latency budget, counted from edge 0, the edge that accepts the PDU's last beat (with ``dma_ready`` high):

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - beat in the input register
   * - 1
     - context and header/tail SRAM read (first beat of a run)
   * - 2
     - context register: SRAM data or the newest in-flight copy
   * - 3
     - parse slices: boundaries, byte classes, header fields, next state, rotate amount; tag SRAM address
   * - 4
     - rotate first half; residue in the merge register; tag SRAM read; digest fold
   * - 5
     - rotate second half and merge with the residue; header digest compare; tag check; tag entry read again; host address
   * - 6
     - chunks written to the staging bank write buffers; line closed at PDU end; events pushed; tag progress write
   * - 7
     - earliest line read
   * - 8 to 11
     - line in the div4 output register, ``dma_valid`` high
   * - 12 to 15
     - line accepted
   * - 16 to 19
     - second line of a last beat that straddles a line boundary
   * - 23
     - event in the event port register, ``evt_valid`` high
   * - 24
     - event accepted

The last line is accepted at edge 19 at worst against a limit of 20. This holds when, from the edge that accepts the end of the PDU's header until its last line is accepted, the DMA port carries no line of another PDU, no firmware access to a context or tag entry is open (accepted and not yet answered) and no SQE waits at the parse stage, and ``toe_ready`` stays 1 from the edge that accepts the PDU's last beat until then. A PDU that ends in a later pass over its last beat takes a cycle more for each pass before that one. Outside that condition the DMA port carries one line per div4 cycle, which is the input's byte rate, so the partial lines at the ends of short PDUs can close faster than the port takes them and leave a backlog in front of a later PDU's own lines. The event is accepted at edge 24, after the last line of a PDU that meets the condition, and otherwise waits for the line.

Input rate: with 4 KiB H2CData PDUs in runs of 16 beats or more on 16 connections, the input loses a cycle only where a run of one beat meets a write-back and a read in the same cycle, and where a beat holds segments of more PDUs than there are parse slices. Both are rare in that workload, so the rate stays above 97%.

Size, outline and pins
----------------------

The macros take 16,758 um2 (seven 256x128 at 16.72 x 84 um, four 64x256 at 33.25 x 46.8 um and one 256x64 at 16.72 x 42 um). Utilization counts standard cells, taps and macros over the core area, and starts at 50%. The outline has been frozen since RTL freeze and is no longer derived from a later synthesis. The die is 521.64 x 133.65 um (69,717 um2) and the core 517.32 x 129.33 um, a 4:1 strip. At 50% the core leaves about 16,700 um2 for standard cells and taps.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - interfaces
   * - south (521.6 um)
     - 275
     - M5, M7
     - TOE input (272), ``core_clk``, ``scan_clk``, ``div_sync``
   * - north (521.6 um)
     - 1,218
     - M5, M7
     - DMA data, byte enables, address, handshake
   * - west (133.7 um)
     - 294
     - M4, M6
     - AXI4-Lite (114), capsules (75), events (66), phases (2), test and reset (37)

The north edge is the densest. Its 1,218 pins stand about 0.43 um apart and alternate between M5 and M7, so each layer has a pin every 0.86 um.

The size parameter is ``PARSE_SLICES`` (1 or 2), the number of PDU boundaries handled in one pass over a beat. It was set from the first synthesis to whichever value brought the logic cell count nearer the requirements' estimate of about 50,000. The first full synthesis (run record *First full synthesis*) gave 117,663 mapped cells with two slices and 107,719 with one, so ``PARSE_SLICES`` is 1.

The 50,000 was an estimate. The flat synthesis of the current RTL (fdc22bc) with ``PARSE_SLICES`` = 1 has 115,038 logic cells (run synth-3), where logic cells leave out buffers, tie cells and hold cells. The last placement, of the RTL of abd1df2, had 121,309 (run place-10). The table gives each unit of run synth-3 (run record *Unit synthesis of the rebuilt ingress*), which ran ``flow/synth.tcl`` on the RTL of fdc22bc with each unit kept as a module of its own. Logic cells include flops and clock gates but leave out the 12,438 buffers and tie cells, which the area includes. The first estimates are those of the plan as listed in *First full synthesis*. The required state is what this plan and *Vivianite-RXE interface* store in flops.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 10 12 44

   * - unit
     - logic cells
     - flops
     - area (um2)
     - first estimate (cells)
     - required state (flops)
   * - clocks and resets
     - 69
     - 23
     - 11
     - none
     - 24 (count and its inverted copy, restart count, ``div_sync`` register, phase outputs, early flags, three synchronizers of four flops, all-in-reset flag)
   * - ingress and context
     - 26,295
     - 4,612
     - 3,530
     - 8,000
     - about 4,560 (input register 271, beat store 4 x 256, skid and stage indices 68, parse copy with lane types and start lane 416, open context and two write-back entries of 707 bits with a 72-byte header area each, save register with two byte masks 400, edge-4 residue 256, sweep index 8)
   * - parse slice
     - 7,842
     - 0
     - 778
     - 15,500 for these four units
     - 0 (its fields are held in the ingress and pipe registers)
   * - digests
     - 23,786
     - 96
     - 2,762
     - 12,000
     - 64 (primary data and state terms, 32 bits each), and the secondary state of 32 with two slices
   * - rotate and merge
     - 6,599
     - 829
     - 749
     - in the 15,500
     - about 830 (rotated first half 256, chunks 2 x 256, rotate amounts and lanes copied per lane group)
   * - tags
     - 1,895
     - 184
     - 239
     - in the 15,500
     - about 180 (tag, connection, offset, length and end of the edge-3 and edge-4 lookups, lookup flags)
   * - pipeline, own logic
     - 5,466
     - 1,862
     - 848
     - in the 15,500
     - about 1,850 (SQE register 512, stage-3 beat 256, edge-5 residue 256, chunk registers with their update copies 164, event words for both tag outcomes about 300, stage-3 and stage-4 fields)
   * - staging
     - 44,703
     - 10,188
     - 6,401
     - 10,000
     - about 9,940 (64 line records of 71 bits, open-line table 16 x 79 with 120 age bits and 32 lookup flags, line queue 405, free map 64, write buffers 8 x 262, DMA output register 1,210, opening copies and offer 205)
   * - capsules
     - 8,824
     - 3,195
     - 1,514
     - 2,500
     - about 3,190 (32 slots with page and connection 1,920, page queue 16 x 52 and its head, fetch queue 3 x 64, SRAM row 64, port word 74, pointers)
   * - events
     - 6,826
     - 2,464
     - 1,193
     - 1,500
     - about 2,470 (32 entries of 64 bits with a closed-line count of 8, port word 65, release delay 32, pointers, counts and line counts 68)
   * - AXI4-Lite
     - 2,202
     - 446
     - 326
     - none
     - about 440 (holding register 128, snapshot 128, page push 53, write data and strobes 36, read data and responses 37, addresses 28, request fields, steps and handshakes)
   * - total
     - 134,507
     - 23,899
     - 18,354
     - 49,500
     - about 23,600

Every unit holds about the flops that its required state needs, so the growth over the estimates comes from that state and its muxes. The estimates left most of it out: the staging line records and write buffers with their 64-to-1 record read, the event queue (2,304 flops against 1,500 cells), the capsule slot pages with their 32-to-1 page read, and the three context slots of the ingress. The two digest engines each align their range to a fixed 32-byte frame through a five-level byte rotator ahead of the XOR tree.

The digest row holds cells that a one-slice build does not use. Only a second parse slice starts a secondary range, so with one slice the pipe holds the secondary count and end lane at 0, and the flat synthesis removes the secondary engine with its state register. A kept unit cannot see those constants and builds the engine in full, about 9,300 of the unit's cells and 32 of its flops. The primary engine is the rest, about 14,500 cells, of which its data path (rotation, byte mask and XOR tree) takes about 9,400 and the count-selected state matrix the remainder. The ingress lost about 3,400 cells when each slot header came to be built once (fdc22bc). Its slots now move register numbers instead of context data (run place-11), and the flat synthesis of that RTL has 123,287 cells, against 126,065 for fdc22bc. Keeping the units apart costs cells, because no logic is shared or simplified across a boundary. The flat synthesis of the same RTL and script (synth-3) has 115,038 logic cells, 23,686 flops and 16,232 um2, 14% fewer cells than the sum of the units, and the secondary engine makes up about half of that difference.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - clocks and resets
     - ``rxe_clocks``
     - clock muxes, dividers, ``div_sync`` register, phase outputs and early flags, reset synchronizers
   * - pipeline
     - ``rxe_pipe``
     - input register, context fetch and write-back, parse slices, digests, rotate and merge, tags; holds ``toe_ready``
   * - ingress and context
     - ``rxe_ingress``
     - input register, beat store, context and header/tail SRAMs, bypass, write-back buffer, firmware context access, sweep
   * - parse slice
     - ``rxe_parse_slice`` (x PARSE_SLICES)
     - boundary finding, byte classes, header save, header decode and checks
   * - digests
     - ``rxe_digest`` (one per slice)
     - CRC32C of header and data bytes, per-connection state, compare
   * - rotate and merge
     - ``rxe_rotate_merge``
     - payload rotate to destination lanes, merge with the residue, chunk output
   * - tags
     - ``rxe_tag``
     - tag SRAM, owner, DATAO and length checks, progress, firmware tag access
   * - staging
     - ``rxe_staging``
     - four banks, write buffers, open-line table, line queue, div4 gearbox and DMA port
   * - capsules
     - ``rxe_capsule``
     - capsule SRAM, slots, free-page queue, capsule port
   * - events
     - ``rxe_events``
     - event queue, release timing, event port
   * - AXI4-Lite
     - ``rxe_axil``
     - div2 slave, registers, holding register and snapshot, requests into the core

Memories, clock gates, clock muxes and reset synchronizers sit behind wrappers: ``rxe_sram_256x128``, ``rxe_sram_64x256``, ``rxe_sram_256x64``, ``rxe_clock_gate`` (ICGx1 with its test enable on ``scan_en``), ``rxe_clock_mux`` and ``rxe_reset_sync``.

Passes over a beat
~~~~~~~~~~~~~~~~~~

Every accepted beat is written into the next of four beat-store entries at the edge after its acceptance. The skid buffer, stage 1 and stage 2 carry only the beat's connection, byte count and 2-bit store index, so no wide register along the strip waits for the stage moves. The one wide copy at the parse stage sits beside the parse slices and is loaded from the store as the beat enters that stage, and stage 3 loads the beat from the store along the lanes. Beats leave the store in order, and at most four are held between acceptance and the end of their parse (two skid entries, stage 1 and the parse stage), so the next entry is always free or freed at that edge.

A PDU is at least 24 bytes, so a 32-byte beat holds segments of at most three PDUs: the end of one, a whole short one, and the start of the next. A pass over a beat handles the bytes of at most ``PARSE_SLICES`` PDUs, and at most one data segment. A pass also ends where a header ends, and the bytes after it are parsed in the next pass against the saved header. When a beat needs more, it stays at the parse stage, its bytes in the beat store, for another pass starting where the first ended. Stage 1 waits meanwhile, so the input loses a cycle. With 4 KiB PDUs this happens at most once per PDU; a stream of short capsules without data loses one cycle per capsule. The second slice is used only where a data section ends its PDU at byte 9 or later of a beat, and there it collects the next header's bytes. The length and digest-flag checks are made at edge 4, with the header digest, tag and capsule-length checks.

The parse-stage register also holds the segment start as a one-hot lane, the bytes of the beat from that lane on, and, for every lane, whether its byte is the type of an ICReq, H2CTermReq, CapsuleCmd or H2CData PDU, so the parse makes no decode or subtraction before its compares. The parse slice forms the next start lane and byte count beside its segment end. These fields and the parse-stage copy of the beat are loaded whenever the early estimate says that the pass ends the beat, because the parse stage then takes the stage-1 beat or is left empty. Header bytes 3 to 7, which decide whether a PDU ends with its header, are tested in every lane and picked by a one-hot lane select of their own.

For the page rule, ``toe_ready`` counts a completing capsule and a beat whose pass may continue as page claims, which can delay acceptance by a cycle but changes no outcome.

Context pipeline
~~~~~~~~~~~~~~~~

The context SRAM and the five header/tail SRAMs are read at the first beat of a run of beats on one connection, and later beats of the run use the copy in flight. When the connection changes, the run's final state goes into a write-back buffer of two entries and is written in a free SRAM cycle. A beat whose connection waits in the buffer swaps that entry with the open context instead of reading the SRAM. A connection therefore has one live copy, the open context or one buffer entry, and every write to it goes to that copy, so the writes land in order. A beat that would push the open context into a full buffer waits at stage 1 until an entry is written back. The SRAM port serves a write-back first when no buffer entry is free, then the read for the beat at stage 1, then a read ahead for the beat about to enter stage 1, and gives any cycle left to a write-back. Firmware takes its cycles as described below.

The open context and the two buffer entries are slots, and a context held in a slot stays in one of three physical registers (its header and fields) from its SRAM load to its write-back. A slot carries its connection, its valid and requested flags and the number of its register. A push into the buffer, a swap and a flush only exchange register numbers between slot 0 and an entry, so the late advance decision from the parse reaches register numbers and no context data. The read for stage 1 loads the register that slot 0 takes if the beat advances (its own while slot 0 is empty, else that of the entry which takes the open context) whenever the read data arrives, because that register holds no live context. Slot 0's register number and that of the edge-4 connection are also kept one-hot in several copies, so that the open-context read of the parse stage, the late read and the late writes take their selects straight from flops with a small load. The residue read and the write-back read through the register number of their slot. The write-back's choice of entry is made once for the SRAM addresses and again, from its own copy of the edge-4 entry flags, for the write data of each context SRAM half and each header SRAM, and the context SRAM's choice between firmware and write-back data has its own copy of the stage-1 connection: in route-10 one flag flop drove the write-data muxes of six SRAMs through a buffer chain ending in 42 loads and led setup (-76.5 ps at SS).

The fields are written at three edges:

- The early fields (PDU position and state) at edge 3, by the parse, into the open context. A context pushed into the buffer at that edge takes the parse result with it.
- The saved header bytes at edge 4, from a save register. They go to the register of the open context at the parse edge, which the context keeps through that edge's moves, and the next pass of the same connection reads them at the parse stage through a bypass.
- The late fields at edge 5: the CRC state from the digest engine, the residue and the destination pointer. They go to the register of the connection's context, so a late field follows its context and the buffer needs no forwarding path of its own. Where the connection lives during stage 4 (open context or buffer entry) is registered at edge 4 from the slot contents that edge produces, and the target register follows from these flags and the register numbers, so the wide late writes start at flops and do not wait for the edge-5 moves. The context is never loaded from the SRAMs at edge 5, because an entry is not written back while a pass of its connection is before its edge-5 write.

Whether the connection at stage 1 is open or waits in a buffer entry, and in which entry the connection of the pass entering stage 3 waits, is registered one edge ahead from the slot contents and connections that the edge produces, so the SRAM port choice, the write-back choice and the slot moves start at flops. The firmware hold at stage 1 is a register, set from the values that the fence registers, the tag unit's fence and the stage-1 requested flag take at that edge. In the first fence cycle a beat at stage 1 always counts among the beats ahead. Header bytes 32 and up wait on a register that is set at the parse edge when the pass writes payload and the parse stage keeps its connection. The residue write of the edge-4 pass is registered at edge 4 from the stage-3 fields, and only the kill joins it after the edge.

A pass that needs a late field before it has reached the context takes it from elsewhere:

- The digest engine takes the CRC state from its own output when the pass just ahead is of the same connection, else from the edge-5 register when the pass two ahead is, else from the context read at the parse stage.
- The merge takes the residue from the edge-5 register when the pass just ahead is of the same connection, and that pass then skips its residue write. Otherwise it takes the residue read while the pass was at stage 3, from the buffer entry that holds the connection or else from the open context, and registered at edge 4 beside the merge. Nothing changes that residue between the read and the merge, because the only write that could reach it at edge 4 is the skipped one, and a payload pass saves no header bytes in the residue area.
- The host address takes the destination pointer from the context, where the pass ahead has always written it by then.

A buffer entry is not written back while a pass of its connection is between the parse stage and its edge-5 write, so no header bytes or late fields arrive after the entry has gone. Nor is it written back while a beat of its connection waits at stage 1, unless a firmware access holds that beat. The context-pipeline model (Protocol models, section Context pipeline model) checks these rules, with the patterns A A B A A and A A B B A A among the sequences it explores.

The header/tail area holds a header that spans beats (up to 76 bytes: a CapsuleCmd header with its digest) while the header is incomplete, and the residue (up to 31 bytes) with the destination pointer during the data section. A PDU's residue is flushed at its end, so the two uses never overlap.

A fatal error found at edge 5 stops the connection in its context at that edge. The passes of that connection at the parse stage and one cycle past it are discarded, with no chunk, host write or event, and later beats of the connection find it stopped.

An H2CData header reads its tag at edge 4 and writes the new progress at edge 6. The entry is read again at edge 5, so that it is still on the SRAM output for the write, and the write enable comes from a flop, which keeps the checks behind the SRAM output off the SRAM inputs. A lookup therefore holds the single tag port for three cycles, whether or not its checks pass. Two lookups are always at least three cycles apart, so a lookup never meets the cycles of the one before it, and progress needs no forwarding path. A pass that completes a header always reports bytes left over, which holds stage 1 for a cycle, so the next header reaches the parse stage two cycles later at the earliest. A header that would complete while another lookup sits in the edge-3 or edge-4 register is held one byte short and completes in the next pass, which costs the input a cycle.

The AXI4-Lite unit acts on an access at the div2 edge after the handshake, from the pin registers that captured the handshake edge, and only if the valids were high there, so a transfer that a reset of the master cut off changes nothing. It registers a window request, its index and its direction on ``core_clk``, so the request reaches the core one core cycle after the div2 edge that issues it. Stage 1, the parse stage, stages 3 and 4 and each slot carry a flag that marks the requested connection, compared one edge ahead and moved with the slots, so the fence, drain and flush decisions start at flops. A firmware request for a context or tag entry raises a fence on the input at the first edge after it reaches the core. The beats accepted up to that edge, at most four (the input register, the two skid entries and stage 1), pass stage 1 first and are parsed before the access. Behind them, stage 1 holds the beats of the requested connection for a context access and every beat for a tag access. The input goes on accepting meanwhile, and during a context access the beats of other connections go on flowing until a beat of the requested connection reaches stage 1.

A context access then waits until the entry has drained: no pass of the connection is at the parse stage or before its edge-5 write, and the context is neither open nor in the buffer. Once the parse stage is empty, an open context of the requested connection is flushed into the buffer, and the requested entry is written back before any other. The drained access takes the first SRAM cycle with no pipeline read. Once the fence has lasted 8 cycles, the access and the write-back that it waits for take the next SRAM cycle even from a read, which stalls the input for one cycle. The header/tail SRAMs sit out the access, because a window write puts the connection at a PDU start with no saved bytes.

A tag access waits until the beats ahead of it have been parsed, the parse stage is empty and no lookup is in the edge-3, edge-4 or edge-5 register, and then takes the tag SRAM.

Rotate and merge
~~~~~~~~~~~~~~~~

Payload bytes are rotated to their destination lanes (host address mod 32). The rotate amount uses only the low bits of the host address, which for a page-aligned buffer come from DATAO and the data offset, so the tag SRAM read is off the rotate path. The amount is replicated per lane group, because it drives over 500 mux selects along the strip. The merge combines the rotated bytes with the connection's residue; the residue count and merge select close in one cycle so that beats of a PDU stream back to back. A beat can give two chunks (a full one and the flush at PDU end); they go to consecutive 32-byte addresses and so to different banks.

Digests
~~~~~~~

Each digest engine folds the connection's CRC state into the data at the first valid byte, with the valid bytes aligned to the end of a fixed 32-byte frame, so one fixed XOR tree serves every length. A variable-length shift of the state would not close in one cycle. Each slice's ``rxe_digest`` has a header engine and a data engine. The parse slice gives each digest range as its byte count and end lane. The end lane is registered in eight copies, one for every four lanes of the frame rotation, and the count in four copies, one for every eight CRC bits. For each CRC bit the count selects the state bits that toggle it, so the state, which arrives last, passes one AND gate and a 32-input XOR tree before it joins the data's XOR tree. The selects that pick the CRC state (either engine's output for the pass just ahead, the edge-5 register, or the context read) are registered one-hot at the parse edge from the connection compares and the valid bits of stages 3 and 4, in four copies, one for every eight CRC bits, so the state loop starts at flops and passes one AND-OR. The primary engine registers its data and state terms apart at edge 4 and adds them after the edge. The header digest is compared at edge 5, and the tag update, payload write and capsule delivery are enabled only by a match.

Staging
~~~~~~~

Staging holds 64 lines of 128 bytes. Quarter q of every line lives in bank q (fakeram7_64x256), so the div4 side reads a whole line in one core cycle. A line holds one contiguous byte range, kept as its first and last byte in the line queue. Lines stay open across connection changes in a 16-entry open-line table. When a chunk needs an entry and the table is full, the oldest open line is closed as a partial line, so a 17th connection never waits for beats of the other 16. The line read takes each bank's port at the core edge before the div4 edge and again at the div4 edge, where the same read is repeated so that the bank output does not change while the div4 register captures it. A chunk that meets it waits in the bank's write buffer, a queue of two entries. An arriving chunk is written into the entry after the buffered ones whether or not it has to wait, because that entry is free or goes to the SRAM at the same edge. Each bank has its own copy of the line-read address. The selects of a bank's 256 write-data bits come from flops that are kept as four copies, one for each 64-bit group: the flag that chunk 0 lands in the bank, the oldest buffer entry and whether the buffer holds a chunk. With one flop each, the flag drove its bank's selects through five buffers in series, about 550 ps at SS (route-9). The bank asserts that every copy equals its flag.

A chunk joins its connection's open line only when it continues the line's byte range exactly; otherwise the open line is closed first. The table is compared a cycle ahead with the chunk fields that the pipe offers for the edge (``chunk_addr_update``, ``chunk_conn_update``, ``chunk_first_update``), against the table as it will be after that edge. When the chunk registers hold, each entry that is not renewed keeps its result, so the late ``chunk_update`` flag only picks one of two results and the join decision starts at flops. The pipe also registers the bank of each chunk one-hot, whether chunk 0 ends its line, and the host line after that of chunk 0, so that the bank writes, the close decision and a line opened by chunk 1 need no compare or adder behind the chunk registers. A line is closed as soon as its range reaches byte 127. The oldest open line is the one opened earliest. When several lines close in one cycle they enter the line queue in this order: the evicted or displaced line, then the line of chunk 0, then that of chunk 1. A div4 edge carries no line when a bank's buffer could overflow during the read (both entries full, or one full with a chunk arriving) or still holds a chunk of the line, which happens only under contention. The banks are read once per div4 period even while ``dma_ready`` is low, and ``lines_accepted`` moves one core cycle after the accepting div4 edge.

Free lines are counted ahead: the input stalls unless staging has room for every chunk that the accepted beats can still write.

A context write closes its connection's open line. Once the write has taken the context SRAM, stage 1 waits and the staging unit closes the line in the first cycle that follows a cycle without a chunk, through the close path of an empty closing chunk. The lookup is loaded at the edge before with a compare of the written connection against the table, which that edge leaves unchanged. The write is answered when the line queue's head has passed every line closed up to then, so no byte of a cut PDU reaches the host after the answer. A div2 reset that withdraws the request lets the close run and drops the answer.

Capsules, pages and events
~~~~~~~~~~~~~~~~~~~~~~~~~~

A capsule slot (eight 64-bit rows of the capsule SRAM) is taken only by a complete, checked SQE. The capsule unit copies the SQE from the pipe's own register one row a cycle, so an SQE waits at the parse stage until the previous one is in the SRAM, at most 9 cycles, and that wait depends on nothing else. The page for in-capsule data is taken at the same moment, and the input waits before it accepts a beat unless enough pages are unclaimed (*Vivianite-RXE interface*, section Free pages). The event queue loads an event into the port register at edge 23 after its PDU's last beat, so that it is accepted at edge 24, but only once the staging unit has counted the acceptance of every line closed up to that PDU's end. The staging unit adds the lines closed at an edge to its closed-line count one edge later, and an event entry takes that count three cycles after its push. The head entry's count of closed lines is copied into a register when the entry becomes the head, and an event is ripe only long after its count was written. The first event word of a pass is formed for both outcomes of the tag check, and both are registered at edge 5 with the outcome, which selects one after the edge, so the tag SRAM read reaches only the outcome flop and the push count.

Unit boundaries
~~~~~~~~~~~~~~~

Signals between ``rxe_pipe`` and the other units, all on ``core_clk`` unless named otherwise:

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - signal
     - from
     - meaning
   * - ``chunk_valid[1:0]``
     - pipe
     - chunk 0 and chunk 1 of this cycle; chunk 1 only with chunk 0
   * - ``chunk_addr[58:0]``
     - pipe
     - host address bits 63:5 of chunk 0; chunk 1 is at the next 32-byte address
   * - ``chunk_first[1:0][4:0]``, ``chunk_last[1:0][4:0]``
     - pipe
     - first and last enabled byte of each chunk
   * - ``chunk_data[1:0][255:0]``
     - pipe
     - lane i holds the byte for host address (chunk address + i)
   * - ``chunk_conn[7:0]``
     - pipe
     - connection of the chunks
   * - ``chunk_close``
     - pipe
     - the PDU's data ends: close the connection's open line after this cycle's chunks
   * - ``chunk_update``, ``chunk_addr_update[58:0]``, ``chunk_conn_update[7:0]``, ``chunk_first_update[4:0]``
     - pipe
     - ``chunk_addr``, ``chunk_conn`` and ``chunk_first[0]`` load the update values at this edge when ``chunk_update`` is 1, and hold otherwise; the open-line lookup compares the update values a cycle ahead
   * - ``chunk_banks[1:0][3:0]``
     - pipe
     - staging bank of chunk 0 and of chunk 1, one-hot, and 0 for a chunk that is not valid
   * - ``chunk_line_end``
     - pipe
     - chunk 0 is valid and its open line closes after this cycle's chunks
   * - ``chunk_next_host[56:0]``
     - pipe
     - with chunk 0 valid, the host line after that of ``chunk_addr``, for a line opened by chunk 1
   * - ``staging_room``
     - staging
     - at least 32 free lines; the pipe accepts a beat only with it, and up to 26 lines can still be written by passes already accepted. In practice lines 56 to 63 stay unused: the passes still in flight open at most about 22 lines, and the fullest stream found (bench case staging_peak) reaches 54 lines in use
   * - ``event_push[1:0]``, ``event_data[1:0][63:0]``
     - pipe
     - up to two events a cycle, in order; pushed at edge 6 of the beat that ends the PDU, with its last chunks. ``event_data[0]`` is selected after the edge-5 registers, between the words for a passing and a failing tag check, by the registered outcome
   * - ``event_room``
     - events
     - at least 16 free entries
   * - ``sqe_valid``, ``sqe_data[511:0]``, ``sqe_conn[7:0]``, ``sqe_has_data``
     - pipe
     - a complete, checked SQE; with ``sqe_has_data`` it also takes the head page; ``sqe_data`` holds until ``sqe_ready`` returns, and no other SQE passes the parse stage while one is at edges 3 to 5
   * - ``sqe_ready``
     - capsules
     - the pipe may pass an SQE at the parse stage in this cycle
   * - ``page_head[63:12]``, ``page_count[4:0]``
     - capsules
     - head of the free-page queue and its fill
   * - ``capsule_room``
     - capsules
     - at least 8 free slots
   * - ``fw_ctx_req``, ``fw_ctx_write``, ``fw_ctx_index[7:0]``, ``fw_ctx_wdata[127:0]``
     - axil
     - context window request, held until done or cancelled, from core flops
   * - ``fw_ctx_done``, ``fw_ctx_rdata[127:0]``
     - pipe
     - one-cycle completion, with read data
   * - ``fw_tag_*``
     - axil, pipe
     - the same for the tag window
   * - ``sweep_busy``
     - pipe
     - the sweep flag, 1 from the first core edge of a core reset until the sweep ends

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west interface
     - 0 to 28
     - full height
     - AXI4-Lite, events, capsule SRAM at the north-west corner, scan and reset pins
   * - SRAM bay
     - 28 to 190
     - 0 to 88
     - from west to east the header/tail SRAMs 0 to 4, the tag SRAM and the context SRAM on the south edge, in mirrored pairs (header/tail 0 and 1, 2 and 3, 4 and the tag SRAM) whose pins face one 12 um channel, and the context SRAM alone with its pins to the east and its channel in front of the datapath
   * - bay top
     - 28 to 190
     - 88 to 134
     - context pipeline, bypass and write-back buffer
   * - datapath
     - 190 to 522
     - 0 to 67
     - input registers under the TOE pins, parse slices at the west end, digests, rotate and merge in byte lanes 0 to 31 from west to east
   * - staging
     - 190 to 522
     - 67 to 114
     - banks 0 to 3 from west to east under their DMA data pins (groups centred near x = 231, 314, 396 and 478), write buffers between them
   * - output band
     - 190 to 522
     - 114 to 134
     - div4 output registers under the DMA pins

The TOE control pins sit at the west end of the TOE group, in front of the easternmost bay channel, because ``toe_conn`` addresses the SRAMs. ``core_clk`` and ``scan_clk`` enter on the south edge near x = 260 um, the centre of the sinks. The header/tail transport from the bay to lanes 16 to 31 crosses up to 300 um and is pipelined over edges 2 to 5. The boundary chain with the bypass loop is the tightest stage, so the context register sits within about 80 um of the parse slices.

The SRAM pins are all on the left edge, on M4, over the whole 84 um height (read data in the lower half, write data above, address and controls at the top). The bay SRAMs stand in mirrored pairs: the west SRAM of a pair is turned MY so that its pins face east, the east one stays R0 with its pins to the west, and the two share a 12 um channel, about 540 pins in all. M5 to M7 are free over the SRAMs (their obstructions stop at M4), so the routes leave the channel on M5 and M6 and run over the SRAMs. The context SRAM stands alone at the east end, MY, with its channel in front of the parse slices, because its read data feeds the context register of the boundary chain; the tag SRAM, whose progress write closes a loop through the context pipeline, is next to it, and the header/tail SRAMs, whose reads are pipelined over edges 2 to 5, stand west of them. The pairs end the bay at x = 181 um, so the datapath and staging begin at 190 um rather than 244 um.

A bay of one 14 um channel per SRAM, all seven turned MY, was built and taken to global route twice (place-11 and route-8): on the RTL of fdc22bc it had no overflow but read -298.3 ps at global route against -184.6 ps in pairs (run A), and on the RTL of the ingress of dece6cc -259.2 ps (run S) where the pairs placed at -18.9 ps against -53.7 ps (run Q). Seven channels push the datapath 54 um east, away from the slot registers and the context pipeline in the bay top; in both comparisons the pairs placed and routed better despite their narrower channels. Route-7, with the stock tree and without the two global-route passes, kept 168 gcells over in the paired channels; run A kept four after the second pass.

Clock tree, power and test
--------------------------

- Insertion delay targets are 350 ps for ``core_clk`` and 420 ps for the divided clocks, with 80 ps of skew within each clock and between core and divided sinks at crossing registers. The divided trees start after the divider flop and a second clock mux, about 120 ps after the core mux output.
- Each clock has a trunk built by script from the placement. The sinks of a clock are split into columns of equal width over their span, about 65 um wide and with at least 64 sinks each. On the placement of run cts-8 that gave eight columns for ``core_clk``, four for ``div2_clk``, of which only the two end columns hold sinks (71 at the west end and 237 at the east end), and two for ``div4_clk``. Each column's tap stands at the centre of its sinks, and an H-tree joins the taps in pairs up to a centre node that the root buffer beside the clock mux drives over a spine, so both branches below every node have the same wire. The taps and the level above them are SLVT INVx13, and the nodes above, which drive the 130 um branches, are SLVT BUFx24. The two inverter levels keep every tree's polarity, and a clock of one column would have a BUFx24 as its tap. Trunk nets carry a rule of twice the spacing at the default width and are routed on M4 to M7. route-9 drew them at twice the width, which breaks the kit's rules: its width tables allow on M4 to M7 only the minimum width and 5, 9, 13 and more times it, and its rect-only rule forbids bends in wide wires (route-9: 15 sign-off DRC markers and 82 Rect Only markers of the router, all on trunk nets). Below each tap the tree builder works within its column with SLVT buffers, in clusters of at most 24 registers within 30 um, and of at most six clock gates within 20 um.
- Clock gates stand at the leaves. The 231 gates of the RTL (``rxe_clock_gate``) drive up to 512 registers over 100 um, so each is split after placement into copies of the same gate, each clocking a cluster of at most 16 registers within a half-perimeter of 30 um from its centre. Split by count alone (about 1,300 gates), 609 copies spanned more than 30 um, up to 135 um, which set the clock slew at the typical corner (route-10). Every gate is an SLVT ICGx8DC, which drives its cluster in about 25 ps at SS.
- The tree builder's own balancing is not used. Each subtree is delayed by whole buffers, as high up as its latest sink allows, towards its clock's target: for ``core_clk`` its own latest sink but no less than the divided trees' latest less 40 ps (with 60 ps, cts-8 read crossings of 85.7 and -93.0 ps at SS), for ``div4_clk`` its own latest sink, and for ``div2_clk`` its own latest sink but no less than the core target less 60 ps (with its own latest sink alone, run E of place-11 read core to div2 crossings of -91.6 and 94.1 ps). On run Q the crossings then lie within -61.2 and 62.8 ps at SS (cts-9). Each SRAM clock pin has a BUFx8 of its own on its nearest register leaf and is balanced with the registers, so the SRAMs are clocked with the logic around them (route-7 clocked the header SRAMs about 110 ps before their launching registers).

Insertion budget at SS per level, from the probes of this structure on place-10 with placement parasitics and the M5 clock wire model:

.. list-table::
   :header-rows: 1

   * - level
     - ps
   * - clock pin to the core mux output (AO22x2)
     - 45
   * - root buffer and spine
     - 30
   * - trunk centre and first level (BUFx24, 130 um branches)
     - 95
   * - second level and tap (INVx13)
     - 40
   * - tree builder below the tap (two or three BUFx24 levels)
     - 80 to 120
   * - clock gate copy and its cluster
     - 25 to 60
   * - ``core_clk`` at the registers
     - 315 to 390

The estimate gives 364 ps of mean and 406 ps of latest insertion for ``core_clk`` before balancing, so the 350 ps target is not reached on placement parasitics. The estimate takes every clock wire at the M5 values (19 ohm/um). The trunk wires on M6 and M7 have less resistance than that, though at the default width no longer the third of it that route-9's double width gave (worth up to about 60 ps on the trunk), while the short wires below the taps route on M4 and M5 and come out near the estimate. Whether the targets are met is read from the routed and extracted tree.
- Hold is repaired with the fast corner alone in its own session, because with both corners loaded a divided clock takes the slow corner's latency up to its divider. Delay cells (HB, freed for this step only) go in front of each failing register or SRAM pin, limited by the setup slack of a view that derates data cells late by 1.75 as an estimate of the slow corner. A second session does the same in shift, where every tree is clocked from ``scan_clk`` and the divided trees, no longer behind their divider flops, lead the core tree at the crossings (route-9 missed hold in shift by 103.9 ps at SS, which no functional session sees). It reads the clock gates without their SE condition, as sign-off does, and limits each pin's delay by the functional setup room that the first session wrote for every cell input. Where an endpoint has too little room, both sessions put the delay upstream, at the input with the most room along the shortest path, since the long and short paths often share only the last gate (route-10: the context SRAM's write data missed hold in shift by 78 ps from the firmware write data, while its setup came from the write-back select through the same mux). Room is the setup slack less 40 ps, counted at 3 ps of slow-corner setup for each ps of delay cell at the fast corner: a first run S, which counted the cells' 1.84 ratio of delays at equal slew and kept 20 ps, put about 70 ps of delay at the context SRAM's write data, which took 236 ps at the slow corner on global-route parasitics and led setup there (-188.9 ps). Failing output ports get their delay in front of the port buffer. The margin is 20 ps at register and SRAM inputs and 10 ps at scan inputs and output ports, for what routing and the SLVT swap take away (route-10, with 10 ps everywhere: 383 hold misses at FF after routing, the worst -28.2 ps).
- In shift ``scan_clk`` enters each divided tree at its clock mux, without the divider flop and the core root that come before that mux in func, so the divided sinks lead the core sinks (route-11: ``scan_clk`` skew 214.5 ps at SS). Before it repairs hold, the shift session puts a chain of BUFx4 in front of the scan input of each divided clock's mux and sizes it in rounds until the mean arrival of that tree's sinks matches the core tree's at the fast corner. Func never selects that input. The balance at the fast corner leaves the div4 tree ahead at SS (route-12: 145.1 ps at SS, 99.4 ps at FF, with the latest sink behind the SQE register's gate).
- Clock gates (``rxe_clock_gate``) gate wide registers on the event that loads them:

  - the four beat-store entries on acceptance, and the parse copy of the beat, in eight gates of four lanes each, when stage 1 holds a beat and the early estimate ends the pass
  - stage 1, whose load comes late from the parse
  - the stage-3 beat and the save register on a pass at the parse stage, and the SQE register while a beat is valid and no SQE is in flight, because the header completion comes too late for its gate
  - the residue register at the merge, the partial rotate, the chunks and the edge-5 residue on a payload pass
  - each staging write-buffer entry on chunk arrival, the open-line entries, the line records and the DMA output registers
  - the page, slot, row and word registers of the capsule unit, the event entries, and the event port word on a pop, so that ``evt_ready`` drives one gate enable rather than 64 load enables

  The skid entries and stage 2 hold a store index in place of the beat and load through plain enables. So does the line records' last byte, whose enable comes from the join decision too late for a gate.
- Vt: LVT first (flops), SLVT for the trunk, the buffers below the taps and the clock gates, RVT and SLVT for repair, SLVT at most 32% of cells.
- Power grid: M1 rails, M5 and M6 straps, macro grids on M5 over the SRAMs' M4 rails, and upper straps to the block's supply pins on the top straps. Static IR drop is at most 3% per rail with 2.0 mW per 256x128, 1.5 mW per 64x256 and 1.0 mW per 256x64. The block takes its whole 3% here; the chip budgets its own drop above the block's pins.
- Scan: 16 chains of SDFH flops, stitched by placement. SDFH has only QN, so chains invert. After the clock tree each chain is reordered to visit its registers leaf by leaf, beginning with the leaf of its first register and, where that differs, ending with the leaf of its last, so that only links between leaves can need hold cells. Spare cells, about 1% of the logic, are spread over the datapath and the bay.

Verification
------------

The reference model (``model/rxe_ref.py``) gives the DMA writes, capsules and events for an input beat stream and writes test inputs to tests/cases/. The self-checking testbench is written from *Vivianite-RXE interface* by a different author from the RTL. Its runs cover sustained traffic, connection interleave, two boundaries in one beat, capsules with and without in-capsule data, digest and protocol errors, each reset alone in mid-traffic with an access in the first cycle after it, ``div_sync`` in and out of phase, and backpressure on every output. The workload run prints ``FIGURE input_rate_pct`` (accepted beats per cycle with ``toe_valid`` high, 4 KiB H2CData PDUs on 16 connections in runs of 16 beats or more, DMA always ready) and ``FIGURE write_latency_cycles`` (the largest latency of the workload's five measured PDUs, each sent alone after 40 idle cycles, from the edge that accepts the PDU's last beat to the div4 edge that accepts its last line, in core cycles). Two Murphi models (*Protocol models*) check the PDU sequence per connection and the context pipeline.

Line and branch coverage of the RTL over the twelve bench runs is at least 90% each, with every exclusion and its reason under ``[[coverage.exclude]]`` in the sign-off configuration (signoff/rxe.toml). A four-state reset simulation checks that no valid, ready or phase output is unknown after the resets, on the RTL and again on the final gate netlist with the kit's cell models.

Scan shift is checked on the RTL by a bench of its own (``make scan-clock-sim``). It holds ``test_mode`` at 1 with ``core_clk`` stopped and checks that the core, div2 and div4 trees follow ``scan_clk`` at every phase. It reads the clock mux outputs inside the block, which the sign-off benches may not do, because in scan shift no output but ``scan_out`` has a defined value.

RTL freeze
----------

The RTL is frozen at commit 4998b0a, where line and branch coverage stood at 99.85% and 98.88%. A later change to rtl/ needs a reason from a run report, a review or a failing test, and its commit names that reason.

