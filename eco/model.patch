diff -ruN a/model/gumiho_model.py b/model/gumiho_model.py
--- a/model/gumiho_model.py
+++ b/model/gumiho_model.py
@@ -14,6 +14,8 @@
 BUCKET_NODE = 256
 RESET_BUDGET = 512
 UNFILLED_ENTRY = (0xFFFFFF << 32) | INFINITY
+READ_ERROR_BIT = 1 << 62
+RESPONSES = {1: "EXOKAY", 2: "SLVERR", 3: "DECERR"}
 
 # A NaN term is given this value, far above the largest finite sum (below
 # 2^44), so one compare after the sum finds a NaN anywhere in the vector.
@@ -154,20 +156,22 @@
         best.pop()
 
 
-def result_beats(best):
+def result_beats(best, read_error=False):
+    flag = READ_ERROR_BIT if read_error else 0
     words = []
     for key, ident in best:
         if ident is None:
-            words.append(UNFILLED_ENTRY)
+            words.append(UNFILLED_ENTRY | flag)
         else:
-            words.append((1 << 63) | (ident << 32) | key)
+            words.append((1 << 63) | flag | (ident << 32) | key)
     return [words[2 * b] | (words[2 * b + 1] << 64) for b in range(8)]
 
 
+# errors maps a descriptor index to the RRESP that the fabric returns for it
 class Memory:
-    def __init__(self, seed, errors=()):
+    def __init__(self, seed, errors=None):
         self.seed = seed
-        self.errors = set(errors)
+        self.errors = dict(errors or {})
         self.cache = {}
 
     def read(self, index):
@@ -260,7 +264,7 @@
         ties = [other for other_key, other in heap if other_key == key]
         search.walk.append({"kind": "pop", "node": node, "key": key, "ties": ties})
 
-    search.beats = result_beats(search.best)
+    search.beats = result_beats(search.best, bool(search.bad_reads))
     return search
 
 
@@ -289,7 +293,7 @@
 def check_case(path, show_walk=False):
     tables = Tables()
     seed = 0
-    errors = set()
+    errors = {}
     budget = RESET_BUDGET
     desc_base = 0
     memory = None
@@ -306,7 +310,11 @@
         if command == "seed":
             seed = operands[0]
         elif command == "rresp_error":
-            errors.add(operands[0])
+            if len(operands) != 2 or operands[1] not in RESPONSES:
+                failures.append("%s:%d: rresp_error needs an index and a response of 1 to 3"
+                                % (path, number))
+            else:
+                errors[operands[0]] = operands[1]
         elif command == "centroid":
             tables.centroid_words[operands[0]] = operands[1]
         elif command == "bucket":
@@ -520,6 +528,45 @@
     expect(len(search_pops) == 15 + HEAP_SIZE and search.walk[-1]["reason"] == "heap empty",
            "empty buckets do not drain the heap: " + walk_shape(search))
 
+    # read error bit in the result entries
+    flagged = result_beats(best, True)
+    both_bits = READ_ERROR_BIT | (READ_ERROR_BIT << 64)
+    expect(all(beat & both_bits == both_bits for beat in flagged), "read error bit missing from an entry")
+    expect([beat & ~both_bits for beat in flagged] == beats, "read error bit moves other bits")
+    expect(flagged[7] == (0x40FFFFFF7F800000 << 64) | 0x40FFFFFF7F800000, "unfilled entry with the read error bit")
+    flagged_empty = [(UNFILLED_ENTRY | READ_ERROR_BIT) * ((1 << 64) | 1)] * 8
+
+    def error_bits(search):
+        return {(beat >> shift) & 1 for beat in search.beats for shift in (62, 126)}
+
+    # one descriptor per bucket, read in the order of the tied walk
+    tables = Tables()
+    for bucket in range(BUCKET_COUNT):
+        tables.bucket_words[bucket] = bucket_word(bucket, 1)
+    reads = [GROUP_SIZE * i for i in range(GROUP_SIZE)] + [1, 2, 3, 4]
+    clean = search_query(bytes(64), tables, Memory(1), 20, 0)
+    expect(error_bits(clean) == {0}, "clean query has the read error bit")
+    for errors, what in (({reads[0]: 2}, "first"), ({reads[-1]: 3}, "last"), ({reads[7]: 1}, "EXOKAY"),
+                         ({reads[3]: 2, reads[11]: 3}, "two")):
+        search = search_query(bytes(64), tables, Memory(1, errors), 20, 0)
+        expect(error_bits(search) == {1}, "%s beat bad: read error bit not in every entry" % what)
+        expect(search.bursts == clean.bursts and search.walk == clean.walk, "%s beat bad: walk changes" % what)
+        expect(all(ident not in errors for _, ident in search.best), "%s beat bad: bad descriptor listed" % what)
+        expect(sorted(search.bad_reads) == sorted(errors), "%s beat bad: bad beats miscounted" % what)
+    search = search_query(bytes(64), tables, Memory(1, {index: 2 for index in reads}), 20, 0)
+    expect(search.beats == flagged_empty, "every beat bad: entries not unfilled with the bit")
+    search = search_query(bytes([0x7F]) + bytes(63), tables, Memory(1, {reads[5]: 3}), 20, 0)
+    expect(search.beats == flagged_empty, "NaN query with a bad beat: entries not unfilled with the bit")
+    search = search_query(bytes(64), tables, Memory(1, {5: 2, 17: 3, 300: 1}), 20, 0)
+    expect(search.beats == clean.beats, "error on a descriptor that is not read sets the bit")
+    every_index = Memory(1, {index: 2 for index in range(BUCKET_COUNT)})
+    search = search_query(bytes(64), tables, every_index, 0, 0)
+    expect(search.bursts == [] and error_bits(search) == {0}, "budget 0 has the read error bit")
+    for bucket in range(BUCKET_COUNT):
+        tables.bucket_words[bucket] = bucket_word(bucket, 0)
+    search = search_query(bytes(64), tables, every_index, 100, 0)
+    expect(search.bursts == [] and error_bits(search) == {0}, "empty buckets give the read error bit")
+
     for message in failures[:20]:
         print("FAIL " + message)
     if failures:
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,6 +10,9 @@
 HEADER = "# generated by model/make_cases.py, do not edit"
 SEARCH_GROUPS = 17
 NAN = 0x7F
