diff -ru a/model/efov_model.py b/model/efov_model.py
--- a/model/efov_model.py
+++ b/model/efov_model.py
@@ -63,7 +63,7 @@
 
 # ID register
 ID_CODE             = 0xEF0A
-REVISION            = 0x01
+REVISION            = 0x02
 
 # IRQ_STATUS bits
 IRQ_FRAME_DONE      = 0x01
@@ -73,6 +73,10 @@
 IRQ_TILE_CLIPPED    = 0x10
 IRQ_ALL             = 0x1F
 
+# read-only registers, whose writes set WRITE_IGNORED
+READ_ONLY = (REG_STATUS, REG_FIT_COUNT, REG_ELEV_SUM, REG_SEARCH_CYCLES,
+             REG_PASS_CYCLES, REG_WARP_LATENCY, REG_FRAME_COUNT, REG_ID)
+
 # reads checked after every frame event, in order
 CHECK_REGISTERS = [REG_POSE_X, REG_POSE_Y, REG_POSE_THETA, REG_FIT_COUNT,
                    REG_ELEV_SUM, REG_IRQ_STATUS, REG_FRAME_COUNT]
@@ -526,6 +530,9 @@
         if address == REG_IRQ_ENABLE:
             self.irq_enable = data & IRQ_ALL
             return
+        if address in READ_ONLY:
+            self.irq_status |= IRQ_WRITE_IGNORED
+            return
 
         configuration = (REG_MIN_COEF <= address <= REG_POSE_THETA or
                          REG_DECAY_FIRST <= address <= REG_DECAY_LAST)
@@ -725,6 +732,22 @@
     assert (banks_to_frame(frame_to_banks(frame)) == frame).all()
     assert bank_location(3, 131) == (3, 6, 1)
 
+    # read-only writes keep the value and set WRITE_IGNORED, unmapped ones
+    # take no flag, with ENABLE low and high
+    for enable in (0, 1):
+        engine = Engine(Mosaic(2, 2))
+        engine.write_reg(REG_CTRL, enable)
+        for address in READ_ONLY:
+            engine.write_reg(REG_IRQ_STATUS, IRQ_ALL)
+            engine.write_reg(address, 0xFFFFFFFF)
+            assert engine.irq_status == IRQ_WRITE_IGNORED
+            if address not in (REG_SEARCH_CYCLES, REG_PASS_CYCLES, REG_WARP_LATENCY):
+                assert engine.read_reg(address) == (0xEF0A0002 if address == REG_ID else 0)
+        for address in (0x12, 0x13, 0x20, 0x3F, 0x80, 0xFF):
+            engine.write_reg(REG_IRQ_STATUS, IRQ_ALL)
+            engine.write_reg(address, 0xFFFFFFFF)
+            assert engine.irq_status == 0 and engine.read_reg(address) == 0
+
     print('selftest passed')
 
 
