"""nr_demosaic model self-tests"""

import math
import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases  # noqa: E402
import nr_demosaic_model as model  # noqa: E402

CASE_FOLDER = os.path.join(make_cases.REPOSITORY, "tests", "cases")
ALL_CFAS = [model.RGGB, model.GRBG, model.GBRG, model.BGGR]


def random_frame(seed, width, height, low=0, high=1023):
    rng = random.Random(seed)
    return [[rng.randint(low, high) for _ in range(width)]
            for _ in range(height)]


def smooth_frame(seed, width, height, cfa):
    rng = random.Random(seed)
    gains = {"R": 3, "G": 5, "B": 2}
    return [[min(1023, gains[model.sample_colour(y, x, cfa)] * (40 + x + 2 * y)
                 + rng.randint(-3, 3))
             for x in range(width)]
            for y in range(height)]


# tables and settings

def test_default_exp_table_matches_formula():
    table = model.default_exp_table()
    assert len(table) == 64
    for i, value in enumerate(table):
        assert value == math.floor(255 * 2 ** (-i / 4) + 0.5)


def test_settings_words_round_trip():
    settings = model.Settings(cfa=model.GBRG, nr_enable=False, width=31,
                              height=2047,
                              noise=list(range(16, 32)),
                              exp=list(range(255, 191, -1)))
    words = settings.to_words()
    assert len(words) == model.SETTINGS_WORDS
    assert words[0] == 0x2
    assert words[1] == (2047 << 16) | 31
    assert words[2] == 0x13121110
    again = model.Settings.from_words(words)
    assert again.to_words() == words


def test_size_is_clamped_like_the_register():
    words = model.Settings().to_words()
    words[1] = (3 << 16) | 2000
    settings = model.Settings.from_words(words)
    assert (settings.width, settings.height) == (1536, 8)


# mirroring

def test_mirror_skips_the_edge_pixel():
    assert [model.mirror(i, 8) for i in range(-3, 11)] == \
        [3, 2, 1, 0, 1, 2, 3, 4, 5, 6, 7, 6, 5, 4]


def test_window_reads_mirrored_pixels():
    frame = [[10 * y + x for x in range(8)] for y in range(8)]
    p = model.window(frame, 0, 7, 3)
    assert p[0, 0] == 7
    assert p[-2, 0] == 27
    assert p[0, 1] == 6
    assert p[-3, 3] == 34


# noise reduction

def test_flat_image_stays_flat():
    frame = [[512] * 16 for _ in range(8)]
    for cfa in ALL_CFAS:
        settings = model.Settings(cfa=cfa, width=16, height=8)
        denoised, rgb = model.process_frame(frame, settings)
        assert denoised == frame
        assert all(pixel == (512, 512, 512) for row in rgb for pixel in row)


def test_nr_off_passes_raw_to_the_demosaic():
    raw = random_frame(5, 20, 10)
    settings = model.Settings(cfa=model.GRBG, nr_enable=False,
                              width=20, height=10)
    denoised, rgb = model.process_frame(raw, settings)
    assert denoised == raw
    assert rgb == model.demosaic_frame(raw, model.GRBG)


def test_zero_weights_pass_raw():
    raw = random_frame(6, 24, 8)
    settings = model.Settings(width=24, height=8, exp=[0] * 64)
    p = model.window(raw, 3, 5, 3)
    assert model.loop_coefficients(p, settings, 8) == (p[0, 0] << 13, 0)
    assert model.denoise_frame(raw, settings) == raw


def test_nr_changes_a_noisy_image():
    raw = smooth_frame(7, 24, 8, model.RGGB)
    settings = model.Settings(width=24, height=8)
    denoised = model.denoise_frame(raw, settings)
    changed = sum(a != b for row_a, row_b in zip(raw, denoised)
                  for a, b in zip(row_a, row_b))
    assert changed > 24 * 8 // 4


def exact_result(p, settings, candidates, previous):
    centre_weight, weights = model.nr_weights(p, settings, candidates)
    total, numerator, left_weight = model.weight_sums(p, centre_weight,
                                                      weights)
    value = Fraction(numerator + left_weight * previous, total)
    return math.floor(value + Fraction(1, 2))


@pytest.mark.parametrize("candidates", [4, 6, 8])
def test_loop_follows_column_parity(candidates):
    # Even and odd columns differ by far more than one LSB, so any other
    # choice of the previous result shows up at once.
    rng = random.Random(8)
    raw = [[(200 if x % 2 else 800) + rng.randint(-2, 2) for x in range(16)]
           for y in range(8)]
    settings = model.Settings(width=16, height=8)
    denoised = model.denoise_frame(raw, settings, candidates)
    for y in range(8):
        for x in range(16):
            p = model.window(raw, y, x, 3)
            previous = p[0, -2] if x < 2 else denoised[y][x - 2]
            expected = exact_result(p, settings, candidates, previous)
            assert abs(denoised[y][x] - expected) <= 1


