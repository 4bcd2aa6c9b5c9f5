# Draws the placed block for the README: macros, and flops coloured by unit.
# Synthesis renames the logic cells, so they are drawn grey with buffers, taps and spare cells.
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE.def -rd png=FILE.png
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# CELL SIZES
sizes = {}
for name in os.listdir(lef_dir):
    if not name.endswith(".lef"):
        continue
    macro = None
    with open(os.path.join(lef_dir, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# UNITS AND COLOURS
units = [
    ("u_pipe/u_ingress", 0x3060c0),
    ("u_pipe/u_slice", 0x30a0a0),
    ("u_pipe/u_digest", 0x60a040),
    ("u_pipe/u_rotate_merge", 0xc0a020),
    ("u_pipe/u_tag", 0x806040),
    ("u_pipe", 0x5080e0),
    ("u_staging", 0xd06030),
    ("u_capsule", 0xa040a0),
    ("u_events", 0xe080c0),
    ("u_axil", 0x40c080),
]
other_colour = 0xd8d8d8
macro_colour = 0x202020

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rxe")
layers = [layout.layer(index + 1, 0) for index in range(len(units) + 2)]

# DEF
dbu_per_micron = 1000.0
in_components = False
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            found = pattern.search(line)
            if not found:
                continue
            name, master, x, y, orientation = found.groups()
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            scale = 1000.0 / dbu_per_micron
            box = pya.Box(int(int(x) * scale), int(int(y) * scale),
                          int(int(x) * scale + width * 1000), int(int(y) * scale + height * 1000))
            name = name.replace("\\", "")
            if master.startswith("fakeram"):
                index = len(units) + 1
            else:
                index = len(units)
                for position, (prefix, colour) in enumerate(units):
                    if name.startswith(prefix):
                        index = position
                        break
            top.shapes(layers[index]).insert(box)

top.shapes(layers[len(units)]).insert(pya.Box(die.left, die.bottom, die.right, die.bottom + 1))

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
colours = [colour for prefix, colour in units] + [other_colour, macro_colour]
for position, colour in enumerate(colours):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (position + 1, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if position < len(colours) - 1 else 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die.left / 1000.0 - 2, die.bottom / 1000.0 - 2, die.right / 1000.0 + 2, die.top / 1000.0 + 2))
view.save_image(png, 1600, 440)
print("layout picture written to", png)
