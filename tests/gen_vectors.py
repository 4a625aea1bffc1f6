#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py  Stimulus and expected outputs for the testbench runs
# -----------------------------------------------------------------------------

import argparse
import dataclasses
import math
import multiprocessing
import pathlib
import random
import re
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import dsc_model as model
from sine_table import FRAME_SAMPLES

# =============================================================================
# Sizes and schedule rules
# =============================================================================

CHANNELS        = 8
FRAME           = model.FRAME_CYCLES
OP_START        = 8
DEADLINE        = 250
BRIDGE_CYCLES   = 58
LOCAL_CYCLES    = 24
RESET_WINDOW    = 160
MAX_CYCLES      = 32768
MAX_EVENTS      = 1024
MAX_SEGMENTS    = 16
NO_DEADLINE     = 0xFFFF
INFLIGHT_MARGIN = 120
SCAN_CYCLES     = 400
MASK32          = 0xFFFFFFFF

# Event kinds, responses, timing and flags as the testbench package defines them
EVENT_WRITE       = 1
EVENT_READ        = 2
EVENT_RST_LOW     = 3
EVENT_RST_HIGH    = 4
EVENT_PRESET_LOW  = 5
EVENT_PRESET_HIGH = 6
EVENT_LOCK_DROP   = 7
EVENT_POLL        = 8
EVENT_PARITY      = 9
EVENT_TEST_CLOCK  = 10

RESPONSE_OKAY    = 0
RESPONSE_AT_ONCE = 1
RESPONSE_ERROR   = 2
RESPONSE_EITHER  = 3

TIMING_AT    = 0
TIMING_AFTER = 1
TIMING_OLD   = 2

FLAG_RELOCK      = 1 << 0
FLAG_INJECT_RST  = 1 << 1
FLAG_INJECT_LOCK = 1 << 2
FLAG_CONDITIONAL = 1 << 3

PARITY_ANY = 2

START_POWER   = 0
START_CADENCE = 1
START_FREE    = 2

# Longest wait from the end of a reset to the next cycle 0: the first frame
# start at least 32 cycles on, with room for the PLL relock and the pipeline
RESTART_POWER  = 340
RESTART_LOCK   = 330
RESTART_RELOCK = 440

# Stimulus marks, bit positions in the word of channel 0. Residual windows
# are numbered 1 to 7 in a three-bit field, three to a case of spur bins.
MARK_GSPS    = 57
MARK_WINDOW  = 58
MARK_PROBE   = 61
MARK_LATENCY = 62

WINDOW_REFERENCE = 0
WINDOW_SAVED     = 1
WINDOW_RELOADED  = 2
WINDOW_ROLES     = 3
RESIDUAL_CASES   = 2

# Bins that fill a case when the named frequencies are fewer than N_SPUR
SPARE_BINS = (48, 200, 332)

# Period of scan_clk in ns, for the watchdog
SCAN_PERIOD_NS = 10

# Info words
INFO_BINS          = 9
INFO_WORDS         = 16
INFO_FLAG_FIGURES  = 1 << 0
INFO_FLAG_RESIDUAL = 1 << 1
INFO_FLAG_PROBE    = 1 << 2

# Residual checks, in thousandths
CONVERGED_PER_MILLE = 80
MATCH_MILLI_LSB     = 500

# =============================================================================
# Address map
# =============================================================================

ADDRESS_ID     = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_DIV    = 0x008
ID_VALUE       = 0x44534301
DIV_RESET      = 17

STATUS_LOCK     = 1 << 0
STATUS_SEEN     = 1 << 1
STATUS_IN_RESET = 1 << 2

CONTROL_DITHER = 1 << 0
CONTROL_GAIN   = 1 << 1
CONTROL_SPUR   = 1 << 2
CONTROL_ALL    = CONTROL_DITHER | CONTROL_GAIN | CONTROL_SPUR

CHANNEL_BUSY     = 1 << 0
CHANNEL_OVERRUN  = 1 << 1
CHANNEL_OUT_SAT  = 1 << 2
CHANNEL_COEF_SAT = 1 << 3


def freq_address(spur):
    return 0x100 + 4 * spur


def spur_register(index):
    return model.REG_SPUR_BASE + index % (2 * model.N_SPUR)


# Groups of N_SPUR bins that together hold the given frequencies
def spur_cases(frequencies):
    spare = [frequency for frequency in SPARE_BINS if frequency not in frequencies]
    cases = []
    for start in range(0, len(frequencies), model.N_SPUR):
        case = list(frequencies[start:start + model.N_SPUR])
        while len(case) < model.N_SPUR:
            case.append(spare.pop(0))
        cases.append(tuple(case))
    return cases


def spur_bins(frequencies):
    return spur_cases(frequencies[:model.N_SPUR])[0]


def channel_address(channel, word):
    return 0x800 + 0x100 * channel + 4 * word


def step_word(gain_shift, spur_shift):
    return gain_shift | (spur_shift << 8)


def command_word(op, plan=0):
    return op | (plan << 8)


def reduce_freq(value):
    value &= 0x7FF
    return value - FRAME_SAMPLES if value >= FRAME_SAMPLES else value


# =============================================================================
# Converter model
# =============================================================================

@dataclasses.dataclass
class Source:
    gain: float = 0.0
    delay: int = 0
    spurs: tuple = ()
    tones: tuple = ()
    noise: float = 1.0
    gap_rate: float = 0.0
    gaps: tuple = ()
    quiet: bool = False
    impulses: tuple = ()
    constant: int = None


@dataclasses.dataclass
class Segment:
    rule: int
    restart_limit: int = 0
    length: int = 0
    sources: list = None
    requests: list = None
    nco_writes: dict = None
    reads: list = None
    marks: list = None
    seed: int = 0

    def __post_init__(self):
        self.sources = [[] for _ in range(CHANNELS)]
        self.requests = [{} for _ in range(CHANNELS)]
        self.nco_writes = {}
        self.reads = [[] for _ in range(CHANNELS)]
        self.marks = []


def in_gap(gaps, cycle):
    for start, end, fill in gaps:
        if start <= cycle < end:
            return fill
    return None


def converter_samples(source, cycle, levels, rng):
    """Four samples and valid for one cycle of a segment."""
    if cycle == 0:
        return [0] * 4, 0
    for impulse_cycle, value in source.impulses:
        if cycle == impulse_cycle:
            return [value] * 4, 1
    fill = in_gap(source.gaps, cycle)
    if fill is None and source.gap_rate and rng.random() < source.gap_rate:
        fill = "noise"
    if fill == "zero":
        return [0] * 4, 0
    if fill == "full":
        return [rng.randint(-8192, 8191) for _ in range(4)], 0
    if source.quiet:
        return [0] * 4, 1
    if source.constant is not None:
        return [source.constant] * 4, 1
    samples = []
    for phase in range(4):
        n = 4 * cycle + phase
        value = source.gain * levels[phase]
        for frequency, amplitude, offset in source.spurs:
            value += amplitude * math.cos(2.0 * math.pi * frequency * n / FRAME_SAMPLES + offset)
        for frequency, amplitude, offset in source.tones:
            value += amplitude * math.sin(2.0 * math.pi * frequency * n / FRAME_SAMPLES + offset)
        value += rng.gauss(0.0, source.noise)
        samples.append(model.saturate(int(math.floor(value + 0.5)), model.SAMPLE_W))
    valid = 0 if fill == "noise" else 1
    return samples, valid


def pack_samples(samples, valid):
    word = 0
    for phase, value in enumerate(samples):
        word |= model.to_unsigned(value, model.SAMPLE_W) << (14 * phase)
    return word | (valid << 56)


def pack_expected(out):
    return out["ser_data"] | (out["adc_dither"] << 64) | (out["ser_valid"] << 80)


def marks_at(segment, cycle):
    bits = 0
    for start, end, value in segment.marks:
        if start <= cycle < end:
            bits |= value
    return bits


# =============================================================================
# Channel simulation, one run and channel per task
# =============================================================================

