"""Reference model against examples worked by hand from the interface specification."""

import filecmp
import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import atg_ref as ref


# generator

def test_xorshift_step():
    # 1 -> 0x2001 -> 0x2001 -> 0x42021
    assert ref.xorshift(1) == 0x00042021
    assert ref.xorshift(0x7F4A7C14) == 0x29D46A70


def test_xorshift_inverse():
    for x in (1, 0x29D46A70, 0x80000000, 0xFFFFFFFF):
        assert ref.xorshift_inverse(ref.xorshift(x)) == x


def test_zero_start_becomes_one():
    generator = ref.Xorshift(ref.READ_CONSTANT ^ ref.READ_CONSTANT)
    assert generator.next() == 0x00042021


def test_throttle_stream():
    # seed 1, throttle stream starts at 1 ^ 0x2545F491 = 0x2545F490
    # outputs 0xE120961B, 0x8F9272AA, 0xF92D1B69 against weights 0x40
    config = ref.Config(THROTTLE=0x4040)
    assert list(ref.throttle_bits(config, 3)) == [(True, False), (False, False), (False, True)]
    assert not any(r or b for r, b in ref.throttle_bits(ref.Config(), 100))


def test_first_read_from_reset_seed():
    # seed 1, read stream starts at 1 ^ 0x7F4A7C15 = 0x7F4A7C14
    # a = 0x29D46A70, b = 0x37DD3F9D
    # burst: T = 2, p = (0x9D * 2) >> 8 = 1, not below INCR 1, below 2, so WRAP
    # length: 1 + ((7 * 16) >> 4) = 8
    # offset: a[31:18] = 0xA75, rounded to 16 bytes = 0xA70, ID a[3:0] = 0
    # container 128 bytes from 0xA00, lines 40 and 41
    (read,) = ref.take(ref.read_stream(ref.Config()), 1)
    assert (read.ident, read.offset, read.length, read.size, read.burst) == (0, 0xA70, 8, 4, ref.WRAP)
    assert read.lines == (40, 41)
    assert "%024X" % read.encode() == "00000000A700742000282900"


def test_id_skips_unset_pool_bits():
    assert ref.choose_id(3, 0x0101) == 8
    assert ref.choose_id(9, 0x0101) == 0
    assert ref.choose_id(9, 0x0101, removed={0}) == 8
    assert ref.choose_id(0, 0x0000) is None


def test_preload_pass():
    writes = ref.take(ref.write_stream(ref.Config(ID_POOL=0x0030)), 70)
    preload = writes[:64]
    assert [w.offset for w in preload[:3]] == [0, 256, 512]
    assert all(w.length == 16 and w.size == 4 and w.burst == ref.INCR for w in preload)
    # k mod 16 = 6 finds nothing above 5 until it wraps to 4
    assert [w.ident for w in preload[3:8]] == [4, 4, 5, 4, 4]
    assert [w.sequence for w in writes[62:66]] == [62, 63, 64, 65]


# legalisation

@pytest.mark.parametrize("length, legal", [(1, 2), (2, 2), (3, 2), (5, 4), (12, 8), (15, 8), (16, 16)])
def test_wrap_length_rounds_down(length, legal):
    assert ref.legalise(ref.WRAP, length, 4, 0x40) == (legal, 0x40)


def test_wrap_offset_rounds_to_size():
    assert ref.legalise(ref.WRAP, 4, 2, 0x123) == (4, 0x120)


@pytest.mark.parametrize("offset, size, length, legal", [
    (0x0FF8, 4, 16, 1),    # unaligned, rounds to 0xFF0, one beat left
    (0x0FC0, 4, 16, 4),
    (0x0F40, 2, 16, 16),   # 48 beats of 4 bytes left
    (0x1FFD, 1, 8, 2),     # 0xFFD rounds to 0xFFC, two beats of 2 bytes
    (0x3000, 4, 16, 16),
])
def test_incr_stops_at_4k(offset, size, length, legal):
    assert ref.legalise(ref.INCR, length, size, offset) == (legal, offset)


