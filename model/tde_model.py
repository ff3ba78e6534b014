import argparse
import copy
import sys
from dataclasses import dataclass, field
from pathlib import Path
from types import SimpleNamespace

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

PACKET_TAG = 0x3A5C
HALO = 2
TILE_COLUMNS = 36
BLOCK = 16
SEARCH_ROWS = 8

DITHER = np.array([[0, 8, 2, 10],
                   [12, 4, 14, 6],
                   [3, 11, 1, 9],
                   [15, 7, 13, 5]])

SCALAR_REGISTERS = {
    0x00: ("frame_width", 0xFF),
    0x01: ("frame_height", 0xFF),
    0x02: ("flat_threshold_y", 0xFFFF),
    0x03: ("flat_threshold_cb", 0xFFFF),
    0x04: ("flat_threshold_cr", 0xFFFF),
    0x05: ("confidence_shift", 0xFF),
    0x06: ("dither_phase", 0xF),
    0x07: ("scene_cut", 0x1),
}
KNOT_BASE = 0x40

WORD_DIGITS = {"tile_in": 8, "luma_in": 16, "acc_in": 19, "pix_out": 9, "wb_out": 10,
               "tile_mark": 1}


@dataclass
class Registers:
    frame_width: int = 1
    frame_height: int = 2
    flat_threshold_y: int = 0
    flat_threshold_cb: int = 0
    flat_threshold_cr: int = 0
    confidence_shift: int = 0
    dither_phase: int = 0
    scene_cut: int = 0
    knot: list = field(default_factory=lambda: [[0] * 9 for _ in range(4)])

    def write(self, address, data):
        if address in SCALAR_REGISTERS:
            name, mask = SCALAR_REGISTERS[address]
            setattr(self, name, data & mask)
            return True
        table, index = divmod(address - KNOT_BASE, 16)
        if 0 <= table < 4 and index < 9:
            self.knot[table][index] = data & 0xFF
            return True
        return False


@dataclass
class FrameInfo:
    index: int
    bank: Registers
    history: bool
    dropped: int
    writes: list
    ignored: int

    @property
    def use_gain(self):
        return self.history and not self.bank.scene_cut


@dataclass
class FrameResult:
    info: FrameInfo
    y_out: np.ndarray
    acc_new: np.ndarray


@dataclass
class ModelResult:
    pix_out: list
    wb_out: list
    tile_mark: list
    frames: list


class WordStream:
    def __init__(self, name, words):
        self.name = name
        self.words = words
        self.position = 0

    def remaining(self):
        return len(self.words) - self.position

    def take(self, count):
        if count > self.remaining():
            raise ValueError(f"{self.name} ends {count - self.remaining()} words short "
                             f"at word {self.position}")
        words = self.words[self.position:self.position + count]
        self.position += count
        return words


def strips_per_tile(columns):
    return (columns + 31 + 31) // 32


def check_columns(columns):
    if columns % 2 or not 12 <= columns <= 48:
        raise ValueError(f"SAD_COLUMNS must be even and 12 to 48, not {columns}")


# stream unpacking

def unpack_tile(words, rows):
    word = np.array(words, dtype=np.int64).reshape(rows, TILE_COLUMNS)
    return np.stack([word & 0x3FF, word >> 10 & 0x3FF, word >> 20 & 0x3FF])


def unpack_luma(words, strips, rows):
    raw = b"".join(word.to_bytes(8, "little") for word in words)
    pixels = np.frombuffer(raw, dtype=np.uint8).astype(np.int64)

    # right group first, two words a row
    groups = pixels.reshape(strips, 2, rows, 16)[:, ::-1]
    return groups.transpose(2, 0, 1, 3).reshape(rows, strips * 32)


def unpack_acc(words, strips, rows):
    mask = (1 << 38) - 1
    halves = []
    for word in words:
        halves.append(word & mask)
        halves.append(word >> 38)
    pixel = np.array(halves, dtype=np.int64).reshape(strips, rows, 32)
    pixel = pixel.transpose(1, 0, 2).reshape(rows, strips * 32)
    return np.stack([pixel & 0x3FFF, pixel >> 14 & 0xFFF, pixel >> 26 & 0xFFF])


