#!/usr/bin/env python3
"""Floorplan picture of a placed or routed block, drawn from its DEF and the LEFs.

    floorplan_picture.py DEF IMAGE LEF...
"""
import re
import struct
import os
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 800
TEXT_UM = 3.6
TICK_UM = 3.0

BACKGROUND = 0xFFFFFF
DIE_FILL = 0xF4F4F4
OUTLINE = 0x404040
CELLS = 0x8C99A6
TEXT = 0x1A1A1A
CORRIDOR = 0xD62728
MACRO_COLORS = [(0xCFE2F3, 0x3D6E9E), (0xFCE5CD, 0xB45F06), (0xD9EAD3, 0x38761D), (0xEAD1DC, 0x741B47)]

# pin groups by port name, first match wins
PIN_GROUPS = [
    ("ingest", re.compile(r"^ing_"), 0x1F77B4),
    ("correction", re.compile(r"^cor_"), 0x9467BD),
    ("AHB-Lite and irq", re.compile(r"^(ahb_|irq$)"), 0xE07B00),
    ("scan", re.compile(r"^scan_"), 0x2CA02C),
    ("clocks and resets", re.compile(r"(_clk|_rst_n)$"), 0xD6369A),
    ("other", re.compile(r""), 0x7F7F7F),
]

# g_syndrome[3].u_bank.u_ram is syndrome 3
MACRO_NAME = re.compile(r"^g_([a-z]+)\\?\[(\d+)\\?\]")


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        block, name, fields = None, None, {}
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if name is None:
                    if words[0] in ("MACRO", "SITE", "PROPERTYDEFINITIONS"):
                        block, name, fields = words[0], words[1] if len(words) > 1 else words[0], {}
                elif words[0] == "END" and words[1:] == [name]:
                    if block == "MACRO":
                        masters[name] = (fields.get("CLASS", ""), *fields["SIZE"])
                    elif block == "SITE":
                        sites[name] = fields["SIZE"]
                    name = None
                elif words[0] == "CLASS":
                    fields["CLASS"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    fields["SIZE"] = (float(words[1]), float(words[3]))
    return masters, sites


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token.endswith(";"):
                if token != ";":
                    tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": [], "pins": [], "blockages": []}
    sections = {"COMPONENTS": [], "PINS": [], "BLOCKAGES": []}
    section = None
    with open(path) as stream:
        for line in stream:
            if section:
                if line.startswith("END " + section):
                    section = None
                else:
                    sections[section].append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in sections:
                section = words[0]
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]),
                                       float(words[11])))
    if design["die"] is None:
        sys.exit(f"{path}: no DIEAREA")
    if not design["rows"]:
        sys.exit(f"{path}: no rows")

    for tokens in statements(sections["COMPONENTS"]):
        for at, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = float(tokens[at + 2]), float(tokens[at + 3]), tokens[at + 5]
                design["components"].append((tokens[1], tokens[2], x, y, orient))
                break

    for tokens in statements(sections["PINS"]):
        if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        for at, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                design["pins"].append((tokens[1], float(tokens[at + 2]), float(tokens[at + 3])))
                break

    for tokens in statements(sections["BLOCKAGES"]):
        if tokens[1] != "PLACEMENT":
            continue
        for at, token in enumerate(tokens):
            if token == "RECT":
                x0, y0, x1, y1 = (float(tokens[at + offset]) for offset in (2, 3, 6, 7))
                design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return design


def placed_box(master, x, y, orient):
    kind, width, height = master
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def macro_label(name):
    match = MACRO_NAME.match(name)
    if not match:
        return name, name
    return match.group(1), f"{match.group(1)} {match.group(2)}"


def add_text(shapes, text, x, y, rotate=False, size=TEXT_UM, valign=1):
    label = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    label.size = size
    label.font = 2
    label.halign = 1
    label.valign = valign
    shapes.insert(label)


