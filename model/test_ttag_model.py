import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pytest  # noqa: E402

from ttag_model import (  # noqa: E402
    COUNTER_MASK, Counters, ExpectedCounters, MissUnit, Pair, ProbeCycle, Ring, RingImage, TtagModel,
    decode_ring, default_memory, encode_ring, fill_beats, line_word, load_return, next_miss_edge,
    pair_bank_cycles, ring_after_capture, ring_after_load, ring_after_reset, ring_in_bits, ring_out_bits,
    split_address,
)


def address(tag, set_index, bank):
    return (tag << 7) | (set_index << 1) | bank


def word_indexes(*words):
    value = 0
    for lane, word in enumerate(words):
        value |= word << (3 * lane)
    return value


def lane(quad, number):
    return (quad.data >> (32 * number)) & 0xFFFFFFFF


# LANE OUTCOMES
def test_lane_in_both_masks_takes_lookup_0():
    model = TtagModel()
    first = address(3, 5, 0)
    second = address(9, 7, 1)
    pair = Pair(1, (True, True), (first, second), (0x0001, 0x0001),
                (word_indexes(2), word_indexes(6)))
    quad = model.accept(pair)
    assert quad.lane_valid == 0x0001
    assert lane(quad, 0) == line_word(default_memory(first), 2)


def test_lane_in_neither_mask_is_zero():
    model = TtagModel()
    pair = Pair(2, (True, True), (address(1, 1, 0), address(2, 2, 1)), (0x0001, 0x0004), (0, 0))
    quad = model.accept(pair)
    assert quad.lane_valid == 0x0005
    assert lane(quad, 1) == 0
    assert quad.data >> (32 * 3) == 0


def test_invalid_lookup_mask_is_ignored():
    model = TtagModel()
    pair = Pair(3, (False, True), (address(1, 1, 0), address(2, 2, 1)), (0xFFFF, 0x0002), (0, 0))
    quad = model.accept(pair)
    assert quad.lane_valid == 0x0002
    assert model.miss_requests == [address(2, 2, 1)]


def test_empty_pair_keeps_order():
    model = TtagModel()
    model.accept(Pair(10, (True, False), (address(1, 0, 0), 0), (0xFFFF, 0), (0, 0)))
    empty = model.accept(Pair(11))
    model.accept(Pair(12, (False, True), (0, address(1, 0, 0)), (0, 0x00FF), (0, 0)))
    assert empty == type(empty)(11, 0, 0)
    assert [quad.quad_id for quad in model.quads] == [10, 11, 12]
    assert model.lookups == 2
    assert model.counters.misses == 1


# BANKS AND FILLS
def test_one_bank_pair_fetches_a_shared_line_once():
    model = TtagModel(predictor_enabled=False)
    line = address(4, 9, 1)
    pair = Pair(5, (True, True), (line, line), (0x00FF, 0xFF00),
                (word_indexes(*range(8)), word_indexes(*([0] * 8 + list(range(8))))))
    quad = model.accept(pair)
    assert pair_bank_cycles(pair) == 2
    assert model.miss_requests == [line]
    assert quad.lane_valid == 0xFFFF
    for number in range(16):
        assert lane(quad, number) == line_word(default_memory(line), number % 8)
    assert model.expected_counters().check(hits=1, mispredicts=0, misses=1) == []


def test_two_bank_pair_takes_one_cycle():
    pair = Pair(6, (True, True), (address(1, 3, 0), address(1, 3, 1)), (1, 2), (0, 0))
    assert pair_bank_cycles(pair) == 1


def test_victim_round_robin_after_four_fills():
    model = TtagModel()
    lines = [address(tag, 17, 1) for tag in range(1, 7)]
    ways = [model.lookup(line).way for line in lines]
    assert ways == [0, 1, 2, 3, 0, 1]
    assert model.results[4].evicted == lines[0]
    assert model.results[5].evicted == lines[1]
    assert model.round_robin == [0, 2]


