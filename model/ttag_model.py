from dataclasses import dataclass
from typing import Callable, FrozenSet, List, Optional, Tuple

# SIZES
BANKS = 2
SETS_PER_BANK = 64
WAYS = 4
LANES = 16
WORD_BITS = 32
LINE_WORDS = 8
LINE_BITS = LINE_WORDS * WORD_BITS
TAG_BITS = 20
COUNTER_BITS = 32
COUNTER_MASK = (1 << COUNTER_BITS) - 1
COUNTER_INCREMENT_LIMIT = 2           # two lookups can be checked in one cycle
LOAD_RETURN_CYCLES = 2
RING_BITS = 98
PREDICTOR_ENABLE_RESET = True         # U, and S[1] with it
WRITE_WAIT_LIMIT = 2
HOLD_CYCLES = 1


def split_address(line_address: int) -> Tuple[int, int, int]:
    """Return (tag, set in bank, bank) of a 27-bit line address."""
    tag = (line_address >> 7) & ((1 << TAG_BITS) - 1)
    set_index = (line_address >> 1) & (SETS_PER_BANK - 1)
    bank = line_address & 1
    return tag, set_index, bank


def default_memory(line_address: int) -> int:
    """Fixed contents for every line: one mixed 32-bit value per word."""
    line = 0
    for word in range(LINE_WORDS):
        value = (line_address * 0x9E3779B1 + word * 0x85EBCA77) & 0xFFFFFFFF
        value ^= value >> 15
        value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
        value ^= value >> 12
        line |= value << (WORD_BITS * word)
    return line


def line_word(line: int, word: int) -> int:
    return (line >> (WORD_BITS * word)) & 0xFFFFFFFF


def fill_beats(line: int) -> Tuple[int, int]:
    """Beat 0 carries line bits [127:0], beat 1 bits [255:128]."""
    low = line & ((1 << 128) - 1)
    high = line >> 128
    return low, high


@dataclass(frozen=True)
class Pair:
    quad_id: int
    line_valid: Tuple[bool, bool] = (False, False)
    line_address: Tuple[int, int] = (0, 0)
    lane_mask: Tuple[int, int] = (0, 0)
    word_index: Tuple[int, int] = (0, 0)

    def lane_word(self, lookup: int, lane: int) -> int:
        return (self.word_index[lookup] >> (3 * lane)) & 7


@dataclass(frozen=True)
class Quad:
    quad_id: int
    lane_valid: int
    data: int


def lane_source(pair: Pair, lane: int) -> Optional[int]:
    """The lookup that supplies a lane, or None for an empty lane (lookup 0 wins a tie)."""
    for lookup in (0, 1):
        if pair.line_valid[lookup] and (pair.lane_mask[lookup] >> lane) & 1:
            return lookup
    return None


def assemble_quad(pair: Pair, lines: Tuple[Optional[int], Optional[int]]) -> Quad:
    """Build the quad of a pair from the cached line of each valid lookup."""
    lane_valid = 0
    data = 0
    for lane in range(LANES):
        lookup = lane_source(pair, lane)
        if lookup is None:
            continue
        word = line_word(lines[lookup], pair.lane_word(lookup, lane))
        lane_valid |= 1 << lane
        data |= word << (WORD_BITS * lane)
    return Quad(pair.quad_id, lane_valid, data)


# PREDICTOR
def default_hash(tag: int, entries_per_set: int) -> int:
    """Stand-in for the pipeline's tag hash, which only the specification fixes."""
    folded = tag ^ (tag >> 5) ^ (tag >> 10) ^ (tag >> 15)
    return folded % entries_per_set


class Predictor:
    """Entries of (way, confident), PRED_ENTRIES/128 per set of one bank."""

    def __init__(self, entries: int = 512,
                 hash_function: Callable[[int, int], int] = default_hash):
        if entries % 128 or not 256 <= entries <= 640:
            raise ValueError("predictor entries must be a multiple of 128 from 256 to 640")
        self.entries_per_set = entries // 128
        self.hash_function = hash_function
        self.table = [(0, False)] * entries

    def index(self, line_address: int) -> int:
        tag, set_index, bank = split_address(line_address)
        row = (set_index << 1) | bank
        return row * self.entries_per_set + self.hash_function(tag, self.entries_per_set)

    def read(self, line_address: int) -> Tuple[int, bool]:
        return self.table[self.index(line_address)]

    def write(self, line_address: int, way: int, confident: bool) -> None:
        self.table[self.index(line_address)] = (way, confident)


