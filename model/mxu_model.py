# =============================================================================
# mxu_model.py  Reference model of the ganymede-mxu array
# =============================================================================

from dataclasses import dataclass, field

LANES = 6
TILES = 16
TAPS = 4
LINE_BYTES = 32
GROUP_TILES = 4
WORD_MASK = (1 << 32) - 1


# =============================================================================
# Data formats
# =============================================================================

def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def to_unsigned32(value):
    return value & WORD_MASK


def line_bytes(feat_data):
    return [to_signed8(feat_data >> (8 * j)) for j in range(LINE_BYTES)]


def tile_weights(wgt_data, tile):
    word = (wgt_data >> (32 * tile)) & WORD_MASK
    return [to_signed8(word >> (8 * t)) for t in range(TAPS)]


@dataclass(frozen=True)
class Pattern:
    base: int = 0
    stride: int = 1
    dilation: int = 1

    @classmethod
    def from_register(cls, value):
        return cls(base=value & 0x1F,
                   stride=2 if (value >> 8) & 1 else 1,
                   dilation=2 if (value >> 9) & 1 else 1)


# =============================================================================
# Window network and lanes
# =============================================================================

def tap_index(pattern, lane, tap):
    return pattern.base + pattern.stride * lane + pattern.dilation * tap


def window(line, pattern, lanes=LANES):
    """Tap values of every lane; a byte index past the line reads 0."""
    taps = []
    for lane in range(lanes):
        row = []
        for tap in range(TAPS):
            j = tap_index(pattern, lane, tap)
            row.append(line[j] if j < LINE_BYTES else 0)
        taps.append(row)
    return taps


def beat_sums(line, weights, pattern, lanes=LANES):
    return [sum(f * w for f, w in zip(row, weights))
            for row in window(line, pattern, lanes)]


def tile_results(beats, pattern, lanes=LANES):
    """Accumulate one tile over a loop of (line, weights) beats."""
    acc = [0] * lanes
    for index, (line, weights) in enumerate(beats):
        sums = beat_sums(line, weights, pattern, lanes)
        acc = sums if index == 0 else [a + s for a, s in zip(acc, sums)]
    return acc


def loop_results(beats, pattern, lanes=LANES):
    """Every lane of every tile for a loop of (feat_data, wgt_data) beats."""
    lines = [line_bytes(feat) for feat, _ in beats]
    results = []
    for tile in range(TILES):
        tile_beats = [(line, tile_weights(wgt, tile))
                      for line, (_, wgt) in zip(lines, beats)]
        results.append(tile_results(tile_beats, pattern, lanes))
    return results


# =============================================================================
# Result drain
# =============================================================================

def words_per_tile(lanes=LANES):
    return (lanes + 1) // 2


def drain_slot(beat, slot, lanes=LANES):
    """(tile, low lane, high lane) carried by one 64-bit slot of a result beat."""
    words = words_per_tile(lanes)
    tile = GROUP_TILES * (beat // words) + slot
    lane = 2 * (beat % words)
    return tile, lane, lane + 1


def tile_word(lane_results, word):
    """A tile's own 64-bit drain word; a missing odd lane reads 0."""
    low = lane_results[2 * word]
    high = lane_results[2 * word + 1] if 2 * word + 1 < len(lane_results) else 0
    return to_unsigned32(low) | (to_unsigned32(high) << 32)


def drain_beats(results, lanes=LANES):
    """The loop's result beats as 256-bit words, in stream order."""
    words = words_per_tile(lanes)
    beats = []
    for beat in range(GROUP_TILES * words):
        value = 0
        for slot in range(GROUP_TILES):
            tile, _, _ = drain_slot(beat, slot, lanes)
            value |= tile_word(results[tile], beat % words) << (64 * slot)
        beats.append(value)
    return beats


# =============================================================================
# Checker
# =============================================================================

@dataclass
class Sample:
    number: int
    tile: int
    lane: int
    buffer: int
    loop: int


@dataclass
class Checker:
    """Sample rotation, replay buffers, compare and INJECT, in event order."""
    interval: int = 8
    lanes: int = LANES
    loop: int = 0
    number: int = 0
    busy: list = field(default_factory=lambda: [None, None])
    armed: bool = False
    armed_bit: int = 0
    checks: int = 0
    mismatches: int = 0
    skipped: int = 0
    first_fault: tuple = None

    def core_reset(self):
        self.loop = 0
        self.number = 0
        self.busy = [None, None]
        self.armed = False
        self.armed_bit = 0

    def apply(self, interval):
        self.interval = interval
        self.loop = 0

    def rotation(self, number):
        return number % TILES, (number // TILES) % self.lanes

    def start_loop(self):
        """Called at the first beat of each loop; returns the new Sample or None."""
        loop = self.loop
        self.loop += 1
        if self.interval == 0 or loop % self.interval != 0:
            return None
        if None not in self.busy:
            self.skipped += 1
            return None
        buffer = self.busy.index(None)
        tile, lane = self.rotation(self.number)
        sample = Sample(self.number, tile, lane, buffer, loop)
        self.busy[buffer] = sample
        self.number += 1
        return sample

    def inject(self, bit=0):
        """INJECT with INJECT_BIT at bit; an arming on a compare's edge is called after that compare."""
        if not 0 <= bit < 32:
            raise ValueError("INJECT_BIT is 0 to 31")
        if not self.armed:
            self.armed = True
            self.armed_bit = bit

    def clear(self):
        self.first_fault = None

    def compare(self, sample, drained, replayed):
        """Close a sample; returns True on a match."""
        replayed = to_unsigned32(replayed)
        if self.armed:
            replayed ^= 1 << self.armed_bit
            self.armed = False
        self.busy[sample.buffer] = None
        if to_unsigned32(drained) == replayed:
            self.checks = to_unsigned32(self.checks + 1)
            return True
        self.mismatches = to_unsigned32(self.mismatches + 1)
        if self.first_fault is None:
            self.first_fault = (sample.number, sample.tile, sample.lane,
                                to_unsigned32(drained), replayed)
        return False
