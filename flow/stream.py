# GDS of the routed layout, merged from the DEF and the cells' layouts with KLayout

import pya

# Reader options from the platform's technology, with the LEF files named in
# full. The technology's own LEF path counts from the DEF's folder, and a
# layout streamed from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"no cell {top} in the DEF")

# The LEF views are emptied so that the kit's layouts take their place. Via
# cells stay, since the DEF's wiring uses them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Cells that found no layout
used = set()
for instance in top_cell.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("VIA"))
print("cells without a layout:", ", ".join(empty) or "none")
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise SystemExit(f"no layout for {', '.join(unexpected)}")

# Only the design and what it places are written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()
# No time stamps, so that the same DEF always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out}")
