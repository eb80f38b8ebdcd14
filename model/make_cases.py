#!/usr/bin/env python3
"""Regenerates every folder of tests/cases from the reference model."""

import dataclasses
import math
import os
import pathlib
import sys

# the arrays are small, and an idle BLAS thread pool only burns CPU
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import bhs_model as bhs

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GUARD = 64
FIRST_TICK = 16
NOISE = 10.0
HEADER_MARGIN = 1.25
NOISE_MARGIN = 0.8


@dataclasses.dataclass
class Beam:
    index: int
    code: int
    amplitude: float
    carrier: int
    stored_carrier: int
    gain: int
    skew: float = 0.0
    timing: int = 0
    stored_timing: int = 0
    threshold: int = 0

    def expected_peak(self):
        component = self.amplitude / math.sqrt(2) * self.gain / 4096
        product = min(15, round(2 * component * component / 1024))
        return product * sum(bhs.HEADER_SYMBOLS - lag for lag in range(1, bhs.LANES + 1))

    def record(self):
        threshold = self.threshold or int(0.45 * self.expected_peak())
        return bhs.beam_record(self.code, self.stored_carrier, self.stored_timing, self.gain, threshold)


def make_beam(rng, index, amplitude, carrier, gain, stored_carrier=None, skew=None, timing=0, stored_timing=0,
              threshold=0):
    code = int(rng.integers(0, 1 << 62)) << 2 | int(rng.integers(0, 4))
    if stored_carrier is None:
        stored_carrier = carrier + int(rng.integers(-40, 41))
    if skew is None:
        skew = float(rng.choice([0.0, 0.0, 0.1, 0.2]))
    return Beam(index=index, code=code, amplitude=amplitude, carrier=carrier, stored_carrier=stored_carrier,
                gain=gain, skew=skew, timing=timing, stored_timing=stored_timing, threshold=threshold)


class Stimulus:
    def __init__(self, cycles, rng):
        self.cycles = cycles
        self.rng = rng
        self.baseband = np.zeros((cycles + 1, 2), dtype=complex)
        self.valid = np.ones(cycles, dtype=bool)
        self.tick = np.zeros(cycles, dtype=bool)
        self.headers = []
        self.quantized = None

    def burst(self, beam, first, stop, header=True, modulation="qpsk"):
        length = stop - first
        if self.quantized is not None:
            raise RuntimeError("burst added after the samples were drawn")
        if length <= 0:
            return
        if modulation == "qpsk":
            data = (self.rng.choice([-1, 1], length) + 1j * self.rng.choice([-1, 1], length)) / math.sqrt(2)
        else:
            bits = self.rng.integers(0, 2, length)
            rotation = np.where(np.arange(length) % 2 == 0, 1, 1j)
            data = (1 - 2 * bits) * rotation * (1 + 1j) / math.sqrt(2)
        symbols = data
        if header:
            symbols = np.concatenate([bhs.header_symbols(beam.code), data])[:length]
            if length >= bhs.HEADER_SYMBOLS:
                self.headers.append((first + bhs.HEADER_SYMBOLS - 1, beam.index))
        following = np.concatenate([symbols[1:], [0]])
        phase = self.rng.uniform(0, 2 * math.pi)
        cycles = np.arange(first, stop)
        for sample in range(2):
            value = symbols if sample == 0 else (1 - beam.skew) * symbols + beam.skew * following
            angle = 2 * math.pi * beam.carrier * (2 * cycles + sample) / 65536 + phase
            self.baseband[first:stop, sample] += beam.amplitude * value * np.exp(1j * angle)

    def illuminate(self, beam, first, stop, header_offsets, modulation="qpsk"):
        """Back-to-back bursts over [first, stop), a header at each offset from first."""
        first = max(first, 0)
        starts = sorted(first + offset for offset in header_offsets)
        if not starts or starts[0] > first:
            self.burst(beam, first, starts[0] if starts else stop, header=False, modulation=modulation)
        for number, start in enumerate(starts):
            end = starts[number + 1] if number + 1 < len(starts) else stop
            self.burst(beam, start, min(end, stop), modulation=modulation)

    def quiet(self, first, stop):
        self.valid[first:stop] = False

    def samples(self):
        if self.quantized is None:
            noise = self.rng.normal(0, NOISE, (self.cycles, 4))
            field = self.baseband[:self.cycles]
            values = np.stack([field[:, 0].real, field[:, 0].imag, field[:, 1].real, field[:, 1].imag], axis=1)
            self.quantized = np.clip(np.round(values + noise), -512, 511).astype(np.int64)
        return self.quantized


