Protocol models
===============

Two protocols of the block are model-checked in Murphi. The first is the sequence of PDUs and firmware actions on a connection, where a message that the connection's state does not expect must end in exactly the specified error. The second is the context pipeline, which reads a connection's state at the parse stage and writes it back up to three cycles later, while other connections and firmware use the same SRAMs. Both models work at two connections and two tags, the smallest size at which requests collide.

The checker is rumur from the Debian package ``rumur``. Each run is turned into C, compiled with ``-O2 -mcx16`` and run with two threads. The runs are not part of CI.

.. code-block:: sh

   make -C model tools        # installs rumur with apt-get when it is missing (as root)
   make model                 # every run, each stopped after 300 s
   make -C model faults       # every planted fault must be reported by its check

Logs, generated C and the fault variants go to ``build/model/``.

PDU sequence model
------------------

``model/pdu_sequence.m`` follows the Vivianite-RXE interface, sections Connections, PDUs, Host writes, Free pages and Events. It holds:

- per connection, the state (closed, expecting ICReq, running, stopped), one enable for both digests, and the PDU in progress;
- two transfer tags with valid, owner and progress, each armed with a buffer of one H2CData;
- a free-page queue of one page, a DMA port that holds one host write, and an event queue of two events;
- the firmware actions: open a connection, answer the ICReq and set the digests, arm a tag, invalidate a tag, push a page.

A PDU arrives in up to four steps: the first bytes (type and length fields), the header end with its digest, the data, and the PDU end with the data digest. The host may send any of ICReq, H2CTermReq, CapsuleCmd with or without data, H2CData and an unknown type in any state, with wrong length fields, a failing header or data digest, a tag of another connection, a DATAO outside the progress, or in-capsule data over 4096 bytes. An error decided from the first bytes is raised either there or at the header end, since the specification allows both. A write waits on the DMA port, and an event waits until every write queued before it has been accepted.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - property
   * - a PDU gave more events than specified, a PDU ended without its events
     - every PDU gives exactly its events: two for an accepted ICReq, none for a PDU of a stopped connection, one otherwise, so an unexpected message gives one error event
   * - an event left after the stop event of its connection
     - events of a connection leave in order, and nothing follows its stop
   * - a stopped connection has no PDU acted on (invariant)
     - a fatal error or H2CTermReq stops the connection at once
   * - a host write after a fatal error
     - no write follows a failed check
   * - a buffer unit written twice
     - tag progress moves forward, so every unit is written once
   * - a host write into another connection's buffer
     - tag ownership
   * - a buffer was released while a PDU can still write into it
     - firmware reuses a buffer only when no PDU acted on with its entry is left
   * - a capsule left before its header digest passed
     - the SQE leaves only after its header digest matched
   * - an event left before its data
     - the CapsuleCmd and H2CData events come after their host writes
   * - event queue overflow
     - the input waits while the event queue could overflow
   * - rumur deadlock check, and the liveness property "every connection can return to a PDU boundary with the ports empty"
     - no state is stuck, and no connection is stuck while others move

The model leaves out byte positions, beats and the pipeline timing, which the context pipeline model covers. It also leaves out PLEN values (a wrong length is one choice), separate header and data digest enables, capsule slots, ICReq and H2CTermReq field values, resets, and the free-page claim per accepted beat: a capsule with data waits for a page at its header end, while the block holds the whole input.

Context pipeline model
----------------------

``model/context_pipeline.m`` follows ``rxe_ingress``, ``rxe_pipe`` and ``rxe_tag`` edge by edge, with the stalls and forwarding paths that the plan gives in section Context pipeline and no others. It holds:

