"""TXL reference model tests"""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import txl_model as m  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.txt"))
CLASS_BY_NAME = {"snp": m.SNP, "rsp": m.RSP, "wb": m.WB}
LETTER = {m.SNP: "S", m.RSP: "R", m.WB: "W"}


# CRC

@pytest.mark.parametrize("seq, slots, expected", [
    (0x00, (0, 0, 0), 0x86C1),
    (0x01, (0, 0, 0), 0xC375),
    (0x25, (0x4000000000000001, 0x0123456789ABCDEF, 0x3000000000000000), 0x98D8),
])
def test_crc_examples(seq, slots, expected):
    payload = slots[0] | (slots[1] << 64) | (slots[2] << 128)
    assert m.crc16_bitwise(seq, payload) == expected
    assert m.crc16(seq, payload) == expected


def test_crc_table_matches_bitwise():
    rng = random.Random(7)
    for _ in range(200):
        seq, payload = rng.randrange(256), rng.getrandbits(192)
        assert m.crc16(seq, payload) == m.crc16_bitwise(seq, payload)


def test_crc_sees_sequence_number():
    payload = random.Random(3).getrandbits(192)
    values = {m.crc16(seq, payload) for seq in range(256)}
    assert len(values) == 256


# SEC-DED

DATA_WORDS = [0, (1 << 104) - 1, 0x5A5A5A5A5A5A5A5A5A5A5A5A5A, random.Random(11).getrandbits(104)]


@pytest.mark.parametrize("data", DATA_WORDS)
def test_secded_clean(data):
    word = m.secded_encode(data)
    assert word & ((1 << 104) - 1) == data
    assert m.secded_decode(word) == (data, "ok")


@pytest.mark.parametrize("data", DATA_WORDS)
def test_secded_corrects_every_single_bit(data):
    word = m.secded_encode(data)
    for bit in range(m.CODE_BITS):
        assert m.secded_decode(word ^ (1 << bit)) == (data, "corrected"), bit


@pytest.mark.parametrize("data", DATA_WORDS)
def test_secded_detects_adjacent_double_bits(data):
    word = m.secded_encode(data)
    for bit in range(m.CODE_BITS):
        flipped = word ^ (1 << bit) ^ (1 << ((bit + 1) % m.CODE_BITS))
        assert m.secded_decode(flipped)[1] == "uncorrectable", bit


def test_secded_detects_random_double_bits():
    rng = random.Random(5)
    for _ in range(2000):
        data = rng.getrandbits(104)
        first, second = rng.sample(range(m.CODE_BITS), 2)
        word = m.secded_encode(data) ^ (1 << first) ^ (1 << second)
        assert m.secded_decode(word)[1] == "uncorrectable"


# Packer cases

def load_case(path):
    case = {"lookahead": 4, "credits": [16, 16, 16], "headers": [], "lines": [],
            "returns": [], "run": 0, "flits": []}
    for raw in path.read_text().splitlines():
        words = raw.split("#")[0].split()
        if not words:
            continue
        key, args = words[0], words[1:]
        if key == "lookahead":
            case["lookahead"] = int(args[0])
        elif key == "credits":
            case["credits"] = [int(value) for value in args]
        elif key == "hdr":
            case["headers"].append((int(args[0]), CLASS_BY_NAME[args[1]], int(args[2]),
                                    len(args) > 3 and args[3] == "data"))
        elif key == "line":
            case["lines"].append((int(args[0]), CLASS_BY_NAME[args[1]], int(args[2])))
        elif key == "credit":
            case["returns"].append((int(args[0]), CLASS_BY_NAME[args[1]], int(args[2])))
        elif key == "run":
            case["run"] = int(args[0])
        elif key == "flit":
            case["flits"].append(args)
        else:
            raise ValueError(f"{path.name}: unknown line {raw!r}")
    return case


def line_words(tag):
    return [(tag << 8) | k for k in range(8)]


