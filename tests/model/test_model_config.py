# ----------------------------------------------------------------------------
# test_model_config.py  Configuration copies and capture word of the model
# ----------------------------------------------------------------------------

from model.jc_model import Slice, update_word
from slice_driver import combined, configure, run, start

CAPTURE_RESET = (4 << 32) | (1 << 63)


def core_reset(model, cycles=1):
    run(model, cycles, rst_n=0)
    while model.step({})['core_reset']:
        pass


def psum_cycles(trace):
    return sorted(cycle for cycle, outputs in trace.items() if outputs['psum_out_valid'])


# ----------------------------------------------------------------------------
# Block length
# ----------------------------------------------------------------------------

def test_block_length_changes_at_next_boundary():
    model = start()
    first = model.cycle
    run(model, 5)
    model.load_pending(update_word(length_code=1))
    trace = {model.cycle + 1: combined(model, 0, commit=1)}
    trace.update(run(model, 42))

    # commit in the first cycle of a block
    assert model.cycle == first + 48
    model.load_pending(update_word(length_code=2))
    trace.update({model.cycle + 1: combined(model, 0, commit=1)})
    trace.update(run(model, 120))

    assert psum_cycles(trace) == [first + 15 + 7, first + 47 + 7,
                                  first + 79 + 7, first + 143 + 7]
    assert trace[first + 49]['block_index'] == 2
    assert trace[first + 49]['block_offset'] == 0
    assert trace[first + 81]['block_index'] == 3


def test_block_counter_restarts_after_core_reset():
    model = start()
    run(model, 21)
    core_reset(model, 3)
    first = model.cycle
    trace = run(model, 40)
    assert psum_cycles(trace) == [first + 22, first + 38]


# ----------------------------------------------------------------------------
# Pending and active copies
# ----------------------------------------------------------------------------

def test_update_without_commit_changes_nothing():
    model = start()
    model.load_pending(update_word(proportional_gain=1, delay=100))
    combined(model, 1 << 20)
    run(model, 30)
    assert model.outputs['estimate'] == 0
    assert model.capture_word() == CAPTURE_RESET | (1 << 62)


def test_pending_copy_cleared_by_core_reset():
    word = update_word(proportional_gain=1, delay=100, length_code=3,
                       freeze=1, slice=5)

    kept = start()
    kept.load_pending(word)
    run(kept, 10)
    assert kept.capture_word() == CAPTURE_RESET | (1 << 62)
    combined(kept, 0, commit=1)
    assert kept.capture_word() == ((100 << 32) | (3 << 41) | (1 << 43)
                                   | (5 << 44) | (1 << 62) | (1 << 63))

    cleared = start()
    cleared.load_pending(word)
    run(cleared, 10)
    core_reset(cleared)
    assert cleared.capture_word() == CAPTURE_RESET
    combined(cleared, 1 << 20, commit=1)
    run(cleared, 5)
    assert cleared.capture_word() == CAPTURE_RESET
    assert cleared.outputs['estimate'] == 0


def test_active_copy_and_estimate_cleared_by_core_reset():
    model = start()
    configure(model, 1 << 20, proportional_gain=1, delay=9, slice=3)
    run(model, 30)
    assert model.capture_word() == ((1 << 20) | (9 << 32) | (3 << 44)
                                    | (1 << 62) | (1 << 63))
    core_reset(model)
    assert model.capture_word() == CAPTURE_RESET
    assert model.outputs['lane_phase_full'] == [0] * 4


def test_capture_word_clamps_fields():
    model = start()
    configure(model, -5 << 20, proportional_gain=1, delay=2, slice=31,
              length_code=1)
    run(model, 3)
    assert model.capture_word() == ((-5 << 20) & 0xffffffff | (4 << 32)
                                    | (1 << 41) | (27 << 44) | (1 << 62) | (1 << 63))
    configure(model, 0, delay=511)
    assert (model.capture_word() >> 32) & 0x1ff == 480
    assert Slice.stale_word() == 0
