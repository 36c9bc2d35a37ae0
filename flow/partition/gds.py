# GDS of the routed partition from its DEF and the platform's cell layouts
import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
level = os.environ.get("LEVEL", "bank_partition")
level_dir = os.path.join(os.environ.get("BUILD_DIR", "build"), level)
lef_dir = os.path.join(platform_dir, "lef")

# LEF paths in the platform's .lyt count from the DEF's folder, which would
# drop every via without an error, so the reader gets absolute paths.
lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
]
cell_gds = [
    os.path.join(platform_dir, "gds/asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform_dir, "gds/asap7sc7p5t_28_SL_220121a.gds"),
]

# The register file ships no layout, so it stays an empty cell that the
# checks treat as a black box.
allow_empty = re.compile(r"fakeregfile_.*")

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# layout from the DEF, with the cells' LEF views emptied
layout = pya.Layout()
layout.read(os.path.join(level_dir, "final.def"), options)
top_index = layout.cell(level).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# cell layouts
for path in cell_gds:
    layout.read(path)

# top cell and what it instantiates, without the libraries' unused cells
final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(level)
top.copy_tree(layout.cell(level))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"[INFO] {cell.name} has no layout and stays an empty cell")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
output = os.path.join(level_dir, "final.gds")
final.write(output + ".tmp.gds")
os.replace(output + ".tmp.gds", output)
print(f"[INFO] wrote {output} with {final.cells()} cells")
