Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and who worked concrete cases through it. A second reading of the plan and the requirements added cases S1 to S6. Each row gives the failing case, its severity, the fix now in the plan or the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``dma_ready`` reaches only a flop, so the output register cannot reload at the edge that accepts a line: a line is sent twice or every other div4 cycle is lost, halving the DMA rate (about 50% input rate on 4 KiB PDUs); a registered ``axil_bready`` gives a second B response.
     - fatal
     - The ready inputs of sending ports drive their output register's load enable in the same cycle; a flopped copy of ``dma_ready`` releases staging lines.
     - bench runs ``test=workload`` (input rate, write latency, lines on consecutive div4 edges), ``test=backpressure_1`` and ``test=backpressure_2`` (random ``dma_ready``), AXI4-Lite monitor in every run
   * - R2
     - A A B A: the returning beat of A reads its context before the residue of the previous A beat exists and merges a stale residue; host bytes land at the wrong address.
     - fatal
     - Each late field is forwarded at its consuming stage from every later stage and the write-back buffer.
     - context-pipeline model (A A B A A, A A B B A A); bench runs ``test=interleave`` and ``test=backpressure_1``, byte-exact against the reference model
   * - R3
     - The progress write of PDU X at its end and the tag read of PDU Y's header in the same beat collide on the single tag port; Y is checked against the old progress.
     - fatal
     - Progress is updated at the header (read at edge 4, read again at edge 5, write at edge 6). Lookups are held at least three cycles apart, so no read meets the write of the lookup before it and no forwarding is needed; a firmware tag access waits until no lookup holds the port.
     - bench runs ``test=tag_stream`` (32 PDUs on one 128 KiB tag, header digest off and on) and ``test=models`` (cases tag_lookup_spacing and tag_access_fence); context-pipeline model
   * - R4
     - A firmware context or tag write is undone by the write-back of a stale in-flight copy, and a context port busy every cycle never serves firmware.
     - fatal
     - A firmware access drains the entry first; a request that has waited 8 cycles takes the next SRAM cycle and stalls the input once; a tag write takes effect at the tag's next header.
     - bench runs ``test=firmware`` and ``test=backpressure_2``; context-pipeline model
   * - R5
     - One in-capsule tag per connection: the second of two capsules with data overwrites the first's buffer before firmware can re-arm it.
     - serious
     - Each capsule with data takes its own page from a 16-entry free-page queue; the page address goes out with the SQE.
     - bench runs ``test=capsules`` and ``test=backpressure_1``
   * - R6
     - Incomplete ICReqs or a long H2CTermReq hold all capsule slots, and the beats that would complete them wait behind the stalled input.
     - serious
     - ICReq and H2CTermReq are parsed into events; a capsule slot is taken only by a complete SQE; PLEN is checked per PDU type.
     - bench runs ``test=capsules`` and ``test=backpressure_2`` (case icreq)
   * - R7
     - A core reset alone loses the line waiting in the DMA output register, and splits a capsule across two.
     - serious
     - The DMA and capsule output stages finish the transfer in flight; the reset core does not count that acceptance.
     - bench run ``test=reset_core``
   * - R8
     - A tag written just after a core reset is cleared by the sweep; a read pending in the core across a div2 reset answers the next read.
     - serious
     - Window accesses wait until the sweep ends; a div2 reset cancels the pending request and drops its completion.
     - bench runs ``test=reset_core`` and ``test=reset_div``
   * - R9
     - The unit estimates sum to about 51,200 cells before hold buffers, clock tree, repeaters and spares.
     - minor
     - The planned size counts synthesized logic cells; physical cells are reported apart; ``PARSE_SLICES`` is set from the first synthesis.
     - *First full synthesis* (still open: the block maps to about twice the plan)
   * - R10
     - The east-end fallback for two header/tail SRAMs needs 45.4 um where the staging band has 1 um.
     - minor
     - The fallback is dropped; the header/tail transport is pipelined over edges 2 to 5 and the context register sits within about 80 um of the parse slices.
     - placed timing (*First placement*, still open)
   * - S1
     - Sixteen connections each leave an open line and pause mid-PDU; a 17th connection's payload needs an entry, and the beats that would close the others wait behind it on the single input.
     - fatal
     - When the open-line table is full, the oldest open line is closed as a partial line.
     - bench runs ``test=errors`` and ``test=backpressure_2`` (case open_lines)
   * - S2
     - A CapsuleCmd with 4 KiB of in-capsule data is delivered after its SQE, long before its data is written or its data digest checked.
     - serious
     - The command processor starts a command with in-capsule data only after the CapsuleCmd event with status 0, which carries the connection and command ID.
     - bench runs ``test=capsules``, ``test=backpressure_1`` and ``test=div_sync``
   * - S3
     - A corrupted H2CData header names another valid tag; its progress is written before the header digest arrives, and its payload is written.
     - fatal
     - The header digest is compared at edge 5; the tag update, payload write and SQE delivery depend on the match.
     - bench run ``test=errors`` (case tag_checks)
   * - S4
     - A well-formed H2CData from connection 5 carries a tag armed for connection 20 and writes into its buffer.
     - serious
     - Each tag entry holds its owner connection; a foreign H2CData is a protocol error with no write.
     - bench run ``test=errors`` (case tag_checks)
   * - S5
     - The reset synchronizer's asynchronous assertion reaches flops of one domain on different edges, so the DMA port can show ``dma_valid`` with address 0.
     - serious
     - Two plain flops follow each synchronizer, so assertion as well as release is synchronous and timed.
     - bench runs ``test=reset_core`` and ``test=reset_div``; reset paths timed as in *First placement*
   * - S6
     - With one free page left, a CapsuleCmd with data waits in the pipeline for a page while a firmware context write waits for it to drain, and pages arrive only through AXI4-Lite behind that write.
     - serious
     - A beat is accepted only while the free-page queue holds more unclaimed pages than the beats ahead of the page stage.
     - bench run ``test=firmware`` (case pages)

