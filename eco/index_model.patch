diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -618,8 +618,42 @@
     return case
 
 
+def descriptor_index():
+    generator = random.Random(1010)
+    case = Case("descriptor_index", 0xBB67AE85)
+    level1, _ = random_tree(case, generator, 1.5, 2.2)
+
+    # buckets of level-1 nodes 0 to 7 end at index 2^24, the others pass it after one full burst
+    for bucket in range(model.BUCKET_COUNT):
+        if bucket < 8 * model.GROUP_SIZE:
+            case.set_bucket(bucket, 0xFFFFFF, 2)
+        else:
+            case.set_bucket(bucket, 0xFFFFF0, 40)
+
+    # index 2^24 lands inside a 4 KB page with DESC_BASE 0x800, on address 0 with 0xC0000000, and every
+    # address of the bucket wraps with 0xFFFFF000
+    plan = [(2, 0x0, 5), (40, 0x800, 9), (40, 0xC0000000, 12), (40, 0xFFFFF000, 14)]
+    for budget, desc_base, node in plan:
+        case.write(0x8, budget)
+        case.write(0xC, desc_base)
+        case.query(near(generator, level1[node], 0.5))
+
+    searches = case.run()
+    for number, (search, (budget, desc_base, node)) in enumerate(zip(searches, plan)):
+        scanned = [step["bucket"] for step in scans(search)]
+        starts = [((address - desc_base) & model.MASK32) // 64 for address, _ in search.bursts]
+        if len(scanned) != 1 or scanned[0] // model.GROUP_SIZE != node or search.reads != budget \
+                or 1 << 24 not in starts:
+            fail("descriptor_index query %d walks %s" % (number, model.walk_shape(search)))
+    if sorted(ident for _, ident in searches[0].best if ident is not None) != [0, 0xFFFFFF]:
+        fail("descriptor_index query 0 does not list both descriptors")
+    if searches[1].bursts[1][0] & 0xFFF == 0 or searches[2].bursts[1][0] != 0:
+        fail("descriptor_index crosses index 2^24 on a page boundary or without the address wrap")
+    return case
+
+
 def main():
-    builders = [workload, mixed, backtrack, budgets, buckets, ties, rresp, control, read_error]
+    builders = [workload, mixed, backtrack, budgets, buckets, ties, rresp, control, read_error, descriptor_index]
     names = sys.argv[1:]
     for builder in builders:
         if names and builder.__name__ not in names:
