--- a/model/ttag_model.py
+++ b/model/ttag_model.py
@@ -12,8 +12,10 @@
 TAG_BITS = 20
 COUNTER_BITS = 32
 COUNTER_MASK = (1 << COUNTER_BITS) - 1
+COUNTER_INCREMENT_LIMIT = 2           # two lookups can be checked in one cycle
 LOAD_RETURN_CYCLES = 2
 RING_BITS = 98
+PREDICTOR_ENABLE_RESET = True         # U, and S[1] with it
 WRITE_WAIT_LIMIT = 2
 HOLD_CYCLES = 1
 
@@ -123,12 +125,19 @@
 # COUNTERS
 @dataclass
 class Counters:
+    """Event counters that stop at 2^32 - 1 and hold there until a core reset."""
     hits: int = 0
     mispredicts: int = 0
     misses: int = 0
 
-    def add(self, name: str) -> None:
-        setattr(self, name, (getattr(self, name) + 1) & COUNTER_MASK)
+    def add(self, name: str, increment: int = 1) -> None:
+        """One cycle's increment of one counter."""
+        if not 0 <= increment <= COUNTER_INCREMENT_LIMIT:
+            raise ValueError("a counter gains 0, 1 or 2 in a cycle")
+        setattr(self, name, min(getattr(self, name) + increment, COUNTER_MASK))
+
+    def saturated(self) -> bool:
+        return COUNTER_MASK in (self.hits, self.mispredicts, self.misses)
 
 
 @dataclass(frozen=True)
@@ -143,9 +152,14 @@
         faults = []
         if misses != self.misses:
             faults.append(f"misses {misses}, expected {self.misses}")
-        total = (hits + mispredicts + misses) & COUNTER_MASK
-        if total != self.lookups & COUNTER_MASK:
-            faults.append(f"lookups {total}, expected {self.lookups & COUNTER_MASK}")
+
+        # A saturated counter has stopped counting, so the sum can only fall short of the lookups.
+        total = hits + mispredicts + misses
+        if COUNTER_MASK in (hits, mispredicts, misses):
+            if total > self.lookups:
+                faults.append(f"lookups {total}, expected at most {self.lookups}")
+        elif total != self.lookups:
+            faults.append(f"lookups {total}, expected {self.lookups}")
         if self.hits is not None and hits != self.hits:
             faults.append(f"hits {hits}, expected {self.hits}")
         if self.mispredicts is not None and mispredicts != self.mispredicts:
@@ -416,6 +430,11 @@
     return [(value >> bit) & 1 for bit in range(RING_BITS)]
 
 
+def ring_after_reset() -> int:
+    """S after a ring reset: S[1] holds U's reset value and every other bit is 0."""
+    return int(PREDICTOR_ENABLE_RESET) << 1
+
+
 def ring_after_capture(predictor_enable: bool) -> int:
     """S right after a capture edge, before the snapshot loads."""
     return int(predictor_enable) << 1
@@ -424,3 +443,31 @@
 def ring_after_load(predictor_enable: bool, counters: Counters) -> int:
     return encode_ring(RingImage(True, predictor_enable, counters.hits,
                                  counters.mispredicts, counters.misses))
+
+
+class Ring:
+    """S and U at ring_clk edges that act, without the timing of the snapshot handshake."""
+
+    def __init__(self) -> None:
+        self.reset()
+
+    def reset(self) -> None:
+        self.value = ring_after_reset()
+        self.predictor_enable = PREDICTOR_ENABLE_RESET
+
+    def capture(self) -> None:
+        self.value = ring_after_capture(self.predictor_enable)
+
+    def load(self, counters: Counters) -> None:
+        """The snapshot arrives. S[1] keeps the value taken at the capture."""
+        enable = bool((self.value >> 1) & 1)
+        self.value = ring_after_load(enable, counters)
+
+    def shift(self, ring_in: int) -> int:
+        """Returns ring_out before the edge, which is S[0]."""
+        ring_out = self.value & 1
+        self.value = (self.value >> 1) | ((ring_in & 1) << (RING_BITS - 1))
+        return ring_out
+
+    def update(self) -> None:
+        self.predictor_enable = bool((self.value >> 1) & 1)
--- a/model/test_ttag_model.py
+++ b/model/test_ttag_model.py
@@ -6,9 +6,10 @@
 import pytest  # noqa: E402
 
 from ttag_model import (  # noqa: E402
-    Counters, MissUnit, Pair, ProbeCycle, RingImage, TtagModel, decode_ring, default_memory,
-    encode_ring, fill_beats, line_word, load_return, next_miss_edge, pair_bank_cycles,
-    ring_after_capture, ring_after_load, ring_in_bits, ring_out_bits, split_address,
+    COUNTER_MASK, Counters, ExpectedCounters, MissUnit, Pair, ProbeCycle, Ring, RingImage, TtagModel,
+    decode_ring, default_memory, encode_ring, fill_beats, line_word, load_return, next_miss_edge,
+    pair_bank_cycles, ring_after_capture, ring_after_load, ring_after_reset, ring_in_bits, ring_out_bits,
+    split_address,
 )
 
 
