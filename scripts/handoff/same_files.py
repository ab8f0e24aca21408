#!/usr/bin/env python3
"""Checks that two hand-off manifests list the same files of one level with the same checksums"""

import argparse
import re
import sys


def read_sums(path, prefix, kinds):
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not match:
                raise ValueError(f"{path}:{number}: not a checksum line: {line.strip()}")
            digest, name = match.groups()
            if name.startswith(prefix) and name.endswith(tuple(kinds)):
                sums[name] = digest
    if not sums:
        raise ValueError(f"{path} lists no file under {prefix} of the kinds {' '.join(kinds)}")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--kinds", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        reference = read_sums(arguments.reference, arguments.prefix, arguments.kinds)
        other = read_sums(arguments.other, arguments.prefix, arguments.kinds)
    except (OSError, ValueError) as error:
        print(f"same files: {error}", file=sys.stderr)
        return 2
    faults = 0
    for name in sorted(set(reference) | set(other)):
        if name not in other or name not in reference:
            print(f"FAIL {name}: only in {arguments.reference if name in reference else arguments.other}")
            faults += 1
        elif reference[name] != other[name]:
            print(f"FAIL {name}: {reference[name][:16]} against {other[name][:16]}")
            faults += 1
        else:
            print(f"same {name}: {reference[name][:16]}")
    if faults:
        print(f"same files: {faults} of {len(set(reference) | set(other))} files differ")
        return 1
    print(f"same files: all {len(reference)} files under {arguments.prefix} are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
