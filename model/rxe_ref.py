#!/usr/bin/env python3
import argparse
import copy
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

# CRC32C

CRC32C_REFLECTED = 0x82F63B78


def _crc32c_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ (CRC32C_REFLECTED if value & 1 else 0)
        table.append(value)
    return table


CRC32C_TABLE = _crc32c_table()


def crc32c_update(state, data):
    for byte in data:
        state = CRC32C_TABLE[(state ^ byte) & 0xFF] ^ (state >> 8)
    return state


def crc32c(data):
    return crc32c_update(0xFFFFFFFF, data) ^ 0xFFFFFFFF


def le16(data, offset):
    return int.from_bytes(data[offset:offset + 2], "little")


def le32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "little")


# PDU TYPES AND LIMITS

ICREQ = 0x00
H2C_TERM_REQ = 0x02
CAPSULE_CMD = 0x04
H2C_DATA = 0x06

HEADER_LENGTH = {ICREQ: 128, H2C_TERM_REQ: 24, CAPSULE_CMD: 72, H2C_DATA: 24}
DIGEST_TYPES = (CAPSULE_CMD, H2C_DATA)

MAX_PLEN = 65535
MAX_CAPSULE_DATA = 4096
TERM_REQ_MAX_PLEN = 152
LINE_BYTES = 128
CHUNK_BYTES = 32
OPEN_LINES = 16

# CONNECTION STATES

CLOSED = 0
EXPECTING_ICREQ = 1
RUNNING = 2
STOPPED = 3

# EVENT CODES AND STATUS

EVENT_ICREQ = 1
EVENT_MAXR2T = 2
EVENT_TERM_REQ = 3
EVENT_CAPSULE = 4
EVENT_DATA = 5
EVENT_STOPPED = 6

STATUS_GOOD = 0
STATUS_DATA_DIGEST = 1
STATUS_HEADER_DIGEST = 2
STATUS_LENGTH = 3
STATUS_TYPE = 4
STATUS_STATE = 5
STATUS_TAG = 6
STATUS_PROGRESS = 7
STATUS_CAPSULE_DATA = 8

# REGISTERS

OKAY = 0
SLVERR = 2
DECERR = 3

REG_ID = 0x0000
REG_STATUS = 0x0004
REG_PAGE_LO = 0x0008
REG_PAGE_HI = 0x000C
CTX_WINDOW = 0x1000
TAG_WINDOW = 0x2000
WINDOW_BYTES = 0x1000

ID_VALUE = 0x52584501
PAGE_QUEUE_DEPTH = 16
TAG_WORD_MASKS = (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFF1, 0xFFFFFFFF)
CTX_WORD_MASKS = (0x0000000F, 0, 0, 0)

# Bounds used to refuse stimulus whose outcome would depend on timing.
PAGE_STAGE_BEATS = 8      # beats that can still be short of the page stage
PAGE_STAGE_IDLE = 32      # idle cycles that let every accepted beat pass it
MEASURE_IDLE = 40         # idle cycles before a measured PDU

# STIMULUS RECORDS

KIND_END = 0
KIND_BEAT = 1
KIND_WRITE = 2
KIND_READ = 3
KIND_IDLE = 4
KIND_DRAIN = 5
KIND_HOLD = 6


class ModelError(Exception):
    pass


@dataclass
class Beat:
    conn: int
    data: bytes
    idle: int = 0
    measure: bool = False
    last_line: int = 0
    ahead: bool = False         # offered while the records after it run
    limit: int = 0              # core cycles within which the block must take it, 0 for none


@dataclass
class AxilWrite:
    address: int
    data: int
    strobe: int = 0xF
    response: int | None = None
    overlapped: bool = False    # the beats after it are offered while it is served
    limit: int = 0              # core cycles from acceptance to response, 0 for none
    replay: bool = False        # the word as last read from the entry; of word 0 only bits 3:0 come from data


@dataclass
class AxilRead:
    address: int
    data: int | None = None
    mask: int | None = None
    response: int | None = None
    overlapped: bool = False
    limit: int = 0


@dataclass
class Idle:
    cycles: int


@dataclass
class Drain:
    pass


@dataclass
class Hold:
    cycles: int                 # the port's ready low for this long, while the records after it run
    port: int = 0               # 0 dma_ready, 2 evt_ready
    stall: bool = False         # the input must be waiting when the hold ends


@dataclass
class End:
    pass


@dataclass
class Event:
    word: int
    conn: int
    epoch: int
    first: int                  # earliest beat at which the block may raise it
    last: float                 # latest beat, infinite until known
    raised: int = 0             # beat at which the model raises it
    closed: int = 0             # transfers closed up to the end of that pass


