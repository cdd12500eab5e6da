# Routed DEF to GDS, with the kit's cell layouts streamed in (run by klayout -zz -r)

import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)

# The technology file names its LEFs relative to the DEF's folder, so the
# LEFs are given here by full path. Otherwise the vias of the DEF are lost
# with only a warning.
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF reader draws each cell and macro from its LEF. Those shapes are
# cleared, and the kit's layout of the cell takes their place. Via cells
# keep what the reader made of them.
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
masters = [cell for cell in layout.each_cell() if cell.name in macros]
for cell in masters:
    cell.clear()

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds.split():
    layout.read(path, gds_options)

# cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Only the cells named in empty may stay without a layout.
allowed_empty = set(empty.split())
missing = sorted(cell.name for cell in masters
                 if layout.cell(cell.name).is_empty() and cell.name not in allowed_empty)
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    sys.exit(1)

# No time stamps, so that the same DEF gives the same file, byte for byte:
# sign-off knows a level's GDS by its hash.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"merge_gds: {top.name} with {len(masters)} cells written to {out}")