# COUNTERS
@dataclass
class Counters:
    """Event counters that stop at 2^32 - 1 and hold there until a core reset."""
    hits: int = 0
    mispredicts: int = 0
    misses: int = 0

    def add(self, name: str, increment: int = 1) -> None:
        """One cycle's increment of one counter."""
        if not 0 <= increment <= COUNTER_INCREMENT_LIMIT:
            raise ValueError("a counter gains 0, 1 or 2 in a cycle")
        setattr(self, name, min(getattr(self, name) + increment, COUNTER_MASK))

    def saturated(self) -> bool:
        return COUNTER_MASK in (self.hits, self.mispredicts, self.misses)


@dataclass(frozen=True)
class ExpectedCounters:
    """What a bench can hold the ring's counters to. None marks a field that depends on timing."""
    lookups: int
    misses: int
    hits: Optional[int]
    mispredicts: Optional[int]

    def check(self, hits: int, mispredicts: int, misses: int) -> List[str]:
        faults = []
        if misses != self.misses:
            faults.append(f"misses {misses}, expected {self.misses}")

        # A saturated counter has stopped counting, so the sum can only fall short of the lookups.
        total = hits + mispredicts + misses
        if COUNTER_MASK in (hits, mispredicts, misses):
            if total > self.lookups:
                faults.append(f"lookups {total}, expected at most {self.lookups}")
        elif total != self.lookups:
            faults.append(f"lookups {total}, expected {self.lookups}")
        if self.hits is not None and hits != self.hits:
            faults.append(f"hits {hits}, expected {self.hits}")
        if self.mispredicts is not None and mispredicts != self.mispredicts:
            faults.append(f"mispredicts {mispredicts}, expected {self.mispredicts}")
        return faults


# CACHE
@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    line: int = 0


@dataclass
class LookupResult:
    outcome: str  # hit, mispredict or miss
    way: int
    predicted_way: int
    evicted: Optional[int] = None  # line address that the fill replaced


class TtagModel:
    """In-order transaction model of the tag and data pipeline."""

    def __init__(self, memory: Callable[[int], int] = default_memory,
                 predictor_entries: int = 512, predictor_enabled: bool = True,
                 hash_function: Callable[[int, int], int] = default_hash):
        self.memory = memory
        self.predictor_entries = predictor_entries
        self.hash_function = hash_function
        self.predictor_enabled = predictor_enabled
        self.reset()

    def reset(self) -> None:
        """Core reset. Predictor enable belongs to the ring and is kept, and the
        predictor is cleared whatever the enable is."""
        self.ways = [[[Way() for _ in range(WAYS)] for _ in range(SETS_PER_BANK)]
                     for _ in range(BANKS)]
        self.round_robin = [0] * BANKS
        self.predictor = Predictor(self.predictor_entries, self.hash_function)
        self.counters = Counters()
        self.lookups = 0
        self.split_exact = not self.predictor_enabled
        self.miss_requests: List[int] = []
        self.quads: List[Quad] = []
        self.results: List[LookupResult] = []

    def set_predictor_enable(self, enabled: bool) -> None:
        self.predictor_enabled = enabled
        if enabled:
            self.split_exact = False

    # LOOKUP
    def find(self, line_address: int) -> Optional[int]:
        tag, set_index, bank = split_address(line_address)
        for way, entry in enumerate(self.ways[bank][set_index]):
            if entry.valid and entry.tag == tag:
                return way
        return None

    def victim(self, line_address: int) -> int:
        _, set_index, bank = split_address(line_address)
        for way, entry in enumerate(self.ways[bank][set_index]):
            if not entry.valid:
                return way
        way = self.round_robin[bank]
        self.round_robin[bank] = (way + 1) % WAYS
        return way

    def fill(self, line_address: int) -> Tuple[int, Optional[int]]:
        tag, set_index, bank = split_address(line_address)
        way = self.victim(line_address)
        entry = self.ways[bank][set_index][way]
        evicted = None
        if entry.valid:
            evicted = (entry.tag << 7) | (set_index << 1) | bank
        self.ways[bank][set_index][way] = Way(True, tag, self.memory(line_address))
        self.train(line_address, way, False)
        return way, evicted

    def train(self, line_address: int, way: int, confident: bool) -> None:
        """Predictor write of a checked lookup. With predictor enable at 0 no entry is written (ECO 2)."""
        if self.predictor_enabled:
            self.predictor.write(line_address, way, confident)

    # Hit and mispredict writes follow the in-order view. With the predictor on,
    # the pipeline's hit and mispredict split depends on timing, so only the sum is exact.
    # A missing lookup is counted once, as the miss. Its later hit, a fill hit or a read of
    # the written line with the victim as its carried way, adds no count and no predictor write.
    def lookup(self, line_address: int) -> LookupResult:
        predicted_way = self.predictor.read(line_address)[0] if self.predictor_enabled else 0
        self.lookups += 1
        way = self.find(line_address)
        if way is None:
            self.miss_requests.append(line_address)
            self.counters.add("misses")
            way, evicted = self.fill(line_address)
            result = LookupResult("miss", way, predicted_way, evicted)
        elif way == predicted_way:
            self.counters.add("hits")
            self.train(line_address, way, True)
            result = LookupResult("hit", way, predicted_way)
        else:
            self.counters.add("mispredicts")
            self.train(line_address, way, False)
            result = LookupResult("mispredict", way, predicted_way)
        self.results.append(result)
        return result

    def read_line(self, line_address: int) -> int:
        tag, set_index, bank = split_address(line_address)
        return self.ways[bank][set_index][self.find(line_address)].line

    # PAIRS
    def accept(self, pair: Pair) -> Quad:
        """Process an accepted pair in order and return its expected quad."""
        lines: List[Optional[int]] = [None, None]
        for lookup in (0, 1):
            if pair.line_valid[lookup]:
                self.lookup(pair.line_address[lookup])
                lines[lookup] = self.read_line(pair.line_address[lookup])
        quad = assemble_quad(pair, (lines[0], lines[1]))
        self.quads.append(quad)
        return quad

    def expected_counters(self) -> ExpectedCounters:
        hits = self.counters.hits if self.split_exact else None
        mispredicts = self.counters.mispredicts if self.split_exact else None
        return ExpectedCounters(self.lookups, self.counters.misses, hits, mispredicts)


