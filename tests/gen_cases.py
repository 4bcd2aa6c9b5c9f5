#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from rxe_ref import (  # noqa: E402
    AxilRead, AxilWrite, Beat, Drain, End, Hold, Idle, Model, ModelError,
    CAPSULE_CMD, CTX_WINDOW, H2C_DATA, H2C_TERM_REQ, ICREQ, TAG_WINDOW,
    REG_ID, REG_PAGE_HI, REG_PAGE_LO, REG_STATUS,
    CLOSED, EXPECTING_ICREQ, RUNNING, STOPPED,
    OKAY, SLVERR, DECERR, PAGE_QUEUE_DEPTH, LINE_BYTES,
    crc32c, encode_stim, format_outputs,
)

CASES_DIR = Path(__file__).resolve().parent / "cases"
TAG_REGION = 0x000000A0_00000000
TAG_SPACING = 0x40000
PAGE_REGION = 0x000000B7_00000000
PAGE_BYTES = 4096


# PDU BUILDERS

def common_header(pdu_type, flags, hlen, pdo, plen):
    return bytes([pdu_type, flags & 0xFF, hlen, pdo]) + (plen & 0xFFFFFFFF).to_bytes(4, "little")


def digest_bytes(data, corrupt=False):
    value = crc32c(data) ^ (0x00010000 if corrupt else 0)
    return value.to_bytes(4, "little")


def assemble(header, hd, pdo, payload, dd, bad_header_digest=False, bad_data_digest=False, fill=0xA5):
    pdu = bytearray(header)
    if hd:
        pdu += digest_bytes(header, bad_header_digest)
    pdu += bytes((fill + index) & 0xFF for index in range(pdo - len(pdu))) if payload else b""
    pdu += payload
    if dd and payload:
        pdu += digest_bytes(payload, bad_data_digest)
    return bytes(pdu)


def icreq(pfv=0, hpda=0, dgst=0, maxr2t=0, reserved=b"", plen=128):
    header = common_header(ICREQ, 0, 128, 0, plen)
    header += pfv.to_bytes(2, "little") + bytes([hpda, dgst]) + maxr2t.to_bytes(4, "little")
    header += reserved.ljust(112, b"\0")[:112]
    return header


def term_req(fes, fei, data=b"", plen=None):
    plen = 24 + len(data) if plen is None else plen
    header = common_header(H2C_TERM_REQ, 0, 24, 0, plen)
    header += fes.to_bytes(2, "little") + fei.to_bytes(4, "little") + bytes(10)
    return header + data


def h2c_data(cccid, ttag, datao, payload, hd, dd, pdo=None, last=False, datal=None, plen=None,
             flags=None, hlen=24, bad_header_digest=False, bad_data_digest=False, header_edit=None):
    pdo = 24 + 4 * hd if pdo is None else pdo
    plen = pdo + len(payload) + 4 * dd if plen is None else plen
    datal = len(payload) if datal is None else datal
    flags = (hd | dd << 1 | last << 2) if flags is None else flags
    header = bytearray(common_header(H2C_DATA, flags, hlen, pdo, plen))
    header += cccid.to_bytes(2, "little") + ttag.to_bytes(2, "little")
    header += datao.to_bytes(4, "little") + datal.to_bytes(4, "little") + bytes(4)
    pdu = bytearray(assemble(bytes(header), hd, pdo, payload, dd, bad_header_digest, bad_data_digest))
    if header_edit:
        header_edit(pdu)
    return bytes(pdu)


def sqe(rng, command_id, opcode=0x01, nsid=1):
    entry = bytearray(rng.randbytes(64))
    entry[0] = opcode
    entry[1] = 0x40
    entry[2:4] = command_id.to_bytes(2, "little")
    entry[4:8] = nsid.to_bytes(4, "little")
    return bytes(entry)


def capsule(entry, data=b"", hd=False, dd=False, pdo=None, plen=None, flags=None,
            bad_header_digest=False, bad_data_digest=False):
    if pdo is None:
        pdo = 72 + 4 * hd if data else 0
    if plen is None:
        plen = pdo + len(data) + 4 * dd if data else 72 + 4 * hd
    if flags is None:
        flags = hd | (dd << 1 if data else 0)
    header = common_header(CAPSULE_CMD, flags, 72, pdo, plen) + entry
    return assemble(header, hd, pdo, data, dd, bad_header_digest, bad_data_digest)


def tag_base(tag):
    return TAG_REGION + tag * TAG_SPACING


# CASE BUILDER

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.model = Model()
        self.records = []
        self.random = random.Random(seed)
        self.next_page = 0
        self.refill = None
        self.stream_positions = {}
        self.beat_ranges = []

    def add(self, record):
        self.model.step(record)
        self.records.append(record)
        return record

    # FIRMWARE

    def write(self, address, data, strobe=0xF, expect=OKAY, overlapped=False, limit=0, replay=False):
        record = self.add(AxilWrite(address, data & 0xFFFFFFFF, strobe, overlapped=overlapped, limit=limit,
                                    replay=replay))
        if expect is not None and record.response != expect:
            raise ModelError(f"{self.name}: write {address:#06x} answers {record.response}, expected {expect}")
        return record

    def read(self, address, expect=None, response=OKAY, overlapped=False, limit=0):
        record = self.add(AxilRead(address, overlapped=overlapped, limit=limit))
        if expect is not None and record.data & record.mask != expect & record.mask:
            raise ModelError(f"{self.name}: read {address:#06x} gives {record.data:#x}, expected {expect:#x}")
        if record.response != response:
            raise ModelError(f"{self.name}: read {address:#06x} answers {record.response}, expected {response}")
        return record

    def ctx_write(self, conn, state, hd=False, dd=False):
        base = CTX_WINDOW + 16 * conn
        self.write(base, state | hd << 2 | dd << 3)
        self.write(base + 4, 0)
        self.write(base + 8, 0)
        self.write(base + 12, 0)

    def ctx_read(self, conn, state=None, hd=None, dd=None, words=1):
        record = self.read(CTX_WINDOW + 16 * conn)
        if state is not None and record.data & 3 != state:
            raise ModelError(f"{self.name}: connection {conn} in state {record.data & 3}, expected {state}")
        if hd is not None and (record.data >> 2 & 3) != (hd | dd << 1):
            raise ModelError(f"{self.name}: connection {conn} digest enables differ")
        for word in range(1, words):
            self.read(CTX_WINDOW + 16 * conn + 4 * word)
        return record

    # Every word as last read from the entry, with new state and digest enables
    def ctx_write_back(self, conn, state, hd=False, dd=False):
        base = CTX_WINDOW + 16 * conn
        for word in range(4):
            self.write(base + 4 * word, state | hd << 2 | dd << 3 if word == 0 else 0, replay=True)

    def enable_digests(self, conn, hd=True, dd=True):
        self.ctx_read(conn, RUNNING)
        self.ctx_write(conn, RUNNING, hd, dd)

    def tag_arm(self, tag, length, owner, progress=0, valid=True, base=None):
        base = tag_base(tag) if base is None else base
        address = TAG_WINDOW + 16 * tag
        self.write(address, progress)
        self.write(address + 4, length)
        self.write(address + 8, (base & 0xFFFFF000) | owner << 4 | int(valid))
        self.write(address + 12, base >> 32)

    def tag_read(self, tag, progress=None, words=4):
        records = [self.read(TAG_WINDOW + 16 * tag + 4 * word) for word in range(words)]
        if progress is not None and records[0].data != progress:
            raise ModelError(f"{self.name}: tag {tag} progress {records[0].data}, expected {progress}")
        return records

    def page_address(self):
        address = PAGE_REGION + self.next_page * PAGE_BYTES
        self.next_page += 1
        return address

    def push_page(self, expect=OKAY):
        address = self.page_address()
        self.write(REG_PAGE_LO, address & 0xFFFFFFFF)
        self.write(REG_PAGE_HI, address >> 32, expect=expect)

    def push_page_by_bytes(self):
        # PAGE_LO built one byte lane at a time over a stale value
        address = self.page_address()
        self.write(REG_PAGE_LO, ~address & 0xFFFFFFFF)
        for lane in (1, 2, 3):
            self.write(REG_PAGE_LO, address & 0xFFFFFFFF, strobe=1 << lane)
        self.write(REG_PAGE_HI, address >> 32)

    def push_pages(self, count):
        for _ in range(count):
            self.push_page()

    def status(self, pages=None):
        record = self.read(REG_STATUS)
        if pages is not None and (record.mask & 0x1F00 != 0x1F00 or record.data >> 8 & 0x1F != pages):
            raise ModelError(f"{self.name}: page count not {pages} or not known")
        return record

    # INPUT

    def beat(self, conn, data, idle=0, measure=False, ahead=False, limit=0):
        if self.refill:
            low, high = self.refill
            model = self.model
            if model.page_count() < low:
                while (model.page_count() < high
                       and model.page_count() + model.pending_page_takes() + 1 < PAGE_QUEUE_DEPTH):
                    self.push_page()
        start = self.stream_positions.get(conn, 0)
        self.stream_positions[conn] = start + len(data)
        self.beat_ranges.append((conn, start, start + len(data)))
        return self.add(Beat(conn, bytes(data), idle, measure, ahead=ahead, limit=limit))

    def split(self, data, sizes=32):
        beats = []
        offset = 0
        while offset < len(data):
            size = sizes if isinstance(sizes, int) else sizes(len(beats))
            beats.append(data[offset:offset + size])
            offset += size
        return beats

    def send(self, conn, data, sizes=32, idle=0, measure=False):
        beats = self.split(data, sizes)
        for index, chunk in enumerate(beats):
            last = index == len(beats) - 1
            self.beat(conn, chunk, idle if index == 0 else 0, measure and last)
        return beats

    def interleave(self, streams, run_beats, sizes=32, order=()):
        pending = {conn: self.split(data, sizes) for conn, data in streams.items()}
        previous = None
        for conn, count in order:
            for _ in range(count):
                self.beat(conn, pending[conn].pop(0))
            previous = conn
        while any(pending.values()):
            choices = [conn for conn, beats in pending.items() if beats and conn != previous]
            if not choices:
                choices = [conn for conn, beats in pending.items() if beats]
            conn = self.random.choices(choices, [len(pending[conn]) for conn in choices])[0]
            count = min(run_beats(len(pending[conn])), len(pending[conn]))
            for _ in range(count):
                self.beat(conn, pending[conn].pop(0))
            previous = conn

    def idle(self, cycles):
        self.add(Idle(cycles))

    def drain(self):
        self.add(Drain())

    def hold_dma(self, cycles):
        self.add(Hold(cycles))

    def hold_events(self, cycles, stall=False):
        self.add(Hold(cycles, port=2, stall=stall))

    def open_connections(self, conns, hd=False, dd=False, drain=True):
        for conn in conns:
            self.ctx_write(conn, EXPECTING_ICREQ)
        for conn in conns:
            self.send(conn, icreq(0, 0, hd | dd << 1, 0x100 + conn))
        if drain:
            self.drain()
        if hd or dd:
            for conn in conns:
                self.enable_digests(conn, hd, dd)

    def events_since(self, start):
        return self.model.events[start:]

    def finish(self):
        self.add(End())
        problems = self.model.order_problems()
        if problems:
            raise ModelError(f"{self.name}: " + "; ".join(problems[:4]))
        return self

    # FILES

    def write_files(self, root):
        directory = root / self.name
        directory.mkdir(parents=True, exist_ok=True)
        outputs = {"stim.hex": [encode_stim(record) for record in self.records]}
        outputs.update(format_outputs(self.model))
        counts = [len(outputs[name]) for name in ("stim.hex", "dma.hex", "cap.hex", "evt.hex", "xfer.hex")]
        outputs["counts.hex"] = [f"{count:08x}" for count in counts]
        for name, lines in outputs.items():
            text = "// generated by tests/gen_cases.py\n" + "".join(line + "\n" for line in lines)
            (directory / name).write_text(text)
        (directory / "README").write_text(
            f"{self.summary}\n"
            f"Generated by tests/gen_cases.py from model/rxe_ref.py; "
            f"regenerate with: python3 tests/gen_cases.py {self.name}\n")
        return counts


def status_of(event):
    return event.word >> 4 & 0xF


def code_of(event):
    return event.word & 0xF


def expect_event(case, event, code, status, conn=None):
    if code_of(event) != code or status_of(event) != status or (conn is not None and event.conn != conn):
        raise ModelError(f"{case.name}: event {event.word:#018x}, expected code {code} status {status}")


# CASES

