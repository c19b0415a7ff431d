# ----------------------------------------------------------------------------
# slice_driver.py  Cycle-level drive of the model for its tests
# ----------------------------------------------------------------------------

from model.jc_model import SLICES, Slice, update_word


def start(phase_frac_bits=8, release='1.0', slices=SLICES, **inputs):
    """New slice stepped until it leaves reset; its cycle is then T0."""
    model = Slice(phase_frac_bits, release, slices)
    while True:
        outputs = model.step(dict(inputs))
        if not outputs['core_reset']:
            return model


def run(model, cycles, **inputs):
    """Step with the same inputs and return the outputs, indexed by output cycle."""
    trace = {}
    for _ in range(cycles):
        outputs = model.step(dict(inputs))
        trace[model.cycle] = outputs
    return trace


def configure(model, combined_sum=0, **fields):
    """Load and commit an update word with one combined sum."""
    model.load_pending(update_word(**fields))
    return model.step({'csum_in_data': combined_sum & 0xffffffff,
                       'csum_in_valid': 1, 'csum_in_commit': 1})


def combined(model, combined_sum, commit=0):
    return model.step({'csum_in_data': combined_sum & 0xffffffff,
                       'csum_in_valid': 1, 'csum_in_commit': commit})
