import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tde_model as model
from gen_cases import case_columns

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


def constant_tile(rows=36, value=100):
    return np.full((3, rows, 36), value, dtype=np.int64)


# detector

def test_energy_of_one_spike():
    planes = constant_tile()
    planes[0, 10, 10] += 7
    energy, _, _ = model.detect(planes)

    # window centred on the spike: two horizontal and two vertical differences
    assert energy[0, 8, 8] == 28
    # spike on the top row of the window: its lower vertical difference only
    assert energy[0, 10, 8] == 21
    # spike just outside the window
    assert energy[0, 11, 8] == 0
    assert energy[1].max() == 0


def test_step_flags_beside_a_one_code_edge():
    planes = constant_tile()
    planes[0, :, 20:] = 101
    energy, step_h, step_v = model.detect(planes)
    assert step_h[5].nonzero()[0].tolist() == [17, 18]
    assert step_h[5, 17] == 1
    assert not step_v.any()
    assert energy[0, 5, 15:20].tolist() == [0, 5, 5, 5, 5]


def test_no_step_without_plateaus():
    planes = constant_tile()
    planes[0, :, 20:] = 102
    planes[0, :, 22] = 103
    _, step_h, _ = model.detect(planes)
    assert step_h[5, 17] == 2
    assert step_h[5, 18] == 0


# search

def search(current, reference, columns=32):
    sad = model.sad_table(current, reference)
    assert sad.shape == (17, columns)
    return model.best_vector(sad, columns)


@pytest.mark.parametrize("columns", [12, 32, 48])
def test_all_equal_goes_to_zero_vector(columns):
    current = np.full((16, 16), 40)
    reference = np.full((32, 15 + columns), 41)
    assert search(current, reference, columns) == (0, 0, 256, 256)