# flatness and step detector

def window_sum(values, rows, columns):
    return sliding_window_view(values, (rows, columns), axis=(-2, -1)).sum(axis=(-2, -1))


def detect(planes):
    horizontal = np.abs(np.diff(planes, axis=2))
    vertical = np.abs(np.diff(planes, axis=1))
    energy = window_sum(horizontal, 5, 4) + window_sum(vertical, 4, 5)

    luma = planes[0]
    core_rows = luma.shape[0] - 2 * HALO
    row = slice(HALO, HALO + core_rows)
    column = slice(HALO, HALO + 32)

    def step_size(before_2, before_1, after_1, after_2):
        size = np.abs(after_1 - before_1)
        plateaus = (before_2 == before_1) & (after_1 == after_2)
        return np.where(plateaus & (size >= 1) & (size <= 2), size, 0)

    step_h = step_size(luma[row, 0:32], luma[row, 1:33], luma[row, 3:35], luma[row, 4:36])
    step_v = step_size(luma[0:core_rows, column], luma[1:core_rows + 1, column],
                       luma[3:core_rows + 3, column], luma[4:core_rows + 4, column])
    return energy, step_h, step_v


# motion search

def sad_table(current, reference):
    candidates = sliding_window_view(reference, (BLOCK, BLOCK))
    return np.abs(candidates - current).sum(axis=(2, 3))


