#!/usr/bin/env python3
"""Floorplan pictures"""

import argparse
import os
import time

import klayout.db as db
import klayout.lay as lay

# Wiring layers of the stream
ROUTING_LAYERS = [(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0)]
ROUTING_COLOUR = 0x2c3038
BACKGROUND_COLOUR = "#101214"

# Floorplan layers: number, fill, frame, stipple, legend text
# KLayout stipple 0 is solid, 1 is hollow, and 5 and 9 are hatches.
CATEGORIES = {
    "cell": (1001, 0x4a6b52, 0x4a6b52, 0, "lane cells"),
    "top": (1002, 0x9ccc65, 0x9ccc65, 0, "cluster cells"),
    "crossbar": (1003, 0xff3ec8, 0xff3ec8, 0, "crossbar cells"),
    "sram": (1004, 0x2f6fd6, 0x8fc0ff, 0, "lane SRAMs"),
    "bank": (1005, 0xff9a1f, 0xffd08a, 0, "gather banks"),
    "keepout": (1006, 0xe8e04a, 0xe8e04a, 5, "keep-outs"),
    "channel": (1007, 0x7a7a7a, 0x7a7a7a, 9, "channel blockages"),
    "pin": (1008, 0xff4040, 0xff4040, 0, "signal pins"),
    "lane": (1009, 0xffffff, 0xffffff, 1, None),
    "label": (1010, 0xffffff, 0xffffff, 0, None),
}


# Read boxes and labels
def read_shapes(path):
    boxes = {}
    labels = {}
    with open(path) as shapes:
        for line in shapes:
            category, *fields = line.split()
            box = db.DBox(*map(float, fields[:4]))
            boxes.setdefault(category, []).append(box)
            labels[box] = " ".join(fields[4:])
    return boxes, labels


# Insert boxes on a floorplan layer
# Pins are far smaller than a pixel, so they are drawn at least the given size.
def insert_boxes(cell, category, boxes, minimum=0.0):
    layout = cell.layout()
    layer = layout.layer(CATEGORIES[category][0], 0)
    for box in boxes:
        grow_x = max(0.0, minimum - box.width()) / 2
        grow_y = max(0.0, minimum - box.height()) / 2
        cell.shapes(layer).insert(box.enlarged(grow_x, grow_y).to_itype(layout.dbu))


# Write text as polygons
def add_text(cell, text, x, y, height, centre=False):
    generator = db.TextGenerator.default_generator()
    magnification = height / (generator.height() * generator.dbu())
    dbu = cell.layout().dbu
    region = generator.text(text, dbu, magnification)
    if centre:
        region.move(-region.bbox().center().x, -region.bbox().center().y)
    region.move(round(x / dbu), round(y / dbu))
    cell.shapes(cell.layout().layer(CATEGORIES["label"][0], 0)).insert(region)


# Draw the legend below a box
def add_legend(cell, categories, outline, height):
    columns = 4
    step = outline.width() / columns
    for index, category in enumerate(categories):
        x = outline.left + step * (index % columns)
        y = outline.bottom - (index // columns + 1) * height * 1.8
        insert_boxes(cell, category, [db.DBox(x, y, x + height * 1.6, y + height)])
        add_text(cell, CATEGORIES[category][4], x + height * 2.2, y, height)
    rows = (len(categories) + columns - 1) // columns
    return outline.bottom - (rows + 0.6) * height * 1.8


# Add one layer to the view
def add_layer(view, source, fill, frame, stipple):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)


# Render the floorplan over the dimmed wiring
# KLayout paints the layer list in order, so the wiring goes first.
def render(layout, box, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND_COLOUR)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("drawing-workers", "4")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, datatype in ROUTING_LAYERS:
        add_layer(view, f"{number}/{datatype}@{index + 1}", ROUTING_COLOUR, ROUTING_COLOUR, 0)
    for number, fill, frame, stipple, _ in CATEGORIES.values():
        add_layer(view, f"{number}/0@{index + 1}", fill, frame, stipple)
    view.max_hier()

    # Save at the box's aspect
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
    print(f"Images: wrote {path}, {width} x {height} px, {os.path.getsize(path) // 1024} kB")


