# ----------------------------------------------------------------------------
# test_model_interpolator.py  Window and Farrow interpolator of the model
# ----------------------------------------------------------------------------

import random

import pytest

from model.jc_model import (interpolate, lagrange_terms, pack_samples,
                            unpack_samples)
from slice_driver import configure, run, start

WIDTHS = range(6, 11)


def window_words(values):
    """Sample and edge words for positions -3 to 6, values[p][position + 3] = (I, Q)."""
    own = pack_samples([row[3:7] for row in values])
    west = pack_samples([row[0:3] for row in values])
    east = pack_samples([row[7:10] for row in values])
    return own, west, east


def drive_windows(model, windows):
    """Send one window per cycle with edge words one cycle late, return outputs by input index."""
    first = model.cycle
    trace = {}
    words = [window_words(values) for values in windows] + [(0, 0, 0)] * 10
    for index, (own, _, _) in enumerate(words):
        west, east = (words[index - 1][1:]) if index else (0, 0)
        outputs = model.step({'smp_in_data': own,
                              'smp_in_valid': int(index < len(windows)),
                              'west_in_data': west, 'east_in_data': east})
        trace[model.cycle - first - 9] = outputs
    return [trace[index] for index in range(len(windows))]


# ----------------------------------------------------------------------------
# Zero phase
# ----------------------------------------------------------------------------

@pytest.mark.parametrize('width', WIDTHS)
def test_zero_phase_gives_center_tap(width):
    generator = random.Random(width)
    for _ in range(2000):
        taps = [generator.randint(-128, 127) for _ in range(4)]
        assert interpolate(taps, 0, width) == taps[1]


def test_zero_phase_passes_samples_through_slice():
    generator = random.Random(7)
    model = start()
    windows = [[[(generator.randint(-128, 127), generator.randint(-128, 127))
                 for _ in range(10)] for _ in range(2)] for _ in range(20)]
    outputs = drive_windows(model, windows)
    for values, result in zip(windows, outputs):
        assert result['smp_out_valid'] == 1
        assert result['smp_out_data'] == window_words(values)[0]


def test_integer_phase_selects_neighbor_samples():
    generator = random.Random(8)
    model = start()
    configure(model, -(1 << 30), proportional_gain=1)
    run(model, 30)
    assert model.outputs['lane_phase_full'] == [-(1 << 30)] * 4

    windows = [[[(generator.randint(-128, 127), generator.randint(-128, 127))
                 for _ in range(10)] for _ in range(2)] for _ in range(12)]
    outputs = drive_windows(model, windows)
    for values, result in zip(windows, outputs):
        expected = pack_samples([row[2:6] for row in values])
        assert result['smp_out_data'] == expected


# ----------------------------------------------------------------------------
# Linear input
# ----------------------------------------------------------------------------

@pytest.mark.parametrize('width', WIDTHS)
def test_linear_ramp_exact_within_rounding(width):
    phases = sorted(set(range(0, 1 << width, (1 << width) // 16 + 1))
                    | {1, (1 << width) // 2, (1 << width) - 1})
    for start_value in range(-128, 128, 5):
        for slope in range(-42, 43):
            taps = [start_value + slope * index for index in range(4)]
            if max(taps) > 127 or min(taps) < -128:
                continue
            for mu in phases:
                ideal = taps[1] + slope * mu / (1 << width)
                assert abs(interpolate(taps, mu, width) - ideal) <= 17 / 32


def test_linear_ramp_through_slice_at_quarter_phase():
    model = start()
    configure(model, 1 << 28, proportional_gain=1)
    run(model, 30)

    windows = []
    for slope in range(-12, 13, 3):
        for offset in (-40, 0, 33):
            row = [(offset + slope * position, -offset - slope * position)
                   for position in range(-3, 7)]
            windows.append([row, row])
    outputs = drive_windows(model, windows)

    for values, result in zip(windows, outputs):
        lanes = unpack_samples(result['smp_out_data'])
        for s in range(4):
            for part in range(2):
                center = values[0][s + 3][part]
                step = values[0][s + 4][part] - center
                ideal = center + step / 4
                assert abs(lanes[0][s][part] - ideal) <= 17 / 32
                assert lanes[1][s][part] == lanes[0][s][part]


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize('width', WIDTHS)
def test_ties_round_away_from_zero(width):
    half = 1 << (width - 1)

    positive = lagrange_terms([1, 2, 3, 4], half, width)
    assert positive['Y'] == 2 * 64 + 32
    assert positive['y'] == 3

    negative = lagrange_terms([-4, -5, -6, -7], half, width)
    assert negative['Y'] == -5 * 64 - 32
    assert negative['y'] == -6


@pytest.mark.parametrize('width', WIDTHS)
def test_saturation_extremes(width):
    half = 1 << (width - 1)

    high = lagrange_terms([-128, 127, 127, -128], half, width)
    assert high['Y'] > 127 * 64
    assert high['y'] == 127

    low = lagrange_terms([127, -128, -128, 127], half, width)
    assert low['Y'] < -128 * 64
    assert low['y'] == -128

    assert interpolate([127] * 4, (1 << width) - 1, width) == 127
    assert interpolate([-128] * 4, (1 << width) - 1, width) == -128


def test_intermediates_fit_17_bits():
    corners = [-128, 127]
    for width in (6, 10):
        for code in range(16):
            taps = [corners[(code >> index) & 1] for index in range(4)]
            for mu in range(1 << width):
                terms = lagrange_terms(taps, mu, width)
                for name in ('C0', 'C1', 'C2', 'C3', 'H1', 'H2', 'Y'):
                    assert -(1 << 16) <= terms[name] < (1 << 16)
