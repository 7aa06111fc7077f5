# Echo canceller reference model

from collections import defaultdict

import numpy as np

PAIRS = 4
PHASES = 4

FINE_TAPS = 25
OWN_FINE_TAPS = FINE_TAPS - 15
OTHER_FINE_TAPS = 5
OWN_COARSE_TAPS = 12
OTHER_COARSE_TAPS = 4
TRUNCATION_TAPS = 8
FAR_TAPS = 10
WINDOW_LENGTH = 19
READY_SYMBOLS = 42

RESET_EDGE = 4
CLEAR_EDGES = 4
FIRST_TAKEN_EDGE = RESET_EDGE + CLEAR_EDGES + 1
DITHER_SEED = 0xACE1

# Pair slice revisions
BASE_REVISION = 1
LATE_REVISION = 2
REVISIONS = (BASE_REVISION, LATE_REVISION)

# Ring register addresses
ADAPT_ENABLE = 0x01
STEP = 0x02
STEP_FAR = 0x03
LOOP_DELAY = 0x04
DAC_GAIN = 0x08
FAR_OFFSET = 0x0C
METER_CONTROL = 0x10
COEF_SELECT = 0x12
COEF_DATA = 0x13

REGISTER_RESET = {
    ADAPT_ENABLE: 0x0000,
    STEP: 0xE78E,
    STEP_FAR: 0x00AA,
    METER_CONTROL: 0x00A0,
    COEF_SELECT: 0x0000,
    COEF_DATA: 0x0000,
}
for _pair in range(PAIRS):
    REGISTER_RESET[LOOP_DELAY + _pair] = 0x0008
    REGISTER_RESET[DAC_GAIN + _pair] = 0x0200
    REGISTER_RESET[FAR_OFFSET + _pair] = 0x0010


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.minimum(np.maximum(value, low), high)
    return min(max(value, low), high)


def round6(value):
    return (value + 32) >> 6


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def symbol_level(code):
    return 2 * signed(code, 4) + 1


def coarse_code(coarse_sum, probe=False):
    low, high = (-63, 62) if probe else (-64, 63)
    code = min(max((coarse_sum + 8) >> 4, low), high)
    return code, saturate(coarse_sum - 16 * code, 8)


def lms_step(product, dither, shift):
    return (product + dither) >> shift


def scaled_error(error, gain):
    return saturate(round6(error * gain), 12)


def gain_track(gain, main_tap, dither, shift):
    return saturate(gain + ((16 * main_tap - gain + dither) >> shift), 12)


def gain_main_tap(gain):
    return saturate((gain + 8) >> 4, 8)


def full_scale(sample):
    return sample in (-512, 511)


