# Cycle model of the lane_group partition at its ports

import numpy as np

from . import enrz

ACC_MIN = -(1 << 17)
ACC_MAX = (1 << 17) - 1
LEAK_COUNTER_MODULUS = 1 << 18
MIN_ECHO_DELAY = 8
MIN_FLOAT_DELAY = 20
HOLD_CYCLES = 10
DENSE_TAPS = 3
RESIDUAL_MIN = -128
RESIDUAL_MAX = 127

# Coefficients are acc[17:7] rounded by acc[6], in 32nds of a sample LSB, and the
# largest accumulator keeps the largest coefficient
COEF_SHIFT = 7
COEF_HALF = 1 << (COEF_SHIFT - 1)
COEF_MAX = ACC_MAX >> COEF_SHIFT
FRACTION_BITS = 5

# Ring sizes in UI, larger than the deepest look-back
HISTORY_UI = 256
STREAM_UI = 1024

LEVEL = np.array(enrz.SYMBOL_LEVEL, dtype=np.int64)
SIGN = np.array(enrz.SYMBOL_SIGN, dtype=np.int64)
WIRE_SIGNS = np.array(enrz.WIRE_SIGNS, dtype=np.int64)
SUBCHANNEL_SIGNS = np.array(enrz.SUBCHANNEL_SIGNS, dtype=np.int64)

# Symbol registers reset to the codeword of data 000 on the own wires and 00 on the neighbours
RESET_SYMBOLS = np.array(list(enrz.encode_symbols(0)) + [0, 0], dtype=np.int64)

CONFIG_PORTS = (
    "cfg_step",
    "cfg_freeze",
    "cfg_echo_delay",
    "cfg_float_delay0",
    "cfg_float_delay1",
    "cfg_float_en",
    "cfg_ref_level",
    "cfg_nbr_en",
    "cfg_capture_wire",
    "cfg_leak",
)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_samples(value):
    """Return samples[u, w] from a 96-bit sample bus."""
    samples = np.zeros((4, 4), dtype=np.int64)
    for ui in range(4):
        for wire in range(4):
            samples[ui, wire] = signed(value >> ((4 * ui + wire) * 6), 6)
    return samples


def pack_samples(samples):
    value = 0
    for ui in range(4):
        for wire in range(4):
            value |= (int(samples[ui][wire]) & 0x3F) << ((4 * ui + wire) * 6)
    return value


def unpack_tx_symbol(value):
    """Return symbols[u, a] from the partition's 48-bit symbol bus."""
    symbols = np.zeros((4, 6), dtype=np.int64)
    for ui in range(4):
        for aggressor in range(6):
            symbols[ui, aggressor] = (value >> (12 * ui + 2 * aggressor)) & 3
    return symbols


class Record:
    """What the pipeline carries for the samples of one cycle."""

    __slots__ = ("sample", "residual", "bits", "levels", "dense_sign", "float_sign")

    def __init__(self, sample, residual, bits, dense_sign, float_sign):
        self.sample = sample
        self.residual = residual
        self.bits = bits
        self.dense_sign = dense_sign
        self.float_sign = float_sign
        signs = 1 - 2 * ((bits[:, None] >> np.arange(3)[None, :]) & 1)
        self.levels = signs @ WIRE_SIGNS.T


