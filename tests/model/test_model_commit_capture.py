# ----------------------------------------------------------------------------
# test_model_commit_capture.py  Capture fields around a commit (release 1.6)
# ----------------------------------------------------------------------------

import random

from model.jc_model import RELEASES, update_word
from slice_driver import combined, configure, run, start

STEP = 1 << 12
MASK32 = (1 << 32) - 1
OLD = 120 | 3 << 9 | 5 << 12
NEW = 130 | 0 << 9 | 6 << 12
FREEZE = 1 << 11


def fields(word):
    """Bits 48:32 of a capture word: decision delay, block length code, freeze, slice index."""
    return word >> 32 & 0x1ffff


def around_commit(release, freeze=0):
    """Sums of STEP in every cycle from tc - 12 to tc + 3, the one in tc with a commit.

    Returns tc and the word that a capture taken in each cycle holds.
    """
    model = start(release=release)
    configure(model, 0, proportional_gain=1, length_code=3, delay=120, slice=5)
    run(model, 40)
    model.load_pending(update_word(proportional_gain=1, length_code=0, delay=130, slice=6,
                                   freeze=freeze))
    commit = model.cycle + 12
    words = {}
    while model.cycle <= commit + 8:
        words[model.cycle] = model.capture_word()
        if model.cycle <= commit + 3:
            combined(model, STEP, commit=int(model.cycle == commit))
        else:
            model.step({})
    return commit, words


# ----------------------------------------------------------------------------
# Commit and snapshot
# ----------------------------------------------------------------------------

def test_capture_fields_change_in_the_cycle_after_a_commit():
    for release in RELEASES:
        commit, words = around_commit(release)
        assert [fields(words[cycle]) for cycle in range(commit - 2, commit + 4)] == \
            [OLD, OLD, OLD, NEW, NEW, NEW], release

        # Each sum adds STEP to E three cycles on, so the estimate names the cycle
        for cycle in range(commit - 12, commit + 9):
            sums = max(0, min(cycle - commit + 10, 16))
            assert words[cycle] & MASK32 == sums * STEP, (release, cycle)


def test_frozen_commit_shows_freeze_from_the_cycle_after():
    commit, words = around_commit('1.6', freeze=1)
    assert [fields(words[cycle]) for cycle in range(commit - 1, commit + 4)] == \
        [OLD, OLD, NEW | FREEZE, NEW | FREEZE, NEW | FREEZE]

    # The sum of the commit and those after it are frozen
    estimates = [words[cycle] & MASK32 for cycle in range(commit, commit + 5)]
    assert estimates == [10 * STEP, 11 * STEP, 12 * STEP, 12 * STEP, 12 * STEP]


# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------

def test_release_16_keeps_release_14():
    models = [start(release=release) for release in ('1.4', '1.6')]
    rng = random.Random(16)
    for model in models:
        configure(model, 0, proportional_gain=200, proportional_shift=1, integral_gain=90,
                  integral_shift=4)
    commits = 0
    for cycle in range(3000):
        inputs = {'csum_in_data': rng.getrandbits(32), 'csum_in_valid': int(rng.random() < 0.3),
                  'csum_in_commit': int(rng.random() < 0.1),
                  'smp_in_data': rng.getrandbits(128), 'smp_in_valid': 1,
                  'err_in_data': rng.getrandbits(80), 'err_in_valid': 1}
        if cycle % 50 == 0:
            word = update_word(proportional_gain=rng.randrange(256), proportional_shift=rng.randrange(32),
                               integral_gain=rng.randrange(256), integral_shift=rng.randrange(32),
                               length_code=rng.randrange(4), delay=rng.randrange(512),
                               freeze=int(rng.random() < 0.2), slice=rng.randrange(32))
            for model in models:
                model.load_pending(word)
        if cycle % 7 == 3:
            words = [model.take_capture() for model in models]
            assert words[0] == words[1]
        older, newer = (model.step(dict(inputs)) for model in models)
        commits += inputs['csum_in_valid'] & inputs['csum_in_commit']
        assert newer == older
    assert commits > 50
