#!/usr/bin/env python3
"""Tables from the flat timing sessions, with the partition's budgets beside the measured arrivals."""

import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path

# Interfaces that each session must report for every instance
EXPECTED_BOUNDARY = [
    ("in", "afe_in"), ("out", "afe_out"), ("in", "tx_symbol"), ("in", "cfg"), ("in", "coef_index"),
    ("out", "coef_value"), ("out", "rx_data"), ("out", "capture_data"), ("in", "scan_in"),
    ("out", "scan_out"), ("in", "link_rst_n"),
]

# Both modes' constraints cut the link reset's hold paths, so at the hold
# corner it has neither a slack nor an early arrival
UNTIMED = {("hold", "in", "link_rst_n"): "no hold check (false path in both modes)"}

FIELDS = {
    "session": 4, "section": 1, "worst": 1, "path": 4, "registers": 7, "clock": 9,
    "boundary": 12, "internal": 5, "end": 0,
}


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def optional(text, where):
    return None if text == "none" else number(text, where)


def read_session(path, instances, alone):
    """Parse one session's raw file into a dictionary, checking every line and section."""
    if not path.is_file():
        raise ReportError(f"{path}: missing, so the session did not run to its end")
    lines = path.read_text().splitlines()
    session = {"paths": [], "registers": {}, "clock": {}, "boundary": {}, "internal": {}, "sections": []}
    for number_, line in enumerate(lines, 1):
        where = f"{path}:{number_}"
        words = line.split("\t")
        kind, values = words[0], words[1:]
        if kind not in FIELDS:
            raise ReportError(f"{where}: cannot parse '{line}'")
        if len(values) != FIELDS[kind]:
            raise ReportError(f"{where}: {kind} has {len(values)} fields, expected {FIELDS[kind]}")
        if kind == "session":
            session.update(mode=values[0], corner=values[1], check=values[2], top=values[3])
        elif kind == "section":
            session["sections"].append(values[0])
        elif kind == "worst":
            session["worst"] = number(values[0], where)
        elif kind == "path":
            session["paths"].append((number(values[1], where), values[2], values[3]))
        elif kind == "registers":
            total, timed = int(number(values[1], where)), int(number(values[2], where))
            session["registers"][values[0]] = {
                "total": total, "timed": timed, "early": number(values[3], where),
                "late": number(values[4], where), "low": number(values[5], where), "high": number(values[6], where),
            }
        elif kind == "clock":
            session["clock"][values[0]] = {
                "pin_early": number(values[1], where), "pin_late": number(values[2], where),
                "total": int(number(values[3], where)), "timed": int(number(values[4], where)),
                "early": number(values[5], where), "late": number(values[6], where),
                "low": number(values[7], where), "high": number(values[8], where),
            }
        elif kind == "boundary":
            instance, direction, group = values[0], values[1], values[2]
            session["boundary"][(instance, direction, group)] = {
                "pins": int(number(values[3], where)), "timed": int(number(values[4], where)),
                "slack": optional(values[5], where), "arrival": optional(values[6], where),
                "pin": values[7], "required": optional(values[8], where), "required_pin": values[9],
                "start": values[10], "end": values[11],
            }
        elif kind == "internal":
            session["internal"][values[0]] = {
                "slack": number(values[1], where), "failing": int(number(values[2], where)),
                "start": values[3], "end": values[4],
            }
        elif kind == "end":
            session["ended"] = True

    if not session.get("ended"):
        raise ReportError(f"{path}: no end line, so the session stopped early")
    expected = ["worst", "clock", "internal"] if alone else ["worst", "clock", "boundary", "internal"]
    if session["sections"] != expected:
        raise ReportError(f"{path}: sections {session['sections']}, expected {expected}")
    if "worst" not in session or not session["paths"]:
        raise ReportError(f"{path}: no worst slack or no worst path")
    for level in ["all", "top"]:
        if level not in session["registers"]:
            raise ReportError(f"{path}: no register arrivals for {level}")
    for level, figures in list(session["registers"].items()) + list(session["clock"].items()):
        if figures["timed"] != figures["total"] or figures["total"] == 0:
            raise ReportError(f"{path}: {figures['total'] - figures['timed']} of {figures['total']} "
                              f"registers of {level} have no clock arrival")
    for instance in ([] if alone else instances):
        if instance not in session["clock"]:
            raise ReportError(f"{path}: no clock arrivals for {instance}")
        for direction, group in EXPECTED_BOUNDARY:
            entry = session["boundary"].get((instance, direction, group))
            if entry is None:
                raise ReportError(f"{path}: no {direction} {group} boundary line for {instance}")
            if (session["check"], direction, group) in UNTIMED:
                continue
            if entry["timed"] == 0:
                raise ReportError(f"{path}: {instance} {direction} {group}: no pin has an arrival")
            if None in (entry["slack"], entry["arrival"], entry["required"]):
                raise ReportError(f"{path}: {instance} {direction} {group} has no slack, arrival or required time")
    for label in ([session["top"]] if alone else instances):
        if label not in session["internal"]:
            raise ReportError(f"{path}: no internal paths for {label}")
    return session


