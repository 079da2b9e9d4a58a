--- a/model/ccp_model.py
+++ b/model/ccp_model.py
@@ -84,6 +84,17 @@
     return abs(scale).bit_length(), int(scale < 0)
 
 
+# truncated unary with cMax 4, then the sign flag when the magnitude is not zero
+ABS_PLUS1_MAX = 4
+
+
+def syntax_bins(index):
+    """Bins of a candidate's own log2_res_scale_abs_plus1 and res_scale_sign_flag."""
+    abs_plus1, _ = weight_codes(index)
+    bins = abs_plus1 + (abs_plus1 < ABS_PLUS1_MAX)
+    return bins + (abs_plus1 != 0)
+
+
 # Forward transform
 
 # HEVC transMatrix, columns 0 to 15 of each of the 32 rows
@@ -199,9 +210,20 @@
             for v in range(size)]
 
 
+# The generator decides each block under several settings, so the last transforms are kept.
+TRANSFORMS_KEPT = 48
+kept_transforms = {}
+
+
 def forward_transform(samples, size_code):
     """Coefficients indexed [vertical][horizontal] frequency, so X(x, y) is coefficients[y][x]."""
-    return column_transform(row_transform(samples, size_code), size_code)
+    key = (size_code, tuple(tuple(row) for row in samples))
+    if key not in kept_transforms:
+        if len(kept_transforms) >= TRANSFORMS_KEPT:
+            kept_transforms.clear()
+        coefficients = column_transform(row_transform(samples, size_code), size_code)
+        kept_transforms[key] = tuple(tuple(row) for row in coefficients)
+    return [list(row) for row in kept_transforms[key]]
 
 
 # Candidates
@@ -345,19 +367,30 @@
 
 
 def decide_component(luma_coefficients, chroma_coefficients, candidates, qp, size_code,
-                     lambda_mantissa, lambda_exponent, events=None):
-    """Return (winning weight index, winning cost, costs of all candidates)."""
+                     lambda_mantissa, lambda_exponent, events=None, bins=None):
+    """Return (winning weight index, winning cost, costs of all candidates).
+
+    bins holds the bits added to each candidate's rate, none when it is not given.
+    """
+    if bins is None:
+        bins = [0] * len(candidates)
     costs = []
-    for index in candidates:
+    for index, added in zip(candidates, bins):
         distortion, rate = score(luma_coefficients, chroma_coefficients, SCALE_VALUES[index],
                                  qp, size_code, events)
-        costs.append(cost(distortion, rate, size_code, lambda_mantissa, lambda_exponent, events))
+        costs.append(cost(distortion, rate + added, size_code, lambda_mantissa, lambda_exponent, events))
     best = min(range(len(candidates)), key=lambda position: (costs[position], position))
     return candidates[best], costs[best], costs
 
 
-def analyse(luma, cb, cr, descriptor, neighbours_off=False, ccp_off=False, events=None):
-    """Every intermediate of a block's decision, for the generator and the tests."""
+def analyse(luma, cb, cr, descriptor, neighbours_off=False, ccp_off=False, events=None,
+            with_bins=True, bins_by_position=None):
+    """Every intermediate of a block's decision, for the generator and the tests.
+
+    with_bins=False gives the decisions of the steppings before E1. bins_by_position, one flag
+    for each candidate of the block's list (Cb then Cr), overrides the block's own condition
+    for the syntax bins; the generator uses it for the words of a unit that gets it wrong.
+    """
     fields = unpack_descriptor(descriptor)
     size_code = fields["size"]
     size = block_size(size_code)
@@ -369,19 +402,32 @@
         note(events, "zero_luma")
     luma_coefficients = forward_transform(luma, size_code)
 
-    result = {"size": size_code}
+    # the syntax bins, fixed for the whole block with its list
+    luma_energy = sum(y * y for row in luma for y in row)
+    block_bins = with_bins and not ccp_off and luma_energy != 0
+
+    result = {"size": size_code, "bins": block_bins}
+    position = 0
     for name, chroma, qp in (("cb", cb, fields["qp_cb"]), ("cr", cr, fields["qp_cr"])):
         if qp > QP_MAX:
             note(events, "qp_clamped")
         fitted = fit_weight(luma, chroma)
         candidates = candidate_list(fitted, neighbours_off, ccp_off)
