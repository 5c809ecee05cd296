--- a/model/aspp_model.py
+++ b/model/aspp_model.py
@@ -284,7 +284,7 @@
     return beats
 
 
-def run_job(job, rng):
+def run_job(job, rng, choose=choose_header):
     """Headers in stream order (image, tile, pass, branch) and every results beat of the job."""
     headers = []
     beats = []
@@ -307,7 +307,7 @@
                 outputs = []
                 for branch in range(4):
                     sums = accumulate(job, image, tile, pass_index, branch, group_pixels)
-                    fields = choose_header(sums, job.columns, rng)
+                    fields = choose(sums, job.columns, rng)
                     headers.append(header_word(fields))
                     outputs.append([[requantize(sums[pixel][column], *fields[column])
                                      for column in range(job.columns)] for pixel in range(PIXELS)])
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -26,8 +26,15 @@
     "flushstart": dict(groups=14, passes=1, rates=(1, 6, 12, 18), seed=0xF00F),
     "passes": dict(groups=1, passes=33, rates=(2, 9, 16, 18), modes=0b1111, seed=0xE00E),
     "medium": dict(groups=15, passes=1, tiles=2, rates=(1, 6, 12, 18), seed=0xB00B),
+    "bound": dict(groups=12, passes=1, rates=(1, 6, 12, 18), seed=0xB198),
 }
 
+# Values on and around the bounds of symmetric INT8, before saturation. In the cases of
+# BOUND_CASES, columns 0 to 4 of every branch take one pixel each to these values, and
+# POOL_RECIP takes one channel each. The seed of such a case must give a POOL_RECIP for all.
+BOUND_VALUES = (-129, -128, -127, 127, 128)
+BOUND_CASES = {"bound"}
+
 JOB_FIELDS = [
     ("groups", "GROUPS"),
     ("passes", "PASSES"),
@@ -69,10 +76,75 @@
     return tile, weight
 
 
+def unsaturated_result(acc, scale, shift):
+    rounding = (1 << (shift - 1)) if shift > 0 else 0
+    return (acc * scale + rounding) >> shift
+
+
+def unsaturated_mean(total, recip):
+    return (total * recip + (1 << 23)) >> 24
+
+
+def bound_header(sums, columns, rng):
+    """The model's header, with the scale and shift of column c set so that its largest sum on the side of
+    BOUND_VALUES[c] rounds to exactly that value."""
+    fields = model.choose_header(sums, columns, rng)
+    for column, value in enumerate(BOUND_VALUES):
+        column_sums = [row[column] for row in sums]
+        acc = max(column_sums) if value > 0 else min(column_sums)
+        if acc == 0 or (acc > 0) != (value > 0):
+            raise SystemExit("column {} has no sum of the sign of {}".format(column, value))
+        for shift in range(47, -1, -1):
+            scale = round(value * (1 << shift) / acc)
+            if 1 <= scale <= 0xFFFF and unsaturated_result(acc, scale, shift) == value:
+                fields[column] = (scale, shift, 0)
+                break
+        else:
+            raise SystemExit("no scale and shift take sum {} to {}".format(acc, value))
+    return fields
+
+
+def pool_sums(job):
+    """Channel sums of the first image's interior pixels, as the pool unit adds them."""
+    sums = [0] * (4 * job.groups)
+    for tile in range(job.tiles):
+        for group in range(job.groups):
+            pixels = model.tile_pixels(job, 0, tile, 0, group)
+            for y in range(8):
+                for x in range(8):
+                    data = model.lanes(pixels[model.TILE_SIDE * (model.HALO + y) + model.HALO + x])
+                    for lane in range(4):
+                        sums[4 * group + lane] += data[lane]
+    return sums
+
+
+def bound_recip(sums):
+    """Smallest POOL_RECIP at which every value of BOUND_VALUES is the mean of some channel before saturation."""
+    # lowest reciprocal at which each sum rounds to each value of its sign
+    candidates = set()
+    for value in BOUND_VALUES:
+        low = (value << 24) - (1 << 23)
+        high = ((value + 1) << 24) - (1 << 23)
+        for total in sums:
+            if total > 0 and value > 0:
+                candidates.add(-(-low // total))
+            elif total < 0 and value < 0:
+                candidates.add((-high) // (-total) + 1)
+    for recip in sorted(candidates):
+        if 0 < recip < (1 << 24) and all(any(unsaturated_mean(total, recip) == value for total in sums)
+                                         for value in BOUND_VALUES):
+            return recip
+    raise SystemExit("no POOL_RECIP gives every bound value as a mean")
+
+
 def write_case(name, settings, columns, out):
     job = model.Job(columns=columns, **settings)
     rng = random.Random(job.seed)
-    headers, beats = model.run_job(job, rng)
+    if name in BOUND_CASES:
+        job.pool_recip = bound_recip(pool_sums(job))
+        headers, beats = model.run_job(job, rng, bound_header)
+    else:
+        headers, beats = model.run_job(job, rng)
     folder = os.path.join(out, name)
     os.makedirs(folder, exist_ok=True)
 
