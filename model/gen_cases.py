import argparse
import re
import sys
import textwrap
import time
from collections import Counter
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tde_model as model

REPOSITORY = Path(__file__).resolve().parents[1]
MAX_WORDS = 65536
MARGIN = 40
EDGE = 999
KNOT_BITS = 2 * 4 * 9 * 8 * 2
COMMITTED_COLUMNS = 32
WIDE_COLUMNS = 48
WIDE_PREFIX = "wide_"
ALL_CASES_NEED = ("y_saturated", "dy_min", "dy_max", "dx_min", "dx_max", "scene_cut_frames",
                  "dropped_words", "ignored_writes", "repeated_writes", "empty_packets",
                  "half_tiles")


# register writes

def knot_writes(knots):
    return [(model.KNOT_BASE + 16 * table + index, value)
            for table, row in enumerate(knots) for index, value in enumerate(row)]


def all_writes(width, height, thresholds, shifts, phase, knots, scene_cut=0):
    return [(0x00, width), (0x01, height), (0x02, thresholds[0]), (0x03, thresholds[1]),
            (0x04, thresholds[2]), (0x05, shifts), (0x06, phase), (0x07, scene_cut)
            ] + knot_writes(knots)


def table_writes(knots, tables):
    return [(model.KNOT_BASE + 16 * table + index, knots[table][index])
            for table in tables for index in range(9)]


def random_knots(rng):
    return rng.integers(0, 256, (4, 9)).tolist()


def inverted(knots):
    return [[255 - value for value in row] for row in knots]


KNOTS_RISING = [
    [0, 16, 40, 64, 96, 128, 160, 200, 240],
    [96, 112, 128, 144, 160, 176, 192, 208, 224],
    [224, 200, 176, 152, 128, 104, 80, 56, 32],
    [160, 176, 192, 208, 224, 240, 248, 252, 255],
]
KNOTS_STEEP = [
    [8, 40, 72, 104, 136, 168, 200, 232, 255],
    [200, 150, 101, 77, 60, 33, 20, 9, 0],
    [64, 64, 96, 96, 128, 128, 160, 160, 192],
    [255, 255, 240, 232, 216, 200, 184, 168, 152],
]
KNOTS_HOLD = [
    [0, 24, 48, 72, 96, 120, 144, 168, 192],
    [255, 255, 255, 255, 255, 255, 255, 255, 255],
    [128, 136, 144, 152, 160, 168, 176, 184, 192],
    [192, 200, 208, 216, 224, 232, 240, 248, 255],
]


# content of the synthetic scenes

def texture(rng, rows, columns):
    return rng.integers(0, 1024, (3, rows, columns))


def soft_texture(rng, rows, columns, amplitude=24):
    planes = flat(rng, rows, columns)
    planes[0] += rng.integers(-amplitude, amplitude + 1, (rows, columns))
    return planes


def flat(rng, rows, columns, level=None):
    values = level if level is not None else rng.integers(64, 960, 3)
    return np.broadcast_to(np.reshape(values, (3, 1, 1)), (3, rows, columns)).copy()


def band_profile(rng, length, start, sizes=(1, 2), plateau=(3, 8)):
    profile = np.empty(length, dtype=np.int64)
    position = 0
    level = start
    while position < length:
        width = rng.integers(plateau[0], plateau[1])
        profile[position:position + width] = level
        position += width
        level += rng.choice(sizes) * rng.choice((-1, 1))
    return profile


def bands(rng, rows, columns, across_rows):
    planes = flat(rng, rows, columns)
    if across_rows:
        planes[0] = band_profile(rng, rows, planes[0, 0, 0])[:, None]
    else:
        planes[0] = band_profile(rng, columns, planes[0, 0, 0])[None, :]
    return planes


def plateaus(rng, rows, columns):
    planes = flat(rng, rows, columns)
    planes[0] = (band_profile(rng, rows, planes[0, 0, 0])[:, None]
                 + band_profile(rng, columns, 0)[None, :])
    return planes


def chroma_bands(rng, rows, columns):
    planes = flat(rng, rows, columns)
    planes[1] = band_profile(rng, columns, planes[1, 0, 0], sizes=(1,), plateau=(6, 10))[None, :]
    planes[2] = band_profile(rng, rows, planes[2, 0, 0], sizes=(2,), plateau=(6, 10))[:, None]
    return planes


def chroma_texture(rng, rows, columns, component, amplitude=12):
    planes = flat(rng, rows, columns)
    planes[component] += rng.integers(-amplitude, amplitude + 1, (rows, columns))
    return planes


def ramp(rng, rows, columns):
    planes = flat(rng, rows, columns)
    planes[0] = planes[0, 0, 0] + (np.arange(columns)[None, :] + np.arange(rows)[:, None]) // 5
    return planes


def bright(rng, rows, columns):
    return flat(rng, rows, columns, level=(1023, 512, 512))


def mosaic(rng, rows, columns, cell=8):
    planes = np.empty((3, rows, columns), dtype=np.int64)
    kinds = ("texture", "soft", "flat", "row_bands", "column_bands", "plateaus")
    for top in range(0, rows, cell):
        for left in range(0, columns, cell):
            height, width = min(cell, rows - top), min(cell, columns - left)
            kind = kinds[rng.integers(len(kinds))]
            planes[:, top:top + height, left:left + width] = CONTENT[kind](rng, height, width)
    return planes