@pytest.mark.parametrize("columns", [12, 32, 48])
def test_tie_goes_to_first_in_scan_order(columns):
    rows = np.arange(32)[:, None] * np.ones(15 + columns, dtype=np.int64)
    # current matches window rows 3 to 18 (dy = -5) at every dx
    current = rows[3:19, 0:16]
    assert search(current, rows, columns) == (-5, -(columns // 2), 0, 0)


@pytest.mark.parametrize("columns", [32, 48])
def test_zero_vector_wins_a_tie_with_the_first_candidate(columns):
    rng = np.random.default_rng(columns + 1)
    reference = rng.integers(0, 256, (32, 15 + columns))
    current = reference[8:24, columns // 2:columns // 2 + 16]

    # the same block again at (-8, -N/2), first in scan order
    reference[0:16, 0:16] = current
    assert search(current, reference, columns) == (0, 0, 0, 0)


@pytest.mark.parametrize("columns, strips", [(12, 2), (32, 2), (34, 3), (48, 3)])
def test_strips_per_tile(columns, strips):
    # a tile of 32 columns and its search reach of columns - 1 more
    assert model.strips_per_tile(columns) == strips
    assert 32 * strips >= 32 + columns - 1
    assert 32 * (strips - 1) < 32 + columns - 1


@pytest.mark.parametrize("columns", [12, 32, 48])
@pytest.mark.parametrize("corner", [(-8, 0), (8, -1)])
def test_vector_at_the_corners(columns, corner):
    rng = np.random.default_rng(columns)
    reference = rng.integers(0, 256, (32, 15 + columns))
    dy = corner[0]
    dx = -columns // 2 if corner[1] == 0 else columns // 2 - 1
    row, column = dy + 8, dx + columns // 2
    current = reference[row:row + 16, column:column + 16]
    assert search(current, reference, columns)[:3] == (dy, dx, 0)


# gain

def test_confidence_clamps():
    assert model.confidence(100, 100, 0x21) == (-25, 0)
    assert model.confidence(0, 4000, 0x03) == (500, 255)
    assert model.confidence(40, 1000, 0x34) == (60 - 5, 55)


def test_knot_interpolation_rounds_half_up():
    knots = [[0] * 9 for _ in range(4)]
    knots[1][3:5] = [10, 11]
    knots[2][3:5] = [11, 10]
    table = np.array([1, 2])

    # confidence 112 is half way between knots 3 and 4
    assert model.gain(112, table, knots).tolist() == [11, 11]
    assert model.gain(111, table, knots).tolist() == [10, 11]
    assert model.gain(113, table, knots).tolist() == [11, 10]


def test_last_segment_uses_knot_8():
    knots = [[0, 0, 0, 0, 0, 0, 0, 200, 255]] * 4
    assert model.gain(255, np.array([0]), knots).tolist() == [253]


# blend and dither

def test_blend_rounds_half_up():
    k = np.array(128)
    assert model.blend(np.array(101), np.array(100), k) == 101
    assert model.blend(np.array(99), np.array(100), k) == 100
    assert model.blend(np.array(103), np.array(100), np.array(64)) == 102


def test_blend_without_history_takes_the_input():
    x = np.array([0, 16368, 4092])
    acc_mc = np.array([16383, 0, 1])
    assert model.blend(x, acc_mc, np.array(0)).tolist() == x.tolist()


def test_dither_saturates_at_4095():
    rows, columns = np.array([0]), np.array([0, 1])
    y_out, unclamped = model.dither(np.full((1, 2), 16383), rows, columns, 0)
    assert unclamped.tolist() == [[4095, 4096]]
    assert y_out.tolist() == [[4095, 4095]]


def test_dither_phase_moves_the_matrix():
    rows, columns = np.arange(4), np.arange(4)
    offsets, _ = model.dither(np.zeros((4, 4), dtype=np.int64), rows, columns, 0)
    assert not offsets.any()
    _, unclamped = model.dither(np.full((4, 4), 3), rows, columns, 0b0110)
    assert unclamped[0, 0] == (12 + model.DITHER[1][2]) >> 4
    assert unclamped[0, 0] == 1


# packets and streams

def header(count):
    return model.PACKET_TAG << 16 | count


def write(address, data):
    return address << 16 | data


def one_tile_frame(value):
    # a half-height frame of one tile and the strips that go with it
    tile = [value] * (36 * 20)
    luma = [0] * (2 * 2 * 32 * 2)
    acc = [0] * (2 * 32 * 16)
    return tile, luma, acc


def test_packet_parsing_and_staging():
    tile, luma, acc = one_tile_frame(0x100401)
    packet = [0x3A5D0001, header(5), write(0x01, 0x0101), write(0x06, 3),
              write(0x06, 0xFF9), write(0x49, 7), 0x3F000000 | write(0x40, 0x1FF)]
    second = [header(1), write(0x05, 0x21)]
    result = model.run_model(packet + tile + second + tile, luma + luma, acc + acc)

    first_bank = result.frames[0].info.bank
    assert (first_bank.frame_width, first_bank.frame_height) == (1, 1)
    assert first_bank.dither_phase == 9
    assert first_bank.knot[0][0] == 0xFF
    assert result.frames[0].info.dropped == 1
    assert result.frames[0].info.ignored == 1
    assert not result.frames[0].info.history

    second_bank = result.frames[1].info.bank
    assert second_bank.dither_phase == 9
    assert second_bank.confidence_shift == 0x21
    assert result.frames[1].info.history

    marks = [0] * 7 + [2] + [3] * 719 + [0] * 2 + [2] + [3] * 719
    assert result.tile_mark == marks
    assert len(result.pix_out) == 2 * 512


def test_short_stream_is_an_error():
    tile, luma, acc = one_tile_frame(0)
    with pytest.raises(ValueError):
        model.run_model([header(1), write(0x01, 1)] + tile, luma[:-1], acc)
    with pytest.raises(ValueError):
        model.run_model([header(1), write(0x01, 1)] + tile[:-1], luma, acc)


# the model against a plain per-pixel reading of the specification

def plain_frame(tile_words, luma_words, acc_words, bank, history, columns=32):
    half = columns // 2
    tile = [[(word >> shift) & 0x3FF for shift in (0, 10, 20)] for word in tile_words]
    luma = {}
    for strip in range(len(luma_words) // 192):
        for group_number, group in enumerate((1, 0)):
            for v in range(48):
                for word_number in range(2):
                    word = luma_words[strip * 192 + group_number * 96 + 2 * v + word_number]
                    for p in range(8):
                        column = 32 * strip - half + 16 * group + 8 * word_number + p
                        luma[v - 8, column] = word >> 8 * p & 0xFF
    acc = {}
    for strip in range(len(acc_words) // 768):
        for index in range(1536):
            word = acc_words[strip * 768 + index // 2]
            pixel = word >> 38 * (index % 2) & (1 << 38) - 1
            acc[index // 32 - 8, 32 * strip - half + index % 32] = (
                pixel & 0x3FFF, pixel >> 14 & 0xFFF, pixel >> 26 & 0xFFF)

    def value(component, r, c):
        return tile[r * 36 + c][component]

    outputs = []
    for a, b in ((0, 0), (0, 16), (16, 0), (16, 16)):
        sads = []
        for dy in range(-8, 9):
            for dx in range(-half, half):
                sad = sum(abs((value(0, a + i + 2, b + j + 2) >> 2) - luma[a + i + dy, b + j + dx])
                          for i in range(16) for j in range(16))
                sads.append(((dy, dx), sad))
        smallest = min(sad for _, sad in sads)
        best = (0, 0) if dict(sads)[(0, 0)] == smallest else \
            next(vector for vector, sad in sads if sad == smallest)
        s1 = smallest
        s2 = min(sad for vector, sad in sads if vector != best)
        conf = min(max(((s2 - s1) >> (bank.confidence_shift & 15))
                       - (s1 >> (bank.confidence_shift >> 4)), 0), 255)

        for i in range(16):
            for j in range(16):
                r, c = a + i, b + j
                R, C = r + 2, c + 2
                energy = []
                for p in range(3):
                    total = sum(abs(value(p, R + y, C + x + 1) - value(p, R + y, C + x))
                                for y in range(-2, 3) for x in range(-2, 2))
                    total += sum(abs(value(p, R + y + 1, C + x) - value(p, R + y, C + x))
                                 for y in range(-2, 2) for x in range(-2, 3))
                    energy.append(total)
                flat = (energy[0] <= bank.flat_threshold_y and energy[1] <= bank.flat_threshold_cb
                        and energy[2] <= bank.flat_threshold_cr)
                step = False
                for before_2, before_1, after_1, after_2 in (
                        ((R, C - 2), (R, C - 1), (R, C + 1), (R, C + 2)),
                        ((R - 2, C), (R - 1, C), (R + 1, C), (R + 2, C))):
                    size = abs(value(0, *after_1) - value(0, *before_1))
                    if value(0, *before_2) == value(0, *before_1) \
                            and value(0, *after_1) == value(0, *after_2) and 1 <= size <= 2:
                        step = True
                knots = bank.knot[2 * step + flat]
                m, f = conf >> 5, conf & 31
                k = knots[m] + (((knots[m + 1] - knots[m]) * f + 16) >> 5)
                if not history or bank.scene_cut:
                    k = 0
                acc_mc = acc[r + best[0], c + best[1]]
                x = (16 * value(0, R, C), 4 * value(1, R, C), 4 * value(2, R, C))
                new = [mc + (((256 - k) * (value_x - mc) + 128) >> 8)
                       for value_x, mc in zip(x, acc_mc)]
                py, px = bank.dither_phase >> 2, bank.dither_phase & 3
                offset = model.DITHER[(r + py) & 3][(c + px) & 3]
                y_out = min(4095, (4 * new[0] + offset) >> 4)
                outputs.append((y_out | new[1] << 12 | new[2] << 24,
                                new[0] | new[1] << 14 | new[2] << 26))
    return outputs


def test_model_matches_a_plain_reading():
    rng = np.random.default_rng(7)
    knots = rng.integers(0, 256, (4, 9)).tolist()
    writes = [write(0x02, 700), write(0x03, 300), write(0x04, 300), write(0x05, 0x26),
              write(0x06, 6)]
    writes += [write(0x40 + 16 * g + j, knots[g][j]) for g in range(4) for j in range(9)]

    # plateaus with small steps above, texture below, so that every flag occurs
    levels = rng.integers(0, 4, (3, 9, 9)) + np.array([500, 200, 600]).reshape(3, 1, 1)
    planes = np.kron(levels, np.ones((1, 4, 4), dtype=np.int64))
    planes[:, 18:] += rng.integers(0, 64, (3, 18, 36))
    tile_words = (planes[0] | planes[1] << 10 | planes[2] << 20).ravel().tolist()

    # reference window with the lower sub-blocks moved by (3, -7)
    window = rng.integers(0, 256, (48, 64))
    window[16 + 3 + 8:32 + 3 + 8, 0 - 7 + 16:32 - 7 + 16] = planes[0, 18:34, 2:34] >> 2
    luma_words = []
    for strip in range(2):
        for group in (1, 0):
            for v in range(48):
                for half in range(2):
                    first = 32 * strip + 16 * group + 8 * half
                    luma_words.append(sum(int(window[v, first + p]) << 8 * p for p in range(8)))
    acc_words = [int(rng.integers(0, 1 << 38)) | int(rng.integers(0, 1 << 38)) << 38
                 for _ in range(1536)]

    stream = [header(len(writes))] + writes + tile_words + [header(0)] + tile_words
    result = model.run_model(stream, luma_words * 2, acc_words * 2)
    bank = result.frames[1].info.bank
    plain = plain_frame(tile_words, luma_words, acc_words, bank, history=True)
    assert result.pix_out[1024:] == [pix for pix, _ in plain]
    assert result.wb_out[1024:] == [wb for _, wb in plain]


# committed cases

@pytest.mark.parametrize("case", sorted(path.name for path in CASES.iterdir()
                                        if (path / "tile_in.hex").exists()))
def test_committed_case(case):
    folder = CASES / case
    streams = [model.read_hex(folder / f"{name}.hex") for name in ("tile_in", "luma_in", "acc_in")]
    result = model.run_model(*streams, columns=case_columns(case))
    assert result.pix_out == model.read_hex(folder / "pix_out.hex")
    assert result.wb_out == model.read_hex(folder / "wb_out.hex")
    assert result.tile_mark == model.read_hex(folder / "tile_mark.hex")
    counts = model.read_hex(folder / "counts.hex")
    assert counts == [len(streams[0]), len(streams[1]), len(streams[2]),
                      len(result.pix_out), len(result.wb_out)]


# plain reading at other column counts

@pytest.mark.parametrize("columns, vector", [(12, (-4, 5)), (48, (3, -21)), (48, (-7, 23))])
def test_plain_reading_across_columns(columns, vector):
    rng = np.random.default_rng(columns)
    half = columns // 2
    strips = model.strips_per_tile(columns)
    knots = rng.integers(0, 256, (4, 9)).tolist()
    writes = [write(0x02, 500), write(0x03, 300), write(0x04, 300), write(0x05, 0x26),
              write(0x06, 11)]
    writes += [write(0x40 + 16 * g + j, knots[g][j]) for g in range(4) for j in range(9)]

    levels = rng.integers(0, 4, (3, 9, 9)) + np.array([300, 600, 200]).reshape(3, 1, 1)
    planes = np.kron(levels, np.ones((1, 4, 4), dtype=np.int64))
    planes[:, :18] += rng.integers(0, 64, (3, 18, 36))
    tile_words = (planes[0] | planes[1] << 10 | planes[2] << 20).ravel().tolist()

    # window of 32 columns a strip from column -N/2, with the upper sub-blocks moved
    dy, dx = vector
    window = rng.integers(0, 256, (48, 32 * strips))
    window[dy + 8:dy + 24, dx + half:dx + half + 32] = planes[0, 2:18, 2:34] >> 2
    luma_words = []
    for strip in range(strips):
        for group in (1, 0):
            for v in range(48):
                for part in range(2):
                    first = 32 * strip + 16 * group + 8 * part
                    luma_words.append(sum(int(window[v, first + p]) << 8 * p for p in range(8)))
    acc_words = [int(rng.integers(0, 1 << 38)) | int(rng.integers(0, 1 << 38)) << 38
                 for _ in range(768 * strips)]

    stream = [header(len(writes))] + writes + tile_words + [header(0)] + tile_words
    result = model.run_model(stream, luma_words * 2, acc_words * 2, columns)
    bank = result.frames[1].info.bank
    plain = plain_frame(tile_words, luma_words, acc_words, bank, True, columns)
    assert result.pix_out[1024:] == [pix for pix, _ in plain]
    assert result.wb_out[1024:] == [wb for _, wb in plain]

    # the moved sub-blocks find their vector, beyond the reach of 32 columns at 48
    blocks = CaptureBlocks()
    model.run_model(stream, luma_words * 2, acc_words * 2, columns, blocks)
    assert [(block.dy, block.dx) for block in blocks.found[4:6]] == [vector, vector]


class CaptureBlocks:
    def __init__(self):
        self.found = []

    def frame(self, frame):
        pass

    def block(self, block):
        self.found.append(block)