@dataclass
class Body:
    pdu_type: int
    plen: int
    pdo: int
    data_end: int
    destination: int
    event_fields: int
    crc: int = 0xFFFFFFFF
    digest: bytearray = field(default_factory=bytearray)
    top_address: int | None = None
    chunk: list | None = None   # first and last host address of the unwritten chunk


@dataclass
class OpenLine:
    line: int                   # host address bits 63:7
    first: int                  # first and next byte in the line
    next: int
    age: int


def event_word(code, status, conn, fields=0):
    return code | status << 4 | conn << 8 | fields << 16


def merge_strobe(old, new, strobe):
    for lane in range(4):
        if strobe >> lane & 1:
            mask = 0xFF << 8 * lane
            old = (old & ~mask) | (new & mask)
    return old


class Connection:
    def __init__(self, index):
        self.index = index
        self.state = CLOSED
        self.header_digest = False
        self.data_digest = False
        self.window = None          # [event, bytes still to arrive]
        self.ended = None
        self.bytes_seen = 0         # bytes of the connection accepted, dropped ones too
        self.bytes_written = 0      # host bytes its PDUs wrote
        self.cut_at = None          # bytes_seen when a write put it at a PDU start inside a PDU
        self.header_since_cut = bytearray()
        self.start_pdu()

    def start_pdu(self):
        self.position = 0
        self.header = bytearray()
        self.header_beats = []
        self.header_end = 8
        self.body = None
        self.first_beat = None
        self.first_isolated = False

    def mid_pdu(self):
        return self.position > 0