def test_fixed_is_unchanged():
    assert ref.legalise(ref.FIXED, 16, 3, 0x0FFB) == (16, 0x0FFB)


def test_unaligned_narrow_lanes():
    # 4-byte INCR at 0x13: beat 0 only lane 3, then aligned words
    assert [ref.active_lanes(ref.INCR, 0x13, 2, n, 3) for n in range(3)] == [0x0008, 0x00F0, 0x0F00]
    # 8-byte FIXED at 0x2A keeps lanes 10 to 15 on every beat
    assert [ref.active_lanes(ref.FIXED, 0x2A, 3, n, 2) for n in range(2)] == [0xFC00, 0xFC00]
    # full-width INCR at 0x105
    assert [ref.active_lanes(ref.INCR, 0x105, 4, n, 2) for n in range(2)] == [0xFFE0, 0xFFFF]
    # 2-byte WRAP at 0x3E wraps back to 0x3C
    assert [ref.active_lanes(ref.WRAP, 0x3E, 1, n, 2) for n in range(2)] == [0xC000, 0x3000]
    # 4-byte WRAP of four beats at 0x2DC wraps to 0x2D0 at beat 1
    assert [ref.active_lanes(ref.WRAP, 0x2DC, 2, n, 4) for n in range(4)] == [0xF000, 0x000F, 0x00F0, 0x0F00]


# hazard lines

