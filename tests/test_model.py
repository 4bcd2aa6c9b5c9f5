import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import rxe_ref  # noqa: E402
from rxe_ref import AxilRead, AxilWrite, Beat, Model, ModelError  # noqa: E402
from gen_cases import capsule, h2c_data, icreq, sqe, tag_base, term_req  # noqa: E402

CASES = sorted(path for path in (ROOT / "tests" / "cases").glob("*") if (path / "stim.hex").exists())


# HELPERS

def write_entry(model, window, index, words):
    for word, value in enumerate(words):
        model.step(AxilWrite(window + 16 * index + 4 * word, value))


def running_model(conns=(0,), hd=False, dd=False, pages=4):
    model = Model()
    for page in range(pages):
        model.step(AxilWrite(rxe_ref.REG_PAGE_LO, page << 12))
        model.step(AxilWrite(rxe_ref.REG_PAGE_HI, 0xB7))
    for conn in conns:
        write_entry(model, rxe_ref.CTX_WINDOW, conn, [rxe_ref.EXPECTING_ICREQ, 0, 0, 0])
        send(model, conn, icreq())
        write_entry(model, rxe_ref.CTX_WINDOW, conn, [rxe_ref.RUNNING | hd << 2 | dd << 3, 0, 0, 0])
    return model


def arm(model, tag, length, owner, progress=0, valid=True):
    base = tag_base(tag)
    write_entry(model, rxe_ref.TAG_WINDOW, tag,
                [progress, length, (base & 0xFFFFF000) | owner << 4 | int(valid), base >> 32])


def send(model, conn, data, size=32):
    for offset in range(0, len(data), size):
        model.step(Beat(conn, data[offset:offset + size]))


def last_event(model):
    word = model.events[-1].word
    return word & 0xF, word >> 4 & 0xF


def read(model, address):
    return model.step(AxilRead(address))


# CRC32C

def test_crc32c_check_value():
    assert rxe_ref.crc32c(b"123456789") == 0xE3069283


def test_crc32c_iscsi_vectors():
    assert rxe_ref.crc32c(bytes(32)) == 0x8A9136AA
    assert rxe_ref.crc32c(b"\xff" * 32) == 0x62A8AB43
    assert rxe_ref.crc32c(bytes(range(32))) == 0x46DD794E


# PDU LENGTH RULES

@pytest.mark.parametrize("pdu, expected", [
    (h2c_data(1, 0, 0, bytes(64), 0, 0, datal=63), (6, 3)),
    (h2c_data(1, 0, 0, bytes(64), 0, 0, plen=65536), (6, 3)),
    (h2c_data(1, 0, 0, bytes(64), 0, 0, pdo=23), (6, 3)),
    (h2c_data(1, 0, 0, bytes(64), 0, 0, hlen=25), (6, 3)),
    (h2c_data(1, 0, 0, bytes(64), 1, 0), (6, 3)),
    (h2c_data(1, 0, 0, bytes(64), 0, 0), (5, 0)),
    (term_req(1, 2, bytes(152 - 24)), (3, 0)),
    (term_req(1, 2, bytes(153 - 24)), (6, 3)),
    (term_req(1, 2, plen=23), (6, 3)),
    (capsule(bytes(64), bytes(4096)), (4, 0)),
    (capsule(bytes(64), bytes(4097)), (6, 8)),
    (capsule(bytes(64), flags=2), (6, 3)),
    (capsule(bytes(64), plen=76), (6, 3)),
    (icreq(), (6, 5)),
    (bytes([0x09, 0, 24, 0, 24, 0, 0, 0]) + bytes(16), (6, 4)),
])
def test_length_type_and_state_rules(pdu, expected):
    model = running_model()
    arm(model, 0, 4096, 0)
    send(model, 0, pdu)
    assert last_event(model) == expected


def test_icreq_length_rule():
    model = running_model(conns=())
    write_entry(model, rxe_ref.CTX_WINDOW, 3, [rxe_ref.EXPECTING_ICREQ, 0, 0, 0])
    send(model, 3, icreq(plen=129) + bytes(1))
    assert last_event(model) == (6, 3)
    assert read(model, rxe_ref.CTX_WINDOW + 48).data & 3 == rxe_ref.STOPPED


def test_pdu_before_icreq():
    model = running_model(conns=())
    write_entry(model, rxe_ref.CTX_WINDOW, 3, [rxe_ref.EXPECTING_ICREQ, 0, 0, 0])
    send(model, 3, capsule(bytes(64)))
    assert last_event(model) == (6, 5)


# TRANSFER TAGS

