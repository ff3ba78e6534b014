#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description="loads driven by each register output")
    parser.add_argument("design", help="structural Verilog or DEF")
    parser.add_argument("--limit", type=int, default=32)
    parser.add_argument("--exclude", default=r"(^|\.)reset_n(_q)?\$",
                        help="registers of the reset tree, by instance name")
    parser.add_argument("--log", default="build/checks/fanout/openroad.log")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    problems = []
    if not os.path.isfile(args.design):
        print(f"no design {args.design}")
        print("FAIL")
        return 1
    os.makedirs(os.path.dirname(args.log), exist_ok=True)
    environment = dict(os.environ, FANOUT_DESIGN=args.design)
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    command = ["openroad", "-threads", "4", "-exit", "-no_init", os.path.join(HERE, "fanout.tcl")]
    with open(args.log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0:
        problems.append(f"openroad ended with status {status}, see {args.log}")

    outputs = []
    summary = None
    with open(args.log, errors="replace") as log:
        for line in log:
            if line.startswith("REGISTER "):
                _, instance, pin, net, direct, total = line.split()
                outputs.append((int(total), int(direct), instance, pin, net))
            elif line.startswith("SUMMARY "):
                summary = line.split()
            elif line.startswith("[ERROR") or line.startswith("Error"):
                problems.append(line.strip())
    if summary is None:
        problems.append("the query did not finish")
    elif not outputs:
        problems.append("no register outputs found")

    exclude = re.compile(args.exclude)
    excluded = [output for output in outputs if exclude.search(output[2])]
    judged = [output for output in outputs if not exclude.search(output[2])]
    judged.sort(reverse=True)
    over = [output for output in judged if output[0] > args.limit]
    if summary:
        print(f"{args.design}: {summary[4]} registers, {len(outputs)} outputs, "
              f"{len(excluded)} of them in the reset tree and not judged")
    print("loads are counted through buffers and inverters; direct loads are those on the register's own net")
    print(f"{'loads':>6} {'direct':>7}  register output")
    for total, direct, instance, pin, net in judged[:args.show]:
        print(f"{total:>6} {direct:>7}  {instance}/{pin}")
    if excluded:
        worst = max(excluded)
        print(f"reset tree: largest {worst[0]} loads at {worst[2]}/{worst[3]}")
    if over:
        problems.append(f"{len(over)} register outputs drive more than {args.limit} loads")
    for problem in problems[:20]:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
