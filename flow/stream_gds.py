import sys

import klayout.db as db

tech_path, def_path, out_path = sys.argv[1:4]
cell_gds = sys.argv[4:]
top_name = "dunlin_fxu"

technology = db.Technology()
technology.load(tech_path)
options = technology.load_layout_options

# The platform's .lyt streams the soft placement blockages in the macro
# gaps and any regions to a layer of their own (14/0 here), which is no
# mask layer. Neither belongs in the GDS.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# DEF
# The technology's LEF paths count from the DEF's folder, where the
# generated .lyt also lives.
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELLS AND MACROS
for path in cell_gds:
    layout.read(path)

# PIN METAL
# The reader puts port shapes on the pin datatype (16) alone, so a pin
# that reaches past its wire would have no metal under the label. Each pin
# shape is drawn on the metal datatype (20) too.
for layer in (67, 68, 69, 70, 71, 72):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    metal = layout.layer(layer, 20)
    region = db.Region(top.shapes(pins))
    top.shapes(metal).insert(region)

# TOP CELL ONLY
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))
output.write(out_path)
print("wrote %s" % out_path)
