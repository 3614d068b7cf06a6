# Combination search
from dataclasses import dataclass, field

import numpy as np

from .records import RECORDS, footprint_bits, pack_checks

LANES = 4
WINDOW_CYCLES = 4608
JOB_OVERHEAD = 12
JOB_LENGTH = 256
SINGLE, PAIR, TRIPLE = 0, 1, 2


@dataclass
class Job:
    kind: int
    first_prefix: int
    second_prefix: int
    first: int
    last: int

    def __len__(self):
        return self.last - self.first + 1

    @property
    def cost(self):
        return len(self) + (0 if self.kind == SINGLE else JOB_OVERHEAD)


def prefix_jobs(kind, first_prefix, second_prefix, first, last):
    # Cut one prefix's stream into jobs of at most JOB_LENGTH combinations
    for start in range(first, last + 1, JOB_LENGTH):
        yield Job(kind, first_prefix, second_prefix, start, min(start + JOB_LENGTH - 1, last))


def candidate_jobs(weight, config):
    # List jobs in canonical order
    for row in range(RECORDS // 8):
        yield Job(SINGLE, 0, 0, 8 * row, 8 * row + 7)
    if weight >= config.triple_threshold:
        pool = config.triple_pool
        for first in range(pool - 2):
            for second in range(first + 1, pool - 1):
                yield from prefix_jobs(TRIPLE, first, second, second + 1, pool - 1)
    elif weight >= config.pair_threshold:
        pool = config.pair_pool
        for first in range(pool - 1):
            yield from prefix_jobs(PAIR, first, 0, first + 1, pool - 1)


def job_list(weight, config, lanes=LANES):
    # Hand out jobs until the window cost is spent
    limit = WINDOW_CYCLES * lanes
    jobs = []
    count = 0
    cost = 0
    for job in candidate_jobs(weight, config):
        if cost >= limit:
            break
        jobs.append(job)
        count += len(job)
        cost += job.cost
    return jobs, count


def combinations(jobs):
    # List combinations in order
    parts = []
    for job in jobs:
        streamed = np.arange(job.first, job.last + 1)
        unused = np.full(len(streamed), RECORDS)
        if job.kind == SINGLE:
            parts.append(np.stack([streamed, unused, unused]))
        elif job.kind == PAIR:
            parts.append(np.stack([np.full(len(streamed), job.first_prefix), streamed, unused]))
        else:
            parts.append(np.stack([np.full(len(streamed), job.first_prefix),
                                   np.full(len(streamed), job.second_prefix), streamed]))
    return np.concatenate(parts, axis=1)


@dataclass
class SearchResult:
    weight: int
    status: int
    combination: tuple = ()
    metric: int = 0
    tested: int = 0
    zeros: int = 0
    valid: int = 0
    jobs: list = field(default_factory=list)
    zero_place: tuple = None
    timing: tuple = None
    lanes: int = LANES


def search(records, syndrome, config, lanes=LANES):
    weight = int(np.count_nonzero(syndrome))
    if weight == 0:
        return SearchResult(weight=0, status=0)
    jobs, tested = job_list(weight, config, lanes)
    first, second, third = combinations(jobs)

    # Gather record properties
    empty = np.array([record.empty for record in records] + [False])
    single_only = np.array([record.single_only for record in records] + [False])
    position = np.array([record.position for record in records] + [1 << 20], dtype=np.int64)
    metric = np.array([record.metric for record in records] + [0], dtype=np.int64)
    footprints = footprint_bits(records)
    target = pack_checks(np.asarray(syndrome, dtype=np.uint8)[None, :])[0]

    # Apply validity rules
    size = 1 + (second < RECORDS) + (third < RECORDS)
    valid = ~(empty[first] | empty[second] | empty[third])
    valid &= (size == 1) | ~(single_only[first] | single_only[second] | single_only[third])
    for left, right in ((first, second), (first, third), (second, third)):
        used = right < RECORDS
        valid &= ~used | (np.abs(position[left] - position[right]) >= 3)

    # Score combinations
    remaining = footprints[first] ^ footprints[second] ^ footprints[third] ^ target
    result_weight = np.bitwise_count(remaining).sum(axis=1).astype(np.int64)
    summed = metric[first] + metric[second] + metric[third]

    # Answer a window without a valid combination with W and no flips
    candidates = np.flatnonzero(valid)
    if len(candidates) == 0:
        return SearchResult(weight=weight, status=1, tested=tested, jobs=jobs, lanes=lanes)
    order = np.lexsort((candidates, -summed[candidates], result_weight[candidates]))
    best = candidates[order[0]]
    combination = tuple(int(index) for index in (first[best], second[best], third[best]) if index < RECORDS)
    best_weight = int(result_weight[best])
    zeros = np.flatnonzero(valid & (result_weight == 0))
    result = SearchResult(
        weight=best_weight, status=0 if best_weight == 0 else 1, combination=combination,
        metric=int(summed[best]), tested=tested, zeros=len(zeros), valid=len(candidates), jobs=jobs, lanes=lanes)
    if len(zeros) == 1:
        result.zero_place = zero_place(jobs, int(zeros[0]))
    return result


def zero_place(jobs, place):
    # Find the job and streamed index of a combination
    count = 0
    for number, job in enumerate(jobs):
        if count + len(job) > place:
            return number, job.first + place - count
        count += len(job)
    raise ValueError("combination outside the window")
