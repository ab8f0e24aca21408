#!/usr/bin/env python3
"""Summed static drop of each partition copy and the top, per rail, against the shared limit."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text()
    if not text.strip():
        raise InputError(f"{path}: empty")
    return text


# Partition abstract

def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not macro or not size:
        raise InputError(f"{path}: no MACRO with a SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

    supplies = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise InputError(f"{path}: pin {name}: cannot read '{line.strip()}'")
                x0, y0, x1, y1 = (float(value) for value in words[1:])
                shapes.append((layer, min(x0, x1) + offset[0], min(y0, y1) + offset[1],
                               max(x0, x1) + offset[0], max(y0, y1) + offset[1]))
            elif words[0] in ("POLYGON", "VIA"):
                raise InputError(f"{path}: pin {name}: {words[0]} shapes are not handled")
        if not shapes:
            raise InputError(f"{path}: supply pin {name} has no shapes")
        supplies[name] = {"ground": use.group(1) == "GROUND", "shapes": shapes}
    if not supplies:
        raise InputError(f"{path}: no supply pins")
    return macro.group(1), float(size.group(1)), float(size.group(2)), supplies


# Placement of the copies in the top

def read_def_placements(path, master):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    units = None
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and f" {master} " in line:
                match = component.match(line)
                if match and match.group(2) == master:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
                elif not match and re.match(rf"^\s*-\s+\S+\s+{re.escape(master)}\s", line):
                    raise InputError(f"{path}: cannot read the placement in '{line.strip()}'")
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not places:
        raise InputError(f"{path}: no placed instance of {master}")
    return {name: (x / units, y / units, orient) for name, (x, y, orient) in places.items()}


def to_top(point, place, width, height):
    px, py = point
    x, y, orient = place
    moved = {
        "N": (px, py), "S": (width - px, height - py),
        "FN": (width - px, py), "FS": (px, height - py),
        "E": (py, width - px), "W": (height - py, px),
        "FE": (py, px), "FW": (height - py, width - px),
    }
    if orient not in moved:
        raise InputError(f"unknown orientation {orient}")
    dx, dy = moved[orient]
    return x + dx, y + dy


def place_rect(rect, place, width, height):
    layer, x0, y0, x1, y1 = rect
    ax, ay = to_top((x0, y0), place, width, height)
    bx, by = to_top((x1, y1), place, width, height)
    return layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# Sign-off drop runs

def read_run(folder, rail):
    folder = Path(folder)
    script = read_text(folder / f"{rail}.tcl")
    net = re.search(r'^set ::so::net "([^"]*)"', script, re.M)
    volts = re.search(r'^set ::so::volts "([^"]*)"', script, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", script, re.M)
    if not net or not volts or not watts:
        raise InputError(f"{folder / (rail + '.tcl')}: no net, supply voltage or instance power")
    if net.group(1) != rail:
        raise InputError(f"{folder / (rail + '.tcl')}: analyses net {net.group(1)}, not {rail}")

    log = read_text(folder / f"{rail}.log")
    if "SCRIPT FINISHED" not in log or re.search(r"^Error", log, re.M):
        raise InputError(f"{folder / (rail + '.log')}: the analysis did not finish")
    report = {}
    for key in ("Net", "Total power", "Supply voltage", "Worstcase voltage"):
        match = re.search(rf"^{key}\s*:\s*(\S+)", log, re.M)
        if not match:
            raise InputError(f"{folder / (rail + '.log')}: no '{key}' in the IR report")
        report[key] = match.group(1)
    if report["Net"] != rail:
        raise InputError(f"{folder / (rail + '.log')}: reports net {report['Net']}, not {rail}")
    return {"nominal": float(volts.group(1)), "watts": watts.group(1), "power": report["Total power"],
            "supply": report["Supply voltage"], "worst": report["Worstcase voltage"],
            "voltages": folder / f"{rail}.voltage.csv"}


def instance_watts(run, name):
    match = re.search(rf'"{re.escape(name)}" "([^"]*)"', run["watts"])
    if not match:
        raise InputError(f"no power given to {name} in the top's analysis")
    return float(match.group(1))


def voltage_rows(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as handle:
        header = handle.readline()
        if not header:
            raise InputError(f"{path}: empty")
        if header.rstrip("\n").split(",") != VOLTAGE_HEADER:
            raise InputError(f"{path}: unexpected header '{header.strip()}'")
        count = 0
        for number, line in enumerate(handle, start=2):
            # A file cut short ends without its newline, and its last number may still parse.
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: last line is cut short")
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError(f"{path}:{number}: not a number in '{line.strip()}'")
            count += 1
            yield fields[0], fields[1], fields[2], x, y, volts
    if count == 0:
        raise InputError(f"{path}: no voltages")


def same_as_printed(value, printed):
    # The log prints three significant digits, so allow half of the last one.
    mantissa, _, exponent = printed.lower().partition("e")
    digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
    step = 10.0 ** (int(exponent or 0) - digits)
    return abs(value - float(printed)) <= 0.5 * step + 1e-12


def drop_of(volts, nominal, ground):
    return volts if ground else nominal - volts


def read_limit(path):
    text = read_text(path)
    try:
        limits = tomllib.loads(text).get("limits", {})
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    if "ir_drop_pct" not in limits:
        raise InputError(f"{path}: no [limits] ir_drop_pct")
    return float(limits["ir_drop_pct"])


# Sum and table

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-run", required=True, help="the partition's sign-off output folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off output folder")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--rails", default="VDD,VSS", help="supply pins that must be analysed, comma-separated")
    parser.add_argument("--instances", default="", help="copies that must be present, comma-separated")
    args = parser.parse_args()

    try:
        master, width, height, supplies = read_lef(args.lef)
        places = read_def_placements(args.def_file, master)
        for name in filter(None, args.instances.split(",")):
            if name not in places:
                raise InputError(f"{args.def_file}: no placed instance {name} of {master}")
        rails = [rail for rail in args.rails.split(",") if rail]
        if not rails:
            raise InputError("no rail to judge")
        for rail in rails:
            if rail not in supplies:
                raise InputError(f"{args.lef}: {master} has no supply pin {rail}")
        limit_pct = read_limit(args.partition_limits) + read_limit(args.top_limits)

        results = []
        for rail in rails:
            ground = supplies[rail]["ground"]
            partition = read_run(Path(args.partition_run) / "ir", rail)
            top = read_run(Path(args.top_run) / "ir", rail)
            nominal = top["nominal"]
            if not math.isclose(partition["nominal"], nominal):
                raise InputError(f"{rail}: partition supply {partition['nominal']} V, top {nominal} V")
            for run in (partition, top):
                if not same_as_printed(0.0 if ground else nominal, run["supply"]):
                    raise InputError(f"{rail}: the scripts give {nominal} V, a log {run['supply']} V")

            # A copy that draws less in the top than in its own run would make the top's share too small.
            for name in places:
                drawn = instance_watts(top, name)
                if drawn < float(partition["power"]) and not same_as_printed(drawn, partition["power"]):
                    raise InputError(f"{rail}: the top draws {drawn} W in {name}, "
                                     f"the partition's own run {partition['power']} W")

            # Partition's own worst, at any pin inside its outline
            worst = None
            for instance, _, _, x, y, volts in voltage_rows(partition["voltages"]):
                if not (-1e-6 <= x <= width + 1e-6 and -1e-6 <= y <= height + 1e-6):
                    raise InputError(f"{partition['voltages']}: {instance} at {x}, {y} lies outside {master}")
                worst = volts if worst is None else (max(worst, volts) if ground else min(worst, volts))
            if not same_as_printed(worst, partition["worst"]):
                raise InputError(f"{partition['voltages']}: worst {worst} V, but the log reports {partition['worst']} V")
            partition_drop = drop_of(worst, nominal, ground)

            # Top's voltages on the partition pins of this rail, per copy
            # The top's file lists a block once per supply terminal, at the node where the block's
            # current is drawn. That node lies on a pin shape, but the file gives M1 as its layer,
            # so points are matched by place alone.
            pins = {name: [place_rect(shape, place, width, height) for shape in supplies[rail]["shapes"]]
                    for name, place in places.items()}
            outlines = {name: place_rect(("", 0.0, 0.0, width, height), place, width, height)[1:]
                        for name, place in places.items()}
            at_pins = {name: [] for name in places}
            top_all = None
            for instance, terminal, _, x, y, volts in voltage_rows(top["voltages"]):
                top_all = volts if top_all is None else (max(top_all, volts) if ground else min(top_all, volts))
                for name, (x0, y0, x1, y1) in outlines.items():
                    if instance == name:
                        if terminal != rail or not any(shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                                                       for shape in pins[name]):
                            raise InputError(f"{top['voltages']}: {name} {terminal} at {x}, {y} is not on a {rail} pin")
                        at_pins[name].append((volts, x, y))
                    elif x0 < x < x1 and y0 < y < y1:
                        raise InputError(f"{top['voltages']}: {instance} at {x}, {y} lies inside {name}")
            if not same_as_printed(top_all, top["worst"]):
                raise InputError(f"{top['voltages']}: worst {top_all} V, but the log reports {top['worst']} V")

            limit = limit_pct / 100.0 * nominal
            for name in sorted(places):
                points = at_pins[name]
                if not points:
                    raise InputError(f"{top['voltages']}: no point of {name} on its {rail} pins")
                volts, x, y = (max if ground else min)(points)
                top_drop = drop_of(volts, nominal, ground)
                results.append((rail, name, partition_drop, top_drop, limit, len(points), x, y))
    except (InputError, ValueError) as error:
        print(f"summed_drop: {error}", file=sys.stderr)
        return 2

    print(f"limit {limit_pct:g}% of {nominal:g} V, drops in mV, top drop at the copy's own supply terminal")
    print(f"{'rail':4}  {'instance':9}  {'partition':>9}  {'top':>7}  {'sum':>7}  {'limit':>7}  {'margin':>7}"
          f"  {'points':>6}  worst top point (um)")
    over = 0
    for rail, name, partition_drop, top_drop, limit, count, x, y in results:
        total = partition_drop + top_drop
        margin = limit - total
        over += margin < 0
        print(f"{rail:4}  {name:9}  {1e3 * partition_drop:9.3f}  {1e3 * top_drop:7.3f}  {1e3 * total:7.3f}"
              f"  {1e3 * limit:7.3f}  {1e3 * margin:7.3f}  {count:6d}  {x:.3f}, {y:.3f}"
              f"{'  OVER' if margin < 0 else ''}")
    if over:
        print(f"summed_drop: {over} of {len(results)} sums over the limit", file=sys.stderr)
        return 1
    print(f"summed_drop: all {len(results)} sums within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
