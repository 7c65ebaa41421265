#!/usr/bin/env python3
"""Hold a partition's or the top's layout and the flow's settings to the floorplan targets."""

import argparse
import glob
import os
import re
import sys

# Chains are planned at 400 flops. The partition has 24 scan ports for some 9,600 flops in three
# clock domains, so a domain's chains may run up to a tenth longer.
TARGETS = {
    "lle_port": {
        "rows": 274,
        "utilization": 0.54,
        "utilization_tolerance": 0.01,
        "aspect": 2.0,
        "aspect_tolerance": 0.01,
        "top_layer": "M6",
        "chain_limit": 440,
        "south": ["rx_*", "tx_*"],
        "north": ["req_*", "rsp_*", "cfg_*", "core_clk", "core_rst_n", "scan_*"],
        "lanes": 8,
    },
    "lle_top": {
        "top_layer": "M7",
        "chain_limit": 440,
        "south": ["p?_rx_*", "p?_tx_*"],
        "north": ["eng*", "core_clk", "core_rst_n", "scan_*"],
        "macro_orientations": ["N", "FN", "S", "FS"],
        "row_beside_macro": 14.0,
        "partition": "lle_port",
        "partition_channel": 12.0,
        "lane_pins": ["p?_rx_lane*", "p?_tx_lane*"],
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def passed(text):
    print("ok   " + text)


def wildcard(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    macro = {"class": "SITE", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "units": 1000.0}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[index + 2]), float(words[index + 3]), words[index + 5], word)
            design["components"][name] = {"master": words[2], "place": place}
        elif section == "PINS":
            pin = {"layers": [], "place": None, "use": "SIGNAL", "direction": ""}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]))
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
            design["pins"][name] = pin
        elif section == "NETS":
            connections = []
            layers = set()
            index = 2
            # connections come before the first "+", routing points after it
            wiring = False
            while index < len(words):
                wiring = wiring or words[index] == "+"
                if not wiring and words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4
                    continue
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layers.add(words[index + 1])
                index += 1
            design["nets"][name] = {"connections": connections, "layers": layers}


def read_settings(level):
    text = ""
    for path in sorted(glob.glob(os.path.join("flow", level, "*.tcl"))):
        with open(path) as handle:
            text += handle.read()
    settings = {}
    for key in ("rows", "aspect", "chain_limit", "keepout", "row_min", "channel_max"):
        found = re.findall(r"^\s*set\s+%s\s+([0-9.]+)" % key, text, re.M)
        if len(found) == 1:
            settings[key] = float(found[0])
    settings["signal_layers"] = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text)
    return settings


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def check_floorplan(design, macros, targets, settings):
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in design["die"]]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    if abs(aspect - targets["aspect"]) <= targets["aspect"] * targets["aspect_tolerance"]:
        passed("outline %.2f x %.2f um, aspect %.3f" % (width, height, aspect))
    else:
        fail("outline %.2f x %.2f um has aspect %.3f, not %.1f" % (width, height, aspect, targets["aspect"]))
    if settings.get("aspect") != targets["aspect"]:
        fail("flow setting aspect is %s, not %s" % (settings.get("aspect"), targets["aspect"]))

    core_area = 0.0
    for row in design["rows"]:
        site = macros.get(row[2])
        if site is None:
            fail("row site %s has no LEF" % row[2])
            continue
        count = int(row[7]) * int(row[9])
        core_area += count * site["size"][0] * site["size"][1]
    cell_area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            fail("cell %s has no LEF" % component["master"])
            continue
        if macro["class"] == "CORE" and not component["master"].startswith("TAPCELL"):
            cell_area += macro["size"][0] * macro["size"][1]
    utilization = cell_area / core_area if core_area else 0.0
    if abs(utilization - targets["utilization"]) <= targets["utilization_tolerance"]:
        passed("utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" % (100 * utilization, cell_area, core_area))
    else:
        fail("utilization %.1f%% is not %.0f%% +- %.0f" % (100 * utilization, 100 * targets["utilization"],
                                                          100 * targets["utilization_tolerance"]))
    # the outline of RTL freeze, which the die area goal holds
    if "rows" in targets and settings.get("rows") != targets["rows"]:
        fail("flow setting rows is %s, not %s" % (settings.get("rows"), targets["rows"]))


def check_pins(design, targets):
    units = design["units"]
    x0, y0, x1, y1 = [value / units for value in design["die"]]
    misplaced = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        side = None
        if any(wildcard(pattern, base) for pattern in targets["south"]):
            side = "south"
        elif any(wildcard(pattern, base) for pattern in targets["north"]):
            side = "north"
        if side is None:
            fail("pin %s belongs to no edge" % name)
            continue
        if pin["place"] is None:
            fail("pin %s is not placed" % name)
            continue
        y = pin["place"][1] / units
        edge = y0 if side == "south" else y1
        counted += 1
        if abs(y - edge) > 0.5:
            misplaced.append("%s at y %.2f, not on the %s edge" % (name, y, side))
    for text in misplaced[:10]:
        fail(text)
    if misplaced:
        fail("%d pins off their edge" % len(misplaced))
    else:
        passed("%d signal pins on their edges (PHY south, core north)" % counted)

    # lanes: each lane's pins in a stretch of its own, receive and transmit together
    if "lanes" not in targets:
        return
    spans = []
    for lane in range(targets["lanes"]):
        xs = [pin["place"][0] / units for name, pin in design["pins"].items()
              if pin["place"] and re.fullmatch(r"(rx|tx)_lane%d\[\d+\]" % lane, name)]
        if not xs:
            fail("lane %d has no pins" % lane)
            continue
        spans.append((min(xs), max(xs), lane))
    spans.sort()
    order = [lane for _, _, lane in spans]
    overlaps = [(a[2], b[2]) for a, b in zip(spans, spans[1:]) if b[0] < a[1]]
    if overlaps:
        fail("lane pins interleave: %s" % overlaps)
    elif order != sorted(order):
        fail("lanes out of order along the south edge: %s" % order)
    else:
        passed("lanes 0 to %d side by side in order, receive and transmit together" % (targets["lanes"] - 1))


def check_layers(design, targets, settings):
    top = layer_index(targets["top_layer"])
    high = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        high += ["pin %s on %s" % (name, layer) for layer in pin["layers"] if layer_index(layer) > top]
    for name, net in design["nets"].items():
        high += ["net %s on %s" % (name, layer) for layer in net["layers"] if layer_index(layer) > top]
    for text in high[:10]:
        fail(text + " above " + targets["top_layer"])
    if not high:
        passed("no signal pin or wire above %s" % targets["top_layer"])
    ranges = settings.get("signal_layers", [])
    if not ranges:
        fail("the flow sets no signal routing layers")
    for value in ranges:
        if value.split("-")[-1] != targets["top_layer"]:
            fail("flow routes signals on %s, top layer should be %s" % (value, targets["top_layer"]))


