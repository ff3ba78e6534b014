#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from simlog import SimulationLog

LEAD = re.compile(r"LEAD (\d+) pix_out ahead (\d+) wb_out ahead (\d+) turns (\d+)$")
SHIFT = re.compile(r"SHIFT cycle (\d+) tile_in (\d+)/(\d+) pix_out (\d+)/(\d+) wb_out (\d+)/(\d+)$")
SUMMARY = re.compile(r"SUMMARY cycles (\d+) pix_out (\d+)/(\d+) wb_out (\d+)/(\d+) "
                     r"mismatches (\d+) violations (\d+) problems (\d+)$")
RESULT = re.compile(r"RESULT (\w+) (PASS|FAIL)$")
NOTE = re.compile(r"^\d+: ")
SCOPE = re.compile(r"Time: (\d+)\s+Scope: (?:stream_cases_tb\.dut\.)?(\S+)")
TIMEOUT_STATUS = "124"


def fired_assertions(run):
    """Scopes of the messages after the end of the first reset, in the order in which they first came"""
    fired = {}
    for line, after in zip(run.lines, run.lines[1:]):
        match = SCOPE.search(after)
        if line.startswith("ERROR") and match and run.release is not None and int(match.group(1)) > run.release:
            fired[match.group(2)] = fired.get(match.group(2), 0) + 1
    return fired


def judge_lead(name, lead, shown, problems):
    value = int(name.split("_")[1])
    if lead is None:
        problems.append("no line of the leads reached")
        return
    wanted, pix_ahead, wb_ahead, turns = lead
    shown.append(f"pix_out ran {pix_ahead} words ahead of wb_out and wb_out {wb_ahead} ahead of pix_out, "
                 f"{turns} turns of the write DMA")
    if wanted != value:
        problems.append(f"the run waited for a lead of {wanted}, not {value}")
    if pix_ahead != value or wb_ahead != value:
        problems.append(f"the leads reached were {pix_ahead} and {wb_ahead}, not {value} each way")
    if turns < 2:
        problems.append(f"only {turns} turns of the write DMA")


def judge_scan(shift, shown, problems):
    if shift is None:
        problems.append("no line of the scan shift")
        return
    cycle, tile, tiles, pix, pixels, wb, words = shift
    shown.append(f"shift from cycle {cycle} with tile_in {tile} of {tiles}, pix_out {pix} of {pixels} "
                 f"and wb_out {wb} of {words} words taken")
    if not 0 < tile < tiles:
        problems.append("the shift did not come in mid-traffic")


def judge(folder, name):
    """Problems of one run and the lines to print for it"""
    run = SimulationLog(folder / f"{name}.log")
    problems = [f"simulator stopped by its time-out ({problem})" if problem.endswith(f"status {TIMEOUT_STATUS}")
                else problem for problem in run.problems]
    shown = []
    lead = shift = summary = None
    results = []
    notes = []
    stopped = None
    for line in run.lines:
        line = line.strip()
        if line.startswith("STREAMS ") and notes:
            stopped = notes[-1]
        elif match := LEAD.match(line):
            lead = [int(value) for value in match.groups()]
        elif match := SHIFT.match(line):
            shift = [int(value) for value in match.groups()]
        elif match := SUMMARY.match(line):
            summary = [int(value) for value in match.groups()]
        elif match := RESULT.match(line):
            results.append(match.groups())
        elif NOTE.match(line):
            notes.append(line)

    if name.startswith("lead_"):
        judge_lead(name, lead, shown, problems)
    elif name == "scan":
        judge_scan(shift, shown, problems)
    else:
        problems.append(f"no run named {name}")
    if summary is None:
        problems.append("no summary line")
    else:
        cycles, pix, pixels, wb, words, mismatches, violations, others = summary
        shown.append(f"{cycles} cycles, pix_out {pix} of {pixels} and wb_out {wb} of {words} words, "
                     f"{mismatches} mismatches, {violations} handshake violations, {others} other problems")
        if pix != pixels or wb != words:
            problems.append("output words missing")
    if stopped:
        problems.insert(0, f"stopped at {stopped}")
    if results != [(name, "PASS")]:
        verdict = " ".join(" ".join(result) for result in results) or "missing"
        first = f", first: {notes[0]}" if notes and notes[0] != stopped else ""
        problems.append(f"verdict {verdict}{first}")

    run.report_reset_errors()
    problems += run.error_summary()[len(run.problems):]
    fired = fired_assertions(run)
    if fired:
        problems.insert(0, "the design's checks fired: "
                        + ", ".join(f"{scope} ({count})" for scope, count in fired.items()))
    return problems, shown


def main():
    parser = argparse.ArgumentParser(description="verdicts of the stream case runs")
    parser.add_argument("folder")
    parser.add_argument("--runs", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    names = args.runs.split()
    if not names:
        print("no runs given")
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
    print(f"{len(names) - failed} of {len(names)} stream case runs pass")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
