# Reference model tests

import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases  # noqa: E402
import sfg_model as model  # noqa: E402


def blank(width, height):
    return np.zeros((height, width, model.COLOURS), dtype=np.int64)


def uniform(width, height, value):
    return np.full((height, width, model.COLOURS), value, dtype=np.int64)


def centre_only(value, ncoef=13):
    coef = np.zeros((model.PHASES, model.COLOURS, ncoef), dtype=np.int64)
    coef[:, :, model.CENTRE_TAP] = value
    return coef


def random_frame(rng, width, height):
    return np.array([[[rng.randrange(1024) for _ in range(3)] for _ in range(width)] for _ in range(height)])


def random_coefficients(rng, ncoef):
    return np.array([[[rng.randrange(-2048, 2048) for _ in range(ncoef)] for _ in range(3)] for _ in range(4)])


def rounded(total):
    # Python's round() takes a half to the even neighbour
    return min(max(round(Fraction(total, 1024)), 0), model.PIXEL_MAX)


# filter

@pytest.mark.parametrize("ncoef", list(model.NCOEF_RANGE))
def test_identity_filter(ncoef):
    frame = random_frame(random.Random(ncoef), 16, 8)
    filtered = model.filter_frame(frame, model.reset_coefficients(ncoef), ncoef)
    assert np.array_equal(filtered, frame)


def test_corner_pixel_reads_clamped_taps():
    # 1000 in blue at (0, 0), every tap 64 (1/16). Six taps of output (0, 0)
    # clamp onto (0, 0): 6 * 64000 / 1024 = 375 exactly. Three taps give the
    # tie 187.5 -> 188 and one tap the tie 62.5 -> 62.
    frame = blank(16, 8)
    frame[0, 0, 0] = 1000
    coef = np.full((4, 3, 13), 64)
    filtered = model.filter_frame(frame, coef, 13)
    assert filtered[0, 0, 0] == 375
    assert filtered[0, 1, 0] == 188
    assert filtered[1, 0, 0] == 188
    assert filtered[1, 1, 0] == 62
    assert filtered[0, 2, 0] == 62
    assert filtered[2, 0, 0] == 62
    assert filtered[0, 3, 0] == 0
    assert filtered[:, :, 1:].max() == 0


def test_far_corner_pixel_reads_clamped_taps():
    frame = blank(16, 8)
    frame[7, 15, 2] = 1000
    filtered = model.filter_frame(frame, np.full((4, 3, 13), 64), 13)
    assert filtered[7, 15, 2] == 375
    assert filtered[7, 14, 2] == 188
    assert filtered[6, 15, 2] == 188
    assert filtered[6, 14, 2] == 62


def test_edge_tap_reads_nearest_row():
    # only tap 0 (0, -2): output row y shows input row max(y - 2, 0)
    frame = random_frame(random.Random(3), 16, 8)
    coef = np.zeros((4, 3, 13), dtype=np.int64)
    coef[:, :, 0] = 1024
    filtered = model.filter_frame(frame, coef, 13)
    for y in range(8):
        assert np.array_equal(filtered[y], frame[max(y - 2, 0)])


def test_saturation_high():
    # 1023 * 2047 = 2094081 -> 2045 before the limit
    assert (model.filter_frame(uniform(16, 4, 1023), centre_only(2047), 13) == 1023).all()
    # 1000 * 1049 = 1049000 -> 1024.41, one above the range
    assert (model.filter_frame(uniform(16, 4, 1000), centre_only(1049), 13) == 1023).all()
    # 1023 * 1024 stays exactly 1023
    assert (model.filter_frame(uniform(16, 4, 1023), centre_only(1024), 13) == 1023).all()
    # 1000 * 1048 = 1048000 -> 1023.44, the largest value reached without the limit
    assert (model.filter_frame(uniform(16, 4, 1000), centre_only(1048), 13) == 1023).all()
    # 1000 * 1047 = 1047000 -> 1022.46
    assert (model.filter_frame(uniform(16, 4, 1000), centre_only(1047), 13) == 1022).all()


