#!/usr/bin/env python3
# Cochineal-DSCH reference model

import argparse
import os
import random
import sys

OP_READ = 0
OP_WRITE = 1
OP_TILE_READ = 2
OP_TILE_WRITE = 3
OP_CONFIG = 4
OP_FLUSH = 5

SETS = 256
WAYS = 2
FILL_WRITE_EDGES = 12

# Fills must stay clear of a clear's end, because the edge at which it ends
# is not fixed at the ports. A fill this soon after a clear starts is taken
# as dropped, and one between the two bounds is refused.
CLEAR_DROPPED_EDGES = 200
CLEAR_SAFE_EDGES = 272

BUDGET_FULL = 4095

# P stream kinds
P_END = 0
P_PACKET = 1
P_FILL = 2
P_SYNC = 3
P_IDLE = 4
P_MARK = 5
P_DRAIN = 6

# P stream flags
FLAG_LATENCY = 1
FLAG_HIT_FIGURE = 2
FLAG_BOUND = 4
FLAG_DROPPED = 8
FLAG_RACING = 16
FLAG_CONCURRENT = 32

# E stream kinds
E_END = 0
E_SLACK = 1
E_BANK = 2
E_CMD_READY = 3
E_BUS = 4
E_RESET_SCH = 5
E_RESET_DP = 6
E_RESET_BOTH = 7
E_MARK = 8

# E marker operations
M_WINDOW_START = 1
M_WINDOW_END = 2
M_FORBID = 3
M_ALLOW = 4
M_COUNT = 5
M_EXPECT = 6
M_RATIO = 7
M_FULL_START = 8
M_FULL_CHECK = 9
M_PHASE = 10
M_HITS_FIRST = 11
M_DEADLINE = 12

# cmd_ready and bus modes
READY_HIGH = 0
READY_TOGGLE = 1
READY_LOW = 2
READY_RANDOM = 3
BUS_EVERY = 1
BUS_RANDOM = 2

# reset trigger conditions
WHEN_ANY = 0
WHEN_REQ_TAKEN = 1
WHEN_REQ_HELD = 2
WHEN_CMD_TAKEN = 3
WHEN_CMD_HELD = 4

# Offer zero slack, no bank ready and a fill of this address in the middle of a reset
WHEN_INJECT = 256
INJECT_ADDRESS = 0xC0FFEE


def field(value, low, width):
    assert 0 <= value < (1 << width), (value, width)
    return value << low


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Packets and commands

def request_word(opcode, master, bank, row, column, length, header_address=0,
                 tag=0, reserved=0, user=0):
    assert 1 <= length <= 16
    return (field(opcode, 125, 3) | field(master, 121, 4) | field(bank, 117, 4)
            | field(row, 99, 18) | field(column, 94, 5) | field(length - 1, 90, 4)
            | field(header_address, 66, 24) | field(tag, 50, 16)
            | field(reserved, 41, 9) | field(user, 0, 41))


def decode_request(word):
    return {
        "opcode": bits(word, 125, 3),
        "master": bits(word, 121, 4),
        "bank": bits(word, 117, 4),
        "row": bits(word, 99, 18),
        "column": bits(word, 94, 5),
        "length": bits(word, 90, 4) + 1,
        "header_address": bits(word, 66, 24),
        "tag": bits(word, 50, 16),
        "user": bits(word, 0, 41),
    }


def config_word(master, budget=None, weight=None, filler=0):
    # A field that is not written keeps its random filler, which the block must ignore
    word = filler & ~((1 << 128) - (1 << 119))
    word |= field(OP_CONFIG, 125, 3) | field(master, 121, 4)
    if budget is not None:
        word = word & ~field(0xFFF, 107, 12) | field(1, 120, 1) | field(budget, 107, 12)
    if weight is not None:
        word = word & ~field(0xF, 103, 4) | field(1, 119, 1) | field(weight, 103, 4)
    return word


def command_word(request, burst, length):
    return (field(request["opcode"] & 1, 95, 1) | field(request["opcode"] >> 1 & 1, 94, 1)
            | field(int(burst == 0), 93, 1) | field(int(burst == length - 1), 92, 1)
            | field(request["master"], 88, 4) | field(request["bank"], 84, 4)
            | field(request["row"], 66, 18) | field(request["column"] + burst, 61, 5)
            | field(burst, 57, 4) | field(request["tag"], 41, 16)
            | field(request["user"], 0, 41))


def command_sequence(word, length):
    request = decode_request(word)
    return [command_word(request, burst, length) for burst in range(length)]


def command_template(word):
    request = decode_request(word)
    return command_word(request, 0, 2) & ~field(1, 93, 1)


def bank_word(bank, row=None, ready=0xFFFF):
    word = field(bank, 44, 4) | field(ready, 9, 16)
    if row is not None:
        word |= field(1, 43, 1) | field(row, 25, 18)
    return word


def slack_word(slack):
    word = 0
    for master, value in enumerate(slack):
        word |= field(value, 12 * master, 12)
    return word


def conflict(first, second):
    if first["bank"] != second["bank"] or first["row"] != second["row"]:
        return False
    if not ((first["opcode"] | second["opcode"]) & 1):
        return False
    first_end = first["column"] + first["length"]
    second_end = second["column"] + second["length"]
    return first["column"] < second_end and second["column"] < first_end


# Size predictor

def header_sum(header):
    return sum(bits(header, 8 * index, 8) for index in range(16))


def burst_count(header, length):
    total = header_sum(header)
    count = (total + 63) // 64
    return max(1, min(count, length))


def make_header(rng, count):
    if count == 0:
        return 0
    target = rng.randint((count - 1) * 64 + 1, count * 64)
    sizes = [0] * 16
    while target:
        index = rng.randrange(16)
        step = min(target, 255 - sizes[index], rng.randint(1, 64))
        sizes[index] += step
        target -= step
    header = 0
    for index, size in enumerate(sizes):
        header |= size << (8 * index)
    return header