def case_workload():
    case = Case("workload", 101, "4 KiB H2CData PDUs on 16 connections in runs of 16 to 32 beats, digests on, "
                "then isolated measured PDUs.")
    conns = range(16)
    case.push_pages(8)
    for conn in conns:
        case.tag_arm(conn, 4096, conn)
    for index in range(5):
        case.tag_arm(16 + index, 4096, index)
    case.open_connections(conns, hd=True, dd=True)

    streams = {conn: h2c_data(0x100 + conn, conn, 0, case.random.randbytes(4096), 1, 1, last=True)
               for conn in conns}
    case.interleave(streams, lambda left: left if left <= 32 else case.random.randint(16, min(32, left - 16)))
    case.drain()
    case.status(pages=8)
    case.tag_read(0, progress=4096)

    # MEASURED PDUS
    full = h2c_data(0x200, 16, 0, case.random.randbytes(4096), 1, 1, last=True)
    case.send(0, full, idle=40, measure=True)
    case.drain()

    straddle = h2c_data(0x201, 17, 0, case.random.randbytes(144), 1, 1, pdo=44)
    beats = case.send(1, straddle, idle=40, measure=True)
    first = len(straddle) - len(beats[-1])
    host = [offset - 44 for offset in range(first, len(straddle)) if 44 <= offset < 44 + 144]
    if host[0] // LINE_BYTES == host[-1] // LINE_BYTES:
        raise ModelError("workload: the straddling PDU's last beat stays in one line")
    case.drain()

    shifted = h2c_data(0x202, 18, 0, case.random.randbytes(4096), 1, 1)
    case.send(2, shifted, sizes=lambda index: 20 if index == 0 else 32, idle=40, measure=True)
    case.drain()

    short = h2c_data(0x203, 19, 0, case.random.randbytes(40), 1, 1, last=True)
    case.send(3, short, idle=40, measure=True)
    case.drain()

    padded = h2c_data(0x204, 20, 0, case.random.randbytes(4096), 1, 1, pdo=60, last=True)
    case.send(4, padded, idle=40, measure=True)
    case.drain()
    return case.finish()


def data_pdus(case, ttag, hd, dd, lengths, start=0, pad_range=(0, 0), cccid=0, last=True):
    pdus = []
    datao = start
    for index, length in enumerate(lengths):
        pdo = 24 + 4 * hd + case.random.randint(*pad_range)
        final = last and index == len(lengths) - 1
        pdus.append(h2c_data(cccid + index, ttag, datao, case.random.randbytes(length), hd, dd,
                             pdo=pdo, last=final))
        datao += length
    return pdus, datao


def unaligned_lengths(case, count, low, high, start=0, first=None):
    lengths = []
    offset = start
    for index in range(count):
        length = first if index == 0 and first else case.random.randint(low, high)
        if (offset + length) % 32 == 0:
            length += 1
        lengths.append(length)
        offset += length
    return lengths


def case_interleave():
    case = Case("interleave", 202, "Four connections in runs of 1 to 3 beats of 1 to 32 bytes, "
                "DATAO not a multiple of 32 (design review R2).")
    digests = {0: (1, 1), 1: (1, 1), 2: (1, 0), 3: (0, 0)}
    starts = {0: 0, 1: 5, 2: 0, 3: 77}
    case.push_pages(8)
    streams = {}
    plans = {}
    for conn, (hd, dd) in digests.items():
        lengths = unaligned_lengths(case, 9, 1, 700, starts[conn], first=13 if conn in (0, 2) else None)
        plans[conn] = lengths
        case.tag_arm(conn, starts[conn] + sum(lengths), conn, progress=starts[conn])
    case.ctx_write(0, EXPECTING_ICREQ)
    case.ctx_write(1, EXPECTING_ICREQ)
    case.ctx_write(2, EXPECTING_ICREQ)
    case.ctx_write(3, EXPECTING_ICREQ)
    case.interleave({conn: icreq(0, 0, 0, 4) for conn in digests}, lambda left: case.random.randint(1, 3),
                    sizes=lambda index: case.random.randint(1, 32))
    case.drain()
    for conn, (hd, dd) in digests.items():
        if hd or dd:
            case.enable_digests(conn, bool(hd), bool(dd))
    for conn, (hd, dd) in digests.items():
        pdus, _ = data_pdus(case, conn, hd, dd, plans[conn], starts[conn], (0, 40), cccid=0x40 * conn)
        streams[conn] = b"".join(pdus)

    # A A B A A and A A B B A A, then random runs of 1 to 3 beats
    order = [(0, 2), (1, 1), (0, 2), (2, 2), (3, 2), (2, 2)]
    case.interleave(streams, lambda left: case.random.randint(1, 3),
                    sizes=lambda index: 32 if case.random.random() < 0.3 else case.random.randint(1, 32),
                    order=order)
    case.drain()
    for conn in digests:
        case.tag_read(conn, progress=starts[conn] + sum(plans[conn]), words=1)
    return case.finish()


def case_boundaries():
    case = Case("boundaries", 303, "PDU boundaries at every byte of a beat, two boundaries in one beat, "
                "short H2CData PDUs and CapsuleCmds, the last two streams on connections 3 and 11.")
    case.push_pages(14)
    digests = {0: (0, 0), 1: (1, 1), 3: (0, 0), 11: (1, 1)}
    case.tag_arm(0, 32 * 9, 0)
    case.tag_arm(1, 32, 1)
    case.tag_arm(3, 4096, 11)
    tag2_lengths = [case.random.randint(1, 12) for _ in range(70)]
    tag2_lengths[10:13] = [7, 1, 3]
    case.tag_arm(2, sum(tag2_lengths), 3)
    case.open_connections([0, 3], drain=False)
    case.open_connections([1, 11], hd=True, dd=True)

    # PLEN 33 moves the start one byte per PDU
    stream0, _ = data_pdus(case, 0, 0, 0, [9] * 32)
    stream1, _ = data_pdus(case, 1, 1, 1, [1] * 32)
    origins = {conn: case.stream_positions[conn] for conn in digests}
    case.send(0, b"".join(stream0))
    case.send(1, b"".join(stream1))

    pdus2, _ = data_pdus(case, 2, 0, 0, tag2_lengths, cccid=0x200)
    # PDU 11 ends at byte 1 of a beat, PDU 12 is 25 bytes, PDU 13 starts at byte 27
    prefix = sum(len(pdu) for pdu in pdus2[:11])
    fill = (2 - prefix) % 32
    pdus2[10] = h2c_data(0x20A, 2, sum(tag2_lengths[:10]), case.random.randbytes(7), 0, 0, pdo=24 + fill)
    stream2 = b"".join(pdus2)

    pdus3 = []
    datao = 0
    for index in range(24):
        kind = index % 4
        if kind == 0:
            pdus3.append(capsule(sqe(case.random, 0x300 + index), hd=True, dd=True))
        elif kind == 1:
            pdus3.append(capsule(sqe(case.random, 0x300 + index), case.random.randbytes(1), hd=True, dd=True))
        else:
            length = case.random.randint(1, 8)
            pdus3.append(h2c_data(0x300 + index, 3, datao, case.random.randbytes(length), 1, 1))
            datao += length
    pdus3.append(h2c_data(0x3FF, 3, datao, case.random.randbytes(7), 1, 1, pdo=255, last=True))
    case.interleave({3: stream2, 11: b"".join(pdus3)}, lambda left: case.random.randint(2, 5))
    case.drain()
    case.tag_read(2, progress=sum(tag2_lengths), words=1)
    case.tag_read(3, progress=datao + 7, words=1)
    check_boundaries(case, {0: stream0, 1: stream1, 3: pdus2}, origins)
    return case.finish()


def check_boundaries(case, pdu_lists, origins):
    starts = {}
    for conn, pdus in pdu_lists.items():
        offset = origins[conn]
        starts[conn] = set()
        for pdu in pdus:
            starts[conn].add(offset)
            offset += len(pdu)
    positions = set()
    double = 0
    for conn, first, last in case.beat_ranges:
        if conn not in starts:
            continue
        inside = [offset for offset in starts[conn] if first <= offset < last]
        positions.update(offset - first for offset in inside)
        double += sum(1 for offset in inside if offset > first) >= 2
    if positions != set(range(32)) or not double:
        raise ModelError(f"boundaries: PDU start positions {sorted(positions)}, {double} beats with two")


def case_tag_stream():
    case = Case("tag_stream", 404, "32 back-to-back 4 KiB H2CData PDUs on one 128 KiB tag, header digest off "
                "for the first 16 and on for the rest (design review R3).")
    case.push_pages(6)
    case.tag_arm(7, 32 * 4096, 0)
    case.open_connections([0], hd=False, dd=True)
    first, datao = data_pdus(case, 7, 0, 1, [4096] * 16, cccid=0x700, last=False)
    case.send(0, b"".join(first))
    case.tag_read(7, progress=16 * 4096)
    case.ctx_read(0, RUNNING, hd=0, dd=1)
    case.ctx_write(0, RUNNING, hd=True, dd=True)
    case.ctx_read(0, RUNNING, hd=1, dd=1)
    second, datao = data_pdus(case, 7, 1, 1, [4096] * 16, start=datao, cccid=0x710)
    # a 28-byte first beat puts every header with its digest inside the previous PDU's last beat
    case.send(0, b"".join(second), sizes=lambda index: 28 if index == 0 else 32)
    case.drain()
    case.tag_read(7, progress=32 * 4096)
    final = case.model.events[-1]
    if not final.word >> 49 & 1:
        raise ModelError("tag_stream: transfer not complete")
    return case.finish()


def case_firmware():
    case = Case("firmware", 505, "Firmware writes that meet traffic: digest enable after ICReq, "
                "a tag invalidated mid-PDU, a context rewritten between PDUs, register reads (design review R4).")
    case.push_pages(6)
    case.read(REG_ID, expect=0x52584501)

    # digest enable, then CapsuleCmd in the same run
    case.ctx_write(0, EXPECTING_ICREQ)
    case.send(0, icreq(0, 0, 3, 8))
    case.enable_digests(0)
    case.send(0, capsule(sqe(case.random, 0x10), case.random.randbytes(100), hd=True, dd=True))

    # another connection's beat between the write and the CapsuleCmd
    case.ctx_write(1, EXPECTING_ICREQ)
    case.ctx_write(2, EXPECTING_ICREQ)
    case.send(1, icreq(0, 0, 3, 8))
    case.enable_digests(1)
    request2 = icreq(0, 0, 0, 9)
    case.beat(2, request2[:32])
    case.send(1, capsule(sqe(case.random, 0x11), case.random.randbytes(200), hd=True, dd=True))
    case.send(2, request2[32:])
    case.drain()
    if any(status_of(event) for event in case.model.events):
        fail(case, "digest enable not seen by the CapsuleCmd")

    # tag invalidated in the middle of a PDU
    case.tag_arm(9, 8192, 3)
    case.ctx_write(3, EXPECTING_ICREQ)
    case.send(3, icreq())
    case.enable_digests(3, hd=False, dd=True)
    first = h2c_data(0x30, 9, 0, case.random.randbytes(2048), 0, 1)
    case.send(3, first[:1000])
    case.tag_arm(9, 8192, 3, progress=0, valid=False)
    case.send(3, first[1000:])
    second = h2c_data(0x31, 9, 2048, case.random.randbytes(512), 0, 1)
    case.send(3, second)
    case.drain()
    expect_event(case, case.model.events[-2], 5, 0, 3)
    expect_event(case, case.model.events[-1], 6, 6, 3)
    case.tag_read(9, progress=0)
    case.ctx_read(3, STOPPED)

    # context rewritten between two PDUs of one run
    case.tag_arm(10, 4096, 4)
    case.ctx_write(4, EXPECTING_ICREQ)
    case.send(4, icreq())
    case.drain()
    before = h2c_data(0x40, 10, 0, case.random.randbytes(300), 0, 0)
    case.send(4, before)
    case.ctx_read(4, RUNNING, hd=0, dd=0)
    case.ctx_write(4, RUNNING, hd=True, dd=True)
    after = h2c_data(0x41, 10, 300, case.random.randbytes(333), 1, 1, last=True)
    case.send(4, after)
    case.ctx_read(4, RUNNING, hd=1, dd=1)
    case.drain()
    expect_event(case, case.model.events[-1], 5, 0, 4)

    # connection closed by firmware drops its bytes
    case.ctx_write(5, EXPECTING_ICREQ)
    case.send(5, icreq())
    case.ctx_write(5, CLOSED)
    case.send(5, h2c_data(0x50, 10, 633, b"closed", 0, 0))
    case.ctx_read(5, CLOSED)

    # holding register and snapshot
    case.write(TAG_WINDOW + 16 * 11 + 4, 0x12345678)
    case.write(TAG_WINDOW + 16 * 11 + 4, 0x0000AB00, strobe=0x2)
    case.write(TAG_WINDOW + 16 * 11 + 8, (tag_base(11) & 0xFFFFF000) | 4 << 4 | 1, strobe=0xF)
    case.write(TAG_WINDOW + 16 * 11 + 12, tag_base(11) >> 32)
    case.read(TAG_WINDOW + 16 * 11, expect=0)
    case.read(TAG_WINDOW + 16 * 200 + 4, expect=0x1234AB78)
    case.read(TAG_WINDOW + 16 * 9 + 8, expect=(tag_base(11) & 0xFFFFF000) | 4 << 4 | 1)
    case.read(TAG_WINDOW + 16 * 9, expect=0)
    case.read(TAG_WINDOW + 16 * 11 + 12, expect=tag_base(9) >> 32)

    # register map edges
    case.write(REG_ID, 0xFFFFFFFF)
    case.read(REG_ID, expect=0x52584501)
    case.write(REG_STATUS, 0xFFFFFFFF)
    case.read(0x0010, expect=0, response=DECERR)
    case.write(0x3000, 1, expect=DECERR)
    case.read(0xFFFC, expect=0, response=DECERR)
    case.read(CTX_WINDOW + 16 * 4 + 3, expect=RUNNING | 0xC)
    case.drain()
    case.status(pages=4)
    return case.finish()


def fail(case, message):
    raise ModelError(f"{case.name}: {message}")


