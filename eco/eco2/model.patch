diff -ruN a/model/frp_model.py b/model/frp_model.py
--- a/model/frp_model.py
+++ b/model/frp_model.py
@@ -239,7 +239,8 @@
         self.consumed = 0
         self.open_region = None
         self.open_slots = []
-        self.close_filter = []
+        self.close_filter = [None] * FILTER_ENTRIES
+        self.filter_pointer = 0
         self.epoch_poison_until = 0
         self.capture_operations = []
         self.snoop_table = []
@@ -439,7 +440,8 @@
                 self.open_slots.append(slot)
             return
 
-        if self.open_region is not None and self.open_slots:
+        if self.open_region is not None and self.open_slots and not self._filter_skips(self.open_region,
+                                                                                       self.open_slots):
             self.capture_operations.append(
                 StoreOperation("close", self.open_region, self._next_sequence(), list(self.open_slots)))
         self.open_region = region
@@ -504,7 +506,7 @@
         self.open_region = None
         self.open_slots = []
         self.capture_operations = []
-        self.close_filter = []
+        self.close_filter = [None] * FILTER_ENTRIES
         self.recent = []
         self.epoch_poison_until = self.accepted
         self.sweep_row = 0
@@ -569,15 +571,13 @@
             self._decrement(request.region)
 
     def _close(self, region, slots):
-        offsets = {slot.offset for slot in slots}
-        entry = self._filter_entry(region)
-        if entry is not None and (offsets <= entry[1] or len(entry[1]) == SLOTS):
-            return
-
         index = index_of(region)
         self.store_reads += 1
         tag = TagWord.unpack(self.tag_word(index))
-        if tag.valid and tag.region_tag == region >> 9 and tag.epoch == self.epoch:
+        own = tag.valid and tag.region_tag == region >> 9 and tag.epoch == self.epoch
+
+        # from release 1.4 an own footprint below the threshold is rebuilt like one of another region
+        if own and tag.confidence >= self.threshold:
             stored = unpack_slot_word(self.slot_word(index))
             stored_offsets = {slot.offset for slot in stored if not slot.empty}
             added = False
@@ -602,7 +602,7 @@
         self._count("FP_WRITES")
         self._forget_recent(region)
         self._filter_remove_index(index, keep=region)
-        self._filter_set(region, offsets)
+        self._filter_set(region, {slot.offset for slot in slots})
 
     def _decrement(self, region):
         index = index_of(region)
@@ -672,20 +672,33 @@
     # close filter and recent-replay list
 
     def _filter_entry(self, region):
-        return next((entry for entry in self.close_filter if entry[0] == region), None)
+        return next((entry for entry in self.close_filter if entry is not None and entry[0] == region), None)
+
+    def _filter_skips(self, region, slots):
+        # The filter is read when the close is built. A queued operation that can clear or replace the tag
+        # word of the index makes it untrusted, but a queued close of the same region does not, even one that
+        # will rebuild the footprint.
+        entry = self._filter_entry(region)
+        if entry is None:
+            return False
+        if not ({slot.offset for slot in slots} <= entry[1] or len(entry[1]) == SLOTS):
+            return False
+        index = index_of(region)
+        return not any(index_of(operation.region) == index
+                       and not (operation.kind == "close" and operation.region == region)
+                       for operation in self.capture_operations)
 
     def _filter_set(self, region, offsets):
         entry = self._filter_entry(region)
         if entry is not None:
             entry[1] = set(offsets)
             return
-        self.close_filter.append([region, set(offsets)])
-        if len(self.close_filter) > FILTER_ENTRIES:
-            self.close_filter.pop(0)
+        self.close_filter[self.filter_pointer] = [region, set(offsets)]
+        self.filter_pointer = (self.filter_pointer + 1) % FILTER_ENTRIES
 
     def _filter_remove_index(self, index, keep=None):
-        self.close_filter = [entry for entry in self.close_filter
-                             if index_of(entry[0]) != index or entry[0] == keep]
+        self.close_filter = [None if entry is not None and index_of(entry[0]) == index and entry[0] != keep
+                             else entry for entry in self.close_filter]
 
     def _forget_recent(self, region):
         if region in self.recent:
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -650,7 +650,8 @@
     assert region in model.recent
     store(model, region, [0x020])
     assert region not in model.recent
-    assert model.stored_footprint(region)[0].confidence == 2
+    tag, slots = model.stored_footprint(region)
+    assert (tag.confidence, [slot.offset for slot in slots]) == (3, [0x020])
 
 
 @pytest.mark.parametrize("first, then", [(0xF, 0x3), (0x3, 0xF)])
@@ -699,3 +700,163 @@
     model = make_model(ctrl=0xD)
     model.reset_core()
     assert (model.read(0x000), model.threshold) == (0xD, 3)