CONTENT = {
    "texture": texture,
    "soft": soft_texture,
    "flat": flat,
    "row_bands": lambda rng, rows, columns: bands(rng, rows, columns, across_rows=True),
    "column_bands": lambda rng, rows, columns: bands(rng, rows, columns, across_rows=False),
    "plateaus": plateaus,
    "chroma_bands": chroma_bands,
    "cb_texture": lambda rng, rows, columns: chroma_texture(rng, rows, columns, 1),
    "cr_texture": lambda rng, rows, columns: chroma_texture(rng, rows, columns, 2),
    "ramp": ramp,
    "bright": bright,
    "mosaic": mosaic,
}


# canvas that the frames pan across, with temporal noise per pixel
class Scene:
    def __init__(self, rng, rows, columns, regions):
        self.rng = rng
        self.planes = texture(rng, rows + 2 * MARGIN, columns + 2 * MARGIN)
        self.noise = np.zeros(self.planes.shape[1:], dtype=np.int64)

        # regions in frame 0 coordinates, open edges run to the canvas border
        for kind, top, left, bottom, right, noise in regions:
            top = max(top + MARGIN, 0)
            left = max(left + MARGIN, 0)
            bottom = min(bottom + MARGIN, self.planes.shape[1])
            right = min(right + MARGIN, self.planes.shape[2])
            self.planes[:, top:bottom, left:right] = CONTENT[kind](rng, bottom - top, right - left)
            self.noise[top:bottom, left:right] = noise
        self.planes = np.clip(self.planes, 0, 1023)

    def frame(self, origin, rows, columns):
        top, left = origin[0] + MARGIN, origin[1] + MARGIN
        if top < 0 or left < 0 or top + rows > self.noise.shape[0] \
                or left + columns > self.noise.shape[1]:
            raise ValueError(f"frame at {origin} leaves the canvas")
        area = (slice(top, top + rows), slice(left, left + columns))
        planes = self.planes[:, area[0], area[1]].copy()
        amplitude = self.noise[area]
        planes += np.rint(self.rng.uniform(-1, 1, planes.shape) * amplitude).astype(np.int64)
        return np.clip(planes, 0, 1023)


