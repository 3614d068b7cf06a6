# Search timing of the lanes
from dataclasses import dataclass

from .search import LANES, SINGLE, TRIPLE

LOAD_A, LOAD_B, STREAM = 0, 1, 2
ALL_BANKS = 0xFF
RESULT_DELAY = 8
SEARCH_LIMIT = 5440


def banks_up_to(bank):
    return ALL_BANKS >> (7 - bank)


@dataclass
class LaneState:
    busy: bool = False
    number: int = -1
    job: object = None
    step: int = STREAM
    row: int = 0
    last_row: int = 0
    row_is_last: bool = False
    pending: int = 0

    def load(self, number, job):
        self.number = number
        self.job = job
        self.step = STREAM if job.kind == SINGLE else LOAD_A
        self.row = job.first >> 3
        self.last_row = job.last >> 3
        self.row_is_last = self.row == self.last_row
        self.pending = (ALL_BANKS << (job.first & 7)) & ALL_BANKS
        if self.row_is_last:
            self.pending &= banks_up_to(job.last & 7)


@dataclass
class SearchTiming:
    last_issue: int
    issues: int
    zero_issue: int = None
    zero_lane: int = None
    cut: bool = False


def lane_schedule(jobs, phase, zero=None, lanes=LANES, writes=None, limit=SEARCH_LIMIT):
    # Step the scheduler and lanes cycle by cycle from the search start (cycle 0).
    # zero is (job number, streamed index) of the only zero-weight combination, and
    # writes maps a cycle to the candidate bank that a record write takes in it.
    # The time limit acts like a zero found just before it: no job is handed out in
    # cycle limit - 1, and no lane issues from cycle limit on.
    writes = writes or {}
    state = [LaneState() for _ in range(lanes)]
    job_valid = [None] * lanes
    handed = 0
    last_issue = 0
    issues = 0
    zero_issue = None
    zero_lane = None
    stop_at = limit
    cut = False
    cycle = 0
    while True:
        stopped = cycle >= stop_at
        zero_seen = zero_issue is not None and cycle >= zero_issue + RESULT_DELAY
        time_up = cycle >= limit - 1
        searching = cycle >= 1
        if cycle == limit and zero_issue is None:
            cut = handed < len(jobs) or any(item.busy for item in state) or any(
                number is not None for number in job_valid)

        # Hand the next job to the lowest free lane
        chosen = None
        if searching and handed < len(jobs) and not stopped and not zero_seen and not time_up:
            for lane in range(lanes):
                if not state[lane].busy and job_valid[lane] is None:
                    chosen = lane
                    break

        # Issue one read in each busy lane
        for lane, item in enumerate(state):
            if not item.busy:
                continue
            target = (phase + cycle + lane + 1) & 7
            job = item.job
            if item.step == LOAD_A:
                wanted = (job.first_prefix & 7) == target
            elif item.step == LOAD_B:
                wanted = (job.second_prefix & 7) == target
            else:
                wanted = bool(item.pending >> target & 1)
            issue = wanted and not stopped and writes.get(cycle) != target
            remaining = item.pending
            if issue:
                last_issue = cycle
                if item.step == STREAM:
                    issues += 1
                    remaining &= ~(1 << target)
                    index = 8 * item.row + target
                    if zero is not None and zero_issue is None and zero == (item.number, index):
                        zero_issue = cycle
                        zero_lane = lane
                        stop_at = min(stop_at, cycle + RESULT_DELAY + 1)
            if stopped:
                item.busy = False
            elif item.step == LOAD_A:
                if issue:
                    item.step = LOAD_B if job.kind == TRIPLE else STREAM
            elif item.step == LOAD_B:
                if issue:
                    item.step = STREAM
            elif remaining == 0 and item.row_is_last:
                item.busy = False
            elif remaining == 0:
                item.row += 1
                item.row_is_last = item.row == item.last_row
                item.pending = banks_up_to(item.job.last & 7) if item.row_is_last else ALL_BANKS
            else:
                item.pending = remaining

        # Take the jobs handed in the cycle before
        for lane, item in enumerate(state):
            if not item.busy and job_valid[lane] is not None and not stopped:
                item.load(job_valid[lane], jobs[job_valid[lane]])
                item.busy = True
        job_valid = [None] * lanes
        if chosen is not None:
            job_valid[chosen] = handed
            handed += 1
        cycle += 1
        idle = not any(item.busy for item in state) and chosen is None
        if idle and (handed == len(jobs) or stopped or zero_seen):
            break
    return SearchTiming(last_issue=last_issue, issues=issues, zero_issue=zero_issue, zero_lane=zero_lane, cut=cut)