+        if bins_by_position is None:
+            flags = [block_bins] * len(candidates)
+        else:
+            flags = bins_by_position[position:position + len(candidates)]
+        position += len(candidates)
+        bins = [syntax_bins(index) if flag else 0 for index, flag in zip(candidates, flags)]
         chosen, best_cost, costs = decide_component(
             luma_coefficients, forward_transform(chroma, size_code), candidates, qp, size_code,
-            fields["lambda_mantissa"], fields["lambda_exponent"], events)
+            fields["lambda_mantissa"], fields["lambda_exponent"], events, bins)
         if encode_cost(best_cost) == 0xFFFFF:
             note(events, "cost_all_ones")
-        result[name] = {"fitted": fitted, "candidates": candidates, "costs": costs,
+        result[name] = {"fitted": fitted, "candidates": candidates, "bins": bins, "costs": costs,
                         "chosen": chosen, "cost": best_cost}
+    if bins_by_position is not None:
+        assert len(bins_by_position) == position
     return result
 
 
@@ -395,8 +441,9 @@
             | encode_cost(cr_cost) << 44)
 
 
-def decide(luma, cb, cr, descriptor, tag, neighbours_off=False, ccp_off=False, events=None):
+def decide(luma, cb, cr, descriptor, tag, neighbours_off=False, ccp_off=False, events=None,
+           with_bins=True, bins_by_position=None):
     """64-bit decision word of one block; samples are N x N lists of rows."""
-    result = analyse(luma, cb, cr, descriptor, neighbours_off, ccp_off, events)
+    result = analyse(luma, cb, cr, descriptor, neighbours_off, ccp_off, events, with_bins, bins_by_position)
     return decision_word(tag, result["cb"]["chosen"], result["cr"]["chosen"],
                          result["cb"]["cost"], result["cr"]["cost"])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,10 +18,15 @@
     "sizes": 7104,
     "extremes": 7105,
     "random": 7106,
+    "syntax_bins": 7107,
+    "scale_values": 7108,
+    "zero_luma": 7109,
+    "ccp_off_rounds": 7110,
 }
 
 # bit 0 of the flags word: run the case with NEIGHBOURS_OFF = 1 as well
-ALSO_NEIGHBOURS_OFF = {"workload": 0, "latency": 1, "ctu": 0, "sizes": 1, "extremes": 1, "random": 1}
+ALSO_NEIGHBOURS_OFF = {"workload": 0, "latency": 1, "ctu": 0, "sizes": 1, "extremes": 1, "random": 1,
+                       "syntax_bins": 0, "scale_values": 0, "zero_luma": 0, "ccp_off_rounds": 0}
 
 WEIGHTS = {index: model.SCALE_VALUES[index] / 8 for index in range(9)}
 
@@ -35,11 +40,13 @@
         self.descriptor = descriptor
         self.tag = tag
 
-    def analyse(self, neighbours_off=False, ccp_off=False, events=None):
-        return model.analyse(self.luma, self.cb, self.cr, self.descriptor, neighbours_off, ccp_off, events)
-
-    def decide(self, neighbours_off=False, ccp_off=False):
-        return model.decide(self.luma, self.cb, self.cr, self.descriptor, self.tag, neighbours_off, ccp_off)
+    def analyse(self, neighbours_off=False, ccp_off=False, events=None, with_bins=True, bins_by_position=None):
+        return model.analyse(self.luma, self.cb, self.cr, self.descriptor, neighbours_off, ccp_off, events,
+                             with_bins, bins_by_position)
+
+    def decide(self, neighbours_off=False, ccp_off=False, with_bins=True, bins_by_position=None):
+        return model.decide(self.luma, self.cb, self.cr, self.descriptor, self.tag, neighbours_off, ccp_off,
+                            None, with_bins, bins_by_position)
 
 
 # Residual content
@@ -109,6 +116,39 @@
     return any(result[name]["fitted"] != result[name]["chosen"] for name in ("cb", "cr"))
 
 
