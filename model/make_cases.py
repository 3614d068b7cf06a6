#!/usr/bin/env python3
# Bench case generator
import argparse
import os
import sys
import time

import numpy as np

from eepp import config as regs
from eepp.bench import Run
from eepp.block import search_bounds
from eepp.code import BLOCK, BITS, BLOCK_ROWS, SUB_BLOCK
from eepp.frontend import symbols
from eepp.report import BEST_EFFORT, CORRECTED, EXPIRED, MALFORMED, answer
from eepp.scenario import Failure, Sector, make_config, make_table
from eepp.timing import lane_schedule

TAPS = (6, 14, 17, 10, 3)
PLUS, PLUS_MINUS, PLUS_PLUS, PLUS_MINUS_PLUS, PLUS_GAP_PLUS, PLUS_GAP_MINUS, TRIPLE_PLUS, PLUS_MINUS_MINUS = range(8)
EVENTS = [(0b001, 0b000), (0b011, 0b010), (0b011, 0b000), (0b111, 0b010),
          (0b101, 0b000), (0b101, 0b100), (0b111, 0b000), (0b111, 0b110)]
NOISE = 5.0
LINE_PERIOD = 2.82
# Schedule with the latest time from a header to its record builder finishing, and leave
# GAP cycles between one report's answer and the next header.
FRONT_END = 5000
GAP = 500
# Offer a header SETTLE cycles after its sector is held, and COPY_SETTLE cycles after the
# slot of a configuration write, so that neither meets the header within the race margin.
SETTLE = 700
COPY_SETTLE = 1200
# Largest pools whose pairs or triples fit the window of four lanes whole
WHOLE_PAIRS = 175
WHOLE_TRIPLES = 38
# Pair pool whose window of four lanes ends after the first of the two jobs of row 32, and the
# sub-block whose ranks 0 and 4 make the last pair of that job
CUT_ROW_POOL = 528
CUT_ROW = 32
# Offsets of a block row on which one run of each +++ row-end single in zero_stop starts: its third
# check then lies on the row's last offset (141), wraps to the row's first (142), or its second and
# third checks both wrap (143)
ROW_END_STARTS = (141, 142, 143)
ROW_END_COLUMNS = (60, 100, 140)
# Row-end singles in zero_stop of events that do not flip every bit of their run: a ++ event whose
# run starts at offset 142 and a +0+ event whose run starts at 143, each with its first column. The
# flipped check next to the row's offset 0 then differs from the unflipped check at offset 0.
ROW_END_PARTIAL = ((PLUS_PLUS, 142, 180), (PLUS_GAP_PLUS, 143, 220))
# Bit of a run that a wrong wrap decision reads in place of another: the second check of a run at
# offset 142 and the third of a run at 143 would read the row's offset 0, the place of the other bit
ROW_END_ALIASES = {(142, 1): 2, (143, 2): 1}
# Energy added to every event so that all metrics are negative
ENERGY_OFFSET = 6000
# Groups of eight ones in the thinned sub-block, and the strength of its decoy events
DECOY_GROUPS = (3, 9, 20, 41, 60)
DECOY_GAIN = 4.0
RUNS = ["workload", "zero_stop", "best_effort", "back_to_back", "expired", "malformed",
        "backpressure", "reset_clk", "reset_ring", "ring_config", "triples", "header_flags", "long_jobs_8",
        "back_to_back_8"]
# Cycles of dec_out_ready low between the no-gain list and the list behind it
FOLLOW_HOLD = 50
# Allowance for the record writes that can delay a search
WRITE_ALLOWANCE = 1200
# Random unsatisfied checks added to a single error in the back-to-back runs of full windows
EXTRA_CHECKS = (20, 120)
# Triple pool with the longest search at eight lanes, and the seeds and spacing of the groups
# in back_to_back_8. On a scheduler without the time limit, the groups of seeds 401, 220 and
# 548 answer their second report after more than 11,000 cycles.
LONGEST_TRIPLES_8 = 257
GROUP_SEEDS = (0, 1, 401, 2, 193, 3, 220, 4, 512, 5, 548, 6)
GROUP_SPACING = 28000
SECTOR_LEAD = 11000
# Decision beats at which the reports with every check unsatisfied in back_to_back are stopped,
# by a header on even beats and by an early dec_in_last on odd ones
STOP_BEATS = (600, 731, 862, 997, 1124, 1259, 1386, 1517, 1650, 1783, 1912, 2045, 2176, 2303, 2434, 2555)
# Refill of the slot and return of the decisions in expired, in cycles after the header, with the
# decisions sent before the refill, and the beats added to the long transfer in malformed
REFILL_AFTER = 900
RESUME_AFTER = 2000
EARLY_DECISIONS = 300
EXTRA_BEATS = 60
# Beat of the report reset at the end of reset_clk and the dropped beats sent one a cycle at its
# end, and the length of the transfers without a header in malformed
RESET_BEAT = 2000
QUICK_TAIL = 16
ORPHAN_BEATS = 40


def base_config(**changes):
    settings = dict(metric_shift=4, pair_threshold=1, triple_threshold=20, pair_pool=WHOLE_PAIRS,
                    triple_pool=WHOLE_TRIPLES)
    settings.update(changes)
    return make_config(TAPS, EVENTS, **settings)


class Case:
    def __init__(self, name, seed):
        self.run = Run(name)
        self.rng = np.random.default_rng(seed)
        self.table = make_table(self.rng)

    def sector(self, number):
        return Sector(number, self.rng, TAPS, NOISE)

    def answer(self, samples, beats, table, config):
        return answer(samples, beats, table, config, lanes=self.run.lanes)

    def failure(self, sector, config, plan, want, attempts=40):
        # Move errors until answer fits
        for attempt in range(attempts):
            errors = []
            for event, start in plan(attempt):
                mask, sign = config.masks[event], config.signs[event]
                errors.append((event, sector.find(start if start + 3 <= BITS else start % (BITS - 8), mask, sign)))
            failure = Failure(sector, self.table, errors, config)
            result = self.answer(sector.samples, failure.beats(), self.table, config)
            if want(failure, result):
                failure.result = result
                return failure
        raise RuntimeError(f"{self.run.name}: no failure of the intended kind")

    def boundary_failure(self, sector, config, event, first_column):
        # Start on a column's last offset
        mask, sign = config.masks[event], config.signs[event]
        for column in range(first_column, 255):
            position = column * BLOCK + BLOCK - 1
            if not sector.matches(position, mask, sign):
                continue
            failure = Failure(sector, self.table, [(event, position)], config)
            result = self.answer(sector.samples, failure.beats(), self.table, config)
            if exact_zero(failure, result):
                failure.result = result
                return failure
        raise RuntimeError("no boundary event")

    def row_end_failure(self, sector, config, event, start, first_column):
        # Put one run of an event on the given offset of its block row, with the event inside its
        # column, so that its checks reach the row's last offsets or wrap to its first
        mask, sign = config.masks[event], config.signs[event]
        assert mask & 1 and start in ROW_END_STARTS
        for column in range(first_column, 256):
            for place in range(4):
                row = int(self.table.rows[column, place])
                offset = (start - int(self.table.shifts[column, place])) % BLOCK
                position = column * BLOCK + offset
                if row == BLOCK_ROWS - 1 or offset > BLOCK - 3 or not sector.matches(position, mask, sign):
                    continue
                failure = Failure(sector, self.table, [(event, position)], config)
                # The syndrome bit of each flipped check that wraps to the row's start must differ from
                # the next row's check at the unwrapped place, that of a third check on the row's last
                # offset from the row's offset 1, where a wrap would take it, and that of a check that
                # a wrong wrap would read from an unflipped bit's place from that place
                pairs = []
                for bit in (bit for bit in range(3) if (mask >> bit) & 1):
                    place_in_row = start + bit
                    if place_in_row >= BLOCK:
                        pairs.append((BLOCK * row + place_in_row - BLOCK, BLOCK * row + place_in_row))
                    elif bit == 2 and place_in_row == BLOCK - 1:
                        pairs.append((BLOCK * row + place_in_row, BLOCK * row + 1))
                    other = ROW_END_ALIASES.get((start, bit))
                    if other is not None and not (mask >> other) & 1:
                        pairs.append((BLOCK * row + (place_in_row % BLOCK),
                                      BLOCK * row + (start + other) % BLOCK))
                if any(failure.syndrome[check] == failure.syndrome[other] for check, other in pairs):
                    continue
                result = self.answer(sector.samples, failure.beats(), self.table, config)
                if exact_zero(failure, result):
                    failure.result = result
                    assert (row, start) in record_at(failure, position).runs
                    return failure
        raise RuntimeError("no event on the end of a block row")