@pytest.mark.parametrize("ttag, datao, length, owner, valid, status", [
    (5, 0, 100, 0, True, 0),
    (5, 0, 100, 1, True, 6),
    (5, 0, 100, 0, False, 6),
    (300, 0, 100, 0, True, 6),
    (5, 8, 100, 0, True, 7),
    (5, 0, 99, 0, True, 7),
])
def test_tag_checks(ttag, datao, length, owner, valid, status):
    model = running_model()
    arm(model, 5, length, owner, valid=valid)
    payload = bytes(range(100))
    send(model, 0, h2c_data(7, ttag, datao, payload, 0, 0, last=True))
    word = model.events[-1].word
    assert word >> 4 & 0xF == status
    progress = read(model, rxe_ref.TAG_WINDOW + 16 * 5).data
    if status:
        assert word & 0xF == 6 and not model.memory and progress == 0
    else:
        assert word >> 16 == 7 | 5 << 16 | 1 << 32 | 1 << 33
        assert progress == 100
        assert bytes(model.memory[tag_base(5) + index] for index in range(100)) == payload


def test_progress_checked_against_previous_header_in_same_beat():
    model = running_model()
    arm(model, 5, 20, 0)
    first = h2c_data(1, 5, 0, bytes(5), 0, 0)
    second = h2c_data(2, 5, 5, bytes(1), 0, 0)
    third = h2c_data(3, 5, 5, bytes(1), 0, 0)
    send(model, 0, first + second + third, size=32)
    assert [event.word >> 4 & 0xF for event in model.events[-3:]] == [0, 0, 7]


def test_corrupted_header_digest_changes_nothing():
    model = running_model(hd=True, dd=True)
    arm(model, 2, 4096, 0)
    arm(model, 40, 4096, 0)

    def retag(data):
        data[10] = 40
    send(model, 0, h2c_data(1, 2, 0, bytes(300), 1, 1, header_edit=retag))
    assert last_event(model) == (6, 2)
    assert not model.memory
    assert read(model, rxe_ref.TAG_WINDOW + 16 * 2).data == 0
    assert read(model, rxe_ref.TAG_WINDOW + 16 * 40).data == 0


def test_data_digest_error_is_not_fatal():
    model = running_model(hd=True, dd=True)
    arm(model, 1, 200, 0)
    send(model, 0, h2c_data(1, 1, 0, bytes(100), 1, 1, bad_data_digest=True))
    send(model, 0, h2c_data(2, 1, 100, bytes(100), 1, 1))
    assert [event.word >> 4 & 0xF for event in model.events[-2:]] == [1, 0]
    assert len(model.memory) == 200


# STREAM SPLITTING AND ORDER

def streams_model(splits):
    model = running_model(conns=(0, 1), hd=True, dd=True)
    arm(model, 0, 4096, 0)
    arm(model, 1, 4096, 1)
    streams = {
        0: h2c_data(1, 0, 0, bytes(range(200)), 1, 1) + capsule(sqe(random.Random(1), 9), bytes(50),
                                                                 hd=True, dd=True),
        1: h2c_data(2, 1, 0, bytes(77), 1, 1, pdo=40) + h2c_data(3, 1, 77, bytes(300), 1, 1),
    }
    positions = {0: 0, 1: 0}
    for conn, size in splits:
        start = positions[conn]
        model.step(Beat(conn, streams[conn][start:start + size]))
        positions[conn] += size
    for conn, data in streams.items():
        send(model, conn, data[positions[conn]:])
    return model


def test_beat_split_does_not_change_outputs():
    reference = streams_model([])
    interleaved = streams_model([(0, 1), (1, 31), (0, 17), (1, 2), (1, 32), (0, 9)] * 4)
    assert reference.memory == interleaved.memory
    assert reference.capsules == interleaved.capsules
    assert sorted(reference.event_words()) == sorted(interleaved.event_words())


def test_error_windows_that_overlap_are_reported():
    model = running_model(conns=(0, 1))
    arm(model, 1, 4096, 1)
    model.step(Beat(0, bytes([0x09, 0, 24, 0, 24, 0, 0, 0])))
    send(model, 1, h2c_data(1, 1, 0, bytes(8), 0, 0))
    model.step(Beat(0, bytes(16)))
    assert model.order_problems()


# HOST LINES AND THEIR ORDER

def test_pdu_end_in_quarter_three_sends_two_lines():
    model = running_model()
    arm(model, 4, 4096, 0, progress=0x7F)
    send(model, 0, h2c_data(1, 4, 0x7F, bytes(2), 0, 0, last=True))
    base = tag_base(4)
    assert model.transfers == [(base, 1 << 127), (base + 128, 1)]
    assert model.event_lines()[-1] == (2, 2)