@dataclasses.dataclass
class Case:
    name: str
    cycles: int
    config: list
    stimulus: Stimulus
    ready_low: tuple = (0, 0)
    writes: list = dataclasses.field(default_factory=list)
    marks: tuple = (0, 0, 0, 0)
    checks: list = dataclasses.field(default_factory=list)
    delay_sets: list = dataclasses.field(default_factory=list)
    drop_run: int = -1
    least_drops: int = 0


def base_config(beams, plan, sf_length=0, loop_config=0x19222):
    config = []
    for beam in beams.values():
        config += bhs.beam_writes(beam.index, beam.record())
        history = bhs.history_record(beam.stored_carrier, beam.stored_timing, beam.gain, 0)
        config += bhs.history_writes(beam.index, history)
    for index, entry in enumerate(plan):
        config += bhs.plan_writes(1, index, entry)
    config += [
        (bhs.ADDRESS_GUARD, GUARD),
        (bhs.ADDRESS_SF_LENGTH, sf_length),
        (bhs.ADDRESS_LOOP_CONFIG, loop_config),
        (bhs.ADDRESS_IRQ_ENABLE, bhs.IRQ_BITS),
        (bhs.ADDRESS_CTRL, 0x3),
    ]
    return config


def register_checks():
    return [bhs.ADDRESS_ID, bhs.ADDRESS_CTRL, bhs.ADDRESS_STATUS, bhs.ADDRESS_IRQ_STATUS,
            bhs.ADDRESS_IRQ_ENABLE, bhs.ADDRESS_GUARD, bhs.ADDRESS_SF_LENGTH, bhs.ADDRESS_LOOP_CONFIG,
            bhs.ADDRESS_BEAM_MASK, bhs.ADDRESS_DETECTION_COUNT, bhs.ADDRESS_DROP_COUNT,
            bhs.ADDRESS_PLAN_ERROR_COUNT, bhs.ADDRESS_CAPTURE_MISS_COUNT]


def beam_checks(beam, words=(0, 1, 2, 3), history=True):
    addresses = [bhs.BEAM_WINDOW + 16 * beam + 4 * word for word in words]
    if history:
        addresses += [bhs.HISTORY_WINDOW + 8 * beam, bhs.HISTORY_WINDOW + 8 * beam + 4]
    return addresses


def capture_checks(result, count=6):
    """A few words of the last captured header, which stays in its half."""
    last = [d for d in result.detections if d.captured][-1]
    later = [d for d in result.detections if d.cycle > last.cycle]
    if any(d.captured for d in later):
        return []
    dwell_cycle = last.cycle - result.dwells[last.dwell].hop
    base = bhs.CAPTURE_WINDOW[last.half]
    entries = [(dwell_cycle - 89 + int(n)) % 256 for n in np.linspace(0, 89, count)]
    return [base + 8 * entry + 4 * word for entry in entries for word in (0, 1)]


def preliminary_windows(config, cycles, tick, stimulus=None, writes=()):
    """Windows of a run without bursts, or of the stimulus with in_valid high throughout."""
    valid = np.ones(cycles, dtype=bool)
    samples = np.zeros((cycles, 4), dtype=np.int64) if stimulus is None else stimulus.samples()
    result = bhs.simulate(config, tick, valid, samples, writes=writes)
    return [(d.hop, d.end, d.beam, d.offset) for d in result.dwells]


# cases

def workload_case():
    rng = np.random.default_rng(11)
    cycles = 7360
    beams = {
        3: make_beam(rng, 3, 360.0, 350, 1030),
        5: make_beam(rng, 5, 250.0, -900, 1480),
    }
    plan = [bhs.plan_entry(120, 3400, 3), bhs.plan_entry(6800, 480, 5, last=True)]
    config = base_config(beams, plan)
    stimulus = Stimulus(cycles, rng)
    stimulus.tick[FIRST_TICK] = True
    windows = preliminary_windows(config, cycles, stimulus.tick)
    (hop, end, _, offset), (short_hop, short_end, _, short_offset) = windows
    lit = hop + offset
    stimulus.illuminate(beams[3], lit, end, [0, 540, 1080, 1620, 2160, 2700])
    stimulus.illuminate(beams[5], short_hop + short_offset, short_end, [0], modulation="bpsk")
    dark = (end + 100, end + 3100)
    return Case(name="workload", cycles=cycles, config=config, stimulus=stimulus,
                marks=(hop, end, dark[0], dark[1]),
                checks=register_checks() + beam_checks(3) + beam_checks(5))