def exact_zero(failure, result):
    return (result.status == CORRECTED and result.zeros == 1
            and sorted(result.positions) == list(np.flatnonzero(failure.flipped)))


def no_zero(failure, result):
    return result.status == BEST_EFFORT and result.zeros == 0


def gained(failure, result):
    return no_zero(failure, result) and result.weight < failure.weight


def spread(events, first_block, step=7):
    # Spread events over sub-blocks
    def plan(attempt):
        return [(event, (first_block + step * place + 3 * attempt) * SUB_BLOCK + 37 + 61 * attempt)
                for place, event in enumerate(events)]
    return plan


def last_fit(sector, config, event, position):
    # Search back for a fit
    while not sector.matches(position, config.masks[event], config.signs[event]):
        position -= 1
    return position


def fit_on_residue(sector, config, event, start, residue):
    # First fit at or after start on the given position modulo 8
    position = start + (residue - start) % 8
    while not sector.matches(position, config.masks[event], config.signs[event]):
        position += 8
    return position


def resample(sector, truth, rng):
    # Send real-valued symbols through the target with fresh noise
    ideal = np.zeros(BITS)
    for index, tap in enumerate(TAPS):
        ideal[index:] += tap * truth[:BITS - index]
    noisy = np.rint(ideal + rng.normal(0.0, NOISE, BITS))
    sector.samples = np.clip(noisy, -128, 127).astype(np.int64)


def record_at(failure, position):
    return next(record for record in failure.result.records if not record.empty and record.position == position)


def raised_energies(config):
    return config.but(energies=tuple(energy + ENERGY_OFFSET if energy else 0 for energy in config.energies))


def unsatisfied(case, sector, config):
    # Mark every check unsatisfied
    failure = Failure(sector, case.table, [], config)
    failure.syndrome = np.ones_like(failure.syndrome)
    failure.weight = int(failure.syndrome.sum())
    failure.result = case.answer(sector.samples, failure.beats(), case.table, config)
    return failure


def tied_singles(case, sector, config):
    # Two single errors leave the same weight, and the first must win by one metric step.
    # The first is decided -1 like the four bits before it. The second lies 4 positions
    # modulo 8 later and is decided +1 after four -1, so that a residual change at any
    # position modulo 8 moves the two metrics apart.
    def quiet(position, bit):
        return sector.bits[position] == bit and not sector.bits[position - 4:position].any()

    first = next(position for position in range(8 * SUB_BLOCK + 100, BITS) if quiet(position, 1))
    start = 40 * SUB_BLOCK + 96 + (first + 4) % 8
    second = next(position for position in range(start, BITS, 8) if quiet(position, 0))

    def evaluate():
        failure = Failure(sector, case.table, [(PLUS, first), (PLUS, second)], config)
        failure.result = case.answer(sector.samples, failure.beats(), case.table, config)
        return failure

    # Trim the first metric with samples under taps 3 and 4 (10 and 3)
    failure = evaluate()
    gap = record_at(failure, first).metric - record_at(failure, second).metric - 1
    steps = min((abs(third) + abs(fourth), third, fourth) for third in range(-12, 13) for fourth in range(-12, 13)
                if 10 * third + 3 * fourth == -gap)
    sector.samples[first + 3] += steps[1]
    sector.samples[first + 4] += steps[2]
    assert np.all(np.abs(sector.samples[first + 3:first + 5]) < 128)
    failure = evaluate()
    assert record_at(failure, first).metric == record_at(failure, second).metric + 1
    assert failure.result.positions == (first,) and failure.result.weight == 4
    return failure


def cut_row_pair(case, sector, config):
    # Put a pair at ranks 0 and 4 of sub-block 32, so that its zero (32, 288) is the last
    # combination of the window. Row 32 holds 495 pairs, and the window ends after its first job.
    def plan(attempt):
        return [(PLUS, CUT_ROW * SUB_BLOCK + 40 + 37 * attempt), (PLUS_PLUS, CUT_ROW * SUB_BLOCK + 300 + 23 * attempt)]

    def want(failure, result):
        last = result.result.jobs[-1]
        return (exact_zero(failure, result) and result.result.combination == (CUT_ROW, 4 * 64 + CUT_ROW)
                and (last.first_prefix, last.first, last.last) == (CUT_ROW, CUT_ROW + 1, 4 * 64 + CUT_ROW))

    return case.failure(sector, config, plan, want)


def thinned(case, sector, config, block):
    # Leave twelve valid positions for the only event (+-) in an even sub-block and none in the
    # next. Runs of eight ones that start on a group edge give transitions at positions 7 modulo 8,
    # and decoys there outrank the real error, so its record follows ten records from one list.
    base = block * SUB_BLOCK
    decisions = sector.bits.copy()
    decisions[base:base + 2 * SUB_BLOCK] = 0
    decoys = []
    for group in DECOY_GROUPS:
        decisions[base + 8 * group:base + 8 * group + 8] = 1
        decoys += [base + 8 * group - 1, base + 8 * group + 7]
    error = base + 8 * 30 + 3
    decisions[error + 1:error + 9] = 1

    # Write the true bits and samples
    truth = symbols(decisions).astype(float)
    for decoy in decoys:
        truth[decoy:decoy + 2] *= 1 - 2 * DECOY_GAIN
    truth[error:error + 2] *= -1
    bits = decisions.copy()
    bits[error:error + 2] ^= 1
    sector.bits = bits
    resample(sector, truth, case.rng)

    # Check the ranks of the sub-block
    failure = Failure(sector, case.table, [(PLUS_MINUS, error)], config)
    failure.result = case.answer(sector.samples, failure.beats(), case.table, config)
    assert exact_zero(failure, failure.result)
    ranked = [failure.result.records[64 * rank + block] for rank in range(16)]
    assert all(record.position % 8 == 7 for record in ranked[:10]) and ranked[10].position == error
    assert all(record.empty for record in ranked[12:])
    return failure


