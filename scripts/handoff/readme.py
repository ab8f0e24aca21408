#!/usr/bin/env python3
"""README of the hand-off folder, with the pins of each abstract by edge and
layer and the parasitic corners of each level."""

import argparse
import collections
import hashlib
import os
import re
import sys

from grade_budgets import BudgetError, Grades


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_abstract(path):
    """Outline, pins as (name, direction, use, {layer: [rect]}) and obstruction layers."""
    size = None
    pins = []
    obstructions = []
    current = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": collections.defaultdict(list)}
            elif current is not None and words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif current is not None and words[0] == "USE":
                current["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs and layer not in obstructions:
                    obstructions.append(layer)
            elif words[0] == "RECT" and current is not None:
                current["shapes"][layer].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and current is not None and words[1:2] == [current["name"]]:
                pins.append(current)
                current = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
    return size, pins, obstructions


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_table(path):
    size, pins, obstructions = read_abstract(path)
    groups = collections.OrderedDict()
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted(pin["shapes"])
            count = sum(len(rects) for rects in pin["shapes"].values())
            supplies.append(f"{pin['name']} ({pin['use'].lower()}, {count} shapes on {', '.join(layers)})")
            continue
        for layer, rects in pin["shapes"].items():
            edge = edge_of(rects[0], size)
            key = (edge, layer, bus_name(pin["name"]), pin["direction"].lower())
            groups[key] = groups.get(key, 0) + 1
    rows = sorted(groups.items(), key=lambda item: (["south", "north", "west", "east"].index(item[0][0]), item[0][1], item[0][2]))
    lines = [f"{'edge':<7}{'layer':<7}{'direction':<11}{'bits':>5}  port",
             f"{'-' * 6} {'-' * 6} {'-' * 10} {'-' * 5}  {'-' * 24}"]
    for (edge, layer, name, direction), count in rows:
        lines.append(f"{edge:<7}{layer:<7}{direction:<11}{count:>5}  {name}")
    totals = collections.Counter()
    for (edge, layer, _, _), count in groups.items():
        totals[(edge, layer)] += count
    summary = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(totals.items()))
    return size, lines, summary, supplies, obstructions


def corner_table(stem):
    lines = ["=======  ===========  ===============", "corner   voltage (V)  temperature (C)",
             "=======  ===========  ==============="]
    for corner in ("ss", "tt", "ff"):
        with open(f"{stem}_{corner}.lib") as library:
            head = library.read(4000)
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head).group(1)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head).group(1)
        lines.append(f"{corner.upper():<9}{float(voltage):<13g}{float(temperature):g}")
    lines += ["=======  ===========  ===============", ""]
    return ["The timing models stand at these corners:", ""] + lines


def model_checks(library, port):
    """The (timing_type, related_pin) pairs of a port in a timing model."""
    found = []
    inside = False
    related = None
    with open(library) as text:
        for line in text:
            if re.match(r'\s*pin\("?([^")]+)"?\)', line):
                inside = re.match(r'\s*pin\("?([^")]+)"?\)', line).group(1) == port
            elif inside and "related_pin" in line:
                related = line.split('"')[1]
            elif inside and "timing_type" in line:
                found.append((line.split(":")[1].strip(" ;\n"), related))
    return found