def test_wrap_container_lines():
    assert ref.line_range(ref.WRAP, 0x1F0, 16, 4) == (4, 7)
    assert ref.beat_offsets(ref.WRAP, 0x1F0, 16, 4)[:3] == [0x1F0, 0x100, 0x110]

    read = ref.Request(write=False, index=0, ident=0, offset=0x1F0, length=16, size=4, burst=ref.WRAP)
    write = ref.Request(write=True, index=64, ident=1, offset=0x100, length=1, size=4, burst=ref.INCR)
    assert write.lines == (4, 4)
    assert ref.requests_overlap(read, write)

    # a range taken from the start address alone would miss it
    assert not ref.ranges_overlap((0x1F0 // 64, (0x1F0 + 255) // 64), write.lines)


def test_incr_and_fixed_lines():
    assert ref.line_range(ref.INCR, 0x13F, 4, 2) == (4, 5)
    assert ref.line_range(ref.FIXED, 0x7F, 16, 0) == (1, 1)


# write data

def test_write_word():
    # seed 1, s = 64, A = 0x1230, n = 2, j = 3
    # k = {64, 0x123, 2, 3} = 0x004048CB, rotated by 24: 0xCB004048, x0 = 0xCB004049
    # x1 = 0xA229386D, rotl 8: 0x29386DA2, rotl 19: 0xC36D1149, AND: 0x01280100
    # m = 0xA301396D, word = 0x01B7B41B
    assert ref.write_word(1, 64, 0x1230, 2, 3) == 0x01B7B41B
    assert ref.rotate_left(0x004048CB, 24) == 0xCB004048
    assert ref.xorshift(0xCB004049) == 0xA229386D
    assert ref.xorshift(0xA301396D) == 0x01B7B41B
    words = [ref.write_word(1, 64, 0x1230, 2, j) for j in range(4)]
    assert words == [0xF763C6B3, 0x482B34BD, 0x54988C70, 0x01B7B41B]


def test_write_data_lanes_are_independent():
    # Over 4,096 beats of one run, every pair of the 128 bit lanes must differ in
    # 40 to 60% of beats. A lane that copies or inverts another would let a swap of
    # the two pass every compare.
    config = ref.Config(SEED_LO=0x7A3C, SEED_HI=0x5E21, LEN_RANGE=0x0F00, BURST_MIX=0x0111)
    lanes = [0] * 128
    count = 0
    for write in ref.write_stream(config):
        for beat in range(write.length):
            data = ref.write_beat(config.seed, write, beat)[0]
            for bit in range(128):
                lanes[bit] |= (data >> bit & 1) << count
            count += 1
            if count == 4096:
                break
        if count == 4096:
            break

    low, high = 0.4 * count, 0.6 * count
    outside = [(i, j, (lanes[i] ^ lanes[j]).bit_count())
               for i in range(128) for j in range(i + 1, 128)
               if not low <= (lanes[i] ^ lanes[j]).bit_count() <= high]
    assert not outside, "%d lane pairs outside 40 to 60%%, first %s" % (len(outside), outside[:4])


def test_write_beat_strobes_and_holes():
    seed = 0x1234ABCD
    write = ref.Request(write=True, index=64, ident=0, offset=0x13, length=3, size=2,
                        burst=ref.INCR, sequence=64)
    data, strobe, last = ref.write_beat(seed, write, 0)
    assert strobe == 0x0008 and not last
    assert data & 0xFFFFFFFF == ref.write_word(seed, 64, 0x13, 0, 0)
    assert ref.write_beat(seed, write, 2)[2]

    write.holes = True
    write.length, write.size, write.offset = 1, 4, 0x100
    data, strobe, _ = ref.write_beat(seed, write, 0)
    for lane in range(16):
        dropped = (data >> (8 * lane + 6)) & 3 == 3
        assert bool(strobe >> lane & 1) != dropped


def test_preload_strobes_are_full():
    config = ref.Config(SIZE_MIX=0x0100)
    (write,) = ref.take(ref.write_stream(config), 1)
    assert all(ref.write_beat(config.seed, write, n)[1] == 0xFFFF for n in range(16))


# one log entry per fault kind

BOUNDED = dict(READ_COUNT=1, WRITE_COUNT=1, THROTTLE=0x4040)


def one_read(**fields):
    values = dict(write=False, index=0, ident=3, offset=0x200, length=4, size=4, burst=ref.INCR)
    values.update(fields)
    return ref.Request(**values)


def one_write(**fields):
    values = dict(write=True, index=0, ident=6, offset=0x480, length=4, size=4, burst=ref.INCR)
    values.update(fields)
    return ref.Request(**values)


@pytest.mark.parametrize("fault, word", [
    # class, ID, resp, beat, line, lane
    (ref.Fault(ref.R_DATA, 0, 2, 5, 0x40), 0x1308200500000000),
    (ref.Fault(ref.R_RESP, 0, 1, 0, 2), 0x2384200000000000),
    (ref.Fault(ref.R_EARLY, 0), 0x3300200000000000),
    (ref.Fault(ref.R_UNEXPECTED, 0, 0, 0, 0xC), 0x4C00000000000000),
    (ref.Fault(ref.R_LAST_MISSING, 0, 3), 0x530C200000000000),
    (ref.Fault(ref.R_LAST_EARLY, 0, 1), 0x5304200000000000),
    (ref.Fault(ref.DROP_R, 0), 0xB300200000000000),
])
def test_read_fault_entry(fault, word):
    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write()], [fault])
    assert [e.encode() for e in prediction.entries] == [word]


def test_lane_swap_follows_the_preload_data():
    # row 0x220 is beat 2 of preload write 2, where bit 127 is 1 and bit 31 is 0
    config = ref.Config(**BOUNDED)
    data = ref.preload_data(config, 0x220)
    assert (data >> 127 & 1, data >> 31 & 1) == (1, 0)
    fault = ref.Fault(ref.R_LANE_SWAP, 0, 2, 0, 127 << 8 | 31)
    prediction = ref.predict(config, [one_read()], [one_write()], [fault])
    assert [e.encode() for e in prediction.entries] == [0x1308200300000000]
    assert counter(prediction, "R_DATA") == 1

    # in row 0x230 both bits are 0, so the swap changes nothing
    fault = ref.Fault(ref.R_LANE_SWAP, 0, 3, 0, 127 << 8 | 31)
    prediction = ref.predict(config, [one_read()], [one_write()], [fault])
    assert prediction.entries == [] and counter(prediction, "ERRORS") == 0