def load_budgets(config_path):
    """The partition's [[timing.port]] and [[timing.clock]] entries, following its include."""
    config = tomllib.loads(config_path.read_text())
    ports = config.get("timing", {}).get("port", [])
    clocks = config.get("timing", {}).get("clock", [])
    if "include" in config:
        included = tomllib.loads(Path(config["include"]).read_text())
        ports = ports + included.get("timing", {}).get("port", [])
        clocks = clocks + included.get("timing", {}).get("clock", [])
    if not ports or not clocks:
        raise ReportError(f"{config_path}: no [[timing.port]] or [[timing.clock]] entries")
    return ports, clocks


def first_match(entries, name, mode, what):
    for entry in entries:
        if fnmatch.fnmatchcase(name, entry["name"]) and mode in entry.get("modes", [mode]):
            return entry
    raise ReportError(f"no {what} entry for {name} in mode {mode}")


def port_name(pin):
    return pin.split("/")[-1].split("[")[0]


def budget_limit(ports, clocks, port, direction, mode, check):
    """The bound on the measured arrival that the partition's own check assumed, in ps.

    Inputs arrive at most input_ns[1] and at least input_ns[0] after the
    reference. An output must leave period - setup uncertainty - output_ns[1]
    for the top, and may change no earlier than hold uncertainty - output_ns[0].
    """
    entry = first_match(ports, port, mode, "[[timing.port]]")
    clock = first_match(clocks, "link_clk", mode, "[[timing.clock]]")
    period = clock["period_ns"] * 1000
    hold_uncertainty, setup_uncertainty = (value * 1000 for value in clock["uncertainty_ns"])
    key = "input_ns" if direction == "in" else "output_ns"
    if key not in entry:
        raise ReportError(f"[[timing.port]] {entry['name']} gives no {key} for {port}")
    low, high = (value * 1000 for value in entry[key])
    if direction == "in":
        return high if check == "setup" else low
    return period - setup_uncertainty - high if check == "setup" else hold_uncertainty - low


# Counted from the top's port, without a clock: the link reset's bound
# ignores clock latency at both levels
FROM_PORT = {"link_rst_n"}


def references(clock, group, check):
    """The times from which the partition's budget counts at its pins, flat (ps).

    A budget counts from the mean clock arrival at the partition's registers.
    An arrival is taken from that mean on its own side (late for setup, early
    for hold), so that the variation of both trees up to the registers drops
    out, as it does where both levels launch and capture in their own checks. A
    required time is taken from the mean on the capture side. The early and late
    spread of the clock between the two levels' registers is then in neither
    margin, but in the slack, and the reports show it as the clock term.
    """
    if group in FROM_PORT:
        return 0.0, 0.0
    if check == "setup":
        return clock["late"], clock["early"]
    return clock["early"], clock["late"]


def boundary_rows(session, instances, ports, clocks):
    """One row per instance and interface: the arrival and required time at the
    partition pins against the budget, each with its margin.

    The arrival margin is the driving level's and the required margin the
    receiving level's. The slack is their sum and the clock term.
    """
    rows = []
    check, mode = session["check"], session["mode"]
    for instance in instances:
        clock = session["clock"][instance]
        for direction, group in EXPECTED_BOUNDARY:
            entry = session["boundary"][(instance, direction, group)]
            row = {"instance": instance, "direction": direction, "group": group, "entry": entry}
            if entry["arrival"] is not None:
                arrival_origin, required_origin = references(clock, group, check)
                limit = budget_limit(ports, clocks, port_name(entry["pin"]), direction, mode, check)
                arrival = entry["arrival"] - arrival_origin
                required = entry["required"] - required_origin
                row.update(limit=limit, arrival=arrival, required=required)
                if check == "setup":
                    row.update(arrival_margin=limit - arrival, required_margin=required - limit)
                else:
                    row.update(arrival_margin=arrival - limit, required_margin=limit - required)
                row["clock_term"] = entry["slack"] - row["arrival_margin"] - row["required_margin"]
            rows.append(row)
    return rows


