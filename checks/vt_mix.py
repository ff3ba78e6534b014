#!/usr/bin/env python3
import argparse
import collections
import sys

from design_files import KIT_CELL, PHYSICAL_ONLY, cell_masters

MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_2048x39")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist or DEF")
    parser.add_argument("design", help="structural Verilog or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = cell_masters(args.design)
    except (OSError, ValueError) as error:
        print(error)
        print("FAIL")
        return 1

    counts = collections.Counter()
    physical = collections.Counter()
    macros = 0
    unknown = collections.Counter()
    for master in masters.values():
        match = KIT_CELL.match(master)
        if master in MACROS:
            macros += 1
        elif match and PHYSICAL_ONLY.match(master):
            physical[master] += 1
        elif match:
            counts[match.group("vt")] += 1
        else:
            unknown[master] += 1

    total = sum(counts.values())
    print(f"{args.design}: {total} standard cells, {macros} macros, "
          f"{sum(physical.values())} tap, fill and decap cells left out")
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("SL", "L", "R"):
        share = 100.0 * counts[flavour] / total if total else 0.0
        print(f"{FLAVOURS[flavour]:<8} {counts[flavour]:>8} {share:>6.1f}%")

    problems = []
    if unknown:
        problems.append(f"masters of no known kind: {', '.join(sorted(unknown)[:5])}")
    if total == 0:
        problems.append("no standard cells found")
    elif 100.0 * counts["SL"] / total > args.limit:
        problems.append(f"SLVT share {100.0 * counts['SL'] / total:.1f}% is over {args.limit:g}%")
    for problem in problems:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