- stage 1 with its SRAM read, made either at stage 1 or ahead for the beat about to enter it;
- the parse stage (stage 2) and its open context (slot 0), stages 3 to 5, the save register that writes the header bytes of the stage-3 pass, the residue register at the merge, and the write-back buffer (two entries);
- the context and header/tail SRAMs as one row per connection, and the tag SRAM port with a lookup in the edge-3, edge-4 and edge-5 registers: the read at edge 4, the read again at edge 5 and the progress write at edge 6, which holds the port whether or not the checks passed. A tag window access waits until all three registers are empty;
- passes of four kinds: header bytes, a pass that completes an H2CData header, data, and a data end. A pass ends where a header ends, so a beat takes up to three passes (a data end, the next header, its first data). A header that would complete while a lookup sits in the edge-3 or edge-4 register is held one byte short and completes in the next pass, and a pass that completes a header always reports bytes left over in the early estimate that lets stage 1 move;
- a fatal error at the late stage of a pass that completes a header, which stops the connection;
- context and tag window requests with the fence, the stage-1 hold, the drain, the flush of the open context, the write-back of the requested entry first, the 8-cycle rule, and the withdrawal of a request by a div2 reset;
- up to three beats in the input register and the skid buffer when a request arrives, which pass stage 1 before the access.

Values are not held. Every stored copy of a field carries one bit that is set when a newer value exists elsewhere. A production sets that bit in every other copy of the field, and every consumer checks that its copy is clear. The fields follow the RTL. The early fields (state and offsets) are written by the parse at edge 3. The saved header bytes go into the save register at edge 3 and land at edge 4 in the slot that the parse edge chose (the open context, or the buffer entry that edge pushed it into), before the moves of edge 4, and the parse stage sees them through the bypass meanwhile. Every pass loads the save register, as in the RTL, with an empty byte mask where it saves no header byte, so the model checks the landing of every pass. The CRC state is produced by the digest engine at edge 4 and written back at edge 5, and the residue and pointer are written at edge 5. A payload pass reads the residue at stage 3, from the buffer entry that holds its connection or else from the open context, and the copy in the merge register is used at stage 4 unless the edge-5 register replaces it. A production at edge 4 marks that copy stale, like any other. Where the stage-4 connection lives (open, in a buffer entry, with a beat at stage 1) is worked out at edge 4 from the slot contents before it, with the RTL's terms, and the pointer read and the edge-5 target come from these flags and the edge-5 moves. The input offers any beat of any connection in any cycle, and a beat that stage 1 cannot take is dropped, which covers every behaviour of the skid buffer and ``toe_ready``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - property
   * - the parse used a stale early field, the parse used stale header bytes, the digest used a stale CRC state, the merge used a stale residue, the host address used a stale pointer
     - data: every pass sees the newest state of its connection
   * - header bytes landed in another connection
     - ownership: the save register writes only into the context of its own connection
   * - the parse stage found no context, the residue read found no context, a late field found no context
     - data: the context is open or buffered wherever a pass needs it
   * - a write-back undid a newer write
     - ownership: a write-back never undoes a window write or a later value
   * - a connection lives in at most one slot (invariant)
     - order: one live copy, so the writes of an entry land in order
   * - two tag accesses in one cycle
     - the single tag port: the three cycles of every lookup and every firmware access take the port alone, with no forwarding path
   * - a stopped connection has no live pass after the stop (invariant)
     - no pass goes on after a fatal error
   * - an eviction found no free entry
     - stage 1 waits for write-back room
   * - a window access waited too long
     - an access to an entry not in use takes its SRAM cycle within 16 cycles of the request
   * - a window access to an entry in use waited too long
     - an access to an entry in use takes its SRAM cycle within 32 cycles of the request, a bound of the model since the specification gives none
   * - a beat waited too long at stage 1
     - with no window request open, a beat waits fewer than 8 cycles at stage 1
   * - rumur deadlock check
     - no stuck state

When an entry counts as in use is defined in the Vivianite-RXE interface, section Registers.

Cover properties show that the runs reach the patterns A A B A A and A A B B A A at the parse stage, forwarding from the digest engine and the edge-5 registers, header bytes that reach the parse stage through the bypass, land in the write-back buffer, or land in a context that leaves or enters slot 0 at the same edge, swaps from the write-back buffer, headers held one byte short behind a lookup, residue reads from the write-back buffer, urgent write-backs, flushes, beats ahead of a request, accesses that wait for a cycle with no read and urgent ones that take it, fatal errors that silence the pass behind them, and late writes that follow an eviction at the same edge or follow their connection into slot 0.