def with_comment(png, comment):
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 12 + struct.unpack(">I", png[8:12])[0]
    return png[:header_end] + chunk + png[header_end:]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    masters, sites = read_lefs(lefs)
    design = read_def(def_path)
    um = 1.0 / design["units"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(fill, frame, pattern=0, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, pattern, width))
        return top.shapes(index)

    die_x0, die_y0, die_x1, die_y1 = (value * um for value in design["die"])
    layer(DIE_FILL, OUTLINE).insert(db.DBox(die_x0, die_y0, die_x1, die_y1))

    # logic cells, without fillers, decaps and taps
    cells = layer(CELLS, CELLS)
    macros = []
    missing = set()
    for name, master_name, x, y, orient in design["components"]:
        master = masters.get(master_name)
        if master is None:
            missing.add(master_name)
            continue
        kind = master[0].split()
        if kind[0] == "BLOCK":
            macros.append((name, placed_box(master, x * um, y * um, orient)))
        elif kind[0] == "CORE" and (len(kind) == 1 or kind[1] in ("TIEHIGH", "TIELOW")):
            cells.insert(placed_box(master, x * um, y * um, orient))
    if missing:
        sys.exit(f"no LEF for {', '.join(sorted(missing))}")
    if not macros:
        sys.exit(f"{def_path}: no placed macros")

    # macros, colored by kind and named by their generate scope
    kinds = sorted({macro_label(name)[0] for name, box in macros})
    macro_layers = {kind: layer(*MACRO_COLORS[count % len(MACRO_COLORS)], width=2)
                    for count, kind in enumerate(kinds)}
    names = layer(TEXT, TEXT, width=2)
    for name, box in macros:
        kind, label = macro_label(name)
        macro_layers[kind].insert(box)
        add_text(names, label, box.center().x, box.center().y, rotate=box.height() > box.width())

    # ECO corridor, the placement blockage on the south core edge east of the middle, where the
    # level keeps one (CORRIDOR from its settings)
    corridor = None
    if os.environ.get("CORRIDOR", "south_east") != "none":
        core_x0 = min(x for site, x, y, count, step in design["rows"]) * um
        core_y0 = min(y for site, x, y, count, step in design["rows"]) * um
        core_x1 = max(x + count * step for site, x, y, count, step in design["rows"]) * um
        row_height = max(sites[site][1] for site, x, y, count, step in design["rows"])
        corridors = [db.DBox(*(value * um for value in box)) for box in design["blockages"]]
        corridors = [box for box in corridors
                     if box.bottom <= core_y0 + row_height and box.center().x > (core_x0 + core_x1) / 2]
        if len(corridors) != 1:
            sys.exit(f"{def_path}: {len(corridors)} placement blockages on the east half of the south edge, "
                     "where the ECO corridor is the only one")
        corridor = corridors[0]
        layer(CORRIDOR, CORRIDOR, pattern=1, width=3).insert(corridor)
        add_text(layer(CORRIDOR, CORRIDOR, width=2), "ECO corridor", corridor.center().x, corridor.center().y,
                 size=1.2 * TEXT_UM)

    # pin ticks across the die edge
    pin_layers = {group: (layer(color, color), layer(color, color, width=2))
                  for group, pattern, color in PIN_GROUPS}
    positions = {}
    for name, x, y in design["pins"]:
        x, y = x * um, y * um
        group = next(group for group, pattern, color in PIN_GROUPS if pattern.search(name))
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            tick, along = db.DBox(die_x0 - TICK_UM, y - 0.4, die_x0 + TICK_UM / 2, y + 0.4), y
        elif edge == "east":
            tick, along = db.DBox(die_x1 - TICK_UM / 2, y - 0.4, die_x1 + TICK_UM, y + 0.4), y
        elif edge == "south":
            tick, along = db.DBox(x - 0.4, die_y0 - TICK_UM, x + 0.4, die_y0 + TICK_UM / 2), x
        else:
            tick, along = db.DBox(x - 0.4, die_y1 - TICK_UM / 2, x + 0.4, die_y1 + TICK_UM), x
        pin_layers[group][0].insert(tick)
        positions.setdefault((edge, group), []).append(along)

    # a label for each group on each edge, at the median of its pins, in the first row outward
    # from the edge where it overlaps no other label
    rows = {}
    medians = {key: sorted(places)[len(places) // 2] for key, places in positions.items()}
    for (edge, group), middle in sorted(medians.items(), key=lambda item: item[1]):
        extent = 0.4 * TEXT_UM * len(group)
        # a label near a corner stays inside the picture
        low, high = (die_x0, die_x1) if edge in ("north", "south") else (die_y0, die_y1)
        middle = min(max(middle, low + extent), high - extent)
        ends = rows.setdefault(edge, [])
        row = next((row for row, end in enumerate(ends) if end + 2 * TEXT_UM < middle - extent), len(ends))
        if row == len(ends):
            ends.append(0.0)
        ends[row] = middle + extent
        offset = TICK_UM + 1.5 + row * 1.5 * TEXT_UM
        shapes = pin_layers[group][1]
        if edge == "west":
            add_text(shapes, group, die_x0 - offset, middle, rotate=True, valign=2)
        elif edge == "east":
            add_text(shapes, group, die_x1 + offset, middle, rotate=True, valign=0)
        elif edge == "south":
            add_text(shapes, group, middle, die_y0 - offset, valign=0)
        else:
            add_text(shapes, group, middle, die_y1 + offset, valign=2)
    margins = {edge: TICK_UM + 2.0 for edge in ("west", "east", "south", "north")}
    for edge, ends in rows.items():
        margins[edge] = TICK_UM + 2.5 + (len(ends) - 1) * 1.5 * TEXT_UM + 1.3 * TEXT_UM

    view = lay.LayoutView()
    for option, value in [("background-color", f"#{BACKGROUND:06x}"), ("grid-visible", "false"),
                          ("apply-text-trans", "true"), ("text-font", "2")]:
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    area = db.DBox(die_x0 - margins["west"], die_y0 - margins["south"],
                   die_x1 + margins["east"], die_y1 + margins["north"])
    height_px = round(WIDTH_PX * area.height() / area.width())
    view.save_image_with_options(image, WIDTH_PX, height_px, 0, 3, 0, area, False)

    # name the generator in the picture itself
    with open(image, "rb") as stream:
        png = stream.read()
    with open(image, "wb") as stream:
        stream.write(with_comment(png, f"made by flow/floorplan_picture.py from {def_path}"))
    place = "none" if corridor is None else \
        f"({corridor.left:.2f}, {corridor.bottom:.2f}) to ({corridor.right:.2f}, {corridor.top:.2f})"
    print(f"{image}: {len(macros)} macros, {cells.size()} cells, {len(design['pins'])} pins, ECO corridor {place}")


if __name__ == "__main__":
    main()