class HeaderCache:
    def __init__(self):
        self.clear()

    def clear(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.tag = [[0] * WAYS for _ in range(SETS)]
        self.data = [[0] * WAYS for _ in range(SETS)]
        self.victim = [0] * SETS

    def copy_set(self, index):
        copy = HeaderCache.__new__(HeaderCache)
        copy.valid = {index: list(self.valid[index])}
        copy.tag = {index: list(self.tag[index])}
        copy.data = {index: list(self.data[index])}
        copy.victim = {index: self.victim[index]}
        return copy

    def lookup(self, address):
        index = address & 0xFF
        tag = address >> 8
        for way in range(WAYS):
            if self.valid[index][way] and self.tag[index][way] == tag:
                return self.data[index][way]
        return None

    def fill(self, address, header):
        index = address & 0xFF
        tag = address >> 8
        way = None
        for candidate in range(WAYS):
            if self.valid[index][candidate] and self.tag[index][candidate] == tag:
                way = candidate
        if way is None:
            for candidate in range(WAYS):
                if not self.valid[index][candidate] and way is None:
                    way = candidate
        if way is None:
            way = self.victim[index]
        self.valid[index][way] = True
        self.tag[index][way] = tag
        self.data[index][way] = header
        self.victim[index] = 1 - way


class Predictor:
    """Allowed burst counts, from lower bounds on the edges between events.

    Times are lower bounds: the edges between two items of the stream are at
    least the difference of their times. A fill with at least 13 edges
    before a lookup is surely written; a closer one may be written or still
    pending, so the lookup gets the union of the outcomes.
    """

    def __init__(self):
        self.cache = HeaderCache()
        self.pending = []
        # A run starts as its clk_sch reset is released
        self.clear_time = 0

    def clear(self, time):
        self.cache.clear()
        self.pending = []
        self.clear_time = time

    def in_clear(self, time):
        return time - self.clear_time < CLEAR_SAFE_EDGES

    def fill(self, time, address, header):
        if self.in_clear(time):
            if time - self.clear_time > CLEAR_DROPPED_EDGES:
                raise ValueError("fill at %d edges after a clear is too near its end"
                                 % (time - self.clear_time))
            return False
        self.pending.append((time, address, header))
        return True

    def commit(self, time):
        while self.pending and time - self.pending[0][0] > FILL_WRITE_EDGES:
            _, address, header = self.pending.pop(0)
            self.cache.fill(address, header)

    def lookup(self, time, address, length):
        self.commit(time)
        outcomes = set()
        index = address & 0xFF
        for written in range(len(self.pending) + 1):
            waiting = {entry[1] for entry in self.pending[written:]}
            if address in waiting:
                outcomes.add(length)
                continue
            state = self.cache.copy_set(index)
            for _, fill_address, header in self.pending[:written]:
                if fill_address & 0xFF == index:
                    state.fill(fill_address, header)
            header = state.lookup(address)
            outcomes.add(length if header is None else burst_count(header, length))
        return outcomes


def mask_of(lengths):
    mask = 0
    for length in lengths:
        mask |= 1 << (length - 1)
    return mask


# Vector builder

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.p = []
        self.e = []
        self.p_time = []
        self.e_time = []
        self.predictor = Predictor()
        self.time = 0
        self.last_fill = -100
        self.tag = 0
        self.racing = None
        self.requests = []

    def next_tag(self):
        tag = self.tag
        self.tag += 1
        assert self.tag < 65536
        return tag

    def p_item(self, kind, gap=0, flags=0, mask=0, aux=0, template=0, address=0, data=0):
        assert 0 <= gap < 65536 and 0 <= aux < 65536
        self.p.append(dict(kind=kind, gap=gap, flags=flags, mask=mask, aux=aux,
                           template=template, address=address, data=data))
        self.p_time.append(self.time)
        return len(self.p) - 1

    def packet(self, opcode, master, bank, row, column, length, header_address=0,
               gap=0, flags=0, aux=0):
        assert column + length <= 32
        self.time += gap + 1
        tag = self.next_tag()
        word = request_word(opcode, master, bank, row, column, length, header_address,
                            tag, self.rng.getrandbits(9), self.rng.getrandbits(41))
        if opcode & 2:
            lengths = self.predictor.lookup(self.time, header_address, length)
        else:
            lengths = {length}
        if self.racing is not None:
            lengths.add(length)
            flags |= FLAG_RACING
        if flags & FLAG_HIT_FIGURE:
            assert len(lengths) == 1 and length not in lengths, "latency probe is not a sure hit"
        self.requests.append((word, sorted(lengths)))
        return self.p_item(P_PACKET, gap, flags, mask_of(lengths), aux,
                           command_template(word), 0, word)

    def tile(self, write, master, bank, row, column, length, header_address, **options):
        opcode = OP_TILE_WRITE if write else OP_TILE_READ
        return self.packet(opcode, master, bank, row, column, length, header_address, **options)

    def plain(self, write, master, bank, row, column, length, **options):
        opcode = OP_WRITE if write else OP_READ
        return self.packet(opcode, master, bank, row, column, length, **options)

    def filler(self, tag):
        word = self.rng.getrandbits(125) & ~field(0xFFFF, 50, 16)
        return word | field(tag, 50, 16)

    def config(self, master, budget=None, weight=None, gap=0):
        self.time += gap + 1
        word = config_word(master, budget, weight, self.filler(self.next_tag()))
        return self.p_item(P_PACKET, gap, data=word)

    def flush(self, gap=0):
        self.time += gap + 1
        word = field(OP_FLUSH, 125, 3) | self.filler(self.next_tag())
        self.predictor.clear(self.time)
        return self.p_item(P_PACKET, gap, data=word)

    def reserved(self, opcode, gap=0):
        assert opcode in (6, 7)
        self.time += gap + 1
        word = field(opcode, 125, 3) | self.filler(self.next_tag())
        return self.p_item(P_PACKET, gap, data=word)

    def fill(self, address, header, gap=3, concurrent=False):
        sample = self.time + gap + 1
        assert sample - self.last_fill >= 4, "fills closer than one in four cycles"
        self.last_fill = sample
        self.time = sample - 1 if concurrent else sample
        flags = FLAG_CONCURRENT if concurrent else 0
        if not self.predictor.fill(sample, address, header):
            flags |= FLAG_DROPPED
        if self.racing is not None:
            flags |= FLAG_RACING
        return self.p_item(P_FILL, gap, flags, address=address, data=header)

    def wait_clear(self, event=None):
        if event is not None:
            self.sync(event)
        end = self.predictor.clear_time + CLEAR_SAFE_EDGES
        if self.time < end:
            self.idle(end - self.time)

    def fill_gap(self):
        return max(0, 3 - (self.time - self.last_fill))

    def idle(self, cycles):
        assert cycles >= 1
        self.time += cycles
        return self.p_item(P_IDLE, cycles - 1)

    def p_mark(self, op, arg2=0, arg3=0, gap=0):
        self.time += gap
        return self.p_item(P_MARK, gap, mask=arg2, aux=op, data=arg3)

    def drain(self):
        return self.p_item(P_DRAIN)

    def sync(self, event):
        self.time = max(self.time, self.e_time[event])
        index = self.p_item(P_SYNC, aux=event)
        if self.e[event]["kind"] in (E_RESET_SCH, E_RESET_BOTH):
            self.predictor.clear(self.time)
            self.racing = None
        return index

    def event(self, kind, gap=0, need_p=None, op=0, arg2=0, arg3=0, payload=0):
        if need_p is None:
            need_p = len(self.p)
        assert 0 <= gap < 65536 and 0 <= need_p < 65536
        self.e.append(dict(kind=kind, op=op, gap=gap, need_p=need_p, arg2=arg2,
                           arg3=arg3, payload=payload))
        base = self.e_time[-1] + 1 if self.e_time else 0
        if need_p > 0:
            base = max(base, self.p_time[need_p - 1])
        self.e_time.append(base + gap)
        return len(self.e) - 1

    def slack(self, values, gap=0, need_p=None):
        return self.event(E_SLACK, gap, need_p, payload=slack_word(values))

    def bank(self, bank, row=None, ready=0xFFFF, gap=0, need_p=None):
        return self.event(E_BANK, gap, need_p, payload=bank_word(bank, row, ready))

    def cmd_ready(self, mode, probability=128, gap=0, need_p=None):
        return self.event(E_CMD_READY, gap, need_p, arg2=mode, arg3=probability)

    def bus(self, mode, density=128, gap=0, need_p=None):
        return self.event(E_BUS, gap, need_p, arg2=mode, arg3=density)

    def reset(self, kind, when=WHEN_ANY, phase=64, length=8, gap=0, need_p=None):
        index = self.event(kind, gap, need_p, arg2=when, arg3=phase | length << 8)
        self.e_time[index] += length + 2
        if kind in (E_RESET_SCH, E_RESET_BOTH):
            self.racing = index
            for item in self.p[self.e[index]["need_p"]:]:
                if item["kind"] == P_PACKET and bits(item["data"], 125, 3) < OP_CONFIG:
                    item["mask"] |= 1 << (bits(item["data"], 90, 4))
                    item["flags"] |= FLAG_RACING
        return index

    def mark(self, op, arg2=0, arg3=0, gap=0, need_p=None):
        return self.event(E_MARK, gap, need_p, op=op, arg2=arg2, arg3=arg3)

    def phase(self, number, gap=0, need_p=None):
        return self.mark(M_PHASE, number, gap=gap, need_p=need_p)

    def finish(self):
        assert self.racing is None, "an sch reset has no sync"
        self.p_item(P_END)
        self.event(E_END, need_p=len(self.p) - 1)

    def p_hex(self, item):
        word = (field(item["kind"], 316, 4) | field(item["flags"], 304, 12)
                | field(item["gap"], 288, 16) | field(item["mask"], 272, 16)
                | field(item["aux"], 256, 16) | field(item["template"], 160, 96)
                | field(item["address"], 128, 24) | field(item["data"], 0, 128))
        return "%080x" % word

    def e_hex(self, item):
        word = (field(item["kind"], 316, 4) | field(item["op"], 304, 12)
                | field(item["gap"], 288, 16) | field(item["need_p"], 272, 16)
                | field(item["arg2"], 256, 16) | field(item["arg3"], 192, 64)
                | field(item["payload"], 0, 192))
        return "%080x" % word

    def write(self, folder):
        header = ("// Generated by model/dsch_model.py (make vectors) for run %s; do not edit.\n"
                  % self.name)
        for suffix, items, encode in (("p", self.p, self.p_hex), ("e", self.e, self.e_hex)):
            path = os.path.join(folder, "%s.%s.hex" % (self.name, suffix))
            with open(path, "w") as stream:
                stream.write(header)
                for item in items:
                    stream.write(encode(item) + "\n")


# Scenarios

HOT_ROWS = [[(bank * 977 + index * 131) % (1 << 18) for index in range(2)] for bank in range(16)]


def random_request(run, masters=range(16), banks=range(16), addresses=None, tiles=0.45,
                   writes=0.35, gap=0, flags=0, aux=0):
    rng = run.rng
    master = rng.choice(list(masters))
    bank = rng.choice(list(banks))
    row = rng.choice(HOT_ROWS[bank]) if rng.random() < 0.8 else rng.getrandbits(18)
    write = rng.random() < writes
    if addresses and rng.random() < tiles:
        length = rng.choice([8, 16, 16])
        column = rng.choice(range(0, 33 - length, 8))
        return run.tile(write, master, bank, row, column, length, rng.choice(addresses),
                        gap=gap, flags=flags, aux=aux)
    length = rng.choice([1, 1, 2, 2, 3, 4, 4, 6, 8])
    column = rng.randrange(0, 33 - length)
    return run.plain(write, master, bank, row, column, length, gap=gap, flags=flags, aux=aux)


def header_pool(run, count, sets):
    rng = run.rng
    addresses = []
    while len(addresses) < count:
        address = rng.getrandbits(16) << 8 | rng.choice(sets)
        if address not in addresses:
            addresses.append(address)
    return addresses


def open_rows(run, gap=0):
    for bank in range(16):
        run.bank(bank, HOT_ROWS[bank][0], gap=gap if bank == 0 else 1)


def scenario_workload(run):
    rng = run.rng
    sets = list(range(0, 256, 2))
    addresses = header_pool(run, 384, sets)
    run.bus(BUS_RANDOM, 144)
    run.cmd_ready(READY_HIGH)
    open_rows(run)
    run.phase(1)

    # Time bank updates and slack reports from the start
    clear_event = None
    clock = 0
    while clock < 3600:
        clock += 9
        bank = rng.randrange(16)
        ready = 0xFFFF
        if clock % 400 < 40:
            ready &= ~(1 << (clock // 400 % 16))
        run.bank(bank, rng.choice(HOT_ROWS[bank]), ready, gap=8, need_p=0)
        if clock % 99 == 0:
            run.slack([BUDGET_FULL] * 16, gap=0, need_p=0)
        if clear_event is None and clock >= CLEAR_SAFE_EDGES:
            clear_event = run.phase(3, need_p=0)
    run.bank(0, HOT_ROWS[0][0], gap=8, need_p=0)

    # Send requests, and fills after the first clear
    requests = 0
    fills = 0
    total = 700
    while requests < total:
        if requests == 150:
            run.wait_clear(clear_event)
        if requests % 4 == 3 and requests > 150:
            if fills < 96:
                address = addresses[fills]
            else:
                address = rng.choice(addresses)
            run.fill(address, make_header(rng, rng.choice([0, 1, 2, 3, 4, 5, 6, 9, 14])),
                     gap=run.fill_gap())
            fills += 1
        if requests == 200:
            for master in rng.sample(range(16), 4):
                run.config(master, budget=BUDGET_FULL, weight=rng.randint(1, 4))
        random_request(run, addresses=addresses[:max(fills, 1)] + addresses[:40])
        requests += 1
        if requests == 120:
            run.p_mark(M_WINDOW_START, 0)
    run.p_mark(M_WINDOW_END, 0)
    run.phase(2)


def scenario_single(run):
    rng = run.rng
    # Queue one-burst groups of one held master
    closed = [BUDGET_FULL] * 16
    closed[0] = 0
    run.slack(closed)
    run.mark(M_FORBID, 0)
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)
    run.phase(1)
    for index in range(90):
        bank = index % 16
        run.plain(False, 0, bank, rng.getrandbits(18), rng.randrange(32), 1)
    run.mark(M_ALLOW, 0, gap=70)
    run.mark(M_WINDOW_START, 1, 80)
    run.slack([BUDGET_FULL] * 16)
    run.idle(230)

    # Alternate two masters, one of them eligible
    run.phase(2, need_p=len(run.p))
    closed = [BUDGET_FULL] * 16
    closed[3] = 0
    closed[9] = 0
    run.slack(closed)
    run.mark(M_FORBID, 3)
    run.mark(M_FORBID, 9)
    run.idle(8)
    for index in range(90):
        master = 3 if index % 2 == 0 else 9
        run.plain(rng.random() < 0.5, master, index % 16, rng.getrandbits(18), rng.randrange(32), 1)
    run.mark(M_ALLOW, 3, gap=70)
    run.mark(M_WINDOW_START, 2, 40)
    opened = list(closed)
    opened[3] = BUDGET_FULL
    run.slack(opened)
    run.mark(M_ALLOW, 9, gap=100)
    run.slack([BUDGET_FULL] * 16)
    run.idle(220)

    # Stream one master at full rate
    run.phase(3, need_p=len(run.p))
    for index in range(120):
        run.plain(False, 5, index % 16, rng.getrandbits(18), rng.randrange(32), 1)

    # Payload reads behind groups of several bursts, from an empty queue
    run.drain()
    part_payload(run, 10)

    # One master's groups in one subset
    run.drain()
    part_subsets(run, 20)

    # Masters of weight zero against masters of weight 2
    part_weights(run, 50)

    # Charges that borrow from the upper headroom bits, for every master
    run.drain()
    part_ledger(run, 70)


def scenario_hits(run):
    rng = run.rng
    run.bus(BUS_RANDOM, 96)
    run.cmd_ready(READY_HIGH)
    run.phase(1)
    run.wait_clear()

    # Warm two ways of each probed set
    probe_sets = list(range(0x10, 0x20))
    cached = []
    for index in probe_sets:
        for _ in range(2):
            address = rng.getrandbits(16) << 8 | index
            count = rng.randint(1, 7)
            cached.append((address, count))
            run.fill(address, make_header(rng, count), gap=run.fill_gap())
    run.idle(20)

    # Probe hits into an empty queue against fills
    run.phase(2, need_p=len(run.p))
    other_sets = list(range(0x80, 0x100))
    for number in range(40):
        kind = number % 5
        master = rng.randrange(16)
        bank = rng.randrange(16)
        row = rng.getrandbits(18)
        if kind < 3:
            address, _ = cached[rng.randrange(len(cached))]
            run.tile(kind == 1, master, bank, row, 16, 16, address,
                     flags=FLAG_LATENCY | FLAG_HIT_FIGURE)
        elif kind == 3:
            run.tile(False, master, bank, row, 0, 8, rng.getrandbits(16) << 8 | 0x40,
                     flags=FLAG_LATENCY)
        else:
            run.plain(rng.random() < 0.5, master, bank, row, rng.randrange(16), 4,
                      flags=FLAG_LATENCY)
        for _ in range(8):
            address = rng.getrandbits(16) << 8 | rng.choice(other_sets)
            run.fill(address, make_header(rng, rng.randint(1, 9)), gap=run.fill_gap())
    run.idle(30)

    # Look up an address right after its fill
    run.phase(3, need_p=len(run.p))
    race_sets = list(range(0x30, 0x50))
    for offset, index in enumerate(race_sets[:16]):
        old = rng.getrandbits(16) << 8 | index
        mate = rng.getrandbits(16) << 8 | index
        run.fill(old, make_header(rng, 2), gap=run.fill_gap())
        run.fill(mate, make_header(rng, 3), gap=3)
        run.idle(16)
        run.fill(old, make_header(rng, 5), gap=run.fill_gap())
        run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 0, 12,
                 old, gap=offset)
        run.tile(True, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 0, 12, mate)
        run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 0, 12,
                 old, gap=rng.randrange(4))
        run.idle(20)
        run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 0, 12, old)

    # Evict a victim way during lookups
    for index in race_sets[16:24]:
        first = rng.getrandbits(16) << 8 | index
        second = rng.getrandbits(16) << 8 | index
        third = rng.getrandbits(16) << 8 | index
        run.fill(first, make_header(rng, 2), gap=run.fill_gap())
        run.fill(second, make_header(rng, 4), gap=3)
        run.idle(16)
        run.fill(third, make_header(rng, 6), gap=run.fill_gap())
        for address in (first, third, second, first, third):
            run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 16, 16,
                     address, gap=rng.randrange(3))
        run.idle(16)
        for address in (first, second, third):
            run.tile(True, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 16, 16,
                     address)
    run.idle(30)

    # Look up back to back against fills into half-full sets
    run.phase(4, need_p=len(run.p))
    half_sets = list(range(0x50, 0x5C))
    resident = []
    for index in half_sets:
        address = rng.getrandbits(16) << 8 | index
        resident.append(address)
        run.fill(address, make_header(rng, rng.randint(1, 4)), gap=run.fill_gap())
    run.idle(20)
    arrivals = []
    for number in range(48):
        if number % 4 == 0:
            address = rng.getrandbits(16) << 8 | half_sets[number // 4]
            arrivals.append(address)
            run.fill(address, make_header(rng, rng.randint(5, 9)), gap=run.fill_gap(), concurrent=True)
        address, _ = cached[rng.randrange(len(cached))]
        run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 0, 16, address)
    run.idle(20)
    for address in resident + arrivals:
        run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 16, 16, address)
    run.idle(60)

    # Flush against lookups and fills
    run.phase(5, need_p=len(run.p))
    before = cached[:6]
    for address, _ in before:
        run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 0, 16, address)
    late = rng.getrandbits(16) << 8 | 0x60
    run.fill(late, make_header(rng, 2), gap=run.fill_gap())
    run.flush()
    for address, _ in before:
        run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 0, 16, address)
    dropped = []
    for number in range(6):
        address = rng.getrandbits(16) << 8 | (0x61 + number)
        dropped.append(address)
        run.fill(address, make_header(rng, 2), gap=run.fill_gap())
        run.tile(True, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 0, 8, address,
                 gap=rng.randrange(8))
    run.idle(CLEAR_SAFE_EDGES + 8)
    for address in dropped + [late] + [entry[0] for entry in before]:
        run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 16, 16, address)
    for address in dropped[:3]:
        run.fill(address, make_header(rng, 3), gap=run.fill_gap())
    run.idle(16)
    for address in dropped:
        run.tile(False, rng.randrange(16), rng.randrange(16), rng.getrandbits(18), 16, 16, address)
    run.idle(20)


