#!/usr/bin/env python3
"""Cycle model of the hazard gate and a fixed-latency subordinate under the sustained workload."""

import argparse
import math
import multiprocessing
import random
import statistics
import sys
from collections import deque

LINE_BYTES = 64
BEAT_BYTES = 16
WINDOW_BYTES = 16384
PAGE_BYTES = 4096
ID_POOL = 8
ID_LIMIT = 8
ISSUE_DELAY = 2
RETIRE_DELAY = 3
TARGET = 0.8

CHOSEN_ENTRIES = 16
CHOSEN_READ_CAP = 10
CHOSEN_WRITE_CAP = 8
CHOSEN_LOOKAHEAD = 2
WORKLOAD_LATENCY = 32

# two-sided 95% Student t by degrees of freedom, 2.042 (30) used beyond the table
T_975 = [None, 12.706, 4.303, 3.182, 2.776, 2.571, 2.447, 2.365, 2.306, 2.262, 2.228,
         2.201, 2.179, 2.160, 2.145, 2.131, 2.120, 2.110, 2.101, 2.093, 2.086,
         2.080, 2.074, 2.069, 2.064, 2.060, 2.056, 2.052, 2.048, 2.045, 2.042]


class Config:
    def __init__(self, entries=CHOSEN_ENTRIES, read_cap=CHOSEN_READ_CAP,
                 write_cap=CHOSEN_WRITE_CAP, latency=WORKLOAD_LATENCY,
                 lookahead=CHOSEN_LOOKAHEAD, warmup=2000, window=20000, wrap_rule="down",
                 ignore_hazards=False, id_limit=ID_LIMIT):
        self.entries = entries
        self.id_limit = id_limit
        self.read_cap = min(read_cap, entries)
        self.write_cap = min(write_cap, entries)
        self.latency = latency
        self.lookahead = lookahead
        self.warmup = warmup
        self.window = window
        self.wrap_rule = wrap_rule
        self.ignore_hazards = ignore_hazards


class Burst:
    __slots__ = ("first", "last", "ident", "length", "alloc", "retire",
                 "address_cycle", "data_first", "data_last", "response")

    def __init__(self, first, last, ident, length):
        self.first = first
        self.last = last
        self.ident = ident
        self.length = length
        self.alloc = None
        self.retire = None
        self.address_cycle = None
        self.data_first = None
        self.data_last = None
        self.response = None


def wrap_length(length, rule):
    if rule == "down":
        return 16 if length == 16 else 8 if length >= 8 else 4
    if rule == "up":
        return 4 if length == 4 else 8 if length <= 8 else 16
    return min((4, 8, 16), key=lambda legal: (abs(legal - length), -legal))


