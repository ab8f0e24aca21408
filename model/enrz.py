# ENRZ codewords, wire symbols and subchannel decisions

# Wire level as a sum of the subchannel signs s1, s2, s3
WIRE_SIGNS = (
    (1, 1, 1),
    (1, -1, -1),
    (-1, 1, -1),
    (-1, -1, 1),
)

# Subchannel c_k as a sum of the residuals r0 to r3
SUBCHANNEL_SIGNS = (
    (1, 1, -1, -1),
    (1, -1, 1, -1),
    (1, -1, -1, 1),
)

# Symbol {sign, magnitude} indexed as sign * 2 + magnitude
SYMBOL_LEVEL = (1, 3, -1, -3)
SYMBOL_SIGN = (1, 1, -1, -1)


def subchannel_signs(bits):
    return tuple(-1 if (bits >> k) & 1 else 1 for k in range(3))


def _levels(bits):
    signs = subchannel_signs(bits)
    return tuple(sum(w * s for w, s in zip(row, signs)) for row in WIRE_SIGNS)


CODEWORD_LEVELS = tuple(_levels(bits) for bits in range(8))


def encode_levels(bits):
    return CODEWORD_LEVELS[bits]


def level_to_symbol(level):
    sign = 1 if level < 0 else 0
    magnitude = 1 if abs(level) == 3 else 0
    return sign * 2 + magnitude


CODEWORD_SYMBOLS = tuple(tuple(level_to_symbol(level) for level in levels) for levels in CODEWORD_LEVELS)


def encode_symbols(bits):
    return CODEWORD_SYMBOLS[bits]


def subchannels(residuals):
    return tuple(sum(s * r for s, r in zip(row, residuals)) for row in SUBCHANNEL_SIGNS)


def decide(residuals):
    bits = 0
    for k, value in enumerate(subchannels(residuals)):
        if value < 0:
            bits |= 1 << k
    return bits


# Top-level transmit encoder

def encode_adapter_word(word):
    """Return symbols[g][u][w] for a 48-bit adapter word."""
    symbols = []
    for group in range(4):
        group_word = (word >> (12 * group)) & 0xFFF
        symbols.append([encode_symbols((group_word >> (3 * ui)) & 7) for ui in range(4)])
    return symbols


def group_afe_tx_symbol(symbols, group):
    value = 0
    for ui in range(4):
        for wire in range(4):
            value |= symbols[group][ui][wire] << (8 * ui + 2 * wire)
    return value


def partition_tx_symbol(symbols, group):
    # Neighbour inputs of the end partitions are tied to symbol 00 (level +1)
    value = 0
    for ui in range(4):
        wires = list(symbols[group][ui])
        wires.append(symbols[group - 1][ui][3] if group > 0 else 0)
        wires.append(symbols[group + 1][ui][0] if group < 3 else 0)
        for aggressor, symbol in enumerate(wires):
            value |= symbol << (12 * ui + 2 * aggressor)
    return value
