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


# settings control

STAGING_OFFSETS = ([model.CTRL, model.SIZE]
                   + [model.NOISE_BASE + 4 * i for i in range(4)]
                   + [model.EXP_BASE + 4 * i for i in range(16)])


def case_settings(name):
    case = next(case for case in make_cases.CASES if case.name == name)
    return make_cases.case_settings(case)


def stage(control, settings, count=None):
    words = settings.to_words()[:count]
    return [control.write(offset, word)
            for offset, word in zip(STAGING_OFFSETS, words)]


def commit(control, settings):
    responses = stage(control, settings) + [control.write(model.UPDATE, 1)]
    assert responses == [model.OKAY] * (model.SETTINGS_WORDS + 1)
    control.start_of_frame()
    assert not control.pending


def powered_up():
    control = model.Control()
    control.reset(core=True, fabric=True)
    return control


def test_staging_word_map():
    assert [model.staging_word(offset) for offset in STAGING_OFFSETS] == \
        list(range(model.SETTINGS_WORDS))
    for offset in (model.UPDATE, model.STATUS, 0x102, 0x110, 0x240, 0xFFC):
        assert model.staging_word(offset) is None


def test_written_size_is_clamped_in_staging():
    control = powered_up()
    for written, stored in [((3 << 16) | 2000, (8 << 16) | 1536),
                            ((2047 << 16) | 7, (2047 << 16) | 8),
                            (0xFFFFFFFF, (2047 << 16) | 1536)]:
        assert control.write(model.SIZE, written) == model.OKAY
        assert control.read(model.SIZE) == (model.OKAY, stored)


def test_writes_while_pending_get_error_and_change_nothing():
    control = powered_up()
    update_a = case_settings("update_a")
    commit(control, update_a)
    stage(control, case_settings("update_b"))
    assert control.write(model.UPDATE, 1) == model.OKAY
    staged = control.staging.to_words()

    assert control.write(model.CTRL, 0) == model.ERROR
    assert control.write(model.EXP_BASE + 8, 0) == model.ERROR
    assert control.write(model.UPDATE, 1) == model.ERROR
    assert control.write(model.UPDATE, 0) == model.ERROR
    assert control.staging.to_words() == staged
    assert control.read(model.UPDATE) == (model.OKAY, 1)
    assert control.active.to_words() == update_a.to_words()


def test_update_write_of_zero_requests_nothing():
    control = powered_up()
    assert control.write(model.UPDATE, 0) == model.OKAY
    assert not control.pending


def test_unmapped_and_unaligned_offsets_get_error():
    control = powered_up()
    for offset in (0x010, 0x002, 0x110, 0x240, 0xFFC):
        assert control.write(offset, 1) == model.ERROR
        assert control.read(offset) == (model.ERROR, 0)
    assert control.staging.to_words() == model.Settings().to_words()


def test_power_up_configuration_before_the_first_frame():
    control = powered_up()
    assert control.read(model.STATUS) == (model.OKAY, 0)
    assert control.active.to_words() == model.Settings().to_words()

    # configure before any frame
    update_a = case_settings("update_a")
    assert stage(control, update_a) == [model.OKAY] * model.SETTINGS_WORDS
    assert control.write(model.UPDATE, 1) == model.OKAY
    assert [control.read(offset)[1] for offset in STAGING_OFFSETS] == \
        update_a.to_words()

    frame = control.start_of_frame()
    assert frame.to_words() == update_a.to_words()
    assert control.read(model.STATUS) == (model.OKAY, 0)


@pytest.mark.parametrize("flushing", [False, True],
                         ids=["short_frame", "sof_flush"])
def test_early_start_of_frame_takes_a_height_correction(flushing):
    # The sensor sends 960 lines. HEIGHT 2047 makes every start of frame
    # SHORT_FRAME, and HEIGHT 958 drops two lines and brings the start of
    # frame inside the flush.
    control = powered_up()
    height = 958 if flushing else 2047
    commit(control, model.Settings(height=height))
    assert control.write(model.SIZE, (960 << 16) | 1280) == model.OKAY
    assert control.write(model.UPDATE, 1) == model.OKAY

    # end the frame early
    if flushing:
        control.error(model.LONG_FRAME)
    frame = control.start_of_frame(lines_received=min(height, 960),
                                   flushing=flushing)
    assert frame.height == 960
    assert not control.pending
    if flushing:
        assert control.sticky_names() == ["LONG_FRAME", "SOF_FLUSH"]
    else:
        assert control.sticky_names() == ["SHORT_FRAME"]

    # check the next frame ends on time
    control.write(model.STATUS, 0x1F00)
    assert control.start_of_frame(lines_received=960).height == 960
    assert control.sticky_names() == []


