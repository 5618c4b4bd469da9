"""Hand-worked cases for the reference model."""
import cmath
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.gmp_model import (  # noqa: E402
    ACC_MAX, Config, Intake, Sample, angle, derotate, divide, fft_bins, fft_frame, monopulse,
    pack, run, scatter, unpack,
)


def dwell_samples(words, points, marker=True):
    gates = 2048 // points
    return [Sample(w, pulse_start=(k % gates == 0), dwell_start=(marker and k == 0))
            for k, w in enumerate(words)]


def tone_dwell(points, bin_index, amplitude=1000):
    gates = 2048 // points
    words = []
    for pulse in range(points):
        z = amplitude * cmath.exp(2j * math.pi * bin_index * pulse / points)
        word = pack(round(z.real), round(z.imag), 0, 0)
        words += [word] * gates
    return words


# Doppler filter

@pytest.mark.parametrize("points", [8, 16, 32])
def test_tone_lands_in_its_bin(points):
    bin_index = 3
    frame = [(round(1000 * math.cos(2 * math.pi * bin_index * p / points)),
              round(1000 * math.sin(2 * math.pi * bin_index * p / points))) for p in range(points)]
    bins = fft_bins(frame)
    assert abs(bins[bin_index][0] - 1000) <= 3 and abs(bins[bin_index][1]) <= 3
    assert all(abs(re) <= 3 and abs(im) <= 3 for b, (re, im) in enumerate(bins) if b != bin_index)

    # position bitrev(3) carries bin 3
    bits = points.bit_length() - 1
    position = int(format(bin_index, f"0{bits}b")[::-1], 2)
    assert fft_frame(frame)[position] == bins[bin_index]


def test_butterfly_saturates():
    # 2047 - (-2048) rounds to 2048 and saturates, so the wrapped -2048 never reaches the output
    frame = [(0, 0)] * 8
    frame[0] = (2047, 0)
    frame[4] = (-2048, 0)
    assert fft_frame(frame) == [(0, 0)] * 4 + [(512, 0)] * 4


# Derotation

def test_derotation_saturates_at_45_degrees():
    # phase 896 is -45 degrees, so the sample turns by +45 degrees and its magnitude 2895 clips
    assert derotate(2047, 2047, 896) == (0, 2047)
    assert derotate(-2048, -2048, 896) == (0, -2048)
    assert derotate(2047, -2048, 128) == (-1, -2048)


def test_derotation_table_gain():
    # the table peaks at 2047, so phase 0 scales by 2047/2048 and positive values lose an LSB
    assert derotate(1234, -567, 0) == (1233, -567)
    assert derotate(1234, -567, 256) == (-567, -1233)


def test_nco_word_moves_tone_to_bin_zero():
    points = 16
    stream = dwell_samples(tone_dwell(points, 3), points)
    word = 3 << 20
    result = run(stream, {0: Config(nco_word=word, load_nco=True)}, doppler_bins=points)
    power = result.cells[0]["power"]
    assert result.nco_words == [word]
    assert power[0, 0] == power.max() and power[3, 0] < power[0, 0] // 1000


# Monopulse and divider

def test_monopulse_products():
    assert monopulse(3, 4, 5, -6) == (25, 15 - 24)


@pytest.mark.parametrize("cross, power, expected", [
    (1, 4096, 1),          # ratio exactly 0.5 LSB rounds up
    (-1, 4096, 0),         # -0.5 LSB rounds up to zero
    (3, 4, 1536),
    (-3, 4, -1536),
    (1000, 1000, 2047),    # +1.0 saturates
    (-1000, 1000, -2048),  # -1.0 is representable
    (5000, 1000, 2047),
    (-5000, 1000, -2048),
    (1, 8193, 0),
])
def test_divider(cross, power, expected):
    assert divide(cross, power) == expected


def test_angle_wraps():
    assert angle(2047, 4000, 1024) == (4000 + 1024) % 4096
    assert angle(-2048, 10, 0xFFF) == 11
    assert angle(1, 0, 1024) == 1
    assert angle(-1, 0, 1024) == 0


def test_scatter_weights_and_clip():
    config = Config(origin_x=5 * 16 + 4, origin_y=3 * 16 + 8)
    updates = scatter(256, 0, 0, config)
    assert updates == [(3, 34, 96), (2, 35, 32), (1, 66, 96), (0, 67, 32)]

    edge = Config(origin_x=63 * 16 + 4, origin_y=31 * 16 + 8)
    assert scatter(256, 0, 0, edge) == [(3, 511, 96)]


