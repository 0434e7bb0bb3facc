--- a/model/test_vdsp_model.py
+++ b/model/test_vdsp_model.py
@@ -34,9 +34,11 @@
     return min(32767, max(-32768, rounded))
 
 
-def reference_word(value, shift):
-    real = reference_round(value[0], shift) % 65536
-    imag = reference_round(value[1], shift) % 65536
+def reference_word(value, shift, low=-32767):
+    # From release 1.3 an output part lies in -32767..32767: -32768 leaves as
+    # -32767. A block's words ahead of the output keep -32768 (low=-32768).
+    real = max(low, reference_round(value[0], shift)) % 65536
+    imag = max(low, reference_round(value[1], shift)) % 65536
     return real + 65536 * imag
 
 
@@ -324,10 +326,10 @@
     gram = reference_gram(matrix, conj_own=True)
     assert gram[0][15][0] == -64 * 2 * 32768 * 32767
     assert positive[0] == 0x00007FFF
-    assert negative[0] == 0x00008000
-    assert positive[1] == 0x00008000
+    assert negative[0] == 0x00008001
+    assert positive[1] == 0x00008001
     assert negative[1] == 0x00007FFF
-    assert {word & 0xFFFF for word in positive} == {0x7FFF, 0x8000}
+    assert {word & 0xFFFF for word in positive} == {0x7FFF, 0x8001}
 
 
 # MATCHED FILTER
@@ -492,7 +494,7 @@
     model.run(stream)
     assert [block.descriptor.shift for block in model.blocks] == [0, 0, 5]
     gram = reference_gram(matrices[2], conj_own=True, neg=True)
-    assert model.blocks[2].words[1] == reference_word(gram[0][8], 5)
+    assert model.blocks[2].words[1] == reference_word(gram[0][8], 5, low=-32768)
 
 
 def test_wr_ctrl_discard_stride_and_wrap():
