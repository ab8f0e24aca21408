#!/usr/bin/env python3
"""Copy a block's timing view with the capacitance of one clock pin replaced."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: clock_pin_view.py SOURCE.lib OUTPUT.lib PIN CAPACITANCE")
    source, output, pin, capacitance = sys.argv[1:]
    text = open(source).read()

    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"clock_pin_view.py: no pin {pin} in {source}")
    end = text.find("timing()", start)
    if end < 0:
        end = text.find("}", start)
    header = text[start:end]
    if "clock : true" not in header:
        sys.exit(f"clock_pin_view.py: {pin} is not a clock pin in {source}")

    value = float(capacitance)
    header, count = re.subn(r"(\b(?:rise_|fall_)?capacitance) : [0-9.eE+-]+;", rf"\1 : {value:.4f};", header)
    header = re.sub(r"((?:rise|fall)_capacitance_range) \([^)]*\);", rf"\1 ({value:.4f}, {value:.4f});", header)
    if count != 3:
        sys.exit(f"clock_pin_view.py: expected three capacitances on {pin}, found {count}")

    with open(output, "w") as handle:
        handle.write(text[:start] + header + text[end:])


if __name__ == "__main__":
    main()