def misses(flat, instances, ports, clocks):
    """Every copy and interface whose arrival or required time misses its budget."""
    found = []
    for name, session in flat.items():
        for row in boundary_rows(session, instances, ports, clocks):
            if "limit" not in row:
                continue
            for side in ("arrival", "required"):
                if row[f"{side}_margin"] < 0:
                    found.append(f"{name} {row['instance']} {row['group']} {side} {row[f'{side}_margin']:.1f} ps")
    return found


def cell(value, width=8):
    return f"{value:{width}.1f}" if value is not None else f"{'-':>{width}}"


def session_table(name, session, alone, instances, ports, clocks):
    check = session["check"]
    out = [f"Flat timing, {session['mode']} mode, {session['corner']} corner, {check}", ""]
    out.append(f"Worst {check} slack: {session['worst']:.2f} ps")
    out.append("")
    out.append(f"{'slack':>9}  startpoint -> endpoint")
    for slack, start, end in session["paths"]:
        out.append(f"{slack:9.2f}  {start} -> {end}")
    out.append("")

    registers = session["registers"]
    out.append("Link clock arrival (ps): at the partition's clock pin and mean over its registers,")
    out.append("midway between early and late unless marked; spread is the registers' range")
    out.append(f"{'level':<10} {'registers':>9} {'at pin':>8} {'early':>8} {'late':>8} {'mean':>8} "
               f"{'insertion':>9} {'spread':>8}")
    levels = [("all", registers["all"], None)] if alone else [("top", registers["top"], None), ("all", registers["all"], None)]
    for instance in ([] if alone else instances):
        clock = session["clock"][instance]
        levels.append((instance, clock, (clock["pin_early"] + clock["pin_late"]) / 2))
    for level, figures, at_pin in levels:
        middle = (figures["early"] + figures["late"]) / 2
        out.append(f"{level:<10} {figures['total']:9d} {cell(at_pin)} {figures['early']:8.1f} {figures['late']:8.1f} "
                   f"{middle:8.1f} {cell(None if at_pin is None else middle - at_pin, 9)} "
                   f"{figures['high'] - figures['low']:8.1f}")
    out.append("")

    if not alone:
        side = "late" if check == "setup" else "early"
        out.append(f"Boundary paths at the partition pins ({side} arrivals, ps)")
        out.append("  arrival: after the partition's mean register clock on the same side; required: after it on the")
        out.append("  capture side; the link reset counts from the top's port. Margins below 0 miss the budget, and")
        out.append("  the clock term is the slack less both margins")
        out.append(f"{'instance':<9} {'dir':<3} {'interface':<13} {'pins':>7} {'slack':>8} "
                   f"{'budget':>7} {'arrival':>8} {'margin':>7} {'required':>8} {'margin':>7} {'clock':>7}  worst arrival pin")
        for row in boundary_rows(session, instances, ports, clocks):
            entry = row["entry"]
            note = UNTIMED.get((check, row["direction"], row["group"]), "") if entry["arrival"] is None else entry["pin"]
            late = [side for side in ("arrival", "required") if row.get(f"{side}_margin", 0) < 0]
            flag = f"  MISS ({', '.join(late)})" if late else ""
            out.append(f"{row['instance']:<9} {row['direction']:<3} {row['group']:<13} "
                       f"{entry['timed']:3d}/{entry['pins']:<3d} {cell(entry['slack'])} "
                       f"{cell(row.get('limit'), 7)} {cell(row.get('arrival'))} {cell(row.get('arrival_margin'), 7)} "
                       f"{cell(row.get('required'))} {cell(row.get('required_margin'), 7)} {cell(row.get('clock_term'), 7)}  {note}{flag}")
        out.append("")

    out.append("Paths inside a partition")
    out.append(f"{'instance':<10} {'slack':>8} {'failing':>7}  startpoint -> endpoint")
    for label, entry in session["internal"].items():
        out.append(f"{label:<10} {entry['slack']:8.2f} {entry['failing']:7d}  {entry['start']} -> {entry['end']}")
    return "\n".join(out) + "\n"


