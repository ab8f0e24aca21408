#!/usr/bin/env python3
"""Checks that two hand-off manifests list the same files of one level with the same checksums

A SPEF file whose checksum differs is read from both hand-off folders (each
manifest's own folder) and counts as the same when only its *DATE header line
differs: the extraction writes the time at which it ran there, so a sign-off
run again on the same layout gives a new date and the same parasitics.
"""

import argparse
import os
import re
import sys

SPEF_DATE = b"*DATE"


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


def spef_differences(first, second):
    """Lines in which two SPEF files differ, apart from the *DATE line; None when one is missing"""
    if not (os.path.isfile(first) and os.path.isfile(second)):
        return None
    differences = []
    with open(first, "rb") as one, open(second, "rb") as other:
        number = 0
        while True:
            number += 1
            line_one, line_other = one.readline(), other.readline()
            if not line_one and not line_other:
                return differences
            if line_one == line_other or (line_one.startswith(SPEF_DATE) and line_other.startswith(SPEF_DATE)):
                continue
            differences.append(number)
            if len(differences) >= 5:
                return differences


def compare(reference, reference_dir, other, other_dir):
    """Each file of either list with its state: same, date (a SPEF with only its date changed) or a fault text"""
    results = []
    for name in sorted(set(reference) | set(other)):
        if name not in other or name not in reference:
            results.append((name, f"only in {reference_dir if name in reference else other_dir}"))
        elif reference[name] == other[name]:
            results.append((name, "same"))
        elif name.endswith(".spef"):
            lines = spef_differences(os.path.join(reference_dir, name), os.path.join(other_dir, name))
            if lines is None:
                results.append((name, "checksums differ, and a copy to compare by line is missing"))
            elif lines:
                results.append((name, f"differs at lines {', '.join(map(str, lines))}"))
            else:
                results.append((name, "date"))
        else:
            results.append((name, f"{reference[name][:16]} against {other[name][:16]}"))
    return results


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
    results = compare(reference, os.path.dirname(arguments.reference) or ".",
                      other, os.path.dirname(arguments.other) or ".")
    faults = 0
    for name, state in results:
        if state == "same":
            print(f"same {name}: {reference[name][:16]}")
        elif state == "date":
            print(f"same {name} but for its *DATE line: {reference[name][:16]} against {other[name][:16]}")
        else:
            print(f"FAIL {name}: {state}")
            faults += 1
    if faults:
        print(f"same files: {faults} of {len(results)} files differ")
        return 1
    print(f"same files: all {len(results)} files under {arguments.prefix} are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
