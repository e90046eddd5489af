#!/usr/bin/env python3
import argparse
import os
import re
import sys

from lef import LEF_FILES, PHYSICAL_CLASSES, LefError, read_lef
from report import Report

HOLD_SHARE = 10.0
SLVT_SHARE = 32.0
REPEATERS = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
SLVT = re.compile(r"_ASAP7_75t_SL$")


class InputError(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read the layout: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise InputError(f"{path}: no units or no COMPONENTS section")
    components = {}
    for item in re.split(r"^\s*-\s", section.group(2), flags=re.M):
        words = item.split()
        if not words:
            continue
        if len(words) < 2:
            raise InputError(f"{path}: component {words[0]} has no master")
        components[words[0].replace("\\", "")] = words[1]
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components, the section header says {section.group(1)}")
    rows = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5)),
             int(match.group(6)), int(match.group(7)))
            for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                     text, re.M)]
    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for item in re.split(r"^\s*-\s", section.group(1), flags=re.M):
            if item.strip().startswith("PLACEMENT"):
                blockages += [[int(value) for value in rect] for rect in
                              re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
    return int(units.group(1)), components, rows, blockages, text


def read_loads(text, drivers):
    """The pins on each listed cell's output net, other than the output Y."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError("the layout has no NETS section")
    loads = {}
    for item in re.split(r"^\s*-\s", section.group(1), flags=re.M):
        connections = [(instance.replace("\\", ""), pin)
                       for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split(" + ")[0])]
        for instance, pin in connections:
            if pin == "Y" and instance in drivers:
                loads[instance] = [connection for connection in connections if connection != (instance, pin)]
    return loads


def read_names(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the hold-buffer list: {error}")
    names = []
    for number, line in enumerate(lines, start=1):
        name = line.strip().replace("\\", "")
        if not name:
            continue
        if len(name.split()) != 1:
            raise InputError(f"{path} line {number}: expected one instance name, got {line.strip()!r}")
        names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the final DEF")
    parser.add_argument("--hold-buffers", required=True, action="append",
                        help="instances added by hold repair, one name a line; may be given once for each step")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    try:
        masters, sites = read_lef([os.path.join(arguments.lef_dir, name) for name in LEF_FILES])
        units, components, rows, blockages, text = read_def(arguments.layout)
        listed = []
        for path in arguments.hold_buffers:
            listed += read_names(path)
    except (InputError, LefError) as error:
        print(f"cell check: {error}", file=sys.stderr)
        return 2

    unknown = sorted({master for master in components.values() if master not in masters or masters[master]["size"] is None})
    if unknown:
        print(f"cell check: no LEF size for the masters {unknown[:5]}", file=sys.stderr)
        return 2

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    macros = {name: master for name, master in components.items() if masters[master]["class"] == "BLOCK"}
    cells = {name: master for name, master in components.items()
             if name not in macros and not (masters[master]["class"] or "").startswith(PHYSICAL_CLASSES)}
    cell_area = sum(area(master) for master in cells.values())
    macro_area = sum(area(master) for master in macros.values())
    report = Report()

    # hold buffers, as listed by the flow and found in the layout
    problems = []
    seen = set()
    hold_area = 0.0
    for name in listed:
        if name in seen:
            problems.append(f"{name} is listed twice")
            continue
        seen.add(name)
        master = components.get(name)
        if master is None:
            problems.append(f"{name} is not in the layout")
        elif not REPEATERS.match(master):
            problems.append(f"{name} is a {master}, not a buffer or delay cell")
        else:
            hold_area += area(master)
    share = 100.0 * hold_area / cell_area if cell_area else float("inf")
    if share >= HOLD_SHARE:
        problems.insert(0, f"{share:.2f}% of the standard-cell area")
    report.item("hold buffers", problems,
                f"{len(seen)} listed, {hold_area:.2f} um2, {share:.2f}% of {cell_area:.1f} um2 of standard cells, under {HOLD_SHARE:.0f}%")

    # what each hold buffer drives: another hold buffer (a chain), or the end of its path
    try:
        loads = read_loads(text, seen)
    except InputError as error:
        print(f"cell check: {error}", file=sys.stderr)
        return 2
    kinds = {"drive another hold buffer": 0, "end on macro inputs": 0, "end on scan inputs": 0,
             "end on register data inputs": 0, "end elsewhere": 0}
    for name in seen:
        pins = loads.get(name, [])
        if any(instance in seen for instance, _ in pins):
            kinds["drive another hold buffer"] += 1
        elif any(instance in macros for instance, _ in pins):
            kinds["end on macro inputs"] += 1
        elif any(pin == "SI" for _, pin in pins):
            kinds["end on scan inputs"] += 1
        elif any(pin == "D" for _, pin in pins):
            kinds["end on register data inputs"] += 1
        else:
            kinds["end elsewhere"] += 1
    report.info("hold buffers by load", ", ".join(f"{count} {kind}" for kind, count in kinds.items()))

    # threshold mix by count
    slvt = len([master for master in cells.values() if SLVT.search(master)])
    share = 100.0 * slvt / len(cells) if cells else float("inf")
    report.item("slvt share", [] if share <= SLVT_SHARE else [f"{share:.2f}%"],
                f"{slvt} of {len(cells)} standard cells, {share:.2f}%, at most {SLVT_SHARE:.0f}%")

    # utilization, reported only: the target is judged on the placed design
    if not rows or any(site not in sites for site, *_ in rows):
        print("cell check: the layout has no rows, or a row's site has no LEF size", file=sys.stderr)
        return 2
    core = [min(x for _, x, *_ in rows), min(y for _, _, y, *_ in rows), 0, 0]
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        core[2] = max(core[2], x + max(step_x * (count_x - 1), 0) + round(width * units))
        core[3] = max(core[3], y + max(step_y * (count_y - 1), 0) + round(height * units))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    keepout_area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in blockages) / units ** 2
    utilization = 100.0 * (cell_area + macro_area) / (core_area - keepout_area)
    report.info("utilization", f"{utilization:.2f}% of the core less the keep-out ({cell_area:.1f} um2 of cells, "
                f"{macro_area:.1f} um2 of macros, core {core_area:.1f} um2, keep-out {keepout_area:.1f} um2)")

    print(f"cell check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