def coarse_delay(loop_delay):
    return 4 * ((loop_delay + 8 + 3) // 4)


def leak_offset(loop_delay):
    # symbols taken in the L' + 1 cycles from a coarse tap's sample to its ADC sample
    return (3 * (loop_delay + 1) + 2) >> 2


def leaking_fine_taps(loop_delay):
    first = leak_offset(loop_delay)
    own = [first <= tap < first + OWN_COARSE_TAPS for tap in range(OWN_FINE_TAPS)]
    other = [first <= tap < first + OTHER_COARSE_TAPS for tap in range(OTHER_FINE_TAPS)]
    return np.array(own + other * 3)


class Settings:
    def __init__(self, writes=()):
        self.registers = dict(REGISTER_RESET)
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        if address not in self.registers:
            raise ValueError(f"ring write to 0x{address:02x} is not modelled")
        data &= 0xFFFF
        if LOOP_DELAY <= address < LOOP_DELAY + PAIRS:
            data = max(data & 0x1F, 2)
        elif DAC_GAIN <= address < DAC_GAIN + PAIRS:
            data &= 0xFFF
        elif FAR_OFFSET <= address < FAR_OFFSET + PAIRS:
            data = min(max(data & 0x7FF, 16), 2000)
        elif address == ADAPT_ENABLE:
            data &= 0x1F
        elif address == STEP_FAR:
            data &= 0xFF
        self.registers[address] = data

    def enable(self, bit):
        return bool((self.registers[ADAPT_ENABLE] >> bit) & 1)

    @property
    def coarse_enable(self):
        return self.enable(0)

    @property
    def truncation_enable(self):
        return self.enable(1)

    @property
    def fine_enable(self):
        return self.enable(2)

    @property
    def gain_enable(self):
        return self.enable(3)

    @property
    def far_enable(self):
        return self.enable(4)

    def step(self, field):
        return (self.registers[STEP] >> (4 * field)) & 0xF

    @property
    def coarse_step(self):
        return self.step(0)

    @property
    def truncation_step(self):
        return self.step(1)

    @property
    def fine_step(self):
        return self.step(2)

    @property
    def gain_step(self):
        return self.step(3)

    @property
    def far_step(self):
        return self.registers[STEP_FAR] & 0xF

    @property
    def leak_step(self):
        return (self.registers[STEP_FAR] >> 4) & 0xF

    def loop_delay(self, pair):
        return self.registers[LOOP_DELAY + pair]

    def dac_gain(self, pair):
        return signed(self.registers[DAC_GAIN + pair], 12)

    def far_offset(self, pair):
        return self.registers[FAR_OFFSET + pair]


class DitherLfsr:
    def __init__(self):
        self.value = DITHER_SEED

    def shift(self):
        value = self.value
        feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
        self.value = ((value << 1) & 0xFFFF) | feedback

    def dither(self, shift):
        return self.value & ((1 << shift) - 1)

    def reversed_dither(self, shift):
        reversed_value = int(f"{self.value:016b}"[::-1], 2)
        return reversed_value & ((1 << shift) - 1)


class PhaseTracker:
    def __init__(self):
        self.aligned = False
        self.phase = 0
        self.valid = 0
        self.previous_valid = 0
        self.edge_count = 0
        self.gap_edge = 0
        self.gap_phase = 0
        self.gap_run = 0
        self.hold_left = 0
        self.cadence_errors = 0
        self.realignments = 0

    def edge(self, sym_valid):
        restart = False
        realigned = False
        gap = not self.valid and self.previous_valid

        # judge the cycle in the register
        if not self.aligned:
            if gap:
                self.aligned = True
                restart = True
        else:
            if (self.valid and self.phase == 3) or (gap and self.phase != 3):
                self.cadence_errors = min(self.cadence_errors + 1, 0xFFFF)
            if gap and self.phase == 3:
                self.gap_run = 0
            elif gap:
                if self.gap_run and self.edge_count == self.gap_edge + 4 and self.phase == self.gap_phase:
                    self.gap_run += 1
                else:
                    self.gap_run = 1
                self.gap_edge = self.edge_count
                self.gap_phase = self.phase
                if self.gap_run == 4:
                    self.realignments = min(self.realignments + 1, 0xFFFF)
                    self.gap_run = 0
                    restart = True
                    realigned = True

        # phase and hold of the cycle being captured; the first alignment holds nothing
        if restart:
            phase = 0
            self.hold_left = 4 if realigned else 0
        else:
            phase = (self.phase + 1) % PHASES
        hold = self.hold_left > 0
        if hold:
            self.hold_left -= 1

        self.previous_valid = self.valid
        self.valid = sym_valid
        self.phase = phase
        self.edge_count += 1
        return phase, hold


class SymbolHistory:
    # Entries before the first taken symbol read as level 0
    PAD = 4096

    def __init__(self):
        self.levels = np.zeros((PAIRS, self.PAD + 65536), dtype=np.int64)
        self.counts = defaultdict(int)
        self.count = 0

    def edge(self, sample, taken, data):
        if taken:
            if self.PAD + self.count >= self.levels.shape[1]:
                self.levels = np.concatenate([self.levels, np.zeros_like(self.levels)], axis=1)
            for pair in range(PAIRS):
                self.levels[pair, self.PAD + self.count] = symbol_level(data >> (4 * pair))
            self.count += 1
        self.counts[sample] = self.count

    def newest(self, pair, sample, start, length):
        end = self.PAD + self.counts[sample] - start
        return self.levels[pair, end - length:end][::-1]


class PairSlice:
    def __init__(self, pair, settings, top, revision=BASE_REVISION):
        self.pair = pair
        self.clip_drops_updates = revision == LATE_REVISION
        self.settings = settings
        self.top = top
        self.loop_delay = max(settings.loop_delay(pair), 2)
        self.coarse_delay = coarse_delay(self.loop_delay)
        self.leaking_taps = leaking_fine_taps(self.loop_delay)
        self.coarse = np.zeros((PHASES, OWN_COARSE_TAPS + 3 * OTHER_COARSE_TAPS), dtype=np.int64)
        self.truncation = np.zeros((PHASES, TRUNCATION_TAPS), dtype=np.int64)
        self.fine = np.zeros((PHASES, OWN_FINE_TAPS + 3 * OTHER_FINE_TAPS), dtype=np.int64)
        self.dither = DitherLfsr()
        self.gain = 0
        self.gain_load_value = 0
        self.gain_marks = [False] * PHASES

        # words in the read-modify-write, by sample
        self.read_words = {}
        self.update_words = {}

        # per-sample values
        self.ready = defaultdict(bool)
        self.code = defaultdict(int)
        self.truncation_error = defaultdict(int)
        self.fine_estimate = defaultdict(int)
        self.truncation_estimate = defaultdict(int)
        self.estimate = defaultdict(int)
        self.error = defaultdict(int)
        self.error_valid = defaultdict(bool)
        self.error_clip = defaultdict(bool)
        self.scaled_error = defaultdict(int)
        self.scaled_valid = defaultdict(bool)
        self.scaled_clip = defaultdict(bool)

    def load_gain(self, value):
        self.gain = value
        self.gain_load_value = value
        self.gain_marks = [True] * PHASES

    def pairs(self):
        return [(self.pair + offset) % PAIRS for offset in range(PAIRS)]

    def coarse_regressor(self, sample, start):
        own, *others = self.pairs()
        history = self.top.history
        parts = [history.newest(own, sample, start, OWN_COARSE_TAPS)]
        parts += [history.newest(other, sample, start, OTHER_COARSE_TAPS) for other in others]
        return np.concatenate(parts)

    def fine_regressor(self, sample, start):
        own, *others = self.pairs()
        history = self.top.history
        parts = [history.newest(own, sample, start, OWN_FINE_TAPS)]
        parts += [history.newest(other, sample, start, OTHER_FINE_TAPS) for other in others]
        return np.concatenate(parts)

    def truncation_regressor(self, sample, start):
        # T[start + j] as after edge n holds t of sample n - 3 - start - j
        newest = sample - 3 - start
        return np.array([self.truncation_error[newest - tap] for tap in range(TRUNCATION_TAPS)],
                        dtype=np.int64)

    def edge(self, edge):
        # read the word of sample edge+1 at the predicted address
        address = (self.top.phase[edge - 1] + 2) % PHASES
        self.read_words[edge + 1] = (address, self.coarse[address].copy(),
                                     self.truncation[address].copy(), self.fine[address].copy())

        self.filter(edge - 1)
        self.update(edge - 1)

        # register the scaled coarse error of sample edge+1 with the gain before this edge
        source = edge + 2 - self.coarse_delay + self.loop_delay
        self.scaled_error[edge + 1] = scaled_error(self.error[source], self.gain)
        self.scaled_valid[edge + 1] = self.error_valid[source]
        self.scaled_clip[edge + 1] = self.error_clip[source]

        self.write_back(edge - 2, edge)

        # symbol history count after this edge
        self.ready[edge] = self.top.history.counts[edge] >= READY_SYMBOLS

        # estimate and cancelled sample
        sample = edge - 4
        self.estimate[sample] = (self.fine_estimate[sample] + self.truncation_estimate[sample]
                                 + self.top.far_echo.estimate[self.pair][sample])
        sample = edge - 5
        valid = self.ready[sample] and self.top.adc_valid[sample]
        self.error_valid[sample] = valid
        self.error_clip[sample] = self.clip_drops_updates and full_scale(self.top.adc[sample][self.pair])
        if valid:
            self.error[sample] = saturate(self.top.adc[sample][self.pair] - self.estimate[sample], 12)
        else:
            self.error[sample] = 0

        if edge >= RESET_EDGE:
            self.dither.shift()

    def filter(self, sample):
        if sample not in self.read_words:
            return
        _, coarse, truncation, fine = self.read_words[sample]

        # coarse replica and DAC code
        coarse_sum = int(np.dot(coarse, self.coarse_regressor(sample, 0)))
        if self.ready[sample]:
            code, error = coarse_code(coarse_sum)
        else:
            code, error = 0, 0
        self.code[sample] = code
        self.truncation_error[sample] = error

        # truncation filter and fine canceller
        regressor = self.truncation_regressor(sample, self.loop_delay - 2)
        self.truncation_estimate[sample] = round6(int(np.dot(truncation, regressor)))
        self.fine_estimate[sample] = round6(int(np.dot(fine, self.fine_regressor(sample, 0))))

    def update(self, sample):
        if sample not in self.read_words:
            return
        address, coarse, truncation, fine = self.read_words.pop(sample)
        settings = self.settings
        dither = self.dither
        hold = self.top.hold[sample]
        error = self.error[sample - 8]
        valid = self.error_valid[sample - 8] and not self.error_clip[sample - 8] and not hold
        updated = [False, False, False]

        if settings.fine_enable and valid:
            regressor = self.fine_regressor(sample, 6)
            leak_step = settings.leak_step
            leak = np.where(self.leaking_taps, (fine + dither.reversed_dither(leak_step)) >> leak_step, 0)
            step = lms_step(error * regressor, dither.dither(settings.fine_step), settings.fine_step)
            fine = saturate(fine + step - leak, 12)
            updated[2] = True

        if settings.truncation_enable and valid:
            regressor = self.truncation_regressor(sample, self.loop_delay + 6)
            step = lms_step(error * regressor, dither.dither(settings.truncation_step),
                            settings.truncation_step)
            truncation = saturate(truncation + step, 8)
            updated[1] = True

        if settings.coarse_enable and self.scaled_valid[sample] and not self.scaled_clip[sample] and not hold:
            regressor = self.coarse_regressor(sample, 3 * self.coarse_delay // 4)
            step = lms_step(self.scaled_error[sample] * regressor, dither.dither(settings.coarse_step),
                            settings.coarse_step)
            coarse = saturate(coarse + step, 8)
            updated[0] = True

        self.update_words[sample] = (address, coarse, truncation, fine, updated)

    def write_back(self, sample, edge):
        if sample not in self.update_words:
            return
        address, coarse, truncation, fine, updated = self.update_words.pop(sample)

        # writes of the clear win
        if edge < FIRST_TAKEN_EDGE:
            return

        if updated[0]:
            self.coarse[address] = coarse
        if updated[2]:
            self.fine[address] = fine

        # substitute the main truncation tap after a gain load
        if self.gain_marks[address]:
            truncation = truncation.copy()
            truncation[0] = gain_main_tap(self.gain_load_value)
            self.gain_marks[address] = False
            self.truncation[address] = truncation
        elif updated[1]:
            self.truncation[address] = truncation

        # track the main truncation tap
        settings = self.settings
        if updated[1] and settings.gain_enable and settings.coarse_enable and settings.truncation_enable:
            self.gain = gain_track(self.gain, int(truncation[0]), self.dither.dither(settings.gain_step),
                                   settings.gain_step)


class FarEcho:
    def __init__(self, settings, top):
        self.settings = settings
        self.top = top
        self.offsets = [settings.far_offset(pair) for pair in range(PAIRS)]
        self.coefficients = np.zeros((PAIRS, PHASES, FAR_TAPS), dtype=np.int64)
        self.dither = DitherLfsr()
        self.move_counts = [0] * PAIRS
        self.read_words = {}
        self.update_words = {}
        self.estimate = [defaultdict(int) for _ in range(PAIRS)]

    def move(self, pair, offset, edge):
        # clear the pair, drop its words in flight and restart the window count
        self.offsets[pair] = offset
        self.coefficients[pair] = 0
        self.move_counts[pair] = self.top.history.counts[edge]
        for _, words in self.update_words.values():
            words[pair] = None

    def window(self, pair, sample):
        return self.top.history.newest(pair, sample, self.offsets[pair], WINDOW_LENGTH)

    def window_valid(self, pair, sample):
        taken = self.top.history.counts[sample] - self.move_counts[pair]
        return taken >= self.offsets[pair] + WINDOW_LENGTH

    def edge(self, edge):
        # read the words of window sample edge+1
        address = (self.top.phase[edge - 1] + 2) % PHASES
        self.read_words[edge + 1] = (address, self.coefficients[:, address].copy())

        self.filter(edge - 1)
        self.update(edge - 1)
        self.write_back(edge - 2, edge)

        if edge >= RESET_EDGE:
            self.dither.shift()

    def filter(self, sample):
        # estimate of sample + 4, registered at sample + 3
        if sample not in self.read_words:
            return
        _, words = self.read_words[sample]
        for pair in range(PAIRS):
            if self.window_valid(pair, sample):
                total = int(np.dot(words[pair], self.window(pair, sample)[:FAR_TAPS]))
                self.estimate[pair][sample + 4] = round6(total)
            else:
                self.estimate[pair][sample + 4] = 0

    def update(self, sample):
        if sample not in self.read_words:
            return
        address, words = self.read_words.pop(sample)
        settings = self.settings
        hold = self.top.hold[sample]
        new_words = [None] * PAIRS
        for pair in range(PAIRS):
            error_slice = self.top.slices[pair]
            error = error_slice.error[sample - 8]
            valid = error_slice.error_valid[sample - 8]
            if not (settings.far_enable and valid and not hold and self.window_valid(pair, sample)):
                continue
            regressor = self.window(pair, sample)[9:9 + FAR_TAPS]
            step = lms_step(error * regressor, self.dither.dither(settings.far_step), settings.far_step)
            new_words[pair] = saturate(words[pair] + step, 12)
        self.update_words[sample] = (address, new_words)

    def write_back(self, sample, edge):
        if sample not in self.update_words:
            return
        address, new_words = self.update_words.pop(sample)
        if edge < FIRST_TAKEN_EDGE:
            return
        for pair in range(PAIRS):
            if new_words[pair] is not None:
                self.coefficients[pair, address] = new_words[pair]


class EchoCanceller:
    def __init__(self, settings, revision=BASE_REVISION):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not modelled")
        self.settings = settings
        self.revision = revision
        self.edge_count = 0
        self.tracker = PhaseTracker()
        self.history = SymbolHistory()

        # top symbol and ADC registers, by sample
        self.phase = defaultdict(int)
        self.hold = defaultdict(bool)
        self.sym_valid = defaultdict(int)
        self.sym_data = defaultdict(int)
        self.adc = defaultdict(lambda: [0] * PAIRS)
        self.adc_valid = defaultdict(bool)

        self.slices = [PairSlice(pair, settings, self, revision) for pair in range(PAIRS)]
        self.far_echo = FarEcho(settings, self)

        # first settings set after the core reset
        for pair, pair_slice in enumerate(self.slices):
            pair_slice.load_gain(settings.dac_gain(pair))

    def step(self, sym_valid, sym_data, adc_valid, adc_data):
        edge = self.edge_count

        # top symbol register and phase of sample edge+1
        phase, hold = self.tracker.edge(sym_valid)
        self.phase[edge + 1] = phase
        self.hold[edge + 1] = hold
        self.sym_valid[edge + 1] = sym_valid
        self.sym_data[edge + 1] = sym_data

        # partition input registers take sample edge
        taken = edge >= FIRST_TAKEN_EDGE and self.sym_valid[edge]
        self.history.edge(edge, taken, self.sym_data[edge])
        for pair_slice in self.slices:
            pair_slice.edge(edge)
        self.far_echo.edge(edge)

        # top ADC register holds sample edge-3
        self.adc[edge - 3] = [signed(word, 10) for word in adc_data]
        self.adc_valid[edge - 3] = bool(adc_valid)

        # port output registers
        dac_valid = all(pair_slice.ready[edge - 4] for pair_slice in self.slices)
        dac_data = [pair_slice.code[edge - 4] if dac_valid else 0 for pair_slice in self.slices]
        rx_valid = all(pair_slice.error_valid[edge - 6] for pair_slice in self.slices)
        rx_data = [pair_slice.error[edge - 6] if rx_valid else 0 for pair_slice in self.slices]

        self.edge_count += 1
        return dac_valid, dac_data, rx_valid, rx_data

    def channel_phase(self, edge):
        return self.phase[edge - 3]
