#!/usr/bin/env python3
"""Writes the spare-cell plan from a placed layout: groups where registers are
dense, each within reach of every register near it, and every cell of a group
on a legal site clear of taps, macros, their halos and the keep-out."""
import argparse
import os
import re
import sys

import numpy

LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeregfile_128x64.lef", "fakeregfile_64x64.lef", "fakeram7_64x256.lef"]
REGISTER = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")

# one group: kind, master, count; every gate and flop input is tied low
GROUP = [
    ("flop_core", "SDFHx1_ASAP7_75t_R", 3),
    ("flop_cfg", "SDFHx1_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2),
    ("nor2", "NOR2x1_ASAP7_75t_L", 2),
    ("and2", "AND2x2_ASAP7_75t_L", 1),
    ("or2", "OR2x2_ASAP7_75t_L", 1),
    ("xor2", "XOR2x2_ASAP7_75t_L", 1),
    ("xnor2", "XNOR2x2_ASAP7_75t_L", 1),
    ("ao22", "AO22x1_ASAP7_75t_L", 1),
    ("oa22", "OA22x2_ASAP7_75t_L", 1),
    ("ao21", "AO21x1_ASAP7_75t_L", 1),
    ("oa21", "OA21x2_ASAP7_75t_L", 1),
    ("inv", "INVx2_ASAP7_75t_L", 2),
    ("buf", "BUFx2_ASAP7_75t_L", 1),
    ("buf_strong", "BUFx4_ASAP7_75t_L", 1),
    ("delay_short", "HB1xp67_ASAP7_75t_R", 1),
    ("delay_long", "HB4xp67_ASAP7_75t_R", 1),
    ("tie_lo", "TIELOx1_ASAP7_75t_R", 3),
    ("tie_hi", "TIEHIx1_ASAP7_75t_R", 1),
]
# input pins of each master, and the most of them that one tie cell drives
INPUTS = {"SDFHx1": ["D", "SI", "SE"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"], "AND2x2": ["A", "B"],
          "OR2x2": ["A", "B"], "XOR2x2": ["A", "B"], "XNOR2x2": ["A", "B"], "AO22x1": ["A1", "A2", "B1", "B2"],
          "OA22x2": ["A1", "A2", "B1", "B2"], "AO21x1": ["A1", "A2", "B"], "OA21x2": ["A1", "A2", "B"],
          "INVx2": ["A"], "BUFx2": ["A"], "BUFx4": ["A"], "HB1xp67": ["A"], "HB4xp67": ["A"]}
TIE_FANOUT = 16
GROUP_ROWS = 4

# units by instance prefix, in the order that labels a group
UNITS = [
    (r"^lanes\[(\d)\]\.u_lane\.u_c1\.", "lane {} slicer"),
    (r"^lanes\[(\d)\]\.u_lane\.u_(h2|r3)\.", "lane {} clock recovery"),
    (r"^lanes\[(\d)\]\.u_lane\.u_(g4|a5)\.", "lane {} aligner"),
    (r"^lanes\[(\d)\]\.u_lane\.u_d6\.", "lane {} decoder"),
    (r"^lanes\[(\d)\]\.u_lane\.u_m7\.", "lane {} matcher"),
    (r"^lanes\[(\d)\]\.u_lane\.u_writer\.", "lane {} symbol writer"),
    (r"^lanes\[(\d)\]\.u_lane\.", "lane {} counters and pipeline"),
    (r"^u_mark_queue\.", "mark queue"),
    (r"^u_regfile\.", "register file"),
    (r"^(u_ingress|u_issue|u_tag_column)\.", "readout control"),
    (r"^u_rst_", "reset pins"),
]
# each of these must hold a group of its own registers' majority
REQUIRED_UNITS = [f"lane {lane} {unit}" for lane in range(4)
                  for unit in ("slicer", "clock recovery", "aligner", "decoder", "matcher")] + ["mark queue", "register file"]


class InputError(Exception):
    pass


def read_lef(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read a LEF: {error}")
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()[:1])
    return "other"


def read_layout(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read the layout: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        raise InputError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(x) / scale, int(y) / scale, orient, int(count), int(step) / scale))
    if not rows:
        raise InputError(f"{path} has no rows")
    registers, fixed, macros = [], [], []
    for item in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        box = (x, y, x + width, y + height)
        if REGISTER.match(master):
            registers.append((name, x + width / 2, y + height / 2))
        if status == "FIXED":
            fixed.append(box)
            if master.startswith("fake"):
                macros.append((name, box))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append(tuple(int(value) / scale for value in match.groups()))
    return rows, registers, fixed, macros, blockages


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cover(registers, reach, forbidden, core, pitch):
    """Greedy cover: the candidate site that reaches the most registers not yet
    in reach of a group takes the next group, until every register is."""
    candidates = []
    x = core[0] + pitch / 2
    while x < core[2]:
        y = core[1] + pitch / 2
        while y < core[3]:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in forbidden):
                candidates.append((round(x, 3), round(y, 3)))
            y += pitch
        x += pitch
    points = numpy.array([(x, y) for _, x, y in registers])
    sites = numpy.array(candidates)
    reached = numpy.zeros((len(sites), len(points)), dtype=bool)
    for start in range(0, len(sites), 500):
        chunk = sites[start:start + 500]
        distance = numpy.abs(chunk[:, None, 0] - points[None, :, 0]) + numpy.abs(chunk[:, None, 1] - points[None, :, 1])
        reached[start:start + 500] = distance <= reach
    uncovered = numpy.ones(len(points), dtype=bool)
    centres = []
    while uncovered.any():
        counts = reached[:, uncovered].sum(axis=1)
        best = int(counts.argmax())
        if counts[best] == 0:
            raise InputError(f"{int(uncovered.sum())} registers lie out of reach of every legal site")
        centres.append(candidates[best])
        uncovered &= ~reached[best]
    return centres


