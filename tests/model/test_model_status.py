# ----------------------------------------------------------------------------
# test_model_status.py  Status bits of the capture word (release 1.1)
# ----------------------------------------------------------------------------

import random

from model.jc_model import PHASE_MAX, PHASE_MIN, RingSide, Slice, update_word
from slice_driver import combined, configure, run, start

UNIT = 1 << 30
LIMIT = 1 << 49
HOLD = 1 << 50
STATUS = LIMIT | HOLD


def status_of(word):
    return word & STATUS


def core_reset(model, cycles=1):
    run(model, cycles, rst_n=0)
    while model.step({})['core_reset']:
        pass


def drive(model, combined_sum, count):
    """Equal sums in consecutive cycles; returns the cycle of each and the trace."""
    sent = []
    trace = {}
    for _ in range(count):
        sent.append(model.cycle)
        outputs = combined(model, combined_sum)
        trace[model.cycle] = outputs
    return sent, trace


def first_at_limit(model, sent, trace, limit):
    """Cycle of the first sum whose E' is the limit, read from the estimate."""
    trace.update(run(model, 4))
    return next(cycle for cycle in sent if trace[cycle + 3]['estimate'] == limit)


# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------

def test_release_10_has_no_status_bits():
    model = start()
    configure(model, 0, proportional_gain=1, integral_gain=1)
    drive(model, UNIT // 2, 8)
    trace = run(model, 10)
    assert model.outputs['estimate'] == PHASE_MAX
    assert all(outputs['status'] == 0 and outputs['status_set'] == 0
               for outputs in trace.values())
    assert status_of(model.take_capture()) == 0


def test_unknown_release_refused():
    try:
        Slice(release='1.2')
    except ValueError:
        return
    raise AssertionError('release 1.2 accepted')


# ----------------------------------------------------------------------------
# Setting
# ----------------------------------------------------------------------------

def test_limit_set_by_loop_driven_into_each_limit():
    for sign, limit in ((1, PHASE_MAX), (-1, PHASE_MIN)):
        model = start(release='1.1')
        configure(model, 0, proportional_gain=1)
        run(model, 10)
        sent, trace = drive(model, sign * UNIT // 2, 6)
        hit = first_at_limit(model, sent, trace, limit)
        assert hit == sent[3]

        # The event shows in cycle t + 3 with E', and the bit holds it from t + 4
        assert all(trace[cycle]['status'] == 0 for cycle in trace if cycle <= hit + 2)
        assert trace[hit + 2]['status_set'] == 0
        assert trace[hit + 3]['status_set'] == 1
        assert trace[hit + 3]['status'] == 1
        assert trace[hit + 4]['status'] == 1
        assert status_of(model.capture_word()) == LIMIT


def test_hold_set_at_each_limit():
    for sign, limit in ((1, PHASE_MAX), (-1, PHASE_MIN)):
        model = start(release='1.1')
        configure(model, 0, proportional_gain=1, integral_gain=1, integral_shift=3)
        run(model, 10)
        sent, trace = drive(model, sign * UNIT // 2, 6)
        hit = first_at_limit(model, sent, trace, limit)

        # The sum that reaches the limit sets only the limit bit, the next
        # one pushes further out from the limit and takes the hold.
        assert trace[hit + 3]['status_set'] == 1
        assert trace[hit + 4]['status_set'] == 3
        assert trace[hit + 3]['status'] == 1
        assert trace[hit + 4]['status'] == 3
        assert model.outputs['integrator'] == trace[hit + 3]['integrator']


def test_hold_without_limit():
    model = start(release='1.1')

    # Integrator at -0.5, then an estimate slammed to +2 by the proportional path
    configure(model, -UNIT // 2, integral_gain=1)
    configure(model, PHASE_MAX, proportional_gain=255, integral_gain=1, integral_shift=24)
    run(model, 6)
    assert model.outputs['estimate'] == PHASE_MAX
    assert model.outputs['integrator'] < 0
    model.take_capture()
    run(model, 2)
    assert model.outputs['status'] == 0

    # q > 0 at the upper limit holds the integrator, and -0.5 takes E' off it
    sent = model.cycle
    configure(model, 1 << 24, proportional_gain=1, integral_gain=1, integral_shift=24)
    trace = run(model, 6)
    assert trace[sent + 3]['estimate'] < PHASE_MAX
    assert trace[sent + 3]['status_set'] == 2
    assert status_of(model.capture_word()) == HOLD


def test_estimate_already_at_limit_sets_again():
    model = start(release='1.1')
    configure(model, PHASE_MAX, proportional_gain=1)
    run(model, 6)
    assert status_of(model.take_capture()) == LIMIT
    run(model, 2)
    assert model.outputs['status'] == 0

    # A zero sum leaves E' at the limit where it already was
    sent = model.cycle
    combined(model, 0)
    trace = run(model, 6)
    assert trace[sent + 3]['status_set'] == 1
    assert status_of(model.capture_word()) == LIMIT


# ----------------------------------------------------------------------------
# Holding and clearing
# ----------------------------------------------------------------------------

def test_bits_held_across_updates_and_reported_once():
    model = start(release='1.1')
    configure(model, 0, proportional_gain=1, integral_gain=1, integral_shift=3)
    run(model, 10)
    drive(model, UNIT // 2, 7)

    # Back into range; these updates set nothing and clear nothing
    sent, trace = drive(model, -UNIT, 3)
    trace.update(run(model, 200))
    assert trace[sent[-1] + 3]['estimate'] < PHASE_MAX
    assert all(trace[cycle]['status_set'] == 0 for cycle in range(sent[0] + 3, sent[-1] + 4))
    assert model.outputs['status'] == 3

    first = model.take_capture()
    assert status_of(first) == STATUS
    assert first & 0xffffffff == model.outputs['estimate'] & 0xffffffff
    outputs = model.step({})
    assert outputs['status'] == 0
    run(model, 50)
    assert status_of(model.take_capture()) == 0


def test_frozen_sum_sets_no_bit():
    model = start(release='1.1')
    gains = dict(proportional_gain=1, integral_gain=1, integral_shift=3)
    configure(model, 0, **gains)
    drive(model, UNIT // 2, 8)
    run(model, 6)
    assert status_of(model.take_capture()) == STATUS
    run(model, 2)

    # The commit's own sum is frozen too
    model.load_pending(update_word(freeze=1, **gains))
    trace = {model.cycle + 1: combined(model, UNIT, commit=1)}
    for _ in range(6):
        outputs = combined(model, UNIT)
        trace[model.cycle] = outputs
    trace.update(run(model, 10))
    assert model.outputs['estimate'] == PHASE_MAX
    assert all(outputs['status'] == 0 and outputs['status_set'] == 0 for outputs in trace.values())
    assert status_of(model.take_capture()) == 0
    assert model.capture_word() >> 43 & 1 == 1


def test_core_reset_clears_bits():
    model = start(release='1.1')
    configure(model, 0, proportional_gain=1, integral_gain=1, integral_shift=3)
    drive(model, UNIT // 2, 8)
    run(model, 6)
    assert model.outputs['status'] == 3
    core_reset(model)
    assert model.outputs['status'] == 0
    assert status_of(model.capture_word()) == 0

    # An update accepted in the cycle rst_n falls is dropped with its bits
    configure(model, 0, proportional_gain=1)
    run(model, 4)
    model.step({'rst_n': 0, 'csum_in_data': PHASE_MAX, 'csum_in_valid': 1})
    trace = run(model, 12)
    assert all(outputs['status'] == 0 for outputs in trace.values())
    assert model.outputs['estimate'] == 0


def test_capture_not_taken_leaves_bits():
    # A refused or withdrawn capture loads the stale word, which carries no
    # status bit, and the core does not take it.
    model = start(release='1.1')
    configure(model, 0, proportional_gain=1)
    drive(model, -UNIT, 4)
    run(model, 6)
    assert Slice.stale_word() & STATUS == 0
    run(model, 100)
    assert model.outputs['status'] == 1
    assert status_of(model.take_capture()) == LIMIT


# ----------------------------------------------------------------------------
# Capture given with an update
# ----------------------------------------------------------------------------

def test_capture_with_update_reports_status_bits():
    model = start(release='1.1')
    configure(model, 0, proportional_gain=1, integral_gain=1, integral_shift=3, delay=23, slice=12)
    run(model, 10)
    drive(model, UNIT // 2, 8)
    drive(model, -UNIT, 2)
    run(model, 20)
    assert model.outputs['estimate'] < PHASE_MAX
    assert model.outputs['status'] == 3

    # An update alone leaves the bits
    model.load_pending(update_word(proportional_gain=1, delay=30, slice=5))
    model.step({})
    assert model.outputs['status'] == 3

    # Update and capture at one ring edge: the core takes both in one cycle,
    # and the answer that loads 3 edges later carries the bits
    word = update_word(proportional_gain=2, delay=31, slice=6)
    ring = RingSide(word)
    events = ring.edge(update=True, capture=True)
    assert events['update'] == word
    model.load_pending(events['update'])
    answer = model.take_capture()
    run(model, 30)
    for _ in range(3):
        events = ring.edge(snapshot=answer)
    assert 'answer' in events
    assert status_of(answer) == STATUS
    assert answer & 0xffffffff == model.outputs['estimate'] & 0xffffffff
    assert answer >> 62 == 3

    # Shifted out whole, bit 0 first, and reported once
    shown = []
    for _ in range(64):
        shown.append(ring.ring_out)
        ring.edge(shift=True)
    assert shown == [answer >> bit & 1 for bit in range(64)]
    assert status_of(model.take_capture()) == 0


# ----------------------------------------------------------------------------
# Update and snapshot in nearby cycles
# ----------------------------------------------------------------------------

def test_update_meets_snapshot():
    for offset in range(1, 8):
        model = start(release='1.1')
        configure(model, UNIT // 4, proportional_gain=1)
        run(model, 10)
        sent = model.cycle
        combined(model, PHASE_MAX)
        run(model, offset - 1)
        assert model.cycle == sent + offset
        first = model.take_capture()
        run(model, 20)
        second = model.take_capture()

        # From t + 3 on the snapshot shows E' and the update's bit together
        estimate = PHASE_MAX if offset >= 3 else UNIT // 4
        assert first & 0xffffffff == estimate
        assert status_of(first) == (LIMIT if offset >= 3 else 0)
        assert status_of(second) == (0 if offset >= 3 else LIMIT)


# Bits of two captures for a capture taken t + offset after two sums, the
# one at t reaching the limit and the one at t + 1 pushing further out
SPLIT = {
    2: (0, STATUS),
    3: (LIMIT, STATUS),
    4: (STATUS, 0),
    5: (STATUS, 0),
    6: (STATUS, 0),
}


def test_back_to_back_sums_at_limit():
    for offset in range(2, 7):
        model = start(release='1.1')
        configure(model, 0, proportional_gain=1, integral_gain=1, integral_shift=4)
        run(model, 10)
        sent = model.cycle
        combined(model, PHASE_MAX)
        combined(model, UNIT)
        run(model, offset - 2)
        first = model.take_capture()
        run(model, 20)
        second = model.take_capture()

        assert (status_of(first), status_of(second)) == SPLIT[offset]
        assert (first & 0xffffffff == PHASE_MAX) == (offset >= 3)
        assert model.cycle > sent


def test_back_to_back_sums_into_and_out_of_limit():
    model = start(release='1.1')
    configure(model, 0, proportional_gain=1)
    run(model, 10)
    sent = model.cycle
    combined(model, PHASE_MIN)
    combined(model, UNIT)
    trace = run(model, 10)
    assert trace[sent + 3]['estimate'] == PHASE_MIN
    assert trace[sent + 4]['estimate'] == PHASE_MIN + UNIT
    assert trace[sent + 3]['status_set'] == 1
    assert trace[sent + 4]['status_set'] == 0
    assert status_of(model.take_capture()) == LIMIT


def test_every_limit_reported_by_exactly_one_capture():
    generator = random.Random(17)
    model = start(release='1.1')
    configure(model, 0, proportional_gain=1)
    trace = {}
    sums = set()
    takes = {}
    for _ in range(20000):
        cycle = model.cycle
        if generator.random() < 0.1:
            takes[cycle] = model.take_capture()
        if generator.random() < 0.05:
            value = PHASE_MAX if generator.random() < 0.3 else -model.estimate_next // 2
            sums.add(cycle)
            trace[cycle + 1] = combined(model, value)
        else:
            trace[cycle + 1] = model.step({})

    # An update at a limit, read from the estimate alone, belongs to the
    # first capture taken in cycle t + 3 or later.
    shown = sorted(cycle + 3 for cycle in sums
                   if cycle + 3 in trace and trace[cycle + 3]['estimate'] == PHASE_MAX)
    owners = {}
    for cycle in shown:
        owner = min((take for take in takes if take >= cycle), default=None)
        owners.setdefault(owner, []).append(cycle)
    for cycle, word in takes.items():
        assert bool(word & LIMIT) == (cycle in owners), cycle
        assert word & HOLD == 0

    # Both boundaries occur: taken in t + 3 and in t + 2
    assert sum(cycle in takes for cycle in shown) > 5
    assert sum(cycle - 1 in takes for cycle in shown) > 5