The whole model does not finish within five minutes, so ``make model`` runs it in six cut-down settings. ``SET`` adds constants to every run, for example ``make -C model MODELS=context_pipeline-tag-ahead SET="FW_LIMIT 12"``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it leaves out
   * - context_pipeline
     - window requests, and with them the second tag and the beats ahead of a request
   * - context_pipeline-tag
     - context requests, the pattern detectors, the withdrawal of a request, and beats ahead of a request in the input register and skid buffer
   * - context_pipeline-firmware
     - tag requests, the second tag, the pattern detectors, the withdrawal of a request, and beats ahead of a request in the input register and skid buffer
   * - context_pipeline-context-ahead
     - tag requests, the second tag, fatal errors, the pattern detectors, and the second and third beat in the input register and skid buffer
   * - context_pipeline-tag-ahead
     - context requests, the second tag, fatal errors and the pattern detectors
   * - context_pipeline-capacity
     - headers, tags, fatal errors and the pattern detectors. It takes three connections against one write-back entry, because two connections never fill the buffer.

Every run leaves out byte values and lengths, the SQE spacing rule, the digest engine budget, the header bytes 32 to 63 that share the residue area with the parse hold that keeps them apart, the room and page stalls, the core reset and sweep, the capsule path, and the tag check outcome, which is a free choice of fatal error.

Because the header bytes 32 to 63 and the residue are kept apart in the model, the residue read at stage 3 is checked only against the residue writes. Against the shared area it rests on the order of passes. A connection saves header bytes only before its PDU's data starts or after the data ends, and the residue lives only between those points, so no header byte lands over a residue that a later pass still reads. The bytes that land at edge 4 are those of the reading pass itself, which arrive after the read, and a payload pass saves none of bytes 32 to 63 (the second slice saves only bytes below 32 of the next header).

Results
-------

From ``make model`` with rumur 2025.02.02 on two threads (908 s in all), with the tag write at edge 6:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - pdu_sequence
     - 2,787,800
     - 20,304,273
     - 175
     - no error, every cover hit, liveness proved
   * - context_pipeline
     - 112,111
     - 979,477
     - 15
     - no error, every cover hit
   * - context_pipeline-tag
     - 1,172,785
     - 14,627,044
     - 210
     - no error, every cover hit
   * - context_pipeline-firmware
     - 1,189,595
     - 10,646,627
     - 143
     - no error, every cover hit
   * - context_pipeline-context-ahead
     - 1,209,421
     - 11,039,953
     - 153
     - no error, every cover hit
   * - context_pipeline-tag-ahead
     - 1,148,718
     - 10,278,906
     - 142
     - no error, every cover hit
   * - context_pipeline-capacity
     - 661,886
     - 5,300,458
     - 70
     - no error, every cover hit

The save register adds no states, because the pass at stage 3 already fixes its contents. Nor do the residue read at stage 3 and the location flags of the late write, which follow from the rest of the state. The edge-5 tag register and the longer hold add states to the runs with headers, most to context_pipeline-tag, which had 966,629 states with the write at edge 5. The capacity run has no headers and is unchanged. The times come from a host shared with other jobs. The PDU sequence model, which did not change, took 172, 212 and 175 s in three runs, so the times can vary by about a fifth with the host's load. The runs are cut down so that each takes under five minutes on two threads: the window requests, which make up most of the state space, are split off from the data paths, and the runs that combine fatal errors with window requests leave out the withdrawal of a request.

From ``make -C model faults``, every planted fault was reported by its check. Fault 15 of context_pipeline runs on one thread, because its stale copy can also be written back before it is parsed, and two threads can meet that error first.

