#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import bisect
import glob
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKBUF", "CKINV")
CHECKS = ("utilization", "halos", "pins", "macros", "layers", "reservation", "chains")
# with a spare-cell array
SPARE_CHECKS = ("spares",)
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
# a settings file read from beside another
SOURCED = re.compile(r"^source \[file join \[file dirname \[info script\]\] ([^\]]+)\]", re.M)


def read_settings(path):
    """Plain `set name value` lines of the flow's settings, braces joined, after those of the
    settings files that it sources beside itself."""
    settings = {}
    text = open(path).read()
    for match in SOURCED.finditer(text):
        settings.update(read_settings(os.path.join(os.path.dirname(path), *match.group(1).split())))
    position = 0
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        if match.start() < position:
            continue
        index = match.end()
        depth = 0
        value = []
        while index < len(text):
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "\n" and depth == 0 and (not value or value[-1] != "\\"):
                break
            value.append(char)
            index += 1
        position = index
        settings[match.group(1)] = "".join(value).replace("\\\n", " ").strip()
    return settings


def tcl_list(value):
    """Top-level words of a Tcl list; a word in braces is kept whole."""
    value = value.strip()
    if value.startswith("{") and value.endswith("}") and closing_brace(value) == len(value) - 1:
        value = value[1:-1]
    words = []
    index = 0
    while index < len(value):
        if value[index].isspace():
            index += 1
        elif value[index] == "{":
            end = closing_brace(value, index)
            words.append(value[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(value) and not value[end].isspace():
                end += 1
            words.append(value[index:end])
            index = end
    return words


def closing_brace(text, start=0):
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index
    return -1


def read_lef_masters(platform_dir):
    masters = {}
    for path in glob.glob(os.path.join(platform_dir, "lef", "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def statements(lines):
    """DEF statements of a section, each as a token list up to its semicolon."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1].endswith(";"):
            yield tokens
            tokens = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "tracks": {}, "blockages": [], "nets": {}, "vias": []}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and words[1:2] == [section]:
                parse_section(design, section, body)
                section = None
                body = []
            else:
                body.append(line)
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step, words[2]))
        elif words[0] == "TRACKS":
            design["tracks"].setdefault(words[-2], []).append((words[1], int(words[2]), int(words[4]), int(words[6])))
    return design


def parse_section(design, section, lines):
    for tokens in statements(lines):
        if tokens[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            location = None
            orient = None
            halo = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (int(tokens[index + 2]), int(tokens[index + 3]))
                    orient = tokens[index + 5]
                elif token == "HALO":
                    halo = [int(tokens[index + offset]) for offset in range(1, 5)]
            design["components"][name] = {"master": master, "location": location, "orient": orient, "halo": halo}
        elif section == "PINS":
            name = tokens[1]
            pin = {"layers": [], "location": None}
            for index, token in enumerate(tokens):
                if token == "LAYER":
                    pin["layers"].append(tokens[index + 1])
                elif token in ("PLACED", "FIXED"):
                    pin["location"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                elif token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
            design["pins"][name] = pin
        elif section == "BLOCKAGES":
            if "LAYER" in tokens and "RECT" in tokens:
                layer = tokens[tokens.index("LAYER") + 1]
                numbers = [int(token) for token in tokens[tokens.index("RECT"):] if re.fullmatch(r"-?\d+", token)]
                design["blockages"].append((layer, numbers[:4]))
        elif section == "NETS":
            name = tokens[1]
            connections = []
            layers = set()
            index = 2
            while index < len(tokens):
                if tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                    connections.append((tokens[index + 1], tokens[index + 2]))
                    index += 4
                    continue
                if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layers.add(tokens[index + 1])
                index += 1
            design["nets"][name] = {"connections": connections, "layers": layers}
        elif section == "SPECIALNETS":
            for index, token in enumerate(tokens):
                if token == ")" and index + 1 < len(tokens) and re.match(r"VIA\d\d$", tokens[index + 1]):
                    x, y = tokens[index - 2], tokens[index - 1]
                    if re.fullmatch(r"-?\d+", x) and re.fullmatch(r"-?\d+", y):
                        design["vias"].append((tokens[index + 1], int(x), int(y)))


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, check, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {check}: {text}")
        if not passed:
            self.failures += 1


def macro_boxes(design, masters, units):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK") or component["location"] is None:
            continue
        width, height = (round(size * units) for size in master["size"])
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def core_box(settings, units):
    margin = round(float(settings["core_margin"]) * units)
    width = round(int(settings["core_sites"]) * float(settings["site_width"]) * units)
    height = round(int(settings["core_rows"]) * float(settings["row_height"]) * units)
    return (margin, margin, margin + width, margin + height)


def check_utilization(report, design, settings, masters, units, target, band):
    core = core_box(settings, units)
    halo = round(float(settings["macro_halo"]) * units)
    blocked = 0
    for x1, y1, x2, y2 in macro_boxes(design, masters, units).values():
        x1, y1 = max(x1 - halo, core[0]), max(y1 - halo, core[1])
        x2, y2 = min(x2 + halo, core[2]), min(y2 + halo, core[3])
        blocked += (x2 - x1) * (y2 - y1)
    cells = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"].startswith("CORE"):
            cells += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    free = core_area - blocked / units ** 2
    utilization = 100.0 * cells / free
    report.result("utilization", abs(utilization - target) <= band,
                  f"{cells:.1f} um2 of cells over {free:.1f} um2 (core {core_area:.1f} less macros and halos) = "
                  f"{utilization:.1f}% (target {target:.0f} +- {band:.0f})")


def check_halos(report, design, settings, masters, units):
    halo = round(float(settings["macro_halo"]) * units)
    boxes = macro_boxes(design, masters, units)
    missing = [name for name in boxes if design["components"][name]["halo"] != [halo] * 4]
    intruding = []
    for name, (x1, y1, x2, y2) in boxes.items():
        for rx1, ry, rx2, _ in design["rows"]:
            height = round(float(settings["row_height"]) * units)
            if rx1 < x2 + halo and rx2 > x1 - halo and ry < y2 + halo and ry + height > y1 - halo:
                intruding.append(name)
                break
    report.result("halos", not missing and not intruding and len(boxes) > 0,
                  f"{len(boxes)} macros with a {settings['macro_halo']} um halo; missing on {len(missing)}, "
                  f"rows inside the keep-out of {len(intruding)}" + (f" ({', '.join(sorted(missing + intruding)[:4])})" if missing or intruding else ""))


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design, settings, units):
    sides = tcl_list(settings["pin_sides"])
    rules = [(sides[index], sides[index + 1], tcl_list(sides[index + 2])) for index in range(0, len(sides), 3)]
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            if pin.get("layers"):
                wrong.append(f"{name} unplaced")
            continue
        base = name.split("[")[0]
        rule = None
        for prefix, side, layers in rules:
            if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
                rule = (side, layers)
        if rule is None:
            continue
        counted += 1
        side = pin_side(pin["location"], design["die"])
        if side != rule[0] or not set(pin["layers"]) <= set(rule[1]):
            wrong.append(f"{name} on {side} {'/'.join(pin['layers'])}")
    clk = design["pins"].get("clk")
    window = [float(value) for value in tcl_list(settings["clk_window"])]
    margin = float(settings["core_margin"])
    clk_x = clk["location"][0] / units - margin if clk and clk["location"] else None
    clk_ok = clk_x is not None and window[0] <= clk_x <= window[1]
    report.result("pins", not wrong and counted > 0 and clk_ok,
                  f"{counted} signal pins, {len(wrong)} on the wrong side or layer"
                  + (f" ({', '.join(wrong[:4])})" if wrong else "")
                  + (f"; clk at {clk_x:.1f} um" if clk_x is not None else "; clk not placed"))


def check_macros(report, design, settings, masters, units):
    core = core_box(settings, units)
    boxes = macro_boxes(design, masters, units)
    by_wrapper = {}
    for name in boxes:
        wrapper = re.split(r"[./]", name.lstrip("\\"))[0]
        by_wrapper[wrapper] = name
    problems = []
    tolerance = round(0.05 * units)
    for row, edge in (("north_row", "north"), ("south_row", "south")):
        wrappers = tcl_list(settings[row])
        orients = tcl_list(settings[row.replace("row", "orient")])
        previous_x = None
        for index, wrapper in enumerate(wrappers):
            name = by_wrapper.get(wrapper)
            if name is None:
                problems.append(f"{wrapper} missing")
                continue
            x1, y1, x2, y2 = boxes[name]
            orient = ORIENTATIONS.get(design["components"][name]["orient"], "?")
            if orient != orients[index % 2]:
                problems.append(f"{wrapper} {orient}, not {orients[index % 2]}")
            if edge == "north" and abs(y2 - core[3]) > tolerance:
                problems.append(f"{wrapper} {(core[3] - y2) / units:.3f} um below the north edge")
            if edge == "south" and abs(y1 - core[1]) > tolerance:
                problems.append(f"{wrapper} {(y1 - core[1]) / units:.3f} um above the south edge")
            if previous_x is not None and x1 <= previous_x:
                problems.append(f"{wrapper} out of order")
            previous_x = x1
    layout = f"facing pairs around {float(settings['channel']):g} um channels"
    north = sorted(boxes[by_wrapper[wrapper]] for wrapper in tcl_list(settings["north_row"]) if wrapper in by_wrapper)
    if "macro_spacing" in settings and north:
        # a derivative's own width for each space, measured along the north row
        spaces = [(after[0] - before[2]) / units for before, after in zip(north, north[1:])] + [(core[2] - north[-1][2]) / units]
        layout = f"spaces of {'/'.join(f'{space:.2f}' for space in spaces)} um after the north macros"
    report.result("macros", not problems and len(boxes) == 14,
                  f"{len(boxes)} macros, {layout}"
                  + (f"; {'; '.join(problems[:6])}" if problems else ", orientation and order as planned"))


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def check_layers(report, design, settings):
    low, high = settings["signal_layers"].split("-")
    top_allowed = layer_number(settings["reserved_layer"])
    wired = set()
    for net in design["nets"].values():
        wired |= net["layers"]
    pins = {layer for pin in design["pins"].values() if pin.get("use") not in ("POWER", "GROUND")
            for layer in pin["layers"]}
    above = sorted(layer for layer in wired | pins if layer_number(layer) > top_allowed)
    passed = layer_number(low) >= 1 and layer_number(high) == top_allowed and not above
    report.result("layers", passed,
                  f"signals on {low}..{high}, wires and pins found on {', '.join(sorted(wired | pins)) or 'no layer yet'}"
                  + (f"; above {settings['reserved_layer']}: {', '.join(above)}" if above else ""))


def check_reservation(report, design, settings, units):
    layer = settings["reserved_layer"]
    every = int(settings["reserved_every"])
    grids = [track for track in design["tracks"].get(layer, []) if track[0] == "X"]
    if not grids:
        report.result("reservation", False, f"no {layer} tracks in the DEF")
        return
    _, start, count, step = grids[0]
    reserved = [start + index * step for index in range(0, count, every)]
    die = design["die"]
    blocked = set()
    for blockage_layer, (x1, y1, x2, y2) in design["blockages"]:
        if blockage_layer == layer and y1 <= die[1] and y2 >= die[3]:
            blocked.add((x1 + x2) // 2)
    missing = [x for x in reserved if x not in blocked]
    period = step * every
    through = [via for via in design["vias"] if via[0] in ("VIA67", "VIA78")
               and abs((via[1] - start) - round((via[1] - start) / period) * period) < step // 2]
    report.result("reservation", not missing and not through,
                  f"{len(reserved) - len(missing)} of {len(reserved)} reserved {layer} tracks blocked over the die, "
                  f"{len(through)} of {sum(via[0] == 'VIA67' for via in design['vias'])} supply stacks through it on them")


def check_chains(report, design, settings, masters):
    chains = int(settings["scan_chains"])
    scan_in, scan_out, enable = settings["scan_in_port"], settings["scan_out_port"], settings["scan_enable_port"]
    pins_of = {}
    net_of_port = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                net_of_port[pin] = net_name
            else:
                pins_of.setdefault(inst, {})[pin] = net_name

    def master(inst):
        return design["components"].get(inst, {}).get("master", "")

    def loads(net_name, pin_name):
        return [inst for inst, pin in design["nets"][net_name]["connections"] if pin == pin_name and inst != "PIN"]

    def driver_port(net_name, depth=0):
        """Port reached backwards through buffers, inverters and clock gates."""
        if net_name is None or depth > 64:
            return None
        for inst, pin in design["nets"][net_name]["connections"]:
            if inst == "PIN":
                return pin
        for inst, pin in design["nets"][net_name]["connections"]:
            if pin in ("Y", "GCLK"):
                source = "CLK" if pin == "GCLK" else "A"
                return driver_port(pins_of.get(inst, {}).get(source), depth + 1)
        return None

    def next_stage(net_name):
        """Scan flops fed by this net, through repair buffers."""
        found = loads(net_name, "SI")
        for inst, pin in design["nets"][net_name]["connections"]:
            if pin == "A" and master(inst).startswith(BUFFER_PREFIXES):
                found += next_stage(pins_of[inst]["Y"]) if "Y" in pins_of.get(inst, {}) else []
        return found

    def passes(inst, pin):
        """A repair buffer, or the AND of a scan output with the scan enable."""
        if "Y" not in pins_of.get(inst, {}):
            return False
        if pin == "A" and master(inst).startswith(BUFFER_PREFIXES):
            return True
        other = {"A": "B", "B": "A"}.get(pin)
        return other is not None and master(inst).startswith("AND2") and enable_polarity(pins_of[inst].get(other)) == 0

    def enable_polarity(net_name):
        """Inversions between the scan enable port and this net, or None if it comes from elsewhere."""
        inverted = 0
        for _ in range(64):
            if net_name is None:
                return None
            connections = design["nets"][net_name]["connections"]
            if any(inst == "PIN" for inst, pin in connections):
                return inverted if ("PIN", enable) in connections else None
            drivers = [inst for inst, pin in connections if pin == "Y" and master(inst).startswith(BUFFER_PREFIXES)]
            if len(drivers) != 1:
                return None
            inverted ^= master(drivers[0]).startswith(("INV", "CKINV"))
            net_name = pins_of[drivers[0]].get("A")
        return None

    def reaches_port(net_name, port):
        if f"{port}" in [pin for inst, pin in design["nets"][net_name]["connections"] if inst == "PIN"]:
            return True
        return any(reaches_port(pins_of[inst]["Y"], port) for inst, pin in design["nets"][net_name]["connections"]
                   if passes(inst, pin))

    problems = []
    stitched = 0
    on_chains = set()
    for index in range(chains):
        start = net_of_port.get(f"{scan_in}[{index}]")
        if start is None:
            problems.append(f"{scan_in}[{index}] drives nothing")
            continue
        net_name = start
        domains = set()
        length = 0
        while True:
            stages = next_stage(net_name)
            if len(stages) != 1:
                if not reaches_port(net_name, f"{scan_out}[{index}]"):
                    problems.append(f"chain {index} breaks after {length} flops")
                break
            flop = stages[0]
            if flop in on_chains:
                problems.append(f"chain {index} loops at {flop}")
                break
            on_chains.add(flop)
            length += 1
            domains.add(driver_port(pins_of[flop].get("CLK")))
            net_name = pins_of[flop].get("QN")
            if net_name is None:
                problems.append(f"chain {index} ends open at {flop}")
                break
        if length:
            stitched += 1
        if len(domains) != 1:
            problems.append(f"chain {index} has clocks {sorted(str(domain) for domain in domains)}")
    scan_flops = [inst for inst, component in design["components"].items() if component["master"].startswith("SDF")]
    off = [inst for inst in scan_flops if inst not in on_chains]
    no_enable = [inst for inst in scan_flops if driver_port(pins_of.get(inst, {}).get("SE")) != enable]
    plain = [inst for inst, component in design["components"].items()
             if re.match(r"(DFF|ASYNC_DFF)", component["master"])]
    report.result("chains", not problems and not off and not no_enable and stitched == chains,
                  f"{stitched} of {chains} chains stitched, {len(on_chains)} scan flops on them, {len(off)} off, "
                  f"{len(no_enable)} without {enable}, {len(plain)} plain flops left (synchronizers)"
                  + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_spares(report, design, settings, masters, units, limit):
    """Every standard cell within the limit of its nearest spare cluster, each cluster complete."""
    expected = {}
    for row in ("spare_lower_row", "spare_upper_row"):
        words = tcl_list(settings[row])
        for kind, count, master in zip(words[0::3], words[1::3], words[2::3]):
            for number in range(int(count)):
                expected[f"{kind}{number}"] = master
    clusters = {}
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("CORE") or component["location"] is None:
            continue
        width, height = (size * units for size in master["size"])
        centre = (component["location"][0] + width / 2, component["location"][1] + height / 2)
        match = SPARE_NAME.fullmatch(name)
        if match:
            cluster = clusters.setdefault((int(match.group(1)), int(match.group(2))), {"cells": {}, "points": []})
            cluster["cells"][match.group(3) + match.group(4)] = component["master"]
            cluster["points"].append(centre)
        elif not master["class"].startswith("CORE WELLTAP") and not component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            cells.append(centre)
    incomplete = sorted(f"spare_{c}_{r}" for (c, r), cluster in clusters.items() if cluster["cells"] != expected)
    centres = []
    for cluster in clusters.values():
        xs, ys = zip(*cluster["points"])
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    worst = None
    if centres and cells:
        # clusters sorted by x, searched outward from each cell
        centres.sort()
        keys = [x for x, _ in centres]
        worst = 0.0
        for x, y in cells:
            best = float("inf")
            start = bisect.bisect_left(keys, x)
            for direction, indices in ((1, range(start, len(centres))), (-1, range(start - 1, -1, -1))):
                for index in indices:
                    cx, cy = centres[index]
                    if abs(cx - x) >= best:
                        break
                    best = min(best, ((cx - x) ** 2 + (cy - y) ** 2) ** 0.5)
            worst = max(worst, best)
        worst /= units
    passed = bool(clusters) and not incomplete and worst is not None and worst <= limit
    text = f"{len(clusters)} clusters of {len(expected)} cells"
    if incomplete:
        text += f", {len(incomplete)} incomplete ({', '.join(incomplete[:4])})"
    text += f"; largest distance from a standard cell to its nearest cluster " + \
        (f"{worst:.1f} um" if worst is not None else "not measured") + f" (at most {limit:g} um)"
    report.result("spares", passed, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--utilization-def", help="DEF before repair (scan stage), for utilization; default the placed DEF")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--override", help="trial settings read after the flow's own (PNR_SETTINGS)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of " + ",".join(CHECKS + SPARE_CHECKS))
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--band", type=float, default=4.0)
    parser.add_argument("--spare-distance", type=float, default=15.0, help="largest distance to a spare cluster, um")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if args.override:
        settings.update(read_settings(args.override))
    masters = read_lef_masters(args.platform)
    design = read_def(args.def_file)
    units = design.get("units", 1000)
    checks = args.checks.split(",")
    if args.checks == ",".join(CHECKS) and "spare_pitch" in settings:
        checks += list(SPARE_CHECKS)
    report = Report()
    if "utilization" in checks:
        before = read_def(args.utilization_def) if args.utilization_def else design
        check_utilization(report, before, settings, masters, units, args.target, args.band)
    if "halos" in checks:
        check_halos(report, design, settings, masters, units)
    if "pins" in checks:
        check_pins(report, design, settings, units)
    if "macros" in checks:
        check_macros(report, design, settings, masters, units)
    if "layers" in checks:
        check_layers(report, design, settings)
    if "reservation" in checks:
        check_reservation(report, design, settings, units)
    if "chains" in checks:
        check_chains(report, design, settings, masters)
    if "spares" in checks:
        check_spares(report, design, settings, masters, units, args.spare_distance)
    print(f"{report.failures} of {len(checks)} checks failed" if report.failures else f"all {len(checks)} checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