def case_capsules():
    case = Case("capsules", 606, "Capsules with in-capsule data back to back on one connection, a burst of 32, "
                "capsules without data, and data of 4096 and 4097 bytes (design review R5).")
    case.push_pages(PAGE_QUEUE_DEPTH)
    case.status(pages=PAGE_QUEUE_DEPTH)
    case.push_page(expect=SLVERR)
    case.status(pages=PAGE_QUEUE_DEPTH)
    case.open_connections([0, 1, 2, 3])
    case.enable_digests(0)
    case.enable_digests(2, hd=True, dd=False)
    case.enable_digests(3, hd=False, dd=True)
    digests = {0: (1, 1), 1: (0, 0), 2: (1, 0), 3: (0, 1)}

    # two in a row on one connection
    pair = capsule(sqe(case.random, 0x0001), case.random.randbytes(1000), hd=True, dd=True)
    pair += capsule(sqe(case.random, 0x0002), case.random.randbytes(512), hd=True, dd=True)
    case.send(0, pair)
    case.drain()

    # burst of 32 with data over three connections
    case.refill = (6, 12)
    streams = {0: b"", 1: b"", 2: b""}
    for index in range(32):
        conn = index % 3
        hd, dd = digests[conn]
        data = case.random.randbytes(case.random.randint(1, 300))
        pdo = None if index % 5 else 72 + 4 * hd + 17
        streams[conn] += capsule(sqe(case.random, 0x100 + index), data, hd=bool(hd), dd=bool(dd), pdo=pdo)
    case.interleave(streams, lambda left: case.random.randint(2, 6))
    case.drain()

    # without data, at the 4096-byte limit, and one byte over it
    case.send(1, capsule(sqe(case.random, 0x200)))
    case.send(0, capsule(sqe(case.random, 0x201), hd=True, dd=True))
    case.send(2, capsule(sqe(case.random, 0x202), case.random.randbytes(4096), hd=True))
    over = capsule(sqe(case.random, 0x203), case.random.randbytes(4097), dd=True)
    case.send(3, over[:320])
    case.drain()
    events = case.model.events
    expect_event(case, events[-1], 6, 8, 3)
    expect_event(case, events[-2], 4, 0, 2)
    if events[-2].word >> 32 & 0x1FFF != 4096:
        fail(case, "4096-byte capsule length")
    case.send(3, over[320:640])
    case.ctx_read(3, STOPPED)
    case.refill = None
    case.status()
    return case.finish()


def case_icreq():
    case = Case("icreq", 707, "17 and then 32 ICReqs interleaved in single-beat runs, H2CTermReq length checks "
                "(design review R6).")
    case.push_pages(6)

    # one holding register serves every commit
    base = CTX_WINDOW
    case.write(base, EXPECTING_ICREQ)
    case.write(base + 4, 0)
    case.write(base + 8, 0)
    for conn in range(50):
        case.write(CTX_WINDOW + 16 * conn + 12, 0)
    case.ctx_read(49, EXPECTING_ICREQ)

    for group in (range(0, 17), range(17, 49)):
        requests = {conn: icreq(conn & 1, conn & 3, 0, 0x1000 + conn, case.random.randbytes(112))
                    for conn in group}
        for beat in range(4):
            for conn in group:
                case.beat(conn, requests[conn][32 * beat:32 * beat + 32])
        case.drain()
    if len(case.model.events) != 98:
        fail(case, "ICReq events")

    case.enable_digests(2)
    start = len(case.model.events)
    too_long = term_req(0x0001, 0x10, case.random.randbytes(4096 - 24))
    case.send(0, too_long[:24 + 96])
    case.drain()
    case.send(1, term_req(0x0002, 0x12345678, case.random.randbytes(40)))
    case.send(1, h2c_data(0, 0, 0, b"dropped", 0, 0))
    case.send(2, term_req(0x0003, 0xCAFE))
    case.send(3, term_req(0x0004, 0x7, case.random.randbytes(152 - 24)))
    case.send(4, term_req(0x0005, 0x8, case.random.randbytes(153 - 24)))
    case.drain()
    case.send(5, term_req(0x0006, 0x9, plen=23) + bytes(16))
    case.drain()
    case.send(49, icreq(plen=129) + bytes(1))
    case.drain()
    expected = [(6, 3), (3, 0), (3, 0), (3, 0), (6, 3), (6, 3), (6, 3)]
    for event, (code, status) in zip(case.events_since(start), expected):
        expect_event(case, event, code, status)
    for conn in range(6):
        case.ctx_read(conn, STOPPED)
    return case.finish()


def case_errors():
    case = Case("errors", 808, "Every status code: digest, length, type, state, tag and progress errors, "
                "each stopping its connection unless it is a data digest error (design review S3, S4).")
    case.push_pages(6)
    conns = list(range(16)) + [17, 18]
    for tag in conns:
        case.tag_arm(tag, 4096, tag)
    case.tag_arm(40, 4096, 2)
    case.tag_arm(41, 4096, 9)
    opened = [conn for conn in conns if conn != 6]
    case.open_connections(opened, hd=True, dd=True)
    case.ctx_write(6, EXPECTING_ICREQ)
    start = len(case.model.events)
    junk = h2c_data(0x999, 0, 0, bytes(range(40)), 1, 1)

    def pdu(conn, ttag, datao, length, **options):
        return h2c_data(0x10 * conn, ttag, datao, case.random.randbytes(length), 1, 1, **options)

    def scenario(conn, data, code, status, trailing=True):
        case.send(conn, data)
        if trailing:
            case.send(conn, junk)
        case.drain()
        expect_event(case, case.model.events[-1], code, status, conn)
        if status not in (0, 1):
            case.ctx_read(conn, STOPPED)

    # data digest errors go on
    case.send(0, pdu(0, 0, 0, 100))
    scenario(0, pdu(0, 0, 100, 100, bad_data_digest=True), 5, 1, trailing=False)
    scenario(0, pdu(0, 0, 200, 100), 5, 0, trailing=False)
    scenario(1, capsule(sqe(case.random, 0x77), case.random.randbytes(64), hd=True, dd=True,
                        bad_data_digest=True), 4, 1, trailing=False)
    scenario(1, capsule(sqe(case.random, 0x78), hd=True, dd=True), 4, 0, trailing=False)

    # corrupted TTAG that names another valid tag of the same connection
    def retag(data):
        data[10] = 40
    scenario(2, pdu(2, 2, 0, 300, header_edit=retag), 6, 2)
    case.tag_read(2, progress=0, words=1)
    case.tag_read(40, progress=0, words=1)
    scenario(17, capsule(sqe(case.random, 0x79), case.random.randbytes(64), hd=True, dd=True,
                         bad_header_digest=True), 6, 2)

    # length fields and digest flags
    scenario(3, pdu(3, 3, 0, 64, datal=65), 6, 3)
    scenario(4, pdu(4, 4, 0, 64, flags=0x2), 6, 3)
    scenario(15, pdu(15, 15, 0, 64, plen=70000), 6, 3)

    # type and state
    scenario(5, bytes([0x05, 0, 24, 0, 24, 0, 0, 0]) + bytes(16), 6, 4)
    scenario(6, h2c_data(0x60, 6, 0, b"early", 0, 0), 6, 5)
    scenario(7, icreq(), 6, 5)

    # transfer tags
    scenario(8, pdu(8, 41, 0, 64), 6, 6)
    scenario(9, pdu(9, 41, 0, 64, last=True), 5, 0, trailing=False)
    case.tag_read(41, progress=64, words=1)
    scenario(10, pdu(10, 0x1234, 0, 64), 6, 6)
    scenario(11, pdu(11, 99, 0, 64), 6, 6)
    scenario(12, pdu(12, 12, 512, 64), 6, 7)
    case.send(13, pdu(13, 13, 0, 4000))
    scenario(13, pdu(13, 13, 4000, 97), 6, 7)
    case.tag_read(13, progress=4000, words=1)

    # in-capsule data over 4096 bytes, and a closed connection
    scenario(14, capsule(sqe(case.random, 0x7A), case.random.randbytes(4097), hd=True, dd=True)[:200], 6, 8)
    before = len(case.model.events)
    case.send(30, pdu(30, 0, 0, 64))
    case.drain()
    if len(case.model.events) != before:
        fail(case, "closed connection raised an event")
    case.ctx_read(30, CLOSED)

    seen = {status_of(event) for event in case.events_since(start)}
    if not set(range(1, 9)) <= seen:
        fail(case, f"statuses seen {sorted(seen)}")
    return case.finish()


def case_open_lines():
    case = Case("open_lines", 909, "16 connections each leave 64 bytes in an open line, a 17th connection "
                "writes a whole PDU, then the 16 finish (design review S1).")
    case.push_pages(6)
    conns = range(17)
    for conn in conns:
        case.tag_arm(conn, 256, conn)
    case.open_connections(conns)
    pdus = {conn: h2c_data(0x500 + conn, conn, 0, case.random.randbytes(256), 0, 0, last=True) for conn in conns}
    for conn in range(16):
        case.send(conn, pdus[conn][:24 + 64])
    case.send(16, pdus[16])
    for conn in range(16):
        case.send(conn, pdus[conn][24 + 64:])
    case.drain()
    events = case.model.events[-17:]
    if [event.conn for event in events] != [16] + list(range(16)):
        fail(case, "event order")
    return case.finish()


def case_pages():
    case = Case("pages", 1010, "Firmware context and tag writes while a CapsuleCmd with data waits on a "
                "nearly empty free-page queue, and a push to a full queue (design review S6).")

    # one page left: the second of two capsules waits on the port while its
    # connection's context is rewritten, and is parsed with the new digests
    case.push_pages(1)
    case.open_connections([7])
    taker = capsule(sqe(case.random, 0x70), case.random.randbytes(24))
    waiter = capsule(sqe(case.random, 0x71), case.random.randbytes(200), hd=True, dd=True)
    case.send(7, taker)
    if case.stream_positions[7] % 32:
        fail(case, "the first capsule does not end a beat")
    case.beat(7, waiter[:32], ahead=True)
    case.ctx_read(7, RUNNING, hd=0, dd=0)
    case.ctx_write(7, RUNNING, hd=True, dd=True)
    case.ctx_read(7, RUNNING, hd=1, dd=1)
    case.push_page()
    case.push_page()
    case.send(7, waiter[32:])
    case.drain()
    events = case.model.events
    expect_event(case, events[-2], 4, 0, 7)
    expect_event(case, events[-1], 4, 0, 7)
    case.status(pages=1)

    case.push_pages(1)
    case.open_connections([0, 1])
    case.enable_digests(0)
    case.ctx_write(2, EXPECTING_ICREQ)

    # the second capsule takes the last page, so its data waits for firmware
    first = capsule(sqe(case.random, 0x0A), case.random.randbytes(300), hd=True, dd=True)
    second = capsule(sqe(case.random, 0x0B), case.random.randbytes(700), hd=True, dd=True)
    case.send(0, first)
    case.send(0, second[:48])
    case.ctx_read(0, RUNNING, hd=1, dd=1)
    case.ctx_read(1, RUNNING)
    case.tag_arm(6, 4096, 1)
    case.send(0, second[48:80])
    case.idle(64)
    case.status(pages=0)
    case.ctx_read(0, RUNNING, hd=1, dd=1)
    case.ctx_write(1, RUNNING, hd=True, dd=False)
    case.ctx_read(1, RUNNING, hd=1, dd=0)
    case.tag_read(6, progress=0)
    case.push_pages(2)
    case.send(0, second[80:])
    case.send(1, capsule(sqe(case.random, 0x0C), case.random.randbytes(50), hd=True))
    case.send(1, h2c_data(0x0D, 6, 0, case.random.randbytes(128), 1, 0, last=True))
    case.send(2, icreq())
    case.drain()
    case.status(pages=1)

    # refill to the limit, then one push too many
    case.push_pages(PAGE_QUEUE_DEPTH - 1)
    case.push_page(expect=SLVERR)
    case.status(pages=PAGE_QUEUE_DEPTH)
    case.send(1, capsule(sqe(case.random, 0x0E), case.random.randbytes(64), hd=True))
    case.idle(64)
    case.status(pages=PAGE_QUEUE_DEPTH - 1)
    case.push_page()
    case.push_page(expect=SLVERR)
    case.drain()
    return case.finish()


def case_tag_checks():
    case = Case("tag_checks", 1111, "A corrupted TTAG that names another connection's valid tag, with the header "
                "digest in the next beat, and a well-formed H2CData on a tag owned by another connection "
                "(design review S3, S4).")
    case.push_pages(6)
    case.tag_arm(5, 4096, 5)
    case.tag_arm(9, 4096, 20)
    case.open_connections([5, 20], hd=True, dd=True)

    # TTAG 5 corrupted to 9: only the header digest decides
    def retag(data):
        data[10] = 9
    corrupted = h2c_data(0x51, 5, 0, case.random.randbytes(300), 1, 1, header_edit=retag)
    beats = case.send(5, corrupted, sizes=lambda index: 24 if index == 0 else 32)
    if len(beats[0]) != 24:
        fail(case, "the header digest does not start the second beat")
    case.drain()
    expect_event(case, case.model.events[-1], 6, 2, 5)
    case.tag_read(5, progress=0)
    case.tag_read(9, progress=0)
    case.ctx_read(5, STOPPED)

    # connection 5 again, now with tag 9 itself
    case.ctx_write(5, EXPECTING_ICREQ)
    case.send(5, icreq(0, 0, 3, 8))
    case.drain()
    case.enable_digests(5)
    case.send(5, h2c_data(0x52, 9, 0, case.random.randbytes(200), 1, 1))
    case.drain()
    expect_event(case, case.model.events[-1], 6, 6, 5)
    case.tag_read(9, progress=0)

    # the owner still finds its tag as it was armed
    case.send(20, h2c_data(0x201, 9, 0, case.random.randbytes(200), 1, 1, last=True))
    case.drain()
    expect_event(case, case.model.events[-1], 5, 0, 20)
    case.tag_read(9, progress=200)
    return case.finish()