def summary(flat, alone, instances, ports, clocks):
    out = ["Flat timing of the canceller with its partitions", ""]
    out.append(f"{'session':<12} {'check':<6} {'worst':>9} {'alone':>9}  worst path")
    for name, session in flat.items():
        slack, start, end = session["paths"][0]
        out.append(f"{name:<12} {session['check']:<6} {session['worst']:9.2f} {alone[name]['worst']:9.2f}  {start} -> {end}")
    out.append("")

    out.append("Boundary slack per copy and interface, with the margins of the arrival (driving level)")
    out.append("and of the required time (receiving level) against the revised budgets (ps; below 0 misses)")
    names = list(flat)
    out.append(f"{'instance':<9} {'dir':<3} {'interface':<13}" + "".join(f" {name:>22}" for name in names))
    out.append(f"{'':<27}" + "".join(f" {'slack/arrival/required':>22}" for _ in names))
    tables = {name: boundary_rows(session, instances, ports, clocks) for name, session in flat.items()}
    for index, row in enumerate(tables[names[0]]):
        text = f"{row['instance']:<9} {row['direction']:<3} {row['group']:<13}"
        for name in names:
            other = tables[name][index]
            if "limit" not in other:
                text += f" {'untimed':>22}"
            else:
                text += f" {other['entry']['slack']:7.0f}/{other['arrival_margin']:6.0f}/{other['required_margin']:6.0f}".rjust(23)
        out.append(text)
    out.append("")

    out.append("Worst register-to-register slack inside each partition, flat against the partition alone (ps)")
    out.append("  alone reg-reg is the partition's own register-to-register worst, so it can exceed the")
    out.append("  alone column at the head, which also holds the paths from and to its ports.")
    out.append(f"{'session':<12}" + "".join(f" {instance:>9}" for instance in instances) + f" {'alone reg-reg':>14}")
    for name, session in flat.items():
        alone_internal = alone[name]["internal"][alone[name]["top"]]["slack"]
        out.append(f"{name:<12}" + "".join(f" {session['internal'][instance]['slack']:9.2f}" for instance in instances)
                   + f" {alone_internal:14.2f}")
    out.append("")

    setup = min((session["worst"], name) for name, session in flat.items() if session["check"] == "setup")
    hold = min((session["worst"], name) for name, session in flat.items() if session["check"] == "hold")
    missed = misses(flat, instances, ports, clocks)
    out.append(f"Budget misses: {len(missed)}")
    out.extend(f"  {line}" for line in missed)
    out.append("")
    verdict = "met" if setup[0] >= 0 and hold[0] >= 0 and not missed else "VIOLATED"
    out.append("The link reset has no hold check, and both levels bound it by a maximum delay of")
    out.append("one period, from the port at the top and from its input delay at the partition.")
    out.append("")
    out.append(f"result: {verdict}, worst setup slack {setup[0]:.2f} ps ({setup[1]}), "
               f"worst hold slack {hold[0]:.2f} ps ({hold[1]}), {len(missed)} budget misses")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder with the sessions' raw files")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names, such as func_SS")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--budgets", type=Path, required=True, help="the partition's sign-off configuration")
    parser.add_argument("--summary", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.summary.unlink(missing_ok=True)

    try:
        ports, clocks = load_budgets(arguments.budgets)
        flat, alone = {}, {}
        for name in arguments.sessions:
            flat[name] = read_session(arguments.dir / f"{name}.timing", arguments.instances, alone=False)
            alone[name] = read_session(arguments.dir / f"alone_{name}.timing", arguments.instances, alone=True)
            mode, corner = name.split("_")
            for session in (flat[name], alone[name]):
                if (session["mode"], session["corner"]) != (mode, corner):
                    raise ReportError(f"{name}: the file holds {session['mode']} {session['corner']}")
        for name in arguments.sessions:
            (arguments.dir / f"{name}.txt").write_text(
                session_table(name, flat[name], False, arguments.instances, ports, clocks))
            (arguments.dir / f"alone_{name}.txt").write_text(
                session_table(name, alone[name], True, [], ports, clocks))
        text = summary(flat, alone, arguments.instances, ports, clocks)
    except (ReportError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"flat report: {error}", file=sys.stderr)
        return 1
    arguments.summary.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
