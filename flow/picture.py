import os
import re
import statistics

import klayout.db as db
import klayout.lay as lay

# inputs: def_file, picture, kind ("layout" or "lanes"), width in pixels, and
# optionally used, a metal-only change list whose spares are marked
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(width)
used_spares = set()
if globals().get("used"):
    used_spares = {line.split(",")[0].replace("\\", "") for line in open(used) if line.startswith("spare_")}

LANE_COLOURS = [0x1f77b4, 0xe8730c, 0x2ca02c, 0xc62828]
QUEUE_COLOUR = 0x7b3fa0


def lef_sizes():
    sizes = {}
    lefs = [os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef"))
            if name.endswith(".lef") and "tech" not in name]
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes


def read_def(path):
    """Components, pins, blockages and the M8 and M9 straps; the signal nets are not read."""
    layout = {"components": [], "pins": {}, "blockages": [], "straps": []}
    section = None
    statement = ""
    for line in open(path):
        if line.startswith("DIEAREA"):
            layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("NETS "):
            break
        elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section:
            statement += line
            if section == "SPECIALNETS":
                strap = re.search(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
                if strap:
                    layer, half = strap.group(1), int(strap.group(2)) // 2
                    x0, y0 = int(strap.group(3)), int(strap.group(4))
                    x1 = x0 if strap.group(5) == "*" else int(strap.group(5))
                    y1 = y0 if strap.group(6) == "*" else int(strap.group(6))
                    layout["straps"].append((layer, [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]))
                statement = ""
            elif statement.rstrip().endswith(";"):
                words = statement.split()
                if section == "COMPONENTS" and words[:1] == ["-"]:
                    place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    if place:
                        layout["components"].append((words[1].replace("\\", ""), words[2], int(place.group(1)),
                                                     int(place.group(2)), place.group(3)))
                elif section == "PINS" and words[:1] == ["-"]:
                    place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    if place:
                        layout["pins"][words[1]] = (int(place.group(1)), int(place.group(2)))
                elif section == "BLOCKAGES" and "PLACEMENT" in statement:
                    layout["blockages"].append([int(value) for value in re.findall(r"-?\d+", statement)[-4:]])
                statement = ""
    return layout


sizes = lef_sizes()
design = read_def(def_file)
die = design["die"]

drawing = db.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("picture")
layers = {}
numbers = {}


def layer(name):
    if name not in layers:
        numbers[name] = len(numbers) + 1
        layers[name] = drawing.layer(numbers[name], 0, name)
    return layers[name]


def box_of(master, x, y, orient):
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return db.Box(x, y, x + w, y + h)


def lane_of(name):
    match = re.match(r"lanes\[(\d+)\]", name)
    return int(match.group(1)) if match else None


macros = {}
cells_by_lane = {}
spare_groups = {}
used_boxes = []
for name, master, x, y, orient in design["components"]:
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    box = box_of(master, x, y, orient)
    if master.startswith("fake"):
        macros[name] = box
        continue
    spare = re.match(r"spare_(g\d+)_", name)
    if spare:
        spare_groups[spare.group(1)] = spare_groups.get(spare.group(1), db.Box()) + box
        if name in used_spares:
            used_boxes.append(box)
    lane = lane_of(name)

    # Registers and wrapped cells keep their hierarchical names, the gates
    # between them get flat names from synthesis and repair.
    if kind == "layout":
        group = "cells"
    elif lane is not None:
        group = f"lane {lane}"
    elif name.startswith("u_mark_queue."):
        group = "queue"
    else:
        group = "named" if "." in name else "gates"
    top.shapes(layer(group)).insert(box)
    if lane is not None:
        cells_by_lane.setdefault(lane, []).append(box.center())

top.shapes(layer("die")).insert(db.Box(*die))
for keepout in design["blockages"]:
    top.shapes(layer("keep-out")).insert(db.Box(*keepout))


def style(view, name, fill, frame=None, pattern=0, width=1):
    if name not in layers:
        return
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "-1")
view.set_config("apply-text-trans", "true")

if kind == "layout":
    # cells, macros, keep-out, and the M8 and M9 straps drawn as open frames over them
    for box in macros.values():
        top.shapes(layer("macros")).insert(box)
    for layer_name, box in design["straps"]:
        top.shapes(layer(layer_name)).insert(db.Box(*box))
    # spare groups, framed wider than they are so that they show at this size
    for box in spare_groups.values():
        top.shapes(layer("spare groups")).insert(box.enlarged(1500, 1500))
    for box in used_boxes:
        top.shapes(layer("used spares")).insert(box.enlarged(1200, 1200))
    view.show_layout(drawing, False)
    view.clear_layers()
    style(view, "die", 0xffffff, 0x000000, pattern=1)
    style(view, "cells", 0x8c8c8c, pattern=0)
    style(view, "macros", 0x4a6fa5, 0x1d3557, pattern=2, width=2)
    style(view, "keep-out", 0xd62828, 0xd62828, pattern=5, width=2)
    style(view, "M8", 0xc9a227, 0xc9a227, pattern=1)
    style(view, "M9", 0x2a9d8f, 0x2a9d8f, pattern=1)
    style(view, "spare groups", 0xe63946, 0xe63946, pattern=0, width=2)
    style(view, "used spares", 0xffd60a, 0x000000, pattern=0, width=2)
    margin = 2000
    target = db.Box(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin).to_dtype(drawing.dbu)
