# Synthetic sectors, errors and reports
import numpy as np

from .code import BITS, BLOCK, BLOCK_ROWS, COLUMNS, ShiftTable
from .config import Config
from .frontend import flipped_bits, symbols
from .report import report_beats

SECTOR_WORDS = 4608


def make_table(rng):
    # Draw four distinct block rows and four shifts for every column
    rows = np.stack([rng.choice(BLOCK_ROWS, 4, replace=False) for _ in range(COLUMNS)])
    shifts = rng.integers(0, BLOCK, (COLUMNS, 4))
    return ShiftTable(rows, shifts)


def event_energy(taps, mask, sign):
    pattern = np.zeros(3, dtype=np.int64)
    for bit in flipped_bits(mask):
        pattern[bit] = -1 if (sign >> bit) & 1 else 1
    filtered = np.convolve(np.asarray(taps, dtype=np.int64), pattern)
    return int(np.sum(filtered * filtered))


def make_config(taps, events, metric_shift, pair_threshold=1, triple_threshold=24,
                pair_pool=192, triple_pool=48):
    masks = tuple(mask for mask, _ in events)
    signs = tuple(sign for _, sign in events)
    energies = tuple(event_energy(taps, mask, sign) if mask & 1 else 0 for mask, sign in events)
    return Config(taps=tuple(taps), masks=masks, signs=signs, energies=energies,
                  metric_shift=metric_shift, pair_threshold=pair_threshold,
                  triple_threshold=triple_threshold, pair_pool_raw=pair_pool, triple_pool_raw=triple_pool)


class Sector:
    def __init__(self, number, rng, taps, noise):
        self.number = number
        self.bits = rng.integers(0, 2, BITS).astype(np.uint8)
        ideal = np.zeros(BITS)
        symbol = symbols(self.bits)
        for index, tap in enumerate(taps):
            ideal[index:] += tap * symbol[:BITS - index]
        noisy = np.rint(ideal + rng.normal(0.0, noise, BITS))
        self.samples = np.clip(noisy, -128, 127).astype(np.int64)

    def words(self):
        raw = (self.samples & 0xFF).astype(np.uint64).reshape(SECTOR_WORDS, 8)
        shifted = raw << (np.arange(8, dtype=np.uint64) * np.uint64(8))
        return [int(word) for word in np.bitwise_or.reduce(shifted, axis=1)]

    def matches(self, position, mask, sign):
        bits = flipped_bits(mask)
        if position + bits[-1] >= BITS:
            return False
        symbol = 2 * self.bits[[position + bit for bit in bits]].astype(int) - 1
        pattern = np.array([-1 if (sign >> bit) & 1 else 1 for bit in bits])
        product = symbol * pattern
        return bool(np.all(product == product[0]))

    def find(self, start, mask, sign, stop=None):
        # First position at or after start where the event fits the written bits
        stop = BITS if stop is None else stop
        for position in range(start, stop):
            if self.matches(position, mask, sign):
                return position
        raise ValueError("no place for the event")


class Failure:
    def __init__(self, sector, table, errors, config):
        self.sector = sector
        self.errors = list(errors)
        self.decisions = sector.bits.copy()
        flipped = np.zeros(BITS, dtype=np.uint8)
        for event, position in self.errors:
            for bit in flipped_bits(config.masks[event]):
                flipped[position + bit] ^= 1
        self.decisions ^= flipped
        self.flipped = flipped
        self.syndrome = table.syndrome(flipped)
        self.weight = int(self.syndrome.sum())

    def beats(self):
        return report_beats(self.sector.number, self.syndrome, self.decisions)