def test_core_reset_with_partial_staging_keeps_the_active_settings():
    control = powered_up()
    update_a = case_settings("update_a")
    update_b = case_settings("update_b")
    commit(control, update_a)

    # stage half of the new set, then reset the core
    assert stage(control, update_b, 10) == [model.OKAY] * 10
    control.reset(core=True)
    assert not control.pending
    assert control.active.to_words() == update_a.to_words()
    assert control.start_of_frame().to_words() == update_a.to_words()

    # finish staging and commit
    assert stage(control, update_b) == [model.OKAY] * model.SETTINGS_WORDS
    assert control.start_of_frame(lines_received=10).to_words() == \
        update_a.to_words()
    assert control.write(model.UPDATE, 1) == model.OKAY
    assert control.start_of_frame(lines_received=10).to_words() == \
        update_b.to_words()


def test_start_of_frame_right_after_core_reset_uses_acknowledged_settings():
    control = powered_up()
    update_a = case_settings("update_a")
    commit(control, update_a)
    control.reset(core=True)
    assert control.read(model.UPDATE) == (model.OKAY, 0)
    assert control.start_of_frame().to_words() == update_a.to_words()


def test_update_pending_through_core_reset_is_taken_at_next_frame():
    control = powered_up()
    commit(control, case_settings("update_a"))
    update_b = case_settings("update_b")
    stage(control, update_b)
    assert control.write(model.UPDATE, 1) == model.OKAY
    control.reset(core=True)
    assert control.pending
    assert control.start_of_frame().to_words() == update_b.to_words()
    assert not control.pending


def test_fabric_reset_then_core_reset_keeps_the_active_settings():
    control = powered_up()
    update_a = case_settings("update_a")
    commit(control, update_a)
    stage(control, case_settings("update_b"))
    control.write(model.UPDATE, 1)

    # the fabric reset drops the request and the staged set
    control.reset(fabric=True)
    assert not control.pending
    assert control.staging.to_words() == model.Settings().to_words()
    assert control.start_of_frame(lines_received=10).to_words() == \
        update_a.to_words()

    control.reset(core=True)
    assert control.start_of_frame().to_words() == update_a.to_words()


def test_both_resets_restore_every_reset_value():
    control = powered_up()
    commit(control, case_settings("update_a"))
    stage(control, case_settings("update_b"))
    control.write(model.UPDATE, 1)
    control.error(model.LONG_LINE)
    control.reset(core=True, fabric=True)
    defaults = model.Settings().to_words()
    assert control.staging.to_words() == defaults
    assert control.active.to_words() == defaults
    assert not control.pending
    assert control.sticky == 0
    assert control.start_of_frame().to_words() == defaults


def test_sticky_error_kept_through_core_reset_cleared_by_fabric_reset():
    control = powered_up()
    control.error(model.LONG_FRAME)
    control.start_of_frame(lines_received=500)
    assert control.sticky_names() == ["SHORT_FRAME", "LONG_FRAME"]

    control.reset(core=True)
    assert control.read(model.STATUS) == (model.OKAY, 0x0C00)

    control.reset(fabric=True)
    assert control.read(model.STATUS) == (model.OKAY, 0)


def test_error_event_wins_over_a_clear_in_the_same_cycle():
    control = powered_up()
    control.error(model.SHORT_LINE)
    control.error(model.SOF_FLUSH)
    assert control.write(model.STATUS, 0x1100,
                         events=[model.SHORT_LINE]) == model.OKAY
    assert control.sticky_names() == ["SHORT_LINE"]

    # a clear with no event clears
    control.write(model.STATUS, 0x0100)
    assert control.sticky_names() == []


def test_error_event_outside_the_five_bits_is_refused():
    control = powered_up()
    with pytest.raises(ValueError):
        control.error(13)