def hops_case():
    rng = np.random.default_rng(22)

    # stored timing, with the bursts where it puts them
    timing = {1: 12, 2: -25, 3: 40, 4: -40, 5: 7, 6: -3, 7: 33, 8: -17, 9: 21, 10: -36, 11: -3000, 12: 28, 13: -9,
              14: 15, 15: -31}
    beams = {
        1: make_beam(rng, 1, 360.0, 200, 1020),
        2: make_beam(rng, 2, 300.0, -600, 1250),
        3: make_beam(rng, 3, 720.0, 1100, 520),
        4: make_beam(rng, 4, 330.0, -150, 1000, stored_carrier=-400),
        5: make_beam(rng, 5, 280.0, 700, 1300),
        6: make_beam(rng, 6, 390.0, -1200, 950, stored_carrier=-1000),
        7: make_beam(rng, 7, 350.0, 50, 1060),
        8: make_beam(rng, 8, 400.0, 400, 820, stored_carrier=300),
        9: make_beam(rng, 9, 140.0, -2400, 2600),
        10: make_beam(rng, 10, 310.0, 900, 1200, stored_carrier=700),
        11: make_beam(rng, 11, 370.0, -300, 1000),
        12: make_beam(rng, 12, 330.0, -800, 1120),
        13: make_beam(rng, 13, 360.0, 1600, 1030),
        14: make_beam(rng, 14, 300.0, 450, 1150, stored_carrier=250),
        15: make_beam(rng, 15, 350.0, -50, 1000, stored_carrier=-250),
    }
    for index, beam in beams.items():
        beam.timing = beam.stored_timing = timing[index]

    # beam, gap from the previous window (negative overlaps it), illumination length, header offsets
    dwells = [
        (1, None, 260, [0]),
        (2, 0, 260, [0]),
        (2, 1, 260, [0]),
        (3, GUARD, 260, [0]),
        (3, GUARD + 8, 260, [0]),
        (4, 1, 260, [0]),
        (4, 0, 260, [0]),
        (5, GUARD + 8, 260, [0]),
        (5, GUARD, 260, [0]),
        (6, -20, 260, [0]),
        (7, -(GUARD + 10), 300, [0, 200]),
        (8, GUARD, 300, [210]),
        (9, -12, 260, [0]),
        (8, GUARD, 260, [0]),
        (10, 1, 300, [210]),
        (10, 0, 150, [0]),
        (10, GUARD, 260, [0]),
        (12, GUARD, 260, [150]),
        (13, 81, 260, [0]),
        (12, GUARD, 260, [0]),
        (14, GUARD, 300, [105]),
        (14, 0, 260, [0]),
        (15, GUARD, 300, [106]),
        (15, 0, 260, [0]),
        (11, GUARD, 1100, [0, 95, 400, 700]),
    ]
    plan = []
    lit = []
    end = None
    for number, (beam, gap, length, _) in enumerate(dwells):
        opening = 40 if gap is None else end + gap
        start = opening + GUARD - beams[beam].stored_timing
        end = start + beams[beam].stored_timing + length
        plan.append(bhs.plan_entry(start, length, beam, last=number == len(dwells) - 1))
        lit.append(FIRST_TICK + start + beams[beam].timing)
    cycles = FIRST_TICK + end + 120
    config = base_config(beams, plan)
    stimulus = Stimulus(cycles, rng)
    stimulus.tick[FIRST_TICK] = True
    for first, (beam, _, length, offsets) in zip(lit, dwells):
        stop = first + length - (10 if beam == 6 else 0)
        stimulus.illuminate(beams[beam], first, stop, offsets, modulation="bpsk" if beam % 3 == 0 else "qpsk")
    windows = preliminary_windows(config, cycles, stimulus.tick, stimulus)
    for (_, end, _, _), (hop, _, _, _) in zip(windows, windows[1:]):
        if hop - end >= GUARD:
            stimulus.quiet(end + 8, hop - 8)
    stimulus.quiet(windows[-1][1] + 20, cycles)
    return Case(name="hops", cycles=cycles, config=config, stimulus=stimulus,
                checks=register_checks() + sum((beam_checks(b) for b in beams), []))