+EXOKAY = 1
+SLVERR = 2
+DECERR = 3
 
 # codes run downwards so that zero encodes as 0x00, not as negative zero
 FINITE_UNITS = sorted({model.DECODE[code]: code for code in range(255, -1, -1)
@@ -66,7 +69,7 @@
     def save(self):
         searches = iter(self.run())
         lines = [HEADER, "seed %08x" % self.seed]
-        lines += ["rresp_error %06x" % index for index in sorted(self.memory.errors)]
+        lines += ["rresp_error %06x %x" % item for item in sorted(self.memory.errors.items())]
         for index in range(8 * model.GROUP_SIZE * SEARCH_GROUPS):
             lines.append("centroid %03x %016x" % (index, self.tables.centroid_words[index]))
         for bucket in range(model.BUCKET_COUNT):
@@ -113,6 +116,11 @@
     return [key for step in groups(search) for key in step["keys"]]
 
 
+def read_indices(search, desc_base=0):
+    return [((address - desc_base) & model.MASK32) // 64 + beat
+            for address, arlen in search.bursts for beat in range(arlen + 1)]
+
+
 def random_tree(case, generator, spread, child_spread):
     level1 = [[generator.uniform(-spread, spread) for _ in range(64)] for _ in range(16)]
     children = []
@@ -188,7 +196,20 @@
             vector[40] = 0x80 | NAN
         case.query(vector)
 
+    # bad beats in five queries, none in the first, which the load run holds busy; the two NaN queries
+    # walk alike and share theirs
+    clean = case.run()
+    bad_queries = (1, 4, 7, 9, 10)
+    for targets, position, response in (((1,), 0, SLVERR), ((4, 9), 5, DECERR), ((7,), -1, EXOKAY),
+                                        ((10,), 3, SLVERR), ((10,), -2, DECERR)):
+        others = {index for t, search in enumerate(clean) if t not in targets for index in read_indices(search)}
+        own = [index for index in read_indices(clean[targets[0]]) if index not in others]
+        case.memory.errors[own[position]] = response
+
     searches = case.run()
+    for t, (search, before) in enumerate(zip(searches, clean)):
+        if search.bursts != before.bursts or bool(search.bad_reads) != (t in bad_queries):
+            fail("mixed query %d reads %d bad descriptors" % (t, len(search.bad_reads)))
     for t in (4, 9):
         if set(all_keys(searches[t])) != {model.INFINITY} or searches[t].best[0][1] is not None:
             fail("mixed query %d is not searched as NaN" % t)
@@ -469,27 +490,32 @@
 
     clean = case.run()
 
-    def read_indices(search):
-        return [address // 64 + beat for address, arlen in search.bursts for beat in range(arlen + 1)]
-
     errors = case.memory.errors
-    errors.add(read_indices(clean[0])[0])
+    errors[read_indices(clean[0])[0]] = SLVERR
     second_burst = clean[1].bursts[1]
-    errors.update(second_burst[0] // 64 + beat for beat in range(second_burst[1] + 1))
-    errors.add(read_indices(clean[2])[-1])
-    errors.add(clean[3].best[0][1])
+    for beat in range(second_burst[1] + 1):
+        errors[second_burst[0] // 64 + beat] = DECERR
+    errors[read_indices(clean[2])[-1]] = EXOKAY
+    errors[clean[3].best[0][1]] = SLVERR
     long_burst = next(burst for burst in clean[4].bursts if burst[1] == 15)
-    errors.update((long_burst[0] // 64 + 7, long_burst[0] // 64 + 8))
-    errors.update((clean[5].best[3][1], clean[5].best[15][1]))
-    errors.update(generator.sample(read_indices(clean[7]), 3))
-    errors.update((30001, 30002))
+    errors[long_burst[0] // 64 + 7] = DECERR
+    errors[long_burst[0] // 64 + 8] = EXOKAY
+    errors[clean[5].best[3][1]] = SLVERR
+    errors[clean[5].best[15][1]] = DECERR
+    for index, response in zip(generator.sample(read_indices(clean[7]), 3), (EXOKAY, SLVERR, DECERR)):
+        errors[index] = response
+    errors[30001] = SLVERR
+    errors[30002] = DECERR
 
+    # the errors run stalls a clean packet while the first beat of query 0 is bad
     searches = case.run()
     for number, (search, before) in enumerate(zip(searches, clean)):
         if search.bursts != before.bursts:
             fail("rresp query %d changes its walk" % number)
-        if number != 6 and not search.bad_reads:
-            fail("rresp query %d reads no bad descriptor" % number)
+        if (number != 6) != bool(search.bad_reads):
+            fail("rresp query %d reads %d bad descriptors" % (number, len(search.bad_reads)))
+    if read_indices(searches[0])[0] not in searches[0].bad_reads or not searches[6].bursts:
+        fail("rresp has no clean query or no query whose first beat is bad")
     if searches[3].best == clean[3].best or searches[5].best == clean[5].best:
         fail("rresp bad descriptors leave the results unchanged")
     return case
@@ -535,9 +561,65 @@
     return case
 
 
+def read_error():
+    generator = random.Random(909)
+    case = Case("read_error", 0x6A09E667)
+    level1, _ = random_tree(case, generator, 1.5, 2.2)
+
+    # bucket ranges do not overlap, so a bad descriptor is read only by the queries that visit its bucket
+    for bucket in range(model.BUCKET_COUNT):
+        case.set_bucket(bucket, 40 * bucket, generator.randrange(4, 21))
+    budget = 40
+    case.write(0x8, budget)
+
+    nan_vector = bytearray(near(generator, level1[0], 1.0))
+    nan_vector[33] = NAN
+    candidates = [bytes(nan_vector)] + [near(generator, level1[i], 1.0) for i in generator.sample(range(16), 16)]
+    chosen = []
+    taken = set()
+    for vector in candidates:
+        reads = read_indices(model.search_query(vector, case.tables, case.memory, budget, 0))
+        if len(reads) == budget and not taken & set(reads):
+            chosen.append((vector, reads))
+            taken.update(reads)
+    if len(chosen) < 8:
+        fail("read_error finds only %d queries with separate reads" % len(chosen))
+
+    # roles: clean, first beat bad, last beat bad, every beat bad, EXOKAY in a burst, clean, NaN with a bad
+    # beat, two bad beats
+    nan_entry = chosen[0]
+    order = chosen[1:7] + [nan_entry] + chosen[7:8]
+    errors = case.memory.errors
+    reads = [entry[1] for entry in order]
+    errors[reads[1][0]] = SLVERR
+    errors[reads[2][-1]] = DECERR
+    for n, index in enumerate(reads[3]):
+        errors[index] = (SLVERR, DECERR, EXOKAY)[n % 3]
+    errors[reads[4][budget // 2]] = EXOKAY
+    errors[reads[6][2]] = SLVERR
+    errors[reads[7][1]] = DECERR
+    errors[reads[7][-2]] = SLVERR
+    for vector, _ in order:
+        case.query(vector)
+    case.write(0x8, 0)
+    case.query(order[0][0])
+
+    searches = case.run()
+    wanted = [[], [reads[1][0]], [reads[2][-1]], reads[3], [reads[4][budget // 2]], [], [reads[6][2]],
+              [reads[7][1], reads[7][-2]], []]
+    for number, (search, bad) in enumerate(zip(searches, wanted)):
+        if search.bad_reads != bad:
+            fail("read_error query %d reads bad descriptors %s" % (number, search.bad_reads))
+    if any(ident is not None for _, ident in searches[3].best + searches[6].best) or searches[8].bursts:
+        fail("read_error fills an entry of a query that considers nothing, or reads with BUDGET 0")
+    inner = [address // 64 + beat for address, arlen in searches[4].bursts for beat in range(1, arlen)]
+    if searches[4].bad_reads[0] not in inner:
+        fail("read_error query 4 has its bad beat at the end of a burst")
+    return case
+
 
 def main():
-    builders = [workload, mixed, backtrack, budgets, buckets, ties, rresp, control]
+    builders = [workload, mixed, backtrack, budgets, buckets, ties, rresp, control, read_error]
     names = sys.argv[1:]
     for builder in builders:
         if names and builder.__name__ not in names:
