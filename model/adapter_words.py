# Adapter word streams with runs of repeated words

import numpy as np

from . import enrz
from .lane_group import LEVEL, unpack_tx_symbol

WORD_BITS = 48

# Lengths in cycles, both ends included
RUN_CYCLES = (40, 400)
RANDOM_CYCLES = (100, 400)

# Long runs of one random word, after 2,000 random cycles
LONG_RUN_CYCLES = (1000, 4000)
LONG_RANDOM_CYCLES = (1000, 1000)
LONG_ROUNDS = 6
LONG_FIRST = 2000

PATTERNS = ("zero", "codeword", "constant", "alternating", "three", "neighbours")

# Partition of the model's closed loops, whose neighbours are groups 0 and 2
VICTIM_GROUP = 1

# Data whose codeword puts level 3 on wire 3 (west neighbour) or on wire 0 (east neighbour)
WEST_LEVEL3_DATA = (3, 4)
EAST_LEVEL3_DATA = (0, 7)

# Group 0 sends data 3 and the others data 0, so group 1 repeats the codeword of data 000
# and both of its neighbour wires sit at level +3. Of the neighbour words this one swung
# the replica most.
LEVEL3_WORD = 0x0000_0000_06DB


def random_word(random):
    return int(random.integers(0, 1 << WORD_BITS))


def codeword_word(bits):
    """The codeword of data `bits` in every UI of every group."""
    return sum(bits << (3 * ui) for ui in range(16))


def neighbours_word(random, group=VICTIM_GROUP):
    """One codeword on group `group` in every UI, and level 3 on both of its neighbour wires."""
    data = [int(random.integers(0, 8)) for _ in range(4)]
    data[group] = int(random.integers(0, 8))
    if group > 0:
        data[group - 1] = WEST_LEVEL3_DATA[int(random.integers(0, 2))]
    if group < 3:
        data[group + 1] = EAST_LEVEL3_DATA[int(random.integers(0, 2))]
    return sum(data[g] << (12 * g + 3 * ui) for g in range(4) for ui in range(4))


def blind(word, dense_taps, delays=(), echo_delay=16, group=VICTIM_GROUP):
    """True when the word, repeated, leaves a wire of `group` with UI errors that move its taps and no replica.

    While the word repeats, UI errors e move the taps of wire w by S^T e and its
    replica in each UI by X S^T e, where X holds the level and S the sign of the
    symbol under every tap in every UI. Where X S^T is singular, a mean error
    along its null vector moves the taps with nothing in the residual to stop it.
    """
    symbols = unpack_tx_symbol(enrz.partition_tx_symbol(enrz.encode_adapter_word(word), group))
    levels = LEVEL[symbols]
    for wire in range(4):
        rows = []
        for ui in range(4):
            row = [levels[(ui - echo_delay - k) % 4, aggressor] for aggressor in range(6) for k in range(dense_taps)]
            row += [levels[(ui - echo_delay - delay - k) % 4, wire] for delay in delays for k in range(4)]
            rows.append(row)
        product = np.array(rows) @ np.sign(np.array(rows)).T
        if round(np.linalg.det(product)) == 0:
            return True
    return False


def blind_word(random, dense_taps, delays=()):
    """A random word, drawn again until it is blind at this DENSE_TAPS and window delays."""
    while True:
        word = random_word(random)
        if blind(word, dense_taps, delays):
            return word


def run_words(pattern, length, random):
    if callable(pattern):
        return [pattern(random)] * length
    if pattern == "zero":
        return [0] * length
    if pattern == "codeword":
        return [codeword_word(int(random.integers(0, 8)))] * length
    if pattern == "constant":
        return [random_word(random)] * length
    if pattern == "alternating":
        pair = (random_word(random), random_word(random))
        return [pair[n % 2] for n in range(length)]
    if pattern == "three":
        choices = [random_word(random) for _ in range(3)]
        return [choices[int(random.integers(0, 3))] for _ in range(length)]
    if pattern == "neighbours":
        return [neighbours_word(random)] * length
    if pattern == "level3":
        return [LEVEL3_WORD] * length
    raise ValueError("no repeated-word pattern %r" % pattern)


class RepeatedWords:
    """Runs of repeated words from time `first` on, taking the patterns in turn.

    Each run is followed by a stretch of random words, which the caller
    supplies. The caller also chooses what the times count. The runs stop at
    time `last` or after `rounds` runs, and `end` is the time at which the
    last stretch of random words ends.
    """

    def __init__(self, patterns, seed, first, last=None, run_cycles=RUN_CYCLES, random_cycles=RANDOM_CYCLES,
                 rounds=None):
        random = np.random.default_rng(seed)
        self.words = {}
        self.runs = []
        time = first
        while (last is None or time < last) and (rounds is None or len(self.runs) < rounds):
            pattern = patterns[len(self.runs) % len(patterns)]
            length = int(random.integers(run_cycles[0], run_cycles[1] + 1))
            if last is not None:
                length = min(length, last - time)
            for offset, word in enumerate(run_words(pattern, length, random)):
                self.words[time + offset] = word
            self.runs.append((time, time + length - 1, pattern))
            time += length + int(random.integers(random_cycles[0], random_cycles[1] + 1))
        self.end = time

    def word(self, time, otherwise):
        return self.words.get(time, otherwise)


def long_run_words(seed, first=LONG_FIRST, rounds=LONG_ROUNDS, patterns=("constant",)):
    """Runs of 1,000 to 4,000 cycles of one word, each followed by 1,000 random cycles."""
    return RepeatedWords(patterns, seed, first, run_cycles=LONG_RUN_CYCLES, random_cycles=LONG_RANDOM_CYCLES,
                         rounds=rounds)