def run_case(case):
    packer = m.Packer(case["lookahead"], list(case["credits"]))
    beats = {}
    for edge, cls, tag in case["lines"]:
        words = line_words(tag)
        beat0 = sum(word << (64 * k) for k, word in enumerate(words[:4]))
        beat1 = sum(word << (64 * k) for k, word in enumerate(words[4:]))
        beats[edge] = (cls, 0, beat0)
        beats[edge + 1] = (cls, 1, beat1)
    flits = []
    for edge in range(case["run"]):
        for when, cls, tag, data in case["headers"]:
            if when == edge:
                packer.accept_header(edge, cls, (int(data) << 61) | tag)
        for when, cls, count in case["returns"]:
            if when == edge:
                packer.credits[cls] += count
        if edge in beats:
            cls, beat, data = beats[edge]
            packer.data_beat(edge, True, 0 if cls == m.RSP else 1, beat, data)
        else:
            packer.data_beat(edge, False)
        packer.update_staging(edge)
        flit = packer.select(edge)
        if flit is not None:
            flits.append(flit)
    assert not packer.data_fault
    return decode(flits)


def decode(flits):
    """Name every slot: S, R, D, W and a tag for headers, wK for data word K, - for empty."""
    names = []
    owed = 0
    owner = None
    for flit in flits:
        row = []
        for slot in flit.slots:
            if owed:
                k = 8 - owed
                assert slot == (owner << 8) | k, f"word {k} of line {owner} is {slot:#x}"
                row.append(f"w{k}")
                owed -= 1
            elif slot == 0:
                row.append("-")
            else:
                code, data, tag = slot >> 62, slot >> 61 & 1, slot & m.HEADER_KEEP
                cls = {0b01: m.SNP, 0b10: m.RSP, 0b11: m.WB}[code]
                row.append(("D" if cls == m.RSP and data else LETTER[cls]) + str(tag))
                if data:
                    owed, owner = 8, tag
        names.append(row)
    return names


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_packer_case(path):
    case = load_case(path)
    assert case["flits"], f"{path.name} expects no flit"
    assert run_case(case) == case["flits"]


def test_header_bits_written_by_txl():
    packer = m.Packer(4, [4, 4, 4])
    packer.accept_header(0, m.SNP, (0b111 << 61) | 0x1234)
    packer.accept_header(0, m.RSP, (0b110 << 61) | 0x5678)
    for edge in range(3):
        packer.data_beat(edge, False)
        packer.update_staging(edge)
        flit = packer.select(edge)
    assert flit.slots[0] == (0b100 << 61) | 0x5678
    assert flit.slots[1] == (0b010 << 61) | 0x1234


def test_data_fault_stops_data_headers_only():
    packer = m.Packer(4, [8, 8, 8])
    packer.data_beat(0, True, 1, 1, 0)
    assert packer.data_fault and packer.protocol_errors == 1
    packer.accept_header(1, m.WB, 0x9)
    packer.accept_header(1, m.SNP, 0x3)
    packer.data_beat(1, True, 1, 0, 0)
    packer.data_beat(2, True, 1, 1, 0)
    placed = []
    for edge in range(3, 10):
        packer.update_staging(edge)
        flit = packer.select(edge)
        if flit is not None:
            placed += [header.tag for header in flit.headers]
    assert placed == [0x3]


def test_lone_beat0_is_a_fault():
    packer = m.Packer(4)
    packer.data_beat(0, True, 0, 0, 1)
    packer.data_beat(1, False)
    assert packer.data_fault
    assert not packer.lines[m.RSP]


def test_agent_credits_wait_for_enable():
    packer = m.Packer(4)
    assert packer.credit_pulses(False) == [0, 0]
    total = [0, 0]
    for _ in range(70):
        pulses = packer.credit_pulses(True)
        total = [total[0] + pulses[0], total[1] + pulses[1]]
    assert total == [64, 64]


# Throughput

