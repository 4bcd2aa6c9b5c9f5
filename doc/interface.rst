Vivianite-RXE interface
=======================

Vivianite-RXE receives the in-order TCP payload of up to 256 NVMe/TCP connections from the TCP offload engine (TOE), finds the PDUs in it and checks them, and writes H2CData and in-capsule data byte-exact into page-aligned host buffers through the DMA engine. Command capsules go to the command processor, and every PDU ends in an event. Firmware sets up connections, transfer tags and free pages over AXI4-Lite.

This note gives what is seen at the ports and in the registers, fully enough to verify the block from. The plan (*Vivianite-RXE plan*) gives the structure and the budgets.

Ports
-----

Every port is registered at the block edge. The ready inputs of the sending ports (``dma_ready``, ``cap_ready``, ``evt_ready``, ``axil_bready``, ``axil_rready``) act in the same cycle, so a port can transfer on every edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0625 GHz (941.176 ps)
   * - ``scan_clk``
     - in
     -
     - tester clock, 100 MHz, used only when ``test_mode`` is 1
   * - ``div_sync``
     - in
     - core_clk
     - divider restart pulse from the chip (see Clocks)
   * - ``core_rst_n``, ``div2_rst_n``, ``div4_rst_n``
     - in
     - async
     - active-low resets of the core, div2 and div4 domains
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - 0 in functional mode; both 1 in scan shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - 16 scan chains
   * - ``toe_valid``, ``toe_ready``
     - in, out
     - core_clk
     - input beat handshake; a beat is accepted at an edge where both are 1
   * - ``toe_conn[7:0]``
     - in
     - core_clk
     - connection of the beat
   * - ``toe_bytes[5:0]``
     - in
     - core_clk
     - number of valid bytes, 1 to 32
   * - ``toe_data[255:0]``
     - in
     - core_clk
     - valid bytes in lanes 0 to ``toe_bytes``-1; byte k of the beat is ``toe_data[8k+7:8k]``
   * - ``dma_valid``, ``dma_ready``
     - out, in
     - div4_clk
     - host write handshake; a line is accepted at a div4 edge where both are 1
   * - ``dma_addr[63:0]``
     - out
     - div4_clk
     - host address of the 128-byte line, bits 6 to 0 zero
   * - ``dma_be[127:0]``
     - out
     - div4_clk
     - byte enables; bit i enables byte i of the line
   * - ``dma_data[1023:0]``
     - out
     - div4_clk
     - byte i of the line is ``dma_data[8i+7:8i]``
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - div2_clk
     - AXI4-Lite slave, 16-bit address, 32-bit data, ``axil_wstrb[3:0]``, ``axil_bresp[1:0]``, ``axil_rresp[1:0]``; no PROT signals
   * - ``cap_valid``, ``cap_ready``
     - out, in
     - core_clk
     - capsule word handshake
   * - ``cap_data[63:0]``, ``cap_last``, ``cap_conn[7:0]``
     - out
     - core_clk
     - capsule word, last word flag, connection
   * - ``evt_valid``, ``evt_ready``, ``evt_data[63:0]``
     - out, in, out
     - core_clk
     - event handshake and event word
   * - ``phase_div2``, ``phase_div4``
     - out
     - core_clk
     - 1 in the core cycle that ends on a rising edge of the divided clock

A valid output holds its value until it is accepted. The block never drops ``dma_valid``, ``cap_valid``, ``evt_valid``, ``axil_bvalid`` or ``axil_rvalid`` before acceptance, except when the domain that owns the port is reset.

Clocks
------

``div2_clk`` and ``div4_clk`` are made in the block from ``core_clk`` by a two-bit count. Both divided clocks rise at the same core edges every fourth cycle, and ``div2_clk`` rises again two core cycles later. The count has no reset. It is set by ``div_sync`` alone:

- ``div_sync`` is registered at the pin. Let P be the core edge at which that register captures 1.
- Both divided clocks rise together at edge P+5. Between P+2 and P+4 neither rises, unless the divider was already in phase: a divided clock that is low stays low. No high or low phase is ever shorter than normal.
- A divider that was already in phase (both clocks rising at P+1) is not disturbed.
- The chip pulses ``div_sync`` at least once after power-up; until then the phase of the divided clocks is unknown, and in simulation their value is unknown.

