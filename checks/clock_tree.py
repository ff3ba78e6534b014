#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import statistics
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PORT_INPUTS = "tile_in_* luma_in_* acc_in_* pix_out_ready wb_out_ready rst_n scan_in*"
PORT_OUTPUTS = "tile_in_ready luma_in_ready acc_in_ready pix_out_* wb_out_* scan_out*"


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay, skew and port register spread")
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spread", type=float, default=5.0, help="share of the period from the mean for port registers, in percent")
    parser.add_argument("--out", default="build/checks/clock_tree")
    parser.add_argument("--watch", action="append", default=[],
                        help="registers, by name pattern, held to the port registers' spread as well")
    args = parser.parse_args()

    problems = []
    for path in (args.def_file, args.spef, args.sdc):
        if not os.path.isfile(path):
            problems.append(f"no file {path}")
    if problems:
        print("\n".join(problems))
        print("FAIL")
        return 1

    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "openroad.log")
    environment = dict(os.environ, CLOCK_DEF=args.def_file, CLOCK_SPEF=args.spef, CLOCK_SDC=args.sdc,
                       CLOCK_INPUTS=PORT_INPUTS, CLOCK_OUTPUTS=PORT_OUTPUTS)
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    command = ["openroad", "-threads", "4", "-exit", "-no_init", os.path.join(HERE, "clock_tree.tcl")]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0:
        problems.append(f"openroad ended with status {status}, see {log_path}")

    arrivals = collections.defaultdict(list)
    drivers = collections.Counter()
    missing = collections.Counter()
    sinks = ports = period = None
    done = False
    for line in open(log_path, errors="replace"):
        if line.startswith("ARRIVAL "):
            _, corner, early, late, port, driver, name = line.split(maxsplit=6)
            arrivals[corner].append((float(early), float(late), port == "1", name.strip()))
            if corner == "slow":
                drivers[driver] += 1
        elif line.startswith("NOARRIVAL "):
            missing[line.split()[1]] += 1
        elif line.startswith("SINKS "):
            sinks = int(line.split()[1])
        elif line.startswith("PERIOD "):
            period = float(line.split()[1])
        elif line.startswith("PORTS "):
            ports = int(line.split()[-1])
        elif line.startswith("DONE"):
            done = True
        elif re.match(r"^(\[ERROR|Error)", line):
            problems.append(line.strip())
    if not done:
        problems.append("the timing session did not finish")
    if period is None:
        problems.append("no clock period in the constraints")
        period = float("nan")
    spread = period * args.spread / 100
    if not sinks:
        problems.append("no register clock pins found")
    if not ports:
        problems.append("no registers found on port paths")
    for corner, count in missing.items():
        problems.append(f"{count} register clock pins without a clock arrival at the {corner} corner")
    if drivers and not any(re.match(r"^(BUF|CKBUF|INV|CKINV|HB)", name) for name in drivers):
        problems.append("no clock buffer drives a register, so no tree is built")

    print(f"clk at {sinks} register clock pins, {ports} registers on port paths; clock gates and memories left out")
    print(f"period {period:.0f} ps, port registers within {args.spread:g}% = {spread:.1f} ps of the mean arrival")
    print(f"{'corner':<7} {'insertion min':>13} {'mean':>7} {'max':>7} {'skew':>6} {'port spread':>12}  ps")
    for corner in ("slow", "fast"):
        pins = arrivals.get(corner)
        if not pins:
            problems.append(f"no arrivals at the {corner} corner")
            continue
        middle = [(early + late) / 2 for early, late, _, _ in pins]
        late = [late for _, late, _, _ in pins]
        mean = statistics.fmean(middle)
        offsets = [(abs((early + late_time) / 2 - mean), name) for early, late_time, port, name in pins if port]
        for pattern in args.watch:
            watched = [(abs((early + late_time) / 2 - mean), name) for early, late_time, _, name in pins
                       if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
            if not watched:
                problems.append(f"no register matches {pattern}")
            for offset, name in watched:
                print(f"{corner}: {name} is {offset:.1f} ps from the mean arrival")
            offsets += watched
        worst = max(offsets) if offsets else (float("nan"), "-")
        print(f"{corner:<7} {min(late):>13.1f} {statistics.fmean(late):>7.1f} {max(late):>7.1f} "
              f"{max(late) - min(late):>6.1f} {worst[0]:>12.1f}")
        if offsets and not worst[0] <= spread:
            far = sum(1 for offset, _ in offsets if not offset <= spread)
            problems.append(f"{corner}: {far} port registers more than {spread:.1f} ps from the mean arrival "
                            f"{mean:.1f} ps, worst {worst[0]:.1f} ps at {worst[1]}")
    print("insertion delay and skew use the late arrival; the spread of each port register is taken midway "
          "between its early and late arrival, against the mean of all registers")
    print("the project's constraints set no limit on clock-path slew, so none is judged here")
    for problem in problems[:20]:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