def test_full_table_evicts_the_oldest_line():
    conns = range(17)
    model = running_model(conns=conns)
    for conn in conns:
        arm(model, conn, 4096, conn)
    pdus = {conn: h2c_data(conn, conn, 0, bytes(range(200)), 0, 0, pdo=32) for conn in conns}
    for conn in range(16):
        send(model, conn, pdus[conn][:64])
    # Connection 0 fills its line and opens the next, so connection 1 is the oldest
    send(model, 0, pdus[0][64:192])
    send(model, 16, pdus[16][:64])
    assert model.transfers == [(tag_base(0), (1 << 128) - 1), (tag_base(1), (1 << 32) - 1)]


def test_event_waits_only_for_lines_closed_before_it():
    model = running_model(conns=(0, 1))
    arm(model, 1, 4096, 1)
    send(model, 0, capsule(bytes(64)))
    send(model, 1, h2c_data(1, 1, 0, bytes(10), 0, 0))
    assert model.event_lines()[-2:] == [(0, 0), (1, 1)]


def test_read_overlapped_by_a_state_change_is_refused():
    model = running_model(conns=(0, 1))
    model.step(AxilRead(rxe_ref.CTX_WINDOW + 16, overlapped=True))
    send(model, 0, capsule(bytes(64)))
    with pytest.raises(ModelError):
        send(model, 1, bytes([0x09, 0, 24, 0, 24, 0, 0, 0]) + bytes(16))


def test_only_word_0_reads_and_commits_may_overlap():
    model = running_model()
    with pytest.raises(ModelError):
        model.step(AxilRead(rxe_ref.TAG_WINDOW + 4, overlapped=True))
    with pytest.raises(ModelError):
        model.step(AxilWrite(rxe_ref.TAG_WINDOW + 8, 0, overlapped=True))


def test_header_overtaking_a_tag_access_is_refused():
    model = running_model()
    arm(model, 1, 4096, 0)
    arm(model, 2, 4096, 0)
    model.step(AxilRead(rxe_ref.TAG_WINDOW + 16 * 2, overlapped=True))
    send(model, 0, h2c_data(1, 1, 0, bytes(40), 0, 0))
    with pytest.raises(ModelError):
        send(model, 0, h2c_data(2, 2, 0, bytes(40), 0, 0))


def test_beat_overtaking_a_context_commit_is_refused():
    model = running_model(conns=(0, 1))
    write_entry(model, rxe_ref.CTX_WINDOW, 0, [rxe_ref.RUNNING, 0, 0])
    model.step(AxilWrite(rxe_ref.CTX_WINDOW + 12, 0, overlapped=True))
    send(model, 1, capsule(bytes(64)))
    with pytest.raises(ModelError):
        send(model, 0, capsule(bytes(64)))


def write_back_entry(model, conn):
    for word in range(4):
        model.step(AxilWrite(rxe_ref.CTX_WINDOW + 16 * conn + 4 * word, rxe_ref.RUNNING if word == 0 else 0,
                             replay=True))


def test_entry_written_back_resumes_the_pdu_it_was_read_in():
    model = running_model()
    arm(model, 1, 4096, 0)
    pdu = h2c_data(1, 1, 0, bytes(range(100)), 0, 0)
    send(model, 0, pdu[:40])
    for word in range(4):
        read(model, rxe_ref.CTX_WINDOW + 4 * word)
    write_entry(model, rxe_ref.CTX_WINDOW, 0, [rxe_ref.RUNNING, 0, 0, 0])
    assert tag_base(1) not in model.memory
    send(model, 0, pdu[:24])
    assert last_event(model) == (6, 7)
    write_back_entry(model, 0)
    send(model, 0, pdu[40:])
    assert last_event(model) == (5, 0)
    assert bytes(model.memory[tag_base(1) + k] for k in range(100)) == bytes(range(100))


def test_entry_written_back_after_another_header_is_refused():
    model = running_model()
    arm(model, 1, 4096, 0)
    send(model, 0, h2c_data(1, 1, 0, bytes(100), 0, 0)[:40])
    read(model, rxe_ref.CTX_WINDOW)
    write_entry(model, rxe_ref.CTX_WINDOW, 0, [rxe_ref.RUNNING, 0, 0, 0])
    send(model, 0, h2c_data(2, 1, 16, bytes(100), 0, 0)[:24])
    with pytest.raises(ModelError):
        write_back_entry(model, 0)