else:
    # readout pairs, carry and symbol macros, labelled by lane
    labels = []
    for name, box in macros.items():
        lane = lane_of(name)
        layer_name = f"macro {lane}" if lane is not None else "macro queue"
        top.shapes(layer(layer_name)).insert(box)
        upright = db.Trans(db.Trans.R90, box.center().x, box.center().y)
        if "u_readout_" in name:
            labels.append((f"readout {lane}", upright))
        elif "u_carry_ram" in name:
            labels.append((f"carry {lane}", db.Trans(box.center())))
        elif "u_symbol_ram" in name:
            labels.append((f"symbol {lane}", upright))
        elif "u_queue_ram" in name:
            labels.append(("mark queue", upright))

    # data flow of each lane: replay pins, readout pair, lane registers, then carry, symbol and mark queue
    queue = next(box for name, box in macros.items() if "u_queue_ram" in name)
    for lane, points in sorted(cells_by_lane.items()):
        centre = db.Point(statistics.median(p.x for p in points), statistics.median(p.y for p in points))
        pins = [xy for name, xy in design["pins"].items()
                if name.startswith("replay_data[") and (int(name[12:-1]) // 128) % len(cells_by_lane) == lane]
        pin_centre = db.Point(statistics.median(x for x, _ in pins), die[1])
        for x, y in pins:
            top.shapes(layer(f"pins {lane}")).insert(db.Box(x - 150, y, x + 150, y + 1500))
        low = macros[f"lanes[{lane}].u_readout_low.u_macro"]
        high = macros[f"lanes[{lane}].u_readout_high.u_macro"]
        channel = db.Point((low.right + high.left) // 2, low.center().y)
        carry = macros[f"lanes[{lane}].u_lane.u_carry_ram.u_macro"]
        symbol = macros[f"lanes[{lane}].u_lane.u_symbol_ram.u_macro"]
        carry_pins = db.Point(carry.right if carry.center().x < centre.x else carry.left, carry.center().y)
        flow = layer(f"flow {lane}")
        top.shapes(flow).insert(db.Path([pin_centre, channel, centre], 700))
        for end in (carry_pins, symbol.center(), queue.center()):
            top.shapes(flow).insert(db.Path([centre, end], 700))
        top.shapes(flow).insert(db.Box(centre.x - 1800, centre.y - 1800, centre.x + 1800, centre.y + 1800))

    # legend east of the die
    x = die[2] + 6000
    y = die[3] - 4000
    legend = [("lanes[0] cells", "lane 0"), ("lanes[1] cells", "lane 1"), ("lanes[2] cells", "lane 2"),
              ("lanes[3] cells", "lane 3"), ("u_mark_queue cells", "queue"), ("other units' cells", "named"),
              ("gates (netlist names)", "gates"), ("monitor keep-out", "keep-out")]
    for text, group in legend:
        if group not in layers:
            continue
        top.shapes(layers[group]).insert(db.Box(x, y, x + 5000, y + 3000))
        labels.append((text, db.Trans(x + 7000, y + 1500)))
        y -= 6000
    y -= 2000
    for text in ["lines: replay pins, readout", "pair, lane registers (square),", "then carry, symbol and",
                 "mark queue macros"]:
        labels.append((text, db.Trans(x, y)))
        y -= 4000

    for text, at in labels:
        label = db.Text(text, at)
        label.font = 3
        label.size = 2800
        label.halign = db.HAlign.HAlignLeft if at.disp.x > die[2] else db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layer("text")).insert(label)

    view.show_layout(drawing, False)
    view.clear_layers()
    style(view, "die", 0xffffff, 0x000000, pattern=1)
    style(view, "gates", 0xd9d9d9, pattern=0)
    style(view, "named", 0xa6a6a6, pattern=0)
    style(view, "queue", QUEUE_COLOUR, pattern=0)
    for lane, colour in enumerate(LANE_COLOURS):
        style(view, f"lane {lane}", colour, pattern=0)
    style(view, "keep-out", 0xd62828, 0xd62828, pattern=5, width=2)
    for lane, colour in enumerate(LANE_COLOURS):
        style(view, f"macro {lane}", colour, 0x000000, pattern=9, width=2)
        style(view, f"pins {lane}", colour, pattern=0)
        style(view, f"flow {lane}", 0x202020, 0x202020, pattern=0)
    style(view, "macro queue", QUEUE_COLOUR, 0x000000, pattern=9, width=2)
    style(view, "text", 0x000000)
    target = db.Box(die[0] - 2000, die[1] - 2000, die[2] + 70000, die[3] + 2000).to_dtype(drawing.dbu)

height = round(width * target.height() / target.width())
view.max_hier()
view.save_image_with_options(picture, width, height, 1, 1, 0, target, False)
print(f"{picture}: {width} x {height} px")