def overlapped_triple(case, sector, config, first, second, third):
    # Triple whose second event (+-+) and third event (+) share a check in the block row of the
    # second's run 0, at a start offset with bit 4 clear
    event = PLUS_MINUS_PLUS
    table = case.table
    for shift in range(0, 300, 37):
        for position in range(second * SUB_BLOCK + shift, (second + 1) * SUB_BLOCK):
            column, offset = divmod(position, BLOCK)
            if offset > BLOCK - 3 or not sector.matches(position, config.masks[event], config.signs[event]):
                continue
            row = table.rows[column, 0]
            start = (offset + table.shifts[column, 0]) % BLOCK
            if start & 16:
                continue
            for other in range(4 * third, 4 * third + 4):
                entries = [entry for entry in range(4) if table.rows[other, entry] == row]
                if not entries:
                    continue
                errors = [(PLUS, first * SUB_BLOCK + 50 + shift), (event, position),
                          (PLUS, other * BLOCK + (start - table.shifts[other, entries[0]]) % BLOCK)]
                failure = Failure(sector, table, errors, config)
                result = case.answer(sector.samples, failure.beats(), table, config)
                if exact_zero(failure, result):
                    failure.result = result
                    return failure
    return None


def unlowered(case, sector, full, config, block):
    # Flip one bit while the single-bit event is off. Every event left flips two or three bits
    # and the events of a combination start 3 or more positions apart, so no combination flips
    # that bit alone.
    position = block * SUB_BLOCK + 100
    failure = Failure(sector, case.table, [(PLUS, position)], full)
    failure.result = case.answer(sector.samples, failure.beats(), case.table, config)
    change = failure.result.weight - failure.weight
    if failure.result.status != BEST_EFFORT or change < 0:
        raise RuntimeError(f"header_flags: best combination changes the weight by {change}")
    return failure


def without_gain(case, sector, full, config, blocks, kind, attempts=8):
    # Flip one bit in each given sub-block while the single-bit event is off. An event over an
    # error flips it and one right bit, so the best combination takes one such event for each
    # error and leaves the weight at W.
    for attempt in range(attempts):
        errors = [(PLUS, (block + 3 * attempt) * SUB_BLOCK + 100 + 61 * attempt) for block in blocks]
        failure = Failure(sector, case.table, errors, full)
        result = case.answer(sector.samples, failure.beats(), case.table, config)
        if no_zero(failure, result) and result.no_gain and result.combination_kind == kind:
            failure.result = result
            return failure
    raise RuntimeError(f"header_flags: no list of kind {kind} without gain")


def zero_lanes(failure):
    # Lane that tests the zero, for every bank phase at the search start
    result = failure.result.result
    return tuple(lane_schedule(result.jobs, phase, result.zero_place).zero_lane for phase in range(8))


def search_time(result):
    return search_bounds(result.result, result.result.lanes)[1] if result.searched else 0


def answered(at, failure):
    return int(at) + FRONT_END + search_time(failure.result) + 60


def settled(at, failure):
    return answered(at, failure) + 1200


def transfer(at):
    return int(at) + 5100


def intent_of(failure):
    result = failure.result
    return {"status": result.status, "positions": tuple(sorted(result.positions)), "kind": "normal"}


def flagged(failure, combination_kind, no_gain):
    return {**intent_of(failure), "combination_kind": combination_kind, "no_gain": no_gain}


def differs(case, failure, other_config):
    other = case.answer(failure.sector.samples, failure.beats(), case.table, other_config)
    return (other.status, other.positions) != (failure.result.status, failure.result.positions)


# Runs
def workload(case):
    run = case.run
    first = base_config(pair_pool=192, triple_pool=48, triple_threshold=10)
    second = first.but(triple_threshold=24)
    done = run.configure(first, case.table)
    sectors = [case.sector(0x60 + index) for index in range(5)]
    start = done - 2 * 12995 + 2000
    ends = run.stream(sectors, start, LINE_PERIOD)

    # Search a full window
    at = ends[1] + SETTLE
    best = case.failure(sectors[1], first, spread([PLUS] * 4, 3), no_zero)
    run.report(best.beats(), at, intent=intent_of(best))
    finished = answered(at, best)

    # Change thresholds between failures
    run.write(regs.THRESHOLDS, (24 << 16) | 1, at=finished + 300)
    at = max(ends[2] + SETTLE, run.ring_time + COPY_SETTLE)
    pair = case.failure(sectors[2], second, spread([PLUS, PLUS_PLUS], 9), exact_zero)
    assert differs(case, pair, first)
    run.report(pair.beats(), at, intent=intent_of(pair))
    finished = answered(at, pair)

    # Correct a triple
    at = max(ends[3] + SETTLE, finished + GAP)
    triple = case.failure(sectors[3], second, spread([PLUS_PLUS, PLUS_MINUS, PLUS_PLUS], 2, step=11), exact_zero)
    run.report(triple.beats(), at, intent=intent_of(triple))
    finished = answered(at, triple)
    run.read(regs.REPORTS, at=finished + 700)


def zero_stop(case):
    run = case.run
    config = base_config(pair_pool=512)
    done = run.configure(config, case.table)
    sectors = [case.sector(0x11), case.sector(0x12)]
    run.sector(sectors[0], 20000)
    run.sector(sectors[1], 30000)
    at = done + 1000
    failures = [
        case.failure(sectors[0], config, spread([PLUS], 5), exact_zero),
        case.failure(sectors[1], config, spread([PLUS_MINUS_PLUS], 20), exact_zero),
        case.boundary_failure(sectors[0], config, PLUS_MINUS, 30),
        case.failure(sectors[1], config, lambda attempt: [
            (PLUS, (12 + attempt) * SUB_BLOCK + 40), (PLUS_PLUS, (12 + attempt) * SUB_BLOCK + 300)], exact_zero),
        case.failure(sectors[0], config, spread([PLUS_PLUS, PLUS_MINUS, PLUS_PLUS], 1, step=13), exact_zero),
        case.failure(sectors[1], config, lambda attempt: [
            (PLUS_GAP_PLUS, last_fit(sectors[1], config, PLUS_GAP_PLUS, BITS - 3 - 40 * attempt))], exact_zero),
    ]
    # Singles whose checks reach the end of a block row or wrap to its start
    failures += [case.row_end_failure(sectors[number % 2], config, TRIPLE_PLUS, start, column)
                 for number, (start, column) in enumerate(zip(ROW_END_STARTS, ROW_END_COLUMNS))]
    failures += [case.row_end_failure(sectors[number % 2], config, event, start, column)
                 for number, (event, start, column) in enumerate(ROW_END_PARTIAL, start=len(ROW_END_STARTS))]
    for failure in failures:
        run.report(failure.beats(), at, intent=intent_of(failure))
        at = answered(at, failure) + GAP

    # End the window inside a row of more than 256 pairs
    cut = config.but(pair_pool_raw=CUT_ROW_POOL)
    run.write(regs.POOLS, (config.triple_pool_raw << 16) | CUT_ROW_POOL, at=at)
    at = run.ring_time + COPY_SETTLE
    tail = cut_row_pair(case, sectors[0], cut)
    run.report(tail.beats(), at, intent=intent_of(tail))
    at = answered(at, tail) + GAP

    # Report no unsatisfied checks
    clean = Failure(sectors[0], case.table, [], config)
    run.report(clean.beats(), at, intent={"status": CORRECTED, "flips": 0, "weight": 0})
    run.read(regs.REPORTS, at=transfer(at) + 1000)

    # Pick events 4 to 7 over events 0 to 3 with negative metrics, on every position modulo 8
    lowered = raised_energies(config).but(metric_shift=3, triple_threshold=4000)
    run.write_config(lowered, at=transfer(at) + GAP)
    at = run.ring_time + COPY_SETTLE
    kinds = [PLUS_GAP_PLUS, PLUS_GAP_MINUS, TRIPLE_PLUS, PLUS_MINUS_MINUS]
    for number in range(4):
        # Put odd positions in even sub-blocks
        plan = lambda attempt, number=number: [
            (kinds[(number + place) % 4],
             fit_on_residue(sectors[1], lowered, kinds[(number + place) % 4],
                            (2 + 4 * number + 5 * place + 2 * attempt) * SUB_BLOCK + 200, 2 * number + 1 - place))
            for place in range(2)]
        pair = case.failure(sectors[1], lowered, plan, exact_zero)
        assert all(record_at(pair, position).metric < 0 for _, position in pair.errors)
        run.report(pair.beats(), at, intent=intent_of(pair))
        at = answered(at, pair) + GAP

    # Thin out one sub-block
    thin = make_config(TAPS, [(0, 0), EVENTS[PLUS_MINUS]] + [(0, 0)] * 6, metric_shift=4, pair_threshold=1,
                       triple_threshold=4000, pair_pool=WHOLE_PAIRS, triple_pool=WHOLE_TRIPLES)
    sparse = thinned(case, case.sector(0x13), thin, 10)
    held = run.sector(sparse.sector, at)
    run.write_config(thin, at=at)
    at = max(held + SETTLE, run.ring_time + COPY_SETTLE)
    run.report(sparse.beats(), at, intent=intent_of(sparse))
    run.read(regs.REPORTS, at=settled(at, sparse))


