#!/usr/bin/env python3
"""Input streams of one sequence of equal frames, for the tile-rate measurement of the run
record Tile rates of narrow frames. The pictures are random and no output is computed: the
measurement bench judges nothing and only prints when each frame and tile starts."""
import argparse
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))
import tde_model as model  # noqa: E402
import gen_cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--columns", type=int, default=32, help="SAD columns (32 or 48)")
    parser.add_argument("--width", type=int, required=True, help="frame_width in tiles")
    parser.add_argument("--height", type=int, required=True, help="frame_height in sub-block rows")
    parser.add_argument("--frames", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(7)
    width, height = args.width, args.height
    rows, columns = 16 * height, 32 * width
    tile_in, marks, luma_in, acc_in = [], [], [], []
    for frame in range(args.frames):
        # every register and the gain tables before the first frame, then a header alone
        writes = gen_cases.all_writes(width, height, (10, 5, 10), 0x36, 0,
                                      gen_cases.KNOTS_RISING) if frame == 0 else []
        spec = gen_cases.FrameSpec(width, height, writes)
        packet = gen_cases.packet_words(spec)
        tile_in += packet
        marks += [0] * len(packet)
        image = rng.integers(0, 1024, (3, rows, columns))
        for tile_row in range((height + 1) // 2):
            half = height % 2 == 1 and tile_row == height // 2
            for tile in range(width):
                words = gen_cases.tile_words(image, tile_row, tile, 16 if half else 32)
                marks += [2 if tile_row == 0 and tile == 0 else 1] + [3] * (len(words) - 1)
                tile_in += words
        luma = rng.integers(0, 256, (rows, columns))
        acc = np.stack([rng.integers(0, 1 << 14, (rows, columns)),
                        rng.integers(0, 1 << 12, (rows, columns)),
                        rng.integers(0, 1 << 12, (rows, columns))])
        luma_words, acc_words = gen_cases.strips_for_frame(spec, luma, acc, args.columns)
        luma_in += luma_words
        acc_in += acc_words

    args.out.mkdir(parents=True, exist_ok=True)
    model.write_hex(args.out / "tile_in.hex", tile_in, 8)
    model.write_hex(args.out / "tile_mark.hex", marks, 1)
    model.write_hex(args.out / "luma_in.hex", luma_in, 16)
    model.write_hex(args.out / "acc_in.hex", acc_in, 19)
    model.write_hex(args.out / "counts.hex", [len(tile_in), len(luma_in), len(acc_in)], 8)


if __name__ == "__main__":
    main()