def test_entry_written_back_with_other_digest_enables_inside_a_pdu_is_refused():
    model = running_model()
    send(model, 0, capsule(bytes(64))[:40])
    read(model, rxe_ref.CTX_WINDOW)
    with pytest.raises(ModelError):
        for word in range(4):
            model.step(AxilWrite(rxe_ref.CTX_WINDOW + 4 * word, rxe_ref.RUNNING | 4 if word == 0 else 0,
                                 replay=True))


def test_new_record_fields_survive_encoding():
    records = [Beat(3, b"abc", limit=17), AxilWrite(0x100C, 5, overlapped=True, limit=40, response=0),
               AxilWrite(0x1004, 0, response=0, replay=True),
               AxilRead(0x2000, 7, 0xFFFFFFFF, 0, overlapped=True, limit=33),
               rxe_ref.Hold(300, port=2, stall=True)]
    for record in records:
        assert rxe_ref.decode_stim(rxe_ref.encode_stim(record)) == record


def test_measured_pdu_under_a_held_dma_port_is_refused():
    model = running_model()
    arm(model, 1, 4096, 0)
    model.step(rxe_ref.Drain())
    model.step(rxe_ref.Hold(100))
    with pytest.raises(ModelError):
        model.step(Beat(0, h2c_data(1, 1, 0, bytes(4), 0, 0), idle=40, measure=True))


@pytest.mark.parametrize("case", CASES, ids=[path.name for path in CASES])
def test_transfers_write_every_byte_once(case):
    model = rxe_ref.Model().run(rxe_ref.decode_stim(line) for line in rxe_ref.read_hex(case / "stim.hex"))
    lines = {}
    for address, enables in model.transfers:
        assert not lines.get(address, 0) & enables
        lines[address] = lines.get(address, 0) | enables
    assert lines == {address: enables for address, enables, _ in model.dma_lines()}


# REGISTERS

def test_holding_register_and_snapshot():
    model = running_model(conns=())
    model.step(AxilWrite(rxe_ref.TAG_WINDOW + 16 * 3 + 4, 0x12345678))
    model.step(AxilWrite(rxe_ref.TAG_WINDOW + 16 * 3 + 4, 0x0000AB00, strobe=0x2))
    model.step(AxilWrite(rxe_ref.TAG_WINDOW + 16 * 7 + 12, 0x55))
    assert read(model, rxe_ref.TAG_WINDOW + 16 * 7).data == 0
    assert read(model, rxe_ref.TAG_WINDOW + 16 * 99 + 4).data == 0x1234AB78
    assert read(model, rxe_ref.TAG_WINDOW + 16 * 3 + 12).data == 0x55


def test_register_map_edges():
    model = running_model(conns=(), pages=0)
    assert read(model, rxe_ref.REG_ID).data == 0x52584501
    assert model.step(AxilWrite(rxe_ref.REG_ID, 0)).response == rxe_ref.OKAY
    assert read(model, 0x0010).response == rxe_ref.DECERR
    assert model.step(AxilWrite(0x4000, 1)).response == rxe_ref.DECERR
    for page in range(16):
        model.step(AxilWrite(rxe_ref.REG_PAGE_LO, page << 12))
        assert model.step(AxilWrite(rxe_ref.REG_PAGE_HI, 1)).response == rxe_ref.OKAY
    assert model.step(AxilWrite(rxe_ref.REG_PAGE_HI, 1)).response == rxe_ref.SLVERR
    assert read(model, rxe_ref.REG_STATUS).data >> 8 == 16


def test_timing_dependent_stimulus_is_refused():
    model = running_model(conns=(), pages=0)
    with pytest.raises(ModelError):
        model.step(Beat(0, b"x"))


def test_beat_offered_ahead_is_taken_at_the_push():
    model = running_model(pages=1)
    send(model, 0, capsule(sqe(random.Random(1), 7), b"d" * 24))
    assert model.page_count() == 0
    model.step(Beat(0, b"\x04", ahead=True))
    write_entry(model, rxe_ref.CTX_WINDOW, 0, [rxe_ref.RUNNING | 0xC, 0, 0, 0])
    assert model.connections[0].position == 0
    model.step(AxilWrite(rxe_ref.REG_PAGE_LO, 5 << 12))
    model.step(AxilWrite(rxe_ref.REG_PAGE_HI, 0xB7))
    assert model.connections[0].position == 1 and model.connections[0].header_digest


def test_beat_offered_ahead_needs_an_empty_queue():
    model = running_model(pages=2)
    with pytest.raises(ModelError):
        model.step(Beat(0, b"\x04", ahead=True))


# GENERATED CASES

def test_cases_exist():
    assert CASES, "no case folders under tests/cases"


@pytest.mark.parametrize("case", CASES, ids=[path.name for path in CASES])
def test_case_matches_model(case):
    assert rxe_ref.check_case(case) == []
