import pya

# klayout -b -r stream.py -rd tech=LYT -rd tech_lef=LEF -rd lefs="A.lef B.lef" -rd def=DEF \
#   -rd gds="A.gds B.gds" -rd top=NAME -rd out=GDS [-rd abstract="CELL ..."]
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options

# The platform's .lyt finds its technology LEF relative to the DEF's folder,
# which would drop every via of a DEF written elsewhere.
# The cells' LEFs give their sizes, without which a flipped cell lands a
# cell height or width away from its place.
options.lefdef_config.lef_files = [globals()["tech_lef"]] + globals()["lefs"].split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# Every cell but the top is emptied and filled from the given GDS files: the
# library's cells and, once it is streamed, the tile's own layout.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in globals()["gds"].split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# A cell named as abstract may stay empty while its own GDS is not yet built.
abstract = set(globals().get("abstract", "").split())
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in abstract]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError(f"empty cells {empty[:5]}, orphan cells {orphans[:5]}")
for name in abstract:
    if result.has_cell(name) and result.cell(name).is_empty():
        print(f"note: {name} streamed without its layout")

result.write(out)