def best_effort(case):
    run = case.run
    config = base_config()
    done = run.configure(config, case.table)
    sectors = [case.sector(0x21), case.sector(0x22)]
    run.sector(sectors[0], 20000)
    run.sector(sectors[1], 30000)
    at = done + 1000

    # Pick the best pair
    four = case.failure(sectors[0], config, spread([PLUS] * 4, 4), no_zero)
    run.report(four.beats(), at, intent=intent_of(four))
    at = answered(at, four)
    run.read(regs.LAST_TESTED, at=at + 700)

    # Saturate metrics, cut pairs
    saturated = config.but(metric_shift=0, pair_pool_raw=300, triple_threshold=4000)
    run.write(regs.METRIC_SHIFT, 0)
    run.write(regs.POOLS, (64 << 16) | 300)
    run.write(regs.THRESHOLDS, (4000 << 16) | 1)
    burst = case.failure(sectors[1], saturated, spread([TRIPLE_PLUS, PLUS_PLUS, PLUS_PLUS], 6), no_zero)
    at = run.ring_time + COPY_SETTLE
    run.report(burst.beats(), at, intent=intent_of(burst))
    at = answered(at, burst)
    run.read(regs.LAST_TESTED, at=at + 700)

    # Reset the ring between reports, which clears the counters until the next list
    reset_at = run.ring_time + 200
    run.reset(reset_at, 2, 8)
    run.read(regs.REPORTS, at=reset_at + 400)
    run.read(regs.LAST_TESTED)

    # Clamp pools to one pair, writing every register after the reset
    clamped = saturated.but(pair_pool_raw=0, triple_pool_raw=1)
    run.write_config(clamped)
    two = case.failure(sectors[0], clamped, spread([PLUS, PLUS], 8), no_zero)
    at = run.ring_time + COPY_SETTLE
    run.report(two.beats(), at, intent={**intent_of(two), "tested": 1025})
    at = answered(at, two)
    run.read(regs.LAST_TESTED, at=at + 700)
    run.read(regs.REPORTS)

    # Test singles only
    singles = clamped.but(pair_threshold=4000, triple_threshold=4000)
    run.write(regs.THRESHOLDS, (4000 << 16) | 4000)
    three = case.failure(sectors[1], singles, spread([PLUS_PLUS, PLUS, PLUS_GAP_MINUS], 10), no_zero)
    at = run.ring_time + COPY_SETTLE
    run.report(three.beats(), at, intent={**intent_of(three), "tested": 1024})
    tied = tied_singles(case, case.sector(0x23), singles)
    held = run.sector(tied.sector, at)
    at = answered(at, three)
    run.read(regs.LAST_TESTED, at=at + 700)
    run.read(regs.REPORTS)

    # Break a weight tie by one metric step
    at = max(at + GAP, held + SETTLE)
    run.report(tied.beats(), at, intent=intent_of(tied))
    run.read(regs.REPORTS, at=settled(at, tied))


def back_to_back(case):
    run = case.run
    config = base_config(pair_pool=300, triple_pool=32)
    done = run.configure(config, case.table)
    sectors = [case.sector(0x31), case.sector(0x32)]
    run.sector(sectors[0], 20000)
    run.sector(sectors[1], 30000)
    at = done + 1000

    # Offer three reports together. The first has every check unsatisfied, so its records,
    # still in their context while the third report is built, would lower the weight of the
    # second search by up to 12 wherever one of them is read in its place. The second has
    # fewer than 20 unsatisfied checks, so that it searches pairs.
    first = unsatisfied(case, sectors[0], config)
    second = single_among(case, sectors[1], config, int(case.rng.integers(8, 16)))
    third = case.failure(sectors[0], config, spread([PLUS, PLUS_MINUS, PLUS, PLUS], 9), no_zero)
    assert first.result.tested != second.result.tested
    end = run.report(first.beats(), at, intent=intent_of(first))
    end = run.report(second.beats(), end + 1, intent=intent_of(second))
    run.report(third.beats(), end + 1, intent=intent_of(third))

    # Read counts during and after
    run.read(regs.LAST_TESTED, at=at + 11800)
    run.read(regs.LAST_TESTED, at=at + 22000)
    run.read(regs.REPORTS)

    # Stop reports while their records are written during a search, with the reset pools
    stopping = config.but(pair_pool_raw=192, triple_pool_raw=48)
    run.write(regs.POOLS, (48 << 16) | 192, at=at + 24000)
    at = stopped_builds(case, sectors, stopping, run.ring_time + COPY_SETTLE)
    run.read(regs.REPORTS, at=at)

    # Search three full windows of long pair jobs back to back
    long = stopping.but(triple_threshold=4095, pair_pool_raw=1024)
    run.write(regs.THRESHOLDS, (4095 << 16) | 1)
    run.write(regs.POOLS, (48 << 16) | 1024)
    at = long_windows(case, sectors, long, run.ring_time + COPY_SETTLE)
    run.read(regs.LAST_TESTED, at=at)
    run.read(regs.REPORTS)


def expired(case):
    run = case.run
    config = base_config()
    done = run.configure(config, case.table)
    sectors = {number: case.sector(number) for number in range(0x41, 0x48)}
    run.sector(sectors[0x41], 20000)
    run.sector(sectors[0x42], 30000)
    single = lambda sector, block: case.failure(sector, config, spread([PLUS], block), exact_zero)

    # Ask for an unknown sector
    at = done + 1000
    stranger = Failure(sectors[0x47], case.table, [], config)
    beats = stranger.beats()
    beats[0] = 0x7E
    run.report(beats, at, intent={"kind": "expired", "status": EXPIRED})
    at = transfer(at) + GAP

    # Refill before correlation
    late = single(sectors[0x41], 12)
    run.sector(sectors[0x43], at + 900)
    run.report(late.beats(), at, decision_at=at + 2000, intent={"kind": "aborted", "status": EXPIRED})
    at = at + 2000 + 4700 + 800

    # Refill behind the correlator
    ahead = single(sectors[0x42], 30)
    run.sector(sectors[0x44], at + 253 + 1500)
    run.report(ahead.beats(), at, intent=intent_of(ahead))
    later = answered(at, ahead)

    # Send short and cut sectors
    short_start = at + 253 + 1500 + 4608 + 200
    run.sector(sectors[0x45], short_start, words=1000)
    run.sector(sectors[0x46], short_start + 1100, words=2000, last=False)
    held = run.sector(sectors[0x47], short_start + 3200)
    at = max(later, short_start + 4000) + GAP
    for number in (0x45, 0x46):
        run.report(single(sectors[number], 40).beats(), at, intent={"kind": "expired", "status": EXPIRED})
        at = transfer(at) + GAP
    last = single(sectors[0x47], 50)
    run.report(last.beats(), max(at, held + SETTLE), intent=intent_of(last))
    discards(case, config, answered(max(at, held + SETTLE), last) + GAP)


