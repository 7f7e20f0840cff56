# Streams a routed DEF to GDS with the platform's layer map, the cells as instances
#
# Run as: klayout -zz -rd tech_file=T.lyt -rd def_file=D.def -rd lef_files=A,B
#         -rd gds_files=C,D -rd out_file=O.gds -r stream_gds.py

import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

# A macro without a layout is drawn from its LEF, FOREIGN or not: its signal
# and supply pins, which a real layout has where the abstract puts them. Its
# obstructions are left out, because no layout has a solid sheet of M1 to M4.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that the kit draws: their LEF abstracts are emptied, and the kit's
# layouts are read into the same cells by name
drawn = set()
for gds in gds_files.split(","):
    library = pya.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())

vias = options.lefdef_config.via_cellname_prefix
used = set(layout.cell(index).name for index in top.each_child_cell())
used = set(name for name in used if not name.startswith(vias))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)

# Only the macros may stay abstract
macros = set()
for lef in lef_files.split(","):
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO" and "ASAP7_75t" not in words[1]:
                macros.add(words[1])
missing = sorted(used - drawn - macros)
if missing:
    sys.stderr.write("stream_gds: no layout for %s\n" % ", ".join(missing))
    sys.exit(1)

# Cells of the libraries that the design does not use are dropped
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(out_file)
print("stream_gds: %s, %d cells used, abstract macros: %s"
      % (out_file, len(used), ", ".join(sorted(used & macros))))
