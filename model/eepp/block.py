# Timed model of the block over one run
from dataclasses import dataclass, field

import numpy as np

from . import config as regs
from .code import COLUMNS, ShiftTable
from .config import Config, RESET_VALUES
from .report import EXPIRED, MALFORMED, REPORT_BEATS, SYNDROME_BEATS, Answer, answer, other_answer
from .scenario import SECTOR_WORDS
from .search import LANES
from .timing import RESULT_DELAY, SEARCH_LIMIT, lane_schedule

# Ring frames are paced one slot apart, which is just over 13 ring_clk cycles, so that the
# bench can finish every frame and its reply inside the slot and the configuration times are known.
# Every race keeps MARGIN cycles, the correlator may lose up to STALL cycles to bank conflicts
# while its slot is refilled, and a clk reset is followed by up to RELOAD cycles of configuration reload.
# The record builder finishes FRONT_DRAIN cycles after the last decision beat and writes its
# records from BUILDER_WRITES cycles after the header on.
CLOCK_PERIOD = 0.709
RING_PERIOD = 10.0 / CLOCK_PERIOD
FRAME_SLOT = 185
MARGIN = 400
STALL = 150
RELOAD = 350
FRONT_DRAIN = (70, 130)
BUILDER_WRITES = 300
LATENCY_LIMIT = 11000

# A search starts two cycles after the record builder finishes and ends END_DRAIN cycles after
# its last lane read, or STOP_DRAIN cycles after the stop. Each record write of the next report
# can delay it by up to WRITE_DELAY cycles, because it takes a lane's turn at a bank and the
# lane waits a whole rotation for the next one. The time limit stops the lanes in cycle
# SEARCH_LIMIT, so no search lasts longer than LONGEST_SEARCH.
SEARCH_START = 2
END_DRAIN = 14
STOP_DRAIN = 13
LONGEST_SEARCH = SEARCH_LIMIT + STOP_DRAIN
RECORD_WRITES = 1024
WRITE_SPACING = 4.4
WRITE_DELAY = 1.1

# Decoder beats offered within DUE_GUARD cycles of a clk reset are not required to be taken at once
DUE_GUARD = 8


class Ambiguous(Exception):
    pass


@dataclass
class DetWord:
    at: int
    first: int
    last: int
    sector: int
    data: int


@dataclass
class DecBeat:
    at: int
    first: int
    last: int
    data: int
    due: int = 0


@dataclass
class Frame:
    at: int
    op: int
    hop: int
    address: int
    data: int = 0
    mask: int = 0


@dataclass
class Reset:
    at: int
    which: int
    length: int


@dataclass
class Inputs:
    det: list = field(default_factory=list)
    dec: list = field(default_factory=list)
    ring: list = field(default_factory=list)
    rst: list = field(default_factory=list)
    ready: list = field(default_factory=list)


@dataclass
class SectorTrace:
    number: int
    slot: int
    start: int
    times: list
    words: list
    held: int = None
    ended: int = None

    def samples(self):
        words = np.array(self.words, dtype=np.uint64)
        raw = (words[:, None] >> (np.arange(8, dtype=np.uint64) * np.uint64(8))) & np.uint64(0xFF)
        values = raw.astype(np.int64).reshape(-1)
        return np.where(values > 127, values - 256, values)


@dataclass
class Report:
    number: int
    sector: int
    first_beat: int
    header: tuple = None
    end: tuple = None
    kind: str = "normal"
    beats: list = field(default_factory=list)
    decision_times: list = field(default_factory=list)
    trace: SectorTrace = None
    config: Config = None
    answer: Answer = None
    front_done: tuple = None
    builder: tuple = None
    search: tuple = None
    search_end: tuple = None
    ready_at: tuple = None
    sent: tuple = None
    lost: bool = False
    busy: tuple = None
    front_span: tuple = None
    lag: int = 0
    bound: int = None
    limited: bool = False
    cutting: bool = False
    wait: tuple = None
    refill: list = None
    abort_seen: bool = False

    @property
    def latency(self):
        # Take the tighter of the absolute and the relative bound
        latest = self.sent[1] - self.header[0]
        return latest if self.bound is None else min(latest, self.bound)


