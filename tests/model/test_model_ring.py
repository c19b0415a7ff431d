# ----------------------------------------------------------------------------
# test_model_ring.py  Ring-side handshakes of the model
# ----------------------------------------------------------------------------

from model.jc_model import DELAY_MIN, RingSide, update_word
from slice_driver import configure, run, start

SNAPSHOT = (1 << 63) | 0x1235
RING_CYCLE = 11


def edges(ring, commands):
    """Events of each edge for a list of command dictionaries."""
    return [ring.edge(snapshot=SNAPSHOT, **command) for command in commands]


def test_capture_answer_and_busy_window():
    for offset in range(1, 9):
        ring = RingSide(0)
        commands = [{'capture': True}] + [{}] * (offset - 1) + [{'capture': True}] + [{}] * 9
        events = edges(ring, commands)
        assert [index for index, event in enumerate(events) if 'answer' in event][0] == 3
        taken = [index for index, event in enumerate(events) if 'capture' in event]
        assert taken == ([0] if offset <= 5 else [0, offset])


def test_update_busy_window_and_shadow():
    ring = RingSide(0x1234)
    events = edges(ring, [{'update': True}] + [{'update': True}] * 7)
    assert [index for index, event in enumerate(events) if 'update' in event] == [0, 6]
    assert events[0]['update'] == 0x1234


def test_ring_reset_during_capture_loses_the_answer():
    for offset in range(0, 7):
        for length in (1, 2, 3):
            ring = RingSide(0)
            commands = [{'capture': True}] + [{}] * (offset - 1 if offset else 0)
            if offset == 0:
                commands = [{'capture': True, 'reset': True}]
                length -= 1
            commands += [{'reset': True}] * length + [{}] * 8
            edges(ring, commands)
            assert ring.shift_register == update_word()


def test_busy_after_ring_reset():
    # A request high in the cycle before a one-cycle reset keeps its
    # handshake busy for two edges after it, and a reset of three cycles
    # leaves it free.
    ring = RingSide(0x55)
    events = edges(ring, [{'update': True}, {'reset': True}] + [{'update': True}] * 4)
    assert [index for index, event in enumerate(events) if 'update' in event] == [0, 2, 4]

    ring = RingSide(0x55)
    events = edges(ring, [{'update': True}, {}, {'reset': True}] + [{'update': True}] * 4)
    assert [index for index, event in enumerate(events) if 'update' in event] == [0, 5]

    ring = RingSide(0x55)
    events = edges(ring, [{'update': True}, {}] + [{'reset': True}] * 3 + [{'update': True}])
    assert 'update' in events[-1]


def test_core_reset_after_the_answer_loads():
    # Capture at edge 0 and again at edges 1 to 5, a shift at every edge, and
    # a core reset that arrives once the ring side has seen the acknowledge.
    model = start()
    configure(model, 1 << 27, proportional_gain=3, delay=40, slice=9)
    run(model, 12)
    estimate = model.outputs['estimate']
    ring = RingSide(0x0123_4567_89ab_cdef)
    snapshot = 0
    busy = []
    loads = []
    for edge in range(16):
        busy.append(ring.busy('capture'))
        events = ring.edge(shift=True, data=edge & 1, capture=edge <= 5, snapshot=snapshot)
        if 'capture' in events:
            snapshot = model.take_capture()
        loads.append((sorted(events), ring.shift_register))
        run(model, RING_CYCLE, rst_n=int(not 4 <= edge <= 6))

    # One request, answered 3 edges later in place of that edge's shift
    assert [edge for edge, (events, _) in enumerate(loads) if 'capture' in events] == [0]
    assert [edge for edge, (events, _) in enumerate(loads) if 'answer' in events] == [3]
    assert busy == [False] + [True] * 5 + [False] * 10
    assert loads[3][1] == snapshot
    assert [word & 1 for _, word in loads[3:]] == [snapshot >> bit & 1 for bit in range(13)]

    # The answer is the snapshot from before the reset, and the reset
    # leaves the core as it does after power-up
    assert snapshot & 0xffffffff == estimate
    assert snapshot >> 62 == 3
    assert model.outputs['estimate'] == 0
    assert model.capture_word() == (1 << 63) | (DELAY_MIN << 32)