def scenario_config(run):
    rng = run.rng
    run.bus(BUS_RANDOM, 96)
    run.cmd_ready(READY_HIGH)

    # Send traffic with no configuration
    run.phase(1)
    addresses = header_pool(run, 64, list(range(0, 256, 4)))
    for _ in range(40):
        random_request(run)
    run.wait_clear()
    for address in addresses[:32]:
        run.fill(address, make_header(rng, rng.randint(1, 6)), gap=run.fill_gap())
    for _ in range(150):
        random_request(run, addresses=addresses[:32])
    run.idle(150)

    def ratio_test(first, second, low, high, nibble):
        run.drain()
        # Count from the first group of the test, while both masters still have requests.
        # Rows carry a fixed value in the bits of the weight field, so that a weight taken
        # from a request instead of a configuration packet changes the ratio.
        run.mark(M_RATIO, first, 16 | low << 8 | high << 16)
        for index in range(20):
            for master, bank in ((first, index % 8), (second, 8 + index % 8)):
                row = rng.getrandbits(18) & ~(0xF << 4) | nibble << 4
                run.plain(False, master, bank, row, 0, 2)
        run.idle(200)

    # Compare picks at equal weights
    run.phase(2, need_p=len(run.p))
    ratio_test(2, 5, 6, 10, 12)

    # Configure in mid-traffic, then weights 3 and 1
    run.phase(3, need_p=len(run.p))
    for number in range(60):
        random_request(run, addresses=addresses[:32])
        if number % 10 == 4:
            run.config(rng.randrange(16), budget=BUDGET_FULL)
        if number % 10 == 8:
            master = rng.choice([0, 1, 3, 4, 6])
            run.config(master, weight=rng.randint(1, 8))
    run.config(2, weight=3)
    run.config(5, weight=1)
    run.idle(200)
    ratio_test(2, 5, 10, 14, 1)

    # Weights 1 and 4, after budget packets whose weight field is not written
    run.config(2, weight=1)
    run.config(5, weight=4)
    for master in (2, 5, 9):
        run.config(master, budget=BUDGET_FULL)
    run.idle(20)
    ratio_test(2, 5, 2, 5, 15)
    run.config(5, weight=1)

    # Give every master in turn a weight of 3 against 1
    for master in range(16):
        partner = (master + 1) % 16
        run.config(master, weight=3)
        run.config(partner, weight=1)
        run.idle(4)
        ratio_test(master, partner, 10, 14, 1)
        run.config(master, weight=1)

    # Hold masters, then open a known headroom
    run.drain()
    run.phase(4, need_p=len(run.p))
    closed = [BUDGET_FULL] * 16
    closed[7] = 0
    closed[8] = 0
    run.slack(closed)
    run.mark(M_FORBID, 7)
    run.mark(M_FORBID, 8)
    for index in range(12):
        run.plain(False, 7, index % 16, rng.getrandbits(18), 0, 4, gap=1)
        run.plain(False, 8, (index + 3) % 16, rng.getrandbits(18), 0, 16)
        run.plain(False, rng.choice([1, 4, 11]), (index + 5) % 16, rng.getrandbits(18), 4, 2)
    run.idle(120)
    report = list(closed)
    report[7] = 10
    report[8] = 17
    run.mark(M_ALLOW, 7)
    run.mark(M_ALLOW, 8)
    run.mark(M_COUNT, 7)
    run.mark(M_COUNT, 8)
    run.slack(report)
    # 10 bursts of headroom take three groups of 4, and 17 take two of 16
    run.mark(M_EXPECT, 7, 12, gap=200)
    run.mark(M_EXPECT, 8, 32)

    # Cap the headroom by budgets
    run.idle(200)
    run.config(7, budget=6)
    run.config(8, budget=1)
    report = [BUDGET_FULL] * 16
    run.mark(M_COUNT, 7, gap=4)
    run.mark(M_COUNT, 8)
    run.slack(report)
    run.mark(M_EXPECT, 7, 8, gap=200)
    run.mark(M_EXPECT, 8, 16)
    run.idle(210)
    run.config(7, budget=BUDGET_FULL)
    run.config(8, budget=BUDGET_FULL)
    run.slack([BUDGET_FULL] * 16, gap=4)
    run.idle(300)

    # Reload every master to a single-bit headroom, through its slack or its
    # budget, and then to a single bit plus 2, which the first charge of two
    # bursts leaves as a single bit
    for round_number in range(24):
        run.drain()
        run.phase(20 + round_number, need_p=len(run.p))
        run.sync(run.slack([0] * 16))
        run.idle(4)
        for index in range(2):
            for master in range(16):
                run.plain(False, master, master, rng.getrandbits(18), 2 * index + 8, 2)
        report = [BUDGET_FULL] * 16
        budgets = [BUDGET_FULL] * 16
        for master in range(16):
            value = 1 << (master + round_number) % 12
            if round_number >= 12:
                report[master] = value + 2
            elif master % 2:
                budgets[master] = value
                run.config(master, budget=value)
            else:
                report[master] = value
        run.idle(8)
        for master in range(16):
            run.mark(M_COUNT, master)
        run.slack(report)
        for master in range(16):
            headroom = min(report[master], budgets[master])
            last = run.mark(M_EXPECT, master, 2 if headroom <= 2 else 4, gap=80 if master == 0 else 0)
        run.sync(last)
        for master in range(1, 16, 2):
            if round_number < 12:
                run.config(master, budget=BUDGET_FULL)
        run.slack([BUDGET_FULL] * 16, gap=4)

    # Open every master's headroom by its budget, then by its slack
    limits = [1, 2, 3, 4, 5, 6, 7, 9, 16, 64, 256, 1024, 2048, 4094, 8, 4095]
    for round_number in range(2):
        run.drain()
        run.phase(5 + round_number, need_p=len(run.p))
        run.sync(run.slack([0] * 16))
        for master in range(16):
            run.mark(M_FORBID, master)
        run.idle(4)
        order = list(range(16))
        rng.shuffle(order)
        for index in range(5):
            for master in order:
                run.plain(False, master, master, rng.getrandbits(18), 2 * index, 2)
        rng.shuffle(limits)
        report = [BUDGET_FULL] * 16
        for master in range(16):
            if round_number == 0:
                run.config(master, budget=limits[master])
            else:
                report[master] = limits[master] - 1
        run.idle(8)
        for master in range(16):
            run.mark(M_ALLOW, master)
            run.mark(M_COUNT, master)
        run.slack(report)
        for master in range(16):
            headroom = limits[master] if round_number == 0 else limits[master] - 1
            last = run.mark(M_EXPECT, master, min(10, 2 * ((headroom + 1) // 2)),
                            gap=250 if master == 0 else 0)
        run.sync(last)
        for master in range(16):
            run.config(master, budget=BUDGET_FULL)
        run.slack([BUDGET_FULL] * 16, gap=4)
        run.idle(200)


def scenario_ordering(run):
    rng = run.rng
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)
    run.phase(1)

    def hold(masters):
        report = [BUDGET_FULL] * 16
        for master in masters:
            report[master] = 0
        run.sync(run.slack(report))
        run.idle(4)

    # Order conflicting pairs, the older one held
    for number in range(6):
        older_write = number % 3 != 1
        newer_write = number % 3 != 0
        bank = number
        row = rng.getrandbits(18)
        hold([1])
        run.plain(older_write, 1, bank, row, 8, 4)
        run.plain(newer_write, 2, bank, row, 10, 4)
        run.plain(False, 2, bank, row, 20, 4)
        run.idle(60)
        run.slack([BUDGET_FULL] * 16)
        run.idle(40)

    # R1 reads 0-3, R2 reads 4-7, W3 writes 0-7, and R1's master has no headroom
    run.phase(2, need_p=len(run.p))
    for number in range(3):
        bank = 9 + number
        row = rng.getrandbits(18)
        hold([4])
        run.plain(False, 4, bank, row, 0, 4)
        run.plain(False, 5, bank, row, 4, 4)
        run.plain(True, 6, bank, row, 0, 8)
        run.plain(False, 7, bank, row, 0, 8)
        run.idle(150)
        run.slack([BUDGET_FULL] * 16)
        run.idle(40)

    # A tile conflicts over its uncompressed range, not its predicted one
    address = rng.getrandbits(16) << 8 | 0x21
    run.fill(address, make_header(rng, 2), gap=run.fill_gap())
    run.idle(20)
    hold([10])
    run.tile(False, 10, 13, 77, 0, 16, address)
    run.plain(True, 11, 13, 77, 12, 4)
    run.idle(80)
    run.slack([BUDGET_FULL] * 16)
    run.idle(40)

    # End groups at column 31
    run.phase(3, need_p=len(run.p))
    for length in range(1, 17):
        run.plain(length % 2 == 0, length % 16, length % 16, rng.getrandbits(18), 32 - length, length)
    for length in (8, 16):
        run.tile(length == 8, 3, 3, 5, 32 - length, length, address)
    run.idle(100)

    # Send dense random conflicts
    run.phase(4, need_p=len(run.p))
    rows = [rng.getrandbits(18), rng.getrandbits(18)]
    for number in range(420):
        length = rng.choice([1, 2, 4, 4, 8])
        run.plain(rng.random() < 0.5, rng.randrange(4), rng.randrange(2), rng.choice(rows),
                  rng.randrange(0, 33 - length), length)
        if number % 60 == 30:
            held = rng.randrange(4)
            report = [BUDGET_FULL] * 16
            report[held] = 0
            run.slack(report, need_p=len(run.p))
            run.slack([BUDGET_FULL] * 16, gap=80)
    run.idle(200)

    # A tile delayed by a fill must not be overtaken by a younger conflicting request
    run.phase(5, need_p=len(run.p))
    cached = []
    for index in range(8):
        cached_address = rng.getrandbits(16) << 8 | (0x90 + index)
        cached.append(cached_address)
        run.fill(cached_address, make_header(rng, rng.randint(1, 3)), gap=run.fill_gap())
    run.idle(20)
    for number in range(48):
        if number % 2 == 0:
            run.fill(rng.getrandbits(16) << 8 | rng.randrange(0xA0, 0x100), make_header(rng, 2),
                     gap=run.fill_gap(), concurrent=True)
        bank = number % 16
        row = rng.getrandbits(18)
        header_address = rng.choice(cached) if number % 3 else rng.getrandbits(16) << 8 | 0x9F
        if number % 4 < 2:
            run.tile(number % 4 == 0, rng.randrange(16), bank, row, 0, 16, header_address)
            run.plain(number % 4 == 1, rng.randrange(16), bank, row, 12, 4)
        else:
            run.plain(number % 4 == 2, rng.randrange(16), bank, row, 12, 4)
            run.tile(number % 4 == 3, rng.randrange(16), bank, row, 0, 16, header_address)
    run.idle(200)


# The entry sweeps are sized for a queue of 96 entries, so that each position of each
# subset is used. A deeper queue still passes them but leaves its upper entries out.
SWEPT_ENTRIES = 96
SWEPT_POSITIONS = SWEPT_ENTRIES // 4


def scenario_backpressure(run):
    rng = run.rng
    run.bus(BUS_RANDOM, 128)
    addresses = header_pool(run, 48, list(range(0, 256, 8)))
    for _ in range(60):
        random_request(run)
    run.wait_clear()
    for address in addresses[:24]:
        run.fill(address, make_header(rng, rng.randint(1, 8)), gap=run.fill_gap())

    # Toggle cmd_ready every cycle
    run.phase(1)
    run.cmd_ready(READY_TOGGLE)
    for _ in range(220):
        random_request(run, addresses=addresses[:24])
    run.idle(100)

    # Hold cmd_ready low until the queue is full
    run.cmd_ready(READY_HIGH, need_p=len(run.p))
    run.drain()
    run.phase(2, need_p=len(run.p))
    run.idle(4)
    run.cmd_ready(READY_LOW)
    run.mark(M_FULL_START, gap=2)
    first = len(run.p)
    for _ in range(180):
        random_request(run, addresses=addresses[:24])
    # The queue depth is a parameter that the ports do not show, so the count
    # is printed and only a queue that fills far too early fails.
    run.mark(M_FULL_CHECK, 0, 64, gap=400, need_p=first + 1)
    run.cmd_ready(READY_HIGH, gap=1, need_p=first + 1)

    # Randomize cmd_ready with long holds
    run.phase(3, need_p=len(run.p))
    run.cmd_ready(READY_RANDOM, 100)
    for number in range(220):
        random_request(run, addresses=addresses[:24])
        if number % 50 == 25:
            run.cmd_ready(READY_LOW, need_p=len(run.p))
            run.cmd_ready(READY_RANDOM, 160, gap=60)
    run.cmd_ready(READY_HIGH, gap=40)
    run.idle(300)


# Aged probes against row hit streams
# The released probes take the port one burst per cycle ahead of every younger row hit,
# so the last one starts 55 edges after the first. The other 33 edges of the bound cover
# the report reaching the ledger, the pick pipeline and stream groups picked earlier.
AGE_EDGES = 128
PROBED_MASTERS = 14
STREAM_REQUESTS = 90
RELEASE_BOUND = 4 * PROBED_MASTERS + 32


def scenario_aged(run):
    rng = run.rng
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)
    hit_rows = {0: 5, 1: 6, 2: 7}
    for bank, row in hit_rows.items():
        run.bank(bank, row, gap=1)
    run.bank(3, None, gap=1)
    run.phase(1, gap=2)
    run.idle(12)

    # Stream row hits past row misses
    aged = {120: (3, 0, 9), 420: (3, 1, 11), 560: (12, 2, 2000)}
    for slot in range(760):
        master = slot % 3
        if slot % 10 in (0, 3, 6) or slot in aged:
            if slot in aged:
                who, bank, row = aged[slot]
                run.plain(False, who, bank, row, rng.randrange(0, 29), 4,
                          flags=FLAG_BOUND, aux=200, gap=0)
            else:
                run.plain(False, master, master, hit_rows[master], rng.randrange(0, 29), 4,
                          gap=0)
        else:
            run.idle(1)
    run.idle(400)

    # Age row misses of 14 held masters, then release them against row hit streams
    # Four probes of one master sent back to back take the next free position in every
    # subset, so the masters stack up one position each. Turning the order over 16 turns
    # puts every master at each of the 14 positions, and fillers of bank 3, held out by
    # its ready bit, lift the second sweep to the upper positions.
    for base in (0, SWEPT_POSITIONS - PROBED_MASTERS):
        for turn in range(16):
            order = [(turn + index) % 16 for index in range(16)]
            probed = order[:PROBED_MASTERS]
            streams = order[PROBED_MASTERS:]
            run.drain()
            run.phase(2 if base == 0 else 3, need_p=len(run.p))
            run.sync(run.slack(full_slack(probed)))
            run.idle(4)

            # Fill the lower positions of every subset
            if base:
                run.sync(run.bank(3, None, ready=0xFFFF & ~(1 << 3)))
                run.idle(4)
                for index in range(4 * base):
                    run.plain(False, streams[0], 3, rng.getrandbits(18), rng.randrange(0, 32), 1)

            # Queue the probes and let them age
            for position, master in enumerate(probed):
                for index in range(4):
                    run.plain(False, master, 4 + (4 * position + index) % 12, rng.getrandbits(18),
                              rng.randrange(0, 32), 1)
            aged_by = run.idle(AGE_EDGES + 16)

            # Release the probes behind a head start of the streams
            # Markers run one per edge after the report, so each one is shortened by its
            # place to give every probe the same deadline.
            run.slack(full_slack(), gap=24, need_p=aged_by + 1)
            for index, master in enumerate(probed):
                run.mark(M_DEADLINE, master, RELEASE_BOUND - 1 - index, need_p=aged_by + 1)
            for index in range(STREAM_REQUESTS):
                bank = index % 2
                run.plain(False, streams[bank], bank, hit_rows[bank], rng.randrange(0, 29), 4,
                          gap=2)
            if base:
                run.bank(3, None, need_p=len(run.p))
            run.idle(40)


