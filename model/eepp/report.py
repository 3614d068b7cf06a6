# Failure reports and flip lists
from dataclasses import dataclass, field

import numpy as np

from .code import BITS, CHECKS
from .frontend import front_end
from .records import build_records
from .search import LANES, search

REPORT_BEATS = 2557
SYNDROME_BEATS = 252
DECISION_BEATS = 2304
CORRECTED, BEST_EFFORT, EXPIRED, MALFORMED = 0, 1, 2, 3
PAD = 0xFFFF


def report_beats(sector, syndrome, decisions):
    beats = [sector & 0xFF]
    syndrome = np.asarray(syndrome, dtype=np.int64)
    decisions = np.asarray(decisions, dtype=np.int64)
    weights = 1 << np.arange(16)
    beats += [int(value) for value in syndrome.reshape(SYNDROME_BEATS, 16) @ weights]
    beats += [int(value) for value in decisions.reshape(DECISION_BEATS, 16) @ weights]
    return beats


def split_beats(beats):
    words = np.asarray(beats, dtype=np.int64)
    bits = (words[:, None] >> np.arange(16)) & 1
    syndrome = bits[1:1 + SYNDROME_BEATS].reshape(CHECKS).astype(np.uint8)
    decisions = bits[1 + SYNDROME_BEATS:].reshape(BITS).astype(np.uint8)
    return beats[0] & 0xFF, syndrome, decisions


def header(sector, status, flips=0, weight=0, combination_kind=0, no_gain=0):
    return ((sector & 0xFF) | (status << 8) | (flips << 10) | (weight << 14) | (combination_kind << 26)
            | (no_gain << 28))


def flip_beats(sector, status, positions=(), weight=0, combination_kind=0, no_gain=0):
    beats = [header(sector, status, len(positions), weight, combination_kind, no_gain)]
    padded = list(positions) + ([PAD] if len(positions) % 2 else [])
    for place in range(0, len(padded), 2):
        beats.append(padded[place] | (padded[place + 1] << 16))
    return beats


@dataclass
class Answer:
    sector: int
    status: int
    positions: tuple = ()
    weight: int = 0
    initial_weight: int = 0
    combination: tuple = ()
    zeros: int = 0
    tested: int = None
    searched: bool = False
    records: list = field(default_factory=list, repr=False)
    result: object = field(default=None, repr=False)

    @property
    def combination_kind(self):
        return len(self.combination)

    @property
    def no_gain(self):
        return int(self.status == BEST_EFFORT and self.weight >= self.initial_weight)

    def beats(self):
        # Send a no-gain list as its header alone, which the decoder's retry policy discards
        positions = () if self.no_gain else self.positions
        return flip_beats(self.sector, self.status, positions, self.weight, self.combination_kind, self.no_gain)


def answer(samples, beats, table, config, context=0, lanes=LANES):
    # Answer a held sector
    sector, syndrome, decisions = split_beats(beats)
    weight = int(np.count_nonzero(syndrome))
    if weight == 0:
        return Answer(sector=sector, status=CORRECTED)
    ranked = front_end(samples, decisions, config)
    records = build_records(ranked, table, syndrome, config, context)
    result = search(records, syndrome, config, lanes)
    positions = []
    for index in result.combination:
        positions += records[index].flips()
    return Answer(
        sector=sector, status=result.status, positions=tuple(positions), weight=result.weight,
        initial_weight=weight, combination=result.combination, zeros=result.zeros,
        tested=result.tested, searched=True, records=records, result=result)


def other_answer(sector, status):
    return Answer(sector=sector, status=status)