Bay, clock trunk and leaf gates
-------------------------------

The bay of one channel per SRAM, the clock trunk and the clock gates at the leaves were worked through by one reader who had only the requirements and the changed plan. Rows C1 to C18 give the cases found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``core_clk`` misses its 350 ps insertion on the plan's own budget: about 406 ps at the latest register on placement parasitics, and about 346 ps only if the routed trunk on M6 and M7 saves its full 60 ps.
     - serious
     - None within this structure. The plan's budget states the miss and the target stands.
     - ``make clock-report`` on the routed run (route-9)
   * - C2
     - The divided trees start after the divider flop and a second clock mux, about 120 ps after the core mux output, so ``div4_clk`` reaches 435 to 510 ps against 420 ps. Deriving the divided clocks from the core trunk with enable-gated leaves would remove the offset.
     - serious
     - Not taken, since it changes the clock unit of the frozen RTL. The crossing registers are balanced by raising ``core_clk`` to the divided trees' latest less 60 ps.
     - ``make clock-report`` on route-9 (insertion of each clock and skew at every crossing register)
   * - C3
     - The west strip (0 to 28 um) holds the capsule SRAM and the AXI4-Lite, capsule and event logic, more than its area takes at the placement density.
     - minor
     - No fence holds that logic in the strip, so the placer spreads it over the west end of the bay top.
     - layout picture of place-11 (capsule and event flops fill the west end of the bay top)
   * - C4
     - The staging band between the banks is 77 to 88% full while the output band above it is 10% full.
     - minor
     - The bands are no fences, so the placer fills them together.
     - ``check_placement`` and global-route overflow of route-9
   * - C5
     - Routes east over the SRAMs have only M5 to M7, and the horizontal cut over the bay top runs at 81 to 90% of its tracks.
     - serious
     - Each SRAM had a channel of its own, so that its pins rise to M5 and M6 before they turn east. That bay routed without overflow but slower than mirrored pairs (runs 9 and S against A and Q), and the bay is in pairs again. Route-9 keeps 45 gcells one track over after global route, in a row at y = 53 um across the tag and context SRAMs.
     - global-route congestion report of route-9
   * - C6
     - The tag SRAM, furthest west, is furthest from its logic, so the progress-write loop takes about 890 to 990 ps against 913 ps.
     - serious
     - The tag SRAM now stands second from the east end of the bay, beside the context SRAM.
     - place-11 (run 9), and setup after extraction in route-9
   * - C7
     - An SRAM's clock buffer can land on a gated leaf, and the hold-cell budget at the SRAM inputs is not derived.
     - minor
     - Each SRAM clock pin has a BUFx8 of its own, hung on the nearest register leaf and balanced with the registers. The hold cells are counted in the channel's area (under 140 um2 for two SRAMs' inputs, of the 1,008 um2 of a 12 um channel shared by a pair).
     - hold at the SRAM inputs in the ECO stage and the sign-off run of route-9
   * - C8
     - A crossing register pair shares only about 45 ps of clock path, so the 5% OCV on the unshared tree adds about 40 ps, and the balancing rule for ``core_clk`` only raises it.
     - serious
     - The skew at every crossing register is reported against 80 ps, and hold is repaired on the extracted parasitics.
     - ``make clock-report`` (crossings) and the sign-off hold checks of route-9
   * - C9
     - The column rule (about 65 um and at least 64 sinks) does not match where the div2 and div4 sinks lie, at the two ends of their spans.
     - minor
     - Columns without sinks get no tap, and the plan gives the columns that the rule made on cts-8.
     - cts-8 log (trunk lines)
   * - C10
     - A one-column tree could end on a single inverter and invert its clock.
     - minor
     - The plan states that a one-column tap is a buffer and that the inverters come in pairs. No tree inverts in the code.
     - ``make scan-clock-sim`` (the three trees follow ``scan_clk``), and the sign-off clock checks
   * - C11
     - Splitting the 231 clock gates into about 1,300 copies adds enable loads, area and an equivalence question that the plan does not count.
     - minor
     - Each copy has the same enable net, so the function is unchanged, and the enable paths are timed like any other.
     - sign-off equivalence and setup on route-9, ``make utilization``
   * - C12
     - In scan shift the divided trees lose the divider delay, a swing of about 120 ps that moves the DMA output registers ahead of the mean, which is the output hold case in shift.
     - serious
     - Output hold in shift is repaired with delay cells in the ECO stage on the extracted parasitics.
     - ECO stage of route-9 (shift SS and FF output hold) and the sign-off run
   * - C13
     - The port budgets assume that insertion lands on target, while the budgets count from the mean arrival at the port registers.
     - minor
     - The port registers are checked against their 47 ps spread from the mean.
     - sign-off clock checks of route-9 (port-register spread)
   * - C14
     - The plan gave 269 signal pins per 256x128 SRAM.
     - note
     - 267 (8 address, 128 write data, 128 read data, clock, chip enable and write enable), now in the plan.
     - plan text
   * - C15
     - The north pin pitch was stated at twice its value.
     - note
     - The plan gives 0.43 um between pins along the edge and 0.86 um on each layer.
     - plan text, and ``make check-floorplan``
   * - C16
     - The Vt rule named LVT clock buffers while the clock section uses SLVT.
     - note
     - The Vt rule now names SLVT for the trunk, the buffers below the taps and the clock gates.
     - plan text, ``make slvt-share``
   * - C17
     - The bay leaves only 0.96 um between the last channel and its east edge.
     - note
     - Recorded in the plan. No wider channel fits. The bay has since returned to mirrored pairs with 12 um channels (bay east edge at x = 190 um), after the single-channel bay routed worse in runs 9 and S; the pair rules are in the floorplan check.
     - ``make check-floorplan``, ``make check-floorplan-bad``
   * - C18
     - About 1,500 scan links between leaves can need hold cells in shift.
     - minor
     - The chains are reordered leaf by leaf after the tree (4,164 links between leaves remain on cts-8), and shift hold is repaired in the ECO stage.
     - shift hold in the ECO stage and the sign-off run of route-9


Examined and not taken
----------------------

- The 470-ps core outputs were said to fail at the 350-ps insertion delay. Port budgets count from the mean clock arrival at the port registers, so insertion delay does not consume them; the ports have about 440 ps, provided the port registers stay within the skew window of the mean.

Risks noted
-----------

- The two-slice boundary chain with the bypass loop and the rotate-amount path are the tightest stages at the slow corner.
- Insertion delay is met only with clock trunks on M6 and M7 and a clock wire model of the real layer.
- IR drop stays low only with the supply pins as area pins on the top straps.