def scenario_rowhits(run):
    rng = run.rng
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)
    run.phase(1)

    # Put row hits ahead of older row misses of the same master and bank.
    # Every bank sees a row and its complement, each opened before the
    # groups are queued and after. Hit and miss rows differ in one bit.
    # Groups of three bursts keep picks three cycles apart, and the last
    # cases use groups of two, so that a pick follows two cycles after the
    # one before.
    base_rows = [rng.getrandbits(18) for _ in range(16)]
    cases = [(number, 3) for number in range(64)] + [(64 + number, 2) for number in range(4)]
    for number, length in cases:
        bank = number % 16
        master = number * 7 % 16
        hit_row = base_rows[bank] ^ (((1 << 18) - 1) if number // 16 % 2 else 0)
        miss_row = hit_row ^ (1 << (number % 18))
        early = number // 32 == 0 or length == 2
        run.drain()
        run.bank(bank, None)
        if early:
            run.bank(bank, hit_row)
        hold = [BUDGET_FULL] * 16
        hold[master] = 0
        run.sync(run.slack(hold))
        run.mark(M_FORBID, master, 1)
        run.idle(4)
        for row in (miss_row, hit_row):
            for index in range(6):
                run.plain(False, master, bank, row, length * index, length)
        if not early:
            run.sync(run.bank(bank, hit_row))
        run.idle(12)
        run.mark(M_ALLOW, master)
        run.mark(M_HITS_FIRST, 6, int(length == 2))
        run.slack([BUDGET_FULL] * 16)
        run.idle(12 * length + 12)


def scenario_bus(run):
    rng = run.rng
    run.cmd_ready(READY_HIGH)
    run.bus(BUS_EVERY)
    run.phase(1)
    for number in range(600):
        random_request(run, gap=rng.choice([0, 1, 3]))
        if number == 150:
            run.reset(E_RESET_DP, phase=rng.randrange(256), need_p=len(run.p))
            run.bus(BUS_RANDOM, 200, gap=20)
        if number == 300:
            run.reset(E_RESET_DP, phase=rng.randrange(256), length=8, need_p=len(run.p))
            run.bus(BUS_EVERY, gap=20)
        if number == 450:
            run.bus(BUS_RANDOM, 40, need_p=len(run.p))
            run.reset(E_RESET_DP, phase=rng.randrange(256), length=11, gap=5)
    run.idle(200)


def scenario_resets(run):
    rng = run.rng
    run.bus(BUS_EVERY)
    run.cmd_ready(READY_HIGH)
    addresses = header_pool(run, 32, list(range(0, 256, 8)))
    run.phase(1)
    for _ in range(60):
        random_request(run)
    run.wait_clear()

    def traffic(count, warm=True):
        if warm:
            for address in addresses[:12]:
                run.fill(address, make_header(rng, rng.randint(1, 6)), gap=run.fill_gap())
        for _ in range(count):
            random_request(run, addresses=addresses[:12])

    def after_reset(event):
        run.sync(event)
        # Offer a request in the first cycle after reset
        random_request(run, addresses=addresses[:12])
        for _ in range(20):
            random_request(run, addresses=addresses[:12])
        run.idle(CLEAR_SAFE_EDGES + 4)
        if run.e[event]["arg2"] >= WHEN_INJECT:
            run.tile(False, 0, 1, 2, 0, 16, INJECT_ADDRESS)

    cases = [
        (E_RESET_SCH, WHEN_REQ_TAKEN | WHEN_INJECT, 40, READY_HIGH),
        (E_RESET_DP, WHEN_ANY, 150, READY_HIGH),
        (E_RESET_BOTH, WHEN_ANY | WHEN_INJECT, 220, READY_HIGH),
        (E_RESET_SCH, WHEN_CMD_HELD, 128, READY_RANDOM),
        (E_RESET_SCH, WHEN_CMD_TAKEN, 230, READY_RANDOM),
        (E_RESET_SCH, WHEN_REQ_HELD, 12, READY_LOW),
        (E_RESET_DP, WHEN_ANY, 30, READY_HIGH),
        (E_RESET_DP, WHEN_ANY, 100, READY_HIGH),
        (E_RESET_BOTH, WHEN_REQ_TAKEN, 180, READY_RANDOM),
    ]
    for number, (kind, when, phase, ready) in enumerate(cases):
        run.phase(10 + number, need_p=len(run.p))
        if number == 0:
            # Leave half the banks busy for the reset to clear
            run.bank(4, HOT_ROWS[4][0], ready=0x00FF, gap=0)
        run.cmd_ready(ready, 128)
        first = len(run.p)
        traffic(40 if ready != READY_LOW else 160, warm=number == 0 or kind != E_RESET_DP)
        if ready == READY_LOW:
            event = run.reset(kind, when, phase, 8, gap=150, need_p=first + 60)
        else:
            event = run.reset(kind, when, phase, 8, need_p=len(run.p) - 10)
        if kind == E_RESET_DP:
            run.cmd_ready(READY_HIGH, gap=30)
            run.idle(60)
            continue
        random_request(run, addresses=addresses[:12])
        random_request(run, addresses=addresses[:12])
        run.cmd_ready(READY_HIGH, gap=0)
        after_reset(event)
    run.idle(100)


LEDGER_HEADROOM = 20
LEDGER_GROUPS = 24


def full_slack(closed=(), value=0):
    report = [BUDGET_FULL] * 16
    for master in closed:
        report[master] = value
    return report


def scenario_traces(run):
    rng = run.rng
    run.bus(BUS_RANDOM, 96)
    run.cmd_ready(READY_HIGH)
    run.phase(1)

    # Hold R1 or R2 while W3 waits for both of them
    for number in range(6):
        bank = number % 16
        row = rng.getrandbits(18)
        held = [[4], [5], []][number % 3]
        run.drain()
        run.sync(run.slack(full_slack(held)))
        run.idle(4)
        run.plain(False, 4, bank, row, 0, 4)
        run.plain(False, 5, bank, row, 4, 4)
        run.plain(True, 6, bank, row, 0, 8)
        run.idle(80)
        run.slack(full_slack())
        run.idle(40)

    # Keep the queue full while picked groups wait for cmd_ready
    run.drain()
    run.phase(2, need_p=len(run.p))
    run.cmd_ready(READY_LOW)
    run.mark(M_FULL_START, gap=2)
    first = len(run.p)
    for _ in range(320):
        random_request(run)
    run.mark(M_FULL_CHECK, 0, 64, gap=300, need_p=first + 1)
    run.cmd_ready(READY_RANDOM, 20, gap=1, need_p=first + 1)
    run.cmd_ready(READY_TOGGLE, gap=500)
    run.cmd_ready(READY_HIGH, gap=200)
    run.idle(200)

    # Reload a budget of 1 in every second cycle, then in every cycle
    for master, interval, length in ((6, 1, 1), (13, 1, 2), (6, 0, 1)):
        run.drain()
        run.phase(3, need_p=len(run.p))
        run.config(master, budget=1)
        run.idle(4)
        start = len(run.p)
        for index in range(40):
            run.plain(index % 3 == 0, master, index % 16, rng.getrandbits(18),
                      rng.randrange(0, 33 - length), length, gap=rng.randrange(2, 12))
        for _ in range(480 // (interval + 1)):
            run.slack(full_slack(), gap=interval, need_p=start)
        run.config(master, budget=BUDGET_FULL)
        run.slack(full_slack(), need_p=len(run.p))
        run.idle(40)

    # Meet the pick of a read with the allocation of a conflicting request
    run.phase(4, need_p=len(run.p))
    for gap in range(16):
        for first_write, second_write, same_master in ((False, True, False), (False, True, True),
                                                        (True, True, False), (True, False, True)):
            bank = rng.randrange(16)
            row = rng.getrandbits(18)
            column = rng.randrange(0, 29)
            run.drain()
            run.idle(4)
            run.plain(first_write, 1, bank, row, column, 4)
            run.plain(second_write, 1 if same_master else 2, bank, row, column, 4, gap=gap)

    # Pick a 16-burst group in the cycle of a zero slack report
    for delay in range(18):
        master = 9
        run.drain()
        run.phase(5, need_p=len(run.p))
        run.sync(run.slack(full_slack()))
        run.idle(4)
        request = run.plain(False, master, delay % 16, rng.getrandbits(18), 0, 16)
        run.slack(full_slack([master]), gap=delay, need_p=request + 1)
        closed = run.mark(M_FORBID, master, 1, gap=40)
        run.sync(closed)
        run.plain(False, master, (delay + 5) % 16, rng.getrandbits(18), 4, 1)
        for _ in range(3):
            run.slack(full_slack([master]), gap=12)
        run.idle(60)
        run.sync(run.mark(M_ALLOW, master))
        run.slack(full_slack([master], 17))
        run.idle(60)
        run.slack(full_slack(), need_p=len(run.p))
        run.idle(4)


def scenario_entries(run):
    rng = run.rng
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)
    run.phase(1)

    # Charge 16-burst groups from every entry to every master
    for master in range(16):
        run.drain()
        run.phase(10 + master, need_p=len(run.p))
        run.sync(run.slack(full_slack([master])))
        run.idle(4)
        first = len(run.p)
        for index in range(SWEPT_ENTRIES):
            run.plain(index % 4 == 1, master, index % 16, rng.getrandbits(18), 0, 16)
        for window in range(SWEPT_ENTRIES // 2):
            run.mark(M_COUNT, master, need_p=first + 60, gap=10 if window == 0 else 0)
            run.slack(full_slack([master], 32), need_p=first + 60)
            run.mark(M_EXPECT, master, 32, gap=60, need_p=first + 60)
        run.slack(full_slack(), need_p=len(run.p))

    # Probe every master, subset and position beside young row hits of a held master.
    # Held requests of a second master fill the positions below the level, and fresh row
    # hits of the first take the level itself, so the probes take the position above.
    # Hits age within about 100 cycles, so they are renewed for every probed master.
    # Four probes of one master are sent back to back, which places one in each subset
    # whatever the master's subset pointer holds. Each is the only candidate of its
    # subset, so it must issue as fast as into an empty queue, with a few edges of margin.
    run.drain()
    run.phase(2, need_p=len(run.p))
    filler, fresh = 14, 13
    open_row = rng.getrandbits(18)
    run.bank(5, open_row, gap=1)
    for level in range(-1, SWEPT_POSITIONS - 1):
        for master in range(16):
            if master in (filler, fresh):
                continue
            run.sync(run.slack(full_slack([filler, fresh])))
            run.idle(4)
            for index in range(4 if level >= 0 else 0):
                run.plain(False, fresh, 5, open_row, rng.randrange(0, 29), 4)
            run.idle(6)
            for hit in (False, True):
                for index in range(4):
                    row = open_row if hit else rng.getrandbits(18)
                    run.plain(False, master, 5 if hit else 6 + master % 8, row, rng.randrange(0, 29), 1,
                              flags=FLAG_BOUND, aux=16)
                run.idle(18)
            run.sync(run.slack(full_slack([filler])))
            run.idle(24)
        if 0 <= level < SWEPT_POSITIONS - 2:
            for index in range(4):
                run.plain(False, filler, 4, rng.getrandbits(18), rng.randrange(0, 29), 4)
            run.idle(16)
    run.slack(full_slack(), need_p=len(run.p))
    run.idle(40)

    # Age held row misses in every entry, then stream younger row hits past them
    for held in (0, 5, 10, 15):
        run.drain()
        run.phase(3, need_p=len(run.p))
        streams = [(held + 3) % 16, (held + 7) % 16]
        hit_row = rng.getrandbits(18)
        run.bank(2, hit_row, gap=1)
        run.sync(run.slack(full_slack([held])))
        run.idle(4)
        first = len(run.p)
        for index in range(SWEPT_ENTRIES):
            run.plain(False, held, 1, rng.getrandbits(18), rng.randrange(0, 32), 1)
        run.mark(M_DEADLINE, held, 400, gap=260, need_p=first + 60)
        release = run.slack(full_slack(), need_p=first + 60)
        run.sync(release)
        for index in range(500):
            run.plain(False, streams[index % 2], 2, hit_row, rng.randrange(0, 31), 2)
        run.idle(40)

    # Hold chains of writes to row 0 of bank 0 while nothing is picked
    for pattern in range(2):
        run.drain()
        run.phase(4, need_p=len(run.p))
        held = 11
        run.sync(run.slack(full_slack([held])))
        run.idle(4)
        first = len(run.p)
        for index in range(SWEPT_ENTRIES):
            write = pattern == 0 or index % 3 != 2
            run.plain(write, held, 0, 0, 4 * (index % 2) if pattern else 0, 4)
        release = run.slack(full_slack(), gap=300, need_p=first + 60)
        run.sync(release)
        run.idle(40)


# Held requests of a bank that is not ready take positions without being candidates.
# One master's requests sent back to back take the subsets in turn, so three held
# requests between two others put those two in one subset, and three held in every four
# requests fill three subsets of a queue of SWEPT_ENTRIES while the fourth drains.
HELD_BANK = 1
HELD_READY = 0xFFFF & ~(1 << HELD_BANK)
READY_BANKS = [bank for bank in range(16) if bank != HELD_BANK]


def part_subsets(run, base):
    rng = run.rng
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)

    # Confine a stream to the one subset with room
    run.phase(base + 1)
    filler, stream = 2, 6
    run.sync(run.bank(HELD_BANK, None, ready=HELD_READY))
    run.idle(4)
    for index in range(SWEPT_ENTRIES):
        bank = READY_BANKS[index // 4 % 15] if index % 4 == 0 else HELD_BANK
        run.plain(False, filler, bank, rng.getrandbits(18), rng.randrange(32), 1)
    for index in range(300):
        if index == 40:
            run.p_mark(M_WINDOW_START, 1, 200)
        run.plain(False, stream, READY_BANKS[index % 15], rng.getrandbits(18), rng.randrange(32), 1)
    run.idle(20)
    run.sync(run.bank(HELD_BANK, None))
    run.idle(40)

    # Release aged groups of one subset against younger row hits of two streams
    # The band of the ratio leaves room for the stream groups already picked when
    # the report arrives, and for a few edges more of pick latency.
    run.drain()
    run.phase(base + 2, need_p=len(run.p))
    aged, streams = 9, (4, 12)
    hit_rows = {2: rng.getrandbits(18), 3: rng.getrandbits(18)}
    for bank, row in hit_rows.items():
        run.bank(bank, row, ready=HELD_READY)
    run.sync(run.slack(full_slack([aged])))
    run.idle(4)
    for index in range(64):
        bank = 0 if index % 4 == 0 else HELD_BANK
        run.plain(False, aged, bank, rng.getrandbits(18), rng.randrange(32), 1)
    run.idle(AGE_EDGES + 16)
    for index in range(120):
        bank = 2 + index % 2
        run.plain(False, streams[index % 2], bank, hit_rows[bank], rng.randrange(32), 1)
        if index == 30:
            run.mark(M_RATIO, aged, 28 | 16 << 8 | 16 << 16)
            run.slack(full_slack())
    run.idle(20)
    run.sync(run.bank(HELD_BANK, None))
    run.idle(60)

    # Offer the last two groups of a master from one subset, for every master
    for master in range(16):
        run.drain()
        run.phase(base + 10 + master, need_p=len(run.p))
        run.sync(run.slack(full_slack(range(16))))
        run.bank(HELD_BANK, None, ready=HELD_READY)
        run.idle(8)
        run.plain(False, master, 0, rng.getrandbits(18), rng.randrange(32), 1)
        for index in range(3):
            run.plain(False, master, HELD_BANK, rng.getrandbits(18), rng.randrange(32), 1)
        run.plain(False, master, 0, rng.getrandbits(18), rng.randrange(32), 1)
        run.idle(16)
        run.mark(M_WINDOW_START, 1, 2)
        run.slack(full_slack())
        run.idle(30)
        run.sync(run.bank(HELD_BANK, None))
        run.idle(20)


def part_weights(run, base):
    rng = run.rng
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)
    run.phase(base + 1)

    # Age two masters of weight 2 and one of weight 0, then release them together.
    # The zero-weight master must get none of the first 32 picks, while the other two
    # still have 8 groups each, and must drain once they are done.
    for number, (zero, first, second) in enumerate(((9, 13, 4), (0, 5, 10), (15, 1, 8))):
        run.drain()
        run.phase(base + 2 + number, need_p=len(run.p))
        run.config(zero, weight=0)
        run.config(first, weight=2)
        run.config(second, weight=2)
        run.sync(run.slack([0] * 16))
        run.idle(4)
        for index in range(24):
            run.plain(False, first, index % 8, rng.getrandbits(18), rng.randrange(32), 1)
            run.plain(False, second, 8 + index % 8, rng.getrandbits(18), rng.randrange(32), 1)
            if index % 4 == 3:
                run.plain(False, zero, rng.randrange(16), rng.getrandbits(18), rng.randrange(32), 1)
        run.idle(150)
        run.mark(M_RATIO, zero, 32)
        run.mark(M_DEADLINE, zero, 200)
        run.slack(full_slack())
        run.idle(150)
        for master in (zero, first, second):
            run.config(master, weight=1)


# Weighted turns: heavy master, light master, their weights, turns counted, and an
# idle master with a weight of 2 or None. Every master that does not pass the turn
# must leave the turn holder's count alone, so the counts are exact over whole turns.
WEIGHT_CASES = [
    (3, 6, 8, 2, 3, None),
    (11, 10, 4, 2, 4, None),
    (0, 15, 6, 3, 3, None),
    (15, 0, 6, 3, 3, None),
    (12, 4, 15, 1, 3, 7),
]


def scenario_weights(run):
    rng = run.rng
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)
    run.phase(1)

    # Queue both masters' groups held, age them all, then release them together
    # Aged groups of both masters leave the weighted turn as the only rule, and one
    # burst each issues one group per cycle, so every pick is counted.
    for number, (heavy, light, heavy_weight, light_weight, turns, idle) in enumerate(WEIGHT_CASES):
        run.drain()
        run.phase(2 + number, need_p=len(run.p))
        run.config(heavy, weight=heavy_weight)
        run.config(light, weight=light_weight)
        if idle is not None:
            run.config(idle, weight=2)
        run.sync(run.slack([0] * 16))
        run.idle(4)
        picks = turns * (heavy_weight + light_weight)
        expected = turns * heavy_weight
        for index in range(max(expected, picks - expected) + 4):
            if index < expected + 4:
                run.plain(False, heavy, index % 8, rng.getrandbits(18), rng.randrange(32), 1)
            if index < picks - expected + 4:
                run.plain(False, light, 8 + index % 8, rng.getrandbits(18), rng.randrange(32), 1)
        run.idle(AGE_EDGES + 22)
        run.mark(M_RATIO, heavy, picks | expected << 8 | expected << 16)
        run.slack(full_slack())
        run.idle(120)
        for master in (heavy, light) if idle is None else (heavy, light, idle):
            run.config(master, weight=1)