# Clutter lock

def lock_stream(points, dwells):
    words = tone_dwell(points, 1)
    return [s for _ in range(dwells) for s in dwell_samples(words, points)]


def test_lock_steps_take_effect_three_dwells_later():
    points = 16
    locked = Config(lock_en=True, lock_step=16, lock_fraction=0)
    result = run(lock_stream(points, 8), {0: locked}, doppler_bins=points)
    assert [c["step"] for c in result.cells] == [16] * 8
    assert result.nco_words == [0, 0, 0, 16, 32, 48, 64, 80]

    disabled = Config(lock_en=False, lock_step=16, lock_fraction=0)
    result = run(lock_stream(points, 5), {0: disabled}, doppler_bins=points)
    assert result.nco_words == [0] * 5

    # a tone in bin 0 leaves both halves empty, and 0 > 0 fails
    stream = [s for _ in range(5) for s in dwell_samples(tone_dwell(points, 0), points)]
    result = run(stream, {0: locked}, doppler_bins=points)
    assert [c["step"] for c in result.cells] == [0] * 5


def test_load_nco_cancels_pending_steps():
    points = 16
    locked = Config(lock_en=True, lock_step=16, lock_fraction=0)
    loaded = Config(lock_en=True, lock_step=16, lock_fraction=0, nco_word=4096, load_nco=True)
    configs = {0: locked, 5: loaded, 6: locked}
    result = run(lock_stream(points, 10), configs, doppler_bins=points)
    assert result.nco_words == [0, 0, 0, 16, 32, 4096, 4096, 4096, 4112, 4128]


# Intake

def test_samples_before_first_marker_dropped():
    intake = Intake(16)
    for value in range(5):
        intake.take(Sample(value + 100, pulse_start=True))
    intake.take(Sample(7, dwell_start=True))
    assert intake.dwells[0][0] == 7 and intake.count == 1
    assert intake.events == dict(short_pulse=0, long_pulse=0, short_dwell=0, long_dwell=0)


def test_short_pulse_fills_zeros():
    intake = Intake(16)
    intake.take(Sample(1, dwell_start=True))
    for value in range(2, 6):
        intake.take(Sample(value))
    intake.take(Sample(9, pulse_start=True))
    assert intake.dwells[0][:6] == [1, 2, 3, 4, 5, 0]
    assert intake.dwells[0][128] == 9 and intake.count == 129
    assert intake.events["short_pulse"] == 1


def test_short_last_pulse_ends_dwell():
    intake = Intake(16)
    intake.take(Sample(1, dwell_start=True))
    for k in range(1, 15 * 128 + 3):
        intake.take(Sample(2, pulse_start=(k % 128 == 0)))
    intake.take(Sample(9, pulse_start=True))
    intake.take(Sample(9))
    assert intake.count == 2048 and intake.dwells[0][15 * 128 + 3] == 0
    assert intake.events["short_pulse"] == 1 and intake.events["long_dwell"] == 1
    assert intake.complete() == 1


def test_long_pulse_and_long_dwell_drop():
    intake = Intake(16)
    intake.take(Sample(1, dwell_start=True))
    for _ in range(127):
        intake.take(Sample(2))
    for _ in range(3):
        intake.take(Sample(3))
    intake.take(Sample(4, pulse_start=True))
    assert intake.dwells[0][127] == 2 and intake.dwells[0][128] == 4
    assert intake.events["long_pulse"] == 1

    for k in range(129, 2048):
        intake.take(Sample(5, pulse_start=(k % 128 == 0)))
    intake.take(Sample(6, pulse_start=True))
    intake.take(Sample(6))
    assert intake.events["long_dwell"] == 1 and intake.count == 2048


def test_short_dwell_fills_and_restarts():
    points = 8
    stream = dwell_samples([5] * 700, points) + dwell_samples([6] * 2048, points)
    intake = Intake(points)
    for sample in stream:
        intake.take(sample)
    assert intake.dwells[0] == [5] * 700 + [0] * 1348
    assert intake.dwells[1] == [6] * 2048
    assert intake.events["short_dwell"] == 1 and intake.complete() == 2

    result = run(stream, {0: Config()}, doppler_bins=points)
    assert result.events["short_dwell"] == 1 and result.events["dwell_done"] == 2


