#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from simlog import SimulationLog


def main():
    parser = argparse.ArgumentParser(description="blend latency from a simulation log")
    parser.add_argument("log")
    parser.add_argument("--limit", type=int, default=20, help="most cycles to the eighth pixel")
    args = parser.parse_args()

    run = SimulationLog(args.log)
    problems = []
    pairs = collections.Counter()
    first_seen = {}
    done = None
    reads = 0
    for line in run.lines:
        match = re.match(r"READ (\d+) cycle (\d+) first (-?\d+) eighth (-?\d+)$", line)
        if match:
            index, cycle, first, eighth = map(int, match.groups())
            reads += 1
            pairs[first, eighth] += 1
            first_seen.setdefault((first, eighth), (index, cycle))
        match = re.match(r"DONE cycles (\d+) reads (\d+) pixels (\d+) outputs (\d+) expected (\d+) unmatched (\d+)$", line)
        if match:
            done = dict(zip(("cycles", "reads", "pixels", "outputs", "expected", "unmatched"), map(int, match.groups())))

    if done is None:
        problems.append("the run did not finish")
    else:
        print(f"run of {done['cycles']} cycles: {done['reads']} tile-buffer reads, {done['pixels']} blend pixels, "
              f"{done['outputs']} of {done['expected']} output words")
        if done["outputs"] != done["expected"]:
            problems.append("not every output word left the block")
        if done["reads"] == 0 or done["reads"] != reads or done["unmatched"] != 0:
            problems.append(f"{done['reads']} reads, {reads} with eight pixels, {done['unmatched']} left without pixels")
        if done["pixels"] != 8 * reads:
            problems.append(f"{done['pixels']} pixels for {reads} reads")

    print("cycles from the tile-buffer read to the blend output register")
    print(f"{'first pixel':>12} {'eighth pixel':>13} {'reads':>7} {'first read':>11} {'in cycle':>9}")
    for key in sorted(pairs):
        index, cycle = first_seen[key]
        print(f"{key[0]:>12} {key[1]:>13} {pairs[key]:>7} {index:>11} {cycle:>9}")
    if len(pairs) > 1:
        problems.append(f"the latency varies: {len(pairs)} different pairs of first and eighth pixel")
    for latency, last in pairs:
        if len(pairs) == 1:
            print(f"L = {latency}, L+7 = {last}, limit {args.limit}")
        if last != latency + 7:
            problems.append(f"the eighth pixel follows the first by {last - latency} cycles, not 7")
        if last > args.limit:
            problems.append(f"L+7 = {last} is over {args.limit}")

    run.report_reset_errors()
    problems += run.error_summary()
    for problem in problems[:20]:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