+
+
+# close below the threshold, from release 1.4
+
+def offsets_of(model, region):
+    tag, slots = model.stored_footprint(region)
+    return tag.confidence, [slot.offset for slot in slots]
+
+
+@pytest.mark.parametrize("confidence", [1, 2])
+@pytest.mark.parametrize("threshold", [0, 1, 2, 3])
+def test_close_against_threshold(threshold, confidence):
+    model = make_model(ctrl=threshold << 2 | 3)
+    region = 0x1F00
+    store(model, region, [0x010, 0x020])
+    lower_confidence(model, region, confidence)
+    writes = model.counters()["FP_WRITES"]
+    store(model, region, [0x030])
+    assert model.counters()["FP_WRITES"] == writes + 1
+    if confidence < threshold:
+        assert offsets_of(model, region) == (3, [0x030])
+    else:
+        assert offsets_of(model, region) == (confidence, [0x010, 0x020, 0x030])
+
+
+@pytest.mark.parametrize("threshold", [2, 3])
+def test_rebuilt_footprint_replays_again(threshold):
+    model = make_model(ctrl=threshold << 2 | 3)
+    region = 0x1F08
+    store(model, region, [0x010, 0x020])
+    lower_confidence(model, region, threshold - 1)
+    enter(model, region)
+    assert model.counters()["FP_REPLAYS"] == 0
+    enter(model, 0x1F09)
+    store(model, region, [0x040, 0x050])
+    enter(model, region)
+    assert model.counters()["FP_REPLAYS"] == 1
+    assert sorted(entry.pc & 0xFFF for entry in model.buffer if entry is not None) == [0x040, 0x050]
+
+
+def test_close_that_adds_nothing_still_rebuilds():
+    model = make_model(ctrl=0xF)
+    region = 0x1F0C
+    store(model, region, [0x010, 0x020])
+    lower_confidence(model, region, 2)
+    for other in range(0x1F0D, 0x1F11):
+        store(model, other, [0x010])
+    assert model._filter_entry(region) is None
+    store(model, region, [0x020])
+    assert offsets_of(model, region) == (3, [0x020])
+    assert model.counters()["FP_WRITES"] == 6
+
+
+def test_close_skipped_by_filter_keeps_low_footprint():
+    model = make_model(ctrl=0xF)
+    region = 0x1F10
+    store(model, region, [0x010, 0x020])
+    lower_confidence(model, region, 2)
+    reads = model.store_reads
+    store(model, region, [0x020])
+    assert model.store_reads == reads
+    assert offsets_of(model, region) == (2, [0x010, 0x020])
+    assert model.counters()["FP_WRITES"] == 1
+    enter(model, region)
+    assert model.counters()["FP_REPLAYS"] == 0
+
+
+def test_close_behind_queued_decrement_reads_and_rebuilds():
+    model = make_model(ctrl=0xF)
+    region = 0x1F18
+    store(model, region, [0x010, 0x020])
+    assert model.retire(branch(region, 0x020, mispredict=1, replayed=1))
+    close_open(model)
+    assert len(model.capture_operations) == 2
+    model.settle()
+    assert offsets_of(model, region) == (3, [0x020])
+    assert model.counters()["FP_WRITES"] == 2
+
+
+def test_close_skipped_behind_rebuilding_close_of_its_region():
+    model = make_model(ctrl=0xF)
+    region = 0x1F20
+    store(model, region, [0x010, 0x020])
+    lower_confidence(model, region, 2)
+    visit(model, region, [0x030])
+    close_open(model)
+    visit(model, region, [0x010])
+    close_open(model)
+    assert [operation.slots[0].offset for operation in model.capture_operations] == [0x030]
+    model.settle()
+    assert offsets_of(model, region) == (3, [0x030])
+    assert model.counters()["FP_WRITES"] == 2
+
+
+def test_rebuild_refreshes_filter_entry():
+    model = make_model(ctrl=0xB)
+    region = 0x1F28
+    store(model, region, [0x010, 0x020])
+    lower_confidence(model, region, 1)
+    store(model, region, [0x030])
+    assert model._filter_entry(region)[1] == {0x030}
+    store(model, region, [0x010])
+    assert offsets_of(model, region) == (3, [0x030, 0x010])
+    assert model.counters()["FP_WRITES"] == 3
+
+
+@pytest.mark.parametrize("first, then", [(0xF, 0x3), (0x3, 0xF)])
+def test_threshold_at_close_check_decides(first, then):
+    model = make_model(ctrl=first)
+    region = 0x1F30
+    store(model, region, [0x010])
+    lower_confidence(model, region, 2)
+    visit(model, region, [0x020])
+    close_open(model)
+    model.write_ctrl(then)
+    model.settle()
+    if then == 0xF:
+        assert offsets_of(model, region) == (3, [0x020])
+    else:
+        assert offsets_of(model, region) == (2, [0x010, 0x020])
+
+
+def test_decrement_below_threshold_unchanged():
+    model = make_model(ctrl=0xF)
+    region = 0x1F38
+    store(model, region, [0x010])
+    lower_confidence(model, region, 1)
+    assert model.retire(Retire(address(region, 0xF08), FAR, 4, mispredict=1, replayed=1))
+    model.settle()
+    assert model.stored_footprint(region) is None
+    assert model.counters()["CONF_INVALS"] == 1
+
+
+@pytest.mark.parametrize("clear", ["snoop", "epoch"])
+def test_clear_of_footprint_below_threshold(clear):
+    model = make_model(ctrl=0xF)
+    region = 0x1F40
+    store(model, region, [0x010, 0x020])
+    lower_confidence(model, region, 1)
+    if clear == "snoop":
+        assert model.snoop(region)
+    else:
+        model.write_epoch(5)
+    model.settle()
+    assert model.stored_footprint(region) is None
+    store(model, region, [0x030])
+    assert offsets_of(model, region) == (3, [0x030])
+    enter(model, region)
+    assert model.counters()["FP_REPLAYS"] == 1
+
+
+def test_filter_allocates_in_turn():
+    model = make_model()
+    regions = [0x1F50 + number for number in range(5)]
+    for region in regions[:4]:
+        store(model, region, [0x010])
+    assert model.snoop(regions[2])
+    model.settle()
+    store(model, regions[4], [0x010])
+    assert [entry and entry[0] for entry in model.close_filter] == [regions[4], regions[1], None, regions[3]]