# Draw the lane
def lane_picture(build, shapes_dir, out, width):
    start = time.time()
    layout = db.Layout()
    layout.read(os.path.join(build, "bcg_lane", "final.gds"))
    cell = layout.top_cell()
    boxes, _ = read_shapes(os.path.join(shapes_dir, "lane_shapes.txt"))
    for category in ("cell", "sram", "keepout"):
        insert_boxes(cell, category, boxes[category])
    insert_boxes(cell, "pin", boxes["pin"], 0.8)
    outline = cell.dbbox()
    insert_boxes(cell, "lane", [outline])
    print(f"Images: read the lane in {time.time() - start:.0f} s")

    # Add the legend
    bottom = add_legend(cell, ("sram", "keepout", "cell", "pin"), outline, outline.width() / 60)
    frame = db.DBox(outline.left - 3, bottom, outline.right + 3, outline.top + 3)
    render(layout, frame, os.path.join(out, "lane.png"), width)


# Draw the cluster with the lanes' layout
def cluster_picture(build, shapes_dir, out, width):
    start = time.time()
    layout = db.Layout()
    layout.read(os.path.join(build, "bcg_cluster", "final.gds"))
    top = layout.top_cell()

    # Add lane shapes to the lane cell
    # Every copy then shows them in its own orientation.
    lane = layout.cell("bcg_lane")
    lane_boxes, _ = read_shapes(os.path.join(shapes_dir, "lane_shapes.txt"))
    for category in ("cell", "sram", "keepout"):
        insert_boxes(lane, category, lane_boxes[category])
    insert_boxes(lane, "pin", lane_boxes["pin"], 1.0)

    # Add cluster shapes
    boxes, labels = read_shapes(os.path.join(shapes_dir, "cluster_shapes.txt"))
    for category in ("crossbar", "bank", "keepout", "channel", "lane"):
        insert_boxes(top, category, boxes[category])
    insert_boxes(top, "top", boxes["cell"])
    insert_boxes(top, "pin", boxes["pin"], 1.0)
    print(f"Images: read the cluster in {time.time() - start:.0f} s")

    # Name the lanes away from their SRAM columns
    die = boxes["die"][0]
    text_height = die.width() / 70
    for box in boxes["lane"]:
        across = 0.7 if box.center().x < die.center().x else 0.3
        add_text(top, labels[box], box.left + across * box.width(), box.center().y,
                 text_height * 1.3, centre=True)

    # Name the spine above the banks and the west channel
    spine_west = max(box.right for box in boxes["lane"] if box.center().x < die.center().x)
    spine_east = min(box.left for box in boxes["lane"] if box.center().x > die.center().x)
    banks_top = max(box.top for box in boxes["bank"])
    add_text(top, "spine", (spine_west + spine_east) / 2, (banks_top + die.top) / 2,
             text_height * 1.3, centre=True)
    channel = min(boxes["channel"], key=lambda box: box.left)
    add_text(top, "channel", channel.center().x, channel.center().y, text_height * 1.2, centre=True)

    # Add the legend
    legend = ("sram", "cell", "bank", "crossbar", "top", "keepout", "channel", "pin")
    bottom = add_legend(top, legend, die, text_height)
    frame = db.DBox(die.left - 3, bottom, die.right + 3, die.top + 3)
    render(layout, frame, os.path.join(out, "cluster.png"), width)


parser = argparse.ArgumentParser()
parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build"))
parser.add_argument("--shapes", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
lane_picture(arguments.build, arguments.shapes, arguments.out, arguments.width)
cluster_picture(arguments.build, arguments.shapes, arguments.out, arguments.width)