def case_line_age():
    case = Case("line_age", 1515, "Open lines continued or renewed out of table order, so that the lines that 16 "
                "later connections evict go oldest first, not by table entry or by the last continued (design review S1).")
    conns = range(32)
    case.push_pages(6)
    for conn in conns:
        case.tag_arm(conn, 4096, conn)
    case.open_connections(conns)
    pdus = {conn: h2c_data(0x700 + conn, conn, 0, case.random.randbytes(600), 0, 0, pdo=32, last=True)
            for conn in conns}
    sent = {conn: 0 for conn in conns}

    def beat(conn, size=32):
        case.beat(conn, pdus[conn][sent[conn]:sent[conn] + size])
        sent[conn] += size

    # 16 headers, then one data beat each opens a line in every table entry
    for conn in range(16):
        beat(conn)
    for conn in range(16):
        beat(conn)

    # A beat that continues its line leaves the line's age alone
    for conn in reversed(range(16)):
        beat(conn)

    # Lines that reach byte 127 close, and the next beat opens and renews
    for conn in (3, 9, 14, 0, 6):
        for _ in range(3):
            beat(conn)

    # Continued lines keep their age after the renewals as well
    for conn in range(16):
        beat(conn)

    # Each newcomer evicts the oldest line left, and some owners renew between them
    order = [16, 1, 17, 18, 12, 19, 20, 2, 21, 22, 23] + list(range(24, 32))
    for conn in order:
        if sent[conn] == 0:
            beat(conn)
        beat(conn)
    for conn in conns:
        while sent[conn] < len(pdus[conn]):
            beat(conn)
    case.drain()
    return case.finish()


def case_event_release():
    case = Case("event_release", 1212, "Every event queue entry in turn holds a CapsuleCmd event with no line of its "
                "own, while the next PDU's line waits behind a held DMA port; the event leaves on time.")
    case.push_pages(6)
    case.tag_arm(1, 4096, 1)
    case.open_connections([0, 1, 2])
    datao = 0
    for index in range(32):
        if index == 16:
            case.send(2, capsule(sqe(case.random, 0x2FF)))
            case.drain()
        case.hold_dma(160)
        case.send(0, capsule(sqe(case.random, 0x200 + index)))
        length = case.random.randint(20, 100)
        case.send(1, h2c_data(0x100 + index, 1, datao, case.random.randbytes(length), 0, 0))
        datao += length
        case.drain()
    entries = {index % 32 for index, event in enumerate(case.model.events)
               if code_of(event) == 4 and event.conn == 0}
    if entries != set(range(32)):
        fail(case, f"queue entries {sorted(entries)}")
    return case.finish()


def case_page_claims():
    case = Case("page_claims", 1313, "With one free page, a CapsuleCmd header with data completes while the previous "
                "SQE is still being taken; the next beat must wait for the page push.")
    case.push_pages(1)
    case.open_connections([0, 1])
    waiter = capsule(sqe(case.random, 0x11), case.random.randbytes(40))
    blocker = capsule(sqe(case.random, 0x10))
    case.beat(0, waiter[:32])
    case.beat(0, waiter[32:64])
    case.beat(1, blocker[:32])
    case.beat(1, blocker[32:64])
    case.beat(1, blocker[64:])
    case.beat(0, waiter[64:96])
    if case.model.page_count():
        fail(case, "the waiting capsule did not take the page")
    case.beat(0, waiter[96:], ahead=True)
    case.push_page()
    case.drain()
    case.status(pages=1)
    return case.finish()


def case_staging_fill():
    case = Case("staging_fill", 1414, "Twice, the DMA port is held while 17 connections fill half of staging with one "
                "line per beat, then beats that each end two PDUs with two lines apiece arrive back to back, so staging "
                "fills far beyond its admission limit; every line is sent once and in order when the port resumes. "
                "The two rounds start half a line queue apart.")
    fillers = range(17)
    case.push_pages(6)
    for conn in fillers:
        case.tag_arm(conn, 4096, conn)
    case.tag_arm(40, 4096, 40)
    case.open_connections(list(fillers) + list(range(20, 32)) + [40])
    long_pdus = {conn: h2c_data(0x800 + conn, conn, 0, case.random.randbytes(2048), 0, 0, pdo=32)
                 for conn in fillers}
    sent = {conn: 0 for conn in fillers}
    for conn in fillers:
        case.send(conn, long_pdus[conn][:32])
        sent[conn] = 32
    bursts = range(20, 32)
    spacer = 0

    for tag_start, queue_start in ((64, 20), (100, 52)):

        # Three short PDUs per connection, each with two bytes that straddle
        # a line boundary: the first beat holds the first header, the second
        # ends two PDUs and starts the third.
        streams = {}
        for conn in bursts:
            stream = b""
            for index in range(3):
                tag = tag_start + 3 * (conn - bursts[0]) + index
                case.tag_arm(tag, 0x100, conn, progress=0x7F)
                stream += h2c_data(0x900 + tag, tag, 0x7F, case.random.randbytes(2), 0, 0,
                                   pdo=32 if index == 0 else 24, last=index == 2)
            streams[conn] = stream
            case.beat(conn, stream[:32])

        # One-line PDUs move the line queue to its start position
        while len(case.model.transfers) % 64 != queue_start:
            case.send(40, h2c_data(0xA00, 40, spacer, case.random.randbytes(16), 0, 0))
            spacer += 16
        case.drain()

        # About 30 lines in use, then the bursts
        case.hold_dma(1500)
        for index in range(30 - len(case.model.open_lines)):
            conn = fillers[index % len(fillers)]
            case.beat(conn, long_pdus[conn][sent[conn]:sent[conn] + 32])
            sent[conn] += 32
        case.idle(40)
        for conn in bursts:
            case.beat(conn, streams[conn][32:64])
        case.drain()
        for conn in bursts:
            case.send(conn, streams[conn][64:])
        case.drain()

    for conn in fillers:
        case.send(conn, long_pdus[conn][sent[conn]:])
    case.drain()
    return case.finish()


def case_event_wrap():
    case = Case("event_wrap", 1616, "An ICReq's two events enter the event queue together, one cycle after another "
                "PDU's event, at the queue position whose previous occupant left some 180 lines earlier.")
    producer, requester = 1, 2
    case.push_pages(6)
    case.tag_arm(1, 32768, producer)
    case.open_connections([producer])
    case.ctx_write(requester, EXPECTING_ICREQ)
    request = icreq(0, 0, 0, 0x22)
    case.send(requester, request[:96])
    case.drain()

    # Events 2 to 12 with a line each, then 30 with about six lines each
    lengths = [50] * 11 + [700] * 30
    header = 24
    total = sum(header + length for length in lengths)
    lengths[-1] += (-total) % 32
    pdus, _ = data_pdus(case, 1, 0, 0, lengths, cccid=0x100, last=False)
    case.send(producer, b"".join(pdus))

    # The ICReq ends in the beat right after the one that ends the last PDU
    case.send(requester, request[96:] + capsule(sqe(case.random, 0x40)))
    case.drain()
    events = case.model.events
    if code_of(events[43]) != 1 or events[43].conn != requester or code_of(events[42]) != 5:
        fail(case, "the ICReq events are not at queue entries 11 and 12")
    return case.finish()


def case_overlap():
    case = Case("overlap", 1717, "Context reads while beats of six connections keep arriving in runs of one or two, "
                "each read naming the connection of the beat just offered, the first ones while chained CapsuleCmds "
                "hold the parse stage (design review R4).")
    digests = {0: (1, 1), 1: (0, 0), 2: (1, 0), 3: (0, 1), 4: (1, 1), 5: (0, 0)}
    case.push_pages(6)
    streams = {}
    for conn, (hd, dd) in digests.items():
        lengths = unaligned_lengths(case, 6, 1, 300)
        case.tag_arm(conn, sum(lengths), conn)
        pdus, _ = data_pdus(case, conn, hd, dd, lengths, pad_range=(0, 8), cccid=0x80 * conn)
        streams[conn] = b"".join(pdus)
    case.open_connections(list(digests))
    for conn, (hd, dd) in digests.items():
        if hd or dd:
            case.enable_digests(conn, bool(hd), bool(dd))

    # Capsules that complete one after another hold the parse stage while
    # their SQEs are taken, so the read below reaches the core before the
    # beat ahead of it is parsed.
    case.open_connections([6, 7, 8, 9])
    for round_index, chain in enumerate(((6, 7, 8), (6, 7), (6, 7, 8, 9))):
        commands = {conn: capsule(sqe(case.random, 0x600 + 16 * round_index + conn)) for conn in chain}
        for conn in chain:
            case.send(conn, commands[conn][:64])
        case.drain()
        for conn in chain:
            case.beat(conn, commands[conn][64:])
        reader = round_index % 3
        case.beat(reader, streams[reader][:16])
        streams[reader] = streams[reader][16:]
        case.read(CTX_WINDOW + 16 * reader, overlapped=True)
        case.beat(reader, streams[reader][:16])
        streams[reader] = streams[reader][16:]
        case.beat(5, streams[5][:16])
        streams[5] = streams[5][16:]
        case.drain()

    pending = {conn: case.split(data, lambda index: case.random.randint(8, 32)) for conn, data in streams.items()}
    previous = None
    while any(pending.values()):
        choices = [conn for conn, beats in pending.items() if beats and conn != previous] or \
                  [conn for conn, beats in pending.items() if beats]
        conn = case.random.choice(choices)
        for _ in range(min(case.random.randint(1, 2), len(pending[conn]))):
            case.beat(conn, pending[conn].pop(0))
        if case.random.random() < 0.3:
            case.read(CTX_WINDOW + 16 * conn, overlapped=True)
        previous = conn
    case.drain()
    return case.finish()



# COUNTEREXAMPLES OF THE PROTOCOL MODELS
# Each case drives at the ports the sequence that the planted fault of its
# name needs, so that the fault would show in the host writes, capsules or
# events that the reference model gives.

# Window access limits, from AXI4-Lite acceptance to the response. A quiet
# access takes 6 to 8 core cycles there, most of it the div2 crossing both
# ways, so 8 is added to the 16 cycles of the specification for an entry not
# in use, and to the 32 cycles that the pipeline model allows for one in use.
WINDOW_LIMIT = 24
IN_USE_LIMIT = 40
BEAT_LIMIT = 16         # core cycles on the port for the first beat after a tag read


def case_context_replay():
    case = Case("context_replay", 2606, "Firmware reads a context entry 31 bytes into an H2CData's data and puts the "
                "connection at a PDU start. The same header comes again, split with a fill after it, and is refused "
                "for its DATAO, which stops the connection. Firmware writes back the entry as read, running, and the "
                "rest of the data completes the first PDU. Once without digests, once with both.")
    case.push_pages(4)
    rounds = ((6, 12, False), (7, 13, True))
    for conn, tag, digests in rounds:
        case.tag_arm(tag, 4096, conn)
        case.ctx_write(conn, EXPECTING_ICREQ)
        case.send(conn, icreq())
    case.drain()
    for conn, tag, digests in rounds:
        if digests:
            case.enable_digests(conn)

    for conn, tag, digests in rounds:
        payload = case.random.randbytes(200)
        pdu = h2c_data(0x60 + conn, tag, 0, payload, digests, digests, last=True)
        header = 24 + 4 * digests
        held = header + 31
        case.send(conn, pdu[:held])
        case.idle(40)
        case.ctx_read(conn, RUNNING, words=4)
        case.ctx_write(conn, RUNNING, digests, digests)

        # The fill differs from every data byte sent so far, so a dropped byte
        # that reached the host would show.
        fill = next(value for value in range(256) if value not in payload[:31])
        repeat = pdu[:header] + bytes([fill]) * 31
        case.beat(conn, repeat[:header - 1])
        case.beat(conn, repeat[header - 1:])
        case.drain()
        expect_event(case, case.model.events[-1], 6, 7, conn)

        case.ctx_write_back(conn, RUNNING, digests, digests)
        case.send(conn, pdu[held:])
        case.drain()
        expect_event(case, case.model.events[-1], 5, 0, conn)
        case.tag_read(tag, progress=200)
    return case.finish()


def model_case(name, seed, summary, source):
    return Case(name, seed, f"{summary} Port sequence for the planted fault {source} "
                            f"(Protocol models, section Results).")


def junk(case):
    return h2c_data(0x999, 0, 0, case.random.randbytes(40), 0, 0)


