"""Bit-exact reference model of echo_eq, applied to events in their logical order."""

import numpy as np

USEFUL = 4096
GUARD = 32
SYMBOL = USEFUL + GUARD
TAPS = 320
HEAD = 320
ERRORS = 90
DELAY_OFFSET = 33
HISTORY_START = USEFUL - TAPS

LANE_PHASES = {3: 25552, 4: 19192, 5: 15395, 6: 12924}
LOOP_CYCLES = 49536
LOOP_MARGIN = 344

ID_VALUE = 0x45510001
CTRL_RESET = 0x00000600

ADDR_ID = 0x00
ADDR_CONFIG = 0x04
ADDR_CTRL = 0x08
ADDR_STATUS = 0x0C
ADDR_TAP_INDEX = 0x10
ADDR_TAP_DATA_I = 0x14
ADDR_TAP_DATA_Q = 0x18
ADDR_TAP_CMD = 0x1C
ADDR_CNT_SYMBOLS = 0x20
ADDR_CNT_CORRECTED = 0x24
ADDR_CNT_LATE = 0x28
ADDR_CNT_DROPPED = 0x2C
ADDR_CNT_REALIGN = 0x30
ADDR_CNT_CLEAR = 0x34

COUNTERS = ("symbols", "corrected", "late", "dropped", "realign")
COUNTER_ADDR = dict(zip(COUNTERS, (ADDR_CNT_SYMBOLS, ADDR_CNT_CORRECTED, ADDR_CNT_LATE, ADDR_CNT_DROPPED,
                                   ADDR_CNT_REALIGN)))


def budget(lanes):
    return LOOP_CYCLES - LANE_PHASES[lanes] - LOOP_MARGIN


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# tail canceller

def _filter_indexes():
    k = np.arange(HEAD)[:, None]
    j = np.arange(TAPS)[None, :]
    used = j >= k
    index = np.where(used, (TAPS - 1) + k - j, 0)
    return used, index


def _gradient_indexes():
    j = np.arange(TAPS)[:, None]
    k = np.arange(ERRORS)[None, :]
    used = k <= j
    index = np.where(used, (TAPS - 1) + k - j, 0)
    return used, index


FILTER_USED, FILTER_INDEX = _filter_indexes()
GRADIENT_USED, GRADIENT_INDEX = _gradient_indexes()


def tail_estimate(taps, history):
    """t[0..319] from taps w (320 x 2) and history x[3776..4095] (320 x 2)."""
    w_i = taps[None, :, 0]
    w_q = taps[None, :, 1]
    x_i = history[FILTER_INDEX, 0]
    x_q = history[FILTER_INDEX, 1]
    term_i = (w_i * x_i - w_q * x_q) >> 9
    term_q = (w_i * x_q + w_q * x_i) >> 9
    acc_i = np.where(FILTER_USED, term_i, 0).sum(axis=1)
    acc_q = np.where(FILTER_USED, term_q, 0).sum(axis=1)
    tail = np.stack([acc_i, acc_q], axis=1)
    return sat((tail + (1 << 12)) >> 13, 13)


def correct_head(taps, history, head):
    return sat(head - tail_estimate(taps, history), 12)


def gradient(errors, history):
    """g[j] = sum over k <= min(j, 89) of 4 e[k] conj(x[4095 + k - j])."""
    e_i = errors[None, :, 0]
    e_q = errors[None, :, 1]
    x_i = history[GRADIENT_INDEX, 0]
    x_q = history[GRADIENT_INDEX, 1]
    term_i = 4 * (e_i * x_i + e_q * x_q)
    term_q = 4 * (e_q * x_i - e_i * x_q)
    g_i = np.where(GRADIENT_USED, term_i, 0).sum(axis=1)
    g_q = np.where(GRADIENT_USED, term_q, 0).sum(axis=1)
    return np.stack([g_i, g_q], axis=1)


def update_taps(taps, errors, history, mu):
    return sat(taps + (gradient(errors, history) >> mu), 24)


# carrier equalizer

