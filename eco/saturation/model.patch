--- a/model/vdsp_model.py
+++ b/model/vdsp_model.py
@@ -116,6 +116,14 @@
     return max(RESULT_MIN, min(RESULT_MAX, value))
 
 
+def symmetric(data: int) -> int:
+    """Output beat from release 1.3: each 16-bit part that would leave as 0x8000 leaves as 0x8001."""
+    for part in range(2 * LANES):
+        if (data >> (16 * part)) & 0xFFFF == 0x8000:
+            data |= 1 << (16 * part)
+    return data
+
+
 # DESCRIPTORS
 
 @dataclass(frozen=True)
@@ -519,7 +527,7 @@
             data = 0
             for j in range(LANES):
                 data |= block.words[LANES * b + j] << (32 * j)
-            self.output.append(OutBeat(data, last=b == beats - 1))
+            self.output.append(OutBeat(symmetric(data), last=b == beats - 1))
 
 
 # TILE SCHEDULE