def case_invalidated_tag_reuse():
    case = model_case("invalidated_tag_reuse", 2101, "Tag 12 is invalidated and armed again for connection 2 "
                      "with another buffer while connection 1's H2CData on it is still arriving: the rest of "
                      "that PDU lands in the old buffer, the new owner's PDU in the new one, and connection 1's "
                      "next PDU on the tag is refused.", "pdu_sequence 1")
    case.push_pages(6)
    case.tag_arm(12, 4096, 1)
    case.open_connections([1, 2])
    first = h2c_data(0x120, 12, 0, case.random.randbytes(1500), 0, 0)
    case.send(1, first[:400])
    case.tag_arm(12, 4096, 1, valid=False)
    case.tag_arm(12, 4096, 2, base=tag_base(40))
    case.send(1, first[400:])
    case.send(2, h2c_data(0x121, 12, 0, case.random.randbytes(600), 0, 0, last=True))
    case.drain()
    case.send(1, h2c_data(0x122, 12, 1500, case.random.randbytes(100), 0, 0))
    case.drain()
    events = case.model.events
    expect_event(case, events[-3], 5, 0, 1)
    expect_event(case, events[-2], 5, 0, 2)
    expect_event(case, events[-1], 6, 6, 1)
    case.tag_read(12, progress=600)
    return case.finish()


def case_capsule_header_digest():
    case = model_case("capsule_header_digest", 2102, "CapsuleCmds whose header digest arrives 40 cycles after "
                      "the SQE: with a bad digest no capsule may leave, with a good one the capsule carries a "
                      "page pushed with byte strobes.", "pdu_sequence 2")
    case.push_page_by_bytes()
    case.push_pages(5)
    case.open_connections([3, 4], hd=True, dd=True)
    for conn, bad in ((3, True), (4, False)):
        pdu = capsule(sqe(case.random, 0x30 + conn), case.random.randbytes(100), hd=True, dd=True,
                      bad_header_digest=bad)
        case.beat(conn, pdu[:32])
        case.beat(conn, pdu[32:64])
        case.beat(conn, pdu[64:72])
        case.beat(conn, pdu[72:76], idle=40)
        case.send(conn, pdu[76:])
        case.drain()
    events = case.model.events
    expect_event(case, events[-2], 6, 2, 3)
    expect_event(case, events[-1], 4, 0, 4)
    case.ctx_read(3, STOPPED)
    return case.finish()


def case_error_event_order():
    case = model_case("error_event_order", 2103, "With the DMA port held, connection 5 queues two H2CData events "
                      "behind their lines and connection 6 a CapsuleCmd event, then connection 5 fails a "
                      "progress check: its stop event leaves last.", "pdu_sequence 3")
    case.push_pages(6)
    case.tag_arm(13, 8192, 5)
    case.open_connections([5, 6])
    case.hold_dma(400)
    case.send(5, h2c_data(0x50, 13, 0, case.random.randbytes(300), 0, 0))
    case.send(6, capsule(sqe(case.random, 0x60)))
    case.send(5, h2c_data(0x51, 13, 300, case.random.randbytes(200), 0, 0))
    case.send(5, h2c_data(0x52, 13, 999, case.random.randbytes(200), 0, 0))
    case.drain()
    codes = [(code_of(event), status_of(event), event.conn) for event in case.model.events[-4:]]
    if codes != [(5, 0, 5), (4, 0, 6), (5, 0, 5), (6, 7, 5)]:
        fail(case, f"events {codes}")
    return case.finish()


def case_event_after_data():
    case = model_case("event_after_data", 2104, "With the DMA port held for 300 cycles, an H2CData and a "
                      "CapsuleCmd with data end: neither event may leave before its lines are accepted.",
                      "pdu_sequence 4")
    case.push_pages(6)
    case.tag_arm(14, 4096, 7)
    case.open_connections([7])
    case.hold_dma(300)
    case.send(7, h2c_data(0x70, 14, 0, case.random.randbytes(700), 0, 0))
    case.send(7, capsule(sqe(case.random, 0x71), case.random.randbytes(300)))
    case.drain()
    return case.finish()


def case_tag_owner():
    case = model_case("tag_owner", 2105, "A well-formed H2CData of connection 8 names tag 15, which connection 9 "
                      "owns: no byte is written and connection 8 stops; connection 9 then fills the buffer.",
                      "pdu_sequence 5")
    case.push_pages(6)
    case.tag_arm(15, 4096, 9)
    case.open_connections([8, 9], hd=True, dd=True)
    case.send(8, h2c_data(0x80, 15, 0, case.random.randbytes(200), 1, 1))
    case.send(8, junk(case))
    case.drain()
    expect_event(case, case.model.events[-1], 6, 6, 8)
    case.ctx_read(8, STOPPED)
    case.tag_read(15, progress=0)
    case.send(9, h2c_data(0x90, 15, 0, case.random.randbytes(200), 1, 1, last=True))
    case.drain()
    expect_event(case, case.model.events[-1], 5, 0, 9)
    case.tag_read(15, progress=200)
    return case.finish()


def case_progress_at_header():
    case = model_case("progress_at_header", 2106, "Two H2CData headers for one tag end in one beat with the same "
                      "DATAO: the second is checked against the progress that the first wrote and fails, so "
                      "no host byte is written twice; on another connection three PDUs in a row advance one "
                      "tag to its length.", "pdu_sequence 6")
    case.push_pages(6)
    case.tag_arm(16, 64, 10)
    case.tag_arm(17, 12, 11)
    case.open_connections([10, 11])
    first = h2c_data(0xA0, 16, 0, case.random.randbytes(4), 0, 0)
    replay = h2c_data(0xA1, 16, 0, case.random.randbytes(4), 0, 0)
    case.send(10, first + replay + bytes(8), sizes=lambda index: 21 if index == 0 else 32)
    case.drain()
    expect_event(case, case.model.events[-2], 5, 0, 10)
    expect_event(case, case.model.events[-1], 6, 7, 10)
    case.tag_read(16, progress=4)
    stream = b"".join(h2c_data(0xB0 + index, 17, 4 * index, case.random.randbytes(4), 0, 0, last=index == 2)
                      for index in range(3))
    case.send(11, stream)
    case.drain()
    case.tag_read(17, progress=12)
    if not case.model.events[-1].word >> 49 & 1:
        fail(case, "transfer not complete")
    return case.finish()


def case_failed_pdu_write():
    case = model_case("failed_pdu_write", 2107, "PDUs with payload that fail the progress, header digest, DATAL "
                      "and in-capsule length checks: none writes a host byte or takes a page.",
                      "pdu_sequence 7")
    case.push_pages(6)
    for conn in range(12, 16):
        case.tag_arm(conn, 4096, conn)
    case.open_connections(range(12, 16), hd=True, dd=True)
    failing = {
        12: (h2c_data(0xC0, 12, 100, case.random.randbytes(500), 1, 1), 7),
        13: (h2c_data(0xD0, 13, 0, case.random.randbytes(500), 1, 1, bad_header_digest=True), 2),
        14: (h2c_data(0xE0, 14, 0, case.random.randbytes(500), 1, 1, datal=499), 3),
        15: (capsule(sqe(case.random, 0xF0), case.random.randbytes(4097), hd=True, dd=True)[:600], 8),
    }
    for conn, (pdu, status) in failing.items():
        case.send(conn, pdu)
        case.drain()
        expect_event(case, case.model.events[-1], 6, status, conn)
        case.ctx_read(conn, STOPPED)
    case.status(pages=6)
    if case.model.memory:
        fail(case, "a failed PDU wrote host bytes")
    return case.finish()


def case_term_req_events():
    case = model_case("term_req_events", 2108, "H2CTermReqs with and without data give one event each, and the "
                      "PDUs after them on the stopped connections give none.", "pdu_sequence 8")
    case.push_pages(6)
    case.tag_arm(16, 4096, 16)
    case.open_connections([16, 17])
    start = len(case.model.events)
    case.send(16, term_req(0x11, 0x22, case.random.randbytes(60)))
    case.send(16, h2c_data(0x160, 16, 0, case.random.randbytes(50), 0, 0))
    case.send(16, capsule(sqe(case.random, 0x161)))
    case.drain()
    case.send(17, term_req(0x33, 0x44))
    case.send(17, capsule(sqe(case.random, 0x171)))
    case.drain()
    events = case.events_since(start)
    if [(code_of(event), event.conn) for event in events] != [(3, 16), (3, 17)]:
        fail(case, "H2CTermReq events")
    case.ctx_read(16, STOPPED)
    case.ctx_read(17, STOPPED)
    case.tag_read(16, progress=0)
    return case.finish()


def case_icreq_events():
    case = model_case("icreq_events", 2109, "Four ICReqs in single-beat runs end in consecutive beats: each gives "
                      "its ICReq event and its MAXR2T event right after it.", "pdu_sequence 9")
    case.push_pages(6)
    conns = [18, 19, 20, 21]
    for conn in conns:
        case.ctx_write(conn, EXPECTING_ICREQ)
    requests = {conn: icreq(conn, conn & 3, conn & 3, 0x10000 * conn + 7, case.random.randbytes(112))
                for conn in conns}
    for beat in range(4):
        for conn in conns:
            case.beat(conn, requests[conn][32 * beat:32 * beat + 32])
    case.drain()
    codes = [(code_of(event), event.conn) for event in case.model.events]
    if codes != [(code, conn) for conn in conns for code in (1, 2)]:
        fail(case, f"ICReq events {codes}")
    for conn in conns:
        case.ctx_read(conn, RUNNING)
    return case.finish()


def case_fatal_error_drop():
    case = model_case("fatal_error_drop", 2110, "A header with HLEN 25 and one of an unknown type, each followed by "
                      "the bytes of a well-formed H2CData on a valid tag: the rest of the failed PDU and everything "
                      "after it is dropped.", "pdu_sequence 10")
    case.push_pages(6)
    case.tag_arm(21, 4096, 22)
    case.tag_arm(22, 4096, 23)
    case.open_connections([22, 23])
    good = h2c_data(0x220, 21, 0, case.random.randbytes(100), 0, 0)
    case.send(22, h2c_data(0x221, 21, 0, case.random.randbytes(100), 0, 0, hlen=25) + good)
    case.drain()
    expect_event(case, case.model.events[-1], 6, 3, 22)
    good = h2c_data(0x230, 22, 0, case.random.randbytes(100), 0, 0)
    case.send(23, bytes([0x05, 0, 24, 0, 24, 0, 0, 0]) + good)
    case.drain()
    expect_event(case, case.model.events[-1], 6, 4, 23)
    case.tag_read(21, progress=0)
    case.tag_read(22, progress=0)
    return case.finish()


def case_event_queue_full():
    case = model_case("event_queue_full", 2111, "With evt_ready held low, one-beat H2CData PDUs and CapsuleCmds "
                      "fill the event queue until the input waits; after the release every event leaves once, "
                      "in order.", "pdu_sequence 11")
    case.push_pages(6)
    case.tag_arm(22, 4096, 23)
    case.open_connections([23, 24])
    case.hold_events(400, stall=True)
    for index in range(40):
        case.send(23, h2c_data(0x300 + index, 22, 8 * index, case.random.randbytes(8), 0, 0))
        if index % 8 == 3:
            case.send(24, capsule(sqe(case.random, 0x340 + index)))
    case.drain()
    return case.finish()


def case_event_line_release():
    case = model_case("event_line_release", 2112, "Events wait behind lines of a held DMA port, one of them a "
                      "CapsuleCmd event with no line of its own: each leaves soon after the lines closed before it "
                      "are accepted.", "pdu_sequence 12")
    case.push_pages(6)
    case.tag_arm(23, 8192, 25)
    case.open_connections([25, 26])
    for index in range(3):
        case.hold_dma(200)
        case.send(25, h2c_data(0x250 + index, 23, 300 * index, case.random.randbytes(300), 0, 0))
        case.send(26, capsule(sqe(case.random, 0x260 + index)))
        case.drain()
    return case.finish()


def case_event_room_liveness():
    case = model_case("event_room_liveness", 2113, "With evt_ready held low, 16 ICReqs with two events each fill "
                      "the event queue until the input waits; after the release every connection completes a "
                      "CapsuleCmd, so each returns to a PDU boundary.", "pdu_sequence 13")
    case.push_pages(6)
    conns = range(32, 48)
    for conn in conns:
        case.ctx_write(conn, EXPECTING_ICREQ)
    case.hold_events(400, stall=True)
    for conn in conns:
        case.send(conn, icreq(0, 0, 0, conn))
    case.drain()
    for conn in conns:
        case.send(conn, capsule(sqe(case.random, 0x400 + conn)))
    case.drain()
    if len(case.model.events) != 48:
        fail(case, "events")
    return case.finish()


def streams_for(case, conns, count, low, high, digests=None, starts=None, pad=(0, 8)):
    streams = {}
    for conn in conns:
        hd, dd = (digests or {}).get(conn, (0, 0))
        start = (starts or {}).get(conn, 0)
        lengths = unaligned_lengths(case, count, low, high, start)
        case.tag_arm(conn, start + sum(lengths), conn, progress=start)
        pdus, _ = data_pdus(case, conn, hd, dd, lengths, start, pad, cccid=0x40 * conn)
        streams[conn] = b"".join(pdus)
    return streams


def send_pattern(case, streams, pattern, size):
    sent = {conn: 0 for conn in streams}
    for conn in pattern:
        if sent[conn] >= len(streams[conn]):
            continue
        step = size(conn) if callable(size) else size
        case.beat(conn, streams[conn][sent[conn]:sent[conn] + step])
        sent[conn] += step
    for conn in streams:
        while sent[conn] < len(streams[conn]):
            case.beat(conn, streams[conn][sent[conn]:sent[conn] + 32])
            sent[conn] += 32