``phase_div2`` and ``phase_div4`` are 1 in the core cycle that ends on a rising edge of ``div2_clk`` and ``div4_clk``, so a neighbour on ``core_clk`` can sample the DMA and AXI4-Lite ports on the right edge.

In scan shift (``test_mode`` = 1) all three clock trees run from ``scan_clk`` and the dividers are bypassed. ``test_mode`` changes only while the clocks are stopped. The tester holds the three resets inactive during scan shift, and no output other than ``scan_out`` has a defined value then.

Input stream
------------

The TOE delivers each connection's byte stream in order. A connection's stream is the concatenation of the valid bytes of its beats; a beat can hold any number of bytes from 1 to 32, and beats of different connections interleave freely. A PDU may start at any byte and span any number of beats.

``toe_ready`` is 0 while the core domain is in reset and during the context sweep after it. It is also 0 for a cycle or more when the block must wait, for example for a free staging line, a free event or capsule entry, enough free pages, a firmware access to an SRAM, or a second pass over a beat. With 4 KiB H2CData PDUs on 16 connections in runs of 16 beats or more, at least 97% of the cycles with ``toe_valid`` high accept a beat.

Connections
-----------

Each connection has a context entry (see Registers) whose state field decides what happens to its bytes:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - state
     - name
     - bytes of the connection
   * - 0
     - closed
     - dropped with no event
   * - 1
     - expecting ICReq
     - the first PDU must be an ICReq; after it, the state becomes running
   * - 2
     - running
     - CapsuleCmd, H2CData and H2CTermReq are accepted
   * - 3
     - stopped
     - dropped with no event; set by the block after a fatal error or an H2CTermReq

Firmware opens a connection by writing its entry with state 1, the digest enables 0 and all internal bits 0. After the ICReq event it may enable header and data digests by reading the entry, setting bits 2 and 3, and writing the whole entry back before it answers the ICReq, so that no byte of the connection is in flight. Any write of the entry with internal bits 0 puts the connection at a PDU start with no saved bytes. Inside a PDU such a write drops the payload bytes that have not yet left in a chunk, and the cut PDU has no event. Every context write, whatever its internal bits, closes the connection's open line. The write is answered only after that line, if there is one, has been closed and every line closed up to then, that line included, has been accepted at the DMA port, so with ``dma_ready`` low the answer waits. No byte of a PDU that the write cuts reaches the host after the answer, and firmware may reuse that PDU's buffer once the write is answered. A write that brings back the internal bits last read from the entry returns the connection to the point of that read, with the state and digest enables that it writes. This is defined while the bytes since the read leave the saved header bytes as they were: no byte of the connection has been accepted since, or a write with internal bits 0 came after the read with no byte of the connection between them, and the bytes after that write repeat the start of the saved header and write no payload. When the read fell inside a PDU, the write must also keep the digest enables that were read, because the PDU's length checks may already rest on them. Any other write whose internal bits are not 0 has no defined outcome.

Firmware writes a context entry only while the connection is closed or stopped, or between the ICReq event and its ICResp, when the host sends nothing on the connection (the NVMe/TCP rule). The write then never meets a PDU in progress. A write at any other time still lands as section Requests that meet describes, and the bytes that follow it are parsed from the state that it wrote.

PDUs
----