def discards(case, config, at):
    # Offer every beat one a cycle, so that a beat refused where the block must take it is seen
    run = case.run
    sectors = {number: case.sector(number) for number in range(0x48, 0x4C)}
    single = lambda sector, block: case.failure(sector, config, spread([PLUS], block), exact_zero)
    aborted = {"kind": "aborted", "status": EXPIRED}
    run.sector(sectors[0x48], at)
    held = run.sector(sectors[0x49], at + 5000)

    # Ask for a sector not held
    at = held + SETTLE
    stranger = single(sectors[0x48], 6).beats()
    stranger[0] = 0x7E
    end = run.report(stranger, at, step=1, intent={"kind": "expired", "status": EXPIRED})

    # Refill the slot mid-report while the decisions wait, then offer the rest
    at = end + GAP
    refilled = run.sector(sectors[0x4A], at + REFILL_AFTER)
    beats = single(sectors[0x48], 10).beats()
    times = [at + index for index in range(1 + 252 + EARLY_DECISIONS)]
    times += [at + RESUME_AFTER + index for index in range(len(beats) - len(times))]
    end = run.report(beats, at, times=times, intent=aborted)

    # Refill before the correlation starts
    at = max(end + GAP, refilled + SETTLE)
    held = run.sector(sectors[0x4B], at + REFILL_AFTER)
    end = run.report(single(sectors[0x49], 14).beats(), at, decision_at=at + RESUME_AFTER, step=1, intent=aborted)

    # Correct a report after them
    at = max(end, held) + SETTLE
    last = single(sectors[0x4B], 22)
    run.report(last.beats(), at, step=1, intent=intent_of(last))
    run.read(regs.REPORTS, at=settled(at, last))


def malformed(case):
    run = case.run
    config = base_config()
    done = run.configure(config, case.table)
    sectors = [case.sector(0x51), case.sector(0x52)]
    run.sector(sectors[0], 20000)
    run.sector(sectors[1], 30000)
    single = lambda sector, block: case.failure(sector, config, spread([PLUS], block), exact_zero)
    bad = {"kind": "malformed", "status": MALFORMED}
    at = done + 1000

    # Send wrong lengths
    end = run.report(single(sectors[0], 3).beats(), at, count=1000, intent=bad)
    beats = single(sectors[1], 7).beats()
    end = run.report(beats + [0x1234] * 44, end + 200, intent=bad)
    end = run.report(single(sectors[0], 11).beats(), end + 200, count=1, intent=bad)

    # Cut a transfer by a header
    end = run.report(single(sectors[1], 15).beats(), end + 200, count=800, last_beat=-1, intent=bad)
    cutter = single(sectors[0], 19)
    end = run.report(cutter.beats(), end + 1, intent=intent_of(cutter))

    # Drop a transfer without first
    orphan = single(sectors[1], 23)
    end = run.report(orphan.beats(), end + 200, first=False)
    final = single(sectors[1], 27)
    run.report(final.beats(), end + 300, intent=intent_of(final))
    run.read(regs.REPORTS, at=settled(end + 300, final))

    # Send a long transfer one beat a cycle
    at = settled(end + 300, final)
    long = single(sectors[0], 31).beats() + [0x5A5A] * EXTRA_BEATS
    end = run.report(long, at, step=1, intent=bad)

    # Drop a transfer that has neither first nor last, and send a report one cycle after it
    orphan = single(sectors[1], 35).beats()[:ORPHAN_BEATS]
    end = run.report(orphan, end + GAP, step=1, first=False, last_beat=-1)
    following = single(sectors[1], 39)
    end = run.report(following.beats(), end + 1, step=1, intent=intent_of(following))

    # Do the same with a transfer that ends with dec_in_last
    at = answered(end, following) + GAP
    end = run.report(orphan, at, step=1, first=False)
    closing = single(sectors[0], 43)
    end = run.report(closing.beats(), end + 1, step=1, intent=intent_of(closing))
    at = settled(end, closing)
    run.read(regs.REPORTS, at=at)

    # Send long transfers one beat a cycle for a sector not held and for one without unsatisfied
    # checks, the last one ending on beat 2,557
    stranger = single(sectors[1], 47).beats() + [0xA5A5] * EXTRA_BEATS
    stranger[0] = 0x7E
    end = run.report(stranger, at, step=1, intent=bad)
    clean = Failure(sectors[1], case.table, [], config).beats() + [0x0F0F]
    end = run.report(clean, end + GAP, step=1, intent=bad)
    run.read(regs.REPORTS, at=transfer(end))


def backpressure(case):
    run = case.run
    config = base_config(triple_threshold=30)
    done = run.configure(config, case.table)
    sectors = [case.sector(0x71), case.sector(0x72)]
    run.sector(sectors[0], 20000)
    run.sector(sectors[1], 30000)
    at = done + 1000
    rng = np.random.default_rng(17)

    # Hold back nine flips
    nine = case.failure(sectors[0], config, spread([PLUS_MINUS_PLUS, TRIPLE_PLUS, PLUS_MINUS_MINUS], 2, step=9),
                        exact_zero)
    end = run.report(nine.beats(), at, intent=intent_of(nine))
    run.ready(at + 4000, 0)
    stranger = Failure(sectors[1], case.table, [], config).beats()
    stranger[0] = 0x5A
    end = run.report(stranger, end + 1, intent={"kind": "expired", "status": EXPIRED})

    # Toggle ready during a list
    pair = case.failure(sectors[1], config, spread([PLUS, PLUS_GAP_PLUS], 13), exact_zero)
    toggle_start = at + 8000
    pair_at = end + 200
    run.report(pair.beats(), pair_at, intent=intent_of(pair))
    toggle_end = answered(pair_at, pair) + 1500
    toggle(run, rng, toggle_start, toggle_end)

    # Make a third report wait
    at = toggle_end + GAP
    single = case.failure(sectors[0], config, spread([PLUS_PLUS], 31), exact_zero)
    end = run.report(single.beats(), at, intent=intent_of(single))
    run.ready(at + 5000, 0)
    run.ready(at + 10300, 1)
    clean = Failure(sectors[1], case.table, [], config)
    end = run.report(clean.beats(), end + 1, intent={"status": CORRECTED, "flips": 0})
    last = case.failure(sectors[1], config, spread([PLUS_MINUS, PLUS], 41), exact_zero)
    run.report(last.beats(), end + 1, intent=intent_of(last))
    toggle(run, rng, at + 10400, answered(at + 10300, last) + 1000)


def toggle(run, rng, start, stop):
    time = start
    level = 1
    while time < stop:
        run.ready(time, level)
        time += int(rng.integers(1, 5))
        level ^= 1
    run.ready(time, 1)


