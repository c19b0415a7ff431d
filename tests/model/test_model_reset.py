# ----------------------------------------------------------------------------
# test_model_reset.py  Core reset timing and acceptance of the model
# ----------------------------------------------------------------------------

import random

from model.jc_model import Slice, edge_words
from slice_driver import combined, configure, run, start


def test_reset_state_at_construction():
    model = Slice()
    outputs = model.step({})
    assert outputs['core_reset']
    assert model.step({})['core_reset'] is False
    assert outputs['estimate'] == 0
    assert outputs['lane_phase'] == [0] * 4


def test_reset_latency_and_sample_drop():
    generator = random.Random(3)
    model = start()
    words = {}
    trace = {}
    low = model.cycle + 30
    for _ in range(80):
        cycle = model.cycle
        words[cycle] = generator.getrandbits(128)
        outputs = model.step({'rst_n': int(not low <= cycle < low + 4),
                              'smp_in_data': words[cycle], 'smp_in_valid': 1})
        trace[cycle + 1] = outputs

    in_reset = [cycle for cycle, outputs in trace.items() if outputs['core_reset']]
    assert in_reset == list(range(low + 2, low + 6))
    first = low + 6

    for cycle, outputs in trace.items():
        west, east = edge_words(words[cycle - 1])
        assert (outputs['west_out_data'], outputs['east_out_data']) == (west, east)
        source = cycle - 9
        valid = source in words and (cycle < low + 3 or source >= first)
        assert outputs['smp_out_valid'] == int(valid)
        assert outputs['smp_out_data'] == (words[source] if valid else 0)


def test_sum_in_flight_dropped_by_core_reset():
    model = start()
    configure(model, 0, proportional_gain=1)
    run(model, 20)
    model.step({'rst_n': 0, 'csum_in_data': 1 << 24, 'csum_in_valid': 1})
    trace = run(model, 12)
    assert all(outputs['estimate'] == 0 for outputs in trace.values())
    assert all(outputs['lane_phase_full'] == [0] * 4 for outputs in trace.values())


def test_first_cycle_after_reset_accepts():
    model = Slice()
    run(model, 2, rst_n=0)
    while model.outputs['core_reset']:
        model.step({})
    model.load_pending(0x123)
    combined(model, 1 << 24, commit=1)
    assert model.capture_word() & (0xffff << 32) == 4 << 32
    run(model, 2)
    assert model.outputs['estimate'] == (0x23 << 24) >> 1

    model = Slice()
    run(model, 2, rst_n=0)
    run(model, 1)
    assert model.outputs['core_reset']
    refused = model.cycle
    model.step({'smp_in_data': 5, 'smp_in_valid': 1})
    assert not model.outputs['core_reset']
    model.step({'smp_in_data': 6, 'smp_in_valid': 1})
    trace = run(model, 12)
    valid = {cycle - 9: outputs['smp_out_data']
             for cycle, outputs in trace.items() if outputs['smp_out_valid']}
    assert valid == {refused + 1: 6}


def test_sram_idle_in_reset_and_accessed_every_other_cycle():
    model = Slice()
    trace = {}
    for cycle in range(60):
        outputs = model.step({'rst_n': int(not 20 <= cycle < 23)})
        trace[model.cycle] = outputs
    in_reset = {cycle for cycle, outputs in trace.items() if outputs['core_reset']}
    t0 = max(in_reset) + 1
    for cycle, outputs in trace.items():
        enabled = (cycle - 1) not in in_reset and cycle > 1
        assert outputs['sram_enable'] == int(enabled)
        if enabled and cycle > t0:
            assert outputs['sram_write'] == (cycle - t0) % 2
    assert trace[t0]['sram_enable'] == 0
    assert trace[t0 + 1]['sram_write'] == 1


def test_partial_sum_dropped_by_reset_before_it_leaves():
    for offset in range(0, 9):
        model = start()
        configure(model, 0, proportional_gain=1)
        while model.next_block_start is None or model.cycle < 40:
            model.step({'err_in_data': 0x12345, 'err_in_valid': 1,
                        'smp_in_data': 0x7f01, 'smp_in_valid': 1})
        last = model.next_block_start - 1
        trace = {}
        while model.cycle < last + 12:
            cycle = model.cycle
            # rst_n low in cycle t_L + offset - 2 puts the core in reset in t_L + offset
            outputs = model.step({'rst_n': int(cycle != last + offset - 2)})
            trace[model.cycle] = outputs
        assert trace[last + offset]['core_reset']
        kept = offset >= 7
        assert trace[last + 7]['psum_out_valid'] == int(kept)
        assert (trace[last + 7]['psum_out_data'] != 0) == kept