def test_refetch_after_eviction():
    model = TtagModel(predictor_enabled=False)
    lines = [address(tag, 40, 0) for tag in range(1, 6)]
    for line in lines:
        model.lookup(line)
    assert model.lookup(lines[0]).outcome == "miss"
    assert model.miss_requests == lines + [lines[0]]
    assert model.find(lines[1]) is None
    assert model.lookup(lines[4]).outcome == "hit"


def test_disabled_predictor_split_is_exact():
    model = TtagModel(predictor_enabled=False)
    lines = [address(tag, 2, 0) for tag in range(1, 3)]
    for line in lines + lines:
        model.lookup(line)
    expected = model.expected_counters()
    assert (expected.hits, expected.mispredicts, expected.misses) == (1, 1, 2)
    model.set_predictor_enable(True)
    assert model.expected_counters().hits is None


def test_fill_writes_predictor_victim():
    model = TtagModel()
    lines = [address(tag, 8, 1) for tag in range(1, 3)]
    for line in lines:
        model.lookup(line)
    assert model.predictor.read(lines[1]) == (1, False)
    assert model.lookup(lines[1]).outcome == "hit"


def test_fill_hit_with_predictor_disabled_counts_only_the_miss():
    model = TtagModel(predictor_enabled=False)
    lines = [address(tag, 12, 0) for tag in range(1, 4)]
    for line in lines:
        assert model.lookup(line).outcome == "miss"
    assert model.results[2].way == 2

    # The miss writes no entry with predictor enable at 0 (ECO 2).
    assert model.predictor.read(lines[2]) == (0, False)
    assert model.expected_counters().check(hits=0, mispredicts=0, misses=3) == []
    assert model.lookup(lines[2]).outcome == "mispredict"


# PREDICTOR ENABLE AT 0
def entry_lines(set_index, bank):
    """Four lines of one set on one predictor entry, filled into ways 0 to 3 in order."""
    return [address(tag, set_index, bank) for tag in (1, 5, 9, 13)]


@pytest.mark.parametrize("confident", [False, True])
def test_predictor_disabled_keeps_trained_entry(confident):
    model = TtagModel()
    lines = entry_lines(20, 1)
    assert len({model.predictor.index(line) for line in lines}) == 1
    for line in lines[:3]:
        model.lookup(line)
    assert model.lookup(lines[1]).outcome == "mispredict"
    if confident:
        assert model.lookup(lines[1]).outcome == "hit"
    trained = list(model.predictor.table)
    assert model.predictor.read(lines[1]) == (1, confident)

    # A hit in way 2, a hit in way 0 and a miss into way 3 with the enable at 0
    model.set_predictor_enable(False)
    outcomes = [model.lookup(line).outcome for line in (lines[2], lines[0], lines[3])]
    assert outcomes == ["mispredict", "hit", "miss"]
    assert model.results[-1].way == 3
    assert model.predictor.table == trained

    model.set_predictor_enable(True)
    assert model.lookup(lines[1]).outcome == "hit"


def test_core_reset_with_predictor_disabled_clears_every_entry():
    model = TtagModel()
    lines = entry_lines(33, 0)[:2]
    for line in lines + lines[1:]:
        model.lookup(line)
    assert model.predictor.read(lines[1]) == (1, True)
    model.set_predictor_enable(False)
    model.reset()
    assert not model.predictor_enabled
    assert model.predictor.table == [(0, False)] * model.predictor_entries

    # Fetched again with the enable at 0, the lines leave the entry at its reset value.
    assert [model.lookup(line).outcome for line in lines] == ["miss", "miss"]
    assert model.predictor.read(lines[1]) == (0, False)
    model.set_predictor_enable(True)
    assert model.lookup(lines[1]).outcome == "mispredict"
    assert model.lookup(lines[1]).outcome == "hit"


# MISS UNIT TIMING
MISSING = address(5, 9, 0)


def run_miss(unit, beats, probes, first_cycle=3, reset_cycle=None):
    """Raise a miss at CK in first_cycle, answer it at once, and give beats in the listed
    cycles and PB activity per cycle. Returns the outputs of each cycle from first_cycle on."""
    low, high = fill_beats(default_memory(MISSING))
    data = iter([low, high])
    outputs = {}
    for cycle in range(first_cycle, first_cycle + 14):
        beat = cycle in beats
        outputs[cycle] = unit.step(
            raise_line=MISSING if cycle == first_cycle else None,
            miss_ready=cycle == first_cycle + 1,
            fill_valid=beat,
            fill_data=next(data) if beat and unit.state in ("beat0", "beat1") else 0,
            probe=probes.get(cycle, ProbeCycle()),
            core_reset=cycle == reset_cycle)
    return outputs