def reset_clk(case):
    run = case.run
    config = base_config()
    done = run.configure(config, case.table)
    sectors = {number: case.sector(number) for number in range(0x81, 0x87)}
    run.sector(sectors[0x81], 20000)
    run.sector(sectors[0x82], 30000)
    single = lambda sector, block: case.failure(sector, config, spread([PLUS], block), exact_zero)

    # Answer before any reset
    at = done + 1000
    first = single(sectors[0x81], 4)
    run.report(first.beats(), at, intent=intent_of(first))
    at = answered(at, first) + GAP

    # Reset mid-sector and mid-report
    cut = single(sectors[0x82], 8)
    run.report(cut.beats(), at, count=600, last_beat=-1, intent={"lost": True})
    run.sector(sectors[0x83], at + 200, words=1200, last=False)
    reset_at = at + 1500
    run.reset(reset_at, 1, 40)
    after = reset_at + 40

    # Offer both right after
    run.sector(sectors[0x84], after)
    stale = single(sectors[0x81], 12)
    run.report(stale.beats(), after, intent={"kind": "expired", "status": EXPIRED})

    # Reset during a search
    at = max(transfer(after + 400), after + 4608) + GAP
    searched = case.failure(sectors[0x84], config, spread([PLUS] * 4, 6), no_zero)
    run.report(searched.beats(), at, intent={"lost": True})
    reset_at = at + 7500
    run.sector(sectors[0x85], reset_at - 1500)
    run.reset(reset_at, 1, 40)
    after = reset_at + 40
    orphan = single(sectors[0x85], 16)
    end = run.report(orphan.beats(), after, intent={"kind": "expired", "status": EXPIRED})

    # Answer a complete report
    held = run.sector(sectors[0x86], reset_at + 3300)
    final = single(sectors[0x86], 20)
    at = max(end + 200, held + SETTLE)
    run.report(final.beats(), at, intent=intent_of(final))
    run.read(regs.REPORTS, at=settled(at, final))
    reset_tail(case, config, run.ring_time + GAP)


def reset_tail(case, config, at):
    # Reset in mid-report and send the rest without dec_in_last. The rest comes every third
    # cycle, so that the timed model catches up with the configuration reload, and one a cycle
    # at its end, where a report for a sector no longer held follows at once.
    run = case.run
    sectors = {number: case.sector(number) for number in range(0x87, 0x8A)}
    single = lambda sector, block: case.failure(sector, config, spread([PLUS], block), exact_zero)
    held = run.sector(sectors[0x87], at)
    at = held + SETTLE
    cut = single(sectors[0x87], 4).beats()
    times = [at + index for index in range(253)]
    times += [at + 253 + 2 * index for index in range(RESET_BEAT - 253)]
    reset_at = times[-1] + 20
    run.reset(reset_at, 1, 40)
    tail = len(cut) - RESET_BEAT
    times += [reset_at + 60 + 3 * index for index in range(tail - QUICK_TAIL)]
    times += [times[-1] + 1 + index for index in range(QUICK_TAIL)]
    end = run.report(cut, at, times=times, last_beat=-1, intent={"lost": True})
    stranger = single(sectors[0x88], 8).beats()
    end = run.report(stranger, end + 1, step=1, intent={"kind": "expired", "status": EXPIRED})

    # Answer a report after them
    held = run.sector(sectors[0x89], end + GAP)
    at = held + SETTLE
    last = single(sectors[0x89], 12)
    run.report(last.beats(), at, step=1, intent=intent_of(last))
    run.read(regs.REPORTS, at=settled(at, last))


def reset_ring(case):
    run = case.run
    first_config = base_config(pair_pool=300)
    second_config = first_config.but(triple_threshold=8, metric_shift=3)
    third_config = second_config.but(triple_threshold=20)
    done = run.configure(first_config, case.table)
    sectors = {number: case.sector(number) for number in range(0x91, 0x94)}
    run.sector(sectors[0x91], 20000)
    run.sector(sectors[0x92], 30000)

    # Hold and drop table writes
    at = done + 1000
    first = case.failure(sectors[0x91], first_config, spread([PLUS] * 4, 3), no_zero)
    run.report(first.beats(), at, intent=intent_of(first))
    column = 77
    word = case.table.word(column)
    run.write(regs.SHIFT_ADDR, column, at=at + 1500)
    run.write(regs.SHIFT_DATA_LO, word & 0xFFFFFFFF)
    run.write(regs.SHIFT_DATA_HI, word >> 32)
    run.write(regs.SHIFT_DATA_HI, word >> 32)
    run.read(regs.STATUS, mask=0x6)
    run.read(regs.STATUS, mask=0x7, at=at + 6200)
    run.read(regs.SHIFT_ADDR)

    # Reset the ring mid-search
    reset_at = run.ring_time + 300
    run.reset(reset_at, 2, 8)
    run.read(regs.STATUS, mask=0x7, at=reset_at + 400)
    run.read(regs.TARGET)
    run.read(regs.THRESHOLDS)
    at = answered(at, first) + GAP

    # Rewrite during the next search
    second = case.failure(sectors[0x92], first_config, spread([PLUS, PLUS, PLUS_PLUS, PLUS], 7), no_zero)
    run.report(second.beats(), at, intent=intent_of(second))
    run.write_config(second_config, at=at + 6000)
    at = answered(at, second) + GAP
    pair = case.failure(sectors[0x91], first_config, spread([PLUS, PLUS_PLUS], 11), exact_zero)
    pair_second = Failure(pair.sector, case.table, pair.errors, second_config)
    pair_second.result = case.answer(pair.sector.samples, pair_second.beats(), case.table, second_config)
    assert differs(case, pair_second, first_config)
    run.report(pair_second.beats(), at, intent=intent_of(pair_second))
    at = answered(at, pair_second) + GAP

    # Keep a request across reset
    run.reset(at, 1, 3000)
    run.write(regs.THRESHOLDS, (20 << 16) | 1, at=at + 500)
    held = run.sector(sectors[0x93], at + 3100)
    final = case.failure(sectors[0x93], third_config, spread([PLUS, PLUS_PLUS], 15), exact_zero)
    assert differs(case, final, second_config)
    at = held + 500
    run.report(final.beats(), at, intent=intent_of(final))
    run.read(regs.REPORTS, at=settled(at, final))


def ring_config(case):
    run = case.run

    # Read reset values
    run.read(regs.ID)
    readable = list(regs.RESET_VALUES) + [regs.STATUS, regs.REPORTS, regs.LAST_TESTED]
    for address in readable:
        run.read(address)

    # Write and read patterns
    for pattern in (0xFFFFFFFF, 0x5A5A5A5A, 0x00000000):
        for address in regs.RESET_VALUES:
            value = pattern
            if address == regs.POOLS:
                value = {0xFFFFFFFF: 0x03FF0400, 0x5A5A5A5A: 0x015A025A, 0: 0x00030002}[pattern]
            run.write(address, value)
        for address in regs.RESET_VALUES:
            run.read(address)

    # Write a different value to every register
    for address in regs.RESET_VALUES:
        run.write(address, 0x00780097 if address == regs.POOLS else (0x9E3779B9 * address) & 0xFFFFFFFF)
    for address in regs.RESET_VALUES:
        run.read(address)

    # Try unknown addresses
    for address in (0x0F, 0x13, 0x14, 0x17, 0x1B, 0x20, 0x55, 0x7F):
        run.write(address, 0xFFFFFFFF)
        run.read(address, mask=0xFFFFFFFF)

    # Pass frames along
    run.write(regs.METRIC_SHIFT, 0x9)
    for hop in (1, 2, 17, 31):
        run.pass_through(regs.METRIC_SHIFT, 0x3, hop)
    run.read(regs.METRIC_SHIFT)

    # Cut frames by start bytes
    for count in (1, 3, 6):
        run.cut(regs.METRIC_SHIFT, 0x5, count)
        run.read(regs.METRIC_SHIFT)
    run.cut(regs.TARGET, 0x12345, 4)
    run.write(regs.TARGET, 0x2ABCDEF)
    run.read(regs.TARGET)

    # Write the table idle and wrap the address, with another write between the halves
    run.write(regs.SHIFT_ADDR, 254)
    for place in range(3):
        run.write(regs.SHIFT_DATA_LO, 0x01020304 + place)
        run.write(regs.ENERGY + place, 0x1A5A5 - place)
        run.write(regs.SHIFT_DATA_HI, 0x00506 + place)
        run.read(regs.SHIFT_ADDR)
        run.read(regs.SHIFT_DATA_LO)
    run.read(regs.STATUS, mask=0x4)
    run.read(regs.SHIFT_DATA_HI)
    run.read(regs.ID)
    run.read(regs.STATUS, mask=0x7)
    run.read(regs.REPORTS)
    run.read(regs.LAST_TESTED)

    # Reset the ring
    reset_at = run.ring_time + 200
    run.reset(reset_at, 2, 6)
    run.read(regs.METRIC_SHIFT, at=reset_at + 400)
    run.read(regs.TARGET)
    run.read(regs.POOLS)
    run.read(regs.STATUS)


