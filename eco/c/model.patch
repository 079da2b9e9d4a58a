--- a/model/ccp_model.py
+++ b/model/ccp_model.py
@@ -206,7 +206,9 @@
 
 # Candidates
 
-def candidate_list(fitted, neighbours_off=False):
+def candidate_list(fitted, neighbours_off=False, ccp_off=False):
+    if ccp_off:
+        return [ZERO_INDEX]
     wanted = [ZERO_INDEX, fitted] if neighbours_off else [ZERO_INDEX, fitted, fitted - 1, fitted + 1]
     candidates = []
     for index in wanted:
@@ -354,7 +356,7 @@
     return candidates[best], costs[best], costs
 
 
-def analyse(luma, cb, cr, descriptor, neighbours_off=False, events=None):
+def analyse(luma, cb, cr, descriptor, neighbours_off=False, ccp_off=False, events=None):
     """Every intermediate of a block's decision, for the generator and the tests."""
     fields = unpack_descriptor(descriptor)
     size_code = fields["size"]
@@ -372,7 +374,7 @@
         if qp > QP_MAX:
             note(events, "qp_clamped")
         fitted = fit_weight(luma, chroma)
-        candidates = candidate_list(fitted, neighbours_off)
+        candidates = candidate_list(fitted, neighbours_off, ccp_off)
         chosen, best_cost, costs = decide_component(
             luma_coefficients, forward_transform(chroma, size_code), candidates, qp, size_code,
             fields["lambda_mantissa"], fields["lambda_exponent"], events)
@@ -393,8 +395,8 @@
             | encode_cost(cr_cost) << 44)
 
 
-def decide(luma, cb, cr, descriptor, tag, neighbours_off=False, events=None):
+def decide(luma, cb, cr, descriptor, tag, neighbours_off=False, ccp_off=False, events=None):
     """64-bit decision word of one block; samples are N x N lists of rows."""
-    result = analyse(luma, cb, cr, descriptor, neighbours_off, events)
+    result = analyse(luma, cb, cr, descriptor, neighbours_off, ccp_off, events)
     return decision_word(tag, result["cb"]["chosen"], result["cr"]["chosen"],
                          result["cb"]["cost"], result["cr"]["cost"])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -35,11 +35,11 @@
         self.descriptor = descriptor
         self.tag = tag
 
-    def analyse(self, neighbours_off=False, events=None):
-        return model.analyse(self.luma, self.cb, self.cr, self.descriptor, neighbours_off, events)
+    def analyse(self, neighbours_off=False, ccp_off=False, events=None):
+        return model.analyse(self.luma, self.cb, self.cr, self.descriptor, neighbours_off, ccp_off, events)
 
-    def decide(self, neighbours_off=False):
-        return model.decide(self.luma, self.cb, self.cr, self.descriptor, self.tag, neighbours_off)
+    def decide(self, neighbours_off=False, ccp_off=False):
+        return model.decide(self.luma, self.cb, self.cr, self.descriptor, self.tag, neighbours_off, ccp_off)
 
 
 # Residual content
@@ -374,6 +374,7 @@
     write_hex(os.path.join(folder, "expect.hex"), [block.decide() for block in blocks], 16)
     write_hex(os.path.join(folder, "expect_neighbours_off.hex"),
               [block.decide(neighbours_off=True) for block in blocks], 16)
+    write_hex(os.path.join(folder, "expect_ccp_off.hex"), [block.decide(ccp_off=True) for block in blocks], 16)
     return len(luma_words)
 
 
@@ -397,7 +398,8 @@
     chroma_words = read_hex(os.path.join(folder, "chroma.hex"))
     expected = read_hex(os.path.join(folder, "expect.hex"))
     expected_off = read_hex(os.path.join(folder, "expect_neighbours_off.hex"))
-    assert len(block_words) == len(expected) == len(expected_off) == count
+    expected_ccp_off = read_hex(os.path.join(folder, "expect_ccp_off.hex"))
+    assert len(block_words) == len(expected) == len(expected_off) == len(expected_ccp_off) == count
     assert len(luma_words) == len(chroma_words) == total_beats
 
     for number, word in enumerate(block_words):
@@ -420,6 +422,11 @@
         assert model.decide(*planes, descriptor, tag) == expected[number]
         assert model.decide(*planes, descriptor, tag, neighbours_off=True) == expected_off[number]
 