def case_writeback_bypass():
    case = model_case("writeback_bypass", 2201, "Connections 0 and 1 alternate beat by beat (A B A B) with "
                      "unaligned DATAO and beats of 5 to 31 bytes, so every returning beat finds its context in "
                      "the write-back buffer.", "context_pipeline 1")
    case.push_pages(6)
    streams = streams_for(case, [0, 1], 6, 30, 200, starts={0: 5, 1: 77})
    case.open_connections([0, 1])
    pattern = [0, 1] * 200
    send_pattern(case, streams, pattern, lambda conn: case.random.randint(5, 31))
    case.drain()
    return case.finish()


def case_drain_writeback():
    case = model_case("drain_writeback", 2202, "Three times, a connection's ICReq ends, a beat of another connection "
                      "moves its context to the write-back buffer, and the commit that enables its digests overlaps "
                      "a stream of single-beat runs that keeps the SRAM busy; the CapsuleCmd that follows must be "
                      "parsed with digests.", "context_pipeline-firmware 2")
    case.push_pages(6)
    case.open_connections([1, 2, 3])
    streams = streams_for(case, [1, 2, 3], 4, 40, 300)
    for round_index in range(3):
        conn = 8 + round_index
        case.ctx_write(conn, EXPECTING_ICREQ)
        base = CTX_WINDOW + 16 * conn
        case.write(base, RUNNING | 1 << 2 | 1 << 3)
        case.write(base + 4, 0)
        case.write(base + 8, 0)
        case.send(conn, icreq(0, 0, 3, conn))
        others = [1, 2, 3]
        case.beat(others[round_index], streams[others[round_index]][:round_index + 5])
        streams[others[round_index]] = streams[others[round_index]][round_index + 5:]
        case.write(base + 12, 0, overlapped=True, limit=IN_USE_LIMIT)
        for index in range(12):
            other = others[index % 3]
            if streams[other]:
                case.beat(other, streams[other][:9])
                streams[other] = streams[other][9:]
        case.drain()
        case.ctx_read(conn, RUNNING, hd=1, dd=1)
        case.send(conn, capsule(sqe(case.random, 0x500 + conn), case.random.randbytes(90), hd=True, dd=True))
        case.drain()
        expect_event(case, case.model.events[-1], 4, 0, conn)
    for conn in (1, 2, 3):
        case.send(conn, streams[conn])
    case.drain()
    return case.finish()


def case_late_write_slot():
    case = model_case("late_write_slot", 2203, "Runs of two beats followed by another connection (A A B A, "
                      "A A B C A), so a beat's residue and pointer are written at the edge where its context "
                      "moves out of the open slot.", "context_pipeline 3")
    case.push_pages(6)
    streams = streams_for(case, [0, 1, 2], 6, 40, 300, starts={0: 3, 1: 50, 2: 9})
    case.open_connections([0, 1, 2])
    pattern = [0, 0, 1, 0, 0, 1, 2, 0, 0, 2, 1, 1, 0] * 30
    send_pattern(case, streams, pattern, lambda conn: case.random.randint(9, 30))
    case.drain()
    return case.finish()


def case_residue_forward():
    case = model_case("residue_forward", 2204, "One connection sends beats of 1 to 31 bytes back to back over "
                      "PDUs with unaligned DATAO, so each beat merges the residue of the beat just ahead of it.",
                      "context_pipeline 4")
    case.push_pages(6)
    streams = streams_for(case, [0], 12, 20, 400, starts={0: 11})
    case.open_connections([0])
    case.send(0, streams[0], sizes=lambda index: case.random.randint(1, 31))
    case.drain()
    return case.finish()


def case_crc_forward():
    case = model_case("crc_forward", 2205, "Header and data digests on three connections in runs A A, A B A and "
                      "A B C A, with CapsuleCmds with data among the H2CData PDUs; every digest passes.",
                      "context_pipeline 5")
    case.push_pages(12)
    digests = {0: (1, 1), 1: (1, 1), 2: (0, 1)}
    streams = streams_for(case, [0, 1, 2], 5, 20, 200, digests=digests)
    case.open_connections([0, 1, 2])
    for conn, (hd, dd) in digests.items():
        case.enable_digests(conn, bool(hd), bool(dd))
    for conn, (hd, dd) in digests.items():
        streams[conn] += capsule(sqe(case.random, 0x600 + conn), case.random.randbytes(150), hd=bool(hd),
                                 dd=bool(dd))
    pattern = [0, 0, 1, 0, 2, 1, 2, 0, 1, 1, 2, 0, 0, 2, 2, 1] * 30
    send_pattern(case, streams, pattern, lambda conn: case.random.randint(7, 29))
    case.drain()
    if any(status_of(event) for event in case.model.events):
        fail(case, "a digest failed")
    return case.finish()


def case_pointer_forward():
    case = model_case("pointer_forward", 2211, "One connection streams PDUs of 33 to 90 bytes back to back on two "
                      "tags, so the host pointer moves at every header; one buffer starts 4 KiB below a 4 GiB "
                      "boundary, so its later PDUs carry into the upper address bits.", "context_pipeline 11")
    case.push_pages(6)
    high_base = 0x000000C3_FFFFF000
    case.tag_arm(1, 8192, 0, progress=4000, base=high_base)
    case.tag_arm(2, 8192, 0)
    case.open_connections([0])
    offsets = {1: 4000, 2: 0}
    stream = b""
    for index in range(24):
        tag = 1 + index % 2
        length = case.random.randint(33, 90)
        stream += h2c_data(0x700 + index, tag, offsets[tag], case.random.randbytes(length), 0, 0)
        offsets[tag] += length
    case.send(0, stream)
    case.drain()
    case.tag_read(1, progress=offsets[1])
    if max(case.model.memory) < 0x000000C4_00000000:
        fail(case, "no write above the 4 GiB boundary")
    return case.finish()


def case_tag_lookup_spacing():
    case = model_case("tag_lookup_spacing", 2206, "40 H2CData PDUs of 1 to 3 bytes on one tag packed back to back, "
                      "so nearly every beat completes a header, with a second connection's short PDUs between "
                      "them; the progress reaches the sum of the lengths.", "context_pipeline 6")
    case.push_pages(6)
    lengths = [case.random.randint(1, 3) for _ in range(40)]
    case.tag_arm(0, sum(lengths), 0)
    case.tag_arm(1, 400, 1)
    case.open_connections([0, 1])
    pdus, _ = data_pdus(case, 0, 0, 0, lengths, cccid=0x100)
    stream = b"".join(pdus)
    other = b"".join(data_pdus(case, 1, 0, 0, [5] * 20, cccid=0x200)[0])
    streams = {0: stream, 1: other}
    pattern = ([0] * 5 + [1]) * 40
    send_pattern(case, streams, pattern, 32)
    case.drain()
    case.tag_read(0, progress=sum(lengths))
    case.tag_read(1, progress=100)
    return case.finish()


def case_tag_access_fence():
    case = model_case("tag_access_fence", 2207, "Reads of tag 3 and a commit that arms tag 4 overlap a stream of "
                      "short H2CData PDUs on tag 0 that completes a header in nearly every beat; the reads return "
                      "the armed entry and tag 4 then serves connection 1.", "context_pipeline 7")
    case.push_pages(6)
    lengths = [case.random.randint(1, 6) for _ in range(60)]
    case.tag_arm(0, sum(lengths), 0)
    case.tag_arm(3, 777, 1, progress=5)
    case.open_connections([0, 1])
    stream = b"".join(data_pdus(case, 0, 0, 0, lengths, cccid=0x100)[0])
    beats = case.split(stream, 32)
    address = TAG_WINDOW + 16 * 4
    base = tag_base(4)
    for index, chunk in enumerate(beats):
        case.beat(0, chunk)
        if index % 6 == 2:
            case.read(TAG_WINDOW + 16 * 3, expect=5, overlapped=True, limit=WINDOW_LIMIT)
        if index == 20:
            case.write(address, 0)
            case.write(address + 4, 300)
            case.write(address + 8, (base & 0xFFFFF000) | 1 << 4 | 1)
        if index == 22:
            case.write(address + 12, base >> 32, overlapped=True, limit=WINDOW_LIMIT)
    case.drain()
    case.tag_read(0, progress=sum(lengths))
    case.send(1, h2c_data(0x400, 4, 0, case.random.randbytes(300), 0, 0, last=True))
    case.drain()
    case.tag_read(4, progress=300)
    return case.finish()


def case_fatal_error_silence():
    case = model_case("fatal_error_silence", 2208, "H2CData PDUs that fail the header digest, the progress check and "
                      "the owner check end their headers inside a beat that goes on with their data, and the beats "
                      "right behind carry a well-formed H2CData on a valid tag: nothing after a failed header is "
                      "acted on, while connection 1 goes on.", "context_pipeline 8")
    case.push_pages(6)
    for tag in range(4):
        case.tag_arm(tag, 4096, 0 if tag < 2 else tag)
    case.tag_arm(4, 4096, 1)
    case.tag_arm(5, 4096, 5)
    case.open_connections([0, 1, 2, 3], hd=True, dd=True)
    other = h2c_data(0x20, 4, 0, case.random.randbytes(300), 1, 1, last=True)
    good = h2c_data(0x10, 0, 0, case.random.randbytes(50), 1, 1)
    bad = h2c_data(0x11, 0, 50, case.random.randbytes(60), 1, 1, bad_header_digest=True)
    after = h2c_data(0x12, 1, 0, case.random.randbytes(200), 1, 1)
    send_pattern(case, {0: good + bad + after, 1: other}, [0] * 6 + [1] + [0] * 4, 32)
    case.drain()
    codes = [(code_of(event), status_of(event), event.conn) for event in case.model.events[-3:]]
    if sorted(codes) != sorted([(5, 0, 0), (6, 2, 0), (5, 0, 1)]):
        fail(case, f"events {codes}")

    # Tag checks fail at the same edge as the header digest. DATAO 100 makes
    # the second beat's chunk end at byte 127, so a pass that escaped the
    # failure would close a line and show on the DMA port.
    case.tag_arm(5, 4096, 5, progress=100)
    failing = {2: h2c_data(0x30, 2, 100, case.random.randbytes(90), 1, 1),
               3: h2c_data(0x31, 5, 100, case.random.randbytes(90), 1, 1)}
    for conn, pdu in failing.items():
        case.send(conn, pdu + h2c_data(0x32, conn, 0, case.random.randbytes(120), 1, 1))
        case.drain()
        expect_event(case, case.model.events[-1], 6, 7 if conn == 2 else 6, conn)
    for tag in range(4):
        case.tag_read(tag, progress=50 if tag == 0 else 0, words=1)
    return case.finish()


def case_held_beat_writeback():
    case = model_case("held_beat_writeback", 2209, "A context read of connection 0 arrives while its context waits "
                      "in the write-back buffer and its next beat waits at stage 1, with single-beat runs of other "
                      "connections keeping the SRAM busy; the read is answered within its limit.",
                      "context_pipeline-firmware 9")
    case.push_pages(6)
    streams = streams_for(case, [0, 1, 2, 3], 5, 60, 300)
    case.open_connections([0, 1, 2, 3])
    for round_index in range(6):
        other = 1 + round_index % 3
        for conn in (0, other):
            case.beat(conn, streams[conn][:11])
            streams[conn] = streams[conn][11:]
        case.read(CTX_WINDOW, overlapped=True, limit=IN_USE_LIMIT)
        case.beat(0, streams[0][:7])
        streams[0] = streams[0][7:]
        for index in range(10):
            conn = 1 + (index + round_index) % 3
            case.beat(conn, streams[conn][:13])
            streams[conn] = streams[conn][13:]
        case.drain()
    for conn in streams:
        case.send(conn, streams[conn])
    case.drain()
    return case.finish()


def case_tag_hold_release():
    case = model_case("tag_hold_release", 2210, "Tag reads between the beats of a stream: the beat offered after "
                      "each read must be taken within 16 cycles.", "context_pipeline 12")
    case.push_pages(6)
    streams = streams_for(case, [0, 1], 6, 100, 300)
    case.tag_arm(9, 1000, 5, progress=3)
    case.open_connections([0, 1])
    sent = {0: 0, 1: 0}
    index = 0
    while any(sent[conn] < len(streams[conn]) for conn in streams):
        conn = index % 2
        index += 1
        if sent[conn] >= len(streams[conn]):
            continue
        if index % 5 == 0:
            case.read(TAG_WINDOW + 16 * 9, expect=3, limit=WINDOW_LIMIT)
            limit = BEAT_LIMIT
        else:
            limit = 0
        case.beat(conn, streams[conn][sent[conn]:sent[conn] + 32], limit=limit)
        sent[conn] += 32
    case.drain()
    return case.finish()


def case_writeback_room():
    case = model_case("writeback_room", 2212, "Four connections in single-beat runs in turn (A B C D A B C D), so "
                      "every beat evicts a context while the two write-back entries are still full.",
                      "context_pipeline-capacity 13")
    case.push_pages(6)
    streams = streams_for(case, [0, 1, 2, 3], 5, 50, 300, starts={0: 1, 1: 2, 2: 3, 3: 4})
    case.open_connections([0, 1, 2, 3])
    send_pattern(case, streams, [0, 1, 2, 3] * 120, lambda conn: case.random.randint(3, 32))
    case.drain()
    return case.finish()


