#!/usr/bin/env python3
"""Checks that the hand-off constraints read with the handed views alone, and
compares their boundary slack with the flat timing."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from flat_report import EXPECTED_BOUNDARY, ReportError, read_session  # noqa: E402
from grade_budgets import BudgetError, Grades  # noqa: E402

DELAY = re.compile(r"^set_(input|output)_delay\b")
MESSAGE = re.compile(r"\[(WARNING|ERROR) [A-Z]+-\d+\]|^Error:")


class CheckError(Exception):
    pass


def read_check(path):
    """{'worst': float, 'boundary': {(instance, direction, interface): slack},
    'share': {instance: slack}, 'port': {(direction, interface): slack}}"""
    if not path.is_file():
        raise CheckError(f"{path}: missing, so the session did not finish")
    found = {"boundary": {}, "share": {}, "port": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        slack = None if words[-1] == "none" else words[-1]
        try:
            if words[0] == "session" and len(words) == 4:
                found["session"] = words[1:]
            elif words[0] == "worst" and len(words) == 2:
                found["worst"] = float(slack)
            elif words[0] == "boundary" and len(words) == 5:
                found["boundary"][tuple(words[1:4])] = None if slack is None else float(slack)
            elif words[0] == "share" and len(words) == 3:
                found["share"][words[1]] = None if slack is None else float(slack)
            elif words[0] == "port" and len(words) == 5:
                found["port"][tuple(words[2:4])] = None if slack is None else float(slack)
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except (TypeError, ValueError):
            raise CheckError(f"{path}:{number}: cannot parse '{line}'") from None
    if not ended or "worst" not in found:
        raise CheckError(f"{path}: no end line, so the session stopped early")
    return found


def sdc_messages(log):
    """Warnings and errors that the tool gave while it read the SDC."""
    if not log.is_file():
        return [f"{log}: missing"]
    inside = False
    found = []
    read = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("check: reading "):
            inside = True
        elif line.startswith("check: SDC read"):
            inside, read = False, True
        elif line.startswith("check: read_sdc failed"):
            found.append(line)
        elif inside and MESSAGE.search(line):
            found.append(line.strip())
    if not read and not found:
        found.append(f"{log}: the session never finished reading the SDC")
    return found


def port_delays(path):
    """The set_input_delay and set_output_delay lines of a written SDC, one per port and side."""
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    return {line.strip() for line in path.read_text().splitlines() if DELAY.match(line)}


def port_of(line):
    match = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
    return match.group(1) if match else line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="the check sessions' folder")
    parser.add_argument("--project", type=Path, required=True,
                        help="folder of the project's port delays, effective_LEVEL_MODE.sdc")
    parser.add_argument("--flat", type=Path, required=True, help="the flat timing folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names, such as func_SS")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--grade", default="", help="speed grade; by default SPEED_GRADE, else the table's default")
    args = parser.parse_args()

    try:
        grades = Grades()
        share = grades.figures(grades.grade(args.grade))["reset_share"]
    except (BudgetError, KeyError, OSError) as error:
        print(f"handoff sdc check: the grade's reset share: {error}", file=sys.stderr)
        return 1

    faults = []
    rows = []
    partition = []
    shares = []
    for level in args.levels:
        for name in args.sessions:
            mode, corner = name.split("_")
            stem = args.dir / f"{level}_{name}"
            messages = sdc_messages(stem.with_suffix(".log"))
            faults += [f"{level} {name}: {message}" for message in messages]
            if messages:
                continue
            try:
                handed = read_check(stem.with_suffix(".check"))
                if handed.get("session") != [level, mode, corner]:
                    raise CheckError(f"{stem}.check holds {handed.get('session')}")
                project = port_delays(args.project / f"effective_{level}_{mode}.sdc")
                written = port_delays(stem.with_suffix(".sdc"))
                missing = sorted(project - written)
                extra = sorted(written - project)
                if missing:
                    faults.append(f"{level} {name}: {len(missing)} port delays of the project's SDC are not in the "
                                  f"handed one, such as {', '.join(port_of(line) for line in missing[:3])}")
                if extra:
                    faults.append(f"{level} {name}: {len(extra)} port delays of the handed SDC differ from the "
                                  f"project's, such as {', '.join(port_of(line) for line in extra[:3])}")
                if level == "lane_group":
                    alone = read_session(args.flat / f"alone_{name}.timing", args.instances, alone=True)
                    partition.append((name, alone["worst"], handed["worst"], handed["port"]))
                    continue
                flat = read_session(args.flat / f"{name}.timing", args.instances, alone=False)
            except (CheckError, ReportError, OSError) as error:
                faults.append(f"{level} {name}: {error}")
                continue
            for instance in args.instances:
                for direction, interface in EXPECTED_BOUNDARY:
                    reference = flat["boundary"][(instance, direction, interface)]["slack"]
                    slack = handed["boundary"].get((instance, direction, interface))
                    if reference is not None and slack is None:
                        faults.append(f"{level} {name}: {instance} {interface} is timed flat but not with the handed SDC")
                    rows.append((name, instance, direction, interface, reference, slack))
                if instance in handed["share"]:
                    shares.append((name, instance, handed["share"][instance]))

    def cell(value):
        return f"{value:9.2f}" if value is not None else f"{'untimed':>9}"

    def difference(flat, handed):
        return f"{handed - flat:+9.2f}" if None not in (flat, handed) else f"{'-':>9}"

    lines = [
        "Hand-off constraints read with the handed views alone, against the flat timing (ps)",
        "",
        "The top is timed from its handed netlist and parasitics with the partition's handed",
        "models, the partition from its own. Flat figures are those of the flat report's sessions.",
        f"At a copy's link_rst_n pin the handed session ends the top's {share} ps share of the link",
        "reset, while flat timing runs on through the pin to the partition's synchronizer.",
        "",
        "Boundary slack per copy and interface",
        f"{'session':<9} {'instance':<9} {'dir':<3} {'interface':<13} {'flat':>9} {'handed':>9} {'handed-flat':>11}",
    ]
    for name, instance, direction, interface, reference, slack in rows:
        lines.append(f"{name:<9} {instance:<9} {direction:<3} {interface:<13} {cell(reference)} {cell(slack)}"
                     f"  {difference(reference, slack)}")

    lines += ["", "Range of handed-flat over the four copies, per interface",
              f"{'interface':<13}" + "".join(f" {name:>17}" for name in args.sessions)]
    for direction, interface in EXPECTED_BOUNDARY:
        text = f"{interface:<13}"
        for name in args.sessions:
            values = [slack - reference for session, _, _, group, reference, slack in rows
                      if session == name and group == interface and None not in (reference, slack)]
            text += f" {min(values):+8.2f}/{max(values):+8.2f}" if values else f" {'untimed':>17}"
        lines.append(text)

    if shares:
        lines += ["", f"Top's share of the link reset, {share} ps from the port to each copy's pin (setup slack)"]
        for name, instance, slack in shares:
            lines.append(f"{name:<9} {instance:<9} {cell(slack)}")

    if partition:
        lines += ["", "The partition alone: worst slack with the project's SDC (flat report, alone) and with the handed SDC",
                  f"{'session':<9} {'project':>9} {'handed':>9} {'handed-project':>14}  worst per interface, handed"]
        for name, reference, worst, ports in partition:
            interfaces = ", ".join(f"{interface} {cell(slack).strip()}" for (_, interface), slack in ports.items())
            lines.append(f"{name:<9} {cell(reference)} {cell(worst)} {difference(reference, worst):>14}  {interfaces}")

    lines += ["", f"faults: {len(faults)}"] + [f"  {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    if args.table:
        args.table.write_text(text)
    print(text, end="")
    if faults:
        print(f"handoff sdc check: {len(faults)} faults", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