def test_refuses_lane_swap_under_a_random_write():
    fault = ref.Fault(ref.R_LANE_SWAP, 0, 2, 0, 127 << 8 | 31)
    with pytest.raises(ref.TimingDependent):
        ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write(offset=0x220)], [fault])


def test_unstable_read_logs_stable_and_data():
    fault = ref.Fault(ref.R_UNSTABLE, 0, 1, 9, 0x81)
    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write()], [fault])
    assert sorted(e.encode() for e in prediction.entries) == [0x1304200900000000, 0x6304200000000000]
    assert not prediction.ordered


@pytest.mark.parametrize("fault, words", [
    (ref.Fault(ref.B_RESP, 0, 0, 0, 2), [0x7680480000000000]),
    (ref.Fault(ref.DROP_B, 0), [0xC600480000000000]),
    (ref.Fault(ref.B_EARLY, 0), [0x8600480000000000]),
    (ref.Fault(ref.B_UNSTABLE, 0, 0, 0, 3), [0x76C0480000000000, 0xA6C0480000000000]),
    (ref.Fault(ref.B_UNEXPECTED, 0, 0, 0, 0xC), [0x9C00000000000000]),
])
def test_write_fault_entry(fault, words):
    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write()], [fault])
    assert [e.encode() for e in prediction.entries] == words


def counter(prediction, name):
    return prediction.counters[ref.counter_index(name)][0]


def test_slverr_preload_makes_lines_unchecked():
    write = one_write(preload=True, offset=0x200)
    fault = ref.Fault(ref.B_RESP, 0, 0, 0, 2)
    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], [write], [fault])
    assert counter(prediction, "R_UNCHECKED") == 4
    assert counter(prediction, "R_CHECKED") == 0
    assert counter(prediction, "B_ERRORS") == 1


def test_decerr_read_is_not_compared():
    faults = [ref.Fault(ref.R_RESP, 0, n, 0, 3) for n in range(4)]
    faults.append(ref.Fault(ref.R_DATA, 0, 1, 0, 0xFF))
    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write()], faults)
    assert [e.cls for e in prediction.entries] == [2, 2, 2, 2]
    assert counter(prediction, "R_CHECKED") == 0
    assert counter(prediction, "R_BEATS") == 4


def test_unexpected_logged_once_counted_twice():
    reads = [one_read(), one_read(index=1)]
    faults = [ref.Fault(ref.R_UNEXPECTED, 0, 0, 0, 0xC), ref.Fault(ref.R_UNEXPECTED, 1, 0, 0, 0xC)]
    prediction = ref.predict(ref.Config(**BOUNDED), reads, [one_write()], faults)
    assert len(prediction.entries) == 1
    assert counter(prediction, "R_UNEXPECTED") == 2
    assert counter(prediction, "ERRORS") == 2
    assert counter(prediction, "R_BEATS") == 10


def test_unexpected_b_logged_once_per_id():
    # 12, 12 and 10 after writes 0 to 2, so two entries and three counts
    writes = [one_write(index=i, offset=0x480 + 0x400 * i) for i in range(3)]
    faults = [ref.Fault(ref.B_UNEXPECTED, 0, 0, 0, 0xC), ref.Fault(ref.B_UNEXPECTED, 1, 0, 0, 0xC),
              ref.Fault(ref.B_UNEXPECTED, 2, 0, 0, 0xA)]
    prediction = ref.predict(ref.Config(**BOUNDED), [one_read()], writes, faults)
    assert prediction.entries == [ref.LogEntry(9, 12, 0, 0, 0, 0), ref.LogEntry(9, 10, 0, 0, 0, 0)]
    assert not prediction.ordered
    assert counter(prediction, "B_UNEXPECTED") == 3
    assert counter(prediction, "ERRORS") == 3 and counter(prediction, "B_ERRORS") == 3
    assert counter(prediction, "R_ERRORS") == 0
    assert counter(prediction, "B_COUNT") == 6
    assert counter(prediction, "LOG_COUNT") == 2 and counter(prediction, "NOT_LOGGED") == 0
    assert all(counter(prediction, name) == 0 for name in ("B_RESP", "B_EARLY", "B_STABLE"))


