#!/usr/bin/env python3
import argparse
import re
import sys

from simlog import SimulationLog

CONTROL_OUTPUTS = ["tile_in_ready", "luma_in_ready", "acc_in_ready", "pix_out_valid", "wb_out_valid"] + [
    f"scan_out[{index}]" for index in range(16)]


def main():
    parser = argparse.ArgumentParser(description="unknown control outputs in a four-state simulation")
    parser.add_argument("log")
    parser.add_argument("--cycles", type=int, default=10000, help="cycles the run must cover after reset")
    args = parser.parse_args()

    run = SimulationLog(args.log)
    problems = []

    outputs = {}
    done = None
    for line in run.lines:
        match = re.match(r"OUTPUT (\S+) unknown (\d+) first (-?\d+)$", line)
        if match:
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"DONE cycles (\d+) judged (\d+) tile (\d+) pix (\d+) wb (\d+)$", line)
        if match:
            done = dict(zip(("cycles", "judged", "tile", "pix", "wb"), map(int, match.groups())))

    if done is None:
        problems.append("the run did not finish")
    else:
        print(f"{done['judged']} edges judged from the fourth edge of reset, "
              f"{done['tile']} tile words taken, {done['pix']} pixels and {done['wb']} write-back words sent")
        if done["cycles"] < args.cycles:
            problems.append(f"the run covered {done['cycles']} cycles, fewer than {args.cycles}")
        if done["pix"] == 0 or done["wb"] == 0:
            problems.append("no output traffic, so the outputs were never exercised")

    print(f"{'output':<15} {'unknown edges':>14} {'first at cycle':>15}")
    for name in CONTROL_OUTPUTS:
        if name not in outputs:
            problems.append(f"{name} not reported")
            continue
        count, first = outputs[name]
        print(f"{name:<15} {count:>14} {first if count else '-':>15}")
        if count:
            problems.append(f"{name} unknown on {count} edges, first in cycle {first}")

    run.report_reset_errors()
    problems += run.error_summary()
    for problem in problems[:20]:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