def test_writeback_stream_three_flits_a_line():
    assert m.writeback_stream(4, 3000, 300) == pytest.approx(3.0, abs=0.01)


def test_workload_full_rate_at_250_cycle_ack():
    result = m.workload(4, cycles=8000, warmup=2000, ack_delay=250)
    assert result["flit_rate"] == 1.0
    assert result["slot_fill"] >= 2.7


def test_workload_slows_past_250_cycle_ack():
    result = m.workload(4, cycles=8000, warmup=2000, ack_delay=260)
    assert result["flit_rate"] < 0.97


# Link protocol

def enabled_link(**config):
    link = m.LinkTx(**config)
    link.set_link_en(False)
    link.set_link_en(True)
    return link


def send(link, count):
    numbers = []
    for k in range(count):
        result = link.cycle(k + 1)
        assert result is not None
        numbers.append(result[0])
    return numbers


def test_numbers_start_at_zero_and_wrap():
    link = enabled_link()
    for k in range(600):
        seq, _, replayed = link.cycle(k, ack=(k - 1) % 256 if k else None)
        assert seq == k % 256 and not replayed
    assert link.counters["protocol"] == 0


def test_nothing_sent_before_link_en_low_then_high():
    link = m.LinkTx()
    link.set_link_en(True)
    assert link.cycle(1) is None
    link.set_link_en(False)
    link.set_link_en(True)
    assert link.cycle(1)[0] == 0


def test_outstanding_limit_255():
    link = enabled_link()
    send(link, 255)
    assert link.cycle(7) is None
    link.ack(0)
    assert link.cycle(7)[0] == 255


def test_ack_out_of_range_is_an_error():
    link = enabled_link()
    send(link, 3)
    assert not link.ack(5)
    assert link.counters["protocol"] == 1
    assert link.outstanding() == 3


def test_nack_of_newest_plus_one_frees_all():
    link = enabled_link()
    send(link, 5)
    assert link.nack(5)
    assert link.outstanding() == 0 and link.replay is None
    assert link.counters["nack"] == 1 and link.counters["protocol"] == 0
    assert link.cycle(9)[0] == 5


def test_ack_and_nack_out_of_range_in_one_cycle_count_once():
    link = enabled_link()
    send(link, 3)
    link.cycle(None, ack=5, nack=7)
    assert link.counters["protocol"] == 1 and link.outstanding() == 3


def test_nack_out_of_range_is_an_error():
    link = enabled_link()
    send(link, 5)
    assert not link.nack(6)
    assert link.counters["protocol"] == 1 and link.replay is None


def test_ack_then_nack_in_one_cycle():
    link = enabled_link()
    send(link, 6)
    seq, _, replayed = link.cycle(None, ack=2, nack=4)
    assert (seq, replayed) == (4, True)
    assert link.oldest == 4


def test_replay_is_bit_exact_and_restarts_on_nack():
    link = enabled_link()
    first = {}
    for k in range(6):
        seq, flit, _ = link.cycle(100 + k)
        first[seq] = flit
    replayed = [link.cycle(None, nack=1)]
    replayed.append(link.cycle(None))
    replayed.append(link.cycle(None, nack=3))
    replayed += [link.cycle(None) for _ in range(2)]
    assert [entry[0] for entry in replayed] == [1, 2, 3, 4, 5]
    assert all(entry[2] and entry[1] == first[entry[0]] for entry in replayed)
    assert link.replay is None


def test_ack_during_replay_moves_it_on():
    link = enabled_link()
    send(link, 6)
    assert link.cycle(None, nack=0)[0] == 0
    assert link.cycle(None, ack=3)[0] == 4
    assert link.cycle(None)[0] == 5


def test_single_damage_with_nack_once_partner_keeps_link():
    link = enabled_link(retry_limit=1, ack_timeout=0)
    receiver = m.Receiver()
    payloads = list(range(1, 41))
    assert m.run_link(link, receiver, payloads, delay=6, damage={10}) is not None
    assert receiver.accepted == payloads
    assert not link.failed and link.counters["nack"] == 1