class Model:
    def __init__(self):
        self.connections = [Connection(index) for index in range(256)]
        self.tags = [[0, 0, 0, 0] for _ in range(256)]
        self.pages = deque()
        self.page_lo = 0
        self.holding = [0, 0, 0, 0]
        self.holding_replay = [None] * 4   # entry whose read gave the word, for words written back
        self.snapshot = [0, 0, 0, 0]
        self.snapshot_masks = [0xFFFFFFFF] * 4
        self.context_reads = {}            # entry index: its connection as last read
        self.memory = {}
        self.capsules = []
        self.events = []
        self.beat_index = -1
        self.beat_conns = []
        self.epoch = 0
        self.quiet_cycles = MEASURE_IDLE
        self.recent_page_takes = []
        self.window_served = False
        self.expect_drain = False
        self.finished = False
        self.transfers = []
        self.open_lines = {}
        self.line_age = 0
        self.pass_chunks = []
        self.pass_close = False
        self.pass_events = []
        self.pass_break = False
        self.closed_by_beat = []
        self.holding_dma = False
        self.overlap_conn = None       # connection whose context read the beats may overtake
        self.overlap_commit = None     # connection whose context commit the beats may overtake
        self.overlap_tag = None        # tag whose access the headers may overtake
        self.held = None

    # RECORDS

    def step(self, record):
        if self.finished:
            raise ModelError("record after the end record")
        if self.held is not None and not isinstance(record, (AxilWrite, AxilRead)):
            raise ModelError("a beat offered ahead is still held: only AXI4-Lite records may follow it "
                             "until a page push")
        if isinstance(record, Beat) and record.ahead:
            if self.pages:
                raise ModelError("beat offered ahead while the free-page queue holds a page: "
                                 "the block may take it at any time")
            self.held = record
        elif isinstance(record, Beat):
            self._beat(record)
        elif isinstance(record, AxilWrite):
            self._end_overlap()
            response = self._write(record.address & 0xFFFC, record.data, record.strobe, record.replay)
            if record.overlapped:
                window = self._window(record.address & 0xFFFC)
                if window is None or window[2] != 3:
                    raise ModelError("only a commit (word 3) may overlap beats")
                if window[0] == "ctx":
                    self.overlap_commit = window[1]
                else:
                    self.overlap_tag = window[1]
            if record.response is None:
                record.response = response
            elif record.response != response:
                raise ModelError(f"write {record.address:#06x}: bresp {record.response}, model {response}")
            if self.held is not None and self.pages:
                # The push lets the held beat in, and the bench waits for it before the next record.
                held, self.held = self.held, None
                self._beat(held)
        elif isinstance(record, AxilRead):
            self._end_overlap()
            data, mask, response = self._read(record.address & 0xFFFC)
            if record.overlapped:
                window = self._window(record.address & 0xFFFC)
                if window is None or window[2] != 0:
                    raise ModelError("only a read of word 0 may overlap beats")
                if window[0] == "ctx":
                    self.overlap_conn = window[1]
                else:
                    self.overlap_tag = window[1]
            if record.response is None:
                record.data, record.mask, record.response = data, mask, response
            elif (record.data & record.mask, record.mask, record.response) != (data & mask, mask, response):
                raise ModelError(f"read {record.address:#06x}: stimulus {record.data:#x} mask {record.mask:#x} "
                                 f"rresp {record.response}, model {data:#x} mask {mask:#x} rresp {response}")
        elif isinstance(record, Idle):
            self.quiet_cycles += record.cycles
            if record.cycles >= PAGE_STAGE_IDLE:
                self.recent_page_takes.clear()
        elif isinstance(record, Drain):
            self._end_overlap()
            self.epoch += 1
            self.quiet_cycles = MEASURE_IDLE
            self.recent_page_takes.clear()
            self.expect_drain = False
            self.holding_dma = False
        elif isinstance(record, Hold):
            if record.port not in (0, 2):
                raise ModelError(f"hold of port {record.port}")
            if record.port == 0:
                self.holding_dma = True
        elif isinstance(record, End):
            self._finish()
        else:
            raise ModelError(f"unknown record {record!r}")
        return record

    def _end_overlap(self):
        self.overlap_conn = None
        self.overlap_commit = None
        self.overlap_tag = None

    def run(self, records):
        for record in records:
            self.step(record)
        return self

    # INPUT BEATS

    def _beat(self, beat):
        if beat.measure and beat.ahead:
            raise ModelError("a measured beat cannot be offered ahead")
        if not 1 <= len(beat.data) <= 32:
            raise ModelError(f"beat of {len(beat.data)} bytes")
        if not 0 <= beat.conn < 256:
            raise ModelError(f"connection {beat.conn}")
        if self.expect_drain:
            raise ModelError("beat between a measured PDU and the drain after it")
        if not self.pages:
            raise ModelError("beat offered with an empty free-page queue: the input would wait forever")
        if beat.conn == self.overlap_commit:
            raise ModelError(f"a beat of connection {beat.conn} may overtake the commit of its context")
        self.beat_index += 1
        self.beat_conns.append(beat.conn)
        isolated = self.quiet_cycles + beat.idle >= MEASURE_IDLE
        self.quiet_cycles = 0
        connection = self.connections[beat.conn]
        before = (connection.state, connection.header_digest, connection.data_digest)
        ended = None
        for offset, value in enumerate(beat.data):
            if connection.position == 0:
                connection.first_beat = self.beat_index
                connection.first_isolated = isolated and offset == 0
            ended = self._byte(connection, value)
            if self.pass_break:
                self._end_pass(beat.conn)
        self._end_pass(beat.conn)
        self.closed_by_beat.append(len(self.transfers))
        if beat.conn == self.overlap_conn and before != (connection.state, connection.header_digest,
                                                         connection.data_digest):
            raise ModelError(f"a beat that may overtake the read of context {beat.conn} changes its state")
        if beat.measure:
            self._measure(beat, connection, ended)

    def _measure(self, beat, connection, ended):
        if ended is None:
            raise ModelError("measure flag on a beat whose last byte does not end a PDU")
        first_beat, isolated, top_address = ended
        if top_address is None:
            raise ModelError("measured PDU writes no host line")
        if not isolated:
            raise ModelError(f"measured PDU needs {MEASURE_IDLE} idle cycles or a drain before its first beat")
        if self.holding_dma:
            raise ModelError("measured PDU while the DMA port may be held")
        if any(conn != beat.conn for conn in self.beat_conns[first_beat:]):
            raise ModelError("measured PDU shares its beats with another connection")
        if any(other.position and other is not connection for other in self.connections):
            raise ModelError("measured PDU while another connection is inside a PDU and may hold an open line")
        last_line = top_address & ~(LINE_BYTES - 1)
        if beat.last_line and beat.last_line != last_line:
            raise ModelError(f"measured beat names line {beat.last_line:#x}, model {last_line:#x}")
        beat.last_line = last_line
        self.expect_drain = True

    def _byte(self, connection, value):
        connection.ended = None
        connection.bytes_seen += 1
        if connection.state in (CLOSED, STOPPED):
            self._count_dropped(connection)
            return None
        connection.position += 1
        if connection.body is None:
            connection.header.append(value)
            if connection.cut_at is not None:
                connection.header_since_cut.append(value)
            connection.header_beats.append(self.beat_index)
            if connection.position == 8:
                self._common_header(connection)
            elif connection.position == connection.header_end:
                self._header(connection)
        else:
            self._body_byte(connection, connection.body, value)
        return connection.ended

    def _count_dropped(self, connection):
        if connection.window is None:
            return
        connection.window[1] -= 1
        if connection.window[1] <= 0:
            connection.window[0].last = self.beat_index
            connection.window = None

    # HEADERS

    def _common_header(self, connection):
        header = connection.header
        pdu_type = header[0]
        flags = header[1]
        hlen = header[2]
        pdo = header[3]
        plen = le32(header, 4)
        type_beat = connection.header_beats[0]
        length_beat = connection.header_beats[7]
        if pdu_type not in HEADER_LENGTH:
            self._fatal(connection, STATUS_TYPE, type_beat, max(8, hlen))
            return
        digest = 4 if pdu_type in DIGEST_TYPES and connection.header_digest else 0
        header_end = HEADER_LENGTH[pdu_type] + digest
        latest_end = max(header_end, hlen + digest)
        wanted_state = EXPECTING_ICREQ if pdu_type == ICREQ else RUNNING
        if connection.state != wanted_state:
            self._fatal(connection, STATUS_STATE, type_beat, latest_end)
            return
        if not self._lengths_good(connection, pdu_type, flags, hlen, pdo, plen):
            self._fatal(connection, STATUS_LENGTH, length_beat, latest_end)
            return
        connection.header_end = header_end

    def _lengths_good(self, connection, pdu_type, flags, hlen, pdo, plen):
        hdgstf = flags & 1
        ddgstf = flags >> 1 & 1
        hd = int(connection.header_digest)
        dd = int(connection.data_digest)
        if plen > MAX_PLEN or hlen != HEADER_LENGTH[pdu_type]:
            return False
        if pdu_type == ICREQ:
            return plen == 128
        if pdu_type == H2C_TERM_REQ:
            return 24 <= plen <= TERM_REQ_MAX_PLEN
        if hdgstf != hd:
            return False
        if pdu_type == CAPSULE_CMD:
            if pdo == 0:
                return ddgstf == 0 and plen == 72 + 4 * hd
            return ddgstf == dd and pdo >= 72 + 4 * hd and plen - pdo - 4 * dd >= 1
        return ddgstf == dd and pdo >= 24 + 4 * hd and plen - pdo - 4 * dd >= 1

    def _header(self, connection):
        self.pass_break = True
        header = connection.header
        pdu_type = header[0]
        end_beat = self.beat_index
        if pdu_type == ICREQ:
            self._icreq(connection)
            return
        if pdu_type == H2C_TERM_REQ:
            self._term_req_header(connection)
            return
        hlen = HEADER_LENGTH[pdu_type]
        plen = le32(header, 4)
        pdo = header[3]
        dd = 4 if connection.data_digest else 0
        if pdu_type == H2C_DATA and le32(header, 16) != plen - pdo - dd:
            self._fatal(connection, STATUS_LENGTH, connection.header_beats[19], 0)
            return
        if connection.header_digest and crc32c(header[:hlen]) != le32(header, hlen):
            self._fatal(connection, STATUS_HEADER_DIGEST, end_beat, 0)
            return
        if pdu_type == H2C_DATA:
            self._data_header(connection, plen, pdo, dd)
        else:
            self._capsule_header(connection, plen, pdo, dd)

    def _icreq(self, connection):
        header = connection.header
        pfv = le16(header, 8)
        hpda = header[10]
        dgst = header[11]
        maxr2t = le32(header, 12)
        conn = connection.index
        self._event(conn, event_word(EVENT_ICREQ, STATUS_GOOD, conn, pfv | hpda << 16 | dgst << 24))
        self._event(conn, event_word(EVENT_MAXR2T, STATUS_GOOD, conn, maxr2t))
        connection.state = RUNNING
        connection.ended = (connection.first_beat, connection.first_isolated, None)
        connection.start_pdu()

    def _term_req_header(self, connection):
        header = connection.header
        fes = le16(header, 8)
        fei = le32(header, 10)
        plen = le32(header, 4)
        fields = fes | fei << 16
        connection.body = Body(H2C_TERM_REQ, plen, plen, plen, 0, fields)
        connection.term_beat = self.beat_index
        if plen == 24:
            self._end_pdu(connection)

    def _data_header(self, connection, plen, pdo, dd):
        header = connection.header
        conn = connection.index
        cccid = le16(header, 8)
        ttag = le16(header, 10)
        datao = le32(header, 12)
        datal = le32(header, 16)
        last_pdu = header[1] >> 2 & 1
        if ttag == self.overlap_tag:
            raise ModelError(f"a header of tag {ttag} may overtake the access to that tag")
        if ttag >= 256:
            self._fatal(connection, STATUS_TAG, self.beat_index, 0)
            return
        tag = self.tags[ttag]
        progress, length, word2, word3 = tag
        owner = word2 >> 4 & 0xFF
        if not word2 & 1 or owner != conn:
            self._fatal(connection, STATUS_TAG, self.beat_index, 0)
            return
        if datao != progress or progress + datal > length:
            self._fatal(connection, STATUS_PROGRESS, self.beat_index, 0)
            return
        progress += datal
        tag[0] = progress & 0xFFFFFFFF
        base = word3 << 32 | word2 & 0xFFFFF000
        complete = int(progress == length)
        fields = cccid | ttag << 16 | last_pdu << 32 | complete << 33
        connection.body = Body(H2C_DATA, plen, pdo, pdo + datal, base + datao, fields)

    def _capsule_header(self, connection, plen, pdo, dd):
        header = connection.header
        conn = connection.index
        data_length = plen - pdo - dd if pdo else 0
        if data_length > MAX_CAPSULE_DATA:
            self._fatal(connection, STATUS_CAPSULE_DATA, self.beat_index, 0)
            return
        page = 0
        if data_length:
            if not self.pages:
                raise ModelError("CapsuleCmd completed with no page left")
            page = self.pages.popleft()
            self.recent_page_takes.append(self.beat_index)
        sqe = bytes(header[8:72])
        for word in range(8):
            self.capsules.append((conn, 0, int.from_bytes(sqe[8 * word:8 * word + 8], "little")))
        self.capsules.append((conn, 1, page))
        command_id = le16(sqe, 2)
        fields = command_id | data_length << 16
        if data_length:
            connection.body = Body(CAPSULE_CMD, plen, pdo, pdo + data_length, page, fields)
        else:
            connection.body = Body(CAPSULE_CMD, plen, plen, plen, 0, fields)
            self._end_pdu(connection)

    # PDU BODY

    def _body_byte(self, connection, body, value):
        position = connection.position - 1
        if body.pdo <= position < body.data_end:
            address = body.destination + position - body.pdo
            if address in self.memory:
                raise ModelError(f"host byte {address:#x} written twice")
            self.memory[address] = value
            connection.bytes_written += 1
            body.top_address = address
            body.crc = CRC32C_TABLE[(body.crc ^ value) & 0xFF] ^ (body.crc >> 8)
            self._chunk_byte(body, address, position == body.data_end - 1)
        elif position >= body.data_end and body.pdu_type != H2C_TERM_REQ:
            body.digest.append(value)
        if connection.position == body.plen:
            self._end_pdu(connection)

    def _end_pdu(self, connection):
        self.pass_break = True
        body = connection.body
        conn = connection.index
        if body.pdu_type == H2C_TERM_REQ:
            self._event(conn, event_word(EVENT_TERM_REQ, STATUS_GOOD, conn, body.event_fields),
                        first=connection.term_beat)
            connection.state = STOPPED
        else:
            status = STATUS_GOOD
            if body.digest and le32(body.digest, 0) != body.crc ^ 0xFFFFFFFF:
                status = STATUS_DATA_DIGEST
            code = EVENT_DATA if body.pdu_type == H2C_DATA else EVENT_CAPSULE
            self._event(conn, event_word(code, status, conn, body.event_fields))
        connection.ended = (connection.first_beat, connection.first_isolated, body.top_address)
        connection.start_pdu()

    def _fatal(self, connection, status, first_beat, header_end):
        conn = connection.index
        pdu_type = connection.header[0]
        event = self._event(conn, event_word(EVENT_STOPPED, status, conn, pdu_type), first=first_beat)
        remaining = header_end - connection.position
        if remaining > 0:
            event.last = float("inf")
            connection.window = [event, remaining]
        connection.state = STOPPED
        connection.start_pdu()

    def _event(self, conn, word, first=None):
        first = self.beat_index if first is None else first
        event = Event(word, conn, self.epoch, first, self.beat_index, self.beat_index)
        self.events.append(event)
        self.pass_events.append(event)
        return event

    # HOST LINES
    # Payload leaves the merge as 32-byte aligned chunks: a chunk goes out
    # when its last lane is filled, and the rest at the end of the data. The
    # chunks of one pass update the open-line table together, and the lines
    # they close are sent in that order.

    def _chunk_byte(self, body, address, data_end):
        if body.chunk is None:
            body.chunk = [address, address]
        body.chunk[1] = address
        if address % CHUNK_BYTES == CHUNK_BYTES - 1 or data_end:
            self.pass_chunks.append(tuple(body.chunk))
            body.chunk = None
        if data_end:
            self.pass_close = True

    def _end_pass(self, conn):
        if self.pass_chunks:
            self._stage(conn, self.pass_chunks, self.pass_close)
        for event in self.pass_events:
            event.closed = len(self.transfers)
        self.pass_chunks = []
        self.pass_close = False
        self.pass_events = []
        self.pass_break = False

    def _send_line(self, line, first, last):
        enables = ((1 << (last + 1)) - 1) & ~((1 << first) - 1)
        self.transfers.append((line * LINE_BYTES, enables))

    def _stage(self, conn, chunks, close):
        entry = self.open_lines.get(conn)
        first, last = chunks[0]
        joins = entry is not None and entry.line == first // LINE_BYTES and entry.next == first % LINE_BYTES
        second_opens = len(chunks) == 2 and first // CHUNK_BYTES % 4 == 3
        final_closes = chunks[-1][1] % LINE_BYTES == LINE_BYTES - 1 or close

        # Displaced or evicted line first
        if entry is not None and not joins:
            self._send_line(entry.line, entry.first, entry.next - 1)
        elif entry is None and not final_closes and len(self.open_lines) == OPEN_LINES:
            victim = min(self.open_lines, key=lambda other: self.open_lines[other].age)
            oldest = self.open_lines.pop(victim)
            self._send_line(oldest.line, oldest.first, oldest.next - 1)

        # Line of chunk 0, then that of chunk 1
        line = entry.line if joins else first // LINE_BYTES
        start = entry.first if joins else first % LINE_BYTES
        end = chunks[-1][1] % LINE_BYTES if len(chunks) == 2 and not second_opens else last % LINE_BYTES
        if second_opens:
            self._send_line(line, start, end)
            line = chunks[1][0] // LINE_BYTES
            start = chunks[1][0] % LINE_BYTES
            end = chunks[1][1] % LINE_BYTES
        if final_closes:
            self._send_line(line, start, end)
            self.open_lines.pop(conn, None)
        elif joins and not second_opens:
            entry.next = end + 1
        else:
            self.open_lines[conn] = OpenLine(line, start, end + 1, self.line_age)
            self.line_age += 1

    def event_lines(self):
        # Transfers that must be accepted before each event leaves: the lower
        # count where the event can be raised, the upper one where it must be.
        counts = []
        for event in self.events:
            low = event.closed if event.first == event.raised else self.closed_by_beat[event.first]
            if event.last == event.raised:
                high = event.closed
            elif event.last == float("inf"):
                high = 0xFFFF
            else:
                high = self.closed_by_beat[int(event.last)]
            counts.append((low, high))
        return counts

    # REGISTERS

    def page_count(self):
        return len(self.pages)

    def pending_page_takes(self):
        horizon = self.beat_index - PAGE_STAGE_BEATS
        return sum(1 for beat in self.recent_page_takes if beat > horizon)

    def _write(self, address, data, strobe, replay=False):
        if address == REG_PAGE_LO:
            self.page_lo = merge_strobe(self.page_lo, data, strobe) & 0xFFFFF000
            return OKAY
        if address == REG_PAGE_HI:
            if strobe != 0xF:
                raise ModelError("PAGE_HI write with a partial strobe")
            if len(self.pages) >= PAGE_QUEUE_DEPTH:
                return SLVERR
            if len(self.pages) + self.pending_page_takes() >= PAGE_QUEUE_DEPTH:
                raise ModelError("PAGE_HI push may meet a full queue, depending on timing")
            self.pages.append(data << 32 | self.page_lo)
            return OKAY
        if address in (REG_ID, REG_STATUS):
            return OKAY
        window = self._window(address)
        if window is None:
            return DECERR
        name, index, word = window
        if replay:
            if name != "ctx" or strobe != 0xF:
                raise ModelError(f"write {address:#06x}: only whole context words can be written back")
            self.holding[word] = data & 0xF if word == 0 else 0
            self.holding_replay[word] = index
        else:
            self.holding[word] = merge_strobe(self.holding[word], data, strobe)
            self.holding_replay[word] = None
        if word == 3:
            self.window_served = True
            if any(entry is not None for entry in self.holding_replay):
                if name != "ctx" or self.holding_replay != [index] * 4:
                    raise ModelError(f"commit {address:#06x} mixes words read back from an entry with others")
                self._context_replay(index, self.holding[0] & 0xF)
            elif name == "ctx":
                self._context_commit(index)
            else:
                self.tags[index] = list(self.holding)
        return OKAY

    def _read(self, address):
        if address == REG_ID:
            return ID_VALUE, 0xFFFFFFFF, OKAY
        if address == REG_STATUS:
            mask = 0x00001F01
            if not self.window_served:
                mask &= ~0x1
            if self.pending_page_takes():
                mask &= ~0x1F00
            return len(self.pages) << 8, mask, OKAY
        if address in (REG_PAGE_LO, REG_PAGE_HI):
            raise ModelError("read of a write-only register")
        window = self._window(address)
        if window is None:
            return 0, 0xFFFFFFFF, DECERR
        name, index, word = window
        if word == 0:
            self.window_served = True
            if name == "ctx":
                connection = self.connections[index]
                if connection.window is not None or 0 < connection.position < 8:
                    raise ModelError(f"context {index} read while its stop may still be pending")
                value = connection.state | connection.header_digest << 2 | connection.data_digest << 3
                self.snapshot = [value, 0, 0, 0]
                self.context_reads[index] = self._pending(connection), copy.deepcopy(connection)
                self.snapshot_masks = list(CTX_WORD_MASKS)
            else:
                self.snapshot = list(self.tags[index])
                self.snapshot_masks = list(TAG_WORD_MASKS)
        return self.snapshot[word], self.snapshot_masks[word], OKAY

    def _window(self, address):
        for name, base in (("ctx", CTX_WINDOW), ("tag", TAG_WINDOW)):
            if base <= address < base + WINDOW_BYTES:
                offset = address - base
                return name, offset >> 4, offset >> 2 & 3
        return None

    def _context_commit(self, index):
        entry = self.holding
        if entry[0] >> 4 or entry[1] or entry[2] or entry[3]:
            raise ModelError(f"context {index} written with internal bits set")
        connection = self.connections[index]
        if connection.window is not None:
            raise ModelError(f"context {index} written while its stop may still be pending")

        self._close_open_line(index)

        # A PDU cut short loses the bytes that have not left as a chunk yet.
        if connection.mid_pdu():
            for address in self._pending(connection):
                del self.memory[address]
            connection.cut_at = connection.bytes_seen
            connection.header_since_cut = bytearray()
        connection.state = entry[0] & 3
        connection.header_digest = bool(entry[0] >> 2 & 1)
        connection.data_digest = bool(entry[0] >> 3 & 1)
        connection.start_pdu()

    # Every context write closes the connection's open line, and is answered
    # once that line has been sent.
    def _close_open_line(self, index):
        entry = self.open_lines.pop(index, None)
        if entry is not None:
            self._send_line(entry.line, entry.first, entry.next - 1)

    def _pending(self, connection):
        body = connection.body
        if body is None or body.chunk is None:
            return {}
        first, last = body.chunk
        return {address: self.memory[address] for address in range(first, last + 1)}

    # The entry as last read brings the connection back as it was then. That is
    # defined while the bytes since the read left its saved header bytes as
    # they were: no byte at all, or, after a write to a PDU start, header bytes
    # that repeat the saved ones and no host byte written.
    def _context_replay(self, index, bits):
        if index not in self.context_reads:
            raise ModelError(f"context {index} written back without a read")
        pending, saved = self.context_reads[index]
        connection = self.connections[index]
        if connection.window is not None:
            raise ModelError(f"context {index} written while its stop may still be pending")
        repeated = saved.header.startswith(connection.header_since_cut)
        if connection.bytes_seen != saved.bytes_seen and (connection.cut_at != saved.bytes_seen or not repeated
                                                         or connection.bytes_written != saved.bytes_written):
            raise ModelError(f"context {index} written back after its bytes moved on since the read")
        if saved.mid_pdu() and bits >> 2 & 3 != saved.header_digest | saved.data_digest << 1:
            raise ModelError(f"context {index} written back with other digest enables inside a PDU")
        self._close_open_line(index)
        restored = copy.deepcopy(saved)
        restored.bytes_seen = connection.bytes_seen
        restored.bytes_written = connection.bytes_written
        restored.cut_at = None
        restored.header_since_cut = bytearray()
        restored.state = bits & 3
        restored.header_digest = bool(bits >> 2 & 1)
        restored.data_digest = bool(bits >> 3 & 1)
        for address, value in pending.items():
            if self.memory.setdefault(address, value) != value:
                raise ModelError(f"host byte {address:#x} of context {index} changed since the read")
        self.connections[index] = restored

    # CHECKS AT THE END

    def _finish(self):
        if self.expect_drain:
            raise ModelError("measured PDU not followed by a drain")
        self.finished = True

    def order_problems(self):
        problems = []
        for later_index, later in enumerate(self.events):
            for earlier in self.events[:later_index]:
                if earlier.epoch != later.epoch or earlier.conn == later.conn:
                    continue
                if not earlier.last < later.first:
                    problems.append(f"event {earlier.word:#018x} and event {later.word:#018x} "
                                    f"can leave in either order")
        return problems

    # OUTPUTS

    def dma_lines(self):
        lines = {}
        for address, value in self.memory.items():
            line = address & ~(LINE_BYTES - 1)
            enables, data = lines.get(line, (0, 0))
            offset = address - line
            lines[line] = (enables | 1 << offset, data | value << 8 * offset)
        return [(line, *lines[line]) for line in sorted(lines)]

    def event_words(self):
        return [event.word for event in self.events]