The block handles the host-to-controller PDUs of NVMe/TCP. All fields are little endian. The common header is PDU type (byte 0), FLAGS (byte 1, HDGSTF bit 0, DDGSTF bit 1, LAST_PDU bit 2), HLEN (byte 2), PDO (byte 3) and PLEN (bytes 4 to 7). PLEN counts the whole PDU and is at most 65,535 bytes; a larger PLEN is a length error.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - PDU
     - type
     - checks and handling
   * - ICReq
     - 0x00
     - HLEN 128, PLEN 128; digests never present, FLAGS and PDO ignored. PFV (bytes 8 to 9), HPDA (byte 10), DGST (byte 11) and MAXR2T (bytes 12 to 15) go out in two events; the other bytes are dropped. Allowed only in state 1.
   * - H2CTermReq
     - 0x02
     - HLEN 24, PLEN 24 to 152; digests never present, FLAGS and PDO ignored. FES (bytes 8 to 9) and FEI (bytes 10 to 13) go out in an event, the data is dropped, and the connection is stopped.
   * - CapsuleCmd
     - 0x04
     - HLEN 72; HDGSTF equal to the header digest enable. Without data: PDO 0, DDGSTF 0 and PLEN = 72 + 4·HDGSTF. With data: DDGSTF equal to the data digest enable, PDO at least 72 + 4·HDGSTF, data length PLEN − PDO − 4·DDGSTF from 1 to 4096. The SQE (bytes 8 to 71) goes out on the capsule port. In-capsule data is written to offset 0 of a page from the free-page queue.
   * - H2CData
     - 0x06
     - HLEN 24; HDGSTF and DDGSTF equal to the digest enables; PDO at least 24 + 4·HDGSTF; DATAL (bytes 16 to 19) equal to PLEN − PDO − 4·DDGSTF and at least 1. CCCID (bytes 8 to 9), TTAG (bytes 10 to 11) and DATAO (bytes 12 to 15) select the buffer. The data is written at tag base + DATAO.

A CapsuleCmd carries in-capsule data exactly when its PDO is not 0. An H2CTermReq ends in its event (code 3) at its last byte, and the connection is then stopped with no further event.

The header digest, when present, is the CRC32C of the HLEN header bytes and follows them. Bytes between the header (and its digest) and PDO are padding and are dropped. The data digest, when present, is the CRC32C of the data bytes and follows them. CRC32C uses the Castagnoli polynomial 0x1EDC6F41, reflected, with initial value and final XOR 0xFFFFFFFF, and is sent little endian.

A PDU's header is acted on only when the whole header and its digest have arrived and the digest matches: until then no tag is read or changed, no capsule is delivered, no page is taken and no payload byte is written. The checks run in this order, and the first that fails decides the status: type and connection state, the length fields and digest flags, the header digest, then (H2CData) the transfer tag and (CapsuleCmd) the data length. A type byte other than 0x00, 0x02, 0x04 and 0x06 is status 4 in state 1 as in state 2.

H2CData tag checks, with the tag entry read when the header is acted on:

- TTAG below 256, the entry valid, and its owner equal to the connection; else status 6.
- DATAO equal to the entry's progress, and progress + DATAL at most the entry's length; else status 7.
- When both pass, progress becomes progress + DATAL at once, so the next PDU of the transfer is checked against the new value.

A check is made once the bytes that decide it have arrived: type and state at byte 0, the common-header length rules at byte 7, DATAL at byte 19, and the header digest, tag and capsule data length at the end of the header and its digest. The block may raise the error at any beat from the one holding the deciding byte to the one that ends the header and its digest, and the error event takes its place in the event order there.

A PDU that fails a check other than the data digest is fatal. Nothing of it is written (no tag change, no capsule, no host byte), the block sends one error event, the connection's state becomes stopped, and the rest of its bytes are dropped. A data digest mismatch is not fatal: the data has already been written, the PDU's event carries status 1, and the connection goes on.

Host writes
-----------

Payload bytes are written as 128-byte lines. Each DMA transfer carries one line with a contiguous range of enabled bytes. Every payload byte of a PDU that passed its header checks is written exactly once, at its host address, and no byte outside the payload is enabled. The ``dma_data`` bytes whose enable is 0 carry no defined value. A host line can take more than one transfer, with disjoint byte enables: a line is closed when it is full, when its PDU's data ends (at the last payload byte, before any data digest), when its connection's context entry is written (section Connections), and when the open-line table (16 entries) needs room for another connection, in which case the oldest open line is closed as it stands. Payload enters a line in host-aligned 32-byte words. The bytes short of a word wait with the connection until the word fills or the data ends, so a line closed as it stands holds the whole words written so far. Because host buffers are page aligned and lines never cross a page, no transfer crosses a 4 KiB page.

Order: the lines of one PDU are sent in address order, and every line of a PDU is sent before any line of the next PDU of the same connection. Lines of different connections interleave in the order the block closes them.

