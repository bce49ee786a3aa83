#!/usr/bin/env python3
"""Write the testbench case folders from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atg_ref as ref
from throughput import CHOSEN_READ_CAP, CHOSEN_WRITE_CAP

WORKLOAD_CAPS = CHOSEN_WRITE_CAP << 8 | CHOSEN_READ_CAP


# The cases were written when CAPS reset to 0x0808, so they keep that value
# unless they set their own.
CASE_CAPS = 0x0808


def case_config(**fields):
    fields.setdefault("CAPS", CASE_CAPS)
    return ref.Config(**fields)


def seed_fields(seed):
    return {"SEED_LO": seed & 0xFFFF, "SEED_HI": seed >> 16}


def streams(config):
    return list(ref.read_stream(config)), list(ref.write_stream(config))


def quiet(requests, index, gap):
    """True when no request in the `gap` before `index` shares its ID."""
    ident = requests[index].ident
    return all(r.ident != ident for r in requests[max(0, index - gap):index])


def first_of_id(requests, index):
    return all(r.ident != requests[index].ident for r in requests[:index])


def overlaps_reads(write, reads):
    return any(ref.requests_overlap(write, read) for read in reads)


# cases

def workload():
    config = case_config(**seed_fields(0x3C6EF372), BURST_MIX=0x0011, LEN_RANGE=0x0F03,
                        SIZE_MIX=0x0000, ID_POOL=0x00FF, CAPS=WORKLOAD_CAPS,
                        READ_COUNT=400, WRITE_COUNT=400)
    return config, []


def random_mix():
    config = case_config(**seed_fields(0x1F83D9AB), BURST_MIX=0x0112, LEN_RANGE=0x0F00,
                        SIZE_MIX=0x0188, ID_POOL=0x5AA5, WINDOW_LO=0x0ABC, WINDOW_HI=0x0155,
                        AXI_ATTR=0x0A23, THROTTLE=0x3050, READ_COUNT=200, WRITE_COUNT=200)
    return config, []


def faults_r():
    config = case_config(**seed_fields(0x510E527F), BURST_MIX=0x0011, LEN_RANGE=0x0F00,
                        ID_POOL=0x00FF, THROTTLE=0x0040, READ_COUNT=40, WRITE_COUNT=8)
    reads, writes = streams(config)
    faults = []
    used = set()

    def pick(test, start=2):
        for index in range(start, len(reads)):
            if index not in used and index - 1 not in used and test(reads[index]):
                used.add(index)
                return reads[index]
        raise RuntimeError("no read fits")

    read = pick(lambda r: r.length >= 4)
    faults.append(ref.Fault(ref.R_DATA, read.index, 2, 5, 0x5A))
    read = pick(lambda r: r.length >= 2)
    faults.append(ref.Fault(ref.R_RESP, read.index, 1, 0, 2))

    # a DECERR burst raises one R_RESP per beat
    read = pick(lambda r: r.length >= 4)
    for beat in range(read.length):
        faults.append(ref.Fault(ref.R_RESP, read.index, beat, 0, 3))

    # the early beat must be the first of its ID, so no older read can answer it
    read = pick(lambda r: first_of_id(reads, r.index) and r.index > 0, start=1)
    faults.append(ref.Fault(ref.R_EARLY, read.index))
    read = pick(lambda r: r.length >= 2)
    faults.append(ref.Fault(ref.R_LAST_MISSING, read.index, read.length - 1))
    read = pick(lambda r: r.length >= 3)
    faults.append(ref.Fault(ref.R_LAST_EARLY, read.index, 1))
    read = pick(lambda r: r.length >= 2)
    faults.append(ref.Fault(ref.R_UNSTABLE, read.index, 1, 9, 0x81))
    read = pick(lambda r: True)
    faults.append(ref.Fault(ref.R_UNEXPECTED, read.index, 0, 0, 0xC))
    read = pick(lambda r: True)
    faults.append(ref.Fault(ref.R_UNEXPECTED, read.index, 0, 0, 0xC))

    # bits 127 and 31 swapped on a beat where the preload left them different
    def lane_swap(read):
        for beat in range(read.length):
            fault = ref.Fault(ref.R_LANE_SWAP, read.index, beat, 0, 127 << 8 | 31)
            try:
                ref.check_faults(config, reads, writes, [fault])
            except ref.TimingDependent:
                continue
            if ref.swapped_lanes(config, read, beat, fault):
                return fault
        return None

    read = pick(lambda r: lane_swap(r) is not None)
    faults.append(lane_swap(read))
    return config, faults


def last_beat():
    """A data error on the last beat of every read, with only the preload writes before
    them, so the run's final handshake carries an error and its stamp is taken while
    the engine drains."""
    config = case_config(**seed_fields(0x510E527F), BURST_MIX=0x0001, LEN_RANGE=0x0F0F,
                        ID_POOL=0x00FF, CAPS=0x000A, READ_COUNT=4)
    reads, _ = streams(config)
    return config, [ref.Fault(ref.R_DATA, read.index, read.length - 1, 0, 0x01) for read in reads]


def last_unexpected():
    """After every read, an extra beat of an ID outside the pool (8 to 11, one each, so
    every one is logged). The run's final R handshake then matches no request and holds
    no gate entry, and only the checker keeps the engine busy until it is flagged."""
    config = case_config(**seed_fields(0x510E527F), BURST_MIX=0x0001, LEN_RANGE=0x0F0F,
                        ID_POOL=0x00FF, CAPS=0x000A, READ_COUNT=4)
    reads, _ = streams(config)
    return config, [ref.Fault(ref.R_UNEXPECTED, read.index, 0, 0, 8 + n) for n, read in enumerate(reads)]


def faults_b():
    config = case_config(**seed_fields(0x9B05688C), BURST_MIX=0x0011, LEN_RANGE=0x0F00,
                        ID_POOL=0x00FF, THROTTLE=0x4000, READ_COUNT=24, WRITE_COUNT=16)
    reads, writes = streams(config)
    faults = []

    # SLVERR on the preload write whose lines the most reads touch
    preload = max(writes[:ref.PRELOAD_WRITES],
                  key=lambda w: (sum(ref.requests_overlap(w, r) for r in reads), -w.index))
    faults.append(ref.Fault(ref.B_RESP, preload.index, 0, 0, 2))

    # random writes that no read overlaps, each quiet for eight writes before it
    spare = [w for w in writes[ref.PRELOAD_WRITES:]
             if not overlaps_reads(w, reads) and quiet(writes, w.index, 8)]
    faults.append(ref.Fault(ref.B_RESP, spare[0].index, 0, 0, 3))
    faults.append(ref.Fault(ref.B_UNSTABLE, spare[1].index, 0, 0, 2))
    early = [w for w in writes[ref.PRELOAD_WRITES:]
             if quiet(writes, w.index, 8) and w not in spare[:2]]
    faults.append(ref.Fault(ref.B_EARLY, early[0].index))

    # R errors on reads clear of those writes, so that a B error can meet one in the same cycle
    unknowing = [preload, spare[0], spare[1]]
    clean = [r for r in reads if not any(ref.requests_overlap(r, w) for w in unknowing)]
    for read in clean[2:8:2]:
        faults.append(ref.Fault(ref.R_DATA, read.index, read.length - 1, 3, 0x10))

    # extra Bs of IDs outside the pool, two of 12 (logged once, counted twice) and one of 10
    taken = {fault.index for fault in faults if fault.kind in ref.WRITE_FAULTS}
    free = [w for w in writes[ref.PRELOAD_WRITES:] if w.index not in taken]
    faults.append(ref.Fault(ref.B_UNEXPECTED, writes[8].index, 0, 0, 0xC))
    faults.append(ref.Fault(ref.B_UNEXPECTED, free[1].index, 0, 0, 0xC))
    faults.append(ref.Fault(ref.B_UNEXPECTED, free[-2].index, 0, 0, 0xA))
    return config, faults


def timeout():
    for seed in range(0x6A09E667, 0x6A09E667 + 64):
        config = case_config(**seed_fields(seed), BURST_MIX=0x0011, LEN_RANGE=0x0F00,
                            ID_POOL=0xFFFF, TIMEOUT=0x0100, READ_COUNT=12, WRITE_COUNT=12)
        reads, writes = streams(config)
        faults = []
        for read in reads[4:]:
            fault = ref.Fault(ref.DROP_R, read.index)
            try:
                ref.check_faults(config, reads, writes, [fault])
            except ref.TimingDependent:
                continue
            faults.append(fault)
            break
        for write in writes[ref.PRELOAD_WRITES + 4:]:
            fault = ref.Fault(ref.DROP_B, write.index)
            try:
                ref.check_faults(config, reads, writes, [fault])
            except ref.TimingDependent:
                continue
            faults.append(fault)
            break
        if len(faults) == 2:
            return config, faults
    raise RuntimeError("no seed gives a read and a write that can time out alone")


def log_full():
    # One ID keeps the beats in issue order only when no read can be held by a write and
    # passed, so we look for a seed whose reads miss every write in reach. Then the first
    # 256 errors are known.
    for seed in range(0xBB67AE85, 0xBB67AE85 + 4096):
        config = case_config(**seed_fields(seed), BURST_MIX=0x0001, LEN_RANGE=0x0F0F,
                            ID_POOL=0x0010, READ_COUNT=20, WRITE_COUNT=4)
        reads, writes = streams(config)
        if ref.read_order_fixed(reads, writes, reads[0].ident):
            break
    else:
        raise RuntimeError("no seed keeps the reads clear of the writes")
    faults = []
    for read in reads:
        for beat in range(read.length):
            faults.append(ref.Fault(ref.R_DATA, read.index, beat, (read.index + beat) % 16, 0x01))
    return config, faults


def late_aw():
    """An early B ahead of a late AW on every random write, with at least two writes of
    each ID, while reads keep coming. A read that meets one of these writes must wait
    for its AW handshake. Writes cannot show this, because a stalled AW stops their
    allocation."""
    for seed in range(0x6A09E667, 0x6A09E667 + 4096):
        config = case_config(**seed_fields(seed), BURST_MIX=0x0011, LEN_RANGE=0x0300,
                            ID_POOL=0xFFFF, READ_COUNT=600, WRITE_COUNT=48)
        _, writes = streams(config)
        random_writes = writes[ref.PRELOAD_WRITES:]
        if all(sum(w.ident == ident for w in random_writes) >= 2 for ident in range(16)):
            return config, [ref.Fault(ref.B_EARLY, write.index) for write in random_writes]
    raise RuntimeError("no seed gives two random writes of every ID")


def unknown_all():
    """SLVERR on every preload write, so every line is unknown, and reads that cover all 256."""
    seed = None
    for candidate in range(0x4B1D0000, 0x4B1D0000 + 512):
        config = case_config(**seed_fields(candidate), BURST_MIX=0x0001, LEN_RANGE=0x0F0F,
                            ID_POOL=0x00FF, CAPS=0x000C)
        lines = set()
        for count, read in enumerate(ref.read_stream(config), 1):
            lines.update(read.beat_line(beat) for beat in range(read.length))
            if len(lines) == 256 or count == 240:
                break
        if len(lines) == 256:
            seed = candidate
            break
    if seed is None:
        raise RuntimeError("no seed reads every line within 240 reads")
    config = case_config(**seed_fields(seed), BURST_MIX=0x0001, LEN_RANGE=0x0F0F,
                        ID_POOL=0x00FF, CAPS=0x000C, READ_COUNT=count)
    faults = [ref.Fault(ref.B_RESP, k, 0, 0, 2) for k in range(ref.PRELOAD_WRITES)]
    return config, faults


def alternate():
    # one-beat requests and short latency, so both streams can nearly always go
    config = case_config(**seed_fields(0x5BE0CD19), BURST_MIX=0x0001, LEN_RANGE=0x0000,
                        ID_POOL=0xFFFF, CAPS=0x0C0C, READ_COUNT=160, WRITE_COUNT=160)
    return config, []


HELD_SPARE = 120


def timeout_held():
    """Drop the first random read of one ID and the first random write of another, with
    the subordinate holding every later response of that ID and direction. Each ID then
    fills up to eight gate entries before its time-out, and a third ID finishes the counts."""
    for seed in range(0x1F83D9AB, 0x1F83D9AB + 256):
        config = case_config(**seed_fields(seed), BURST_MIX=0x0011, LEN_RANGE=0x0300,
                            ID_POOL=0x0421, CAPS=0x0C0C, TIMEOUT=0x0200,
                            READ_COUNT=40, WRITE_COUNT=40)
        reads, writes = held_streams(config)
        read_ids = [r.ident for r in reads[:24]]
        write_ids = [w.ident for w in writes[ref.PRELOAD_WRITES:ref.PRELOAD_WRITES + 24]]
        for read_id in (0, 5, 10):
            for write_id in (0, 5, 10):
                if read_id == write_id or read_ids.count(read_id) < 9 or write_ids.count(write_id) < 9:
                    continue
                read = next(r for r in reads if r.ident == read_id)
                write = next(w for w in writes[ref.PRELOAD_WRITES:] if w.ident == write_id)
                # the held read is the run's second, so it takes gate entry 1 and the
                # entries of its ID spread from there
                if read.index != 1 or write.index < ref.PRELOAD_WRITES + 2:
                    continue
                return config, [ref.Fault(ref.DROP_R, read.index), ref.Fault(ref.DROP_B, write.index)]
    raise RuntimeError("no seed gives two IDs with nine early requests each")


def timeout_all(direction):
    """Drop the first random request of every ID in one direction, each holding its ID.
    Held requests fill every gate entry of that direction, and the run ends when the
    last ID has timed out."""
    config = case_config(**seed_fields(0x3C6EF372), BURST_MIX=0x0011, LEN_RANGE=0x0300,
                        ID_POOL=0xFFFF, CAPS=0x0C0C, TIMEOUT=0x0100,
                        READ_COUNT=400, WRITE_COUNT=400)
    reads, writes = held_streams(config)
    own = reads if direction == ref.DROP_R else writes[ref.PRELOAD_WRITES:]
    faults = []
    for ident in range(16):
        request = next(r for r in own if r.ident == ident)
        faults.append(ref.Fault(direction, request.index))
    return config, sorted(faults, key=lambda fault: fault.index)


def timeout_all_r():
    return timeout_all(ref.DROP_R)


def timeout_all_w():
    return timeout_all(ref.DROP_B)


def timeout_edge():
    """Drop the first read of one ID, whose second read comes four to six reads later.
    Only the preload writes run, and the read cap of 2 spaces the reads out, so the
    testbench can choose TIMEOUT such that the second read is allocated at the very
    edge at which the ID times out. A few reads follow it to keep the run busy while
    its late beats come back."""
    for seed in range(0x2B992DDF, 0x2B992DDF + 256):
        config = case_config(**seed_fields(seed), BURST_MIX=0x0001, LEN_RANGE=0x0300,
                            ID_POOL=0x00FF, CAPS=0x0002, TIMEOUT=0x0100, READ_COUNT=16)
        reads, _ = held_streams(config)
        for first in range(2, 6):
            ident = reads[first].ident
            if any(r.ident == ident for r in reads[:first]):
                continue
            later = [r.index for r in reads[first + 1:] if r.ident == ident]
            if later and 4 <= later[0] - first <= 6 and later[0] + 4 <= config.read_count:
                return config, [ref.Fault(ref.DROP_R, first)]
    raise RuntimeError("no seed spaces two reads of one ID four to six reads apart")


def timeout_edge_w():
    """The write half of timeout_edge. The first random write of one ID gets no B, and
    that ID's next write comes four to six writes later and waits behind a write cap of 2.
    No reads run. The writes up to the second one keep clear of the dropped write's lines,
    so only the cap holds them back until the time-out."""
    for seed in range(0x2B992DDF, 0x2B992DDF + 256):
        config = case_config(**seed_fields(seed), BURST_MIX=0x0001, LEN_RANGE=0x0300,
                            ID_POOL=0x00FF, CAPS=0x0200, TIMEOUT=0x0100, WRITE_COUNT=16)
        _, writes = held_streams(config)
        start = ref.PRELOAD_WRITES
        for first in range(start + 2, start + 6):
            dropped = writes[first]
            if any(w.ident == dropped.ident for w in writes[start:first]):
                continue
            later = [w.index for w in writes[first + 1:] if w.ident == dropped.ident]
            if not later or not 4 <= later[0] - first <= 6 or later[0] + 4 > start + config.write_count:
                continue
            if not any(ref.requests_overlap(dropped, w) for w in writes[first + 1:later[0] + 1]):
                return config, [ref.Fault(ref.DROP_B, first)]
    raise RuntimeError("no seed spaces two writes of one ID four to six writes apart")


def held_streams(config):
    """Requests past the counts as well, since those of a timed-out ID are discarded."""
    open_config = ref.Config(**{name: config[name] for name in ref.REGISTER_NAMES})
    open_config.registers[ref.REGISTER_NAMES["READ_COUNT"]] = 0
    open_config.registers[ref.REGISTER_NAMES["WRITE_COUNT"]] = 0
    reads = ref.take(ref.read_stream(open_config), config.read_count + HELD_SPARE)
    writes = ref.take(ref.write_stream(open_config),
                      ref.PRELOAD_WRITES + config.write_count + HELD_SPARE)
    return reads, writes


def reset():
    config = case_config(**seed_fields(0x3C6EF372 ^ 0xA54FF53A), BURST_MIX=0x0111,
                        LEN_RANGE=0x0F00, SIZE_MIX=0x0044, ID_POOL=0x0F0F, THROTTLE=0x2020,
                        READ_COUNT=48, WRITE_COUNT=48)
    return config, []


def directed_one_id():
    config = case_config(**seed_fields(0x243F6A88), BURST_MIX=0x0011, LEN_RANGE=0x0100,
                        ID_POOL=0x0001, READ_COUNT=40, WRITE_COUNT=40)
    return config, []


def wrap_seed():
    """Seed whose first read is the 16-beat WRAP at 0x1F0 and whose second random write
    is a short INCR inside line 4, with the first random write clear of lines 4 to 7."""
    probe = ref.Config(BURST_MIX=0x0011, LEN_RANGE=0x0F00)
    for free in range(1 << 18):
        # a: offset 0x1F0 to 0x1FF, length field 15, the rest free
        a = (0x1F0 | free >> 14) << 18 | (free >> 4 & 0x3FF) << 8 | 0xF << 4 | (free & 0xF)
        b = ref.xorshift(a)
        if ref.random_fields(probe, a, b) != (ref.WRAP, 16, 4, 0x1F0):
            continue
        seed = ref.xorshift_inverse(a) ^ ref.READ_CONSTANT
        generator = ref.Xorshift(seed ^ ref.WRITE_CONSTANT)
        burst, length, size, offset = ref.random_fields(probe, generator.next(), generator.next())
        first_lines = ref.line_range(burst, offset, length, size)
        burst, length, size, offset = ref.random_fields(probe, generator.next(), generator.next())
        if (burst == ref.INCR and offset == 0x100 and length <= 4
                and not ref.ranges_overlap(first_lines, (4, 7))):
            return seed
    raise RuntimeError("no seed found")


def directed_wrap():
    config = case_config(**seed_fields(wrap_seed()), BURST_MIX=0x0011, LEN_RANGE=0x0F00,
                        ID_POOL=0x00FF, READ_COUNT=8, WRITE_COUNT=8)
    return config, []


def wrap_held_seed():
    """Seed whose first read is the 16-beat WRAP at 0x1F0 and whose random write k (2 to 5)
    is an INCR at 0x100 ending before line 7, so it meets the read's container but not
    the lines from the read's start on. The writes before it keep clear of lines 4 to 7,
    and so does the one after it, which also misses it and can pass it while it is held."""
    probe = ref.Config(BURST_MIX=0x0011, LEN_RANGE=0x0F00)
    for free in range(1 << 18):
        a = (0x1F0 | free >> 14) << 18 | (free >> 4 & 0x3FF) << 8 | 0xF << 4 | (free & 0xF)
        b = ref.xorshift(a)
        if ref.random_fields(probe, a, b) != (ref.WRAP, 16, 4, 0x1F0):
            continue
        seed = ref.xorshift_inverse(a) ^ ref.READ_CONSTANT
        generator = ref.Xorshift(seed ^ ref.WRITE_CONSTANT)
        writes = []
        for _ in range(7):
            burst, length, size, offset = ref.random_fields(probe, generator.next(), generator.next())
            writes.append((burst, offset, ref.line_range(burst, offset, length, size)))
        for k in range(2, 6):
            burst, offset, lines = writes[k]
            after = writes[k + 1][2]
            if (burst == ref.INCR and offset == 0x100 and lines[1] <= 6
                    and not any(ref.ranges_overlap(w[2], (4, 7)) for w in writes[:k])
                    and not ref.ranges_overlap(after, (4, 7)) and not ref.ranges_overlap(after, lines)):
                return seed
    raise RuntimeError("no seed found")


def wrap_held_write():
    config = case_config(**seed_fields(wrap_held_seed()), BURST_MIX=0x0011, LEN_RANGE=0x0F00,
                        ID_POOL=0x00FF, READ_COUNT=4, WRITE_COUNT=8)
    return config, []


CASES = {
    "workload": workload,
    "random": random_mix,
    "faults_r": faults_r,
    "last_beat": last_beat,
    "last_unexpected": last_unexpected,
    "faults_b": faults_b,
    "timeout": timeout,
    "log_full": log_full,
    "reset": reset,
    "directed_one_id": directed_one_id,
    "directed_wrap": directed_wrap,
    "late_aw": late_aw,
    "unknown_all": unknown_all,
    "alternate": alternate,
    "timeout_held": timeout_held,
    "timeout_all_r": timeout_all_r,
    "timeout_all_w": timeout_all_w,
    "wrap_held_write": wrap_held_write,
    "timeout_edge": timeout_edge,
    "timeout_edge_w": timeout_edge_w,
}

HELD_CASES = {"timeout_held", "timeout_all_r", "timeout_all_w", "timeout_edge", "timeout_edge_w"}


# files

def write_hex(path, digits, words):
    with open(path, "w") as out:
        for word in words:
            out.write("%0*X\n" % (digits, word))
        out.write("F" * digits + "\n")


def write_case(folder, config, faults, held=False):
    if held:
        reads, writes = held_streams(config)
        prediction = ref.predict_held(config, reads, writes, faults)
    else:
        reads, writes = streams(config)
        prediction = ref.predict(config, reads, writes, faults)
    os.makedirs(folder, exist_ok=True)

    write_hex(os.path.join(folder, "config.hex"), 6,
              (address << 16 | value for address, value in config.ring_writes()))
    write_hex(os.path.join(folder, "reads.hex"), 24, (r.encode() for r in reads))
    write_hex(os.path.join(folder, "writes.hex"), 24, (w.encode() for w in writes))
    write_hex(os.path.join(folder, "wbeats.hex"), 37,
              (ref.encode_beat(*beat) for beat in ref.write_beats(config.seed, writes)))
    write_hex(os.path.join(folder, "faults.hex"), 16, (f.encode() for f in faults))
    write_hex(os.path.join(folder, "expect_log.hex"), 16,
              [0 if prediction.ordered else 1] + [e.encode() for e in prediction.entries])
    write_hex(os.path.join(folder, "expect_counters.hex"), 16, prediction.counter_words())
    return reads, writes, prediction


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args()

    for name in options.cases:
        config, faults = CASES[name]()
        reads, writes, prediction = write_case(os.path.join(options.out, name), config, faults,
                                               held=name in HELD_CASES)
        beats = sum(w.length for w in writes)
        print("%-16s reads %4d  writes %4d  W beats %5d  faults %3d  log %3d (%s)"
              % (name, len(reads), len(writes), beats, len(faults), len(prediction.entries),
                 "ordered" if prediction.ordered else "set"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
