# Adapter word streams with runs of repeated words

import numpy as np

WORD_BITS = 48

# Lengths in cycles, both ends included
RUN_CYCLES = (40, 400)
RANDOM_CYCLES = (100, 400)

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


def run_words(pattern, length, random):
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
    """Runs of repeated words from time `first` to `last`, taking the patterns in turn.

    Each run is followed by a stretch of random words, which the caller
    supplies. The caller also chooses what the times count.
    """

    def __init__(self, patterns, seed, first, last):
        random = np.random.default_rng(seed)
        self.words = {}
        self.runs = []
        time = first
        while time < last:
            pattern = patterns[len(self.runs) % len(patterns)]
            length = min(int(random.integers(RUN_CYCLES[0], RUN_CYCLES[1] + 1)), last - time)
            for offset, word in enumerate(run_words(pattern, length, random)):
                self.words[time + offset] = word
            self.runs.append((time, time + length - 1, pattern))
            time += length + int(random.integers(RANDOM_CYCLES[0], RANDOM_CYCLES[1] + 1))

    def word(self, time, otherwise):
        return self.words.get(time, otherwise)
