"""Speed grades' figures from constraints/budgets.tcl, written into the constraints as numbers."""

import os
import re

BUDGETS = "constraints/budgets.tcl"

# The table and the default grade as budgets.tcl writes them
TABLE_START = re.compile(r"^\s*variable grades \{\s*$")
TABLE_ROW = re.compile(r"^\s*(\w+)\s+\{([^{}]*)\}\s*$")
TABLE_END = re.compile(r"^\s*\}\s*$")
DEFAULT = re.compile(r"^\s*set grade (\w+)\s*$")
FIGURE = re.compile(r"-?\d+(\.\d+)?")

# The constraints' lines that take a figure
SOURCE = re.compile(r"^\s*source\s+\S*budgets\.tcl\s*$")
ASSIGNMENT = re.compile(r"^\s*set (\w+) \[grade_budget (\w+)\]\s*$")
CALL = re.compile(r"\[grade_budget (\w+)\]")


class BudgetError(Exception):
    pass


class Grades:
    def __init__(self, path=BUDGETS):
        self.path = path
        self.table = {}
        self.default = None
        with open(path) as text:
            lines = text.read().splitlines()
        inside = False
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            if inside:
                if TABLE_END.match(line):
                    inside = False
                    continue
                match = TABLE_ROW.match(line)
                if not match:
                    raise BudgetError(f"{where}: cannot parse the grade row '{line.strip()}'")
                words = match.group(2).split()
                if len(words) % 2 or not all(FIGURE.fullmatch(value) for value in words[1::2]):
                    raise BudgetError(f"{where}: grade {match.group(1)} is not a list of names and figures")
                if match.group(1) in self.table:
                    raise BudgetError(f"{where}: grade {match.group(1)} is given twice")
                self.table[match.group(1)] = dict(zip(words[0::2], words[1::2]))
            elif TABLE_START.match(line):
                if self.table:
                    raise BudgetError(f"{where}: a second grade table")
                inside = True
            elif DEFAULT.match(line):
                self.default = DEFAULT.match(line).group(1)
        if inside:
            raise BudgetError(f"{path}: the grade table has no closing brace")
        if not self.table:
            raise BudgetError(f"{path}: no grade table found")
        if self.default not in self.table:
            raise BudgetError(f"{path}: the default grade {self.default} is not in the table")

    def grade(self, name=None):
        """The grade that NAME, else SPEED_GRADE, else the default names, as budgets.tcl picks it."""
        name = name or os.environ.get("SPEED_GRADE") or self.default
        if name not in self.table:
            raise BudgetError(f"{self.path}: no speed grade '{name}' (grades: {', '.join(self.table)})")
        return name

    def figures(self, name=None):
        return self.table[self.grade(name)]


def resolve(lines, figures, where):
    """The lines with the budgets' source and assignments dropped and every
    figure written in, and the assigned variables as {variable: figure}."""
    values = {}
    out = []

    def figure(name):
        if name not in figures:
            raise BudgetError(f"{where}: the grade has no figure '{name}'")
        return figures[name]

    after_drop = False
    for line in lines:
        text = line.rstrip("\n")

        # The label above the source line goes with it
        if SOURCE.match(text):
            while out and out[-1].lstrip().startswith("#"):
                out.pop()
            after_drop = True
            continue
        match = ASSIGNMENT.match(text)
        if match:
            values[match.group(1)] = figure(match.group(2))
            after_drop = True
            continue
        if not text.strip():
            if after_drop and (not out or not out[-1].strip()):
                continue
        else:
            after_drop = False
        if not text.lstrip().startswith("#"):
            text = CALL.sub(lambda match: figure(match.group(1)), text)
            for name, value in values.items():
                text = re.sub(r"\$(" + name + r"\b|\{" + name + r"\})", value, text)
        out.append(text)
    return out, values
