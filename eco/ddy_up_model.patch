diff -ruN a/model/qai_model.py b/model/qai_model.py
--- a/model/qai_model.py	2026-12-20 18:34:52.204906439 +0000
+++ b/model/qai_model.py	2026-12-20 18:35:00.048489040 +0000
@@ -125,13 +125,17 @@
             for pixel in range(4)]
 
 
-def quad_beats(descriptor, planes):
+def quad_beats(descriptor, planes, ddy_up=False):
     """The n + 1 beats (192-bit integers) of a merged quad, in port order.
 
     planes is a PlaneStore. A quad without coverage makes no beat. Beat 0
     carries the descriptor with every helper pixel's slot field set to the
     slot it used, then w of pixels 0 to 3. Beat k carries attribute k of
     pixels 0 to 3, then ddx and ddy.
+
+    ddy_up is the convention that the quad was accepted with (STATUS[12]). It
+    inverts the sign bit of ddy in beats 1 to n and nothing else, so +0 leaves
+    as -0 and a NaN stays a NaN.
     """
     quad = decode_quad(descriptor)
     if quad["coverage"] == 0:
@@ -150,6 +154,8 @@
         else:
             ddx = arith.sub(values[1], values[0])
             ddy = arith.sub(values[2], values[0])
+            if ddy_up:
+                ddy ^= arith.SIGN_BIT
             beat = 0
             for lane, value in enumerate(values + [ddx, ddy]):
                 beat |= value << (32 * lane)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-20 18:34:52.205069172 +0000
+++ b/model/test_model.py	2026-12-20 18:35:04.487230264 +0000
@@ -105,3 +105,37 @@
     assert model.pixel_value(records, 100, 50, 3, 0) == w
     value = arith.plane_eval(word(3.0), word(1.0), word(-7.0), 100, 50, 3)
     assert model.pixel_value(records, 100, 50, 3, 1) == arith.mul(value, w)
+
+
+def test_ddy_up_inverts_only_the_sign_of_ddy():
+    # rows of 1/w at +1 and -1, so pixel 2 has w = -1 and pixel 3 too
+    store = store_with(3, [
+        (0, word(-2.0), word(1.0 + 2.0 * 0.5), model.MODE_PERSPECTIVE),
+        (word(1.0), 0, word(5.0), model.MODE_LINEAR),
+        (0, 0, 0, model.MODE_PERSPECTIVE),
+        (0, 0, 0x7FC00001, model.MODE_LINEAR),
+        (word(0.5), word(-0.75), word(2.0), model.MODE_LINEAR),
+    ])
+    descriptor = model.encode_quad(0, 0, 0xF, [3] * 4, 4, 0x55)
+    down = model.quad_beats(descriptor, store)
+    up = model.quad_beats(descriptor, store, ddy_up=True)
+    assert len(up) == len(down) == 5
+
+    # beat 0 carries w of pixel 3 (here -1) in the sign bit of ddy
+    assert (down[0] >> 191) == 1
+    assert up[0] == down[0]
+    for beat in range(1, 5):
+        assert up[beat] ^ down[beat] == 1 << 191
+
+    ddy = [(beats[1:][k] >> 160) & 0xFFFFFFFF for beats in (down, up) for k in range(4)]
+    assert ddy[0:4] == [0x00000000, 0x80000000, arith.CANONICAL_NAN, word(-0.75)]
+    assert ddy[4:8] == [0x80000000, 0x00000000, arith.CANONICAL_NAN ^ 0x80000000, word(0.75)]
+    assert arith.is_nan(ddy[6])
+
+
+def test_ddy_up_leaves_a_burst_of_one_beat():
+    store = store_with(4, [(0, 0, word(-0.5), model.MODE_PERSPECTIVE)])
+    descriptor = model.encode_quad(5, 6, 0b0100, [0, 0, 4, 0], 0, 0x7)
+    beats = model.quad_beats(descriptor, store, ddy_up=True)
+    assert beats == model.quad_beats(descriptor, store)
+    assert len(beats) == 1 and beats[0] >> 191 == 1
