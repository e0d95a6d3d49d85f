# Picture of the LE 1M layout, drawn by KLayout, with the cells that the edit added marked
# Variables from -rd: lefs, design, marked (a file of instance names) and
# out. Each instance is drawn as its box from the DEF's placement and the
# LEF's size: standard cells grey, macros blue, marked cells red.

import re
import sys
from pathlib import Path

import pya

sys.path.insert(0, "scripts")
from eco_measure import read_components  # noqa: E402

sizes = {}
for path in lefs.split():
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

text = Path(design).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = read_components(design)

picture = pya.Layout()
picture.dbu = 1.0 / units
sheet = picture.create_cell("picture")
kinds = ("die", "cell", "macro", "marked")
layers = {kind: picture.layer(pya.LayerInfo(number, 0)) for number, kind in enumerate(kinds)}
sheet.shapes(layers["die"]).insert(pya.Box(*die))

names = set(Path(marked).read_text().split())
found = 0
for name, (master, place) in components.items():
    if place is None or master.startswith(("TAPCELL", "FILLER")):
        continue
    if master not in sizes:
        raise SystemExit(f"no LEF size of {master}")
    width, height = (round(size * units) for size in sizes[master])
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    if name in names:
        kind = "marked"
        found += 1
    else:
        kind = "cell" if "ASAP7" in master else "macro"
    sheet.shapes(layers[kind]).insert(pya.Box(place[0], place[1], place[0] + width, place[1] + height))
if found != len(names):
    raise SystemExit(f"{found} of {len(names)} marked cells found in {design}")

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for kind, color, pattern in (("die", 0x606060, 1), ("cell", 0x808080, 0), ("macro", 0x3060c0, 0),
                             ("marked", 0xff2020, 0)):
    node = pya.LayerPropertiesNode()
    node.source = f"{kinds.index(kind)}/0"
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(out, 1800, 620)
print(f"{found} marked cells drawn into {out}")