def triples(case):
    run = case.run
    config = base_config(triple_threshold=16, triple_pool=48)
    done = run.configure(config, case.table)
    sectors = [case.sector(0xA1), case.sector(0xA2)]
    run.sector(sectors[0], 20000)
    run.sector(sectors[1], 30000)
    at = done + 1000

    # Correct a triple
    triple = case.failure(sectors[0], config, spread([PLUS, PLUS_PLUS, PLUS_MINUS], 3, step=10), exact_zero)
    run.report(triple.beats(), at, intent=intent_of(triple))
    at = answered(at, triple) + GAP

    # Search a pair as triples
    pair = case.failure(sectors[1], config, spread([PLUS_MINUS_PLUS, TRIPLE_PLUS], 6, step=17), no_zero)
    run.report(pair.beats(), at, intent=intent_of(pair))
    at = answered(at, pair)
    run.read(regs.LAST_TESTED, at=at + 700)
    at += GAP

    # Cancel a shared check between the second and third events. Keep four triples whose
    # zeros fall on four different lanes in every bank phase.
    chosen = []
    for first, second in ((first, second) for first in (1, 2, 3) for second in range(first + 3, first + 11)):
        triple = overlapped_triple(case, sectors[len(chosen) % 2], config, first, second, second + 18)
        if triple is None:
            continue
        lanes = zero_lanes(triple)
        if all(lane != other for _, others in chosen for lane, other in zip(lanes, others)):
            chosen.append((triple, lanes))
        if len(chosen) == 4:
            break
    assert len(chosen) == 4
    for triple, _ in chosen:
        run.report(triple.beats(), at, intent=intent_of(triple))
        at = answered(at, triple) + GAP
    run.read(regs.REPORTS, at=at + 200)

    # Enlarge the triple pool
    deep = config.but(triple_pool_raw=192)
    run.write(regs.POOLS, (192 << 16) | config.pair_pool_raw)
    plan = lambda attempt: [(PLUS, (1 + 2 * attempt) * SUB_BLOCK + 100), (PLUS, (1 + 2 * attempt) * SUB_BLOCK + 400),
                            (PLUS_PLUS, (40 + attempt) * SUB_BLOCK + 200)]
    grouped = case.failure(sectors[0], deep, plan, exact_zero)
    assert max(grouped.result.combination) >= 64
    at = run.ring_time + COPY_SETTLE
    run.report(grouped.beats(), at, intent=intent_of(grouped))
    run.read(regs.REPORTS, at=settled(at, grouped))