With ``dma_ready`` held high, the last line of a PDU is accepted at most 20 core cycles after the edge that accepts the PDU's last beat. This holds when, from the edge that accepts the end of the PDU's header until its last line is accepted, the DMA port carries no line of another PDU, no firmware access to a context or tag entry is open (accepted and not yet answered) and no SQE waits (section Capsule port), and ``toe_ready`` stays 1 from the edge that accepts the PDU's last beat until then. A PDU that ends in a later pass over its last beat takes a cycle more for each pass before that one.

Capsule port
------------

Each accepted CapsuleCmd sends nine words on the capsule port, in the order in which the SQEs completed: words 0 to 7 carry SQE bytes 0 to 63 (word k holds bytes 8k to 8k+7, byte 8k in bits 7 to 0), and word 8 carries the 64-bit page address of the in-capsule data, or 0 when there is none. ``cap_last`` is 1 with word 8, and ``cap_conn`` holds the connection on all nine words. The capsule SRAM takes one SQE in ten cycles. An SQE is taken at the third edge after the edge that accepts the end of its CapsuleCmd's header (with its digest), or ten cycles after the SQE before it if that is later, when nothing else stalls the input. Until then it waits at the parse stage, and every beat behind it waits too, whatever its connection. The capsule leaves when its SQE and header digest have been checked, which can be before its in-capsule data arrives. The command processor must therefore not start a command that has in-capsule data until the CapsuleCmd event with status 0 for that connection and command ID has arrived. The capsule buffer holds 32 capsules. The input waits while more than 24 are held, since the beats already accepted can still complete up to eight. The words of one capsule may be separated by idle cycles, and consecutive capsules by up to two, or by up to ten while an SQE is being stored.

Free pages
----------

In-capsule data needs a page from the free-page queue (16 entries), which firmware fills through the PAGE registers. The input stalls unless the queue holds enough unclaimed pages for every CapsuleCmd that the beats already accepted could start; since one beat can start at most one CapsuleCmd, the block accepts a beat only while the queue holds more unclaimed pages than there are accepted beats ahead of the page stage (four beats at most). Firmware should keep at least four pages in the queue: with fewer the input slows down, and with none it stops. Because a beat waits for pages before it is accepted, a firmware access to a context or tag entry never waits behind a beat that waits for a page.

Events
------

Every PDU ends in one event (an ICReq in two). Events leave in the order in which their PDUs ended. Counting the edge that accepts the PDU's last beat as edge 0, the event is accepted at edge 24 (``evt_valid`` from edge 23). It leaves later when the event port is busy, when a line closed up to the PDU's end has not yet been accepted on the DMA port, when the input stalled between accepting the last beat and parsing it, or one cycle later for each pass over the last beat before the one in which the PDU ends. An event never leaves before every line closed up to its PDU's end has been accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 3:0
     - code
     - 1 ICReq, 2 ICReq MAXR2T, 3 H2CTermReq, 4 CapsuleCmd, 5 H2CData, 6 connection stopped
   * - 7:4
     - status
     - 0 good, 1 data digest mismatch, 2 header digest mismatch, 3 length fields or digest flags wrong, 4 unknown PDU type, 5 PDU not allowed in the connection's state, 6 transfer tag invalid or owned by another connection, 7 DATAO or DATAL outside the tag's progress and length, 8 in-capsule data over 4096 bytes
   * - 15:8
     - connection
     -
   * - 63:16
     - fields
     - by code, below; unused bits are 0

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - code
     - fields
   * - 1 ICReq
     - PFV in 31:16, HPDA in 39:32, DGST in 47:40
   * - 2 ICReq MAXR2T
     - MAXR2T in 47:16; follows code 1 at once
   * - 3 H2CTermReq
     - FES in 31:16, FEI in 63:32
   * - 4 CapsuleCmd
     - command ID (SQE bytes 2 to 3) in 31:16, in-capsule data length (0 to 4096) in 44:32
   * - 5 H2CData
     - CCCID in 31:16, TTAG in 47:32, LAST_PDU in 48, transfer complete (progress equal to length after this PDU) in 49
   * - 6 connection stopped
     - PDU type byte in 23:16; status gives the reason (2 to 8)

The event queue holds 32 events; the input waits while it could overflow.

Registers
---------

