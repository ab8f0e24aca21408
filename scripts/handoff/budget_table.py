#!/usr/bin/env python3
"""Table of the partition's port budgets, first set against revised set."""

import argparse
import csv
import os
import re
import sys
import tomllib

from grade_budgets import SOURCE, BudgetError, Grades, resolve

# A port list as the constraints write it: [get_ports {a[*] b}], [get_ports a] or $name
PORTS = r"\[get_ports \{[^}]*\}\]|\[get_ports [^]\s]+\]|\$\w+"


def port_names(text, variables):
    text = text.strip()
    if text.startswith("$"):
        return variables.get(text[1:], text)
    match = re.fullmatch(r"\[get_ports\s+\{?(.*?)\}?\]", text)
    if not match:
        return text
    return " ".join(match.group(1).split())


def read_sdc(path, grade):
    """Port delays and bounds of the SDC's unconditional lines, by mode key.
    An SDC that sources the grades' table takes it from its own set's folder."""
    variables = {}
    period = None
    budgets = {}
    with open(path) as sdc:
        lines = sdc.read().splitlines()
    if any(SOURCE.match(line) for line in lines):
        grades = Grades(os.path.join(os.path.dirname(path), "budgets.tcl"))
        lines, _ = resolve(lines, grades.figures(grade), path)
    for line in lines:
        if not line.lstrip().startswith("#") and ("grade_budget" in line or "budgets.tcl" in line):
            raise BudgetError(f"{path}: a figure of the grade is left in '{line.strip()}'")

    for line in lines:
        # Lines inside a conditional block apply only in the flow
        if not line.strip() or line.lstrip().startswith("#") or line[0].isspace():
            continue
        line = line.strip()
        match = re.match(r"set (\w+) (\[get_ports .*\])$", line)
        if match:
            variables[match.group(1)] = port_names(match.group(2), variables)
            continue
        match = re.match(r"create_clock .*-period (\S+)", line)
        if match and period is None:
            period = float(match.group(1))
            continue
        match = re.match(rf"(set_input_delay|set_output_delay) (.*?) ({PORTS})( -add_delay)?$", line)
        if match:
            command, options, target = match.group(1), match.group(2).split(), match.group(3)
            direction = "in" if command == "set_input_delay" else "out"
            reference = "clock edge"
            if "{*}$outside" in options:
                reference = "mean arrival"
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            value = None
            skip = False
            for token in options:
                if skip:
                    skip = False
                    continue
                if token == "-clock":
                    skip = True
                    continue
                if re.fullmatch(r"-?[0-9.]+", token):
                    value = float(token)
            if value is None:
                raise BudgetError(f"{path}: no delay in '{line}'")
            key = (direction, port_names(target, variables))
            entry = budgets.setdefault(key, {"reference": reference})
            for side in sides:
                entry[side] = value
            continue
        match = re.match(rf"set_max_delay .*-from ({PORTS}) (\S+)$", line)
        if match:
            key = ("bound", port_names(match.group(1), variables))
            budgets[key] = {"reference": "port, no latency", "max": float(match.group(2))}
    return period, budgets


def read_limits(path):
    with open(path, "rb") as config:
        entries = tomllib.load(config).get("timing", {}).get("port", [])
    limits = {}
    for entry in entries:
        modes = ",".join(entry.get("modes", ["all"]))
        for side in ("input_ns", "output_ns"):
            if side in entry:
                limits[(entry["name"], modes, side)] = entry[side]
    return limits


def reference(row):
    if row["first_reference"] in ("-", row["revised_reference"]):
        return row["revised_reference"]
    return f"{row['first_reference']}, then {row['revised_reference']}"


def number(value):
    if value is None:
        return "-"
    return f"{value:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", nargs=3, metavar=("FUNC_SDC", "SHIFT_SDC", "TOML"), required=True)
    parser.add_argument("--revised", nargs=3, metavar=("FUNC_SDC", "SHIFT_SDC", "TOML"), required=True)
    parser.add_argument("--first-label", required=True)
    parser.add_argument("--revised-label", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--grade", default="", help="speed grade; by default SPEED_GRADE, else the table's default")
    args = parser.parse_args()

    rows = []
    try:
        sets = [(read_sdc(args.first[index], args.grade), read_sdc(args.revised[index], args.grade)) for index in (0, 1)]
    except (BudgetError, OSError, ValueError) as error:
        print(f"budget table: {error}", file=sys.stderr)
        return 1
    for mode, ((first_period, first), (revised_period, revised)) in zip(("func", "shift"), sets):
        for key in list(first) + [key for key in revised if key not in first]:
            old, new = first.get(key, {}), revised.get(key, {})
            changed = any(old.get(side) != new.get(side) for side in ("max", "min")) or \
                old.get("reference") != new.get("reference")
            rows.append({
                "mode": mode, "period": number(revised_period), "dir": key[0], "ports": key[1],
                "first_max": number(old.get("max")), "first_min": number(old.get("min")),
                "first_reference": old.get("reference", "-"),
                "revised_max": number(new.get("max")), "revised_min": number(new.get("min")),
                "revised_reference": new.get("reference", "-"),
                "changed": "yes" if changed else "",
            })

    with open(args.csv, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    lines = [
        "Partition port budgets of lane_group, first set against revised set",
        "",
        f"first:   {args.first_label}",
        f"revised: {args.revised_label}",
        "",
        "Delays in ps outside the partition pin, from the SDC of each mode. An input",
        "delay is the time the top takes before the pin, an output delay the time it",
        "takes after it. \"mean arrival\" delays count from the mean clock arrival at",
        "the partition's registers. A bound is a set_max_delay from the port that",
        "ignores clock latency.",
        "",
    ]
    width = max(len(row["ports"]) for row in rows)
    header = f"{'mode':<6}{'dir':<6}{'ports':<{width + 2}}{'first':>7}{'':>7}{'revised':>9}{'':>7}  {'reference':<30}changed"
    lines.append(header)
    lines.append(f"{'':<6}{'':<6}{'':<{width + 2}}{'max':>7}{'min':>7}{'max':>9}{'min':>7}")
    for row in rows:
        lines.append(f"{row['mode']:<6}{row['dir']:<6}{row['ports']:<{width + 2}}{row['first_max']:>7}{row['first_min']:>7}"
                     f"{row['revised_max']:>9}{row['revised_min']:>7}  {reference(row):<30}{row['changed']}")

    first_limits = read_limits(args.first[2])
    revised_limits = read_limits(args.revised[2])
    lines += [
        "",
        "Port limits that sign-off holds the SDC to (ns, [min, max])",
        "",
        f"{'ports':<10}{'modes':<8}{'side':<8}{'first':>16}{'revised':>16}  changed",
    ]
    for key in list(first_limits) + [key for key in revised_limits if key not in first_limits]:
        old, new = first_limits.get(key), revised_limits.get(key)
        side = "input" if key[2] == "input_ns" else "output"
        lines.append(f"{key[0]:<10}{key[1]:<8}{side:<8}{str(old):>16}{str(new):>16}  {'yes' if old != new else ''}")

    with open(args.text, "w") as text:
        text.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