# Every 16 x 16 sub-block of the new frame is copied from the previous frame
# at its own offset, with the edge pixels repeated outside the frame as the
# DMA pads, so each sub-block has its own exact vector.
def vector_cycle(rng, columns):
    rows = np.arange(-model.SEARCH_ROWS, model.SEARCH_ROWS + 1)
    offsets = np.arange(-(columns // 2), columns // 2)
    while True:
        rows, offsets = rng.permutation(rows), rng.permutation(offsets)
        for index in range(max(len(rows), len(offsets))):
            yield int(rows[index % len(rows)]), int(offsets[index % len(offsets)])


def moved_blocks(rng, previous, rows, columns, vectors):
    pad = model.BLOCK + model.SEARCH_ROWS
    grow = (max(rows - previous.shape[1], 0), max(columns - previous.shape[2], 0))
    source = np.pad(previous, ((0, 0), (pad, pad + grow[0]), (pad, pad + grow[1])), mode="edge")
    image = np.empty((3, rows, columns), dtype=np.int64)
    for top in range(0, rows, model.BLOCK):
        for left in range(0, columns, model.BLOCK):
            dy, dx = next(vectors)
            block = source[:, pad + top + dy:pad + top + dy + model.BLOCK,
                           pad + left + dx:pad + left + dx + model.BLOCK]
            amplitude = rng.choice((0, 0, 1, 2))
            noise = np.rint(rng.uniform(-1, 1, block.shape[1:]) * amplitude).astype(np.int64)
            image[:, top:top + model.BLOCK, left:left + model.BLOCK] = block
            image[0, top:top + model.BLOCK, left:left + model.BLOCK] += noise
    return np.clip(image, 0, 1023)


# case description

@dataclass
class FrameSpec:
    width: int
    height: int
    writes: list
    pan: tuple = (0, 0)
    dropped: tuple = ()
    top_of_range: tuple = None
    block_motion: bool = False
    fresh_chroma: bool = False
    level: tuple = None


@dataclass
class Case:
    name: str
    summary: str
    seed: int
    regions: list
    frames: list
    needs: tuple
    reset_values: tuple = ()
    before_reset: list = ()
    shown_frames: int = 0


def build_cases(columns):
    if columns == WIDE_COLUMNS:
        return wide_cases(build_cases(COMMITTED_COLUMNS))
    half = columns // 2
    workload_regions = [
        ("texture", -EDGE, -EDGE, 32, 48, 0),
        ("soft", 32, -EDGE, EDGE, 48, 1),
        ("row_bands", -EDGE, 48, 32, 112, 0),
        ("ramp", 32, 48, EDGE, 112, 2),
        ("column_bands", -EDGE, 112, 32, 144, 0),
        ("chroma_bands", 32, 112, EDGE, 144, 0),
        ("flat", -EDGE, 144, 40, EDGE, 0),
        ("cb_texture", 40, 144, EDGE, 168, 0),
        ("cr_texture", 40, 168, EDGE, EDGE, 0),
    ]
    mixed_regions = [
        ("texture", -EDGE, -EDGE, EDGE, 40, 1),
        ("plateaus", -EDGE, 40, 24, 72, 0),
        ("row_bands", 24, 40, EDGE, 72, 0),
        ("soft", -EDGE, 72, EDGE, EDGE, 2),
    ]
    onetile_regions = [
        ("bright", -EDGE, -EDGE, EDGE, 16, 0),
        ("texture", -EDGE, 16, EDGE, EDGE, 2),
    ]
    reset_regions = [
        ("texture", -EDGE, -EDGE, 16, 24, 1),
        ("plateaus", -EDGE, 24, 16, 48, 0),
        ("chroma_bands", -EDGE, 48, 16, EDGE, 0),
        ("cb_texture", 16, -EDGE, EDGE, 24, 0),
        ("cr_texture", 16, 24, EDGE, 48, 0),
        ("row_bands", 16, 48, EDGE, EDGE, 0),
    ]

    # Packets that a reset cuts. The bench resets on write 22 of the first
    # (E0 to E2 take writes 22 to 24) and on write 44 of the second, so each
    # one writes the registers that the next case leaves unwritten by then.
    header_cut_writes = ([(0x00, 2), (0x01, 2), (0x02, 40), (0x03, 20)]
                         + table_writes(KNOTS_RISING, (1,))
                         + table_writes(KNOTS_RISING, (3,))[:8]
                         + [(0x07, 1)] + table_writes(KNOTS_RISING, (3,))[8:] + [(0x06, 13)]
                         + [(0x04, 20), (0x05, 0x25)] + table_writes(KNOTS_STEEP, (0, 2)))
    middle_cut_writes = ([(0x01, 3), (0x02, 300), (0x03, 600), (0x04, 600), (0x05, 0x0C),
                          (0x06, 3), (0x07, 1)] + knot_writes(KNOTS_STEEP) + [(0x00, 2)])

    widths_regions = [
        ("texture", -EDGE, -EDGE, EDGE, 32, 1),
        ("column_bands", -EDGE, 32, EDGE, 96, 0),
        ("plateaus", -EDGE, 96, EDGE, 160, 0),
        ("flat", -EDGE, 160, EDGE, 224, 0),
        ("ramp", -EDGE, 224, EDGE, 288, 2),
        ("soft", -EDGE, 288, EDGE, EDGE, 1),
    ]

    thresholds = (10, 5, 10)
    restart_writes = all_writes(2, 3, thresholds, 0x36, 6, KNOTS_HOLD)
    # frames 1 to 8 alternate between the banks, bank 1 first
    knot_rng = np.random.default_rng(1)
    knot_sets = []
    for _ in range(2):
        odd, even = random_knots(knot_rng), random_knots(knot_rng)
        knot_sets += [odd, even, inverted(odd), inverted(even)]
    luma_only = (60, 0xFFFF, 0xFFFF)
    return [
        Case("workload",
             "Three frames of 6 x 4 (W x H) with textured and banded content panning by "
             "(3, -5) and then (-2, 6). The second and third frames have history.",
             1, workload_regions,
             [FrameSpec(6, 4, all_writes(6, 4, thresholds, 0x36, 0, KNOTS_RISING)),
              FrameSpec(6, 4, [(0x06, 9)], pan=(3, -5)),
              FrameSpec(6, 4, [(0x06, 14)], pan=(-2, 6))],
             ("flat_y", "non_flat_y", "flat_cb", "non_flat_cb", "flat_cr", "non_flat_cr",
              "only_y", "only_cb", "only_cr", "at_threshold_y", "at_threshold_cb",
              "at_threshold_cr", "step_h1", "step_h2", "step_v1", "step_v2",
              "table_0", "table_1", "table_2", "table_3", "tie", "zero_tie", "first_tie",
              "confidence_low", "confidence_high", "confidence_between", "knot_half",
              "blend_half", "negative_y", "negative_cb", "negative_cr",
              "positive_y", "positive_cb", "positive_cr", "gain_frames")),
        Case("stalls",
             f"Three frames of 3 x 3 (a full and a half-height tile row) panning by "
             f"(-8, {-half}) and then (8, {half - 1}), the corners of the search range.",
             2, mixed_regions,
             [FrameSpec(3, 3, all_writes(3, 3, thresholds, 0x25, 1, KNOTS_RISING)),
              FrameSpec(3, 3, [(0x06, 6)], pan=(-8, -half)),
              FrameSpec(3, 3, [(0x06, 11), (0x05, 0x46)], pan=(8, half - 1))],
             ("dy_min", "dy_max", "dx_min", "dx_max", "half_tiles", "gain_frames")),
        Case("onetile",
             "Four frames of one tile (1 x 2, the reset size) with history and new knots, "
             "thresholds or shifts each frame. Accumulator strips near the top of the range "
             "saturate Y_out in the last frame.",
             3, onetile_regions,
             [FrameSpec(1, 2, [(0x02, 10), (0x03, 5), (0x04, 10), (0x05, 0x36), (0x06, 2)]
                        + knot_writes(KNOTS_RISING)),
              FrameSpec(1, 2, [(0x06, 7)] + knot_writes(KNOTS_STEEP)),
              FrameSpec(1, 2, [(0x02, 40), (0x03, 0), (0x05, 0x84), (0x06, 12)]),
              FrameSpec(1, 2, [(0x06, 13)] + knot_writes(KNOTS_HOLD),
                        top_of_range=(slice(0, 32), slice(0, 16)))],
             ("y_saturated", "gain_frames")),
        Case("widths",
             "Frame 0 of 1 x 4, frame 1 of 12 x 2 and frame 2 of 2 x 1 (a single "
             "half-height row), with history across the changes of size.",
             4, widths_regions,
             [FrameSpec(1, 4, all_writes(1, 4, thresholds, 0x36, 3, KNOTS_RISING)),
              FrameSpec(12, 2, [(0x00, 12), (0x01, 2), (0x06, 8)], pan=(2, 3)),
              FrameSpec(2, 1, [(0x00, 2), (0x01, 1), (0x06, 14)], pan=(-1, -4))],
             ("half_tiles", "gain_frames")),
        Case("packets",
             "Four frames of 2 x 2. Frame 0 writes every register and ignored addresses "
             "and bits, frame 1 a scene cut and thresholds, frame 2 only scene_cut = 0 and "
             "frame 3 only dither_phase, twice.",
             5, mixed_regions,
             [FrameSpec(2, 2, [(0x00, 0xAB02, 0x3F), (0x01, 0x0102), (0x08, 0x1234),
                               (0x3F, 0xFFFF), (0x49, 0x00FF), (0x80, 0x0001)]
                        + all_writes(2, 2, thresholds, 0x36, 0xFFF4, KNOTS_STEEP, 2)[2:]),
              FrameSpec(2, 2, [(0x07, 1), (0x02, 24), (0x03, 12), (0x04, 9)],
                       pan=(1, 1)),
              FrameSpec(2, 2, [(0x07, 0)]),
              FrameSpec(2, 2, [(0x06, 5), (0x06, 15)], pan=(-2, 3))],
             ("scene_cut_frames", "ignored_writes", "repeated_writes", "gain_frames")),
        Case("malformed",
             "Two frames of 2 x 2. A word without the tag comes before each header and "
             "is dropped.",
             6, mixed_regions,
             [FrameSpec(2, 2, all_writes(2, 2, thresholds, 0x36, 5, KNOTS_RISING),
                        dropped=(0x3A5D0003,)),
              FrameSpec(2, 2, [(0x06, 10)], pan=(2, -2), dropped=(0x2345678,))],
             ("dropped_words", "gain_frames")),
        Case("restart",
             "Two frames of 2 x 3 as sent after a reset. The first packet writes every "
             "register and the second is empty.",
             7, mixed_regions,
             [FrameSpec(2, 3, restart_writes),
              FrameSpec(2, 3, [], pan=(-3, 4))],
             ("half_tiles", "empty_packets", "gain_frames")),
        Case("scan_frame",
             "One frame of 2 x 2 whose packet writes every register, sent before a scan shift "
             "in mid-traffic and again after the reset that follows the shift.",
             30, mixed_regions,
             [FrameSpec(2, 2, all_writes(2, 2, thresholds, 0x25, 7, KNOTS_STEEP))],
             ()),
        Case("reset_header",
             "Sent after a reset whose E0 takes the header that follows restart. Frame 0 has an "
             "empty packet, frame 1 writes size and knots, frame 2 writes every register.",
             27, reset_regions,
             [FrameSpec(1, 2, []),
              FrameSpec(2, 2, [(0x00, 2), (0x01, 2)] + knot_writes(KNOTS_RISING),
                        pan=(1, 2), level=(6, -5, 5)),
              FrameSpec(2, 2, header_cut_writes, pan=(-1, 1))],
             ("empty_packets", "gain_frames"),
             ("frame_width", "frame_height", "dither_phase", "flat_threshold_y",
              "flat_threshold_cb", "flat_threshold_cr", "confidence_shift"),
             restart_writes, 2),
        Case("reset_middle",
             "Sent after a reset whose E0 takes the middle word of the last packet of "
             "reset_header. Frames 0 and 1 leave scene_cut, dither_phase and tables 1 and 3 unwritten.",
             28, reset_regions,
             [FrameSpec(2, 3, [(0x00, 2), (0x01, 3)]),
              FrameSpec(2, 3, [(0x02, 60), (0x03, 30), (0x04, 30), (0x05, 0x36)]
                        + table_writes(KNOTS_STEEP, (0, 2)), pan=(-2, 1), level=(-6, 4, -4)),
              FrameSpec(2, 3, middle_cut_writes, pan=(1, -1))],
             ("half_tiles", "gain_frames"),
             ("dither_phase", "scene_cut", "knot_1", "knot_3"),
             header_cut_writes, 2),
        Case("reset_last",
             "Sent after a reset whose E0 takes the last word of the last packet of reset_middle. "
             "Frame 0 has the reset size, frame 1 leaves two thresholds, shifts, scene_cut and tables 0 "
             "and 2 unwritten.",
             29, reset_regions,
             [FrameSpec(1, 2, [(0x06, 9)]),
              FrameSpec(2, 2, [(0x00, 2), (0x01, 2), (0x02, 80), (0x06, 4)]
                        + table_writes(KNOTS_RISING, (1, 3)), pan=(2, -1), level=(5, 5, -5)),
              FrameSpec(2, 2, [(0x06, 14)], pan=(-1, 2), level=(-4, 3, 3))],
             ("gain_frames",),
             ("frame_width", "frame_height", "flat_threshold_cb", "flat_threshold_cr",
              "confidence_shift", "scene_cut", "knot_0", "knot_2"),
             middle_cut_writes, 2),
        # a luma threshold of 4,000 makes every pixel flat, which brings table 3
        # into sub-blocks of high confidence
        Case("vectors",
             "Nine frames of 3 x 3. Each sub-block moves by its own vector and chroma is new "
             "noise in every frame. Each bank gets two sets of random knots, each followed by "
             "its complement.",
             26, [("mosaic", -EDGE, -EDGE, EDGE, EDGE, 1)],
             [FrameSpec(3, 3, all_writes(3, 3, luma_only, 0x16, 4, knot_sets[0]))]
             + [FrameSpec(3, 3, [(0x02, threshold), (0x05, shifts), (0x06, phase)]
                          + knot_writes(knots), block_motion=True, fresh_chroma=True)
                for threshold, shifts, phase, knots in zip(
                    (120, 40, 4000, 200, 60, 4000, 30, 4000),
                    (0x15, 0x16, 0x05, 0x05, 0x26, 0x25, 0x04, 0x14),
                    (1, 10, 15, 7, 3, 12, 6, 9), knot_sets)],
             ("gain_frames", "half_tiles")),
    ]


# Every frame at 48 columns is at least two sub-block rows high, because the
# windows take the next frame's first strips as full-height strips before its
# first tile. The workload is 12 tiles wide, the luma writes keeping the tile
# rate only from 11, and 65,536 tile words leave room for one frame of two
# tile rows between two of one.
def wide_cases(cases):
    half = WIDE_COLUMNS // 2
    named = {case.name: case for case in cases}
    thresholds = (10, 5, 10)
    workload_regions = [
        ("texture", -EDGE, -EDGE, 32, 96, 0),
        ("soft", 32, -EDGE, EDGE, 96, 1),
        ("row_bands", -EDGE, 96, 32, 224, 0),
        ("ramp", 32, 96, EDGE, 224, 2),
        ("column_bands", -EDGE, 224, 32, 288, 0),
        ("chroma_bands", 32, 224, EDGE, 288, 0),
        ("flat", -EDGE, 288, 40, EDGE, 0),
        ("cb_texture", 40, 288, EDGE, 336, 0),
        ("cr_texture", 40, 336, EDGE, EDGE, 0),
    ]
    named["workload"] = Case(
        "workload",
        "Frames of 12 x 2, 12 x 4 and 12 x 2 (W x H) with textured and banded content panning by "
        "(3, -5) and then (-2, 6). The second and third frames have history.",
        1, workload_regions,
        [FrameSpec(12, 2, all_writes(12, 2, thresholds, 0x36, 0, KNOTS_RISING)),
         FrameSpec(12, 4, [(0x01, 4), (0x06, 9)], pan=(3, -5)),
         FrameSpec(12, 2, [(0x01, 2), (0x06, 14)], pan=(-2, 6))],
        named["workload"].needs)

    stalls = named["stalls"]
    named["stalls"] = replace(
        stalls,
        summary=f"Three frames of 3 x 3 (a full and a half-height tile row) panning by "
                f"(-8, {-half}) and then (8, {half - 1}), the corners of the search range.",
        frames=[stalls.frames[0], replace(stalls.frames[1], pan=(-8, -half)),
                replace(stalls.frames[2], pan=(8, half - 1))])

    named["widths"] = replace(
        named["widths"],
        summary="Frame 0 of 1 x 4, frame 1 of 12 x 2 and frame 2 of 6 x 3 (a full and a "
                "half-height tile row), with history across the changes of size.",
        frames=[FrameSpec(1, 4, all_writes(1, 4, thresholds, 0x36, 3, KNOTS_RISING)),
                FrameSpec(12, 2, [(0x00, 12), (0x01, 2), (0x06, 8)], pan=(2, 3)),
                FrameSpec(6, 3, [(0x00, 6), (0x01, 3), (0x06, 14)], pan=(-1, -4))])

    # Frames 2 and 3 are one tile wide, and each follows a run of dropped words that keeps the
    # tile port busy until both windows have finished the frame before and taken all S early
    # strips. Their first row then ends at their frame_start, which in frame 2 (H = 2) also ends
    # the frame and in frame 3 (H = 4) does not. A run has one dropped word for each accumulator
    # word to be taken first. The port needs two cycles for a dropped word and the bench offers
    # every stream at the same rate, so the accumulator stream gets there first with any seed.
    #
    # Frame 4 is a scene cut of 1 x 12. Its blend outruns the strips until the window owes more
    # than S retirements, and the next tile then waits for acc_tile_room. Frame 5 has gain, so
    # its blend waits for the strips and every input word is taken before the last output word,
    # as the bench requires at the end of a case.
    malformed = named["malformed"]
    before = malformed.frames[-1]
    one_row = FrameSpec(1, 2, [(0x00, 1), (0x06, 12)], pan=(-1, 3))
    two_rows = FrameSpec(1, 4, [(0x01, 4), (0x06, 2)], pan=(2, -1))
    named["malformed"] = replace(
        malformed,
        summary="Frames of 2 x 2, 2 x 2, 1 x 2, 1 x 4, 1 x 12 (a scene cut) and 2 x 2. A word "
                "without the tag comes before each header and is dropped, and long runs of them "
                "come before frames 2 and 3.",
        frames=malformed.frames + [
            replace(one_row, dropped=dropped_run(accumulator_words(before) + early_words())),
            replace(two_rows, dropped=dropped_run(accumulator_words(one_row) + early_words())),
            FrameSpec(1, 12, [(0x01, 12), (0x07, 1), (0x06, 11)], pan=(1, 1),
                      dropped=(0x1A5C0004,)),
            FrameSpec(2, 2, [(0x00, 2), (0x01, 2), (0x07, 0), (0x06, 7)], pan=(-2, 2),
                      dropped=(0x3E5C0005,))])

    # case names in the summaries follow the folders
    names = re.compile(r"\b(" + "|".join(named) + r")\b")
    return [replace(case, name=WIDE_PREFIX + case.name,
                    summary=names.sub(lambda match: WIDE_PREFIX + match.group(1), case.summary))
            for case in named.values()]


def accumulator_words(spec):
    strips = spec.width + model.strips_per_tile(WIDE_COLUMNS) - 1
    return sum(strips * 16 * ((16 if half else 32) + 2 * model.SEARCH_ROWS)
               for half in [False] * (spec.height // 2) + [True] * (spec.height % 2))


def early_words():
    return accumulator_words(FrameSpec(1, 2, []))


# each word carries the tag with one of its 14 bits inverted
def dropped_run(count):
    return tuple((model.PACKET_TAG ^ 1 << index % 14) << 16 | index & 0xFFFF
                 for index in range(count))


def case_columns(name):
    return WIDE_COLUMNS if name.startswith(WIDE_PREFIX) else COMMITTED_COLUMNS


# stream words

def packet_words(spec):
    words = list(spec.dropped) + [model.PACKET_TAG << 16 | len(spec.writes)]
    for write in spec.writes:
        address, data = write[:2]
        ignored_bits = write[2] if len(write) > 2 else 0
        words.append(ignored_bits << 24 | address << 16 | data & 0xFFFF)
    return words


def clamped(start, count, limit):
    return np.clip(start + np.arange(count), 0, limit - 1)


def tile_words(image, tile_row, tile, core_rows):
    rows = clamped(32 * tile_row - model.HALO, core_rows + 2 * model.HALO, image.shape[1])
    columns = clamped(32 * tile - model.HALO, model.TILE_COLUMNS, image.shape[2])
    patch = image[:, rows[:, None], columns[None, :]]
    return (patch[0] | patch[1] << 10 | patch[2] << 20).ravel().tolist()


def strip_area(shape, tile_row, strip, window_rows, columns):
    rows = clamped(32 * tile_row - model.SEARCH_ROWS, window_rows, shape[-2])
    return np.ix_(rows, clamped(32 * strip - columns // 2, 32, shape[-1]))


def luma_strip_words(luma, area):
    patch = luma[area].astype(np.uint8)
    groups = patch.reshape(patch.shape[0], 2, 16).transpose(1, 0, 2)[::-1]
    return np.frombuffer(np.ascontiguousarray(groups).tobytes(), dtype="<u8").tolist()


def acc_strip_words(acc, area):
    patch = acc[(slice(None),) + area]
    pixel = (patch[0] | patch[1] << 14 | patch[2] << 26).ravel().tolist()
    return [left | right << 38 for left, right in zip(pixel[0::2], pixel[1::2])]


def strips_for_frame(spec, luma, acc, columns):
    luma_words, acc_words = [], []
    strips = spec.width + model.strips_per_tile(columns) - 1
    for tile_row in range((spec.height + 1) // 2):
        half = spec.height % 2 == 1 and tile_row == spec.height // 2
        window_rows = (16 if half else 32) + 2 * model.SEARCH_ROWS
        for strip in range(strips):
            luma_words += luma_strip_words(luma, strip_area(luma.shape, tile_row, strip,
                                                            window_rows, columns))
            acc_words += acc_strip_words(acc, strip_area(acc.shape, tile_row, strip,
                                                         window_rows, columns))
    return luma_words, acc_words


# stands in for the frame before the first one
def first_reference(rng, rows, columns):
    grid_rows, grid_columns = np.mgrid[0:rows, 0:columns]
    luma = (5 * grid_rows + 3 * grid_columns) & 0xFF
    acc = np.stack([rng.integers(0, 1 << 14, (rows, columns)),
                    rng.integers(0, 1 << 12, (rows, columns)),
                    rng.integers(0, 1 << 12, (rows, columns))])
    return luma, acc


# event counts

class EventCounter:
    def __init__(self, columns):
        self.columns = columns
        self.counts = Counter()
        self.phases = set()
        self.vectors = {"best_dy": set(), "best_dx": set(), "second_dy": set(), "second_dx": set()}
        self.knot_bits = set()

    def frame(self, frame):
        counts = self.counts
        addresses = [address for address, _ in frame.writes]
        counts["frames"] += 1
        counts["dropped_words"] += frame.dropped
        counts["ignored_writes"] += frame.ignored
        counts["repeated_writes"] += len(addresses) - len(set(addresses))
        counts["empty_packets"] += not frame.writes
        counts["scene_cut_frames"] += frame.bank.scene_cut
        counts["gain_frames"] += frame.use_gain
        self.phases.add(frame.bank.dither_phase)

    def block(self, block):
        counts = self.counts
        counts["half_tiles"] += block.half and block.origin == (0, 0)
        counts["y_saturated"] += int((block.y_unclamped > 4095).sum())
        if not block.frame.use_gain:
            return

        # detector
        bank = block.frame.bank
        thresholds = (bank.flat_threshold_y, bank.flat_threshold_cb, bank.flat_threshold_cr)
        over = [block.energy[p] > thresholds[p] for p in range(3)]
        for p, name in enumerate(("y", "cb", "cr")):
            counts[f"flat_{name}"] += int((~over[p]).sum())
            counts[f"non_flat_{name}"] += int(over[p].sum())
            counts[f"at_threshold_{name}"] += int((block.energy[p] == thresholds[p]).sum())
            others = [over[q] for q in range(3) if q != p]
            counts[f"only_{name}"] += int((over[p] & ~others[0] & ~others[1]).sum())
        for size in (1, 2):
            counts[f"step_h{size}"] += int((block.step_h == size).sum())
            counts[f"step_v{size}"] += int((block.step_v == size).sum())
        for table in range(4):
            counts[f"table_{table}"] += int((block.table == table).sum())

        # confidence and knot interpolation
        if block.raw_confidence < 0:
            counts["confidence_low"] += 1
        elif block.raw_confidence > 255:
            counts["confidence_high"] += 1
        elif 0 < block.raw_confidence < 255:
            counts["confidence_between"] += 1
        knots = np.array(bank.knot)
        segment, fraction = block.confidence >> 5, block.confidence & 31
        rise = knots[block.table, segment + 1] - knots[block.table, segment]
        counts["knot_half"] += int((((rise * fraction) & 31) == 16).sum())

        # each bit of each knot that weighs in, where a change of k by one shows
        difference = block.x - block.acc_mc
        visible = (np.abs(difference) >= 256).any(axis=0)
        used = (segment, segment + 1) if fraction else (segment,)
        bank_index = block.frame.index % 2
        for table in np.unique(block.table[visible]).tolist():
            for index in used:
                value = bank.knot[table][index]
                self.knot_bits.update((bank_index, table, index, bit, value >> bit & 1)
                                      for bit in range(8))

        # search, where the vector reaches the output
        active = block.k > 0
        if active.any():
            minima = block.sad == block.s1
            zero = (model.SEARCH_ROWS, self.columns // 2)
            counts["tie"] += block.s1 == block.s2
            first = np.unravel_index(np.argmax(minima), minima.shape)
            counts["zero_tie"] += bool(minima[zero]) and first != zero
            counts["first_tie"] += block.s1 == block.s2 and (block.dy, block.dx) != (0, 0)
            counts["dy_min"] += block.dy == -model.SEARCH_ROWS
            counts["dy_max"] += block.dy == model.SEARCH_ROWS
            counts["dx_min"] += block.dx == -(self.columns // 2)
            counts["dx_max"] += block.dx == self.columns // 2 - 1
            self.vectors["best_dy"].add(block.dy)
            self.vectors["best_dx"].add(block.dx)
            others = block.sad == block.s2
            others[block.dy + model.SEARCH_ROWS, block.dx + self.columns // 2] = False
            for row, column in zip(*np.nonzero(others)):
                self.vectors["second_dy"].add(int(row) - model.SEARCH_ROWS)
                self.vectors["second_dx"].add(int(column) - self.columns // 2)

        # blend
        half_way = (((256 - block.k) * difference) & 255) == 128
        counts["blend_half"] += int((half_way & active).sum())
        for p, name in enumerate(("y", "cb", "cr")):
            counts[f"negative_{name}"] += int(((difference[p] < 0) & active).sum())
            counts[f"positive_{name}"] += int(((difference[p] > 0) & active).sum())


# case files

def write_case(folder, case, streams, marks, result):
    folder.mkdir(parents=True, exist_ok=True)
    files = {"tile_in": streams[0], "luma_in": streams[1], "acc_in": streams[2],
             "pix_out": result.pix_out, "wb_out": result.wb_out, "tile_mark": marks}
    for name, words in files.items():
        if len(words) > MAX_WORDS:
            raise ValueError(f"{case.name}: {name} holds {len(words)} words")
        model.write_hex(folder / f"{name}.hex", words, model.WORD_DIGITS[name])
    lengths = [len(files[name]) for name in ("tile_in", "luma_in", "acc_in", "pix_out", "wb_out")]
    model.write_hex(folder / "counts.hex", lengths, 8)
    source = "model/gen_cases.py"
    if case_columns(case.name) != COMMITTED_COLUMNS:
        source += f" at {case_columns(case.name)} columns"
    lines = [f"Generated by {source}, not edited by hand."]
    lines += textwrap.wrap(case.summary, 100)
    if len(lines) > 3:
        raise ValueError(f"{case.name}: summary runs past two lines")
    (folder / "README.txt").write_text("\n".join(lines) + "\n")


def build_streams(case, columns):
    rng = np.random.default_rng(case.seed)
    widest = max(spec.width for spec in case.frames)
    tallest = max(spec.height for spec in case.frames)
    scene = Scene(rng, 16 * tallest, 32 * widest, case.regions)

    tile_in, luma_in, acc_in, marks = [], [], [], []
    first = case.frames[0]
    luma, acc = first_reference(rng, 16 * first.height, 32 * first.width)
    origin = np.zeros(2, dtype=np.int64)
    vectors = vector_cycle(rng, columns)
    image = None

    for index, spec in enumerate(case.frames):
        origin += spec.pan
        if spec.block_motion:
            image = moved_blocks(rng, image, 16 * spec.height, 32 * spec.width, vectors)
        else:
            image = scene.frame(origin, 16 * spec.height, 32 * spec.width)
        if spec.fresh_chroma:
            image[1:] = rng.integers(0, 1024, image[1:].shape)
        if spec.level:
            image = np.clip(image + np.reshape(spec.level, (3, 1, 1)), 0, 1023)

        # packet and tiles
        packet = packet_words(spec)
        tile_in += packet
        marks += [0] * len(packet)
        for tile_row in range((spec.height + 1) // 2):
            half = spec.height % 2 == 1 and tile_row == spec.height // 2
            for tile in range(spec.width):
                words = tile_words(image, tile_row, tile, 16 if half else 32)
                marks += [2 if tile_row == 0 and tile == 0 else 1] + [3] * (len(words) - 1)
                tile_in += words

        # strips from the previous output
        if spec.top_of_range:
            acc = acc.copy()
            area = (slice(None),) + spec.top_of_range
            acc[area] = np.array([16383, 4095, 4095]).reshape(3, 1, 1) \
                - rng.integers(0, 4, acc[area].shape)
        luma_words, acc_words = strips_for_frame(spec, luma, acc, columns)
        luma_in += luma_words
        acc_in += acc_words

        result = model.run_model(tile_in, luma_in, acc_in, columns)
        frame = result.frames[index]
        if (frame.info.bank.frame_width, frame.info.bank.frame_height) != (spec.width, spec.height):
            raise ValueError(f"{case.name}: frame {index} runs at the wrong size")
        luma = frame.y_out >> 4
        acc = frame.acc_new

    return (tile_in, luma_in, acc_in), marks


# reset values

REGISTER_NAMES = [name for name, _ in model.SCALAR_REGISTERS.values()] + \
    [f"knot_{table}" for table in range(4)]


def register_name(address):
    if address in model.SCALAR_REGISTERS:
        return model.SCALAR_REGISTERS[address][0]
    return f"knot_{(address - model.KNOT_BASE) // 16}"


# The writes of the staging set before the reset go in front of the first
# packet, as if the reset had kept them. A register shows its reset value
# when that changes the output of the frames that the bench sees in full.
def reset_value_misses(case, streams, result, columns):
    words = sum(frame.y_out.size for frame in result.frames[:case.shown_frames])
    misses = []
    for name in case.reset_values:
        kept = [(address, data) for address, data in case.before_reset
                if register_name(address) == name]
        header = streams[0][0]
        if header >> 16 != model.PACKET_TAG or (header & 0xFF) + len(kept) > 255:
            raise ValueError(f"{case.name}: first word is no header with room for {name}")
        tile_in = [header + len(kept)] + packet_words(FrameSpec(0, 0, kept))[1:] + streams[0][1:]
        try:
            other = model.run_model(tile_in, streams[1], streams[2], columns)
            same = (other.pix_out[:words] == result.pix_out[:words]
                    and other.wb_out[:words] == result.wb_out[:words])
        except ValueError:
            same = False
        if not kept or same:
            misses.append(f"{case.name}: reset value of {name}")
    return misses


def print_counts(cases, counters):
    names = sorted(set().union(*(counter.counts for counter in counters)))
    width = max(len(case.name) for case in cases) + 2
    print("event".ljust(22) + "".join(case.name.rjust(width) for case in cases))
    for name in names:
        cells = []
        for case, counter in zip(cases, counters):
            mark = "*" if name in case.needs else " "
            cells.append(f"{counter.counts[name]}{mark}".rjust(width))
        print(name.ljust(22) + "".join(cells))
    for name in ("best_dy", "best_dx", "second_dy", "second_dx"):
        print(f"{name} values".ljust(22) + "".join(str(len(counter.vectors[name])).rjust(width)
                                                   for counter in counters))
    print("knot bits".ljust(22) + "".join(str(len(counter.knot_bits)).rjust(width)
                                          for counter in counters))
    print("(* needed by the case)")
    for case, counter in zip(cases, counters):
        print(f"dither phases of {case.name}: "
              + ", ".join(str(phase) for phase in sorted(counter.phases)))


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases.")
    parser.add_argument("--columns", type=int, default=COMMITTED_COLUMNS,
                        help="SAD_COLUMNS (default 32)")
    parser.add_argument("--output", type=Path, default=REPOSITORY / "tests" / "cases")
    args = parser.parse_args()

    start = time.monotonic()
    cases = build_cases(args.columns)
    counters = []
    reset_misses = []
    for case in cases:
        streams, marks = build_streams(case, args.columns)
        counter = EventCounter(args.columns)
        result = model.run_model(*streams, columns=args.columns, observer=counter)
        if result.tile_mark != marks:
            raise ValueError(f"{case.name}: tile marks differ from the parser")
        write_case(args.output / case.name, case, streams, marks, result)
        counters.append(counter)
        reset_misses += reset_value_misses(case, streams, result, args.columns)
    print_counts(cases, counters)

    # each case its own events, all cases every event and phase
    missing = [f"{case.name}: {name}" for case, counter in zip(cases, counters)
               for name in case.needs if not counter.counts[name]]
    union = sum((counter.counts for counter in counters), Counter())
    phases = set().union(*(counter.phases for counter in counters))
    events = {name for case in cases for name in case.needs} | set(ALL_CASES_NEED)
    missing += [f"all cases: {name}" for name in sorted(events) if not union[name]]
    missing += [f"all cases: dither phase {phase}" for phase in range(16) if phase not in phases]

    # every staging register back at its reset value after some reset
    missing += reset_misses
    shown = {name for case in cases for name in case.reset_values}
    missing += [f"all cases: reset value of {name}" for name in REGISTER_NAMES if name not in shown]

    # Every vector component must be best somewhere. Every bit of every knot of
    # both banks is required only for the committed cases, because the segments
    # that the confidences reach follow the SADs and so SAD_COLUMNS.
    half = args.columns // 2
    ranges = {"best_dy": range(-model.SEARCH_ROWS, model.SEARCH_ROWS + 1),
              "best_dx": range(-half, half)}
    for name, values in ranges.items():
        seen = set().union(*(counter.vectors[name] for counter in counters))
        missing += [f"all cases: {name} {value}" for value in values if value not in seen]
    knot_bits = set().union(*(counter.knot_bits for counter in counters))
    if args.columns == COMMITTED_COLUMNS and len(knot_bits) < KNOT_BITS:
        missing.append(f"all cases: {KNOT_BITS - len(knot_bits)} knot bits")

    print(f"generated {len(cases)} cases in {time.monotonic() - start:.1f} s")
    if missing:
        print("not hit:\n    " + "\n    ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
