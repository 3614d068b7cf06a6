# Quasi-cyclic code
import numpy as np

BLOCK = 144
COLUMNS = 256
BLOCK_ROWS = 28
BITS = BLOCK * COLUMNS
CHECKS = BLOCK * BLOCK_ROWS
SUB_BLOCK = 576
SUB_BLOCKS = BITS // SUB_BLOCK


class ShiftTable:
    def __init__(self, rows, shifts):
        self.rows = np.asarray(rows, dtype=np.int64).reshape(COLUMNS, 4)
        self.shifts = np.asarray(shifts, dtype=np.int64).reshape(COLUMNS, 4)
        self.bit_checks = self._bit_checks()

    def _bit_checks(self):
        positions = np.arange(BITS)
        column = positions // BLOCK
        offset = positions % BLOCK
        rows = self.rows[column]
        shifts = self.shifts[column]
        return BLOCK * rows + (offset[:, None] + shifts) % BLOCK

    def word(self, column):
        value = 0
        for entry in range(4):
            field = (int(self.rows[column, entry]) << 8) | int(self.shifts[column, entry])
            value |= field << (13 * entry)
        return value

    @classmethod
    def from_words(cls, words):
        rows = np.zeros((COLUMNS, 4), dtype=np.int64)
        shifts = np.zeros((COLUMNS, 4), dtype=np.int64)
        for column, value in enumerate(words):
            for entry in range(4):
                field = (value >> (13 * entry)) & 0x1FFF
                rows[column, entry] = field >> 8
                shifts[column, entry] = field & 0xFF
        return cls(rows, shifts)

    def words(self):
        return [self.word(column) for column in range(COLUMNS)]

    def check(self, column, entry, offset):
        return BLOCK * int(self.rows[column, entry]) + (offset + int(self.shifts[column, entry])) % BLOCK

    def syndrome(self, error_bits):
        # Count check parity
        positions = np.flatnonzero(np.asarray(error_bits))
        counts = np.bincount(self.bit_checks[positions].ravel(), minlength=CHECKS)
        return (counts & 1).astype(np.uint8)

    def checks_of_bits(self, positions):
        # Keep checks touched oddly
        counts = {}
        for position in positions:
            for check in self.bit_checks[position]:
                counts[int(check)] = counts.get(int(check), 0) + 1
        return sorted(check for check, count in counts.items() if count & 1)
