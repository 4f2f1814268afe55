# Reference model checks

import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pmcw_model as pm

# States of the Galois LFSR with polynomial 0xB400 from seed 0x0001, worked out by hand
HAND_STATES = [
    0x0001, 0xB400, 0x5A00, 0x2D00, 0x1680, 0x0B40, 0x05A0, 0x02D0,
    0x0168, 0x00B4, 0x005A, 0x002D, 0xB416, 0x5A0B, 0x9905, 0xF882,
]
HAND_CHIPS = [1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 1, 0]


def sample_of(word, receiver, slot):
    base = 24 * receiver + 12 * slot
    i = word >> base & 0x3F
    q = word >> (base + 6) & 0x3F
    return i - 64 if i >= 32 else i, q - 64 if q >= 32 else q


def lfsr_chips(seed, poly, count):
    chips = []
    state = seed
    for _ in range(count):
        chips.append(state & 1)
        state = (state >> 1) ^ (poly if state & 1 else 0)
    return chips


def direct_sum(valid, data, code_at, first_sample, length, receiver, bin_offset):
    i_sum = q_sum = 0
    for m in range(first_sample, first_sample + length):
        n, s = divmod(m, 2)
        if not valid[n]:
            continue
        i, q = sample_of(data[n], receiver, s)
        sign = -1 if code_at(m - bin_offset) else 1
        i_sum += sign * i
        q_sum += sign * q
    return i_sum, q_sum


def random_samples(seed, cycles, valid_fraction):
    rng = random.Random(seed)
    valid = [int(rng.random() < valid_fraction) for _ in range(cycles)]
    data = [rng.getrandbits(96) for _ in range(cycles)]
    return valid, data


def frame_code(config, transmitter, first_word):
    chips = lfsr_chips(config.seed[transmitter], config.poly[transmitter], config.length)

    def code_at(time):
        if time < 2 * first_word:
            return 0
        return chips[(time - 2 * first_word) % config.length]

    return code_at


def test_lfsr_hand_values():
    state = 0x0001
    for expected in HAND_STATES:
        assert state == expected, f"state 0x{state:04x}, expected 0x{expected:04x}"
        state = pm.lfsr_step(state, 0xB400)
    assert pm.code_period(0x0001, 0xB400, 16) == HAND_CHIPS

    # Check the reset seed of tx1, whose first chip of 1 is chip 15
    chips = pm.code_period(0x8000, 0xB400, 17)
    assert chips == [0] * 15 + [1, 0], chips


def test_chip_bus_latency():
    config = pm.Config(True, 128, 0, (0xB400, 0xB400), (0x0001, 0x8000), (0, 3), (0b10, 0))
    start = 20
    model = pm.Model(4, 400, [start, 300], [(0, config), (1, pm.Config())])
    first = start + pm.FRAME_LATENCY
    assert all(word == 0 for word in model.chip_data[:first]), "chips before the first frame"

    # Check tx0 with delay 0 from cycle c + 5
    for k in range(8):
        word = model.chip_data[first + k]
        assert [word >> 0 & 1, word >> 1 & 1] == HAND_CHIPS[2 * k:2 * k + 2], f"tx0 word {k}"

    # Check tx1 delayed by 3 chips
    tx1 = lfsr_chips(0x8000, 0xB400, 40)
    for n in range(first, first + 16):
        word = model.chip_data[n]
        for s in range(2):
            index = 2 * (n - first) + s - 3
            expected = tx1[index] if index >= 0 else 0
            assert word >> (2 + s) & 1 == expected, f"tx1 cycle {n} chip {s}"

    # Check the outer-code bit of period 1
    word = model.chip_data[first + 64]
    assert word & 1 == HAND_CHIPS[0] ^ 1, "outer bit 1 on the first chip of period 1"


