# ----------------------------------------------------------------------------
# test_model_ring.py  Ring-side handshakes of the model
# ----------------------------------------------------------------------------

from model.jc_model import RingSide, update_word

SNAPSHOT = (1 << 63) | 0x1235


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
