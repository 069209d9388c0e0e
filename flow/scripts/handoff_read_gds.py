# ----------------------------------------------------------------------------
# handoff_read_gds.py
# Hand-off GDS read back into KLayout
# ----------------------------------------------------------------------------

import re

import pya

# Run as klayout -b -r handoff_read_gds.py -rd gds=... -rd lef=... -rd report=...
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["agadir_cpm"]:
    raise RuntimeError(f"top cells {tops}, expected agadir_cpm alone")
top = layout.top_cell()
box = top.dbbox()

with open(lef) as source:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", source.read(), re.M)
width, height = float(size.group(1)), float(size.group(2))
if box.left < 0 or box.bottom < 0 or box.right > width or box.top > height or box.width() < width:
    raise RuntimeError(f"layout extent {box} leaves the {width} x {height} um outline")

# The kit has no layout for the SRAM, so its cell must be there and empty.
sram = layout.cell("fakeram_256x64")
if sram is None:
    raise RuntimeError("no cell fakeram_256x64")
sram_instances = sum(1 for instance in top.each_inst() if instance.cell.name == "fakeram_256x64")
sram_shapes = sum(sram.shapes(layer).size() for layer in layout.layer_indexes())

lines = [
    f"top cell            {top.name}",
    f"extent (um)         {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}",
    f"outline in LEF (um) {width:.3f} x {height:.3f}",
    f"cells               {layout.cells()}",
    f"top instances       {top.child_instances()}",
    f"fakeram_256x64      {sram_instances} instances, {sram_shapes} shapes",
]
with open(report, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"handoff: agadir_cpm.gds reads back, top cell {top.name}, {box.width():.3f} x {box.height():.3f} um")
