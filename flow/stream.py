import collections
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
design = "isopod_hmb"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["R", "L", "SL"]
sram_masters = ["fakeram_256x128", "fakeram_32x46", "fakeram7_64x28", "fakeram7_64x256"]

# MASTERS USED BY THE DEF
masters = collections.Counter()
with open(def_file) as lines:
    for line in lines:
        if line.startswith("COMPONENTS"):
            break
    for line in lines:
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if words and words[0] == "-":
            masters[words[2]] += 1

# CELL LAYOUTS
cell_layouts = []
for flavour in flavours:
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    cell_layouts.append(library)
drawn = {cell.name for library in cell_layouts for cell in library.each_cell() if not cell.is_empty()}

missing = sorted(name for name in masters if name not in drawn and name not in sram_masters)
if missing:
    sys.exit("no layout for " + " ".join(missing))

# READER OPTIONS
# Give every LEF as an absolute path. The technology's own list counts from the
# DEF's folder, and a DEF read from anywhere else loses its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(platform, "lef", f"{name}.lef") for name in sram_masters]
)
lefdef.macro_layouts = cell_layouts
options.lefdef_config = lefdef

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no top cell {design} in {def_file}")

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The kit has no SRAM layout, so each SRAM is an empty cell of its own name.
for name in sram_masters:
    cell = layout.cell(name)
    if cell is not None and cell.is_ghost_cell():
        cell.ghost_cell = False

# CHECKS
placed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name in masters:
        placed[name] += instance.size()
if placed != masters:
    differ = sorted(name for name in masters if placed[name] != masters[name])
    sys.exit("instance count differs from the DEF for " + " ".join(differ))

for name in masters:
    if name not in sram_masters and layout.cell(name).is_empty():
        sys.exit(f"{name} has no layout")

master_cells = [layout.cell(name).cell_index() for name in masters]
cuts = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if re.fullmatch(r"V\d", name):
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells(master_cells)
        cuts[name] = sum(1 for _ in shapes)
print("cuts " + " ".join(f"{name} {cuts[name]}" for name in sorted(cuts)))
if not any(cuts.values()):
    sys.exit(f"{def_file} streamed without a single via")

# GDS
writer = db.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(gds_file, writer)
print(f"{gds_file}: {sum(masters.values())} instances of {len(masters)} masters")