def pair_bank_cycles(pair: Pair) -> int:
    """PB cycles a pair takes. Fills never hold a lookup back."""
    if all(pair.line_valid) and pair.line_address[0] & 1 == pair.line_address[1] & 1:
        return 2
    return 1


# MISS UNIT TIMING
@dataclass(frozen=True)
class ProbeCycle:
    """What PB issues in one cycle, as far as the line write is concerned."""
    banks: FrozenSet[int] = frozenset()  # banks read by issued lookups, fill hit excluded
    missing_lookup: bool = False         # the marked lookup is issued, so this is a fill hit
    stalled: bool = False


@dataclass(frozen=True)
class MissCycle:
    """Miss unit outputs in one cycle (cycle n lies between edges n and n+1)."""
    miss_valid: bool
    fill_ready: bool
    busy: bool
    write: bool = False
    fill_hit: bool = False
    line: Optional[int] = None           # line written in this cycle


class MissUnit:
    """Cycle view of the miss unit: miss port, line buffer, write choice and hold.

    step() takes the registered outputs of the cycle, then the inputs sampled at the
    edge that ends it. raise_line is a miss found at CK in this cycle.
    """

    def __init__(self) -> None:
        self.reset()

    def reset(self) -> None:
        self.state = "idle"
        self.line_address: Optional[int] = None
        self.buffer: List[Optional[int]] = [None, None]
        self.waited = 0

    @property
    def busy(self) -> bool:
        return self.state != "idle"

    def step(self, raise_line: Optional[int] = None, miss_ready: bool = False,
             fill_valid: bool = False, fill_data: int = 0,
             probe: ProbeCycle = ProbeCycle(), core_reset: bool = False) -> MissCycle:
        outputs = MissCycle(self.state == "request", self.state in ("beat0", "beat1"), self.busy)
        if core_reset:
            self.reset()
            return outputs

        # write choice, from registered state and what PB issues
        if self.state == "full":
            bank = self.line_address & 1
            fill_hit = probe.missing_lookup and not probe.stalled
            if fill_hit or probe.stalled or bank not in probe.banks:
                line = self.buffer[0] | (self.buffer[1] << 128)
                outputs = MissCycle(False, False, True, True, fill_hit, line)
                self.state = "hold" if HOLD_CYCLES else "idle"
            else:
                self.waited += 1
                if self.waited > WRITE_WAIT_LIMIT:
                    raise AssertionError("line waited more than two cycles in the line buffer")
        elif self.state == "hold":
            self.state = "idle"
        elif self.state == "request" and miss_ready:
            self.state = "beat0"
        elif self.state == "beat0" and fill_valid:
            self.buffer[0] = fill_data
            self.state = "beat1"
        elif self.state == "beat1" and fill_valid:
            self.buffer[1] = fill_data
            self.state = "full"
            self.waited = 0

        if raise_line is not None:
            if outputs.busy:
                raise AssertionError("miss raised while one is outstanding")
            self.state = "request"
            self.line_address = raise_line
            self.buffer = [None, None]
        return outputs