def simulate_channel(task):
    name, channel, segments, residual_cases = task
    ram = [None] * model.RAM_WORDS
    stimulus = []
    expected = []
    reads = {}
    residual = {}

    for index, segment in enumerate(segments):
        rng = random.Random(segment.seed * 1000003 + channel * 7919 + index)
        unit = model.Channel(ram)
        nco = model.NcoBank()
        codes = []
        changes = sorted(segment.sources[channel], key=lambda item: item[0])
        requests = segment.requests[channel]
        pending_reads = segment.reads[channel]
        write_cycles = set(requests)
        values = {}
        source = Source()

        for cycle in range(segment.length):
            out = unit.outputs()
            for phase in range(4):
                codes.append((out["adc_dither"] >> (4 * phase)) & 0xF)

            # Register reads over their frame windows
            for event, word, low, high, nominal in pending_reads:
                if low <= cycle <= high:
                    values.setdefault(event, []).append(unit.read_register(word))

            # Converter samples
            while changes and changes[0][0] <= cycle:
                source = changes.pop(0)[1]
            levels = []
            for phase in range(4):
                position = 4 * cycle + phase - source.delay
                code = codes[position] if position >= 0 else model.CODE_ZERO
                levels.append(code - model.CODE_ZERO)
            samples, valid = converter_samples(source, cycle, levels, rng)

            # One clock
            for spur, value in segment.nco_writes.get(cycle, ()):
                nco.write(spur, value)
            refs = nco.step()
            unit.step(samples, valid, refs, requests.get(cycle))
            stimulus.append(pack_samples(samples, valid))
            expected.append(pack_expected(out))

            # Spur residual of the output, the same sums as the testbench forms
            window = ((marks_at(segment, cycle) >> MARK_WINDOW) & 0x7) - 1
            if window >= 0 and out["ser_valid"]:
                for phase in range(4):
                    y = model.to_signed(out["ser_data"] >> (16 * phase), 16) / 4.0
                    n = 4 * (cycle - 2) + phase
                    for spur, frequency in enumerate(residual_cases[window // WINDOW_ROLES]):
                        angle = 2.0 * math.pi * ((frequency * n) % FRAME_SAMPLES) / FRAME_SAMPLES
                        entry = residual.setdefault((window, spur), [0.0, 0.0, 0])
                        entry[0] += y * math.cos(angle)
                        entry[1] += y * math.sin(angle)
                        entry[2] += 1

        # A read may act anywhere in its frame window, so the register may
        # change there only through the bench's own writes
        for event, word, low, high, nominal in pending_reads:
            seen = values.get(event, [])
            for offset in range(1, len(seen)):
                cycle = low + offset
                if seen[offset] != seen[offset - 1] and not any(cycle - delay in write_cycles for delay in range(2, 7)):
                    raise ValueError(f"{name}: register {word} of channel {channel} changes in cycle {cycle} "
                                     f"of segment {index} under the read of event {event}")
            if seen:
                reads[event] = seen[nominal - low]
        missing = [item[0] for item in segment.reads[channel] if item[0] not in reads]
        if missing:
            raise ValueError(f"{name}: reads {missing} on channel {channel} lie outside the segment")

    return name, channel, stimulus, expected, reads, residual


# =============================================================================
# Schedule
# =============================================================================

@dataclasses.dataclass
class Event:
    kind: int
    addr: int = 0
    data: int = 0
    mask: int = MASK32
    alt: int = 0
    response: int = RESPONSE_OKAY
    timing: int = TIMING_AT
    flags: int = 0
    parity: int = PARITY_ANY
    segment: int = 0
    cycle: int = 0
    deadline: int = NO_DEADLINE
    limit: int = 0

    def encode(self):
        word = self.data & MASK32
        word |= (self.mask & MASK32) << 32
        word |= (self.alt & MASK32) << 64
        word |= (self.addr & 0xFFF) << 96
        word |= self.kind << 108
        word |= self.response << 112
        word |= self.timing << 116
        word |= self.flags << 120
        word |= self.parity << 124
        word |= self.segment << 128
        word |= self.cycle << 136
        word |= self.deadline << 152
        word |= self.limit << 168
        return word


class Scenario:

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.events = []
        self.segments = []
        self.residual_cases = []
        self.flags = 0
        self.probe_channels = 0
        self.div = DIV_RESET
        self.freq = [0] * model.N_SPUR
        self.frame_index = -1
        self.slot = 0
        self.scan_cycles = 0
        self.preset_cycle = 0
        self.outcomes = {}
        self.segment(START_POWER, RESTART_POWER)

    # -------------------------------------------------------------------------
    # Segments and frames
    # -------------------------------------------------------------------------

    @property
    def current(self):
        return self.segments[-1]

    def segment(self, rule, restart_limit):
        self.segments.append(Segment(rule, restart_limit, seed=self.seed * 31 + len(self.segments)))
        self.freq = [0] * model.N_SPUR
        self.frame_index = 0
        self.slot = 0

    def source(self, channel, source, frame=0, cycle=None):
        start = frame * FRAME if cycle is None else cycle
        self.current.sources[channel].append((start, source))

    def mark(self, bit, start, end):
        self.current.marks.append((start, end, 1 << bit))

    # Three frames of residual measurement from the given frame
    def window(self, case, role, frame):
        code = WINDOW_ROLES * case + role + 1
        self.current.marks.append((frame * FRAME, (frame + 3) * FRAME, code << MARK_WINDOW))

    def frame(self, index):
        if index < self.frame_index or (index == self.frame_index and self.slot > OP_START):
            raise ValueError(f"{self.name}: frame {index} is already past")
        self.frame_index = index
        self.slot = OP_START

    # The first event of a frame waits for its slot, the rest follow back to
    # back, and each must complete by DEADLINE in the same frame.
    def _place(self, event, budget):
        if self.slot < OP_START:
            self.frame(self.frame_index)
        if self.slot + budget > DEADLINE:
            self.frame(self.frame_index + 1)
        start = self.frame_index * FRAME
        nominal = start + self.slot
        if self.slot == OP_START:
            event.timing = TIMING_AT
            event.cycle = nominal
        else:
            event.timing = TIMING_AFTER
            event.cycle = 0
        event.segment = len(self.segments) - 1
        event.deadline = start + DEADLINE
        self.slot += budget
        self.events.append(event)
        return nominal

    def _after(self, event, pclk=0, deadline=NO_DEADLINE):
        event.timing = TIMING_AFTER
        event.cycle = pclk
        event.segment = len(self.segments) - 1
        event.deadline = deadline
        self.events.append(event)

    # -------------------------------------------------------------------------
    # Register accesses in frame slots
    # -------------------------------------------------------------------------

    def write(self, addr, data, response=RESPONSE_OKAY):
        bridged = addr >= 0x100
        event = Event(EVENT_WRITE, addr=addr, data=data & MASK32, response=response)
        nominal = self._place(event, BRIDGE_CYCLES if bridged else LOCAL_CYCLES)
        if response != RESPONSE_OKAY:
            return
        if addr >= 0x800:
            channel = (addr - 0x800) >> 8
            word = ((addr & 0xFF) >> 2)
            self.current.requests[channel][nominal] = (1, word, data & MASK32)
        elif addr >= 0x100 and (addr - 0x100) >> 2 < model.N_SPUR:
            spur = (addr - 0x100) >> 2
            self.current.nco_writes.setdefault(nominal, []).append((spur, data))
            self.freq[spur] = reduce_freq(data)

    def read(self, addr, expect=None, mask=MASK32, response=RESPONSE_OKAY):
        bridged = addr >= 0x100
        event = Event(EVENT_READ, addr=addr, mask=mask, response=response)
        nominal = self._place(event, BRIDGE_CYCLES if bridged else LOCAL_CYCLES)
        self._expect(event, addr, expect, nominal, event.deadline)
        return event

    def _expect(self, event, addr, expect, low, high):
        if expect is not None:
            event.data = expect & MASK32
        elif addr >= 0x800:
            channel = (addr - 0x800) >> 8
            word = (addr & 0xFF) >> 2
            start = self.frame_index * FRAME + OP_START
            self.current.reads[channel].append((len(self.events) - 1, word, start, high, low))
        elif addr == ADDRESS_ID:
            event.data = ID_VALUE
        elif addr == ADDRESS_DIV:
            event.data = self.div
        elif 0x100 <= addr < 0x100 + 4 * model.N_SPUR:
            event.data = self.freq[(addr - 0x100) >> 2]
        else:
            raise ValueError(f"{self.name}: no expected value for read of {addr:#x}")

    def channel_write(self, channel, word, data):
        self.write(channel_address(channel, word), data)

    def channel_read(self, channel, word, mask=MASK32):
        return self.read(channel_address(channel, word), mask=mask)

    # Channel STATUS read with the outcome that the specification states,
    # which the model must give too
    def status_outcome(self, channel, value):
        event = self.channel_read(channel, model.REG_STATUS)
        self.outcomes[len(self.events) - 1] = value
        return event

    # The testbench adds a read of FREQ[0] when the count of bridged
    # transfers has the other parity, since an earlier answer may vary.
    def parity(self, parity):
        event = Event(EVENT_PARITY, addr=freq_address(0), data=self.freq[0], parity=parity)
        self._place(event, BRIDGE_CYCLES)

    # Sticky reset bit set, cleared once the APB side sees the core running
    def status_sequence(self):
        self.poll(ADDRESS_STATUS, 0, STATUS_IN_RESET)
        self.read(ADDRESS_STATUS, STATUS_SEEN | STATUS_LOCK)
        self.write(ADDRESS_STATUS, STATUS_SEEN)
        self.read(ADDRESS_STATUS, STATUS_LOCK)

    def poll(self, addr, data, mask, limit=16):
        self._place(Event(EVENT_POLL, addr=addr, data=data, mask=mask, limit=limit), LOCAL_CYCLES * 2)

    # -------------------------------------------------------------------------
    # Accesses outside frame slots
    # -------------------------------------------------------------------------

    def write_after(self, addr, data, response, pclk=0, deadline=NO_DEADLINE):
        self._after(Event(EVENT_WRITE, addr=addr, data=data & MASK32, response=response), pclk, deadline)

    def read_after(self, addr, expect, response, mask=MASK32, pclk=0):
        self._after(Event(EVENT_READ, addr=addr, data=expect & MASK32, mask=mask, response=response), pclk)

    def poll_after(self, addr, data, mask, limit, pclk=0):
        self._after(Event(EVENT_POLL, addr=addr, data=data, mask=mask, limit=limit), pclk)

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def _end_segment(self, trigger):
        self.current.length = trigger + RESET_WINDOW
        if self.current.length > 0xFFFF:
            raise ValueError(f"{self.name}: segment too long for the cycle field")

    def _trigger_slot(self, frame, position):
        self.frame(frame)
        self.slot = position
        return frame * FRAME + position

    def rst_low(self, frame, position, parity):
        trigger = self._trigger_slot(frame, position)
        self.events.append(Event(EVENT_RST_LOW, timing=TIMING_AT, segment=len(self.segments) - 1,
                                 cycle=trigger, parity=parity))
        self._end_segment(trigger)

    # rst_n rises the given number of cycles before a frame start of the
    # old timeline, after the pclk edge that follows. The core must restart
    # at the first frame start at least 32 cycles on: that one when it is
    # far enough for the synchronizers and the frame_sync pipeline, else
    # the next.
    def rst_high(self, position):
        frame = self.current.length // FRAME + 2
        release = frame * FRAME - position
        self.events.append(Event(EVENT_RST_HIGH, timing=TIMING_OLD, segment=len(self.segments) - 1,
                                 cycle=release))
        self.div = DIV_RESET
        return position + 12 if position >= 48 else position + FRAME + 12

    def preset_low(self, frame, position, parity):
        trigger = self._trigger_slot(frame, position)
        self.events.append(Event(EVENT_PRESET_LOW, timing=TIMING_AT, segment=len(self.segments) - 1,
                                 cycle=trigger, parity=parity))
        self.preset_cycle = trigger
        self.slot = DEADLINE

    def preset_high(self, pclk):
        self._after(Event(EVENT_PRESET_HIGH), pclk)

    def lock_drop(self, frame, position, parity):
        trigger = self._trigger_slot(frame, position)
        self.events.append(Event(EVENT_LOCK_DROP, timing=TIMING_AT, segment=len(self.segments) - 1,
                                 cycle=trigger, parity=parity))
        self._end_segment(trigger)

    # Bridged write with a core reset asserted as its access phase begins
    def inflight(self, frame, position, addr, data, inject, parity):
        trigger = self._trigger_slot(frame, position)
        flags = FLAG_INJECT_RST if inject == "rst" else FLAG_INJECT_LOCK
        self.events.append(Event(EVENT_WRITE, addr=addr, data=data, response=RESPONSE_ERROR, flags=flags,
                                 timing=TIMING_AT, segment=len(self.segments) - 1, cycle=trigger,
                                 parity=parity))
        self._end_segment(trigger)

    # Bridged write in the first cycle after presetn rises, with rst_n taken
    # low once the given number of wait states has passed
    def inflight_after_preset(self, addr, data, waits, parity):
        trigger = self.preset_cycle + INFLIGHT_MARGIN
        self._after(Event(EVENT_WRITE, addr=addr, data=data, response=RESPONSE_ERROR, flags=FLAG_INJECT_RST,
                          parity=parity, limit=waits))
        self._end_segment(trigger)

    # The core runs from scan_clk for the given number of cycles from the
    # slot of this event, and the accesses that follow use that clock
    def test_clock(self, cycles):
        event = Event(EVENT_TEST_CLOCK, data=cycles)
        self._place(event, 4)
        event.deadline = NO_DEADLINE
        self.scan_cycles += cycles

    def div_write(self, frame, position, value):
        trigger = self._trigger_slot(frame, position)
        relock = value != self.div
        self.events.append(Event(EVENT_WRITE, addr=ADDRESS_DIV, data=value,
                                 flags=FLAG_RELOCK if relock else 0, timing=TIMING_AT,
                                 segment=len(self.segments) - 1, cycle=trigger,
                                 deadline=frame * FRAME + DEADLINE))
        self.div = value
        if relock:
            self._end_segment(trigger)
        else:
            self.slot = position + LOCAL_CYCLES

    # Write in the first APB cycle after the core reset ends. The APB side
    # may not see the release yet, so either answer is allowed, and a later
    # read checks that the write took effect exactly when it answered okay.
    def first_access(self, channel):
        event = Event(EVENT_WRITE, addr=channel_address(channel, model.REG_WDATA_LO), data=0x5A5A0000 | channel,
                      response=RESPONSE_EITHER, timing=TIMING_AT, segment=len(self.segments) - 1, cycle=1,
                      deadline=DEADLINE)
        self.events.append(event)
        self.frame_index = 0
        self.slot = OP_START + BRIDGE_CYCLES

    def first_access_check(self, channel):
        event = self.channel_read(channel, model.REG_WDATA_LO)
        event.flags |= FLAG_CONDITIONAL
        event.alt = 0x5A5A0000 | channel

    def finish(self, frames):
        self.current.length = frames * FRAME

    # -------------------------------------------------------------------------
    # Common configuration
    # -------------------------------------------------------------------------

    def write_freqs(self, bins):
        for spur, frequency in enumerate(bins):
            self.write(freq_address(spur), frequency)

    def configure(self, channels, control, steps, delays=None, seeds=None):
        for channel in channels:
            if delays is not None:
                self.channel_write(channel, model.REG_DELAY, delays[channel])
            if seeds is not None:
                self.channel_write(channel, model.REG_SEED, seeds[channel])
            self.channel_write(channel, model.REG_STEP, steps[channel])
        for channel in channels:
            self.channel_write(channel, model.REG_CONTROL, control[channel])

    def end_frame(self):
        return self.frame_index + (1 if self.slot >= OP_START else 0)


# =============================================================================
# Channel sources
# =============================================================================

GAINS  = (37.0, 22.5, 45.0, 30.0, 51.0, 18.0, 40.0, 27.5)
DELAYS = (23, 0, 63, 7, 40, 1, 12, 55)

# Delays that together select every tap of the history
DELAY_STEPS = tuple(range(0, 64, 4)) + (63,)

# Frame position of a spur phase change that keeps the loop moving at a save
SAVE_PHASE_CHANGE = 230


def seeds_for(rng):
    return [rng.randrange(1, 1 << 23) for _ in range(CHANNELS)]


def converging_sources(rng, bins, tone=40.0, noise=1.2):
    sources = []
    for channel in range(CHANNELS):
        spurs = tuple((bins[spur], rng.uniform(40.0, 150.0), rng.uniform(0.0, 2.0 * math.pi))
                      for spur in range(len(bins)))
        tones = ((rng.choice((97, 211, 389, 503)), tone * rng.uniform(0.5, 1.0), rng.uniform(0.0, 6.28)),)
        sources.append(Source(gain=GAINS[channel], delay=DELAYS[channel], spurs=spurs, tones=tones,
                              noise=noise))
    return sources


def busy_sources(rng, bins):
    sources = []
    for channel in range(CHANNELS):
        spurs = tuple((bins[spur], rng.uniform(60.0, 400.0), rng.uniform(0.0, 2.0 * math.pi))
                      for spur in range(len(bins)))
        tones = ((rng.uniform(20.0, 500.0), rng.uniform(1500.0, 3000.0), rng.uniform(0.0, 6.28)),
                 (rng.uniform(20.0, 500.0), rng.uniform(200.0, 800.0), rng.uniform(0.0, 6.28)))
        sources.append(Source(gain=GAINS[channel], delay=DELAYS[channel], spurs=spurs, tones=tones,
                              noise=rng.uniform(5.0, 30.0)))
    return sources


def with_spurs(rng, sources, bins):
    changed = []
    for source in sources:
        spurs = tuple((frequency, rng.uniform(40.0, 150.0), rng.uniform(0.0, 2.0 * math.pi)) for frequency in bins)
        changed.append(dataclasses.replace(source, spurs=spurs))
    return changed


def place_sources(scenario, sources, frame=0, cycle=None):
    for channel, source in enumerate(sources):
        scenario.source(channel, source, frame, cycle)


# =============================================================================
# Runs
# =============================================================================

def run_workload():
    """Loop probe, latency after a gap, then sustained full-rate traffic."""
    scenario = Scenario("workload", 11)
    rng = random.Random(11)
    bins = spur_bins((136, 48))
    probe_channels = (0, 7)
    scenario.flags = INFO_FLAG_FIGURES | INFO_FLAG_PROBE
    scenario.probe_channels = sum(1 << channel for channel in probe_channels)

    # Loop probe: quiet input, spur loop only, FREQ zero so the cosine is 2047
    quiet = Source(quiet=True)
    probe_cycle = 3 * FRAME + 100
    sources = busy_sources(rng, bins)
    for channel in range(CHANNELS):
        if channel in probe_channels:
            scenario.source(channel, dataclasses.replace(quiet, impulses=((probe_cycle, 64),)))
        else:
            scenario.source(channel, sources[channel])
    scenario.mark(MARK_PROBE, probe_cycle, probe_cycle + 1)
    scenario.frame(1)
    for channel in probe_channels:
        scenario.channel_write(channel, model.REG_STEP, step_word(31, 4))
        scenario.channel_write(channel, model.REG_CONTROL, CONTROL_SPUR)

    # Workload configuration
    scenario.frame(4)
    for channel in probe_channels:
        scenario.source(channel, sources[channel], 4)
    seeds = seeds_for(rng)
    scenario.write_freqs(bins)
    for channel in probe_channels:
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_CLEAR))
    steps = [step_word(12 + channel % 3, 7 + channel % 2) for channel in range(CHANNELS)]
    scenario.configure(range(CHANNELS), [CONTROL_ALL] * CHANNELS, steps, DELAYS, seeds)
    scenario.status_sequence()

    # Gap for the latency, then the measured window
    gap_frame = scenario.end_frame() + 1
    gap_start = gap_frame * FRAME + 40
    for channel in range(CHANNELS):
        source = dataclasses.replace(sources[channel], gaps=((gap_start, gap_start + 24, "zero"),))
        scenario.source(channel, source, gap_frame)
    scenario.mark(MARK_LATENCY, gap_start, gap_start + 40)
    window = gap_frame + 2
    scenario.mark(MARK_GSPS, window * FRAME, (window + 8) * FRAME)
    scenario.finish(window + 9)
    return scenario


