# ----------------------------------------------------------------------------
# test_model_recursion.py  Loop recursion and phase ramp of the model
# ----------------------------------------------------------------------------

from model.jc_model import PHASE_MAX, SLICES, phase_register, update_word
from slice_driver import combined, configure, run, start

UNIT = 1 << 20


def ramp_step(delta, length):
    magnitude = abs(delta) * 9362 >> (20 + length.bit_length() - 1)
    return -magnitude if delta < 0 else magnitude


# ----------------------------------------------------------------------------
# Anti-windup
# ----------------------------------------------------------------------------

def test_saturated_estimate_recovers_without_windup():
    model = start()
    configure(model, 10 * UNIT, integral_gain=1)
    configure(model, 1 << 24, proportional_gain=255)
    run(model, 4)
    assert model.outputs['estimate'] == PHASE_MAX
    assert model.outputs['integrator'] == 10 * UNIT

    # p = -4 units and q = -1 unit per block
    model.load_pending(update_word(proportional_gain=4, integral_gain=1))
    estimates = []
    integrators = []
    for block in range(10):
        combined(model, -UNIT, commit=int(block == 0))
        run(model, 15)
        estimates.append(model.outputs['estimate'])
        integrators.append(model.outputs['integrator'])

    assert integrators == [(9 - block) * UNIT for block in range(10)]
    assert estimates[:6] == [PHASE_MAX] * 6
    assert estimates[6] == PHASE_MAX - UNIT
    assert estimates[7] == PHASE_MAX - UNIT - 2 * UNIT
    assert all(later < earlier for earlier, later in zip(estimates[6:], estimates[7:]))


def test_integrator_holds_while_pushing_further_out():
    model = start()
    configure(model, 1 << 24, proportional_gain=255)
    configure(model, UNIT, integral_gain=1)
    run(model, 4)
    assert model.outputs['estimate'] == PHASE_MAX
    assert model.outputs['integrator'] == 0


# ----------------------------------------------------------------------------
# Ramp
# ----------------------------------------------------------------------------

def test_ramp_timing_and_end_point():
    model = start()
    sent = model.cycle
    target = 300_000_007
    configure(model, target, proportional_gain=1)
    trace = run(model, 40)
    step = ramp_step(target, 16)

    assert trace[sent + 2]['estimate'] == 0
    assert trace[sent + 3]['estimate'] == target
    assert trace[sent + 6]['lane_phase_full'] == [0] * 4
    for offset in range(16):
        expected = [(112 * offset + s + 1) * step for s in range(4)]
        assert trace[sent + 7 + offset]['lane_phase_full'] == expected
    for cycle in range(sent + 23, sent + 41):
        assert trace[cycle]['lane_phase_full'] == [target] * 4
        assert trace[cycle]['lane_phase'] == [phase_register(target, 8)] * 4

    # negative step truncates toward zero
    sent = model.cycle
    combined(model, -123_456_789)
    trace = run(model, 30)
    end = target - 123_456_789
    step = ramp_step(end - target, 16)
    assert step == -(123_456_789 * 9362 >> 24)
    assert trace[sent + 7]['lane_phase_full'][0] == target + step
    assert trace[sent + 22]['lane_phase_full'][3] == target + (112 * 15 + 4) * step
    assert trace[sent + 23]['lane_phase_full'] == [end] * 4


def test_ramp_is_continuous_across_slices():
    target = -987_654_321
    length = 64
    traces = []
    for index in range(SLICES):
        model = start()
        configure(model, 0, proportional_gain=1, length_code=2, slice=index)
        run(model, 70)
        sent = model.cycle
        combined(model, target)
        traces.append((sent, run(model, length + 10)))
    sent = traces[0][0]
    assert all(other == sent for other, _ in traces)

    sequence = []
    for offset in range(length):
        for index in range(SLICES):
            sequence.extend(traces[index][1][sent + 7 + offset]['lane_phase_full'])
    step = ramp_step(target, length)
    assert sequence == [(sample + 1) * step for sample in range(112 * length)]
    assert all(later < earlier for earlier, later in zip(sequence, sequence[1:]))
    assert sequence[-1] > target

    registers = [phase_register(value, 8) for value in sequence]
    signed = [value - (1 << 10) if value >> 9 else value for value in registers]
    assert all(later <= earlier for earlier, later in zip(signed, signed[1:]))
    for _, trace in traces:
        assert trace[sent + 7 + length]['lane_phase_full'] == [target] * 4


def test_new_sum_replaces_running_ramp():
    model = start()
    configure(model, 0, proportional_gain=1, integral_gain=1)
    run(model, 20)

    first = model.cycle
    combined(model, 100 * UNIT)
    run(model, 4)
    second = model.cycle
    combined(model, -30 * UNIT)
    trace = run(model, 30)

    first_end = 200 * UNIT
    second_end = first_end - 30 * UNIT + 70 * UNIT
    first_step = ramp_step(first_end, 16)
    second_step = ramp_step(second_end - first_end, 16)
    assert trace[second + 6]['lane_phase_full'][0] == (112 * (second - first - 1) + 1) * first_step
    assert trace[second + 7]['lane_phase_full'][0] == first_end + second_step
    assert trace[second + 23]['lane_phase_full'] == [second_end] * 4


def test_back_to_back_sums_apply_in_order():
    model = start()
    configure(model, 0, proportional_gain=1, integral_gain=1)
    run(model, 20)

    sent = model.cycle
    combined(model, 5 * UNIT)
    combined(model, 3 * UNIT)
    trace = run(model, 30)

    assert trace[sent + 3]['estimate'] == 10 * UNIT
    assert trace[sent + 3]['integrator'] == 5 * UNIT
    assert trace[sent + 4]['estimate'] == 21 * UNIT
    assert trace[sent + 4]['integrator'] == 8 * UNIT
    assert trace[sent + 7]['lane_phase_full'][0] == ramp_step(10 * UNIT, 16)
    assert trace[sent + 8]['lane_phase_full'][0] == 10 * UNIT + ramp_step(11 * UNIT, 16)


def test_freeze_holds_state_and_running_ramp():
    model = start()
    configure(model, 0, proportional_gain=1, integral_gain=1)
    run(model, 20)
    sent = model.cycle
    combined(model, 64 * UNIT)
    run(model, 3)

    frozen = configure(model, 64 * UNIT, proportional_gain=1, integral_gain=1, freeze=1)
    trace = run(model, 30)
    assert frozen['estimate'] == 128 * UNIT
    assert all(outputs['estimate'] == 128 * UNIT for outputs in trace.values())
    assert all(outputs['integrator'] == 64 * UNIT for outputs in trace.values())
    step = ramp_step(128 * UNIT, 16)
    for offset in range(16):
        assert trace[sent + 7 + offset]['lane_phase_full'][1] == (112 * offset + 2) * step