def test_saturation_low():
    # 1023 * -2048 = -2095104 -> -2046 before the limit
    assert (model.filter_frame(uniform(16, 4, 1023), centre_only(-2048), 13) == 0).all()
    # 1 * -513 = -513 -> floor(-1 / 1024) = -1, limited to 0
    assert (model.filter_frame(uniform(16, 4, 1), centre_only(-513), 13) == 0).all()
    # 1 * -512 = -512 -> floor(0 / 1024) = 0
    assert (model.filter_frame(uniform(16, 4, 1), centre_only(-512), 13) == 0).all()


@pytest.mark.parametrize("value, coefficient, expected", [
    (1, 511, 0),        # 0.499
    (1, 513, 1),        # 0.501
    (1, 512, 0),        # 0.5, q = 0 even
    (3, 512, 2),        # 1.5, q odd
    (5, 512, 2),        # 2.5, q even
    (7, 512, 4),        # 3.5
    (1, 1535, 1),       # 1.499
    (1, 1536, 2),       # 1.5
    (1021, 512, 510),   # 510.5
    (1023, 512, 512),   # 511.5
    (818, 1279, 1022),  # 1021.7
    (818, 1280, 1022),  # 1022.5, q = 1022 even
    (818, 1281, 1023),  # 1023.3
    (712, 1472, 1023),  # 1023.5, q = 1023 odd, 1024 limited
    (683, 1536, 1023),  # 1024.5, q even, limited
    (586, 1792, 1023),  # 1025.5, q odd, limited
    (1, -512, 0),       # -0.5, q = -1 odd, rounds to 0
    (3, -512, 0),       # -1.5, q = -2 even, limited
    (5, -512, 0),       # -2.5, q = -3 odd, limited
])
def test_rounding_at_half(value, coefficient, expected):
    filtered = model.filter_frame(uniform(16, 4, value), centre_only(coefficient), 13)
    assert (filtered == expected).all()
    assert model.filter_pixel(uniform(16, 4, value), centre_only(coefficient), 13, 3, 1, 1) == expected


def test_centre_half_rounds_to_even():
    # every pixel value once, halved: odd values are ties and go to the even neighbour
    values = np.arange(1024).reshape(16, 64)
    frame = np.stack([values, values[::-1], 1023 - values], axis=2)
    filtered = model.filter_frame(frame, centre_only(512), 13)
    for y in range(16):
        for x in range(64):
            for colour in range(3):
                value = int(frame[y, x, colour])
                quotient = value // 2
                if value % 2 and quotient % 2:
                    quotient += 1
                assert filtered[y, x, colour] == quotient, (value, colour)