def converge_and_save(scenario, rng, cases, plans, seeds):
    """Converge, save, load back with the spur loop frozen, measure, case by case."""
    sources = converging_sources(rng, cases[0])
    case_sources = [sources] + [with_spurs(rng, sources, bins) for bins in cases[1:]]
    place_sources(scenario, sources)
    scenario.window(0, WINDOW_REFERENCE, 1)
    scenario.frame(1)
    scenario.status_sequence()
    scenario.write_freqs(cases[0])
    steps = [step_word(10, 6)] * CHANNELS
    scenario.configure(range(CHANNELS), [CONTROL_ALL] * CHANNELS, steps, DELAYS, seeds)
    frame = 0
    for case, bins in enumerate(cases):

        # Next frequencies from cleared coefficients, measured before the spur loop starts
        if case > 0:
            scenario.frame(frame)
            for channel in range(CHANNELS):
                scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_CLEAR))
            scenario.write_freqs(bins)
            start = scenario.end_frame()
            place_sources(scenario, case_sources[case], start)
            scenario.window(case, WINDOW_REFERENCE, start)
            scenario.frame(start)
            for channel in range(CHANNELS):
                scenario.channel_write(channel, model.REG_STEP, steps[channel])
            scenario.frame(start + 2)
            for channel in range(CHANNELS):
                scenario.channel_write(channel, model.REG_CONTROL, CONTROL_ALL)

        # Converge, freeze, save, load back
        scenario.frame(scenario.end_frame() + 5)
        for channel in range(CHANNELS):
            scenario.channel_write(channel, model.REG_STEP, step_word(11, 9))
        scenario.frame(scenario.end_frame() + 1)
        for channel in range(CHANNELS):
            scenario.channel_write(channel, model.REG_CONTROL, CONTROL_DITHER | CONTROL_GAIN)
        for channel in range(CHANNELS):
            scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_SAVE, plans[case][channel]))

        # Frozen accumulators read in full, since a saved plan keeps 10 bits
        scenario.frame(scenario.end_frame())
        for channel in range(CHANNELS):
            for word in range(2 * model.N_SPUR):
                scenario.channel_read(channel, model.REG_SPUR_BASE + word)
        scenario.frame(scenario.end_frame())
        for channel in range(CHANNELS):
            scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_LOAD, plans[case][channel]))
        first = scenario.end_frame() + 1
        scenario.window(case, WINDOW_SAVED, first)
        scenario.frame(first)
        for channel in (0, 5):
            scenario.channel_read(channel, model.REG_SPUR_BASE)
            scenario.channel_read(channel, model.REG_SPUR_BASE + 1)
        frame = first + 3
    return case_sources, frame


def reload_and_measure(scenario, case_sources, cases, plans, seeds):
    """Configure after a core reset, load each saved plan with its frequencies, measure."""
    place_sources(scenario, case_sources[0])
    scenario.frame(1)
    scenario.write_freqs(cases[0])
    steps = [step_word(10, 6)] * CHANNELS
    scenario.configure(range(CHANNELS), [CONTROL_DITHER | CONTROL_GAIN] * CHANNELS, steps, DELAYS, seeds)
    frame = 0
    for case, bins in enumerate(cases):
        if case > 0:
            scenario.frame(frame)
            scenario.write_freqs(bins)
            place_sources(scenario, case_sources[case], scenario.end_frame())
        for channel in range(CHANNELS):
            scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_LOAD, plans[case][channel]))
        first = scenario.end_frame() + 2
        scenario.window(case, WINDOW_RELOADED, first)
        scenario.frame(first)
        for channel in (0, 5):
            scenario.channel_read(channel, model.REG_SPUR_BASE)
            scenario.channel_read(channel, model.REG_SPUR_BASE + 1)
        frame = first + 3
    scenario.finish(frame)


def run_plan_reload():
    """Converge at fs/8 and 62.5 MHz, save, run on, reset the core, reload."""
    scenario = Scenario("plan_reload", 21)
    rng = random.Random(21)
    cases = spur_cases((136, 16))
    plans = [[3 + 11 * channel + case for channel in range(CHANNELS)] for case in range(len(cases))]
    seeds = seeds_for(rng)
    scenario.flags = INFO_FLAG_RESIDUAL
    scenario.residual_cases = cases
    case_sources, frame = converge_and_save(scenario, rng, cases, plans, seeds)

    # Run on with the spur loop adapting from zero
    scenario.frame(frame)
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_CLEAR))
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_CONTROL, CONTROL_ALL)
    scenario.rst_low(scenario.end_frame() + 1, 90, PARITY_ANY)
    scenario.read_after(ADDRESS_STATUS, STATUS_SEEN | STATUS_IN_RESET, RESPONSE_OKAY,
                        mask=STATUS_SEEN | STATUS_IN_RESET, pclk=3)
    limit = scenario.rst_high(60)
    scenario.segment(START_CADENCE, limit)
    reload_and_measure(scenario, case_sources, cases, plans, seeds)
    return scenario


def run_relock():
    """Save a plan at fs/8, relock the PLL through DIV, reload on the new frame."""
    scenario = Scenario("relock", 31)
    rng = random.Random(31)
    cases = spur_cases((136, 16))[:1]
    plans = [[100 + channel for channel in range(CHANNELS)]]
    seeds = seeds_for(rng)
    scenario.flags = INFO_FLAG_RESIDUAL
    scenario.residual_cases = cases
    case_sources, frame = converge_and_save(scenario, rng, cases, plans, seeds)

    # Writing the value DIV holds does nothing
    scenario.div_write(frame, OP_START, DIV_RESET)
    scenario.read(ADDRESS_DIV)
    scenario.read(ADDRESS_STATUS, STATUS_LOCK)

    # Relock at 16, then back at 17
    scenario.div_write(frame + 1, 60, 16)
    scenario.segment(START_FREE, RESTART_RELOCK)
    place_sources(scenario, case_sources[0])
    scenario.frame(0)
    scenario.status_sequence()
    scenario.read(ADDRESS_DIV)
    scenario.div_write(scenario.end_frame() + 1, 60, DIV_RESET)
    scenario.segment(START_FREE, RESTART_RELOCK)
    scenario.frame(0)
    scenario.status_sequence()
    scenario.read(ADDRESS_DIV)
    reload_and_measure(scenario, case_sources, cases, plans, seeds)
    return scenario