def test_log_keeps_first_256():
    reads = [one_read(index=i, length=16, offset=0x400 * (i % 4)) for i in range(20)]
    faults = [ref.Fault(ref.R_DATA, i, n, n, 1) for i in range(20) for n in range(16)]
    prediction = ref.predict(ref.Config(**BOUNDED), reads, [one_write(offset=0x3000)], faults)
    assert prediction.ordered
    assert counter(prediction, "LOG_COUNT") == 256
    assert counter(prediction, "NOT_LOGGED") == 320 - 256
    assert prediction.entries[-1] == ref.LogEntry(1, 3, 0, 15, 51, 15)


# faults whose outcome rests on timing are refused

def test_refuses_unexpected_id_in_use():
    with pytest.raises(ref.TimingDependent):
        ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write()],
                    [ref.Fault(ref.R_UNEXPECTED, 0, 0, 0, 3)])


def test_refuses_unexpected_b_id_in_use():
    with pytest.raises(ref.TimingDependent):
        ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write()],
                    [ref.Fault(ref.B_UNEXPECTED, 0, 0, 0, 6)])


def test_refuses_unexpected_b_after_a_dropped_b():
    writes = [one_write(offset=0x3000)]
    with pytest.raises(ValueError, match="never gets"):
        ref.predict(ref.Config(**BOUNDED), [one_read()], writes,
                    [ref.Fault(ref.DROP_B, 0), ref.Fault(ref.B_UNEXPECTED, 0, 0, 0, 0xC)])


def test_refuses_error_write_under_a_read():
    with pytest.raises(ref.TimingDependent):
        ref.predict(ref.Config(**BOUNDED), [one_read()], [one_write(offset=0x200)],
                    [ref.Fault(ref.B_RESP, 0, 0, 0, 2)])


def test_refuses_full_log_when_a_read_may_be_passed():
    # the read at 0x400 meets the write at 0x480, so the next read may pass it
    reads = [one_read(index=i, length=16, offset=0x400 * (i % 4)) for i in range(20)]
    faults = [ref.Fault(ref.R_DATA, i, n, n, 1) for i in range(20) for n in range(16)]
    with pytest.raises(ref.TimingDependent):
        ref.predict(ref.Config(**BOUNDED), reads, [one_write()], faults)


def test_one_id_log_is_a_set_when_a_read_may_be_passed():
    reads = [one_read(index=0), one_read(index=1, offset=0x480)]
    faults = [ref.Fault(ref.R_DATA, 0, 0, 0, 1), ref.Fault(ref.R_DATA, 1, 0, 0, 1)]
    assert ref.predict(ref.Config(**BOUNDED), reads, [one_write(offset=0x3000)], faults).ordered
    assert not ref.predict(ref.Config(**BOUNDED), reads, [one_write()], faults).ordered


def test_late_preload_writes_hold_reads():
    # with one ID, the last eight preload writes (lines 224 to 255) may still be in flight
    config = ref.Config(ID_POOL=0x0001, READ_COUNT=1, WRITE_COUNT=1)
    reach = ref.writes_in_reach(list(ref.preload_requests(config)))
    assert sorted(w.index for w in reach) == list(range(56, 64))
    # with sixteen IDs each ID has only four, so every one of them may
    config = ref.Config(ID_POOL=0xFFFF, READ_COUNT=1, WRITE_COUNT=1)
    assert len(ref.writes_in_reach(list(ref.preload_requests(config)))) == 64


def test_refuses_drop_after_an_earlier_request_of_its_id():
    reads = [one_read(index=0, offset=0x1000), one_read(index=1)]
    with pytest.raises(ref.TimingDependent):
        ref.predict(ref.Config(**BOUNDED), reads, [one_write()], [ref.Fault(ref.DROP_R, 1)])
    writes = [one_write(index=0, offset=0x2000), one_write(index=1)]
    with pytest.raises(ref.TimingDependent):
        ref.predict(ref.Config(**BOUNDED), [one_read()], writes, [ref.Fault(ref.DROP_B, 1)])


