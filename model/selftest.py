# Checks of the model's codeword, PRBS and tap-index helpers

import argparse
import os
import re
import sys

from . import enrz, prbs
from .lane_group import LaneGroup, pack_samples, unpack_samples
from .reset_config import group_reset_config
from .step_table import STEP_TABLE

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPOSITORY, "rtl", "top", "canceller_pkg.sv")
INTERFACE = os.path.join(REPOSITORY, "doc", "interface.rst")

# Fields of group_config_t and the partition ports that they drive
PACKAGE_FIELDS = {
    "leak": ("cfg_leak", 4),
    "float_delay1": ("cfg_float_delay1", 9),
    "float_delay0": ("cfg_float_delay0", 9),
    "ref_level": ("cfg_ref_level", 5),
    "float_en": ("cfg_float_en", 2),
    "nbr_en": ("cfg_nbr_en", 2),
    "echo_delay": ("cfg_echo_delay", 6),
    "freeze": ("cfg_freeze", 4),
    "step": ("cfg_step", 4),
}
PACKAGE_GROUPS = (("GROUP_RESET", 1), ("GROUP0_RESET", 0), ("GROUP3_RESET", 3))
LITERAL_BASES = {"b": 2, "d": 10, "h": 16}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def codewords():
    levels_seen = set()
    for bits in range(8):
        levels = enrz.encode_levels(bits)
        levels_seen.add(levels)
        check(sum(levels) == 0, "codeword %d does not sum to zero" % bits)
        check(sorted(abs(level) for level in levels) == [1, 1, 1, 3],
              "codeword %d is not one level 3 and three level 1" % bits)
        check(enrz.decide(levels) == bits, "codeword %d decodes to %d" % (bits, enrz.decide(levels)))
        subchannels = enrz.subchannels(levels)
        signs = enrz.subchannel_signs(bits)
        check(all(value == 4 * sign for value, sign in zip(subchannels, signs)),
              "codeword %d subchannels %s" % (bits, subchannels))
        for level, symbol in zip(levels, enrz.encode_symbols(bits)):
            check(enrz.SYMBOL_LEVEL[symbol] == level, "symbol of level %d" % level)
    check(len(levels_seen) == 8, "codewords are not distinct")


def encoder():
    word = 0x9A3_5C1_E07_246
    symbols = enrz.encode_adapter_word(word)
    for group in range(4):
        afe = enrz.group_afe_tx_symbol(symbols, group)
        partition = enrz.partition_tx_symbol(symbols, group)
        for ui in range(4):
            bits = (word >> (12 * group + 3 * ui)) & 7
            for wire in range(4):
                expected = enrz.encode_symbols(bits)[wire]
                check((afe >> (8 * ui + 2 * wire)) & 3 == expected, "afe symbol g%d u%d w%d" % (group, ui, wire))
                check((partition >> (12 * ui + 2 * wire)) & 3 == expected, "own symbol g%d u%d w%d" % (group, ui, wire))
            west = (partition >> (12 * ui + 8)) & 3
            east = (partition >> (12 * ui + 10)) & 3
            west_expected = symbols[group - 1][ui][3] if group > 0 else 0
            east_expected = symbols[group + 1][ui][0] if group < 3 else 0
            check(west == west_expected, "west neighbour g%d u%d" % (group, ui))
            check(east == east_expected, "east neighbour g%d u%d" % (group, ui))


def samples():
    values = [[(7 * ui + 5 * wire) % 64 - 32 for wire in range(4)] for ui in range(4)]
    check(unpack_samples(pack_samples(values)).tolist() == values, "sample packing")


def prbs_sequences():
    # PRBS15 repeats after 2^15 - 1 bits and not before
    generator = prbs.Prbs(15)
    start = list(generator.history)
    period = None
    for count in range(1, 1 << 15):
        generator.next_bit()
        if list(generator.history) == start:
            period = count
            break
    check(period == (1 << 15) - 1, "PRBS15 period %s" % period)

    # A checker locks on the far end's pattern only
    for role in (0, 1):
        far = prbs.TrainingSource(1 - role)
        own = prbs.TrainingSource(role)
        far_checker = prbs.PrbsChecker(role)
        own_checker = prbs.PrbsChecker(role)
        locked_at = None
        for cycle in range(200):
            far_checker.check_word(far.next_words()[0])
            own_checker.check_word(own.next_words()[0])
            if far_checker.locked and locked_at is None:
                locked_at = cycle
        check(locked_at is not None and locked_at <= 70, "role %d lock cycle %s" % (role, locked_at))
        check(not own_checker.locked, "role %d locks on its own pattern" % role)

        # Four errored cycles inside 64 unlock it
        for cycle in range(64):
            word = far.next_words()[0]
            far_checker.check_word(word ^ 1 if cycle % 10 == 0 else word)
        check(not far_checker.locked, "role %d stays locked with errors" % role)

    # Group g repeats group 0 eight cycles per group later
    source = prbs.TrainingSource(0)
    rows = [source.next_words() for _ in range(40)]
    for group in range(1, 4):
        delay = 8 * group
        check(all(rows[n][group] == rows[n - delay][0] for n in range(delay, 40)), "group %d delay" % group)


