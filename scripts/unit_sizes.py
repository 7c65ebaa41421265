#!/usr/bin/env python3
"""Cells, flip-flops and area by unit, from separate syntheses, against each level's flat synthesis."""

import argparse
import collections
import os
import re
import sys

COUNT_PATTERN = re.compile(r"^(\w+) (\S+)$")
CELL_PATTERN = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_[A-Z]+)$")
INSTANCE_PATTERN = re.compile(r"^\s*(\w+)\s+(?:#\(.*\)\s+)?\\?(\S+)\s*\(", re.M)
FLOP_PATTERN = re.compile(r"^\s*(?:DFF|SDF)\w*_ASAP7_75t_[A-Z]+\s+\\?(\S+)\s*\(", re.M)


class Unreadable(Exception):
    pass


def read_file(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))


def read_counts(folder):
    """The synthesis's own counts, and the inverters and clock gates from its cell report."""
    counts = {}
    for line in read_file(os.path.join(folder, "synth.counts")).splitlines():
        if line.startswith("design "):
            continue
        match = COUNT_PATTERN.match(line)
        if not match:
            raise Unreadable("%s/synth.counts: unparsed line %r" % (folder, line))
        counts[match.group(1)] = float(match.group(2))
    for key in ("cells", "flops", "area", "ties"):
        if key not in counts:
            raise Unreadable("%s/synth.counts: no %s" % (folder, key))
    counts["inverters"] = 0
    counts["clock_gates"] = 0
    for line in read_file(os.path.join(folder, "synth.cells")).splitlines():
        match = CELL_PATTERN.match(line)
        if not match:
            continue
        if match.group(3).startswith("INVx"):
            counts["inverters"] += int(match.group(1))
        if match.group(3).startswith("ICG"):
            counts["clock_gates"] += int(match.group(1))
    return counts


def unit_instances(boxed_netlist, units):
    """Instance paths of each unit in the level's netlist with its units boxed."""
    found = collections.defaultdict(list)
    for module, name in INSTANCE_PATTERN.findall(read_file(boxed_netlist)):
        if module in units:
            found[module].append(name)
    missing = [unit for unit in units if unit not in found]
    if missing:
        raise Unreadable("%s: no instance of %s" % (boxed_netlist, " ".join(missing)))
    return found


def flat_flops(netlist, instances):
    """Flip-flops of the flat netlist by the instance path that their names begin with."""
    by_instance = collections.Counter()
    total = 0
    paths = sorted((path for names in instances.values() for path in names), key=len, reverse=True)
    for name in FLOP_PATTERN.findall(read_file(netlist)):
        total += 1
        for path in paths:
            if name.startswith(path + "."):
                by_instance[path] += 1
                break
    return by_instance, total


def level(name, units, unit_dir, flat_dir):
    own = read_counts(os.path.join(unit_dir, name))
    flat = read_counts(flat_dir)
    instances = unit_instances(os.path.join(unit_dir, name, "synth.v"), units)
    flops_by_instance, flat_flop_count = flat_flops(os.path.join(flat_dir, "synth.v"), instances)
    if flat_flop_count != int(flat["flops"]):
        raise Unreadable("%s/synth.v: %d flip-flops by name, %d counted" % (flat_dir, flat_flop_count, flat["flops"]))

    faults = []
    rows = []
    total = collections.Counter()
    for unit in units:
        counts = read_counts(os.path.join(unit_dir, unit))
        number = len(instances[unit])
        for path in instances[unit]:
            if flops_by_instance[path] != int(counts["flops"]):
                faults.append("%s %s: %d flip-flops alone, %d in the flat netlist"
                              % (name, path, counts["flops"], flops_by_instance[path]))
        rows.append((unit, number, counts))
        for key in ("cells", "flops", "area", "inverters", "ties", "clock_gates"):
            total[key] += number * counts[key]
    own_flops = flat_flop_count - sum(flops_by_instance.values())
    if own_flops != int(own["flops"]):
        faults.append("%s own logic: %d flip-flops boxed, %d in the flat netlist" % (name, own["flops"], own_flops))

    print("%s (units from %s, flat from %s)" % (name, unit_dir, flat_dir))
    print("%-18s %9s %8s %8s %10s %9s %5s %4s" % ("unit", "instances", "cells", "flops", "area_um2", "inverters", "ties", "icg"))
    for unit, number, counts in rows:
        print("%-18s %9d %8d %8d %10.1f %9d %5d %4d" % (unit, number, counts["cells"], counts["flops"], counts["area"],
                                                       counts["inverters"], counts["ties"], counts["clock_gates"]))
    print("%-18s %9s %8d %8d %10.1f %9d %5d %4d" % ("own logic", "", own["cells"], own["flops"], own["area"],
                                                   own["inverters"], own["ties"], own["clock_gates"]))
    for key in ("cells", "flops", "area", "inverters", "ties", "clock_gates"):
        total[key] += own[key]
    print("%-18s %9s %8d %8d %10.1f %9d %5d %4d" % ("sum", "", total["cells"], total["flops"], total["area"],
                                                   total["inverters"], total["ties"], total["clock_gates"]))
    print("%-18s %9s %8d %8d %10.1f %9d %5d %4d" % ("flat", "", flat["cells"], flat["flops"], flat["area"],
                                                   flat["inverters"], flat["ties"], flat["clock_gates"]))
    difference = total["cells"] - flat["cells"]
    print("difference: %+d cells (%+.1f%% of the flat), %+d of them inverters, %+.1f um2, %+d flip-flops"
          % (difference, 100.0 * difference / flat["cells"], total["inverters"] - flat["inverters"],
             total["area"] - flat["area"], total["flops"] - flat["flops"]))
    print()
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", required=True, help="folder of the unit syntheses")
    parser.add_argument("--port-units", nargs="+", required=True)
    parser.add_argument("--top-units", nargs="+", required=True)
    parser.add_argument("--port-flat", required=True, help="folder of the partition's flat synthesis")
    parser.add_argument("--top-flat", required=True, help="folder of the top's flat synthesis")
    arguments = parser.parse_args()

    try:
        faults = level("lle_port", arguments.port_units, arguments.units, arguments.port_flat)
        faults += level("lle_top", arguments.top_units, arguments.units, arguments.top_flat)
    except Unreadable as error:
        print("error: %s" % error)
        return 1
    for fault in faults:
        print("FAIL %s" % fault)
    if faults:
        return 1
    print("PASS every unit's flip-flops match the flat netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
