#!/usr/bin/env python3
"""Cells that layout added to a level's synthesized netlist, by the step that named them, from its DEF."""

import argparse
import collections
import re
import sys

NETLIST_CELL = re.compile(r"^\s*(\w+)\s+(?:#\(.*\)\s+)?\\?(\S+)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# name prefixes of inserted cells, in the order they are tried
STEPS = [
    ("port buffers", re.compile(r"^(input\d+|output\d+|\w+_port_buf\d*)$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|\S+_macro_clkbuf$)")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("timing and design repair", re.compile(r"^(rebuffer|split|wire|max_length|load_slew|remap|max_cap|max_slew|fanout)\d*")),
    ("scan", re.compile(r"^(scan_|u_port\d+_scan_)")),
]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit("error: %s: %s" % (path, error.strerror))


def read_sizes(paths):
    """Area of every macro of the LEF files, in um2."""
    sizes = {}
    for path in paths:
        name = None
        for line in read(path).splitlines():
            match = re.match(r"^MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = float(match.group(1)) * float(match.group(2))
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, register file and partition LEF files")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)

    synthesized = {name for cell, name in NETLIST_CELL.findall(read(arguments.netlist)) if cell not in KEYWORDS}
    counts = collections.Counter()
    areas = collections.Counter()
    unknown = collections.Counter()
    kept = set()
    in_components = False
    for line in read(arguments.def_file).splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = DEF_COMPONENT.match(line) if in_components else None
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        if master not in sizes:
            sys.exit("error: %s: no LEF size for %s" % (arguments.def_file, master))
        if master.startswith(("FILLER", "DECAP")):
            step = "fill"
        elif master.startswith("TAPCELL"):
            step = "taps and end caps"
        elif "_ASAP7_75t_" not in master:
            step = "macros and partitions"
        elif name in synthesized:
            step = "from synthesis"
            kept.add(name)
        elif master.startswith("TIE"):
            step = "tie cells"
        else:
            step = next((step for step, pattern in STEPS if pattern.match(name)), None)
            if step is None:
                unknown[re.sub(r"\d+$", "", name)] += 1
                continue
        counts[step] += 1
        areas[step] += sizes[master]
    if not in_components:
        sys.exit("error: %s: no COMPONENTS section" % arguments.def_file)

    order = ["from synthesis"] + [step for step, _ in STEPS] + ["tie cells", "taps and end caps", "fill",
                                                                "macros and partitions"]
    for step in order:
        print("%-26s %9d %11.1f" % (step, counts[step], areas[step]))
    print("%-26s %9d" % ("removed by layout", len(synthesized) - len(kept) - counts["macros and partitions"]))
    for prefix, number in unknown.most_common():
        print("%-26s %9d" % ("unnamed step: " + prefix, number))
    logic = sum(number for step, number in counts.items()
                if step not in ("fill", "taps and end caps", "macros and partitions")) + sum(unknown.values())
    logic_area = sum(area for step, area in areas.items()
                     if step not in ("fill", "taps and end caps", "macros and partitions"))
    print("%-26s %9d %11.1f" % ("cells without fill and taps", logic, logic_area))
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