def ticks_case():
    rng = np.random.default_rng(33)
    length = 1700
    timing = {1: -172, 2: 23, 3: 0, 4: 0, 5: -12, 6: 31, 7: -6, 8: 3000, 9: 24, 10: 12, 11: -3000, 12: -2700,
              13: 358, 14: 565, 15: 567, 16: 571, 17: 731, 18: 32767, 19: -32768}
    beams = {
        1: make_beam(rng, 1, 340.0, 250, 1080),
        2: make_beam(rng, 2, 300.0, -500, 1240),
        3: make_beam(rng, 3, 320.0, 0, 1100),
        4: make_beam(rng, 4, 320.0, 0, 1100),
        5: make_beam(rng, 5, 380.0, 800, 960),
        6: make_beam(rng, 6, 290.0, -1000, 1270),
        7: make_beam(rng, 7, 360.0, 600, 1010),
        8: make_beam(rng, 8, 330.0, 300, 1090),
        9: make_beam(rng, 9, 350.0, -700, 1020),
        10: make_beam(rng, 10, 310.0, 1200, 1150),
        11: make_beam(rng, 11, 340.0, -250, 1060),
        12: make_beam(rng, 12, 300.0, 500, 1200),
        13: make_beam(rng, 13, 330.0, -350, 1100),
        14: make_beam(rng, 14, 330.0, 150, 1100),
        15: make_beam(rng, 15, 330.0, 650, 1100),
        16: make_beam(rng, 16, 330.0, -850, 1100),
        17: make_beam(rng, 17, 330.0, 1150, 1100),
        18: make_beam(rng, 18, 330.0, -650, 1100),
        19: make_beam(rng, 19, 330.0, 850, 1100),
    }
    for index, beam in beams.items():
        beam.timing = beam.stored_timing = timing[index]
    # entry 0 is lit 28 cycles after its tick, by a start of 200 and a stored timing of -172, so the refusal of an
    # early entry 0 fetched at its tick sees a start well past the guard
    plan = [
        bhs.plan_entry(200, 300, 1),
        bhs.plan_entry(600, 300, 2),
        bhs.plan_entry(1000, 90, 3),
        bhs.plan_entry(900, 300, 4),
        bhs.plan_entry(1200, 300, 5, last=True),
    ]

    # The second plan runs one long superframe, with SF_LENGTH at 0, which holds a window past count 8192, one
    # past count 32768 and one past count 65536. Beam 18's burst comes 10 cycles after its stored timing of
    # 32767, the largest, so its timing estimate saturates high.
    # Beam 13 opens as beam 7 closes. Beams 14, 15 and 16 would have windows of 3, 2 and 4 cycles back to back,
    # each cut short by the window before it, so they are skipped as soon as beam 13 opens, and beam 17 opens
    # after them in time. The header of beam 7 puts its pass's record read on the read cycle of one of their
    # prefetches.
    # Beam 4 is cut to exactly 96 cycles by beam 3 and opens. The ten entries after it are cut to 95 cycles or
    # fewer and are skipped in a row, and beam 3 then opens as beam 4 closes.
    swapped = [
        bhs.plan_entry(20, 300, 6),
        bhs.plan_entry(100, 150, 7),
        bhs.plan_entry(700, 300, 7),
        bhs.plan_entry(700, 300, 13),
        bhs.plan_entry(700, 96, 14),
        bhs.plan_entry(700, 96, 15),
        bhs.plan_entry(700, 96, 16),
        bhs.plan_entry(700, 260, 17),
        bhs.plan_entry(2100, 400, 3),
        bhs.plan_entry(2200, 396, 4),
    ] + [bhs.plan_entry(2200, 491 - 10 * number, 3) for number in range(10)] + [
        bhs.plan_entry(2600, 300, 3),
        bhs.plan_entry(5000, 664, 8),
        bhs.plan_entry(33000, 400, 9),
        bhs.plan_entry(33000, 300, 18, last=True),
    ]

    # The third is swapped in by the tick that ends the long superframe, and its entry 0 opens in the cycle in
    # which that tick acts. Its later ticks come 3, 4 and 5 cycles after the hop of its last entry, while entry 1
    # of the next superframe is fetched with entry 0 held, and the last one comes the cycle before the hop of
    # entry 0, so that it acts just after that hop.
    third = [bhs.plan_entry(30, 600, 10), bhs.plan_entry(3900, 300, 11), bhs.plan_entry(4100, 250, 12, last=True)]
    config = base_config(beams, plan, sf_length=length)

    # on time, early, missing, then late by 40 cycles
    ticks = [FIRST_TICK, FIRST_TICK + length, FIRST_TICK + length + 1100]
    flywheel = ticks[-1] + length
    late = flywheel + length + 40
    ticks += [late, late + length]

    # second plan into the idle bank, then the swap request after the late tick
    writes = []
    cycle = ticks[2] + 100
    for index, entry in enumerate(swapped):
        for address, data in bhs.plan_writes(0, index, entry):
            writes.append((cycle, address, data))
            cycle += 50
    writes.append((late + 300, bhs.ADDRESS_CTRL, 0x3))
    writes.append((ticks[-1] + 300, bhs.ADDRESS_SF_LENGTH, 0))

    # third plan into bank 1 during the long superframe
    cycle = ticks[-1] + 2000
    for index, entry in enumerate(third):
        for address, data in bhs.plan_writes(1, index, entry):
            writes.append((cycle, address, data))
            cycle += 50
    writes.append((cycle, bhs.ADDRESS_CTRL, 0x3))
    ticks.append(ticks[-1] + 66200)
    writes.append((ticks[-1] + 100, bhs.ADDRESS_SF_LENGTH, length))

    # flywheel and predictor stopped a while after the last tick
    def stream_end(tail, more=()):
        cycles = ticks[-1] + tail + 200
        tick = np.zeros(cycles, dtype=bool)
        tick[ticks] = True
        ending = [(ticks[-1] + tail - 80, bhs.ADDRESS_SF_LENGTH, 0), (ticks[-1] + tail, bhs.ADDRESS_CTRL, 0)]
        return cycles, tick, writes + list(more) + ending

    for beam_after, distance in ((12, 3), (12, 4), (12, 5), (10, -1)):
        cycles, tick, all_writes = stream_end(1800)
        windows = preliminary_windows(config, cycles, tick, writes=all_writes)
        hop = min(hop for hop, _, beam, _ in windows if beam == beam_after and hop > ticks[-1])
        ticks.append(hop + distance)

    # A plan of one entry, lit 23 cycles after its tick, goes into bank 0 with a swap request. Its window opens
    # before each flywheel tick, so every list ends twice before its tick and the predictor waits for it.
    # Beam 19's bursts come a cycle before its stored timing of -32768, the smallest, so its timing estimate
    # saturates low.
    single = bhs.plan_entry(32791, 300, 19, last=True)
    waiting = [(ticks[-1] + 100 + 50 * word, address, data)
               for word, (address, data) in enumerate(bhs.plan_writes(0, 0, single))]
    waiting.append((ticks[-1] + 200, bhs.ADDRESS_CTRL, 0x3))

    cycles, tick, all_writes = stream_end(2 * length + 400, waiting)
    stimulus = Stimulus(cycles, rng)
    stimulus.tick[:] = tick
    for hop, end, beam, offset in preliminary_windows(config, cycles, stimulus.tick, writes=all_writes):
        lit = hop + offset
        if beam == 7 and offset >= 0:
            stimulus.illuminate(beams[beam], lit, end, [113])
        elif beam == 18:
            stimulus.illuminate(beams[beam], lit + 10, end, [0])
        elif beam == 19:
            stimulus.illuminate(beams[beam], lit - 1, end, [0])
        elif offset >= 0 and end - lit >= 200:
            stimulus.illuminate(beams[beam], lit, end, [0])
    return Case(name="ticks", cycles=cycles, config=config, stimulus=stimulus, writes=all_writes,
                checks=register_checks()
                + sum((beam_checks(b) for b in (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 17, 18, 19)), [])
                + [bhs.PLAN_WINDOW[0] + 4 * w for w in range(10)]
                + [bhs.PLAN_WINDOW[1] + 4 * w for w in range(6)])


