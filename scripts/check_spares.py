#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import numpy

from change_list import read_changes
from lef import LEF_FILES, PHYSICAL_CLASSES, LefError, read_lef
from report import Report

COLUMNS = ["group", "unit", "centre_x_um", "centre_y_um", "instance", "kind", "master", "x_um", "y_um", "orient",
           "inputs_tied_to", "clock"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPARE_NAME = re.compile(r"^spare_g\d+_")
REGISTER = re.compile(r"^SDFH")
# the function of a kit cell, without its drive and threshold
FUNCTION = re.compile(r"^(.+?)x(p\d+|\d+f?)_ASAP7_75t_(R|L|SL)$")
# The tree holds delay cells as well as buffers: they balance clk_cfg at its
# root and set the skew schedule's offsets.
CLOCK_REPEATER = re.compile(r"^(BUFx\w+|INVx\w+|CKINVDCx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
TIE_CLASSES = {"CORE TIELOW": "tie_lo", "CORE TIEHIGH": "tie_hi"}
SHOWN = 4


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def read_layout(path):
    """Units, components, port directions and the pins of every net, read a
    line at a time, since a routed DEF runs to millions of lines of wiring."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the layout: {error}")
    units = None
    components = None
    ports = {}
    nets = None
    counts = {}
    section = None
    statement = []
    net = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1 and words[1].isdigit():
                    section = words[0]
                    counts[section] = int(words[1])
                    if section == "COMPONENTS":
                        components = {}
                    elif section == "NETS":
                        nets = {}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    words = words[2:]
                elif net is None:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        nets[net].append((unescape(words[index + 1]), words[index + 2]))
                continue

            # components and pins, one statement up to its semicolon
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise InputError(f"{path}: cannot read the {section} statement {' '.join(statement)[:80]}")
            name = unescape(statement[1])
            if section == "COMPONENTS":
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 5 < len(statement):
                        place = (word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                components[name] = {"master": statement[2], "place": place}
            else:
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else None
                ports[name] = direction
            statement = []
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if components is None:
        raise InputError(f"{path}: the layout has no COMPONENTS section")
    if nets is None:
        raise InputError(f"{path}: the layout has no NETS section")
    if section is not None:
        raise InputError(f"{path}: the {section} section has no END")
    if len(components) != counts["COMPONENTS"]:
        raise InputError(f"{path}: {len(components)} components, the section header says {counts['COMPONENTS']}")
    if len(nets) != counts["NETS"]:
        raise InputError(f"{path}: {len(nets)} nets, the section header says {counts['NETS']}")
    return units, components, ports, nets


def read_plan(path, masters):
    try:
        text = open(path, newline="").read()
    except OSError as error:
        raise InputError(f"cannot read the plan: {error}")
    lines = [(number, line) for number, line in enumerate(text.splitlines(), start=1)
             if line.strip() and not line.startswith("#")]
    if not lines or [cell.strip() for cell in next(csv.reader([lines[0][1]]))] != COLUMNS:
        raise InputError(f"{path}: the header must be {','.join(COLUMNS)}")
    spares = {}
    groups = {}
    for number, line in lines[1:]:
        fields = [cell.strip() for cell in next(csv.reader([line]))]
        where = f"{path} line {number}"
        if len(fields) != len(COLUMNS):
            raise InputError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for column in ("centre_x_um", "centre_y_um", "x_um", "y_um"):
                row[column] = float(row[column])
        except ValueError:
            raise InputError(f"{where}: {column} {row[column]!r} is not a number")
        if not row["group"] or not row["instance"] or not row["kind"]:
            raise InputError(f"{where}: empty group, instance or kind")
        if row["instance"] in spares:
            raise InputError(f"{where}: {row['instance']} is planned twice")
        if row["master"] not in masters:
            raise InputError(f"{where}: unknown master {row['master']}")
        if row["orient"] not in ORIENTATIONS:
            raise InputError(f"{where}: orientation {row['orient']!r}")
        pins = masters[row["master"]]["pins"]
        row["role"] = TIE_CLASSES.get(masters[row["master"]]["class"]) or ("flop" if "CLK" in pins else "gate")
        if (row["role"] == "flop") != bool(row["clock"]):
            raise InputError(f"{where}: a clock must be given for a flop and only for a flop")
        if row["role"].startswith("tie") == bool(row["inputs_tied_to"]):
            raise InputError(f"{where}: every spare but a tie cell names the tie that its inputs are tied to")
        group = groups.setdefault(row["group"], {"unit": row["unit"], "centre": (row["centre_x_um"], row["centre_y_um"]),
                                                 "members": []})
        if (row["unit"], row["centre_x_um"], row["centre_y_um"]) != (group["unit"], *group["centre"]):
            raise InputError(f"{where}: group {row['group']} has another unit or centre than on its first line")
        group["members"].append(row["instance"])
        row["line"] = number
        spares[row["instance"]] = row
    if not spares:
        raise InputError(f"{path}: no spares")
    for row in spares.values():
        tie = spares.get(row["inputs_tied_to"]) if row["inputs_tied_to"] else None
        if row["inputs_tied_to"] and (tie is None or tie["role"] != "tie_lo" or tie["group"] != row["group"]):
            raise InputError(f"{path} line {row['line']}: {row['inputs_tied_to']} is not a low tie of group {row['group']}")
    return spares, groups


def shown(items):
    items = list(items)
    text = ", ".join(items[:SHOWN])
    return text + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the placed or routed DEF")
    parser.add_argument("--plan", required=True, help="the spare plan, as scripts/spare_plan.py writes it")
    parser.add_argument("--reach", type=float, required=True, help="D: the most Manhattan distance, in um, from a register to a group")
    parser.add_argument("--map", help="write the spare map of the layout here")
    parser.add_argument("--used", help="a metal-only change list, whose planned spares are taken as used")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    try:
        masters, _ = read_lef([os.path.join(arguments.lef_dir, name) for name in LEF_FILES])
        spares, groups = read_plan(arguments.plan, masters)
        listed = []
        if arguments.used:
            try:
                changes = read_changes(arguments.used)
            except ValueError as error:
                raise InputError(error)
            for row in changes:
                if row["instance"] in spares and row["instance"] not in listed:
                    listed.append(row["instance"])
        units, components, ports, nets = read_layout(arguments.layout)
        unknown = sorted({c["master"] for c in components.values()
                          if c["master"] not in masters or masters[c["master"]]["size"] is None})
        if unknown:
            raise InputError(f"no LEF for the masters {unknown[:5]}")
    except (InputError, LefError) as error:
        print(f"spare check: {error}", file=sys.stderr)
        return 2

    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    def direction(instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin), "INOUT")
        lef = masters[components[instance]["master"]]["pins"].get(pin) if instance in components else None
        if lef is None:
            raise InputError(f"{instance}/{pin} is on a net, but no such cell pin exists")
        return lef["direction"]

    def drivers(net):
        return [(instance, pin) for instance, pin in nets[net] if direction(instance, pin) in ("OUTPUT", "INOUT")]

    def named(pin):
        return "port " + pin[1] if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"

    def signal_pins(instance, wanted):
        pins = masters[components[instance]["master"]]["pins"]
        return [pin for pin, lef in pins.items() if lef["direction"] == wanted and not lef["supply"]]

    def box(instance):
        component = components[instance]
        width, height = masters[component["master"]]["size"]
        if component["place"][3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["place"][1] / units, component["place"][2] / units
        return (x, y, x + width, y + height)

    report = Report()
    present = [name for name in spares if name in components]

    # present, at the planned place and orientation
    problems = []
    resized = []
    for name, row in spares.items():
        component = components.get(name)
        if component is None:
            problems.append(f"{name} is not in the layout")
            continue
        master = component["master"]
        if master != row["master"]:
            if function_of(master) == function_of(row["master"]):
                resized.append(f"{name} is a {master}, planned {row['master']}")
            else:
                problems.append(f"{name} is a {master}, not a {row['master']}")
        place = component["place"]
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        planned = (round(row["x_um"] * units), round(row["y_um"] * units), row["orient"])
        if place[1:] != planned:
            problems.append(f"{name} is at ({place[1] / units:.3f} {place[2] / units:.3f}) {place[3]}, planned "
                            f"({row['x_um']:.3f} {row['y_um']:.3f}) {row['orient']} in {row['group']}")
    extra = sorted(name for name in components if SPARE_NAME.match(name) and name not in spares)
    problems += [f"{name} is named as a spare but is not in the plan" for name in extra]
    report.item("present", problems, f"{len(present)} of {len(spares)} planned spares in {len(groups)} groups, "
                "at their planned places and orientations, and no unplanned spare")
    report.item("not resized", resized, f"{len(present) - len(resized)} of {len(present)} present spares of their planned master")

    # placed spares only from here on, since present has failed the others
    present = [name for name in present if components[name]["place"] is not None]
    used = set()
    kept = [name for name in present if name not in listed]

    def loose_inputs(name):
        row = spares[name]
        loose = []
        for pin in signal_pins(name, "INPUT"):
            if row["role"] == "flop" and pin == "CLK":
                continue
            net = net_of.get((name, pin))
            if net is None:
                loose.append(f"{name}/{pin} is on no net")
                continue
            sources = drivers(net)
            tie = spares.get(sources[0][0]) if len(sources) == 1 else None
            if tie is None or not tie["role"].startswith("tie") or tie["group"] != row["group"] \
                    or masters[components[tie["instance"]]["master"]]["class"] not in TIE_CLASSES:
                loose.append(f"{name}/{pin} is on {net}, driven by {shown(map(named, sources)) or 'nothing'}")
        return loose

    def loaded_outputs(name):
        row = spares[name]
        loaded = []
        for pin in signal_pins(name, "OUTPUT"):
            net = net_of.get((name, pin))
            if net is None:
                continue
            others = [other for other in nets[net] if other != (name, pin)]
            if row["role"] == "tie_lo":
                others = [other for other in others
                          if not (other[0] in spares and spares[other[0]]["group"] == row["group"]
                                  and spares[other[0]]["role"] in ("gate", "flop") and other[1] != "CLK"
                                  and direction(*other) == "INPUT")]
                if others:
                    loaded.append(f"{name}'s net {net} reaches {shown(map(named, others))}")
            elif others:
                loaded.append(f"{name}/{pin} drives {net} with {shown(map(named, others))}")
        return loaded

    try:
        # inputs on a tie of their own group, clock pins on their domain's tree
        problems = []
        gated = 0
        for name in kept:
            row = spares[name]
            if row["role"].startswith("tie"):
                continue
            loose = loose_inputs(name)
            problems += loose
            if loose:
                used.add(name)
            if row["role"] != "flop":
                continue

            # the clock pin, back through the tree to a port
            net = net_of.get((name, "CLK"))
            inverted = False
            fault = None
            behind_gate = False
            for _ in range(64):
                if net is None:
                    fault = "is on no net"
                    break
                sources = drivers(net)
                if len(sources) != 1:
                    fault = f"is on {net}, driven by {shown(map(named, sources)) or 'nothing'}"
                    break
                instance, pin = sources[0]
                if instance == "PIN":
                    if pin != row["clock"]:
                        fault = f"traces back to port {pin}, not {row['clock']}"
                    elif inverted:
                        fault = f"traces back to port {pin} through an odd number of inverters"
                    break
                master = components[instance]["master"]
                if CLOCK_REPEATER.match(master):
                    inverted ^= master.startswith(("INV", "CKINV"))
                    net = net_of.get((instance, "A"))
                elif CLOCK_GATE.match(master):
                    behind_gate = True
                    net = net_of.get((instance, "CLK"))
                else:
                    fault = f"is on {net}, driven by {instance} ({master}), which is no clock buffer, inverter or gate"
                    break
            else:
                fault = "is more than 64 stages from any port"
            if fault:
                problems.append(f"{name}/CLK {fault}")
            gated += behind_gate
        flops = [name for name in kept if spares[name]["role"] == "flop"]
        inputs = sum(len(signal_pins(name, "INPUT")) - (spares[name]["role"] == "flop")
                     for name in kept if not spares[name]["role"].startswith("tie"))
        plural = "" if len(listed) == 1 else "s"
        left_out = f", leaving out {len(listed)} used spare{plural}" if arguments.used else ""
        if not present:
            report.not_checked("tied", "no planned spare is placed in the layout")
        else:
            report.item("tied", problems, f"{inputs} inputs of {len(kept)} present spares on a tie of their own group, "
                        f"{len(flops)} spare flops clocked from their planned port through the tree, "
                        f"{gated or 'none'} of them behind a clock gate{left_out}")

        # outputs open, low ties reaching their own group's spare inputs alone
        problems = []
        for name in kept:
            loaded = loaded_outputs(name)
            problems += loaded
            if loaded:
                used.add(name)
        if not present:
            report.not_checked("unloaded", "no planned spare is placed in the layout")
        else:
            report.item("unloaded", problems, "no spare output loaded, every low tie's net on its own group's spare inputs "
                        f"alone{left_out}")

        # every listed spare connected otherwise than planned
        if arguments.used:
            problems = [] if listed else [f"{arguments.used} names no planned spare"]
            for name in listed:
                if name not in present:
                    problems.append(f"{name} is listed as used but is not placed in the layout")
                elif not loose_inputs(name) and not loaded_outputs(name):
                    problems.append(f"{name} is listed as used but still tied off")
            used.update(name for name in listed if name in present)
            report.item("used", problems, f"{len(listed)} spare{plural} named by {arguments.used}, each with an input "
                        "off its tie or an output loaded")
    except InputError as error:
        print(f"spare check: {error}", file=sys.stderr)
        return 2

    # each group's box and centre, as placed
    boxes = {}
    for group, details in groups.items():
        members = [box(name) for name in details["members"] if name in present]
        if members:
            boxes[group] = (min(b[0] for b in members), min(b[1] for b in members),
                            max(b[2] for b in members), max(b[3] for b in members))
    centres = {group: ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for group, b in boxes.items()}

    # reach: registers to the nearest group that holds every kind unused
    kinds = sorted({row["kind"] for row in spares.values()})
    usable = {group: {spares[name]["kind"] for name in details["members"]
                      if name in present and name not in used
                      and function_of(components[name]["master"]) == function_of(spares[name]["master"])}
              for group, details in groups.items()}
    registers = [(name, box(name)) for name, component in components.items()
                 if REGISTER.match(component["master"]) and name not in spares and not SPARE_NAME.match(name)
                 and component["place"] is not None]
    complete = [group for group in sorted(boxes) if usable[group] == set(kinds)]
    lacking = [f"{group} lacks {shown(sorted(set(kinds) - usable[group]))}" for group in sorted(groups)
               if usable[group] != set(kinds)]
    points = numpy.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for _, b in registers])

    def nearest(names, where=centres):
        sites = numpy.array([where[group] for group in names])
        distance = numpy.abs(points[:, None, 0] - sites[None, :, 0]) + numpy.abs(points[:, None, 1] - sites[None, :, 1])
        return distance.min(axis=1), distance.argmin(axis=1)

    if not registers:
        report.not_checked("reach", "the layout has no registers")
    elif arguments.used:
        # A change takes single spares out of a group, so reach is judged kind
        # by kind: a group that has lost a kind still serves every other kind.
        problems = []
        worst = (-1.0, None, None)
        for kind in kinds:
            holders = [group for group in sorted(boxes) if kind in usable[group]]
            if not holders:
                problems.append(f"no group holds an unused {kind}")
                continue
            distance, closest = nearest(holders)
            order = numpy.argsort(-distance)
            problems += [f"{registers[index][0]} lies {distance[index]:.3f} um from {holders[closest[index]]}, "
                         f"the nearest group with an unused {kind}"
                         for index in order if distance[index] > arguments.reach + 1e-6]
            if distance[order[0]] > worst[0]:
                worst = (float(distance[order[0]]), registers[int(order[0])][0], kind)
        report.item("reach", problems, f"{len(registers)} registers within {arguments.reach:g} um of an unused spare of "
                    f"each of the {len(kinds)} kinds, kind by kind from the centres of the groups' cells, a group that has "
                    f"lost a kind still counting for the others ({len(complete)} of {len(groups)} groups hold every kind "
                    f"unused), worst {worst[0]:.2f} um, {worst[1]}, for {worst[2]}", lacking[:SHOWN])
    elif not complete:
        report.item("reach", ["no group holds every kind of spare, present and unused"] + lacking,
                    f"{len(registers)} registers within {arguments.reach:g} um of a complete group")
    else:
        distance, closest = nearest(complete)
        order = numpy.argsort(-distance)
        problems = [f"{registers[index][0]} lies {distance[index]:.3f} um from {complete[closest[index]]}, the nearest complete group"
                    for index in order if distance[index] > arguments.reach + 1e-6]
        worst = int(order[0])
        by_kind = {}
        for kind in kinds:
            holders = [group for group in sorted(boxes) if kind in usable[group]]
            if holders:
                reached, _ = nearest(holders)
                if abs(reached.max() - distance[worst]) > 1e-6:
                    by_kind.setdefault(f"worst {reached.max():.2f} um, {registers[int(reached.argmax())][0]}", []).append(kind)
        lines = [f"{', '.join(names)}: {worst_text}" for worst_text, names in by_kind.items()]
        # the plan's centres are where the groups were aimed, not where their cells went
        planned, _ = nearest(complete, {group: groups[group]["centre"] for group in complete})
        report.item("reach", problems, f"{len(registers)} registers within {arguments.reach:g} um of a group that holds every "
                    f"kind unused ({len(complete)} of {len(groups)} do), worst {distance[worst]:.2f} um, {registers[worst][0]}, "
                    f"from the centres of the groups' cells ({planned.max():.2f} um from the plan's centres)",
                    lines + lacking[:SHOWN])

    # A used spare must lie within D of a register of its fix: the registers,
    # used spare flops among them, on the nets that the list connects, among
    # the nets joined to the spare through used spares.
    if arguments.used and listed:
        joined = {unescape(row["net"]) for row in changes if row["net"]}
        owner = {name: name for name in listed}

        def root(name):
            while owner[name] != name:
                owner[name] = owner[owner[name]]
                name = owner[name]
            return name

        registers_on = {}
        for net in joined:
            terms = [instance for instance, _ in nets.get(net, []) if instance in components]
            fixed = [name for name in terms if name in owner]
            for name in fixed[1:]:
                owner[root(name)] = root(fixed[0])
            registers_on[net] = {name for name in terms if REGISTER.match(components[name]["master"])
                                 and (name not in spares or name in owner)}
        fix_registers = {}
        for net in joined:
            touching = [name for name, _ in nets.get(net, []) if name in owner]
            for name in touching:
                fix_registers.setdefault(root(name), set()).update(registers_on[net])
        problems = []
        worst = (0.0, None)
        for name in listed:
            if name not in present:
                continue
            group = spares[name]["group"]
            where = centres[group]
            found = [(abs((box(register)[0] + box(register)[2]) / 2 - where[0])
                      + abs((box(register)[1] + box(register)[3]) / 2 - where[1]), register)
                     for register in fix_registers.get(root(name), set())]
            if not found:
                problems.append(f"{name} reaches no register through the nets that {arguments.used} connects")
                continue
            distance, register = min(found)
            worst = max(worst, (distance, name))
            if distance > arguments.reach + 1e-6:
                problems.append(f"{name} lies {distance:.3f} um from {register}, the nearest register of its fix, "
                                f"from the centre of {group}")
        report.item("used reach", problems, f"{len(listed)} used spares within {arguments.reach:g} um of a register of "
                    f"their fix, from the centres of their groups' cells, worst {worst[0]:.2f} um, {worst[1]}")

    # count and area, with the standard-cell area as the cell check takes it
    def area(master):
        width, height = masters[master]["size"]
        return width * height

    cell_area = sum(area(c["master"]) for c in components.values() if masters[c["master"]]["class"] != "BLOCK"
                    and not (masters[c["master"]]["class"] or "").startswith(PHYSICAL_CLASSES))
    listed_text = f" ({len(listed)} named by {arguments.used})" if arguments.used else ""
    spare_area = sum(area(components[name]["master"]) for name in spares if name in components)
    report.info("spares", f"{len([n for n in spares if n in components])} spares in {len(boxes)} groups, "
                f"{len(used)} of them used{listed_text}, {spare_area:.1f} um2, "
                f"{100.0 * spare_area / cell_area if cell_area else 0:.2f}% of {cell_area:.1f} um2 of standard cells")

    if arguments.map:
        with open(arguments.map, "w") as out:
            out.write(f"# generated by scripts/check_spares.py from {arguments.layout}\n")
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["group", "unit", "centre_x_um", "centre_y_um", "box", "instance", "kind", "master",
                             "x_um", "y_um", "status"])
            for name, row in spares.items():
                if name not in present:
                    continue
                group = row["group"]
                place = components[name]["place"]
                writer.writerow([group, row["unit"], f"{centres[group][0]:.3f}", f"{centres[group][1]:.3f}",
                                 " ".join(f"{value:.3f}" for value in boxes[group]), name, row["kind"],
                                 components[name]["master"], f"{place[1] / units:.3f}", f"{place[2] / units:.3f}",
                                 "used" if name in used else "unused"])
        print(f"spare map: {len(present)} spares, {len(used)} used, written to {arguments.map}")

    print(f"spare check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
