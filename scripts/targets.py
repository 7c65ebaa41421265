#!/usr/bin/env python3
"""Threshold-voltage share, partition utilization and channel widths, from the layouts' DEF."""

import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 32.0
UTILIZATION_TARGET_PCT = 54.0
# the floorplan rounds the core to whole rows, which moves utilization by about 0.4 points
UTILIZATION_TOLERANCE_PCT = 0.5
CHANNEL_LIMIT_UM = 12.0
PORTS = 4

# cells with no logic, left out of the threshold share and of utilization
FILLER_PATTERN = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
TAP_PATTERN = re.compile(r"^TAPCELL")
FLAVOR_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Sizes of sites and macros, in micrometres."""
    sizes = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error.strerror))
        name = None
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif words[:1] == ["SIZE"] and name is not None and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    return sizes


def read_def(path):
    """Units, rows and components of a DEF file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable("DEF %s: %s" % (path, error.strerror))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise Unreadable("DEF %s has no distance units" % path)
    scale = float(units.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?", text, re.M):
        rows.append({"site": match.group(1), "columns": int(match.group(4)), "lines": int(match.group(5))})
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable("DEF %s has no COMPONENTS section" % path)
    components = []
    for record in section.group(2).split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "status": None, "origin": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                component["status"] = word
                component["origin"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        components.append(component)
    if len(components) != int(section.group(1)):
        raise Unreadable("DEF %s lists %d components, and its header says %s"
                         % (path, len(components), section.group(1)))
    return {"path": path, "design": design.group(1) if design else "", "rows": rows,
            "components": components}


def standard_cells(layout):
    """Logic cells: every kit cell but taps, fillers and decaps."""
    cells = []
    for component in layout["components"]:
        master = component["master"]
        if FLAVOR_PATTERN.search(master) and not FILLER_PATTERN.match(master) and not TAP_PATTERN.match(master):
            cells.append(master)
    return cells


def flavor_counts(layout):
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    for master in standard_cells(layout):
        counts[FLAVOR_NAMES[FLAVOR_PATTERN.search(master).group(1)]] += 1
    return counts


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def check_slvt(port, top):
    port_counts = flavor_counts(port)
    top_counts = flavor_counts(top)
    chip_counts = {flavor: top_counts[flavor] + PORTS * port_counts[flavor] for flavor in port_counts}
    print("threshold flavors of the logic cells (taps, fillers and decaps left out)")
    print("%-22s %9s %9s %9s %9s %8s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %"))
    rows = [("lle_port", port_counts), ("lle_top, own cells", top_counts),
            ("chip (top + %d ports)" % PORTS, chip_counts)]
    worst = None
    for name, counts in rows:
        total = sum(counts.values())
        if total == 0:
            raise Unreadable("%s: no standard cells in the layout" % name)
        pct = share(counts["SLVT"], total)
        print("%-22s %9d %9d %9d %9d %8.2f" % (name, total, counts["RVT"], counts["LVT"], counts["SLVT"], pct))
        if worst is None or pct > worst[1]:
            worst = (name, pct)
    line = "SLVT share: worst %.2f%% (%s), limit %.0f%%" % (worst[1], worst[0], SLVT_LIMIT_PCT)
    return report(worst[1] <= SLVT_LIMIT_PCT, line)


def utilization(layout, sizes):
    row_area = 0.0
    for row in layout["rows"]:
        if row["site"] not in sizes:
            raise Unreadable("%s: site %s has no size in the LEF" % (layout["path"], row["site"]))
        width, height = sizes[row["site"]]
        row_area += row["columns"] * row["lines"] * width * height
    if row_area == 0.0:
        raise Unreadable("%s has no rows" % layout["path"])
    logic = taps = 0.0
    for component in layout["components"]:
        master = component["master"]
        if FILLER_PATTERN.match(master) or not FLAVOR_PATTERN.search(master):
            continue
        if master not in sizes:
            raise Unreadable("%s: cell %s has no size in the LEF" % (layout["path"], master))
        width, height = sizes[master]
        if TAP_PATTERN.match(master):
            taps += width * height
        else:
            logic += width * height
    return row_area, logic, taps


def check_utilization(floorplan, final, sizes):
    print("partition utilization (fillers and decaps left out)")
    print("%-10s %12s %12s %10s %12s %12s  %s" % ("stage", "rows um2", "logic um2", "taps um2", "logic %",
                                                 "with taps %", "DEF"))
    figures = {}
    last = os.path.splitext(os.path.basename(final["path"]))[0]
    for stage, layout in (("floorplan", floorplan), (last, final)):
        rows, logic, taps = utilization(layout, sizes)
        figures[stage] = share(logic, rows)
        print("%-10s %12.1f %12.1f %10.1f %12.2f %12.2f  %s" % (stage, rows, logic, taps, share(logic, rows),
                                                               share(logic + taps, rows), layout["path"]))
    start = figures["floorplan"]
    line = ("partition utilization at the floorplan: %.2f%% of the rows in logic cells, target %.0f%% +- %.1f; "
            "%s %.2f%%" % (start, UTILIZATION_TARGET_PCT, UTILIZATION_TOLERANCE_PCT, last, figures[last]))
    return report(abs(start - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE_PCT, line)


def outline(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def check_channels(top, sizes, master):
    blocks = [c for c in top["components"] if c["master"] == master]
    if master not in sizes:
        raise Unreadable("partition %s has no size in the LEF" % master)
    if len(blocks) != PORTS:
        raise Unreadable("%s places %d copies of %s, not %d" % (top["path"], len(blocks), master, PORTS))
    for block in blocks:
        if block["origin"] is None:
            raise Unreadable("%s: %s is not placed" % (top["path"], block["name"]))
    boxes = sorted((outline(block, sizes), block["name"]) for block in blocks)
    print("channels between partitions at the top (%s)" % top["path"])
    print("%-10s %-10s %10s %10s %10s" % ("west", "east", "from um", "to um", "width um"))
    widths = []
    for (west, west_name), (east, east_name) in zip(boxes, boxes[1:]):
        if west[1] >= east[3] or east[1] >= west[3]:
            raise Unreadable("%s and %s do not stand in one row" % (west_name, east_name))
        width = east[0] - west[2]
        widths.append((width, west_name, east_name))
        print("%-10s %-10s %10.3f %10.3f %10.3f" % (west_name, east_name, west[2], east[0], width))
    widest = max(widths)
    narrowest = min(widths)
    line = "channels between partitions: %.3f to %.3f um, limit %.0f um" % (narrowest[0], widest[0], CHANNEL_LIMIT_UM)
    if narrowest[0] < 0:
        line += ", %s overlaps %s" % (narrowest[1], narrowest[2])
    return report(widest[0] <= CHANNEL_LIMIT_UM and narrowest[0] >= 0, line)


def report(passed, line):
    print(("PASS " if passed else "FAIL ") + line)
    print()
    return passed


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", default="slvt,utilization,channels",
                        help="targets to judge, from slvt, utilization and channels")
    parser.add_argument("--port-floorplan", default="build/lle_port/floorplan.def")
    parser.add_argument("--port-def", default="build/lle_port/final.def", help="the partition's final layout")
    parser.add_argument("--top-def", default="build/lle_top/final.def", help="the top's placed or final layout")
    parser.add_argument("--port-lef", default="build/lle_port/views/lle_port.lef", help="the partition's abstract")
    parser.add_argument("--kit-lef-dir", default=os.path.join(flow_home, "platforms/asap7/lef"))
    arguments = parser.parse_args()

    targets = [name for name in arguments.only.split(",") if name]
    unknown = [name for name in targets if name not in ("slvt", "utilization", "channels")]
    if unknown or not targets:
        parser.error("unknown target %s" % ",".join(unknown))

    results = []
    checks = {
        "slvt": lambda: check_slvt(read_def(arguments.port_def), read_def(arguments.top_def)),
        "utilization": lambda: check_utilization(
            read_def(arguments.port_floorplan), read_def(arguments.port_def),
            read_lef([os.path.join(arguments.kit_lef_dir, name) for name in KIT_LEFS])),
        "channels": lambda: check_channels(read_def(arguments.top_def), read_lef([arguments.port_lef]), "lle_port"),
    }
    for name in targets:
        try:
            results.append(checks[name]())
        except Unreadable as error:
            print("FAIL %s: could not be measured: %s" % (name, error))
            print()
            results.append(False)
    failed = results.count(False)
    print("targets: %d of %d met" % (len(results) - failed, len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
