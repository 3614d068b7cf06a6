#!/usr/bin/env python3
# Reference model checks
import argparse
import itertools
import os
import sys
import time

import numpy as np

from eepp import config as regs
from eepp.bench import RUN_LANES, read_block, read_case
from eepp.block import DUE_GUARD
from eepp.code import BITS, BLOCK, SUB_BLOCK, SUB_BLOCKS, ShiftTable
from eepp.config import RingNode, frame_bytes, frame_fields
from eepp.frontend import event_metrics, flipped_bits, front_end, matched, residual, symbols
from eepp.records import RECORDS, build_records, record_place, unpack
from eepp.report import BEST_EFFORT, CORRECTED, EXPIRED, MALFORMED, REPORT_BEATS, answer, flip_beats, split_beats
from eepp.scenario import Failure, Sector, make_config, make_table
from eepp.search import JOB_OVERHEAD, LANES, WINDOW_CYCLES, candidate_jobs, job_list, search
from eepp.timing import SEARCH_LIMIT, lane_schedule

TAPS = (6, 14, 17, 10, 3)
EVENTS = [(0b001, 0b000), (0b011, 0b010), (0b011, 0b000), (0b111, 0b010),
          (0b101, 0b000), (0b101, 0b100), (0b111, 0b000), (0b111, 0b110)]
FAULTS = ("flip", "duplicate", "syndrome", "case", "lanes", "table", "header", "alone", "whole", "due", "limit",
          "tail")
# Longest pair or triple job, by the specification's rule
JOB_COMBINATIONS = 256


class Checker:
    def __init__(self, fault):
        self.fault = fault
        self.failures = 0

    def result(self, name, problems, count, started):
        took = time.time() - started
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {len(problems)} problems in {count} items, first: {problems[0]}", flush=True)
        else:
            print(f"ok   {name}: {count} items, {took:.1f} s", flush=True)


def small_report(seed, config_changes=None, errors=None):
    rng = np.random.default_rng(seed)
    table = make_table(rng)
    settings = {"metric_shift": 3}
    settings.update(config_changes or {})
    config = make_config(TAPS, EVENTS, **settings)
    sector = Sector(0x33, rng, TAPS, 5.0)
    if errors is None:
        errors = [(0, 700), (2, 5000), (0, 12001), (6, 20000), (3, 30001)]
    placed = [(event, sector.find(start, config.masks[event], config.signs[event])) for event, start in errors]
    failure = Failure(sector, table, placed, config)
    return table, config, sector, failure


# Check metrics by formula
def check_front_end(checker):
    started = time.time()
    table, config, sector, failure = small_report(1, {"metric_shift": 0})
    config = config.but(metric_shift=0, masks=config.masks[:7] + (0b110,))
    samples = [int(value) for value in sector.samples]
    symbol = [2 * int(bit) - 1 for bit in failure.decisions]
    positions = list(range(0, 24)) + list(range(5000, 5010)) + list(range(BITS - 24, BITS))
    needed = sorted({position + offset for position in positions for offset in range(-4, 8)
                     if 0 <= position + offset < BITS})

    def error(k):
        return samples[k] - sum(config.taps[i] * symbol[k - i] for i in range(5) if k - i >= 0)

    errors = {k: error(k) for k in needed}
    for k in range(max(0, needed[0] - 4), min(BITS, needed[-1] + 5)):
        errors.setdefault(k, error(k))

    def correlation(k):
        return sum(config.taps[i] * errors[k + i] for i in range(5) if k + i < BITS)

    metrics = event_metrics(symbols(failure.decisions), matched(residual(sector.samples, symbols(failure.decisions),
                                                                         config.taps), config.taps), config)
    problems = []
    for position in positions:
        for event in range(8):
            mask = config.masks[event]
            expected = None
            bits = flipped_bits(mask)
            if mask & 1 and position + bits[-1] < BITS:
                signs = [-1 if (config.signs[event] >> bit) & 1 else 1 for bit in bits]
                products = {symbol[position + bit] * sign for bit, sign in zip(bits, signs)}
                if len(products) == 1:
                    value = -sum(symbol[position + bit] * correlation(position + bit) for bit in bits)
                    value -= config.energies[event]
                    expected = max(-2048, min(2047, value >> config.metric_shift))
            got = int(metrics[event, position])
            got = None if got < -4096 else got
            if got != expected:
                problems.append(f"position {position} event {event}: {got} against {expected}")
    checker.result("correlation and event metrics", problems, len(positions) * 8, started)