def next_miss_edge(beat1_edge: int, write_delay: int) -> int:
    """Earliest edge at which miss_valid can rise again, with beat 1 accepted at beat1_edge
    and the write in the cycle that begins write_delay edges later."""
    if not 0 <= write_delay <= WRITE_WAIT_LIMIT:
        raise ValueError("the write comes within two cycles of beat 1")
    return beat1_edge + write_delay + HOLD_CYCLES + 2


# LOAD RETURN
def load_return(values: List[int], reset_value: Optional[int] = None) -> List[Optional[int]]:
    """Output seen at each edge for inputs sampled at successive edges."""
    return [reset_value] * LOAD_RETURN_CYCLES + values[:len(values) - LOAD_RETURN_CYCLES]


# RING
@dataclass(frozen=True)
class RingImage:
    snapshot_valid: bool
    predictor_enable: bool
    hits: int
    mispredicts: int
    misses: int


def encode_ring(image: RingImage) -> int:
    value = int(image.snapshot_valid)
    value |= int(image.predictor_enable) << 1
    value |= (image.hits & COUNTER_MASK) << 2
    value |= (image.mispredicts & COUNTER_MASK) << 34
    value |= (image.misses & COUNTER_MASK) << 66
    return value


def decode_ring(value: int) -> RingImage:
    if value >> RING_BITS:
        raise ValueError("ring value wider than 98 bits")
    return RingImage(
        snapshot_valid=bool(value & 1),
        predictor_enable=bool((value >> 1) & 1),
        hits=(value >> 2) & COUNTER_MASK,
        mispredicts=(value >> 34) & COUNTER_MASK,
        misses=(value >> 66) & COUNTER_MASK,
    )


def ring_out_bits(value: int) -> List[int]:
    """ring_out over 98 shifts: S[0] first."""
    return [(value >> bit) & 1 for bit in range(RING_BITS)]


def ring_in_bits(value: int) -> List[int]:
    """ring_in over 98 shifts that leave S equal to value: S[0] goes in first."""
    return [(value >> bit) & 1 for bit in range(RING_BITS)]


def ring_after_reset() -> int:
    """S after a ring reset: S[1] holds U's reset value and every other bit is 0."""
    return int(PREDICTOR_ENABLE_RESET) << 1


def ring_after_capture(predictor_enable: bool) -> int:
    """S right after a capture edge, before the snapshot loads."""
    return int(predictor_enable) << 1


def ring_after_load(predictor_enable: bool, counters: Counters) -> int:
    return encode_ring(RingImage(True, predictor_enable, counters.hits,
                                 counters.mispredicts, counters.misses))


class Ring:
    """S and U at ring_clk edges that act, without the timing of the snapshot handshake."""

    def __init__(self) -> None:
        self.reset()

    def reset(self) -> None:
        self.value = ring_after_reset()
        self.predictor_enable = PREDICTOR_ENABLE_RESET

    def capture(self) -> None:
        self.value = ring_after_capture(self.predictor_enable)

    def load(self, counters: Counters) -> None:
        """The snapshot arrives. S[1] keeps the value taken at the capture."""
        enable = bool((self.value >> 1) & 1)
        self.value = ring_after_load(enable, counters)

    def shift(self, ring_in: int) -> int:
        """Returns ring_out before the edge, which is S[0]."""
        ring_out = self.value & 1
        self.value = (self.value >> 1) | ((ring_in & 1) << (RING_BITS - 1))
        return ring_out

    def update(self) -> None:
        self.predictor_enable = bool((self.value >> 1) & 1)
