#!/usr/bin/env python3
"""TXL reference model"""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

SNP, RSP, WB = 0, 1, 2
CLASS_NAMES = ("snp", "rsp", "wb")
CLASS_CODE = {SNP: 0b01, RSP: 0b10, WB: 0b11}

SEQ_MOD = 256
MAX_OUTSTANDING = 255
QUEUE_DEPTH = 16
LINE_BUFFERS = 64
STARVE_FLITS = 16
PAYLOAD_MASK = (1 << 192) - 1
HEADER_KEEP = (1 << 61) - 1


# CRC-16

def crc16_bitwise(seq, payload):
    message = ((seq & 0xFF) << 192) | (payload & PAYLOAD_MASK)
    crc = 0xFFFF
    for i in range(199, -1, -1):
        feedback = ((crc >> 15) ^ (message >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc16(seq, payload):
    # The 200-bit message is exactly 25 bytes, so a byte table gives the same result as the bitwise loop
    message = ((seq & 0xFF) << 192) | (payload & PAYLOAD_MASK)
    crc = 0xFFFF
    for byte in message.to_bytes(25, "big"):
        crc = ((crc << 8) & 0xFFFF) ^ _CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def make_flit(seq, slots):
    payload = slots[0] | (slots[1] << 64) | (slots[2] << 128)
    return (crc16(seq, payload) << 192) | payload


def flit_slots(flit):
    return [(flit >> (64 * i)) & ((1 << 64) - 1) for i in range(3)]


# SEC-DED (112,104)
#
# Extended Hamming code. Data bit i sits at the i-th Hamming position that is
# not a power of two (positions 3, 5, 6, 7, 9, ... 111). Check bit j (codeword
# bit 104+j, j = 0..6) is the parity of the data bits whose position has bit j
# set, and codeword bit 111 is the parity of the other 111 bits.

DATA_BITS = 104
CODE_BITS = 112

_DATA_POSITION = [p for p in range(1, 128) if p & (p - 1)][:DATA_BITS]
_CHECK_MASK = [sum(1 << i for i, p in enumerate(_DATA_POSITION) if p >> j & 1) for j in range(7)]
_POSITION_TO_DATA = {p: i for i, p in enumerate(_DATA_POSITION)}


def _parity(value):
    return bin(value).count("1") & 1


def secded_encode(data):
    data &= (1 << DATA_BITS) - 1
    check = 0
    for j in range(7):
        check |= _parity(data & _CHECK_MASK[j]) << j
    overall = _parity(data) ^ _parity(check)
    return data | (check << DATA_BITS) | (overall << 111)


def secded_decode(word):
    """Return (data, status) with status 'ok', 'corrected' or 'uncorrectable'."""
    data = word & ((1 << DATA_BITS) - 1)
    check = (word >> DATA_BITS) & 0x7F
    syndrome = 0
    for j in range(7):
        syndrome |= (_parity(data & _CHECK_MASK[j]) ^ (check >> j & 1)) << j
    odd = _parity(word)
    if syndrome == 0 and not odd:
        return data, "ok"
    if not odd:
        return data, "uncorrectable"
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return data, "corrected"
    if syndrome in _POSITION_TO_DATA:
        return data ^ (1 << _POSITION_TO_DATA[syndrome]), "corrected"
    return data, "uncorrectable"


def store_flit(flit):
    return secded_encode(flit & ((1 << 104) - 1)), secded_encode(flit >> 104)


def load_flit(halves):
    low, status_low = secded_decode(halves[0])
    high, status_high = secded_decode(halves[1])
    statuses = {status_low, status_high}
    if "uncorrectable" in statuses:
        return None, "uncorrectable"
    status = "corrected" if "corrected" in statuses else "ok"
    return low | (high << 104), status


# Packer

@dataclass
class Header:
    cls: int
    bits: int
    ready_edge: int
    data: bool = False
    tag: int = 0

    def slot(self):
        return (CLASS_CODE[self.cls] << 62) | (int(self.data) << 61) | (self.bits & HEADER_KEEP)


@dataclass
class Line:
    cls: int
    words: list
    beat0_edge: int
    complete: bool = False
    credited: bool = False


@dataclass
class Flit:
    slots: list
    items: list
    headers: list = field(default_factory=list)

    def payload(self):
        return self.slots[0] | (self.slots[1] << 64) | (self.slots[2] << 128)

    def filled(self):
        return sum(1 for item in self.items if item[0] != "empty")


class Packer:
    """Format selection, one call to select() for each flit slot of a cycle."""

    def __init__(self, lookahead=4, credits=None):
        self.lookahead = lookahead
        self.queues = [deque() for _ in range(3)]
        self.lines = [deque() for _ in range(3)]
        self.stage_ready = [0, 0, 0]
        self.owed = None
        self.turn = SNP
        self.starve = [0, 0, 0]
        self.credits = credits if credits is not None else [255, 255, 255]
        self.data_fault = False
        self.protocol_errors = 0
        self.credits_owed = [0, LINE_BUFFERS, LINE_BUFFERS]
        self.half_beat = None

    # ingress

    def queue_room(self, cls):
        return len(self.queues[cls]) < QUEUE_DEPTH

    def accept_header(self, edge, cls, bits, tag=None):
        data = True if cls == WB else bool(cls == RSP and bits >> 61 & 1)
        header = Header(cls, bits, edge + 2, data, bits & HEADER_KEEP if tag is None else tag)
        self.queues[cls].append(header)
        return header

    def data_beat(self, edge, valid, cls=0, beat=0, data=0):
        """Take one beat of the data channel. Class 0 is response, 1 write-back."""
        line_class = RSP if cls == 0 else WB
        fault = False
        if self.half_beat is not None:
            pending_class, pending_line = self.half_beat
            self.half_beat = None
            if valid and beat == 1 and line_class == pending_class:
                pending_line.words[4:8] = [(data >> (64 * k)) & ((1 << 64) - 1) for k in range(4)]
                pending_line.complete = True
                return
            fault = True
            self._drop_half_line(pending_line)
            if valid and beat == 1:
                valid = False
        if valid and beat == 1:
            fault = True
        elif valid:
            held = len(self.lines[line_class])
            if self.owed is not None and self.owed[0].cls == line_class:
                held += 1
            if held >= LINE_BUFFERS + 1:
                fault = True
            else:
                words = [(data >> (64 * k)) & ((1 << 64) - 1) for k in range(4)] + [0] * 4
                line = Line(line_class, words, edge)
                self.lines[line_class].append(line)
                self.half_beat = (line_class, line)
        if fault:
            self.data_fault = True
            self.protocol_errors += 1

    def _drop_half_line(self, line):
        # A placed line keeps its slots so the receiver's framing holds, and its missing half goes out as zeros
        queue = self.lines[line.cls]
        if line in queue:
            queue.remove(line)

    def credit_pulses(self, credit_en):
        """Return the agent credit pulses (rsp, wb) for this cycle."""
        pulses = [0, 0]
        if not credit_en:
            return pulses
        for index, cls in enumerate((RSP, WB)):
            if self.credits_owed[cls]:
                self.credits_owed[cls] -= 1
                pulses[index] = 1
        return pulses

    # staging

    def staged(self, cls, edge):
        if not self.lines[cls] or (self.owed is not None and self.owed[0].cls == cls):
            return False
        line = self.lines[cls][0]
        return line.beat0_edge <= edge - 2 and edge >= self.stage_ready[cls]

    def update_staging(self, edge):
        for cls in (RSP, WB):
            if self.staged(cls, edge) and not self.lines[cls][0].credited:
                self.lines[cls][0].credited = True
                self.credits_owed[cls] += 1

    # selection

    def has_work(self, edge):
        return self.owed is not None or any(
            header.ready_edge <= edge for queue in self.queues for header in queue)

    def _window(self, cls, edge):
        window = []
        for header in self.queues[cls]:
            if header.ready_edge > edge or len(window) == self.lookahead:
                break
            window.append(header)
        return window

    def _candidate(self, cls, window, placed, used, edge, data_open, check_flit=True):
        if self.credits[cls] - used[cls] < 1:
            return None
        skipped = False
        for header in window:
            if id(header) in placed:
                continue
            if not header.data:
                return header
            line_ok = self.staged(cls, edge) and not self.data_fault
            if line_ok and (data_open or not check_flit) and not skipped:
                return header
            if cls != RSP:
                return None
            skipped = True
        return None

    def select(self, edge, headers_allowed=True):
        items = []

        # owed data first
        if self.owed is not None:
            line, index = self.owed
            count = min(3, 8 - index)
            for k in range(index, index + count):
                items.append(("data", line, k))
            index += count
            if index == 8:
                self.owed = None
                self.stage_ready[line.cls] = edge + 1
            else:
                self.owed = (line, index)

        windows = [self._window(cls, edge) for cls in range(3)]
        placed = set()
        used = [0, 0, 0]
        eligible = [self._candidate(cls, windows[cls], placed, used, edge, True, False) is not None
                    for cls in range(3)]
        placed_classes = [0, 0, 0]
        closed = False

        def place(cls):
            nonlocal closed
            if closed or len(items) == 3:
                return False
            data_open = self.owed is None
            header = self._candidate(cls, windows[cls], placed, used, edge, data_open)
            if header is None:
                return False
            placed.add(id(header))
            used[cls] += 1
            placed_classes[cls] += 1
            self.queues[cls].remove(header)
            items.append(("header", header))
            if header.data:
                closed = True
                line = self.lines[cls].popleft()
                index = 0
                while len(items) < 3:
                    items.append(("data", line, index))
                    index += 1
                self.owed = (line, index)
            return True

        if headers_allowed:
            # starving classes first
            for cls in (RSP, SNP, WB):
                if self.starve[cls] >= STARVE_FLITS:
                    place(cls)

            # responses next
            while place(RSP):
                pass

            # snoop and write-back take turns
            while not closed and len(items) < 3:
                first, second = self.turn, (WB if self.turn == SNP else SNP)
                if place(first):
                    self.turn = second
                elif place(second):
                    self.turn = first
                else:
                    break

        if not items:
            return None

        for cls in range(3):
            self.credits[cls] -= used[cls]
            if placed_classes[cls]:
                self.starve[cls] = 0
            elif not self.queues[cls]:
                self.starve[cls] = 0
            elif eligible[cls]:
                self.starve[cls] = min(STARVE_FLITS, self.starve[cls] + 1)

        slots = []
        headers = []
        for item in items:
            if item[0] == "header":
                slots.append(item[1].slot())
                headers.append(item[1])
            else:
                slots.append(item[1].words[item[2]])
        while len(items) < 3:
            items.append(("empty",))
            slots.append(0)
        return Flit(slots, items, headers)


# Link (transmit side)

def seq_distance(low, high):
    return (high - low) % SEQ_MOD


class LinkTx:
    """Sequence numbers, retry buffer, ack, nack, time-out, retry limit and link credits."""

    def __init__(self, retry_limit=4, ack_timeout=1024, credit_config=(0, 0, 0)):
        self.config = {"CREDIT_SNP": credit_config[0], "CREDIT_RSP": credit_config[1],
                       "CREDIT_WB": credit_config[2], "RETRY_LIMIT": retry_limit,
                       "ACK_TIMEOUT": ack_timeout, "ERR_INJECT": 0}
        self.credits = [0, 0, 0]
        self.core_reset()

    def core_reset(self):
        self.credits[:] = [0, 0, 0]
        self.limits = [0, 0, 0]
        self.loaded = False
        self.link_en = False
        self.seen_low = False
        self.active = False
        self.retry_limit = 0
        self.ack_timeout = 0
        self.inject = 0
        self.oldest = 0
        self.next = 0
        self.store = {}
        self.sent = {}
        self.replay = None
        self.replay_counted = False
        self.retry_count = 0
        self.timer = 0
        self.failed = False
        self.counters = {"corrected": 0, "uncorrected": 0, "nack": 0, "timeout": 0, "protocol": 0}

    # configuration

    def set_link_en(self, level):
        rise = level and not self.link_en
        self.link_en = level
        if not level:
            self.seen_low = True
            self.active = False
            return
        if rise and self.seen_low:
            self.retry_limit = self.config["RETRY_LIMIT"]
            self.ack_timeout = self.config["ACK_TIMEOUT"]
            self.inject = self.config["ERR_INJECT"]
            if not self.loaded:
                self.limits = [self.config["CREDIT_SNP"], self.config["CREDIT_RSP"],
                               self.config["CREDIT_WB"]]
                self.credits[:] = self.limits
                self.loaded = True
            self.active = True

    def credit_return(self, counts):
        error = False
        for cls, count in enumerate(counts):
            value = self.credits[cls] + count
            if value > self.limits[cls]:
                value = self.limits[cls]
                error = True
            self.credits[cls] = value
        return error

    # numbers

    def outstanding(self):
        return seq_distance(self.oldest, self.next)

    def in_range(self, number):
        return self.outstanding() > 0 and seq_distance(self.oldest, number) < self.outstanding()

    def can_number(self):
        return (self.active and not self.failed and self.replay is None
                and self.outstanding() < MAX_OUTSTANDING)

    def number(self, payload):
        seq = self.next
        flit = (crc16(seq, payload) << 192) | payload
        halves = list(store_flit(flit))
        if self.inject & 3:
            kind, half, bit = self.inject & 3, self.inject >> 2 & 1, self.inject >> 8 & 0x7F
            # a position past the codeword flips nothing, and neither does its neighbour
            if bit < CODE_BITS:
                halves[half] ^= 1 << bit
                if kind == 2:
                    halves[half] ^= 1 << ((bit + 1) % CODE_BITS)
            self.inject = 0
        self.store[seq] = tuple(halves)
        self.sent[seq] = False
        self.next = (seq + 1) % SEQ_MOD
        return seq, flit

    def _free_to(self, new_oldest):
        while self.oldest != new_oldest:
            self.store.pop(self.oldest, None)
            self.sent.pop(self.oldest, None)
            self.oldest = (self.oldest + 1) % SEQ_MOD
        self.retry_count = 0
        self.timer = 0

    def _request_replay(self, start):
        if self.retry_count >= self.retry_limit:
            self.failed = True
            self.replay = None
            return
        self.replay = start
        self.replay_counted = False
        number = start
        while number != self.next:
            self.sent[number] = False
            number = (number + 1) % SEQ_MOD

    # receive side

    def ack(self, number):
        if not self.in_range(number):
            self.counters["protocol"] += 1
            return False
        self._free_to((number + 1) % SEQ_MOD)

        # keep a running replay on the numbers that are still outstanding
        if self.replay is not None:
            if self.outstanding() == 0:
                self.replay = None
            elif seq_distance(self.oldest, self.replay) >= self.outstanding():
                self.replay = self.oldest
        return True

    def nack(self, number):
        if seq_distance(self.oldest, number) > self.outstanding():
            self.counters["protocol"] += 1
            return False
        self.counters["nack"] += 1
        if number != self.oldest:
            self._free_to(number)
        if number == self.next:
            self.replay = None
            return True
        if not self.failed:
            self._request_replay(number)
        return True

    # one clock edge

    def cycle(self, new_payload=None, stall=False, ack=None, nack=None):
        """Return (seq, flit, replayed) for a flit sent on this edge, or None."""
        nack_taken = False
        protocol_before = self.counters["protocol"]
        if ack is not None:
            self.ack(ack)
        if nack is not None:
            nack_taken = self.nack(nack)

        # CNT_PROTOCOL counts cycles, so an ack and a nack both out of range count once
        self.counters["protocol"] = min(self.counters["protocol"], protocol_before + 1)
        if self.failed:
            return None

        # time-out
        if (self.ack_timeout and not stall and not nack_taken and self.outstanding()
                and self.sent.get(self.oldest)):
            self.timer += 1
            if self.timer >= self.ack_timeout:
                self.timer = 0
                self.counters["timeout"] += 1
                self._request_replay(self.oldest)
                if self.failed:
                    return None
        if stall:
            return None

        # replay
        if self.replay is not None:
            seq = self.replay
            flit, status = load_flit(self.store[seq])
            if status == "uncorrectable":
                self.counters["uncorrected"] += 1
                self.failed = True
                self.replay = None
                return None
            if status == "corrected":
                self.counters["corrected"] += 1
            if seq == self.oldest:
                if not self.replay_counted:
                    self.retry_count += 1
                    self.replay_counted = True
                self.timer = 0
            self.sent[seq] = True
            self.replay = (seq + 1) % SEQ_MOD
            if self.replay == self.next:
                self.replay = None
            return seq, flit, True

        # new flit
        if new_payload is None or not self.can_number():
            return None
        seq, flit = self.number(new_payload)
        self.sent[seq] = True
        if seq == self.oldest:
            self.timer = 0
        return seq, flit, False


# Receive-side partner

class Receiver:
    """Checks each flit against the expected number and nacks it once.

    A replay of the newest accepted flit is answered with its ack again,
    because after a lost ack and one nack the partner would otherwise stay
    silent on an idle link and every time-out would count against the limit.
    """

    def __init__(self):
        self.expected = 0
        self.nacked = False
        self.accepted = []

    def reset(self):
        self.__init__()

    def receive(self, flit):
        payload = flit & PAYLOAD_MASK
        if crc16(self.expected, payload) == flit >> 192:
            self.accepted.append(payload)
            number = self.expected
            self.expected = (self.expected + 1) % SEQ_MOD
            self.nacked = False
            return "ack", number
        newest = (self.expected - 1) % SEQ_MOD
        if self.accepted and crc16(newest, payload) == flit >> 192:
            return "ack", newest
        if not self.nacked:
            self.nacked = True
            return "nack", self.expected
        return None


def run_link(link, receiver, payloads, delay=4, damage=(), drop_acks=(), drop_nacks=(),
             max_cycles=5000, stall=lambda edge: False, nack_always=False):
    """Drive a LinkTx against a Receiver over a channel of fixed delay.

    damage holds the send indices (counted over every transfer) whose flit is corrupted.
    drop_acks and drop_nacks list numbers whose answer is lost, once for each entry.
    Returns the cycle count at which every payload was acked, or None.
    """
    drop_acks, drop_nacks = list(drop_acks), list(drop_nacks)
    pending = deque(payloads)
    returns = deque()
    transfers = 0
    for edge in range(max_cycles):
        ack = nack = None
        while returns and returns[0][0] <= edge:
            _, kind, number = returns.popleft()
            if kind == "ack":
                ack = number
            else:
                nack = number
        payload = pending[0] if pending else None
        result = link.cycle(payload, stall=stall(edge), ack=ack, nack=nack)
        if result is not None:
            seq, flit, replayed = result
            if not replayed:
                pending.popleft()
            if transfers in damage:
                flit ^= 1 << 7
            transfers += 1
            answer = receiver.receive(flit)
            if answer is None and nack_always and (flit >> 192) != crc16(receiver.expected, flit):
                answer = ("nack", receiver.expected)
            if answer is not None:
                dropped = drop_acks if answer[0] == "ack" else drop_nacks
                if answer[1] in dropped:
                    dropped.remove(answer[1])
                else:
                    returns.append((edge + delay, answer[0], answer[1]))
        if link.failed:
            return None
        if not pending and link.outstanding() == 0 and link.replay is None:
            return edge
    return None


# Workload

class Txl:
    """Packer, numbering and partner glued with the pipeline timing of the ports."""

    PIPE = 3

    def __init__(self, lookahead=4, ack_delay=250, link_credits=(255, 255, 255), seed=1):
        self.link = LinkTx(credit_config=link_credits, retry_limit=4, ack_timeout=0)
        self.link.set_link_en(False)
        self.link.set_link_en(True)
        self.packer = Packer(lookahead, self.link.credits)
        self.ack_delay = ack_delay
        self.rng = random.Random(seed)
        self.pipe = deque()
        self.returns = deque()
        self.frees = deque()
        self.used_numbers = 0
        self.flits = 0
        self.filled = 0
        self.headers = [0, 0, 0]
        self.lines_sent = 0

    def step(self, edge, measure):
        packer = self.packer

        # apply acks and credit returns two edges after they were sampled
        while self.frees and self.frees[0][0] <= edge:
            _, headers = self.frees.popleft()
            self.used_numbers -= 1
            for cls, count in enumerate(headers):
                packer.credits[cls] += count

        # transfer
        while self.pipe and self.pipe[0][0] <= edge:
            _, flit = self.pipe.popleft()
            counts = [0, 0, 0]
            for header in flit.headers:
                counts[header.cls] += 1
            self.frees.append((edge + self.ack_delay + 2, counts))
            if measure:
                self.flits += 1
                self.filled += flit.filled()
                for cls in range(3):
                    self.headers[cls] += counts[cls]

        # select
        packer.update_staging(edge)
        if self.used_numbers < MAX_OUTSTANDING:
            flit = packer.select(edge)
            if flit is not None:
                self.used_numbers += 1
                self.pipe.append((edge + self.PIPE, flit))


class Agent:
    """Offers headers at fixed rates and sends each class's lines in header order."""

    def __init__(self, rates, data_share, rng):
        self.rates = rates
        self.data_share = data_share
        self.rng = rng
        self.pending = [deque() for _ in range(3)]
        self.lines = deque()
        self.credits = [0, 0, 0]
        self.beat = None
        self.tag = 0

    def generate(self):
        for cls in range(3):
            if self.rng.random() < self.rates[cls]:
                self.tag += 1
                data = cls == WB or (cls == RSP and self.rng.random() < self.data_share)
                bits = (int(data) << 61) | self.tag
                self.pending[cls].append(bits)
                if data:
                    self.lines.append((cls, self.tag))

    def drive(self, edge, packer):
        for cls in range(3):
            if self.pending[cls] and packer.queue_room(cls):
                packer.accept_header(edge, cls, self.pending[cls].popleft())
        if self.beat is not None:
            cls, tag = self.beat
            packer.data_beat(edge, True, 0 if cls == RSP else 1, 1, tag)
            self.beat = None
        elif self.lines and self.credits[self.lines[0][0]] > 0:
            cls, tag = self.lines.popleft()
            self.credits[cls] -= 1
            packer.data_beat(edge, True, 0 if cls == RSP else 1, 0, tag)
            self.beat = (cls, tag)
        else:
            packer.data_beat(edge, False)
        pulses = packer.credit_pulses(True)
        self.credits[RSP] += pulses[0]
        self.credits[WB] += pulses[1]


def workload(lookahead, cycles=40000, warmup=4000, load=1.10, mix=(0.30, 0.40, 0.30),
             data_share=0.25, ack_delay=250, seed=1):
    slots_per_header = mix[SNP] + mix[RSP] * (1 + 8 * data_share) + mix[WB] * 9
    header_rate = 3 * load / slots_per_header
    rates = [header_rate * share for share in mix]
    txl = Txl(lookahead, ack_delay, seed=seed)
    agent = Agent(rates, data_share, txl.rng)
    for edge in range(cycles):
        agent.generate()
        agent.drive(edge, txl.packer)
        txl.step(edge, edge >= warmup)
    measured = cycles - warmup
    return {"flit_rate": txl.flits / measured,
            "slot_fill": txl.filled / txl.flits if txl.flits else 0.0,
            "headers": [count / measured for count in txl.headers]}


def writeback_stream(lookahead=4, cycles=6000, warmup=600):
    result = workload(lookahead, cycles, warmup, load=1.10, mix=(0.0, 0.0, 1.0))
    lines = result["headers"][WB]
    return result["flit_rate"] / lines if lines else float("inf")


def print_table(title, lookaheads, cycles, ack_delay, seed, mix):
    print(title, flush=True)
    print("LOOKAHEAD  flit_rate  slot_fill  snp/cycle  rsp/cycle  wb/cycle")
    for lookahead in lookaheads:
        result = workload(lookahead, cycles, cycles // 10, mix=mix, ack_delay=ack_delay, seed=seed)
        snp, rsp, wb = result["headers"]
        print(f"{lookahead:9d}  {result['flit_rate']:9.4f}  {result['slot_fill']:9.4f}  "
              f"{snp:9.4f}  {rsp:9.4f}  {wb:8.4f}", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description="TXL reference model figures")
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ack-delay", type=int, default=250)
    parser.add_argument("--lookahead", type=int, nargs="*", default=[2, 3, 4, 5, 6])
    args = parser.parse_args(argv)

    print(f"{args.cycles} cycles a run, ack and credits {args.ack_delay} cycles after transfer, "
          f"seed {args.seed}, offered at 110% of slot capacity", flush=True)
    print_table("workload mix (snoops 30%, responses 40%, write-backs 30%)", args.lookahead,
                args.cycles, args.ack_delay, args.seed, (0.30, 0.40, 0.30))
    print_table("responses only (a quarter carry data)", args.lookahead,
                args.cycles, args.ack_delay, args.seed, (0.0, 1.0, 0.0))
    print(f"write-back stream: {writeback_stream():.3f} flits a line", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
