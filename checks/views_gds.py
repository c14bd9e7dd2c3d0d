import os
import re
import sys

import klayout.db as db

view_dir = os.environ["VIEW_DIR"]
macro_name = os.environ["MACRO_NAME"]
failures = []

for name in ("smem.gds", "smem.v"):
    path = os.path.join(view_dir, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"VIEWS FAIL {path} is missing or empty")
        sys.exit(1)

# MACROS IN THE NETLIST
with open(os.path.join(view_dir, "smem.v")) as netlist:
    expected = sum(1 for line in netlist if re.match(rf"\s*{macro_name}\s", line))

# GDS
layout = db.Layout()
layout.read(os.path.join(view_dir, "smem.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["smem"]:
    failures.append(f"top cells {tops}, not smem alone")
macro = layout.cell(macro_name)
if macro is None:
    failures.append(f"no cell {macro_name}")
else:
    # The parent supplies the macro's layout, so its cell must be an empty reference.
    shapes = sum(macro.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes or macro.child_cells():
        failures.append(f"{macro_name} holds {shapes} shapes and {macro.child_cells()} cells")
    references = [inst for inst in layout.top_cell().each_inst() if inst.cell_index == macro.cell_index()]
    turned = [inst for inst in references if inst.trans.rot != 0 or inst.trans.is_mirror()]
    if len(references) != expected or turned:
        failures.append(f"{len(references)} references to {macro_name} ({len(turned)} turned), "
                        f"the netlist has {expected} macros at R0")
    elif not failures:
        print(f"VIEWS PASS smem.gds: top cell smem, {len(references)} references to the empty cell {macro_name}, all R0")

for failure in failures:
    print(f"VIEWS FAIL {failure}")
sys.exit(1 if failures else 0)
