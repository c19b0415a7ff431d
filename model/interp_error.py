#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# interp_error.py  Interpolator error against ideal references
# ----------------------------------------------------------------------------

import math
import pathlib
import random
import sys

if __package__ in (None, ''):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.jc_model import interpolate, round_half_away  # noqa: E402

DRAWS = 20000
PHASE_BITS = 30
SINE_FREQUENCIES = (0.125, 0.25)
SINE_AMPLITUDE = 100.0


def lagrange(taps, mu):
    t0, t1, t2, t3 = taps
    return (-mu * (mu - 1) * (mu - 2) / 6 * t0
            + (mu + 1) * (mu - 1) * (mu - 2) / 2 * t1
            - (mu + 1) * mu * (mu - 2) / 2 * t2
            + (mu + 1) * mu * (mu - 1) / 6 * t3)


def clip(value):
    return max(-128.0, min(127.0, value))


def statistics(errors):
    worst = max(abs(error) for error in errors)
    rms = math.sqrt(sum(error * error for error in errors) / len(errors))
    return worst, rms


def interpolation_error(phase_frac_bits, draws=DRAWS, seed=1):
    """Worst and RMS output error in LSB for each reference.

    The phase is drawn with 30 fractional bits and truncated to P bits, as
    the lane phase register does. Keys: 'arithmetic' compares with cubic
    Lagrange at the truncated phase, 'lagrange' with cubic Lagrange at the
    drawn phase, both on random full-scale taps, and ('sine', f) with a tone
    of f cycles per sample, amplitude 100, quantized to 8 bits at the taps.
    At 2 samples per symbol, f = 0.25 is half the symbol rate. A width of
    None gives the unquantized cubic Lagrange against the tones.
    """
    generator = random.Random(seed)
    errors = {'arithmetic': [], 'lagrange': []}
    for frequency in SINE_FREQUENCIES:
        errors[('sine', frequency)] = []

    for _ in range(draws):
        phase = generator.getrandbits(PHASE_BITS)
        exact = phase / (1 << PHASE_BITS)
        if phase_frac_bits is None:
            mu = None
        else:
            mu = phase >> (PHASE_BITS - phase_frac_bits)

        taps = [generator.randint(-128, 127) for _ in range(4)]
        if mu is not None:
            result = interpolate(taps, mu, phase_frac_bits)
            truncated = mu / (1 << phase_frac_bits)
            errors['arithmetic'].append(result - clip(lagrange(taps, truncated)))
            errors['lagrange'].append(result - clip(lagrange(taps, exact)))

        for frequency in SINE_FREQUENCIES:
            offset = generator.uniform(0, 2 * math.pi)
            omega = 2 * math.pi * frequency
            values = [SINE_AMPLITUDE * math.cos(omega * index + offset)
                      for index in range(-1, 3)]
            if mu is None:
                result = lagrange(values, exact)
            else:
                taps = [max(-128, min(127, round_half_away(round(value * 1024), 10)))
                        for value in values]
                result = interpolate(taps, mu, phase_frac_bits)
            reference = SINE_AMPLITUDE * math.cos(omega * exact + offset)
            errors[('sine', frequency)].append(result - reference)

    return {key: statistics(values) for key, values in errors.items() if values}


def main():
    columns = ['arithmetic', 'lagrange'] + [('sine', f) for f in SINE_FREQUENCIES]
    names = ['same phase', 'exact phase'] + [f'sine {f}' for f in SINE_FREQUENCIES]
    print('Output error in LSB (worst / RMS) over', DRAWS, 'draws')
    print(f"{'P':>5}" + ''.join(f'{name:>18}' for name in names))
    for width in list(range(6, 11)) + [None]:
        result = interpolation_error(width)
        label = 'float' if width is None else str(width)
        cells = []
        for key in columns:
            if key in result:
                worst, rms = result[key]
                cells.append(f'{worst:>10.3f} /{rms:>6.3f}')
            else:
                cells.append(f"{'-':>18}")
        print(f'{label:>5}' + ''.join(cells))


if __name__ == '__main__':
    main()
