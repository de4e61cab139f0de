--- a/model/efov_model.py
+++ b/model/efov_model.py
@@ -147,6 +147,14 @@
     def irq(self):
         return bool(self.irq_status & self.irq_enable)
 
+    def _interrupt(self, events=0, clear=0, enable=None):
+        # One core cycle of IRQ_STATUS and IRQ_ENABLE. The fit-failure and
+        # input-error events set their bits under the enable from before a
+        # write in the same cycle, and a set wins over a clear.
+        self.irq_status = (events & (3 | self.irq_enable)) | (self.irq_status & ~clear & 0xF)
+        if enable is not None:
+            self.irq_enable = enable & 0xF
+
     def read(self, address):
         if address == FRAME_CYCLES:
             raise ValueError("FRAME_CYCLES depends on cycle timing")
@@ -204,9 +212,9 @@
         if address == STATUS and data & 8:
             self.input_error = False
         elif address == IRQ_STATUS:
-            self.irq_status &= ~data & 7
+            self._interrupt(clear=data)
         elif address == IRQ_ENABLE:
-            self.irq_enable = data & 7
+            self._interrupt(enable=data)
         elif address == SEARCH_RANGE:
             self.search_range = data & 0xFF
         elif address == SHARPNESS:
@@ -280,8 +288,8 @@
             fit = self._fit(result.vectors)
         self.fit = fit
         result.fit = fit
-        if fit.failed and self.irq_enable & 4:
-            self.irq_status |= 4
+        if fit.failed:
+            self._interrupt(4)
         self._compose(fit)
 
         sine, cosine = coefficients(self.angle)
@@ -308,7 +316,7 @@
             self.window -= 1
 
         self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
-        self.irq_status |= 1
+        self._interrupt(1)
         self.busy = False
         result.flush_tiles = self._wait()
         return result
@@ -323,7 +331,7 @@
         for index, (data, sof, eol) in enumerate(beats):
             if not started:
                 if not sof:
-                    self.input_error = True
+                    self._input_error()
                     continue
                 started = True
             elif tail:
@@ -331,7 +339,7 @@
                     tail = False
                 continue
             elif sof:
-                self.input_error = True
+                self._input_error()
                 self._drop_half_word(line, position)
                 line = 0
                 position = 0
@@ -343,12 +351,12 @@
 
             if eol:
                 if position < BEATS_PER_LINE - 1:
-                    self.input_error = True
+                    self._input_error()
                     self._drop_half_word(line, position + 1)
                 line += 1
                 position = 0
             elif position == BEATS_PER_LINE - 1:
-                self.input_error = True
+                self._input_error()
                 line += 1
                 position = 0
                 tail = True
@@ -359,6 +367,10 @@
                 return index + 1
         raise ValueError("beat stream ends before the frame is complete")
 
+    def _input_error(self):
+        self.input_error = True
+        self._interrupt(8)
+
     def _drop_half_word(self, line, position):
         # A short line or a restart after an odd number of beats leaves half
         # a word in the assembly register. What reaches the bank for it is
@@ -549,7 +561,7 @@
             self.pending = None
         for column in range(self.window, self.window + SLOTS):
             tiles += self._retire(column)
-        self.irq_status |= 2
+        self._interrupt(2)
         return tiles
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -385,6 +385,7 @@
     def finish(frame_beats):
         case.frame(beats=frame_beats)
         case.check(efov.STATUS, 0x8)
+        case.check(efov.IRQ_STATUS, 0x8)
         case.write(efov.STATUS, 0x8)
         case.check(efov.STATUS, 0x8)
         case.flush()
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -214,7 +214,7 @@
     uniform = np.full((efov.SIZE, efov.SIZE), 90, dtype=np.int64)
     model = efov.EfovModel()
     model.write(efov.IRQ_ENABLE, 0xFFFFFFFF)
-    assert model.read(efov.IRQ_ENABLE) == 7
+    assert model.read(efov.IRQ_ENABLE) == 0xF
     model.frame(uniform)
     assert model.read(efov.IRQ_STATUS) == 1
 
@@ -235,6 +235,93 @@
     assert model.read(efov.IRQ_STATUS) == 0
 
 
