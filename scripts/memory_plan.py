#!/usr/bin/env python3
"""Write the memory plan (doc/memory_plan.rst) from a netlist, with placements from a DEF."""
import argparse
import re
import sys

MACRO_PATTERN = re.compile(r"^\s*(fakeram\w*|fakeregfile\w*)\s+(\\?\S+)\s*\(", re.MULTILINE)
MACRO_MASTER = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")
UNITS_PATTERN = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
COMPONENTS_PATTERN = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
PLACEMENT_PATTERN = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")

SHAPES = {
    "fakeram_256x64": ("256 x 64", "single port", "16.72 x 42.00"),
    "fakeregfile_128x64": ("128 x 64", "one read, one write", "8.36 x 33.60"),
}

USES = {
    "fakeram_256x64": "curve table",
    "fakeregfile_128x64": "histogram",
}

# DEF orientations by the names that OpenROAD and the floorplan use
ORIENTATIONS = {
    "N": "R0", "S": "R180", "W": "R90", "E": "R270",
    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90",
}


def read_instances(path):
    text = open(path).read()
    instances = []
    for master, name in MACRO_PATTERN.findall(text):
        instances.append((master, name.lstrip("\\")))
    return instances


def read_placements(path):
    """Macro placements of a DEF's COMPONENTS section, by instance name, and the faults met."""
    units = None
    declared = None
    statements = 0
    placements = {}
    errors = []
    pending = ""
    ended = False
    with open(path) as file:
        for line in file:
            text = line.strip()
            if declared is None:
                match = UNITS_PATTERN.match(text)
                if match:
                    units = int(match.group(1))
                match = COMPONENTS_PATTERN.match(text)
                if match:
                    declared = int(match.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                ended = True
                break
            if not text:
                continue

            # One statement may span several lines
            pending = f"{pending} {text}" if pending else text
            if not pending.endswith(";"):
                continue
            statement, pending = pending, ""
            statements += 1
            tokens = statement.split()
            if len(tokens) < 3 or tokens[0] != "-":
                errors.append(f"unparsed component: {statement}")
                continue
            master = tokens[2]
            if not MACRO_MASTER.match(master):
                continue
            name = re.sub(r"\\(.)", r"\1", tokens[1])
            placement = PLACEMENT_PATTERN.search(statement)
            if not placement:
                errors.append(f"{name}: not placed in the DEF")
                continue
            status, x, y, orientation = placement.groups()
            placements[name] = (master, int(x), int(y), orientation, status)

    if units is None:
        errors.append(f"{path}: no UNITS DISTANCE MICRONS ahead of COMPONENTS")
    if declared is None:
        errors.append(f"{path}: no COMPONENTS section")
    elif not ended:
        errors.append(f"{path}: no END COMPONENTS")
    elif pending or statements != declared:
        errors.append(f"{path}: {statements} components read, {declared} declared")
    return units, placements, errors


def lane_and_bank(name):
    lane = re.search(r"u_lane(\d)", name)
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if not lane or not bank:
        return None, None
    return int(lane.group(1)), int(bank.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", help="DEF of the same database, for macro placements")
    parser.add_argument("--out", default="doc/memory_plan.rst")
    parser.add_argument("--run", "--source", dest="run", default="", help="run or commit that produced the files")
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    errors = []
    for master, name in instances:
        if master not in SHAPES:
            errors.append(f"{name}: macro {master} is not in the memory plan")
        lane, bank = lane_and_bank(name)
        if lane is None:
            errors.append(f"{name}: no lane or bank in the instance name")
    counts = {master: sum(1 for m, _ in instances if m == master) for master in SHAPES}
    if counts["fakeram_256x64"] != 16:
        errors.append(f"{counts['fakeram_256x64']} curve banks, 16 expected")
    if counts["fakeregfile_128x64"] != 8:
        errors.append(f"{counts['fakeregfile_128x64']} histogram banks, 8 expected")

    # Netlist and DEF must hold the same macros
    placements = {}
    if args.def_file:
        units, placements, def_errors = read_placements(args.def_file)
        errors += def_errors
        netlist_masters = {name: master for master, name in instances}
        for name, master in sorted(netlist_masters.items()):
            if name not in placements:
                errors.append(f"{name}: in the netlist but not in the DEF")
            elif placements[name][0] != master:
                errors.append(f"{name}: {master} in the netlist, {placements[name][0]} in the DEF")
        for name, placement in sorted(placements.items()):
            if placement[0] not in SHAPES:
                errors.append(f"{name}: macro {placement[0]} in the DEF is not in the memory plan")
            if name not in netlist_masters:
                errors.append(f"{name}: in the DEF but not in the netlist")

    if errors:
        for line in errors:
            print("memory plan: " + line, file=sys.stderr)
        return 1

    source = args.run or (f"{args.netlist} and {args.def_file}" if args.def_file else args.netlist)
    header = "the netlist and the DEF" if args.def_file else "the netlist"
    lines = [
        f".. Generated by scripts/memory_plan.py from {header}; do not edit.",
        "",
        "Memory plan",
        "===========",
        "",
        "Each lane keeps its curve tables in eight single-port 256 x 64 banks, in place of the "
        "withdrawn 256 x 128 shape, and its histogram in four 128 x 64 banks with one read and one "
        "write port. The table lists every macro instance with its shape and use.",
        "",
        f"Source: {source}.",
    ]
    if args.def_file:
        used = sorted({placement[3] for placement in placements.values()})
        names = ", ".join(f"{ORIENTATIONS[orientation]} is ``{orientation}``" for orientation in used)
        lines += [
            "",
            "Position is the lower-left corner of the placed macro in the die's coordinates, and "
            f"orientation is given by the floorplan's names (in the DEF, {names}).",
        ]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - instance",
        "     - macro",
        "     - words x bits",
        "     - ports",
        "     - size (um)",
        "     - use",
        "     - lane",
        "     - bank",
    ]
    if args.def_file:
        lines += [
            "     - x (um)",
            "     - y (um)",
            "     - orientation",
        ]
    for master, name in sorted(instances, key=lambda item: (item[0], lane_and_bank(item[1]))):
        lane, bank = lane_and_bank(name)
        words, ports, size = SHAPES[master]
        lines += [
            f"   * - ``{name}``",
            f"     - ``{master}``",
            f"     - {words}",
            f"     - {ports}",
            f"     - {size}",
            f"     - {USES[master]}",
            f"     - {lane}",
            f"     - {bank}",
        ]
        if args.def_file:
            _, x, y, orientation, _ = placements[name]
            lines += [
                f"     - {x / units:.3f}",
                f"     - {y / units:.3f}",
                f"     - {ORIENTATIONS[orientation]}",
            ]
    summary = (f"In all: {counts['fakeram_256x64']} ``fakeram_256x64`` and "
               f"{counts['fakeregfile_128x64']} ``fakeregfile_128x64``, {len(instances)} macros. "
               "No other memory shape is instantiated.")
    if args.def_file:
        summary += " The DEF places exactly these instances."
    lines += ["", summary, ""]
    open(args.out, "w").write("\n".join(lines))
    placed = f", placed from {args.def_file}" if args.def_file else ""
    print(f"memory plan: {len(instances)} macros written to {args.out}{placed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
