#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import tde_model as model

COLUMNS = 48
MARGIN = 40
THRESHOLDS = (10, 5, 10)
SHIFTS = 0x80
KNOTS = [
    [96, 112, 128, 144, 160, 176, 192, 208, 224],
    [160, 168, 176, 184, 192, 200, 208, 216, 224],
    [64, 96, 128, 160, 176, 192, 208, 224, 240],
    [192, 200, 208, 216, 224, 232, 240, 248, 255],
]

# name, width and height of every frame, frames, seed
SEQUENCES = [
    ("one", 1, 2, 6, 11),
    ("two", 2, 2, 5, 12),
    ("three", 3, 2, 5, 13),
    ("four", 4, 2, 4, 17),
    ("five", 5, 2, 4, 18),
    ("six", 6, 2, 3, 19),
    ("rows", 2, 4, 3, 14),
    ("rows_four", 4, 4, 3, 16),
    ("wide", 12, 2, 2, 15),
]

# the looped word that the bench corrupts under WB_LOOP_FAULT: bit 13 of the left pixel's Y
FAULT_SEQUENCE = "one"
FAULT_MASK = 1 << 13
ACC_FROM_FILE = 1 << 40
LUMA_FROM_FILE = 1 << 136


def packet(writes):
    return [model.PACKET_TAG << 16 | len(writes)] + [address << 16 | data for address, data in writes]


def first_writes(width, height):
    writes = [(0x00, width), (0x01, height), (0x02, THRESHOLDS[0]), (0x03, THRESHOLDS[1]),
              (0x04, THRESHOLDS[2]), (0x05, SHIFTS), (0x06, 0), (0x07, 0)]
    writes += [(model.KNOT_BASE + 16 * table + index, value)
               for table, row in enumerate(KNOTS) for index, value in enumerate(row)]
    return writes


def clamped(start, count, limit):
    return np.clip(start + np.arange(count), 0, limit - 1)


# scene

def canvas(rng, rows, columns):
    planes = np.empty((3, rows, columns), dtype=np.int64)
    planes[:] = rng.integers(200, 800, 3).reshape(3, 1, 1)
    third = columns // 3

    # texture, vertical bands and a ramp with noise
    planes[:, :, :third] = rng.integers(0, 1024, (3, rows, third))
    steps = np.cumsum(rng.choice((-2, -1, 0, 0, 0, 1, 2), third))
    planes[0, :, third:2 * third] += steps[None, :]
    ramp = (np.arange(rows)[:, None] + np.arange(columns - 2 * third)[None, :]) // 4
    planes[0, :, 2 * third:] += ramp
    return np.clip(planes, 0, 1023)


def frame_image(rng, scene, origin, rows, columns):
    top, left = MARGIN + origin[0], MARGIN + origin[1]
    image = scene[:, top:top + rows, left:left + columns].copy()
    image[0] += rng.integers(-2, 3, (rows, columns))
    return np.clip(image, 0, 1023)


# stream words

def tile_words(image, tile_row, tile, core_rows):
    rows = clamped(32 * tile_row - model.HALO, core_rows + 2 * model.HALO, image.shape[1])
    columns = clamped(32 * tile - model.HALO, model.TILE_COLUMNS, image.shape[2])
    patch = image[:, rows[:, None], columns[None, :]]
    return (patch[0] | patch[1] << 10 | patch[2] << 20).ravel().tolist()