# Tiles

def test_flush_of_empty_tile_drains_zeros():
    points = 16
    stream = [s for _ in range(3) for s in dwell_samples(tone_dwell(points, 0), points)]
    config = Config(origin_x=320, origin_y=160, dwells_per_tile=1)
    result = run(stream, {0: config}, flush_after=[-1, 0, 1], doppler_bins=points)
    assert len(result.tiles) == 6 and result.open_tile is None
    assert result.dwell_tile == [1, 3, 5]
    assert [any(t) for t in result.tiles] == [False, True, False, True, False, True]
    assert result.events["tile_done"] == 6


def test_flush_ends_partial_tile_and_open_tile():
    points = 16
    stream = [s for _ in range(4) for s in dwell_samples(tone_dwell(points, 0), points)]
    config = Config(origin_x=320, origin_y=160, dwells_per_tile=3)
    result = run(stream, {0: config}, flush_after=[1], doppler_bins=points)
    assert result.dwell_tile == [0, 0, 1, 1]
    assert len(result.tiles) == 1 and result.open_tile is not None
    single = run(stream[:2048], {0: config}, flush_after=[0], doppler_bins=points).tiles[0]
    assert result.tiles[0][170] & ACC_MAX == 2 * (single[170] & ACC_MAX) != 0


def test_accumulator_saturates():
    points = 16
    words = [pack(2047, 2047, 0, 0)] * 2048
    config = Config(origin_x=5 * 16, origin_y=3 * 16, dwells_per_tile=5)
    stream = [s for _ in range(5) for s in dwell_samples(words, points)]
    result = run(stream, {0: config}, doppler_bins=points)
    per_dwell = 128 * 2 * 2046 * 2046
    assert int(result.cells[0]["power"].sum()) == per_dwell
    assert result.tiles[0][34] >> 96 == ACC_MAX
    result = run(stream[:2 * 2048], {0: Config(origin_x=80, origin_y=48, dwells_per_tile=2)},
                 doppler_bins=points)
    assert result.tiles[0][34] >> 96 == 2 * per_dwell


def test_dwell_uses_set_at_its_first_sample():
    points = 16
    stream = [s for _ in range(3) for s in dwell_samples(tone_dwell(points, 0), points)]
    configs = {0: Config(origin_x=80, origin_y=48), 1: Config(origin_x=96, origin_y=48)}
    result = run(stream, configs, doppler_bins=points)
    assert result.tiles[0][34] >> 96 and not result.tiles[0][35] >> 64 & ACC_MAX
    assert result.tiles[1][35] >> 64 & ACC_MAX and result.tiles[2][35] >> 64 & ACC_MAX


# Unit functions against the whole-dwell path

@pytest.mark.parametrize("points", [8, 16, 32])
def test_units_match_dwell_path(points):
    generator = random.Random(points)
    gates = 2048 // points
    words = [generator.getrandbits(48) for _ in range(2048)]
    config = Config(nco_word=generator.getrandbits(24), load_nco=True, threshold=20000,
                    boresight=1000, slope=-700, range_start=300, range_step=9,
                    origin_x=400, origin_y=-40, dwells_per_tile=1)
    result = run(dwell_samples(words, points), {0: config}, doppler_bins=points)

    expected = [[0] * 512 for _ in range(4)]
    sigma = [[None] * points for _ in range(gates)]
    delta = [[None] * points for _ in range(gates)]
    for k, word in enumerate(words):
        pulse, gate = divmod(k, gates)
        m = ((pulse * config.nco_word) % (1 << 24)) >> 14
        si, sq, di, dq = unpack(word)
        sigma[gate][pulse] = derotate(si, sq, m)
        delta[gate][pulse] = derotate(di, dq, m)
    for gate in range(gates):
        for (si, sq), (di, dq) in zip(fft_bins(sigma[gate]), fft_bins(delta[gate])):
            power, cross = monopulse(si, sq, di, dq)
            if power < config.threshold or power == 0:
                continue
            cell_angle = angle(divide(cross, power), config.boresight, config.slope)
            for bank, word, update in scatter(power, cell_angle, gate, config):
                expected[bank][word] = min(expected[bank][word] + update, ACC_MAX)
    beats = [expected[0][b] | expected[1][b] << 32 | expected[2][b] << 64 | expected[3][b] << 96
             for b in range(512)]
    assert result.tiles[0] == beats
    assert any(beats)