def test_one_period_by_direct_sum():
    config = pm.Config(True, 128, 3, (0xB400, 0xD008), (0x1234, 0x0F0F), (5, 0), (0, 0))
    start = 10
    cycles = 500
    valid, data = random_samples(1, cycles, 0.8)
    _, outcome = pm.simulate(4, cycles, [start, 400], [(0, config), (1, pm.Config())], valid, data)
    first = start + pm.FRAME_LATENCY

    for t in range(2):
        offset = config.delay[t] + config.gate
        code_at = frame_code(config, t, first)
        dumps = [d for d in outcome.dumps if d.transmitter == t]
        assert len(dumps) >= 2, f"tx{t} has {len(dumps)} dumps"
        for period, dump in enumerate(dumps[:2]):
            first_sample = 2 * first + period * 128 + offset
            end = first_sample + 128
            assert dump.time == end // 2 + end % 2, f"tx{t} dump time {dump.time}"
            for r in range(4):
                for b in range(4):
                    expected = direct_sum(valid, data, lambda m: code_at(m - offset), first_sample, 128, r, b)
                    assert dump.sums[r][b] == expected, f"tx{t} period {period} rx{r} bin {b}"

    # Check the result order and format, where tx1 dumps first because its offset is smaller
    head = outcome.results[:32]
    order = [(t, r, b) for t in (1, 0) for r in range(4) for b in range(4)]
    assert [(x.transmitter, x.receiver, x.bin) for x in head] == order
    result = pm.Result(1, 2, 5, -1, 131072)
    assert result.word() == (6 << 41) | (5 << 38) | (131072 << 19) | 0x7FFFF


def test_split_word():
    config = pm.Config(True, 129, 0, (0xB400, 0xB400), (0x0001, 0x8000), (0, 0), (0b10, 0b10))
    start = 10
    cycles = 600
    frames = [start, start + 65, start + 400]
    model = pm.Model(4, cycles, frames, [(0, config), (2, pm.Config())])
    first = start + pm.FRAME_LATENCY
    chips = lfsr_chips(0x0001, 0xB400, 129)

    # Check that word 64 ends period 0 on chip 0 and starts period 1 on chip 1
    word = model.chip_data[first + 64]
    assert word & 1 == chips[128], "chip 0 of the split word is chip 128"
    assert word >> 1 & 1 == chips[0] ^ 1, "chip 1 of the split word is the seed chip with outer bit 1"
    assert model.frames[1].first_flag == (pm.RESTART, pm.RESTART)

    valid, data = random_samples(2, cycles, 1.0)
    outcome = model.correlate(valid, data)
    code_at = frame_code(config, 0, first)
    dumps = [d for d in outcome.dumps if d.transmitter == 0]

    # Check that the split period holds 129 samples and dumps a cycle later
    assert dumps[0].time == first + 65, f"dump time {dumps[0].time}"
    for r in range(4):
        for b in range(4):
            assert dumps[0].sums[r][b] == direct_sum(valid, data, code_at, 2 * first, 129, r, b)

    # Check that the restart drops the chip after the split word
    second = first + 65
    code_at = frame_code(config, 0, second)
    assert dumps[1].time == second + 65
    for r in range(4):
        expected = direct_sum(valid, data, code_at, 2 * second, 129, r, 0)
        assert dumps[1].sums[r][0] == expected, f"rx{r} after the restart"

    # Check that the second period of a frame ends on a whole word
    assert dumps[2].time == second + 129, f"dump time {dumps[2].time}"
    for r in range(4):
        expected = direct_sum(valid, data, code_at, 2 * second + 129, 129, r, 0)
        assert dumps[2].sums[r][0] == expected


def test_tap_change_clears_flags():
    base = pm.Config(True, 128, 0, (0xB400, 0xB400), (0x0001, 0x8000), (0, 0), (0, 0))
    wider = pm.Config(True, 128, 30, base.poly, base.seed, base.delay, base.outer)
    start = 10
    frames = [start, start + 74, start + 148, start + 500]
    configs = [(0, wider), (1, base), (2, wider), (3, pm.Config())]
    model = pm.Model(4, 700, frames, configs)
    valid, data = random_samples(3, 700, 1.0)
    outcome = model.correlate(valid, data)

    # Check that gate 30 loses the flag 20 chips before the change and gate 0 keeps it
    flags = {d.flag_chip for d in outcome.dumps if d.transmitter == 0}
    assert 2 * (start + 5) + 128 not in flags, "gate 30 keeps a cleared flag"
    assert 2 * (start + 74 + 5) + 128 in flags, "gate 0 loses a flag that was already due"


TESTS = [
    test_lfsr_hand_values,
    test_chip_bus_latency,
    test_one_period_by_direct_sum,
    test_split_word,
    test_tap_change_clears_flags,
]


def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
