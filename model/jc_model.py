# ----------------------------------------------------------------------------
# jc_model.py  Cycle-accurate reference model of one slice
# ----------------------------------------------------------------------------

import copy

LANES = 4
POLARIZATIONS = 2
SLICES = 28
SLICE_BITS = 5
COEFFICIENT_BITS = 6
SIXTH = 683
RAMP_BITS = 20

DELAY_MIN = 4
DELAY_MAX = 480
PHASE_MAX = (1 << 31) - 1
PHASE_MIN = -(1 << 31)

SAMPLE_LATENCY = 9
PSUM_LATENCY = 7
STATE_LATENCY = 3
STATUS_LATENCY = 3
RAMP_LATENCY = 7
FILL_GUARD = 4
HISTORY_DEPTH = 1024

RELEASES = ('1.0', '1.1', '1.4', '1.6')
STATUS_RELEASES = ('1.1', '1.4', '1.6')
RAMP_RELEASES = ('1.4', '1.6')
LIMIT_BIT = 49
HOLD_BIT = 50
RAMP_BIT = 51

INPUT_KEYS = {
    'rst_n': 1,
    'smp_in_data': 0,
    'smp_in_valid': 0,
    'west_in_data': 0,
    'east_in_data': 0,
    'err_in_data': 0,
    'err_in_valid': 0,
    'csum_in_data': 0,
    'csum_in_valid': 0,
    'csum_in_commit': 0,
}


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_half_away(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def truncate_toward_zero(value, shift):
    magnitude = abs(value) >> shift
    return -magnitude if value < 0 else magnitude


# ----------------------------------------------------------------------------
# Word layouts
# ----------------------------------------------------------------------------

def unpack_samples(word, count=LANES):
    """Return samples[p][s] = (I, Q) of a sample word (count 4) or edge word (count 3)."""
    samples = []
    for p in range(POLARIZATIONS):
        row = []
        for s in range(count):
            field = (word >> (16 * (count * p + s))) & 0xffff
            row.append((to_signed(field, 8), to_signed(field >> 8, 8)))
        samples.append(row)
    return samples


def pack_samples(samples):
    """Inverse of unpack_samples; the sample count comes from the rows."""
    word = 0
    count = len(samples[0])
    for p in range(POLARIZATIONS):
        for s in range(count):
            in_phase, quadrature = samples[p][s]
            field = to_unsigned(in_phase, 8) | (to_unsigned(quadrature, 8) << 8)
            word |= field << (16 * (count * p + s))
    return word


def edge_words(sample_word):
    """Return (west_out_data, east_out_data) for a sample word."""
    samples = unpack_samples(sample_word)
    west = [row[0:3] for row in samples]
    east = [row[1:4] for row in samples]
    return pack_samples(west), pack_samples(east)


def unpack_errors(word):
    """Return errors[p][j] = (I, Q) of an error word."""
    errors = []
    for p in range(POLARIZATIONS):
        row = []
        for j in range(2):
            field = (word >> (20 * (2 * p + j))) & 0xfffff
            row.append((to_signed(field, 10), to_signed(field >> 10, 10)))
        errors.append(row)
    return errors


def pack_errors(errors):
    word = 0
    for p in range(POLARIZATIONS):
        for j in range(2):
            in_phase, quadrature = errors[p][j]
            field = to_unsigned(in_phase, 10) | (to_unsigned(quadrature, 10) << 10)
            word |= field << (20 * (2 * p + j))
    return word


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

def lagrange_terms(taps, mu, phase_frac_bits):
    """Intermediate values of one real interpolator, named as in the specification."""
    t0, t1, t2, t3 = taps
    p = phase_frac_bits

    c0 = t1 * 64
    c1 = t2 * 64 - t1 * 32 - (((2 * t0 + t3) * SIXTH) >> 6)
    c2 = (t0 - 2 * t1 + t2) * 32
    c3 = (((t3 - t0) * SIXTH) >> 6) + (t1 - t2) * 32

    h1 = c2 + ((mu * c3) >> p)
    h2 = c1 + ((mu * h1) >> p)
    total = c0 + ((mu * h2) >> p)
    y = saturate(round_half_away(total, COEFFICIENT_BITS), 8)

    return {'C0': c0, 'C1': c1, 'C2': c2, 'C3': c3,
            'H1': h1, 'H2': h2, 'Y': total, 'y': y}


def interpolate(taps, mu, phase_frac_bits):
    return lagrange_terms(taps, mu, phase_frac_bits)['y']


def phase_fields(phase, phase_frac_bits):
    """Return (integer part i, interpolator phase mu) of a 32-bit phase."""
    phase = to_signed(phase, 32)
    integer = phase >> 30
    mu = (phase >> (30 - phase_frac_bits)) & ((1 << phase_frac_bits) - 1)
    return integer, mu


def phase_register(phase, phase_frac_bits):
    """Bits 31:30-P of a phase, as the lane phase register holds them."""
    return to_unsigned(phase, 32) >> (30 - phase_frac_bits)


def resample(own_word, west_word, east_word, phases, phase_frac_bits):
    """Output sample word for own samples with the neighbors' edge words and lane phases."""
    own = unpack_samples(own_word)
    west = unpack_samples(west_word, 3)
    east = unpack_samples(east_word, 3)
    windows = [west[p] + own[p] + east[p] for p in range(POLARIZATIONS)]

    output = [[None] * LANES for _ in range(POLARIZATIONS)]
    for s in range(LANES):
        integer, mu = phase_fields(phases[s], phase_frac_bits)
        first = s + integer - 1 + 3
        for p in range(POLARIZATIONS):
            taps = windows[p][first:first + 4]
            in_phase = interpolate([tap[0] for tap in taps], mu, phase_frac_bits)
            quadrature = interpolate([tap[1] for tap in taps], mu, phase_frac_bits)
            output[p][s] = (in_phase, quadrature)
    return pack_samples(output)


# ----------------------------------------------------------------------------
# Timing-error detector
# ----------------------------------------------------------------------------

def slopes(lanes):
    x0, x1, x2, x3 = lanes
    symbol0 = 4 * x1 - 3 * x0 - x2
    symbol1 = x0 - 5 * x1 + 3 * x2 + x3
    return symbol0, symbol1


def detector_terms(stored_word, error_word):
    """Return terms[p][j], the detector term of each error against a stored word."""
    samples = unpack_samples(stored_word)
    errors = unpack_errors(error_word)
    terms = []
    for p in range(POLARIZATIONS):
        in_phase = slopes([samples[p][s][0] for s in range(LANES)])
        quadrature = slopes([samples[p][s][1] for s in range(LANES)])
        row = []
        for j in range(2):
            error_i, error_q = errors[p][j]
            row.append(error_i * in_phase[j] + error_q * quadrature[j])
        terms.append(row)
    return terms


def cycle_term(stored_word, error_word):
    return sum(sum(row) for row in detector_terms(stored_word, error_word))


def partial_sum(block_sum, block_length):
    return saturate(round_half_away(block_sum, block_length.bit_length() - 1), 24)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

FIELDS = (
    ('proportional_gain', 0, 8),
    ('proportional_shift', 8, 5),
    ('integral_gain', 13, 8),
    ('integral_shift', 21, 5),
    ('length_code', 26, 2),
    ('delay', 28, 9),
    ('freeze', 37, 1),
    ('slice', 38, 5),
)

RESET_FIELDS = {name: 0 for name, _, _ in FIELDS}
RESET_FIELDS['delay'] = DELAY_MIN


def update_word(**fields):
    """Update word from field values; fields not given take their reset values."""
    values = dict(RESET_FIELDS)
    for name in fields:
        if name not in values:
            raise KeyError(name)
    values.update(fields)
    word = 0
    for name, low, width in FIELDS:
        word |= to_unsigned(values[name], width) << low
    return word


class Config:
    def __init__(self, word=None, slices=SLICES):
        if word is None:
            word = update_word()
        for name, low, width in FIELDS:
            setattr(self, name, (word >> low) & ((1 << width) - 1))
        self.slice_max = slices - 1

    @property
    def delay_clamped(self):
        return max(DELAY_MIN, min(DELAY_MAX, self.delay))

    @property
    def slice_clamped(self):
        return min(self.slice_max, self.slice)

    @property
    def block_length(self):
        return 16 << self.length_code


def recursion_update(estimate, integrator, combined_sum, config):
    """Return (E', I', hold) for one combined sum under the given configuration."""
    proportional = (combined_sum * config.proportional_gain) >> config.proportional_shift
    integral = (combined_sum * config.integral_gain) >> config.integral_shift

    hold = ((estimate == PHASE_MAX and integral > 0)
            or (estimate == PHASE_MIN and integral < 0))
    if not hold:
        integrator = saturate(integrator + integral, 32)
    estimate = saturate(estimate + proportional + integrator, 32)
    return estimate, integrator, hold


def recursion_step(estimate, integrator, combined_sum, config):
    """Return (E', I') for one combined sum under the given configuration."""
    estimate, integrator, _ = recursion_update(estimate, integrator, combined_sum, config)
    return estimate, integrator


# ----------------------------------------------------------------------------
# Ramp
# ----------------------------------------------------------------------------

def chip_samples(slices):
    """Chip samples per cycle on a receive path of the given slice count."""
    return LANES * slices


def ramp_factor(slices):
    """Step factor over 2^20 for 1 / chip_samples: 9362 at 28 slices, 10485 at 25."""
    return (1 << RAMP_BITS) // chip_samples(slices)


def check_slices(slices):
    if not 1 <= slices <= 1 << SLICE_BITS:
        raise ValueError(f'slices must be 1 to {1 << SLICE_BITS}')
    if chip_samples(slices) * ramp_factor(slices) >= 1 << RAMP_BITS:
        raise ValueError(f'{slices} slices: ramp factor {ramp_factor(slices)} '
                         f'reaches 2^{RAMP_BITS} over a cycle')


def ramp_step(delta, ramp_length, slices=SLICES):
    return truncate_toward_zero(delta * ramp_factor(slices),
                                RAMP_BITS + ramp_length.bit_length() - 1)


class Ramp:
    def __init__(self, start, begin, end, length, slice_index, slices=SLICES):
        self.start = start
        self.begin = begin
        self.end = end
        self.length = length
        self.slice_index = slice_index
        self.chip_samples = chip_samples(slices)
        self.step = ramp_step(end - begin, length, slices)

    def phases(self, cycle):
        offset = cycle - self.start
        if offset >= self.length:
            return [self.end] * LANES
        base = self.chip_samples * offset + LANES * self.slice_index + 1
        return [self.begin + (base + s) * self.step for s in range(LANES)]


# ----------------------------------------------------------------------------
# Ring side of the handshakes
# ----------------------------------------------------------------------------

RING_WORD_BITS = 64
ACKNOWLEDGE_EDGES = 3
WITHDRAW_CYCLES = 6


class RingSide:
    """Shift register and handshakes of the ring, one ring edge at a time.

    The core is out of reset and armed. It takes every request within 4 core
    cycles of the ring edge that raised it and drops the acknowledge as
    quickly, both inside one ring cycle, so the ring side sees the
    acknowledge of a request that was high in ring cycle q at edge q + 3.
    """

    KINDS = ('update', 'capture')

    def __init__(self, shift_register=None):
        self.shift_register = update_word() if shift_register is None else shift_register
        self.shadow = update_word()
        self.high = {kind: [False] * ACKNOWLEDGE_EDGES for kind in self.KINDS}

    def busy(self, kind):
        """Busy while the request is high or its acknowledge is still seen."""
        high = self.high[kind]
        return high[-1] or high[-ACKNOWLEDGE_EDGES]

    def edge(self, reset=False, shift=False, data=0, update=False, capture=False, snapshot=0):
        """Apply the commands sampled at one ring edge and return its events.

        snapshot is the capture word that the core holds. The events are
        'update' (the shadow word that the core will take), 'capture' (a
        capture request rose) and 'answer' (the snapshot loaded).
        """
        events = {}
        before = self.shift_register
        if reset:
            self.shift_register = update_word()
            self.shadow = update_word()
            for kind in self.KINDS:
                self.high[kind].append(False)
            return events

        commands = {'update': update, 'capture': capture}
        for kind in self.KINDS:
            high = self.high[kind]
            seen = high[-ACKNOWLEDGE_EDGES]
            if commands[kind] and not self.busy(kind):
                events[kind] = True
                high.append(True)
            elif high[-1] and seen:
                if kind == 'capture':
                    events['answer'] = True
                high.append(False)
            else:
                high.append(high[-1])
            if all(high[-WITHDRAW_CYCLES:]):
                raise RuntimeError(f'{kind} request without acknowledge')

        if events.get('update'):
            self.shadow = before
            events['update'] = before
        if events.get('answer'):
            self.shift_register = snapshot
        elif shift:
            self.shift_register = ((data & 1) << (RING_WORD_BITS - 1)) | (before >> 1)
        return events

    @property
    def ring_out(self):
        return self.shift_register & 1


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

class Slice:
    def __init__(self, phase_frac_bits=8, release='1.0', slices=SLICES):
        if not 6 <= phase_frac_bits <= 10:
            raise ValueError('phase_frac_bits must be 6 to 10')
        if release not in RELEASES:
            raise ValueError(f'release must be one of {", ".join(RELEASES)}')
        check_slices(slices)
        self.phase_frac_bits = phase_frac_bits
        self.release = release
        self.slices = slices
        self.cycle = 0
        self.reset_inputs = [0, 0]
        self.reset_before = True
        self.input_word = 0
        self.input_valid = False
        self.sent_words = {}
        self._clear_core()
        self.outputs = self._outputs(0, 0, 0, 0)
        self.outputs.update(sram_enable=0, sram_write=0)
        self.outputs.update(error_counted=False, block_index=-1, block_offset=-1,
                            status_set=0)

    def _clear_core(self):
        self.pending = Config(slices=self.slices)
        self.pending_written = False
        self.active = Config(slices=self.slices)
        self.estimate = 0
        self.integrator = 0
        self.estimate_next = 0
        self.integrator_next = 0
        self.ramp = None
        self.phases = [0] * LANES
        self.input_valid = False
        self.scheduled = {}
        self.block_index = -1
        self.block_start = None
        self.block_length = None
        self.block_sum = 0
        self.next_block_start = None
        self.fill_origin = None
        self.schedule_origin = None
        self.limit_seen = False
        self.hold_seen = False
        self.ramp_seen = False
        self.status_event = 0
        self.capture_taken = False

    def _schedule(self, cycle, kind, value):
        self.scheduled.setdefault(cycle, {})[kind] = value

    # ------------------------------------------------------------------------
    # Ring effects
    # ------------------------------------------------------------------------

    def load_pending(self, word):
        """The core takes an update word into its pending copy before the next step."""
        self.pending = Config(word, self.slices)
        self.pending_written = True

    def capture_word(self):
        """Snapshot of the current cycle, with the fields of the configuration in force."""
        config = self.active
        word = to_unsigned(self.estimate, 32)
        word |= config.delay_clamped << 32
        word |= config.length_code << 41
        word |= config.freeze << 43
        word |= config.slice_clamped << 44
        word |= self.status_view() << LIMIT_BIT
        word |= int(self.pending_written) << 62
        word |= 1 << 63
        return word

    def status_view(self):
        """Status bits that a snapshot takes in the current cycle, with its events."""
        return self.status_held() | self.status_event

    def status_held(self):
        """Status bits held from earlier cycles, without the events of this one."""
        return int(self.limit_seen) | int(self.hold_seen) << 1 | int(self.ramp_seen) << 2

    def ramp_cut(self, cycle):
        """A ramp starting in cycle would cut the running one short.

        The running ramp has steps to go from its first cycle to the one
        before its last, which is when the phase logic sees it running and
        not finishing.
        """
        if self.ramp is None:
            return False
        return 0 <= cycle - self.ramp.start <= self.ramp.length - 2

    def take_capture(self):
        """The core answers a capture in the current cycle.

        The snapshot loads at the end of the cycle with the word returned,
        which holds the events of this cycle, and both bits clear at that
        edge.
        """
        word = self.capture_word()
        self.capture_taken = True
        return word

    @staticmethod
    def stale_word():
        return 0

    # ------------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------------

    def step(self, inp):
        """Take the inputs of cycle n and return the outputs of cycle n + 1.

        Inputs left out are low, except rst_n, which is high.
        Register views (estimate, integrator, lane phases, core_reset) are
        their values in cycle n + 1. The keys error_counted, block_index and
        block_offset describe the error input of cycle n. status_set holds
        the status events raised in cycle n + 1 (bit 0 estimate limit, bit 1
        integrator hold, bit 2 ramp cut short), and status the bits that a
        capture taken in that cycle reports.
        """
        for key in inp:
            if key not in INPUT_KEYS:
                raise KeyError(key)
        values = dict(INPUT_KEYS)
        values.update(inp)

        n = self.cycle
        in_reset = self.reset_inputs[0] == 0
        counted = False

        if in_reset:
            self._clear_core()
        else:
            if self.reset_before:
                self.fill_origin = n
                self.next_block_start = n
                self.schedule_origin = n

            # sample in the input register
            if self.input_valid:
                word = resample(self.input_word, values['west_in_data'],
                                values['east_in_data'], self.phases,
                                self.phase_frac_bits)
                self._schedule(n + SAMPLE_LATENCY - 1, 'sample', word)

            # block boundary
            if n == self.next_block_start:
                self.block_index += 1
                self.block_start = n
                self.block_length = self.active.block_length
                self.block_sum = 0
                self.next_block_start = n + self.block_length

            # decision error
            if values['err_in_valid']:
                delay = self.active.delay_clamped
                if n - delay >= self.fill_origin + FILL_GUARD:
                    stored = self.sent_words.get(n - delay, 0)
                    self.block_sum += cycle_term(stored, values['err_in_data'])
                    counted = True

            if n == self.next_block_start - 1:
                psum = partial_sum(self.block_sum, self.block_length)
                self._schedule(n + PSUM_LATENCY, 'psum', psum)

            # combined sum
            if values['csum_in_valid']:
                self._combined_sum(n, to_signed(values['csum_in_data'], 32),
                                   values['csum_in_commit'])

        block_index = -1 if in_reset else self.block_index
        block_offset = -1 if in_reset else n - self.block_start

        # input register
        self.input_word = values['smp_in_data'] & ((1 << 128) - 1)
        self.input_valid = bool(values['smp_in_valid']) and not in_reset
        west, east = edge_words(self.input_word)

        # next cycle
        self.reset_before = in_reset
        self.reset_inputs = [self.reset_inputs[1], 1 if values['rst_n'] else 0]
        self.cycle = n + 1
        events = self.scheduled.pop(n + 1, {})

        if 'state' in events:
            self.estimate, self.integrator = events['state']

        # status bits take the events of cycle n unless a snapshot took them
        if self.capture_taken:
            self.limit_seen = False
            self.hold_seen = False
            self.ramp_seen = False
            self.capture_taken = False
        else:
            self.limit_seen |= bool(self.status_event & 1)
            self.hold_seen |= bool(self.status_event & 2)
            self.ramp_seen |= bool(self.status_event & 4)
        limit, hold = events.get('status', (False, False))
        self.status_event = int(limit) | int(hold) << 1
        if 'ramp' in events:
            self.ramp = events['ramp']
        if 'start' in events and self.ramp_cut(n + 1):
            self.status_event |= 4
        if self.ramp is not None:
            self.phases = self.ramp.phases(n + 1)

        sample_word = events.get('sample')
        sample_valid = sample_word is not None
        self.sent_words[n + 1] = sample_word or 0
        self.sent_words.pop(n + 1 - HISTORY_DEPTH, None)

        psum = events.get('psum')
        self.outputs = self._outputs(sample_word or 0, sample_valid, west, east,
                                     psum)
        self.outputs.update(self._sram_pins(n + 1, in_reset))
        self.outputs['error_counted'] = counted
        self.outputs['block_index'] = block_index
        self.outputs['block_offset'] = block_offset
        self.outputs['status_set'] = self.status_event
        return dict(self.outputs)

    def _combined_sum(self, n, combined_sum, commit):
        if commit:
            new = copy.copy(self.pending)
            if new.delay_clamped != self.active.delay_clamped:
                self.fill_origin = n + 2
            self.active = new

        config = self.active
        if config.freeze:
            return

        begin = self.estimate_next
        end, integrator, hold = recursion_update(begin, self.integrator_next,
                                                 combined_sum, config)
        self.estimate_next = end
        self.integrator_next = integrator
        self._schedule(n + STATE_LATENCY, 'state', (end, integrator))
        if self.release in STATUS_RELEASES:
            limit = end in (PHASE_MAX, PHASE_MIN)
            self._schedule(n + STATUS_LATENCY, 'status', (limit, hold))

        # The ramp start is seen one cycle before ramp cycle 0
        if self.release in RAMP_RELEASES:
            self._schedule(n + RAMP_LATENCY - 1, 'start', True)

        ramp = Ramp(n + RAMP_LATENCY, begin, end, self.block_length,
                    config.slice_clamped, self.slices)
        self._schedule(n + RAMP_LATENCY, 'ramp', ramp)

    def _sram_pins(self, cycle, reset_before):
        """Chip and write enable of the four SRAMs in a cycle.

        The SRAMs are idle in every cycle that follows a cycle in reset, T0
        included, and accessed in every other cycle, valid words or not: a
        write in odd cycles after T0 and a read in even ones.
        """
        if reset_before:
            return {'sram_enable': 0, 'sram_write': 0}
        return {'sram_enable': 1, 'sram_write': (cycle - self.schedule_origin) % 2}

    def _outputs(self, sample_word, sample_valid, west, east, psum=None):
        return {
            'smp_out_data': sample_word if sample_valid else 0,
            'smp_out_valid': int(bool(sample_valid)),
            'west_out_data': west,
            'east_out_data': east,
            'psum_out_data': 0 if psum is None else to_unsigned(psum, 24),
            'psum_out_valid': int(psum is not None),
            'lane_phase': [phase_register(phase, self.phase_frac_bits)
                           for phase in self.phases],
            'lane_phase_full': list(self.phases),
            'estimate': self.estimate,
            'integrator': self.integrator,
            'status': self.status_view(),
            'core_reset': self.reset_inputs[0] == 0,
        }