def case_open_context_flush():
    case = model_case("open_context_flush", 2214, "While chained CapsuleCmds hold the parse stage, a beat of "
                      "connection 0 that needs three passes (a data end, a header, data) is followed by a read of "
                      "its context, so the access meets the beat in the parse stage.",
                      "context_pipeline-firmware 14")
    case.push_pages(6)
    lengths = [10] * 40
    case.tag_arm(0, sum(lengths), 0)
    case.open_connections([0, 6, 7, 8, 9])
    stream = b"".join(data_pdus(case, 0, 0, 0, lengths, cccid=0x100)[0])
    # A 28-byte first beat makes each 32-byte beat before a read end two bytes into a PDU's data
    case.beat(0, stream[:28])
    stream = stream[28:]
    for round_index, chain in enumerate(((6, 7, 8), (6, 7), (6, 7, 8, 9), (6,), ())):
        commands = {conn: capsule(sqe(case.random, 0x600 + 16 * round_index + conn)) for conn in chain}
        for conn in chain:
            case.send(conn, commands[conn][:64])
        case.drain()
        for conn in chain:
            case.beat(conn, commands[conn][64:])
        case.beat(0, stream[:32])
        stream = stream[32:]
        case.read(CTX_WINDOW, overlapped=True, limit=IN_USE_LIMIT)
        case.beat(0, stream[:32])
        stream = stream[32:]
        case.drain()
    case.send(0, stream)
    case.drain()
    case.tag_read(0, progress=sum(lengths))
    return case.finish()


def case_eviction_parse_result():
    case = model_case("eviction_parse_result", 2215, "Connections 0 and 1 alternate every beat with short PDUs "
                      "whose headers span beats of 5 to 13 bytes, so each beat's early fields are written at the "
                      "edge where the other connection evicts its context.", "context_pipeline 15")
    case.push_pages(12)
    digests = {0: (1, 1), 1: (0, 0)}
    streams = streams_for(case, [0, 1], 14, 1, 40, digests=digests)
    case.open_connections([0, 1])
    case.enable_digests(0)
    streams[1] += capsule(sqe(case.random, 0x700), case.random.randbytes(20))
    send_pattern(case, streams, [0, 1] * 300, lambda conn: case.random.randint(5, 13))
    case.drain()
    return case.finish()


# Each PDU of these cases is kept with the length of its header and digest
# and the offset of its data, so that beats can be cut at header bytes.
def header_pdus(case, conn, hd, dd, lengths, start, pads):
    pdus = []
    datao = start
    for index, length in enumerate(lengths):
        pdo = 24 + 4 * hd + case.random.randint(*pads)
        pdu = h2c_data(0x40 * conn + index, conn, datao, case.random.randbytes(length), hd, dd, pdo=pdo,
                       last=index == len(lengths) - 1)
        pdus.append((pdu, 24 + 4 * hd, pdo))
        datao += length
    return pdus


def cut_beats(case, conn, data, low=1, high=32):
    while data:
        size = case.random.randint(low, high)
        case.beat(conn, data[:size])
        data = data[size:]


def case_save_bypass():
    case = model_case("save_bypass", 2216, "Connections 0 and 1 take turns in runs that end with some bytes of "
                      "the next H2CData header, and each run starts with a beat that completes its own header "
                      "and carries data after it. The data pass parses against the header bytes that the pass "
                      "ahead saved one edge earlier, and PLEN, PDO and DATAO differ from the previous PDU's.",
                      "context_pipeline 16")
    case.push_pages(6)
    digests = {0: (0, 0), 1: (1, 1)}
    starts = {0: 7, 1: 45}
    pdus = {}
    for conn, (hd, dd) in digests.items():
        lengths = unaligned_lengths(case, 16, 20, 150, starts[conn])
        case.tag_arm(conn, starts[conn] + sum(lengths), conn, progress=starts[conn])
        pdus[conn] = header_pdus(case, conn, hd, dd, lengths, starts[conn], (0, 3))
    case.open_connections([0, 1])
    case.enable_digests(1)

    # Position of each connection in its current PDU
    index = {0: 0, 1: 0}
    position = {0: 0, 1: 0}
    case.beat(1, pdus[1][0][0][:9])
    position[1] = 9
    header_side, data_side = 1, 0
    while index[0] < len(pdus[0]) - 1 and index[1] < len(pdus[1]) - 1:
        # header bytes only
        pdu, header_end, _ = pdus[header_side][index[header_side]]
        size = case.random.randint(1, header_end - 1 - position[header_side])
        case.beat(header_side, pdu[position[header_side]:position[header_side] + size])
        position[header_side] += size

        # the other header completes, and data follows in the same beat
        pdu, header_end, pdo = pdus[data_side][index[data_side]]
        end = min(pdo + case.random.randint(1, 32 - pdo + position[data_side]), len(pdu))
        case.beat(data_side, pdu[position[data_side]:end])

        # rest of the PDU, then up to 20 bytes of the next header
        rest = pdu[end:]
        index[data_side] += 1
        position[data_side] = case.random.choice((0, 0, case.random.randint(1, 20)))
        cut_beats(case, data_side, rest + pdus[data_side][index[data_side]][0][:position[data_side]])
        header_side, data_side = data_side, header_side
    for conn in (0, 1):
        rest = b"".join(pdu for pdu, _, _ in pdus[conn][index[conn]:])
        cut_beats(case, conn, rest[position[conn]:])
    case.drain()
    if any(status_of(event) for event in case.model.events):
        fail(case, "a PDU failed a check")
    for conn in (0, 1):
        total = sum(len(pdu) - pdo - 4 * digests[conn][1] for pdu, _, pdo in pdus[conn])
        case.tag_read(conn, progress=starts[conn] + total, words=1)
    return case.finish()


def case_save_to_buffer():
    case = model_case("save_to_buffer", 2217, "Headers that span beats are sent a few bytes at a time, alternating "
                      "between connections (A B A B, and A B C A B C), so every header beat of a connection is "
                      "followed by another connection's beat and its saved bytes must land in the write-back "
                      "buffer entry that its context has moved to. H2CData headers with and without a digest and "
                      "CapsuleCmd headers, with data, are mixed.", "context_pipeline 17")
    case.push_pages(12)
    case.refill = (6, 12)
    digests = {0: (0, 0), 1: (1, 1), 2: (1, 0)}
    starts = {0: 3, 1: 60, 2: 17}
    streams = {}
    for conn, (hd, dd) in digests.items():
        lengths = unaligned_lengths(case, 12, 1, 90, starts[conn])
        case.tag_arm(conn, starts[conn] + sum(lengths), conn, progress=starts[conn])
        pdus = header_pdus(case, conn, hd, dd, lengths, starts[conn], (0, 8))
        for number in (3, 7, 10):
            data = case.random.randbytes(case.random.randint(0, 60))
            pdu = capsule(sqe(case.random, 0x800 + 0x10 * conn + number), data, hd=bool(hd),
                          dd=bool(dd) and bool(data))
            pdus.insert(number, (pdu, 72 + 4 * hd, 72 + 4 * hd))
        streams[conn] = pdus
    case.open_connections([0, 1, 2])
    case.enable_digests(1)
    case.enable_digests(2, hd=True, dd=False)

    groups = ([0, 1], [1, 0], [0, 1, 2], [2, 1], [2, 0, 1], [1, 2])
    sent = {conn: 0 for conn in streams}
    round_index = 0
    while all(sent[conn] < len(streams[conn]) for conn in streams):
        group = groups[round_index % len(groups)]
        round_index += 1
        # header pieces in turn, the last of each completes its header
        pieces = {}
        for conn in group:
            _, header_end, _ = streams[conn][sent[conn]]
            cuts = []
            offset = 0
            while offset < header_end:
                offset = min(offset + case.random.randint(3, 12), header_end)
                cuts.append(offset)
            pieces[conn] = cuts
        offsets = {conn: 0 for conn in group}
        while any(pieces.values()):
            for conn in group:
                if pieces[conn]:
                    cut = pieces[conn].pop(0)
                    case.beat(conn, streams[conn][sent[conn]][0][offsets[conn]:cut])
                    offsets[conn] = cut
        for conn in group:
            cut_beats(case, conn, streams[conn][sent[conn]][0][offsets[conn]:])
            sent[conn] += 1
    for conn in streams:
        cut_beats(case, conn, b"".join(pdu for pdu, _, _ in streams[conn][sent[conn]:]))
    case.drain()
    for conn in streams:
        if any(status_of(event) for event in case.model.events if event.conn == conn):
            fail(case, f"connection {conn} failed a check")
    case.refill = None
    return case.finish()


def case_save_after_switch():
    case = model_case("save_after_switch", 2218, "Connections 0 and 1 each send the first 8 to 20 bytes of an "
                      "H2CData header in one beat, one after the other, and then the rest of the header, with "
                      "or without data, so every header beat is followed by the other connection's beat and its "
                      "saved bytes must not land in the context that has just opened. Connection 3 then sends "
                      "CapsuleCmd headers in pieces between the data beats of connection 2.",
                      "context_pipeline 18")
    case.push_pages(12)
    case.refill = (6, 12)
    digests = {0: (0, 0), 1: (1, 1), 2: (0, 1)}
    starts = {0: 0, 1: 33, 2: 70}
    pdus = {}
    for conn, (hd, dd) in digests.items():
        count, high = (20, 120) if conn < 2 else (6, 700)
        lengths = unaligned_lengths(case, count, 1, high, starts[conn])
        case.tag_arm(conn, starts[conn] + sum(lengths), conn, progress=starts[conn])
        pdus[conn] = header_pdus(case, conn, hd, dd, lengths, starts[conn], (0, 4))
    case.open_connections([0, 1, 2, 3])
    case.enable_digests(1)
    case.enable_digests(2, hd=False, dd=True)
    case.enable_digests(3, hd=True, dd=False)

    # both headers in two beats each, A B A B or B A B A
    for number in range(len(pdus[0])):
        order = (0, 1) if number % 2 == 0 else (1, 0)
        cuts = {}
        for conn in order:
            pdu, _, _ = pdus[conn][number]
            cuts[conn] = case.random.randint(8, 20)
            case.beat(conn, pdu[:cuts[conn]])
        for conn in order:
            pdu, header_end, _ = pdus[conn][number]
            end = case.random.choice((header_end, min(len(pdu), cuts[conn] + 32)))
            case.beat(conn, pdu[cuts[conn]:end])
            cuts[conn] = end
        for conn in order:
            cut_beats(case, conn, pdus[conn][number][0][cuts[conn]:])

    # capsule header pieces between data beats of another connection
    data = b"".join(pdu for pdu, _, _ in pdus[2])
    commands = b"".join(capsule(sqe(case.random, 0x900 + number), case.random.randbytes(number * 9), hd=True)
                        for number in range(8))
    while data or commands:
        if data:
            size = case.random.randint(5, 31)
            case.beat(2, data[:size])
            data = data[size:]
        if commands:
            size = case.random.randint(8, 16)
            case.beat(3, commands[:size])
            commands = commands[size:]
    case.drain()
    if any(status_of(event) for event in case.model.events):
        fail(case, "a PDU failed a check")
    case.refill = None
    return case.finish()


def case_residue_skip():
    case = model_case("residue_skip", 2219, "Two connections, one after the other, send each H2CData PDU as a beat "
                      "that ends at the header or at PDO, then two data beats back to back, the first ending off "
                      "a 32-byte boundary of the buffer, then the rest. The second data beat merges the residue "
                      "of the first, which differs from the residue that the connection held before it.",
                      "context_pipeline 19")
    case.push_pages(6)
    digests = {0: (0, 0), 1: (1, 1)}
    starts = {0: 9, 1: 70}
    pdus = {}
    for conn, (hd, dd) in digests.items():
        lengths = unaligned_lengths(case, 24, 34, 160, starts[conn])
        case.tag_arm(conn, starts[conn] + sum(lengths), conn, progress=starts[conn])
        pdus[conn] = header_pdus(case, conn, hd, dd, lengths, starts[conn], (0, 4))
    case.open_connections([0, 1])
    case.enable_digests(1)

    for conn in (0, 1):
        datao = starts[conn]
        for pdu, header_end, pdo in pdus[conn]:
            length = len(pdu) - pdo - 4 * digests[conn][1]
            position = case.random.choice((header_end, pdo))
            case.beat(conn, pdu[:position])

            # first data beat leaves a residue, the second merges it
            first = case.random.randint(1, min(32 - pdo + position, length - 2))
            while (datao + first) % 32 == 0:
                first = case.random.randint(1, min(32 - pdo + position, length - 2))
            second = case.random.randint(1, min(32, length - first - 1))
            case.beat(conn, pdu[position:pdo + first])
            case.beat(conn, pdu[pdo + first:pdo + first + second])
            cut_beats(case, conn, pdu[pdo + first + second:])
            datao += length
    case.drain()
    if any(status_of(event) for event in case.model.events):
        fail(case, "a PDU failed a check")
    for conn in (0, 1):
        total = sum(len(pdu) - pdo - 4 * digests[conn][1] for pdu, _, pdo in pdus[conn])
        case.tag_read(conn, progress=starts[conn] + total, words=1)
    return case.finish()


