#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Run files of the slice testbench
# ----------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.jc_model import (ACKNOWLEDGE_EDGES, DELAY_MIN, HOLD_BIT, LIMIT_BIT,  # noqa: E402
                            PHASE_MAX, PHASE_MIN, RAMP_BIT, RAMP_RELEASES, SLICES, WITHDRAW_CYCLES,
                            RingSide, Slice, PSUM_LATENCY, edge_words, lagrange_terms, pack_errors,
                            pack_samples, partial_sum, phase_fields, round_half_away, to_signed,
                            to_unsigned, unpack_samples, update_word)

CASE_DIR = os.path.join(ROOT, 'tests', 'cases')
RELEASE_CASE_DIR = {'1.0': CASE_DIR, '1.1': os.path.join(ROOT, 'eco', 'cases'),
                    '1.4': os.path.join(ROOT, 'eco2', 'cases'),
                    '1.6': os.path.join(ROOT, 'eco3', 'cases')}
RELEASE_DESIGN = {'1.0': 'design.json', '1.1': 'eco/parakou_jc_eco1.json',
                  '1.4': 'eco2/parakou_jc_eco2.json', '1.6': 'compact/parakou_jc_compact.json'}

# Each release's bench reads its own folder first and then those of the
# releases before it, so it gets a run file only where the content differs.
RELEASE_BEFORE = {'1.1': '1.0', '1.4': '1.1', '1.6': '1.4'}

# A speed grade carries the function of one release on a receive path of
# its own slice count, with its own core period.
GRADES = {
    '1g26': {'release': '1.1', 'slices': 25, 'design': 'grade/parakou_jc_1g26.json',
             'out': 'grade/cases'},
}

# The interpolator width is read from the top's parameter, so that the runs
# always match the design as built.
def design_phase_bits():
    with open(os.path.join(ROOT, 'rtl', 'parakou_jc.sv')) as source:
        found = re.search(r'parameter\s+int\s+PHASE_FRAC_BITS\s*=\s*(\d+)', source.read())
    if not found:
        raise SystemExit('PHASE_FRAC_BITS not found in rtl/parakou_jc.sv')
    return int(found.group(1))


PHASE_FRAC_BITS = design_phase_bits()


# The core period is the first clock of the level's design file, which is
# the period that sign-off gives the testbench.
def design_period_ns(design):
    with open(os.path.join(ROOT, design)) as source:
        return float(json.load(source)['clocks'][0]['period_ns'])


# A grade writes exactly the runs that its design file names.
def design_runs(design):
    with open(os.path.join(ROOT, design)) as source:
        plusargs = json.load(source)['bench']['plusargs']
    names = []
    for entry in plusargs:
        tests = re.search(r'\+test=(\S+)', entry).group(1)
        names.extend(name.rsplit('/', 1)[-1] for name in tests.split('+'))
    return names

# ----------------------------------------------------------------------------
# File layout, shared with the testbench
# ----------------------------------------------------------------------------

FILE_MAGIC = 0x4A435442
ROW_DIGITS = 150
MAX_ROWS = 65536

FLAG_WORKLOAD = 1
FLAG_LATENCY = 2
FLAG_RAMP_TAKES = 4

OP_RESET = 1 << 0
OP_CAPTURE = 1 << 1
OP_SHIFT = 1 << 2
OP_UPDATE = 1 << 3
OP_UPDATE_ON_LAST = 1 << 4
OP_REPEAT_UPDATE = 1 << 5
OP_CAPTURE_WITH_UPDATE = 1 << 6
OP_CAPTURE_AT_ONCE = 1 << 7

# A script op gives its ring edges one by one, with ring_out after each.
OP_KIND_SCRIPT = 1
SCRIPT_STEP_BITS = 6
SCRIPT_MAX_STEPS = 61

# A status op captures while combined sums arrive in every cycle. The bench
# finds the class of take cycles from the captured estimate, and each class
# gives the status bits reported and those left for the next capture.
OP_KIND_STATUS = 2
STATUS_CLASS_BITS = 72
STATUS_MAX_CLASSES = 5
STATUS_MASK = 1 << LIMIT_BIT | 1 << HOLD_BIT | 1 << RAMP_BIT

# Bit 51 of each class takes four bits of the op's unused expected word:
# reported, left, first event in the take cycle, and event in the next cycle.
RAMP_CLASS_LOW = 400
RAMP_CLASS_BITS = 4

# A commit op is a status op whose window holds one commit. Each of its
# classes gives bits 51 to 49 reported and left, and where its takes lie
# against the commit: 0 before it, 1 in its cycle, 2 in the cycle after and
# 3 later. The op's expected word holds the upper half of the answer before
# the commit in bits 63:32 and after it in bits 31:0.
OP_KIND_COMMIT = 3
COMMIT_LATER = 3

# ----------------------------------------------------------------------------
# Timing assumptions of the testbench
# ----------------------------------------------------------------------------

RING_PERIOD_NS = 10.0
RING_WAIT = 8
STATUS_RING_STEPS = 1 + RING_WAIT + 64
COMMIT_WAIT = 4
CHECK_FROM = 10
INITIAL_RING_RESET = 4
RESET_WORD = update_word()
SUM_DEPTH = 8
EXPECTED_LATENCY = {'sample': 9, 'error': 7, 'sum': 7}
BOUND = {'sample': 12, 'error': 10, 'sum': 8}

# rst_n low in cycle n puts the core in reset in n + 2, so its registers
# clear at edge n + 3. A reset placed between two ring edges keeps this many
# core cycles clear of each.
RESET_CLEAR = 3
RESET_MARGIN = 2

MASK32 = (1 << 32) - 1