+def error_beats(kind):
+    beats = efov.frame_to_beats(np.full((efov.SIZE, efov.SIZE), 90, dtype=np.int64))
+    lines = [beats[32 * y:32 * y + 32] for y in range(efov.SIZE)]
+    if kind == "missing start":
+        lines[0] = [(0x11223344, False, False)] + lines[0]
+    elif kind == "repeated start":
+        lines = lines[:3] + [lines[0][:1] + lines[3][1:5]] + lines
+    elif kind == "short line":
+        lines[7] = lines[7][:11] + [(lines[7][11][0], False, True)]
+    else:
+        lines[7][31] = (lines[7][31][0], False, False)
+        lines[7] += [(0x55667788, False, True)]
+    return [beat for line in lines for beat in line]
+
+
+def errored(kind, enable, busy_writes=()):
+    """A model after a first frame, then a started frame with an input error."""
+    model = efov.EfovModel()
+    model.frame(sample_frame(PANORAMA, START))
+    model.write(efov.IRQ_STATUS, 0xF)
+    model.write(efov.IRQ_ENABLE, enable)
+    model.write(efov.CTRL, 1)
+    model.frame_beats(error_beats(kind), busy_writes)
+    return model
+
+
+def test_input_error_interrupt():
+    for kind in ("missing start", "repeated start", "short line", "long line"):
+        # at the reset enable only STATUS shows the error, as in release 2.0
+        model = errored(kind, 3)
+        assert model.read(efov.STATUS) & 8 and model.read(efov.IRQ_STATUS) == 1, kind
+        model.write(efov.IRQ_STATUS, 1)
+        assert not model.irq()
+
+        model = errored(kind, 0xB)
+        assert model.read(efov.IRQ_STATUS) == 9, kind
+        model.write(efov.IRQ_STATUS, 1)
+        assert model.read(efov.IRQ_STATUS) == 8 and model.irq()
+        model.write(efov.IRQ_STATUS, 8)
+        assert model.read(efov.IRQ_STATUS) == 0 and not model.irq()
+        assert model.read(efov.STATUS) & 8
+
+    # an enable written while busy comes after the input, so the error finds it clear
+    model = errored("short line", 3, busy_writes=((efov.IRQ_ENABLE, 0xF),))
+    assert model.read(efov.IRQ_ENABLE) == 0xF and model.read(efov.IRQ_STATUS) == 1
+
+    # a frame without an error leaves bit 3 clear under its enable
+    model.write(efov.STATUS, 8)
+    model.write(efov.IRQ_STATUS, 1)
+    model.write(efov.IRQ_ENABLE, 8)
+    model.write(efov.CTRL, 1)
+    model.frame(sample_frame(PANORAMA, START))
+    assert model.read(efov.STATUS) & 8 == 0 and model.read(efov.IRQ_STATUS) == 1 and not model.irq()
+
+
+def test_interrupt_collisions():
+    model = efov.EfovModel()
+
+    # a set and a clear of one bit in one cycle leave it set
+    model.write(efov.IRQ_ENABLE, 0xF)
+    model._interrupt(0xF, clear=0xF)
+    assert model.read(efov.IRQ_STATUS) == 0xF and model.irq()
+
+    # an event meets an enable write: the enable from before the write decides
+    model.write(efov.IRQ_STATUS, 0xF)
+    model._interrupt(8, enable=0)
+    assert model.read(efov.IRQ_STATUS) == 8 and not model.irq()
+    model._interrupt(0xC, enable=3)
+    assert model.read(efov.IRQ_STATUS) == 8 and model.read(efov.IRQ_ENABLE) == 3
+    model._interrupt(enable=8)
+    assert model.irq()
+
+    # done events set their bits whatever the enable
+    model.write(efov.IRQ_STATUS, 0xF)
+    model._interrupt(3, enable=0)
+    assert model.read(efov.IRQ_STATUS) == 3 and not model.irq()
+
+    # enables and clears that leave bit 3 of IRQ_ENABLE at 0 never set bit 3 of IRQ_STATUS
+    rng = np.random.default_rng(11)
+    model = efov.EfovModel()
+    for _ in range(2000):
+        enable = int(rng.integers(0, 1 << 32)) & ~8 if rng.integers(0, 4) == 0 else None
+        model._interrupt(int(rng.integers(0, 16)), int(rng.integers(0, 1 << 32)), enable)
+        assert model.read(efov.IRQ_STATUS) & 8 == 0
+        assert model.irq() == bool(model.read(efov.IRQ_STATUS) & model.read(efov.IRQ_ENABLE) & 7)
+
+
 def main():
     tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
     for name, test in tests:
