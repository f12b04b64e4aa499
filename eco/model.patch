diff -ruN a/model/test_inject_skip.py b/model/test_inject_skip.py
--- a/model/test_inject_skip.py
+++ b/model/test_inject_skip.py
@@ -0,0 +1,102 @@
+"""Tests of SKIP in the reference model (release 1.4)."""
+
+import pathlib
+import sys
+
+import pytest
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
+
+import vpu_model as vm  # noqa: E402
+
+
+def loaded_model(retry_limit=3):
+    model = vm.VpuModel(4)
+    model.retry_limit = retry_limit
+    generator = vm.Generator(7)
+    for n in range(vm.BLOCK):
+        model.write_coefficient(n, generator.word())
+    return model
+
+
+def samples(seed):
+    return vm.random_samples(vm.Generator(seed))
+
+
+@pytest.mark.parametrize("lane", [vm.LANE_A, vm.LANE_B])
+@pytest.mark.parametrize("slice_index", range(vm.SLICES))
+def test_one_slice_fails_and_every_slice_restores(lane, slice_index):
+    blocks = [samples(61), samples(62)]
+    clean = loaded_model()
+    injected = loaded_model()
+    expected = [clean.run_block(vm.CMUL, 1, block)[-1] for block in blocks]
+
+    injected.run_block(vm.CMUL, 1, blocks[0])
+    injected.arm_injection(lane, 85 * slice_index, 1, ~(1 << slice_index) & 0xF)
+    attempts = injected.run_block(vm.CMUL, 1, blocks[1])
+    assert [attempt.commit for attempt in attempts] == [False, True]
+    assert attempts[0].matches == [index != slice_index for index in range(vm.SLICES)]
+    assert injected.last_fail == 1 << slice_index
+    assert injected.mismatch_count == 1 and injected.inject_count == 0
+    assert attempts[1].beats == expected[1].beats
+    for index in range(vm.SLICES):
+        for which in (vm.LANE_A, vm.LANE_B):
+            assert injected.scratchpad(index, which) == clean.scratchpad(index, which)
+
+
+def test_two_slices_fail_together():
+    model = loaded_model()
+    model.arm_injection(vm.LANE_B, 128, 1, 0b1010)
+    attempts = model.run_block(vm.CMAC, 1, samples(71))
+    assert [attempt.commit for attempt in attempts] == [False, True]
+    assert model.last_fail == 0b0101
+
+
+def test_skip_zero_is_the_released_injection():
+    model = loaded_model()
+    model.arm_injection(vm.LANE_A, 7, 1, 0)
+    model.run_block(vm.CMUL, 0, samples(81))
+    assert model.last_fail == 0xF
+
+
+@pytest.mark.parametrize("count", [1, 2])
+def test_every_slice_skipped_commits_and_uses_up_the_count(count):
+    model = loaded_model()
+    model.arm_injection(vm.LANE_B, 90, count, 0xF)
+    for number in range(count + 1):
+        attempts = model.run_block(vm.CMUL, 0, samples(90 + number))
+        assert [attempt.commit for attempt in attempts] == [True]
+        assert model.inject_count == max(count - number - 1, 0)
+    assert model.mismatch_count == 0 and not model.fatal
+    model.write_skip(0)
+    attempts = model.run_block(vm.CMUL, 0, samples(99))
+    assert [attempt.commit for attempt in attempts] == [True]
+
+
+def test_skip_written_between_attempts_applies_to_the_resend():
+    model = loaded_model()
+    model.arm_injection(vm.LANE_A, 200, 2, 0b1110)
+    block = samples(101)
+    first = model.attempt(vm.CMUL, 1, block)
+    assert not first[2] and model.last_fail == 0b0001
+    model.write_skip(0b0111)
+    second = model.attempt(vm.CMUL, 1, block)
+    assert not second[2] and model.last_fail == 0b1000
+    assert model.attempt(vm.CMUL, 1, block)[2]
+
+
+def test_one_slice_reaches_the_retry_limit():
+    model = loaded_model(retry_limit=3)
+    model.arm_injection(vm.LANE_A, 64, 3, 0b1101)
+    attempts = model.run_block(vm.CMUL, 1, samples(111))
+    assert [attempt.commit for attempt in attempts] == [False] * 3
+    assert model.fatal and model.last_fail == 0b0010
+
+
+def test_strobe_three_arms_nothing_and_reset_clears_skip():
+    model = loaded_model()
+    model.write_skip(0x5)
+    assert model.inject_register() == 0x0500_0000
+    assert [attempt.commit for attempt in model.run_block(vm.CMUL, 0, samples(121))] == [True]
+    model.reset()
+    assert model.inject_register() == 0
diff -ruN a/model/vpu_model.py b/model/vpu_model.py
--- a/model/vpu_model.py
+++ b/model/vpu_model.py
@@ -266,14 +266,24 @@
         self.inject_lane = LANE_A
         self.inject_slot = 0
         self.inject_count = 0
+        self.inject_skip = 0
 
     def write_coefficient(self, n, value):
         self.coefs[n] = value & MASK32
 
-    def arm_injection(self, lane, slot, count):
+    def arm_injection(self, lane, slot, count, skip=0):
+        """A write of all four bytes of INJECT."""
         self.inject_lane = lane
         self.inject_slot = slot
         self.inject_count = count
+        self.inject_skip = skip & 0xF
+
+    def write_skip(self, skip):
+        """A write of INJECT through byte strobe 3 alone: SKIP changes, and nothing is armed."""
+        self.inject_skip = skip & 0xF
+
+    def inject_register(self):
+        return (self.inject_skip << 24) | (self.inject_count << 16) | (self.inject_slot << 8) | self.inject_lane
 
     def clear_fatal(self):
         self.fatal = False
@@ -282,7 +292,10 @@
     def attempt(self, op, integrate, samples):
         """One attempt of a block. samples holds 256 words of 128 bits (slice i in bits 32i+31..32i)."""
         assert not self.fatal, "no block is accepted while FATAL is set"
+        # An injected attempt uses up one count at its verdict, even when SKIP leaves every slice out and it
+        # commits. Attempts follow one another here, so the verdict comes before the next attempt starts.
         inject = None
+        skip = self.inject_skip
         if self.inject_count > 0:
             inject = (self.inject_lane, self.inject_slot)
             self.inject_count -= 1
@@ -290,7 +303,8 @@
         outputs = []
         for index, one in enumerate(self.slices):
             words = [(beat >> (32 * index)) & MASK32 for beat in samples]
-            outputs.append(one.run(op, integrate, words, self.coefs, inject))
+            flip = None if (skip >> index) & 1 else inject
+            outputs.append(one.run(op, integrate, words, self.coefs, flip))
         signatures = [one.signatures() for one in self.slices]
         matches = [one.matches() for one in self.slices]
         commit = all(matches)
@@ -383,12 +397,17 @@
         blocks = [(CMUL, 0, random_samples(generator), (LANE_B, 17, 1))]
     elif name == "fatal":
         blocks = [(CMUL, 0, random_samples(generator), (LANE_A, 255, 3))]
+    elif name == "inject_slice":
+        blocks = [(CMUL, 1, random_samples(generator), (LANE_A, 100, 1, 0xB))]
+    elif name == "inject_skip_all":
+        blocks = [(CMUL, 0, random_samples(generator), (LANE_B, 90, 2, 0xF)) if n == 0 else
+                  (CMUL, 0, random_samples(generator), None) for n in range(3)]
     else:
         raise ValueError(f"unknown case {name}")
     return model, blocks
 
 
-CASES = ["cmul", "magsq_corners", "cmac", "integrate", "inject_once", "fatal"]
+CASES = ["cmul", "magsq_corners", "cmac", "integrate", "inject_once", "fatal", "inject_slice", "inject_skip_all"]
 
 
 def print_case(name, num_acc, show_inputs, out):
@@ -404,9 +423,12 @@
             for n, beat in enumerate(samples):
                 print(f"sample {n} 0x{beat:032X}", file=out)
         if injection is not None:
-            lane, slot, count = injection
-            model.arm_injection(lane, slot, count)
-            print(f"inject lane {'AB'[lane]} slot {slot} count {count}", file=out)
+            lane, slot, count, skip = (injection + (0,))[:4]
+            model.arm_injection(lane, slot, count, skip)
+            text = f"inject lane {'AB'[lane]} slot {slot} count {count}"
+            if skip:
+                text += f" skip 0x{skip:X}"
+            print(text, file=out)
         for attempt in model.run_block(op, integrate, samples):
             verdict = "commit" if attempt.commit else "rollback"
             print(f"attempt {attempt.number} verdict {verdict} fatal {int(attempt.fatal)}", file=out)
@@ -419,6 +441,8 @@
             break
     print(f"counts commit {model.commit_count} mismatch {model.mismatch_count} last_fail 0x{model.last_fail:X}",
           file=out)
+    if model.inject_skip:
+        print(f"inject 0x{model.inject_register():08X}", file=out)
 
 
 def main(argv=None):