def test_partner_nacking_every_bad_flit_fails_link():
    link = enabled_link(retry_limit=1, ack_timeout=0)
    receiver = m.Receiver()
    result = m.run_link(link, receiver, list(range(1, 41)), delay=6, damage={10},
                        nack_always=True)
    assert result is None and link.failed


def test_lost_nack_recovered_by_timeout():
    link = enabled_link(retry_limit=2, ack_timeout=40)
    receiver = m.Receiver()
    payloads = list(range(1, 21))
    assert m.run_link(link, receiver, payloads, delay=5, damage={3}, drop_nacks={3}) is not None
    assert receiver.accepted == payloads
    assert link.counters["timeout"] == 1 and not link.failed


def test_lost_ack_twice_on_idle_link_recovers():
    link = enabled_link(retry_limit=2, ack_timeout=30)
    receiver = m.Receiver()
    payloads = [1, 2, 3]
    assert m.run_link(link, receiver, payloads, delay=4, drop_acks=[2, 2]) is not None
    assert receiver.accepted == payloads
    assert link.counters["timeout"] == 2 and not link.failed


def test_retry_limit_fails_link():
    link = enabled_link(retry_limit=3, ack_timeout=20)
    receiver = m.Receiver()
    damage = set(range(2, 400))
    assert m.run_link(link, receiver, list(range(1, 8)), delay=3, damage=damage) is None
    assert link.failed and link.retry_count == 3


def test_stall_never_times_out():
    link = enabled_link(retry_limit=1, ack_timeout=16)
    send(link, 3)
    for _ in range(16 * 1 * 10):
        assert link.cycle(None, stall=True) is None
    assert link.counters["timeout"] == 0 and not link.failed
    assert link.cycle(None, ack=2) is None
    assert link.outstanding() == 0


def test_credits_loaded_on_first_rise_only():
    link = m.LinkTx(credit_config=(5, 6, 7))
    link.set_link_en(False)
    link.set_link_en(True)
    assert link.credits == [5, 6, 7]
    link.credits[0] -= 3
    link.config["CREDIT_SNP"] = 50
    link.set_link_en(False)
    link.set_link_en(True)
    assert link.credits == [2, 6, 7] and link.limits == [5, 6, 7]


def test_credit_over_return_saturates():
    link = enabled_link(credit_config=(4, 4, 4))
    link.credits[1] = 3
    assert link.credit_return([0, 2, 0])
    assert link.credits == [4, 4, 4]


def test_error_injection_one_bit_corrected_on_replay():
    link = m.LinkTx()
    link.config["ERR_INJECT"] = 1 | (1 << 2) | (37 << 8)
    link.set_link_en(False)
    link.set_link_en(True)
    first = [link.cycle(k + 1) for k in range(3)]
    again = link.cycle(None, nack=0)
    assert again[1] == first[0][1]
    assert link.counters["corrected"] == 1 and not link.failed


def test_error_injection_past_the_codeword_flips_nothing():
    for kind in (1, 2, 3):
        for position in (112, 126, 127):
            link = m.LinkTx()
            link.config["ERR_INJECT"] = kind | (1 << 2) | (position << 8)
            link.set_link_en(False)
            link.set_link_en(True)
            first = [link.cycle(k + 1) for k in range(2)]
            again = link.cycle(None, nack=0)
            assert again[1] == first[0][1]
            assert link.counters["corrected"] == 0 and link.counters["uncorrected"] == 0 and not link.failed


def test_error_injection_two_bits_fails_link():
    link = m.LinkTx()
    link.config["ERR_INJECT"] = 2 | (111 << 8)
    link.set_link_en(False)
    link.set_link_en(True)
    send(link, 2)
    assert link.cycle(None, nack=0) is None
    assert link.failed and link.counters["uncorrected"] == 1
