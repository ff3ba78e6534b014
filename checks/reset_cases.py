#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from design_files import Netlist
from scan_shift import write_cell_models
from simlog import SimulationLog

TAKEN = re.compile(r"CUT taken tile_in (\d+) luma_in (\d+) acc_in (\d+) pix_out (\d+) wb_out (\d+)$")
WRITE = re.compile(r"CUT write (-?\d+) of (\d+) taken ([01]) output pix_out (\d+) wb_out (\d+) of (\d+)$")
SUMMARY = re.compile(r"SUMMARY cycles (\d+) pix_out (\d+) wb_out (\d+) mismatches (\d+) violations (\d+) problems (\d+)$")
RESULT = re.compile(r"RESULT (\w+) (PASS|FAIL)$")
NOTE = re.compile(r"^\d+: ")


def judge(folder, name):
    """Problems of one case and the lines to print for it"""
    run = SimulationLog(folder / f"{name}.log")
    problems = list(run.problems)
    shown = []
    taken = write = summary = None
    results = []
    notes = []
    for line in run.lines:
        line = line.strip()
        if match := TAKEN.match(line):
            taken = [int(value) for value in match.groups()]
        elif match := WRITE.match(line):
            write = [int(value) for value in match.groups()]
        elif match := SUMMARY.match(line):
            summary = [int(value) for value in match.groups()]
        elif match := RESULT.match(line):
            results.append(match.groups())
        elif NOTE.match(line) and "reset at" not in line:
            notes.append(line)

    if taken is None:
        problems.append("no line of the words taken on E0 to E2")
    else:
        shown.append("E0 to E2 took tile_in {}, luma_in {}, acc_in {}, pix_out {}, wb_out {}".format(*taken))
        if name == "luma_cut" and taken[1] == 0:
            problems.append("no luma_in word taken on E0 to E2")
    if name == "packet_cut":
        if write is None:
            problems.append("no line of the packet write taken on E0")
        else:
            index, writes, on_edge, pix, wb, ahead = write
            shown.append(f"E0 took write {index} of {writes}; pix_out {pix} and wb_out {wb} "
                         f"of the {ahead} words of the frames before the packet had left by E2")
            if not on_edge or not 0 < index <= writes:
                problems.append("E0 took no write word of the packet")
            if pix >= ahead or wb >= ahead:
                problems.append("the frames before the packet had left the block")
    if summary is None:
        problems.append("no summary line")
    else:
        cycles, pix, wb, mismatches, violations, others = summary
        shown.append(f"{cycles} cycles, {pix} pix_out and {wb} wb_out words after the cut, "
                     f"{mismatches} mismatches, {violations} handshake violations, {others} other problems")
    if results != [(name, "PASS")]:
        verdict = " ".join(" ".join(result) for result in results) or "missing"
        problems.append(f"verdict {verdict}" + (f", first: {notes[0]}" if notes else ""))

    run.report_reset_errors()
    problems += run.error_summary()
    return problems, shown


def main():
    parser = argparse.ArgumentParser(description="verdicts of the reset cases")
    parser.add_argument("step", choices=["models", "judge"])
    parser.add_argument("folder")
    parser.add_argument("--cases")
    parser.add_argument("--netlist")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    if args.step == "models":
        if not args.netlist:
            parser.error("models needs --netlist")
        folder.mkdir(parents=True, exist_ok=True)
        try:
            netlist = Netlist(args.netlist)
        except (OSError, ValueError) as error:
            print(error)
            print("FAIL")
            return 1
        return 0 if write_cell_models(folder, netlist) else 1

    names = (args.cases or "").split()
    if not names:
        print("no cases given")
        print("FAIL")
        return 1
    failed = 0
    for name in names:
        problems, shown = judge(folder, name)
        for line in shown:
            print(f"{name}: {line}")
        if problems:
            print(f"{name}: FAIL, " + "; ".join(problems[:4]))
        else:
            print(f"{name}: pass")
        failed += bool(problems)
    print(f"{len(names) - failed} of {len(names)} reset cases pass")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