def span(low, high):
    return (int(low), int(high))


def search_bounds(result, lanes=LANES):
    # Bound the search from its start to its result, over every phase of the bank rotation
    if result.timing is not None:
        return result.timing
    ends = []
    for phase in range(8):
        timing = lane_schedule(result.jobs, phase, result.zero_place, lanes)
        if timing.zero_issue is not None:
            ends.append(timing.zero_issue + RESULT_DELAY + 1 + STOP_DRAIN)
        else:
            ends.append(timing.last_issue + END_DRAIN)
    low = min(ends)
    high = max(ends)
    if result.zeros > 1:
        low = min(low, 20)
    result.timing = (low, high)
    return result.timing


class Block:
    def __init__(self, inputs, lanes=LANES):
        self.inputs = inputs
        self.lanes = lanes
        self.clock_resets = sorted(
            (reset.at, reset.at + reset.length) for reset in inputs.rst if reset.which & 1)
        self.ring_resets = sorted(
            (reset.at, reset.at + int(np.ceil(reset.length * RING_PERIOD))) for reset in inputs.rst
            if reset.which & 2)
        self.ready_changes = sorted(inputs.ready)

    def run(self):
        self.run_ring()
        traces = [self.run_ingest(False), self.run_ingest(True)]
        reports = self.run_decoder(traces)
        self.finish(reports)
        return reports

    # Replay ring frames
    def run_ring(self):
        values = dict(RESET_VALUES)
        self.staging = [(0, RELOAD, dict(values))]
        self.table_requests = []
        self.ring_writes = []
        self.reads = []
        self.value_changes = []
        reset_index = 0
        free = 0
        delay = 0
        base = 0
        for number, frame in enumerate(self.inputs.ring):
            # Start after cut bytes
            if frame.at < free and delay == 0:
                raise Ambiguous(f"ring frame {number} at {frame.at} starts inside the slot before it")
            start = frame.at + delay
            free = start + FRAME_SLOT
            delay = int(np.ceil((frame.hop + 1) * RING_PERIOD)) if frame.op == 3 else 0
            for reset_start, reset_end in self.ring_resets:
                if reset_start - 13 * RING_PERIOD < start < reset_end + 4 * RING_PERIOD:
                    raise Ambiguous(f"ring frame {number} meets the ring reset at {reset_start}")
            while reset_index < len(self.ring_resets) and self.ring_resets[reset_index][0] < start:
                values = dict(RESET_VALUES)
                self.value_changes.append((self.ring_resets[reset_index][0], dict(values)))
                reset_index += 1
                base += 1
            done = span(start + 6 * RING_PERIOD, start + 12 * RING_PERIOD)
            if frame.op == 0 and frame.hop == 0:
                if frame.address in values:
                    values[frame.address] = frame.data
                    self.value_changes.append((done[1], dict(values)))
                if frame.address in regs.COPIED:
                    copy = {address: values[address] for address in regs.COPIED}
                    self.staging.append((done[0], done[1] + int(30 * RING_PERIOD), copy))
                    self.ring_writes.append(done)
                if frame.address == regs.SHIFT_ADDR:
                    base += 1

                # Leave the column open until earlier drops are known
                if frame.address == regs.SHIFT_DATA_HI:
                    word = (values[regs.SHIFT_DATA_LO] & 0xFFFFFFFF) | ((values[regs.SHIFT_DATA_HI] & 0xFFFFF) << 32)
                    self.table_requests.append(
                        {"request": done, "base": base, "start": values[regs.SHIFT_ADDR] & 0xFF, "word": word,
                         "frame": number})
            if frame.op == 1:
                sample = span(start + RING_PERIOD, start + 4 * RING_PERIOD)
                self.reads.append((number, frame, sample, dict(values), base))
        while reset_index < len(self.ring_resets):
            self.value_changes.append((self.ring_resets[reset_index][0], dict(RESET_VALUES)))
            reset_index += 1

        # Reload after clk resets
        for start, end in self.clock_resets:
            copy = self.ring_copy(end - MARGIN, end + RELOAD + MARGIN)
            self.staging.append((end, end + RELOAD, copy))
        self.staging.sort(key=lambda item: item[1])

    def ring_copy(self, low, high):
        value = dict(RESET_VALUES)
        for time, values in self.value_changes:
            if time < low:
                value = values
            elif time <= high:
                raise Ambiguous(f"ring registers change near the reload at {low + MARGIN}")
        return {address: value[address] for address in regs.COPIED}

    # Track sectors and slots
    def word_time(self, word, taken):
        time = max(word.at, taken + 1)
        for start, end in self.clock_resets:
            if start - 3 <= time <= start + 1 and (word.first or word.last):
                raise Ambiguous(f"detector word at {time} meets the reset at {start}")
            if start < time < end + 3:
                time = end + 3
        return time

    def run_ingest(self, reuse_bad_slot):
        traces = []
        current = None
        last_slot = 1
        reset_index = 0
        taken = -1

        def reset(time):
            nonlocal current, last_slot
            for trace in traces:
                if trace.ended is None:
                    trace.ended = time
            current = None
            last_slot = 1

        def end_badly(trace, time):
            nonlocal last_slot
            trace.ended = time
            if reuse_bad_slot:
                last_slot = 1 - trace.slot

        for word in self.inputs.det:
            time = self.word_time(word, taken)
            while reset_index < len(self.clock_resets) and self.clock_resets[reset_index][0] < time:
                reset(self.clock_resets[reset_index][0])
                reset_index += 1
            taken = time
            if word.first:
                if current is not None:
                    end_badly(current, time)
                slot = 1 - last_slot
                for trace in traces:
                    if trace.slot == slot and trace.ended is None:
                        trace.ended = time
                current = SectorTrace(word.sector, slot, time, [], [])
                traces.append(current)
                last_slot = slot
            if current is None:
                continue
            if word.sector != current.number:
                raise Ambiguous("sector number changes inside a sector")
            current.times.append(time)
            current.words.append(word.data)
            if word.last:
                if len(current.words) == SECTOR_WORDS:
                    current.held = time
                else:
                    end_badly(current, time)
                current = None
            elif len(current.words) >= SECTOR_WORDS:
                raise Ambiguous("sector longer than a slot")
        for start, end in self.clock_resets[reset_index:]:
            reset(start)
        for trace in traces:
            if trace.held is None and trace.ended is None:
                trace.ended = trace.times[-1]
        return traces

    def lookup(self, traces, number, window):
        low, high = window[0] - MARGIN, window[1] + MARGIN
        holders = []
        for trace in traces:
            if trace.number != number or trace.held is None:
                continue
            end = trace.ended if trace.ended is not None else 1 << 40
            if trace.held <= low and end >= high:
                holders.append(trace)
            elif trace.held <= high and end >= low:
                raise Ambiguous(f"sector {number:#04x} held or not across the header at {window}")
        if len(holders) > 1:
            raise Ambiguous(f"sector {number:#04x} held twice")
        return holders[0] if holders else None

    def overwrite(self, traces, report):
        # Compare ingest and correlator
        held = [trace for trace in traces if trace.number == report.trace.number and trace.held == report.trace.held]
        if not held:
            raise Ambiguous("sector trace differs between slot readings")
        trace = held[0]
        later = [item for item in traces if item.slot == trace.slot and item.start > trace.held]
        if not later:
            return False
        following = later[0]
        times = np.full(SECTOR_WORDS, 1 << 40, dtype=np.int64)
        times[:len(following.times)] = following.times
        words = np.arange(SECTOR_WORDS) // 2
        decisions = np.array(report.decision_times + [(1 << 40, 1 << 40)] * (SECTOR_WORDS // 2))
        earliest = decisions[words, 0]
        latest = decisions[words, 1] + 8
        if np.any(times < earliest - MARGIN):
            return True
        if np.all(times > latest + MARGIN):
            return False
        raise Ambiguous(f"report {report.number} races the ingest of sector {following.number:#04x}")

    # Find configuration and table
    def staging_value(self, low, high):
        value = None
        for start, end, copy in self.staging:
            if end < low:
                value = copy
            elif start <= high and copy != value:
                raise Ambiguous(f"configuration copy between {start} and {end} meets a header near {low + MARGIN}")
        return value

    def config_for(self, report, previous):
        low, high = report.header
        reset_end = max([end for start, end in self.clock_resets if start <= low] + [0])
        busy = [item.busy for item in previous if item.busy is not None and item.header[0] >= reset_end]
        start = low
        while True:
            overlapping = [item for item in busy if item[1] >= start - MARGIN and item[0] < start]
            if not overlapping:
                break
            start = min(item[0] for item in overlapping)
        return Config.from_registers(self.staging_value(start - MARGIN, high + 2))

    def resolve_table(self, reports, limit=1 << 40):
        builders = [item.builder for item in reports if item.builder is not None]
        pending = None
        advanced = {}
        for request in self.table_requests:
            low, high = request["request"]
            if low >= limit:
                break
            request["dropped"] = False
            step = advanced.get(request["base"], 0)
            request["column"] = (request["start"] + step) & 0xFF
            if pending is not None:
                for reset_start, reset_end in self.ring_resets:
                    if pending[0] - MARGIN <= reset_end and reset_start <= pending[1] + MARGIN:
                        raise Ambiguous(f"ring reset at {reset_start} meets a table write")
                if high < pending[0]:
                    request["dropped"] = True
                    continue
                if low <= pending[1]:
                    raise Ambiguous(f"table write request at {low} near the end of the one before")
            advanced[request["base"]] = step + 1
            performed = (low, high)
            for start_low, start_high, done_low, done_high in builders:
                if start_low - MARGIN <= high and low <= start_high + MARGIN:
                    raise Ambiguous(f"table write request at {low} near a builder start")
                if start_high < low <= done_high:
                    performed = (max(low, done_low), max(high, done_high) + 40)
            request["performed"] = performed
            pending = (performed[0] + int(2 * RING_PERIOD), performed[1] + int(16 * RING_PERIOD))

    def table_for(self, report, previous):
        low, high = report.header
        self.resolve_table(previous, low - MARGIN)
        words = {}
        for request in self.table_requests:
            if request["request"][0] > high + MARGIN:
                continue
            if request["request"][1] >= low - MARGIN:
                raise Ambiguous(f"table write near the header of report {report.number}")
            if request["dropped"]:
                continue
            if request["performed"][1] >= low - MARGIN:
                raise Ambiguous(f"table write performed near the header of report {report.number}")
            words[request["column"]] = request["word"]
        if len(words) < COLUMNS:
            missing = sorted(set(range(COLUMNS)) - set(words))
            raise Ambiguous(f"shift table lacks columns {missing[:8]} at report {report.number}")
        return ShiftTable.from_words([words[column] for column in range(COLUMNS)])

    # Parse decoder transfers
    def run_decoder(self, traces):
        reports = []
        current = None
        taken = (-1, -1)
        previous_beat = None
        reset_index = 0
        reset_end = 0
        config_ready = (3, RELOAD)
        self.due = [0] * len(self.inputs.dec)
        for index, beat in enumerate(self.inputs.dec):
            offer = (max(beat.at, taken[0] + 1), max(beat.at, taken[1] + 1))
            near_reset = any(start - DUE_GUARD <= offer[1] and offer[0] <= end + DUE_GUARD
                             for start, end in self.clock_resets)

            # Apply clk resets first
            while reset_index < len(self.clock_resets) and self.clock_resets[reset_index][0] <= offer[1] + 2:
                start, end = self.clock_resets[reset_index]
                if offer[0] < start and (beat.first or beat.last):
                    raise Ambiguous(f"decoder beat {index} meets the reset at {start}")
                if previous_beat is not None and taken[1] >= start and (previous_beat.first or previous_beat.last):
                    raise Ambiguous(f"decoder beat {index - 1} meets the reset at {start}")
                if current is not None:
                    current.lost = True
                    current.kind = "lost"
                    current = None
                self.apply_clock_reset(start, reports)
                reset_end = end
                config_ready = (end + 3, end + RELOAD)
                offer = (max(offer[0], config_ready[0]), max(offer[1], config_ready[1]))
                reset_index += 1
            previous_beat = beat

            # Drop beats outside transfers
            if current is None and not beat.first:
                taken = (offer[0], offer[1] + 1)
                continue

            # Take a header. One that cuts a report is taken like the next beat of that report,
            # and its first syndrome beat waits for the conditions a header normally waits for.
            if beat.first:
                cutting = current is not None
                if cutting:
                    header = self.next_beat(current, offer, taken, traces)
                    self.end_transfer(current, header, reports, traces, malformed=True)
                    current = None
                current = Report(number=len(reports), sector=beat.data & 0xFF, first_beat=index, cutting=cutting)
                earlier = [item for item in reports if not item.lost and item.header[0] >= reset_end]
                condition = list(config_ready)
                if earlier:
                    condition[0] = max(condition[0], earlier[-1].front_done[0])
                    condition[1] = max(condition[1], earlier[-1].front_done[1])
                if len(earlier) >= 2:
                    condition[0] = max(condition[0], earlier[-2].sent[0])
                    condition[1] = max(condition[1], earlier[-2].sent[1])
                if cutting:
                    taken = header
                    current.wait = span(condition[0], condition[1] + 2)
                    current.header = span(header[0], max(header[1], current.wait[1] - 1))
                else:
                    current.header = span(max(offer[0], condition[0]), max(offer[1], condition[1]) + 2)
                    taken = current.header
                held = [self.lookup(trace_list, current.sector, current.header) for trace_list in traces]
                if (held[0] is None) != (held[1] is None) or (
                        held[0] is not None and held[0].start != held[1].start):
                    raise Ambiguous(f"report {current.number} depends on the slot of a bad sector")
                current.trace = held[0]
                if current.trace is None:
                    current.kind = "expired"
                else:
                    current.refill = self.refill_times(traces, current)
                current.beats.append(beat.data)
                reports.append(current)
                if beat.last:
                    self.end_transfer(current, taken, reports, traces, malformed=True)
                    current = None
                continue

            # Take the first syndrome beat of a cutting header once the block is free, and count
            # the report's latency from it
            place = len(current.beats)
            if place == 1 and current.cutting:
                taken = span(max(offer[0], current.wait[0]), max(offer[1], current.wait[1]))
                current.header = span(taken[0] - 1, taken[1] - 1)
                current.beats.append(beat.data)
                if beat.last:
                    self.end_transfer(current, taken, reports, traces, malformed=True)
                    current = None
                continue

            # Take syndrome and decisions
            due = self.beat_due(current, place, offer, taken)
            if due:
                taken = offer
            else:
                taken = self.next_beat(current, offer, taken, traces)
            if SYNDROME_BEATS < place < REPORT_BEATS:
                current.decision_times.append(taken)
            self.due[index] = int(due and not near_reset)
            current.beats.append(beat.data)
            if beat.last:
                self.end_transfer(current, taken, reports, traces, malformed=len(current.beats) != REPORT_BEATS)
                current = None
        if current is not None:
            current.lost = True
            current.kind = "unfinished"
        return reports

    def beat_due(self, report, place, offer, taken):
        # Beats that the block must take in the first cycle they are offered
        if place <= SYNDROME_BEATS or report.kind == "expired" or place >= REPORT_BEATS:
            return True
        if not any(report.beats[1:1 + SYNDROME_BEATS]):
            return False

        # An abort is certain once the refill has written the first word of this beat well before the
        # beat can be taken, and from then on the remaining beats are only counted
        if report.refill is not None and not report.abort_seen:
            word = 2 * (place - SYNDROME_BEATS - 1)
            earliest = max(offer[0], taken[0] + (1 if place == SYNDROME_BEATS + 1 else 2))
            report.abort_seen = word < len(report.refill) and report.refill[word] + MARGIN < earliest
        return report.abort_seen

    def next_beat(self, report, offer, taken, traces):
        # Time a beat that the block may hold back
        place = len(report.beats)
        if place <= SYNDROME_BEATS or report.kind == "expired":
            return offer
        if place < REPORT_BEATS and report.kind == "normal" and any(report.beats[1:1 + SYNDROME_BEATS]):
            first = place == SYNDROME_BEATS + 1
            refilled = self.refilled(traces, report)
            stall = STALL if first and refilled else 0

            # Allow for an abort that has begun but is not yet certain
            low = 1 if first or (refilled and report.refill is not None
                                 and report.refill[0] - MARGIN <= offer[1]) else 2
            return (max(offer[0], taken[0] + low), max(offer[1], taken[1] + (1 if first else 2)) + stall)
        return (max(offer[0], taken[0] + 1), max(offer[1], taken[1] + 2))

    def refill_times(self, traces, report):
        # Word times of the sector that next fills the report's slot, when both slot readings agree
        found = []
        for trace_list in traces:
            held = [trace for trace in trace_list if trace.number == report.trace.number
                    and trace.held == report.trace.held]
            later = [trace for trace in trace_list if held and trace.slot == held[0].slot and trace.start > held[0].held]
            found.append(later[0].times if later else None)
        return found[0] if found[0] == found[1] else None

    def refilled(self, traces, report):
        # Look for a new sector in the slot before the correlation can have ended
        latest = report.header[1] + REPORT_BEATS * 2 + STALL + MARGIN
        for trace_list in traces:
            for trace in trace_list:
                if trace.slot == report.trace.slot and report.trace.start < trace.start <= latest:
                    return True
        return False

    def next_header(self, report):
        for beat in self.inputs.dec[report.first_beat + 1:]:
            if beat.first:
                return beat.at
        return None

    def end_transfer(self, report, taken, reports, traces, malformed):
        report.end = taken
        if malformed:
            report.kind = "malformed"
        self.close(report, reports, traces)

    def apply_clock_reset(self, start, reports):
        for report in reports:
            if report.lost or report.header[0] > start:
                continue
            if report.sent[1] < start - MARGIN:
                continue
            if report.header[1] < start and report.sent[0] > start + MARGIN:
                report.lost = True
                report.kind = "lost"
                continue
            raise Ambiguous(f"report {report.number} answered or lost across the reset at {start}")

    def close(self, report, reports, traces):
        # Answer an ended transfer
        previous = [item for item in reports if item is not report and not item.lost]
        report.front_done = (report.end[0] + 1, report.end[1] + 2)

        # A report without unsatisfied checks never enters the front end
        if report.kind == "normal" and not any(report.beats[1:1 + SYNDROME_BEATS]):
            report.config = self.config_for(report, previous)
            report.answer = answer(None, report.beats, None, report.config)
            report.search_end = report.end
            report.busy = (report.header[0], report.front_done[1])
            report.ready_at = (report.search_end[0] + 1, report.search_end[1] + 20)
            self.send(report, previous)
            return

        if report.kind == "normal":
            aborted = [self.overwrite(trace_list, report) for trace_list in traces]
            if aborted[0] != aborted[1]:
                raise Ambiguous(f"report {report.number} overwrite depends on the slot of a bad sector")
            if aborted[0]:
                report.kind = "aborted"
                report.end = (max(report.header[0] + len(report.beats) - 1, self.inputs.dec[
                    report.first_beat + len(report.beats) - 1].at), report.end[1])
        report.config = self.config_for(report, previous)
        if report.trace is not None:
            report.builder = (report.header[0], report.header[1] + 400,
                              report.end[0] + FRONT_DRAIN[0], report.end[1] + FRONT_DRAIN[1])
        if report.kind == "normal":
            table = self.table_for(report, previous)
            reset_start = max([start for start, end in self.clock_resets if start <= report.header[0]] + [0])
            context = len([item for item in reports
                           if item.number < report.number and item.header[0] > reset_start]) % 2
            report.answer = answer(report.trace.samples(), report.beats, table, report.config, context, self.lanes)
            report.front_done = (report.end[0] + FRONT_DRAIN[0], report.end[1] + FRONT_DRAIN[1])
            report.front_span = self.front_span(report, traces)
            if report.answer.searched:
                self.time_search(report, previous)
            else:
                report.search_end = report.front_done
            report.busy = (report.header[0], report.search_end[1])
        else:
            if report.trace is not None:
                report.front_done = (report.end[0] + 1, report.end[1] + FRONT_DRAIN[1])
            status = {"expired": EXPIRED, "aborted": EXPIRED, "malformed": MALFORMED}[report.kind]
            report.answer = other_answer(report.sector, status)
            report.search_end = report.end
            report.busy = (report.header[0], report.front_done[1])
        report.ready_at = (report.search_end[0] + 1, report.search_end[1] + 20)
        self.send(report, previous)
        if report.front_span is not None:
            count = len(report.answer.beats())
            held = sum(1 for time in range(report.header[0], report.sent[1] + 1) if not self.ready_level(time))
            report.bound = report.front_span[1] + report.lag + 20 + count + held

    def front_span(self, report, traces):
        # Bound the time from the header to the record builder's end, relative to the header
        beats = self.inputs.dec[report.first_beat:report.first_beat + len(report.beats)]
        nominal = [place if place <= SYNDROME_BEATS else 2 * place - SYNDROME_BEATS - 1
                   for place in range(len(beats))]
        stall = STALL if self.refilled(traces, report) else 0
        if all(beat.at <= report.header[0] + offset for beat, offset in zip(beats, nominal)):
            return nominal[-1] + FRONT_DRAIN[0], nominal[-1] + stall + FRONT_DRAIN[1] + 2
        return report.end[0] - report.header[1] + FRONT_DRAIN[0], report.end[1] - report.header[0] + FRONT_DRAIN[1]

    def time_search(self, report, previous):
        result = report.answer.result
        searches = [item for item in previous if item.answer.searched]
        start = list(report.front_done)
        if searches:
            start[0] = max(start[0], searches[-1].search_end[0])
            start[1] = max(start[1], searches[-1].search_end[1])
        start = [start[0] + SEARCH_START, start[1] + SEARCH_START]
        length = search_bounds(result, self.lanes)
        report.search = tuple(start)
        report.search_end = (start[0] + length[0], start[1] + length[1])

        # Allow for the next report's record writes
        following = self.next_header(report)
        delay = 0
        if following is not None:
            for _ in range(3):
                overlap = report.search_end[1] - max(following + BUILDER_WRITES, start[0])
                writes = min(RECORD_WRITES, max(0, overlap / WRITE_SPACING))
                delay = int(WRITE_DELAY * writes)
                report.search_end = (report.search_end[0], start[1] + length[1] + delay)

        # Stop at the time limit. A search that may reach it tests only the combinations issued
        # before it, which depends on the writes, so its answer is certain only when the best
        # combination of the whole window is a single, since every single is tested first.
        longest = length[1] + delay
        if longest >= SEARCH_LIMIT:
            report.limited = True
            longest = LONGEST_SEARCH
            report.search_end = (min(report.search_end[0], start[0] + longest), start[1] + longest)
            if result.valid and len(result.combination) > 1:
                raise Ambiguous(f"report {report.number} may reach the search time limit, and its best "
                                f"combination {result.combination} is not a single")

        # Bound the wait for the search before from this front end, which began after that one's
        wait = 0
        if searches and searches[-1].search_end[1] >= report.front_done[0]:
            wait = max(0, searches[-1].lag - report.front_span[0])
        report.lag = wait + SEARCH_START + longest

    def send(self, report, previous):
        # Send after the previous list
        answered = [item for item in previous if item.sent is not None]
        low, high = report.ready_at
        if answered:
            low = max(low, answered[-1].sent[0] + 1)
            high = max(high, answered[-1].sent[1] + 1)
        count = len(report.answer.beats())
        report.sent = (self.ready_beats(low, count), self.ready_beats(high, count))

    def ready_level(self, time):
        level = 1
        for at, value in self.ready_changes:
            if at <= time:
                level = value
            else:
                break
        return level

    def ready_beats(self, time, count):
        last = time
        for _ in range(count):
            while not self.ready_level(time):
                later = [at for at, value in self.ready_changes if at > time and value]
                if not later:
                    raise Ambiguous("dec_out_ready never returns high")
                time = later[0]
            last = time
            time += 1
        return last

    def finish(self, reports):
        for start, end in self.clock_resets:
            if start > max([beat.at for beat in self.inputs.dec] + [0]):
                self.apply_clock_reset(start, reports)
        self.resolve_table(reports)
        for report in reports:
            if not report.lost and report.latency > LATENCY_LIMIT:
                raise Ambiguous(f"report {report.number} may take {report.latency} cycles")
        self.read_values = {}
        for number, frame, sample, values, base in self.reads:
            self.read_values[number] = self.read_value(frame.address, sample, values, reports, number, base)

    # Read registers with uncertain bits
    def read_value(self, address, sample, values, reports, number, base):
        if address == regs.ID:
            return regs.ID_VALUE, 0
        if address == regs.SHIFT_ADDR:
            return self.shift_address(values[address], number, base), 0
        if address == regs.POOLS:
            unknown = 0
            if not 2 <= (values[address] & 0x7FF) <= 1024:
                unknown |= 0x7FF
            if not 3 <= ((values[address] >> 16) & 0x7FF) <= 1024:
                unknown |= 0x7FF << 16
            return values[address] & regs.FIELD_MASKS[address], unknown
        if address in RESET_VALUES:
            return values[address] & regs.FIELD_MASKS[address], 0
        if address == regs.STATUS:
            return self.status_value(sample)
        if address == regs.REPORTS:
            return self.counter(sample, reports, "reports")
        if address == regs.LAST_TESTED:
            return self.counter(sample, reports, "tested")
        return 0, 0

    def shift_address(self, written, number, base):
        # Advance over table writes that were taken
        taken = [request for request in self.table_requests
                 if request["base"] == base and request["frame"] < number and not request["dropped"]]
        return (written + len(taken)) & 0xFF

    def status_value(self, sample):
        low, high = sample
        window = int(20 * RING_PERIOD)
        value = 0
        unknown = 0
        ring_start = max([start for start, end in self.ring_resets if start <= high] + [0])
        for done in self.ring_writes:
            if done[0] - window <= high and low <= done[1] + window:
                unknown |= 1
        for start, end in self.clock_resets:
            if start - window <= high and low <= end + RELOAD + window:
                unknown |= 1
        for request in self.table_requests:
            if request["request"][0] > high:
                continue
            if request["dropped"]:
                if ring_start < request["request"][0] and request["request"][1] < low:
                    value |= 4
                elif low <= request["request"][1]:
                    unknown |= 4
                continue
            if request["request"][1] < low and high < request["performed"][0]:
                value |= 2
            elif low <= request["performed"][1] + window:
                unknown |= 2
        return value, unknown

    def counter(self, sample, reports, kind):
        low, high = sample
        window = int(40 * RING_PERIOD)

        # A ring reset clears both counters until the clk side sends its next change
        ring = [item for item in self.ring_resets if item[0] <= high]
        if ring:
            ring_start, ring_end = ring[-1]
            changes = self.status_changes(reports)
            if any(change[0] <= ring_end + window and ring_start <= change[1] + window for change in changes):
                return 0, 0xFFFFFFFF
            later = [change for change in changes if change[0] > ring_end and change[0] <= high]
            if any(change[1] + window >= low for change in later):
                return 0, 0xFFFFFFFF
            if not later:
                return 0, 0

        reset_start = max([start for start, end in self.clock_resets if start <= high] + [0])
        value = 0 if reset_start == 0 or kind == "reports" else None
        unknown = 0
        for report in reports:
            if report.lost or report.header[0] < reset_start:
                continue
            if kind == "reports":
                event = report.sent
            elif report.answer.searched:
                event = report.search_end
            else:
                continue
            if event[1] + window < low:
                if kind == "reports":
                    value += 1
                else:
                    value = None if report.answer.zeros or report.limited else report.answer.tested
            elif event[0] <= high:
                unknown = 0xFFFFFFFF
        if value is None:
            return 0, 0xFFFFFFFF
        return value, unknown

    def status_changes(self, reports):
        # Times at which the clk side may send its status
        changes = [report.sent for report in reports if report.sent is not None]
        changes += [report.search_end for report in reports if report.search_end is not None]
        changes += [(start, end + RELOAD) for start, end in self.clock_resets]
        return changes
