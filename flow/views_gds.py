import sys

import klayout.db as db

# Variables lyt, gds, out and lefs (technology LEF first) come from klayout -rd.
# The kit ships its memories as LEF views only, so the flow's GDS holds them as
# empty cells. Each one here takes its pins, labels and outline from its LEF
# through the kit's own layer map. The pins stay on the pin purpose and are not
# drawn as metal, since the kit's pin shapes break the M4 width and tip rules
# of its deck. The obstructions stay out as well, since they cover the pins.


def fail(message):
    print(f"views_gds: FAIL {message}")
    sys.exit(1)


# LAYER MAP
tech = db.Technology()
tech.load(lyt)
options = tech.load_layout_options
lef_files = lefs.split()
options.lefdef_config.lef_files = lef_files[:1]
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_lef_pins = True
options.lefdef_config.produce_lef_labels = True

layout = db.Layout()
layout.read(gds)
options.lefdef_config.dbu = layout.dbu
empty = {cell.name: cell for cell in layout.each_cell() if cell.is_empty()}

# MACROS
filled = 0
for lef in lef_files[1:]:
    macro_layout = db.Layout()
    macro_layout.read(lef, options)
    if abs(macro_layout.dbu - layout.dbu) > 1e-9:
        fail(f"{lef} read at {macro_layout.dbu} um a unit, the GDS has {layout.dbu}")
    for macro in macro_layout.each_cell():
        if macro.name not in empty:
            continue
        target = empty.pop(macro.name)
        pins = 0
        for source_layer in macro_layout.layer_indexes():
            info = macro_layout.get_info(source_layer)
            shapes = macro.shapes(source_layer)
            if shapes.is_empty():
                continue
            target.shapes(layout.layer(info)).insert(shapes)
            if info.datatype == 251:
                pins += shapes.size()
        if pins == 0:
            fail(f"{macro.name} has no pin shapes on a mapped layer")
        print(f"views_gds: {macro.name}: {pins} pin shapes, {target.bbox()}")
        filled += 1

if filled == 0:
    fail("no empty cell of the GDS is a macro of the LEF files")
for name in empty:
    if layout.cell(name).parent_cells() > 0:
        fail(f"cell {name} is placed but still empty")

layout.write(out)
print(f"views_gds: wrote {out} with {filled} memory views merged")