@@ -247,6 +248,104 @@
     assert decode_ring(ring_after_load(True, Counters(1, 2, 3))) == RingImage(True, True, 1, 2, 3)
 
 
+# SATURATING COUNTERS
+def test_counter_reaches_the_limit_from_two_below_with_two():
+    counters = Counters(hits=COUNTER_MASK - 2)
+    counters.add("hits", 2)
+    assert counters.hits == COUNTER_MASK
+    assert counters.saturated()
+
+
+def test_counter_counts_up_to_the_limit():
+    counters = Counters(mispredicts=COUNTER_MASK - 2)
+    counters.add("mispredicts", 1)
+    assert counters.mispredicts == COUNTER_MASK - 1
+    assert not counters.saturated()
+    counters.add("mispredicts", 0)
+    assert counters.mispredicts == COUNTER_MASK - 1
+
+
+@pytest.mark.parametrize("increment", [0, 1, 2])
+def test_saturated_counter_holds(increment):
+    counters = Counters(hits=5, mispredicts=7, misses=COUNTER_MASK)
+    counters.add("misses", increment)
+    assert counters == Counters(5, 7, COUNTER_MASK)
+
+
+def test_counter_increment_is_at_most_two():
+    with pytest.raises(ValueError):
+        Counters().add("hits", 3)
+
+
+def test_core_reset_clears_a_saturated_counter():
+    model = TtagModel(predictor_enabled=False)
+    model.counters.misses = COUNTER_MASK - 1
+    model.lookups = COUNTER_MASK - 1
+    for tag in range(1, 3):
+        assert model.lookup(address(tag, 30, 1)).outcome == "miss"
+    assert model.counters.misses == COUNTER_MASK
+    assert model.expected_counters().check(hits=0, mispredicts=0, misses=COUNTER_MASK) == []
+    model.reset()
+    assert model.counters == Counters()
+    model.lookup(address(1, 30, 1))
+    assert model.counters == Counters(0, 0, 1)
+
+
+def test_sum_check_with_a_saturated_counter():
+    expected = ExpectedCounters(lookups=COUNTER_MASK + 9, misses=4, hits=None, mispredicts=None)
+    assert expected.check(hits=COUNTER_MASK, mispredicts=5, misses=4) == []
+    assert expected.check(hits=COUNTER_MASK, mispredicts=11, misses=4) != []
+    unsaturated = ExpectedCounters(lookups=9, misses=4, hits=None, mispredicts=None)
+    assert unsaturated.check(hits=3, mispredicts=2, misses=4) == []
+    assert unsaturated.check(hits=3, mispredicts=1, misses=4) != []
+
+
+def test_saturated_snapshot_reads_all_ones():
+    counters = Counters(hits=COUNTER_MASK - 1, misses=3)
+    counters.add("hits", 2)
+    image = decode_ring(ring_after_load(True, counters))
+    assert image == RingImage(True, True, COUNTER_MASK, 0, 3)
+
+
+# RING RESET VALUE
+def test_ring_reset_value():
+    ring = Ring()
+    assert ring.value == ring_after_reset() == 0b10
+    assert decode_ring(ring.value) == RingImage(False, True, 0, 0, 0)
+    assert ring_out_bits(ring.value)[:3] == [0, 1, 0]
+    assert ring.predictor_enable
+
+
+def test_update_first_after_ring_reset_keeps_enable():
+    ring = Ring()
+    ring.shift(0)
+    ring.update()
+    assert not ring.predictor_enable
+    ring.reset()
+    ring.update()
+    assert ring.predictor_enable
+    assert ring.value == 0b10
+
+
+def test_shift_then_update_after_ring_reset_clears_enable():
+    ring = Ring()
+    assert ring.shift(1) == 0
+    assert ring.value == (1 << 97) | 1
+    ring.update()
+    assert not ring.predictor_enable
+    assert [ring.shift(0) for _ in range(2)] == [1, 0]
+
+
+def test_capture_then_update_after_ring_reset_keeps_enable():
+    ring = Ring()
+    ring.capture()
+    assert ring.value == ring_after_capture(True)
+    ring.update()
+    assert ring.predictor_enable
+    ring.load(Counters(1, 2, 3))
+    assert decode_ring(ring.value) == RingImage(True, True, 1, 2, 3)
+
+
 if __name__ == "__main__":
     failures = 0
     for name, function in sorted(globals().items()):