def test_write_cap_zero_keeps_the_preload():
    config = ref.Config(CAPS=0x000A, WRITE_COUNT=5)
    writes = list(ref.write_stream(config))
    assert len(writes) == 64 and all(w.preload for w in writes)


def test_refuses_unstable_without_throttle():
    with pytest.raises(ref.TimingDependent):
        ref.predict(ref.Config(READ_COUNT=1, WRITE_COUNT=1), [one_read()], [one_write()],
                    [ref.Fault(ref.R_UNSTABLE, 0, 0, 0, 1)])


# time-outs that hold their ID

HELD = dict(ID_POOL=0x0421, READ_COUNT=4, WRITE_COUNT=4)


def test_held_drops_give_one_entry_each():
    reads = [one_read(index=0, ident=0), one_read(index=1, ident=5, offset=0x1000)]
    writes = [one_write(index=0, ident=10, offset=0x2040)]
    faults = [ref.Fault(ref.DROP_R, 1), ref.Fault(ref.DROP_B, 0)]
    prediction = ref.predict_held(ref.Config(**HELD), reads, writes, faults)
    assert prediction.entries == [ref.LogEntry(11, 5, 0, 0, 64, 0), ref.LogEntry(12, 10, 0, 0, 129, 0)]
    assert not prediction.ordered
    assert counter(prediction, "ERRORS") == 2
    assert counter(prediction, "R_ERRORS") == 1 and counter(prediction, "B_ERRORS") == 1
    assert counter(prediction, "R_TIMEOUT") == 1 and counter(prediction, "B_TIMEOUT") == 1
    assert counter(prediction, "R_DATA") == 0
    # handshake and beat counts are not predicted
    assert all(prediction.counters[k][1] == 0 for k in range(8))


def test_held_drop_refuses_a_later_request_of_its_id():
    reads = [one_read(index=0, ident=5), one_read(index=1, ident=5, offset=0x1000)]
    with pytest.raises(ref.TimingDependent):
        ref.predict_held(ref.Config(**HELD), reads, [one_write()], [ref.Fault(ref.DROP_R, 1)])


def test_held_drop_refuses_both_directions_of_one_id():
    reads = [one_read(index=0, ident=5)]
    writes = [one_write(index=0, ident=5)]
    with pytest.raises(ref.TimingDependent):
        ref.predict_held(ref.Config(**HELD), reads, writes, [ref.Fault(ref.DROP_R, 0), ref.Fault(ref.DROP_B, 0)])


def test_held_drops_may_empty_the_pool():
    reads = [one_read(index=0, ident=0, offset=0), one_read(index=1, ident=5, offset=0x400)]
    config = ref.Config(ID_POOL=0x0021, READ_COUNT=4, WRITE_COUNT=4)
    prediction = ref.predict_held(config, reads, [one_write()], [ref.Fault(ref.DROP_R, 0), ref.Fault(ref.DROP_R, 1)])
    assert [(e.cls, e.ident, e.line) for e in prediction.entries] == [(11, 0, 0), (11, 5, 16)]
    assert counter(prediction, "R_TIMEOUT") == 2 and counter(prediction, "B_ERRORS") == 0


def test_held_drop_refuses_other_kinds():
    with pytest.raises(ValueError):
        ref.predict_held(ref.Config(**HELD), [one_read()], [one_write()], [ref.Fault(ref.R_DATA, 0, 0, 0, 1)])


# case folders

def test_case_folders_are_current(tmp_path):
    import gen_cases
    cases = os.path.join(HERE, "..", "tests", "cases")
    for name, make in gen_cases.CASES.items():
        config, faults = make()
        gen_cases.write_case(str(tmp_path / name), config, faults, held=name in gen_cases.HELD_CASES)
        fresh = sorted(os.listdir(tmp_path / name))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(cases, name),
                                                   fresh, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