# HEX FILES

def encode_stim(record):
    if isinstance(record, Beat):
        data = int.from_bytes(record.data, "little")
        value = (KIND_BEAT << 380 | record.conn << 372 | (len(record.data) & 0x3F) << 366
                 | record.idle << 350 | int(record.measure) << 349 | int(record.ahead) << 348
                 | record.limit << 320 | record.last_line << 256 | data)
    elif isinstance(record, AxilWrite):
        value = (KIND_WRITE << 380 | record.address << 364 | record.data << 332
                 | record.strobe << 328 | record.response << 326 | int(record.overlapped) << 297
                 | int(record.replay) << 296 | record.limit << 280)
    elif isinstance(record, AxilRead):
        value = (KIND_READ << 380 | record.address << 364 | (record.data & record.mask) << 332
                 | record.mask << 300 | record.response << 298 | int(record.overlapped) << 297
                 | record.limit << 280)
    elif isinstance(record, Idle):
        value = KIND_IDLE << 380 | record.cycles << 348
    elif isinstance(record, Drain):
        value = KIND_DRAIN << 380
    elif isinstance(record, Hold):
        value = KIND_HOLD << 380 | record.cycles << 348 | record.port << 346 | int(record.stall) << 345
    elif isinstance(record, End):
        value = KIND_END << 380
    else:
        raise ModelError(f"unknown record {record!r}")
    return f"{value:096x}"


