--- a/model/pna_model.py
+++ b/model/pna_model.py
@@ -12,6 +12,7 @@
 MASK44 = (1 << 44) - 1
 SUM_MAX = (1 << 62) - 1
 MARKER = 0x8000_0000
+CUT_FLAG = 1 << 20
 
 EPOCH_CYCLES = 512
 SAMPLES_PER_EPOCH = 128
@@ -251,7 +252,7 @@
 
 
 # Register map
-ID_VALUE = 0x504E_4101
+ID_VALUE = 0x504E_4102
 REGISTERS = {
     0x00: ("ID", "ro", ID_VALUE),
     0x04: ("CTRL", "rw", 0),
@@ -355,6 +356,9 @@
         # Tile sticky events as (cycle, tile, bit); bits 1 missing, 2 extra, 3 phase step
         self.events = [e for e in self.strobe_events]
         self.tile_clears = []
+        # Cycles of the stream's marker transfers and of STATUS writes that clear bit 20
+        self.marker_cycles = []
+        self.cut_clears = []
         self.load_epochs = []
         self.phase_log = []
         self.step_events = []
@@ -428,8 +432,8 @@
             return "entry"
         return None
 
-    def write(self, address, value):
-        """Returns 'ok' or 'error'."""
+    def write(self, address, value, cycle=None):
+        """Returns 'ok' or 'error'. A write that clears STATUS bit 20 needs the cycle in which it lands."""
         kind = self.kind(address)
         if kind is None or kind == "ro" or address & 3:
             return "error"
@@ -449,6 +453,10 @@
                 self.octaves.overflow = False
             if value & 0xFFF00:
                 self.tile_clear_pending = True
+            if value & CUT_FLAG:
+                if cycle is None:
+                    raise RuntimeError("STATUS write of bit 20 without its cycle")
+                self.cut_clears.append(cycle)
             return "ok"
         if name == "EPOCH":
             self.pending_load = value
@@ -477,6 +485,11 @@
                 bits |= 1 << (4 + 4 * bit + tile)
         return bits
 
+    def cut_flag(self, cycle):
+        """STATUS bit 20. A marker in the cycle of a clear keeps it set."""
+        last_clear = max([c for c in self.cut_clears if c <= cycle], default=-1)
+        return any(last_clear <= m <= cycle for m in self.marker_cycles)
+
     def read(self, address, cycle=None):
         """Returns (value, 'ok' or 'error')."""
         kind = self.kind(address)
@@ -498,9 +511,15 @@
                 value |= 8
             if self.pending_load is not None:
                 value |= 2
+            if self.cut_flag(cycle):
+                value |= CUT_FLAG
             return value, "ok"
         if name == "CTRL":
             return self.regs[name] & 1, "ok"
+        if name == "CUT_FRAMES":
+            if cycle is None and self.marker_cycles:
+                raise RuntimeError("CUT_FRAMES read without its cycle")
+            return sum(1 for m in self.marker_cycles if m <= cycle) & MASK32, "ok"
         return self.regs[name], "ok"
 
 
@@ -550,3 +569,10 @@
             self.owed = min(self.owed + 1, 255)
         self.buffer = list(frame)
         self.next_word = 0
+
+
+def marker_cycles(words_per_frame, frames, ready, cycles):
+    """Cycles of the marker transfers. The stream's timing does not depend on the words, so zeros stand in."""
+    stream = Stream(words_per_frame)
+    stream.run([[0] * words_per_frame] * frames, ready, cycles)
+    return [cycle for cycle, data, last in stream.transfers if data == MARKER and last]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -38,6 +38,7 @@
 OP_LOCK = 0x0F
 OP_FIGURES = 0x10
 OP_END = 0x11
+OP_MEET = 0x12
 
 # AHB control field
 WRITE = 1 << 0
@@ -65,6 +66,15 @@
 REG_WINDOW_END = 495
 ENTRY_DEADLINE = pm.EPOCH_CYCLES + 130
 
+# A register write lands in clk_smp a fixed time after its request: the slave raises the request at
+# the second clk_fab edge after the address phase, and the register unit takes the write in the third
+# clk_smp cycle after that edge (two synchronizer stages and the capture register). The bench counts
+# from the request edge, and the model takes the held marker out MEET_RELEASE cycles after the start.
+REQUEST_EDGES = 2
+REQUEST_CYCLES = 3
+MEET_RELEASE = 10
+FLAG_FIELD = 0xFFF0_0000
+
 # Comb under test
 OFFSET_IN = (1 << 30) + 12345
 SPACING_IN = (1 << 25) + 777
@@ -125,8 +135,13 @@
         self.ops = []
         self.cursor = 0
         self.block = 0
+        self.group_start = 0
         self.ready_low = list(ready_low)
         self.last_block = 0
+        # Markers held for a STATUS write that the bench lines up with them, by the model's release
+        self.held = {}
+        if self.ready_low:
+            self.chip.marker_cycles = pm.marker_cycles(WORDS, blocks, self.ready, blocks * pm.EPOCH_CYCLES)
 
     def emit(self, op, *args, head=False):
         row = [op] + [a & pm.MASK32 for a in args]
@@ -140,6 +155,7 @@
         self.chip.advance(block)
         self.block = block
         self.cursor = cycle
+        self.group_start = cycle
         self.last_block = max(self.last_block, block)
         self.emit(OP_WAIT, cycle)
 
@@ -150,8 +166,17 @@
     def reg_deadline(self):
         return self.block * pm.EPOCH_CYCLES + REG_WINDOW_END
 
+    def marker_guard(self, address):
+        # The bench serves an access between the start of its group and the model's cycle for it
+        if address not in (pm.ADDRESS["STATUS"], pm.ADDRESS["CUT_FRAMES"]):
+            return
+        near = [m for m in self.chip.marker_cycles if self.group_start - 2 <= m <= self.cursor + 8 + OP_CYCLES]
+        if near:
+            raise RuntimeError(f"{self.name}: marker at cycle {near[0]} meets the access to {address:#x} at {self.cursor}")
+
     def write(self, address, value, size=SIZE_WORD):
-        resp = self.chip.write(address, value) if size == SIZE_WORD else "error"
+        self.marker_guard(address)
+        resp = self.chip.write(address, value, self.cursor + 8) if size == SIZE_WORD else "error"
         control = WRITE | size | TRANS_NONSEQ | (RESP_ERROR if resp == "error" else 0)
         self.cursor += OP_CYCLES if resp == "ok" else ERROR_CYCLES
         deadline = self.reg_deadline()
@@ -159,6 +184,7 @@
         self.emit(OP_AHB, control, address, value, 0, 0, 0, deadline)
 
     def read(self, address, mask=pm.MASK32, size=SIZE_WORD, value=None):
+        self.marker_guard(address)
         if size == SIZE_WORD:
             expect, resp = self.chip.read(address, self.cursor + 8)
         else:
@@ -225,6 +251,22 @@
     def read_entry(self, channel, octave):
         return [self.entry_read(channel, octave, w) for w in range(pm.SLICES)]
 
+    def meet(self, value, offset):
+        """STATUS write that the bench lines up with a marker held by res_ready low, so that the marker
+        goes out offset cycles after the cycle in which the write lands. The ready-low window that holds
+        the marker must end MEET_RELEASE cycles from here, where the bench ends it itself.
+        """
+        release = self.cursor + MEET_RELEASE
+        if not any(start < self.cursor and end == release for start, end in self.ready_low):
+            raise RuntimeError(f"{self.name}: no ready-low window ends at the meet in cycle {release}")
+        if release not in self.chip.marker_cycles:
+            raise RuntimeError(f"{self.name}: no marker is held for the meet in cycle {release}")
+        self.held[release] = self.cursor + 2
+        self.chip.write(pm.ADDRESS["STATUS"], value, release - offset)
+        self.emit(OP_MEET, WRITE | SIZE_WORD | TRANS_NONSEQ, pm.ADDRESS["STATUS"], value, REQUEST_EDGES,
+                  REQUEST_CYCLES, offset, release)
+        self.cursor += OP_CYCLES
+
     def settle(self, end):
         """Moves the cursor past accesses that wait for the engine until about p = end."""
         self.cursor = max(self.cursor, self.block * pm.EPOCH_CYCLES + end) + OP_CYCLES
@@ -265,6 +307,7 @@
 
     def probe(self, block):
         chip = pm.Chip(LINES, self.adc, self.freq_groups[0], self.faults, self.blocks)
+        chip.marker_cycles = self.chip.marker_cycles
         replay(chip, self.history)
         chip.advance(block)
         return chip
@@ -272,8 +315,11 @@
     def ready(self, cycle):
         return not any(start <= cycle < end for start, end in self.ready_low)
 
-    def finish(self, end_block, extra=None):
-        """Simulates the chip to end_block and writes the case files."""
+    def finish(self, end_block, extra=None, reset_words=None):
+        """Simulates the chip to end_block and writes the case files.
+
+        reset_words is the stream expected after the rst_smp_n pulses that extra adds.
+        """
         self.at(end_block, 400)
         cycles = end_block * pm.EPOCH_CYCLES + 400
         streams = []
@@ -293,12 +339,20 @@
         streams = [s[:length] for s in streams]
         if len(set(tuple(s) for s in streams)) != len(streams):
             raise RuntimeError(f"{self.name}: latency candidates give equal streams")
-        self.emit(OP_CANDIDATES, len(streams), length, 0, head=True)
+        total = length
+        if reset_words is not None:
+            if len(streams) != 1:
+                raise RuntimeError(f"{self.name}: a reset needs a single latency candidate")
+            streams = [streams[0] + list(reset_words)]
+            total += len(reset_words)
+        self.emit(OP_CANDIDATES, len(streams), total, 0, head=True)
         for index, group in enumerate(self.freq_groups):
             self.emit(OP_LATENCY, index, 4 * group + 9, head=True)
         self.emit(OP_SEGMENT, 0, length, head=True)
+        if reset_words is not None:
+            self.emit(OP_SEGMENT, length, len(reset_words), head=True)
         for start, end in self.ready_low:
-            self.emit(OP_READY_LOW, start, end, head=True)
+            self.emit(OP_READY_LOW, start, self.held.get(end, end), head=True)
         for (group, tile), strobes in sorted(self.faults.items()):
             mask = 0
             data = [0, 0, 0, 0]
@@ -331,9 +385,9 @@
         super().__init__(*args, **kwargs)
         self.history = []
 
-    def write(self, address, value):
-        self.history.append(("w", self.block, (address, value)))
-        return super().write(address, value)
+    def write(self, address, value, cycle=None):
+        self.history.append(("w", self.block, (address, value, cycle)))
+        return super().write(address, value, cycle)
 
     def read(self, address, cycle=None):
         self.history.append(("r", self.block, (address, cycle)))
@@ -868,6 +922,9 @@
                     sc.entry_read(channel, octave, w)
 
 
+MEET_P = 230
+
+
 def run_stall(adc):
     e = pm.EPOCH_CYCLES
     t = lambda epoch, tt: e * epoch + pm.BOUNDARY_P + tt  # noqa: E731
@@ -882,23 +939,65 @@
         (t(18, 175), t(18, 680)),               # cut, then the marker presented
         (t(18, 681), t(18, 1200)),              # over the next load
     ]
