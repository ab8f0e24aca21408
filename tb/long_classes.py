#!/usr/bin/env python3
"""Moves generated classes whose source exceeds a size to the unoptimised list."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("classes", type=pathlib.Path, help="the generated *_classes.mk")
    parser.add_argument("--megabytes", type=float, default=8.0)
    args = parser.parse_args()

    text = args.classes.read_text()
    block = re.search(r"^VM_CLASSES_FAST \+= \\\n((?:  \S+ \\\n)*)", text, re.M)
    if not block:
        sys.exit(f"{args.classes}: no VM_CLASSES_FAST list")
    kept, moved = [], []
    for name in re.findall(r"  (\S+) \\", block.group(1)):
        source = args.classes.parent / f"{name}.cpp"
        if not source.exists():
            sys.exit(f"{args.classes}: class {name} has no {source.name}")
        size = source.stat().st_size / 1e6
        (moved if size > args.megabytes else kept).append(name)
    if not moved:
        return
    fast = "VM_CLASSES_FAST += \\\n" + "".join(f"  {name} \\\n" for name in kept)
    text = text[:block.start()] + fast + text[block.end():]
    text += "\n# moved by long_classes.py: compiled without optimisation\n"
    text += "".join(f"VM_CLASSES_SLOW += {name}\n" for name in moved)
    args.classes.write_text(text)
    for name in moved:
        size = (args.classes.parent / f"{name}.cpp").stat().st_size / 1e6
        print(f"long_classes: {name} ({size:.0f} MB) is compiled without optimisation")


if __name__ == "__main__":
    main()
