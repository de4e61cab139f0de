--- a/model/efov_model.py
+++ b/model/efov_model.py
@@ -30,6 +30,7 @@
 FIT_STATUS = 0x40
 FRAME_COUNT = 0x44
 FRAME_CYCLES = 0x48
+IRQ_ENABLE = 0x4C
 
 ID_VALUE = 0x45464F56
 
@@ -132,6 +133,7 @@
         self.frame_count = 0
         self.input_error = False
         self.irq_status = 0
+        self.irq_enable = 3
         self.held_start = False
         self.held_flush = False
         self.busy = False
@@ -142,6 +144,9 @@
 
     # register port
 
+    def irq(self):
+        return bool(self.irq_status & self.irq_enable)
+
     def read(self, address):
         if address == FRAME_CYCLES:
             raise ValueError("FRAME_CYCLES depends on cycle timing")
@@ -182,6 +187,8 @@
             return self.fit.status()
         if address == FRAME_COUNT:
             return self.frame_count
+        if address == IRQ_ENABLE:
+            return self.irq_enable
         return 0
 
     def write(self, address, data):
@@ -197,7 +204,9 @@
         if address == STATUS and data & 8:
             self.input_error = False
         elif address == IRQ_STATUS:
-            self.irq_status &= ~data & 3
+            self.irq_status &= ~data & 7
+        elif address == IRQ_ENABLE:
+            self.irq_enable = data & 7
         elif address == SEARCH_RANGE:
             self.search_range = data & 0xFF
         elif address == SHARPNESS:
@@ -271,6 +280,8 @@
             fit = self._fit(result.vectors)
         self.fit = fit
         result.fit = fit
+        if fit.failed and self.irq_enable & 4:
+            self.irq_status |= 4
         self._compose(fit)
 
         sine, cosine = coefficients(self.angle)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -260,8 +260,12 @@
                     efov.SHARPNESS, efov.OUTLIER, efov.FEATHER, efov.DET_FLOOR,
                     efov.WINDOW_ORIGIN, efov.TRANSFORM_ANGLE, efov.TRANSFORM_X,
                     efov.TRANSFORM_Y, efov.MOTION_ANGLE, efov.MOTION_X,
-                    efov.MOTION_Y, efov.FIT_STATUS, efov.FRAME_COUNT, 0x06, 0x4C, 0xFC):
+                    efov.MOTION_Y, efov.FIT_STATUS, efov.FRAME_COUNT, efov.IRQ_ENABLE,
+                    0x06, 0x50, 0xFC):
         case.check(address)
+    case.write(efov.IRQ_ENABLE, 0xFFFFFFFC)
+    case.check(efov.IRQ_ENABLE)
+    case.write(efov.IRQ_ENABLE, 3)
     case.check(efov.STATUS, 0x8)
     case.write(efov.ID, 0)
     case.check(efov.ID)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -194,7 +194,7 @@
     model = efov.EfovModel()
     resets = {efov.ID: 0x45464F56, efov.SEARCH_RANGE: 0x48, efov.SHARPNESS: 64,
               efov.OUTLIER: 8, efov.FEATHER: 8, efov.DET_FLOOR: 1,
-              efov.TRANSFORM_X: 0x4000, efov.TRANSFORM_Y: 0x4000, 0x4C: 0}
+              efov.TRANSFORM_X: 0x4000, efov.TRANSFORM_Y: 0x4000, efov.IRQ_ENABLE: 3}
     for address, value in resets.items():
         assert model.read(address) == value
 
@@ -210,6 +210,31 @@
     assert model.read(efov.IRQ_STATUS) == 3 and model.read(efov.FRAME_COUNT) == 1
 
 
+def test_fit_interrupt():
+    uniform = np.full((efov.SIZE, efov.SIZE), 90, dtype=np.int64)
+    model = efov.EfovModel()
+    model.write(efov.IRQ_ENABLE, 0xFFFFFFFF)
+    assert model.read(efov.IRQ_ENABLE) == 7
+    model.frame(uniform)
+    assert model.read(efov.IRQ_STATUS) == 1
+
+    # a failed fit with its enable at the reset value leaves the released status
+    model.write(efov.IRQ_ENABLE, 3)
+    assert model.frame(uniform).fit.failed
+    assert model.read(efov.IRQ_STATUS) == 1 and model.irq()
+
+    model.write(efov.IRQ_ENABLE, 4)
+    assert not model.irq()
+    model.frame(uniform, busy_writes=((efov.IRQ_ENABLE, 7),))
+    assert model.read(efov.IRQ_ENABLE) == 7 and model.read(efov.IRQ_STATUS) == 5 and model.irq()
+
+    model.write(efov.IRQ_STATUS, 1)
+    model.write(efov.IRQ_ENABLE, 3)
+    assert model.read(efov.IRQ_STATUS) == 4 and not model.irq()
+    model.write(efov.IRQ_STATUS, 0xFFFFFFFF)
+    assert model.read(efov.IRQ_STATUS) == 0
+
+
 def main():
     tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
     for name, test in tests:
