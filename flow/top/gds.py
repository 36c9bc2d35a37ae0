# GDS of the routed top from its DEF, the routed partition's GDS and the platform's cell layouts
import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
build_dir = os.environ.get("BUILD_DIR", "build")
level = "tau_top"
partition = "bank_partition"
level_dir = os.path.join(build_dir, level)
partition_gds = os.path.join(build_dir, partition, "final.gds")
# the partition's LEF that the top was placed and routed with (its abstract); the cell is emptied and filled from
# the partition's GDS, so only its name and size count here
partition_lef = os.environ.get("PARTITION_LEF", os.path.join(level_dir, "abstract", partition + ".lef"))
lef_dir = os.path.join(platform_dir, "lef")

# LEF paths in the platform's .lyt count from the DEF's folder, which would drop every via without an error, so
# the reader gets absolute paths.
lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
    partition_lef,
]
cell_gds = [
    os.path.join(platform_dir, "gds/asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform_dir, "gds/asap7sc7p5t_28_SL_220121a.gds"),
]

# The register file ships no layout, so it stays an empty cell that the checks treat as a black box.
allow_empty = re.compile(r"fakeregfile_.*")

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# The partition's GDS brings via cells of its own DEF, so the top's get another prefix.
options.lefdef_config.via_cellname_prefix = "VIA_TOP_"

# layout from the DEF, with the cells' and the partition's LEF views emptied
layout = pya.Layout()
layout.read(os.path.join(level_dir, "final.def"), options)
top_index = layout.cell(level).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_TOP_"):
        cell.clear()

# KLayout places the partition's instances by their DEF corner without the shift that a turned or mirrored
# macro needs (its LEF has a FOREIGN origin), so that three of the four partitions landed 94 um off their
# places. They are placed again from the DEF: the LEF's SIZE box, turned by the DEF orientation, has its lower
# left corner at the DEF location.
def_orientations = {
    "N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
    "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135,
}
with open(partition_lef) as lef:
    size = re.search(r"MACRO\s+" + partition + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S)
if size is None:
    print(f"[ERROR] no SIZE for {partition} in {partition_lef}")
    sys.exit(1)
with open(os.path.join(level_dir, "final.def")) as def_file:
    def_text = def_file.read()
def_units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
placements = re.findall(r"-\s+(\S+)\s+" + partition + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        def_text)
top_cell = layout.cell(level)
partition_index = layout.cell(partition).cell_index()
old_instances = [inst for inst in top_cell.each_inst() if inst.cell_index == partition_index]
if len(placements) != len(old_instances) or not placements:
    print(f"[ERROR] {len(placements)} {partition} placements in the DEF, {len(old_instances)} in the layout")
    sys.exit(1)
for inst in old_instances:
    inst.delete()
size_box = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))
for name, x, y, orientation in placements:
    turn = pya.DTrans(def_orientations[orientation], 0, 0)
    turned = turn * size_box
    corner = pya.DPoint(int(x) / def_units, int(y) / def_units)
    trans = pya.DTrans(def_orientations[orientation], corner.x - turned.left, corner.y - turned.bottom)
    top_cell.insert(pya.DCellInstArray(partition_index, trans))
    print(f"[INFO] {name} ({orientation}) at {trans}")

# The routed partition fills its empty cell, and with it the cells that it uses. The platform's cell layouts
# then replace every standard cell, so that none holds its shapes twice.
for name in [partition]:
    if layout.cell(name) is None:
        print(f"[ERROR] the top has no {name} instance")
        sys.exit(1)
layout.read(partition_gds)
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_gds:
    layout.read(path, overwrite)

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
    if re.search(r"\$\d+$", cell.name):
        print(f"[ERROR] cell {cell.name} was renamed on a name conflict")
        errors += 1

if errors:
    sys.exit(1)
output = os.path.join(level_dir, "final.gds")
final.write(output + ".tmp.gds")
os.replace(output + ".tmp.gds", output)
print(f"[INFO] wrote {output} with {final.cells()} cells")