class LaneGroup:
    def __init__(self, dense_taps=DENSE_TAPS):
        self.dense_taps = dense_taps
        self.tap_count = 6 * dense_taps + 8
        self.cycle = 0
        self.sync_stage1 = False
        self.sync_stage2 = False

        # Offsets u - k of the symbol under tap k in UI u
        self.dense_offsets = np.arange(4)[:, None] - np.arange(dense_taps)[None, :]
        self.float_offsets = np.arange(4)[:, None] - np.arange(4)[None, :]

        # Window memories keep their contents through reset
        self.streams = np.zeros((2, STREAM_UI, 4), dtype=np.int64)

        self._reset_registers()
        self.since_reset = None

    # Every register but those of the symbols resets to zero, so the error
    # sign register holds e = +1, while the symbol copies for the update hold
    # the codeword of data 000 (levels +3, -1, -1, -1). The update from the
    # first cycle out of reset therefore adds 4 to the dense taps of aggressor 0
    # and takes 4 from those of aggressors 1 to 3, because freeze and step are
    # still at their reset value of 0.

    def _reset_registers(self):
        dense_taps = self.dense_taps
        self.sample = np.zeros((4, 4), dtype=np.int64)
        self.symbol_port = np.tile(RESET_SYMBOLS, (4, 1))
        self.symbol_out = np.tile(RESET_SYMBOLS, (4, 1))
        self.history = np.tile(RESET_SYMBOLS, (HISTORY_UI, 1))
        self.cfg = {name: 0 for name in CONFIG_PORTS}
        self.coef_index = 0

        self.acc = np.zeros((4, 6, dense_taps), dtype=np.int64)
        self.acc_float = np.zeros((4, 2, 4), dtype=np.int64)
        self.coef = np.zeros_like(self.acc)
        self.coef_float = np.zeros_like(self.acc_float)
        self.leak_counter = 0

        self.records = {}
        self.error = np.ones((4, 4), dtype=np.int64)
        self.previous_float_delay = [0, 0]
        self.hold_last = [None, None]

        self.rx_data = 0
        self.capture_data = 0
        self.coef_value = 0

    def _reset_record(self, residual=0):
        return Record(
            sample=np.zeros((4, 4), dtype=np.int64),
            residual=np.full((4, 4), residual, dtype=np.int64),
            bits=np.zeros(4, dtype=np.int64),
            dense_sign=np.tile(SIGN[RESET_SYMBOLS][None, :, None], (4, 1, self.dense_taps)),
            float_sign=np.ones((2, 4, 4, 4), dtype=np.int64),
        )

    def _record(self, cycle):
        record = self.records.get(cycle)
        return record if record is not None else self._reset_record()

    # Ports

    def outputs(self):
        afe_tx_symbol = 0
        for ui in range(4):
            for wire in range(4):
                afe_tx_symbol |= int(self.symbol_out[ui, wire]) << (8 * ui + 2 * wire)
        return {
            "rx_data": self.rx_data,
            "capture_data": self.capture_data,
            "afe_tx_symbol": afe_tx_symbol,
            "coef_value": self.coef_value,
        }

    def tap_value(self, index):
        wire = (index >> 6) & 3
        tap = index & 63
        dense_taps = self.dense_taps
        if tap < 6 * dense_taps:
            return int(self.acc[wire, tap // dense_taps, tap % dense_taps])
        if tap < self.tap_count:
            window, float_tap = divmod(tap - 6 * dense_taps, 4)
            return int(self.acc_float[wire, window, float_tap])
        return 0

    def advance(self, inputs):
        """Take the input pins of the current cycle and move to the next one."""
        rst_n = bool(inputs["link_rst_n"])
        active = rst_n and self.sync_stage2
        self.sync_stage2 = rst_n and self.sync_stage1
        self.sync_stage1 = rst_n

        if active:
            self._clock(inputs)
            self.since_reset += 1
        else:
            self._reset_registers()
            self.since_reset = 0 if self.sync_stage2 else None
            if self.sync_stage2:
                # The trees' stage registers reset to zero, which their offset
                # operands read as a large negative difference, so the residual
                # register holds -128 in the third cycle out of reset. It stands
                # for the samples of two cycles before the first one.
                self.records[self.cycle - 1] = self._reset_record(RESIDUAL_MIN)
        self.cycle += 1

    # One rising edge out of reset

    def _products(self, cycle):
        cfg = self.cfg
        echo_delay = max(cfg["cfg_echo_delay"], MIN_ECHO_DELAY)

        # Dense window, x_a[N - D - k]
        positions = (4 * cycle + self.dense_offsets - echo_delay) % HISTORY_UI
        dense_symbols = self.history[positions].transpose(0, 2, 1)
        enable = np.ones(6, dtype=np.int64)
        enable[4] = cfg["cfg_nbr_en"] & 1
        enable[5] = (cfg["cfg_nbr_en"] >> 1) & 1
        dense_levels = LEVEL[dense_symbols] * enable[None, :, None]
        replica = np.einsum("wak,uak->uw", self.coef, dense_levels)

        # Floating windows, x_w[N - D - E_f - k] from the written stream
        float_symbols = np.zeros((2, 4, 4, 4), dtype=np.int64)
        for window in range(2):
            delay = max(cfg["cfg_float_delay%d" % window], MIN_FLOAT_DELAY)
            positions = (4 * cycle + self.float_offsets - delay) % STREAM_UI
            float_symbols[window] = self.streams[window][positions].transpose(0, 2, 1)
            if (cfg["cfg_float_en"] >> window) & 1:
                levels = LEVEL[float_symbols[window]]
                replica += np.einsum("wk,uwk->uw", self.coef_float[:, window, :], levels)

        # The replica is in 1/32 LSB, and the difference is rounded to whole LSB
        difference = (self.sample << FRACTION_BITS) - replica + (1 << (FRACTION_BITS - 1))
        residual = np.minimum(np.maximum(difference >> FRACTION_BITS, RESIDUAL_MIN), RESIDUAL_MAX)
        subchannel = residual @ SUBCHANNEL_SIGNS.T
        bits = ((subchannel < 0).astype(np.int64) << np.arange(3)[None, :]).sum(axis=1)
        return Record(
            sample=self.sample.copy(),
            residual=residual,
            bits=bits,
            dense_sign=SIGN[dense_symbols],
            float_sign=SIGN[float_symbols],
        )

    def _clock(self, inputs):
        cycle = self.cycle
        cfg = self.cfg

        self.records[cycle] = self._products(cycle)
        self.records.pop(cycle - 8, None)

        # Hold of a window after its delay changes
        held = []
        for window in range(2):
            delay = cfg["cfg_float_delay%d" % window]
            if delay != self.previous_float_delay[window]:
                self.hold_last[window] = cycle + HOLD_CYCLES - 1
            self.previous_float_delay[window] = delay
            last = self.hold_last[window]
            held.append(last is not None and cycle <= last)

        # Readback and coefficient registers take the accumulators before the update
        self.coef_value = self.tap_value(self.coef_index) & ((1 << 18) - 1)
        self.coef = np.minimum((self.acc + COEF_HALF) >> COEF_SHIFT, COEF_MAX)
        self.coef_float = np.minimum((self.acc_float + COEF_HALF) >> COEF_SHIFT, COEF_MAX)

        # Sign-sign update from the error sign register
        oldest = self._record(cycle - 6)
        step = cfg["cfg_step"]
        leak_bits = cfg["cfg_leak"] + 3
        leak = cfg["cfg_leak"] != 0 and self.leak_counter & ((1 << leak_bits) - 1) == 0
        dense_sum = np.einsum("uw,uak->wak", self.error, oldest.dense_sign)
        float_sum = np.einsum("uw,fuwk->wfk", self.error, oldest.float_sign)
        if leak:
            dense_sum -= np.sign(self.acc)
            float_sum -= np.sign(self.acc_float)
        dense_next = np.minimum(np.maximum(self.acc + (dense_sum << step), ACC_MIN), ACC_MAX)
        float_next = np.minimum(np.maximum(self.acc_float + (float_sum << step), ACC_MIN), ACC_MAX)
        for aggressor, bit in ((4, 0), (5, 1)):
            if not (cfg["cfg_nbr_en"] >> bit) & 1:
                dense_next[:, aggressor, :] = 0

        updated = np.array([not (cfg["cfg_freeze"] >> wire) & 1 for wire in range(4)])
        window_on = np.array(
            [bool((cfg["cfg_float_en"] >> window) & 1) and not held[window] for window in range(2)]
        )
        self.acc = np.where(updated[:, None, None], dense_next, self.acc)
        float_updated = updated[:, None, None] & window_on[None, :, None]
        self.acc_float = np.where(float_updated, float_next, self.acc_float)
        self.leak_counter = (self.leak_counter + 1) % LEAK_COUNTER_MODULUS

        # Capture register and decision register
        captured = oldest
        wire = cfg["cfg_capture_wire"]
        capture = 0
        for ui in range(4):
            error_bit = 1 if self.error[ui, wire] < 0 else 0
            field = (error_bit << 14) | ((int(captured.residual[ui, wire]) & 0xFF) << 6)
            field |= int(captured.sample[ui, wire]) & 0x3F
            capture |= field << (15 * ui)
        self.capture_data = capture

        decided = self._record(cycle - 5)
        self.rx_data = sum(int(decided.bits[ui]) << (3 * ui) for ui in range(4))
        reference = decided.residual - decided.levels * cfg["cfg_ref_level"]
        self.error = np.sign(reference)

        # Window rows, x_w[4t - D + u] written at row t
        echo_delay = max(cfg["cfg_echo_delay"], MIN_ECHO_DELAY)
        source = (4 * cycle - echo_delay + np.arange(4)) % HISTORY_UI
        target = (4 * cycle + np.arange(4)) % STREAM_UI
        self.streams[:, target, :] = self.history[source, :4][None, :, :]

        # Port registers and the symbol history
        self.symbol_out = self.symbol_port
        self.symbol_port = unpack_tx_symbol(inputs["tx_symbol"])
        self.history[(4 * (cycle + 1) + np.arange(4)) % HISTORY_UI] = self.symbol_out
        self.sample = unpack_samples(inputs["afe_rx_sample"])
        self.cfg = {name: inputs[name] for name in CONFIG_PORTS}
        self.coef_index = inputs["coef_index"]
