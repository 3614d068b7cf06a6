#!/usr/bin/env python3
# Worst-case latency scan
import argparse
import os
import sys
import time
from multiprocessing import Pool

import make_cases as cases
from eepp import bench
from eepp.block import END_DRAIN
from eepp.search import job_list
from eepp.timing import lane_schedule

# Searches are timed for this initial weight, which is above both thresholds that choose their
# kind. The reports of a scanned run have a single error among random unsatisfied checks, so that
# their lists stay exact when a search runs to the time limit.
WEIGHT = 50
KINDS = {"p": range(2, 1025), "t": range(3, 1025)}


def config_for(kind, pool):
    if kind == "p":
        return cases.base_config(pair_threshold=1, triple_threshold=4095, pair_pool=pool)
    return cases.base_config(pair_threshold=1, triple_threshold=1, triple_pool=pool)


def search_time(item):
    # Longest search without record writes over the eight bank phases
    lanes, kind, pool = item
    jobs, tested = job_list(WEIGHT, config_for(kind, pool), lanes)
    longest = max(lane_schedule(jobs, phase, None, lanes).last_issue for phase in range(8)) + END_DRAIN
    return lanes, kind, pool, tested, longest


def write_run(item):
    # Three reports back to back over two held sectors, each with a full window
    out, lanes, kind, pool, seed = item
    name = f"{kind}{pool}"
    bench.RUN_LANES[name] = lanes
    case = cases.Case(name, seed)
    config = config_for(kind, pool)
    run = case.run
    done = run.configure(config, case.table)
    sectors = [case.sector(0xC1), case.sector(0xC2)]
    run.sector(sectors[0], 20000)
    run.sector(sectors[1], 30000)
    cases.long_windows(case, sectors, config, done + 1000)
    run.evaluate()
    run.write_files(os.path.join(out, name))
    return name


def main():
    parser = argparse.ArgumentParser(description="Find the longest searches and write back-to-back runs for them")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--margin", type=int, default=60, help="cycles below the longest search still written")
    parser.add_argument("--seed", type=int, default=81)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Time the search of every legal pool of each kind
    start = time.time()
    items = [(arguments.lanes, kind, pool) for kind, pools in KINDS.items() for pool in pools]
    print(f"timing {len(items)} searches at LANES = {arguments.lanes}", flush=True)
    with Pool(arguments.jobs) as pool:
        rows = pool.map(search_time, items, chunksize=16)
    longest = max(row[4] for row in rows)
    for kind, label in (("p", "pairs"), ("t", "triples")):
        worst = max((row for row in rows if row[1] == kind), key=lambda row: row[4])
        print(f"{label}: longest search {worst[4]} cycles at pool {worst[2]}, {worst[3]} combinations", flush=True)
    print(f"searches timed in {time.time() - start:.0f} s", flush=True)

    # Write a run for every pool within the margin of the longest
    chosen = [row for row in rows if row[4] >= longest - arguments.margin]
    print(f"writing {len(chosen)} runs with searches of {longest - arguments.margin} cycles or more", flush=True)
    os.makedirs(arguments.out, exist_ok=True)
    work = [(arguments.out, arguments.lanes, row[1], row[2], arguments.seed) for row in chosen]
    with Pool(arguments.jobs) as pool:
        names = pool.map(write_run, work, chunksize=1)
    with open(os.path.join(arguments.out, "runs.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"{len(names)} runs written to {arguments.out} in {time.time() - start:.0f} s", flush=True)
    if not names:
        sys.exit("no run written")


if __name__ == "__main__":
    main()
