diff --git a/model/make_cases.py b/model/make_cases.py
index 19c4b4f..8fabda9 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -48,6 +48,7 @@ class CaseError(Exception):
 class Commit:
     config: pm.Config
     immediate: bool = False
+    after: int = COMMIT_AFTER_FRAME
 
 
 @dataclass
@@ -85,11 +86,11 @@ class Bus:
         return start
 
 
-def make_config(rng, length, gate, delay, poly=None, seed=None, outer=None):
+def make_config(rng, length, gate, delay, poly=None, seed=None, outer=None, outer_length=64):
     poly = poly or tuple(rng.randrange(0x8000, 0x10000) for _ in range(2))
     seed = seed or tuple(rng.randrange(1, 0x10000) for _ in range(2))
     outer = outer or tuple(rng.getrandbits(64) for _ in range(2))
-    return pm.Config(True, length, gate, tuple(poly), tuple(seed), tuple(delay), tuple(outer))
+    return pm.Config(True, length, gate, tuple(poly), tuple(seed), tuple(delay), tuple(outer), outer_length)
 
 
 def switched_off(config):
@@ -171,11 +172,14 @@ class Case:
             high = self.frame_starts[f] - COMMIT_BEFORE_FRAME
             for action in self.plans[f]:
                 if isinstance(action, (Commit, Refuse)):
+                    floor = low
                     if isinstance(action, Commit):
                         target = action.config.registers()
                         writes = [(a, v) for a, v in target.items() if masked(a) != v]
                         immediate = action.immediate
                         kind = KIND_COMMIT
+                        if f > 0:
+                            floor = self.frame_starts[f - 1] + action.after
                     else:
                         writes = list(action.writes.items())
                         immediate = True
@@ -183,7 +187,7 @@ class Case:
 
                     # Place the staged writes and the commit
                     if immediate:
-                        cycle = max(commit_cycle(low), bus.free)
+                        cycle = max(commit_cycle(floor), bus.free)
                         for address, value in writes:
                             bus.access(KIND_WRITE, cycle, address, value)
                             staged[address] = value
@@ -191,7 +195,7 @@ class Case:
                         for address, value in writes:
                             bus.access(KIND_WRITE, bus.entry_cycle, address, value)
                             staged[address] = value
-                        cycle = max(commit_cycle(low), bus.free)
+                        cycle = max(commit_cycle(floor), bus.free)
                     start = bus.access(kind, cycle, pm.COMMIT, 1)
 
                     # Check the window and the legality
@@ -352,7 +356,7 @@ def outer_gain(frame, transmitter, first_chip, length):
     outer = frame.config.outer[transmitter]
     for x in range(first_chip, first_chip + length):
         period = (x - base) // frame.config.length
-        total += -1 if outer >> (period % 64) & 1 else 1
+        total += -1 if outer >> (period % frame.config.outer_length) & 1 else 1
     return total
 
 
@@ -802,6 +806,196 @@ def case_bins(num_bins, length):
     )
     return case, valid, data, outcome
 
