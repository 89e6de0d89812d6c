import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top = os.environ["TOP"]
# A hardened block inside the design, if any, comes with its LEF and GDS.
block_lef = os.environ.get("BLOCK_LEF")
block_gds = os.environ.get("BLOCK_GDS")

# TECHNOLOGY
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    + [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeregfile_128x64", "fakeram7_128x64")]
    + ([os.path.abspath(block_lef)] if block_lef else [])
)

# LAYOUT FROM DEF
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
if not layout.has_cell(top):
    sys.exit(f"no top cell {top} in the DEF")

# CELL LAYOUTS
# Cells come from the DEF as LEF outlines. They are emptied and filled from the kit's
# GDS and the block's own, which merge by cell name. Via cells keep what the DEF reader
# made. The SRAMs have no layout in the kit and stay empty.
srams = {"fakeregfile_128x64", "fakeram7_128x64"}
top_index = layout.cell(top).cell_index()
cell_names = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
        cell_names.add(cell.name)
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
if block_gds:
    layout.read(block_gds)

empty = sorted(name for name in cell_names - srams if layout.cell(name).is_empty())
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty[:20])}")

# Cells of the kit's GDS that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

# No time stamps, so that the same layout streams to the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], save_options)

# CHECK
check = pya.Layout()
check.read(os.environ["GDS"])
tops = [cell.name for cell in check.top_cells()]
if tops != [top]:
    sys.exit(f"top cells {tops}, expected {top}")
print(f"gds: top cell {top}, {check.cells()} cells, {os.path.getsize(os.environ['GDS'])} bytes")
