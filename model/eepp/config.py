# Configuration registers and ring node
from dataclasses import dataclass, field, replace

ID = 0x00
TARGET = 0x01
EVENTS_LO = 0x02
EVENTS_HI = 0x03
ENERGY = 0x04
METRIC_SHIFT = 0x0C
THRESHOLDS = 0x0D
POOLS = 0x0E
SHIFT_ADDR = 0x10
SHIFT_DATA_LO = 0x11
SHIFT_DATA_HI = 0x12
STATUS = 0x18
REPORTS = 0x19
LAST_TESTED = 0x1A

ID_VALUE = 0x00EE0001

RESET_VALUES = {address: 0 for address in range(TARGET, POOLS + 1)}
RESET_VALUES[THRESHOLDS] = 0x00180001
RESET_VALUES[POOLS] = 0x003000C0
RESET_VALUES.update({SHIFT_ADDR: 0, SHIFT_DATA_LO: 0, SHIFT_DATA_HI: 0})

# Bits returned by reads
FIELD_MASKS = {
    ID: 0xFFFFFFFF,
    TARGET: 0x3FFFFFFF,
    EVENTS_LO: 0x00FFFFFF,
    EVENTS_HI: 0x00FFFFFF,
    METRIC_SHIFT: 0xF,
    THRESHOLDS: 0x0FFF0FFF,
    POOLS: 0x07FF07FF,
    SHIFT_ADDR: 0xFF,
    SHIFT_DATA_LO: 0xFFFFFFFF,
    SHIFT_DATA_HI: 0xFFFFF,
    STATUS: 0x7,
    REPORTS: 0xFFFF,
    LAST_TESTED: 0x1FFFF,
}
for _address in range(ENERGY, ENERGY + 8):
    FIELD_MASKS[_address] = 0x1FFFF

WRITABLE = set(range(TARGET, POOLS + 1)) | {SHIFT_ADDR, SHIFT_DATA_LO, SHIFT_DATA_HI}
COPIED = range(TARGET, POOLS + 1)

OP_WRITE, OP_READ, OP_WRITE_ACK, OP_READ_REPLY = 0, 1, 2, 3


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass(frozen=True)
class Config:
    taps: tuple = (0, 0, 0, 0, 0)
    masks: tuple = (0,) * 8
    signs: tuple = (0,) * 8
    energies: tuple = (0,) * 8
    metric_shift: int = 0
    pair_threshold: int = 1
    triple_threshold: int = 24
    pair_pool_raw: int = 192
    triple_pool_raw: int = 48

    @property
    def pair_pool(self):
        return min(max(self.pair_pool_raw, 2), 1024)

    @property
    def triple_pool(self):
        return min(max(self.triple_pool_raw, 3), 1024)

    def registers(self):
        values = {}
        values[TARGET] = sum((tap & 0x3F) << (6 * index) for index, tap in enumerate(self.taps))
        for address, first in ((EVENTS_LO, 0), (EVENTS_HI, 4)):
            values[address] = sum(
                ((self.masks[first + slot] & 7) | ((self.signs[first + slot] & 7) << 3)) << (6 * slot)
                for slot in range(4))
        for event in range(8):
            values[ENERGY + event] = self.energies[event] & 0x1FFFF
        values[METRIC_SHIFT] = self.metric_shift & 0xF
        values[THRESHOLDS] = (self.pair_threshold & 0xFFF) | ((self.triple_threshold & 0xFFF) << 16)
        values[POOLS] = (self.pair_pool_raw & 0x7FF) | ((self.triple_pool_raw & 0x7FF) << 16)
        return values

    @classmethod
    def from_registers(cls, values):
        taps = tuple(signed(values[TARGET] >> (6 * index), 6) for index in range(5))
        masks, signs = [], []
        for address in (EVENTS_LO, EVENTS_HI):
            for slot in range(4):
                field_value = (values[address] >> (6 * slot)) & 0x3F
                masks.append(field_value & 7)
                signs.append(field_value >> 3)
        return cls(
            taps=taps,
            masks=tuple(masks),
            signs=tuple(signs),
            energies=tuple(values[ENERGY + event] & 0x1FFFF for event in range(8)),
            metric_shift=values[METRIC_SHIFT] & 0xF,
            pair_threshold=values[THRESHOLDS] & 0xFFF,
            triple_threshold=(values[THRESHOLDS] >> 16) & 0xFFF,
            pair_pool_raw=values[POOLS] & 0x7FF,
            triple_pool_raw=(values[POOLS] >> 16) & 0x7FF,
        )

    def but(self, **changes):
        return replace(self, **changes)


RESET_CONFIG = Config.from_registers(RESET_VALUES)


def frame_bytes(op, hop, address, data):
    data &= 0xFFFFFFFF
    result = [0x80 | (op << 5) | (hop & 0x1F), address & 0x7F]
    result += [(data >> (7 * index)) & 0x7F for index in range(5)]
    return result


def frame_fields(frame):
    head = frame[0]
    data = sum((frame[2 + index] & 0x7F) << (7 * index) for index in range(5)) & 0xFFFFFFFF
    return (head >> 5) & 3, head & 0x1F, frame[1] & 0x7F, data


@dataclass
class RingNode:
    # Step once per ring_clk cycle
    registers: dict = field(default_factory=lambda: dict(RESET_VALUES))
    status: int = 0
    reports: int = 0
    last_tested: int = 0
    delay: list = field(default_factory=lambda: [0, 0])
    frame: list = None
    reply_value: int = 0
    applied: list = field(default_factory=list)
    table_busy: bool = False
    table_writes: list = field(default_factory=list)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status
        if address == REPORTS:
            return self.reports
        if address == LAST_TESTED:
            return self.last_tested
        if address in RESET_VALUES:
            return self.registers[address] & FIELD_MASKS[address]
        return 0

    def _table_write(self):
        # Store the word and advance the address, or drop it while the last one is open
        if self.table_busy:
            self.status |= 4
            return
        word = self.registers[SHIFT_DATA_LO] | ((self.registers[SHIFT_DATA_HI] & 0xFFFFF) << 32)
        column = self.registers[SHIFT_ADDR] & 0xFF
        self.table_writes.append((column, word))
        self.registers[SHIFT_ADDR] = (column + 1) & 0xFF

    def step(self, byte_in):
        output = self._transform(byte_in & 0xFF)
        self.delay.append(output)
        return self.delay.pop(0)

    def _transform(self, byte):
        if byte & 0x80:
            self.frame = [byte]
            op, hop = (byte >> 5) & 3, byte & 0x1F
            if op in (OP_WRITE, OP_READ) and hop > 0:
                return 0x80 | (op << 5) | (hop - 1)
            if op in (OP_WRITE, OP_READ):
                return 0x80 | ((op + 2) << 5)
            return byte
        if self.frame is None:
            return 0
        self.frame.append(byte)
        op, hop = (self.frame[0] >> 5) & 3, self.frame[0] & 0x1F
        place = len(self.frame) - 1
        if place == 1:
            self.reply_value = self.read(byte & 0x7F)
        if op == OP_READ and hop == 0 and place >= 2:
            byte = (self.reply_value >> (7 * (place - 2))) & 0x7F
        if place == 6:
            if op == OP_WRITE and hop == 0:
                _, _, address, data = frame_fields(self.frame)
                if address in WRITABLE:
                    self.registers[address] = data
                    self.applied.append((address, data))
                if address == SHIFT_DATA_HI:
                    self._table_write()
            self.frame = None
        return byte