+# Outer code length
+
+OUTER_BUDGET = 40000
+
+
+def period_indices(count, last, start=(0,)):
+    # Outer-code index of each period, for a counter that returns to 0 after the value last
+    indices = list(start)[:count]
+    while len(indices) < count:
+        k = indices[-1]
+        indices.append(0 if k == last else (k + 1) % 64)
+    return indices
+
+
+def frame_periods(case, f):
+    first_word, last_word = case.word_range(f)
+    return -(-2 * (last_word - first_word) // case.model.frames[f].config.length)
+
+
+def next_index(case, f):
+    # Index of the period after the last one that frame f starts
+    config = case.model.frames[f].config
+    return period_indices(frame_periods(case, f) + 1, config.outer_length - 1)[-1]
+
+
+def outer_faults(case, f, switch=None):
+    # Right and wrong indices of frame f for each fault of the period counter
+    model = case.model
+    config = model.frames[f].config
+    count = frame_periods(case, f)
+    last = config.outer_length - 1
+    right = period_indices(count, last)
+    faults = {"wrapping at 64": (right, period_indices(count, 63))}
+    if config.outer_length < 64:
+        faults["wrapping one period late"] = (right, period_indices(count, last + 1))
+    if f > 0 and model.frames[f - 1].enable and count > 1:
+        stale = period_indices(count, last, (0, next_index(case, f - 1)))
+        faults["keeping the next index of the frame before"] = (right, stale)
+    if switch is not None:
+        period, length = switch
+        moved = period_indices(count, length - 1, right[:period + 1])
+        faults["taking the committed length within the frame"] = (right, moved)
+
+    # Chip 1 of a split word carries the index of the next period
+    following = period_indices(count + 1, last)
+    splits = [k for k in range(count - 1) if (k + 1) * config.length % 2]
+    carried = [following[k + 1] for k in splits]
+    faults["split words taking the index of chip 0"] = (carried, [following[k] for k in splits])
+    faults["split words stepping past the wrap"] = (carried, [(following[k] + 1) % 64 for k in splits])
+    return faults
+
+
+def marked_outer(rng):
+    # Set bit 0 of tx0 and clear the bits that a wrap to the wrong index would take (1, 2, 3, 31 and 63)
+    wrong = 1 << 1 | 1 << 2 | 1 << 3 | 1 << 31 | 1 << 63
+    return (rng.getrandbits(64) & ~wrong | 1, rng.getrandbits(64))
+
+
+def outer_bits(config, indices):
+    return [tuple(config.outer[t] >> k & 1 for t in range(2)) for k in indices]
+
+
+def check_outer_faults(case, checks):
+    # Every listed fault must change the outer-code bits, and so the chips, of its frame
+    count = 0
+    for f, names, switch in checks:
+        config = case.model.frames[f].config
+        faults = outer_faults(case, f, switch)
+        for name in names:
+            if name not in faults:
+                raise CaseError(f"{case.name}: frame {f} cannot show a fault {name}")
+            right, wrong = faults[name]
+            if outer_bits(config, wrong) == outer_bits(config, right):
+                raise CaseError(f"{case.name}: frame {f} gives the same chips with the period index {name}")
+            count += 1
+    return count
+
+
+def finish_outer(case, checks):
+    faults = check_outer_faults(case, checks)
+    valid, data = random_stream(case, valid_fraction=0.9)
+    outcome = case.model.correlate(valid, data)
+    lengths = sorted({f.config.outer_length for f in case.model.frames if f.enable})
+    case.notes.append(f"Outer code lengths {', '.join(str(m) for m in lengths)}.")
+    case.notes.append(f"{faults} faults of the period index are checked to change the chips of their frames.")
+    return case, valid, data, outcome
+
+
+def case_outer(num_bins):
+    case = Case("outer", num_bins, seed=808, budget=OUTER_BUDGET)
+    rng = case.rng
+    every = ["wrapping at 64", "wrapping one period late"]
+    stale = ["keeping the next index of the frame before"]
+    split = ["split words taking the index of chip 0", "split words stepping past the wrap"]
+    moved = ["taking the committed length within the frame"]
+    checks = []
+
+    # Run M = 64 at L = 128 past two wraps, then a frame of exactly 64 periods
+    full = make_config(rng, 128, 3, (0, 21), outer=marked_outer(rng))
+    case.frame(130 * 64, full)
+    checks.append((case.frame(64 * 64, full), stale, None))
+    checks.append((case.frame(3 * 64, full), stale, None))
+
+    # Change M to 2 at a frame start, then commit M = 64 in period 4 of a frame
+    two = replace(full, outer_length=2)
+    checks.append((case.frame(5 * 64, two), every + stale, None))
+    checks.append((case.frame(4 * 64, two), every, None))
+    checks.append((case.frame(12 * 64, two), every + stale + moved, (4, 64)))
+    case.frame(3 * 64, full, [Commit(full, after=4 * 64 + 16)])
+
+    # Change M to 1 after a frame that ends in period 3
+    one = replace(full, outer_length=1)
+    checks.append((case.frame(3 * 64, one), every + stale, None))
+    case.frame(4 * 64, one)
+
+    # Run M = 1 and M = 2 at L = 129, where every other period ends in a split word
+    odd_one = replace(one, length=129)
+    checks.append((case.frame(387, odd_one), every + split[1:], None))
+    case.frame(258, odd_one)
+    odd_two = replace(odd_one, outer_length=2)
+    checks.append((case.frame(387, odd_two), every + stale, None))
+    checks.append((case.frame(258, odd_two), every + stale, None))
+    checks.append((case.frame(323, odd_two), every + stale, None))
+
+    # Commit M = 31 in period 9 of an M = 64 frame, then run M = 31 past two wraps
+    odd_full = replace(odd_one, outer_length=64)
+    checks.append((case.frame(40 * 129 // 2, odd_full), moved, (9, 31)))
+    thirty_one = replace(odd_one, outer_length=31)
+    commit = Commit(thirty_one, after=9 * 129 // 2 + 16)
+    checks.append((case.frame(4064, thirty_one, [commit, Read(pm.OUTER_LENGTH, 31)]), every + split, None))
+
+    # Refuse M of 0, 65, 127 and 128, one of them beside a new seed, before a frame of exactly 62 periods
+    tx0 = pm.TX_BASE[0]
+    refusals = [
+        Refuse({pm.OUTER_LENGTH: 0}),
+        Read(pm.STATUS, 0x2),
+        Read(pm.OUTER_LENGTH, 0),
+        Refuse({pm.OUTER_LENGTH: 65, tx0 + pm.SEED: thirty_one.seed[0] ^ 0x0F0F}),
+        Read(pm.OUTER_LENGTH, 65),
+        Refuse({pm.OUTER_LENGTH: 127}),
+        Refuse({pm.OUTER_LENGTH: 0xFFFFFF80}),
+        Read(pm.STATUS, 0x2),
+        Read(pm.OUTER_LENGTH, 0),
+    ]
+    checks.append((case.frame(62 * 129 // 2, thirty_one, refusals), every + stale + split, None))
+    checks.append((case.frame(194, thirty_one), stale, None))
+    case.frame(400, switched_off(thirty_one))
+    case.build_model()
+    case.notes.append(
+        "Frames of exactly 64, 4, 4 and 62 periods are followed by frames of the same M. Two commits land"
+        " within a frame, of M = 64 in period 4 of an M = 2 frame and of M = 31 in period 9 of an M = 64"
+        " frame. Four commits of M = 0, 65, 127 and 128 are refused before the frame of 62 periods."
+    )
+    return finish_outer(case, checks)
+
+
+def case_outer_long(num_bins):
+    case = Case("outer_long", num_bins, seed=909, budget=OUTER_BUDGET)
+    rng = case.rng
+    every = ["wrapping at 64", "wrapping one period late"]
+    stale = ["keeping the next index of the frame before"]
+    split = ["split words taking the index of chip 0", "split words stepping past the wrap"]
+    checks = []
+
+    # Run M = 63 at L = 129 past two wraps, each after a period that ends in a split word
+    odd = make_config(rng, 129, 7, (0, 9), outer=marked_outer(rng), outer_length=63)
+    checks.append((case.frame(127 * 129 // 2 + 1, odd), every + split, None))
+
+    # Run frames of exactly 63 periods at L = 128
+    even = replace(odd, length=128, seed=(rng.randrange(1, 0x10000), rng.randrange(1, 0x10000)))
+    checks.append((case.frame(63 * 64, even), stale, None))
+    checks.append((case.frame(3 * 64, even), stale, None))
+
+    # Run L = 4095 with M of 1, 2 and 3, with two frames of exactly two periods
+    long_one = replace(odd, length=4095, outer_length=1)
+    checks.append((case.frame(3 * 4095 // 2 + 1, long_one), every + split[1:], None))
+    long_two = replace(long_one, outer_length=2)
+    checks.append((case.frame(4095, long_two), stale, None))
+    checks.append((case.frame(4095, long_two), stale, None))
+    long_three = replace(long_one, outer_length=3)
+    checks.append((case.frame(4 * 4095 // 2, long_three), every + stale + split, None))
+    case.frame(400, switched_off(long_three))
+    case.build_model()
+    case.notes.append(
+        "With an odd L and an odd M, the period before each wrap ends in a split word whose chip 1"
+        " carries bit 0. Frames of exactly 63 periods (L = 128) and of two periods (L = 4095, M = 2)"
+        " are followed by frames of the same M, and the second frame of two periods by M = 3."
+    )
+    return finish_outer(case, checks)
+
 
 CASES = [
     case_workload,
@@ -810,6 +1004,8 @@ CASES = [
     case_frames,
     case_disable,
     case_commit,
+    case_outer,
+    case_outer_long,
 ]
 
 # Cases of the bin-count regression, each at its own bin count
diff --git a/model/pmcw_model.py b/model/pmcw_model.py
index c0a250c..890547e 100644
--- a/model/pmcw_model.py
+++ b/model/pmcw_model.py
@@ -11,6 +11,7 @@ SUM_MAX = (1 << (SUM_BITS - 1)) - 1
 LENGTH_MIN = 128
 LENGTH_MAX = 4096
 TAPS_MAX = 63
+OUTER_LENGTH_MAX = 64
 
 NO_FLAG = 0
 PERIOD_START = 1
@@ -23,6 +24,7 @@ RANGE_GATE = 0x08
 COMMIT = 0x0C
 STATUS = 0x10
 INFO = 0x14
+OUTER_LENGTH = 0x18
 TX_BASE = (0x20, 0x40)
 POLY = 0x00
 SEED = 0x04
@@ -34,6 +36,7 @@ REGISTER_MASK = {
     CTRL: 0x1,
     CODE_LENGTH: 0x1FFF,
     RANGE_GATE: 0x3F,
+    OUTER_LENGTH: 0x7F,
 }
 for _base in TX_BASE:
     REGISTER_MASK[_base + POLY] = 0xFFFF
@@ -46,6 +49,7 @@ REGISTER_RESET = {
     CTRL: 0,
     CODE_LENGTH: 128,
     RANGE_GATE: 0,
+    OUTER_LENGTH: 64,
     TX_BASE[0] + POLY: 0xB400,
     TX_BASE[0] + SEED: 0x0001,
     TX_BASE[0] + DELAY: 0,
@@ -72,10 +76,13 @@ class Config:
     seed: tuple = (0x0001, 0x8000)
     delay: tuple = (0, 0)
     outer: tuple = (0, 0)
+    outer_length: int = 64
 
     def legal(self):
         if not LENGTH_MIN <= self.length <= LENGTH_MAX:
             return False
+        if not 1 <= self.outer_length <= OUTER_LENGTH_MAX:
+            return False
         return all(d + self.gate <= TAPS_MAX for d in self.delay)
 
     def registers(self):
@@ -83,6 +90,7 @@ class Config:
             CTRL: int(self.enable),
             CODE_LENGTH: self.length,
             RANGE_GATE: self.gate,
+            OUTER_LENGTH: self.outer_length,
         }
         for t, base in enumerate(TX_BASE):
             values[base + POLY] = self.poly[t]
@@ -105,13 +113,14 @@ class Config:
             seed=tuple(field_of(b + SEED) for b in TX_BASE),
             delay=tuple(field_of(b + DELAY) for b in TX_BASE),
             outer=tuple(field_of(b + OUTER_HI) << 32 | field_of(b + OUTER_LO) for b in TX_BASE),
+            outer_length=field_of(OUTER_LENGTH),
         )
 
     def describe(self):
         if not self.enable:
             text = "disabled"
         else:
-            text = f"enabled, L {self.length}"
+            text = f"enabled, L {self.length}, M {self.outer_length}"
         text += f", gate {self.gate}"
         for t in range(TRANSMITTERS):
             text += (
@@ -314,7 +323,7 @@ class Model:
                     m = 2 * first + j
                     chip = chips[index]
                     self.code[t][m] = chip
-                    self.coded[t][m] = chip ^ (outer >> (period % 64)) & 1
+                    self.coded[t][m] = chip ^ (outer >> (period % config.outer_length)) & 1
                     if index == 0 and j > 0:
                         self.flag[t][m] = PERIOD_START
 
diff --git a/model/test_model.py b/model/test_model.py
index b1dbb58..492b9a0 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -188,12 +188,95 @@ def test_tap_change_clears_flags():
     assert 2 * (start + 74 + 5) + 128 in flags, "gate 0 loses a flag that was already due"
 
 
+def outer_of_chip(model, transmitter, config, first_word, time):
+    # Outer-code bit that the model applied to one chip at delay 0
+    chips = lfsr_chips(config.seed[transmitter], config.poly[transmitter], config.length)
+    index = time - 2 * first_word
+    word = model.chip_data[time >> 1]
+    return (word >> (2 * transmitter + (time & 1)) & 1) ^ chips[index % config.length]
+
+
+def test_outer_length_periods():
+    outer = (0b0110_1001, 0b1011_0100)
+    config = pm.Config(True, 128, 0, (0xB400, 0xD008), (0x0001, 0x1234), (0, 0), outer, 3)
+    start = 10
+    model = pm.Model(4, 1400, [start, 1300], [(0, config), (1, pm.Config())])
+    first = start + pm.FRAME_LATENCY
+
+    # Check both chips of every period against bit k mod 3
+    for t in range(2):
+        for k in range(19):
+            for chip in (128 * k, 128 * k + 127):
+                expected = outer[t] >> (k % 3) & 1
+                assert outer_of_chip(model, t, config, first, 2 * first + chip) == expected, f"tx{t} period {k}"
+
+
+def test_outer_length_split_word():
+    outer = (0b01, 0b10)
+    frames = [10, 10 + 129 * 3, 10 + 129 * 3 + 200]
+    for length, periods in ((1, 6), (2, 6), (3, 6), (64, 6)):
+        config = pm.Config(True, 129, 0, (0xB400, 0xB400), (0x0001, 0x8000), (0, 0), outer, length)
+        model = pm.Model(4, 800, frames, [(0, config), (2, pm.Config())])
+        first = frames[0] + pm.FRAME_LATENCY
+
+        # Chip 1 of the word that ends an even period carries the bit of the next period
+        for k in range(0, periods, 2):
+            split = 2 * first + 129 * (k + 1) - 1
+            assert split % 2 == 0, "the period must end on chip 0 of its word"
+            for t in range(2):
+                assert outer_of_chip(model, t, config, first, split) == outer[t] >> (k % length) & 1
+                after = outer[t] >> ((k + 1) % length) & 1
+                assert outer_of_chip(model, t, config, first, split + 1) == after, f"M {length} period {k + 1}"
+
+
+def test_outer_length_restarts_at_frame_start():
+    outer = (0b1110, 0b0001)
+    config = pm.Config(True, 128, 0, (0xB400, 0xB400), (0x0001, 0x8000), (0, 0), outer, 2)
+    shorter = pm.Config(True, 128, 0, (0xB400, 0xB400), (0x0001, 0x8000), (0, 0), outer, 1)
+    frames = [10, 10 + 64 * 3, 10 + 64 * 7, 10 + 64 * 10]
+    model = pm.Model(4, 900, frames, [(0, config), (2, shorter), (3, pm.Config())])
+
+    # Check that every frame starts at bit 0 and that the third takes M = 1
+    for f, count, length in ((0, 3, 2), (1, 4, 2), (2, 3, 1)):
+        first = frames[f] + pm.FRAME_LATENCY
+        for k in range(count):
+            for t in range(2):
+                bit = outer_of_chip(model, t, model.frames[f].config, first, 2 * first + 128 * k)
+                assert bit == outer[t] >> (k % length) & 1, f"frame {f} period {k} tx{t}"
+
+
+def test_outer_length_register():
+    assert pm.REGISTER_RESET[pm.OUTER_LENGTH] == 64
+    assert pm.Config().outer_length == 64
+    values = dict(pm.REGISTER_RESET)
+    assert pm.Config.from_registers(values) == pm.Config()
+
+    # Keep bits 6 to 0, and judge the legality of M itself
+    for written, length, legal in ((0xFFFFFF80, 0, False), (1, 1, True), (64, 64, True), (65, 65, False),
+                                   (0xFFFFFFFF, 127, False), (0x1C0, 64, True)):
+        values[pm.OUTER_LENGTH] = written
+        config = pm.Config.from_registers(values)
+        assert config.outer_length == length, f"0x{written:08x} gives M {config.outer_length}"
+        assert config.legal() == legal, f"M {length}"
+        assert config.registers()[pm.OUTER_LENGTH] == length
+    try:
+        pm.Model(4, 100, [10], [(0, pm.Config(True, outer_length=0))])
+    except pm.ModelError:
+        pass
+    else:
+        raise AssertionError("the model took M = 0")
+
+
 TESTS = [
     test_lfsr_hand_values,
     test_chip_bus_latency,
     test_one_period_by_direct_sum,
     test_split_word,
     test_tap_change_clears_flags,
+    test_outer_length_periods,
+    test_outer_length_split_word,
+    test_outer_length_restarts_at_frame_start,
+    test_outer_length_register,
 ]
 
 
