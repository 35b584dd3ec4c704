--- a/model/lpm_model.py
+++ b/model/lpm_model.py
@@ -121,6 +121,11 @@
     return register
 
 
+def member_slot(hash_value, hash_select):
+    """Hash bits 8S+2 down to 8S."""
+    return field(hash_value, 8 * hash_select, 3)
+
+
 # SLICE TABLES
 class UndefinedRead(Exception):
     pass
@@ -164,6 +169,7 @@
         self.bank_selects = range(SELECT_FIRST_BANK, SELECT_FIRST_BANK + key_bank_count(keys))
         self.rows = {select: [None] * ROWS for select in self._table_selects()}
         self.offset = None
+        self.hash_select = None
 
     def _table_selects(self):
         return [SELECT_BUCKET, *self.bank_selects, SELECT_INTERVAL, SELECT_ATTRIBUTE, SELECT_BEHAVIOR, SELECT_MEMBER]
@@ -176,6 +182,7 @@
             return
         if select == SELECT_CONFIG:
             self.offset = data & mask(7)
+            self.hash_select = field(data, 7, 2)
             return
         self.rows[select][address] = data & mask(widths.get(select, 128))
 
@@ -187,13 +194,14 @@
         return value
 
     def trace(self, request):
-        slot = flow_hash(request) & mask(3)
+        # configuration, both fields read together
+        if self.offset is None:
+            raise UndefinedRead("configuration register read before it was written")
+        slot = member_slot(flow_hash(request), self.hash_select)
         trace = Trace(result=Result(request.tag, 0, slot=slot).pack(), status=0, slot=slot)
+        trace.reads.append((SELECT_CONFIG, 0))
 
         # bucket select
-        trace.reads.append((SELECT_CONFIG, 0))
-        if self.offset is None:
-            raise UndefinedRead("configuration register read before it was written")
         bits = address_bits(request.destination, 127 - self.offset, 5)
         trace.bucket_index = (request.algorithm << 5) | bits
         entry = self._read(trace, SELECT_BUCKET, trace.bucket_index)
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -13,6 +13,7 @@
 
 # SLICE SETUP
 OFFSETS = (0, 61, 124, 127)
+HASH_SELECTS = (3, 1, 0, 2)  # every value once, so that the vectors reach each hash bit group
 ALGORITHMS = ((0, 1, 2), (3, 4, 5), (6, 7, 0), (1, 4, 6))
 DEFAULT_ROUTE_ALGORITHM = (2, 3, 0, 6)  # one algorithm of each slice also holds ::/0
 NO_EFFECT_SELECTS = ((5, 8), (10, 13), (14, 15), (5, 10))
@@ -64,6 +65,7 @@
         self.rng = rng
         self.slice_number = slice_number
         self.offset = OFFSETS[slice_number]
+        self.hash_select = HASH_SELECTS[slice_number]
         self.writes = []
         self.stale_writes = []
         self.used_rows = collections.defaultdict(set)
@@ -150,8 +152,8 @@
 
     # WRITE LIST
     def _plan_writes(self):
-        offset_data = self.junk(128, model.mask(7)) | self.offset
-        self.writes.append((model.SELECT_CONFIG, self.rng.getrandbits(8), offset_data))
+        config_data = self.junk(128, model.mask(9)) | (self.hash_select << 7) | self.offset
+        self.writes.append((model.SELECT_CONFIG, self.rng.getrandbits(8), config_data))
         width = model.interval_field_width(model.KEYS)
 
         for content, row in sorted(self.contents.items(), key=lambda item: item[1]):
@@ -255,6 +257,7 @@
 def record(coverage, plan, request, trace):
     coverage["status", plan.slice_number, trace.status] += 1
     coverage["algorithm", request.algorithm] += 1
+    coverage["hash select", plan.hash_select] += 1
     if trace.status == model.BELOW_FIRST_KEY or trace.interval is not None:
         starts = plan.buckets[trace.bucket_index][0]
         if trace.locator_value in starts:
@@ -266,7 +269,7 @@
     prefix_length, function_length, base = plan.attributes[trace.locator]
     starts = plan.buckets[trace.bucket_index][0]
     coverage["interval", trace.interval] += 1
-    coverage["slot", trace.slot] += 1
+    coverage["slot", plan.hash_select, trace.slot] += 1
     coverage["function length", min(function_length, 9)] += 1
     if trace.interval > 0 and starts[trace.interval] == starts[trace.interval - 1]:
         coverage["padding"] += 1
@@ -282,7 +285,8 @@
     required = [("status", number, status) for number in range(model.SLICES) for status in (1, 2, 4, 8)]
     required += [("algorithm", value) for value in range(8)]
     required += [("interval", value) for value in range(model.KEYS)]