def case_totals(name):
    case = next(case for case in make_cases.CASES if case.name == name)
    settings = make_cases.case_settings(case)
    raw = make_cases.case_image(case)
    denoised = model.denoise_frame(raw, settings)
    halves = 0
    totals = set()
    for y in range(case.height):
        for x in range(case.width):
            p = model.window(raw, y, x, 3)
            centre_weight, weights = model.nr_weights(p, settings, 8)
            total, numerator, left_weight = model.weight_sums(
                p, centre_weight, weights)
            totals.add(total)
            previous = p[0, -2] if x < 2 else denoised[y][x - 2]
            if total and Fraction(numerator + left_weight * previous,
                                  total).denominator == 2:
                halves += 1
    return totals, halves


def test_tiny_weights_case_covers_small_sums():
    # Means of exactly one half put the loop sum next to its rounding step,
    # where the low product bits decide the result.
    totals, halves = case_totals("tiny_weights")
    assert totals == set(range(1, 18))
    assert halves >= 4


def test_sparse_weights_case_mixes_bypass_and_single_weights():
    totals, _ = case_totals("sparse_weights")
    assert {0, 1, 2} <= totals


def test_normalization_error_is_at_most_one_lsb():
    rng = random.Random(9)
    settings = model.Settings(width=8, height=8)
    for _ in range(2000):
        frame = [[rng.randint(300, 340) for _ in range(7)] for _ in range(7)]
        p = {(i, j): frame[i + 3][j + 3]
             for i in range(-3, 4) for j in range(-3, 4)}
        previous = rng.randint(0, 1023)
        offset, gain = model.loop_coefficients(p, settings, 8)
        result = model.loop_step(offset, gain, previous)
        assert abs(result - exact_result(p, settings, 8, previous)) <= 1


# demosaic

@pytest.mark.parametrize("cfa", ALL_CFAS)
def test_sampled_colour_passes_unchanged(cfa):
    raw = smooth_frame(10 + cfa, 20, 10, cfa)
    settings = model.Settings(cfa=cfa, width=20, height=10)
    denoised, rgb = model.process_frame(raw, settings)
    channel = {"R": 0, "G": 1, "B": 2}
    for y in range(10):
        for x in range(20):
            colour = model.sample_colour(y, x, cfa)
            assert rgb[y][x][channel[colour]] == denoised[y][x]


def test_cfa_layout():
    layout = {cfa: "".join(model.sample_colour(y, x, cfa)
                           for y in range(2) for x in range(2))
              for cfa in ALL_CFAS}
    assert layout == {model.RGGB: "RGGB", model.GRBG: "GRBG",
                      model.GBRG: "GBRG", model.BGGR: "BGGR"}


def test_tie_with_equal_centre_gradients_goes_horizontal():
    q = {(i, j): 300 for i in range(-2, 3) for j in range(-2, 3)}
    assert model.is_horizontal(q)


def test_tie_follows_centre_gradients():
    rng = random.Random(11)
    ties = 0
    for _ in range(20000):
        q = {(i, j): rng.choice([0, 40, 80])
             for i in range(-2, 3) for j in range(-2, 3)}
        horizontal, vertical = model.gradients(q)
        votes_h = sum(horizontal[k] < vertical[k] for k in model.NEIGHBOURS)
        votes_v = sum(vertical[k] < horizontal[k] for k in model.NEIGHBOURS)
        if votes_h != votes_v or horizontal[0, 0] == vertical[0, 0]:
            continue
        ties += 1
        assert model.is_horizontal(q) == (horizontal[0, 0] < vertical[0, 0])
    assert ties > 100


def test_green_follows_the_winning_direction():
    # Make the row smooth and the column a sharp step, so only a
    # horizontal interpolation keeps the green level.
    q = {(i, j): 500 for i in range(-2, 3) for j in range(-2, 3)}
    for j in range(-2, 3):
        q[-2, j] = q[-1, j] = 0
    assert model.is_horizontal(q)
    assert model.demosaic_pixel(q, model.RED)[1] == 500


# case files

def case_names():
    with open(os.path.join(CASE_FOLDER, "index.txt")) as handle:
        lines = [line.split() for line in handle
                 if line.strip() and not line.startswith("//")]
    return [(name, int(width), int(height)) for name, width, height in lines]


def test_index_lists_every_case():
    listed = case_names()
    assert [(case.name, case.width, case.height)
            for case in make_cases.CASES] == listed


@pytest.mark.parametrize("case", [case for case in make_cases.CASES
                                  if case.width * case.height <= 2000],
                         ids=lambda case: case.name)
def test_committed_case_matches_model(case):
    base = os.path.join(CASE_FOLDER, case.name)
    words = model.read_hex(base + ".set.hex")
    assert words == make_cases.case_settings(case).to_words()
    settings = model.Settings.from_words(words)
    raw = model.read_frame(base + ".in.hex", settings.width, settings.height)
    assert raw == make_cases.case_image(case)
    _, rgb = model.process_frame(raw, settings)
    assert model.read_hex(base + ".out.hex") == model.rgb_words(rgb)


def test_hex_reader_rejects_bad_text(tmp_path):
    path = tmp_path / "bad.hex"
    path.write_text("// comment\n3ff\nxyz\n")
    with pytest.raises(ValueError):
        model.read_hex(str(path))


def test_candidates_outside_range_are_refused():
    raw = [[0] * 8 for _ in range(8)]
    with pytest.raises(ValueError):
        model.process_frame(raw, model.Settings(width=8, height=8), 3)
