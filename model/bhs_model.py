"""Reference model of godollo_bhs, cycle-accurate at the ports."""

import dataclasses
import importlib.util
import math
import pathlib

import numpy as np

LANES = 3
HEADER_SYMBOLS = 90
SOF_SYMBOLS = 26
SOF_PATTERN = 0x18D2E82
STREAM_DELAY = 6
DRAIN_CYCLES = 8
MIN_LENGTH = 96
FIFO_DEPTH = 4
BLOCK_ID = 0x42485301
COUNT_TOP = (1 << 24) - 1
PLAN_ENTRIES = 256

DECISION_DELAY = 7
PASS_READ_DELAY = 102
PASS_WRITE_DELAY = 106
PASS_FREE_DELAY = 107
FETCH_CYCLES = 8
# an entry 0 fetched when its tick acts must not open before this count
TICK_FETCH_OPENING = 8
TICK_ACT_DELAY = 2

PAD = 128

IRQ_DETECTION = 1 << 0
IRQ_SUPERFRAME = 1 << 1
IRQ_PLAN_ERROR = 1 << 2
IRQ_TICK_MISSING = 1 << 3
IRQ_TICK_EARLY = 1 << 4
IRQ_WRITEBACK_DROPPED = 1 << 5
IRQ_CAPTURE_MISSED = 1 << 6
IRQ_FIFO_OVERFLOW = 1 << 7
IRQ_SWAP_DONE = 1 << 8
IRQ_BITS = 0x1FF

ADDRESS_ID = 0x0000
ADDRESS_CTRL = 0x0004
ADDRESS_STATUS = 0x0008
ADDRESS_IRQ_STATUS = 0x000C
ADDRESS_IRQ_ENABLE = 0x0010
ADDRESS_GUARD = 0x0014
ADDRESS_SF_LENGTH = 0x0018
ADDRESS_LOOP_CONFIG = 0x001C
ADDRESS_BEAM_MASK = 0x0020
ADDRESS_DETECTION_COUNT = 0x0024
ADDRESS_DROP_COUNT = 0x0028
ADDRESS_PLAN_ERROR_COUNT = 0x002C
ADDRESS_CAPTURE_MISS_COUNT = 0x0030
ADDRESS_STAGING = 0x0040
BEAM_WINDOW = 0x1000
HISTORY_WINDOW = 0x2000
PLAN_WINDOW = (0x4000, 0x4800)
CAPTURE_WINDOW = (0x6000, 0x6800)

# beam record fields, in BEAM_MASK bit order
FIELD_MASKS = (
    (1 << 64) - 1,
    0xFFFF << 64,
    0xFFFF << 80,
    0xFFF << 96,
    ((1 << 20) - 1) << 108,
)
LOOP_FIELDS = FIELD_MASKS[1] | FIELD_MASKS[2] | FIELD_MASKS[3]


class ModelError(Exception):
    pass