def writes(outputs):
    return [(cycle, out.fill_hit) for cycle, out in outputs.items() if out.write]


def test_fill_hit_in_the_cycle_after_beat_1():
    unit = MissUnit()
    outputs = run_miss(unit, beats={5, 6}, probes={7: ProbeCycle(missing_lookup=True)})
    assert outputs[4].miss_valid and not outputs[5].miss_valid
    assert [c for c, out in outputs.items() if out.fill_ready] == [5, 6]
    assert writes(outputs) == [(7, True)]
    assert outputs[7].line == default_memory(MISSING)
    assert outputs[8].busy and not outputs[9].busy
    assert next_miss_edge(beat1_edge=7, write_delay=0) == 10


def test_write_in_an_empty_probe_cycle_then_hold():
    unit = MissUnit()
    outputs = run_miss(unit, beats={5, 7}, probes={})
    assert writes(outputs) == [(8, False)]
    assert outputs[9].busy and not outputs[10].busy


def test_write_waits_two_cycles_behind_lookups_in_its_bank():
    unit = MissUnit()
    busy_bank = ProbeCycle(banks=frozenset({0}))
    outputs = run_miss(unit, beats={5, 6},
                       probes={7: busy_bank, 8: busy_bank, 9: ProbeCycle(missing_lookup=True)})
    assert writes(outputs) == [(9, True)]
    assert not outputs[11].busy
    assert next_miss_edge(beat1_edge=7, write_delay=2) == 12


def test_write_beside_a_pair_in_the_other_bank_or_a_stall():
    other_bank = ProbeCycle(banks=frozenset({1}))
    assert writes(run_miss(MissUnit(), beats={5, 6}, probes={7: other_bank})) == [(7, False)]
    stalled = ProbeCycle(banks=frozenset(), missing_lookup=False, stalled=True)
    both = ProbeCycle(banks=frozenset({0, 1}))
    assert writes(run_miss(MissUnit(), beats={5, 6}, probes={7: both, 8: stalled})) == [(8, False)]


def test_line_never_waits_a_third_cycle():
    busy_bank = ProbeCycle(banks=frozenset({0}))
    with pytest.raises(AssertionError):
        run_miss(MissUnit(), beats={5, 6}, probes={7: busy_bank, 8: busy_bank, 9: busy_bank})


@pytest.mark.parametrize("reset_cycle", [5, 6, 7])
def test_core_reset_drops_the_pending_write(reset_cycle):
    unit = MissUnit()
    outputs = run_miss(unit, beats={5, 6}, probes={8: ProbeCycle(missing_lookup=True)},
                       reset_cycle=reset_cycle)
    assert writes(outputs) == []
    assert not any(out.busy for cycle, out in outputs.items() if cycle > reset_cycle)


def test_next_miss_edge_range():
    assert [next_miss_edge(20, delay) for delay in range(3)] == [23, 24, 25]
    with pytest.raises(ValueError):
        next_miss_edge(20, 3)


# PORT LAYOUT
def test_address_and_fill_layout():
    assert split_address(address(0xFFFFF, 63, 1)) == (0xFFFFF, 63, 1)
    line = default_memory(123)
    low, high = fill_beats(line)
    assert line_word(low, 3) == line_word(line, 3)
    assert line_word(high, 0) == line_word(line, 4)


def test_load_return_delay():
    assert load_return([5, 6, 7, 8]) == [None, None, 5, 6]


def test_ring_layout():
    image = RingImage(True, False, 0x11111111, 0x22222222, 0xFFFFFFFF)
    value = encode_ring(image)
    assert value >> 66 == 0xFFFFFFFF
    assert (value >> 2) & 0xFFFFFFFF == 0x11111111
    assert decode_ring(value) == image
    assert ring_out_bits(value)[:2] == [1, 0]
    assert len(ring_in_bits(value)) == 98
    assert ring_after_capture(True) == 0b10
    assert decode_ring(ring_after_load(True, Counters(1, 2, 3))) == RingImage(True, True, 1, 2, 3)


