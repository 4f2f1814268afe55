# PMCW reference model

from dataclasses import dataclass

TRANSMITTERS = 2
RECEIVERS = 4
FRAME_LATENCY = 5
SUM_BITS = 19
SUM_MIN = -(1 << (SUM_BITS - 1))
SUM_MAX = (1 << (SUM_BITS - 1)) - 1
LENGTH_MIN = 128
LENGTH_MAX = 4096
TAPS_MAX = 63

NO_FLAG = 0
PERIOD_START = 1
RESTART = 2

# Register addresses
CTRL = 0x00
CODE_LENGTH = 0x04
RANGE_GATE = 0x08
COMMIT = 0x0C
STATUS = 0x10
INFO = 0x14
TX_BASE = (0x20, 0x40)
POLY = 0x00
SEED = 0x04
DELAY = 0x08
OUTER_LO = 0x10
OUTER_HI = 0x14

REGISTER_MASK = {
    CTRL: 0x1,
    CODE_LENGTH: 0x1FFF,
    RANGE_GATE: 0x3F,
}
for _base in TX_BASE:
    REGISTER_MASK[_base + POLY] = 0xFFFF
    REGISTER_MASK[_base + SEED] = 0xFFFF
    REGISTER_MASK[_base + DELAY] = 0x3F
    REGISTER_MASK[_base + OUTER_LO] = 0xFFFFFFFF
    REGISTER_MASK[_base + OUTER_HI] = 0xFFFFFFFF

REGISTER_RESET = {
    CTRL: 0,
    CODE_LENGTH: 128,
    RANGE_GATE: 0,
    TX_BASE[0] + POLY: 0xB400,
    TX_BASE[0] + SEED: 0x0001,
    TX_BASE[0] + DELAY: 0,
    TX_BASE[0] + OUTER_LO: 0,
    TX_BASE[0] + OUTER_HI: 0,
    TX_BASE[1] + POLY: 0xB400,
    TX_BASE[1] + SEED: 0x8000,
    TX_BASE[1] + DELAY: 0,
    TX_BASE[1] + OUTER_LO: 0,
    TX_BASE[1] + OUTER_HI: 0,
}


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Config:
    enable: bool = False
    length: int = 128
    gate: int = 0
    poly: tuple = (0xB400, 0xB400)
    seed: tuple = (0x0001, 0x8000)
    delay: tuple = (0, 0)
    outer: tuple = (0, 0)

    def legal(self):
        if not LENGTH_MIN <= self.length <= LENGTH_MAX:
            return False
        return all(d + self.gate <= TAPS_MAX for d in self.delay)

    def registers(self):
        values = {
            CTRL: int(self.enable),
            CODE_LENGTH: self.length,
            RANGE_GATE: self.gate,
        }
        for t, base in enumerate(TX_BASE):
            values[base + POLY] = self.poly[t]
            values[base + SEED] = self.seed[t]
            values[base + DELAY] = self.delay[t]
            values[base + OUTER_LO] = self.outer[t] & 0xFFFFFFFF
            values[base + OUTER_HI] = self.outer[t] >> 32
        return values

    @staticmethod
    def from_registers(values):
        def field_of(address):
            return values[address] & REGISTER_MASK[address]

        return Config(
            enable=bool(field_of(CTRL)),
            length=field_of(CODE_LENGTH),
            gate=field_of(RANGE_GATE),
            poly=tuple(field_of(b + POLY) for b in TX_BASE),
            seed=tuple(field_of(b + SEED) for b in TX_BASE),
            delay=tuple(field_of(b + DELAY) for b in TX_BASE),
            outer=tuple(field_of(b + OUTER_HI) << 32 | field_of(b + OUTER_LO) for b in TX_BASE),
        )

    def describe(self):
        if not self.enable:
            text = "disabled"
        else:
            text = f"enabled, L {self.length}"
        text += f", gate {self.gate}"
        for t in range(TRANSMITTERS):
            text += (
                f"; tx{t} poly 0x{self.poly[t]:04x} seed 0x{self.seed[t]:04x}"
                f" delay {self.delay[t]} outer 0x{self.outer[t]:016x}"
            )
        return text


# The core reset leaves the pending and active sets disabled with zero taps.
RESET_CONFIG = Config()


def lfsr_step(state, poly):
    return (state >> 1) ^ (poly if state & 1 else 0)


def code_period(seed, poly, length):
    chips = []
    state = seed
    for _ in range(length):
        chips.append(state & 1)
        state = lfsr_step(state, poly)
    return chips


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word, receiver, slot):
    base = 24 * receiver + 12 * slot
    return to_signed(word >> base, 6), to_signed(word >> (base + 6), 6)


