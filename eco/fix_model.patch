--- a/model/pmcw_model.py
+++ b/model/pmcw_model.py
@@ -172,6 +172,7 @@
     tap_change: tuple
     first_flag: tuple
     next_index: int
+    boundary: bool = False
 
     @property
     def enable(self):
@@ -281,7 +282,7 @@
 
             next_index = (2 * (end_word - first_word)) % pending.length if pending.enable else None
             self.frames.append(
-                Frame(f, start, first_word, end_word, pending, taps, tap_change, first_flag, next_index)
+                Frame(f, start, first_word, end_word, pending, taps, tap_change, first_flag, next_index, boundary)
             )
             previous_enable = pending.enable
             previous_next_index = next_index
@@ -293,7 +294,6 @@
         self.coded = [[0] * size for _ in range(TRANSMITTERS)]
         self.flag = [[NO_FLAG] * size for _ in range(TRANSMITTERS)]
         self.owner = [-1] * self.cycles
-        self.clear_before = [[0] * self.cycles for _ in range(TRANSMITTERS)]
 
         for frame in self.frames:
             first = frame.first_word
@@ -318,13 +318,67 @@
                     if index == 0 and j > 0:
                         self.flag[t][m] = PERIOD_START
 
-        # Clear old period-start flags from the first word of each tap change
+        self._build_handover()
+
+    def _build_handover(self):
+        # Walk the tap changes of each transmitter. A switch at cycle N gives the samples of cycles N and later the
+        # new offset and ignores the period-start flags of chips before 2N for them. An injected dump at chip time h
+        # acts on the sample of that time as a period-start flag of its replica chip.
+        self.switches = [[] for _ in range(TRANSMITTERS)]
+        self.injected = [set() for _ in range(TRANSMITTERS)]
         for t in range(TRANSMITTERS):
