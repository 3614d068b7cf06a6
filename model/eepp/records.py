# Candidate records
from dataclasses import dataclass

import numpy as np

from .code import BLOCK, CHECKS, SUB_BLOCKS
from .frontend import flipped_bits

EMPTY_POSITION = 0xFFFF
RECORDS = 1024


@dataclass
class Record:
    index: int
    context: int
    empty: bool = True
    position: int = EMPTY_POSITION
    event: int = 0
    mask: int = 0
    metric: int = 0
    delta: int = 0
    runs: tuple = ()
    syndrome_bits: tuple = ()
    single_only: bool = False
    checks: tuple = ()

    def flips(self):
        return [self.position + bit for bit in flipped_bits(self.mask)]

    def pack(self):
        value = (self.index << 104) | (self.context << 114)
        if self.empty:
            return value | EMPTY_POSITION
        value |= self.position | (self.event << 16) | (self.mask << 19)
        value |= (self.metric & 0xFFF) << 22
        value |= (self.delta & 0x1F) << 34
        for entry, (row, start) in enumerate(self.runs):
            value |= ((row << 8) | start) << (39 + 13 * entry)
        for place, bit in enumerate(self.syndrome_bits):
            value |= bit << (91 + place)
        value |= int(self.single_only) << 103
        return value


def record_place(index, context):
    return index % 8, 128 * context + index // 8


def unpack(value):
    fields = {
        "position": value & 0xFFFF,
        "event": (value >> 16) & 7,
        "mask": (value >> 19) & 7,
        "metric": ((value >> 22) & 0xFFF) - (((value >> 33) & 1) << 12),
        "delta": ((value >> 34) & 0x1F) - (((value >> 38) & 1) << 5),
        "runs": tuple((((value >> (39 + 13 * entry)) >> 8) & 0x1F, (value >> (39 + 13 * entry)) & 0xFF)
                      for entry in range(4)),
        "syndrome_bits": tuple((value >> (91 + place)) & 1 for place in range(12)),
        "single_only": bool((value >> 103) & 1),
        "index": (value >> 104) & 0x3FF,
        "context": (value >> 114) & 1,
        "zero": value >> 115,
    }
    return fields


def build_record(index, context, entry, table, syndrome, config):
    if entry is None:
        return Record(index=index, context=context)
    position, event, metric = entry
    mask = config.masks[event]
    column, offset = divmod(position, BLOCK)
    bits = flipped_bits(mask)
    runs = []
    syndrome_bits = []
    for place in range(4):
        row = int(table.rows[column, place])
        start = (offset + int(table.shifts[column, place])) % BLOCK
        runs.append((row, start))
        for bit in range(3):
            syndrome_bits.append(int(syndrome[BLOCK * row + (start + bit) % BLOCK]))

    # Count exact footprint
    checks = table.checks_of_bits([position + bit for bit in bits])
    delta = sum(1 - 2 * int(syndrome[check]) for check in checks)
    return Record(
        index=index, context=context, empty=False, position=position, event=event, mask=mask,
        metric=metric, delta=delta, runs=tuple(runs), syndrome_bits=tuple(syndrome_bits),
        single_only=offset + bits[-1] >= BLOCK, checks=tuple(checks))


def build_records(ranked, table, syndrome, config, context=0):
    records = []
    for index in range(RECORDS):
        rank_place, block = divmod(index, SUB_BLOCKS)
        records.append(build_record(index, context, ranked[block][rank_place], table, syndrome, config))
    return records


def footprint_bits(records):
    # Pack check sets
    sets = np.zeros((len(records) + 1, CHECKS), dtype=np.uint8)
    for record in records:
        if not record.empty:
            sets[record.index, list(record.checks)] = 1
    return pack_checks(sets)


def pack_checks(array):
    padded = np.zeros(array.shape[:-1] + (64 * 63,), dtype=np.uint8)
    padded[..., :CHECKS] = array
    return np.packbits(padded, axis=-1, bitorder="little").view(np.uint64)