def pack_samples(samples):
    word = 0
    for r in range(RECEIVERS):
        for s in range(2):
            i, q = samples[r][s]
            if not (-32 <= i <= 31 and -32 <= q <= 31):
                raise ModelError(f"sample ({i}, {q}) does not fit 6 bits")
            base = 24 * r + 12 * s
            word |= (i & 0x3F) << base
            word |= (q & 0x3F) << (base + 6)
    return word


@dataclass
class Frame:
    index: int
    start: int
    first_word: int
    end_word: int
    config: Config
    taps: tuple
    tap_change: tuple
    first_flag: tuple
    next_index: int

    @property
    def enable(self):
        return self.config.enable


@dataclass
class Dump:
    time: int
    transmitter: int
    flag_chip: int
    sums: list


@dataclass
class Result:
    transmitter: int
    receiver: int
    bin: int
    i: int
    q: int

    @property
    def pair(self):
        return self.transmitter << 2 | self.receiver

    def word(self):
        mask = (1 << SUM_BITS) - 1
        data = (self.q & mask) << SUM_BITS | (self.i & mask)
        return self.pair << 41 | self.bin << 38 | data


@dataclass
class Readout:
    dump: Dump
    first_shift: int
    last_shift: int
    slack: int


@dataclass
class Outcome:
    dumps: list
    readouts: list
    results: list

    @property
    def min_slack(self):
        slacks = [r.slack for r in self.readouts if r.slack is not None]
        return min(slacks) if slacks else None

    @property
    def last_result_cycle(self):
        return self.readouts[-1].last_shift if self.readouts else 0