def check_macros(design, macros, targets, settings):
    units = design["units"]
    blocks = {name: component for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("class") == "BLOCK"}
    if not blocks:
        if "macro_orientations" in targets:
            fail("no macros in the layout")
        return
    if "macro_orientations" not in targets:
        fail("%d macros in a level that has none" % len(blocks))
        return
    boxes = []
    for name, component in blocks.items():
        if component["place"] is None:
            fail("macro %s not placed" % name)
            continue
        x, y, orient, status = component["place"]
        w, h = macros[component["master"]]["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((x / units, y / units, x / units + w, y / units + h, name))
        if orient not in targets["macro_orientations"]:
            fail("macro %s in orientation %s" % (name, orient))
        if status != "FIXED":
            fail("macro %s is %s, not FIXED" % (name, status))
    if settings.get("row_min", 0) < targets["row_beside_macro"]:
        fail("flow setting row_min is %s, under %.0f um" % (settings.get("row_min"), targets["row_beside_macro"]))
    if "keepout" not in settings:
        fail("the flow sets no macro keep-out")
    keepout = settings.get("keepout", 0.0)
    crowded = 0
    for name, component in design["components"].items():
        if name in blocks or component["place"] is None:
            continue
        macro = macros.get(component["master"])
        if macro is None or macro["class"] != "CORE":
            continue
        x, y = component["place"][0] / units, component["place"][1] / units
        w, h = macro["size"]
        for bx0, by0, bx1, by1, block in boxes:
            if x < bx1 + keepout and x + w > bx0 - keepout and y < by1 + keepout and y + h > by0 - keepout:
                crowded += 1
                if crowded <= 10:
                    fail("cell %s inside the keep-out of %s" % (name, block))
    if boxes and not crowded:
        passed("%d macros in legal orientations, keep-outs of %.1f um clear" % (len(boxes), keepout))
    partitions = sorted(box for box in boxes if blocks[box[4]]["master"] == targets["partition"])
    if settings.get("channel_max", 1e9) > targets["partition_channel"]:
        fail("flow setting channel_max is %s, over %.0f um" % (settings.get("channel_max"), targets["partition_channel"]))
    wide = [(a[4], b[4], b[0] - a[2]) for a, b in zip(partitions, partitions[1:])
            if b[0] - a[2] > targets["partition_channel"] + 0.001]
    for first, second, gap in wide:
        fail("channel of %.2f um between %s and %s" % (gap, first, second))
    if partitions and not wide:
        passed("%d partitions in a row, channels of at most %.0f um" % (len(partitions), targets["partition_channel"]))
    short = 0
    for row in design["rows"]:
        x = float(row[3]) / units
        y = float(row[4]) / units
        length = int(row[7]) * float(row[11]) / units
        beside = any(abs(x - bx1) < keepout + 0.5 or abs(x + length - bx0) < keepout + 0.5
                     for bx0, by0, bx1, by1, _ in boxes if by0 - 0.3 < y < by1 + 0.3)
        if beside and length < targets["row_beside_macro"]:
            short += 1
            if short <= 10:
                fail("row %s beside a macro is %.2f um long" % (row[1], length))
    if boxes and not short:
        passed("no row beside a macro shorter than %.0f um" % targets["row_beside_macro"])


def check_lane_nets(design, macros, targets):
    """Each top lane pin reaches its partition pin through its port buffer alone."""
    pin_net = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            pin_net[(owner, pin)] = net_name
    lanes = sorted(name for name in design["pins"] if any(wildcard(pattern, name.split("[")[0]) for pattern in targets["lane_pins"]))
    if not lanes:
        fail("no lane pins at the top")
        return
    crowded = []
    for name in lanes:
        outer = pin_net.get(("PIN", name))
        if outer is None:
            crowded.append("lane %s has no net" % name)
            continue
        cells = [(owner, pin) for owner, pin in design["nets"][outer]["connections"] if owner != "PIN"]
        buffers = [(owner, pin) for owner, pin in cells
                   if re.match(r"BUF", design["components"][owner]["master"]) and pin in ("A", "Y")]
        if len(cells) != 1 or len(buffers) != 1:
            crowded.append("lane %s: its net %s meets %s" % (name, outer, " ".join("%s/%s" % cell for cell in cells) or "no cell"))
            continue
        buffer, side = buffers[0]
        inner = pin_net.get((buffer, "Y" if side == "A" else "A"))
        if inner is None:
            crowded.append("lane %s: port buffer %s has no net on its other side" % (name, buffer))
            continue
        others = [(owner, pin) for owner, pin in design["nets"][inner]["connections"] if owner != buffer]
        partition = [(owner, pin) for owner, pin in others
                     if owner != "PIN" and design["components"][owner]["master"] == targets["partition"]]
        if len(others) != 1 or len(partition) != 1:
            crowded.append("lane %s: net %s beyond port buffer %s meets %s" % (
                name, inner, buffer, " ".join("%s/%s" % cell for cell in others) or "nothing"))
    for text in crowded[:10]:
        fail(text)
    if crowded:
        fail("%d of %d lane pins reach their partition through more than their port buffer" % (len(crowded), len(lanes)))
    else:
        passed("%d lane pins, each through its port buffer alone to its partition" % len(lanes))


def clock_root(design, macros, drivers, instance, pin, depth=0):
    """Follow a clock pin back through buffers, inverters and clock gates to a port or another cell."""
    net = drivers["pin_net"].get((instance, pin))
    if net is None or depth > 32:
        return None
    for owner, owner_pin in design["nets"][net]["connections"]:
        if owner == "PIN":
            return "port " + owner_pin
    driver = drivers["driver"].get(net)
    if driver is None:
        return None
    master = design["components"][driver[0]]["master"]
    if re.match(r"(BUF|INV|HB)", master):
        return clock_root(design, macros, drivers, driver[0], "A", depth + 1)
    if master.startswith("ICG"):
        return clock_root(design, macros, drivers, driver[0], "CLK", depth + 1)
    return "cell " + driver[0]


def check_scan(design, macros, targets, first_stage, settings):
    if settings.get("chain_limit", 0) > 400 or "chain_limit" not in settings:
        fail("flow setting chain_limit is %s, not 400 or less" % settings.get("chain_limit"))
    pin_net = {}
    driver = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            pin_net[(owner, pin)] = net_name
            if owner != "PIN":
                master = macros.get(design["components"][owner]["master"])
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver[net_name] = (owner, pin)
            elif design["pins"].get(pin, {}).get("direction") == "INPUT":
                driver[net_name] = ("PIN", pin)
    drivers = {"pin_net": pin_net, "driver": driver}
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}

    def loads(net):
        """Pins that a net reaches, through buffers and inverters that repair may have added."""
        found = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for owner, pin in design["nets"][current]["connections"]:
                if owner == "PIN":
                    found.append((owner, pin))
                    continue
                master = design["components"][owner]["master"]
                if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    frontier.append(pin_net.get((owner, "Y")))
                elif driver.get(current) != (owner, pin):
                    found.append((owner, pin))
        return found

    seen = set()
    chains = 0
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in[")):
        index = port[len("scan_in["):-1]
        out_net = pin_net.get(("PIN", "scan_out[%s]" % index))
        net = pin_net.get(("PIN", port))
        flops = []
        while net is not None:
            reached = loads(net)
            following = [owner for owner, pin in reached if pin == "SI" and owner in scan_flops]
            if len(following) > 1:
                fail("%s: net %s feeds %d scan inputs" % (port, net, len(following)))
                break
            if not following:
                break
            flop = following[0]
            if flop in seen:
                fail("%s: flop %s is in two chains or a loop" % (port, flop))
                break
            seen.add(flop)
            flops.append(flop)
            net = pin_net.get((flop, "QN"))
        if not flops:
            source = driver.get(out_net, ("", ""))[0]
            master = design["components"].get(source, {}).get("master", "")
            if not master.startswith("TIELO"):
                fail("scan_out[%s] of an unused chain is not tied low" % index)
            continue
        chains += 1
        if ("PIN", "scan_out[%s]" % index) not in loads(net):
            fail("%s: chain ends at %s, which does not reach scan_out[%s]" % (port, flops[-1], index))
        roots = {clock_root(design, macros, drivers, flop, "CLK") for flop in flops}
        if None in roots or len(roots) != 1:
            fail("%s: chain of %d flops spans clock roots %s" % (port, len(flops), sorted(str(r) for r in roots)))
        if len(flops) > targets["chain_limit"]:
            fail("%s: chain of %d flops, over %d" % (port, len(flops), targets["chain_limit"]))
        if any(wildcard(pattern, flops[-1]) for pattern in first_stage):
            fail("%s: chain ends on the synchronizer first stage %s" % (port, flops[-1]))
        print("     chain %-3s %4d flops, clock %s" % (index, len(flops), "".join(str(r) for r in roots)))
    loose = scan_flops - seen
    if loose:
        fail("%d scan flops in no chain, such as %s" % (len(loose), sorted(loose)[0]))
    elif chains:
        passed("%d chains hold all %d scan flops, each within one clock domain" % (chains, len(scan_flops)))
    else:
        fail("no scan chain stitched")

    enable = pin_net.get(("PIN", "scan_en"))
    reached = set()
    frontier = [enable] if enable else []
    while frontier:
        net = frontier.pop()
        for owner, pin in design["nets"][net]["connections"]:
            if owner in scan_flops and pin == "SE":
                reached.add(owner)
            elif owner != "PIN" and pin == "A" and re.match(r"BUF", design["components"][owner]["master"]):
                following = pin_net.get((owner, "Y"))
                if following:
                    frontier.append(following)
    if reached == scan_flops and scan_flops:
        passed("scan_en reaches all %d scan enables through buffers" % len(scan_flops))
    else:
        fail("scan_en reaches %d of %d scan enables" % (len(reached), len(scan_flops)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--floorplan", help="DEF of the floorplan, for utilization and aspect")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro")
    parser.add_argument("--only", choices=["lanes"],
                        help="only this part, for a database after placement, where repair has added cells")
    parser.add_argument("layout", help="DEF of the placed design")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7_tech_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + arguments.lef
    if not lefs:
        fail("no kit LEF under %s" % platform)
        return 1
    macros = read_lef(lefs)
    targets = TARGETS[arguments.level]
    settings = read_settings(arguments.level)
    setup = open(os.path.join("flow", arguments.level, "setup.tcl")).read()
    first_stage = re.findall(r"set scan_first_stage \{([^}]*)\}", setup)
    first_stage = first_stage[0].split() if first_stage else ["*stage1_q*"]

    if arguments.only == "lanes":
        if "lane_pins" not in targets:
            fail("%s has no lane nets to check" % arguments.level)
        else:
            check_lane_nets(read_def(arguments.layout), macros, targets)
    elif arguments.level == "lle_port":
        if not arguments.floorplan:
            fail("the partition's check needs the floorplan DEF")
        else:
            check_floorplan(read_def(arguments.floorplan), macros, targets, settings)
    if arguments.only is None:
        design = read_def(arguments.layout)
        check_pins(design, targets)
        check_layers(design, targets, settings)
        check_macros(design, macros, targets, settings)
        if "lane_pins" in targets:
            check_lane_nets(design, macros, targets)
        check_scan(design, macros, targets, first_stage, settings)

    if failures:
        print("FLOORPLAN CHECK FAIL: %d items" % len(failures))
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
