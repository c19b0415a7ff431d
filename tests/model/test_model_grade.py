# ----------------------------------------------------------------------------
# test_model_grade.py  Ramp and slice index of the 25-slice grade
# ----------------------------------------------------------------------------

import random

import pytest

from model.jc_model import (LANES, PHASE_MAX, PHASE_MIN, Ramp, Slice, chip_samples,
                            ramp_factor, ramp_step, update_word)
from slice_driver import combined, configure, run, start

GRADE = 25
RAMP_BITS = 20


def path_ramp(model_slices, path_slices, target):
    """Lane phases of every slice of a path over one ramp, in chip-sample order.

    Each slice is a model built for model_slices and configured with its own
    index, so a model with another count than the path shows the ramp that
    the path would see with those constants.
    """
    length = 16
    traces = []
    for index in range(path_slices):
        model = start(release='1.1', slices=model_slices)
        configure(model, 0, proportional_gain=1, slice=index)
        run(model, 40)
        sent = model.cycle
        combined(model, target)
        traces.append((sent, run(model, length + 10)))
    sent = traces[0][0]
    assert all(other == sent for other, _ in traces)

    sequence = []
    for cycle in range(length):
        for _, trace in traces:
            sequence.extend(trace[sent + 7 + cycle]['lane_phase_full'])
    ends = [trace[sent + 7 + length]['lane_phase_full'] for _, trace in traces]
    return sequence, ends


def cycle_boundaries(sequence, path_slices):
    """Step from lane 3 of the last slice in cycle c to lane 0 of slice 0 in c + 1."""
    samples = LANES * path_slices
    return [sequence[samples * (cycle + 1)] - sequence[samples * (cycle + 1) - 1]
            for cycle in range(len(sequence) // samples - 1)]


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

def test_ramp_constants_follow_the_slice_count():
    assert (chip_samples(28), ramp_factor(28)) == (112, 9362)
    assert (chip_samples(GRADE), ramp_factor(GRADE)) == (100, 10485)
    for slices in (GRADE, 28):
        assert chip_samples(slices) * ramp_factor(slices) < 1 << RAMP_BITS
        assert chip_samples(slices) * (ramp_factor(slices) + 1) > 1 << RAMP_BITS


def test_slice_count_refused_where_the_ramp_reaches_a_whole_step():
    for slices in (0, 16, 32, 33):
        with pytest.raises(ValueError):
            Slice(slices=slices)
    assert Slice(slices=GRADE).slices == GRADE
    assert Slice().slices == 28


# ----------------------------------------------------------------------------
# Ramp time line
# ----------------------------------------------------------------------------

def test_grade_ramp_steps_evenly_across_cycle_boundary():
    for target in (987_654_321, -123_456_789):
        sequence, ends = path_ramp(GRADE, GRADE, target)
        step = ramp_step(target, 16, GRADE)
        assert step != 0

        assert cycle_boundaries(sequence, GRADE) == [step] * 15
        assert sequence == [(sample + 1) * step for sample in range(100 * 16)]
        assert ends == [[target] * LANES] * GRADE

        # Per-cycle step of one lane is 100 u
        lane = sequence[LANES * 24 + 3::100]
        assert [later - earlier for earlier, later in zip(lane, lane[1:])] == [100 * step] * 15


def test_constants_of_28_slices_jump_at_every_cycle_boundary():
    target = 987_654_321
    sequence, _ = path_ramp(28, GRADE, target)
    step = ramp_step(target, 16, 28)
    assert cycle_boundaries(sequence, GRADE) == [13 * step] * 15


def test_grade_ramp_stays_between_old_and_new_estimate():
    for begin, end in ((PHASE_MIN, PHASE_MAX), (PHASE_MAX, PHASE_MIN), (0, 1), (5, -5)):
        for length in (16, 32, 64, 128):
            values = []
            for index in range(GRADE):
                ramp = Ramp(0, begin, end, length, index, GRADE)
                values.append([ramp.phases(cycle) for cycle in range(length)])
            sequence = [phase for cycle in range(length) for index in range(GRADE)
                        for phase in values[index][cycle]]
            low, high = min(begin, end), max(begin, end)
            assert all(low <= phase <= high for phase in sequence)


# ----------------------------------------------------------------------------
# Slice index
# ----------------------------------------------------------------------------

def test_grade_slice_index_clamped_at_24():
    for index in range(32):
        model = start(release='1.1', slices=GRADE)
        configure(model, 0, slice=index)
        assert model.capture_word() >> 44 & 0x1f == min(index, 24)


def test_grade_slice_index_above_24_ramps_as_slice_24():
    target = -400_000_003
    traces = {}
    for index in (24, 25, 31):
        model = start(release='1.1', slices=GRADE)
        configure(model, 0, proportional_gain=1, slice=index)
        sent = model.cycle
        combined(model, target)
        traces[index] = {cycle - sent: outputs['lane_phase_full']
                         for cycle, outputs in run(model, 30).items()}
    step = ramp_step(target, 16, GRADE)
    assert traces[24][7] == [(96 + s + 1) * step for s in range(LANES)]
    assert traces[25] == traces[24]
    assert traces[31] == traces[24]


# ----------------------------------------------------------------------------
# Everything but the ramp
# ----------------------------------------------------------------------------

def test_grade_keeps_recursion_configuration_and_timing_of_release_11():
    generator = random.Random(25)
    models = [start(release='1.1', slices=slices) for slices in (GRADE, 28)]
    word = update_word(proportional_gain=200, proportional_shift=3, integral_gain=90,
                       integral_shift=7, length_code=1, delay=11, slice=19)
    for model in models:
        model.load_pending(word)

    # The resampled words differ with the phases, and so do the partial sums
    # that the detector takes from them.
    same = ('smp_out_valid', 'psum_out_valid', 'west_out_data', 'east_out_data',
            'estimate', 'integrator', 'status', 'status_set', 'sram_enable',
            'sram_write', 'error_counted', 'block_index', 'block_offset')
    phases_differ = 0
    for cycle in range(3000):
        inputs = {'smp_in_data': generator.getrandbits(128), 'smp_in_valid': 1,
                  'west_in_data': generator.getrandbits(96),
                  'east_in_data': generator.getrandbits(96),
                  'err_in_data': generator.getrandbits(80), 'err_in_valid': 1}
        if generator.random() < 0.05:
            inputs.update(csum_in_data=generator.getrandbits(32), csum_in_valid=1,
                          csum_in_commit=int(cycle < 100))
        grade, release = (model.step(dict(inputs)) for model in models)
        assert {key: grade[key] for key in same} == {key: release[key] for key in same}
        assert models[0].capture_word() == models[1].capture_word()
        phases_differ += grade['lane_phase_full'] != release['lane_phase_full']
    assert phases_differ > 1000


# ----------------------------------------------------------------------------
# Run file length
# ----------------------------------------------------------------------------

def test_grade_status_run_written_within_testbench_capacity(monkeypatch):
    from tests import gen_cases

    rows = len(gen_cases.build('status', '1.1', '1g26').content())
    assert rows == 34_866
    assert rows <= gen_cases.MAX_ROWS

    # The same run is refused once the capacity is one row short of it.
    monkeypatch.setattr(gen_cases, 'MAX_ROWS', rows - 1)
    with pytest.raises(RuntimeError, match='34866 rows'):
        gen_cases.build('status', '1.1', '1g26')