class Model:
    def __init__(self, num_bins, cycles, frame_starts, configs):
        if not 4 <= num_bins <= 8:
            raise ModelError(f"NUM_BINS {num_bins} outside 4 to 8")
        if any(b <= a for a, b in zip(frame_starts, frame_starts[1:])):
            raise ModelError("frame starts must be strictly increasing")
        if frame_starts and frame_starts[0] < 0:
            raise ModelError("frame start before cycle 0")
        indices = [f for f, _ in configs]
        if indices != sorted(set(indices)):
            raise ModelError("configurations must be given in frame order, one per frame")
        for f, config in configs:
            if not config.legal():
                raise ModelError(f"illegal configuration at frame {f}: {config.describe()}")
        self.num_bins = num_bins
        self.cycles = cycles
        self.frame_starts = list(frame_starts)
        self.configs = list(configs)
        self._build_frames()
        self._build_chips()
        self._build_chip_data()

    def _build_frames(self):
        pending = RESET_CONFIG
        schedule = dict(self.configs)
        active_taps = tuple((RESET_CONFIG.delay[t], RESET_CONFIG.gate) for t in range(TRANSMITTERS))
        previous_enable = False
        previous_next_index = None
        self.frames = []
        for f, start in enumerate(self.frame_starts):
            pending = schedule.get(f, pending)
            first_word = start + FRAME_LATENCY
            if f + 1 < len(self.frame_starts):
                end_word = self.frame_starts[f + 1] + FRAME_LATENCY
            else:
                end_word = max(first_word, self.cycles)

            # Keep the active taps through a disabled frame
            if pending.enable:
                taps = tuple((pending.delay[t], pending.gate) for t in range(TRANSMITTERS))
            else:
                taps = active_taps
            tap_change = tuple(taps[t] != active_taps[t] for t in range(TRANSMITTERS))

            # Flag the first chip
            boundary = previous_enable and previous_next_index == 0
            first_flag = tuple(
                PERIOD_START if boundary and not tap_change[t] else RESTART
                for t in range(TRANSMITTERS)
            )

            next_index = (2 * (end_word - first_word)) % pending.length if pending.enable else None
            self.frames.append(
                Frame(f, start, first_word, end_word, pending, taps, tap_change, first_flag, next_index)
            )
            previous_enable = pending.enable
            previous_next_index = next_index
            active_taps = taps

    def _build_chips(self):
        size = 2 * self.cycles
        self.code = [[0] * size for _ in range(TRANSMITTERS)]
        self.coded = [[0] * size for _ in range(TRANSMITTERS)]
        self.flag = [[NO_FLAG] * size for _ in range(TRANSMITTERS)]
        self.owner = [-1] * self.cycles
        self.clear_before = [[0] * self.cycles for _ in range(TRANSMITTERS)]

        for frame in self.frames:
            first = frame.first_word
            last = min(frame.end_word, self.cycles)
            if first >= last:
                continue
            for n in range(first, last):
                self.owner[n] = frame.index
            config = frame.config
            for t in range(TRANSMITTERS):
                self.flag[t][2 * first] = frame.first_flag[t]
                if not config.enable:
                    continue
                chips = code_period(config.seed[t], config.poly[t], config.length)
                outer = config.outer[t]
                for j in range(2 * (last - first)):
                    period, index = divmod(j, config.length)
                    m = 2 * first + j
                    chip = chips[index]
                    self.code[t][m] = chip
                    self.coded[t][m] = chip ^ (outer >> (period % 64)) & 1
                    if index == 0 and j > 0:
                        self.flag[t][m] = PERIOD_START

        # Clear old period-start flags from the first word of each tap change
        for t in range(TRANSMITTERS):
            bound = 0
            changes = {f.first_word: 2 * f.first_word for f in self.frames if f.tap_change[t]}
            for n in range(self.cycles):
                bound = changes.get(n, bound)
                self.clear_before[t][n] = bound

    def taps_at(self, n):
        owner = self.owner[n]
        if owner < 0:
            return tuple((RESET_CONFIG.delay[t], RESET_CONFIG.gate) for t in range(TRANSMITTERS))
        return self.frames[owner].taps

    def _build_chip_data(self):
        self.chip_data = []
        for n in range(self.cycles):
            taps = self.taps_at(n)
            word = 0
            for t in range(TRANSMITTERS):
                delay = taps[t][0]
                for s in range(2):
                    m = 2 * n + s - delay
                    if m >= 0 and self.coded[t][m]:
                        word |= 1 << (2 * t + s)
            self.chip_data.append(word)

    def correlate(self, rx_valid, rx_data):
        if len(rx_valid) != self.cycles or len(rx_data) != self.cycles:
            raise ModelError("sample streams must cover every cycle")
        bins = self.num_bins
        sums = [[[0, 0] for _ in range(RECEIVERS * bins)] for _ in range(TRANSMITTERS)]
        is_open = [False] * TRANSMITTERS
        dumps = []

        for n in range(self.cycles):
            taps = self.taps_at(n)
            valid = rx_valid[n]
            if valid:
                word = rx_data[n]
                samples = [[unpack_sample(word, r, s) for r in range(RECEIVERS)] for s in range(2)]
            for t in range(TRANSMITTERS):
                offset = taps[t][0] + taps[t][1]
                clear = self.clear_before[t][n]
                code = self.code[t]
                total = sums[t]
                for s in range(2):
                    replica = 2 * n + s - offset
                    flag = self.flag[t][replica] if replica >= 0 else NO_FLAG
                    if flag == PERIOD_START and replica < clear:
                        flag = NO_FLAG

                    # Act on the flag before the sample
                    if flag == PERIOD_START:
                        if is_open[t]:
                            snapshot = [[tuple(total[r * bins + b]) for b in range(bins)] for r in range(RECEIVERS)]
                            dumps.append(Dump(n + s, t, replica, snapshot))
                        is_open[t] = True
                        for pair in total:
                            pair[0] = pair[1] = 0
                    elif flag == RESTART:
                        is_open[t] = True
                        for pair in total:
                            pair[0] = pair[1] = 0

                    # Add the sample with the sign of each bin chip
                    if not valid:
                        continue
                    for b in range(bins):
                        position = replica - b
                        negate = position >= 0 and code[position]
                        for r in range(RECEIVERS):
                            i, q = samples[s][r]
                            pair = total[r * bins + b]
                            if negate:
                                pair[0] -= i
                                pair[1] -= q
                            else:
                                pair[0] += i
                                pair[1] += q

        dumps.sort(key=lambda d: (d.time, d.transmitter))
        for dump in dumps:
            for row in dump.sums:
                for i, q in row:
                    if not (SUM_MIN <= i <= SUM_MAX and SUM_MIN <= q <= SUM_MAX):
                        raise ModelError(f"sum ({i}, {q}) of dump at {dump.time} does not fit {SUM_BITS} bits")
        readouts = self._schedule_readout(dumps)
        results = [
            Result(d.transmitter, r, b, *d.sums[r][b])
            for d in dumps
            for r in range(RECEIVERS)
            for b in range(self.num_bins)
        ]
        return Outcome(dumps, readouts, results)

    def _schedule_readout(self, dumps):
        # A dump at time T loads the shadows on edge T + 4 and the shift may start on edge T + 5.
        # The last shift of a readout may share its edge with the next load of the same shadows.
        length = RECEIVERS * self.num_bins
        readouts = []
        last_edge = -1
        for k, dump in enumerate(dumps):
            first = max(dump.time + 5, last_edge + 1)
            last = first + length - 1
            following = next((d for d in dumps[k + 1:] if d.transmitter == dump.transmitter), None)
            slack = None
            if following is not None:
                slack = following.time + 4 - last
                if slack < 0:
                    raise ModelError(
                        f"readout of tx{dump.transmitter} dump at {dump.time} overruns the dump at {following.time}"
                    )
            readouts.append(Readout(dump, first, last, slack))
            last_edge = last
        return readouts


def simulate(num_bins, cycles, frame_starts, configs, rx_valid, rx_data):
    model = Model(num_bins, cycles, frame_starts, configs)
    return model, model.correlate(rx_valid, rx_data)
