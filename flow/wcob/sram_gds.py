# SRAM cells of the top's merged GDS, filled from the kit's LEF of each macro

import pya

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

# The kit ships the fakeram macros as LEF only, so the merge left their
# cells empty. Each gets the outline, pins and labels of its LEF. The pins
# are copied onto the drawn metal as well, where the top's wires end.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [lefs.split()[0]]
options.lefdef_config = config

filled = []
for lef in lefs.split()[1:]:
    macros = pya.Layout()
    macros.read(lef, options)
    for source in macros.each_cell():
        target = layout.cell(source.name)
        if target is None or not target.is_empty():
            continue
        target.copy_tree(source)
        for index in list(layout.layer_indexes()):
            info = layout.get_info(index)
            if info.datatype == 251:
                drawn = layout.layer(info.layer, 0)
                target.shapes(drawn).insert(target.shapes(index))
        filled.append(source.name)

# Every cell that the top places must hold a layout now
counts = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    counts[name] = counts.get(name, 0) + instance.size()
empty = sorted(name for name in counts if layout.cell(name).is_empty())
if empty:
    raise RuntimeError("cells without a layout in the merged GDS: " + ", ".join(empty))

for name in sorted(filled):
    print("%s filled from its LEF" % name)
for name in sorted(counts):
    if name.startswith(("fakeram", "wcob_link")):
        print("%s placed %d times, %s um" % (name, counts[name], layout.cell(name).dbbox()))
layout.write(out_gds)
