# ----------------------------------------------------------------------------
# test_model_ramp_cut.py  Bit 51, ramp cut short (release 1.4)
# ----------------------------------------------------------------------------

import random

from model.jc_model import update_word
from slice_driver import combined, configure, run, start

UNIT = 1 << 30
RAMP = 1 << 51
STATUS = 7 << 49
CUT = 4


def ramp_bit(word):
    return word & RAMP


def sums_at(model, cycles, value=UNIT // 64, until=None, **inputs):
    """Sums in the given cycles, then idle to until; returns the trace."""
    trace = {}
    last = max(cycles) + 12 if until is None else until
    while model.cycle <= last:
        sent = dict(inputs)
        if model.cycle in cycles:
            sent.update(csum_in_data=value, csum_in_valid=1)
        cycle = model.cycle + 1
        trace[cycle] = model.step(sent)
    return trace


def cut_cycles(trace):
    return [cycle for cycle, outputs in sorted(trace.items()) if outputs['status_set'] & CUT]


def ready(length_code=0, release='1.4', **fields):
    model = start(release=release)
    configure(model, 0, proportional_gain=1, length_code=length_code, **fields)
    run(model, 200)
    model.take_capture()
    run(model, 2)
    return model


# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------

def test_earlier_releases_never_set_bit_51():
    for release in ('1.0', '1.1'):
        model = ready(release=release)
        base = model.cycle
        trace = sums_at(model, {base, base + 1, base + 5})
        assert cut_cycles(trace) == []
        assert ramp_bit(model.capture_word()) == 0


def test_release_14_keeps_everything_else_of_release_11():
    models = [start(release=release) for release in ('1.1', '1.4')]
    rng = random.Random(51)
    fields = dict(proportional_gain=200, proportional_shift=1, integral_gain=90, integral_shift=4)
    for model in models:
        configure(model, 0, **fields)
    cuts = 0
    for cycle in range(3000):
        inputs = {'csum_in_data': rng.getrandbits(32), 'csum_in_valid': int(rng.random() < 0.2),
                  'smp_in_data': rng.getrandbits(128), 'smp_in_valid': 1,
                  'err_in_data': rng.getrandbits(80), 'err_in_valid': 1}
        if cycle % 97 == 40:
            words = [model.take_capture() for model in models]
            assert words[0] == words[1] & ~RAMP
        older, newer = (model.step(dict(inputs)) for model in models)
        cuts += bool(newer['status_set'] & CUT)
        assert newer['status_set'] & 3 == older['status_set']
        assert newer['status'] & 3 == older['status']
        for key in older:
            if key not in ('status', 'status_set'):
                assert newer[key] == older[key], key
    assert cuts > 100


# ----------------------------------------------------------------------------
# Event cycle
# ----------------------------------------------------------------------------

def test_early_sum_raises_event_in_cycle_t_plus_6():
    model = ready()
    first = model.cycle
    t = first + 5
    trace = sums_at(model, {first, t})
    assert cut_cycles(trace) == [t + 6]

    # E' is visible from t + 3, bit 51 from t + 6
    assert trace[t + 3]['estimate'] == trace[t + 2]['estimate'] + UNIT // 64
    assert all(trace[cycle]['status'] & CUT == 0 for cycle in range(t + 3, t + 6))
    assert all(trace[cycle]['status'] & CUT for cycle in range(t + 6, t + 12))


def test_capture_in_t_plus_5_and_t_plus_6():
    for take, reported in ((5, 0), (6, RAMP)):
        model = ready()
        first = model.cycle
        t = first + 3
        sums_at(model, {first, t}, until=t + take - 1)
        assert model.cycle == t + take
        estimate = model.outputs['estimate']
        word = model.take_capture()
        assert word & 0xffffffff == estimate
        assert ramp_bit(word) == reported

        # A take in t + 5 leaves the event to the next capture, one in t + 6
        # clears it at its own edge
        run(model, 5)
        assert ramp_bit(model.take_capture()) == RAMP - reported
        run(model, 5)
        assert ramp_bit(model.take_capture()) == 0


def test_back_to_back_sums_cut_at_ramp_cycle_0():
    model = ready()
    t = model.cycle
    trace = sums_at(model, {t, t + 1, t + 2})
    assert cut_cycles(trace) == [t + 7, t + 8]


def test_sum_spacing_against_ramp_length():
    for code in range(4):
        length = 16 << code

        # One sum per block: each ramp starts as the one before finishes
        model = ready(length_code=code)
        base = model.cycle
        trace = sums_at(model, {base + k * length for k in range(4)})
        assert cut_cycles(trace) == []
        assert ramp_bit(model.capture_word()) == 0

        # One cycle early: the last step of the ramp is skipped
        model = ready(length_code=code)
        base = model.cycle
        trace = sums_at(model, {base, base + length - 1})
        assert cut_cycles(trace) == [base + length + 5]

        # Late sums never cut
        model = ready(length_code=code)
        base = model.cycle
        trace = sums_at(model, {base, base + length + 3})
        assert cut_cycles(trace) == []


# ----------------------------------------------------------------------------
# Sticky bit
# ----------------------------------------------------------------------------

def test_bit_reported_once_then_cleared():
    model = ready()
    t = model.cycle
    sums_at(model, {t, t + 4})
    assert ramp_bit(model.take_capture()) == RAMP
    run(model, 3)
    assert model.outputs['status'] == 0
    assert ramp_bit(model.take_capture()) == 0


def test_event_in_take_cycle_reported_and_cleared():
    model = ready()
    t = model.cycle
    trace = sums_at(model, {t, t + 2}, until=t + 7)
    assert model.cycle == t + 8 and model.outputs['status_set'] == CUT
    assert ramp_bit(model.take_capture()) == RAMP
    run(model, 1)
    assert model.outputs['status'] == 0
    assert cut_cycles(trace) == [t + 8]


def test_frozen_sum_starts_no_ramp_and_sets_nothing():
    model = ready()
    t = model.cycle

    # A ramp runs, and a sum that commits freeze arrives five cycles later
    combined(model, UNIT // 8)
    run(model, 4)
    model.load_pending(update_word(proportional_gain=1, freeze=1))
    combined(model, UNIT // 8, commit=1)
    trace = sums_at(model, {model.cycle + k for k in range(6)}, until=t + 60)
    assert cut_cycles(trace) == []
    assert ramp_bit(model.take_capture()) == 0

    # The sum that releases the freeze starts a ramp of its own, and the next
    # one cuts it
    model.load_pending(update_word(proportional_gain=1))
    released = model.cycle
    combined(model, UNIT // 8, commit=1)
    trace = sums_at(model, {released + 3})
    assert cut_cycles(trace) == [released + 9]


def test_core_reset_clears_bit_and_ramp():
    model = ready()
    t = model.cycle
    sums_at(model, {t, t + 3})
    assert model.outputs['status'] & CUT

    # A ramp runs when rst_n falls, the core clears it with the bit
    combined(model, UNIT // 8)
    run(model, 9)
    run(model, 2, rst_n=0)
    while model.step({})['core_reset']:
        pass
    assert model.outputs['status'] == 0
    t0 = model.cycle
    trace = sums_at(model, {t0, t0 + 20})
    assert cut_cycles(trace) == []
    run(model, 20)
    configure(model, 0, proportional_gain=1)
    run(model, 40)
    assert ramp_bit(model.take_capture()) == 0


def test_sum_dropped_by_core_reset_raises_nothing():
    model = ready()
    t = model.cycle

    # The early sum in t + 2 is accepted, and the core is in reset from t + 5
    combined(model, UNIT // 8)
    run(model, 1)
    combined(model, UNIT // 8)
    run(model, 1, rst_n=0)
    trace = {}
    while True:
        outputs = model.step({})
        trace[model.cycle] = outputs
        if not outputs['core_reset'] and model.cycle > t + 12:
            break
    assert cut_cycles(trace) == []
    assert model.outputs['status'] == 0


# ----------------------------------------------------------------------------
# Block length changes
# ----------------------------------------------------------------------------

def lengthen(delay):
    """Sums delay cycles after each block's last cycle, 16 to 32 committed."""
    model = ready(length_code=0)
    events = []
    ends = []
    committed = False
    for _ in range(600):
        inputs = {}
        due = [end for end in ends if end + delay == model.cycle]
        if due:
            inputs.update(csum_in_data=UNIT // 32, csum_in_valid=1)
            if not committed and model.cycle > 300:
                model.load_pending(update_word(proportional_gain=1, length_code=1))
                inputs['csum_in_commit'] = 1
                committed = True
        if model.next_block_start == model.cycle + 1:
            ends.append(model.cycle)
        outputs = model.step(inputs)
        if outputs['status_set'] & CUT:
            events.append(model.cycle)
    assert committed and model.active.block_length == 32
    return events


def test_lengthening_with_long_combiner_delay_sets_bit_once():
    for delay in (17, 20, 31):
        assert len(lengthen(delay)) == 1


def test_lengthening_with_short_combiner_delay_sets_nothing():
    for delay in (1, 12, 16):
        assert lengthen(delay) == []


def test_status_bits_are_49_to_51():
    model = ready()
    t = model.cycle
    sums_at(model, {t, t + 4})
    word = model.capture_word()
    assert word & STATUS == RAMP
    assert model.status_view() == CUT