def tap_index():
    for dense_taps in (3, 4, 6):
        model = LaneGroup(dense_taps)
        for wire in range(4):
            for aggressor in range(6):
                for tap in range(dense_taps):
                    model.acc[wire, aggressor, tap] = 1000 * wire + 10 * aggressor + tap + 1
            for window in range(2):
                for tap in range(4):
                    model.acc_float[wire, window, tap] = -(1000 * wire + 10 * window + tap + 1)
        for wire in range(4):
            for index in range(64):
                value = model.tap_value((wire << 6) | index)
                if index < 6 * dense_taps:
                    aggressor, tap = divmod(index, dense_taps)
                    expected = 1000 * wire + 10 * aggressor + tap + 1
                elif index < 6 * dense_taps + 8:
                    window, tap = divmod(index - 6 * dense_taps, 4)
                    expected = -(1000 * wire + 10 * window + tap + 1)
                else:
                    expected = 0
                check(value == expected, "DENSE_TAPS %d index %d" % (dense_taps, (wire << 6) | index))


def literal_value(text):
    """Value of a sized SystemVerilog literal (4'd6, 2'b10, 4'h0) with its width."""
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text)
    if not match:
        return None, None
    return int(match.group(3).replace("_", ""), LITERAL_BASES[match.group(2)]), int(match.group(1))


def package_group(text, name):
    """Fields of one group_config_t constant, or a list of what could not be read."""
    match = re.search(r"localparam\s+group_config_t\s+%s\s*=\s*'\{(.*?)\};" % name, text, re.S)
    if not match:
        return None, ["%s not found" % name]
    fields = {}
    seen = set()
    problems = []
    for item in match.group(1).split(","):
        item = re.sub(r"//.*", "", item).strip()
        parts = [part.strip() for part in item.split(":")]
        if len(parts) != 2 or parts[0] not in PACKAGE_FIELDS:
            problems.append("%s: cannot read %r" % (name, item))
            continue
        field = parts[0]
        if field in seen:
            problems.append("%s: %s given twice" % (name, field))
        seen.add(field)
        value, width = literal_value(parts[1])
        if value is None or width != PACKAGE_FIELDS[field][1]:
            problems.append("%s: cannot read %s value %r" % (name, field, parts[1]))
            continue
        fields[field] = value
    for field in PACKAGE_FIELDS:
        if field not in seen:
            problems.append("%s: no %s" % (name, field))
    return fields, problems


def reset_config(package):
    """The top's register reset values against the model's reset configuration."""
    try:
        with open(package) as handle:
            text = handle.read()
    except OSError as error:
        check(False, "cannot read %s: %s" % (package, error.strerror))
        return
    for name, group in PACKAGE_GROUPS:
        fields, problems = package_group(text, name)
        for problem in problems:
            check(False, "%s in %s" % (problem, package))
        model = group_reset_config(group)
        for field, value in sorted((fields or {}).items()):
            port = PACKAGE_FIELDS[field][0]
            check(value == model[port], "%s %s is %d, the model's reset %s is %d"
                  % (name, field, value, port, model[port]))


def interface_step_table(path):
    """The step table of the interface specification against the model's."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        check(False, "cannot read %s: %s" % (path, error.strerror))
        return
    header = [index for index, line in enumerate(lines) if line.split()[:1] == ["ref_level"]
              and "DENSE_TAPS" in line]
    if len(header) != 1:
        check(False, "%s: %d step tables found, not one" % (path, len(header)))
        return
    columns = [int(value) for value in re.findall(r"DENSE_TAPS (\d+)", lines[header[0]])]
    table = {dense_taps: {} for dense_taps in columns}
    for line in lines[header[0] + 2:]:
        if line.startswith("="):
            break
        values = line.split()
        if len(values) != len(columns) + 1 or not all(value.isdigit() for value in values):
            check(False, "%s: cannot read step table row %r" % (path, line))
            continue
        for dense_taps, value in zip(columns, values[1:]):
            table[dense_taps][int(values[0])] = int(value)
    check(table == STEP_TABLE, "%s: step table %s differs from the model's %s" % (path, table, STEP_TABLE))


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--package", default=PACKAGE, help="register package with the reset values")
    parser.add_argument("--interface", default=INTERFACE, help="interface specification with the step table")
    arguments = parser.parse_args()

    codewords()
    encoder()
    samples()
    prbs_sequences()
    tap_index()
    reset_config(arguments.package)
    interface_step_table(arguments.interface)
    for message in failures:
        print("FAIL", message)
    print("model self-test: %d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