def exception_note(handoff, levels):
    """A timing model holds no exception that ends inside the block."""
    notes = []
    text = []
    for level, _ in levels:
        with open(os.path.join(handoff, level, f"{level}_func.sdc")) as sdc:
            for line in sdc:
                if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b.*-(to|through) \[get_pins", line):
                    notes.append(f"    {line.strip()}")
                    port = re.search(r"-from \[get_ports (\S+)\]", line)
                    if not port:
                        continue
                    for corner in ("ss", "tt", "ff"):
                        checks = model_checks(os.path.join(handoff, level, f"{level}_{corner}.lib"), port.group(1))
                        listed = " and ".join(f"{kind} to {clock}" for kind, clock in checks) or "no check"
                        text.append(f"In {level}_{corner}.lib, {port.group(1)} has {listed}.")
    if not notes:
        return []
    return ["A timing model holds only the block's boundary, so an exception that ends",
            "on an inner pin has no place in it. The models leave out these lines of the",
            "functional constraints, which sign-off checked on the layout:", "", "::", ""] + notes + [""] + text + [
            "The handed SDC keeps these lines. They are checked where the block is timed from",
            "its handed netlist and parasitics with the partition's models, and not where it is",
            "timed by its own model.", ""]


def link_clock(grade):
    """Symbol rate and link clock of a grade named as 4g25 (4.25 GBd, four UIs a clock)."""
    match = re.fullmatch(r"(\d+)g(\d+)", grade)
    if not match:
        raise BudgetError(f"speed grade '{grade}' does not name a symbol rate")
    rate = float(f"{match.group(1)}.{match.group(2)}")
    return f"{rate:g}", f"{rate / 4:g}"


def budget_files(handoff, grade):
    """The grades' table, where a budget set holds it."""
    sets = [name for name in ("first", "revised") if os.path.isfile(os.path.join(handoff, "budgets", name, "budgets.tcl"))]
    if not sets:
        return []
    which = "Both sets also hold" if len(sets) == 2 else f"The {sets[0]} set also holds"
    return [f"{which} budgets.tcl, the table of the link period and the",
            "budgets of each speed grade, from which the set's SDC files take those of",
            f"grade {grade}."]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "RUN"), required=True)
    parser.add_argument("--first-commit", required=True)
    parser.add_argument("--grade", default="", help="speed grade; by default SPEED_GRADE, else the table's default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        grades = Grades()
        grade = grades.grade(args.grade)
        rate, clock = link_clock(grade)
    except (BudgetError, OSError) as error:
        print(f"readme: {error}", file=sys.stderr)
        return 1

    text = [
        "Gladstone-EC canceller: hand-off to chip integration",
        "=" * 52,
        "",
        "The canceller is the receive echo and near-end crosstalk canceller of one",
        "simultaneous-bidirectional link module, in ASAP7, with an 800 MHz fabric clock",
        f"and a {clock} GHz link clock (speed grade {grade}, {rate} GBd, period "
        f"{grades.figures(grade)['link_period']} ps).",
        "It is handed over as a hard block. Inside it, the lane_group partition is",
        "placed four times (u_group0 to u_group3, west to east, all R0) along the south",
        "edge, so lane_group is handed over too, as the block that the top was laid out",
        "and signed off on.",
        "",
        "Every view of a level is written from the layout and the parasitics that its",
        "sign-off run judged (the run's DEF of its final database, its netlist and its",
        "SPEF per corner). MANIFEST ties each file to the commit and to the sign-off",
        "reports, and is written only when each report's verdict is PASS and every",
        "file that sign-off judged still has the checksum that the report gives.",
        "A folder without MANIFEST is not a hand-off.",
        "",
        "Contents",
        "--------",
        "",
        "Each level's folder holds:",
        "",
        "==========================  ====================================================",
        "file                        content",
        "==========================  ====================================================",
        "NAME.gds                    layout, with the kit's cells merged (the top also",
        "                            holds the partition's layout four times)",
        "NAME.lef                    abstract: pins by edge and layer, supply pins,",
        "                            obstructions over every layer that is used",
        "NAME_ss.lib                 timing model at SS",
        "NAME_tt.lib                 timing model at TT",
        "NAME_ff.lib                 timing model at FF",
        "NAME.v                      final netlist, without physical-only cells",
        "NAME_max_rc.spef            parasitics at the maximum RC corner",
        "NAME_min_rc.spef            parasitics at the minimum RC corner",
        "NAME_func.sdc               constraints of the functional mode",
        "NAME_shift.sdc              constraints of the scan shift mode",
        "==========================  ====================================================",
        "",
        "The timing models are written one corner a session, from the functional",
        "constraints without their set_driving_cell lines, because a model would",
        "otherwise count the outside driver into every arc. The memories have a",
        "typical view only, with the derates of the constraints on top, so figures",
        "that rest on them are estimates. The top's models take the partition's own",
        "hand-off models of the same corner.",
        "",
        "CORNERS",
        "The SDC files are the committed constraints of each mode that sign-off judged,",
        "written out so that they read on their own and source nothing. The period and",
        "the budgets of the speed grade stand in them as numbers, and the line below",
        "the title names the grade. Each port delay",
        "counts from the clock arrival at one named register of the level",
        "(-reference_pin), the one whose arrival stays nearest the mean over the level's",
        "registers at SS, TT and FF together. It was found on the layout and parasitics",
        "of the level's sign-off run, which a comment in the file names with their",
        "checksums, along with the mean and the register's own arrival at each corner.",
        "The clock trees are inside the block, so the files set every clock propagated.",
        "The reset inputs keep a delay without a reference register, because their",
        "bounds count from the port.",
        "",
        "Parasitic corners",
        "-----------------",
        "",
        "Sign-off times the slow corner (SS) with the maximum RC and the fast corner",
        "(FF) with the minimum RC, so NAME_max_rc.spef is the run's SS.spef and",
        "NAME_min_rc.spef its FF.spef.",
        "",
    ]
    at = text.index("CORNERS")
    text[at:at + 1] = corner_table(os.path.join(args.handoff, args.level[0][0], args.level[0][0])) + \
        exception_note(args.handoff, args.level)

    for level, run in args.level:
        corners = {corner: sha256(os.path.join(run, "parasitics", f"{corner}.spef")) for corner in ("SS", "TT", "FF")}
        if len(set(corners.values())) == 1:
            text.append(f"For {level} the three files SS.spef, TT.spef and FF.spef of the run are identical")
            text.append("(sha256 " + corners["SS"][:16] + "), because the kit's extraction rules hold")
            text.append("a single RC corner, so the maximum and the minimum RC SPEF are the same file.")
        else:
            text.append(f"For {level} the run's corner files differ: SS.spef is taken as maximum RC and FF.spef as minimum RC.")
        text.append("")

    for level, _ in args.level:
        path = os.path.join(args.handoff, level, f"{level}.lef")
        size, lines, summary, supplies, obstructions = pin_table(path)
        title = f"Pins of {level}"
        text += [
            title,
            "-" * len(title),
            "",
            f"The outline is {size[0]:g} x {size[1]:g} um. Signal pins by edge and layer: {summary}.",
            f"Supply pins: {'; '.join(supplies) if supplies else 'none in the abstract'}.",
            f"Obstructions cover the whole outline on {', '.join(obstructions)}.",
            "",
            "::",
            "",
        ]
        text += ["    " + line for line in lines]
        text.append("")

    text += [
        "Budgets",
        "-------",
        "",
        "budgets/ holds both partition budget sets. first/ is the set written before",
        f"the first full assembly, taken unchanged from commit {args.first_commit[:12]}, the last",
        "before the one revision. revised/ is the set that both levels are closed",
        "against, as the partition's sign-off judged it. Each set holds the SDC of",
        "both modes and the sign-off configuration with its port limits, and",
        "budgets.txt (budgets.csv) compares them port by port. These SDC files are the",
        "project's own, which take their reference registers from the sign-off tool's",
        "helper, so they record the budgets and do not read on their own.",
        *budget_files(args.handoff, grade),
        "flat_timing_first.txt is the flat timing of the first assembly, from which the",
        "revision was made, and flat_timing_final.txt the flat timing of the handed-over",
        "layouts, both levels in one session per mode and corner, against the revised set.",
        "",
    ]
    flat = os.path.join(args.handoff, "budgets", "flat_timing_final.txt")
    results = [line.strip() for line in open(flat) if line.startswith("result:")] if os.path.isfile(flat) else []
    text += ["The final flat report ends with::", "", *(f"    {line}" for line in results or ["(no result line)"]), ""]
    if results and not results[-1].startswith("result: met"):
        text += ["The handed-over layouts therefore do not yet close flat against the revised",
                 "set. The misses are listed at the end of flat_timing_final.txt.", ""]
    text += [
        "Checking the hand-off",
        "---------------------",
        "",
        "From this folder, ``sha256sum -c MANIFEST`` checks every file. MANIFEST's",
        "header names the commit, whether its working tree was clean, each sign-off",
        "report with its verdict, and the source of every file.",
    ]
    with open(args.out, "w") as readme:
        readme.write("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
