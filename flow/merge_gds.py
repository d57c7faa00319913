# GDS merge of the final layout
import fnmatch
import glob
import os
import sys

import pya

platform = globals()["platform"]
def_file = globals()["def"]
out_file = globals()["out"]

# Cells with no layout of their own, taken as their LEF pins
allow_empty = ["fakeram*", "fakeregfile*"]

# Read the DEF with the platform's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ["L", "R", "SL"]:
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_128x64"]:
    lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Merge: read {def_file}, top cell {top.name}")

# Replace each library cell's abstract with its layout
masters = set()
for lef in lef_files[1:]:
    with open(lef) as text:
        masters |= {line.split()[1] for line in text if line.startswith("MACRO ")}
used = {layout.cell(index).name for index in top.each_child_cell()} & masters
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(gds)
    names = {cell.name for cell in library.each_cell()} & used
    if names:
        layout.read(gds, merge_options)
        found |= names
        print(f"Merge: {len(names)} cells from {os.path.basename(gds)}")

# Fail on any cell that has no layout and may not stand empty
missing = sorted(name for name in used - found if not any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty))
if missing:
    print(f"Merge: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)
abstract = sorted(used - found)
print(f"Merge: {len(abstract)} macros stand as their LEF pins: {abstract}")

# Keep the design's top cell alone
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(out_file)
print(f"Merge: wrote {out_file}")