.. list-table::
   :header-rows: 1
   :widths: 22 38 25 15

   * - run and fault
     - fault
     - reported by
     - bench test (run models)
   * - pdu_sequence 1
     - the buffer of an invalidated tag is reused at once
     - a buffer was released while a PDU can still write into it
     - ``invalidated_tag_reuse``
   * - pdu_sequence 2
     - the SQE leaves before the header digest compare
     - a capsule left before its header digest passed
     - ``capsule_header_digest``
   * - pdu_sequence 3
     - an error event overtakes the queued events
     - an event left after the stop event of its connection
     - ``error_event_order``
   * - pdu_sequence 4
     - events do not wait for host writes
     - an event left before its data
     - ``event_after_data``
   * - pdu_sequence 5
     - the tag owner is not checked
     - a host write into another connection's buffer
     - ``tag_owner``
   * - pdu_sequence 6
     - progress is not advanced at the header
     - a buffer unit written twice
     - ``progress_at_header``
   * - pdu_sequence 7
     - a failed PDU still writes its data
     - a host write after a fatal error
     - ``failed_pdu_write``
   * - pdu_sequence 8
     - H2CTermReq also gives a stop event
     - a PDU gave more events than specified
     - ``term_req_events``
   * - pdu_sequence 9
     - the ICReq MAXR2T event is lost
     - a PDU ended without its events
     - ``icreq_events``
   * - pdu_sequence 10
     - a fatal error does not drop the rest of the PDU
     - a stopped connection has no PDU acted on
     - ``fatal_error_drop``
   * - pdu_sequence 11
     - the header end does not wait for room for two events
     - event queue overflow
     - ``event_queue_full``
   * - pdu_sequence 12
     - line acceptance does not release waiting events
     - deadlock
     - ``event_line_release``
   * - pdu_sequence 13
     - the header end waits for one event entry too many (run without the deadlock check)
     - every connection can return to a PDU boundary
     - ``event_room_liveness``
   * - context_pipeline 1
     - no bypass from the write-back buffer
     - a connection lives in at most one slot
     - ``writeback_bypass``
   * - context_pipeline-firmware 2
     - the drain does not wait for the write-back buffer
     - a write-back undid a newer write
     - ``drain_writeback``
   * - context_pipeline 3
     - a late write goes to the slot that held the context before the edge's moves
     - a late field found no context
     - ``late_write_slot``
   * - context_pipeline 4
     - no residue from the edge-5 register
     - the merge used a stale residue
     - ``residue_forward``
   * - context_pipeline 5
     - no CRC state from the digest engine or the edge-5 register
     - the digest used a stale CRC state
     - ``crc_forward``
   * - context_pipeline 6
     - no spacing between tag lookups, with the early estimate made exact for passes that complete a header
     - two tag accesses in one cycle
     - ``tag_lookup_spacing``
   * - context_pipeline-tag 7
     - a tag access does not wait for the fence and the lookups in flight
     - two tag accesses in one cycle
     - ``tag_access_fence``
   * - context_pipeline 8
     - a fatal error does not silence the passes behind it
     - a stopped connection has no live pass after the stop
     - ``fatal_error_silence``
   * - context_pipeline-firmware 9
     - the buffered context of a held beat is not written back during an access
     - a window access to an entry in use waited too long
     - ``held_beat_writeback``
   * - context_pipeline 11
     - the pointer write is skipped like the residue write
     - the host address used a stale pointer
     - ``pointer_forward``
   * - context_pipeline-tag 12
     - the hold of the tag unit is not released after the access
     - a beat waited too long at stage 1
     - ``tag_hold_release``
   * - context_pipeline-capacity 13
     - stage 1 does not wait for a free write-back entry
     - an eviction found no free entry
     - ``writeback_room``
   * - context_pipeline-firmware 14
     - the open context is flushed while the parse stage holds a beat
     - the parse stage found no context
     - ``open_context_flush``
   * - context_pipeline 15
     - an eviction takes the open context without the parse result of that edge
     - the parse used a stale early field
     - ``eviction_parse_result``
   * - context_pipeline 16
     - no bypass from the save register to the parse stage
     - the parse used stale header bytes
     - ``save_bypass``
   * - context_pipeline 17
     - the save register writes only the open context, not a write-back entry
     - the parse used stale header bytes
     - ``save_to_buffer``
   * - context_pipeline 18
     - the save register writes the open context even after a connection change at the save edge
     - header bytes landed in another connection
     - ``save_after_switch``
   * - context_pipeline 19
     - the pass ahead writes its residue instead of skipping it, and the merge takes no residue from the edge-5 register
     - the merge used a stale residue
     - ``residue_skip``
   * - context_pipeline 20
     - the residue is read at stage 3 from the open context only, not from the write-back buffer
     - the residue read found no context
     - ``residue_read_buffer``
   * - context_pipeline 21
     - the flag for the late target that a beat of the connection is at stage 1 ignores the beat loaded at that edge
     - a late field found no context
     - ``late_target_load``
   * - context_pipeline-tag 22
     - a tag access waits for the lookups in the edge-3 and edge-4 registers but not for the progress write
     - two tag accesses in one cycle
     - ``tag_access_fence``
   * - context_pipeline 23
     - a header is held only while a lookup sits in the edge-3 register
     - two tag accesses in one cycle
     - ``tag_lookup_spacing``

