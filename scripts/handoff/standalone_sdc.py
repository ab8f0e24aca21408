#!/usr/bin/env python3
"""Hand-off form of a mode's constraints, with every reference register written out."""

import argparse
import hashlib
import os
import re
import sys

from grade_budgets import BUDGETS, BudgetError, Grades, resolve

ASSIGNMENT = re.compile(r"^\s*set (\w+) \[(at_mean_arrival|outside_reference) (\w+)\]\s*$")
HELPER = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
PROC = re.compile(r"^proc (\w+) ")
# Words that only the helper or the flow's hooks give
LEFT_OVER = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|outside_reference|flat_reference|clock_tree_built"
                       r"|grade_budget|budgets\.tcl|::budgets")


class RenderError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_references(path, design, mode):
    """{clock: (pin, [(corner, mean, at_pin)])} from the session's file."""
    references = {}
    ended = False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "design":
                if words[1:] != [design, mode]:
                    raise RenderError(f"{path}: written for {' '.join(words[1:])}, not {design} {mode}")
            elif words[0] == "reference" and len(words) == 3:
                references[words[1]] = (words[2], [])
            elif words[0] == "arrival" and len(words) == 5 and words[1] in references:
                references[words[1]][1].append((words[2], float(words[3]), float(words[4])))
            elif words[0] == "end":
                ended = True
            else:
                raise RenderError(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not ended or not references:
        raise RenderError(f"{path}: incomplete, so the session did not finish")
    return references


def render(lines, references, design, origin, digests, grade, figures):
    lines, budget_values = resolve(lines, figures, f"grade {grade}")
    variables = {}
    out = []
    skipping = None
    group = None
    corners = None
    for line in lines:
        text = line.rstrip("\n")

        # The helper's procedures and the flow's hook around them
        if skipping:
            if text == "}":
                skipping = None
            continue
        match = PROC.match(text)
        if match:
            while out and out[-1].startswith("#") and not out[-1].startswith("# Port budgets"):
                out.pop()
            skipping = match.group(1)
            continue

        match = ASSIGNMENT.match(text)
        if match:
            variable, clock = match.group(1), match.group(3)
            if clock not in references:
                raise RenderError(f"no reference register was found for {clock}")
            variables[variable] = clock
            continue

        if HELPER.match(text):
            out += header(references, design, origin, digests)
            continue

        resolved = set()
        for variable, clock in variables.items():
            token = "{*}$" + variable
            if token in text:
                pin = references[clock][0]
                text = text.replace(token, f"-clock {clock} -reference_pin [get_pins {{{pin}}}]")
                resolved.add(clock)
        if resolved:
            key = tuple(sorted(resolved))
            if group != key:
                indent = text[:len(text) - len(text.lstrip())]
                corners = spoken([corner for corner, _, _ in references[key[0]][1]])
                for clock in key:
                    out.append(f"{indent}# Reference: {clock} register clock pin nearest the mean {clock} arrival "
                               f"over this level's registers at {corners}, {origin}")
                group = key
        else:
            group = None
        out.append(text)

    if skipping:
        raise RenderError(f"proc {skipping} has no closing brace")
    for number, text in enumerate(out, 1):
        if text.lstrip().startswith("#"):
            continue
        if LEFT_OVER.search(text) or any(f"${variable}" in text for variable in [*variables, *budget_values]):
            raise RenderError(f"line {number} still needs the helper, the flow or the budgets: '{text.strip()}'")
    if not variables:
        raise RenderError("the constraints take no reference register from the helper")
    if "link_period" not in figures:
        raise RenderError(f"grade {grade} has no link_period")
    out[0] = out[0].replace(" mode", " mode, hand-off form", 1)
    out.insert(1, f"# Speed grade {grade}, link period {figures['link_period']} ps")
    return out


def spoken(words):
    return words[0] if len(words) == 1 else f"{', '.join(words[:-1])} and {words[-1]}"


def header(references, design, origin, digests):
    """The reference registers, how they were found and on which files."""
    corners = [corner for corner, _, _ in next(iter(references.values()))[1]]
    text = [
        "# The clock trees are built, so the clocks are propagated. Each budget counts",
        "# from the clock arrival at one register, the one whose arrival stays nearest",
        f"# the mean over the {design} registers of its clock (memories and partitions",
        f"# left out) at {spoken(corners)} together. It was found on the layout and",
        f"# parasitics of the {origin}:",
    ]
    text += [f"#   {name} sha256 {digest[:16]}" for name, digest in digests]
    text.append(f"# Arrivals in ps at {'/'.join(corners)}:")
    for clock, (pin, arrivals) in references.items():
        means = "/".join(f"{mean:.1f}" for _, mean, _ in arrivals)
        at_pin = "/".join(f"{value:.1f}" for _, _, value in arrivals)
        text.append(f"#   {clock}: mean {means}, {pin} {at_pin}")
    text.append("set_propagated_clock [all_clocks]")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--references", required=True, help="the reference session's file")
    parser.add_argument("--run", required=True, help="the sign-off out folder of the level")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--grade", default="", help="speed grade; by default SPEED_GRADE, else the table's default")
    parser.add_argument("--budgets", default=BUDGETS, help="the grades' table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        grades = Grades(args.budgets)
        grade = grades.grade(args.grade)
        references = read_references(args.references, args.design, args.mode)
        report = f"{args.run}/report.json"
        origin = f"{args.design} sign-off run (report.json sha256 {sha256(report)[:12]})"
        digests = [("layout/final.def", sha256(f"{args.run}/layout/final.def"))]
        digests += [(f"parasitics/{corner}.spef", sha256(f"{args.run}/parasitics/{corner}.spef")) for corner in args.corners]
        with open(args.sdc) as sdc:
            lines = sdc.readlines()
        out = render(lines, references, args.design, origin, digests, grade, grades.figures(grade))
    except (RenderError, BudgetError, OSError, ValueError) as error:
        print(f"standalone sdc: {args.sdc}: {error}", file=sys.stderr)
        return 1
    with open(args.out + ".new", "w") as handed:
        handed.write("\n".join(out) + "\n")
    os.replace(args.out + ".new", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