def desc_hold_case():
    rng = np.random.default_rng(44)
    cycles = 3800
    beams = {
        1: make_beam(rng, 1, 350.0, -450, 1060),
        2: make_beam(rng, 2, 300.0, 1300, 1230),
    }
    plan = [bhs.plan_entry(120, 1500, 1), bhs.plan_entry(3250, 400, 2, last=True)]
    config = base_config(beams, plan)
    stimulus = Stimulus(cycles, rng)
    stimulus.tick[FIRST_TICK] = True
    windows = preliminary_windows(config, cycles, stimulus.tick)
    (hop, end, _, offset), (second_hop, second_end, _, second_offset) = windows
    lit = hop + offset
    stimulus.illuminate(beams[1], lit, end, [0, 300, 600, 800, 920, 1040, 1160, 1280])
    stimulus.illuminate(beams[2], second_hop + second_offset, second_end, [0])
    stimulus.quiet(end + 30, second_hop - 30)
    ready_low = (lit + 700, end + 1400)
    return Case(name="desc_hold", cycles=cycles, config=config, stimulus=stimulus, ready_low=ready_low,
                checks=register_checks() + beam_checks(1) + beam_checks(2))


def loop_case():
    rng = np.random.default_rng(55)
    superframes = 6
    length = 1750
    cycles = FIRST_TICK + superframes * length + 200
    beams = {
        1: make_beam(rng, 1, 250.0, 600, 1024, stored_carrier=0, timing=8, stored_timing=0, threshold=800),
        2: make_beam(rng, 2, 330.0, -700, 1100, timing=-15, stored_timing=-15, threshold=1250),
        3: make_beam(rng, 3, 300.0, 1500, 1210, timing=22, stored_timing=22, threshold=1250),
    }
    plan = [bhs.plan_entry(200, 300, 1), bhs.plan_entry(700, 300, 2), bhs.plan_entry(1200, 300, 3, last=True)]
    config = base_config(beams, plan, sf_length=length, loop_config=0x19111)
    stimulus = Stimulus(cycles, rng)
    starts = [FIRST_TICK + number * length for number in range(superframes)]
    stimulus.tick[starts] = True
    for start in starts:
        for entry in plan:
            fields = bhs.plan_fields(entry)
            beam = beams[fields["beam"]]
            lit = start + fields["start"] + beam.timing
            stimulus.illuminate(beam, lit, lit + fields["length"], [0])

    last = starts[-1]
    header_y = last + 700 + beams[2].timing + 89
    header_z = last + 1200 + beams[3].timing + 89
    code = int(rng.integers(0, 1 << 62)) << 2 | 1
    commit = bhs.beam_record(0, 1234, -3, 2000, 0)

    # The design performs a commit about nine cycles after the write starts, so both commits that race a pass
    # start 94 cycles after its header and land in the pass's read-to-write interval. BEAM_MASK changes
    # between a record's staging write and its commit, which must take the new mask.
    commit_cycle = header_z + 94
    writes = [
        (last + 100, bhs.ADDRESS_SF_LENGTH, 0),
        (last + 200, bhs.ADDRESS_BEAM_MASK, 0x1),
        (last + 300, bhs.BEAM_WINDOW + 16 * 2, code & 0xFFFFFFFF),
        (last + 350, bhs.BEAM_WINDOW + 16 * 2 + 4, code >> 32),
        (header_y + 94, bhs.BEAM_WINDOW + 16 * 2 + 12, 0x5A5A5A5A),
        (last + 950, bhs.BEAM_WINDOW + 16 * 3 + 8, (commit >> 64) & 0xFFFFFFFF),
        (last + 1000, bhs.ADDRESS_BEAM_MASK, 0xE),
        (commit_cycle, bhs.BEAM_WINDOW + 16 * 3 + 12, (commit >> 96) & 0xFFFFFFFF),
    ]
    base = [2] * len(writes)
    delay_sets = [base, [40] * len(writes)]
    for delay in (5, 7, 9, 11, 13):
        delay_sets.append(base[:-1] + [delay])
    for delay in (9, 11):
        delay_sets.append(base[:4] + [delay] + base[5:])
    return Case(name="loop", cycles=cycles, config=config, stimulus=stimulus, writes=writes,
                delay_sets=delay_sets, drop_run=4,
                checks=register_checks() + beam_checks(1) + beam_checks(2) + beam_checks(3))


