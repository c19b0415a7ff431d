# ----------------------------------------------------------------------------
# test_model_detector.py  Delay line, detector and partial sums of the model
# ----------------------------------------------------------------------------

from model.jc_model import detector_terms, pack_errors, pack_samples, to_signed
from slice_driver import configure, run, start


def lane_word(lanes):
    row = [(value, 0) for value in lanes]
    return pack_samples([row, row])


GAIN_ERROR = pack_errors([[(5, 0), (-5, 0)], [(5, 0), (-5, 0)]])


def drive(model, cycles, sample_word, error_word, **extra):
    return run(model, cycles, smp_in_data=sample_word, smp_in_valid=1,
               err_in_data=error_word, err_in_valid=1, **extra)


def partial_sums(trace):
    return {cycle: to_signed(outputs['psum_out_data'], 24)
            for cycle, outputs in trace.items() if outputs['psum_out_valid']}


# ----------------------------------------------------------------------------
# Slopes
# ----------------------------------------------------------------------------

def test_gain_error_terms_cancel_between_symbols():
    terms = detector_terms(lane_word([100, 0, -100, 0]), GAIN_ERROR)
    for row in terms:
        assert row == [-1000, 1000]

    model = start()
    first = model.cycle
    trace = drive(model, 60, lane_word([100, 0, -100, 0]), GAIN_ERROR)
    sums = partial_sums(trace)
    assert sorted(sums) == [first + 15 + 7, first + 31 + 7, first + 47 + 7]
    assert set(sums.values()) == {0}
    assert all(outputs['psum_out_data'] == 0 for outputs in trace.values())


def test_partial_sum_of_offset_samples():
    word = lane_word([100, 30, -100, -30])
    terms = detector_terms(word, GAIN_ERROR)
    assert terms == [[-400, 1900], [-400, 1900]]

    # Samples leave in T0 + 9 and errors count from T0 + 8 with D = 4, so
    # the first block holds three nonzero terms, 9000 / 16 = 562.5.
    model = start()
    first = model.cycle
    trace = drive(model, 60, word, GAIN_ERROR)
    assert partial_sums(trace) == {first + 22: 563, first + 38: 3000,
                                   first + 54: 3000}


def test_each_lane_moves_the_partial_sum():
    error = pack_errors([[(3, -2), (-4, 1)], [(2, 5), (1, -3)]])
    base = [[(10, -20), (30, 40), (-50, 60), (70, -80)],
            [(-15, 25), (35, -45), (55, 65), (-75, 85)]]
    reference = None
    for p in range(2):
        for s in range(4):
            for part in range(2):
                changed = [list(row) for row in base]
                values = list(changed[p][s])
                values[part] += 9
                changed[p][s] = tuple(values)
                model = start()
                sums = partial_sums(drive(model, 40, pack_samples(changed), error))
                if reference is None:
                    reference_model = start()
                    reference = partial_sums(drive(reference_model, 40,
                                                   pack_samples(base), error))
                assert sums.keys() == reference.keys()
                assert sums != reference


# ----------------------------------------------------------------------------
# Delay line
# ----------------------------------------------------------------------------

def sweep_word(index):
    return lane_word([(index % 37) - 18, 0, 0, 0])


def test_decision_delay_selects_stored_word():
    error = pack_errors([[(1, 0), (0, 0)], [(0, 0), (0, 0)]])
    for delay in (5, 8, 131, 480):
        model = start()
        configure(model, delay=delay)
        origin = model.cycle
        sums = {}
        for index in range(delay + 80):
            outputs = model.step({'smp_in_data': sweep_word(index),
                                  'smp_in_valid': 1,
                                  'err_in_data': error, 'err_in_valid': 1})
            if outputs['psum_out_valid']:
                sums[model.cycle - 7] = to_signed(outputs['psum_out_data'], 24)

        checked = 0
        for last, value in sums.items():
            if last - 15 - delay - 9 < origin:
                continue
            block = 0
            for cycle in range(last - 15, last + 1):
                sample = (cycle - delay - 9 - origin) % 37 - 18
                block += -3 * sample
            expected = -(-block + 8 >> 4) if block < 0 else block + 8 >> 4
            assert value == expected
            checked += 1
        assert checked >= 3


def test_delay_change_ignores_errors_until_refilled():
    model = start()
    drive(model, 20, lane_word([100, 30, -100, -30]), GAIN_ERROR)

    # D stays 4 after clamping, so counting goes on
    model.load_pending(0)
    commit = model.step({'csum_in_valid': 1, 'csum_in_commit': 1,
                         'err_in_data': GAIN_ERROR, 'err_in_valid': 1})
    assert commit['error_counted']

    model.load_pending(10 << 28)
    changed = model.cycle
    trace = drive(model, 40, lane_word([100, 30, -100, -30]), GAIN_ERROR,
                  csum_in_valid=1, csum_in_commit=1)
    counted = {cycle - 1: outputs['error_counted'] for cycle, outputs in trace.items()}
    assert counted[changed]
    for cycle in range(changed + 1, changed + 16):
        assert not counted[cycle]
    for cycle in range(changed + 16, changed + 40):
        assert counted[cycle]