+        # weight code 0 on both components, and CCP_OFF wins over NEIGHBOURS_OFF
+        assert (expected_ccp_off[number] >> 16) & 0xFF == 0
+        assert model.decide(*planes, descriptor, tag, ccp_off=True) == expected_ccp_off[number]
+        assert model.decide(*planes, descriptor, tag, neighbours_off=True, ccp_off=True) == expected_ccp_off[number]
+
 
 def main():
     print("%-10s %7s %7s %s" % ("case", "blocks", "beats", "chosen differs from fitted"))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -136,6 +136,17 @@
     assert [model.SCALE_VALUES[index] for index in candidates] == scales
 
 
+@pytest.mark.parametrize("fitted, neighbours_off, scales", [
+    *[(fitted, neighbours_off, [0]) for fitted in range(9) for neighbours_off in (False, True)],
+    wrong(7, False, [0, 4, 2, 8]),
+    wrong(7, True, [0, 4]),
+    wrong(4, False, [0, -1, 1]),
+])
+def test_candidates_ccp_off(fitted, neighbours_off, scales):
+    candidates = model.candidate_list(fitted, neighbours_off, ccp_off=True)
+    assert [model.SCALE_VALUES[index] for index in candidates] == scales
+
+
 # Scan order
 
 @pytest.mark.parametrize("order", [
@@ -299,6 +310,7 @@
 # Decision word
 
 FLAT = [[100] * 4 for _ in range(4)]
+NEGATIVE = [[-100] * 4 for _ in range(4)]
 ZERO = [[0] * 4 for _ in range(4)]
 
 
@@ -331,3 +343,30 @@
     word = model.decide(luma, cb, ZERO, descriptor, 0)
     assert (word >> 16) & 0xF == 4
     assert (model.decide(luma, cb, ZERO, descriptor, 0, neighbours_off=True) >> 16) & 0xF == 3
+
+
+@pytest.mark.parametrize("luma, cb, cr, descriptor, tag, word", [
+    # weight 0 on Cb: DC level 400 in 40 bits at lambda 1, so J = 163840
+    (FLAT, FLAT, ZERO, model.pack_descriptor(0, 4, 4, 1024, 10), 0x00C5, 0x010001D0000000C5),
+    # Cr fits -1 and would take it, so its sign flag must clear too
+    (FLAT, FLAT, NEGATIVE, model.pack_descriptor(0, 4, 4, 1024, 10), 0x003A, 0x1D0001D00000003A),
+    (ZERO, ZERO, ZERO, model.pack_descriptor(0, 30, 30, 256, 0), 0xFFFF, 0x000010000100FFFF),
+    wrong(FLAT, FLAT, ZERO, model.pack_descriptor(0, 4, 4, 1024, 10), 0x00C5, 0x01000010000400C5),
+    wrong(FLAT, FLAT, NEGATIVE, model.pack_descriptor(0, 4, 4, 1024, 10), 0x003A, 0x1D0001D000C0003A),
+])
+@pytest.mark.parametrize("neighbours_off", [False, True])
+def test_decision_word_ccp_off(luma, cb, cr, descriptor, tag, word, neighbours_off):
+    assert model.decide(luma, cb, cr, descriptor, tag, neighbours_off, ccp_off=True) == word
+
+
+@pytest.mark.parametrize("neighbours_off", [False, True])
+def test_ccp_off_scores_zero_alone(neighbours_off):
+    descriptor = model.pack_descriptor(0, 4, 4, 1024, 10)
+    full = model.analyse(FLAT, FLAT, NEGATIVE, descriptor)
+    reduced = model.analyse(FLAT, FLAT, NEGATIVE, descriptor, neighbours_off, ccp_off=True)
+    for name in ("cb", "cr"):
+        assert full[name]["fitted"] == reduced[name]["fitted"]
+        assert reduced[name]["candidates"] == [model.ZERO_INDEX]
+        assert reduced[name]["costs"] == full[name]["costs"][:1]
+        assert (reduced[name]["chosen"], reduced[name]["cost"]) == (model.ZERO_INDEX, full[name]["costs"][0])
+    assert (full["cb"]["chosen"], full["cr"]["chosen"]) == (8, 0)
