import os
import re
import sys

import klayout.db as pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ.get("BUILD_DIR", "build/qmv")
design = os.environ.get("DESIGN", "qmv")
in_def = os.path.join(build, "8_final.def")
out_gds = os.path.join(build, "8_final.gds")

# LEF AND LAYER MAP
# The platform's technology file gives the layer map. Its LEF paths are relative to the
# DEF's folder, so the list is replaced by absolute paths, or the signal vias are lost
# with only a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeram_256x64")]
for path in lef_files:
    if not os.path.exists(path):
        sys.exit(f"stream: {path} is missing")
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# Cell outlines from the LEFs are cleared and replaced by the kit's GDS. The SRAMs are
# abstract models with no layout, so they alone may stay empty.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
allow_empty = re.compile(r"fake(ram|regfile)_")
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout, left empty as an abstract SRAM")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")

final.write(out_gds)
print(f"stream: {out_gds} written, {final.cells()} cells")