def part_ledger(run, base):
    rng = run.rng
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)

    # Hold two masters at a time, give each a headroom of 20 bursts and more
    # one-burst groups than that, and count the bursts that each takes. The
    # charge from 16 borrows from the upper headroom bits, once, so a wrong
    # upper value there shows as extra or missing bursts; a second borrow, as
    # from 40 down, can undo the error. Two masters' groups fit in the queue,
    # so the report behind them is taken.
    for batch in range(8):
        masters = range(2 * batch, 2 * batch + 2)
        run.drain()
        run.phase(base + 1 + batch, need_p=len(run.p))
        run.sync(run.slack(full_slack(masters)))
        run.idle(4)
        for index in range(LEDGER_GROUPS):
            for master in masters:
                run.plain(False, master, rng.randrange(16), rng.getrandbits(18), rng.randrange(32), 1)
        run.idle(20)
        for master in masters:
            run.mark(M_COUNT, master)
        run.slack(full_slack(masters, LEDGER_HEADROOM))
        for number, master in enumerate(masters):
            run.mark(M_EXPECT, master, LEDGER_HEADROOM, gap=300 if number == 0 else 0)
        run.slack(full_slack())
        run.idle(60)


def part_payload(run, base):
    rng = run.rng
    run.bus(BUS_RANDOM, 64)
    run.cmd_ready(READY_HIGH)
    run.phase(base + 1)

    def send_groups(lengths):
        run.drain()
        run.idle(4)
        banks = rng.sample(range(16), len(lengths))
        for bank, length in zip(banks, lengths):
            run.plain(rng.random() < 0.5, rng.randrange(16), bank, rng.getrandbits(18),
                      rng.randrange(0, 33 - length), length)

    # Follow a group of several bursts directly by another, from an empty queue
    send_groups([4, 1])
    for first in (2, 3, 4, 8, 16):
        for second in (1, 2, 3, 4):
            send_groups([first, second])

    # Chain several groups back to back
    run.phase(base + 2, need_p=len(run.p))
    for _ in range(12):
        send_groups([rng.choice([1, 2, 3, 4, 6, 8]) for _ in range(rng.randint(3, 6))])
    run.idle(20)