SEED = [((1 << 24) + (129 + 2 * i)) // (2 * (129 + 2 * i)) for i in range(64)]


def equalize(y_i, y_q, h_i, h_q):
    """One carrier: returns (z_i, z_q, csi) as integers."""
    power = h_i * h_i + h_q * h_q
    if power == 0:
        return 0, 0, 0
    exponent = power.bit_length() - 1
    mantissa = power << (27 - exponent)
    seed = SEED[(mantissa >> 21) & 63]
    product = (mantissa >> 12) * seed
    step = (1 << 32) - product
    reciprocal = (seed * (step >> 15)) >> 16
    q_i = y_i * h_i + y_q * h_q
    q_q = y_q * h_i - y_i * h_q
    shift = exponent + 4
    bias = 1 << (exponent + 3)
    z_i = int(sat((q_i * reciprocal + bias) >> shift, 14))
    z_q = int(sat((q_q * reciprocal + bias) >> shift, 14))
    return z_i, z_q, min(255, power >> 17)


# transaction-level block

class Symbol:
    def __init__(self, name, samples):
        self.name = name
        self.useful = np.asarray(samples, dtype=np.int64)[GUARD:]
        self.previous = None
        self.remod = "none"
        self.history = None
        self.corrected = False
        self.head = None
        self.history_used = None


class Burst:
    def __init__(self, symbol):
        self.symbol = symbol
        self.name = symbol.name
        self.corrected = symbol.corrected
        self.head = symbol.head
        self.samples = symbol.useful.copy()
        if symbol.corrected:
            self.samples[:HEAD] = symbol.head


class EchoEq:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.budget = budget(lanes)
        self.taps = np.zeros((TAPS, 2), dtype=np.int64)
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.bursts = []
        self.tap_history = []
        self.enable = False
        self._reset_registers()
        self.reset_core()

    def _reset_registers(self):
        self.adapt = False
        self.mu = (CTRL_RESET >> 8) & 31
        self.tap_index = 0
        self.tap_data = [0, 0]

    # resets and configuration

    def reset_core(self):
        self.taps[:] = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.waiting = []
        self.awaited = None
        self.last_accepted = None
        self.chained = False

    def reset_axi(self):
        if self.enable:
            self._stop()
        self.enable = False
        self._reset_registers()

    def _stop(self):
        self.waiting = []
        self.awaited = None
        self.chained = False

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    def write(self, address, data, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        address &= 0xFC
        if address == ADDR_CTRL:
            value = (self.read(ADDR_CTRL) & ~mask) | (data & mask)
            enable = bool(value & 1)
            if enable != self.enable:
                if not enable:
                    self._stop()
                self.chained = False
            self.enable = enable
            self.adapt = bool(value >> 1 & 1)
            self.mu = value >> 8 & 31
        elif address == ADDR_TAP_INDEX:
            self.tap_index = ((self.tap_index & ~mask) | (data & mask)) & 0x1FF
        elif address in (ADDR_TAP_DATA_I, ADDR_TAP_DATA_Q):
            part = 0 if address == ADDR_TAP_DATA_I else 1
            value = ((self.tap_data[part] & 0xFFFFFF & ~mask) | (data & mask)) & 0xFFFFFF
            self.tap_data[part] = sign_extend(value, 24)
        elif address == ADDR_TAP_CMD and strobe & 1:
            if data & 1:
                self.tap_data = self.tap_read(self.tap_index)
            elif data & 2:
                self.tap_write(self.tap_index, *self.tap_data)
        elif address == ADDR_CNT_CLEAR and strobe & 1 and data & 1:
            self.counters = dict.fromkeys(COUNTERS, 0)

    def read(self, address):
        address &= 0xFC
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONFIG:
            return (self.budget << 16) | self.lanes
        if address == ADDR_CTRL:
            return int(self.enable) | int(self.adapt) << 1 | self.mu << 8
        if address == ADDR_STATUS:
            return 1
        if address == ADDR_TAP_INDEX:
            return self.tap_index
        if address == ADDR_TAP_DATA_I:
            return self.tap_data[0] & 0xFFFFFFFF
        if address == ADDR_TAP_DATA_Q:
            return self.tap_data[1] & 0xFFFFFFFF
        for name, counter_address in COUNTER_ADDR.items():
            if address == counter_address:
                return self.counters[name]
        return 0

    def tap_read(self, index):
        if index >= TAPS:
            return [0, 0]
        return [int(self.taps[index, 0]), int(self.taps[index, 1])]

    def tap_write(self, index, value_i, value_q):
        if index < TAPS:
            self.taps[index] = (sign_extend(value_i, 24), sign_extend(value_q, 24))

    # sample path

    def symbol(self, name, samples, dropped=False):
        """A whole symbol (guard included) that starts with smp_first while enabled."""
        if not self.enable:
            raise ValueError("symbol %s offered while disabled" % name)
        if dropped:
            self._count("dropped")
            self.chained = False
            return None
        record = Symbol(name, samples)
        record.previous = self.last_accepted if self.chained else None
        self.last_accepted = record
        self.chained = True
        self.waiting.append(record)
        self._count("symbols")
        return record

    def realign(self):
        """A partial symbol discarded at an unexpected smp_first."""
        self._count("realign")
        self.chained = False

    def burst(self):
        record = self.waiting.pop(0)
        previous = record.previous
        if previous is not None and previous.remod == "awaited":
            raise ValueError("burst of %s before the loop of %s is decided" % (record.name, previous.name))
        if previous is not None and previous.remod == "on_time":
            record.corrected = True
            record.history_used = previous.history
            record.head = correct_head(self.taps, previous.history, record.useful[:HEAD])
            self._count("corrected")
        if self.awaited is not None:
            raise ValueError("loop of %s still open at the burst of %s" % (self.awaited.name, record.name))
        record.remod = "awaited"
        self.awaited = record
        result = Burst(record)
        self.bursts.append(result)
        return result

    def remod(self, samples, on_time=True):
        """The awaited remodulated symbol: complete by BUDGET - 1, or late."""
        record = self.awaited
        self.awaited = None
        if record is None:
            return None
        if not on_time:
            record.remod = "late"
            self._count("late")
            return None
        samples = np.asarray(samples, dtype=np.int64)
        record.remod = "on_time"
        record.history = samples[HISTORY_START:].copy()
        if record.corrected and self.adapt:
            errors = record.head[:ERRORS] - samples[:ERRORS]
            self.taps = update_taps(self.taps, errors, record.history_used, self.mu)
            self.tap_history.append(self.taps.copy())
            return self.taps.copy()
        return None


# signal generation

def qam_symbols(rng, count, carriers=3409, order=64):
    side = int(round(np.sqrt(order)))
    levels = 2 * np.arange(side) - (side - 1)
    spectrum = np.zeros((count, USEFUL), dtype=complex)
    active = np.arange(-(carriers // 2), carriers // 2 + 1)
    points = rng.choice(levels, size=(count, active.size)) + 1j * rng.choice(levels, size=(count, active.size))
    spectrum[:, active % USEFUL] = points
    return np.fft.ifft(spectrum, axis=1)


def transmit(rng, count, echoes, noise=1.0, level=0.2):
    """Returns (received, remodulated): count symbols of 4,128 and 4,096 samples, 12-bit I/Q pairs.

    The stream starts one symbol early so that the first returned symbol also carries echoes of a previous one.
    """
    useful = qam_symbols(rng, count + 1)
    useful *= level * 2048 / np.sqrt(np.mean(np.abs(useful) ** 2))
    stream = np.concatenate([useful[:, USEFUL - GUARD:], useful], axis=1).reshape(-1)
    received = stream.copy()
    for tap, gain in echoes:
        delay = DELAY_OFFSET + tap
        received[delay:] += gain * stream[:-delay]
    received += noise * (rng.standard_normal(received.size) + 1j * rng.standard_normal(received.size))
    received = received.reshape(count + 1, SYMBOL)[1:]
    return quantize(received), quantize(useful[1:])


def quantize(values):
    pairs = np.stack([np.round(values.real), np.round(values.imag)], axis=-1).astype(np.int64)
    return sat(pairs, 12)


def residual_db(head, remodulated, echo_power):
    error = head[:HEAD] - remodulated[:HEAD]
    power = np.mean(np.sum(error.astype(float) ** 2, axis=1))
    return 10 * np.log10(power / echo_power)


def echo_power(remodulated, gain):
    return abs(gain) ** 2 * np.mean(np.sum(remodulated.astype(float) ** 2, axis=-1))


def convergence(mu, symbols=24, gain=0.3 * np.exp(0.7j), seed=1):
    """Residual interference (dB against the echo) over head samples 0 to 319, per corrected symbol."""
    rng = np.random.default_rng(seed)
    received, remodulated = transmit(rng, symbols, [(TAPS - 1, gain)])
    block = EchoEq()
    block.write(ADDR_CTRL, 1 | 2 | mu << 8)
    power = echo_power(remodulated, gain)
    figures = []
    for index in range(symbols):
        block.symbol(index, received[index])
        burst = block.burst()
        if burst.corrected:
            figures.append(residual_db(burst.samples, remodulated[index], power))
        block.remod(remodulated[index])
    return figures


if __name__ == "__main__":
    for mu in (4, 5, 6, 7):
        figures = convergence(mu)
        print("MU %d: %s" % (mu, " ".join("%.1f" % value for value in figures)))
