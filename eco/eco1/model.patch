diff -ruN a/model/frp_model.py b/model/frp_model.py
--- a/model/frp_model.py
+++ b/model/frp_model.py
@@ -292,6 +292,10 @@
         return bool(self.ctrl & 2)
 
     @property
+    def threshold(self):
+        return self.ctrl >> 2 & 3
+
+    @property
     def sweeping(self):
         return self.init_sweep or self.sweep_row is not None
 
@@ -461,7 +465,7 @@
             if strobe >> lane & 1:
                 lanes |= 0xFF << (8 * lane)
         if address == CTRL:
-            self.ctrl = ((self.ctrl & ~lanes) | (data & lanes)) & 0x3
+            self.ctrl = ((self.ctrl & ~lanes) | (data & lanes)) & 0xF
         elif address == EPOCH:
             self._set_epoch(((self.epoch & ~lanes) | (data & lanes)) & 0xF)
         elif address == COUNTER_CLEAR and data & lanes & 1:
@@ -639,8 +643,9 @@
         if len(self.recent) > RECENT_ENTRIES:
             self.recent.pop(0)
 
+        # the threshold in force at the read decides, and a region that fails it stays on the list
         footprint = self.stored_footprint(region)
-        if footprint is None:
+        if footprint is None or footprint[0].confidence < self.threshold:
             self.replay = None
             return
         self._count("FP_REPLAYS")
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -529,7 +529,7 @@
     model.write(0x000, 0x3, strobe=0x2)
     assert model.read(0x000) == 0
     model.write(0x000, 0xFF, strobe=0x1)
-    assert model.read(0x000) == 3
+    assert model.read(0x000) == 0xF
     model.write(0x004, 0x1F)
     assert model.read(0x004) == 0xF
     model.write(0x200, 0xFFFF_FFFF)
@@ -591,3 +591,111 @@
     model.lookup(address(0xFC1, 0))
     model.settle()
     assert buffer_regions(model) == [0xFC0, 0xFC0]
+
+
+# replay threshold
+
+def lower_confidence(model, region, confidence):
+    # replayed mispredictions with far targets lower the confidence and store no slot
+    pc = address(region, 0xF04)
+    for _ in range(3 - confidence):
+        assert model.retire(Retire(pc, pc ^ FAR, 4, mispredict=1, replayed=1))
+    model.settle()
+    assert model.stored_footprint(region)[0].confidence == confidence
+
+
+@pytest.mark.parametrize("confidence", [1, 2, 3])
+@pytest.mark.parametrize("threshold", [0, 1, 2, 3])
+def test_threshold_against_confidence(threshold, confidence):
+    model = make_model()
+    region = 0x1E00
+    store(model, region, [0x010, 0x020])
+    lower_confidence(model, region, confidence)
+    model.write_ctrl(threshold << 2 | 3)
+    enter(model, region)
+    passed = confidence >= threshold
+    assert model.counters()["FP_REPLAYS"] == passed
+    assert buffer_regions(model) == [region] * (2 * passed)
+    prediction = model.lookup(address(region, 0x010))
+    assert (prediction.hit, prediction.replayed) == (passed, passed)
+    assert model.counters()["REPLAY_HITS"] == passed
+
+
+def test_threshold_failure_keeps_region_on_recent_list():
+    model = make_model(ctrl=0xB)
+    region = 0x1E10
+    store(model, region, [0x010])
+    lower_confidence(model, region, 1)
+    enter(model, region)
+    assert model.recent == [region]
+    model.write_ctrl(3)
+    enter(model, 0x1E11)
+    enter(model, region)
+    assert model.counters()["FP_REPLAYS"] == 0
+    assert model.counters()["REGION_ENTRIES"] == 3
+    for other in range(0x1E12, 0x1E15):
+        enter(model, other)
+    assert region not in model.recent
+    enter(model, region)
+    assert model.counters()["FP_REPLAYS"] == 1
+    assert buffer_regions(model) == [region]
+
+
+def test_threshold_failure_left_by_close():
+    model = make_model(ctrl=0xF)
+    region = 0x1E18
+    store(model, region, [0x010])
+    lower_confidence(model, region, 2)
+    enter(model, region)
+    assert region in model.recent
+    store(model, region, [0x020])
+    assert region not in model.recent
+    assert model.stored_footprint(region)[0].confidence == 2
+
+
+@pytest.mark.parametrize("first, then", [(0xF, 0x3), (0x3, 0xF)])
+def test_threshold_at_read_decides(first, then):
+    model = make_model(ctrl=first)
+    region = 0x1E20
+    store(model, region, [0x010, 0x020])
+    lower_confidence(model, region, 2)
+    model.lookup(address(region, 0))
+    model.write_ctrl(then)
+    assert model.grant_store("replay")
+    model.settle()
+    passed = then == 0x3
+    assert model.counters()["FP_REPLAYS"] == passed
+    assert buffer_regions(model) == [region] * (2 * passed)
+
+
+def test_threshold_lanes_and_read_back():
+    model = make_model(ctrl=0xB)
+    model.write(0x000, 0xFFFF_FF07, strobe=0xE)
+    assert model.read(0x000) == 0xB
+    model.write(0x000, 0xFFFF_FF07, strobe=0x0)
+    assert model.read(0x000) == 0xB
+    assert model.threshold == 2
+    model.write(0x000, 0xFFFF_FF07, strobe=0x1)
+    assert (model.read(0x000), model.threshold) == (0x7, 1)
+    model.write(0x000, 0xFFFF_FFFF)
+    assert model.read(0x000) == 0xF
+
+
+@pytest.mark.parametrize("reset", ["axi", "joint"])
+def test_threshold_reset_value(reset):
+    model = make_model(ctrl=0xF)
+    getattr(model, "reset_" + reset)()
+    assert (model.read(0x000), model.threshold) == (0, 0)
+    model.settle()
+    region = 0x1E30
+    model.write_ctrl(3)
+    store(model, region, [0x010])
+    lower_confidence(model, region, 1)
+    enter(model, region)
+    assert model.counters()["FP_REPLAYS"] == 1
+
+
+def test_core_reset_keeps_threshold():
+    model = make_model(ctrl=0xD)
+    model.reset_core()
+    assert (model.read(0x000), model.threshold) == (0xD, 3)