SCENARIOS = {
    "workload": (scenario_workload, 11),
    "single": (scenario_single, 12),
    "hits": (scenario_hits, 13),
    "config": (scenario_config, 14),
    "ordering": (scenario_ordering, 15),
    "backpressure": (scenario_backpressure, 16),
    "aged": (scenario_aged, 17),
    "rowhits": (scenario_rowhits, 20),
    "bus": (scenario_bus, 18),
    "resets": (scenario_resets, 19),
    "traces": (scenario_traces, 21),
    "entries": (scenario_entries, 22),
    "weights": (scenario_weights, 23),
}


def build(name):
    scenario, seed = SCENARIOS[name]
    run = Run(name, seed)
    scenario(run)
    run.finish()
    return run


# Self-test

def self_test():
    failures = []

    def expect(condition, text):
        print("self-test: %s: %s" % ("ok" if condition else "FAIL", text))
        if not condition:
            failures.append(text)

    rng = random.Random(1)
    for count in range(1, 17):
        header = make_header(rng, count)
        expect(burst_count(header, 16) == count, "header for %d bursts" % count)
    expect(burst_count(0, 16) == 1, "empty header gives one burst")
    expect(burst_count((1 << 128) - 1, 9) == 9, "full header is capped at the length")
    expect(burst_count(64, 16) == 1 and burst_count(65, 16) == 2, "rounding up at 64 bytes")

    cache = HeaderCache()
    cache.fill(0x000105, 1)
    cache.fill(0x000205, 2)
    cache.fill(0x000305, 3)
    expect(cache.lookup(0x000105) is None, "third fill evicts the first way")
    expect(cache.lookup(0x000205) == 2 and cache.lookup(0x000305) == 3, "both newer headers stay")
    cache.fill(0x000205, 4)
    cache.fill(0x000405, 5)
    expect(cache.lookup(0x000305) is None and cache.lookup(0x000205) == 4,
           "refill moves the victim to the other way")
    cache.clear()
    expect(cache.lookup(0x000205) is None and cache.victim[5] == 0, "clear empties the cache")

    predictor = Predictor()
    old = make_header(rng, 2)
    new = make_header(rng, 5)
    start = CLEAR_SAFE_EDGES
    expect(not predictor.fill(10, 0x00AA10, old), "a fill in the clear after reset is dropped")
    predictor.fill(start, 0x00AA10, old)
    expect(predictor.lookup(start, 0x00AA10, 12) == {12, 2},
           "lookup at the fill's own edge predicts a miss or the new header")
    expect(predictor.lookup(start + 5, 0x00AA10, 12) == {12, 2}, "lookup inside the write window")
    expect(predictor.lookup(start + 13, 0x00AA10, 12) == {2}, "lookup after the write window")
    predictor.fill(start + 20, 0x00AA10, new)
    expect(predictor.lookup(start + 20, 0x00AA10, 12) == {12, 5},
           "lookup at the refill's edge never uses the replaced header")
    expect(predictor.lookup(start + 21, 0x00AA10, 12) == {12, 5},
           "pending fill predicts a miss or the new header")
    expect(predictor.lookup(start + 33, 0x00AA10, 12) == {5}, "new header after the window")
    predictor.clear(start + 40)
    expect(predictor.lookup(start + 41, 0x00AA10, 12) == {12}, "flush predicts misses")
    try:
        predictor.fill(start + 40 + 230, 0x00AA11, old)
        expect(False, "a fill near the end of a clear is refused")
    except ValueError:
        expect(True, "a fill near the end of a clear is refused")

    first = decode_request(request_word(OP_WRITE, 1, 2, 3, 0, 8))
    second = decode_request(request_word(OP_READ, 4, 2, 3, 7, 2))
    third = decode_request(request_word(OP_READ, 4, 2, 3, 8, 2))
    expect(conflict(first, second) and not conflict(first, third), "column overlap")
    expect(not conflict(second, third) and not conflict(second, second), "reads never conflict")

    word = request_word(OP_TILE_WRITE, 9, 14, 0x2ABCD, 28, 4, 0x123456, 0xBEEF, 0, 0x1_2345_6789)
    sequence = command_sequence(word, 4)
    expect(len(sequence) == 4 and bits(sequence[0], 93, 1) == 1 and bits(sequence[3], 92, 1) == 1,
           "first and last bits")
    expect(bits(sequence[3], 61, 5) == 31 and bits(sequence[3], 57, 4) == 3, "column and burst count up")
    expect(bits(sequence[1], 94, 2) == 3 and bits(sequence[2], 41, 16) == 0xBEEF, "write, tile and tag")
    expect(command_template(word) | field(1, 93, 1) == sequence[0] & ~field(1, 92, 1),
           "template is the first command without its flags")

    for name in SCENARIOS:
        run = build(name)
        expect(len(run.p) < 16384 and len(run.e) < 8192, "run %s fits the bench arrays" % name)
    return failures


def show(name):
    run = build(name)
    for word, lengths in run.requests:
        request = decode_request(word)
        print("tag %5d opcode %d master %2d bank %2d row %05x column %2d length %2d allowed %s"
              % (request["tag"], request["opcode"], request["master"], request["bank"],
                 request["row"], request["column"], request["length"], lengths))
        for length in lengths:
            print("    %2d bursts: %s" % (length, " ".join("%024x" % command
                                                        for command in command_sequence(word, length))))


def main():
    parser = argparse.ArgumentParser(description="Cochineal-DSCH reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--vectors", metavar="FOLDER")
    parser.add_argument("--show", metavar="RUN")
    arguments = parser.parse_args()
    if arguments.self_test:
        failures = self_test()
        print("self-test: %s" % ("FAIL, %d checks" % len(failures) if failures else "PASS"))
        return 1 if failures else 0
    if arguments.show:
        show(arguments.show)
        return 0
    if arguments.vectors:
        os.makedirs(arguments.vectors, exist_ok=True)
        for name in SCENARIOS:
            run = build(name)
            run.write(arguments.vectors)
            print("vectors: %s, %d stream items and %d events, %d requests"
                  % (name, len(run.p), len(run.e), len(run.requests)))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