def traffic(scenario, rng, bins, seeds=None, delays=None):
    """Traffic with both loops adapting, short configuration."""
    sources = converging_sources(rng, bins, tone=200.0, noise=3.0)
    place_sources(scenario, sources)
    scenario.write_freqs(bins)
    steps = [step_word(10, 6)] * CHANNELS
    scenario.configure(range(CHANNELS), [CONTROL_ALL] * CHANNELS, steps, delays, seeds)
    return sources


def after_core_reset(scenario, channel):
    """Accesses in the first APB cycles after a core reset.

    The first access comes on the second or third pclk edge after the core
    reset ends, and the read follows it at once, so one of the two is the
    first transfer that the bridge takes, on the third or fourth edge.
    """
    scenario.first_access(channel)
    scenario.read_after(channel_address(channel ^ 1, model.REG_CONTROL), 0, RESPONSE_OKAY)
    scenario.poll_after(ADDRESS_STATUS, 0, STATUS_IN_RESET, limit=40)
    scenario.frame(1)
    scenario.first_access_check(channel)


def run_resets():
    """rst_n and presetn alone in mid-traffic, DIV under rst_n and presetn."""
    scenario = Scenario("resets", 41)
    rng = random.Random(41)
    bins = spur_bins((272, 40))
    delays = [0] * CHANNELS
    seeds = seeds_for(rng)

    scenario.frame(1)
    scenario.status_sequence()
    sources = traffic(scenario, rng, bins, seeds, delays)

    # presetn alone after an odd count, a CLEAR last before it, and the last
    # spur moved to 60 by the first write after it
    frame = scenario.end_frame() + 1
    scenario.frame(frame)
    scenario.parity(0)
    scenario.channel_write(2, model.REG_COMMAND, command_word(model.OP_CLEAR))
    scenario.preset_low(frame + 1, 30, 1)
    scenario.preset_high(pclk=3)
    last = model.N_SPUR - 1
    scenario.write_after(freq_address(last), 60, RESPONSE_OKAY, deadline=(frame + 1) * FRAME + DEADLINE)
    scenario.freq[last] = 60
    scenario.current.nco_writes.setdefault((frame + 1) * FRAME + 120, []).append((last, 60))
    for channel in range(CHANNELS):
        spurs = sources[channel].spurs[:last] + ((60,) + sources[channel].spurs[last][1:],)
        scenario.source(channel, dataclasses.replace(sources[channel], spurs=spurs), frame + 2)
    scenario.read_after(ADDRESS_DIV, DIV_RESET, RESPONSE_OKAY)
    scenario.frame(frame + 2)
    scenario.status_sequence()
    scenario.read(freq_address(last))

    # presetn alone after an even count, first access a read
    frame = scenario.end_frame()
    scenario.frame(frame)
    scenario.parity(1)
    scenario.channel_write(4, model.REG_COMMAND, command_word(model.OP_CLEAR))
    scenario.preset_low(frame + 1, 30, 0)
    scenario.preset_high(pclk=2)
    scenario.read_after(freq_address(0), scenario.freq[0], RESPONSE_OKAY)
    scenario.read_after(ADDRESS_ID, ID_VALUE, RESPONSE_OKAY)
    scenario.frame(frame + 2)
    scenario.status_sequence()

    # rst_n alone after an odd count, with DIV accesses while it is low
    frame = scenario.end_frame()
    scenario.frame(frame)
    scenario.parity(0)
    scenario.channel_write(3, model.REG_CONTROL, CONTROL_DITHER | CONTROL_SPUR)
    scenario.rst_low(frame + 1, 40, 1)
    scenario.write_after(ADDRESS_DIV, 16, RESPONSE_AT_ONCE, pclk=3)
    scenario.read_after(ADDRESS_DIV, 0, RESPONSE_AT_ONCE, mask=0)
    scenario.read_after(channel_address(0, model.REG_CONTROL), 0, RESPONSE_AT_ONCE, mask=0)
    scenario.read_after(ADDRESS_STATUS, STATUS_SEEN | STATUS_IN_RESET, RESPONSE_OKAY,
                        mask=STATUS_SEEN | STATUS_IN_RESET)
    scenario.write_after(ADDRESS_STATUS, STATUS_SEEN, RESPONSE_OKAY)
    scenario.read_after(ADDRESS_STATUS, STATUS_SEEN | STATUS_IN_RESET, RESPONSE_OKAY,
                        mask=STATUS_SEEN | STATUS_IN_RESET)
    limit = scenario.rst_high(60)
    scenario.write_after(ADDRESS_DIV, 16, RESPONSE_AT_ONCE)
    scenario.poll_after(ADDRESS_DIV, DIV_RESET, 0xFFFF, limit=4)
    scenario.segment(START_CADENCE, limit)
    after_core_reset(scenario, 5)
    traffic(scenario, rng, bins)

    # rst_n alone after an even count, with a write in flight
    frame = scenario.end_frame()
    scenario.frame(frame)
    scenario.parity(0)
    scenario.inflight(frame + 1, 40, channel_address(6, model.REG_CONTROL), CONTROL_DITHER, "rst", 0)
    scenario.read_after(ADDRESS_STATUS, STATUS_SEEN | STATUS_IN_RESET, RESPONSE_OKAY,
                        mask=STATUS_SEEN | STATUS_IN_RESET, pclk=1)
    limit = scenario.rst_high(20)
    scenario.write_after(ADDRESS_DIV, 16, RESPONSE_AT_ONCE, pclk=1)
    scenario.read_after(ADDRESS_DIV, DIV_RESET, RESPONSE_OKAY)
    scenario.segment(START_CADENCE, limit)
    after_core_reset(scenario, 2)
    scenario.channel_read(6, model.REG_CONTROL)
    traffic(scenario, rng, bins)

    # rst_n while the first write after presetn waits for the bridge
    frame = scenario.end_frame() + 1
    scenario.preset_low(frame, 30, PARITY_ANY)
    scenario.preset_high(pclk=3)
    scenario.inflight_after_preset(channel_address(3, model.REG_CONTROL), CONTROL_DITHER, 2, PARITY_ANY)
    limit = scenario.rst_high(20)
    scenario.segment(START_CADENCE, limit)
    after_core_reset(scenario, 4)
    scenario.channel_read(3, model.REG_CONTROL)

    # DIV written after the release works, and relocks at 16
    frame = scenario.end_frame() + 1
    scenario.div_write(frame, 40, 16)
    scenario.segment(START_FREE, RESTART_RELOCK)
    scenario.frame(0)
    scenario.status_sequence()
    scenario.read(ADDRESS_DIV)
    traffic(scenario, rng, bins)

    # presetn alone with DIV at 16 leaves lock and the channels running
    frame = scenario.end_frame() + 1
    scenario.frame(frame)
    scenario.parity(0)
    scenario.channel_write(1, model.REG_COMMAND, command_word(model.OP_CLEAR))
    scenario.preset_low(frame + 1, 30, 1)
    scenario.preset_high(pclk=3)
    scenario.read_after(ADDRESS_DIV, 16, RESPONSE_OKAY)
    scenario.frame(frame + 2)
    scenario.status_sequence()
    scenario.read(ADDRESS_DIV)
    scenario.finish(frame + 4)
    return scenario


def run_lock_drop():
    """One-cycle lock drops in mid-traffic, idle and with a write in flight."""
    scenario = Scenario("lock_drop", 51)
    rng = random.Random(51)
    bins = spur_bins((68, 544))
    seeds = seeds_for(rng)

    scenario.frame(1)
    scenario.status_sequence()
    traffic(scenario, rng, bins, seeds, DELAYS)

    # Drop after an odd count; a clear during the reset does not stick
    frame = scenario.end_frame() + 1
    scenario.frame(frame)
    scenario.parity(0)
    scenario.channel_write(0, model.REG_CONTROL, CONTROL_DITHER | CONTROL_GAIN)
    scenario.lock_drop(frame + 1, 50, 1)
    scenario.read_after(channel_address(3, model.REG_STEP), 0, RESPONSE_AT_ONCE, mask=0, pclk=3)
    scenario.read_after(ADDRESS_STATUS, STATUS_SEEN | STATUS_IN_RESET, RESPONSE_OKAY,
                        mask=STATUS_SEEN | STATUS_IN_RESET)
    scenario.write_after(ADDRESS_STATUS, STATUS_SEEN, RESPONSE_OKAY)
    scenario.read_after(ADDRESS_STATUS, STATUS_SEEN | STATUS_IN_RESET, RESPONSE_OKAY,
                        mask=STATUS_SEEN | STATUS_IN_RESET)
    scenario.segment(START_FREE, RESTART_LOCK)
    after_core_reset(scenario, 7)
    scenario.status_sequence()
    traffic(scenario, rng, bins, seeds, DELAYS)

    # Drop after an even count with a write in flight
    frame = scenario.end_frame() + 1
    scenario.frame(frame)
    scenario.parity(0)
    scenario.inflight(frame + 1, 50, channel_address(4, model.REG_CONTROL), CONTROL_DITHER, "lock", 0)
    scenario.segment(START_FREE, RESTART_LOCK)
    after_core_reset(scenario, 1)
    scenario.channel_read(4, model.REG_CONTROL)
    scenario.status_sequence()
    traffic(scenario, rng, bins, seeds, DELAYS)
    scenario.finish(scenario.end_frame() + 4)
    return scenario