-    required += [("slot", value) for value in range(8)]
+    required += [("hash select", value) for value in range(4)]
+    required += [("slot", select, value) for select in range(4) for value in range(8)]
     required += [("function length", value) for value in (0, 3, 8, 9)]
     required += ["key equal", "key minus one", "padding", "function past bit 0", "behavior wrap", "prefix length past locator"]
     return required
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -15,10 +15,10 @@
 
 
 # TABLE SETUP
-def full_tables(keys=model.KEYS, offset=0):
+def full_tables(keys=model.KEYS, offset=0, hash_select=0):
     """Every attribute, behavior and member row written, so that any locator index can be read back."""
     tables = model.SliceTables(keys)
-    tables.write(model.SELECT_CONFIG, 0, offset)
+    tables.write(model.SELECT_CONFIG, 0, offset | (hash_select << 7))
     for row in range(model.ROWS):
         tables.write(model.SELECT_BUCKET, row, 0)
         tables.write(model.SELECT_ATTRIBUTE, row, row << 16)
@@ -39,10 +39,11 @@
 
 
 # FLOW HASH
-def test_crc_of_zero_message():
+@pytest.mark.parametrize("hash_select, slot", [(0, 6), (1, 1), (2, 5), (3, 3)])
+def test_crc_of_zero_message(hash_select, slot):
     zero = model.Request(0, 0, 0, 0, 0)
     assert model.flow_hash(zero) == 0x931DC106
-    assert model.Result.unpack(full_tables().trace(zero).result).slot == 6
+    assert model.Result.unpack(full_tables(hash_select=hash_select).trace(zero).result).slot == slot
 
 
 def test_crc_matches_polynomial_division():
@@ -58,6 +59,41 @@
         assert model.flow_hash(lookup) == remainder
 
 
+# HASH SELECT
+@pytest.mark.parametrize("hash_select", range(4))
+def test_slot_follows_hash_select(hash_select):
+    tables = full_tables(hash_select=hash_select)
+    load_bucket(tables, 9, [0] * 8, [77] * 8)
+    rng = random.Random(hash_select)
+    for _ in range(40):
+        lookup = request(rng.getrandbits(64), rng.getrandbits(64), source=rng.getrandbits(128), flow=rng.getrandbits(20))
+        slot = (model.flow_hash(lookup) >> (8 * hash_select)) & 7
+        result = model.Result.unpack(tables.lookup(lookup))
+        assert (result.slot, result.member) == (slot, (77 << 8) | slot)
+
+
+def test_config_bits_above_hash_select_are_ignored():
+    rng = random.Random(5)
+    for hash_select in range(4):
+        plain = full_tables(offset=61, hash_select=hash_select)
+        noisy = full_tables(offset=61, hash_select=hash_select)
+        noisy.write(model.SELECT_CONFIG, rng.getrandbits(8), (rng.getrandbits(119) << 9) | (hash_select << 7) | 61)
+        assert (noisy.offset, noisy.hash_select) == (61, hash_select)
+        for tables in (plain, noisy):
+            load_bucket(tables, 9, [0] * 8, [77] * 8)
+        for _ in range(20):
+            lookup = request(rng.getrandbits(64), rng.getrandbits(64), source=rng.getrandbits(128), flow=rng.getrandbits(20))
+            assert noisy.lookup(lookup) == plain.lookup(lookup)
+
+
+def test_zero_upper_config_bits_give_hash_bits_2_to_0():
+    tables = full_tables()
+    tables.write(model.SELECT_CONFIG, 0, 0x7F)
+    assert (tables.offset, tables.hash_select) == (0x7F, 0)
+    lookup = request(5, 7, source=11, flow=13)
+    assert model.Result.unpack(tables.lookup(lookup)).slot == model.flow_hash(lookup) & 7
+
+
 # LOCATOR MATCH
 def test_key_boundaries():
     tables = full_tables()
@@ -173,7 +209,7 @@
     with pytest.raises(model.UndefinedRead):
         tables.trace(request(1))
     tables.write(model.SELECT_CONFIG, 0x33, (1 << 100) | 3)
-    assert tables.offset == 3
+    assert (tables.offset, tables.hash_select) == (3, 0)
     with pytest.raises(model.UndefinedRead):
         tables.trace(request(1))
 
@@ -187,7 +223,7 @@
         tables.write(select, 9, model.mask(128))
         tables.write(select, 40, model.mask(128))
     assert tables.rows == before
-    assert tables.offset == 0
+    assert (tables.offset, tables.hash_select) == (0, 0)
 
     wide = full_tables(keys=10)
     wide.write(5, 9, 77)
@@ -394,6 +430,43 @@
     assert behaviors == [0x4000 | 40, 0x4000 | 40, 0x4099]
 
 
