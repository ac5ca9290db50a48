#!/usr/bin/env python3
"""Worst path of each sign-off timing report, for a run record.

usage: path_excerpts.py SIGNOFF_OUT RUN OUT.txt
Reads SIGNOFF_OUT/timing/MODE/CORNER/{setup,hold}.rpt for setup at SS and hold at FF and TT
in the functional mode, and setup at SS and hold at FF in the shift mode, and writes the path
of least slack of each, without its net lines. A missing report or one without a path fails.
"""
import re
import sys

REPORTS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("func", "TT", "hold"),
           ("shift", "SS", "setup"), ("shift", "FF", "hold")]


def worst_path(text):
    best, best_slack = None, None
    for path in text.split("Startpoint:")[1:]:
        found = re.search(r"(-?[0-9.]+)\s+slack", path)
        if found and (best_slack is None or float(found.group(1)) < best_slack):
            best, best_slack = "Startpoint:" + path, float(found.group(1))
    return best


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    root, run, out_file = sys.argv[1:]
    out = [f"# Worst paths of sign-off's run on run {run}: the path of least slack in each report, "
           "net lines left out (scripts/path_excerpts.py)"]
    for mode, corner, kind in REPORTS:
        name = f"timing/{mode}/{corner}/{kind}.rpt"
        try:
            text = open(f"{root}/{name}").read()
        except OSError as error:
            print(f"path excerpts: FAIL, {error}", file=sys.stderr)
            return 1
        path = worst_path(text)
        if path is None:
            print(f"path excerpts: FAIL, no path with a slack in {name}", file=sys.stderr)
            return 1
        lines = []
        for line in path.splitlines():
            if "(net)" in line:
                continue
            lines.append(line)
            if "slack" in line:
                break
        out += ["", f"### mode {mode}, corner {corner}, {kind} ({root}/{name})"] + lines
    with open(out_file, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"path excerpts: {len(REPORTS)} paths written to {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