def case_residue_read_buffer():
    case = model_case("residue_read_buffer", 2220, "Connections 0 and 1 alternate beat by beat. Each H2CData header "
                      "arrives in one or two beats of header bytes and a beat that completes it and carries data, "
                      "and the data follows in beats of 1 to 31 bytes. A beat that completes a header with data is "
                      "at times followed by a header beat of the other connection. Because the first data pass of "
                      "a PDU enables no residue byte, the test relies on the data beats that continue a PDU: each "
                      "is followed by the other connection's beat and merges a residue that sits in the "
                      "write-back buffer while the beat is at stage 3.", "context_pipeline 20")
    case.push_pages(6)
    digests = {0: (0, 0), 1: (1, 0)}
    starts = {0: 21, 1: 6}
    plans = {}
    pdus = {}
    for conn, (hd, dd) in digests.items():
        lengths = unaligned_lengths(case, 18, 20, 140, starts[conn])
        case.tag_arm(conn, starts[conn] + sum(lengths), conn, progress=starts[conn])
        pdus[conn] = header_pdus(case, conn, hd, dd, lengths, starts[conn], (0, 3))
        beats = []
        for pdu, header_end, pdo in pdus[conn]:
            position = 0
            for _ in range(case.random.randint(1, 2)):
                if header_end - 1 - position >= 4:
                    size = case.random.randint(4, min(14, header_end - 1 - position))
                    beats.append(pdu[position:position + size])
                    position += size
            end = pdo + case.random.randint(1, min(32 - (pdo - position), len(pdu) - pdo))
            beats.append(pdu[position:end])
            position = end
            while position < len(pdu):
                size = case.random.randint(1, 31)
                beats.append(pdu[position:position + size])
                position += size
        plans[conn] = beats
    case.open_connections([0, 1])
    case.enable_digests(1, hd=True, dd=False)

    while plans[0] or plans[1]:
        for conn in (0, 1):
            if plans[conn]:
                case.beat(conn, plans[conn].pop(0))
    case.drain()
    if any(status_of(event) for event in case.model.events):
        fail(case, "a PDU failed a check")
    for conn in (0, 1):
        total = sum(len(pdu) - pdo - 4 * digests[conn][1] for pdu, _, pdo in pdus[conn])
        case.tag_read(conn, progress=starts[conn] + total, words=1)
    return case.finish()


def case_late_target_load():
    case = model_case("late_target_load", 2221, "Rounds on connections 0 and 1 in turn: one sends a beat that "
                      "completes an H2CData header and carries data, the other the first bytes of its next header, "
                      "and the first, after 0 to 3 idle cycles, a data beat of the same PDU and then its rest. The "
                      "data pass ahead writes its late fields near the edge at which the returning beat takes its "
                      "context from the write-back buffer. Each header that a round leaves open is completed, with "
                      "data, by the next round.", "context_pipeline 21")
    case.push_pages(6)
    digests = {0: (0, 0), 1: (1, 1)}
    starts = {0: 13, 1: 50}
    pdus = {}
    for conn, (hd, dd) in digests.items():
        lengths = unaligned_lengths(case, 17, 40, 130, starts[conn])
        case.tag_arm(conn, starts[conn] + sum(lengths), conn, progress=starts[conn])
        pdus[conn] = header_pdus(case, conn, hd, dd, lengths, starts[conn], (0, 2))
    case.open_connections([0, 1])
    case.enable_digests(1)

    index = {0: 0, 1: 0}
    position = {0: 0, 1: 0}
    for number in range(32):
        first, other = (0, 1) if number % 2 == 0 else (1, 0)

        # header and data, then the other connection's header bytes
        pdu, _, pdo = pdus[first][index[first]]
        length = len(pdu) - pdo - 4 * digests[first][1]
        end = pdo + case.random.randint(1, min(32 - pdo + position[first], length - 1))
        case.beat(first, pdu[position[first]:end])
        position[first] = end
        next_pdu, header_end, _ = pdus[other][index[other]]
        position[other] = case.random.randint(6, header_end - 4)
        case.beat(other, next_pdu[:position[other]])

        # returning data beat, then the rest of the PDU
        size = case.random.randint(1, min(31, pdo + length - end))
        case.beat(first, pdu[position[first]:position[first] + size], idle=number // 2 % 4)
        cut_beats(case, first, pdu[position[first] + size:])
        index[first] += 1
        position[first] = 0
    cut_beats(case, 0, pdus[0][index[0]][0][position[0]:])
    index[0] += 1
    case.drain()
    if any(status_of(event) for event in case.model.events):
        fail(case, "a PDU failed a check")
    for conn in (0, 1):
        total = sum(len(pdu) - pdo - 4 * digests[conn][1] for pdu, _, pdo in pdus[conn][:index[conn]])
        case.tag_read(conn, progress=starts[conn] + total, words=1)
    return case.finish()


def lane_sizes(boundary, lane):
    # Beat sizes that put byte 'boundary' of a send in the given lane
    first = (boundary - lane) % 32
    return lambda index: (first or 32) if index == 0 else 32


def lane_of(case, conn, position):
    for beat_conn, first, last in case.beat_ranges:
        if beat_conn == conn and first <= position < last:
            return position - first
    return None


def capsule_before(case, command_id, lane, type_byte):
    # A header-only CapsuleCmd that ends just before the given lane, with
    # type_byte in lane 4 of its last beat where that lane holds SQE bytes
    entry = bytearray(sqe(case.random, command_id))
    if lane >= 5:
        entry[68 - lane] = type_byte
    return capsule(bytes(entry))


def case_start_lanes():
    case = Case("start_lanes", 3301, "Header-only CapsuleCmds end in every lane and the next PDU starts there, "
                "with a type byte of another class in lane 4: an H2CTermReq of exactly 24 bytes, one with data, "
                "an H2CData, and PDUs of unknown type, so that header bytes 0 to 7 of a PDU fall in every lane.")
    case.push_pages(4)
    types = (H2C_DATA, CAPSULE_CMD, ICREQ)
    short_conns = range(32, 64)
    long_conns = range(64, 96)
    odd_conns = (96, 97, 98)
    case.tag_arm(5, 32, 20)
    case.open_connections([20, *short_conns, *long_conns, *odd_conns])
    starts = {}

    # H2CTERMREQ OF 24 BYTES IN EVERY LANE
    for lane, conn in enumerate(short_conns):
        entry = capsule_before(case, 0x500 + lane, lane, types[lane % 3])
        stream = entry + term_req(0x100 + lane, 0x01010101 * lane)
        boundary = case.stream_positions[conn] + len(entry)
        case.send(conn, stream, sizes=lane_sizes(len(entry), lane))
        starts[conn] = lane_of(case, conn, boundary)

    # H2CTERMREQ WITH DATA IN EVERY LANE
    for lane, conn in enumerate(long_conns):
        entry = capsule_before(case, 0x600 + lane, lane, types[(lane + 1) % 3])
        stream = entry + term_req(0x200 + lane, lane, case.random.randbytes(1 + lane % 8))
        boundary = case.stream_positions[conn] + len(entry)
        case.send(conn, stream, sizes=lane_sizes(len(entry), lane))
        starts[conn] = lane_of(case, conn, boundary)

    # H2CDATA AFTER A CAPSULECMD IN EVERY LANE
    # A pair of 97 bytes moves the capsule end by one lane.
    stream = bytearray()
    for index in range(32):
        lane = (case.stream_positions[20] + len(stream) + 72) % 32
        stream += capsule_before(case, 0x700 + index, lane, types[1 + index % 2])
        stream += h2c_data(0x780 + index, 5, index, case.random.randbytes(1), 0, 0)
    case.send(20, bytes(stream))

    # UNKNOWN TYPE AFTER A CAPSULECMD
    for conn, lane, type_byte in zip(odd_conns, (9, 17, 30), (0x10, H2C_DATA, CAPSULE_CMD)):
        entry = capsule_before(case, 0x800 + conn, lane, type_byte)
        stream = entry + bytes([0x05, 0, 24, 0, 24, 0, 0, 0]) + case.random.randbytes(16)
        case.send(conn, stream, sizes=lane_sizes(len(entry), lane))
    case.drain()

    for conns in (short_conns, long_conns):
        if [starts[conn] for conn in conns] != list(range(32)):
            fail(case, "H2CTermReqs do not start in every lane")
    codes = [(code_of(event), status_of(event)) for event in case.model.events if event.conn in starts]
    if codes.count((3, 0)) != 64 or codes.count((4, 0)) != 64:
        fail(case, "an H2CTermReq or CapsuleCmd did not end well")
    stopped = [status_of(event) for event in case.model.events if event.conn in odd_conns and code_of(event) == 6]
    if stopped != [4, 4, 4]:
        fail(case, "a PDU of unknown type was not refused")
    case.tag_read(5, progress=32, words=1)
    return case.finish()


def case_staging_peak():
    case = Case("staging_peak", 3302, "With the DMA port held, one connection fills whole lines of a long H2CData, "
                "then 16 connections each send a beat whose two PDUs, the first begun in an earlier beat, each write "
                "two bytes across a line boundary, so every beat opens four lines and staging fills as far as its "
                "admission rule allows. Every line is sent once and in order when the port resumes, and the long PDU "
                "then completes.")
    bursts = range(40, 56)
    case.push_pages(16)
    case.tag_arm(1, 4096, 1)
    for index, conn in enumerate(bursts):
        case.tag_arm(64 + 2 * index, 0x100, conn, progress=0x7F)
        case.tag_arm(65 + 2 * index, 0x100, conn, progress=0x7E)
    case.open_connections([1, *bursts])

    # First PDU header and padding, so its data opens the next beat
    second = {}
    for index, conn in enumerate(bursts):
        first = h2c_data(0x400 + index, 64 + 2 * index, 0x7F, case.random.randbytes(2), 0, 0, pdo=32)
        second[conn] = first[32:] + h2c_data(0x440 + index, 65 + 2 * index, 0x7E, case.random.randbytes(6), 0, 0,
                                            last=True)
        case.beat(conn, first[:32])
    long_pdu = h2c_data(0x100, 1, 0, case.random.randbytes(4096), 0, 0, pdo=32, last=True)
    case.beat(1, long_pdu[:32])
    case.drain()

    # Whole lines without an event, then the bursts back to back
    case.hold_dma(1500)
    sent = 32 + 128 * 18
    case.send(1, long_pdu[32:sent])
    for conn in bursts:
        case.beat(conn, second[conn])
    case.drain()

    # Fresh lines after the peak
    case.send(1, long_pdu[sent:])
    case.drain()
    if len(case.model.transfers) != 32 + 4 * len(bursts):
        fail(case, "a PDU does not write the lines it should")
    return case.finish()


CASES = {
    "workload": case_workload,
    "interleave": case_interleave,
    "boundaries": case_boundaries,
    "tag_stream": case_tag_stream,
    "firmware": case_firmware,
    "capsules": case_capsules,
    "icreq": case_icreq,
    "errors": case_errors,
    "open_lines": case_open_lines,
    "pages": case_pages,
    "tag_checks": case_tag_checks,
    "line_age": case_line_age,
    "event_release": case_event_release,
    "page_claims": case_page_claims,
    "staging_fill": case_staging_fill,
    "event_wrap": case_event_wrap,
    "overlap": case_overlap,
    "context_replay": case_context_replay,
    "invalidated_tag_reuse": case_invalidated_tag_reuse,
    "capsule_header_digest": case_capsule_header_digest,
    "error_event_order": case_error_event_order,
    "event_after_data": case_event_after_data,
    "tag_owner": case_tag_owner,
    "progress_at_header": case_progress_at_header,
    "failed_pdu_write": case_failed_pdu_write,
    "term_req_events": case_term_req_events,
    "icreq_events": case_icreq_events,
    "fatal_error_drop": case_fatal_error_drop,
    "event_queue_full": case_event_queue_full,
    "event_line_release": case_event_line_release,
    "event_room_liveness": case_event_room_liveness,
    "writeback_bypass": case_writeback_bypass,
    "drain_writeback": case_drain_writeback,
    "late_write_slot": case_late_write_slot,
    "residue_forward": case_residue_forward,
    "crc_forward": case_crc_forward,
    "tag_lookup_spacing": case_tag_lookup_spacing,
    "tag_access_fence": case_tag_access_fence,
    "fatal_error_silence": case_fatal_error_silence,
    "held_beat_writeback": case_held_beat_writeback,
    "pointer_forward": case_pointer_forward,
    "tag_hold_release": case_tag_hold_release,
    "writeback_room": case_writeback_room,
    "open_context_flush": case_open_context_flush,
    "eviction_parse_result": case_eviction_parse_result,
    "save_bypass": case_save_bypass,
    "save_to_buffer": case_save_to_buffer,
    "save_after_switch": case_save_after_switch,
    "residue_skip": case_residue_skip,
    "residue_read_buffer": case_residue_read_buffer,
    "late_target_load": case_late_target_load,
    "start_lanes": case_start_lanes,
    "staging_peak": case_staging_peak,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases with the reference model's expectations.")
    parser.add_argument("names", nargs="*", help=f"cases to write, of: {' '.join(CASES)}; default all")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()
    unknown = set(arguments.names) - set(CASES)
    if unknown:
        parser.error(f"unknown case {' '.join(sorted(unknown))}")
    for name in arguments.names or CASES:
        case = CASES[name]()
        stim, dma, cap, evt, xfer = case.write_files(arguments.out)
        beats = sum(isinstance(record, Beat) for record in case.records)
        print(f"{name:12s} {stim:6d} records {beats:6d} beats {dma:5d} lines {xfer:5d} transfers "
              f"{cap:4d} capsule words {evt:4d} events")
    return 0


if __name__ == "__main__":
    sys.exit(main())