def saturate(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def phase_word(samples):
    """Phase in samples as a 32-bit word value."""
    return int(round(samples * (1 << 30)))


def ring_trace(word, script, answer, edge, keep_shift=False):
    """Ring_out after each edge of a script and its final word, the answer loaded at edge."""
    outs = []
    for index, command in enumerate(script):
        shift = command.get('shift', False) and (index != edge or keep_shift)
        if index == edge:
            word = answer
        if shift:
            word = (command.get('data', 0) & 1) << 63 | word >> 1
        outs.append(word & 1)
    return outs, word


# ----------------------------------------------------------------------------
# Stimulus sources
# ----------------------------------------------------------------------------

def random_samples(rng, valid=1.0):
    def source(cycle):
        return (rng.getrandbits(128), rng.getrandbits(96), rng.getrandbits(96),
                int(rng.random() < valid))
    return source


def extreme_value(rng):
    pick = rng.random()
    if pick < 0.3:
        return 127
    if pick < 0.6:
        return -128
    if pick < 0.7:
        return rng.choice((126, -127, 1, -1, 0))
    return rng.randint(-128, 127)


def extreme_word(rng, count):
    return pack_samples([[(extreme_value(rng), extreme_value(rng)) for _ in range(count)]
                         for _ in range(2)])


def extreme_samples(rng, valid=1.0):
    def source(cycle):
        return (extreme_word(rng, 4), extreme_word(rng, 3), extreme_word(rng, 3),
                int(rng.random() < valid))
    return source


def random_errors(rng, valid=1.0, magnitude=512):
    def source(cycle):
        errors = [[(rng.randint(-magnitude, magnitude - 1), rng.randint(-magnitude, magnitude - 1))
                   for _ in range(2)] for _ in range(2)]
        return pack_errors(errors), int(rng.random() < valid)
    return source


def no_sums(rng):
    def source(cycle):
        return rng.getrandbits(32), 0
    return source


class LoopTop:
    """The DSP top closing the loop: one combined sum per partial sum."""

    def __init__(self, case, scale=None, delay=4, noise=1 << 16):
        self.case = case
        self.scale = case.slices if scale is None else scale
        self.delay = delay
        self.noise = noise

    def __call__(self, cycle):
        case = self.case
        index = cycle - self.delay - 1
        if index >= 0 and case.outputs[index]['psum_out_valid'] and not case.is_quiet(cycle):
            psum = to_signed(case.outputs[index]['psum_out_data'], 24)
            value = psum * self.scale + case.rng.randint(-self.noise, self.noise)
            return to_unsigned(saturate(value, 32), 32), 1
        return case.rng.getrandbits(32), 0


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

class Case:
    release = '1.0'
    slices = SLICES
    period_ns = design_period_ns(RELEASE_DESIGN['1.0'])
    command = 'tests/gen_cases.py'

    def __init__(self, name, seed, flags=0, title=''):
        self.name = name
        self.title = title
        self.flags = flags
        self.rng = random.Random(seed)
        self.release = type(self).release
        self.slices = type(self).slices
        self.period_ns = type(self).period_ns
        self.command = type(self).command
        self.ring_cycles = RING_PERIOD_NS / self.period_ns
        self.model = Slice(phase_frac_bits=PHASE_FRAC_BITS, release=self.release,
                           slices=self.slices)
        self.rows = []
        self.outputs = []
        self.inputs = []
        self.ops = []
        self.events = {}
        self.watches = []
        self.status_watches = []
        self.quiet = []
        self.ring_word = RESET_WORD
        self.ring_exact = True
        self.ring_free = math.ceil((INITIAL_RING_RESET + 2) * self.ring_cycles)
        self.commit_ready = 0
        self.commit_wanted = False
        self.samples = random_samples(self.rng)
        self.errors = random_errors(self.rng)
        self.sums = no_sums(self.rng)
        self.stray_commit = 0.0
        self.stats = {'counted': 0, 'csum': 0, 'commit': 0, 'psum_nonzero': 0}

    @property
    def cycle(self):
        return len(self.rows)

    def is_quiet(self, cycle):
        return any(first <= cycle <= last for first, last in self.quiet)

    # ------------------------------------------------------------------------
    # Core cycles
    # ------------------------------------------------------------------------

    def step(self, rst_n=1, early_commit=False, **override):
        cycle = self.cycle
        for event in self.events.pop(cycle, []):
            event()
        # The model answers each capture in the last cycle that the bench
        # allows for it. No sum falls in the window, so an earlier answer
        # gives the same word and leaves the same status bits.
        for watch in self.watches:
            if watch['first'] <= cycle <= watch['last']:
                watch['values'].append(self.model.capture_word())
                if cycle == watch['last']:
                    self.model.take_capture()
        status = [watch for watch in self.status_watches
                  if watch['first'] <= cycle <= watch['last']]
        for watch in status:
            watch['words'].append(self.model.capture_word())
            watch['raised'].append(self.outputs[-1]['status_set'])
            watch['held'].append(self.model.status_held())
            if cycle == watch['last']:
                self.model.take_capture()

        smp, west, east, smp_valid = self.samples(cycle)
        err, err_valid = self.errors(cycle)
        if 'csum_in_valid' in override:
            csum, csum_valid = 0, 0
        else:
            csum, csum_valid = self.sums(cycle)
        commit = 0
        if csum_valid and self.commit_wanted and cycle >= self.commit_ready:
            commit = 1
            self.commit_wanted = False
        elif not csum_valid and self.rng.random() < self.stray_commit:
            commit = 1
        inputs = {
            'rst_n': rst_n,
            'smp_in_data': smp,
            'smp_in_valid': smp_valid,
            'west_in_data': west,
            'east_in_data': east,
            'err_in_data': err,
            'err_in_valid': err_valid,
            'csum_in_data': csum,
            'csum_in_valid': csum_valid,
            'csum_in_commit': commit,
        }
        inputs.update(override)
        if inputs['csum_in_valid'] and inputs['csum_in_commit'] and rst_n:
            self.stats['commit'] += 1
            if cycle < self.commit_ready and not early_commit:
                raise RuntimeError(f'{self.name}: commit in cycle {cycle} before the update '
                                   f'is complete ({self.commit_ready})')
        if inputs['csum_in_valid'] and self.is_quiet(cycle):
            raise RuntimeError(f'{self.name}: combined sum in cycle {cycle} inside a capture')

        out = self.model.step(dict(inputs))
        for watch in status:
            watch['set'].append(out['status_set'])
        west_expect, east_expect = edge_words(inputs['smp_in_data'])
        if out['west_out_data'] != west_expect or out['east_out_data'] != east_expect:
            raise RuntimeError(f'{self.name}: edge words of the model disagree in cycle {cycle}')

        self.inputs.append(inputs)
        self.outputs.append(out)
        self.rows.append(self.row(inputs, out, cycle >= CHECK_FROM))
        if out.get('error_counted'):
            self.stats['counted'] += 1
        if out['psum_out_valid'] and out['psum_out_data']:
            self.stats['psum_nonzero'] += 1
        if inputs['csum_in_valid'] and not out['core_reset']:
            self.stats['csum'] += 1
        return out

    @staticmethod
    def row(inputs, out, check):
        control = (inputs['rst_n'] & 1) | (inputs['smp_in_valid'] & 1) << 1 \
            | (inputs['err_in_valid'] & 1) << 2 | (inputs['csum_in_valid'] & 1) << 3 \
            | (inputs['csum_in_commit'] & 1) << 4 | int(check) << 5
        expect = out['smp_out_valid'] | out['psum_out_valid'] << 1 \
            | out['sram_enable'] << 2 | out['sram_write'] << 3
        value = control << 592
        value |= inputs['smp_in_data'] << 464
        value |= inputs['west_in_data'] << 368
        value |= inputs['east_in_data'] << 272
        value |= inputs['err_in_data'] << 192
        value |= inputs['csum_in_data'] << 160
        value |= expect << 152
        value |= out['smp_out_data'] << 24
        value |= out['psum_out_data']
        return value

    def advance(self, count, **override):
        for _ in range(count):
            self.step(**override)

    def advance_to(self, cycle, **override):
        while self.cycle < cycle:
            self.step(**override)

    def reset(self, count, **override):
        """Hold rst_n low for count cycles and return T0."""
        self.advance(count, rst_n=0, **override)
        self.commit_ready = 1 << 31
        self.commit_wanted = False
        return self.cycle + 2

    def combined_sum(self, value, commit=0, **override):
        return self.step(csum_in_data=to_unsigned(value, 32), csum_in_valid=1,
                         csum_in_commit=commit, **override)

    def want_commit(self):
        self.commit_wanted = True

    # ------------------------------------------------------------------------
    # Ring operations
    # ------------------------------------------------------------------------

    def ring(self, start=None, reset=0, capture=None, shift=None, bits=64, update=False,
             on_last=False, repeat=False, capture_at_update=False, refused=False,
             at_once=False):
        """Schedule one ring operation and return the cycle by which it is complete.

        capture is None, 'fresh' or 'stale'. A refused update is given while
        the core is in reset and must change nothing. A capture at once is
        refused while the ring already sees the core in reset, and the shift
        follows it without the wait.
        """
        if start is None:
            start = max(self.cycle, self.ring_free)
            if capture == 'fresh':
                start = max(start, self.cycle + 6)
        if start < self.cycle or start < self.ring_free:
            raise RuntimeError(f'{self.name}: ring operation at {start} overlaps')
        if capture_at_update and (not update or on_last or repeat or capture is None):
            raise RuntimeError(f'{self.name}: unsupported combination')

        flags = 0
        steps = 0
        commands = []
        if reset:
            flags |= OP_RESET
            steps += reset
            self.ring_word = RESET_WORD
            self.ring_exact = True
        if at_once and capture != 'stale':
            raise RuntimeError(f'{self.name}: only a refused capture is answered at once')
        if capture and not capture_at_update:
            flags |= OP_CAPTURE_AT_ONCE if at_once else OP_CAPTURE
            commands.append(('capture', steps))
            steps += 1 if at_once else 1 + RING_WAIT
            self.ring_word = (1 << 63) if capture == 'fresh' else 0
            self.ring_exact = False
        shadow = self.ring_word
        if shift is not None:
            flags |= OP_SHIFT
            if bits < 64:
                mask = (1 << bits) - 1
                self.ring_word = (self.ring_word >> bits) | ((shift & mask) << (64 - bits))
            else:
                self.ring_word = shift
            if on_last:
                mask = (1 << (bits - 1)) - 1
                shadow = (shadow >> (bits - 1)) | ((shift & mask) << (65 - bits))
            else:
                shadow = self.ring_word
                self.ring_exact = True
            steps += bits
        if update:
            flags |= OP_UPDATE
            if on_last:
                flags |= OP_UPDATE_ON_LAST
                commands.append(('update', steps - 1))
                steps += RING_WAIT
            else:
                commands.append(('update', steps))
                steps += 1 + RING_WAIT
            if capture_at_update:
                flags |= OP_CAPTURE_WITH_UPDATE
                commands.append(('capture', commands[-1][1]))
            if repeat:
                flags |= OP_REPEAT_UPDATE
                self.ring_word = (1 << 63) | (self.ring_word >> 1)
            if not refused and not self.ring_exact and not on_last:
                raise RuntimeError(f'{self.name}: update of an unknown shift register')

            # The shadow takes the shift register before the answer loads it
            if capture_at_update:
                self.ring_word = 1 << 63
                self.ring_exact = False

        deadline = start + math.ceil((steps + 1) * self.ring_cycles) + COMMIT_WAIT + 3
        op = {'flags': flags, 'start': start, 'deadline': deadline, 'word': shift or 0,
              'expect': 0, 'reset': reset, 'bits': bits % 64, 'commands': commands,
              'capture': capture, 'refused': refused, 'at_once': at_once}
        self.ops.append(op)
        self.ring_free = deadline + 1

        for kind, index in commands:
            first = max(self.cycle, start + math.floor(index * self.ring_cycles) - 2)
            last = start + math.ceil((index + 2) * self.ring_cycles) + 12
            op.setdefault('windows', []).append((kind, first, last))
            if kind == 'capture' and capture == 'fresh':
                self.watches.append({'op': op, 'first': first, 'last': last, 'values': []})
                self.quiet.append((first - 4, last))
            if kind == 'capture' and capture == 'stale':
                op['expect'] = Slice.stale_word()
            if kind == 'update' and not refused:
                self.events.setdefault(deadline, []).append(
                    lambda word=shadow: self.model.load_pending(word))
                self.commit_ready = deadline
        return deadline

    def script(self, commands, start=None):
        """Schedule ring edges one by one and return the cycle by which they are done.

        Each command holds the arguments of RingSide.edge. The shift register
        must be known and the core out of reset, and the captured words are
        filled in by finish().
        """
        if start is None:
            start = max(self.cycle, self.ring_free)
        if start < self.cycle or start < self.ring_free:
            raise RuntimeError(f'{self.name}: script at {start} overlaps')
        if not self.ring_exact:
            raise RuntimeError(f'{self.name}: script on an unknown shift register')
        if len(commands) > SCRIPT_MAX_STEPS:
            raise RuntimeError(f'{self.name}: script of {len(commands)} edges')

        # The ring's decisions do not depend on the captured word, so a trial
        # run gives them now, and a second one tells whether the final word does.
        trial = RingSide(self.ring_word)
        events = [trial.edge(**command) for command in commands]
        other = RingSide(self.ring_word)
        for command in commands:
            other.edge(snapshot=(1 << 64) - 1, **command)

        deadline = start + math.ceil((len(commands) + 1) * self.ring_cycles) + COMMIT_WAIT + 3
        op = {'flags': 0, 'kind': OP_KIND_SCRIPT, 'start': start, 'deadline': deadline,
              'word': 0, 'expect': 0, 'reset': 0, 'bits': 0, 'capture': None,
              'refused': False, 'at_once': False, 'script': list(commands),
              'first_word': self.ring_word, 'takes': []}
        self.ops.append(op)
        self.ring_free = deadline + 1

        for index, event in enumerate(events):
            if 'capture' in event:
                first = max(self.cycle, start + math.floor(index * self.ring_cycles) - 2)
                last = start + math.ceil((index + 2) * self.ring_cycles) + 12
                watch = {'op': op, 'first': first, 'last': last, 'values': []}
                op['takes'].append((index, watch))
                op.setdefault('windows', []).append(('capture', first, last))
                self.watches.append(watch)
                self.quiet.append((first - 4, last))
            if 'update' in event:
                first = max(self.cycle, start + math.floor(index * self.ring_cycles) - 2)
                op.setdefault('windows', []).append(('update', first, deadline))
        updates = [event['update'] for event in events if 'update' in event]
        if updates:
            self.events.setdefault(deadline, []).append(
                lambda word=updates[-1]: self.model.load_pending(word))
            self.commit_ready = deadline
        self.ring_exact = trial.shift_register == other.shift_register
        self.ring_word = trial.shift_register
        return deadline

    def edge_span(self, start, index):
        """Earliest and latest core time of ring edge index of an op planned at start.

        The bench begins an op at the first ring_clk falling edge after the
        cycle count reaches start, and each command is sampled half a ring
        period later. Times count core cycles from edge 0.
        """
        return (start + (index + 0.5) * self.ring_cycles,
                start + (index + 1.5) * self.ring_cycles)

    def reset_after_answer(self, op, edge, count=None):
        """Hold rst_n low once the answer to the capture at script edge edge has loaded.

        At every ring phase the core clears after the last ring edge that can
        load the answer and before the first at which the handshake is free
        again, so the answer is the snapshot taken before the reset. A count
        of None holds the reset until the script has ended. Returns T0.
        """
        take = next(watch for index, watch in op['takes'] if index == edge)
        _, loaded = self.edge_span(op['start'], edge + ACKNOWLEDGE_EDGES)
        free, _ = self.edge_span(op['start'], edge + ACKNOWLEDGE_EDGES + 2)
        low = math.ceil(loaded) + RESET_MARGIN - RESET_CLEAR
        if low + RESET_CLEAR + RESET_MARGIN > free or low <= take['last']:
            raise RuntimeError(f'{self.name}: no core reset fits after the answer at {op["start"]}')
        op['reset_from'] = low
        op['answer_edge'] = edge + ACKNOWLEDGE_EDGES
        self.advance_to(low)
        return self.reset(count or op['deadline'] + 1 - 2 - low)

    def status_capture(self, start, shift):
        """Schedule a status op at start and return its window of take cycles.

        The capture is followed by 64 shifts of shift, which carry its answer
        out. The caller drives the combined sums of the window, and finish()
        sorts the possible take cycles into classes.
        """
        if start < self.cycle + 6 or start < self.ring_free:
            raise RuntimeError(f'{self.name}: status op at {start} overlaps')
        deadline = start + math.ceil((STATUS_RING_STEPS + 1) * self.ring_cycles) + COMMIT_WAIT + 3
        first = start - 2
        last = start + math.ceil(2 * self.ring_cycles) + 12
        op = {'flags': 0, 'kind': OP_KIND_STATUS, 'start': start, 'deadline': deadline,
              'word': shift, 'expect': 0, 'reset': 0, 'bits': 0, 'capture': 'fresh',
              'refused': False, 'at_once': False, 'windows': [('capture', first, last)]}
        self.ops.append(op)
        self.ring_free = deadline + 1
        self.status_watches.append({'op': op, 'first': first, 'last': last,
                                    'words': [], 'raised': [], 'set': [], 'held': []})
        self.ring_word = shift
        self.ring_exact = True
        return first, last

    def commit_capture(self, start, shift):
        """Schedule a commit op at start and return its window of take cycles.

        The caller drives the combined sums of the window and commits in one
        of its cycles, and finish() sorts the take cycles into classes.
        """
        first, last = self.status_capture(start, shift)
        self.ops[-1]['kind'] = OP_KIND_COMMIT
        return first, last

    def sweep_spacing(self, count, shortest=None, step=1):
        """Spacing at which count ops meet the ring edge across a ring period.

        It is the shortest spacing from shortest (past one status op unless
        given) at which each op meets the ring edge less than step cycles
        earlier than the op before, and count ops span at least one ring
        period. With a step of one, no take cycle of a status op is skipped.
        """
        if shortest is None:
            shortest = math.ceil((STATUS_RING_STEPS + 1) * self.ring_cycles) + COMMIT_WAIT + 4
        for spacing in range(shortest, shortest + 100 * math.ceil(self.ring_cycles)):
            drift = spacing * self.period_ns % RING_PERIOD_NS / self.period_ns
            if self.ring_cycles <= (count - 1) * drift and drift < step:
                return spacing
        raise RuntimeError(f'{self.name}: no spacing sweeps a ring period in {count} ops')

    def resolve_status(self, watch):
        """Classes of take cycles of a status op, told apart by the estimate.

        A capture taken in cycle c reports the bits and the events of the
        model in c, and leaves to the next capture the events of cycles c + 1
        to the last of the window, in which the model takes its own.
        """
        op = watch['op']
        words = watch['words']
        if len(words) != watch['last'] - watch['first'] + 1:
            raise RuntimeError(f'{self.name}: status op at {op["start"]} not followed')
        common = {word >> 32 & ~(STATUS_MASK >> 32) for word in words}
        if len(common) != 1:
            raise RuntimeError(f'{self.name}: status op at {op["start"]} sees a commit')

        cycles = []
        for index, word in enumerate(words):
            carry = 0
            for value in watch['set'][index:-1]:
                carry |= value
            report = word >> RAMP_BIT & 1
            ramp = report | (carry >> 2 & 1) << 1 \
                | (watch['raised'][index] >> 2 & ~watch['held'][index] >> 2 & 1) << 2 \
                | int(not report and watch['set'][index] >> 2 & 1) << 3
            cycles.append({'estimate': word & MASK32, 'report': word >> LIMIT_BIT & 3,
                           'carry': carry & 3, 'exact': watch['raised'][index] & 3,
                           'ramp': ramp})
        fields = ('report', 'carry', 'exact', 'ramp')
        classes = []
        for cycle in cycles:
            key = tuple(cycle[field] for field in fields)
            if classes and tuple(classes[-1][field] for field in fields) == key:
                group = classes[-1]
                group['low'] = min(group['low'], cycle['estimate'])
                group['high'] = max(group['high'], cycle['estimate'])
            else:
                classes.append(dict(cycle, low=cycle['estimate'], high=cycle['estimate']))
        if len(classes) > STATUS_MAX_CLASSES:
            raise RuntimeError(f'{self.name}: status op at {op["start"]} has {len(classes)} classes')
        for cycle in cycles:
            match = next(group for group in classes
                         if group['low'] <= cycle['estimate'] <= group['high'])
            if (match['report'], match['carry'], match['ramp'] & 3) != \
                    (cycle['report'], cycle['carry'], cycle['ramp'] & 3):
                raise RuntimeError(f'{self.name}: status op at {op["start"]}: estimate '
                                   f'{cycle["estimate"]:08x} belongs to two classes')
        op['expect'] = common.pop() << 32
        op['classes'] = classes

    def resolve_commit(self, watch, following):
        """Classes of take cycles of a commit op, told apart by the estimate.

        A capture taken in cycle c holds the fields of the configuration in
        force in c, the new one from the cycle after the commit on. Bits that
        the status or commit op of the next capture reports in every class
        are not left to it, since they change nothing there. This keeps one class
        for the takes after a frozen commit, whose estimate no longer moves
        while bit 51 events go on for three more cycles.
        """
        op = watch['op']
        words = watch['words']
        first, last = watch['first'], watch['last']
        if len(words) != last - first + 1:
            raise RuntimeError(f'{self.name}: commit op at {op["start"]} not followed')
        commits = [cycle for cycle in range(first, last + 1)
                   if self.inputs[cycle]['csum_in_valid'] and self.inputs[cycle]['csum_in_commit']]
        if len(commits) != 1 or not first < commits[0] < last - 2:
            raise RuntimeError(f'{self.name}: commit op at {op["start"]} needs one commit inside its window')
        commit = commits[0]

        upper = [word >> 32 & ~(STATUS_MASK >> 32) for word in words]
        before = set(upper[:commit - first + 1])
        after = set(upper[commit - first + 1:])
        if len(before) != 1 or len(after) != 1 or before == after:
            raise RuntimeError(f'{self.name}: commit op at {op["start"]}: the fields do not change '
                               f'in the cycle after the commit')

        kept = 0
        if following is not None:
            kept = 7
            for word in following['words']:
                kept &= word >> LIMIT_BIT
        cycles = []
        for index, word in enumerate(words):
            cycle = first + index
            left = 0
            for value in watch['set'][index:-1]:
                left |= value
            cycles.append({'estimate': word & MASK32, 'report': word >> LIMIT_BIT & 7,
                           'left': left & ~kept & 7,
                           'position': 0 if cycle < commit else min(cycle - commit + 1, COMMIT_LATER)})
        fields = ('report', 'left', 'position')
        classes = []
        for cycle in cycles:
            key = tuple(cycle[field] for field in fields)
            if classes and tuple(classes[-1][field] for field in fields) == key:
                group = classes[-1]
                group['low'] = min(group['low'], cycle['estimate'])
                group['high'] = max(group['high'], cycle['estimate'])
            else:
                classes.append(dict(cycle, low=cycle['estimate'], high=cycle['estimate']))
        if len(classes) > STATUS_MAX_CLASSES:
            raise RuntimeError(f'{self.name}: commit op at {op["start"]} has {len(classes)} classes')
        for cycle in cycles:
            match = next(group for group in classes
                         if group['low'] <= cycle['estimate'] <= group['high'])
            if tuple(match[field] for field in fields) != tuple(cycle[field] for field in fields):
                raise RuntimeError(f'{self.name}: commit op at {op["start"]}: estimate '
                                   f'{cycle["estimate"]:08x} belongs to two classes')
        op['expect'] = before.pop() << 32 | after.pop()
        op['classes'] = classes
        op['commit'] = commit

    def next_status_watch(self, op):
        """Watch of the status or commit op that takes the next capture after op, if any."""
        for later in self.ops[self.ops.index(op) + 1:]:
            if later.get('kind') in (OP_KIND_STATUS, OP_KIND_COMMIT):
                return next(watch for watch in self.status_watches if watch['op'] is later)
            if later['capture'] == 'fresh' or later.get('takes'):
                return None
        return None

    def resolve_script(self, op):
        """Ring_out after each edge of a script and its final word."""
        ring = RingSide(op['first_word'])
        takes = [(index, watch['value']) for index, watch in op['takes']]
        outs = []
        for index, command in enumerate(op['script']):
            earlier = [value for take, value in takes if take < index]
            ring.edge(snapshot=earlier[-1] if earlier else 0, **command)
            outs.append(ring.ring_out)
        op['outs'] = outs
        op['expect'] = ring.shift_register

        # A script that pins its answer edge must show it: the answer one
        # edge early or late, a shift kept at that edge, or a withdrawn
        # request must each leave other ring_out or another final word.
        edge = op.get('answer_edge')
        if edge is not None:
            answer = next(value for index, value in takes if index == edge - ACKNOWLEDGE_EDGES)
            planned = (outs, ring.shift_register)
            if ring_trace(op['first_word'], op['script'], answer, edge) != planned:
                raise RuntimeError(f'{self.name}: script at {op["start"]} loads no answer at edge {edge}')
            others = [ring_trace(op['first_word'], op['script'], answer, edge - 1),
                      ring_trace(op['first_word'], op['script'], answer, edge + 1),
                      ring_trace(op['first_word'], op['script'], answer, edge, keep_shift=True),
                      ring_trace(op['first_word'], op['script'], Slice.stale_word(),
                                 edge - ACKNOWLEDGE_EDGES + WITHDRAW_CYCLES)]
            if planned in others:
                raise RuntimeError(f'{self.name}: script at {op["start"]} cannot show its answer edge')

    # ------------------------------------------------------------------------
    # Checks of the run itself
    # ------------------------------------------------------------------------

    def finish(self):
        if self.events:
            raise RuntimeError(f'{self.name}: ring effects after the last cycle')
        for watch in self.watches:
            values = set(watch['values'])
            if len(watch['values']) != watch['last'] - watch['first'] + 1 or len(values) != 1:
                raise RuntimeError(f'{self.name}: capture at {watch["first"]} is not stable')
            watch['value'] = values.pop()
            watch['op']['expect'] = watch['value']
            if watch['op']['flags'] & OP_CAPTURE_WITH_UPDATE and not watch['op']['expect'] >> 62 & 1:
                raise RuntimeError(f'{self.name}: capture with update needs a written pending copy')
        for op in self.ops:
            if op.get('kind') == OP_KIND_SCRIPT:
                self.resolve_script(op)
        for watch in self.status_watches:
            if watch['op']['kind'] == OP_KIND_COMMIT:
                self.resolve_commit(watch, self.next_status_watch(watch['op']))
            else:
                self.resolve_status(watch)

        # The bench carries the bits left by a status op only to the next
        # status op, so any other capture must follow a status op that leaves none.
        open_chain = False
        for op in self.ops:
            if op.get('kind') == OP_KIND_STATUS:
                open_chain = any(group['carry'] or group['ramp'] & 2 for group in op['classes'])
            elif op.get('kind') == OP_KIND_COMMIT:
                open_chain = any(group['left'] for group in op['classes'])
            elif open_chain and (op['capture'] == 'fresh' or op.get('takes')):
                raise RuntimeError(f'{self.name}: capture at {op["start"]} after a status op '
                                   f'that leaves bits')
        for op in self.ops:
            if op['deadline'] > self.cycle:
                raise RuntimeError(f'{self.name}: ring operation runs past the end')
            for kind, first, last in op.get('windows', []):
                lead = 50 if op['at_once'] else 0
                in_reset = [self.inputs[c]['rst_n'] == 0
                            for c in range(first - 2 - lead, last - 2)]
                if op['refused'] or op['capture'] == 'stale':
                    if not all(in_reset):
                        raise RuntimeError(f'{self.name}: {kind} at {first} must meet a core reset')
                else:
                    end = min(self.cycle, op['deadline'] + 1, op.get('reset_from', self.cycle))
                    guard = range(max(0, first - 60), end)
                    if any(self.inputs[c]['rst_n'] == 0 for c in guard):
                        raise RuntimeError(f'{self.name}: {kind} at {first} meets a core reset')
        if len(self.rows) + len(self.ops) + 1 > MAX_ROWS:
            raise RuntimeError(f'{self.name}: {len(self.rows) + len(self.ops) + 1} rows, '
                               f'the testbench takes {MAX_ROWS}')
        if self.flags & FLAG_WORKLOAD:
            self.check_throughput()
        if self.flags & FLAG_LATENCY:
            self.check_latency()

    def check_throughput(self):
        valid = [c + 1 for c, out in enumerate(self.outputs) if out['smp_out_valid']]
        rate = 8.0 * len(valid) / (valid[-1] - valid[0] + 1)
        if rate != 8.0:
            raise RuntimeError(f'{self.name}: throughput {rate}')
        self.stats['samples_per_cycle'] = rate

    def latencies(self):
        """The measurement of the testbench, on the model's outputs."""
        sample_in = next(c for c, i in enumerate(self.inputs) if i['smp_in_valid'])
        sample_out = next(c + 1 for c, o in enumerate(self.outputs)
                          if o['smp_out_valid'] and c + 1 > sample_in)
        error_in = max(c for c, i in enumerate(self.inputs) if i['err_in_valid'])
        psum_out = next(c + 1 for c, o in enumerate(self.outputs)
                        if o['psum_out_valid'] and c + 1 > error_in)
        sum_in = next(c for c, i in enumerate(self.inputs) if i['csum_in_valid'])
        moved = next(c + 1 for c in range(sum_in, len(self.outputs))
                     if self.outputs[c]['smp_out_data'] != self.outputs[c - 1]['smp_out_data'])
        return {'sample': sample_out - sample_in, 'error': psum_out - error_in,
                'sum': moved - sum_in - SUM_DEPTH}

    def check_latency(self):
        measured = self.latencies()
        for name, value in measured.items():
            if value != EXPECTED_LATENCY[name] or value > BOUND[name]:
                raise RuntimeError(f'{self.name}: {name} latency {value}')
        self.stats.update({f'{name}_latency': value for name, value in measured.items()})

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def content(self):
        """The header row, the ring operations and the rows, one line each."""
        header = FILE_MAGIC << 568 | len(self.rows) << 536 | len(self.ops) << 504 \
            | self.flags << 496
        lines = [f'{header:0{ROW_DIGITS}x}']
        for op in self.ops:
            value = op['flags'] << 592 | op['start'] << 560 | op['deadline'] << 528 \
                | op['word'] << 464 | op['expect'] << 400 | op['reset'] << 392 \
                | op['bits'] << 384
            if op.get('kind') == OP_KIND_STATUS:
                value |= OP_KIND_STATUS << 376 | len(op['classes']) << 368
                for index, group in enumerate(op['classes']):
                    entry = group['low'] | group['high'] << 32 | group['report'] << 64 \
                        | group['carry'] << 66 | group['exact'] << 68
                    value |= entry << (STATUS_CLASS_BITS * index)
                    value |= group['ramp'] << (RAMP_CLASS_LOW + RAMP_CLASS_BITS * index)
            if op.get('kind') == OP_KIND_COMMIT:
                value |= OP_KIND_COMMIT << 376 | len(op['classes']) << 368
                for index, group in enumerate(op['classes']):
                    entry = group['low'] | group['high'] << 32 | group['report'] << 64 \
                        | group['left'] << 67 | group['position'] << 70
                    value |= entry << (STATUS_CLASS_BITS * index)
            if op.get('kind') == OP_KIND_SCRIPT:
                value |= OP_KIND_SCRIPT << 376 | len(op['script']) << 368
                for index, (command, out) in enumerate(zip(op['script'], op['outs'])):
                    step = int(not command.get('reset', False)) | int(command.get('shift', False)) << 1 \
                        | (command.get('data', 0) & 1) << 2 | int(command.get('update', False)) << 3 \
                        | int(command.get('capture', False)) << 4 | out << 5
                    value |= step << (SCRIPT_STEP_BITS * index)
            lines.append(f'{value:0{ROW_DIGITS}x}')
        lines.extend(f'{row:0{ROW_DIGITS}x}' for row in self.rows)
        return lines

    def write(self, directory, lines=None):
        rule = '// ' + '-' * 76
        banner = [rule, f'// {self.name}.hex  Generated by {self.command}, do not edit', rule]
        path = os.path.join(directory, f'{self.name}.hex')
        with open(path, 'w') as handle:
            handle.write('\n'.join(banner + (lines or self.content())) + '\n')
        return path


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def settle_commit(case, limit=400):
    """Step until the wanted commit has been given."""
    for _ in range(limit):
        if not case.commit_wanted:
            return case.cycle - 1
        case.step()
    raise RuntimeError(f'{case.name}: commit never given')


def run_workload():
    case = Case('workload', 101, FLAG_WORKLOAD, 'sustained traffic with the loop closed')
    case.errors = random_errors(case.rng, magnitude=128)
    case.sums = LoopTop(case)
    case.reset(12)
    case.ring(shift=update_word(proportional_gain=160, proportional_shift=3, integral_gain=200,
                                integral_shift=9, length_code=1, delay=37, slice=13),
              update=True)
    case.want_commit()
    case.advance_to(2600)
    settle_commit(case)
    return case


def run_latency():
    case = Case('latency', 102, FLAG_LATENCY, 'port-to-port latencies')
    # A step between positions 3 and 4 makes lane 3 sensitive to its phase.
    window = [[(-100 if position < 4 else 100, 12 * position) for position in range(-3, 7)],
              [(90 if position < 3 else -90, 5) for position in range(-3, 7)]]
    own = pack_samples([row[3:7] for row in window])
    west = pack_samples([row[0:3] for row in window])
    east = pack_samples([row[7:10] for row in window])
    t0 = 12 + 2
    case.samples = lambda cycle: (own, west, east, int(cycle >= t0 + 20))
    burst = range(t0 + 48, t0 + 64)
    errors = random_errors(case.rng)
    case.errors = lambda cycle: (errors(cycle)[0], int(cycle in burst))
    if case.reset(12) != t0:
        raise RuntimeError('latency: reset length')
    case.ring(shift=update_word(proportional_gain=1, slice=27), update=True)
    case.advance_to(case.commit_ready)
    case.combined_sum(phase_word(1.0), commit=1)
    case.advance(60)
    return case


def run_reset_core():
    case = Case('reset_core', 103, 0, 'core reset alone in mid-traffic')
    case.sums = LoopTop(case)
    case.reset(12)
    case.ring(shift=update_word(proportional_gain=200, proportional_shift=2, integral_gain=100,
                                integral_shift=6, length_code=1, delay=21, slice=5),
              update=True)
    case.want_commit()
    case.advance_to(case.commit_ready)
    settle_commit(case)
    case.advance(250)

    # The shift register holds a word across the core reset
    case.ring(capture='fresh')
    held = update_word(proportional_gain=90, proportional_shift=1, integral_gain=30,
                       integral_shift=4, length_code=2, delay=130, slice=22)
    case.ring(shift=held)
    case.advance_to(case.ring_free + 57)

    # Six cycles of reset with every input valid, then access at T0
    t0 = case.reset(6)
    case.advance_to(t0)
    case.combined_sum(case.rng.getrandbits(31), commit=1, early_commit=True)
    case.ring(start=case.cycle, shift=update_word(proportional_gain=120, proportional_shift=2,
                                                  integral_gain=60, integral_shift=5,
                                                  length_code=0, delay=9, slice=17),
              update=True)
    case.advance_to(case.commit_ready)
    case.want_commit()
    settle_commit(case)
    case.advance(200)
    case.ring(capture='fresh')
    case.advance_to(case.ring_free + 31)

    # Shortest reset, then access at T0 and a capture of the cleared state
    t0 = case.reset(1)
    case.advance_to(t0)
    case.combined_sum(case.rng.getrandbits(31), commit=1, early_commit=True)
    case.advance(120)
    case.ring(capture='fresh')
    case.ring(shift=case.rng.getrandbits(64))
    case.advance_to(case.ring_free + 20)

    # Shortest resets that the core is in while a partial sum is under way,
    # in the cycles t_L + 4 to t_L + 7 after the last cycle t_L of its block
    for offset in (4, 5, 6, 7):
        case.advance(30)
        while True:
            while case.model.next_block_start != case.cycle:
                case.step()
            if partial_sum(case.model.block_sum, case.model.block_length) != 0:
                break
            case.step()
        case.advance(offset - 3)
        t0 = case.reset(1)
        case.advance_to(t0 + 10)
    case.advance(60)
    return case


def run_reset_ring():
    case = Case('reset_ring', 104, 0, 'ring reset alone in mid-traffic')
    case.sums = LoopTop(case)
    case.reset(12)
    case.ring(shift=update_word(proportional_gain=180, proportional_shift=3, integral_gain=40,
                                integral_shift=5, length_code=0, delay=12, slice=2),
              update=True)
    case.want_commit()
    case.advance_to(case.commit_ready)
    settle_commit(case)

    # Pending copy written, then a ring reset with a capture in the next ring cycle
    case.ring(shift=update_word(proportional_gain=70, proportional_shift=1, integral_gain=220,
                                integral_shift=8, length_code=1, delay=6, slice=26),
              update=True)
    case.advance_to(case.ring_free + 40)
    case.ring(reset=3, capture='fresh')
    case.ring(shift=case.rng.getrandbits(64))
    case.advance_to(case.ring_free)

    # The pending copy survived the ring reset
    case.want_commit()
    settle_commit(case)
    case.advance(100)

    # Ring reset in mid-shift, then a shift in the first ring cycle after it
    case.ring(shift=case.rng.getrandbits(64), bits=23)
    case.ring(reset=2, shift=update_word(proportional_gain=33, proportional_shift=0,
                                         integral_gain=3, integral_shift=2, length_code=2,
                                         delay=300, slice=9),
              update=True)
    case.advance_to(case.commit_ready)
    case.want_commit()
    settle_commit(case)
    case.advance(150)
    case.ring(capture='fresh')
    case.ring(shift=case.rng.getrandbits(64))
    case.advance_to(case.ring_free + 10)
    return case


def run_ring():
    case = Case('ring', 105, 0, 'updates, commits, captures and ring ordering')
    case.sums = LoopTop(case)
    case.reset(12)
    case.ring(shift=update_word(proportional_gain=150, proportional_shift=2, integral_gain=80,
                                integral_shift=6, length_code=0, delay=10, slice=4),
              update=True)
    case.want_commit()
    case.advance_to(case.commit_ready)
    settle_commit(case)

    # Update without commit changes nothing, a capture reads the estimate
    case.ring(shift=update_word(proportional_gain=40, proportional_shift=0, integral_gain=250,
                                integral_shift=7, length_code=1, delay=15, slice=20),
              update=True)
    case.advance_to(case.ring_free + 150)
    case.ring(capture='fresh')
    case.advance_to(case.ring_free)
    case.want_commit()
    settle_commit(case)

    # Update in the cycle of the last shift
    case.ring(shift=update_word(proportional_gain=99, proportional_shift=3, integral_gain=17,
                                integral_shift=3, length_code=0, delay=8, slice=11),
              update=True, on_last=True)
    case.advance_to(case.commit_ready)
    case.want_commit()
    settle_commit(case)

    # Second update while the first is in flight, slice index clamped
    case.ring(shift=update_word(proportional_gain=201, proportional_shift=4, integral_gain=66,
                                integral_shift=9, length_code=1, delay=27, slice=31),
              update=True, repeat=True)
    case.advance_to(case.commit_ready)
    case.want_commit()
    settle_commit(case)
    case.advance(60)

    # Update and capture in one ring cycle
    case.ring(shift=update_word(proportional_gain=12, proportional_shift=0, integral_gain=5,
                                integral_shift=1, length_code=0, delay=5, slice=0),
              update=True, capture='fresh', capture_at_update=True)
    case.advance_to(case.commit_ready)
    case.want_commit()
    settle_commit(case)
    case.advance(40)

    # Capture while the core is in reset gives the stale word
    case.ring(start=case.cycle + 6, capture='stale')
    t0 = case.reset(60)
    case.ring(shift=case.rng.getrandbits(64))
    case.advance_to(case.ring_free)

    # Refused at once while the ring sees the core in reset, so a shift
    # that follows without the wait is not overwritten by a late answer
    case.advance(60)
    case.ring(start=case.cycle + 60, capture='stale', at_once=True,
              shift=case.rng.getrandbits(64))
    t0 = case.reset(100)
    case.advance_to(case.ring_free)

    # Update while the core is in reset is refused
    case.ring(start=case.cycle + 6, update=True, refused=True)
    t0 = case.reset(60)
    case.advance_to(max(t0 + 120, case.ring_free))
    case.ring(capture='fresh')
    case.advance_to(case.ring_free)
    case.combined_sum(case.rng.getrandbits(31), commit=1, early_commit=True)

    # Ring access at T0 of a core reset
    t0 = case.reset(8)
    case.ring(start=t0, shift=update_word(proportional_gain=77, proportional_shift=2,
                                          integral_gain=140, integral_shift=8, length_code=0,
                                          delay=4, slice=27),
              update=True)
    case.advance_to(case.commit_ready)
    case.want_commit()
    settle_commit(case)
    case.advance(80)
    case.ring(capture='fresh')
    case.ring(shift=case.rng.getrandbits(64))
    case.advance_to(case.ring_free + 10)
    return case


def run_handshakes():
    case = Case('handshakes', 111, 0, 'ring resets and captures that meet a handshake')
    case.reset(12)

    # The estimate is set once to a word whose low bits alternate, so that
    # ring_out tells a loaded snapshot from the reset word and from a shift.
    case.ring(shift=update_word(proportional_gain=1, delay=9, slice=6), update=True)
    case.advance_to(case.commit_ready)
    case.combined_sum(0x0123_45a5, commit=1)
    case.advance(20)
    case.ring(shift=case.rng.getrandbits(63) << 1)

    idle = {}
    update = {'update': True}
    capture = {'capture': True}
    reset = {'reset': True}
    shift = {'shift': True, 'data': 1}

    def first_command(command, offset):
        """The command, then idle edges up to the reset at offset (0 is the same edge)."""
        if offset == 0:
            return [dict(command, reset=True)]
        return [command] + [idle] * (offset - 1) + [reset]

    # Capture, then a capture at each offset while the first is still busy.
    # Shifts after the answer show whether a second answer loads.
    for offset in range(1, 8):
        steps = [dict(capture)] + [idle] * 3 + [dict(shift, data=0)] * 10 + [idle] * 3
        steps[offset] = dict(steps[offset], capture=True)
        case.script(steps)
        case.ring(shift=case.rng.getrandbits(63) << 1)

    # Ring reset during a capture, then a capture in the first ring cycle
    # after the reset
    for offset, length in ((0, 1), (1, 1), (2, 1), (3, 1), (4, 1), (5, 1), (1, 2), (2, 2),
                           (3, 3)):
        steps = first_command(capture, offset) + [reset] * (length - 1)
        steps += [capture] + [idle] * 5 + [dict(shift, data=0)] * 3
        case.script(steps)
        case.ring(shift=case.rng.getrandbits(63) << 1)

    # Ring reset during an update, then a shift and an update in the two
    # ring cycles after it. A commit and a capture show the pending copy.
    for index, (offset, length) in enumerate(((0, 1), (1, 1), (2, 1), (3, 1), (4, 1),
                                              (1, 2), (2, 2), (2, 3))):
        word = update_word(proportional_gain=17 + index, proportional_shift=2,
                           integral_gain=5 * index, integral_shift=7, length_code=index % 4,
                           delay=100 + 7 * index, freeze=index % 2, slice=index + 1)
        case.ring(shift=word)
        steps = first_command(update, offset) + [reset] * (length - 1)
        steps += [shift, update] + [idle] * 8
        case.script(steps)
        case.advance_to(case.commit_ready)
        case.combined_sum(0, commit=1)
        case.advance(12)
        case.ring(capture='fresh')
    case.ring(shift=case.rng.getrandbits(64))
    case.advance_to(case.ring_free + 10)
    return case


def run_reset_capture():
    case = Case('reset_capture', 113, 0, 'core reset after the ring side sees a capture answered')
    case.sums = LoopTop(case)
    case.reset(12)
    gains = dict(proportional_gain=170, proportional_shift=2, integral_gain=90, integral_shift=6)
    case.ring(shift=update_word(length_code=1, delay=19, slice=7, **gains), update=True)
    case.want_commit()
    case.advance_to(case.commit_ready)
    settle_commit(case)
    cleared = (1 << 63) | (DELAY_MIN << 32)

    # Each script captures at edge 0 and again while that capture is busy,
    # with a shift at every edge, and the answer loads at edge 3 in place of
    # its shift. The core reset follows while the handshake is still busy.
    # Each script meets the ring edge up to 2 cycles earlier than the one
    # before, so at any ring phase one reset comes within 2 cycles of the
    # earliest place allowed.
    count = math.ceil(case.ring_cycles / 2) + 1
    spacing = case.sweep_spacing(count, shortest=math.ceil(170 * case.ring_cycles), step=2)
    base = case.ring_free + 200
    for index in range(count):
        start = base + index * spacing
        case.advance_to(start - 10)
        steps = [{'capture': edge <= 5, 'shift': True, 'data': case.rng.getrandbits(1)}
                 for edge in range(16)]
        case.script(steps, start=start)

        # Reset held past the script, or of one or six cycles
        t0 = case.reset_after_answer(case.ops[-1], 0, (None, 1, 6)[index % 3])

        # Access in the first cycle out of reset on both sides
        case.advance_to(t0)
        case.ring(start=max(t0, case.ring_free), shift=case.rng.getrandbits(64))
        case.combined_sum(case.rng.getrandbits(31), commit=1, early_commit=True)

        # Cleared state, then the update repeated before the next commit
        if case.model.capture_word() != cleared:
            raise RuntimeError(f'reset_capture: state after reset {index} not cleared')
        case.ring(capture='fresh')
        case.ring(shift=update_word(length_code=index % 2, delay=30 + index, slice=11 + index,
                                    **gains), update=True)
        case.want_commit()
        case.advance_to(case.commit_ready)
        settle_commit(case)

    case.advance(180)
    case.ring(capture='fresh')
    case.ring(shift=case.rng.getrandbits(64))
    case.advance_to(case.ring_free + 10)
    case.stats['scripts'] = count
    return case


class DirectSums:
    """Combined sums that set the estimate directly (proportional gain 1)."""

    def __init__(self, case, rate=0.06, span=1.9):
        self.case = case
        self.rate = rate
        self.span = span
        self.level = 0
        self.active = False
        self.burst = 0

    def __call__(self, cycle):
        case = self.case
        if not self.active or case.is_quiet(cycle):
            return case.rng.getrandbits(32), 0
        if self.burst == 0 and case.rng.random() >= self.rate:
            return case.rng.getrandbits(32), 0
        if self.burst == 0 and case.rng.random() < 0.15:
            self.burst = case.rng.randint(1, 3)
        elif self.burst > 0:
            self.burst -= 1
        target = phase_word(case.rng.uniform(-self.span, self.span))
        value = saturate(target - self.level, 32)
        self.level = saturate(self.level + value, 32)
        return to_unsigned(value, 32), 1


def run_blocks():
    case = Case('blocks', 106, 0, 'block lengths, length changes, ramps')
    sums = DirectSums(case)
    case.sums = sums
    case.reset(12)

    def direct(code):
        return update_word(proportional_gain=1, length_code=code, delay=6, slice=code * 7 + 3)

    # Block length 16 with direct gains, commit at a block start
    case.ring(shift=direct(1), update=True)
    case.advance_to(case.commit_ready)
    while case.model.next_block_start != case.cycle:
        case.step()
    case.combined_sum(0, commit=1)
    sums.active = True

    # Commit in the last cycle of a block
    case.ring(shift=direct(2), update=True)
    case.advance_to(case.commit_ready)
    while case.model.next_block_start != case.cycle + 1:
        case.step()
    case.combined_sum(0, commit=1)

    # Commit in mid-block, twice while one block runs
    case.ring(shift=direct(3), update=True)
    case.advance_to(case.commit_ready)
    while case.model.next_block_start != case.cycle + 40:
        case.step()
    case.combined_sum(0, commit=1)
    case.ring(shift=direct(0), update=True)
    case.advance_to(case.commit_ready)
    while case.model.next_block_start - case.cycle not in range(30, 90):
        case.step()
    case.combined_sum(0, commit=1)
    case.advance(300)
    return case


def run_delay():
    case = Case('delay', 107, 0, 'decision delays, clamping and delay-line wrap')
    case.samples = random_samples(case.rng, valid=0.9)
    case.errors = random_errors(case.rng, valid=0.95)
    case.reset(12)

    def commit():
        case.advance_to(case.commit_ready)
        case.combined_sum(case.rng.getrandbits(32), commit=1)
        return case.cycle - 1

    for delay in (5, 479, 480):
        case.ring(shift=update_word(delay=delay, slice=delay % 28), update=True)
        start = commit()

    # 511 clamps to the active 480, so the errors keep counting
    case.ring(shift=update_word(delay=511, length_code=1), update=True)
    case.advance_to(start + 1600)
    commit()
    case.advance(40)
    case.ring(capture='fresh')
    case.ring(shift=update_word(delay=0, length_code=0, slice=1), update=True)
    commit()
    case.advance(60)
    case.ring(capture='fresh')
    case.ring(shift=case.rng.getrandbits(64))
    case.advance_to(case.ring_free + 10)
    return case


def run_extremes():
    case = Case('extremes', 108, 0, 'rounding, saturation and anti-windup')
    case.reset(12)

    # Largest detector terms of both signs, read with phase 0
    own = pack_samples([[(127, -128), (-128, 127), (127, -128), (127, -128)]] * 2)
    errors = pack_errors([[(-512, 511), (511, -512)]] * 2)
    mirror = pack_samples([[(-128, 127), (127, -128), (-128, 127), (-128, 127)]] * 2)
    plain = random_samples(case.rng)

    def largest(cycle):
        return (own if (cycle // 64) % 2 else mirror,) + plain(cycle)[1:]
    case.samples = largest
    case.errors = lambda cycle: (errors, 1)
    gains_a = update_word(proportional_gain=4, integral_gain=1, delay=4)
    gains_b = update_word(proportional_gain=255, integral_gain=1, integral_shift=28, delay=4)
    case.ring(shift=gains_a, update=True)
    case.advance_to(case.commit_ready)
    case.samples = extreme_samples(case.rng)
    case.errors = random_errors(case.rng)

    def blocks(value, count, commit_first=False):
        """One combined sum at the start of each of count blocks."""
        for index in range(count):
            while case.model.next_block_start != case.cycle:
                case.step()
            case.combined_sum(value, commit=int(commit_first and index == 0))
        return case.outputs[-1]

    # Integrator at 0.010 samples
    blocks(phase_word(0.010), 1, commit_first=True)
    case.ring(shift=gains_b, update=True)
    case.advance_to(case.commit_ready)

    # Estimate pinned at +2 with the integrator held
    blocks(MASK32 >> 1, 2, commit_first=True)
    case.advance(20)
    held = case.outputs[-1]['integrator']
    blocks(MASK32 >> 1, 10)
    case.advance(20)
    pinned = case.outputs[-1]
    if pinned['estimate'] != (1 << 31) - 1 or pinned['integrator'] != held:
        raise RuntimeError('extremes: estimate not pinned or integrator not held')
    case.ring(shift=gains_a, update=True)
    while case.cycle < case.commit_ready:
        blocks(MASK32 >> 1, 1)

    # Recovery: the integrator falls 0.001 per block and the estimate leaves the limit
    trace = []
    for index in range(14):
        blocks(-phase_word(0.001), 1, commit_first=index == 0)
        case.advance(4)
        trace.append((case.outputs[-1]['estimate'], case.outputs[-1]['integrator']))
    left = next(index for index, (estimate, _) in enumerate(trace) if estimate < (1 << 31) - 1)
    if not 5 <= left <= 7:
        raise RuntimeError(f'extremes: estimate left the limit after {left + 1} blocks')
    case.stats['blocks_to_leave_limit'] = left + 1

    # Pinned at -2, then a reversal
    case.ring(shift=gains_b, update=True)
    while case.cycle < case.commit_ready:
        blocks(-phase_word(0.001), 1)
    blocks(-(1 << 31), 10, commit_first=True)
    case.advance(20)
    if case.outputs[-1]['estimate'] != -(1 << 31):
        raise RuntimeError('extremes: estimate not pinned low')
    blocks(phase_word(0.3), 6)
    blocks(-phase_word(0.7), 6)

    # Integrator driven into both of its own limits
    gains_c = update_word(proportional_gain=255, integral_gain=255, delay=4)
    case.ring(shift=gains_c, update=True)
    case.advance_to(case.commit_ready)
    blocks(1 << 30, 2, commit_first=True)
    case.advance(4)
    high = case.outputs[-1]['integrator']
    blocks(-(1 << 31), 2)
    case.advance(4)
    low = case.outputs[-1]['integrator']
    blocks(MASK32 >> 1, 2)
    blocks(-phase_word(0.01), 3)
    case.advance(40)
    if high != (1 << 31) - 1 or low != -(1 << 31):
        raise RuntimeError('extremes: integrator limits not reached')
    case.stats.update(interpolator_stats(case))
    return case


def interpolator_stats(case):
    """Count rounding ties and saturations among the accepted samples."""
    ties = 0
    high = 0
    low = 0
    for cycle in range(len(case.inputs) - 1):
        inputs = case.inputs[cycle]
        if not inputs['smp_in_valid'] or case.outputs[cycle]['core_reset']:
            continue
        own = unpack_samples(inputs['smp_in_data'])
        west = unpack_samples(case.inputs[cycle + 1]['west_in_data'], 3)
        east = unpack_samples(case.inputs[cycle + 1]['east_in_data'], 3)
        phases = case.outputs[cycle]['lane_phase_full']
        for s in range(4):
            integer, mu = phase_fields(phases[s], PHASE_FRAC_BITS)
            first = s + integer + 2
            for p in range(2):
                window = west[p] + own[p] + east[p]
                for part in range(2):
                    taps = [window[first + k][part] for k in range(4)]
                    terms = lagrange_terms(taps, mu, PHASE_FRAC_BITS)
                    ties += abs(terms['Y']) % 64 == 32
                    rounded = round_half_away(terms['Y'], 6)
                    high += rounded > 127
                    low += rounded < -128
    return {'ties': ties, 'saturated_high': high, 'saturated_low': low}


def run_freeze_invalid():
    case = Case('freeze_invalid', 109, 0, 'freeze, invalid samples, errors and sums')
    case.sums = LoopTop(case)
    case.stray_commit = 0.05
    bursts = random_samples(case.rng)

    def samples(cycle):
        smp, west, east, _ = bursts(cycle)
        phase = (cycle // 97) % 4
        if phase == 0:
            valid = cycle % 2
        elif phase == 1:
            valid = int(case.rng.random() < 0.5)
        elif phase == 2:
            valid = int((cycle // 13) % 2 == 0)
        else:
            valid = int(case.rng.random() < 0.9)
        return smp, west, east, valid
    case.samples = samples
    case.errors = random_errors(case.rng, valid=0.6)
    case.reset(12)

    gains = dict(proportional_gain=230, proportional_shift=2, integral_gain=160,
                 integral_shift=5, length_code=0, delay=17, slice=8)
    case.ring(shift=update_word(**gains), update=True)
    case.want_commit()
    case.advance_to(case.commit_ready)
    settle_commit(case)
    case.advance(100)

    # Freeze, committed with a sum that it already holds
    case.ring(shift=update_word(freeze=1, **gains), update=True)
    case.want_commit()
    case.advance_to(case.commit_ready)
    settle_commit(case)
    case.advance(120)

    # A commit without a valid sum must not release the freeze
    case.ring(shift=update_word(**gains), update=True)
    case.advance_to(case.commit_ready + 150)
    case.stray_commit = 0.0
    case.want_commit()
    settle_commit(case)
    case.advance(200)
    return case


def run_lanes():
    case = Case('lanes', 110, 0, 'timing offset on both symbols, one stimulus per lane')
    t0 = case.reset(12)
    delay = 4
    shift = delay + EXPECTED_LATENCY['sample']
    length = 16
    block_count = 16
    first_block = 2

    # Raised-cosine pulse, roll-off 0.5, time in symbols
    def pulse(time):
        if abs(time) < 1e-9:
            return 1.0
        if abs(abs(time) - 1.0) < 1e-9:
            return 0.0
        core = math.sin(math.pi * time) / (math.pi * time)
        return core * math.cos(0.5 * math.pi * time) / (1 - time * time)

    def snippet(offset):
        """Positions -3 to 6 of a stream at 2 samples per symbol, and its symbols 0 and 1."""
        symbols = {n: [(case.rng.choice((-3, -1, 1, 3)), case.rng.choice((-3, -1, 1, 3)))
                       for _ in range(2)] for n in range(-8, 12)}
        window = []
        for p in range(2):
            row = []
            for position in range(-3, 7):
                values = []
                for part in range(2):
                    total = sum(symbols[n][p][part] * pulse(position / 2 - n - offset)
                                for n in symbols)
                    values.append(max(-128, min(127, int(round(28 * total)))))
                row.append(tuple(values))
            window.append(row)
        return window, symbols

    plan = {}
    for sign_index, offset in enumerate((0.15, -0.15)):
        for index in range(block_count * length):
            block = first_block + sign_index * block_count + index // length
            window, symbols = snippet(offset)
            errors = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
            j = block % 2
            for p in range(2):
                sample = window[p][3 + 2 * j]
                decided = symbols[j][p]
                errors[p][j] = tuple(4 * (sample[part] - 28 * decided[part]) for part in range(2))
            plan[t0 + block * length + index % length] = (window, pack_errors(errors))

    # Lane stimuli: a base block, then the same block with one lane changed
    base = [[(case.rng.randint(-90, 90), case.rng.randint(-90, 90)) for _ in range(10)]
            for _ in range(2)]
    fixed = pack_errors([[(case.rng.randint(-400, 400), case.rng.randint(-400, 400))
                          for _ in range(2)] for _ in range(2)])
    lane_first = first_block + 2 * block_count
    lane_blocks = []
    for round_index in range(2):
        for lane in range(4):
            for changed in (None, lane):
                block = lane_first + len(lane_blocks)
                window = [list(row) for row in base]
                if changed is not None:
                    for p in range(2):
                        in_phase, quadrature = window[p][3 + changed]
                        window[p][3 + changed] = (in_phase + 25 + 5 * round_index,
                                                  quadrature - 17)
                lane_blocks.append((block, changed))
                for index in range(length):
                    plan[t0 + block * length + index] = (window, fixed)

    def samples(cycle):
        own = plan.get(cycle + shift)
        edges = plan.get(cycle - 1 + shift)
        smp = case.rng.getrandbits(128) if own is None else \
            pack_samples([row[3:7] for row in own[0]])
        west = case.rng.getrandbits(96) if edges is None else \
            pack_samples([row[0:3] for row in edges[0]])
        east = case.rng.getrandbits(96) if edges is None else \
            pack_samples([row[7:10] for row in edges[0]])
        return smp, west, east, 1
    case.samples = samples
    case.errors = lambda cycle: ((plan[cycle][1], 1) if cycle in plan else (0, 0))
    case.advance_to(max(plan) + length + 10)

    # Partial sums by block
    def psum(block):
        out = case.outputs[t0 + block * length + length - 1 + 7 - 1]
        if not out['psum_out_valid']:
            raise RuntimeError('lanes: block timing')
        return to_signed(out['psum_out_data'], 24)

    # Pulses delayed by a positive offset give negative terms on both symbols
    for sign_index, expected in enumerate((-1, 1)):
        blocks = range(first_block + sign_index * block_count,
                       first_block + (sign_index + 1) * block_count)
        signs = {j: sum((psum(b) > 0) - (psum(b) < 0) for b in blocks if b % 2 == j)
                 for j in range(2)}
        case.stats[f'offset_{sign_index}_signs'] = (signs[0], signs[1])
        if not (signs[0] * expected >= block_count // 2 - 2
                and signs[1] * expected >= block_count // 2 - 2):
            raise RuntimeError(f'lanes: offset {sign_index} gives signs {signs}')
    base_values = {psum(block) for block, changed in lane_blocks if changed is None}
    if len(base_values) != 1:
        raise RuntimeError('lanes: base blocks differ')
    for block, changed in lane_blocks:
        if changed is not None and psum(block) in base_values:
            raise RuntimeError(f'lanes: lane {changed} does not move the partial sum')
    case.stats['lane_psums'] = [psum(block) for block, _ in lane_blocks[:8]]
    return case


def drive_into(case, combined_sum, limit, extra=2):
    """Equal sums back to back until E' sits at the limit, then extra more."""
    for _ in range(64):
        case.combined_sum(combined_sum)
        if case.model.estimate_next == limit:
            break
    else:
        raise RuntimeError(f'{case.name}: limit not reached')
    for _ in range(extra):
        case.combined_sum(combined_sum)


def drive_away(case, combined_sum, limit, extra=1):
    """Equal sums until E' leaves the limit, extra more, then a quiet stretch."""
    for _ in range(64):
        case.combined_sum(combined_sum)
        if case.model.estimate_next != limit:
            break
    else:
        raise RuntimeError(f'{case.name}: limit not left')
    for _ in range(extra):
        case.combined_sum(combined_sum)
    case.advance(20)


def run_status():
    case = Case('status', 112, 0, 'status bits of the capture word')
    case.reset(12)
    model = case.model
    checks = []
    unit = 1 << 30
    fine = dict(proportional_gain=1, integral_gain=1, integral_shift=24)

    def configure(**fields):
        return update_word(delay=9, slice=19, **fields)

    def commit(combined_sum):
        case.advance_to(case.commit_ready)
        case.combined_sum(combined_sum, commit=1)

    def capture(bits, fields=None):
        """Fresh capture, shifted out by random bits or by the next update word."""
        case.ring(capture='fresh')
        checks.append((case.watches[-1], bits))
        last = case.watches[-1]['last']
        if fields is None:
            case.ring(shift=case.rng.getrandbits(64))
        else:
            case.ring(shift=configure(**fields), update=True)
        case.advance_to(last + 1)

    # Nothing set yet
    case.ring(shift=configure(proportional_gain=1), update=True)
    commit(0)
    case.advance(10)
    capture(0)

    # Estimate limit alone, at both limits, held across updates back in range
    drive_into(case, unit // 2, PHASE_MAX)
    drive_away(case, -unit // 4, PHASE_MAX, extra=2)
    capture(1)
    capture(0)
    drive_into(case, -unit // 2, PHASE_MIN)
    drive_away(case, unit // 8, PHASE_MIN)
    capture(1, dict(proportional_gain=1, integral_gain=1, integral_shift=3))

    # Integrator hold, at both limits
    commit(0)
    drive_into(case, unit // 2, PHASE_MAX)
    drive_away(case, -unit, PHASE_MAX)
    capture(3)
    drive_into(case, -unit // 2, PHASE_MIN)
    drive_away(case, unit, PHASE_MIN)
    capture(3, dict(integral_gain=1))

    # Hold alone: the integrator at -0.5 and the estimate slammed to +2, then
    # a sum whose integral term points further out while E' falls back
    commit(-unit // 2 - model.integrator_next)
    if model.estimate_next in (PHASE_MAX, PHASE_MIN):
        raise RuntimeError('status: integrator step reached a limit')
    case.ring(shift=configure(proportional_gain=255, integral_gain=1, integral_shift=24),
              update=True)
    commit(1 << 24)
    case.advance(10)
    capture(1, fine)
    commit(1 << 24)
    if model.estimate_next == PHASE_MAX:
        raise RuntimeError('status: hold alone reached the limit')
    case.advance(10)
    capture(2)

    # Update meets snapshot: sums in every cycle of each window, the one in
    # cycle t = start + 9 to the upper limit and the one in t + 1 holding
    # without it. Each op meets the ring edge up to one cycle earlier than the
    # one before (0.86 cycles at 889 ps, 867 cycles apart), so fifteen of them
    # take their captures across a whole ring period, t + 3 and t + 4 among
    # them, whatever the phase. The take moves earlier from op to op, so that
    # the op before a take in t + 3 or t + 4 leaves no bit that would hide a
    # missing one.
    spacing = case.sweep_spacing(15)
    base = max(case.cycle + 10, case.ring_free + 10)

    def steer(target):
        plain = target - model.estimate_next - model.integrator_next
        case.combined_sum(plain - (plain >> 24))

    # From release 1.4 each sum of a window but the first cuts a ramp short.
    # The sums start four cycles earlier there, so that bit 51 is set before
    # the window and adds no class.
    lead = 10 if case.release in RAMP_RELEASES else 6
    for index, offset in enumerate([9] * 15 + [None]):
        start = base + index * spacing
        case.advance_to(start - lead)
        first, last = case.status_capture(start, case.rng.getrandbits(64))
        while case.cycle <= last:
            position = case.cycle - start + 8
            if offset is None:
                case.step()
            elif case.cycle < start + offset:
                steer(unit + (position << 16))
            elif case.cycle == start + offset:
                case.combined_sum(PHASE_MAX)
            elif case.cycle == start + offset + 1:
                case.combined_sum(1 << 24)
            else:
                steer((unit >> 3) + (position << 16))
        if offset is not None and case.outputs[-1]['estimate'] == PHASE_MAX:
            raise RuntimeError('status: window ends at the limit')

    # Freeze at the upper limit: frozen sums push further out and set nothing
    case.advance_to(case.ring_free)
    drive_into(case, PHASE_MAX, PHASE_MAX, extra=0)
    case.advance(10)
    capture(1, dict(freeze=1, **fine))
    commit(PHASE_MAX)
    for _ in range(4):
        case.combined_sum(PHASE_MAX)
    case.advance(10)
    if model.estimate != PHASE_MAX:
        raise RuntimeError('status: freeze left the limit')
    capture(0, fine)
    commit(-unit)
    case.advance(10)

    # A ring reset loses the answer and the bits that it carried
    drive_into(case, -(1 << 31), PHASE_MIN, extra=0)
    drive_away(case, unit, PHASE_MIN)
    case.script([{'capture': True}, {'reset': True}] + [{}] * 8)
    case.advance_to(case.ring_free)
    capture(0)

    # Core reset: bits set before it and a capture withdrawn during it
    drive_into(case, PHASE_MAX, PHASE_MAX, extra=0)
    drive_away(case, -unit, PHASE_MAX)
    case.advance_to(case.ring_free)
    case.ring(start=case.cycle + 6, capture='stale')
    case.reset(60)
    case.advance_to(case.ring_free)
    case.ring(shift=configure(**fine), update=True)
    commit(0)
    case.advance(10)
    capture(0)

    # Core reset with a capture refused at once and a limit sum accepted in
    # the cycle rst_n falls, then a limit reached after it
    drive_into(case, -(1 << 31), PHASE_MIN, extra=0)
    drive_away(case, unit, PHASE_MIN)
    case.advance_to(case.ring_free)
    case.ring(start=case.cycle + 60, capture='stale', at_once=True,
              shift=case.rng.getrandbits(64))
    case.combined_sum(PHASE_MAX, rst_n=0)
    case.reset(99)
    case.advance_to(case.ring_free)
    case.ring(shift=configure(**fine), update=True)
    commit(0)
    drive_into(case, PHASE_MAX, PHASE_MAX, extra=0)
    drive_away(case, -unit, PHASE_MAX)
    capture(1)
    case.advance_to(case.ring_free + 10)

    for watch, bits in checks:
        found = {value >> LIMIT_BIT & 3 for value in watch['values']}
        if found != {bits}:
            raise RuntimeError(f'status: capture at {watch["first"]} holds {found}, planned {bits}')
    case.stats['captures'] = len(checks)
    case.stats['status_ops'] = len(case.status_watches)
    return case


def run_capture_update():
    case = Case('capture_update', 114, 0, 'status bits in the answer of a capture given with an update')
    case.reset(12)
    model = case.model
    planned = []
    unit = 1 << 30
    limit = 1
    hold = 2

    def configure(**fields):
        return update_word(delay=23, slice=12, **fields)

    def commit(combined_sum):
        case.advance_to(case.commit_ready)
        case.combined_sum(combined_sum, commit=1)

    def capture(bits, **fields):
        """Capture given with an update of fields, then the whole answer shifted out."""
        if model.status_view() & 3 != bits:
            raise RuntimeError(f'capture_update: bits {model.status_view()} before the capture, '
                               f'planned {bits}')
        case.ring(shift=configure(**fields), update=True, capture='fresh', capture_at_update=True)
        planned.append((case.watches[-1], bits))
        case.ring(shift=case.rng.getrandbits(64))
        case.advance_to(case.ring_free)

    # Nothing set yet
    case.ring(shift=configure(proportional_gain=1), update=True)
    commit(0)
    case.advance(10)
    capture(0, proportional_gain=1)

    # Estimate limit alone: no integral gain, so the integrator never holds
    drive_into(case, unit // 2, PHASE_MAX)
    drive_away(case, -unit // 4, PHASE_MAX)
    capture(limit, proportional_gain=1, integral_gain=1, integral_shift=3)
    capture(0, proportional_gain=1, integral_gain=1, integral_shift=3)

    # Both bits, the limit reached and then held against, kept across an
    # update without a capture
    commit(0)
    drive_into(case, unit // 2, PHASE_MAX)
    drive_away(case, -unit, PHASE_MAX)
    case.ring(shift=configure(proportional_gain=1, integral_gain=1, integral_shift=3), update=True)
    case.advance_to(case.ring_free)
    capture(limit | hold, integral_gain=1)

    # Hold alone: the integrator at -0.5 and the estimate slammed to +2,
    # then a sum whose integral term points further out while E' falls back
    commit(-unit // 2 - model.integrator_next)
    if model.estimate_next in (PHASE_MAX, PHASE_MIN):
        raise RuntimeError('capture_update: integrator step reached a limit')
    case.ring(shift=configure(proportional_gain=255, integral_gain=1, integral_shift=24),
              update=True)
    commit(1 << 24)
    case.advance(10)
    capture(limit, proportional_gain=1, integral_gain=1, integral_shift=24)
    commit(1 << 24)
    if model.estimate_next == PHASE_MAX:
        raise RuntimeError('capture_update: hold alone reached the limit')
    case.advance(10)
    capture(hold, proportional_gain=1)
    case.advance_to(case.ring_free + 10)

    for watch, bits in planned:
        found = {value >> LIMIT_BIT & 3 for value in watch['values']}
        if found != {bits}:
            raise RuntimeError(f'capture_update: capture at {watch["first"]} holds {found}, '
                               f'planned {bits}')
    case.stats['captures'] = len(planned)
    return case


def run_ramp_cut():
    case = Case('ramp_cut', 115, FLAG_RAMP_TAKES, 'status bit 51, ramp cut short')
    case.reset(12)
    model = case.model
    planned = []
    unit = 1 << 30
    direct = dict(proportional_gain=1)

    def configure(**fields):
        return update_word(delay=11, slice=16, **fields)

    def commit(combined_sum, **fields):
        case.ring(shift=configure(**fields), update=True)
        case.advance_to(case.commit_ready)
        case.combined_sum(combined_sum, commit=1)

    def capture(bit, **fields):
        """Fresh capture, shifted out by random bits or given with an update."""
        if fields:
            case.ring(shift=configure(**fields), update=True, capture='fresh',
                      capture_at_update=True)
        else:
            case.ring(capture='fresh')
        planned.append((case.watches[-1], bit))
        case.ring(shift=case.rng.getrandbits(64))
        case.advance_to(case.ring_free)

    def early(gap=5, value=unit // 16):
        """A sum, then one gap cycles later while its ramp runs."""
        case.combined_sum(value)
        case.advance(gap - 1)
        case.combined_sum(-value // 2)
        case.advance(20)

    def top(after_block):
        """The top closes the loop with each sum that many cycles after its block.

        It pauses for two blocks first, because a shorter delay would
        otherwise bring one sum early.
        """
        case.sums = no_sums(case.rng)
        case.advance(40)
        case.sums = LoopTop(case, delay=after_block - PSUM_LATENCY)

    # One sum per block at a fixed length, with a short and a long combiner
    # delay: ramps join end to end and never set the bit
    gains = dict(proportional_gain=150, proportional_shift=3, integral_gain=60, integral_shift=8)
    case.ring(shift=configure(length_code=0, **gains), update=True)
    case.want_commit()
    top(12)
    case.advance_to(case.commit_ready)
    settle_commit(case)
    case.advance(300)
    capture(0)
    top(20)
    case.advance(300)
    capture(0)

    # Lengthening from 16 to 32 cycles with the sum 12 cycles after its
    # block: the last sum of a 16-cycle block lands in the first 32-cycle
    # one and joins the ramp before it
    top(12)
    case.ring(shift=configure(length_code=1, **gains), update=True)
    case.want_commit()
    case.advance_to(case.commit_ready)
    settle_commit(case)
    case.advance(200)
    capture(0)

    # Back to 16, then to 32 with the sum 20 cycles after its block: two
    # sums of 16-cycle blocks land in one 32-cycle block, so the first
    # 32-cycle ramp is cut
    case.ring(shift=configure(length_code=0, **gains), update=True)
    top(20)
    case.want_commit()
    case.advance_to(case.commit_ready)
    settle_commit(case)
    case.advance(200)
    capture(0)
    case.ring(shift=configure(length_code=1, **gains), update=True)
    case.want_commit()
    case.advance_to(case.commit_ready)
    settle_commit(case)
    cuts = []
    for _ in range(200):
        cuts += [case.cycle] if case.step()['status_set'] & 4 else []
    if len(cuts) != 1:
        raise RuntimeError(f'ramp_cut: lengthening raised {len(cuts)} events')
    case.stats['lengthening_event'] = cuts[0]
    capture(1)
    capture(0)
    case.sums = no_sums(case.rng)

    # Early sums, reported once
    commit(0, **direct)
    case.advance(40)
    capture(0)
    early()
    capture(1)
    capture(0)
    early(gap=1)
    early(gap=15)
    capture(1)

    # A frozen sum while a ramp runs, and frozen sums back to back
    case.ring(shift=configure(freeze=1, **direct), update=True)
    case.advance_to(case.commit_ready)
    case.combined_sum(unit // 8)
    held = model.estimate_next
    case.advance(4)
    case.combined_sum(unit // 8, commit=1)
    for _ in range(6):
        case.combined_sum(unit // 8)
    case.advance(30)
    if model.estimate != held:
        raise RuntimeError('ramp_cut: a frozen sum moved the estimate')
    capture(0)

    # The sum that releases the freeze starts a ramp, and an early one cuts it
    commit(unit // 8, **direct)
    case.advance(30)
    capture(0)
    early(gap=3)

    # Status with an update
    capture(1, **direct)
    capture(0)

    # Core reset while a ramp runs, with the bit set
    early(gap=8)
    case.combined_sum(unit // 4)
    case.advance(5)
    t0 = case.reset(4)
    case.advance_to(t0)
    case.combined_sum(unit // 8, commit=1, early_commit=True)
    case.advance(100)
    capture(0)

    # Early sum accepted just before rst_n falls, its event due after the
    # core is in reset
    commit(0, **direct)
    case.advance(40)
    case.combined_sum(unit // 8)
    case.advance(1)
    case.combined_sum(unit // 8)
    t0 = case.reset(3)
    case.advance_to(t0 + 100)
    commit(0, **direct)
    case.advance(40)
    capture(0)

    # A capture withdrawn in a core reset, a capture refused at once with an
    # early sum in the cycle rst_n falls, then early sums after each reset
    early()
    case.advance_to(case.ring_free)
    case.ring(start=case.cycle + 6, capture='stale')
    case.reset(60)
    case.advance_to(case.ring_free)
    commit(0, **direct)
    case.advance(40)
    early()
    capture(1)
    case.ring(start=case.cycle + 60, capture='stale', at_once=True,
              shift=case.rng.getrandbits(64))
    case.combined_sum(unit // 8)
    case.combined_sum(unit // 8, rst_n=0)
    case.reset(99)
    case.advance_to(case.ring_free)
    commit(0, **direct)
    case.advance(40)
    early(gap=2)
    capture(1)

    # A ring reset loses the answer and the bit that it carried
    early()
    case.script([{'capture': True}, {'reset': True}] + [{}] * 8)
    case.advance_to(case.ring_free)
    capture(0)

    # Captures in t + 5 and t + 6 of an early sum t. Each status op has a sum
    # in cycle start + 8 and one in every cycle from start + 9 (t) to three
    # cycles before its last, so that every take cycle from t + 2 on reads
    # its own estimate. Each meets the ring edge up to one cycle earlier
    # than the one before, so fifteen of them take their captures across a
    # whole ring period, t + 5 and t + 6 among them. A status op without
    # sums follows each, reports the events left after the window and
    # clears the bit for the next, and a sum before it brings the estimate
    # below the next op's range (classes compare the estimate unsigned).
    single = math.ceil((STATUS_RING_STEPS + 1) * case.ring_cycles) + COMMIT_WAIT + 4
    spacing = case.sweep_spacing(15, shortest=2 * single + 6)

    def steer(target):
        case.combined_sum(target - model.estimate_next - model.integrator_next)

    steer(unit // 8)
    case.advance(30)
    base = max(case.cycle + 10, case.ring_free + 10)

    for index in range(15):
        start = base + index * spacing
        case.advance_to(start - 6)
        first, last = case.status_capture(start, case.rng.getrandbits(64))
        while case.cycle <= last:
            if start + 8 <= case.cycle <= last - 3:
                steer(unit // 4 + ((case.cycle - start + 8) << 16))
            else:
                case.step()
        case.advance(30)
        steer(unit // 8)
        case.advance_to(case.ring_free)
        case.status_capture(case.cycle + 6, case.rng.getrandbits(64))
    case.advance_to(case.ring_free + 10)

    for watch, bit in planned:
        found = {value >> RAMP_BIT & 1 for value in watch['values']}
        if found != {bit}:
            raise RuntimeError(f'ramp_cut: capture at {watch["first"]} holds {found}, planned {bit}')
    case.stats['captures'] = len(planned)
    case.stats['status_ops'] = len(case.status_watches)
    return case


def run_commit_capture():
    case = Case('commit_capture', 116, 0, 'configuration fields of captures taken around a commit')
    case.reset(12)
    step = 1 << 12

    # Unit proportional gain and no integral gain, so that each sum adds
    # its value to E. Every configuration differs from the one before in
    # its decision delay, block length code and slice index.
    def configure(index, freeze=0):
        return update_word(proportional_gain=1, delay=40 + 13 * index, length_code=index % 4,
                           slice=(5 + 9 * index) % SLICES, freeze=freeze)

    def ring_length(steps):
        return math.ceil((steps + 1) * case.ring_cycles) + COMMIT_WAIT + 4

    # Sums in every cycle from 12 cycles before the window to 3 cycles
    # before its end, so that each take cycle reads an estimate of its own
    # and bit 51 is set before the first take. The commit falls in the middle
    # of the take cycles that the ring phases give (start + 7 to start + 20).
    lead = 14
    commit_at = 13

    def window(start, shift):
        case.advance_to(start - lead)
        _, last = case.commit_capture(start, shift)
        while case.cycle <= last - 3:
            case.combined_sum(step, commit=int(case.cycle == start + commit_at))

    case.ring(shift=configure(0), update=True)
    case.advance_to(case.commit_ready)
    case.combined_sum(0, commit=1)
    index = 1

    # Each group has 15 ops, each of which meets the ring edge up to one
    # cycle earlier than the one before, so that their takes cross a whole
    # ring period and fall in tc, tc + 1 and tc + 2 at any ring phase.
    #
    # Commits that set freeze. The sum of the commit is frozen, so E is the
    # same from tc + 2 on. Each op shifts in its configuration with freeze
    # clear, a commit after the op makes it active, and the next
    # configuration is shifted in and updated.
    spacing = case.sweep_spacing(15, shortest=2 * ring_length(STATUS_RING_STEPS) + ring_length(1 + RING_WAIT))
    case.ring(shift=configure(index, freeze=1), update=True)
    base = case.ring_free + lead
    for count in range(15):
        window(base + count * spacing, configure(index))
        case.advance_to(case.ring_free)
        case.ring(update=True)
        case.advance_to(case.commit_ready)
        case.combined_sum(0, commit=1)
        index += 1
        case.ring(shift=configure(index, freeze=int(count < 14)), update=True)

    # Commits that leave freeze clear. Each op shifts in the next
    # configuration, and an update without a shift sends it to the core.
    spacing = case.sweep_spacing(15, shortest=ring_length(STATUS_RING_STEPS) + ring_length(1 + RING_WAIT))
    base = case.ring_free + lead
    for count in range(15):
        window(base + count * spacing, configure(index + 1))
        index += 1
        case.advance_to(case.ring_free)
        case.ring(update=True)
    case.advance_to(case.ring_free + 10)

    case.stats['commit_ops'] = len(case.status_watches)
    return case


RUNS = {
    'workload': run_workload,
    'latency': run_latency,
    'reset_core': run_reset_core,
    'reset_ring': run_reset_ring,
    'ring': run_ring,
    'blocks': run_blocks,
    'delay': run_delay,
    'extremes': run_extremes,
    'freeze_invalid': run_freeze_invalid,
    'lanes': run_lanes,
    'handshakes': run_handshakes,
    'reset_capture': run_reset_capture,
    'status': run_status,
    'capture_update': run_capture_update,
    'ramp_cut': run_ramp_cut,
    'commit_capture': run_commit_capture,
}


# Runs of one release and those after it
RELEASE_RUNS = {'1.0': [], '1.1': ['status', 'capture_update'],
                '1.4': ['status', 'capture_update', 'ramp_cut'],
                '1.6': ['status', 'capture_update', 'ramp_cut', 'commit_capture']}


def build(name, release, grade=None):
    Case.release = release
    if grade is None:
        Case.slices = SLICES
        Case.period_ns = design_period_ns(RELEASE_DESIGN[release])
        Case.command = 'tests/gen_cases.py' if release == '1.0' else \
            f'tests/gen_cases.py --release {release}'
    else:
        Case.slices = GRADES[grade]['slices']
        Case.period_ns = design_period_ns(GRADES[grade]['design'])
        Case.command = f'tests/gen_cases.py --grade {grade}'
    case = RUNS[name]()
    case.finish()
    return case


def main():
    parser = argparse.ArgumentParser(description='Write the run files of the testbench.')
    parser.add_argument('names', nargs='*', help='runs to write (default: all)')
    choice = parser.add_mutually_exclusive_group()
    choice.add_argument('--release', choices=sorted(RELEASE_CASE_DIR), default='1.0',
                        help='release whose behaviour the runs expect (default: 1.0)')
    choice.add_argument('--grade', choices=sorted(GRADES),
                        help='speed grade: every run that its design file names, with its '
                             'release, slice count and core period')
    parser.add_argument('--out', help='output folder (default: tests/cases for 1.0, '
                                      'eco/cases for 1.1, eco2/cases for 1.4, eco3/cases for 1.6, '
                                      'the grade\'s own folder)')
    args = parser.parse_args()

    release = GRADES[args.grade]['release'] if args.grade else args.release
    shared = [name for name in RUNS if not any(name in runs for runs in RELEASE_RUNS.values())]
    own = RELEASE_RUNS[release]
    if args.grade:
        named = design_runs(GRADES[args.grade]['design'])
        for name in named:
            if name not in shared + own:
                parser.error(f'{GRADES[args.grade]["design"]} names run {name}, '
                             f'which release {release} does not have')
        names = args.names or named
        for name in names:
            if name not in named:
                parser.error(f'no run {name} in grade {args.grade}')
        out = args.out or os.path.join(ROOT, GRADES[args.grade]['out'])
    else:
        names = args.names or shared + own
        for name in names:
            if name not in shared + own:
                parser.error(f'no run {name} in release {release}')
        out = args.out or RELEASE_CASE_DIR[release]
    os.makedirs(out, exist_ok=True)

    # A later release writes a run only where its content differs from that
    # of the release before it. A grade writes every run, because its bench
    # reads its own folder alone.
    before = RELEASE_BEFORE.get(release)
    failed = []
    for name in names:
        path = os.path.join(out, f'{name}.hex')
        try:
            case = build(name, release, args.grade)
        except RuntimeError as error:
            if os.path.exists(path):
                os.remove(path)
            print(f'FAIL  {error}')
            failed.append(name)
            continue
        lines = case.content()
        earlier = shared + RELEASE_RUNS.get(before, [])
        if not args.grade and before and name in earlier \
                and build(name, before).content() == lines:
            if os.path.exists(path):
                os.remove(path)
            print(f'{name}: same as release {before}, no file')
            continue
        path = case.write(out, lines)
        summary = ', '.join(f'{key} {value}' for key, value in case.stats.items())
        print(f'{os.path.relpath(path, ROOT)} ({case.title}): {case.cycle} cycles, '
              f'{len(case.ops)} ring operations; {summary}')
    if failed:
        sys.exit(f'no run file for {", ".join(failed)}')


if __name__ == '__main__':
    main()
