#!/usr/bin/env python3
"""Table of the run record Tile rates of narrow frames, from the logs of tile_rates_tb.

Each log lies in a folder named cC_WxH_F (columns, frame_width, frame_height, frames). frame 2 is
the period of the second frame (the first with gain), settled the last period measured (from the
start of the second-to-last frame to that of the last), from the first frame (counted from 1)
from which every period is the settled one, a tile the settled
period over the tiles of a frame, and longest the longest interval between the first words of two
consecutive tiles in frames with gain, where a frame start counts two cycles less for its header
word. A missing end, a time-out, a missing frame or tile, or a strip word not taken or
pixel not sent stops the script."""
import re
import sys
from pathlib import Path


def fail(log, why):
    sys.exit(f"{log}: {why}")


print(f"{'columns':>7} {'W x H':>8} {'frames':>6} {'frame 2':>8} {'settled':>8} {'from':>5} {'a tile':>7} {'longest':>8}")
for log in sys.argv[1:]:
    log = Path(log)
    cols, W, H, F = map(int, re.match(r"c(\d+)_(\d+)x(\d+)_(\d+)", log.parent.name).groups())
    tiles = W * ((H + 1) // 2)
    text = log.read_text()
    end = re.search(r"END cycle \d+ tile \d+ luma (\d+) acc (\d+) pix (\d+)", text)
    if not end or "TIMEOUT" in text:
        fail(log, "no end, or a time-out")
    # every strip word taken and every pixel sent (frames of whole tile rows)
    strips = F * (H // 2) * (W + (cols + 62) // 32 - 1)
    if H % 2 or tuple(map(int, end.groups())) != (192 * strips, 768 * strips, 1024 * F * tiles):
        fail(log, f"words taken and sent {end.groups()}, not those of {F} frames of {W} x {H}")
    starts = [int(s) for s in re.findall(r"FRAME \d+ start (\d+)", text)]
    if len(starts) != F:
        fail(log, f"{len(starts)} frame starts for {F} frames")
    tl = [tuple(map(int, t)) for t in re.findall(r"TILE (\d+) (\d+) cycle (\d+) interval (\d+)", text)]
    if len(tl) != F * tiles - 1:
        fail(log, f"{len(tl)} tile intervals for {F * tiles} tiles")
    dur = [b - a for a, b in zip(starts, starts[1:])]   # dur[k] = frame k (0-based) to frame k+1
    last = dur[-1]
    first = min(k for k in range(len(dur)) if all(d == last for d in dur[k:]))
    # frames with gain (index >= 1); a frame start counts less two cycles for its header word
    longest = max(i - (2 if t == 0 else 0) for f, t, c, i in tl if f >= 1)
    print(f"{cols:>7} {f'{W} x {H}':>8} {F:>6} {dur[1]:>8} {last:>8} {first + 1:>5} {last / tiles:>7.1f} {longest:>8}")