-            bound = 0
-            changes = {f.first_word: 2 * f.first_word for f in self.frames if f.tap_change[t]}
-            for n in range(self.cycles):
-                bound = changes.get(n, bound)
-                self.clear_before[t][n] = bound
+            switches = self.switches[t]
+            injected = self.injected[t]
+            select = RESET_CONFIG.delay[t] + RESET_CONFIG.gate
+            pending = None
+            for frame in self.frames:
+                if not frame.tap_change[t]:
+                    continue
+                first_word = frame.first_word
+                offset = sum(frame.taps[t])
+
+                # Finish a switch that came due before this frame
+                if pending is not None and pending[0] < first_word:
+                    cycle, select, dump, _ = pending
+                    switches.append((cycle, select))
+                    if dump is not None:
+                        injected.add(dump)
+                    pending = None
+
+                # Hold the old offset until the old period has met its last sample
+                later = offset >= select
+                wait = (select + 1) // 2 if later else offset // 2
+                dump = 2 * first_word + select if later and frame.boundary else None
+
+                # A smaller offset on a boundary keeps the switch and dump that a later change could still make
+                held = (first_word + (select + 1) // 2, 2 * first_word + select) if frame.boundary and not later else None
+
+                if pending is not None:
+                    # Dump the period before a pending smaller offset, as a single change from its offset would, when
+                    # the dump comes no later than this change's own switch
+                    if pending[3] is not None and pending[3][0] <= first_word + wait:
+                        pending = (pending[3][0], offset, pending[3][1], None)
+                        continue
+
+                    # Keep a switch still waiting, and its dump, when it comes no later than this change's own
+                    if pending[0] <= first_word + wait:
+                        pending = (pending[0], offset, pending[2], None)
+                        continue
+                    pending = None
+
+                if wait == 0:
+                    switches.append((first_word, offset))
+                    select = offset
+                    if dump is not None:
+                        injected.add(dump)
+                else:
+                    pending = (first_word + wait, offset, dump, held)
+
+            if pending is not None:
+                cycle, select, dump, _ = pending
+                switches.append((cycle, select))
+                if dump is not None:
+                    injected.add(dump)
 
     def taps_at(self, n):
         owner = self.owner[n]
@@ -353,15 +407,21 @@
         is_open = [False] * TRANSMITTERS
         dumps = []
 
+        offsets = [RESET_CONFIG.delay[t] + RESET_CONFIG.gate for t in range(TRANSMITTERS)]
+        clears = [0] * TRANSMITTERS
+        upcoming = [list(reversed(self.switches[t])) for t in range(TRANSMITTERS)]
+
         for n in range(self.cycles):
-            taps = self.taps_at(n)
             valid = rx_valid[n]
             if valid:
                 word = rx_data[n]
                 samples = [[unpack_sample(word, r, s) for r in range(RECEIVERS)] for s in range(2)]
             for t in range(TRANSMITTERS):
-                offset = taps[t][0] + taps[t][1]
-                clear = self.clear_before[t][n]
+                if upcoming[t] and upcoming[t][-1][0] == n:
+                    _, offsets[t] = upcoming[t].pop()
+                    clears[t] = 2 * n
+                offset = offsets[t]
+                clear = clears[t]
                 code = self.code[t]
                 total = sums[t]
                 for s in range(2):
@@ -370,6 +430,11 @@
                     if flag == PERIOD_START and replica < clear:
                         flag = NO_FLAG
 
+                    # Dump the old period at a handover as a period start would, together with any flag of the chip
+                    # The dump is given the replica chip of its sample, which need not carry a flag.
+                    if 2 * n + s in self.injected[t]:
+                        flag = PERIOD_START
+
                     # Act on the flag before the sample
                     if flag == PERIOD_START:
                         if is_open[t]:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -2,6 +2,7 @@
 # Test case generator
 
 import argparse
+import math
 import random
 import sys
 from dataclasses import dataclass, replace
@@ -26,6 +27,23 @@
 TAIL_CYCLES = 200
 CYCLE_BUDGET = 12000
 
+# A late commit goes in behind the start of the frame before its own, which must not take its set. The copy into the
+# pending set is bounded for the clock settings of the runs that take these cases (core and hclk periods in ns of
+# ASAP7, IHP and the IHP 250 MHz grade). A frame starting in cycle S takes the pending set as it stands before core
+# edge S + 2, counted as the bench counts them from cycle 0.
+CLOCK_SETTINGS = [(1.0, 4.0), (6.024, 20.0), (4.0, 20.0)]
+ACTIVATION_EDGE = 2
+COPY_MARGIN = 2
+
+# Bound the copy in core edges after the cycle of COMMIT. The bench starts the address phase at the first hclk edge
+# from a quarter hclk before that cycle's edge on. The request rises at the end of the data phase and the copy
+# follows its second synchronizer flop by one edge, while the interface guide bounds the copy at 4 hclk after the
+# data phase.
+COPY_EARLIEST = min(math.floor(1.75 * hclk / core + 2) + 1 for core, hclk in CLOCK_SETTINGS)
+COPY_LATEST = max(math.ceil(6.75 * hclk / core) - 1 for core, hclk in CLOCK_SETTINGS)
+LATE_COMMIT_CYCLE = ACTIVATION_EDGE + COPY_MARGIN - COPY_EARLIEST
+LATE_FRAME_SPACING = LATE_COMMIT_CYCLE + COPY_LATEST - ACTIVATION_EDGE + 1 + COPY_MARGIN
+
 # The frames case at eight bins walks its frame starts through two readouts of 32 results at L = 156.
 EIGHT_BIN_FRAMES_BUDGET = 13000
 
@@ -121,9 +139,16 @@
         self.current = None
         self.notes = []
         self.cycles = None
+        self.late_commits = set()
 
-    def frame(self, length, config=None, actions=None):
+    def frame(self, length, config=None, actions=None, late_commit=False):
         index = len(self.frame_starts)
+
+        # Commit the set of a late frame behind the start of the frame before
+        if late_commit:
+            if actions is not None or config is None or config == self.current or index == 0:
+                raise CaseError(f"{self.name}: late frame {index} needs a new set and no actions of its own")
+            self.late_commits.add(index)
         self.frame_starts.append(self.cursor)
         self.cursor += length
         if actions is None and config is not None and config != self.current:
@@ -161,13 +186,14 @@
             return pm.Config.from_registers(staged)
 
         def commit_cycle(low):
-            earliest = low
+            earliest = late if late is not None else low
             if bus.last_commit is not None:
                 earliest = max(earliest, bus.last_commit + COMMIT_SPACING)
             return earliest
 
         for f in sorted(self.plans):
             low = self.frame_starts[f - 1] + COMMIT_AFTER_FRAME if f > 0 else 0
+            late = self.frame_starts[f - 1] + LATE_COMMIT_CYCLE if f in self.late_commits else None
             high = self.frame_starts[f] - COMMIT_BEFORE_FRAME
             for action in self.plans[f]:
                 if isinstance(action, (Commit, Refuse)):
@@ -195,6 +221,8 @@
                     start = bus.access(kind, cycle, pm.COMMIT, 1)
 
                     # Check the window and the legality
+                    if late is not None:
+                        high = self.frame_starts[f] + ACTIVATION_EDGE - 1 - COPY_MARGIN - COPY_LATEST
                     if start > high:
                         raise CaseError(f"{self.name}: commit for frame {f} may start at {start}, after {high}")
                     legal = staged_config().legal()
@@ -263,7 +291,11 @@
         # Write the summary
         labels = {}
         for _, config in self.configs:
-            labels.setdefault(config, chr(ord("A") + len(labels)))
+            number = len(labels)
+            name = chr(ord("A") + number % 26)
+            if number >= 26:
+                name = chr(ord("A") + number // 26 - 1) + name
+            labels.setdefault(config, name)
         text = [
             "Generated by model/make_cases.py",
             "",
@@ -381,6 +413,48 @@
     return checked
 
 
+def period_sums(case, valid, data, transmitter, first_chip, length, offset):
+    # Sum one period straight from the samples, each sample of chip time m taking code chip m - offset - b in bin b
+    code = case.model.code[transmitter]
+    sums = []
+    for r in range(pm.RECEIVERS):
+        row = []
+        for b in range(case.num_bins):
+            i_sum = q_sum = 0
+            for chip in range(first_chip, first_chip + length):
+                n, s = divmod(chip + offset, 2)
+                if not valid[n]:
+                    continue
+                i, q = pm.unpack_sample(data[n], r, s)
+                if chip - b >= 0 and code[chip - b]:
+                    i, q = -i, -q
+                i_sum += i
+                q_sum += q
+            row.append((i_sum, q_sum))
+        sums.append(row)
+    return sums
+
+
+def expect_period(case, outcome, valid, data, transmitter, first_chip, length, offset, label):
+    # The period must be dumped at the sample after its last one, with the sums of its own samples
+    time = (first_chip + length + offset + 1) // 2
+    dumps = [d for d in outcome.dumps if d.transmitter == transmitter and d.time == time]
+    if not dumps:
+        raise CaseError(f"{case.name}: {label}: no dump of tx{transmitter} at cycle {time}")
+    if dumps[0].sums != period_sums(case, valid, data, transmitter, first_chip, length, offset):
+        raise CaseError(f"{case.name}: {label}: the tx{transmitter} dump at cycle {time} has the wrong sums")
+    return dumps[0]
+
+
+def handover_keeps(old_offset, new_offset, ahead):
+    # Tell whether a period-start flag, ahead chips before a tap change, still acts under the old offset.
+    # A larger or equal offset holds the old window past the flag, and a smaller one switches after new_offset // 2
+    # cycles.
+    if new_offset >= old_offset:
+        return True
+    return (old_offset - ahead) // 2 < new_offset // 2
+
+
 # Cases
 
 def case_workload(num_bins):
@@ -585,8 +659,8 @@
     split_frames = [case.frame(65, split) for _ in range(6)]
     case.frame(200, split)
 
-    # Change the gate 20 chips after a period start
-    gates = [0, 4, 8, 12, 16, 17, 18, 19, 20, 21, 22, 24, 28, 36, 44, 52, 60]
+    # Change the gate 20 chips after a period start, up and then down across the loss of that period
+    gates = [0, 4, 17, 36, 60, 41, 60, 40, 60, 39, 60, 38, 16, 37, 18, 0, 21]
     gate_frames = []
     for gate in gates:
         config = replace(split, length=128, gate=gate, delay=(0, 3))
@@ -634,10 +708,15 @@
             if not dumped_at(f, t):
                 raise CaseError(f"frames: the period before frame {f} is not dumped for tx{t}")
     if dumped_at(moved_frame, 0) or not dumped_at(moved_frame, 1):
-        raise CaseError("frames: the delay change of tx0 does not discard only its own period")
+        raise CaseError("frames: only tx1 may dump on the first chip of the frame that moves tx0")
+    first_chip = 2 * model.frames[moved_frame].first_word - even.length
+    for t in range(2):
+        offset = even.delay[t] + even.gate
+        expect_period(case, outcome, valid, data, t, first_chip, even.length, offset, "the period before the delay change")
     case.notes.append(
-        f"Frames {whole[0]} to {whole[-1]} hold whole periods. Frame {moved_frame} changes the delay"
-        f" of tx0 alone at a period boundary, frames {burst[0]} to {burst[-1]} are one cycle long."
+        f"Frames {whole[0]} to {whole[-1]} hold whole periods. Frame {moved_frame} moves tx0 two chips later"
+        f" at a period boundary, so the old window of tx0 dumps its last period two chips after the boundary."
+        f" Frames {burst[0]} to {burst[-1]} are one cycle long."
     )
 
     # Check that each split word is followed by a restart
@@ -650,24 +729,34 @@
                 raise CaseError(f"frames: frame {f + 1} does not restart")
     case.notes.append(f"Frames {split_frames[0]} to {split_frames[-1]} have L = 129 and end with a split word.")
 
-    # Check which gate settings still dump the period before the tap change
+    # Check which gate changes still dump the period before them
     lost = []
+    kept = []
     for f, gate in zip(gate_frames, gates):
         first_word, last_word = case.word_range(f)
+        following = model.frames[f + 1]
         for t in range(2):
             offset = gate + model.frames[f].taps[t][0]
             chip = 2 * first_word + 128
             seen = any(d.transmitter == t and d.flag_chip == chip for d in outcome.dumps)
-            cleared = model.frames[f + 1].tap_change[t] and chip + offset >= 2 * last_word
-            if seen == cleared:
-                raise CaseError(f"frames: gate {gate} tx{t} dump does not follow the clearing rule")
+            keeps = True
+            if following.tap_change[t]:
+                keeps = handover_keeps(offset, sum(following.taps[t]), 2 * last_word - chip)
+            if seen != keeps:
+                raise CaseError(f"frames: gate {gate} tx{t} dump does not follow the handover rule")
+            change = f"{offset} to {sum(following.taps[t])}"
             if not seen:
-                lost.append((gate, t))
+                lost.append(f"tx{t} {change}")
+                continue
+            expect_period(case, outcome, valid, data, t, 2 * first_word, 128, offset, f"gate {gate}")
+            if following.tap_change[t] and sum(following.taps[t]) < offset:
+                kept.append(f"tx{t} {change}")
+    if not lost or not kept:
+        raise CaseError("frames: the gate changes must both lose and keep a period at a smaller offset")
     case.notes.append(
-        f"Frames {gate_frames[0]} to {gate_frames[-1]} change the gate 20 chips after a period start,"
-        f" with gates {gates[0]} to {gates[-1]}. The period-start flag is cleared, and the period lost,"
-        f" for tx0 from gate {min(g for g, t in lost if t == 0)} and for tx1 from gate"
-        f" {min(g for g, t in lost if t == 1)}."
+        f"Frames {gate_frames[0]} to {gate_frames[-1]} change the gate 20 chips after a period start."
+        f" Every larger offset keeps the period before the change. Smaller offsets lose it at {', '.join(lost)}"
+        f" and keep it at {', '.join(kept)}."
     )
     return case, valid, data, outcome
 
@@ -683,10 +772,147 @@
     middle = case.frame(100, switched_off(first))
     case.frame(258, second)
     boundary.append(case.frame(400, switched_off(second)))
+
+    # Grow the gate by 4 at each boundary of one-period frames
+    growing = make_config(rng, 256, 0, (0, 0), outer=(0, 0))
+    steps = [case.frame(128, replace(growing, gate=4 * k)) for k in range(9)]
+    steps.append(case.frame(128, replace(growing, gate=32)))
+
+    # Disable on a period boundary, then enable with a smaller offset soon enough to lose the period without the
+    # handover
+    wide = make_config(rng, 131, 40, (23, 23), outer=(0, 0))
+    narrow = replace(wide, delay=(0, 0))
+    held = case.frame(2 * 131, wide)
+    cut = case.frame(LATE_FRAME_SPACING, switched_off(wide))
+    case.frame(131, narrow, late_commit=True)
+    gap = LATE_FRAME_SPACING
+    if not 20 <= gap <= 30:
+        raise CaseError(f"disable: the enabling frame starts {gap} cycles after the disable, outside 20 to 30")
+
+    # Change the taps of both transmitters to later offsets on a boundary, then again before the switch of tx0 and
+    # in the cycle of the switch of tx1
+    slow = make_config(rng, 128, 40, (2 * gap + 1 - 40, 2 * gap - 40), outer=(0, 0))
+    slower = replace(slow, gate=42)
+    fast = replace(slow, gate=10, delay=(5, 7))
+    case.frame(128, slow)
+    changed = case.frame(gap, slower)
+    replaced = case.frame(128, fast, late_commit=True)
+    case.frame(400, switched_off(fast))
+
+    # Raise the gate by one on a boundary and lower it again before the switch, then lower both offsets to 0 and 2
+    # before the switch, which loses the period where the new window opens first and keeps it where both meet
+    base = make_config(rng, 133, 40, (22, 22), outer=(0, 0))
+    raised = replace(base, gate=41)
+    low = replace(base, gate=0, delay=(0, 2))
+    case.frame(133, base)
+    restored = case.frame(gap, raised)
+    case.frame(133, base, late_commit=True)
+    lowered = case.frame(gap, raised)
+    case.frame(133, low, late_commit=True)
+    case.frame(400, switched_off(low))
+
+    # Lower the gate by one on a boundary and set it back in the cycle of the switch, then lower it by two and change
+    # both offsets to 1 and 2 in that cycle, which loses the period where its dump would come after the new switch
+    # and keeps it where both meet
+    even = make_config(rng, 128, 40, (22, 22), outer=(0, 0))
+    case.frame(128, even)
+    dipped = case.frame(gap, replace(even, gate=39))
+    case.frame(128, even, late_commit=True)
+    dropped = case.frame(gap, replace(even, gate=38))
+    case.frame(128, replace(even, gate=0, delay=(1, 2)), late_commit=True)
+    case.frame(400, switched_off(even))
     model = case.build_model()
     valid, data = random_stream(case, valid_fraction=0.85)
+    for n in range(case.frame_starts[steps[0]], case.frame_starts[held]):
+        valid[n] = int(rng.random() < 0.9)
     outcome = model.correlate(valid, data)
 
+    # Check one dump per period of the growing gate, each with its own samples
+    expected = []
+    for k, f in enumerate(steps):
+        gate = model.frames[f].config.gate
+        for t in range(2):
+            dump = expect_period(case, outcome, valid, data, t, 2 * model.frames[f].first_word, 256, gate, f"gate {gate}")
+            expected.append((dump.time, t))
+    span = (expected[0][0], expected[-1][0])
+    found = [(d.time, d.transmitter) for d in outcome.dumps if span[0] <= d.time <= span[1]]
+    if sorted(found) != sorted(expected):
+        raise CaseError(f"disable: the growing gate gives {len(found)} dumps, expected {len(expected)}")
+
+    # Check the last period before the disable
+    first_chip = 2 * model.frames[cut].first_word - wide.length
+    for t in range(2):
+        expect_period(case, outcome, valid, data, t, first_chip, wide.length, 63, "the period before the disable")
+    case.notes.append(
+        f"Frames {steps[0]} to {steps[-1]} hold one period of L = 256 each with gates 0 to 32, growing by 4 at"
+        f" each boundary, and each of their {len(expected)} periods is dumped with its own samples."
+    )
+    case.notes.append(
+        f"Frame {cut} disables on a period boundary at offset 63, and an enabling frame at offset 40 starts"
+        f" {case.frame_starts[cut + 1] - case.frame_starts[cut]} cycles later, with its commit behind the disable."
+        f" The last period of frame {held} is dumped."
+    )
+
+    # Check that a second change before the switch keeps the period before the first
+    def second_change(first, second, label):
+        first_word = model.frames[first].first_word
+        second_word = model.frames[second].first_word
+        kept = []
+        for t in range(2):
+            offset = sum(model.frames[first - 1].taps[t])
+            new_offset = sum(model.frames[second].taps[t])
+            later = new_offset >= offset
+            switch = first_word + (offset + 1) // 2
+            own = second_word + ((offset + 1) // 2 if later else new_offset // 2)
+            if not first_word < second_word <= switch:
+                raise CaseError(f"disable: {label}: frame {second} starts after the switch of tx{t}")
+            chip = 2 * first_word - model.frames[first - 1].config.length
+            length = model.frames[first - 1].config.length
+            if switch <= own:
+                dump = expect_period(case, outcome, valid, data, t, chip, length, offset, label)
+                if dump.time != (2 * first_word + offset + 1) // 2:
+                    raise CaseError(f"disable: {label}: tx{t} dumps at {dump.time}, not after the period's last sample")
+                kept.append(t)
+            elif any(d.transmitter == t and first_word <= d.time < switch for d in outcome.dumps):
+                raise CaseError(f"disable: {label}: tx{t} dumps a period whose last samples the new window takes")
+        return second_word - first_word, kept
+
+    spacing, kept = second_change(changed, replaced, "the period before two changes")
+    if kept != [0, 1]:
+        raise CaseError(f"disable: the period before frame {changed} is kept for {kept}, not for both transmitters")
+    case.notes.append(
+        f"Frame {changed} delays both transmitters on a boundary, and frame {replaced} lowers their offsets"
+        f" {spacing} cycles later, before the switch of tx0 and in the cycle of the switch of tx1. Both keep"
+        f" the period before frame {changed}, since its dump comes before the window of frame {replaced} opens."
+    )
+    spacing, kept = second_change(restored, restored + 1, "the gate raised and restored")
+    if kept != [0, 1]:
+        raise CaseError(f"disable: the period before frame {restored} is kept for {kept}, not for both transmitters")
+    spacing, kept = second_change(lowered, lowered + 1, "the offsets lowered to 0 and 2")
+    if kept != [1]:
+        raise CaseError(f"disable: the period before frame {lowered} is kept for {kept}, not for tx1 alone")
+    case.notes.append(
+        f"At L = 133 with both delays 22, frame {restored} raises the gate from 40 to 41 on a boundary and frame"
+        f" {restored + 1} sets it back {spacing} cycles later, and both transmitters keep the period before frame"
+        f" {restored}. Frame {lowered + 1} lowers the offsets from 63 to 0 and 2 instead, so tx0 loses the period"
+        f" before frame {lowered}, whose last samples open its new window, and tx1 dumps it on its new window's"
+        f" first sample."
+    )
+
+    spacing, kept = second_change(dipped, dipped + 1, "the gate lowered and restored")
+    if kept != [0, 1]:
+        raise CaseError(f"disable: the period before frame {dipped} is kept for {kept}, not for both transmitters")
+    spacing, kept = second_change(dropped, dropped + 1, "the gate lowered and the offsets lowered to 1 and 2")
+    if kept != [1]:
+        raise CaseError(f"disable: the period before frame {dropped} is kept for {kept}, not for tx1 alone")
+    case.notes.append(
+        f"At L = 128 with both delays 22, frame {dipped} lowers the gate from 40 to 39 on a boundary and frame"
+        f" {dipped + 1} sets it back {spacing} cycles later, in the cycle of the switch, and both transmitters keep"
+        f" the period before frame {dipped}. Frame {dropped} lowers the gate to 38 instead and frame {dropped + 1}"
+        f" sets the offsets to 1 and 2, so tx0 loses the period before frame {dropped}, whose dump would come after"
+        f" its new switch, and tx1 dumps it on its new window's first sample."
+    )
+
     # Check the last periods before each disable at a boundary
     for f in boundary[1:]:
         chip = 2 * model.frames[f].first_word
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -172,6 +172,165 @@
         assert dumps[2].sums[r][0] == expected
 
 
+POLYS = (0xB400, 0xD008)
+SEEDS = (0x1234, 0x0F0F)
+
+
+def handover_case(frames, seed, cycles=1000):
+    # Frames of L = 128 given as (cycles, gate, delays), with a disabled frame behind them
+    starts = []
+    configs = []
+    cursor = 10
+    for f, (length, gate, delay) in enumerate(frames):
+        starts.append(cursor)
+        configs.append((f, pm.Config(True, 128, gate, POLYS, SEEDS, delay, (0, 0))))
+        cursor += length
+    starts.append(cursor)
+    configs.append((len(frames), pm.Config()))
+    model = pm.Model(4, cycles, starts, configs)
+    valid, data = random_samples(seed, cycles, 0.9)
+    return model, model.correlate(valid, data), valid, data
+
+
+def period_sums(model, valid, data, transmitter, first_chip, offset):
+    code = model.code[transmitter]
+
+    def code_at(time):
+        return code[time - offset] if time >= offset else 0
+
+    return [
+        [direct_sum(valid, data, code_at, first_chip + offset, 128, r, b) for b in range(4)]
+        for r in range(4)
+    ]
+
+
+def dumps_at(outcome, transmitter, time):
+    return [d for d in outcome.dumps if d.transmitter == transmitter and d.time == time]
+
+
+def check_old_period(model, outcome, valid, data, transmitter, first_word, offset, time):
+    # The period that ends at the tap change must be dumped at the given cycle with its own samples
+    found = dumps_at(outcome, transmitter, time)
+    assert len(found) == 1, f"tx{transmitter} has {len(found)} dumps at {time}"
+    expected = period_sums(model, valid, data, transmitter, 2 * first_word - 128, offset)
+    assert found[0].sums == expected, f"tx{transmitter} sums of the period before the change"
+
+
+def test_handover_equal_offset():
+    # Trade delay for gate, so that the offset stays 2 and 3 while the taps change
+    model, outcome, valid, data = handover_case([(128, 0, (2, 3)), (128, 2, (0, 1))], 11)
+    first = model.frames[1].first_word
+    assert model.frames[1].tap_change == (True, True)
+    assert model.switches[0][1:] == [(first + 1, 2)] and model.switches[1][1:] == [(first + 2, 3)]
+    assert model.injected[0] == {2 * first + 2} and model.injected[1] == {2 * first + 3}
+    check_old_period(model, outcome, valid, data, 0, first, 2, first + 1)
+    check_old_period(model, outcome, valid, data, 1, first, 3, first + 2)
+
+
+def test_handover_larger_offset():
+    # Move from offsets 4 and 5 to 10 and 11 at a boundary: the old window holds for two and three cycles
+    model, outcome, valid, data = handover_case([(128, 0, (4, 5)), (128, 6, (4, 5))], 12)
+    first = model.frames[1].first_word
+    assert model.switches[0][1:] == [(first + 2, 10)] and model.switches[1][1:] == [(first + 3, 11)]
+
+    # Check the even old offset dumping in slot 0 under the new offset, the odd one in slot 1 under the old
+    check_old_period(model, outcome, valid, data, 0, first, 4, first + 2)
+    check_old_period(model, outcome, valid, data, 1, first, 5, first + 3)
+    assert [d.flag_chip for d in dumps_at(outcome, 0, first + 2)] == [2 * first - 6]
+    assert [d.flag_chip for d in dumps_at(outcome, 1, first + 3)] == [2 * first]
+
+    # Check the first period under the new offsets
+    for t, offset in ((0, 10), (1, 11)):
+        time = (2 * first + 128 + offset + 1) // 2
+        found = dumps_at(outcome, t, time)
+        assert found and found[0].sums == period_sums(model, valid, data, t, 2 * first, offset), f"tx{t} new period"
+
+
+def test_handover_smaller_offset():
+    # Move from offsets 20 and 21 to 4 and 5 at a boundary: the switch comes after two cycles, before the old end
+    model, outcome, valid, data = handover_case([(128, 0, (20, 21)), (128, 0, (4, 5))], 13)
+    first = model.frames[1].first_word
+    assert model.switches[0][1:] == [(first + 2, 4)] and model.switches[1][1:] == [(first + 2, 5)]
+    assert model.injected == [set(), set()]
+    for t, offset in ((0, 4), (1, 5)):
+        dumps = [d.time for d in outcome.dumps if d.transmitter == t and first <= d.time < first + 64]
+        assert dumps == [], f"tx{t} dumps the lost period at {dumps}"
+        time = (2 * first + 128 + offset + 1) // 2
+        found = dumps_at(outcome, t, time)
+        assert found and found[0].sums == period_sums(model, valid, data, t, 2 * first, offset), f"tx{t} new period"
+
+
+def test_handover_pending_held():
+    # A second change five cycles after the first, to a larger offset than the old, keeps its switch and its dump
+    frames = [(128, 0, (20, 20)), (5, 20, (20, 20)), (128, 0, (30, 30))]
+    model, outcome, valid, data = handover_case(frames, 14)
+    first = model.frames[1].first_word
+    assert model.switches[0][1:] == [(first + 10, 30)]
+    assert model.injected[0] == {2 * first + 20}
+    check_old_period(model, outcome, valid, data, 0, first, 20, (2 * first + 20 + 1) // 2)
+
+
+def test_handover_pending_cancelled():
+    # A second change whose own window opens before the pending switch replaces that switch and drops its dump
+    frames = [(128, 0, (20, 20)), (5, 20, (20, 20)), (128, 0, (1, 1))]
+    model, outcome, valid, data = handover_case(frames, 14)
+    first = model.frames[1].first_word
+    second = model.frames[2].first_word
+    assert model.switches[0][1:] == [(second, 1)]
+    assert model.injected[0] == set()
+    dumps = [d.time for d in outcome.dumps if d.transmitter == 0 and first <= d.time < second + 64]
+    assert dumps == [], f"the cancelled dump appears at {dumps}"
+
+
+def test_handover_pending_kept():
+    # A second change in the cycle of the pending switch keeps its dump, for an even and an odd old offset
+    for old, wait in ((20, 10), (21, 11)):
+        frames = [(128, 0, (old, old)), (wait, 30, (old, old)), (128, 0, (10, 10))]
+        model, outcome, valid, data = handover_case(frames, 15)
+        first = model.frames[1].first_word
+        second = model.frames[2].first_word
+        assert model.switches[0][1:] == [(second, 10)], f"old offset {old}"
+        assert model.injected[0] == {2 * first + old}, f"old offset {old}"
+        check_old_period(model, outcome, valid, data, 0, first, old, (2 * first + old + 1) // 2)
+
+
+def test_handover_lowered_then_restored():
+    # A second change before the switch of a smaller offset taken on a boundary dumps the period before that boundary
+    # with the old offset, as a single change would, for an even and an odd old offset
+    for old in (20, 21):
+        frames = [(128, 0, (old, old)), (3, 0, (10, 10)), (128, 0, (old, old))]
+        model, outcome, valid, data = handover_case(frames, 16)
+        first = model.frames[1].first_word
+        switch = first + (old + 1) // 2
+        assert model.switches[0][1:] == [(switch, old)], f"old offset {old}: {model.switches[0]}"
+        assert model.injected[0] == {2 * first + old}, f"old offset {old}"
+        check_old_period(model, outcome, valid, data, 0, first, old, (2 * first + old + 1) // 2)
+
+
+def test_handover_lowered_then_lost():
+    # The period stays lost where its dump would come after the second change's own switch
+    frames = [(128, 0, (20, 20)), (3, 0, (10, 10)), (128, 0, (1, 1))]
+    model, outcome, valid, data = handover_case(frames, 17)
+    first = model.frames[1].first_word
+    second = model.frames[2].first_word
+    assert model.switches[0][1:] == [(second, 1)]
+    assert model.injected[0] == set()
+    dumps = [d.time for d in outcome.dumps if d.transmitter == 0 and first <= d.time < second + 64]
+    assert dumps == [], f"the lost period is dumped at {dumps}"
+
+
+HANDOVER_TESTS = [
+    test_handover_equal_offset,
+    test_handover_larger_offset,
+    test_handover_smaller_offset,
+    test_handover_pending_held,
+    test_handover_pending_cancelled,
+    test_handover_pending_kept,
+    test_handover_lowered_then_restored,
+    test_handover_lowered_then_lost,
+]
+
+
 def test_tap_change_clears_flags():
     base = pm.Config(True, 128, 0, (0xB400, 0xB400), (0x0001, 0x8000), (0, 0), (0, 0))
     wider = pm.Config(True, 128, 30, base.poly, base.seed, base.delay, base.outer)
@@ -199,7 +358,7 @@
 
 def main():
     passed = failed = 0
-    for test in TESTS:
+    for test in TESTS + HANDOVER_TESTS:
         try:
             test()
         except Exception:
