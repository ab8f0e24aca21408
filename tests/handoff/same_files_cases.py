#!/usr/bin/env python3
"""Cases of the partition comparison between two hand-offs

Writes two small hand-off folders with their manifests under the folder that
it is given and runs scripts/handoff/same_files.py on them: equal files and a
SPEF whose *DATE line alone differs must pass; a changed parasitic, a changed
GDS and a missing file must each fail. Exits non-zero where any case goes the
other way.
"""

import hashlib
import os
import shutil
import subprocess
import sys

SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "lane_group"
*DATE "{date}"
*VENDOR "extraction"
*D_NET n1 {load}
*CONN
*I u1:A I
*CAP
1 u1:A {load}
*END
"""


def write_handoff(folder, spef_date, load, gds_bytes, with_lef=True):
    os.makedirs(os.path.join(folder, "lane_group"), exist_ok=True)
    files = {
        "lane_group/lane_group_max_rc.spef": SPEF.format(date=spef_date, load=load).encode(),
        "lane_group/lane_group.gds": gds_bytes,
    }
    if with_lef:
        files["lane_group/lane_group.lef"] = b"VERSION 5.8 ;\nMACRO lane_group\nEND lane_group\n"
    lines = []
    for name, data in files.items():
        with open(os.path.join(folder, name), "wb") as handle:
            handle.write(data)
        lines.append(f"{hashlib.sha256(data).hexdigest()}  {name}")
    with open(os.path.join(folder, "MANIFEST"), "w") as manifest:
        manifest.write("# hand-off manifest of a comparison case\n" + "\n".join(lines) + "\n")
    return os.path.join(folder, "MANIFEST")


def main():
    root = sys.argv[1]
    shutil.rmtree(root, ignore_errors=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "handoff", "same_files.py")
    reference = write_handoff(os.path.join(root, "reference"), "Thu Dec 24 15:40:00 2026", "0.25", b"\x00\x06\x00\x02")
    cases = [
        ("unchanged", True, dict()),
        ("spef_date", True, dict(spef_date="Fri Dec 25 00:37:00 2026")),
        ("spef_load", False, dict(load="0.26")),
        ("gds", False, dict(gds_bytes=b"\x00\x06\x00\x03")),
        ("missing", False, dict(with_lef=False)),
    ]
    wrong = 0
    for name, passes, change in cases:
        settings = dict(spef_date="Thu Dec 24 15:40:00 2026", load="0.25", gds_bytes=b"\x00\x06\x00\x02")
        settings.update(change)
        manifest = write_handoff(os.path.join(root, name), **settings)
        result = subprocess.run([sys.executable, script, reference, manifest, "--prefix", "lane_group/",
                                 "--kinds", ".gds", ".lef", ".spef"], capture_output=True, text=True)
        passed = result.returncode == 0
        if result.returncode not in (0, 1):
            print(f"case {name}: the comparison stopped with exit {result.returncode}: {result.stderr.strip()}")
            wrong += 1
            continue
        verdict = "as expected" if passed == passes else "WRONG"
        wrong += passed != passes
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"
        print(f"case {name}: {'passed' if passed else 'failed'}, expected to {'pass' if passes else 'fail'}, {verdict}: {last}")
    print(f"same files cases: {len(cases) - wrong} of {len(cases)} as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
