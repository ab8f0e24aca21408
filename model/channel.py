# Channel seen by one lane group: far-end data, echo and NEXT, 6-bit samples

import numpy as np

from . import enrz
from .lane_group import LEVEL, pack_samples

SAMPLE_MIN = -32
SAMPLE_MAX = 31
RING_UI = 2048

FAR_LEVELS = np.array([enrz.encode_levels(bits) for bits in range(8)], dtype=np.int64)


class Channel:
    """Samples for the AFE input from the symbols the partition drives.

    A term (victim, aggressor, lag, gain) adds gain * level to the victim's
    sample N from the aggressor's symbol N - round_trip - lag. Aggressors
    use the partition's numbering, so 4 and 5 are the neighbour wires as
    their own partitions drive them.
    """

    def __init__(self, round_trip, terms=(), far_level=3, noise=0.0, seed=1):
        self.round_trip = round_trip
        self.far_level = far_level
        self.noise = noise
        self.random = np.random.default_rng(seed)
        self.levels = np.zeros((RING_UI, 6), dtype=np.int64)
        self.far_words = {}
        self.clipped = 0
        self.samples = 0
        terms = list(terms)
        self.victim = np.array([t[0] for t in terms], dtype=np.int64)
        self.aggressor = np.array([t[1] for t in terms], dtype=np.int64)
        self.lag = np.array([t[2] for t in terms], dtype=np.int64)
        self.gain = np.array([t[3] for t in terms], dtype=float)
        self.victim_matrix = np.zeros((len(terms), 4))
        self.victim_matrix[np.arange(len(terms)), self.victim] = 1.0
        self.offsets = np.arange(4)[:, None] - round_trip - self.lag[None, :]

    def step(self, cycle, symbol_out):
        """Record the symbols driven in this cycle; return the sample bus input."""
        positions = (4 * cycle + np.arange(4)) % RING_UI
        self.levels[positions] = LEVEL[symbol_out]

        # The port register holds these samples in the next cycle
        first = 4 * (cycle + 1)
        word = int(self.random.integers(0, 1 << 12))
        self.far_words[cycle] = word
        far_bits = [(word >> (3 * ui)) & 7 for ui in range(4)]
        values = (FAR_LEVELS[far_bits] * self.far_level).astype(float)
        source = (first + self.offsets) % RING_UI
        contribution = self.gain[None, :] * self.levels[source, self.aggressor[None, :]]
        values += contribution @ self.victim_matrix
        if self.noise:
            values += self.random.normal(0.0, self.noise, (4, 4))
        quantized = np.floor(values + 0.5)
        self.clipped += int(np.count_nonzero((quantized < SAMPLE_MIN) | (quantized > SAMPLE_MAX)))
        self.samples += 16
        return pack_samples(np.clip(quantized, SAMPLE_MIN, SAMPLE_MAX).astype(np.int64))


def dense_echo(self_taps, cross_taps):
    """Terms for echo of every own wire into itself and into the other three."""
    terms = []
    for victim in range(4):
        for aggressor in range(4):
            taps = self_taps if victim == aggressor else cross_taps
            for lag, gain in enumerate(taps):
                if gain:
                    terms.append((victim, aggressor, lag, gain))
    return terms


def reflection(delay, taps, wires=range(4)):
    """Terms for a reflection on each own wire, delay UI after the first echo."""
    return [(w, w, delay + lag, gain) for w in wires for lag, gain in enumerate(taps) if gain]


def crosstalk(victim, aggressor, lag, taps):
    return [(victim, aggressor, lag + i, gain) for i, gain in enumerate(taps) if gain]