The AXI4-Lite slave decodes a 16-bit byte address; bits 1 to 0 are ignored. Unmapped addresses answer DECERR (3), reads of them return 0, and writes to them change nothing. Read-only registers ignore writes and answer OKAY. Write-only registers read as 0 with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x52584501
   * - 0x0004
     - STATUS
     - RO
     - bit 0: sweep active, 1 from the first core edge of a core reset until the sweep after it ends (a read in the first core cycle of the reset can still return 0); bits 12:8: pages in the free-page queue (0 to 16). A page leaves the count when the checked SQE of its CapsuleCmd takes a capsule slot.
   * - 0x0008
     - PAGE_LO
     - WO
     - page address bits 31:12 in bits 31:12; bits 11:0 ignored
   * - 0x000C
     - PAGE_HI
     - WO
     - page address bits 63:32; the write pushes {PAGE_HI, PAGE_LO} into the free-page queue, or answers SLVERR (2) and changes nothing when the queue is full. PAGE_LO and PAGE_HI keep their contents after a push and are 0 after a div2 reset.
   * - 0x1000 + 16n + 4w
     - CTX[n]
     - RW
     - word w (0 to 3) of the context entry of connection n
   * - 0x2000 + 16n + 4w
     - TAG[n]
     - RW
     - word w of transfer tag n

Writes honour ``axil_wstrb``. The context and tag windows hold 128-bit entries in single-port SRAMs without write masks, so the block moves whole entries:

- A write to word 0, 1 or 2 of either window goes into a 128-bit write holding register, shared by both windows, and answers OKAY without a core request. The holding register keeps its contents after a commit and is 0 after a div2 reset.
- A write to word 3 completes the holding register and commits all 128 bits to entry n of that window. Its response comes after the entry has been written, and for a context entry also after the lines that section Connections names have been accepted.
- A read of word 0 loads a snapshot of the entry and returns word 0. A read of word 1, 2 or 3 returns that word of the snapshot at once, whatever n it names. There is one snapshot for both windows, and it is 0 after a div2 reset.
- A read or commit first drains the entry: the input stalls until no copy of the entry is in flight in the pipeline, then the SRAM access takes place, and the next beat of that connection reads the new entry. A tag commit likewise waits until no header access to that tag is in flight. A request reaches the core one core cycle after the div2 edge that follows the port's acceptance of the access. An access is served within 16 core cycles of reaching the core when the entry is not in use and no SQE waits meanwhile (section Capsule port), and as soon as the entry has drained otherwise. A context entry is in use when, in the cycle that the request reaches the core, the pipeline or the write-back buffer holds a copy of it or a beat of its connection, or when a beat accepted before the request belongs to that connection. A tag entry is in use when, in that cycle, a header lookup of it is in flight or a beat in the pipeline completes an H2CData header naming it, or when a beat accepted before the request does.
- During a core reset and the sweep after it, window accesses wait and are served once the sweep ends. Register accesses do not wait for the sweep, but the slave accepts no access while another is open, so a register access presented while a window access waits for the sweep is accepted and served after it.

A transfer takes place only at a ``div2_clk`` edge where valid and ready are both high. A write or read whose valid falls before that edge, as when the master is reset together with the div2 domain, is not taken and changes nothing. Writes and reads are served one at a time, in the order of their acceptance on the AXI4-Lite port; a write and a read that arrive together are taken write first. The write address and write data are accepted at the same edge. An idle slave raises the ready at the second ``div2_clk`` edge after the valid (for a write, both valids) is first driven and takes the transfer at the third. The block acts on an accepted write or read at the ``div2_clk`` edge after the handshake. An access that needs no core request (any but a commit, a PAGE_HI write or a read of word 0 of a window) therefore has its response valid from the fourth ``div2_clk`` edge after the valid is first driven. A write to word 3 also updates word 3 of the holding register.

Context entry (firmware view; word 0 is bits 31:0 of the entry):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - 1:0
     - state: 0 closed, 1 expecting ICReq, 2 running, 3 stopped
   * - 2
     - header digest enable
   * - 3
     - data digest enable
   * - 127:4
     - internal PDU state; 0 means at a PDU start with no saved bytes

Tag entry:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - word
     - field
   * - 0
     - progress: bytes of the transfer accepted so far
   * - 1
     - length of the buffer in bytes
   * - 2
     - bits 31:12 base bits 31:12; bits 11:4 owning connection; bit 0 valid; other bits 0
   * - 3
     - base bits 63:32