def decode_stim(line):
    value = int(line, 16)
    kind = value >> 380

    def bits(high, low):
        return value >> low & ((1 << (high - low + 1)) - 1)

    if kind == KIND_BEAT:
        count = bits(371, 366)
        data = bits(255, 0).to_bytes(32, "little")[:count]
        return Beat(bits(379, 372), data, bits(365, 350), bool(bits(349, 349)), bits(319, 256),
                    bool(bits(348, 348)), bits(335, 320))
    if kind == KIND_WRITE:
        return AxilWrite(bits(379, 364), bits(363, 332), bits(331, 328), bits(327, 326),
                         bool(bits(297, 297)), bits(295, 280), bool(bits(296, 296)))
    if kind == KIND_READ:
        return AxilRead(bits(379, 364), bits(363, 332), bits(331, 300), bits(299, 298), bool(bits(297, 297)),
                        bits(295, 280))
    if kind == KIND_IDLE:
        return Idle(bits(379, 348))
    if kind == KIND_DRAIN:
        return Drain()
    if kind == KIND_HOLD:
        return Hold(bits(379, 348), bits(347, 346), bool(bits(345, 345)))
    if kind == KIND_END:
        return End()
    raise ModelError(f"unknown record kind {kind}")


def format_outputs(model):
    dma = [f"{address:016x}{enables:032x}{data:0256x}" for address, enables, data in model.dma_lines()]
    cap = [f"{conn:02x}{last:01x}{data:016x}" for conn, last, data in model.capsules]
    evt = [f"{word:016x}" for word in model.event_words()]
    xfer = [f"{address:016x}{enables:032x}" for address, enables in model.transfers]
    lines = [f"{low:04x}{high:04x}" for low, high in model.event_lines()]
    return {"dma.hex": dma, "cap.hex": cap, "evt.hex": evt, "xfer.hex": xfer, "evt_lines.hex": lines}


def read_hex(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def check_case(directory):
    directory = Path(directory)
    records = [decode_stim(line) for line in read_hex(directory / "stim.hex")]
    model = Model().run(records)
    problems = model.order_problems()
    outputs = format_outputs(model)
    counts = [len(records)] + [len(outputs[name]) for name in ("dma.hex", "cap.hex", "evt.hex", "xfer.hex")]
    if read_hex(directory / "counts.hex") != [f"{count:08x}" for count in counts]:
        problems.append("counts.hex differs from the model")
    for name, lines in outputs.items():
        if read_hex(directory / name) != lines:
            problems.append(f"{name} differs from the model")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check case folders against the reference model.")
    parser.add_argument("cases", nargs="+", type=Path)
    arguments = parser.parse_args()
    failed = False
    for directory in arguments.cases:
        try:
            problems = check_case(directory)
        except ModelError as error:
            problems = [f"model error: {error}"]
        for problem in problems:
            print(f"{directory}: {problem}")
        print(f"{directory}: {'FAIL' if problems else 'PASS'}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