def run_spur_list():
    """Saves at the coefficient limits, word access, overrun, sticky bits."""
    scenario = Scenario("spur_list", 61)
    rng = random.Random(61)
    bins = spur_bins((40, 200))
    seeds = seeds_for(rng)
    sources = converging_sources(rng, bins)

    # Channels 0 and 1 drive spur 0 past the storable range, each sign
    omega = 2.0 * math.pi * bins[0] / FRAME_SAMPLES
    for channel, angle in ((0, math.pi / 4), (1, -3 * math.pi / 4)):
        spurs = ((bins[0], 1000.0, angle - 12 * omega),) + sources[channel].spurs[1:]
        sources[channel] = dataclasses.replace(sources[channel], spurs=spurs)

    # Channels 3 and 4 drive the dither gain past its range, each sign
    for channel, gain in ((3, 700.0), (4, -700.0)):
        sources[channel] = dataclasses.replace(sources[channel], gain=gain)
    place_sources(scenario, sources)
    scenario.frame(1)
    scenario.write_freqs(bins)
    steps = [step_word(8 if channel in (3, 4) else 10, 3 if channel < 2 else 6) for channel in range(CHANNELS)]
    scenario.configure(range(CHANNELS), [CONTROL_ALL] * CHANNELS, steps, DELAYS, seeds)

    # Freeze, read the clamped accumulators and the sticky bit
    frame = scenario.end_frame() + 4
    scenario.frame(frame)
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_CONTROL, CONTROL_DITHER)
    scenario.frame(scenario.end_frame() + 1)
    for channel in (0, 1):
        scenario.channel_read(channel, model.REG_SPUR_BASE)
        scenario.channel_read(channel, model.REG_SPUR_BASE + 1)
        scenario.channel_read(channel, model.REG_STATUS)
        scenario.channel_write(channel, model.REG_STATUS, CHANNEL_COEF_SAT | CHANNEL_OUT_SAT)
        scenario.channel_read(channel, model.REG_STATUS)
    for channel in (3, 4):
        scenario.channel_read(channel, model.REG_GAIN)
        scenario.channel_read(channel, model.REG_STATUS, mask=CHANNEL_COEF_SAT)

    # Save at the limits and read the words
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_SAVE, 9 + channel))
    scenario.frame(scenario.end_frame())
    for channel in (0, 1, 6):
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_WORD_READ, 9 + channel))
        scenario.channel_read(channel, model.REG_RDATA_LO)
        scenario.channel_read(channel, model.REG_RDATA_HI)

    # Word write, save over it, word read: unused bits come back zero
    scenario.frame(scenario.end_frame())
    scenario.channel_write(2, model.REG_WDATA_LO, MASK32)
    scenario.channel_write(2, model.REG_WDATA_HI, MASK32)
    scenario.channel_write(2, model.REG_COMMAND, command_word(model.OP_WORD_WRITE, 127))
    scenario.channel_write(2, model.REG_COMMAND, command_word(model.OP_WORD_READ, 127))
    scenario.channel_read(2, model.REG_RDATA_HI)
    scenario.channel_write(2, model.REG_COMMAND, command_word(model.OP_SAVE, 127))
    scenario.frame(scenario.end_frame())
    scenario.channel_write(2, model.REG_COMMAND, command_word(model.OP_WORD_READ, 127))
    scenario.channel_read(2, model.REG_RDATA_LO)
    scenario.channel_read(2, model.REG_RDATA_HI)

    # Load the limit plans back after a clear
    for channel in (0, 1):
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_CLEAR))
    scenario.frame(scenario.end_frame())
    for channel in (0, 1):
        scenario.channel_read(channel, model.REG_SPUR_BASE)
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_LOAD, 9 + channel))
    scenario.frame(scenario.end_frame())
    for channel in (0, 1):
        scenario.channel_read(channel, model.REG_SPUR_BASE)
        scenario.channel_read(channel, model.REG_SPUR_BASE + 1)
        scenario.channel_read(channel, model.REG_GAIN)

    # A command while busy is dropped; ops 0, 6 and 7 set nothing
    scenario.frame(scenario.end_frame())
    scenario.channel_write(4, model.REG_COMMAND, command_word(model.OP_LOAD, 13))
    scenario.channel_write(4, model.REG_COMMAND, command_word(model.OP_CLEAR))
    scenario.channel_read(4, model.REG_STATUS, mask=CHANNEL_BUSY | CHANNEL_OVERRUN)
    scenario.frame(scenario.end_frame())
    scenario.channel_write(5, model.REG_COMMAND, command_word(model.OP_LOAD, 14))
    scenario.channel_write(5, model.REG_COMMAND, command_word(6, 14))
    scenario.channel_read(5, model.REG_STATUS, mask=CHANNEL_BUSY | CHANNEL_OVERRUN)
    scenario.frame(scenario.end_frame())
    scenario.channel_write(4, model.REG_COMMAND, command_word(7))
    scenario.channel_read(4, model.REG_STATUS, mask=CHANNEL_BUSY | CHANNEL_OVERRUN)
    scenario.channel_write(4, model.REG_STATUS, CHANNEL_OVERRUN)
    scenario.frame(scenario.end_frame())
    scenario.channel_read(4, model.REG_STATUS, mask=CHANNEL_BUSY | CHANNEL_OVERRUN)
    scenario.channel_write(4, model.REG_COMMAND, command_word(0))
    scenario.channel_read(4, spur_register(2))

    # A load meets an update in its cycle; commands meet a pending save and clear
    scenario.frame(scenario.end_frame())
    scenario.channel_write(3, model.REG_CONTROL, CONTROL_ALL)
    scenario.frame(scenario.end_frame() + 1)
    scenario.channel_write(3, model.REG_COMMAND, command_word(model.OP_LOAD, 12))
    scenario.channel_write(6, model.REG_COMMAND, command_word(model.OP_SAVE, 40))
    scenario.channel_write(6, model.REG_COMMAND, command_word(model.OP_LOAD, 40))
    scenario.channel_read(6, model.REG_STATUS, mask=CHANNEL_BUSY | CHANNEL_OVERRUN)
    scenario.frame(scenario.end_frame())
    scenario.channel_write(6, model.REG_COMMAND, command_word(model.OP_CLEAR))
    scenario.channel_write(6, model.REG_COMMAND, command_word(model.OP_SAVE, 41))
    scenario.channel_read(6, model.REG_STATUS, mask=CHANNEL_BUSY | CHANNEL_OVERRUN)

    # Large input against limit coefficients saturates the output
    frame = scenario.end_frame()
    for channel in (0, 1):
        loud = dataclasses.replace(sources[channel], tones=((7.5, 7800.0, 0.3),), gain=0.0, spurs=())
        scenario.source(channel, loud, frame + 1)
    scenario.frame(frame + 3)
    for channel in (0, 1):
        scenario.channel_read(channel, model.REG_STATUS, mask=CHANNEL_OUT_SAT)
    scenario.finish(scenario.end_frame() + 1)
    return scenario


def run_valid_gaps():
    """Short and long adc_valid gaps with both loops adapting."""
    scenario = Scenario("valid_gaps", 71)
    rng = random.Random(71)
    bins = spur_bins((136, 16))
    seeds = seeds_for(rng)
    sources = converging_sources(rng, bins, tone=60.0)
    place_sources(scenario, sources)
    scenario.frame(1)
    scenario.write_freqs(bins)
    steps = [step_word(10, 6)] * CHANNELS
    scenario.configure(range(CHANNELS), [CONTROL_ALL] * CHANNELS, steps, DELAYS, seeds)

    # Random short gaps, then long gaps of zeros and of full-scale noise
    frame = scenario.end_frame()
    zero_gap = ((frame + 3) * FRAME + 100, (frame + 5) * FRAME + 50, "zero")
    noise_gap = ((frame + 6) * FRAME + 30, (frame + 7) * FRAME + 260, "full")
    for channel in range(CHANNELS):
        gappy = dataclasses.replace(sources[channel], gap_rate=0.05 + 0.05 * (channel % 4),
                                    gaps=(zero_gap, noise_gap))
        scenario.source(channel, gappy, frame)

    # Coefficients hold through the long gaps
    for gap_frame in (frame + 4, frame + 7):
        scenario.frame(gap_frame)
        scenario.channel_read(0, model.REG_GAIN)
        scenario.channel_read(0, model.REG_SPUR_BASE + 1)
        scenario.channel_read(3, spur_register(2))

    # Short spur steps keep the low product bits that longer steps shift out,
    # and every frozen accumulator is then read in full
    scenario.frame(frame + 8)
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_STEP, step_word(10, 3))
    scenario.frame(scenario.end_frame() + 3)
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_CONTROL, CONTROL_DITHER | CONTROL_GAIN)
    scenario.frame(scenario.end_frame() + 1)
    for channel in range(CHANNELS):
        for word in range(2 * model.N_SPUR):
            scenario.channel_read(channel, model.REG_SPUR_BASE + word)
    scenario.channel_read(0, model.REG_STATUS, mask=CHANNEL_COEF_SAT)
    scenario.finish(scenario.end_frame() + 1)
    return scenario


def word_patterns(scenario, rng, channel):
    """Every data bit both ways, two plans apart in every address bit."""
    pattern = rng.getrandbits(32)
    first = (channel * 37 + 5) % 128
    second = first ^ 0x7F
    for plan, low, high in ((first, pattern, ~pattern), (second, ~pattern, pattern)):
        scenario.channel_write(channel, model.REG_WDATA_LO, low)
        scenario.channel_write(channel, model.REG_WDATA_HI, high)
        scenario.channel_read(channel, model.REG_WDATA_LO)
        scenario.channel_read(channel, model.REG_WDATA_HI)
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_WORD_WRITE, plan))

    # Ops 6 and 7 set no bit while a clear runs, and leave the first word
    scenario.frame(scenario.end_frame())
    scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_CLEAR))
    scenario.channel_write(channel, model.REG_COMMAND, command_word(6, first))
    scenario.channel_write(channel, model.REG_COMMAND, command_word(7, first))
    scenario.channel_read(channel, model.REG_STATUS, mask=CHANNEL_BUSY | CHANNEL_OVERRUN)
    scenario.channel_write(channel, model.REG_COMMAND, command_word(6, first))
    for plan in (first, second):
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_WORD_READ, plan))
        scenario.channel_read(channel, model.REG_RDATA_LO)
        scenario.channel_read(channel, model.REG_RDATA_HI)


def run_registers():
    """Address map, field widths, unmapped addresses and command codes."""
    scenario = Scenario("registers", 81)
    rng = random.Random(81)
    bins = spur_bins((1, 1087))
    sources = converging_sources(rng, bins, tone=100.0, noise=2.0)
    place_sources(scenario, sources)

    # Top registers
    scenario.frame(1)
    scenario.read(ADDRESS_ID)
    scenario.write(ADDRESS_ID, 0)
    scenario.read(ADDRESS_ID)
    scenario.read(ADDRESS_DIV)
    scenario.status_sequence()
    scenario.write(ADDRESS_STATUS, MASK32 & ~STATUS_SEEN)
    scenario.read(ADDRESS_STATUS, STATUS_LOCK)
    unmapped = [freq_address(spur) for spur in range(model.N_SPUR, 4)]
    for address in [0x00C, 0x0FC] + unmapped + [0x200, 0x7FC]:
        scenario.read(address, 0, mask=0, response=RESPONSE_AT_ONCE)
        scenario.write(address, MASK32, response=RESPONSE_AT_ONCE)
    last = model.N_SPUR - 1
    scenario.write(freq_address(0), 1100)
    scenario.read(freq_address(0))
    scenario.write(freq_address(last), MASK32)
    scenario.read(freq_address(last))
    scenario.write(freq_address(0), bins[0] | 0x3)
    scenario.write(freq_address(last) | 0x3, bins[last])
    scenario.read(freq_address(0))

    # Channel registers, written and read back in every channel
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_STEP, MASK32)
        scenario.channel_write(channel, model.REG_DELAY, MASK32)
        scenario.channel_write(channel, model.REG_SEED, 0 if channel == 3 else MASK32 ^ (channel << 5))
        scenario.channel_write(channel, model.REG_CONTROL, MASK32 & ~CONTROL_GAIN if channel % 2 else MASK32)
        for word in (model.REG_CONTROL, model.REG_STEP, model.REG_DELAY, model.REG_SEED):
            scenario.channel_read(channel, word)
    for channel in (0, 7):
        first_unused = model.REG_SPUR_BASE + 2 * model.N_SPUR
        for word in (model.REG_COMMAND, 10, 15) + tuple(range(first_unused, max(first_unused + 1, 22))) + (63,):
            scenario.channel_write(channel, word, MASK32 if word != model.REG_COMMAND else 0)
            scenario.channel_read(channel, word)
        scenario.read(channel_address(channel, model.REG_STATUS) | 0x2, mask=CHANNEL_BUSY | CHANNEL_OVERRUN)

    # Working steps written with the core on scan_clk, across a frame start
    scenario.frame(scenario.end_frame())
    scenario.test_clock(SCAN_CYCLES)
    scenario.channel_read(2, model.REG_SEED)
    scenario.channel_read(5, model.REG_CONTROL)
    scenario.write(freq_address(last), 300)
    scenario.read(freq_address(last))
    for channel in range(CHANNELS):
        spurs = sources[channel].spurs[:last] + ((300,) + sources[channel].spurs[last][1:],)
        scenario.source(channel, dataclasses.replace(sources[channel], spurs=spurs), scenario.end_frame())
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_STEP, step_word(11, 7))
        scenario.channel_write(channel, model.REG_DELAY, DELAYS[channel])

    # Word write and read in every channel
    for channel in range(CHANNELS):
        word_patterns(scenario, rng, channel)
    scenario.frame(scenario.end_frame() + 2)
    for channel in (1, 6):
        scenario.channel_write(channel, model.REG_CONTROL, 0)
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_CLEAR))
    scenario.frame(scenario.end_frame())
    for channel in (1, 6):
        scenario.channel_read(channel, model.REG_GAIN)
        scenario.channel_read(channel, spur_register(3))
    scenario.finish(scenario.end_frame() + 2)
    return scenario


