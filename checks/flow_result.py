#!/usr/bin/env python3
"""Holds the flow's last stage to zero router violations and non-negative slack, unless signoff/pending lists the miss."""
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="router violation report of the last routed stage")
    parser.add_argument("--timing", required=True, help="timing summary of the final stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    failures = []
    for path in (args.drc, args.timing):
        if not Path(path).is_file():
            print(f"no file {path}")
            print("FAIL")
            return 1
    keys = pending_keys(args.pending) if Path(args.pending).is_file() else set()

    # router violations, one marker block per violation
    markers = len(re.findall(r"violation type", Path(args.drc).read_text(), re.I))
    print(f"router violations {markers}")
    if markers and "flow_router_violations" not in keys:
        failures.append(f"{markers} router violations")

    # worst slacks of the final stage
    slacks = {}
    for line in Path(args.timing).read_text().splitlines():
        found = re.match(r"(slow|fast) (setup|hold) worst slack (-?[\d.]+)", line)
        if found:
            slacks[f"{found.group(1)}_{found.group(2)}"] = float(found.group(3))
    if len(slacks) != 4:
        print(f"timing summary incomplete: {sorted(slacks)}")
        print("FAIL")
        return 1
    for name, value in sorted(slacks.items()):
        print(f"{name} {value:+.2f} ps")
        if value < 0 and f"flow_{name}_slack" not in keys:
            failures.append(f"{name} slack {value:+.2f} ps is not listed in {args.pending}")

    for failure in failures:
        print(failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