def make_burst(rng, wrap_rule):
    length = rng.randint(4, 16)
    start = rng.randrange(0, WINDOW_BYTES, BEAT_BYTES)
    ident = rng.randrange(ID_POOL)

    # WRAP covers its whole container
    if rng.random() < 0.5:
        length = wrap_length(length, wrap_rule)
        size = length * BEAT_BYTES
        base = start - start % size
        return Burst(base // LINE_BYTES, (base + size - 1) // LINE_BYTES, ident, length)

    # INCR, shortened at the 4 KB page
    room = (PAGE_BYTES - start % PAGE_BYTES) // BEAT_BYTES
    length = min(length, room)
    end = start + length * BEAT_BYTES - 1
    return Burst(start // LINE_BYTES, end // LINE_BYTES, ident, length)


def overlaps(a, b):
    return a.first <= b.last and b.first <= a.last


def blocked_by(candidate, entries):
    for entry in entries:
        if candidate.first <= entry.last and entry.first <= candidate.last:
            return True
    return False


def beats_in(start, last, low, high):
    return max(0, min(last, high - 1) - max(start, low) + 1)


def simulate(cfg, seed, keep=None):
    read_rng = random.Random(seed * 2 + 1)
    write_rng = random.Random(seed * 2 + 2)
    read_stream = deque(make_burst(read_rng, cfg.wrap_rule) for _ in range(cfg.lookahead))
    write_stream = deque(make_burst(write_rng, cfg.wrap_rule) for _ in range(cfg.lookahead))

    read_entries = []
    write_entries = []
    read_count = [0] * ID_POOL
    write_count = [0] * ID_POOL
    reads = []
    writes = []

    r_next = 0
    w_next = 0
    b_next = 0
    last_pick = "write"
    low = cfg.warmup
    high = cfg.warmup + cfg.window

    read_occupancy = 0
    write_occupancy = 0
    read_hazard_stall = 0
    write_hazard_stall = 0

    for t in range(high):
        # retirement
        if read_entries and min(e.retire for e in read_entries) < t:
            for e in read_entries:
                if e.retire < t:
                    read_count[e.ident] -= 1
            read_entries = [e for e in read_entries if e.retire >= t]
        if write_entries and min(e.retire for e in write_entries) < t:
            for e in write_entries:
                if e.retire < t:
                    write_count[e.ident] -= 1
            write_entries = [e for e in write_entries if e.retire >= t]

        if t >= low:
            read_occupancy += len(read_entries)
            write_occupancy += len(write_entries)

        # write candidate
        write_pick = None
        write_hazard = False
        if len(write_entries) < cfg.write_cap:
            for j in range(cfg.lookahead):
                candidate = write_stream[j]
                if write_count[candidate.ident] >= cfg.id_limit:
                    continue
                if not cfg.ignore_hazards:
                    older = [write_stream[k] for k in range(j)]
                    if (blocked_by(candidate, read_entries) or blocked_by(candidate, write_entries)
                            or blocked_by(candidate, older)):
                        write_hazard = write_hazard or j == 0
                        continue
                write_pick = j
                break

        # read candidate, held behind waiting writes to its lines
        read_pick = None
        read_hazard = False
        if len(read_entries) < cfg.read_cap:
            waiting = list(write_stream)
            for j in range(cfg.lookahead):
                candidate = read_stream[j]
                if read_count[candidate.ident] >= cfg.id_limit:
                    continue
                if not cfg.ignore_hazards:
                    if blocked_by(candidate, write_entries) or blocked_by(candidate, waiting):
                        read_hazard = read_hazard or j == 0
                        continue
                read_pick = j
                break

        if t >= low:
            read_hazard_stall += read_hazard
            write_hazard_stall += write_hazard

        # one allocation a cycle, alternating under contention
        if write_pick is not None and read_pick is not None:
            pick = "read" if last_pick == "write" else "write"
        elif write_pick is not None:
            pick = "write"
        elif read_pick is not None:
            pick = "read"
        else:
            continue
        last_pick = pick

        if pick == "read":
            burst = read_stream[read_pick]
            del read_stream[read_pick]
            read_stream.append(make_burst(read_rng, cfg.wrap_rule))
            burst.alloc = t
            burst.address_cycle = t + ISSUE_DELAY
            burst.data_first = max(burst.address_cycle + cfg.latency, r_next)
            burst.data_last = burst.data_first + burst.length - 1
            r_next = burst.data_last + 1
            burst.retire = burst.data_last + RETIRE_DELAY
            read_entries.append(burst)
            read_count[burst.ident] += 1
            reads.append(burst)
        else:
            burst = write_stream[write_pick]
            del write_stream[write_pick]
            write_stream.append(make_burst(write_rng, cfg.wrap_rule))
            burst.alloc = t
            burst.address_cycle = t + ISSUE_DELAY
            burst.data_first = max(t + ISSUE_DELAY, w_next)
            burst.data_last = burst.data_first + burst.length - 1
            w_next = burst.data_last + 1
            burst.response = max(max(burst.address_cycle, burst.data_last) + cfg.latency, b_next)
            b_next = burst.response + 1
            burst.retire = max(burst.address_cycle, burst.data_last, burst.response)
            write_entries.append(burst)
            write_count[burst.ident] += 1
            writes.append(burst)

    if keep is not None:
        keep["reads"] = reads
        keep["writes"] = writes

    read_beats = sum(beats_in(b.data_first, b.data_last, low, high) for b in reads)
    write_beats = sum(beats_in(b.data_first, b.data_last, low, high) for b in writes)
    read_window = [b for b in reads if low <= b.alloc < high and b.retire < high]
    write_window = [b for b in writes if low <= b.alloc < high and b.retire < high]

    return {
        "read_rate": read_beats / cfg.window,
        "write_rate": write_beats / cfg.window,
        "read_in_flight": read_occupancy / cfg.window,
        "write_in_flight": write_occupancy / cfg.window,
        "read_alloc_rate": sum(low <= b.alloc < high for b in reads) / cfg.window,
        "write_alloc_rate": sum(low <= b.alloc < high for b in writes) / cfg.window,
        "read_lifetime": statistics.fmean(b.retire + 1 - b.alloc for b in read_window),
        "write_lifetime": statistics.fmean(b.retire + 1 - b.alloc for b in write_window),
        "read_hazard_stall": read_hazard_stall / cfg.window,
        "write_hazard_stall": write_hazard_stall / cfg.window,
        "violations": check_schedule(reads, writes, cfg),
    }


def check_schedule(reads, writes, cfg):
    """Return rule violations found in a finished schedule, independent of the gate code."""
    problems = []

    # subordinate timing
    previous = None
    for b in reads:
        if b.data_first < b.address_cycle + cfg.latency:
            problems.append("R data before AR + L at cycle %d" % b.data_first)
        if previous is not None and b.data_first <= previous.data_last:
            problems.append("two R beats in cycle %d" % b.data_first)
        previous = b
    previous = None
    for b in writes:
        if b.response < max(b.address_cycle, b.data_last) + cfg.latency:
            problems.append("B before AW/last W + L at cycle %d" % b.response)
        if previous is not None and (b.data_first <= previous.data_last
                                     or b.response <= previous.response):
            problems.append("W or B channel overbooked at cycle %d" % b.data_first)
        previous = b

    # line exclusion and occupancy, swept over allocation order
    events = sorted([(b.alloc, "R", b) for b in reads] + [(b.alloc, "W", b) for b in writes],
                    key=lambda item: item[0])
    live = []
    for alloc, kind, b in events:
        live = [(k, e) for k, e in live if e.retire >= alloc]
        for other_kind, other in live:
            if (kind == "W" or other_kind == "W") and overlaps(b, other):
                problems.append("%s at cycle %d overlaps a live %s" % (kind, alloc, other_kind))
        live.append((kind, b))
        in_flight = [k for k, _ in live]
        if in_flight.count("R") > cfg.read_cap or in_flight.count("W") > cfg.write_cap:
            problems.append("cap exceeded at cycle %d" % alloc)
        same_id = [e for k, e in live if k == kind and e.ident == b.ident]
        if len(same_id) > cfg.id_limit:
            problems.append("ID %d over its limit at cycle %d" % (b.ident, alloc))
    return problems


def self_test():
    """Return the schedule checks that stay silent on a broken schedule."""
    cfg = Config(window=3000)
    silent = []

    unsafe = Config(window=3000, ignore_hazards=True)
    if not simulate(unsafe, 1)["violations"]:
        silent.append("line overlap with hazards ignored")

    keep = {}
    clean = simulate(cfg, 1, keep)["violations"]
    if clean:
        silent.append("clean schedule reported %d problems" % len(clean))
    reads = keep["reads"]
    writes = keep["writes"]

    # each fault must be found
    reads[5].data_first -= cfg.latency
    if not any("R data" in p for p in check_schedule(reads, writes, cfg)):
        silent.append("R before AR + L")
    reads[5].data_first += cfg.latency
    writes[5].response -= 5
    if not any("B before" in p for p in check_schedule(reads, writes, cfg)):
        silent.append("B before AW/last W + L")
    writes[5].response += 5
    if not any("cap" in p for p in check_schedule(reads, writes, Config(read_cap=2, write_cap=2))):
        silent.append("cap exceeded")
    for b in reads[1:4]:
        b.ident = reads[0].ident
    if not any("limit" in p for p in check_schedule(reads, writes, Config(id_limit=1))):
        silent.append("ID limit")
    return silent


def run_point(args):
    cfg, seed = args
    return simulate(cfg, seed)


def confidence(values):
    mean = statistics.fmean(values)
    if len(values) < 2:
        return mean, float("nan")
    dof = len(values) - 1
    t = T_975[min(dof, 30)]
    return mean, t * statistics.stdev(values) / math.sqrt(len(values))


def measure(pool, configs, seeds):
    jobs = [(cfg, seed) for cfg in configs for seed in seeds]
    results = pool.map(run_point, jobs, chunksize=1)
    summaries = []
    for i, cfg in enumerate(configs):
        runs = results[i * len(seeds):(i + 1) * len(seeds)]
        summary = {key: confidence([r[key] for r in runs])
                   for key in runs[0] if key != "violations"}
        summary["violations"] = [v for r in runs for v in r["violations"]]
        summaries.append(summary)
    return summaries


def fmt(pair):
    mean, half = pair
    return "%.3f +- %.3f" % (mean, half)


# analytic estimate

def burst_statistics(wrap_rule, samples=200000, seed=7):
    rng = random.Random(seed)
    bursts = [make_burst(rng, wrap_rule) for _ in range(samples)]
    mean_length = statistics.fmean(b.length for b in bursts)
    mean_lines = statistics.fmean(b.last - b.first + 1 for b in bursts)
    pairs = samples // 2
    hits = sum(overlaps(bursts[2 * i], bursts[2 * i + 1]) for i in range(pairs))
    return mean_length, mean_lines, hits / pairs


def analytic_rates(read_cap, write_cap, latency, lookahead, mean_length, overlap):
    """Little's law with a first-order hazard term, as a cross-check of the cycle model."""
    read_life = ISSUE_DELAY + latency + mean_length + RETIRE_DELAY
    write_life = ISSUE_DELAY + mean_length + latency

    # hazard-free rate, limited by the cap or by the channel
    read_free = min(1.0, read_cap * mean_length / read_life)
    write_free = min(1.0, write_cap * mean_length / write_life)

    # a saturated channel queues bursts until the cap is full
    read_life = max(read_life, read_cap * mean_length)
    write_life = max(write_life, write_cap * mean_length)
    read_in_flight = read_free * read_life / mean_length
    write_in_flight = write_free * write_life / mean_length

    # a stream stalls when all its visible candidates overlap, for about half a blocker lifetime
    write_conflict = (1 - (1 - overlap) ** (read_in_flight + write_in_flight)) ** lookahead
    read_conflict = (1 - (1 - overlap) ** (write_in_flight + lookahead)) ** lookahead
    write_wait = 0.5 * (read_in_flight * read_life + write_in_flight * write_life) \
        / (read_in_flight + write_in_flight)
    read_wait = 0.5 * write_life

    write_gap = mean_length / write_free + write_conflict * write_wait
    read_gap = mean_length / read_free + read_conflict * read_wait
    return {"read_rate": mean_length / read_gap, "write_rate": mean_length / write_gap,
            "read_life": read_life, "write_life": write_life,
            "write_conflict": write_conflict, "read_conflict": read_conflict}


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    line = "  ".join(str(h).rjust(w) for h, w in zip(header, widths))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(str(x).rjust(w) for x, w in zip(row, widths)))


def quick(pool, options):
    cfg = Config(options.entries, options.read_cap, options.write_cap, options.latency,
                 options.lookahead, wrap_rule=options.wrap_rule,
                 ignore_hazards=options.ignore_hazards)
    seeds = list(range(1, (options.seeds or 10) + 1))
    (summary,) = measure(pool, [cfg], seeds)
    print("HAZARD_ENTRIES %d  read cap %d  write cap %d  L %d  lookahead %d  seeds %d"
          % (cfg.entries, cfg.read_cap, cfg.write_cap, cfg.latency, cfg.lookahead, len(seeds)))
    print("read  beats/cycle %s  in flight %.2f  lifetime %.1f"
          % (fmt(summary["read_rate"]), summary["read_in_flight"][0], summary["read_lifetime"][0]))
    print("write beats/cycle %s  in flight %.2f  lifetime %.1f"
          % (fmt(summary["write_rate"]), summary["write_in_flight"][0], summary["write_lifetime"][0]))

    ok = True
    for direction in ("read", "write"):
        mean, half = summary[direction + "_rate"]
        if not mean - half >= TARGET:
            print("FAIL %s rate below %.1f at 95%% confidence" % (direction, TARGET))
            ok = False
    if summary["violations"]:
        for problem in summary["violations"][:5]:
            print("FAIL schedule: " + problem)
        print("FAIL %d schedule violations" % len(summary["violations"]))
        ok = False
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


def full(pool, options):
    seeds = list(range(1, (options.seeds or 8) + 1))
    mean_length, mean_lines, overlap = burst_statistics(options.wrap_rule)
    print("workload: mean burst %.2f beats, mean range %.2f lines, pair overlap %.4f, seeds %d"
          % (mean_length, mean_lines, overlap, len(seeds)))
    every_problem = []

    def run(configs):
        summaries = measure(pool, configs, seeds)
        for s in summaries:
            every_problem.extend(s["violations"])
        return summaries

    # symmetric cap sweep, in order and with one pass
    by_entries = {}
    for entries in (12, 16, 20, 24):
        for lookahead in (1, 2):
            configs = [Config(entries, cap, cap, WORKLOAD_LATENCY, lookahead)
                       for cap in range(1, entries + 1)]
            by_entries[entries, lookahead] = run(configs)

    # a cap below HAZARD_ENTRIES leaves the spare entries unused, so the result must not depend on it
    for entries in (12, 16, 20):
        for lookahead in (1, 2):
            for cap in range(1, entries + 1):
                small = by_entries[entries, lookahead][cap - 1]["read_rate"]
                large = by_entries[24, lookahead][cap - 1]["read_rate"]
                if small != large:
                    every_problem.append("cap %d gives a different rate at %d and 24 entries"
                                         % (cap, entries))

    rows = []
    for cap in range(1, 25):
        in_order = by_entries[24, 1][cap - 1]
        passing = by_entries[24, 2][cap - 1]
        estimate = analytic_rates(cap, cap, WORKLOAD_LATENCY, 1, mean_length, overlap)
        rows.append((cap, fmt(in_order["read_rate"]), fmt(in_order["write_rate"]),
                     "%.2f" % estimate["read_rate"], "%.2f" % estimate["write_rate"],
                     fmt(passing["read_rate"]), fmt(passing["write_rate"])))
    print_table("Cap sweep, read cap = write cap, L = %d. Identical for every HAZARD_ENTRIES >= cap."
                % WORKLOAD_LATENCY,
                ("cap", "R in order", "W in order", "R est", "W est", "R pass 1", "W pass 1"), rows)

    rows = []
    for entries in (12, 16, 20, 24):
        for lookahead in (1, 2):
            s = by_entries[entries, lookahead][-1]
            rows.append((entries, lookahead, fmt(s["read_rate"]), fmt(s["write_rate"]),
                         "%.1f" % s["read_in_flight"][0], "%.1f" % s["write_in_flight"][0],
                         "%.0f" % s["read_lifetime"][0], "%.0f" % s["write_lifetime"][0],
                         "%.2f" % s["read_hazard_stall"][0], "%.2f" % s["write_hazard_stall"][0]))
    print_table("No cap (cap = HAZARD_ENTRIES), L = %d" % WORKLOAD_LATENCY,
                ("entries", "lookahead", "R beats/cyc", "W beats/cyc", "R in fl", "W in fl",
                 "R life", "W life", "R stall", "W stall"), rows)

    # cap pairs
    caps = list(range(4, 17, 2))
    for lookahead in (1, 2):
        configs = [Config(16, read_cap, write_cap, WORKLOAD_LATENCY, lookahead)
                   for read_cap in caps for write_cap in caps]
        grid = run(configs)
        rows = []
        for i, read_cap in enumerate(caps):
            row = [read_cap]
            for j, _ in enumerate(caps):
                s = grid[i * len(caps) + j]
                row.append("%.2f/%.2f" % (s["read_rate"][0], s["write_rate"][0]))
            rows.append(row)
        print_table("R/W beats per cycle, read cap (rows) by write cap (columns), lookahead %d, L = %d"
                    % (lookahead, WORKLOAD_LATENCY), ["R\\W"] + caps, rows)

    # deeper passing
    rows = []
    for read_cap, write_cap in ((CHOSEN_READ_CAP, CHOSEN_WRITE_CAP), (8, 8), (16, 16)):
        lookaheads = (1, 2, 3, 4)
        configs = [Config(16, read_cap, write_cap, WORKLOAD_LATENCY, lookahead) for lookahead in lookaheads]
        for lookahead, s in zip(lookaheads, run(configs)):
            estimate = analytic_rates(read_cap, write_cap, WORKLOAD_LATENCY, lookahead, mean_length, overlap)
            rows.append(("%d/%d" % (read_cap, write_cap), lookahead,
                         fmt(s["read_rate"]), fmt(s["write_rate"]),
                         "%.2f" % estimate["read_rate"], "%.2f" % estimate["write_rate"],
                         "%.2f" % s["read_hazard_stall"][0], "%.2f" % s["write_hazard_stall"][0]))
    print_table("Candidates visible per stream (lookahead 1 = in order), 16 entries, L = %d" % WORKLOAD_LATENCY,
                ("caps R/W", "lookahead", "R beats/cyc", "W beats/cyc", "R est", "W est",
                 "R stall", "W stall"), rows)

    # Little's law inside the model at the chosen setting
    (s,) = run([Config()])
    rows = []
    for direction in ("read", "write"):
        rate = s[direction + "_alloc_rate"][0]
        life = s[direction + "_lifetime"][0]
        rows.append((direction, "%.4f" % rate, "%.1f" % life, "%.2f" % (rate * life),
                     "%.2f" % s[direction + "_in_flight"][0]))
    print_table("Little's law at the chosen setting",
                ("direction", "bursts/cyc", "lifetime", "product", "in flight"), rows)

    # latency sweep
    rows = []
    settings = ((CHOSEN_ENTRIES, CHOSEN_READ_CAP, CHOSEN_WRITE_CAP, CHOSEN_LOOKAHEAD, 4),
                (CHOSEN_ENTRIES, CHOSEN_READ_CAP, CHOSEN_WRITE_CAP, 1, 8),
                (16, 8, 8, CHOSEN_LOOKAHEAD, 8),
                (16, 10, 10, CHOSEN_LOOKAHEAD, 8),
                (16, 12, 12, CHOSEN_LOOKAHEAD, 8),
                (24, 24, 24, CHOSEN_LOOKAHEAD, 8))
    for entries, read_cap, write_cap, lookahead, step in settings:
        latencies = list(range(32, 129, step))
        configs = [Config(entries, read_cap, write_cap, latency, lookahead) for latency in latencies]
        for latency, s in zip(latencies, run(configs)):
            estimate = analytic_rates(read_cap, write_cap, latency, lookahead, mean_length, overlap)
            rows.append(("%d/%d" % (read_cap, write_cap), lookahead, latency,
                         fmt(s["read_rate"]), fmt(s["write_rate"]),
                         "%.2f" % estimate["read_rate"], "%.2f" % estimate["write_rate"],
                         "%.1f" % s["read_in_flight"][0], "%.1f" % s["write_in_flight"][0],
                         "%.0f" % s["read_lifetime"][0], "%.0f" % s["write_lifetime"][0]))
    print_table("Latency sweep", ("caps R/W", "lookahead", "L", "R beats/cyc", "W beats/cyc",
                                  "R est", "W est", "R in fl", "W in fl", "R life", "W life"), rows)

    # WRAP length legalisation
    rows = []
    for rule in ("down", "nearest", "up"):
        length, lines, pair = burst_statistics(rule)
        (s,) = run([Config(wrap_rule=rule)])
        rows.append((rule, "%.2f" % length, "%.2f" % lines, "%.4f" % pair,
                     fmt(s["read_rate"]), fmt(s["write_rate"])))
    print_table("WRAP length rule at the chosen setting",
                ("rule", "beats", "lines", "overlap", "R beats/cyc", "W beats/cyc"), rows)

    print()
    if every_problem:
        for problem in every_problem[:10]:
            print("FAIL " + problem)
        print("FAIL %d problems" % len(every_problem))
        return 1
    print("schedule checks clean in every run")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--quick", action="store_true")
    mode.add_argument("--full", action="store_true")
    mode.add_argument("--self-test", action="store_true",
                      help="break schedules on purpose and confirm that the checks see it")
    parser.add_argument("--entries", type=int, default=CHOSEN_ENTRIES)
    parser.add_argument("--read-cap", type=int, default=CHOSEN_READ_CAP)
    parser.add_argument("--write-cap", type=int, default=CHOSEN_WRITE_CAP)
    parser.add_argument("--latency", type=int, default=WORKLOAD_LATENCY)
    parser.add_argument("--lookahead", type=int, default=CHOSEN_LOOKAHEAD)
    parser.add_argument("--wrap-rule", choices=("down", "nearest", "up"), default="down")
    parser.add_argument("--ignore-hazards", action="store_true",
                        help="let every candidate through the gate (upper bound, breaks the line rule)")
    parser.add_argument("--seeds", type=int, default=None)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    if options.self_test:
        silent = self_test()
        for name in silent:
            print("FAIL check did not fire: " + name)
        print("FAIL" if silent else "PASS")
        return 1 if silent else 0

    with multiprocessing.Pool(options.jobs) as pool:
        if options.quick:
            return quick(pool, options)
        return full(pool, options)


if __name__ == "__main__":
    sys.exit(main())