def run_delay_sweep():
    """Every dither delay tap, a save while the spur loop moves, increment limits."""
    scenario = Scenario("delay_sweep", 91)
    rng = random.Random(91)
    bins = spur_bins((136, 48))
    seeds = seeds_for(rng)
    sources = converging_sources(rng, bins, tone=40.0)
    place_sources(scenario, sources)
    scenario.frame(1)
    scenario.write_freqs(bins)
    steps = [step_word(9, 6)] * CHANNELS
    scenario.configure(range(CHANNELS), [CONTROL_ALL] * CHANNELS, steps, DELAYS, seeds)

    # Each channel steps through every tap, and the converter latency follows
    # so that the gain loop stays converged
    for step in range(len(DELAY_STEPS)):
        for channel in range(CHANNELS):
            delay = DELAY_STEPS[(step + 2 * channel) % len(DELAY_STEPS)]
            scenario.channel_write(channel, model.REG_DELAY, delay)
            sources[channel] = dataclasses.replace(sources[channel], delay=delay)
            scenario.source(channel, sources[channel], scenario.frame_index + 1)

    # Save while the spur loop moves fast, just after a change of spur phase
    scenario.frame(scenario.end_frame())
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_SAVE, 20 + channel))
        spurs = tuple((frequency, amplitude, offset + 2.0)
                      for frequency, amplitude, offset in sources[channel].spurs)
        sources[channel] = dataclasses.replace(sources[channel], spurs=spurs)
        scenario.source(channel, sources[channel], cycle=scenario.frame_index * FRAME + SAVE_PHASE_CHANGE)
    scenario.frame(scenario.end_frame())
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_WORD_READ, 20 + channel))
        scenario.channel_read(channel, model.REG_RDATA_LO)
        scenario.channel_read(channel, model.REG_RDATA_HI)

    # Loud input with the shortest steps takes the increments past their range
    frame = scenario.end_frame()
    for channel in range(CHANNELS):
        loud = dataclasses.replace(sources[channel], tones=((211, 6000.0, 0.4 * channel),))
        scenario.source(channel, loud, frame + 1)
    scenario.frame(frame)
    for channel in range(CHANNELS):
        scenario.channel_write(channel, model.REG_STEP, step_word(channel % 3, 0))
    scenario.finish(scenario.end_frame() + 3)
    return scenario


# Held converter samples, and the channel STATUS bits that a write of 1 clears
FULL_SCALE    = 8191
NEGATIVE_FULL = -8192
STICKY_ALL    = CHANNEL_OVERRUN | CHANNEL_OUT_SAT | CHANNEL_COEF_SAT


def run_sticky_clear():
    """Sticky bits cleared while their events go on, after they stop, and in a core reset."""
    scenario = Scenario("sticky_clear", 121)
    held = Source(constant=FULL_SCALE)
    for channel in range(3, CHANNELS):
        scenario.source(channel, Source(tones=((97, 900.0, 0.3 * channel),), noise=25.0))
    scenario.source(0, held)
    scenario.source(1, held)
    scenario.source(2, Source(quiet=True))

    # FREQ stays 0, so spur 0 has cosine 2047 and sine 0 at every phase. A
    # spur step of 2^0 then takes the I accumulator past its range in every
    # update while full-scale samples come in, and COEF_SAT is set each cycle.
    scenario.frame(1)
    scenario.status_sequence()
    for channel in (0, 1):
        scenario.channel_write(channel, model.REG_STEP, step_word(31, 0))
    for channel in (0, 1):
        scenario.channel_write(channel, model.REG_CONTROL, CONTROL_SPUR)

    # Channel 0 frozen at the top of the range, where a negative full-scale
    # input saturates its output every cycle
    scenario.frame(scenario.end_frame())
    scenario.channel_write(0, model.REG_CONTROL, 0)
    frozen = scenario.end_frame()
    scenario.source(0, Source(constant=NEGATIVE_FULL), cycle=frozen * FRAME + 20)

    # Clear while the event goes on: that bit stays set, the others clear.
    # The event sets the bit again in the cycles after the clear, and these
    # reads give the same answer whichever of the two wins. The partition
    # run sticky_edges places a clear in the last cycle of an event instead.
    for channel, outcome in ((1, CHANNEL_BUSY | CHANNEL_COEF_SAT), (0, CHANNEL_BUSY | CHANNEL_OUT_SAT)):
        scenario.frame(scenario.end_frame())
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_SAVE, 5 + channel))
        scenario.channel_write(channel, model.REG_COMMAND, command_word(model.OP_SAVE, 5 + channel))
        scenario.channel_write(channel, model.REG_STATUS, STICKY_ALL)
        scenario.status_outcome(channel, outcome)

    # A dropped command and a clear are separate transfers, and the later one decides
    stopped = scenario.end_frame()
    scenario.frame(stopped)
    scenario.channel_write(2, model.REG_COMMAND, command_word(model.OP_SAVE, 7))
    scenario.channel_write(2, model.REG_COMMAND, command_word(model.OP_SAVE, 7))
    scenario.status_outcome(2, CHANNEL_BUSY | CHANNEL_OVERRUN)
    scenario.frame(stopped + 1)
    scenario.channel_write(2, model.REG_COMMAND, command_word(model.OP_SAVE, 7))
    scenario.channel_write(2, model.REG_STATUS, CHANNEL_OVERRUN)
    scenario.channel_write(2, model.REG_COMMAND, command_word(model.OP_SAVE, 7))
    scenario.status_outcome(2, CHANNEL_BUSY | CHANNEL_OVERRUN)

    # Events stopped: a clear sticks
    scenario.source(0, Source(constant=0), stopped)
    scenario.source(1, Source(gaps=((0, 1 << 16, "zero"),)), stopped)
    scenario.frame(scenario.end_frame())
    for channel in (0, 1):
        scenario.channel_write(channel, model.REG_STATUS, STICKY_ALL)
    for channel in (0, 1):
        scenario.status_outcome(channel, 0)

    # CORE_RESET_SEEN cleared while the core is in reset, and read at once
    scenario.rst_low(scenario.end_frame(), 90, PARITY_ANY)
    scenario.read_after(ADDRESS_STATUS, STATUS_SEEN | STATUS_IN_RESET, RESPONSE_OKAY,
                        mask=STATUS_SEEN | STATUS_IN_RESET, pclk=3)
    scenario.write_after(ADDRESS_STATUS, STATUS_SEEN, RESPONSE_OKAY)
    scenario.read_after(ADDRESS_STATUS, STATUS_SEEN | STATUS_IN_RESET, RESPONSE_OKAY,
                        mask=STATUS_SEEN | STATUS_IN_RESET)
    limit = scenario.rst_high(60)

    # The core reset leaves every channel bit clear
    scenario.segment(START_CADENCE, limit)
    for channel in range(CHANNELS):
        scenario.source(channel, Source(quiet=True))
    scenario.frame(1)
    scenario.status_sequence()
    for channel in (0, 1, 2):
        scenario.status_outcome(channel, 0)
    scenario.finish(scenario.end_frame() + 1)
    return scenario


RUNS = {
    "workload":     run_workload,
    "plan_reload":  run_plan_reload,
    "resets":       run_resets,
    "lock_drop":    run_lock_drop,
    "spur_list":    run_spur_list,
    "relock":       run_relock,
    "valid_gaps":   run_valid_gaps,
    "registers":    run_registers,
    "delay_sweep":  run_delay_sweep,
    "sticky_clear": run_sticky_clear,
}


# =============================================================================
# Partition runs on the channel's own ports
# =============================================================================

# A request, its answer two cycles later, then the next request
REQUEST_SPACING = 3

# Outputs are judged from cycle 2, once the reset register, low in cycle 1,
# has reset every other register
FIRST_CHECKED = 2

# Info word that marks vectors for the partition's own testbench
PORT_LAYOUT = 0x50415254

SEED_WIDTH = 23


@dataclasses.dataclass
class PortSegment:
    low: int
    seed: int = 0
    length: int = 0
    requests: dict = None
    sources: list = None
    references: list = None
    outcomes: dict = None

    def __post_init__(self):
        self.requests = {}
        self.sources = []
        self.references = []
        self.outcomes = {}


class PortScenario:
    """Stimulus on the partition's ports, in segments that begin with rst_n low.

    Cycle 0 of a segment is the first with the reset register high. In cycle
    -1 rst_n is high and the reset register still low, and in the cycles
    before it rst_n is low.
    """

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.segments = []
        self.cursor = 0

    @property
    def current(self):
        return self.segments[-1]

    def reset(self, low):
        if low < 1:
            raise ValueError(f"{self.name}: rst_n low for {low} cycles")
        self.segments.append(PortSegment(low, seed=self.seed * 31 + len(self.segments)))
        self.cursor = 0

    def request(self, cycle, write, word, data=0):
        segment = self.current
        if cycle < -segment.low - 1:
            raise ValueError(f"{self.name}: request at cycle {cycle} lies before the segment")
        for other in segment.requests:
            if abs(other - cycle) < REQUEST_SPACING:
                raise ValueError(f"{self.name}: requests at cycles {other} and {cycle} overlap")
        segment.requests[cycle] = (1 if write else 0, word, data & MASK32)
        self.cursor = max(self.cursor, cycle + REQUEST_SPACING)
        return cycle

    def write(self, word, data, cycle=None):
        return self.request(self.cursor if cycle is None else cycle, 1, word, data)

    def read(self, word, cycle=None):
        return self.request(self.cursor if cycle is None else cycle, 0, word)

    # The write of a request in cycle c acts at the edge that ends cycle c + 1
    def write_acting(self, frame, position, word, data):
        return self.write(word, data, at(frame, position) - 1)

    # Read whose answer the specification states, which the model must give too
    def read_outcome(self, word, value):
        cycle = self.read(word)
        self.current.outcomes[cycle + 2] = value
        return cycle

    def source(self, cycle, source):
        self.current.sources.append((cycle, source))

    # Frequencies in fs/1088 for nco_ref from the given cycle, or None for
    # random references
    def references(self, cycle, frequencies):
        self.current.references.append((cycle, frequencies))

    def finish(self, length):
        last = max(self.current.requests, default=-1)
        if last + REQUEST_SPACING > length:
            raise ValueError(f"{self.name}: request at cycle {last} is not answered by cycle {length}")
        self.current.length = length


def at(frame, position):
    return frame * FRAME + position


def random_references(rng):
    refs = []
    for spur in range(model.N_SPUR):
        refs.append([(rng.randint(-2047, 2047), rng.randint(-2047, 2047)) for _ in range(4)])
    return refs


def pack_port_inputs(samples, valid, rst_n, request, refs):
    word = pack_samples(samples, valid) | (rst_n << 57)
    if request is not None:
        write, address, data = request
        word |= (1 << 58) | (write << 59) | (address << 60) | (data << 66)
    return word | (model.pack_nco_ref(refs) << 128)