+def bins_change_weight(block):
+    with_bins = block.analyse()
+    without = block.analyse(with_bins=False)
+    return any(with_bins[name]["chosen"] != without[name]["chosen"] for name in ("cb", "cr"))
+
+
+# Lanes of the implementation, for the rounds of a faulty unit's words
+LANES = 3
+
+# words of the faulty units of mixed_words, per block of mixed.hex
+MIXED_WORDS = 6
+MIXED_CASES = ("ccp_off_rounds",)
+
+
+def mixed_words(block, lanes=LANES):
+    """Words of a unit that takes the syntax bins from another instant than the block's list.
+
+    In order: the full list without the bins; for each cut between two rounds, the rounds before
+    it with the bins and those after without, then the reverse; the CCP_OFF list with the bins.
+    """
+    result = block.analyse()
+    count = len(result["cb"]["candidates"]) + len(result["cr"]["candidates"])
+    rounds = -(-count // lanes)
+    words = [block.decide(with_bins=False)]
+    for cut in range(1, rounds):
+        for bins_first in (True, False):
+            flags = [(position // lanes < cut) == bins_first for position in range(count)]
+            words.append(block.decide(bins_by_position=flags))
+    words.append(block.decide(ccp_off=True, bins_by_position=[True, True]))
+    assert len(words) <= MIXED_WORDS
+    return words + words[-1:] * (MIXED_WORDS - len(words))
+
+
 # Cases
 
 def case_workload(rng):
@@ -316,6 +356,124 @@
     return blocks
 
 
+def case_syntax_bins(rng):
+    # blocks whose winning weight the bins change, on weak correlations near the fit thresholds
+    midpoints = [-0.75, -0.375, -0.1875, -0.0625, 0.0625, 0.1875, 0.375, 0.75]
+    plan = [0] * 6 + [1] * 6 + [2] * 6 + [3] * 3
+    blocks = []
+    tries = 0
+    for size_code in plan:
+        size = model.block_size(size_code)
+        while True:
+            tries += 1
+            assert tries < 2000
+            luma = textured(rng, size, rng.choice([10, 30, 100]), rng.choice([2, 5, 20]), terms=2)
+            cb = scaled(rng, luma, rng.choice(midpoints) * rng.uniform(0.8, 1.2), rng.choice([2, 5, 20]))
+            cr = scaled(rng, luma, rng.choice(midpoints) * rng.uniform(0.8, 1.2), rng.choice([2, 5, 20]))
+            qp = rng.randint(16, 40)
+            descriptor = descriptor_for(size_code, qp, qp + rng.randint(-3, 3), factor=rng.choice([1, 2, 4, 8]))
+            block = Block(size_code, luma, cb, cr, descriptor, rng.getrandbits(16))
+            if bins_change_weight(block):
+                blocks.append(block)
+                break
+    return blocks
+
+
+def case_scale_values(rng):
+    # every scale value wins on Cb and on Cr, at every size
+    plan = [(index, (index + 4) % 9) for index in range(9)] + [(index, 8 - index) for index in range(9)]
+    blocks = []
+    for number, (cb_index, cr_index) in enumerate(plan):
+        size_code = number % 4
+        for _ in range(200):
+            qp = rng.randint(22, 36)
+            block = correlated_block(rng, size_code, WEIGHTS[cb_index], WEIGHTS[cr_index], qp, qp, 0x5c00 + number,
+                                     amplitude=rng.choice([200, 400, 800]), chroma_deviation=rng.choice([2, 5, 10]))
+            result = block.analyse()
+            if (result["cb"]["chosen"], result["cr"]["chosen"]) == (cb_index, cr_index):
+                break
+        else:
+            raise AssertionError("no block for weights %d and %d" % (cb_index, cr_index))
+        blocks.append(block)
+    assert {block.size_code for block in blocks} == set(range(4))
+    return blocks
+
+
+def case_zero_luma(rng):
+    # Blocks without luma energy, each followed by a normal one. The bins, added to a block of
+    # the first kind, would change its word.
+    blocks = []
+    for size_code in (0, 1, 2, 3, 0, 1, 2, 3):
+        size = model.block_size(size_code)
+        for _ in range(200):
+            qp = rng.randint(20, 45)
+            descriptor = descriptor_for(size_code, qp, qp + rng.randint(-3, 3), factor=rng.choice([2, 4, 8]))
+            cb = noise(rng, size, rng.choice([2, 5, 20]))
+            cr = textured(rng, size, rng.choice([10, 40]), rng.choice([2, 5]))
+            block = Block(size_code, constant(size, 0), cb, cr, descriptor, rng.getrandbits(16))
+            if block.decide() != block.decide(bins_by_position=[True] * 6):
+                break
+        else:
+            raise AssertionError("no zero-luma block of size code %d shows the bins" % size_code)
+        blocks.append(block)
+
+        # a normal block after each
+        qp = rng.randint(22, 40)
+        blocks.append(correlated_block(rng, rng.randint(0, 2), rng.uniform(-1, 1), rng.uniform(-1, 1), qp, qp,
+                                       rng.getrandbits(16), amplitude=rng.choice([100, 300]),
+                                       chroma_deviation=rng.choice([10, 40])))
+
+    # A single luma sample of 1 in 32 x 32 leaves every coefficient at zero, but Syy = 1 gives the bins.
+    single = constant(32, 0)
+    single[rng.randrange(32)][rng.randrange(32)] = rng.choice([-1, 1])
+    descriptor = descriptor_for(3, 30, 30, factor=4)
+    blocks.append(Block(3, single, noise(rng, 32, 3), noise(rng, 32, 3), descriptor, rng.getrandbits(16)))
+    assert not any(value for row in model.forward_transform(single, 3) for value in row)
+    assert blocks[-1].decide() != blocks[-1].decide(with_bins=False)
+
+    assert all(not block.analyse()["bins"] for block in blocks[:16:2])
+    assert all(block.analyse()["bins"] for block in blocks[1:16:2])
+    return blocks
+
+
+def case_ccp_off_rounds(rng):
+    """A 32x32 block with four candidates on each component, so three rounds on three lanes, and
+    a 4x4 block that confirms the setting after each CONTROL write."""
+    blocks = []
+    while True:
+        cb_index = rng.choice([1, 2, 6, 7])
+        cr_index = rng.choice([1, 2, 6, 7])
+        qp = rng.randint(30, 45)
+        block = correlated_block(rng, 3, WEIGHTS[cb_index] * rng.uniform(0.8, 1.2),
+                                 WEIGHTS[cr_index] * rng.uniform(0.8, 1.2), qp, qp, rng.getrandbits(16),
+                                 amplitude=rng.choice([30, 60, 120]), deviation=rng.choice([5, 10, 20]),
+                                 chroma_deviation=rng.choice([5, 10, 20]))
+        result = block.analyse()
+        if len(result["cb"]["candidates"]) != 4 or len(result["cr"]["candidates"]) != 4:
+            continue
+        settled = (block.decide(), block.decide(ccp_off=True))
+        if settled[0] != settled[1] and not set(mixed_words(block)) & set(settled):
+            break
+    blocks.append(block)
+
+    # The 32x32 block takes Cb -1/2 and Cr 1/2 with CCP_OFF at 0 and weight zero on both at 1.
+    # A unit that lets a CCP_OFF write between its rounds reach the bins of the later rounds
+    # gives neither word: 0x3c18a373113beb87 with the bins in the first round alone, and
+    # 0x3c19f373114beb87 with the last round scored without them, where Cr's weight 1 then wins
+    # by 2,806 against one bin's 2,942. mixed_words gives the others.
+    assert settled == (0x3c1fc373113beb87, 0x3c8943c5b400eb87)
+    assert mixed_words(block)[1] == 0x3c18a373113beb87 and mixed_words(block)[3] == 0x3c19f373114beb87
+
+    while True:
+        qp = rng.randint(22, 36)
+        check = correlated_block(rng, 0, rng.choice([-0.5, 0.5, 1]), rng.choice([-1, -0.5, 0.5]), qp, qp,
+                                 rng.getrandbits(16))
+        if check.decide() != check.decide(ccp_off=True):
+            break
+    blocks.append(check)
+    return blocks
+
+
 CASES = {
     "workload": case_workload,
     "latency": case_latency,
@@ -323,6 +481,10 @@
     "sizes": case_sizes,
     "extremes": case_extremes,
     "random": case_random,
+    "syntax_bins": case_syntax_bins,
+    "scale_values": case_scale_values,
+    "zero_luma": case_zero_luma,
+    "ccp_off_rounds": case_ccp_off_rounds,
 }
 
 
@@ -375,6 +537,9 @@
     write_hex(os.path.join(folder, "expect_neighbours_off.hex"),
               [block.decide(neighbours_off=True) for block in blocks], 16)
     write_hex(os.path.join(folder, "expect_ccp_off.hex"), [block.decide(ccp_off=True) for block in blocks], 16)
+    write_hex(os.path.join(folder, "expect_no_bins.hex"), [block.decide(with_bins=False) for block in blocks], 16)
+    if name in MIXED_CASES:
+        write_hex(os.path.join(folder, "mixed.hex"), [word for block in blocks for word in mixed_words(block)], 16)
     return len(luma_words)
 
 
@@ -399,7 +564,12 @@
     expected = read_hex(os.path.join(folder, "expect.hex"))
     expected_off = read_hex(os.path.join(folder, "expect_neighbours_off.hex"))
     expected_ccp_off = read_hex(os.path.join(folder, "expect_ccp_off.hex"))
+    expected_no_bins = read_hex(os.path.join(folder, "expect_no_bins.hex"))
     assert len(block_words) == len(expected) == len(expected_off) == len(expected_ccp_off) == count
+    assert len(expected_no_bins) == count
+    if name in MIXED_CASES:
+        mixed = read_hex(os.path.join(folder, "mixed.hex"))
+        assert len(mixed) == MIXED_WORDS * count
     assert len(luma_words) == len(chroma_words) == total_beats
 
     for number, word in enumerate(block_words):
@@ -427,15 +597,20 @@
         assert model.decide(*planes, descriptor, tag, ccp_off=True) == expected_ccp_off[number]
         assert model.decide(*planes, descriptor, tag, neighbours_off=True, ccp_off=True) == expected_ccp_off[number]
 
+        # the bins leave the weight codes' meaning and the CCP_OFF words as they were
+        assert model.decide(*planes, descriptor, tag, with_bins=False) == expected_no_bins[number]
+        assert model.decide(*planes, descriptor, tag, ccp_off=True, with_bins=False) == expected_ccp_off[number]
+
 
 def main():
-    print("%-10s %7s %7s %s" % ("case", "blocks", "beats", "chosen differs from fitted"))
+    print("%-14s %7s %7s %s" % ("case", "blocks", "beats", "chosen differs from fitted, bins change the weight"))
     for name, build in CASES.items():
         blocks = build(random.Random(SEEDS[name]))
         total_beats = write_case(name, blocks)
         check_case(name)
         differing = sum(1 for block in blocks if disagrees(block))
-        print("%-10s %7d %7d %d" % (name, len(blocks), total_beats, differing))
+        changed = sum(1 for block in blocks if bins_change_weight(block))
+        print("%-14s %7d %7d %d, %d" % (name, len(blocks), total_beats, differing, changed))
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -315,8 +315,9 @@
 
 
 @pytest.mark.parametrize("luma, cb, cr, descriptor, tag, word", [
-    # lambda 1: Cb takes weight 1 with an empty sub-block, Cr keeps weight 0
-    (FLAT, FLAT, ZERO, model.pack_descriptor(0, 4, 4, 1024, 10), 0x00C5, 0x01000010000400C5),
+    # lambda 1: Cb takes weight 1 with an empty sub-block and its five bins, Cr keeps weight 0
+    # with its one bin
+    (FLAT, FLAT, ZERO, model.pack_descriptor(0, 4, 4, 1024, 10), 0x00C5, 0x02000060000400C5),
     # lambda 0 and exact reconstruction: every candidate costs 0, so weight 0 wins the tie
     (FLAT, FLAT, ZERO, model.pack_descriptor(0, 4, 4, 0, 0), 0xBEEF, 0x000000000000BEEF),
     # all zero: one bit per block at lambda 1/4
@@ -328,6 +329,16 @@
     assert model.decide(luma, cb, cr, descriptor, tag, neighbours_off) == word
 
 
+@pytest.mark.parametrize("with_bins, word", [
+    (False, 0x01000010000400C5),
+    (True, 0x02000060000400C5),
+    wrong(False, 0x02000060000400C5),
+])
+def test_decision_word_before_e1(with_bins, word):
+    descriptor = model.pack_descriptor(0, 4, 4, 1024, 10)
+    assert model.decide(FLAT, FLAT, ZERO, descriptor, 0x00C5, with_bins=with_bins) == word
+
+
 @pytest.mark.parametrize("sixteenths", [11, wrong(10)])
 def test_neighbours_off_drops_neighbours(sixteenths):
     # Cb at 11/16 of luma fits 1/2, and at QP' 50 the upper neighbour 1 is cheaper
@@ -362,7 +373,7 @@
 @pytest.mark.parametrize("neighbours_off", [False, True])
 def test_ccp_off_scores_zero_alone(neighbours_off):
     descriptor = model.pack_descriptor(0, 4, 4, 1024, 10)
-    full = model.analyse(FLAT, FLAT, NEGATIVE, descriptor)
+    full = model.analyse(FLAT, FLAT, NEGATIVE, descriptor, with_bins=False)
     reduced = model.analyse(FLAT, FLAT, NEGATIVE, descriptor, neighbours_off, ccp_off=True)
     for name in ("cb", "cr"):
         assert full[name]["fitted"] == reduced[name]["fitted"]
@@ -370,3 +381,123 @@
         assert reduced[name]["costs"] == full[name]["costs"][:1]
         assert (reduced[name]["chosen"], reduced[name]["cost"]) == (model.ZERO_INDEX, full[name]["costs"][0])
     assert (full["cb"]["chosen"], full["cr"]["chosen"]) == (8, 0)
+
+
+# Syntax bins of the candidates
+
+@pytest.mark.parametrize("index, bins", [
+    (0, 5), (1, 5), (2, 4), (3, 3), (4, 1), (5, 3), (6, 4), (7, 5), (8, 5),
+    wrong(8, 6),
+    wrong(4, 0),
+])
+def test_syntax_bins(index, bins):
+    assert model.syntax_bins(index) == bins
+
+
+def truncated_unary_length(value, largest):
+    return value + 1 if value < largest else value
+
+
+@pytest.mark.parametrize("largest", [4, wrong(5)])
+def test_syntax_bins_binarization(largest):
+    for index in range(9):
+        abs_plus1, _ = model.weight_codes(index)
+        assert model.syntax_bins(index) == truncated_unary_length(abs_plus1, largest) + (abs_plus1 > 0)
+
+
+LAMBDA_ONE = model.pack_descriptor(0, 4, 4, 1024, 10)
+ONE = [[1] * 4 for _ in range(4)]
+MINUS_FOUR = [[-4] * 4 for _ in range(4)]
+
+
+@pytest.mark.parametrize("luma, cb, cr", [(FLAT, FLAT, NEGATIVE), (ONE, MINUS_FOUR, FLAT)])
+def test_bins_in_the_rate(luma, cb, cr):
+    # at lambda 1 each bin adds 4096 to J
+    with_bins = model.analyse(luma, cb, cr, LAMBDA_ONE)
+    without = model.analyse(luma, cb, cr, LAMBDA_ONE, with_bins=False)
+    assert with_bins["bins"]
+    for name in ("cb", "cr"):
+        candidates = with_bins[name]["candidates"]
+        assert with_bins[name]["bins"] == [model.syntax_bins(index) for index in candidates]
+        assert with_bins[name]["costs"] == [cost + 4096 * model.syntax_bins(index)
+                                            for cost, index in zip(without[name]["costs"], candidates)]
+
+
+LARGE_ZERO = [[0] * 32 for _ in range(32)]
+LARGE_SINGLE = [[1] + [0] * 31] + [[0] * 32 for _ in range(31)]
+LARGE_FLAT = [[100] * 32 for _ in range(32)]
+LARGE_NEGATIVE = [[-100] * 32 for _ in range(32)]
+LARGE_LAMBDA_ONE = model.pack_descriptor(3, 30, 30, 1024, 10)
+
+
+@pytest.mark.parametrize("luma, gets_bins", [
+    (LARGE_ZERO, False),
+    (LARGE_SINGLE, True),
+    wrong(LARGE_ZERO, True),
+])
+@pytest.mark.parametrize("neighbours_off", [False, True])
+def test_zero_luma_gets_no_bins(luma, gets_bins, neighbours_off):
+    # A single luma sample of 1 in 32 x 32 has all its coefficients at zero but Syy = 1, so it
+    # gets the bins, and they break the tie between the candidates.
+    assert all(value == 0 for row in model.forward_transform(LARGE_SINGLE, 3) for value in row)
+    arguments = (luma, LARGE_FLAT, LARGE_NEGATIVE, LARGE_LAMBDA_ONE, neighbours_off)
+    result = model.analyse(*arguments)
+    without = model.analyse(*arguments, with_bins=False)
+    assert result["bins"] == gets_bins
+    for name in ("cb", "cr"):
+        assert result[name]["chosen"] == without[name]["chosen"] == model.ZERO_INDEX
+        assert (result[name]["costs"] == without[name]["costs"]) != gets_bins
+        assert len(set(without[name]["costs"])) == 1
+    word = model.decide(luma, LARGE_FLAT, LARGE_NEGATIVE, LARGE_LAMBDA_ONE, 0x2E, neighbours_off)
+    before_e1 = model.decide(luma, LARGE_FLAT, LARGE_NEGATIVE, LARGE_LAMBDA_ONE, 0x2E, neighbours_off, with_bins=False)
+    assert (word == before_e1) != gets_bins
+
+
+@pytest.mark.parametrize("ccp_off, gets_bins", [(True, False), (False, True), wrong(True, True)])
+@pytest.mark.parametrize("neighbours_off", [False, True])
+def test_ccp_off_gets_no_bins(ccp_off, gets_bins, neighbours_off):
+    result = model.analyse(FLAT, FLAT, NEGATIVE, LAMBDA_ONE, neighbours_off, ccp_off)
+    without = model.analyse(FLAT, FLAT, NEGATIVE, LAMBDA_ONE, neighbours_off, ccp_off, with_bins=False)
+    assert result["bins"] == gets_bins
+    assert (result["cb"]["costs"] == without["cb"]["costs"]) != gets_bins
+    assert (result["cr"]["costs"] == without["cr"]["costs"]) != gets_bins
+
+
+def test_ccp_off_words_keep_their_meaning():
+    # weight zero at QP' 4 and lambda 1, as test_decision_word_ccp_off gives it
+    for neighbours_off in (False, True):
+        assert model.decide(FLAT, FLAT, NEGATIVE, LAMBDA_ONE, 0x3A, neighbours_off, ccp_off=True) == \
+            model.decide(FLAT, FLAT, NEGATIVE, LAMBDA_ONE, 0x3A, neighbours_off, ccp_off=True, with_bins=False) == \
+            0x1D0001D00000003A
+
+
+@pytest.mark.parametrize("with_bins, chosen, costs", [
+    (True, 4, [126976, 135168, 143360]),
+    (False, 0, [122880, 114688, 122880]),
+    wrong(True, 0, [126976, 135168, 143360]),
+])
+def test_bins_change_decision(with_bins, chosen, costs):
+    # Cb at -4 times a flat luma of 1 fits -1. Its DC level is 12 against 16 at weight zero, two
+    # bits fewer, which the four more bins of weight -1 turn round.
+    result = model.analyse(ONE, MINUS_FOUR, ZERO, LAMBDA_ONE, with_bins=with_bins)
+    assert result["cb"]["fitted"] == 0 and result["cb"]["candidates"] == [4, 0, 1]
+    assert (result["cb"]["chosen"], result["cb"]["costs"]) == (chosen, costs)
+
+
+def test_bins_change_words():
+    word = model.decide(ONE, MINUS_FOUR, ZERO, LAMBDA_ONE, 0x77)
+    assert (word >> 16) & 0xFF == 0
+    assert (model.decide(ONE, MINUS_FOUR, ZERO, LAMBDA_ONE, 0x77, with_bins=False) >> 16) & 0xFF == 0x0C
+
+
+@pytest.mark.parametrize("flags, cb_costs", [
+    ([True] * 3 + [False] * 3, [126976, 135168, 143360]),
+    ([False] * 3 + [True] * 3, [122880, 114688, 122880]),
+    ([True, False, True] + [False] * 3, [126976, 114688, 143360]),
+    wrong([False] * 6, [126976, 135168, 143360]),
+])
+def test_bins_by_position(flags, cb_costs):
+    result = model.analyse(ONE, MINUS_FOUR, ZERO, LAMBDA_ONE, bins_by_position=flags)
+    assert result["cb"]["costs"] == cb_costs
+    assert result["cr"]["bins"] == [model.syntax_bins(index) if flag else 0
+                                    for index, flag in zip(result["cr"]["candidates"], flags[3:])]