Findings and decisions
----------------------

Neither model found a fault in the RTL, the header save at edge 4 and its bypass, the residue read at stage 3, the late-write location worked out a cycle ahead and the tag progress write at edge 6 included. Each planted fault gave a counterexample. Writing the models needed rules that the specification now states, each in one place:

- The Vivianite-RXE plan, section Context pipeline, gives the single live copy of a context, the edge at which each field is written, the target of the edge-5 write and the edge at which it is worked out, the residue read at stage 3, the source of the CRC state, the skipped residue write, the write-back hold, the passes that a fatal error discards, the spacing of tag lookups, the firmware fence with at most four beats ahead, the drain and the 8-cycle rule.
- The Vivianite-RXE interface, section Registers, says when a context or tag entry counts as in use. Below the tag entry it says that the data of a PDU whose header was acted on before a tag write still goes to the old buffer, and when firmware may reuse that buffer.
- The interface, section Connections, says when firmware may write a context entry.
- The interface, section Events, holds every event until every line closed before it has been accepted, whatever its connection.

The runs also gave these figures:

- The residue read at stage 3 depends on the edge-5 register, not on the skipped write of the pass ahead. A run of context_pipeline with the skip removed and the edge-5 register kept reported no error (107,449 states). With both removed, the read at stage 3 fails (fault 19), while the same variant with the residue read at stage 4 reported no error (107,449 states), because that read sees the write of the pass ahead in the slot. These two runs were made with the tag write at edge 5 and were not repeated.
- With four beats ahead of a request (three in the input register and skid buffer, one at stage 1), an access to an entry not in use took its SRAM cycle at most 12 cycles after the request for a context and at most 9 for a tag, inside the 16 cycles of the interface. The model has no capsule unit, so the beats ahead never wait behind an SQE there (*Vivianite-RXE interface*, section Capsule port). An access to an entry in use took it at most 20 cycles after the request for a context and 19 for a tag, one more than with the progress write at edge 5. The context run with ``SET="AHEAD 3 FW_LIMIT 13 FW_IN_USE_LIMIT 21"`` (context_pipeline-context-ahead, 3,473,923 states, about 8 minutes, too long for ``make model``) and the tag run with ``SET="FW_LIMIT 10 FW_IN_USE_LIMIT 20"`` (context_pipeline-tag-ahead, 1,148,718 states, 166 s) pass, and each limit set one lower fails. The context figures were last run with the residue read at stage 4 and the tag write at edge 5, and were not repeated. The tag figures are for one tag, since no run combines beats ahead with two tags.
- The one-byte hold acts because the progress write is at edge 6. A pass that completes a header holds stage 1 for a cycle, so the next header reaches the parse stage two cycles later at the earliest, while the lookup sits in the edge-4 register, and the cover for the hold is hit in every run with headers. A hold behind the edge-3 register alone gives two tag accesses in one cycle (fault 23), and so does an exact early estimate with no hold (fault 6).
- With no window request open, a beat waited at most 3 cycles at stage 1 at two connections, and at most 4 when it needed a free write-back entry. ``STALL_LIMIT`` 4 passed and 3 failed in context_pipeline, also with the longer tag hold, and 5 passed and 4 failed in context_pipeline-capacity, which has no headers.