def pack_port_outputs(out, check):
    if out["reg_rdata"] is None:
        raise ValueError("read of a word that was never written")
    return (out["ser_data"] | (out["adc_dither"] << 64) | (out["ser_valid"] << 80) | (out["reg_ack"] << 81)
            | (check << 82) | (out["reg_rdata"] << 96))


def simulate_ports(scenario):
    ram = [None] * model.RAM_WORDS
    unit = model.Channel(ram)
    stimulus = []
    expected = []
    reset_register = 0

    for segment in scenario.segments:
        rng = random.Random(segment.seed)
        sources = sorted(segment.sources, key=lambda item: item[0])
        references = sorted(segment.references, key=lambda item: item[0])
        source = Source(quiet=True)
        frequencies = [0] * model.N_SPUR
        codes = []

        for cycle in range(-segment.low - 1, segment.length):
            rst_n = 0 if cycle < -1 else 1
            out = unit.outputs()
            stated = segment.outcomes.get(cycle)
            if stated is not None and out["reg_rdata"] != stated:
                raise ValueError(f"{scenario.name}: answer in cycle {cycle} is {out['reg_rdata']:#x} in the model, "
                                 f"the stated outcome is {stated:#x}")
            while sources and sources[0][0] <= cycle:
                source = sources.pop(0)[1]
            while references and references[0][0] <= cycle:
                frequencies = references.pop(0)[1]

            # Converter samples, and noise while the channel is in reset
            if cycle < 0:
                samples = [rng.randint(-8192, 8191) for _ in range(4)]
                valid = 1
            else:
                for phase in range(4):
                    codes.append((out["adc_dither"] >> (4 * phase)) & 0xF)
                levels = []
                for phase in range(4):
                    position = 4 * cycle + phase - source.delay
                    code = codes[position] if position >= 0 else model.CODE_ZERO
                    levels.append(code - model.CODE_ZERO)
                samples, valid = converter_samples(source, cycle, levels, rng)
            if frequencies is None:
                refs = random_references(rng)
            else:
                refs = model.nco_references(cycle, frequencies)

            # One clock; with the reset register low every register takes
            # its reset value, and the SRAM keeps what it holds
            request = segment.requests.get(cycle)
            unit.step(samples, valid, refs, request)
            if not reset_register:
                unit.reset()
            stimulus.append(pack_port_inputs(samples, valid, rst_n, request, refs))
            expected.append(pack_port_outputs(out, int(len(expected) >= FIRST_CHECKED)))
            reset_register = rst_n

    return scenario.name, stimulus, expected


def fill_plans(scenario, rng, plans):
    for plan in plans:
        word = rng.getrandbits(64)
        scenario.write(model.REG_WDATA_LO, word & MASK32)
        scenario.write(model.REG_WDATA_HI, word >> 32)
        scenario.write(model.REG_COMMAND, command_word(model.OP_WORD_WRITE, plan))


def read_coefficients(scenario):
    scenario.read(model.REG_STATUS)
    scenario.read(model.REG_GAIN)
    for word in range(2 * model.N_SPUR):
        scenario.read(model.REG_SPUR_BASE + word)


def port_source(rng, bins, delay, gain=37.0):
    spurs = tuple((frequency, rng.uniform(60.0, 150.0), rng.uniform(0.0, 2.0 * math.pi)) for frequency in bins)
    tones = ((rng.choice((97, 211, 389)), rng.uniform(20.0, 60.0), rng.uniform(0.0, 6.28)),)
    return Source(gain=gain, delay=delay, spurs=spurs, tones=tones, noise=1.5)


def run_frame_edges():
    """Commands and configuration that act at the frame edge, resets at the ports."""
    scenario = PortScenario("frame_edges", 101)
    rng = random.Random(101)
    bins = spur_bins((136, 48))
    delay = 23
    scenario.reset(4)
    scenario.source(0, port_source(rng, bins, delay))
    scenario.references(0, bins)

    # Configuration and stored plans
    scenario.cursor = 4
    scenario.write(model.REG_DELAY, delay)
    scenario.write(model.REG_SEED, rng.randrange(1, 1 << SEED_WIDTH))
    scenario.write(model.REG_STEP, step_word(10, 6))
    scenario.write(model.REG_CONTROL, CONTROL_ALL)
    fill_plans(scenario, rng, range(4, 12))

    # LOAD, SAVE and CLEAR whose write acts at the edge ending positions 268
    # to 271: from 269 on they wait for the following frame
    frame = 3
    for index, op in enumerate((model.OP_SAVE, model.OP_LOAD, model.OP_CLEAR)):
        for offset, position in enumerate((268, 269, 270, 271)):
            plan = 4 * index + offset
            scenario.write_acting(frame, position, model.REG_COMMAND, command_word(op, plan))
            scenario.cursor = at(frame + 1, 20)
            read_coefficients(scenario)
            scenario.cursor = at(frame + 2, 20)
            read_coefficients(scenario)
            if op == model.OP_SAVE:
                scenario.write(model.REG_COMMAND, command_word(model.OP_WORD_READ, plan))
                scenario.read(model.REG_RDATA_LO)
                scenario.read(model.REG_RDATA_HI)
            frame += 2

    # A command that acts at the edge at which a running one clears BUSY is
    # dropped, and one a cycle later is taken
    for op, plan, done in ((model.OP_SAVE, 2, at(1, 2)), (model.OP_LOAD, 5, at(0, 272)),
                           (model.OP_CLEAR, 0, at(0, 272))):
        for late in (0, 1):
            scenario.write_acting(frame, 100, model.REG_COMMAND, command_word(op, plan))
            scenario.write(model.REG_COMMAND, command_word(model.OP_WORD_READ, 9 + late),
                           at(frame, done) - 2 + late)
            scenario.read(model.REG_STATUS)
            scenario.write(model.REG_STATUS, CHANNEL_OVERRUN)
            scenario.read(model.REG_RDATA_LO)
            scenario.read(model.REG_STATUS)
            frame += 2

    # Configuration written at the edges ending positions 270 and 271
    changes = ((model.REG_CONTROL, CONTROL_DITHER | CONTROL_GAIN, CONTROL_ALL),
               (model.REG_SEED, rng.randrange(1, 1 << SEED_WIDTH), 0),
               (model.REG_DELAY, 40, delay),
               (model.REG_STEP, step_word(6, 4), step_word(10, 6)),
               (model.REG_SEED, rng.randrange(1, 1 << SEED_WIDTH), rng.randrange(1, 1 << SEED_WIDTH)),
               (model.REG_CONTROL, 0, CONTROL_ALL))
    for word, first, second in changes:
        scenario.write_acting(frame, 270, word, first)
        scenario.write_acting(frame + 1, 271, word, second)
        scenario.read(word)
        frame += 2

    # Every word of the register bus
    scenario.cursor = at(frame, 10)
    for word in range(64):
        scenario.read(word)
    scenario.write(model.REG_COMMAND, command_word(model.OP_SAVE, 30))
    frame += 2

    # rst_n alone in mid-traffic: requests while the reset register is low
    # are not taken, the SRAM keeps the saved plan
    scenario.finish(at(frame, 133))
    scenario.reset(6)
    scenario.source(0, port_source(rng, bins, delay))
    scenario.references(0, bins)
    scenario.write(model.REG_CONTROL, CONTROL_ALL, -5)
    scenario.write(model.REG_WDATA_LO, 0x12345678, -1)
    scenario.read(model.REG_WDATA_LO, 2)
    scenario.read(model.REG_CONTROL)
    scenario.write(model.REG_DELAY, delay)
    scenario.write(model.REG_STEP, step_word(10, 6))
    scenario.write(model.REG_CONTROL, CONTROL_DITHER | CONTROL_GAIN)
    scenario.write(model.REG_COMMAND, command_word(model.OP_LOAD, 30))
    scenario.cursor = at(1, 20)
    read_coefficients(scenario)
    scenario.write(model.REG_CONTROL, CONTROL_ALL)

    # The shortest reset, and an access in its first cycle after
    scenario.finish(at(3, 77))
    scenario.reset(1)
    scenario.source(0, port_source(rng, bins, 0, gain=20.0))
    scenario.references(0, None)
    scenario.references(at(1, 0), bins)
    scenario.write(model.REG_WDATA_HI, 0x0BADCAFE, 0)
    scenario.read(model.REG_WDATA_HI)
    scenario.write(model.REG_STEP, step_word(9, 5))
    scenario.write(model.REG_CONTROL, CONTROL_ALL)
    scenario.finish(at(3, 0))
    return scenario


def random_request(scenario, rng):
    kind = rng.random()
    if kind < 0.25:
        scenario.read(rng.randrange(64))
    elif kind < 0.37:
        scenario.write(model.REG_CONTROL, rng.getrandbits(32))
    elif kind < 0.45:
        unused_bits = rng.getrandbits(32) & 0xFFFFE0E0
        scenario.write(model.REG_STEP, step_word(rng.randint(4, 16), rng.randint(2, 12)) | unused_bits)
    elif kind < 0.50:
        scenario.write(model.REG_DELAY, rng.getrandbits(32))
    elif kind < 0.55:
        scenario.write(model.REG_SEED, rng.choice((0, rng.getrandbits(32))))
    elif kind < 0.72:
        unused_bits = rng.getrandbits(32) & 0xFFFF80F8
        scenario.write(model.REG_COMMAND, command_word(rng.getrandbits(3), rng.getrandbits(7)) | unused_bits)
    elif kind < 0.80:
        scenario.write(model.REG_STATUS, rng.getrandbits(32))
    elif kind < 0.90:
        scenario.write(rng.choice((model.REG_WDATA_LO, model.REG_WDATA_HI)), rng.getrandbits(32))
    else:
        unlisted = tuple(range(10, 16)) + tuple(range(model.REG_SPUR_BASE + 2 * model.N_SPUR, 64))
        scenario.write(rng.choice(unlisted), rng.getrandbits(32))


def run_port_traffic():
    """Random requests at any frame position, random references, resets."""
    scenario = PortScenario("port_traffic", 111)
    rng = random.Random(111)
    for index in range(3):
        scenario.reset(rng.randint(2, 9))
        bins = (rng.randrange(1, FRAME_SAMPLES),) * model.N_SPUR
        delay = rng.randrange(64)
        source = port_source(rng, bins, delay, gain=rng.uniform(10.0, 60.0))
        scenario.source(0, dataclasses.replace(source, gap_rate=0.1))
        scenario.references(0, bins)
        scenario.references(at(2, rng.randrange(FRAME)), None)
        scenario.references(at(3, rng.randrange(FRAME)), bins)
        scenario.cursor = rng.randrange(0, 3)
        if index == 0:
            fill_plans(scenario, rng, range(model.RAM_WORDS))
        scenario.write(model.REG_DELAY, delay)
        scenario.write(model.REG_STEP, step_word(10, 6))
        scenario.write(model.REG_CONTROL, CONTROL_ALL)
        length = at(rng.randint(5, 7), rng.randint(20, 250))
        while scenario.cursor < length - 12:
            scenario.cursor += rng.choice((0, 0, 0, 1, 2, 5, 9, 30))
            random_request(scenario, rng)
        scenario.finish(length)
    return scenario


# Cycles from a port sample to the STATUS event that it causes: one to the
# saturation check, five for a valid sample to its accumulator update
SATURATION_DELAY = 1
UPDATE_DELAY     = 5


