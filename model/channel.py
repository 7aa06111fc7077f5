# Test channel

import numpy as np

from echo_model import PAIRS, PHASES, saturate, symbol_level

ECHO_TAPS = 16
FAR_TAPS = 10
DAC_TAPS = 8
PAD = 4096
MAX_SYMBOLS = 1 << 16


class TestChannel:
    __test__ = False

    def __init__(self, echo, far, far_offset, dac, loop_delay):
        self.echo = np.asarray(echo, dtype=np.int64).reshape(PAIRS, PAIRS, PHASES, ECHO_TAPS)
        self.far = np.asarray(far, dtype=np.int64).reshape(PAIRS, PHASES, FAR_TAPS)
        self.far_offset = [int(value) for value in far_offset]
        self.dac = np.asarray(dac, dtype=np.int64).reshape(PAIRS, DAC_TAPS)
        self.loop_delay = [int(value) for value in loop_delay]

        # symbols in capture order, with zeros before the first
        self.levels = np.zeros((PAIRS, PAD + MAX_SYMBOLS), dtype=np.int64)
        self.symbol_count = 0
        self.symbol_counts = {}
        self.dac_codes = {}

    def words(self):
        # channel.mem order: H, F, Wc, G, Lc
        return (list(self.echo.ravel()) + list(self.far.ravel()) + self.far_offset
                + list(self.dac.ravel()) + self.loop_delay)

    def observe(self, edge, sym_valid, sym_data, dac_data):
        if sym_valid:
            for pair in range(PAIRS):
                self.levels[pair, PAD + self.symbol_count] = symbol_level(sym_data >> (4 * pair))
            self.symbol_count += 1
        self.symbol_counts[edge] = self.symbol_count
        self.dac_codes[edge] = list(dac_data)

    def symbols(self, pair, edge, start, length):
        # S(t)[start..]: symbols captured at edges up to t - 4, newest first
        end = PAD + self.symbol_counts.get(edge - 4, 0) - start
        return self.levels[pair, end - length:end][::-1]

    def dac_code(self, pair, edge):
        if edge in self.dac_codes:
            return self.dac_codes[edge][pair]
        return 0

    def path_sums(self, edge, phase, noise):
        echo = []
        dac = []
        for pair in range(PAIRS):
            total = 0
            for other in range(PAIRS):
                total += int(np.dot(self.echo[pair, other, phase], self.symbols(other, edge, 0, ECHO_TAPS)))
            offset = self.far_offset[pair]
            total += int(np.dot(self.far[pair, phase], self.symbols(pair, edge, offset, FAR_TAPS)))
            total += 64 * noise[pair]
            echo.append(total)
            delay = self.loop_delay[pair]
            dac.append(sum(int(self.dac[pair, tap]) * self.dac_code(pair, edge - delay - tap)
                           for tap in range(DAC_TAPS)))
        return echo, dac

    def sample(self, edge, phase, noise):
        echo, dac = self.path_sums(edge, phase, noise)
        adc = [saturate((echo[pair] - dac[pair] + 32) >> 6, 10) for pair in range(PAIRS)]
        return adc, [value / 64 for value in echo]


def run_loop(model, channel, stimulus):
    # close the loop: the channel reads dac_data and gives adc_data
    outputs = []
    uncancelled = []
    for edge, (sym_valid, sym_data, adc_valid, noise) in enumerate(stimulus):
        adc, echo = channel.sample(edge, model.channel_phase(edge), noise)
        dac_valid, dac_data, rx_valid, rx_data = model.step(sym_valid, sym_data, adc_valid, adc)
        channel.observe(edge, sym_valid, sym_data, dac_data)
        outputs.append((dac_valid, dac_data, rx_valid, rx_data, adc))
        uncancelled.append(echo)
    return outputs, uncancelled
