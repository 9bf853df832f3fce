Trial change for the metal-only ECO flow, not part of any release.
Bit-exact model of the trial IDFT rounding (ties to even, clip to +-32767).
Applied by eco/trial.mk to a copy under the build folder (patch -p1).

--- a/model/pucch_model.py
+++ b/model/pucch_model.py
@@ -61,6 +61,23 @@
     return (x + (1 << (s - 1))) >> s
 
 
+def rnd_even(x, s):
+    """Round by s bits, ties to even."""
+    value, rest = divmod(x + (1 << (s - 1)), 1 << s)
+    if rest == 0 and value & 1:
+        value -= 1
+    return value
+
+
+def sat_symmetric(x, bits, site):
+    """Saturate to +-(2^(bits-1) - 1), so that the most negative code never appears."""
+    high = (1 << (bits - 1)) - 1
+    if -high <= x <= high:
+        return x
+    counts[site] += 1
+    return high if x > high else -high
+
+
 def sat(x, bits, site):
     high = (1 << (bits - 1)) - 1
     low = -(1 << (bits - 1))
@@ -315,7 +332,8 @@
                 term = cmul(t_matrix[k1][m2], IDFT_C[(k1 * m1) % 3])
                 re += term[0]
                 im += term[1]
-            x[(4 * m1 + 9 * m2) % 12] = (sat(rnd(re, 15), 16, "idft"), sat(rnd(im, 15), 16, "idft"))
+            x[(4 * m1 + 9 * m2) % 12] = (sat_symmetric(rnd_even(re, 15), 16, "idft"),
+                                         sat_symmetric(rnd_even(im, 15), 16, "idft"))
     return x
 
 