def best_vector(sad, columns):
    best = sad.min()
    zero = (SEARCH_ROWS, columns // 2)
    if sad[zero] == best:
        index = zero
    else:
        index = np.unravel_index(np.argmin(sad), sad.shape)
    others = sad.copy()
    others[index] = np.iinfo(others.dtype).max
    dy = int(index[0]) - SEARCH_ROWS
    dx = int(index[1]) - columns // 2
    return dy, dx, int(best), int(others.min())


# recursion gain

def confidence(best, second, shifts):
    margin_shift = shifts & 15
    sad_shift = shifts >> 4 & 15
    raw = ((second - best) >> margin_shift) - (best >> sad_shift)
    return raw, min(max(raw, 0), 255)


def gain(conf, table, knots):
    knots = np.array(knots, dtype=np.int64)
    segment = conf >> 5
    fraction = conf & 31
    low = knots[table, segment]
    high = knots[table, segment + 1]
    return low + (((high - low) * fraction + 16) >> 5)


# blend and dither

def blend(x, acc_mc, k):
    difference = x - acc_mc
    return acc_mc + (((256 - k) * difference + 128) >> 8)


def dither(acc_y, rows, columns, phase):
    px = phase & 3
    py = phase >> 2 & 3
    offset = DITHER[np.ix_((rows + py) & 3, (columns + px) & 3)]
    unclamped = (4 * acc_y + offset) >> 4
    return np.minimum(unclamped, 4095), unclamped


# frame and tile

def run_tile(frame, tile_row, tile, planes, luma_ref, acc_ref, half, columns, result, observer):
    bank = frame.info.bank
    energy, step_h, step_v = detect(planes)
    thresholds = np.array([bank.flat_threshold_y, bank.flat_threshold_cb,
                           bank.flat_threshold_cr]).reshape(3, 1, 1)
    flat = (energy <= thresholds).all(axis=0)
    step = (step_h > 0) | (step_v > 0)
    table = 2 * step.astype(np.int64) + flat

    core = planes[:, HALO:-HALO, HALO:HALO + 32]
    x_core = core * np.array([16, 4, 4]).reshape(3, 1, 1)
    current = core[0] >> 2

    for a in ((0,) if half else (0, 16)):
        for b in (0, 16):
            block = SimpleNamespace(frame=frame.info, tile_row=tile_row, tile=tile,
                                    origin=(a, b), half=half, word=len(result.pix_out))
            pick = (slice(a, a + BLOCK), slice(b, b + BLOCK))

            # search
            reference = luma_ref[a:a + BLOCK + 2 * SEARCH_ROWS, b:b + BLOCK - 1 + columns]
            block.sad = sad_table(current[pick], reference)
            dy, dx, s1, s2 = best_vector(block.sad, columns)
            block.dy, block.dx, block.s1, block.s2 = dy, dx, s1, s2
            block.raw_confidence, block.confidence = confidence(s1, s2, bank.confidence_shift)

            # gain per pixel
            block.energy = energy[:, pick[0], pick[1]]
            block.step_h = step_h[pick]
            block.step_v = step_v[pick]
            block.flat = flat[pick]
            block.step = step[pick]
            block.table = table[pick]
            if frame.info.use_gain:
                block.k = gain(block.confidence, block.table, bank.knot)
            else:
                block.k = np.zeros((BLOCK, BLOCK), dtype=np.int64)

            # blend
            mc_row = a + dy + SEARCH_ROWS
            mc_column = b + dx + columns // 2
            block.acc_mc = acc_ref[:, mc_row:mc_row + BLOCK, mc_column:mc_column + BLOCK]
            block.x = x_core[:, pick[0], pick[1]]
            block.acc_new = blend(block.x, block.acc_mc, block.k)

            # dither
            block.rows = 32 * tile_row + a + np.arange(BLOCK)
            block.columns = 32 * tile + b + np.arange(BLOCK)
            block.y_out, block.y_unclamped = dither(block.acc_new[0], block.rows,
                                                    block.columns, bank.dither_phase)

            # output words
            acc_new = block.acc_new
            pix = block.y_out | acc_new[1] << 12 | acc_new[2] << 24
            wb = acc_new[0] | acc_new[1] << 14 | acc_new[2] << 26
            result.pix_out.extend(pix.ravel().tolist())
            result.wb_out.extend(wb.ravel().tolist())

            area = np.ix_(block.rows, block.columns)
            frame.y_out[area] = block.y_out
            frame.acc_new[(slice(None),) + area] = acc_new
            if observer:
                observer.block(block)


def run_frame(info, tiles, luma, acc, columns, result, observer):
    width = info.bank.frame_width
    height = info.bank.frame_height
    strips = width + strips_per_tile(columns) - 1
    frame = FrameResult(info, np.zeros((16 * height, 32 * width), dtype=np.int64),
                        np.zeros((3, 16 * height, 32 * width), dtype=np.int64))

    for tile_row in range((height + 1) // 2):
        half = height % 2 == 1 and tile_row == height // 2
        core_rows = 16 if half else 32
        window_rows = core_rows + 2 * SEARCH_ROWS
        luma_window = unpack_luma(luma.take(strips * window_rows * 4), strips, window_rows)
        acc_window = unpack_acc(acc.take(strips * window_rows * 16), strips, window_rows)

        for tile in range(width):
            words = tiles.take(TILE_COLUMNS * (core_rows + 2 * HALO))
            first = 2 if tile_row == 0 and tile == 0 else 1
            result.tile_mark.extend([first] + [3] * (len(words) - 1))
            planes = unpack_tile(words, core_rows + 2 * HALO)
            window = slice(32 * tile, 32 * (tile + strips_per_tile(columns)))
            run_tile(frame, tile_row, tile, planes, luma_window[:, window],
                     acc_window[:, :, window], half, columns, result, observer)

    result.frames.append(frame)


# packet parser

def read_packet(tiles, staging, tile_mark):
    dropped = 0
    while tiles.remaining():
        header = tiles.take(1)[0]
        tile_mark.append(0)
        if header >> 16 == PACKET_TAG:
            break
        dropped += 1
    else:
        return None

    writes = []
    ignored = 0
    for word in tiles.take(header & 0xFF):
        tile_mark.append(0)
        address = word >> 16 & 0xFF
        data = word & 0xFFFF
        writes.append((address, data))
        if not staging.write(address, data):
            ignored += 1
    return dropped, writes, ignored


def run_model(tile_words, luma_words, acc_words, columns=32, observer=None):
    check_columns(columns)
    tiles = WordStream("tile_in", list(tile_words))
    luma = WordStream("luma_in", list(luma_words))
    acc = WordStream("acc_in", list(acc_words))
    staging = Registers()
    result = ModelResult([], [], [], [])

    while tiles.remaining():
        packet = read_packet(tiles, staging, result.tile_mark)
        if packet is None or not tiles.remaining():
            break

        # bank copied at the first tile word
        index = len(result.frames)
        info = FrameInfo(index, copy.deepcopy(staging), index > 0, *packet)
        if observer:
            observer.frame(info)
        run_frame(info, tiles, luma, acc, columns, result, observer)

    for stream in (luma, acc):
        if stream.remaining():
            raise ValueError(f"{stream.name} has {stream.remaining()} words after the last frame")
    return result


# trace

class TraceWriter:
    def __init__(self, stream):
        self.stream = stream

    def frame(self, frame):
        bank = frame.bank
        self.stream.write(
            f"frame {frame.index} bank {frame.index % 2} width {bank.frame_width} "
            f"height {bank.frame_height} history {int(frame.history)} "
            f"scene_cut {bank.scene_cut} dither_phase {bank.dither_phase} "
            f"dropped {frame.dropped} writes {len(frame.writes)} ignored {frame.ignored}\n")

    def block(self, block):
        self.stream.write(
            f"block frame {block.frame.index} tile_row {block.tile_row} tile {block.tile} "
            f"sub_block {block.origin[0]} {block.origin[1]} dy {block.dy} dx {block.dx} "
            f"s1 {block.s1} s2 {block.s2} confidence {block.confidence}\n")
        word = block.word
        for i in range(BLOCK):
            for j in range(BLOCK):
                mc = block.acc_mc[:, i, j]
                new = block.acc_new[:, i, j]
                self.stream.write(
                    f"pixel {word} y {block.rows[i]} x {block.columns[j]} "
                    f"flat {int(block.flat[i, j])} step {int(block.step[i, j])} "
                    f"k {block.k[i, j]} acc_mc {mc[0]} {mc[1]} {mc[2]} "
                    f"acc_new {new[0]} {new[1]} {new[2]} y_out {block.y_out[i, j]}\n")
                word += 1


# hex files

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def write_hex(path, words, digits):
    with open(path, "w") as stream:
        stream.writelines(f"{word:0{digits}x}\n" for word in words)


def compare(name, got, expected):
    if got == expected:
        print(f"{name}: {len(got)} words match")
        return True
    for index, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            print(f"{name}: word {index} is {a:x}, expected {b:x}")
            break
    else:
        print(f"{name}: {len(got)} words, expected {len(expected)}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case.")
    parser.add_argument("case", type=Path, help="case folder holding the input streams")
    parser.add_argument("--columns", type=int, default=32, help="SAD_COLUMNS (default 32)")
    parser.add_argument("--trace", nargs="?", type=Path, const=True,
                        help="write a trace (default build/model/CASE.trace)")
    parser.add_argument("--output", type=Path, help="write pix_out.hex and wb_out.hex here")
    args = parser.parse_args()

    streams = [read_hex(args.case / f"{name}.hex") for name in ("tile_in", "luma_in", "acc_in")]
    trace_path = args.trace
    if trace_path is True:
        trace_folder = Path(__file__).resolve().parents[1] / "build" / "model"
        trace_path = trace_folder / f"{args.case.name}.trace"

    if trace_path:
        trace_path.parent.mkdir(parents=True, exist_ok=True)
        with open(trace_path, "w") as stream:
            result = run_model(*streams, columns=args.columns, observer=TraceWriter(stream))
        print(f"trace: {trace_path}")
    else:
        result = run_model(*streams, columns=args.columns)

    if args.output:
        args.output.mkdir(parents=True, exist_ok=True)
        write_hex(args.output / "pix_out.hex", result.pix_out, WORD_DIGITS["pix_out"])
        write_hex(args.output / "wb_out.hex", result.wb_out, WORD_DIGITS["wb_out"])

    passed = True
    for name in ("pix_out", "wb_out", "tile_mark"):
        path = args.case / f"{name}.hex"
        if path.exists():
            passed &= compare(name, getattr(result, name), read_hex(path))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
