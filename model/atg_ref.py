"""Transaction-level reference model of the Hummock-ATG generator and checker."""

from collections import namedtuple
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

WRITE_CONSTANT = 0x9E3779B9
READ_CONSTANT = 0x7F4A7C15
THROTTLE_CONSTANT = 0x2545F491

FIXED, INCR, WRAP = 0, 1, 2

PAGE_BYTES = 4096
LINE_BYTES = 64
BUS_BYTES = 16
PRELOAD_WRITES = 64
PRELOAD_LENGTH = 16
LOG_DEPTH = 256


def xorshift(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def xorshift_inverse(x):
    # each x ^= x << k (or >> k) is undone by applying it until the shifted copy runs out
    y = x
    for _ in range(7):
        y = x ^ ((y << 5) & MASK32)
    x = y
    y = x
    for _ in range(2):
        y = x ^ (y >> 17)
    x = y
    y = x
    for _ in range(3):
        y = x ^ ((y << 13) & MASK32)
    return y


class Xorshift:
    def __init__(self, start):
        self.state = (start & MASK32) or 1

    def next(self):
        self.state = xorshift(self.state)
        return self.state


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# ring configuration

REGISTER_RESET = {
    0x10: 0x0001, 0x11: 0x0000, 0x12: 0x0011, 0x13: 0x0F00,
    0x14: 0x0000, 0x15: 0x00FF, 0x16: 0x0000, 0x17: 0x0000,
    0x18: 0x0000, 0x19: 0x0000, 0x1A: 0x1000, 0x1B: 0x080A,
    0x1C: 0x0000, 0x1D: 0x0000,
}

REGISTER_NAMES = {
    "SEED_LO": 0x10, "SEED_HI": 0x11, "BURST_MIX": 0x12, "LEN_RANGE": 0x13,
    "SIZE_MIX": 0x14, "ID_POOL": 0x15, "WINDOW_LO": 0x16, "WINDOW_HI": 0x17,
    "AXI_ATTR": 0x18, "THROTTLE": 0x19, "TIMEOUT": 0x1A, "CAPS": 0x1B,
    "READ_COUNT": 0x1C, "WRITE_COUNT": 0x1D,
}


class Config:
    """Run configuration, as held from registers 0x10 to 0x1D at the start command."""

    def __init__(self, **values):
        self.registers = dict(REGISTER_RESET)
        for name, value in values.items():
            self.registers[REGISTER_NAMES[name]] = value & 0xFFFF

    def __getitem__(self, name):
        return self.registers[REGISTER_NAMES[name]]

    def ring_writes(self):
        return sorted(self.registers.items())

    @property
    def seed(self):
        return (self["SEED_HI"] << 16) | self["SEED_LO"]

    @property
    def window_base(self):
        return (bits(self["WINDOW_HI"], 9, 0) << 30) | (self["WINDOW_LO"] << 14)

    @property
    def weights(self):
        mix = self["BURST_MIX"]
        return bits(mix, 3, 0), bits(mix, 7, 4), bits(mix, 11, 8)

    @property
    def length_range(self):
        low = bits(self["LEN_RANGE"], 3, 0) + 1
        high = max(bits(self["LEN_RANGE"], 11, 8) + 1, low)
        return low, high

    @property
    def narrow_weight(self):
        return bits(self["SIZE_MIX"], 3, 0)

    @property
    def unaligned_weight(self):
        return bits(self["SIZE_MIX"], 7, 4)

    @property
    def strobe_holes(self):
        return bool(self["SIZE_MIX"] & 0x100)

    @property
    def pool(self):
        return self["ID_POOL"]

    @property
    def attributes(self):
        attr = self["AXI_ATTR"]
        return bits(attr, 3, 0), bits(attr, 6, 4), bits(attr, 11, 8)

    @property
    def read_cap(self):
        return bits(self["CAPS"], 4, 0)

    @property
    def write_cap(self):
        return bits(self["CAPS"], 12, 8)

    @property
    def read_count(self):
        return self["READ_COUNT"]

    @property
    def write_count(self):
        return self["WRITE_COUNT"]

    @property
    def bounded(self):
        read_done = self.read_cap == 0 or self["READ_COUNT"] != 0
        write_done = self.write_cap == 0 or self["WRITE_COUNT"] != 0
        return read_done and write_done


# requests and their line ranges

@dataclass
class Request:
    write: bool
    index: int
    ident: int
    offset: int
    length: int
    size: int
    burst: int
    cache: int = 0
    prot: int = 0
    qos: int = 0
    sequence: int = 0
    preload: bool = False
    holes: bool = False
    base: int = 0

    @property
    def address(self):
        return self.base | self.offset

    @property
    def lines(self):
        return line_range(self.burst, self.offset, self.length, self.size)

    @property
    def first_line(self):
        return self.lines[0]

    @property
    def last_line(self):
        return self.lines[1]

    def beat_offset(self, beat):
        return beat_offsets(self.burst, self.offset, self.length, self.size)[beat]

    def beat_line(self, beat):
        return self.beat_offset(beat) // LINE_BYTES

    def lanes(self, beat):
        return active_lanes(self.burst, self.offset, self.size, beat, self.length)

    def encode(self):
        first, last = self.lines
        word = self.ident << 92
        word |= self.address << 52
        word |= (self.length - 1) << 44
        word |= self.size << 40
        word |= self.burst << 36
        word |= self.cache << 32
        word |= self.prot << 28
        word |= self.qos << 24
        word |= first << 16
        word |= last << 8
        return word


def wrap_container(offset, length, size):
    count = length << size
    start = offset - offset % count
    return start, count


def line_range(burst, offset, length, size):
    if burst == FIXED:
        line = offset // LINE_BYTES
        return line, line
    if burst == WRAP:
        start, count = wrap_container(offset, length, size)
        return start // LINE_BYTES, (start + count - 1) // LINE_BYTES
    aligned = offset - offset % (1 << size)
    return offset // LINE_BYTES, (aligned + (length << size) - 1) // LINE_BYTES


def ranges_overlap(a, b):
    return a[0] <= b[1] and b[0] <= a[1]


def requests_overlap(a, b):
    return ranges_overlap(a.lines, b.lines)


def beat_offsets(burst, offset, length, size):
    step = 1 << size
    if burst == FIXED:
        return [offset] * length
    if burst == WRAP:
        start, count = wrap_container(offset, length, size)
        return [start + (offset - start + n * step) % count for n in range(length)]
    aligned = offset - offset % step
    return [offset] + [aligned + n * step for n in range(1, length)]


def active_lanes(burst, offset, size, beat, length):
    """Byte-lane mask of one beat, by the AXI rules for a 16-byte bus."""
    step = 1 << size
    address = beat_offsets(burst, offset, length, size)[beat]
    aligned = address - address % step
    lower = address % BUS_BYTES
    upper = (aligned + step - 1) % BUS_BYTES
    mask = 0
    for lane in range(lower, upper + 1):
        mask |= 1 << lane
    return mask


def legalise(burst, length, size, offset):
    if burst == WRAP:
        length = 16 if length >= 16 else 8 if length >= 8 else 4 if length >= 4 else 2
        offset -= offset % (1 << size)
    elif burst == INCR:
        aligned = offset % PAGE_BYTES
        aligned -= aligned % (1 << size)
        length = min(length, (PAGE_BYTES - aligned) >> size)
    return length, offset


def choose_id(start, pool, removed=frozenset()):
    for step in range(16):
        ident = (start + step) % 16
        if pool >> ident & 1 and ident not in removed:
            return ident
    return None


def random_fields(config, a, b):
    """Burst, length, size and offset of one random request from outputs a and b."""
    incr_weight, wrap_weight, fixed_weight = config.weights
    total = incr_weight + wrap_weight + fixed_weight
    if total == 0:
        burst = INCR
    else:
        pick = (bits(b, 7, 0) * total) >> 8
        if pick < incr_weight:
            burst = INCR
        elif pick < incr_weight + wrap_weight:
            burst = WRAP
        else:
            burst = FIXED

    low, high = config.length_range
    length = low + ((bits(a, 7, 4) * (high - low + 1)) >> 4)

    size = 4
    if bits(b, 11, 8) < config.narrow_weight:
        size = bits(b, 13, 12)

    offset = bits(a, 31, 18)
    if not bits(b, 19, 16) < config.unaligned_weight:
        offset -= offset % (1 << size)

    length, offset = legalise(burst, length, size, offset)
    return burst, length, size, offset


def random_request(config, write, index, a, b):
    ident = choose_id(bits(a, 3, 0), config.pool)
    if ident is None:
        return None
    burst, length, size, offset = random_fields(config, a, b)
    cache, prot, qos = config.attributes
    return Request(write=write, index=index, ident=ident, offset=offset, length=length,
                   size=size, burst=burst, cache=cache, prot=prot, qos=qos,
                   holes=write and config.strobe_holes, base=config.window_base)


def preload_requests(config):
    cache, prot, qos = config.attributes
    requests = []
    for k in range(PRELOAD_WRITES):
        ident = choose_id(k % 16, config.pool)
        if ident is None:
            break
        requests.append(Request(write=True, index=k, ident=ident, offset=256 * k,
                                length=PRELOAD_LENGTH, size=4, burst=INCR, cache=cache,
                                prot=prot, qos=qos, sequence=k, preload=True,
                                base=config.window_base))
    return requests


def read_stream(config):
    """Reads in generation order. Endless when READ_COUNT is 0 and the read cap is not."""
    if config.read_cap == 0:
        return
    generator = Xorshift(config.seed ^ READ_CONSTANT)
    index = 0
    while config.read_count == 0 or index < config.read_count:
        a = generator.next()
        b = generator.next()
        request = random_request(config, False, index, a, b)
        if request is None:
            return
        yield request
        index += 1


def write_stream(config):
    """Writes in generation order, the preload pass first. A write cap of 0 leaves only the preload."""
    preload = preload_requests(config)
    yield from preload
    if config.write_cap == 0:
        return
    generator = Xorshift(config.seed ^ WRITE_CONSTANT)
    count = 0
    while config.write_count == 0 or count < config.write_count:
        a = generator.next()
        b = generator.next()
        index = len(preload) + count
        request = random_request(config, True, index, a, b)
        if request is None:
            return
        request.sequence = index & 0xFFFF
        yield request
        count += 1


def take(stream, limit):
    requests = []
    for request in stream:
        if len(requests) == limit:
            break
        requests.append(request)
    return requests


# write data

def rotate_left(value, amount):
    amount %= 32
    return (value << amount | value >> (32 - amount)) & MASK32


def write_word(seed, sequence, offset, beat, word):
    key = (sequence & 0xFFFF) << 16 | bits(offset, 13, 4) << 6 | (beat & 0xF) << 2 | word
    x = xorshift((seed ^ rotate_left(key, 8 * word)) & MASK32)

    # the AND breaks the linear relations between the words of a beat
    x ^= rotate_left(x, 8) & rotate_left(x, 19)
    return xorshift(x)


def write_beat(seed, request, beat):
    """WDATA, WSTRB and WLAST of one beat."""
    offset = request.beat_offset(beat)
    data = 0
    for word in range(4):
        data |= write_word(seed, request.sequence, offset, beat, word) << (32 * word)

    strobe = 0xFFFF if request.preload else request.lanes(beat)
    if request.holes:
        for lane in range(BUS_BYTES):
            if bits(data, 8 * lane + 7, 8 * lane + 6) == 3:
                strobe &= ~(1 << lane)
    return data, strobe, beat == request.length - 1


def encode_beat(data, strobe, last):
    return int(last) << 144 | strobe << 128 | data


def write_beats(seed, requests):
    for request in requests:
        for beat in range(request.length):
            yield write_beat(seed, request, beat)


def throttle_bits(config, cycles):
    """Per BUSY cycle, whether rready and bready are held low."""
    generator = Xorshift(config.seed ^ THROTTLE_CONSTANT)
    read_weight = bits(config["THROTTLE"], 7, 0)
    write_weight = bits(config["THROTTLE"], 15, 8)
    for _ in range(cycles):
        value = generator.next()
        yield bits(value, 7, 0) < read_weight, bits(value, 15, 8) < write_weight


# faults, log entries and counters

R_DATA, R_RESP, B_RESP, DROP_B, DROP_R, B_EARLY, R_EARLY = 1, 2, 3, 4, 5, 6, 7
R_LAST_MISSING, R_LAST_EARLY, R_UNSTABLE, B_UNSTABLE, R_UNEXPECTED = 8, 9, 10, 11, 12
B_UNEXPECTED, R_LANE_SWAP = 13, 14

READ_FAULTS = {R_DATA, R_RESP, DROP_R, R_EARLY, R_LAST_MISSING, R_LAST_EARLY, R_UNSTABLE,
               R_UNEXPECTED, R_LANE_SWAP}
WRITE_FAULTS = {B_RESP, DROP_B, B_EARLY, B_UNSTABLE, B_UNEXPECTED}

CLASS_NAMES = {
    1: "R_DATA", 2: "R_RESP", 3: "R_EARLY", 4: "R_UNEXPECTED", 5: "R_LAST", 6: "R_STABLE",
    7: "B_RESP", 8: "B_EARLY", 9: "B_UNEXPECTED", 10: "B_STABLE", 11: "R_TIMEOUT",
    12: "B_TIMEOUT",
}
READ_CLASSES = {1, 2, 3, 4, 5, 6, 11}

COUNTER_NAMES = ["CYCLES", "AR_COUNT", "AW_COUNT", "R_BEATS", "W_BEATS", "B_COUNT",
                 "R_CHECKED", "R_UNCHECKED", "ERRORS", "NOT_LOGGED", "R_ERRORS", "B_ERRORS",
                 "LOG_COUNT"]


@dataclass(frozen=True)
class Fault:
    kind: int
    index: int
    beat: int = 0
    lane: int = 0
    argument: int = 0

    def encode(self):
        return (self.kind << 56 | self.index << 40 | self.beat << 32 | self.lane << 24
                | (self.argument & 0xFFFFFF))


class LogEntry(namedtuple("LogEntry", "cls ident resp beat line lane")):
    def encode(self):
        return (self.cls << 60 | self.ident << 56 | self.resp << 54 | self.beat << 50
                | self.line << 42 | self.lane << 32)


class TimingDependent(ValueError):
    """Raised instead of a guess when the outcome rests on timing that the model does not simulate."""


@dataclass
class Prediction:
    entries: list
    ordered: bool
    counters: dict = field(default_factory=dict)

    def counter_words(self):
        words = []
        for k in range(32):
            value, mask = self.counters.get(k, (0, 0))
            words.append(mask << 32 | (value & mask))
        return words


def swapped_bits(fault):
    return bits(fault.argument, 6, 0), bits(fault.argument, 14, 8)


def preload_data(config, offset):
    """RDATA of the 16-byte row at `offset` as the preload pass left it."""
    for write in preload_requests(config):
        if write.offset <= offset < write.offset + PRELOAD_LENGTH * BUS_BYTES:
            return write_beat(config.seed, write, (offset - write.offset) // BUS_BYTES)[0]
    raise TimingDependent("no preload write covers offset 0x%X" % offset)


def swapped_lanes(config, read, beat, fault):
    """Byte lanes that a lane swap changes. Equal bits swap to the same data."""
    data = preload_data(config, read.beat_offset(beat))
    first, second = swapped_bits(fault)
    if (data >> first ^ data >> second) & 1 == 0:
        return set()
    return {first // 8, second // 8}


def counter_index(name):
    if name in COUNTER_NAMES:
        return COUNTER_NAMES.index(name)
    return 16 + {v: k for k, v in CLASS_NAMES.items()}[name]


# The gate lets a held candidate be passed by the next one of its stream, so the
# issue order can differ from the generation order. A read of one ID is held while
# the next read of that ID goes only when it meets a write, in flight or waiting.

PER_ID_LIMIT = 8


def writes_in_reach(writes):
    """Writes that a read may meet: every random write, and for each ID the last preload
    writes that can still be in flight when the first read is allocated."""
    reach = [w for w in writes if not w.preload]
    for ident in {w.ident for w in writes if w.preload}:
        own = [w for w in writes if w.preload and w.ident == ident]
        reach.extend(own[-PER_ID_LIMIT:])
    return reach


def read_order_fixed(reads, writes, ident):
    """True when the reads of one ID are issued in generation order whatever the timing."""
    reach = writes_in_reach(writes)
    return not any(requests_overlap(read, write)
                   for read in reads if read.ident == ident for write in reach)


def check_faults(config, reads, writes, faults):
    """Refuse faults that are malformed or whose result the model cannot fix."""
    read_ids = {r.ident for r in reads}
    write_ids = {w.ident for w in writes}
    random_write_ids = {w.ident for w in writes if not w.preload}
    seen = set()

    for fault in faults:
        if fault.kind in READ_FAULTS:
            own = reads
        elif fault.kind in WRITE_FAULTS:
            own = writes
        else:
            raise ValueError("unknown fault kind %d" % fault.kind)
        if fault.index >= len(own):
            raise ValueError("request %d of kind %d is not in the run" % (fault.index, fault.kind))
        request = own[fault.index]
        if fault.beat >= request.length:
            raise ValueError("beat %d past the burst" % fault.beat)
        key = (fault.kind, fault.index, fault.beat)
        if key in seen:
            raise ValueError("fault %s given twice" % (key,))
        seen.add(key)

        if fault.kind in (R_DATA, R_UNSTABLE) and not request.lanes(fault.beat) >> fault.lane & 1:
            raise TimingDependent("lane %d is not active" % fault.lane)
        if fault.kind in (R_DATA, R_UNSTABLE) and fault.argument & 0xFF == 0:
            raise ValueError("a zero mask changes nothing")
        if fault.kind in (R_RESP, B_RESP, B_UNSTABLE) and fault.argument & 3 == 0:
            raise ValueError("a response fault with OKAY changes nothing")
        if fault.kind == R_LAST_EARLY and fault.beat == request.length - 1:
            raise ValueError("R_LAST_EARLY on the last beat")

        # the swap's effect rests on the data, known only where the preload wrote last
        if fault.kind == R_LANE_SWAP:
            first, second = swapped_bits(fault)
            lanes = request.lanes(fault.beat)
            if first == second:
                raise ValueError("a swap of bit %d with itself changes nothing" % first)
            if not (lanes >> first // 8 & 1 and lanes >> second // 8 & 1):
                raise TimingDependent("bit %d or %d is not in an active lane" % (first, second))
            if any(f.kind in (R_DATA, R_UNSTABLE) and (f.index, f.beat) == key[1:] for f in faults):
                raise ValueError("read %d beat %d has a lane swap and another data fault" % key[1:])
            line = request.beat_line(fault.beat)
            if any(not w.preload and w.first_line <= line <= w.last_line for w in writes):
                raise TimingDependent("a random write may change line %d before the swapped beat"
                                      % line)

        # an unstable payload is only seen when the throttle can stall the transfer
        if fault.kind == R_UNSTABLE and bits(config["THROTTLE"], 7, 0) == 0:
            raise TimingDependent("rready is never low, so the beat is never stalled")
        if fault.kind == B_UNSTABLE and bits(config["THROTTLE"], 15, 8) == 0:
            raise TimingDependent("bready is never low, so the B is never stalled")

        # an extra beat or B must find nothing outstanding of its ID at any time
        if fault.kind == R_UNEXPECTED and fault.argument & 0xF in read_ids:
            raise TimingDependent("ID %d has reads in the run" % (fault.argument & 0xF))
        if fault.kind == B_UNEXPECTED and fault.argument & 0xF in write_ids:
            raise TimingDependent("ID %d has writes in the run" % (fault.argument & 0xF))
        if fault.kind == B_UNEXPECTED and any(f.kind == DROP_B and f.index == fault.index
                                              for f in faults):
            raise ValueError("write %d never gets the B that the extra one follows" % fault.index)

        # a timed-out ID leaves the pool at a time the model does not know
        if fault.kind in (DROP_R, DROP_B):
            if request.preload:
                raise TimingDependent("time-out during the preload pass")
            if any(r.ident == request.ident for r in own[fault.index + 1:]):
                raise TimingDependent("ID %d is used again after the time-out" % request.ident)
            # it may overtake an earlier request of its ID, which then gets its beats or B
            if any(r.ident == request.ident and not r.preload for r in own[:fault.index]):
                raise TimingDependent("ID %d has an earlier request that the dropped one may pass"
                                      % request.ident)
            other_ids = random_write_ids if fault.kind == DROP_R else read_ids
            if request.ident in other_ids:
                raise TimingDependent("ID %d is used by the other direction" % request.ident)

        # lines made unknown by a random write meet reads in an order the model cannot fix
        unknowing = fault.kind in (DROP_B, B_RESP, B_UNSTABLE)
        if unknowing and not request.preload and any(requests_overlap(request, r) for r in reads):
            raise TimingDependent("write %d overlaps a read, which may be checked or not"
                                  % fault.index)


def predict(config, reads, writes, faults=()):
    """Log entries and counters of a bounded run with the given faults.

    Entries are listed in issue order of their requests. They are marked ordered only
    when every one comes from R beats of a single ID.
    """
    if not config.bounded:
        raise TimingDependent("an unbounded run ends when the testbench stops it")
    faults = list(faults)
    check_faults(config, reads, writes, faults)

    def find(kind, index, beat=None):
        for fault in faults:
            if fault.kind == kind and fault.index == index and beat in (None, fault.beat):
                return fault
        return None

    errors = []
    timeouts = []
    unknown = set()
    counts = {name: 0 for name in COUNTER_NAMES}
    counts["AR_COUNT"] = len(reads)
    counts["AW_COUNT"] = len(writes)

    # writes: B responses and the lines they make unknown
    b_unexpected_logged = set()
    b_unexpected_repeats = 0
    for write in writes:
        counts["W_BEATS"] += write.length
        if find(DROP_B, write.index):
            timeouts.append(LogEntry(12, write.ident, 0, 0, write.first_line, 0))
            unknown.update(range(write.first_line, write.last_line + 1))
            continue

        counts["B_COUNT"] += 1
        flagged = []
        resp = 0
        if find(B_EARLY, write.index):
            flagged.append(LogEntry(8, write.ident, 0, 0, write.first_line, 0))
        fault = find(B_RESP, write.index)
        if fault:
            resp = fault.argument & 3
        fault = find(B_UNSTABLE, write.index)
        if fault:
            resp ^= fault.argument & 3
            flagged.append(LogEntry(10, write.ident, resp, 0, write.first_line, 0))
        if resp:
            flagged.append(LogEntry(7, write.ident, resp, 0, write.first_line, 0))
            unknown.update(range(write.first_line, write.last_line + 1))
        errors.extend(sorted(flagged, key=lambda entry: entry.cls))

        # the extra B matches no request, so it carries line 0 and raises nothing else
        fault = find(B_UNEXPECTED, write.index)
        if fault:
            ident = fault.argument & 0xF
            counts["B_COUNT"] += 1
            if ident in b_unexpected_logged:
                b_unexpected_repeats += 1
            else:
                b_unexpected_logged.add(ident)
                errors.append(LogEntry(9, ident, 0, 0, 0, 0))

    # reads, beat by beat
    unexpected_logged = set()
    unexpected_repeats = 0
    for read in reads:
        if find(DROP_R, read.index):
            timeouts.append(LogEntry(11, read.ident, 0, 0, read.first_line, 0))
            continue

        for beat in range(read.length):
            line = read.beat_line(beat)
            flagged = []
            resp = 0
            fault = find(R_RESP, read.index, beat)
            if fault:
                resp = fault.argument & 3
                flagged.append(LogEntry(2, read.ident, resp, beat, line, 0))
            if beat == 0 and find(R_EARLY, read.index):
                flagged.append(LogEntry(3, read.ident, resp, beat, line, 0))
            if beat == read.length - 1 and find(R_LAST_MISSING, read.index):
                flagged.append(LogEntry(5, read.ident, resp, beat, line, 0))
            if find(R_LAST_EARLY, read.index, beat):
                flagged.append(LogEntry(5, read.ident, resp, beat, line, 0))
            if find(R_UNSTABLE, read.index, beat):
                flagged.append(LogEntry(6, read.ident, resp, beat, line, 0))

            # the subordinate's changed lanes stay changed up to the handshake
            corrupt = set()
            for kind in (R_DATA, R_UNSTABLE):
                fault = find(kind, read.index, beat)
                if fault:
                    corrupt.add(fault.lane)
            fault = find(R_LANE_SWAP, read.index, beat)
            if fault:
                corrupt.update(swapped_lanes(config, read, beat, fault))

            counts["R_BEATS"] += 1
            if resp:
                pass
            elif line in unknown:
                counts["R_UNCHECKED"] += 1
            else:
                counts["R_CHECKED"] += 1
                if corrupt:
                    flagged.append(LogEntry(1, read.ident, 0, beat, line, min(corrupt)))
            errors.extend(sorted(flagged, key=lambda entry: entry.cls))

        fault = find(R_UNEXPECTED, read.index)
        if fault:
            ident = fault.argument & 0xF
            counts["R_BEATS"] += 1
            if ident in unexpected_logged:
                unexpected_repeats += 1
            else:
                unexpected_logged.add(ident)
                errors.append(LogEntry(4, ident, 0, 0, 0, 0))

    # classes and totals
    class_counts = {c: 0 for c in CLASS_NAMES}
    for entry in errors + timeouts:
        class_counts[entry.cls] += 1
    class_counts[4] += unexpected_repeats
    class_counts[9] += b_unexpected_repeats
    counts["ERRORS"] = sum(class_counts.values())
    counts["R_ERRORS"] = sum(n for c, n in class_counts.items() if c in READ_CLASSES)
    counts["B_ERRORS"] = counts["ERRORS"] - counts["R_ERRORS"]

    # R beat errors of one ID are the only ones whose order the subordinate cannot change,
    # and they keep generation order only if no read of that ID can be held by a write
    ordered = len(errors) + len(timeouts) <= 1 or (
        not timeouts and len({entry.ident for entry in errors}) == 1
        and all(entry.cls in (1, 2, 3, 5) for entry in errors)
        and read_order_fixed(reads, writes, errors[0].ident))
    logged = errors + timeouts
    if len(logged) > LOG_DEPTH:
        if not ordered:
            raise TimingDependent("the log overflows and its order is free")
        logged = logged[:LOG_DEPTH]
    counts["LOG_COUNT"] = len(logged)
    counts["NOT_LOGGED"] = len(errors) + len(timeouts) - len(logged)

    counters = {k: (counts[name], MASK32) for k, name in enumerate(COUNTER_NAMES)}
    counters[0] = (0, 0)
    for c, n in class_counts.items():
        counters[16 + c] = (n, MASK32)
    return Prediction(entries=logged, ordered=ordered, counters=counters)


# Time-outs with the ID held. The subordinate answers nothing of the dropped request's ID
# and direction from that request on, as an in-order subordinate that lost one response
# would. Which later requests reach the port then rests on timing, so only the errors
# are predicted.

def check_held_faults(config, reads, writes, faults):
    """Refuse held drops whose time-out entry the model cannot fix."""
    if not config.bounded:
        raise TimingDependent("an unbounded run ends when the testbench stops it")
    dropped = set()
    for fault in faults:
        if fault.kind not in (DROP_R, DROP_B):
            raise ValueError("only DROP_R and DROP_B can hold an ID")
        own = reads if fault.kind == DROP_R else writes
        if fault.index >= len(own):
            raise ValueError("request %d is not in the run" % fault.index)
        request = own[fault.index]
        if request.preload:
            raise TimingDependent("time-out during the preload pass")
        # an earlier random request of the ID could be passed by this one and be held with it
        if any(r.ident == request.ident and not r.preload for r in own[:fault.index]):
            raise TimingDependent("request %d is not the first random one of ID %d"
                                  % (fault.index, request.ident))
        if (fault.kind, request.ident) in dropped:
            raise TimingDependent("ID %d is dropped twice in one direction" % request.ident)
        dropped.add((fault.kind, request.ident))
    # a read time-out removes the ID before its first write may have been allocated
    read_ids = {ident for kind, ident in dropped if kind == DROP_R}
    write_ids = {ident for kind, ident in dropped if kind == DROP_B}
    if read_ids & write_ids:
        raise TimingDependent("IDs %s are dropped in both directions" % sorted(read_ids & write_ids))


def predict_held(config, reads, writes, faults):
    """Log entries and error counters of a run whose dropped requests hold their ID.

    Each drop gives one time-out entry on the dropped request's first line, which is
    then the oldest outstanding request of its ID. The handshake and beat counters
    depend on how many requests of the ID reached the port, so their masks are 0. When
    every pool ID is dropped, the run ends with an empty pool and not by its counts.
    """
    check_held_faults(config, reads, writes, faults)
    entries = []
    for fault in faults:
        if fault.kind == DROP_R:
            request = reads[fault.index]
            entries.append(LogEntry(11, request.ident, 0, 0, request.first_line, 0))
        else:
            request = writes[fault.index]
            entries.append(LogEntry(12, request.ident, 0, 0, request.first_line, 0))

    class_counts = {c: 0 for c in CLASS_NAMES}
    for entry in entries:
        class_counts[entry.cls] += 1
    read_errors = sum(n for c, n in class_counts.items() if c in READ_CLASSES)
    counters = {k: (0, 0) for k in range(8)}
    counters[counter_index("ERRORS")] = (len(entries), MASK32)
    counters[counter_index("NOT_LOGGED")] = (0, MASK32)
    counters[counter_index("R_ERRORS")] = (read_errors, MASK32)
    counters[counter_index("B_ERRORS")] = (len(entries) - read_errors, MASK32)
    counters[counter_index("LOG_COUNT")] = (len(entries), MASK32)
    for c, n in class_counts.items():
        counters[16 + c] = (n, MASK32)
    return Prediction(entries=entries, ordered=len(entries) <= 1, counters=counters)