def header_flags(case):
    run = case.run
    full = base_config()
    config = full.but(masks=(0,) + full.masks[1:], energies=(0,) + full.energies[1:])
    done = run.configure(config, case.table)
    sector = case.sector(0xB1)
    run.sector(sector, 20000)
    at = done + 1000

    # Shape the searched reports
    triple = case.failure(sector, config, spread([PLUS_PLUS, PLUS_MINUS, PLUS_PLUS], 1, step=13), exact_zero)
    stuck = unlowered(case, sector, full, config, 20)
    single = case.failure(sector, config, spread([PLUS_PLUS], 5), exact_zero)
    lowered = case.failure(sector, config, spread([PLUS_PLUS] * 4, 4), gained)
    pair = case.failure(sector, config, spread([PLUS_MINUS, PLUS_PLUS], 9), exact_zero)
    empty = {"combination_kind": 0, "no_gain": 0}

    # Send each list of kind 0 two reports after a list with a field set. Both then use one
    # context, and a field left over from the earlier list shows up.
    run.report(triple.beats(), at, intent=flagged(triple, 3, 0))
    at = answered(at, triple) + GAP
    run.report(stuck.beats(), at, intent=flagged(stuck, 1, 1))
    at = answered(at, stuck) + GAP
    end = run.report(pair.beats(), at, count=1, intent={"kind": "malformed", "status": MALFORMED, **empty})
    at = end + 200
    clean = Failure(sector, case.table, [], config)
    run.report(clean.beats(), at, intent={"status": CORRECTED, "flips": 0, "weight": 0, **empty})
    at = transfer(at) + GAP

    # Answer a single and a best-effort list with gain
    run.report(single.beats(), at, intent=flagged(single, 1, 0))
    at = answered(at, single) + GAP
    run.report(lowered.beats(), at, intent=flagged(lowered, 3, 0))
    at = answered(at, lowered) + GAP

    # Ask for a sector not held, then correct a pair
    stranger = lowered.beats()
    stranger[0] = 0x7E
    run.report(stranger, at, intent={"kind": "expired", "status": EXPIRED, **empty})
    at = transfer(at) + GAP
    run.report(pair.beats(), at, intent=flagged(pair, 2, 0))
    run.read(regs.REPORTS, at=settled(at, pair))

    # Halve the energies, so that the events over a single-bit error rank first in their
    # sub-blocks and a pair or triple of them has a larger summed metric than one alone. Raise
    # the thresholds, so that W of 4 searches singles only, 8 pairs and 12 triples.
    halved = config.but(pair_threshold=5, triple_threshold=10,
                        energies=tuple(energy // 2 for energy in config.energies))
    run.write_config(halved)
    at = run.ring_time + COPY_SETTLE
    pair_stuck = without_gain(case, sector, full, halved, (3, 12), 2)
    triple_stuck = without_gain(case, sector, full, halved, (2, 9, 16), 3)
    single_stuck = without_gain(case, sector, full, halved, (44,), 1)
    corrected = case.failure(sector, halved, spread([PLUS_PLUS], 30), exact_zero)

    # Answer a pair and a triple without gain
    for failure, kind in ((pair_stuck, 2), (triple_stuck, 3)):
        run.report(failure.beats(), at, intent=flagged(failure, kind, 1))
        at = answered(at, failure) + GAP

    # Hold a single without gain at the port until the corrected list behind it is ready. One
    # cycle of ready takes its header, and the next list then waits with ready low.
    end = run.report(single_stuck.beats(), at, intent=flagged(single_stuck, 1, 1))
    run.ready(at + 4000, 0)
    run.report(corrected.beats(), end + 1, intent=flagged(corrected, 1, 0))
    release = answered(at + FRONT_END, corrected) + 200
    run.ready(release, 1)
    run.ready(release + 1, 0)
    run.ready(release + 1 + FOLLOW_HOLD, 1)
    run.read(regs.REPORTS, at=settled(release, corrected))

    # Check that both lists wait at the port before the single's header is taken
    def check():
        waiting = [report.ready_at[1] for report in run.reports[-2:]]
        if max(waiting) >= release:
            raise RuntimeError(f"header_flags: a list is ready only at {max(waiting)}, after the release at {release}")
    return check


def single_among(case, sector, config, extra, rng=None, attempts=20):
    # Inject a single-bit error and mark extra random checks unsatisfied besides its own. No
    # combination clears the random checks, and the best one must be the single over the error,
    # which every search tests long before its time limit. The list then stays the same however
    # far record writes of the next report delay the search.
    rng = case.rng if rng is None else rng
    mask, sign = config.masks[PLUS], config.signs[PLUS]
    for attempt in range(attempts):
        position = sector.find(int(rng.integers(0, BITS - SUB_BLOCK)), mask, sign)
        failure = Failure(sector, case.table, [(PLUS, position)], config)
        failure.syndrome[rng.choice(np.flatnonzero(failure.syndrome == 0), extra, replace=False)] = 1
        failure.weight = int(failure.syndrome.sum())
        failure.result = case.answer(sector.samples, failure.beats(), case.table, config)
        result = failure.result
        if no_zero(failure, result) and result.combination_kind == 1 and result.positions == (position,):
            return failure
    raise RuntimeError(f"{case.run.name}: no single stays the best combination among {extra} random checks")


def stopped_builds(case, sectors, config, at):
    # Search a full window of triples for the first sector while the records of a report for the
    # second, with every check unsatisfied, are written, and stop that report in its decision
    # beats, on even beats by the header of the next searched report and on odd ones by an early
    # dec_in_last. The next report's syndrome beats come after the latest answer to the search
    # before, so that each pair starts afresh.
    run = case.run
    full = unsatisfied(case, sectors[1], config)
    bad = {"kind": "malformed", "status": MALFORMED}
    cut_at = None
    searched = single_among(case, sectors[0], config, int(case.rng.integers(20, 61)))
    for stop in STOP_BEATS + (None,):
        times = None
        if cut_at is not None:
            times = [cut_at] + [at - 1 + index for index in range(1, 253)]
            times += [at + 252 + 2 * (index - 253) for index in range(253, len(searched.beats()))]
        end = run.report(searched.beats(), at, times=times, intent=intent_of(searched))
        resume = answered(at, searched) + WRITE_ALLOWANCE
        if stop is None:
            return resume
        if stop % 2 == 0:
            end = run.report(full.beats(), end + 1, count=stop, last_beat=-1, intent=bad)
            cut_at = end + 1
        else:
            end = run.report(full.beats(), end + 1, count=stop + 1, intent=bad)
            cut_at = None
        at = resume
        searched = single_among(case, sectors[0], config, int(case.rng.integers(20, 61)))


def long_windows(case, sectors, config, at, rng=None):
    # Offer three reports back to back, each with a single error among random unsatisfied checks
    # and a full window. The first two searches are overlapped by the next report's record writes.
    run = case.run
    rng = case.rng if rng is None else rng
    failures = []
    for place in range(3):
        extra = int(rng.integers(EXTRA_CHECKS[0], EXTRA_CHECKS[1] + 1))
        failures.append(single_among(case, sectors[place % 2], config, extra, rng))
    for failure in failures:
        end = run.report(failure.beats(), at, intent=intent_of(failure))
        at = end + 1
    return settled(end + 2 * FRONT_END, failures[-1])


def long_jobs_8(case):
    run = case.run
    config = base_config(pair_threshold=1, triple_threshold=4095, pair_pool=1024)
    done = run.configure(config, case.table)
    sectors = [case.sector(0xC1), case.sector(0xC2)]
    run.sector(sectors[0], 20000)
    run.sector(sectors[1], 30000)
    at = long_windows(case, sectors, config, done + 1000)
    run.read(regs.LAST_TESTED, at=at)
    run.read(regs.REPORTS)

    # Send a long transfer one beat a cycle
    error = sectors[0].find(31 * SUB_BLOCK, config.masks[PLUS], config.signs[PLUS])
    long = Failure(sectors[0], case.table, [(PLUS, error)], config).beats() + [0x5A5A] * EXTRA_BEATS
    end = run.report(long, run.ring_time + GAP, step=1, intent={"kind": "malformed", "status": MALFORMED})
    run.read(regs.REPORTS, at=transfer(end))


def back_to_back_8(case):
    # Offer groups of three reports A, B, A back to back, each a single error among random checks
    # with a full window of triples. Each group has its own seed, which draws its two sectors, its
    # reports and its start within the bank rotation. Groups start a multiple of GROUP_SPACING
    # apart, itself a multiple of the rotation, so that a group meets the rotation at the same
    # phase wherever it stands in the run. Its sectors are sent one word a cycle SECTOR_LEAD
    # cycles before it, once the last correlation of the group before has ended.
    run = case.run
    config = base_config(pair_threshold=1, triple_threshold=1, triple_pool=LONGEST_TRIPLES_8)
    done = run.configure(config, case.table)
    first = done + 1000
    for place, seed in enumerate(GROUP_SEEDS):
        rng = np.random.default_rng(seed)
        start = first + place * GROUP_SPACING + int(rng.integers(0, 8))
        sectors = [Sector(0xD0 + 2 * place + index, rng, TAPS, NOISE) for index in range(2)]
        run.stream(sectors, start - SECTOR_LEAD, 1.0)
        long_windows(case, sectors, config, start, rng)
    run.read(regs.LAST_TESTED, at=first + len(GROUP_SEEDS) * GROUP_SPACING)
    run.read(regs.REPORTS)

    # Check that every group ends before the next one starts
    def check():
        for place in range(len(GROUP_SEEDS)):
            sent = run.reports[3 * place + 2].sent[1]
            if sent + GAP >= first + (place + 1) * GROUP_SPACING:
                raise RuntimeError(f"back_to_back_8: group {place} may end at {sent}, too close to the next one")
    return check


def main():
    parser = argparse.ArgumentParser(description="Write the bench case folders")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=RUNS)
    arguments = parser.parse_args()
    total_start = time.time()
    rows = []
    for seed, name in enumerate(RUNS):
        if name not in arguments.runs:
            continue
        start = time.time()
        print(f"{name}: building", flush=True)
        case = Case(name, 1000 + seed)
        check = globals()[name](case)
        reports = case.run.evaluate()
        if check is not None:
            check()
        failures = case.run.check_intents()
        if failures:
            for line in failures:
                print(f"{name}: {line}")
            sys.exit(f"{name}: outcome differs from the intended one")
        size = case.run.write_files(os.path.join(arguments.out, name))
        answered_count = len([report for report in reports if not report.lost])
        latency = max([report.latency for report in reports if not report.lost] + [0])
        rows.append((name, len(reports), answered_count, case.run.end_cycle(), latency, size))
        print(f"{name}: {len(reports)} reports, {answered_count} answered, {case.run.end_cycle()} cycles, "
              f"latency bound {latency}, {size / 1e6:.2f} MB, {time.time() - start:.1f} s", flush=True)
    print()
    print(f"{'run':14} {'reports':>7} {'answered':>8} {'cycles':>8} {'latency':>8} {'MB':>6}")
    for name, count, answered_count, cycles, latency, size in rows:
        print(f"{name:14} {count:7} {answered_count:8} {cycles:8} {latency:8} {size / 1e6:6.2f}")
    print(f"total {sum(row[5] for row in rows) / 1e6:.2f} MB, {sum(row[3] for row in rows)} cycles, "
          f"{time.time() - total_start:.1f} s")


if __name__ == "__main__":
    main()