def _load_carrier_table():
    path = pathlib.Path(__file__).resolve().with_name("carrier_table.py")
    spec = importlib.util.spec_from_file_location("carrier_table", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    cosine, sine = module.carrier_table()
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


COSINE, SINE = _load_carrier_table()


# arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rnd_array(values, shift):
    magnitude = (np.abs(values) + (1 << (shift - 1))) >> shift
    return np.where(values < 0, -magnitude, magnitude)


def sat_array(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# records

def beam_record(code, carrier, timing, gain, threshold, reserved=0):
    return ((code & ((1 << 64) - 1))
            | (carrier & 0xFFFF) << 64
            | (timing & 0xFFFF) << 80
            | (gain & 0xFFF) << 96
            | (threshold & 0x7FFF) << 108
            | (reserved & 0x1F) << 123)


def beam_fields(record):
    return {
        "code": record & ((1 << 64) - 1),
        "carrier": signed(record >> 64, 16),
        "timing": signed(record >> 80, 16),
        "gain": (record >> 96) & 0xFFF,
        "threshold": (record >> 108) & 0x7FFF,
    }


def history_record(carrier, timing, gain, count):
    return ((carrier & 0xFFFF)
            | (timing & 0xFFFF) << 16
            | (gain & 0xFFF) << 32
            | (count & 0xFFFF) << 48)


def plan_entry(start, length, beam, last=False):
    return ((start & 0xFFFFFF)
            | (length & 0xFFFFF) << 24
            | (beam & 0xFF) << 44
            | int(bool(last)) << 63)


def plan_fields(entry):
    return {
        "start": entry & 0xFFFFFF,
        "length": (entry >> 24) & 0xFFFFF,
        "beam": (entry >> 44) & 0xFF,
        "last": bool(entry >> 63),
    }


def record_writes(base, record, words):
    return [(base + 4 * word, (record >> (32 * word)) & 0xFFFFFFFF) for word in range(words)]


def beam_writes(beam, record):
    return record_writes(BEAM_WINDOW + 16 * beam, record, 4)


def history_writes(beam, record):
    return record_writes(HISTORY_WINDOW + 8 * beam, record, 2)


def plan_writes(bank, index, entry):
    return record_writes(PLAN_WINDOW[bank] + 8 * index, entry, 2)


def descriptor_word(beam, phase, captured, half, metric, cycle, sequence):
    return ((beam & 0xFF)
            | phase << 8
            | int(captured) << 9
            | half << 10
            | (metric & 0x7FFF) << 12
            | (cycle & 0xFFFFF) << 32
            | (sequence & 0xFFF) << 52)


def pack_stimulus(tick, valid, data):
    fields = data.astype(np.int64) & 0x3FF
    word = (fields[:, 0] | fields[:, 1] << 10 | fields[:, 2] << 20 | fields[:, 3] << 30)
    return word | valid.astype(np.int64) << 40 | tick.astype(np.int64) << 41


# header pattern

def header_bits(code):
    bits = [(SOF_PATTERN >> (SOF_SYMBOLS - 1 - i)) & 1 for i in range(SOF_SYMBOLS)]
    bits += [(code >> (63 - i)) & 1 for i in range(64)]
    return bits


def header_symbols(code):
    """Unit pi/2-BPSK header symbols, (1 - 2h) j^(n mod 2) (1 + j) / sqrt(2)."""
    bits = np.array(header_bits(code))
    rotation = np.where(np.arange(HEADER_SYMBOLS) % 2 == 0, 1, 1j)
    return (1 - 2 * bits) * rotation * (1 + 1j) / math.sqrt(2)


def pattern_signs(code):
    """conj(e) of every tap as (real, imaginary) in {-1, 0, 1}, shape (LANES, 90, 2)."""
    bits = header_bits(code)
    table = np.zeros((LANES, HEADER_SYMBOLS, 2), dtype=np.int64)
    for lane in range(LANES):
        lag = lane + 1
        for n in range(lag, HEADER_SYMBOLS):
            sign = 1 - 2 * (bits[n] ^ bits[n - lag])
            if lag % 2 == 0:
                table[lane, n] = (sign, 0)
            elif n % 2 == 0:
                table[lane, n] = (0, sign)
            else:
                table[lane, n] = (0, -sign)
    return table


# datapath pieces

def gain_branches(samples, gain):
    product = samples.astype(np.int64) * gain
    return sat_array(rnd_array(product, 12), 8), sat_array(rnd_array(product, 10), 12)


def differential_products(current, lagged):
    """current and lagged are (..., 2) I/Q arrays; returns saturated (real, imaginary)."""
    real = current[..., 0] * lagged[..., 0] + current[..., 1] * lagged[..., 1]
    imaginary = current[..., 1] * lagged[..., 0] - current[..., 0] * lagged[..., 1]
    return sat_array(rnd_array(real, 10), 5), sat_array(rnd_array(imaginary, 10), 5)


def derotate(output, carrier, dwell_cycle):
    """output is (cycles, 4) of the output branch; returns y with the same layout."""
    step = carrier & 0xFFFF
    result = np.empty_like(output)
    for phase in range(2):
        angle = (2 * step * dwell_cycle + phase * step) & 0xFFFF
        index = angle >> 8
        cosine = COSINE[index]
        sine = SINE[index]
        real = output[:, 2 * phase]
        imaginary = output[:, 2 * phase + 1]
        result[:, 2 * phase] = sat_array(rnd_array(real * cosine + imaginary * sine, 11), 12)
        result[:, 2 * phase + 1] = sat_array(rnd_array(imaginary * cosine - real * sine, 11), 12)
    return result


def correlate(product_real, product_imaginary, code_index, sign_table, first, stop):
    """Metric of both phases for window ends first .. stop-1 (array indices, first >= 89).

    product_* have shape (LANES, 2, cycles), code_index gives each cycle's row in
    sign_table (codes, LANES, 90, 2). Each term takes the signs of its own cycle.
    """
    span = stop - first
    metric = np.zeros((2, span), dtype=np.int64)
    for lane in range(LANES):
        lag = lane + 1
        real_sum = np.zeros((2, span), dtype=np.int64)
        imaginary_sum = np.zeros((2, span), dtype=np.int64)
        for n in range(lag, HEADER_SYMBOLS):
            cycles = slice(first - (HEADER_SYMBOLS - 1) + n, stop - (HEADER_SYMBOLS - 1) + n)
            signs = sign_table[code_index[cycles], lane, n]
            sign_real = signs[:, 0]
            sign_imaginary = signs[:, 1]
            real = product_real[lane, :, cycles]
            imaginary = product_imaginary[lane, :, cycles]
            real_sum += real * sign_real - imaginary * sign_imaginary
            imaginary_sum += real * sign_imaginary + imaginary * sign_real
        metric += np.abs(real_sum) + np.abs(imaginary_sum)
    return metric


# memories with unknown contents after reset

class Memory:
    def __init__(self, name, depth, width):
        self.name = name
        self.full = (1 << width) - 1
        self.value = [0] * depth
        self.known = [0] * depth

    def write(self, address, data, mask=None):
        mask = self.full if mask is None else mask
        self.value[address] = (self.value[address] & ~mask) | (data & mask)
        self.known[address] |= mask

    def read(self, address, mask=None):
        mask = self.full if mask is None else mask
        if self.known[address] & mask != mask:
            raise ModelError(f"{self.name}[{address}] read before it was written")
        return self.value[address]


@dataclasses.dataclass
class Fetch:
    index: int
    next_superframe: bool
    first: int
    bank: int = -1
    start: int = 0
    length: int = 0
    beam: int = 0
    last: bool = False
    invalid: bool = False
    read_cycle: int = -1
    shadow: dict = None
    tick_fetched: bool = False
    test_from: int = 0


@dataclasses.dataclass
class Dwell:
    hop: int
    end: int
    beam: int
    offset: int
    code: int
    carrier: int
    timing: int
    gain: int
    threshold: int
    index: int
    bank: int
    guard: int = 0
    opening: int = 0


@dataclasses.dataclass
class RetentionPass:
    beam: int
    half: int
    detection: int
    dwell_cycle: int
    phase: int
    offset: int
    code: int
    carrier: int
    timing: int
    gain: int
    loop_config: int = 0
    dropped: bool = False
    read_done: bool = False
    written: bool = False
    result: dict = None


@dataclasses.dataclass
class Detection:
    cycle: int
    beam: int
    dwell: int
    metric: int
    phase: int
    captured: bool
    half: int
    sequence: int
    queued: bool
    descriptor: int


@dataclasses.dataclass
class Result:
    cycles: int
    out: np.ndarray
    descriptors: list
    hops: list
    dwells: list
    detections: list
    passes: list
    metric: np.ndarray
    phase: np.ndarray
    open_dwell: np.ndarray
    write_cycles: list
    model: "Model"


class Model:
    """godollo_bhs from reset; write() before run() acts as configuration."""

    def __init__(self):
        self.beam_memory = Memory("beam state", 256, 128)
        self.history_memory = Memory("history", 256, 64)
        self.plan_memory = (Memory("plan bank 0", PLAN_ENTRIES, 64), Memory("plan bank 1", PLAN_ENTRIES, 64))
        self.capture = np.zeros((2, 256, 4), dtype=np.int64)
        self.capture_known = np.zeros((2, 256), dtype=bool)

        self.enable = False
        self.swap_pending = False
        self.swap_armed = False
        self.active_bank = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.guard = 64
        self.sf_length = 0
        self.loop_config = 0x19222
        self.beam_mask = 0x1F
        self.detection_count = 0
        self.drop_count = 0
        self.plan_error_count = 0
        self.capture_miss_count = 0
        self.staging = [0, 0, 0, 0]

        self.count = COUNT_TOP
        self.predictor_count = COUNT_TOP
        self.ticked = False
        self.tick_cycles = set()
        self.running = False
        self.waiting = False
        self.held = []
        self.newest = None
        self.last_release = -1
        self.frame_act = -1
        self.frame_predicted = False
        self.tick_predicted = {}
        self.next_bank = 0
        self.previous_start = 0
        self.window = None
        self.previous_end = -1

        self.writer_half = 0
        self.half_free = [-1, -1]
        self.passes = []
        self.pass_events = {}
        self.sequence = 0
        self.fifo = []
        self.commit_queue = []
        self.beam_port_busy = False
        self.plan_port_busy = [False, False]
        self.cycle = -1

    # software side

    def write(self, address, data, cycle=None):
        """One AXI write; returns False where the slave answers SLVERR."""
        data &= 0xFFFFFFFF
        if address == ADDRESS_CTRL:
            enable = bool(data & 1)
            if enable and not self.enable:
                self.running = False
            if not enable and self.enable:
                self._disable()
            self.enable = enable
            if data & 2:
                self.swap_pending = True
            return True
        if address == ADDRESS_IRQ_STATUS:
            self.irq_status &= ~data
            return True
        if address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = data & IRQ_BITS
            return True
        if address == ADDRESS_GUARD:
            self.guard = data & 0xFFFF
            return True
        if address == ADDRESS_SF_LENGTH:
            self.sf_length = data & 0xFFFFFF
            return True
        if address == ADDRESS_LOOP_CONFIG:
            self.loop_config = data & 0x1FFFF
            return True
        if address == ADDRESS_BEAM_MASK:
            self.beam_mask = data & 0x1F
            return True
        if ADDRESS_STAGING <= address < ADDRESS_STAGING + 16 and address % 4 == 0:
            self.staging[(address - ADDRESS_STAGING) // 4] = data
            return True
        if address % 4:
            return False
        if BEAM_WINDOW <= address < BEAM_WINDOW + 0x1000:
            beam, word = (address - BEAM_WINDOW) // 16, (address % 16) // 4
            self.staging[word] = data
            if word == 3:
                record = sum(self.staging[i] << (32 * i) for i in range(4))
                mask = 0
                for bit, field in enumerate(FIELD_MASKS):
                    if self.beam_mask >> bit & 1:
                        mask |= field
                self._commit(("beam", beam, record, mask, self.beam_mask), cycle)
            return True
        if HISTORY_WINDOW <= address < HISTORY_WINDOW + 0x800:
            beam, word = (address - HISTORY_WINDOW) // 8, (address % 8) // 4
            self.staging[word] = data
            if word == 1:
                self._commit(("history", beam, self.staging[0] | self.staging[1] << 32), cycle)
            return True
        for bank in range(2):
            if PLAN_WINDOW[bank] <= address < PLAN_WINDOW[bank] + 0x800:
                index, word = (address - PLAN_WINDOW[bank]) // 8, (address % 8) // 4
                self.staging[word] = data
                if word == 1:
                    if bank == self.active_bank:
                        return False
                    self._commit(("plan", bank, index, self.staging[0] | self.staging[1] << 32), cycle)
                return True
        return False

    def _commit(self, request, cycle):
        if cycle is None:
            self._perform(request)
        else:
            self.commit_queue.append(request)

    def _perform(self, request):
        kind = request[0]
        if kind == "beam":
            _, beam, record, mask, field_bits = request
            self.beam_memory.write(beam, record, mask)
            if field_bits & 0b1110:
                for retention in self.passes:
                    if retention.beam == beam and retention.read_done and not retention.written \
                            and not retention.dropped:
                        retention.dropped = True
                        self.drop_count = (self.drop_count + 1) & 0xFFFF
                        self.irq_status |= IRQ_WRITEBACK_DROPPED
        elif kind == "history":
            self.history_memory.write(request[1], request[2])
        else:
            self.plan_memory[request[1]].write(request[2], request[3])

    def read(self, address):
        if address == ADDRESS_ID:
            return BLOCK_ID
        if address == ADDRESS_CTRL:
            return int(self.enable) | int(self.swap_pending) << 1 | self.active_bank << 8
        if address == ADDRESS_STATUS:
            return self.status()
        simple = {
            ADDRESS_IRQ_STATUS: self.irq_status,
            ADDRESS_IRQ_ENABLE: self.irq_enable,
            ADDRESS_GUARD: self.guard,
            ADDRESS_SF_LENGTH: self.sf_length,
            ADDRESS_LOOP_CONFIG: self.loop_config,
            ADDRESS_BEAM_MASK: self.beam_mask,
            ADDRESS_DETECTION_COUNT: self.detection_count,
            ADDRESS_DROP_COUNT: self.drop_count,
            ADDRESS_PLAN_ERROR_COUNT: self.plan_error_count,
            ADDRESS_CAPTURE_MISS_COUNT: self.capture_miss_count,
        }
        if address in simple:
            return simple[address]
        if ADDRESS_STAGING <= address < ADDRESS_STAGING + 16:
            return self.staging[(address - ADDRESS_STAGING) // 4]
        if BEAM_WINDOW <= address < BEAM_WINDOW + 0x1000:
            beam, word = (address - BEAM_WINDOW) // 16, (address % 16) // 4
            mask = 0xFFFFFFFF << (32 * word)
            return (self.beam_memory.read(beam, mask) >> (32 * word)) & 0xFFFFFFFF
        if HISTORY_WINDOW <= address < HISTORY_WINDOW + 0x800:
            beam, word = (address - HISTORY_WINDOW) // 8, (address % 8) // 4
            mask = 0xFFFFFFFF << (32 * word)
            return (self.history_memory.read(beam, mask) >> (32 * word)) & 0xFFFFFFFF
        for bank in range(2):
            if PLAN_WINDOW[bank] <= address < PLAN_WINDOW[bank] + 0x800:
                index, word = (address - PLAN_WINDOW[bank]) // 8, (address % 8) // 4
                mask = 0xFFFFFFFF << (32 * word)
                return (self.plan_memory[bank].read(index, mask) >> (32 * word)) & 0xFFFFFFFF
            if CAPTURE_WINDOW[bank] <= address < CAPTURE_WINDOW[bank] + 0x800:
                entry, word = (address - CAPTURE_WINDOW[bank]) // 8, (address % 8) // 4
                if not self.capture_known[bank, entry]:
                    raise ModelError(f"capture half {bank}[{entry}] read before it was written")
                value = capture_word(self.capture[bank, entry])
                return (value >> (32 * word)) & (0xFFFFFFFF if word == 0 else 0xFFFF)
        return 0

    def status(self):
        cycle = self.cycle
        window_open = self.window is not None and self.window.hop <= cycle < self.window.end
        dwell_enable = self.previous_end >= 0 and cycle < self.previous_end + DRAIN_CYCLES
        pass_running = any(not retention.written for retention in self.passes)
        return (int(window_open) | int(window_open or dwell_enable) << 1
                | int(pass_running) << 2 | len(self.fifo) << 3)

    def _disable(self):
        self.held = []
        self.newest = None
        self.waiting = False
        self.swap_armed = False
        self.running = False

    # dwell predictor

    def _tick(self, cycle, real):
        following = min(self.count + 1, COUNT_TOP)
        flywheel = (not real and self.ticked and self.sf_length != 0
                    and following >= self.sf_length)
        predicted = flywheel or (real and self.ticked and self.sf_length != 0 and following >= self.sf_length)
        if real:
            if self.sf_length != 0 and following < self.sf_length:
                self.irq_status |= IRQ_TICK_EARLY
            self.ticked = True
        if real or flywheel:
            self.tick_predicted[cycle] = predicted
            self.count = 0
            self.irq_status |= IRQ_SUPERFRAME
            if flywheel:
                self.irq_status |= IRQ_TICK_MISSING
            self.tick_cycles.add(cycle)
        else:
            self.count = following
        if cycle in self.tick_cycles or cycle - 1 in self.tick_cycles:
            self.predictor_count = min(self.predictor_count + 1, COUNT_TOP)
        else:
            self.predictor_count = self.count

    def _swap(self):
        self.active_bank ^= 1
        self.swap_pending = False
        self.swap_armed = False
        self.irq_status |= IRQ_SWAP_DONE

    def _tick_acts(self, cycle):
        held_next = [fetch for fetch in self.held if fetch.next_superframe]
        self.frame_act = cycle
        self.frame_predicted = (self.tick_predicted.get(cycle - TICK_ACT_DELAY, False) and self.enable
                                and self.running and bool(held_next or self.waiting))
        if self.enable and self.running:
            # entries of the old superframe that have not opened are dropped, a fetch in progress too. An
            # entry of the next superframe that was behind one of them is tested from the next cycle.
            if held_next and self.held[0] is not held_next[0]:
                held_next[0].test_from = cycle + 1
            self.held = held_next
            if held_next:
                for fetch in held_next:
                    fetch.next_superframe = False
                if self.swap_armed:
                    self._swap()
                return

            # the next superframe's list has ended too, so entry 0 is fetched for the one after it
            if self.waiting:
                self.waiting = False
                if self.swap_armed or self.swap_pending:
                    self._swap()
                self._begin(Fetch(index=0, next_superframe=True, first=cycle))
                return
        self.waiting = False
        if self.swap_pending:
            self._swap()
        if self.enable:
            self.running = True
            self.held = []
            self._begin(Fetch(index=0, next_superframe=False, first=cycle, tick_fetched=True))

    def _begin(self, fetch):
        self.held.append(fetch)
        self.newest = fetch
        self.fetch_starts.append(fetch.first)

    def _read_plan(self, fetch, cycle):
        if fetch.next_superframe and fetch.index == 0:
            fetch.bank = self.active_bank ^ int(self.swap_pending)
            self.swap_armed = self.swap_pending
            self.next_bank = fetch.bank
        elif fetch.next_superframe:
            fetch.bank = self.next_bank
        else:
            fetch.bank = self.active_bank
        fields = plan_fields(self.plan_memory[fetch.bank].read(fetch.index))
        fetch.start = fields["start"]
        fetch.length = fields["length"]
        fetch.beam = fields["beam"]
        fetch.last = fields["last"]
        out_of_order = fetch.index > 0 and fetch.start < self.previous_start
        fetch.invalid = fetch.length < MIN_LENGTH or out_of_order
        self.previous_start = fetch.start
        self.plan_port_busy[fetch.bank] = True

    def _next_fetch(self, cycle):
        """Fetches the entry after the newest one, once that is ready and the one before it released."""
        newest = self.newest
        if newest is None or self.waiting or len(self.held) > 1:
            return
        if cycle < newest.first + FETCH_CYCLES + 1 or cycle <= self.last_release:
            return
        if newest.last or newest.index == PLAN_ENTRIES - 1:
            if newest.next_superframe:
                self.waiting = True
                return
            self._begin(Fetch(index=0, next_superframe=True, first=cycle))
        else:
            self._begin(Fetch(index=newest.index + 1, next_superframe=newest.next_superframe, first=cycle))

    def _release(self, fetch, cycle):
        self.held.remove(fetch)
        self.last_release = cycle
        if self.held:
            self.held[0].test_from = cycle + 1

    def _plan_error(self, fetch, cycle):
        self.plan_error_count = (self.plan_error_count + 1) & 0xFFFF
        self.irq_status |= IRQ_PLAN_ERROR
        self.plan_errors.append((cycle, fetch.bank, fetch.index))
        self._release(fetch, cycle)

    def _predictor(self, cycle):
        if cycle in self.tick_acts:
            self._tick_acts(cycle)
        if not self.enable:
            return None
        self._next_fetch(cycle)
        for fetch in self.held:
            if cycle == fetch.first:
                self._read_plan(fetch, cycle)
            if fetch.read_cycle < 0 and cycle == fetch.first + 3:
                fetch.read_cycle = cycle + 1 if cycle in self.pass_events else cycle
            if fetch.read_cycle == cycle:
                fetch.shadow = beam_fields(self.beam_memory.read(fetch.beam))
                self.beam_port_busy = True

        # only the earlier entry is tested
        if not self.held:
            return None
        fetch = self.held[0]
        if cycle < fetch.first + FETCH_CYCLES or cycle < fetch.test_from:
            return None
        early = fetch.tick_fetched and fetch.start + fetch.shadow["timing"] - self.guard < TICK_FETCH_OPENING
        if fetch.invalid or early:
            self._plan_error(fetch, cycle)
            return None
        if fetch.next_superframe and self.sf_length == 0:
            return None
        base = self.sf_length if fetch.next_superframe else 0
        illumination = base + fetch.start + fetch.shadow["timing"]

        # window left from the later of this cycle and the close of the open one
        remaining = illumination + fetch.length - self.predictor_count - max(self.previous_end - cycle, 0)
        if remaining < MIN_LENGTH:
            self._plan_error(fetch, cycle)
            return None
        if cycle < self.previous_end:
            return None
        if self.predictor_count < illumination - self.guard:
            return None
        return self._hop(fetch, cycle, illumination)

    def _opening(self, fetch, cycle, illumination):
        """First cycle that the plan and the previous window allow, whenever the entry was fetched.

        The count reaches start + tau - G where the hop's own count says. A superframe whose tick was
        not predicted by SF_LENGTH (the first tick, an early tick, SF_LENGTH zero, ENABLE just set) is
        known only from the cycle in which its tick acts.
        """
        opening = cycle - (self.predictor_count - (illumination - self.guard))
        if not fetch.next_superframe and not self.frame_predicted and opening < self.frame_act:
            opening = self.frame_act
        return max(opening, self.previous_end)

    def _hop(self, fetch, cycle, illumination):
        shadow = fetch.shadow
        opening = self._opening(fetch, cycle, illumination)
        dwell = Dwell(hop=cycle,
                      end=cycle + illumination + fetch.length - self.predictor_count,
                      beam=fetch.beam,
                      offset=illumination - self.predictor_count,
                      code=shadow["code"],
                      carrier=shadow["carrier"],
                      timing=shadow["timing"],
                      gain=shadow["gain"],
                      threshold=shadow["threshold"],
                      index=fetch.index,
                      bank=fetch.bank,
                      guard=self.guard,
                      opening=opening)
        self.window = dwell
        self.previous_end = dwell.end
        self._release(fetch, cycle)
        return dwell

    # retention loop

    def _pass_read(self, retention, cycle):
        record = beam_fields(self.beam_memory.read(retention.beam))
        history = self.history_memory.read(retention.beam)
        config = retention.loop_config
        shift_carrier = config & 0xF
        shift_timing = (config >> 4) & 0xF
        shift_gain = (config >> 8) & 0xF
        target_shift = (config >> 12) & 0xF
        loop_enable = bool(config >> 16 & 1)

        bits = header_bits(retention.code)
        addresses = [(retention.dwell_cycle - (HEADER_SYMBOLS - 1) + n) % 256 for n in range(HEADER_SYMBOLS)]
        if not self.capture_known[retention.half, addresses].all():
            raise ModelError("retention pass reads an unwritten capture entry")
        samples = self.capture[retention.half, addresses][:, 2 * retention.phase:2 * retention.phase + 2]
        real = [int(v) for v in samples[:, 0]]
        imaginary = [int(v) for v in samples[:, 1]]

        total = sum(abs(a) + abs(b) for a, b in zip(real, imaginary))
        average = (total * 91) >> 13
        target = 1 << target_shift
        gain_estimate = retention.gain + ((retention.gain * (target - average)) >> target_shift)
        gain_estimate = min(4095, max(0, gain_estimate))

        stripped = []
        for n in range(HEADER_SYMBOLS):
            sign = 1 - 2 * bits[n]
            a, b = real[n], imaginary[n]
            if n % 2 == 0:
                stripped.append((sign * (a + b), sign * (b - a)))
            else:
                stripped.append((sign * (b - a), sign * (-a - b)))
        phase_sum = 0
        for n in range(1, HEADER_SYMBOLS):
            now_real, now_imaginary = stripped[n]
            before_real, before_imaginary = stripped[n - 1]
            phase_sum += now_imaginary * before_real - now_real * before_imaginary
        carrier_estimate = sat(retention.carrier + (phase_sum >> max(0, 2 * target_shift - 6)), 16)

        timing_estimate = sat(retention.timing + retention.dwell_cycle
                              - (retention.offset + HEADER_SYMBOLS - 1), 16)

        carrier = record["carrier"] + ((carrier_estimate - record["carrier"]) >> shift_carrier)
        timing = record["timing"] + ((timing_estimate - record["timing"]) >> shift_timing)
        gain = record["gain"] + ((gain_estimate - record["gain"]) >> shift_gain)
        count = (history >> 48) + 1
        retention.read_done = True
        retention.result = {
            "enable": loop_enable,
            "carrier": carrier,
            "timing": timing,
            "gain": gain,
            "carrier_estimate": carrier_estimate,
            "timing_estimate": timing_estimate,
            "gain_estimate": gain_estimate,
            "count": count & 0xFFFF,
            "read_cycle": cycle,
        }

    def _pass_write(self, retention, cycle):
        result = retention.result
        retention.written = True
        if retention.dropped or not result["enable"]:
            return
        record = beam_record(0, result["carrier"], result["timing"], result["gain"], 0)
        self.beam_memory.write(retention.beam, record, LOOP_FIELDS)
        self.history_memory.write(retention.beam, history_record(
            result["carrier_estimate"], result["timing_estimate"], result["gain_estimate"], result["count"]))
        for fetch in self.held:
            if fetch.beam == retention.beam and 0 <= fetch.read_cycle < cycle:
                fetch.shadow = dict(fetch.shadow, carrier=signed(result["carrier"], 16), gain=result["gain"])
                self.forwards.append((cycle, retention.beam))
        result["write_cycle"] = cycle

    # datapath

    def _open_dwell(self, dwell, number):
        first, stop = dwell.hop, dwell.end
        if stop + 1 > self.total:
            raise ModelError("window runs past the simulated cycles")
        rows = slice(first + PAD, stop + PAD)
        samples = self.samples[first:stop] * self.valid[first:stop, None]
        detection, output = gain_branches(samples, dwell.gain)
        self.detection_samples[rows] = detection
        self.corrected[rows] = derotate(output, dwell.carrier, np.arange(stop - first, dtype=np.int64))
        self.open_dwell[first:stop] = number

        code_key = dwell.code
        if code_key not in self.code_rows:
            self.code_rows[code_key] = len(self.sign_tables)
            self.sign_tables.append(pattern_signs(code_key))
            self.sign_array = np.array(self.sign_tables)
        self.code_index[rows] = self.code_rows[code_key]

        for lane in range(LANES):
            lag = lane + 1
            lagged = self.detection_samples[first + PAD - lag:stop + PAD - lag]
            for phase in range(2):
                real, imaginary = differential_products(
                    detection[:, 2 * phase:2 * phase + 2], lagged[:, 2 * phase:2 * phase + 2])
                self.product_real[lane, phase, rows] = real
                self.product_imaginary[lane, phase, rows] = imaginary

        metric = correlate(self.product_real, self.product_imaginary, self.code_index,
                           self.sign_array, first + PAD, stop + 1 + PAD)
        self.metric[first:stop + 1] = metric.max(axis=0)
        self.phase[first:stop + 1] = (metric[1] > metric[0]).astype(np.int64)

    def _decide(self, cycle):
        last = cycle - DECISION_DELAY
        if last < 1:
            return
        number = self.open_dwell[last]
        if number < 0:
            return
        dwell = self.dwells[number]
        metric = int(self.metric[last])
        if last - dwell.hop < HEADER_SYMBOLS - 1 or metric < dwell.threshold:
            return
        if not (metric > self.metric[last - 1] and metric >= self.metric[last + 1]):
            return
        phase = int(self.phase[last])
        sequence = self.sequence
        self.sequence = (sequence + 1) & 0xFFF
        self.detection_count = (self.detection_count + 1) & 0xFFFF
        half = self.writer_half
        captured = self.half_free[1 - half] <= cycle
        if captured:
            self.half_free[half] = last + PASS_FREE_DELAY
            self.writer_half = 1 - half
            retention = RetentionPass(beam=dwell.beam, half=half, detection=last,
                                      dwell_cycle=last - dwell.hop, phase=phase, offset=dwell.offset,
                                      code=dwell.code, carrier=dwell.carrier, timing=dwell.timing,
                                      gain=dwell.gain, loop_config=self.loop_config)
            self.passes.append(retention)
            self.pass_events.setdefault(last + PASS_READ_DELAY, []).append(("read", retention))
            self.pass_events.setdefault(last + PASS_WRITE_DELAY, []).append(("write", retention))
        else:
            self.capture_miss_count = (self.capture_miss_count + 1) & 0xFFFF
            self.irq_status |= IRQ_CAPTURE_MISSED
        descriptor = descriptor_word(dwell.beam, phase, captured, half, metric, last - dwell.hop, sequence)
        queued = len(self.fifo) < FIFO_DEPTH
        self.irq_status |= IRQ_DETECTION
        if queued:
            self.fifo.append((descriptor, last))
        else:
            self.irq_status |= IRQ_FIFO_OVERFLOW
        if last + 1 < dwell.end and self.valid[last + 1]:
            self.start_of_frame[last + 1] = 1
        self.detections.append(Detection(cycle=last, beam=dwell.beam, dwell=number, metric=metric,
                                         phase=phase, captured=captured, half=half, sequence=sequence,
                                         queued=queued, descriptor=descriptor))

    # run

    def run(self, tick, valid, samples, ready_low=(0, 0), writes=(), delays=None, drain=400, tail=3000):
        cycles = len(tick)
        total = cycles + drain + tail
        self.total = total
        self.tick_input = np.zeros(total, dtype=bool)
        self.tick_input[:cycles] = tick
        self.valid = np.zeros(total, dtype=np.int64)
        self.valid[:cycles] = valid
        self.samples = np.zeros((total, 4), dtype=np.int64)
        self.samples[:cycles] = samples
        size = total + 2 * PAD
        self.detection_samples = np.zeros((size, 4), dtype=np.int64)
        self.corrected = np.zeros((size, 4), dtype=np.int64)
        self.product_real = np.zeros((LANES, 2, size), dtype=np.int64)
        self.product_imaginary = np.zeros((LANES, 2, size), dtype=np.int64)
        self.code_index = np.zeros(size, dtype=np.int64)
        self.sign_tables = [np.zeros((LANES, HEADER_SYMBOLS, 2), dtype=np.int64)]
        self.sign_array = np.array(self.sign_tables)
        self.code_rows = {}
        self.metric = np.zeros(total + 1, dtype=np.int64)
        self.phase = np.zeros(total + 1, dtype=np.int64)
        self.open_dwell = np.full(total + 1, -1, dtype=np.int64)
        self.start_of_frame = np.zeros(total + 1, dtype=np.int64)
        self.dwells = []
        self.detections = []
        self.delivered = []
        self.plan_errors = []
        self.forwards = []
        self.fetch_starts = []
        self.tick_acts = set()

        delays = list(delays) if delays is not None else [2] * len(writes)
        pending_writes = {}
        write_cycles = []
        for (cycle, address, data), delay in zip(writes, delays):
            if not 2 <= delay <= 40:
                raise ModelError("runtime write delay outside 2 .. 40")
            pending_writes.setdefault(cycle + delay, []).append((address, data))
            write_cycles.append(cycle + delay)

        for cycle in range(total):
            self.cycle = cycle
            self.beam_port_busy = False
            self.plan_port_busy = [False, False]

            real = bool(self.tick_input[cycle])
            self._tick(cycle, real)
            if cycle in self.tick_cycles:
                self.tick_acts.add(cycle + TICK_ACT_DELAY)

            for address, data in pending_writes.get(cycle, ()):
                self.write(address, data, cycle)

            for kind, retention in self.pass_events.get(cycle, ()):
                self.beam_port_busy = True
                if kind == "read":
                    self._pass_read(retention, cycle)
                else:
                    self._pass_write(retention, cycle)

            dwell = self._predictor(cycle)

            if self.commit_queue:
                request = self.commit_queue[0]
                if request[0] == "plan":
                    busy = self.plan_port_busy[request[1]]
                else:
                    busy = self.beam_port_busy
                if not busy:
                    self.commit_queue.pop(0)
                    self._perform(request)

            if dwell is not None:
                if cycle >= cycles:
                    raise ModelError(f"window opens after the stream, cycle {cycle}")
                self.dwells.append(dwell)
                self._open_dwell(dwell, len(self.dwells) - 1)

            self._decide(cycle)

            number = self.open_dwell[cycle]
            if number >= 0:
                hop = self.dwells[number].hop
                address = (cycle - hop) % 256
                self.capture[self.writer_half, address] = self.corrected[cycle + PAD]
                self.capture_known[self.writer_half, address] = True

            ready = not (ready_low[0] <= cycle < ready_low[1])
            if self.fifo and ready:
                self.delivered.append(self.fifo.pop(0))

        self._check_quiet(cycles + drain)
        return self._result(cycles, write_cycles)

    def _check_quiet(self, settle):
        if self.fifo:
            raise ModelError("descriptors still held at the end")
        if self.commit_queue:
            raise ModelError("software commit still waiting at the end")
        for retention in self.passes:
            if retention.detection + PASS_WRITE_DELAY >= settle:
                raise ModelError("retention pass ends after the drain")
        if self.previous_end > settle:
            raise ModelError("window still open after the drain")
        if any(not (fetch.next_superframe and self.sf_length == 0) for fetch in self.held):
            raise ModelError("predictor still has an entry that can open")
        if self.sf_length != 0 and self.ticked:
            raise ModelError("flywheel still running at the end")

    def _result(self, cycles, write_cycles):
        out = np.zeros(cycles, dtype=np.int64)
        source = np.arange(cycles) - STREAM_DELAY
        usable = source >= 0
        source = source[usable]
        number = self.open_dwell[source]
        valid = (number >= 0) & (self.valid[source] == 1)
        y = self.corrected[source + PAD] & 0xFFF
        data = y[:, 0] | y[:, 1] << 12 | y[:, 2] << 24 | y[:, 3] << 36
        beams = np.array([dwell.beam for dwell in self.dwells] + [0], dtype=np.int64)[number]
        word = (valid.astype(np.int64) << 57
                | (self.start_of_frame[source] & valid.astype(np.int64)) << 56
                | np.where(valid, beams, 0) << 48
                | np.where(valid, data, 0))
        out[usable] = word
        hops = [dwell.hop for dwell in self.dwells]
        return Result(cycles=cycles, out=out, descriptors=list(self.delivered), hops=hops,
                      dwells=list(self.dwells), detections=list(self.detections), passes=list(self.passes),
                      metric=self.metric[:cycles].copy(), phase=self.phase[:cycles].copy(),
                      open_dwell=self.open_dwell[:cycles].copy(), write_cycles=write_cycles, model=self)


def capture_word(y):
    return (int(y[0]) & 0xFFF | (int(y[1]) & 0xFFF) << 12
            | (int(y[2]) & 0xFFF) << 24 | (int(y[3]) & 0xFFF) << 36)


def simulate(config, tick, valid, samples, ready_low=(0, 0), writes=(), delays=None, drain=400):
    model = Model()
    for address, data in config:
        if not model.write(address, data):
            raise ModelError(f"configuration write to {address:#06x} refused")
    return model.run(tick, valid, samples, ready_low, writes, delays, drain)


# self-test

def self_test():
    assert [rnd(v, 1) for v in (5, -5, 3, -3, 1, -1, 2)] == [3, -3, 2, -2, 1, -1, 1]
    assert [rnd(v, 2) for v in (6, 5, -6, -5, 2, -2)] == [2, 1, -2, -1, 1, -1]
    assert rnd(2047 * 1000, 11) == 1000 and rnd(-3071, 11) == -1 and rnd(-3072, 11) == -2
    assert [sat(v, 8) for v in (200, -200, 127, -128)] == [127, -128, 127, -128]
    assert [sat(v, 5) for v in (15, 16, -16, -17)] == [15, 15, -16, -16]
    values = np.array([5, -5, 3, -3, 6, -6])
    assert list(rnd_array(values, 1)) == [3, -3, 2, -2, 3, -3]

    pairs = np.array([[[100, -50], [60, 70]], [[127, 127], [127, 127]],
                      [[16, 16], [16, 16]], [[-16, 16], [16, 16]]])
    real, imaginary = differential_products(pairs[:, 0], pairs[:, 1])
    assert list(real) == [2, 15, 1, 0] and list(imaginary) == [-10, 0, 0, 1]

    detection, output = gain_branches(np.array([[-512, 511, 300, -300]]), 4095)
    assert list(detection[0]) == [-128, 127, 127, -128]
    assert list(output[0]) == [-2048, 2044, 1200, -1200]
    detection, output = gain_branches(np.array([[256, -2, 2, 1]]), 1024)
    assert list(detection[0]) == [64, -1, 1, 0] and list(output[0]) == [256, -2, 2, 1]

    assert (COSINE[0], SINE[0], COSINE[64], SINE[64], COSINE[128], SINE[192]) == (2047, 0, 0, 2047, -2047, -2047)
    assert (COSINE[32], SINE[32], COSINE[1], SINE[1]) == (1447, 1447, 2046, 50)
    turned = derotate(np.array([[0, 1000, 0, 1000]]), 0x4000, np.array([0]))
    assert list(turned[0]) == [0, 1000, 1000, 0]

    code = 0x0123456789ABCDEF
    bits = header_bits(code)
    assert bits[:4] == [0, 1, 1, 0] and bits[25] == 0 and bits[26:34] == [0, 0, 0, 0, 0, 0, 0, 1]
    length = 300
    detection = np.zeros((length, 4), dtype=np.int64)
    for n in range(HEADER_SYMBOLS):
        sign = 1 - 2 * bits[n]
        point = (64 * sign, 64 * sign) if n % 2 == 0 else (-64 * sign, 64 * sign)
        detection[100 + n] = point + point
    product_real = np.zeros((LANES, 2, length), dtype=np.int64)
    product_imaginary = np.zeros((LANES, 2, length), dtype=np.int64)
    for lane in range(LANES):
        lag = lane + 1
        for phase in range(2):
            current = detection[lag:, 2 * phase:2 * phase + 2]
            lagged = detection[:-lag, 2 * phase:2 * phase + 2]
            real, imaginary = differential_products(current, lagged)
            product_real[lane, phase, lag:] = real
            product_imaginary[lane, phase, lag:] = imaginary
    table = np.array([pattern_signs(code)])
    metric = correlate(product_real, product_imaginary, np.zeros(length, dtype=np.int64), table, 150, 260)
    peak = 8 * sum(HEADER_SYMBOLS - lag for lag in range(1, LANES + 1))
    assert metric[0, 189 - 150] == peak and metric[1, 189 - 150] == peak
    assert metric[:, :189 - 150].max() < peak and metric[:, 189 - 150 + 1:].max() < peak

    assert descriptor_word(5, 1, True, 1, 2112, 153, 7) == 0x0070009900840705
    return True


if __name__ == "__main__":
    self_test()
    print("self-test passed")