def legal_slots(centre, widths, rows, obstacles, taken):
    """Places a group's cells on GROUP_ROWS rows around the centre, on sites,
    clear of every obstacle; returns (x, y, orient) for each width in order."""
    by_y = sorted(rows, key=lambda row: abs(row[1] - centre[1]))
    heights = sorted({row[1] for row in by_y[:60]}, key=lambda y: abs(y - centre[1]))
    for shift in range(0, 400):
        for sign in (1, -1):
            offset = sign * shift * 0.054
            slots = try_place(centre[0] + offset, sorted(heights[:GROUP_ROWS]), widths, rows, obstacles + taken)
            if slots:
                return slots
    raise InputError(f"no legal place for the group at {centre}")


def try_place(x_centre, heights, widths, rows, obstacles):
    per_row = [[] for _ in heights]
    fill = [0.0] * len(heights)
    for index, width in sorted(enumerate(widths), key=lambda item: -item[1]):
        row = min(range(len(heights)), key=lambda r: fill[r])
        per_row[row].append(index)
        fill[row] += width
    slots = [None] * len(widths)
    for row_index, y in enumerate(heights):
        row_width = fill[row_index]
        candidates = [row for row in rows if abs(row[1] - y) < 1e-6]
        placed = False
        for origin_x, origin_y, orient, count, step in candidates:
            start = origin_x + round((x_centre - row_width / 2 - origin_x) / step) * step
            if start < origin_x - 1e-6 or start + row_width > origin_x + count * step + 1e-6:
                continue
            x = start
            row_slots = []
            for index in per_row[row_index]:
                box = (x, y, x + widths[index], y + 0.27)
                if any(overlaps(box, other) for other in obstacles):
                    break
                row_slots.append((index, round(x, 4), round(y, 4), orient))
                x += widths[index]
            else:
                for index, sx, sy, so in row_slots:
                    slots[index] = (sx, sy, so)
                placed = True
                break
        if not placed:
            return None
    return slots