def strip_areas(width, height, shape):
    strips = width + model.strips_per_tile(COLUMNS) - 1
    for tile_row in range((height + 1) // 2):
        half = height % 2 == 1 and tile_row == height // 2
        window_rows = (16 if half else 32) + 2 * model.SEARCH_ROWS
        rows = clamped(32 * tile_row - model.SEARCH_ROWS, window_rows, shape[0])
        for strip in range(strips):
            yield rows, clamped(32 * strip - COLUMNS // 2, 32, shape[1])


def luma_words(luma, width, height):
    words = []
    for rows, columns in strip_areas(width, height, luma.shape):
        patch = luma[np.ix_(rows, columns)].astype(np.uint8)
        groups = patch.reshape(len(rows), 2, 16).transpose(1, 0, 2)[::-1]
        words += np.frombuffer(np.ascontiguousarray(groups).tobytes(), dtype="<u8").tolist()
    return words


# Each luma word names its eight pixels of the previous frame's output in the same way, the leftmost
# in [15:0] and the frame in [135:128].
def luma_sources(width, height, shape, frame):
    sources = []
    for rows, columns in strip_areas(width, height, shape):
        for group in (1, 0):
            for row in rows.tolist():
                for half in (0, 8):
                    word = frame << 128
                    for pixel, column in enumerate(columns[16 * group + half:16 * group + half + 8].tolist()):
                        word |= (row * shape[1] + column) << 16 * pixel
                    sources.append(word)
    return sources


# Each accumulator word names the two pixels of the previous frame that it holds, as indices into
# that frame's plane (row times its width in pixels plus column), with the frame in [39:32].
def acc_sources(width, height, shape, frame):
    sources = []
    for rows, columns in strip_areas(width, height, shape):
        index = (rows[:, None] * shape[1] + columns[None, :]).ravel().tolist()
        sources += [frame << 32 | right << 16 | left for left, right in zip(index[0::2], index[1::2])]
    return sources


def acc_words(plane, sources):
    flat = plane.reshape(3, -1)
    pixels = (flat[0] | flat[1] << 14 | flat[2] << 26).tolist()
    return [pixels[source & 0xFFFF] | pixels[source >> 16 & 0xFFFF] << 38 for source in sources]


# write-back places: frame in [23:16], pixel index in its plane in [15:0]
def wb_places(width, height, frame):
    places = []
    for tile_row in range((height + 1) // 2):
        half = height % 2 == 1 and tile_row == height // 2
        for tile in range(width):
            for a in ((0,) if half else (0, 16)):
                for b in (0, 16):
                    rows = 32 * tile_row + a + np.arange(model.BLOCK)
                    columns = 32 * tile + b + np.arange(model.BLOCK)
                    index = (rows[:, None] * 32 * width + columns[None, :]).ravel().tolist()
                    places += [frame << 16 | pixel for pixel in index]
    return places


# sequence

def build(name, width, height, frames, seed):
    rng = np.random.default_rng(seed)
    rows, columns = 16 * height, 32 * width
    scene = canvas(rng, rows + 2 * MARGIN, columns + 2 * MARGIN)
    grid = np.mgrid[0:rows, 0:columns]
    luma = (5 * grid[0] + 3 * grid[1]) & 0xFF
    acc = np.stack([rng.integers(0, 1 << 14, (rows, columns)),
                    rng.integers(0, 1 << 12, (rows, columns)),
                    rng.integers(0, 1 << 12, (rows, columns))])
    streams = {"tile_in": [], "luma_in": [], "luma_source": [], "acc_in": [], "acc_source": [], "wb_place": []}
    origin = np.zeros(2, dtype=np.int64)
    pans = [(1, 2), (-1, 3), (2, -1), (0, -2), (-2, 1)]
    first_acc = 0
    result = None

    for frame in range(frames):
        if frame:
            origin += pans[(frame - 1) % len(pans)]
        image = frame_image(rng, scene, origin, rows, columns)
        streams["tile_in"] += packet(first_writes(width, height) if frame == 0 else [(0x06, 3 * frame % 16)])
        for tile_row in range((height + 1) // 2):
            half = height % 2 == 1 and tile_row == height // 2
            for tile in range(width):
                streams["tile_in"] += tile_words(image, tile_row, tile, 16 if half else 32)

        # strips of the frame before, the first frame's from the stand-in planes
        words = luma_words(luma, width, height)
        sources = luma_sources(width, height, luma.shape, max(frame - 1, 0))
        flat = luma.ravel().tolist()
        for word, source in zip(words, sources):
            if word != sum(flat[source >> 16 * pixel & 0xFFFF] << 8 * pixel for pixel in range(8)):
                raise ValueError(f"{name}: luma source does not match its word")
        streams["luma_in"] += words
        streams["luma_source"] += [LUMA_FROM_FILE | source if frame == 0 else source for source in sources]
        sources = acc_sources(width, height, luma.shape, max(frame - 1, 0))
        if frame == 0:
            first_acc = len(sources)
            sources = [ACC_FROM_FILE | source for source in sources]
        streams["acc_source"] += sources
        streams["acc_in"] += acc_words(acc, sources)
        streams["wb_place"] += wb_places(width, height, frame)

        result = model.run_model(streams["tile_in"], streams["luma_in"], streams["acc_in"], COLUMNS)
        done = result.frames[frame]
        if (done.info.bank.frame_width, done.info.bank.frame_height) != (width, height):
            raise ValueError(f"{name}: frame {frame} runs at the wrong size")
        luma = done.y_out >> 4
        acc = done.acc_new

    # every write-back word lands where its place says
    for frame_result in result.frames:
        plane = frame_result.acc_new.reshape(3, -1)
        packed = plane[0] | plane[1] << 14 | plane[2] << 26
        start = frame_result.info.index * len(packed)
        for word, place in zip(result.wb_out[start:start + len(packed)],
                               streams["wb_place"][start:start + len(packed)]):
            if place >> 16 != frame_result.info.index or int(packed[place & 0xFFFF]) != word:
                raise ValueError(f"{name}: write-back place does not match the model")

    streams["tile_mark"] = result.tile_mark
    streams["pix_out"] = result.pix_out
    streams["wb_out"] = result.wb_out
    return streams, first_acc


class GainCounter:
    def __init__(self):
        self.active = 0
        self.pixels = 0

    def frame(self, info):
        pass

    def block(self, block):
        if block.frame.index > 0:
            self.active += int((block.k > 0).sum())
            self.pixels += block.k.size


def fault_word(streams, first_acc):
    """a looped accumulator word whose corruption changes the model's output"""
    base = model.run_model(streams["tile_in"], streams["luma_in"], streams["acc_in"], COLUMNS)
    strip_words = 48 * 16
    for strip in (1, 0, 2):
        for row in (24, 20, 30, 12):
            for pair in (6, 8, 4, 10):
                index = first_acc + strip * strip_words + row * 16 + pair
                corrupted = list(streams["acc_in"])
                corrupted[index] ^= FAULT_MASK
                other = model.run_model(streams["tile_in"], streams["luma_in"], corrupted, COLUMNS)
                if other.pix_out != base.pix_out or other.wb_out != base.wb_out:
                    return index
    raise ValueError("no looped word changes the output")


DIGITS = {"tile_in": 8, "tile_mark": 1, "luma_in": 16, "acc_in": 19, "acc_source": 11, "luma_source": 35, "pix_out": 9,
          "wb_out": 10, "wb_place": 6}


def main():
    parser = argparse.ArgumentParser(description="case files of the write-back loop at 48 columns")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    listing = []
    for name, width, height, frames, seed in SEQUENCES:
        streams, first_acc = build(name, width, height, frames, seed)
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for stream, words in streams.items():
            if len(words) > 65536:
                raise ValueError(f"{name}: {stream} holds {len(words)} words")
            model.write_hex(folder / f"{stream}.hex", words, DIGITS[stream])
        counts = [len(streams[stream]) for stream in ("tile_in", "luma_in", "acc_in", "pix_out", "wb_out")]
        model.write_hex(folder / "counts.hex", counts + [first_acc, frames], 8)

        fault = fault_word(streams, first_acc) if name == FAULT_SEQUENCE else 0xFFFFFFFF
        model.write_hex(folder / "fault.hex", [fault], 8)

        counter = GainCounter()
        model.run_model(streams["tile_in"], streams["luma_in"], streams["acc_in"], COLUMNS, observer=counter)
        share = counter.active / counter.pixels
        if share < 0.25:
            raise ValueError(f"{name}: gain is above zero on only {share:.0%} of the looped pixels")
        print(f"{name}: {frames} frames of {width} x {height}, {counts[0]} tile words, "
              f"{counts[2]} accumulator words ({first_acc} from file), k > 0 on {share:.0%} of the looped pixels"
              + (f", fault word {fault}" if name == FAULT_SEQUENCE else ""))
        listing.append(f"{name} {width} {height} {frames}")
    (args.out / "cases.txt").write_text("\n".join(listing) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
