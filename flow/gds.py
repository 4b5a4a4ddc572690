# GDS stream

import sys

import pya

platform = f"{flow_home}/platforms/asap7"
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("L", "R", "SL")]
macro_names = ["fakeregfile_64x64", "fakeregfile_128x64"]
block_lefs = block_lefs.split()
block_gds = block_gds.split()

# Read the DEF with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, so they are given here in full
# to avoid a stream without vias.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{platform}/lef/{name}.lef" for name in macro_names] + block_lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

print(f"Reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# Empty the standard cells and hardened blocks drawn from LEF, so that their GDS fills them
# The SRAMs have no GDS in the platform, so they keep their LEF pins and outline as black boxes.
library_cells = set()
for path in cell_gds + block_gds:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()

for path in cell_gds:
    print(f"Merging {path}")
    layout.read(path)

# Let a block's GDS replace the cells that it shares with the kit's, which would otherwise hold
# every shape twice
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    print(f"Merging {path}")
    layout.read(path, block_options)

# Keep only what the top cell uses, and stop on any instance left empty
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"ERROR cell {cell.name} is empty")
        errors += 1
    elif cell.name in macro_names:
        print(f"Kept {cell.name} from its LEF")
print(f"{sum(1 for _ in stream.each_cell())} cells, {errors} empty")
if errors:
    sys.exit(1)

stream.write(gds_file)
print(f"Wrote {gds_file}")