def writeback_case():
    rng = np.random.default_rng(66)

    # beams 1 to 8 race a commit against their pass, 9 to 12 drive the arithmetic into saturation
    timing = {1: 17, 2: -33, 3: 5, 4: -12, 5: 38, 6: -26, 7: 0, 8: 29, 9: -8, 10: 14, 11: -21, 12: 9}
    beams = {index: make_beam(rng, index, 330.0, int(rng.integers(-1500, 1500)), 1080) for index in range(1, 9)}
    beams[9] = make_beam(rng, 9, 500.0, 400, 2400, threshold=2200)
    beams[10] = make_beam(rng, 10, 80.0, -600, 4000)
    beams[11] = make_beam(rng, 11, 350.0, 32817, 1000, stored_carrier=32760)
    beams[12] = make_beam(rng, 12, 350.0, -32817, 1000, stored_carrier=-32760)
    for index, beam in beams.items():
        beam.timing = beam.stored_timing = timing[index]
    order = [9, 10, 11, 12, 1, 2, 3, 4, 5, 6, 7, 8]
    plan = [bhs.plan_entry(200 + 420 * number, 300, beam, last=number == len(order) - 1)
            for number, beam in enumerate(order)]
    config = base_config(beams, plan)
    cycles = FIRST_TICK + 200 + 420 * len(order) + 300
    stimulus = Stimulus(cycles, rng)
    stimulus.tick[FIRST_TICK] = True
    for hop, end, beam, offset in preliminary_windows(config, cycles, stimulus.tick):
        stimulus.illuminate(beams[beam], hop + offset, end, [0], modulation="bpsk" if beam == 9 else "qpsk")

    # A commit of carrier, timing and gain wins over a pass when the design performs it in t + 103 to t + 105,
    # t being the last header cycle, or asks for the port at t + 102, which the pass read takes. The commits start
    # 80 to 101 cycles after t, three cycles apart, so one or two write-backs drop for any commit latency from 1
    # to 22 cycles, also when the latency varies by a cycle from one write to the next.
    headers = {beam: last for last, beam in stimulus.headers}
    writes = [(100, bhs.ADDRESS_BEAM_MASK, 0xE)]
    for number, beam in enumerate(range(1, 9)):
        commit = bhs.beam_record(0, -3 * beam, 100 + beam, 900 + beam, 0)
        start = headers[beam] + 80 + 3 * number
        writes.append((start - 60, bhs.BEAM_WINDOW + 16 * beam + 8, (commit >> 64) & 0xFFFFFFFF))
        writes.append((start, bhs.BEAM_WINDOW + 16 * beam + 12, (commit >> 96) & 0xFFFFFFFF))
    count = len(writes)
    delay_sets = [[delay] * count for delay in range(2, 25)]
    for shift in (0, 1):
        delay_sets += [[delay + (number // 2 + shift) % 2 for number in range(count)] for delay in range(2, 23)]
    return Case(name="writeback", cycles=cycles, config=config, stimulus=stimulus, writes=writes,
                delay_sets=delay_sets, drop_run=7, least_drops=1,
                checks=register_checks() + sum((beam_checks(b) for b in beams), []))


# checks on the generated run

def header_margins(case, result):
    stimulus = case.stimulus
    lines = []
    failed = False
    detected = {d.cycle: d for d in result.detections}
    for number, dwell in enumerate(result.dwells):
        if dwell.end - dwell.hop <= 89:
            continue
        window = np.arange(dwell.hop + 89, dwell.end)
        headers = [t for t, beam in stimulus.headers if dwell.hop + 89 <= t < dwell.end]
        other = np.setdiff1d(window, headers)
        noise_peak = int(result.metric[other].max()) if other.size else 0
        header_low = min((int(result.metric[t]) for t in headers), default=0)
        for t in headers:
            if t not in detected:
                raise SystemExit(f"{case.name}: header ending at {t} was not detected")
        if noise_peak > NOISE_MARGIN * dwell.threshold:
            print(f"{case.name}: dwell {number} noise metric {noise_peak} near threshold {dwell.threshold}")
            failed = True
        if headers and header_low < HEADER_MARGIN * dwell.threshold:
            print(f"{case.name}: dwell {number} header metric {header_low} near threshold {dwell.threshold}")
            failed = True
        lines.append((number, dwell.beam, dwell.threshold, noise_peak, header_low, len(headers)))
    for detection in result.detections:
        if all(t != detection.cycle for t, _ in stimulus.headers):
            raise SystemExit(f"{case.name}: detection at {detection.cycle} without a header")
    if failed:
        raise SystemExit(f"{case.name}: thresholds leave too little margin")
    return lines


def hex_lines(words, digits):
    lines = [f"{int(word):0{digits}x}" for word in words] or ["0" * digits]
    return "\n".join(lines) + "\n"


def generate(case):
    stimulus = case.stimulus
    samples = stimulus.samples()
    count = len(case.writes)
    delay_sets = case.delay_sets or [[2] * count, [40] * count, [(2, 40)[i % 2] for i in range(count)]]
    results = []
    for delays in delay_sets:
        result = bhs.simulate(case.config, stimulus.tick, stimulus.valid, samples, case.ready_low,
                              case.writes, delays)
        results.append(result)
    reference = results[0]
    for result in results:
        if result.model.drop_count < case.least_drops:
            raise SystemExit(f"{case.name}: {result.model.drop_count} write-backs dropped, "
                             f"at least {case.least_drops} expected")
    for dwell in reference.dwells:
        if not stimulus.valid[dwell.hop:min(dwell.end, case.cycles)].all():
            raise SystemExit(f"{case.name}: in_valid low inside the window at {dwell.hop}")
    for result in results[1:]:
        same = (np.array_equal(result.out, reference.out) and result.descriptors == reference.descriptors
                and result.hops == reference.hops)
        if not same:
            raise SystemExit(f"{case.name}: stream depends on when a runtime write lands")

    checks = list(case.checks) + capture_checks(reference)
    expected = []
    for address in checks:
        values = [result.model.read(address) for result in results]
        distinct = sorted(set(values))
        if len(distinct) > 2:
            raise SystemExit(f"{case.name}: check {address:#06x} has more than two outcomes")
        first = values[case.drop_run] if case.drop_run >= 0 else distinct[0]
        second = distinct[0] if distinct[-1] == first else distinct[-1]
        expected.append((address, first, second))
    if case.drop_run < 0 and any(a != b for _, a, b in expected):
        raise SystemExit(f"{case.name}: final state depends on when a runtime write lands")

    margins = header_margins(case, reference)

    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    hops = [h for h in reference.hops if h < case.cycles]
    openings = [d.opening for d in reference.dwells if d.hop < case.cycles]
    marks = list(case.marks)
    params = [case.cycles, len(case.config), len(reference.descriptors), len(hops), len(case.writes),
              len(expected), case.ready_low[0], case.ready_low[1]] + marks + [0, 0, 0, 0]
    stim = bhs.pack_stimulus(stimulus.tick, stimulus.valid, samples)
    files = {
        "params.hex": hex_lines(params, 8),
        "config.hex": hex_lines([address << 32 | data for address, data in case.config], 12),
        "stim.hex": hex_lines(stim, 11),
        "out.hex": hex_lines(reference.out, 15),
        "desc.hex": hex_lines([word for word, _ in reference.descriptors], 16),
        "desc_t.hex": hex_lines([t for _, t in reference.descriptors], 8),
        "hops.hex": hex_lines(hops, 8),
        "open.hex": hex_lines(openings, 8),
        "writes.hex": hex_lines([cycle << 48 | address << 32 | data for cycle, address, data in case.writes], 18),
        "checks.hex": hex_lines([address << 80 | a << 48 | b << 16 for address, a, b in expected], 24),
    }
    for name, text in files.items():
        (folder / name).write_text(text)
    return reference, expected, margins


def summary(case, result, expected, margins):
    detections = result.detections
    captured = sum(d.captured for d in detections)
    dropped = sum(not d.queued for d in detections)
    print(f"{case.name}: {case.cycles} cycles, {len(result.hops)} hops, {len(detections)} detections "
          f"({captured} captured, {dropped} dropped by the FIFO), {len(result.descriptors)} descriptors, "
          f"{len(result.passes)} passes, {len(result.model.forwards)} forwarded write-backs, "
          f"{len(result.model.plan_errors)} plan errors, {len(expected)} checks "
          f"({sum(a != b for _, a, b in expected)} with two outcomes)")
    fetches = sorted(set(result.model.fetch_starts))
    acts = sorted(result.model.tick_acts)
    for act in acts:
        started = [first for first in fetches if first <= act]
        if started and act - started[-1] < bhs.FETCH_CYCLES:
            print(f"  tick acting in cycle {act}, at F + {act - started[-1]} of the fetch from cycle {started[-1]}")
    for dwell in result.dwells:
        if dwell.hop in result.model.tick_acts:
            print(f"  window of beam {dwell.beam} opened in cycle {dwell.hop}, in which a tick acts")
        since = [act for act in acts if act <= dwell.hop]
        if since and dwell.end - since[-1] + bhs.TICK_ACT_DELAY > 8192:
            print(f"  window of beam {dwell.beam} ends at count {dwell.end - since[-1] + bhs.TICK_ACT_DELAY}")
    for number, beam, threshold, noise_peak, header_low, headers in margins:
        if headers:
            print(f"  dwell {number:2d} beam {beam:2d}: threshold {threshold:5d}, noise peak {noise_peak:5d}, "
                  f"lowest header {header_low:5d} ({headers} headers)")


BUILDERS = {
    "workload": workload_case,
    "hops": hops_case,
    "ticks": ticks_case,
    "desc_hold": desc_hold_case,
    "loop": loop_case,
    "writeback": writeback_case,
}


def main():
    bhs.self_test()
    for name in sys.argv[1:] or BUILDERS:
        case = BUILDERS[name]()
        result, expected, margins = generate(case)
        summary(case, result, expected, margins)


if __name__ == "__main__":
    main()