Firmware arms a tag by writing it with progress 0, its length, base, owner and valid. The block advances progress at each H2CData header that passes its checks. A firmware write to a tag takes effect at the next header for that tag. A PDU whose header has already been acted on completes with the entry it read, and its data goes to that entry's buffer. Firmware that invalidates or rewrites a tag therefore reuses the old buffer only after the H2CData event that completes the transfer (bit 49), an event that stops the owner connection (code 3 or 6), or the answer to a context write that cuts the owner connection's PDU.

Resets
------

Each domain has its own asynchronous, active-low reset, which acts on rising edges of the domain's clock. A reset takes effect at the third edge after its pin falls, so a port of the domain can still transfer at that edge and before it. The domain runs again from the fifth edge after the pin rises. Each can be asserted alone; all three are asserted together at power-up, with ``div_sync`` pulsed while or after they are.

Core reset (``core_rst_n``):

- The pipeline, staging, open lines, line queue, event queue, capsule buffer and free-page queue are cleared. ``toe_ready`` is 0.
- A capsule or event already on its port is finished first: the remaining words of the capsule in flight, and the event in the output register, are sent when the port accepts them. Then the port stays idle until the reset ends. A capsule is on its port once its word 0 is in the output register.
- A PAGE_HI write during a core reset answers SLVERR and pushes nothing.
- A line in the DMA output register belongs to the div4 domain and is sent as usual. The reset core does not count its acceptance. A line offered in the core cycle before the reset reaches the staging unit is also loaded and sent, uncounted, so up to two lines closed before the reset can be written after it, each once.
- After release, the block sweeps all 256 context entries and all 256 tag entries to 0, one a cycle. ``toe_ready`` stays 0 and window accesses wait until the sweep ends, which STATUS bit 0 shows.

Div2 reset (``div2_rst_n``):

- The AXI4-Lite transaction in flight is abandoned and its response is never sent; ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are 0 during the reset. The holding register and the snapshot are cleared.
- A request of the abandoned transaction that has reached the core is cancelled and its completion is dropped. The core sees the cancellation one core cycle after the div2 edge at which the reset takes effect, and an access issued in that cycle still takes the SRAM. A commit that had reached the SRAM lands whole; otherwise it does not land at all. A page push that had reached the core stays in the queue, although its response is lost.
- The pipeline keeps running, since all the state that it reads is in the core domain.

Div4 reset (``div4_rst_n``):

- ``dma_valid`` is 0 during the reset. A line that was waiting in the output register is not lost: a line leaves staging only when the DMA port accepts it, so the same line is sent again after the reset ends.
- While the port is held, staging fills and the input waits.

When all three are asserted together, as at power-up, every port is cleared at once, a capsule or event on it included, so the command processor and the event consumer are reset with the block.

An access in the first cycle after any reset ends is served normally (for window accesses after a core reset, once the sweep ends).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - a context entry, between the pipeline and firmware
     - the firmware access waits until the entry has drained; beats accepted before the request reaches the core see the old entry, and beats of that connection after it see the firmware's entry
   * - a tag entry, between H2CData headers and firmware
     - a header in a beat accepted before the commit reaches the core uses the old entry and its progress update lands before the commit; a later header uses the committed entry
   * - two H2CData headers for one tag in one beat or back to back
     - the second is checked against the progress that the first wrote
   * - the context and header/tail SRAMs
     - the pipeline reads first and write-backs take free cycles, and a firmware access is served within the time that section Registers gives
   * - the tag SRAM
     - an H2CData header holds the port for three cycles from its lookup, so the next header is acted on three cycles later at the earliest. A header that would complete sooner waits for another pass over its beat, which stalls the input for one cycle. A firmware access waits until no lookup holds the port.
   * - a staging bank, between a chunk write and the line read for the DMA port
     - the line read goes first; the chunk waits in the bank's write buffer
   * - capsule slots
     - taken only by a complete, checked SQE, in the order the SQEs complete
   * - the free-page queue, between a firmware push and a capsule taking a page
     - both happen in the same cycle; a push to a full queue is refused with SLVERR
   * - the event port, between events of several connections
     - events leave in the order their PDUs ended
