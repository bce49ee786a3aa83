#!/usr/bin/env python3
"""Write the testbench case folders from the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atg_ref as ref
from throughput import CHOSEN_READ_CAP, CHOSEN_WRITE_CAP

WORKLOAD_CAPS = CHOSEN_WRITE_CAP << 8 | CHOSEN_READ_CAP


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
    config = ref.Config(**seed_fields(0x3C6EF372), BURST_MIX=0x0011, LEN_RANGE=0x0F03,
                        SIZE_MIX=0x0000, ID_POOL=0x00FF, CAPS=WORKLOAD_CAPS,
                        READ_COUNT=400, WRITE_COUNT=400)
    return config, []


def random_mix():
    config = ref.Config(**seed_fields(0x1F83D9AB), BURST_MIX=0x0112, LEN_RANGE=0x0F00,
                        SIZE_MIX=0x0188, ID_POOL=0x5AA5, WINDOW_LO=0x0ABC, WINDOW_HI=0x0155,
                        AXI_ATTR=0x0A23, THROTTLE=0x3050, READ_COUNT=200, WRITE_COUNT=200)
    return config, []


def faults_r():
    config = ref.Config(**seed_fields(0x510E527F), BURST_MIX=0x0011, LEN_RANGE=0x0F00,
                        ID_POOL=0x00FF, THROTTLE=0x0040, READ_COUNT=40, WRITE_COUNT=8)
    reads, _ = streams(config)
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
    return config, faults


def faults_b():
    config = ref.Config(**seed_fields(0x9B05688C), BURST_MIX=0x0011, LEN_RANGE=0x0F00,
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
    return config, faults


def timeout():
    for seed in range(0x6A09E667, 0x6A09E667 + 64):
        config = ref.Config(**seed_fields(seed), BURST_MIX=0x0011, LEN_RANGE=0x0F00,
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
        config = ref.Config(**seed_fields(seed), BURST_MIX=0x0001, LEN_RANGE=0x0F0F,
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


def reset():
    config = ref.Config(**seed_fields(0x3C6EF372 ^ 0xA54FF53A), BURST_MIX=0x0111,
                        LEN_RANGE=0x0F00, SIZE_MIX=0x0044, ID_POOL=0x0F0F, THROTTLE=0x2020,
                        READ_COUNT=48, WRITE_COUNT=48)
    return config, []


def directed_one_id():
    config = ref.Config(**seed_fields(0x243F6A88), BURST_MIX=0x0011, LEN_RANGE=0x0100,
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
    config = ref.Config(**seed_fields(wrap_seed()), BURST_MIX=0x0011, LEN_RANGE=0x0F00,
                        ID_POOL=0x00FF, READ_COUNT=8, WRITE_COUNT=8)
    return config, []


CASES = {
    "workload": workload,
    "random": random_mix,
    "faults_r": faults_r,
    "faults_b": faults_b,
    "timeout": timeout,
    "log_full": log_full,
    "reset": reset,
    "directed_one_id": directed_one_id,
    "directed_wrap": directed_wrap,
}


# files

def write_hex(path, digits, words):
    with open(path, "w") as out:
        for word in words:
            out.write("%0*X\n" % (digits, word))
        out.write("F" * digits + "\n")


def write_case(folder, config, faults):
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
        reads, writes, prediction = write_case(os.path.join(options.out, name), config, faults)
        beats = sum(w.length for w in writes)
        print("%-16s reads %4d  writes %4d  W beats %5d  faults %3d  log %3d (%s)"
              % (name, len(reads), len(writes), beats, len(faults), len(prediction.entries),
                 "ordered" if prediction.ordered else "set"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
