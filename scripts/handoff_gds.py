# klayout -b -r scripts/handoff_gds.py -rd handoff=DIR
import re
import sys

import pya

layout = pya.Layout()
layout.read(f"{handoff}/bms.gds")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["bms"]:
    print(f"FAIL top cells {tops}, bms expected")
    sys.exit(1)

box = layout.top_cell().dbbox()
print(f"GDS bms: {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}),"
      f" {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")

# the abstract and the layout must describe the same outline
with open(f"{handoff}/bms.lef") as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
if size is None:
    print("FAIL no SIZE in bms.lef")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    print(f"FAIL the layout spans {box}, the abstract {width} x {height} um")
    sys.exit(1)
print("GDS PASS")