def test_tie_changes_only_an_even_quotient():
    # against round half up, a tie moves down by one LSB when q is even and
    # inside 0..1022, and the result is unchanged everywhere else
    ones = uniform(16, 4, 1)
    for total in range(-4 * 1024, 1030 * 1024, 256):
        quotient, fraction = divmod(total, 1024)
        half_up = min(max((total + 512) // 1024, 0), model.PIXEL_MAX)
        expected = half_up - 1 if fraction == 512 and quotient % 2 == 0 and 0 <= quotient <= 1022 else half_up
        assert rounded(total) == expected, total

        # a lone pixel of 1 gives the coefficient as the sum
        if model.COEF_MIN <= total <= model.COEF_MAX:
            assert (model.filter_frame(ones, centre_only(total), 13) == expected).all(), total


@pytest.mark.parametrize("ncoef", [7, 13])
def test_ties_from_many_taps(ncoef):
    # coefficients in steps of 256 make about a quarter of the sums ties
    rng = random.Random(300 + ncoef)
    frame = random_frame(rng, 16, 8)
    coef = np.array([[[256 * rng.randrange(-8, 8) for _ in range(ncoef)] for _ in range(3)] for _ in range(4)])
    filtered = model.filter_frame(frame, coef, ncoef)
    weights = model.tap_weights(coef, ncoef)
    kinds = set()
    for y in range(8):
        for x in range(16):
            for colour in range(3):
                total = 0
                for tap, (dx, dy) in enumerate(model.TAPS):
                    source = frame[min(max(y + dy, 0), 7), min(max(x + dx, 0), 15), colour]
                    total += int(source) * int(weights[model.pixel_phase(x, y), colour, tap])
                quotient, fraction = divmod(total, 1024)
                if fraction == 512:
                    kinds.add(("even", "odd")[quotient % 2])
                assert filtered[y, x, colour] == rounded(total)
                assert filtered[y, x, colour] == model.filter_pixel(frame, coef, ncoef, x, y, colour)
    assert kinds == {"even", "odd"}


def test_ncoef7_sharing_impulse():
    # coefficient j is 100 * (j + 1); an impulse of 1000 at (8, 4) puts tap k
    # of output (8 - dx, 4 - dy) at 1000 * c / 1024, rounded
    coef = np.zeros((4, 3, 7), dtype=np.int64)
    coef[:, :, :] = [100 * (j + 1) for j in range(7)]
    frame = blank(16, 8)
    frame[4, 8, 1] = 1000
    filtered = model.filter_frame(frame, coef, 7)
    by_coefficient = [98, 195, 293, 391, 488, 586, 684]
    shared = [0, 1, 2, 3, 4, 5, 6, 5, 4, 3, 2, 1, 0]
    for tap, (dx, dy) in enumerate(model.TAPS):
        assert filtered[4 - dy, 8 - dx, 1] == by_coefficient[shared[tap]], f"tap {tap}"
    assert filtered[:, :, 0].max() == 0


def test_ncoef7_mirror_taps_share():
    assert [model.coef_index(tap, 7) for tap in range(13)] == [0, 1, 2, 3, 4, 5, 6, 5, 4, 3, 2, 1, 0]
    assert [model.coef_index(tap, 10) for tap in range(13)] == [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 2, 1, 0]
    assert [model.coef_index(tap, 13) for tap in range(13)] == list(range(13))


@pytest.mark.parametrize("ncoef", list(model.NCOEF_RANGE))
def test_shared_filter_equals_expanded(ncoef):
    rng = random.Random(100 + ncoef)
    frame = random_frame(rng, 16, 8)
    coef = random_coefficients(rng, ncoef)
    expanded = coef[:, :, [model.coef_index(tap, ncoef) for tap in range(13)]]
    assert np.array_equal(model.filter_frame(frame, coef, ncoef), model.filter_frame(frame, expanded, 13))


@pytest.mark.parametrize("ncoef", [7, 13])
def test_frame_matches_plain_formula(ncoef):
    rng = random.Random(200 + ncoef)
    frame = random_frame(rng, 16, 4)
    coef = random_coefficients(rng, ncoef)
    filtered = model.filter_frame(frame, coef, ncoef)
    for y in range(4):
        for x in range(16):
            for colour in range(3):
                assert filtered[y, x, colour] == model.filter_pixel(frame, coef, ncoef, x, y, colour)


def test_coefficients_depend_on_phase_and_colour():
    coef = np.zeros((4, 3, 13), dtype=np.int64)
    for phase in range(4):
        for colour in range(3):
            coef[phase, colour, model.CENTRE_TAP] = 200 * (phase + 1) + 16 * colour
    filtered = model.filter_frame(uniform(16, 4, 1000), coef, 13)
    for y in range(2):
        for x in range(2):
            phase = 2 * y + x
            for colour in range(3):
                assert filtered[y, x, colour] == rounded(1000 * (200 * (phase + 1) + 16 * colour))


# packer

def test_beat_order_16x4():
    frame = blank(16, 4)
    for y in range(4):
        for x in range(16):
            frame[y, x] = (x, y, 5)
    beats = model.output_beats(model.filter_frame(frame, model.reset_coefficients(13), 13))

    # (sub, row, first column, sof, eol, end mark), columns step by 2
    expected = [
        (0, 0, 0, 1, 0, 0), (1, 0, 1, 1, 0, 0), (0, 0, 8, 0, 1, 0), (1, 0, 9, 0, 1, 0),
        (2, 1, 0, 1, 0, 0), (3, 1, 1, 1, 0, 0), (2, 1, 8, 0, 1, 0), (3, 1, 9, 0, 1, 0),
        (0, 2, 0, 0, 0, 0), (1, 2, 1, 0, 0, 0), (0, 2, 8, 0, 1, 1), (1, 2, 9, 0, 1, 1),
        (2, 3, 0, 0, 0, 0), (3, 3, 1, 0, 0, 0), (2, 3, 8, 0, 1, 1), (3, 3, 9, 0, 1, 1),
    ]
    assert len(beats) == len(expected)
    for number, (beat, (sub, row, first, sof, eol, end)) in enumerate(zip(beats, expected)):
        pixels = [model.unpack_pixel(pixel) for pixel in beat.pixels()]
        assert pixels == [(first + 2 * k, row, 5) for k in range(4)], f"beat {number}"
        assert (beat.sub, beat.sof, beat.eol, beat.end) == (sub, bool(sof), bool(eol), bool(end)), f"beat {number}"
        assert beat.data >> 121 == 0


def test_subframe_pixels():
    frame = random_frame(random.Random(9), 16, 8)
    beats = model.output_beats(frame)
    for sub in range(4):
        pixels = [model.unpack_pixel(p) for beat in model.subframe_beats(beats, sub) for p in beat.pixels()]
        expected = [tuple(pixel) for row in model.subframe(frame, sub) for pixel in row]
        assert pixels == expected


# frame input stream

def test_input_framing():
    frame = random_frame(random.Random(4), 16, 4)
    beats = model.input_beats(frame)
    assert sum(beat.sof for beat in beats) == 1
    assert [beat.eol for beat in beats[:4]] == [False, False, False, True]

    # two stray beats before the frame and one misplaced eol inside it
    stray = [model.Beat(1), model.Beat(2, eol=True)]
    broken = list(beats)
    broken[5] = model.Beat(broken[5].data, eol=True)
    frames, errors = model.split_frames(stray + broken + beats, 16, 4)
    assert errors == 3
    assert len(frames) == 2
    assert np.array_equal(frames[0], frame)
    assert np.array_equal(frames[1], frame)


# readout

def frame_beats(width, height, seed=5):
    frame = random_frame(random.Random(seed), width, height)
    return model.output_beats(frame)


def test_show_in_order_pairs():
    beats = frame_beats(16, 8)
    readout = model.show_in_order(beats, (1, 2, 3, 0))
    assert len(readout.pairs) == 4 * 16
    assert (readout.fetch_drops, readout.token_misses, readout.cuts) == (0, 0, 0)
    for number, sub in enumerate((1, 2, 3, 0)):
        shown = readout.pairs[16 * number:16 * number + 16]
        pixels = [p for beat in model.subframe_beats(beats, sub) for p in beat.pixels()]
        assert [pair.data for pair in shown] == [pixels[2 * i] | pixels[2 * i + 1] << 30 for i in range(16)]
        assert [pair.sof for pair in shown] == [True] + [False] * 15
        assert [pair.sol for pair in shown] == [i % 4 == 0 for i in range(16)]
        assert {pair.sub for pair in shown} == {sub}


def test_first_token_after_reset_has_index_one():
    loop = model.TimingLoop(inc_nom=1 << 40)
    assert loop.advance(63) == []
    assert loop.advance(1) == [1]
    assert loop.advance(3 << 6) == [2, 3, 0]
    assert loop.cycles_to_token() == 64


def test_wrong_index_is_dropped_and_counted():
    beats = frame_beats(16, 8)
    steps = [("fetch", model.subframe_beats(beats, 0)), ("fetch", model.subframe_beats(beats, 1)),
             ("token", 1), ("mirror", 40)]
    readout, waiting = model.run_readout(steps)
    assert not waiting
    assert readout.fetch_drops == 1
    assert readout.token_misses == 0
    assert {pair.sub for pair in readout.pairs} == {1}
    assert len(readout.pairs) == 16


def test_late_subframe_misses_token_and_is_abandoned():
    # 64 x 32 frame: 128 beats a subframe, so its first half is handed over only at its end
    beats = frame_beats(64, 32)
    one = model.subframe_beats(beats, 1)
    two = model.subframe_beats(beats, 2)
    steps = [("fetch", one[:50]), ("token", 1), ("fetch", one[50:] + two), ("token", 2), ("mirror", 600)]
    readout, waiting = model.run_readout(steps)
    assert not waiting
    assert (readout.token_misses, readout.fetch_drops, readout.cuts) == (1, 1, 0)
    assert len(readout.pairs) == 256
    assert {pair.sub for pair in readout.pairs} == {2}


def test_token_cuts_subframe_being_shown():
    beats = frame_beats(64, 32)
    one = model.subframe_beats(beats, 1)
    two = model.subframe_beats(beats, 2)
    steps = [("fetch", one), ("token", 1), ("mirror", 100), ("fetch", two), ("token", 2), ("mirror", 600)]
    readout, waiting = model.run_readout(steps)
    assert not waiting
    assert readout.cuts == 1
    assert readout.token_misses == 0
    assert [pair.sub for pair in readout.pairs] == [1] * 100 + [2] * 256
    assert readout.pairs[100].sof


def test_ready_falls_with_both_halves_held():
    beats = frame_beats(256, 32)
    one = model.subframe_beats(beats, 1)
    readout = model.Readout()
    accepted = 0
    while readout.fetch(one[accepted]):
        accepted += 1
    assert accepted == 2 * model.HALF_BEATS
    assert not readout.ready(one[accepted])

    # a beat that will be discarded is still taken
    assert readout.ready(model.Beat(0, sub=3, sof=True))

    readout.token(1)
    for _ in range(2 * model.HALF_BEATS):
        readout.mirror_clock()
    assert readout.fetch(one[accepted])


def test_eol_marks_lines():
    beats = frame_beats(32, 8)
    readout = model.show_in_order(beats, (1,))
    starts = [i for i, pair in enumerate(readout.pairs) if pair.sol]
    assert starts == [0, 8, 16, 24]


def test_mirror_reset_empties_buffer():
    beats = frame_beats(16, 8)
    one = model.subframe_beats(beats, 1)
    readout, _ = model.run_readout([("fetch", one[:3])])
    readout.cuts = 2
    readout.reset(mirror=True)
    assert (len(readout.held), readout.filling, readout.accepting, readout.cuts) == (0, None, None, 0)

    # the rest of the subframe is discarded up to the next fbr_sof
    readout, _ = model.run_readout([("fetch", one[3:] + one), ("token", 1), ("mirror", 20)], readout)
    assert len(readout.pairs) == 16
    assert readout.fetch_drops == 0


# timing generator

def test_increment_limits():
    loop = model.TimingLoop(inc_nom=1000, inc_min=900, inc_max=1100, loop_en=True, kp=4, ki=0)
    assert loop.sample(100) == 1100
    assert loop.sample(-100 & 0xFFFF) == 900
    loop = model.TimingLoop(inc_nom=1000, inc_min=2000, inc_max=1500, loop_en=True)
    assert loop.sample(0) == 2000
    loop = model.TimingLoop(inc_nom=1000, loop_en=False, kp=4)
    assert loop.sample(100) == 1000


def test_integrator_saturates():
    loop = model.TimingLoop(inc_nom=1 << 30, inc_max=0xA0000000, loop_en=True, kp=0, ki=15)
    for _ in range(100):
        loop.sample(0x7FFF)
    assert loop.integ == (1 << 31) - 1
    assert loop.inc == 0xA0000000
    for _ in range(300):
        loop.sample(0x8000)
    assert loop.integ == -(1 << 31)
    assert loop.inc == 1


# registers

def test_register_reset_values():
    registers = model.Registers(ncoef=11)
    expected = {
        model.ID: 0x5346470B, model.CTRL: 0, model.STATUS: 0, model.IRQ_STATUS: 0,
        model.IRQ_ENABLE: 0, model.COUNTS: 0, model.WIDTH: 3840, model.HEIGHT: 2160,
        model.LOOP: 0, model.INC_NOM: 0x01E51423, model.INC_MIN: 1, model.INC_MAX: 0xFFFFFFFF,
    }
    for address, value in expected.items():
        assert registers.read(address) == (value, False), hex(address)
    for phase in range(4):
        for colour in range(3):
            for j in range(11):
                value = 1024 if j == 6 else 0
                assert registers.read(model.coef_address(phase, colour, j)) == (value, False)


def test_register_id_of_each_level():
    assert model.Registers(ncoef=13).read(model.ID) == (0x5346470D, False)
    assert model.Registers(ncoef=13, level="sfg_w256").read(model.ID) == (0x5346570D, False)
    assert model.Registers(ncoef=7, level="sfg_w256").read(model.ID) == (0x53465707, False)


def test_register_refusals():
    registers = model.Registers(ncoef=7)

    # unlisted and read-only
    assert registers.read(0x038) == (0, True)
    assert registers.read(model.coef_address(0, 0, 7)) == (0, True)
    assert registers.write(model.coef_address(3, 2, 7), 5)
    for address in (model.ID, model.STATUS, model.COUNTS, 0xFFC):
        assert registers.write(address, 1), hex(address)

    # field checks
    for bad in (8, 12, 4104, 0):
        assert registers.write(model.WIDTH, bad)
    assert not registers.write(model.WIDTH, 4096)
    for bad in (2, 5, 4096):
        assert registers.write(model.HEIGHT, bad)
    assert not registers.write(model.HEIGHT, 4094)
    assert registers.write(model.INC_MIN, 0)
    assert registers.read(model.WIDTH)[0] == 4096

    # sign extension and ignored address bits
    assert not registers.write(model.coef_address(1, 2, 3) | 2, 0x800)
    assert registers.read(model.coef_address(1, 2, 3)) == (0xFFFFF800, False)

    # pending commit freezes the shadow registers
    assert not registers.write(model.CTRL, 1)
    assert registers.read(model.STATUS) == (1, False)
    assert registers.write(model.CTRL, 1)
    assert not registers.write(model.CTRL, 0)
    assert registers.write(model.WIDTH, 1920)
    assert registers.write(model.coef_address(0, 0, 0), 1)
    assert not registers.write(model.IRQ_ENABLE, 0x10)

    in_force = registers.complete_commit()
    assert (in_force["width"], in_force["height"]) == (4096, 4094)
    assert in_force["coef"][1, 2, 3] == -2048
    assert registers.read(model.CTRL) == (0, False)
    assert registers.read(model.IRQ_STATUS) == (0x30, False)
    assert registers.irq
    assert not registers.write(model.WIDTH, 1920)


def test_status_set_and_clear_in_one_cycle():
    registers = model.Registers()
    registers.count(model.IRQ_TOKEN_MISS)
    registers.count(model.IRQ_CUT, 300)
    assert registers.read(model.COUNTS) == ((300 % 256) << 24 | 1 << 16, False)
    assert not registers.write(model.IRQ_STATUS, 0x0C, events=1 << model.IRQ_CUT)
    assert registers.read(model.IRQ_STATUS) == (0x08, False)

    # a reset of the counting domain clears its counts without an event
    registers.reset_domain("mir")
    assert registers.read(model.COUNTS) == (0, False)
    assert registers.read(model.IRQ_STATUS) == (0x08, False)


WRITE_REFUSED = 1 << model.IRQ_WRITE_REFUSED

# (setup writes, refused write) for every reason a write is refused
REFUSALS = {
    "ID": ([], (model.ID, 0)),
    "STATUS": ([], (model.STATUS, 1)),
    "COUNTS": ([], (model.COUNTS, 0xFFFFFFFF)),
    "unlisted below the bank": ([], (0x038, 0)),
    "unlisted top": ([], (0xFFC, 1)),
    "COEF j at NCOEF": ([], (model.coef_address(2, 1, 11), 1)),
    "COEF past the bank": ([], (model.coef_address(3, 2, 15) + 4, 1)),
    "WIDTH misaligned": ([], (model.WIDTH, 20)),
    "WIDTH above 4096": ([], (model.WIDTH, 4104)),
    "HEIGHT odd": ([], (model.HEIGHT, 5)),
    "HEIGHT below 4": ([], (model.HEIGHT, 2)),
    "INC_MIN zero": ([], (model.INC_MIN, 0)),
    "shadow while pending": ([(model.CTRL, 1)], (model.INC_NOM, 5)),
    "COEF while pending": ([(model.CTRL, 1)], (model.coef_address(0, 0, 0), 5)),
    "COMMIT while pending": ([(model.CTRL, 1)], (model.CTRL, 1)),
}


@pytest.mark.parametrize("reason", list(REFUSALS))
def test_every_refusal_sets_write_refused(reason):
    setup, (address, data) = REFUSALS[reason]
    registers = model.Registers(ncoef=11)

    # accepted set-up writes leave the bit clear
    for setup_address, setup_data in setup:
        assert not registers.write(setup_address, setup_data)
    assert registers.read(model.IRQ_STATUS) == (0, False)

    assert registers.write(address, data)
    assert registers.read(model.IRQ_STATUS) == (WRITE_REFUSED, False)

    # a second refusal leaves it set, and one clear removes it
    assert registers.write(address, data)
    assert not registers.write(model.IRQ_STATUS, WRITE_REFUSED)
    assert registers.read(model.IRQ_STATUS) == (0, False)


def test_accepted_writes_leave_write_refused():
    registers = model.Registers(ncoef=7)
    writes = [
        (model.WIDTH, 16), (model.WIDTH, 4096), (model.HEIGHT, 4), (model.HEIGHT, 4094),
        (model.HEIGHT, 0x2000 | 4),
        (model.LOOP, 0xFFFFFFFF), (model.INC_NOM, 0), (model.INC_MIN, 1), (model.INC_MAX, 0),
        (model.coef_address(3, 2, 6), 0xFFFFFFFF), (model.CTRL, 0), (model.IRQ_ENABLE, 0),
        (model.IRQ_STATUS, 0xFFFFFFFF), (model.CTRL, 1), (model.CTRL, 0), (model.IRQ_ENABLE, 0x1F),
    ]
    for address, data in writes:
        assert not registers.write(address, data), hex(address)
        assert registers.read(model.IRQ_STATUS)[0] & WRITE_REFUSED == 0, hex(address)
    assert not registers.irq


def test_erroring_read_leaves_write_refused():
    registers = model.Registers(ncoef=7)
    assert not registers.write(model.IRQ_ENABLE, WRITE_REFUSED)
    for address in (0x018, 0x01C, 0x038, model.coef_address(1, 1, 7), 0x400, 0xFFC):
        assert registers.read(address) == (0, True), hex(address)
    assert registers.read(model.IRQ_STATUS) == (0, False)
    assert not registers.irq


def test_write_refused_is_write_one_to_clear():
    registers = model.Registers()
    registers.count(model.IRQ_FRAMING)
    assert registers.write(model.ID, 0)
    assert registers.read(model.IRQ_STATUS) == (0x21, False)

    # other bits and the unused bits 31:6 leave it set
    assert not registers.write(model.IRQ_STATUS, 0x1F)
    assert registers.read(model.IRQ_STATUS) == (WRITE_REFUSED, False)
    assert not registers.write(model.IRQ_STATUS, 0xFFFFFFC0)
    assert registers.read(model.IRQ_STATUS) == (WRITE_REFUSED, False)
    assert not registers.write(model.IRQ_STATUS, 0)
    assert registers.read(model.IRQ_STATUS) == (WRITE_REFUSED, False)

    # a clear leaves the other bits alone
    registers.count(model.IRQ_CUT)
    assert not registers.write(model.IRQ_STATUS, WRITE_REFUSED)
    assert registers.read(model.IRQ_STATUS) == (1 << model.IRQ_CUT, False)

    # the next refusal sets it again
    assert registers.write(model.WIDTH, 0)
    assert registers.read(model.IRQ_STATUS) == (WRITE_REFUSED | 1 << model.IRQ_CUT, False)


def test_write_refused_enable():
    registers = model.Registers()

    # bits 31:6 of the enable read 0, and bit 5 reads back
    assert not registers.write(model.IRQ_ENABLE, 0xFFFFFFFF)
    assert registers.read(model.IRQ_ENABLE) == (0x3F, False)
    assert not registers.write(model.IRQ_ENABLE, WRITE_REFUSED)
    assert registers.read(model.IRQ_ENABLE) == (WRITE_REFUSED, False)
    assert not registers.irq

    # the enabled bit raises the interrupt and its clear lowers it
    assert registers.write(model.HEIGHT, 7)
    assert registers.irq
    assert not registers.write(model.IRQ_STATUS, WRITE_REFUSED)
    assert not registers.irq

    # without its enable the bit raises nothing
    assert not registers.write(model.IRQ_ENABLE, 0x1F)
    assert registers.write(model.HEIGHT, 7)
    assert registers.read(model.IRQ_STATUS) == (WRITE_REFUSED, False)
    assert not registers.irq
    assert not registers.write(model.IRQ_ENABLE, 0x3F)
    assert registers.irq


@pytest.mark.parametrize("domain", ["core", "mir", "act"])
def test_other_resets_keep_write_refused(domain):
    registers = model.Registers()
    assert not registers.write(model.IRQ_ENABLE, WRITE_REFUSED)
    assert registers.write(model.COUNTS, 0)
    registers.reset_domain(domain)
    assert registers.read(model.IRQ_STATUS) == (WRITE_REFUSED, False)
    assert registers.read(model.IRQ_ENABLE) == (WRITE_REFUSED, False)
    assert registers.irq


def test_apb_reset_clears_write_refused():
    registers = model.Registers()
    assert not registers.write(model.IRQ_ENABLE, 0x3F)
    assert registers.write(model.COUNTS, 0)
    assert registers.irq
    registers.reset_domain("apb")
    assert registers.read(model.IRQ_STATUS) == (0, False)
    assert registers.read(model.IRQ_ENABLE) == (0, False)
    assert not registers.irq

    # the bit works again after the reset
    assert registers.write(model.INC_MIN, 0)
    assert registers.read(model.IRQ_STATUS) == (WRITE_REFUSED, False)


# committed vectors

def test_case_files_are_current(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    committed = REPOSITORY / "tests" / "cases"
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated
    for name in generated:
        assert (committed / name).read_text() == (tmp_path / name).read_text(), name


def test_case_files_match_model():
    path = REPOSITORY / "tests" / "cases" / "frame_16x8_n13_out.hex"
    words = [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]
    frame_words = [int(line, 16) for line in (REPOSITORY / "tests" / "cases" / "frame_16x8_n13_in.hex")
                   .read_text().splitlines() if not line.startswith("//")]
    frames, errors = model.split_frames(
        [model.Beat(word & (1 << 128) - 1, sof=bool(word >> 128 & 1), eol=bool(word >> 129 & 1)) for word in frame_words],
        16, 8)
    assert errors == 0 and len(frames) == 1
    assert len(words) == 32
    assert [word >> 130 for word in words[:4]] == [0, 1, 0, 1]