+    # Cut flag: each stall cuts one frame, takes its presented word in one cycle and then holds the
+    # marker, which goes out one cycle before, in or one cycle after a STATUS write of bit 20
+    meets = ((23, -1), (25, 0), (27, 1))
+    for epoch, _ in meets:
+        lows += [(t(epoch, 175), t(epoch + 1, 170)), (t(epoch + 1, 171), e * (epoch + 2) + MEET_P + MEET_RELEASE)]
+    # The last cut holds its marker over a rst_smp_n pulse
+    lows += [(t(29, 175), t(30, 170)), (t(30, 171), t(40, 0))]
     sc = Scenario("stall", adc, ready_low=lows)
     sc.setup()
+    status = pm.ADDRESS["STATUS"]
     reads = (6, 9, 13, 17, 21)
     for block in reads:
         sc.at(block, 440)
-        sc.read(pm.ADDRESS["CUT_FRAMES"], value=0)
-    counts = sc.finish(22)
-    # Expected counts come from the stream model, which the chip model does not hold
-    index = 0
-    for row in sc.ops:
-        if row[0] == OP_AHB and row[2] == pm.ADDRESS["CUT_FRAMES"]:
-            cycle = reads[index] * e + 440
-            if len(set(counts[cycle - 10:cycle + 60])) != 1:
-                raise RuntimeError("stall: CUT_FRAMES changes near its read")
-            row[5] = counts[cycle]
-            index += 1
-    write_script(sc.name, sc.head + sc.ops)
+        sc.read(pm.ADDRESS["CUT_FRAMES"])
+        if block in (6, 9):
+            sc.read(status, mask=FLAG_FIELD)
+
+    # Writes with bit 20 low and high
+    sc.at(22, 200)
+    sc.write(status, pm.MASK32 & ~pm.CUT_FLAG)
+    sc.read(status, mask=FLAG_FIELD)
+    sc.write(status, pm.CUT_FLAG)
+    sc.read(status, mask=FLAG_FIELD)
+    sc.read(pm.ADDRESS["CUT_FRAMES"])
+
+    for epoch, offset in meets:
+        block = epoch + 2
+        sc.at(block, MEET_P - 55)
+        sc.read(status, mask=FLAG_FIELD)
+        sc.at(block, MEET_P)
+        sc.meet(pm.CUT_FLAG, offset)
+        sc.at(block, 440)
+        sc.read(status, mask=FLAG_FIELD)
+        sc.read(pm.ADDRESS["CUT_FRAMES"])
+        if offset == 0:
+            sc.at(block + 1, 100)
+            sc.write(status, pm.CUT_FLAG)
+            sc.read(status, mask=FLAG_FIELD)
+    outcomes = [sc.chip.cut_flag(epoch * e + 2 * e + 440) for epoch, _ in meets]
+    if outcomes != [False, True, True]:
+        raise RuntimeError(f"stall: the model gives the meets {outcomes}")
+
+    # Reset while the flag is set and a marker is held, with res_ready high from the first cycle after it
+    sc.at(31, 300)
+    sc.read(status, mask=FLAG_FIELD)
+    sc.read(pm.ADDRESS["CUT_FRAMES"])
+
+    def after_reset(s):
+        s.emit(OP_XRESET, SMP, 0, REG_READ, status)
+        s.emit(OP_WAIT, 200)
+        s.emit(*ahb_row(REG_READ, status, 0, FLAG_FIELD, 0))
+        s.emit(*ahb_row(REG_READ, pm.ADDRESS["CUT_FRAMES"], 0, pm.MASK32, 0))
+        s.emit(OP_WAIT, 2 * e + 200)
+        s.emit(OP_CHECK_STREAM, 2 * WORDS)
+        s.emit(*ahb_row(REG_READ, status, 0, FLAG_FIELD, 0))
+        s.emit(OP_FIRST, SMP, 2, REG_READ, status, 0, FLAG_FIELD, 0)
+        s.emit(*ahb_row(REG_READ, pm.ADDRESS["ID"], 0, pm.MASK32, pm.ID_VALUE))
+
+    sc.finish(31, extra=after_reset, reset_words=reset_stream_expectation(adc, 4))
     check_ready_edges(sc)
     return sc
 