# Check ranking by sorting
def check_ranking(checker):
    started = time.time()
    table, config, sector, failure = small_report(2)
    config = config.but(metric_shift=0)
    ranked = front_end(sector.samples, failure.decisions, config)
    metrics = event_metrics(symbols(failure.decisions), matched(residual(sector.samples, symbols(failure.decisions),
                                                                         config.taps), config.taps), config)
    problems = []
    for block in range(SUB_BLOCKS):
        candidates = []
        for position in range(block * SUB_BLOCK, (block + 1) * SUB_BLOCK):
            valid = [(int(metrics[event, position]), -event) for event in range(8) if metrics[event, position] > -4096]
            if valid:
                metric, negative_event = max(valid)
                candidates.append((-metric, position, -negative_event))
        candidates.sort()
        expected = [(position, event, -metric) for metric, position, event in candidates[:16]]
        expected += [None] * (16 - len(expected))
        if ranked[block] != expected:
            problems.append(f"sub-block {block}")
    checker.result("ranking by sub-block", problems, SUB_BLOCKS, started)


# Check record fields
def check_records(checker):
    started = time.time()
    table, config, sector, failure = small_report(3)
    ranked = front_end(sector.samples, failure.decisions, config)
    records = build_records(ranked, table, failure.syndrome, config, context=1)
    problems = []
    boundary = 0
    for record in records:
        fields = unpack(record.pack())
        if fields["index"] != record.index or fields["context"] != 1 or fields["zero"]:
            problems.append(f"record {record.index} index, context or zero bits")
        if record_place(record.index, 1) != (record.index % 8, 128 + record.index // 8):
            problems.append(f"record {record.index} place")
        if record.empty:
            if record.pack() != (record.index << 104) | (1 << 114) | 0xFFFF:
                problems.append(f"record {record.index} empty layout")
            continue
        for key in ("position", "event", "mask", "metric", "delta", "runs", "syndrome_bits", "single_only"):
            if fields[key] != getattr(record, key):
                problems.append(f"record {record.index} field {key}")
        column, offset = divmod(record.position, BLOCK)
        bits = flipped_bits(record.mask)
        if record.single_only:
            boundary += 1
            counts = {}
            for bit in bits:
                for check in table.bit_checks[record.position + bit]:
                    counts[int(check)] = counts.get(int(check), 0) + 1
            delta = sum(1 - 2 * int(failure.syndrome[check]) for check, count in counts.items() if count % 2)
        else:
            delta = 0
            for entry, (row, start) in enumerate(fields["runs"]):
                for bit in bits:
                    delta += 1 - 2 * fields["syndrome_bits"][3 * entry + bit]
                    if failure.syndrome[BLOCK * row + (start + bit) % BLOCK] != fields["syndrome_bits"][3 * entry + bit]:
                        problems.append(f"record {record.index} syndrome bit")
        if delta != record.delta or not -12 <= delta <= 12:
            problems.append(f"record {record.index} change in weight {record.delta} against {delta}")
    checker.result(f"record layout and footprints ({boundary} single-only)", problems, len(records), started)


# Check jobs and window
def check_jobs(checker):
    started = time.time()
    base = make_config(TAPS, EVENTS, 3)
    settings = [
        (5, base, 4), (30, base, 4), (30, base.but(triple_threshold=10), 4), (30, base.but(pair_pool_raw=1024), 4),
        (30, base.but(pair_pool_raw=0, triple_pool_raw=0), 4), (30, base.but(triple_threshold=1, triple_pool_raw=1024), 4),
        (30, base.but(triple_threshold=1, triple_pool_raw=5), 4), (3, base.but(pair_threshold=4), 4),
        (30, base.but(pair_pool_raw=1024), 8), (30, base.but(triple_threshold=1, triple_pool_raw=300), 8),
        (30, base.but(pair_pool_raw=300), 6),
    ]
    problems = []
    longest = 0
    for weight, config, lanes in settings:
        limit = WINDOW_CYCLES * lanes
        jobs, tested = job_list(weight, config, lanes)
        if checker.fault == "duplicate":
            jobs.append(jobs[-1])
        combinations = []
        handed = 0
        cost = 0
        streams = {}
        for job in jobs:
            if cost >= limit:
                problems.append(f"job handed out after the window was full ({weight}, {config.pair_pool_raw})")
            handed += len(job)
            cost += len(job) + (JOB_OVERHEAD if job.kind else 0)

            # Require each prefix's stream to be cut into full jobs and one with the rest
            if job.kind:
                key = (job.kind, job.first_prefix, job.second_prefix)
                previous = streams.get(key)
                start = (job.second_prefix if job.kind == 2 else job.first_prefix) + 1
                if previous is None and job.first != start or previous is not None and (
                        len(previous) != JOB_COMBINATIONS or job.first != previous.last + 1):
                    problems.append(f"job {key} from {job.first} to {job.last} does not follow its prefix's last job")
                if not 1 <= len(job) <= JOB_COMBINATIONS:
                    problems.append(f"job {key} holds {len(job)} combinations")
                streams[key] = job
            for streamed in range(job.first, job.last + 1):
                combination = {0: (streamed,), 1: (job.first_prefix, streamed),
                               2: (job.first_prefix, job.second_prefix, streamed)}[job.kind]
                combinations.append(combination)
        if len(set(combinations)) != len(combinations):
            problems.append(f"combination tested twice (weight {weight})")
        if handed != tested:
            problems.append(f"count {tested} against {handed}")
        following = list(candidate_jobs(weight, config))[len(jobs):]
        if following and cost < limit:
            problems.append(f"window closed at cost {cost} with jobs left (weight {weight})")

        # Bound the lane schedule by list scheduling, with every row wait and prefix load
        durations = [10 if job.kind == 0 else len(job) + 32 for job in jobs]
        bound = sum(durations) / lanes + max(durations)
        timing = lane_schedule(jobs[:-1] if checker.fault == "lanes" else jobs, weight % 8, lanes=lanes)
        longest = max(longest, timing.last_issue)
        if timing.issues != tested or timing.last_issue > bound:
            problems.append(f"lanes read {timing.issues} of {tested} combinations by cycle {timing.last_issue}")
        keyed = [(len(item), item) for item in combinations]
        if keyed != sorted(keyed):
            problems.append("combinations out of canonical order")
        pool = config.triple_pool if weight >= config.triple_threshold else config.pair_pool
        for item in combinations:
            if len(item) > 1 and (list(item) != sorted(set(item)) or item[-1] >= pool):
                problems.append(f"combination {item} outside the pool")
                break
    checker.result(f"jobs, window, canonical order and lane reads (longest search {longest} cycles)",
                   problems, len(settings), started)


# Check the time limit under record writes
def check_limit(checker):
    started = time.time()
    problems = []
    base = make_config(TAPS, EVENTS, 3)
    limit = 1 << 30 if checker.fault == "limit" else SEARCH_LIMIT
    count = 0
    for lanes, config in ((4, base.but(triple_threshold=1, triple_pool_raw=783)),
                          (8, base.but(triple_threshold=1, triple_pool_raw=257)),
                          (10, base.but(triple_threshold=4095, pair_pool_raw=1024))):
        jobs, tested = job_list(30, config, lanes)
        singles = sum(len(job) for job in jobs if job.kind == 0)
        for spacing in (4.0, 4.4):
            # Write 1,024 records from the search start on, their banks in turn as the builder does
            for phase in (0, 3):
                writes = {int(spacing * write): (write + phase) & 7 for write in range(RECORDS)}
                timing = lane_schedule(jobs, phase, lanes=lanes, writes=writes, limit=limit)
                free = lane_schedule(jobs, phase, lanes=lanes, writes=writes, limit=1 << 30)
                early = lane_schedule(jobs[:128], phase, lanes=lanes, writes=writes, limit=limit)
                count += 1
                if free.last_issue < SEARCH_LIMIT:
                    problems.append(f"{lanes} lanes, writes every {spacing}: search ends at {free.last_issue} "
                                    f"without reaching the limit")
                if timing.last_issue >= SEARCH_LIMIT or not timing.cut or timing.issues >= tested:
                    problems.append(f"{lanes} lanes, writes every {spacing}: last read in cycle {timing.last_issue}, "
                                    f"{timing.issues} of {tested} combinations, cut {timing.cut}")
                if early.issues != singles or early.last_issue >= SEARCH_LIMIT // 4:
                    problems.append(f"{lanes} lanes, writes every {spacing}: singles end in cycle {early.last_issue}")
    checker.result("search time limit under record writes, singles well before it", problems, count, started)


def brute_force(records, syndrome, config, table, lanes=LANES, whole=False):
    # Enumerate the window plainly, with every prefix's stream in groups of at most 256
    weight = int(syndrome.sum())
    limit = WINDOW_CYCLES * lanes
    groups = [[(row * 8 + place,) for place in range(8)] for row in range(RECORDS // 8)]
    streams = []
    if weight >= config.triple_threshold:
        pool = config.triple_pool
        for first, second in itertools.combinations(range(pool - 1), 2):
            streams.append([(first, second, third) for third in range(second + 1, pool)])
    elif weight >= config.pair_threshold:
        pool = config.pair_pool
        streams += [[(first, second) for second in range(first + 1, pool)] for first in range(pool - 1)]
    size = 1 << 20 if whole else JOB_COMBINATIONS
    for stream in streams:
        groups += [stream[start:start + size] for start in range(0, len(stream), size)]
    window = []
    cost = 0
    for group in groups:
        if cost >= limit:
            break
        window += group
        cost += len(group) + (12 if len(group[0]) > 1 else 0)
    unsatisfied = set(np.flatnonzero(syndrome).tolist())
    footprints = {}
    for record in records:
        if record.empty:
            continue
        counts = {}
        for position in record.flips():
            for check in table.bit_checks[position]:
                counts[int(check)] = counts.get(int(check), 0) + 1
        footprints[record.index] = {check for check, count in counts.items() if count % 2}
    best = None
    zeros = 0
    for order, combination in enumerate(window):
        chosen = [records[index] for index in combination]
        if any(record.empty for record in chosen):
            continue
        if len(chosen) > 1 and any(record.single_only for record in chosen):
            continue
        if any(abs(left.position - right.position) < 3 for left, right in itertools.combinations(chosen, 2)):
            continue
        remaining = set(unsatisfied)
        for record in chosen:
            remaining ^= footprints[record.index]
        key = (len(remaining), -sum(record.metric for record in chosen), order)
        zeros += len(remaining) == 0
        if best is None or key < best[0]:
            best = (key, combination)
    return best, zeros, len(window)


def header_fields(beat):
    return {"status": (beat >> 8) & 3, "flips": (beat >> 10) & 0xF, "weight": (beat >> 14) & 0xFFF,
            "kind": (beat >> 26) & 3, "no_gain": (beat >> 28) & 1, "top": beat >> 29}


def check_search(checker):
    started = time.time()
    problems = []
    cases = [
        (4, {"pair_pool": 40}, [(0, 700), (0, 5000), (2, 12001)], False, 4),
        (5, {"triple_threshold": 10, "triple_pool": 18}, None, False, 4),
        (6, {"pair_pool": 300}, [(0, 900), (0, 9000), (2, 15000), (0, 25000)], False, 4),
        (7, {"triple_threshold": 10, "triple_pool": 64}, [(2, 1200), (1, 8000), (0, 17000)], False, 4),
        (8, {"pair_threshold": 4000, "triple_threshold": 4000}, None, False, 4),
        (9, {"pair_pool": 60}, [(0, 3000)], True, 4),
        (10, {"pair_pool": 1024}, [(0, 900), (0, 9000), (2, 15000), (0, 25000)], False, 8),
        (11, {"triple_threshold": 10, "triple_pool": 300}, [(2, 1200), (1, 8000), (0, 17000)], False, 8),
    ]
    for seed, changes, errors, single_bit_off, lanes in cases:
        table, config, sector, failure = small_report(seed, changes, errors)

        # Turn off the single-bit event under a single-bit error
        if single_bit_off:
            config = config.but(masks=(0,) + config.masks[1:], energies=(0,) + config.energies[1:])
        ranked = front_end(sector.samples, failure.decisions, config)
        records = build_records(ranked, table, failure.syndrome, config)
        syndrome = failure.syndrome.copy()
        if checker.fault == "syndrome":
            syndrome[int(np.flatnonzero(syndrome == 0)[0])] = 1
        result = search(records, syndrome, config, lanes)
        (key, combination), zeros, size = brute_force(records, failure.syndrome, config, table, lanes,
                                                      checker.fault == "whole")
        got = (result.combination, result.weight, result.metric, result.zeros, result.tested)
        want = (combination, key[0], -key[1], zeros, size)
        if got != want:
            problems.append(f"seed {seed}: search {got}, brute force {want}")

        # Compare header fields and list length with the brute-force combination. A list without
        # gain is its header alone.
        beats = answer(sector.samples, failure.beats(), table, config, lanes=lanes).beats()
        fields = header_fields(beats[0])
        got = (fields["status"], fields["weight"], fields["kind"], fields["no_gain"], fields["top"], fields["flips"],
               len(beats))
        no_gain = int(key[0] > 0 and key[0] >= failure.weight)
        flips = 0 if no_gain else sum(len(records[index].flips()) for index in combination)
        want = (int(key[0] > 0), key[0], len(combination), no_gain, 0, flips, 1 + (flips + 1) // 2)
        if got != want:
            problems.append(f"seed {seed}: header (status, weight, kind, no gain, top, flips, beats) {got}, "
                            f"brute force {want}")
    checker.result("search and header fields against brute force", problems, len(cases), started)

    # Answer a window without a valid combination, here with every event disabled
    started = time.time()
    table, config, sector, failure = small_report(12)
    config = config.but(masks=(0,) * 8, energies=(0,) * 8)
    beats = answer(sector.samples, failure.beats(), table, config).beats()
    fields = header_fields(beats[0])
    got = (fields["status"], fields["weight"], fields["kind"], fields["no_gain"], fields["flips"], len(beats))
    want = (BEST_EFFORT, failure.weight, 0, 1, 0, 1)
    problems = [] if got == want else [f"header (status, weight, kind, no gain, flips, beats) {got}, expected {want}"]
    checker.result("window without a valid combination", problems, 1, started)


# Check ring framing
def check_ring(checker):
    started = time.time()
    problems = []
    node = RingNode()

    def send(bytes_in):
        return [node.step(byte) for byte in bytes_in + [0, 0]][2:]

    reply = send(frame_bytes(regs.OP_WRITE, 0, regs.METRIC_SHIFT, 0x7))
    if frame_fields(reply)[:3] != (regs.OP_WRITE_ACK, 0, regs.METRIC_SHIFT) or node.registers[regs.METRIC_SHIFT] != 7:
        problems.append("write acknowledge")
    reply = send(frame_bytes(regs.OP_READ, 0, regs.ID, 0))
    if frame_fields(reply) != (regs.OP_READ_REPLY, 0, regs.ID, regs.ID_VALUE):
        problems.append("read reply")
    reply = send(frame_bytes(regs.OP_WRITE, 3, regs.METRIC_SHIFT, 0x2))
    if frame_fields(reply) != (regs.OP_WRITE, 2, regs.METRIC_SHIFT, 0x2) or node.registers[regs.METRIC_SHIFT] != 7:
        problems.append("pass-through")
    send(frame_bytes(regs.OP_WRITE, 0, regs.METRIC_SHIFT, 0x3)[:5] + frame_bytes(regs.OP_READ, 0, regs.METRIC_SHIFT, 0))
    if node.registers[regs.METRIC_SHIFT] != 7:
        problems.append("cut frame applied")
    if send([0x12, 0x05]) != [0, 0]:
        problems.append("idle bytes")
    reply = send(frame_bytes(regs.OP_READ, 0, 0x55, 0))
    if frame_fields(reply)[3] != 0:
        problems.append("unknown address")

    # Load two table words, then drop one
    send(frame_bytes(regs.OP_WRITE, 0, regs.SHIFT_ADDR, 255))
    for low, high in ((0x11111111, 0x2), (0x33333333, 0x4)):
        send(frame_bytes(regs.OP_WRITE, 0, regs.SHIFT_DATA_LO, low))
        send(frame_bytes(regs.OP_WRITE, 0, regs.SHIFT_DATA_HI, high))
    node.table_busy = checker.fault != "table"
    send(frame_bytes(regs.OP_WRITE, 0, regs.SHIFT_DATA_HI, 0x6))
    expected = [(255, 0x211111111), (0, 0x433333333)]
    if node.table_writes != expected or node.read(regs.SHIFT_ADDR) != 1 or node.read(regs.STATUS) != 4:
        problems.append(f"table writes {node.table_writes}, address {node.read(regs.SHIFT_ADDR)}")
    if frame_fields(send(frame_bytes(regs.OP_READ, 0, 0x13, 0)))[3] != 0:
        problems.append("former table write address")
    checker.result("ring node framing and table writes", problems, 8, started)


# Check case folders
def table_from_frames(frames):
    values = dict(regs.RESET_VALUES)
    words = {}
    for frame in frames:
        if frame.op == 0 and frame.hop == 0:
            values[frame.address] = frame.data
            if frame.address == regs.SHIFT_DATA_HI:
                address = values[regs.SHIFT_ADDR] & 0xFF
                words.setdefault(address, values[regs.SHIFT_DATA_LO] | (values[regs.SHIFT_DATA_HI] << 32))
                values[regs.SHIFT_ADDR] = address + 1
    if len(words) < 256:
        return None
    return ShiftTable.from_words([words[column] for column in range(256)])


def late_beats(inputs):
    # Beats past beat 2,556 of a transfer, apart from those near a clk reset
    resets = [(reset.at, reset.at + reset.length) for reset in inputs.rst if reset.which & 1]
    late = []
    place = None
    header = 0
    for index, beat in enumerate(inputs.dec):
        if beat.first:
            place = 0
            header = beat.at
        elif place is not None:
            place += 1
        if place is not None and any(header < start <= beat.at for start, end in resets):
            place = None
        near = any(start - DUE_GUARD <= beat.at <= end + DUE_GUARD for start, end in resets)
        if place is not None and place >= REPORT_BEATS and not near:
            late.append(index)
        if beat.last:
            place = None
    return late


def check_cases(checker, folder):
    started = time.time()
    problems = []
    count = 0
    seen = set()
    tails = {}
    runs = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name, "expect.hex")))
    for name in runs:
        inputs, expect = read_case(os.path.join(folder, name))
        block = read_block(os.path.join(folder, name), inputs)
        if block.lanes != RUN_LANES.get(name, LANES):
            problems.append(f"{name}: generated for {block.lanes} lanes, expected {RUN_LANES.get(name, LANES)}")
            continue
        reports = block.run()

        # Compare the marks of beats due at once
        marks = [beat.due for beat in inputs.dec]
        if checker.fault == "due" and marks:
            marks[-1] ^= 1
        if marks != block.due:
            wrong = next(index for index, (mark, model) in enumerate(zip(marks, block.due)) if mark != model)
            problems.append(f"{name}: mark of decoder beat {wrong} differs from a new evaluation")

        # Require every beat of a transfer from beat 2,557 on to be due at once
        late = late_beats(inputs)
        if checker.fault == "tail" and late:
            marks[late[0]] = 0
        refused = [index for index in late if not marks[index]]
        if refused:
            problems.append(f"{name}: decoder beat {refused[0]}, past beat 2,556 of its transfer, is not due at once")
        tails.setdefault(block.lanes, 0)
        tails[block.lanes] += len(late)
        answered = [report for report in reports if not report.lost]
        lines = []
        for report in answered:
            beats = report.answer.beats()
            lines += [(1 if index == len(beats) - 1 else 0, beat) for index, beat in enumerate(beats)]
        if checker.fault == "case" and lines:
            lines[0] = (lines[0][0], lines[0][1] ^ 1)
        if lines != expect[:-1] or expect[-1][0] != 3:
            problems.append(f"{name}: expected lines differ from a new evaluation")

        # Check header fields of the expected lists
        lists = [[]]
        for kind, data in expect[:-1]:
            if kind in (0, 1):
                lists[-1].append(data)
            if kind == 1:
                lists.append([])
        if len(lists) - 1 != len(answered) or lists[-1]:
            problems.append(f"{name}: {len(lists) - 1} expected lists for {len(answered)} answers")
        for report, beats in zip(answered, lists):
            # Put back the data beats of a list without gain, as the base netlist sends them
            if checker.fault == "alone" and report.answer.no_gain:
                result = report.answer
                beats = flip_beats(result.sector, result.status, result.positions, result.weight,
                                   result.combination_kind, result.no_gain)
            fields = header_fields(beats[0])
            if checker.fault == "header":
                fields["no_gain"] ^= 1
            want = {"kind": 0, "no_gain": 0, "top": 0}
            if report.answer.searched:
                _, syndrome, _ = split_beats(report.beats)
                records = report.answer.records
                combination = report.answer.combination
                flips = [position for index in sorted(combination) for position in records[index].flips()]
                if list(report.answer.positions) != flips or any(records[index].empty for index in combination):
                    problems.append(f"{name} report {report.number}: flips are not those of records {combination}")
                want["kind"] = len(combination)
                want["no_gain"] = int(fields["status"] == BEST_EFFORT and fields["weight"] >= int(syndrome.sum()))
            elif fields["status"] in (EXPIRED, MALFORMED) and (fields["weight"] or fields["flips"]):
                problems.append(f"{name} report {report.number}: {fields['status']} list with flips or weight")
            got = {key: fields[key] for key in want}
            if got != want:
                problems.append(f"{name} report {report.number}: header {got}, expected {want}")

            # Require a list without gain to be its header alone
            if fields["no_gain"] and (fields["flips"] or len(beats) != 1):
                problems.append(f"{name} report {report.number}: list without gain has {fields['flips']} flips "
                                f"and {len(beats)} beats, expected the header alone")
            searched = "searched" if report.answer.searched else "not searched"
            kind = fields["kind"] if fields["status"] == CORRECTED or fields["no_gain"] else None
            seen.add((searched, fields["status"], kind, fields["no_gain"]))

        table = table_from_frames(inputs.ring)
        for report in answered:
            if not report.answer.searched:
                continue
            count += 1
            _, syndrome, _ = split_beats(report.beats)
            positions = list(report.answer.positions)
            if checker.fault == "flip" and positions:
                positions[0] += 1
            flips = np.zeros(BITS, dtype=np.uint8)
            flips[positions] = 1
            remaining = int((syndrome ^ table.syndrome(flips)).sum())
            if remaining != report.answer.weight or (report.answer.status == CORRECTED) != (remaining == 0):
                problems.append(f"{name} report {report.number}: flips leave weight {remaining}, "
                                f"list says {report.answer.weight}")
        print(f"     {name}: {len(answered)} answers at {block.lanes} lanes, {sum(block.due)} beats due at once",
              flush=True)
    checker.result("case folders, header fields and corrected syndromes", problems, count, started)

    # Require a long transfer at every lane count
    started = time.time()
    missing = [f"no beat past beat 2,556 at {lanes} lanes" for lanes in (LANES, 8) if not tails.get(lanes)]
    counts = ", ".join(f"{number} at {lanes} lanes" for lanes, number in sorted(tails.items()))
    checker.result(f"beats past beat 2,556 due at once ({counts})", missing, len(tails), started)

    # Require every header outcome in some folder
    started = time.time()
    needed = {("searched", CORRECTED, 1, 0), ("searched", CORRECTED, 2, 0), ("searched", CORRECTED, 3, 0),
              ("searched", BEST_EFFORT, None, 0), ("searched", BEST_EFFORT, 1, 1),
              ("searched", BEST_EFFORT, 2, 1), ("searched", BEST_EFFORT, 3, 1),
              ("not searched", CORRECTED, 0, 0), ("not searched", EXPIRED, None, 0),
              ("not searched", MALFORMED, None, 0)}
    missing = [f"no list {item}" for item in sorted(needed - seen, key=str)]
    checker.result("header outcomes in the case folders", missing, len(needed), started)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--fault", choices=FAULTS, help="break one check on purpose, which must then fail")
    arguments = parser.parse_args()
    checker = Checker(arguments.fault)
    check_front_end(checker)
    check_ranking(checker)
    check_records(checker)
    check_jobs(checker)
    check_limit(checker)
    check_search(checker)
    check_ring(checker)
    if os.path.isdir(arguments.cases) and any(
            os.path.isfile(os.path.join(arguments.cases, name, "expect.hex")) for name in os.listdir(arguments.cases)):
        check_cases(checker, arguments.cases)
    else:
        checker.failures += 1
        print(f"FAIL case folders: none under {arguments.cases}")
    print("MODEL CHECK FAIL" if checker.failures else "MODEL CHECK PASS")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
