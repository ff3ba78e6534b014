#!/usr/bin/env python3
import argparse
import pathlib
import re
import statistics
import sys

from simlog import SimulationLog

HEAD = re.compile(r"test wb_loop, cases \S+, columns (\d+), latency (\d+), luma ([^,]+), accumulator (.+)$")
TILE = re.compile(r"TILE (\w+) (\d+) cycle (\d+) interval (\d+) packet (\d+) waited (\d+)$")
SUMMARY = re.compile(r"SUMMARY (\w+) tiles (\d+) pix_out (\d+)/(\d+) wb_out (\d+)/(\d+) mismatches (\d+) "
                     r"protocol (\d+) waited (\d+) held (\d+) luma_waited (\d+)$")
DONE = re.compile(r"DONE cases (\d+) cycles (\d+)$")
NOTE = re.compile(r"^\d+: ")


def read_cases(path):
    cases = []
    for line in pathlib.Path(path).read_text().splitlines():
        name, width, height, frames = line.split()
        cases.append((name, int(width), int(height), int(frames)))
    return cases


def place(number, width, height):
    tiles = width * ((height + 1) // 2)
    frame, rest = divmod(number, tiles)
    return frame, rest // width, rest % width


def main():
    parser = argparse.ArgumentParser(description="tile intervals with the accumulator input looped from the write-back")
    parser.add_argument("log")
    parser.add_argument("--cases", required=True, help="cases.txt of the generated cases")
    parser.add_argument("--columns", type=int, default=48)
    args = parser.parse_args()

    run = SimulationLog(args.log)
    problems = []
    try:
        cases = read_cases(args.cases)
    except (OSError, ValueError) as error:
        cases = []
        problems.append(f"case list {args.cases} not read: {error}")

    head = done = None
    verdicts = []
    tiles = {}
    summaries = {}
    notes = []
    for line in run.lines:
        line = line.strip()
        if match := HEAD.match(line):
            head = match.groups()
        elif match := TILE.match(line):
            tiles.setdefault(match.group(1), []).append([int(value) for value in match.groups()[1:]])
        elif match := SUMMARY.match(line):
            summaries[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif match := DONE.match(line):
            done = [int(value) for value in match.groups()]
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
        elif NOTE.match(line):
            notes.append(line)

    if head is None:
        problems.append("no line naming the column count")
    else:
        if int(head[0]) != args.columns:
            problems.append(f"the block runs at {head[0]} columns, not {args.columns}")
        print(f"output words readable {head[1]} cycles after their transfer, luma {head[2]}")
        if head[3] != "from the write-back":
            problems.append(f"the accumulator input comes {head[3]}, not from the write-back")
    if done is None:
        problems.append("the run did not finish")
    elif done[0] != len(cases):
        problems.append(f"{done[0]} cases run of {len(cases)}")
    if verdicts != ["BENCH PASS"]:
        verdict = " ".join(verdicts) or "missing"
        problems.append(f"bench verdict {verdict}" + (f", first note: {notes[0]}" if notes else ""))

    print("tile intervals of the looped frames (the second frame on), and the last frame's period")
    print(f"{'case':<10} {'W x H':>6} {'frames':>6} {'longest':>8} {'frame, row, tile':>17} {'typical':>8} "
          f"{'period':>7} {'a tile':>7} {'waited':>7} {'held':>6} {'luma':>6}")
    for name, width, height, frames in cases:
        summary = summaries.get(name)
        if summary is None:
            problems.append(f"{name}: no summary line")
            continue
        count, pix, pix_count, wb, wb_count, mismatches, protocol, waited, held, luma_waited = summary
        if pix != pix_count or wb != wb_count:
            problems.append(f"{name}: pix_out {pix} of {pix_count}, wb_out {wb} of {wb_count} words")
        if mismatches or protocol:
            problems.append(f"{name}: {mismatches} mismatches, {protocol} protocol problems")
        per_frame = width * ((height + 1) // 2)
        lines = tiles.get(name, [])
        if count != frames * per_frame or len(lines) != count - 1 or frames < 2:
            problems.append(f"{name}: {count} tiles started and {len(lines)} intervals in {frames} frames, "
                            f"expected {frames * per_frame} and {frames * per_frame - 1} in two frames or more")
            continue

        # tile 0 has no line, its cycle follows from tile 1
        starts = {number: cycle for number, cycle, _, _, _ in lines}
        starts[0] = lines[0][1] - lines[0][2]
        looped = [(interval, *place(number, width, height)) for number, _, interval, _, _ in lines
                  if number >= per_frame]
        interval, frame, row, tile = max(looped)
        typical = int(statistics.median(entry[0] for entry in looped))
        period = starts[(frames - 1) * per_frame] - starts[(frames - 2) * per_frame]
        print(f"{name:<10} {f'{width} x {height}':>6} {frames:>6} {interval:>8} {f'{frame}, {row}, {tile}':>17} "
              f"{typical:>8} {period:>7} {period / per_frame:>7.0f} {waited:>7} {held:>6} {luma_waited:>6}")
        print(f"FIGURE wb_loop_{name} longest {interval} frame {frame} row {row} tile {tile} typical {typical} "
              f"period {period} waited {waited} held {held} luma_waited {luma_waited}")

    run.report_reset_errors()
    problems += run.error_summary()
    for problem in problems[:20]:
        print(problem)
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