# SATURATING COUNTERS
def test_counter_reaches_the_limit_from_two_below_with_two():
    counters = Counters(hits=COUNTER_MASK - 2)
    counters.add("hits", 2)
    assert counters.hits == COUNTER_MASK
    assert counters.saturated()


def test_counter_counts_up_to_the_limit():
    counters = Counters(mispredicts=COUNTER_MASK - 2)
    counters.add("mispredicts", 1)
    assert counters.mispredicts == COUNTER_MASK - 1
    assert not counters.saturated()
    counters.add("mispredicts", 0)
    assert counters.mispredicts == COUNTER_MASK - 1


@pytest.mark.parametrize("increment", [0, 1, 2])
def test_saturated_counter_holds(increment):
    counters = Counters(hits=5, mispredicts=7, misses=COUNTER_MASK)
    counters.add("misses", increment)
    assert counters == Counters(5, 7, COUNTER_MASK)


def test_counter_increment_is_at_most_two():
    with pytest.raises(ValueError):
        Counters().add("hits", 3)


def test_core_reset_clears_a_saturated_counter():
    model = TtagModel(predictor_enabled=False)
    model.counters.misses = COUNTER_MASK - 1
    model.lookups = COUNTER_MASK - 1
    for tag in range(1, 3):
        assert model.lookup(address(tag, 30, 1)).outcome == "miss"
    assert model.counters.misses == COUNTER_MASK
    assert model.expected_counters().check(hits=0, mispredicts=0, misses=COUNTER_MASK) == []
    model.reset()
    assert model.counters == Counters()
    model.lookup(address(1, 30, 1))
    assert model.counters == Counters(0, 0, 1)


def test_sum_check_with_a_saturated_counter():
    expected = ExpectedCounters(lookups=COUNTER_MASK + 9, misses=4, hits=None, mispredicts=None)
    assert expected.check(hits=COUNTER_MASK, mispredicts=5, misses=4) == []
    assert expected.check(hits=COUNTER_MASK, mispredicts=11, misses=4) != []
    unsaturated = ExpectedCounters(lookups=9, misses=4, hits=None, mispredicts=None)
    assert unsaturated.check(hits=3, mispredicts=2, misses=4) == []
    assert unsaturated.check(hits=3, mispredicts=1, misses=4) != []


def test_saturated_snapshot_reads_all_ones():
    counters = Counters(hits=COUNTER_MASK - 1, misses=3)
    counters.add("hits", 2)
    image = decode_ring(ring_after_load(True, counters))
    assert image == RingImage(True, True, COUNTER_MASK, 0, 3)


# RING RESET VALUE
def test_ring_reset_value():
    ring = Ring()
    assert ring.value == ring_after_reset() == 0b10
    assert decode_ring(ring.value) == RingImage(False, True, 0, 0, 0)
    assert ring_out_bits(ring.value)[:3] == [0, 1, 0]
    assert ring.predictor_enable


def test_update_first_after_ring_reset_keeps_enable():
    ring = Ring()
    ring.shift(0)
    ring.update()
    assert not ring.predictor_enable
    ring.reset()
    ring.update()
    assert ring.predictor_enable
    assert ring.value == 0b10


def test_shift_then_update_after_ring_reset_clears_enable():
    ring = Ring()
    assert ring.shift(1) == 0
    assert ring.value == (1 << 97) | 1
    ring.update()
    assert not ring.predictor_enable
    assert [ring.shift(0) for _ in range(2)] == [1, 0]


def test_capture_then_update_after_ring_reset_keeps_enable():
    ring = Ring()
    ring.capture()
    assert ring.value == ring_after_capture(True)
    ring.update()
    assert ring.predictor_enable
    ring.load(Counters(1, 2, 3))
    assert decode_ring(ring.value) == RingImage(True, True, 1, 2, 3)


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)