def run_sticky_edges():
    """Sticky bit clears in the last cycle of an event and in the cycle after it."""
    scenario = PortScenario("sticky_edges", 131)
    held = Source(constant=FULL_SCALE)
    negative = Source(constant=NEGATIVE_FULL)
    scenario.reset(4)
    scenario.references(0, (0,) * model.N_SPUR)
    scenario.source(0, held)

    # Spur loop at a step of 2^0 on a constant cosine of 2047: every update
    # with a valid full-scale sample takes the I accumulator past its range
    scenario.cursor = 4
    scenario.write(model.REG_STEP, step_word(31, 0))
    scenario.write(model.REG_CONTROL, CONTROL_SPUR)

    # COEF_SAT, with the valid input stopped after frame position 100
    for frame, late, outcome in ((2, 0, CHANNEL_COEF_SAT), (3, 1, 0)):
        last = at(frame, 100)
        scenario.source(last + 1, Source(gaps=((0, 1 << 16, "zero"),)))
        scenario.source(last + 100, held)
        scenario.write_acting(0, last + UPDATE_DELAY + late, model.REG_STATUS, STICKY_ALL)
        scenario.read_outcome(model.REG_STATUS, outcome)

    # OUT_SAT, frozen at the top of the range with a negative full-scale
    # input that stops after frame position 100
    scenario.write(model.REG_CONTROL, 0, at(3, 200))
    scenario.source(at(4, 20), negative)
    for frame, late, outcome in ((5, 0, CHANNEL_OUT_SAT), (6, 1, 0)):
        last = at(frame, 100)
        scenario.source(last + 1, Source(constant=0))
        if late == 0:
            scenario.source(last + 100, negative)
        scenario.write_acting(0, last + SATURATION_DELAY + late, model.REG_STATUS, STICKY_ALL)
        scenario.read_outcome(model.REG_STATUS, outcome)

    # OVERRUN: a dropped command and a clear one request apart, in each order
    scenario.cursor = at(7, 10)
    scenario.write(model.REG_COMMAND, command_word(model.OP_SAVE, 3))
    scenario.write(model.REG_COMMAND, command_word(model.OP_SAVE, 3))
    scenario.write(model.REG_STATUS, CHANNEL_OVERRUN)
    scenario.read_outcome(model.REG_STATUS, CHANNEL_BUSY)
    scenario.write(model.REG_COMMAND, command_word(model.OP_SAVE, 3))
    scenario.read_outcome(model.REG_STATUS, CHANNEL_BUSY | CHANNEL_OVERRUN)
    scenario.write(model.REG_STATUS, CHANNEL_OVERRUN)
    scenario.write(model.REG_COMMAND, command_word(model.OP_SAVE, 3))
    scenario.read_outcome(model.REG_STATUS, CHANNEL_BUSY | CHANNEL_OVERRUN)
    scenario.finish(at(8, 20))
    return scenario


PORT_RUNS = {
    "frame_edges":  run_frame_edges,
    "port_traffic": run_port_traffic,
    "sticky_edges": run_sticky_edges,
}


def write_port_run(name, stimulus, expected, directory):
    directory.mkdir(parents=True)
    if len(stimulus) > MAX_CYCLES:
        raise ValueError(f"{name}: too large for the testbench arrays")
    write_hex(directory / "stimulus.hex", stimulus, (128 + 96 * model.N_SPUR) // 4)
    write_hex(directory / "expected.hex", expected, 32)
    write_hex(directory / "info.hex", [len(stimulus), model.N_SPUR, PORT_LAYOUT], 8)


# =============================================================================
# Checks of the scenario against its own purpose
# =============================================================================

def residual_amplitudes(residual):
    amplitudes = {}
    for (window, spur), (real, imaginary, count) in residual.items():
        amplitudes[(window, spur)] = 2.0 * math.hypot(real, imaginary) / count if count else 0.0
    return amplitudes


def check_residuals(scenario, residuals):
    lines = []
    for channel in range(CHANNELS):
        amplitude = residual_amplitudes(residuals[channel])
        for case, bins in enumerate(scenario.residual_cases):
            for spur, frequency in enumerate(bins):
                window = WINDOW_ROLES * case
                reference = amplitude.get((window + WINDOW_REFERENCE, spur), 0.0)
                saved = amplitude.get((window + WINDOW_SAVED, spur), 0.0)
                reloaded = amplitude.get((window + WINDOW_RELOADED, spur), 0.0)
                lines.append(f"{scenario.name} ch{channel} bin {frequency}: {reference:.2f} {saved:.3f} {reloaded:.3f}")
                if saved > 0.5 * CONVERGED_PER_MILLE / 1000.0 * reference:
                    raise ValueError(f"{scenario.name}: channel {channel} bin {frequency} does not converge: {lines[-1]}")
                if abs(reloaded - saved) > 0.6 * MATCH_MILLI_LSB / 1000.0:
                    raise ValueError(f"{scenario.name}: channel {channel} bin {frequency} reload differs: {lines[-1]}")
    return lines


def check_probe(scenario, expected):
    start = 0
    for segment in scenario.segments[:1]:
        for begin, end, value in segment.marks:
            if value == 1 << MARK_PROBE:
                start = begin
    for channel in range(CHANNELS):
        if not (scenario.probe_channels >> channel) & 1:
            continue
        data = [(word >> (96 * channel)) & ((1 << 64) - 1) for word in expected[start:start + 40]]
        nonzero = [offset for offset, value in enumerate(data) if value]
        if len(nonzero) < 2 or nonzero[0] != 2 or nonzero[1] != 10:
            raise ValueError(f"{scenario.name}: probe on channel {channel} gives {nonzero[:4]}")


# =============================================================================
# Output files
# =============================================================================

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_run(scenario, results, directory):
    directory.mkdir(parents=True)
    stimulus = []
    expected = []
    bases = []
    for index, segment in enumerate(scenario.segments):
        bases.append(len(stimulus))
        for cycle in range(segment.length):
            stimulus.append(marks_at(segment, cycle))
            expected.append(0)
    for channel in range(CHANNELS):
        channel_stimulus, channel_expected = results[channel]
        if len(channel_stimulus) != len(stimulus):
            raise ValueError(f"{scenario.name}: channel {channel} length differs")
        for cycle, (samples, outputs) in enumerate(zip(channel_stimulus, channel_expected)):
            stimulus[cycle] |= samples << (64 * channel)
            expected[cycle] |= outputs << (96 * channel)

    if len(stimulus) > MAX_CYCLES or len(scenario.events) > MAX_EVENTS or len(scenario.segments) > MAX_SEGMENTS:
        raise ValueError(f"{scenario.name}: too large for the testbench arrays")

    segments = []
    for index, segment in enumerate(scenario.segments):
        segments.append(bases[index] | (segment.length << 32) | (segment.rule << 48)
                        | (segment.restart_limit << 52))

    total = len(stimulus)
    watchdog_us = int(total * 1.2 / 1000.0 + scenario.scan_cycles * SCAN_PERIOD_NS / 1000.0
                      + 20 * len(scenario.segments) + 40)
    cases = scenario.residual_cases
    if len(cases) > RESIDUAL_CASES or INFO_BINS + RESIDUAL_CASES * model.N_SPUR > INFO_WORDS:
        raise ValueError(f"{scenario.name}: too many residual bins for the info words")
    info = [total, len(scenario.segments), len(scenario.events), watchdog_us,
            model.N_SPUR | (len(cases) << 16), CONVERGED_PER_MILLE, MATCH_MILLI_LSB,
            scenario.probe_channels, scenario.flags]
    for bins in cases:
        info.extend(bins)

    write_hex(directory / "stimulus.hex", stimulus, 128)
    write_hex(directory / "expected.hex", expected, 192)
    write_hex(directory / "events.hex", [event.encode() for event in scenario.events], 48)
    write_hex(directory / "segments.hex", segments, 16)
    write_hex(directory / "info.hex", info, 8)
    return expected


# =============================================================================
# Main
# =============================================================================

def check_spur_count():
    text = (ROOT / "rtl" / "dsc_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+N_SPUR\s*=\s*(\d+)\s*;", text)
    if found is None:
        sys.exit("gen_vectors: no N_SPUR in rtl/dsc_pkg.sv")
    if int(found.group(1)) != model.N_SPUR:
        sys.exit(f"gen_vectors: rtl/dsc_pkg.sv has N_SPUR = {found.group(1)}, the model {model.N_SPUR}")


def main():
    check_spur_count()
    parser = argparse.ArgumentParser(description="Write the testbench vectors")
    parser.add_argument("--out", default=str(ROOT / "build" / "vectors"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--runs", default=",".join(list(RUNS) + list(PORT_RUNS)))
    arguments = parser.parse_args()

    names = arguments.runs.split(",")
    unknown = [name for name in names if name not in RUNS and name not in PORT_RUNS]
    if unknown:
        sys.exit(f"gen_vectors: no run named {', '.join(unknown)}")
    scenarios = [RUNS[name]() for name in names if name in RUNS]
    port_scenarios = [PORT_RUNS[name]() for name in names if name in PORT_RUNS]
    tasks = []
    for scenario in scenarios:
        for channel in range(CHANNELS):
            tasks.append((scenario.name, channel, scenario.segments, scenario.residual_cases))
    tasks.sort(key=lambda task: -sum(segment.length for segment in task[2]))

    with multiprocessing.Pool(arguments.jobs) as pool:
        port_outcomes = pool.map_async(simulate_ports, port_scenarios, chunksize=1)
        outcomes = pool.map(simulate_channel, tasks, chunksize=1)
        port_outcomes = port_outcomes.get()

    results = {scenario.name: {} for scenario in scenarios}
    reads = {scenario.name: {} for scenario in scenarios}
    residuals = {scenario.name: {} for scenario in scenarios}
    for name, channel, stimulus, expected, channel_reads, residual in outcomes:
        results[name][channel] = (stimulus, expected)
        reads[name].update(channel_reads)
        residuals[name][channel] = residual

    output = pathlib.Path(arguments.out)
    output.mkdir(parents=True, exist_ok=True)
    for scenario in scenarios:
        for event_index, value in reads[scenario.name].items():
            scenario.events[event_index].data = value & MASK32
        for event_index, value in scenario.outcomes.items():
            event = scenario.events[event_index]
            if (event.data ^ value) & event.mask:
                raise ValueError(f"{scenario.name}: event {event_index} reads {event.data:#x} in the model, "
                                 f"the stated outcome is {value:#x}")
        if scenario.flags & INFO_FLAG_RESIDUAL:
            for line in check_residuals(scenario, residuals[scenario.name]):
                print(line)
        partial = output / (scenario.name + ".partial")
        shutil.rmtree(partial, ignore_errors=True)
        expected = write_run(scenario, results[scenario.name], partial)
        if scenario.flags & INFO_FLAG_PROBE:
            check_probe(scenario, expected)
        shutil.rmtree(output / scenario.name, ignore_errors=True)
        partial.rename(output / scenario.name)
        cycles = sum(segment.length for segment in scenario.segments)
        print(f"{scenario.name}: {cycles} cycles, {len(scenario.events)} events, "
              f"{len(scenario.segments)} segments")

    for name, stimulus, expected in port_outcomes:
        partial = output / (name + ".partial")
        shutil.rmtree(partial, ignore_errors=True)
        write_port_run(name, stimulus, expected, partial)
        shutil.rmtree(output / name, ignore_errors=True)
        partial.rename(output / name)
        requests = sum(1 for word in stimulus if (word >> 58) & 1)
        print(f"{name}: {len(stimulus)} cycles on the partition ports, {requests} requests")


if __name__ == "__main__":
    main()
