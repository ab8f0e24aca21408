#!/usr/bin/env python3
"""Manifest of the hand-off: checks each level's sign-off report and the
source of every hand-off file, then lists every file with its checksum."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

import same_files

# The kinds of file that must stay byte for byte the same as the reference
# hand-off's; the constraints are left out, as release 1.1 gives them a new form
SAME_KINDS = (".gds", ".lef", ".lib", ".v", ".spef")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    return result.returncode, result.stdout


class Manifest:
    def __init__(self, args):
        self.args = args
        self.runs = dict(args.level)
        self.names = dict(args.report_name)
        self.runs_by_name = {self.names.get(level, level): run for level, run in self.runs.items()}
        self.faults = []
        self.judged = {}
        self.reports = {}

    def fault(self, text):
        self.faults.append(text)
        print(f"manifest: {text}", file=sys.stderr)

    # An input path of a report, as the report names it from the project's root.
    # A sign-off out folder is found by report name, then by level.
    def local_path(self, key):
        parts = key.split("/")
        if parts[:2] == ["build", "signoff"] and len(parts) > 3:
            run = self.runs_by_name.get(parts[2]) or self.runs.get(parts[2]) or os.path.join(self.args.signoff, parts[2])
            return os.path.join(run, *parts[3:])
        if parts[0] == "build":
            return os.path.join(self.args.build, *parts[1:])
        return key

    # Sign-off report, verdict and inputs
    def check_level(self, level):
        run = self.runs[level]
        path = os.path.join(run, "report.json")
        if not os.path.isfile(path):
            self.fault(f"{level}: no sign-off report at {path}")
            return
        with open(path) as data:
            report = json.load(data)
        self.reports[level] = (path, report)
        if report.get("verdict") != "PASS":
            self.fault(f"{level}: sign-off verdict is {report.get('verdict')}, not PASS ({path})")
        expected_name = self.names.get(level, level)
        if report.get("name") != expected_name:
            self.fault(f"{level}: the report at {path} is of {report.get('name')}, not {expected_name}")
        for key, expected in sorted(report.get("inputs", {}).items()):
            local = self.local_path(key)
            self.judged[os.path.realpath(local)] = (level, key)
            if not os.path.isfile(local):
                self.fault(f"{level}: {key} judged by sign-off is missing here ({local})")
            elif sha256(local) != expected:
                self.fault(f"{level}: {local} differs from the {key} that sign-off judged "
                           f"(sha256 {sha256(local)[:16]}, report {expected[:16]})")

    # A file of the build by its path from the project's root, as the reports
    # name their inputs, or else by its path in the level's sign-off run
    def named(self, path, level):
        path = os.path.realpath(path)
        for folder, prefix in ((self.args.build, "build"), (os.getcwd(), "")):
            relative = os.path.relpath(path, os.path.realpath(folder))
            if not relative.startswith(".."):
                return os.path.join(prefix, relative)
        return f"{os.path.relpath(path, os.path.realpath(self.runs[level]))} of the {level} sign-off run"

    # A source as a path, where it is one
    def resolve(self, source):
        if source.startswith("@"):
            level, _, rest = source[1:].partition("/")
            return os.path.join(self.runs[level], rest)
        if source.startswith(("git:", "handoff:")):
            return None
        return source

    # Where a hand-off file comes from, and whether that source is covered
    def check_source(self, target, source):
        if source.startswith("@"):
            level, _, rest = source[1:].partition("/")
            path = self.resolve(source)
            if not os.path.isfile(path):
                self.fault(f"{target}: {path} is missing from the {level} sign-off run")
            return f"sign-off run {level}: {rest}"
        if source.startswith("git:"):
            _, commit, name = source.split(":", 2)
            status, blob = git("rev-parse", f"{commit}:{name}")
            if status:
                self.fault(f"{target}: {name} is not in commit {commit}")
                return source
            content = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True).stdout
            if hashlib.sha256(content).hexdigest() != sha256(os.path.join(self.args.handoff, target)):
                self.fault(f"{target}: differs from {name} in commit {commit}")
            return f"commit {commit[:12]}: {name} (blob {blob.strip()[:12]})"
        if source.startswith("handoff:"):
            name = source[len("handoff:"):]
            if not os.path.isfile(os.path.join(self.args.handoff, name)):
                self.fault(f"{target}: hand-off file {name} is missing")
            return f"hand-off file {name}"
        if any(os.path.realpath(source).startswith(os.path.realpath(folder) + os.sep) for folder in self.args.made):
            if not os.path.isfile(source):
                self.fault(f"{target}: its source {source} is missing")
            return "made by the hand-off from the sources after it"
        if os.path.realpath(source) in self.judged:
            level, key = self.judged[os.path.realpath(source)]
            return f"judged by {level} sign-off: {key}"
        if not os.path.isfile(source):
            self.fault(f"{target}: its source {source} is missing")
            return source
        status, _ = git("ls-files", "--error-unmatch", source)
        if status:
            self.fault(f"{target}: its source {source} is neither judged by sign-off nor committed")
            return source
        status, _ = git("diff", "--quiet", "HEAD", "--", source)
        if status:
            self.fault(f"{target}: its source {source} differs from the commit")
        return f"committed: {source}"

    # The files of one level against the same files of a reference hand-off
    def same_as(self, entries):
        if not self.args.same_as:
            return []
        reference_manifest, prefix, name = self.args.same_as
        ours = {target: digest for target, digest, _, _ in entries
                if target.startswith(prefix) and target.endswith(SAME_KINDS)}
        try:
            reference = same_files.read_sums(reference_manifest, prefix, SAME_KINDS)
        except (OSError, ValueError) as error:
            self.fault(f"same as {name}: {error}")
            return []
        if not ours:
            self.fault(f"same as {name}: this hand-off has no file under {prefix}")
            return []
        results = same_files.compare(reference, os.path.dirname(reference_manifest) or ".", ours, self.args.handoff)
        lines = [f"# {prefix} against {name} ({len(results)} files of the kinds {' '.join(SAME_KINDS)}, "
                 f"reference manifest sha256 {sha256(reference_manifest)}):"]
        for target, state in results:
            if state == "same":
                lines.append(f"#   {target}: byte for byte the same")
            elif state == "date":
                lines.append(f"#   {target}: the same but for its *DATE line")
            else:
                self.fault(f"{target}: not the same as in {name}: {state}")
        return lines

    def partition_abstract(self):
        """The partition abstract must be the one that the top was laid out
        and signed off on, apart from the supply pins."""
        if "canceller" not in self.reports:
            return
        key = self.args.partition_abstract
        if key not in self.reports["canceller"][1].get("inputs", {}):
            self.fault(f"canceller: the sign-off report names no {key}")
            return
        handed = os.path.join(self.args.handoff, "lane_group/lane_group.lef")
        if signal_abstract(handed) != signal_abstract(self.local_path(key)):
            self.fault(f"lane_group/lane_group.lef: its signal pins or obstructions differ from {key}, "
                       "on which the top was signed off")

    def run(self):
        commit = git("rev-parse", "HEAD")[1].strip()
        changed = [line for line in git("status", "--porcelain")[1].splitlines() if line.strip()]
        for level in self.runs:
            self.check_level(level)
        self.partition_abstract()

        entries = []
        with open(self.args.sources) as listing:
            for line in listing:
                words = line.split()
                if not words:
                    continue
                level, kind, target, sources = words[0], words[1], words[2], words[3:]
                if level not in self.runs and not (level == "both" and len(self.runs) == 2):
                    continue
                path = os.path.join(self.args.handoff, target)
                if not os.path.isfile(path):
                    self.fault(f"{target}: missing from the hand-off")
                    continue
                origins = [self.check_source(target, source) for source in sources]
                copied = self.resolve(sources[0])
                if kind == "copy" and copied and os.path.isfile(copied) and sha256(copied) != sha256(path):
                    self.fault(f"{target}: differs from its source {copied}")
                entries.append((target, sha256(path), os.path.getsize(path), origins))

        lines = [
            "# Gladstone-EC hand-off manifest",
            f"# commit {commit}, working tree {'clean' if not changed else f'not clean ({len(changed)} paths changed or untracked)'}",
        ]
        for level, (path, report) in self.reports.items():
            lines.append(f"# sign-off {level}: {self.named(path, level)}, sha256 {sha256(path)}")
            lines.append(f"#   verdict {report.get('verdict')}, release {str(report.get('release')).lower()}, "
                         f"version {report.get('version')}, {len(report.get('inputs', {}))} inputs checked")
            for key in sorted(report.get("inputs", {})):
                if key.endswith((".gds", ".def")):
                    lines.append(f"#   judged {key} sha256 {report['inputs'][key]}")
        flat = os.path.join(self.args.handoff, "budgets", "flat_timing_final.txt")
        if os.path.isfile(flat) and len(self.runs) == 2:
            results = [line.strip() for line in open(flat) if line.startswith("result:")]
            lines.append(f"# flat timing of both levels: {results[-1] if results else 'no result line'}")
        lines.extend(self.same_as(entries))
        lines.append("#")
        lines.append("# Files (sha256sum -c MANIFEST, from the hand-off folder) and their sources")
        for target, digest, size, origins in entries:
            lines.append(f"# {target}: {size} bytes, from " + "; ".join(origins))
        for target, digest, size, origins in entries:
            lines.append(f"{digest}  {target}")

        if self.faults:
            print(f"manifest: {len(self.faults)} faults, no manifest written", file=sys.stderr)
            return 1
        if self.args.out:
            temporary = self.args.out + ".new"
            with open(temporary, "w") as manifest:
                manifest.write("\n".join(lines) + "\n")
            os.replace(temporary, self.args.out)
            print(f"manifest: {len(entries)} files, sign-off {', '.join(self.runs)} PASS, commit {commit[:12]}")
        return 0


def signal_abstract(path):
    """The LEF without its supply pins, to compare abstracts."""
    kept = []
    skipping = False
    block = []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                block = [line]
                skipping = True
                continue
            if skipping:
                block.append(line)
                if words[:1] == ["END"] and words[1:2] == block[0].split()[1:2]:
                    if not any(w.split()[:2] in (["USE", "POWER"], ["USE", "GROUND"]) for w in block):
                        kept.extend(block)
                    skipping = False
                continue
            kept.append(line)
    return [line for line in kept if not line.startswith(("VERSION", "#"))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "RUN"), required=True)
    parser.add_argument("--report-name", nargs=2, action="append", default=[], metavar=("LEVEL", "NAME"),
                        help="name of a level's sign-off configuration, where it is not the level's")
    parser.add_argument("--partition-abstract", default="build/lane_group/views/lane_group.lef",
                        help="the partition abstract that the top's sign-off report names")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--made", action="append", default=[], metavar="FOLDER",
                        help="a folder of files that the hand-off itself writes")
    parser.add_argument("--same-as", nargs=3, metavar=("MANIFEST", "PREFIX", "NAME"),
                        help="files under PREFIX must be those of the hand-off whose manifest is MANIFEST, named NAME")
    parser.add_argument("--out")
    sys.exit(Manifest(parser.parse_args()).run())


if __name__ == "__main__":
    main()
