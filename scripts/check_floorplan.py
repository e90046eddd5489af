#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

import scan_shift

from change_list import read_changes
from report import Report

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CLOSED_LAYERS = {"M1", "M2", "M3", "M4"}
MACRO_ORIENTATIONS = {"N", "FN"}
# macros move by up to one M4 track so that their pins lie on tracks, and by
# up to one period of the M3 and M5 tracks across them
PIN_TRACK = 0.048
TRACK_PERIOD = 0.144
SCAN_TWINS = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOPS = re.compile(r"^DFFHQNx\d_ASAP7_75t_(R|L|SL)$")


def read_config(path):
    """The exported settings of a flow configuration, with those of the files
    that it includes first, as make reads them (paths from the project's root)."""
    settings = {}
    for line in open(path):
        included = re.match(r"^include\s+(\S+)\s*$", line)
        if included:
            settings.update(read_config(included.group(1)))
        match = re.match(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    grid = 0.001
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                name = words[1]
                masters[name] = {"class": None, "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, grid


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in re.split(r"^\s*-\s", match.group(1), flags=re.M) if item.strip()]


def read_def(path):
    text = open(path).read()
    layout = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    layout["die"] = die
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site = match.group(1)
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append({"site": site, "x": x, "y": y, "across": across, "up": up, "step_x": step_x, "step_y": step_y})
    layout["rows"] = rows

    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        components.append({
            "name": words[0], "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        })
    layout["components"] = components

    pins = []
    for item in statements(text, "PINS"):
        name = item.split()[0]
        layer = re.search(r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        pins.append({
            "name": name,
            "direction": direction.group(1) if direction else None,
            "supply": bool(re.search(r"\+\s*USE\s+(POWER|GROUND)", item)),
            "layer": layer.group(1) if layer else None,
            "shape": [int(value) for value in layer.groups()[1:]] if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        })
    layout["pins"] = pins

    blockages = []
    for item in statements(text, "BLOCKAGES"):
        kind = "placement" if item.startswith("PLACEMENT") else None
        layer = re.match(r"LAYER\s+(\w+)", item)
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            blockages.append({"kind": kind or "routing", "layer": layer.group(1) if layer else None,
                              "rect": [int(value) for value in rect]})
    layout["blockages"] = blockages

    layout["special"] = wires(statements(text, "SPECIALNETS"), special=True)
    layout["nets"] = wires(statements(text, "NETS"), special=False)
    layout["connections"] = {}
    for item in statements(text, "NETS"):
        name = item.split()[0]
        layout["connections"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    return layout


def wires(items, special):
    found = []
    for item in items:
        name = item.split()[0]
        for segment in re.split(r"\+\s*ROUTED|\bNEW\b", item)[1:]:
            words = segment.split()
            if not words or words[0] not in ROUTING_LAYERS:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", segment)
            width = int(words[1]) if special and len(words) > 1 and words[1].isdigit() else 0
            coordinates = []
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                coordinates.append(last)
            if coordinates:
                xs = [point[0] for point in coordinates]
                ys = [point[1] for point in coordinates]
                half = width // 2
                found.append({"net": name, "layer": layer,
                              "rect": [min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half]})
    return found


def read_spare_plan(path):
    """Each planned spare flop's group, and each group's low ties."""
    try:
        lines = [line for line in open(path, newline="").read().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise ValueError(f"cannot read the spare plan: {error}")
    rows = list(csv.DictReader(lines))
    if not rows or not {"group", "instance", "master"} <= set(rows[0]):
        raise ValueError(f"{path}: no group, instance and master columns, or no rows")
    flops = {}
    ties = {}
    for row in rows:
        if SCAN_TWINS.match(row["master"] or ""):
            flops[row["instance"]] = row["group"]
        elif (row["master"] or "").startswith("TIELO"):
            ties.setdefault(row["group"], set()).add(row["instance"])
    return {"flops": flops, "ties": ties}


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def footprint(component, masters, units):
    width, height = masters[component["master"]]["size"]
    width, height = round(width * units), round(height * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--constraints", required=True, help="the SDC that times the scan ports")
    parser.add_argument("--spares", help="the spare plan, whose flops are tied off and stand on no chain")
    parser.add_argument("--used", help="a metal-only change list, whose spare flops are judged as the change connects them")
    arguments = parser.parse_args()
    spare_plan = None
    changed_pins = {}
    if arguments.used and not arguments.spares:
        print("floorplan check: --used needs the spare plan (--spares)", file=sys.stderr)
        return 2
    if arguments.spares:
        try:
            spare_plan = read_spare_plan(arguments.spares)
            if arguments.used:
                for row in read_changes(arguments.used):
                    if row["instance"] in spare_plan["flops"]:
                        changed_pins.setdefault(row["instance"], set()).add(row["pin"])
        except ValueError as error:
            print(f"floorplan check: {error}", file=sys.stderr)
            return 2

    settings = read_config(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef", "fakeram7_64x256.lef")]
    masters, grid = read_lef(lefs)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    units = placed["units"]
    report = Report()

    die = [round(float(value) * units) for value in settings["DIE_AREA"].split()]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    core = [round(float(value) * units) for value in settings["CORE_AREA"].split()]
    margin = core[0] / units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    keepout_size = float(settings["KEEPOUT_SIZE"])
    keepout = [round((die_width / 3 - keepout_size / 2) * units), round((die_height / 2 - keepout_size / 2) * units)]
    keepout += [keepout[0] + round(keepout_size * units), keepout[1] + round(keepout_size * units)]

    def is_macro(component):
        return masters[component["master"]]["class"] == "BLOCK"

    def is_tap(component):
        return masters[component["master"]]["class"] == "CORE WELLTAP"

    # utilization at the floorplan, from the scan-mapped netlist, and once placed
    def utilization_of(layout):
        cells = macros = 0.0
        for component in layout["components"]:
            width, height = masters[component["master"]]["size"]
            if is_macro(component):
                macros += width * height
            elif not is_tap(component):
                cells += width * height
        return cells, macros, 100 * (cells + macros) / (core_area - keepout_size ** 2)

    # the outline against the settings fixed at RTL freeze, in both layouts
    problems = []
    for name, layout in (("floorplan", floorplan), ("placement", placed)):
        if layout["die"] != die:
            problems.append(f"the {name}'s die is " + "({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(
                *[value / units for value in layout["die"]]) + f", not DIE_AREA {settings['DIE_AREA']}")
        boxes = []
        for row in layout["rows"]:
            width, height = (round(value * units) for value in masters[row["site"]]["size"])
            boxes.append([row["x"], row["y"], row["x"] + (row["across"] - 1) * row["step_x"] + width,
                          row["y"] + (row["up"] - 1) * row["step_y"] + height])
        extent = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)] \
            if boxes else None
        if extent != core:
            shown = "no rows" if extent is None else "rows over ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(
                *[value / units for value in extent])
            problems.append(f"the {name} has {shown}, not CORE_AREA {settings['CORE_AREA']}")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if abs(aspect - 1.6) > 0.01:
        problems.append(f"the core's aspect is {aspect:.3f}, not 1.6")
    report.item("outline", problems, f"die {die_width:.3f} x {die_height:.3f} um, "
                f"core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um, aspect {aspect:.3f}")

    # utilization in the fixed outline, reported against the frozen netlist's
    cell_area, macro_area, utilization = utilization_of(floorplan)
    placed_utilization = utilization_of(placed)[2]
    report.info("utilization", f"{utilization:.2f}% of the core less the keep-out ({cell_area:.0f} um2 cells, "
                f"{macro_area:.0f} um2 macros) against {settings['FREEZE_UTILIZATION']}% at freeze, "
                f"{placed_utilization:.2f}% once placed")

    # keep-out
    problems = []
    placement = [b for b in placed["blockages"] if b["kind"] == "placement" and b["rect"] == keepout]
    if not placement:
        problems.append("no placement blockage covers the keep-out")
    for layer in sorted(CLOSED_LAYERS):
        if not [b for b in placed["blockages"] if b["layer"] == layer and b["rect"] == keepout]:
            problems.append(f"no {layer} obstruction covers the keep-out")
    for component in placed["components"]:
        if component["x"] is not None and overlaps(footprint(component, masters, units), keepout):
            problems.append(f"{component['name']} ({component['master']}) lies in the keep-out")
    for wire in placed["special"] + placed["nets"]:
        if wire["layer"] in CLOSED_LAYERS and overlaps(wire["rect"], keepout):
            problems.append(f"{wire['layer']} wire of {wire['net']} in the keep-out")
    for pin in placed["pins"]:
        if pin["layer"] in CLOSED_LAYERS and pin["x"] is not None:
            shape = [pin["x"] + pin["shape"][0], pin["y"] + pin["shape"][1], pin["x"] + pin["shape"][2], pin["y"] + pin["shape"][3]]
            if overlaps(shape, keepout):
                problems.append(f"pin {pin['name']} in the keep-out")
    report.item("keep-out", problems, "24 x 24 um at a third of the width and mid-height: " +
                "({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*[value / units for value in keepout]))

    # macros
    problems = []
    macros = [component for component in placed["components"] if is_macro(component)]
    lanes = len([m for m in macros if "u_carry_ram" in m["name"]])
    share = (core[2] - core[0]) / max(1, lanes)
    centre = (die[0] + die[2]) / 2
    grid_units = max(1, round(grid * units))
    carry = {}
    for index, macro in enumerate(macros):
        name = macro["name"].replace("\\", "")
        if macro["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{name} is not placed")
            continue
        if macro["orient"] not in MACRO_ORIENTATIONS:
            problems.append(f"{name} stands in {macro['orient']}")
        if macro["x"] % grid_units or macro["y"] % grid_units:
            problems.append(f"{name} is off the manufacturing grid")
        box = footprint(macro, masters, units)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} reaches outside the core")
        for other in macros[index + 1:]:
            if other["x"] is not None and overlaps(box, footprint(other, masters, units)):
                problems.append(f"{name} overlaps {other['name']}")
        lane = re.match(r"lanes\[(\d)\]", name)
        lane = int(lane.group(1)) if lane else None
        if "u_readout_" in name:
            low = core[0] + lane * share
            if box[1] - core[1] >= PIN_TRACK * units or box[0] < low or box[2] > low + share:
                problems.append(f"{name} is not in the south band under lane {lane}'s share")
            facing = "FN" if "u_readout_low" in name else "N"
            if macro["orient"] != facing:
                problems.append(f"{name} does not face its pair's channel")
        if ("u_symbol_ram" in name or "u_queue_ram" in name) and core[3] - box[3] >= PIN_TRACK * units:
            problems.append(f"{name} is not in the north band")
        if "u_queue_ram" in name and box[0] < centre:
            problems.append(f"{name} is not east of centre")
        if "u_carry_ram" in name and lane is not None:
            carry[lane] = box
            west = lane < (lanes + 1) // 2
            if west and (box[0] - core[0] >= TRACK_PERIOD * units or macro["orient"] != "FN"):
                problems.append(f"{name} is not in the west column facing east")
            if not west and (core[2] - box[2] >= TRACK_PERIOD * units or macro["orient"] != "N"):
                problems.append(f"{name} is not in the east column facing west")
    if lanes >= 3 and carry[1][1] >= carry[0][1]:
        problems.append("lane 1's carry-state macro is not below lane 0's")
    if lanes >= 4 and carry[2][1] >= carry[3][1]:
        problems.append("lane 2's carry-state macro is not below lane 3's")
    if len(macros) != 4 * lanes + 1:
        problems.append(f"{len(macros)} macros for {lanes} lanes")
    report.item("macros", problems, f"{len(macros)} macros for {lanes} lanes in R0 or MY, on the grid, inside the core, apart, "
                "by band and column")

    # pins by interface and side
    problems = []
    centre = die_width / 2
    channels = len([p for p in placed["pins"] if p["name"].startswith("replay_data[")]) // 128
    vertical = settings["PIN_LAYERS_VERTICAL"].split()
    horizontal = settings["PIN_LAYERS_HORIZONTAL"].split()
    spacing = float(settings["PIN_SPACING"])
    by_edge = {}
    for pin in placed["pins"]:
        name = pin["name"]
        if pin["supply"]:
            continue
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        x = pin["x"] / units
        y = pin["y"] / units
        side = "bottom" if y <= die[1] / units + 0.5 else "top" if y >= die[3] / units - 0.5 else \
            "left" if x <= die[0] / units + 0.5 else "right" if x >= die[2] / units - 0.5 else "inside"
        layers = vertical if side in ("bottom", "top") else horizontal
        if pin["layer"] not in layers:
            problems.append(f"{name} on {pin['layer']}, not on the {side} edge's pin layers {layers}")
        by_edge.setdefault((side, pin["layer"]), []).append((x if side in ("bottom", "top") else y, name))
        bit = re.match(r"replay_data\[(\d+)\]", name)
        if bit:
            channel = int(bit.group(1)) // 128
            lane = channel % lanes
            low = margin + lane * share / units
            if side != "bottom" or not low <= x <= low + share / units:
                problems.append(f"{name} of channel {channel} at ({x:.2f} {y:.2f}) is outside lane {lane}'s share of the south edge")
        elif name.startswith("replay_") or name in ("clk_rd", "rst_rd_n"):
            if side != "bottom" or abs(x - centre) > 10:
                problems.append(f"{name} is not at the centre of the south edge")
        elif name in ("clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n"):
            if side != "top" or abs(x - centre) > 10:
                problems.append(f"{name} is not at the centre of the north edge")
        elif name.startswith("mark_"):
            if side != "top" or x < centre:
                problems.append(f"{name} is not on the east half of the north edge")
        elif name.startswith("axi_"):
            if side != "top" or x > centre:
                problems.append(f"{name} is not on the west half of the north edge")
        elif name == "scan_en" or name.startswith("scan_in"):
            if side != "left":
                problems.append(f"{name} is not on the west edge")
        elif name.startswith("scan_out"):
            if side != "right":
                problems.append(f"{name} is not on the east edge")
        else:
            problems.append(f"{name} belongs to no interface")
    for (side, layer), places in by_edge.items():
        places.sort()
        for (first, first_name), (second, second_name) in zip(places, places[1:]):
            gap = second - first
            if gap < spacing - 0.001:
                problems.append(f"{first_name} and {second_name} on {layer} of the {side} edge lie {gap:.3f} um apart")
    report.item("pins", problems, f"{len([p for p in placed['pins'] if not p['supply']])} signal pins by interface and side, "
                f"{channels} replay channels over {lanes} shares of the south edge, at least {spacing} um apart on a layer")

    # routing layers
    problems = []
    bottom, top = settings["SIGNAL_LAYERS"].split("-")
    if ROUTING_LAYERS.index(top) > ROUTING_LAYERS.index("M7"):
        problems.append(f"signal layers reach {top}")
    signal_layers = ROUTING_LAYERS[ROUTING_LAYERS.index(bottom):ROUTING_LAYERS.index(top) + 1]
    for layer in settings["PIN_LAYERS_VERTICAL"].split() + settings["PIN_LAYERS_HORIZONTAL"].split():
        if layer not in signal_layers:
            problems.append(f"pin layer {layer} is not a signal layer")
    for pin in placed["pins"]:
        if pin["supply"]:
            continue
        if pin["layer"] not in signal_layers:
            problems.append(f"pin {pin['name']} on {pin['layer']}")
    for wire in placed["nets"]:
        if ROUTING_LAYERS.index(wire["layer"]) > ROUTING_LAYERS.index("M7"):
            problems.append(f"{wire['net']} routed on {wire['layer']}")
    supplies = {wire["net"] for wire in placed["special"] if wire["layer"] in ("M8", "M9")}
    if supplies - {"VDD", "VSS"}:
        problems.append(f"M8 or M9 carries {sorted(supplies - {'VDD', 'VSS'})}")
    if supplies != {"VDD", "VSS"}:
        problems.append("M8 and M9 do not carry both supplies")
    report.item("routing layers", problems, f"signals on {settings['SIGNAL_LAYERS']}, M8 and M9 power only")

    # scan cells
    problems = []
    cells = [component for component in placed["components"] if not is_macro(component) and not is_tap(component)]
    plain = [c["name"] for c in cells if PLAIN_FLOPS.match(c["master"])]
    scan = [c for c in cells if SCAN_TWINS.match(c["master"])]
    spare_flops = []
    if spare_plan:
        spare_flops = [c for c in scan if unescape(c["name"]) in spare_plan["flops"]]
        scan = [c for c in scan if unescape(c["name"]) not in spare_plan["flops"]]

    # A used spare flop whose SE the change moves has joined the scan cells, so
    # it is judged as one. One whose SE the change leaves must still be tied off.
    enabled = [c for c in spare_flops if "SE" in changed_pins.get(unescape(c["name"]), ())]
    scan += enabled
    spare_flops = [c for c in spare_flops if c not in enabled]
    if plain:
        problems.append(f"{len(plain)} plain flops, such as {plain[0]}")
    connections = placed["connections"]
    master_of = {c["name"]: c["master"] for c in placed["components"]}
    gate_enables = {}
    repeater_input = {}
    port_net = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            if pin == "SE":
                gate_enables[instance] = net
            elif instance == "PIN":
                port_net[pin] = net
            elif pin == "A" and master_of.get(instance, "").startswith(("BUFx", "INVx", "HB")):
                repeater_input[instance] = net
    driven_by = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            if pin == "Y" and instance in repeater_input:
                driven_by[net] = (repeater_input[instance], master_of[instance].startswith("INVx"))

    def source_of(net):
        inverted = False
        for _ in range(64):
            if net not in driven_by:
                break
            net, inverting = driven_by[net]
            inverted ^= inverting
        return net, inverted

    gates = [c for c in cells if c["master"].startswith("ICGx")]
    for gate in gates:
        source, inverted = source_of(gate_enables.get(gate["name"]))
        if source != port_net.get("scan_en") or inverted:
            problems.append(f"clock gate {gate['name']} takes its test enable from {source}{' inverted' if inverted else ''}")
    for flop in scan:
        source, inverted = source_of(gate_enables.get(flop["name"]))
        if source != port_net.get("scan_en") or inverted:
            problems.append(f"scan flop {flop['name']} takes SE from {source}{' inverted' if inverted else ''}")
    owner = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            owner[(instance, pin)] = net
    tied = [c["name"] for c in scan if any(
        instance != "PIN" and master_of[instance].startswith("TIE")
        for instance, pin in connections.get(owner.get((c["name"], "SI")), []))]
    if tied:
        problems.append(f"{len(tied)} scan flops take SI from a tie cell, such as {tied[0]}")

    # spare flops hold SE and SI on a low tie of their own group
    for flop in spare_flops:
        group = spare_plan["flops"][unescape(flop["name"])]
        for pin in ("SE", "SI"):
            net = owner.get((flop["name"], pin))
            if not any(tie_pin == "L" and unescape(instance) in spare_plan["ties"].get(group, ())
                       for instance, tie_pin in connections.get(net, [])):
                problems.append(f"spare flop {unescape(flop['name'])} has {pin} on {unescape(net) if net else 'no net'}, "
                                f"not on a low tie of group {group}")
    if spare_plan:
        report.info("spare flops", f"{len(spare_flops)} planned spare flops ({len(spare_plan['flops'])} in the plan) are left "
                    "out of the scan cells and chains, since they are tied off until a change uses one")
    if arguments.used:
        still_tied = sorted(name for name in changed_pins if name not in {unescape(c["name"]) for c in enabled})
        report.info("used spare flops", f"{len(changed_pins)} named by {arguments.used}, judged as scan flops where the "
                    f"change moves SE, which must then come from scan_en "
                    f"({', '.join(unescape(c['name']) for c in enabled) or 'none'}), as tied-off spares where it leaves SE "
                    f"on the tie ({', '.join(still_tied) or 'none'})")
    report.item("scan cells", problems, f"{len(scan)} scan flops with SE on scan_en, {len(gates)} clock gates on scan_en")

    # Vt mix
    slvt = [c for c in cells if c["master"].endswith("_ASAP7_75t_SL")]
    share = 100.0 * len(slvt) / max(1, len(cells))
    report.item("slvt share", [] if share <= 32.0 else [f"{share:.1f}%"], f"{share:.1f}% of {len(cells)} cells, at most 32%")

    # chains, traced from scan_in to scan_out through repeaters
    problems = []
    alias = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance == "PIN":
                alias[net] = pin
    directions = {"input": set(), "output": set()}
    for pin in placed["pins"]:
        if pin["direction"] in ("INPUT", "OUTPUT"):
            directions[pin["direction"].lower()].add(pin["name"])
    instances = {unescape(name): (master, {}) for name, master in master_of.items()}
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance != "PIN":
                instances[unescape(instance)][1][pin] = unescape(alias.get(net, net))
    netlist = scan_shift.Netlist(directions, instances)

    committed = {}
    words = settings.get("SCAN_CHAINS", "").split()
    for clock, span in zip(words[0::2], words[1::2]):
        first, _, last = span.partition("-")
        committed[clock] = (int(first), int(last or first))
    timed = {clock: (int(first), int(last)) for clock, first, last in
             re.findall(r"\b(clk_\w+)\s+\$\w+_period\s+(\d+)\s+(\d+)", open(arguments.constraints).read())}
    if timed != committed:
        problems.append(f"the constraints time the chains as {timed}, SCAN_CHAINS stitches them as {committed}")
    domain_of = {index: clock for clock, (first, last) in committed.items() for index in range(first, last + 1)}
    scan_inputs = sorted(int(name[8:-1]) for name in directions["input"] if name.startswith("scan_in["))
    if sorted(domain_of) != scan_inputs:
        problems.append(f"SCAN_CHAINS covers chains {sorted(domain_of)}, not the {len(scan_inputs)} scan inputs")

    lengths = {}
    on_chains = set()
    for index in scan_inputs:
        flops, _parity, fault = scan_shift.trace(netlist, index)
        on_chains.update(flops)
        if fault:
            problems.append(f"chain {index}: {fault}")
            continue
        clocks = sorted({str(netlist.clock_of(flop)) for flop in flops})
        if clocks != [domain_of.get(index)]:
            problems.append(f"chain {index} is clocked by {', '.join(clocks)}, not by {domain_of.get(index)} alone")
        for end in (flops[0], flops[-1]):
            if re.search(r"\.stage1_q\b", end) or re.match(r"u_rst_\w+_pin\.", end):
                problems.append(f"chain {index} starts or ends on {end}, which may only stand inside a chain")
        lengths.setdefault(domain_of.get(index), []).append(len(flops))
    scan_names = {unescape(flop["name"]) for flop in scan}
    if scan_names - on_chains:
        problems.append(f"{len(scan_names - on_chains)} of {len(scan_names)} scan flops lie on no chain")

    # chains in proportion to each domain's flops, by largest remainder, at least one each
    flops_of = {}
    for name in scan_names:
        clock = netlist.clock_of(name)
        flops_of[clock] = flops_of.get(clock, 0) + 1
    if set(flops_of) - set(committed):
        problems.append(f"scan flops on {sorted(map(str, set(flops_of) - set(committed)))}, which SCAN_CHAINS does not name")
    quotas = {clock: len(scan_inputs) * flops_of.get(clock, 0) / max(1, len(scan_names)) for clock in committed}
    shares = {clock: max(1, int(quota)) for clock, quota in quotas.items()}
    while shares and sum(shares.values()) < len(scan_inputs):
        clock = max(shares, key=lambda name: quotas[name] - shares[name])
        shares[clock] += 1
    while len(shares) > 1 and sum(shares.values()) > len(scan_inputs) > len(shares):
        clock = min((name for name in shares if shares[name] > 1), key=lambda name: quotas[name] - shares[name])
        shares[clock] -= 1
    summary = []
    for clock, (first, last) in committed.items():
        counts = lengths.get(clock, [])
        if last - first + 1 != shares[clock]:
            problems.append(f"{clock} has {last - first + 1} chains for {flops_of.get(clock, 0)} flops, not {shares[clock]}")
        if counts and max(counts) - min(counts) > 1:
            problems.append(f"{clock} chains hold {min(counts)} to {max(counts)} flops")
        if counts:
            summary.append(f"{clock} {len(counts)} of {min(counts)}-{max(counts)}")
    report.item("chains", problems, f"{len(scan_inputs)} chains by domain ({', '.join(summary)} flops), "
                "balanced, none starting or ending on a synchronizer's first stage or a pin reset register")

    # scan enable tree: depth, repeaters and the largest fanout of any driver in it
    problems = []
    limit = int(settings["SCAN_ENABLE_FANOUT"])
    repeaters = 0
    depth = 0
    widest = (0, None)
    enables = 0
    frontier = [(port_net.get("scan_en"), 0)]
    while frontier:
        net, level = frontier.pop()
        loads = [(instance, pin) for instance, pin in connections.get(net, []) if instance != "PIN"]
        widest = max(widest, (len(loads), unescape(net)))
        for instance, pin in loads:
            if pin == "A" and scan_shift.REPEATER.match(master_of[instance]):
                repeaters += 1
                frontier.append((owner[(instance, "Y")], level + 1))
            elif pin == "SE":
                enables += 1
                depth = max(depth, level)
    if widest[0] > limit:
        problems.append(f"{widest[1]} drives {widest[0]} pins, more than {limit}")
    report.item("scan enable tree", problems, f"{enables} SE pins behind {repeaters} repeaters in {depth} levels, "
                f"at most {widest[0]} loads a driver (limit {limit})")

    print(f"floorplan check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
