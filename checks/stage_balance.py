#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def rtl_stages(blend, window):
    """Blend pipeline stages by register name, in the order of the RTL."""
    numbers = sorted({int(number) for number in re.findall(r"\bstage(\d+)_\w+\s*<=", open(blend).read())})
    stages = [(f"stage {number}", f"u_blend.stage{number}_*") for number in numbers]
    if re.search(r"\bacc_read_pixel\s*<=", open(window).read()):
        stages.insert(1, ("accumulator read", "u_acc_window.acc_read_pixel*"))
    return stages


def main():
    parser = argparse.ArgumentParser(description="data path delay into every blend stage")
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--share", type=float, default=55.0, help="least share of the period, in percent")
    parser.add_argument("--blend", default="rtl/tde_blend.sv")
    parser.add_argument("--window", default="rtl/tde_acc_window.sv")
    parser.add_argument("--out", default="build/checks/stage_balance")
    args = parser.parse_args()

    problems = []
    for path in (args.def_file, args.spef, args.sdc, args.blend, args.window):
        if not os.path.isfile(path):
            problems.append(f"no file {path}")
    if problems:
        print("\n".join(problems))
        print("FAIL")
        return 1

    stages = rtl_stages(args.blend, args.window)
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.endswith(".json"):
            os.remove(os.path.join(args.out, name))
    log_path = os.path.join(args.out, "openroad.log")
    environment = dict(os.environ, STAGE_DEF=args.def_file, STAGE_SPEF=args.spef, STAGE_SDC=args.sdc, STAGE_DIR=args.out,
                       STAGE_PATTERNS=" ".join(f"{{{name}}} {{{pattern}}}" for name, pattern in stages))
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    command = ["openroad", "-threads", "4", "-exit", "-no_init", os.path.join(HERE, "stage_balance.tcl")]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0:
        problems.append(f"openroad ended with status {status}, see {log_path}")

    period = None
    found = {}
    files = {}
    done = False
    for line in open(log_path, errors="replace"):
        if line.startswith("PERIOD "):
            period = float(line.split()[1])
        elif line.startswith("STAGE "):
            match = re.match(r"STAGE (.+) registers (\d+) pins (\d+)$", line.strip())
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("PATHS "):
            stage, path = line[6:].strip().rsplit(" ", 1)
            files[stage] = path
        elif line.startswith("DONE"):
            done = True
        elif re.match(r"^(\[ERROR|Error)", line):
            problems.append(line.strip())
    if not done or period is None:
        problems.append("the timing session did not finish")
        period = period or float("nan")

    limit = period * args.share / 100
    print(f"slow corner, mode func, period {period:.0f} ps, limit {args.share:g}% = {limit:.0f} ps")
    print(f"{'stage':<17} {'registers':>9} {'delay ps':>9} {'share':>6} {'slack ps':>9}  worst path")
    for stage, pattern in stages:
        registers, pins = found.get(stage, (0, 0))
        if not pins:
            print(f"{stage:<17} {registers:>9} {'-':>9}")
            problems.append(f"{stage} ({pattern}) has no register in the layout")
            continue
        try:
            check = json.load(open(files[stage]))["checks"][0]
            launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
            delay = (check["data_arrival_time"] - launch) * 1e12
            slack = check["slack"] * 1e12
            start, end = check["startpoint"], check["endpoint"]
        except (KeyError, IndexError, OSError, ValueError) as error:
            problems.append(f"{stage}: no path read ({error})")
            continue
        print(f"{stage:<17} {registers:>9} {delay:>9.0f} {100 * delay / period:>5.1f}% {slack:>9.0f}  {start} -> {end}")
        if delay < limit:
            problems.append(f"{stage}: worst path uses {delay:.0f} ps, under {limit:.0f} ps")

    for problem in problems[:20]:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