+def test_config_write_changes_offset_and_hash_select_together():
+    pipeline = model.SlicePipeline(full_tables())
+    # destination bit 0 reaches bucket 16 only at offset 127
+    load_bucket(pipeline.tables, 9, [0] * 8, [40] * 8, buckets=[16])
+    lookup = request(0, 1, source=0x5A5A, flow=0x3C3)
+    hash_value = model.flow_hash(lookup)
+    assert hash_value & 7 != (hash_value >> 16) & 7
+    write = model.Write(0, model.SELECT_CONFIG, 0, (2 << 7) | 127)
+    outputs = [
+        pipeline.clock(request=lookup),
+        pipeline.clock(write=write),
+        pipeline.clock(request=lookup),
+    ]
+    outputs += [pipeline.clock() for _ in range(12)]
+    results = [model.Result.unpack(result) for result, _, _ in outputs if result is not None]
+    assert [(result.status, result.slot) for result in results] == [
+        (model.BUCKET_MISS, hash_value & 7),
+        (model.HIT, (hash_value >> 16) & 7),
+    ]
+    assert results[1].member == (40 << 8) | results[1].slot
+
+
+def test_reset_keeps_offset_and_hash_select():
+    pipeline = model.SlicePipeline(full_tables())
+    load_bucket(pipeline.tables, 9, [0] * 8, [40] * 8, buckets=[16])
+    pipeline.clock(write=model.Write(0, model.SELECT_CONFIG, 0, (3 << 7) | 127))
+    assert sum(pipeline.clock()[2] for _ in range(10)) == 1
+    pipeline.clock(reset=True)
+    pipeline.clock(reset=True)
+    lookup = request(0, 1, flow=0x1234)
+    outputs = [pipeline.clock(request=lookup if edge == 0 else None) for edge in range(12)]
+    results = [(model.Result.unpack(result), uncertain) for result, uncertain, _ in outputs if result is not None]
+    assert [(result.status, result.slot, uncertain) for result, uncertain in results] == [
+        (model.HIT, (model.flow_hash(lookup) >> 24) & 7, False)
+    ]
+
+
 def test_second_write_before_done_is_refused():
     pipeline = model.SlicePipeline(full_tables())
     write = model.Write(0, model.SELECT_MEMBER, 3, 0)
@@ -456,3 +529,32 @@
     subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", str(tmp_path)], check=True)
     for name in ("writes.hex", "requests.hex", "expected.hex"):
         assert (tmp_path / name).read_bytes() == (VECTORS / name).read_bytes(), name
+
+
+# RELEASE VECTORS
+# The copy keeps the release's vectors beside its own. The stimulus draws stay the same, so the requests
+# are the release's, and a write differs only where the configuration line now carries S in bits 8:7.
+# A result differs only in the member slot and the member entry read through it.
+RELEASE_VECTORS = ROOT / "tests" / "cases" / "vectors_release"
+
+
+def test_vectors_differ_from_the_release_only_by_hash_select():
+    release = {name: (RELEASE_VECTORS / name).read_text().splitlines() for name in ("writes.hex", "requests.hex", "expected.hex")}
+    assert read_lines("requests.hex") == release["requests.hex"]
+
+    changed_writes = 0
+    for index, (line, old) in enumerate(zip(read_lines("writes.hex"), release["writes.hex"], strict=True)):
+        if line == old:
+            continue
+        assert line[:4] == old[:4] and line[1] == f"{model.SELECT_CONFIG:X}", f"write line {index + 1}"
+        assert (int(line[4:], 16) ^ int(old[4:], 16)) & ~(model.mask(2) << 7) == 0, f"write line {index + 1}"
+        changed_writes += 1
+    assert changed_writes > 0
+
+    kept = ("tag", "status", "behavior", "locator", "group")
+    changed_results = 0
+    for index, (line, old) in enumerate(zip(read_lines("expected.hex"), release["expected.hex"], strict=True)):
+        new_result, old_result = model.Result.unpack(int(line, 16)), model.Result.unpack(int(old, 16))
+        assert [getattr(new_result, name) for name in kept] == [getattr(old_result, name) for name in kept], f"result line {index + 1}"
+        changed_results += line != old
+    assert changed_results > 0
--- a/tests/cases/vectors/README.rst
+++ b/tests/cases/vectors/README.rst
@@ -17,6 +17,6 @@
 ==============  =====  ==================================================================
 
 Every write must have completed before the first request, because the expected
-results are those of the final table contents. Each slice has its own tables
-and offset (0, 61, 124 and 127). Unused row bits carry random values, and some
-writes use select codes that must write nothing.
+results are those of the final table contents. Each slice has its own tables,
+offset (0, 61, 124 and 127) and hash select (3, 1, 0 and 2). Unused row bits
+carry random values, and some writes use select codes that must write nothing.