def lay_out(name, group, cells, sizes, rows, fixed, forbidden, taken, lines):
    """Writes one group's rows of the plan and returns the centre of its cells."""
    if any(box[0] <= group["x"] <= box[2] and box[1] <= group["y"] <= box[3] for box in forbidden):
        raise InputError(f"group {name} of the {group['unit']} lies in a macro's halo or the keep-out")
    widths = [sizes[master][0] for _, master in cells]
    slots = legal_slots((group["x"], group["y"]), widths, rows, fixed + forbidden, taken)
    ties = [f"spare_{name}_tie_lo_{index}" for index in range(sum(1 for kind, _ in cells if kind == "tie_lo"))]
    tied_pins = 0
    kind_index = {}
    boxes = []
    for (kind, master), (x, y, orient) in zip(cells, slots):
        index = kind_index.get(kind, 0)
        kind_index[kind] = index + 1
        instance = f"spare_{name}_{kind}_{index}"
        boxes.append((x, y, x + sizes[master][0], y + 0.27))
        if kind.startswith("tie"):
            connection = ""
        else:
            tie = ties[tied_pins // TIE_FANOUT]
            tied_pins += len(INPUTS[master.split("_")[0]])
            connection = tie
            if tied_pins > TIE_FANOUT * len(ties):
                raise InputError(f"group {name} has more inputs than its tie cells drive")
        clock = {"flop_core": "clk_core", "flop_cfg": "clk_cfg"}.get(kind, "")
        lines.append(f"{name},{group['unit']},{group['x']:.3f},{group['y']:.3f},{instance},{kind},{master},"
                     f"{x:.3f},{y:.3f},{orient},{connection},{clock}")
    taken.extend(boxes)
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="the placed DEF that the groups are planned on")
    parser.add_argument("--reach", type=float, required=True, help="D: the most Manhattan distance, in um, from a register to a group")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="um kept between D and the farthest register's distance to the centre of a group's cells")
    parser.add_argument("--halo", type=float, default=2.0, help="the macros' halo, in um")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--source", default="", help="what the layout is, for the file's first line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_lef([os.path.join(arguments.lef_dir, name) for name in LEF_FILES])
        rows, registers, fixed, macros, blockages = read_layout(arguments.placed, sizes)
        forbidden = [grow(box, arguments.halo) for _, box in macros] + blockages
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[3] * r[4] for r in rows), max(r[1] for r in rows) + 0.27)
        planned_reach = arguments.reach - arguments.margin
        centres = cover(registers, planned_reach, forbidden, core, 2.0)

        # label each group by the unit that holds most registers in its reach
        groups = []
        for x, y in centres:
            counts = {}
            for name, rx, ry in registers:
                if abs(rx - x) + abs(ry - y) <= planned_reach:
                    unit = unit_of(name)
                    counts[unit] = counts.get(unit, 0) + 1
            groups.append({"x": x, "y": y, "unit": max(sorted(counts), key=lambda unit: counts[unit])})
        # a unit of the data flow that leads no group gets one at its densest point
        for unit in REQUIRED_UNITS:
            if any(group["unit"] == unit for group in groups):
                continue
            own = [(rx, ry) for name, rx, ry in registers if unit_of(name) == unit]
            if not own:
                raise InputError(f"no registers of the {unit}")
            best = max(own, key=lambda point: sum(1 for qx, qy in own if abs(qx - point[0]) + abs(qy - point[1]) <= arguments.reach / 2))
            groups.append({"x": round(best[0], 3), "y": round(best[1], 3), "unit": unit})
        groups.sort(key=lambda group: (group["y"], group["x"]))

        cells = [(kind, master) for kind, master, count in GROUP for _ in range(count)]
        taken = []
        lines = []
        realized = []
        for number, group in enumerate(groups):
            realized.append(lay_out(f"g{number:02d}", group, cells, sizes, rows, fixed, forbidden, taken, lines))

        # A group's cells lie up to a few um from the point it was aimed at, so
        # a register that the placed groups leave out of reach gets a group of
        # its own, numbered after the others.
        for _ in range(10):
            far = [register for register in registers
                   if min(abs(register[1] - x) + abs(register[2] - y) for x, y in realized) > planned_reach]
            if not far:
                break
            for x, y in cover(far, planned_reach - 4.0, forbidden, core, 2.0):
                group = {"x": x, "y": y, "unit": unit_of(min(far, key=lambda r: abs(r[1] - x) + abs(r[2] - y))[0])}
                groups.append(group)
                realized.append(lay_out(f"g{len(groups) - 1:02d}", group, cells, sizes, rows, fixed, forbidden, taken, lines))
        else:
            raise InputError(f"{len(far)} registers stay out of reach of the placed groups")
    except InputError as error:
        print(f"spare plan: {error}", file=sys.stderr)
        return 2

    area = sum(sizes[master][0] * sizes[master][1] for _, master in cells)
    with open(arguments.out, "w") as out:
        margin = f" --margin {arguments.margin:g}" if arguments.margin else ""
        out.write(f"# generated by scripts/spare_plan.py --reach {arguments.reach:g}{margin} from {arguments.source or arguments.placed}\n")
        out.write("group,unit,centre_x_um,centre_y_um,instance,kind,master,x_um,y_um,orient,inputs_tied_to,clock\n")
        out.write("\n".join(lines) + "\n")
    print(f"spare plan: {len(groups)} groups of {len(cells)} cells ({area:.2f} um2 each), "
          f"{len(groups) * len(cells)} cells, {len(groups) * area:.1f} um2, {len(registers)} registers within {planned_reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
