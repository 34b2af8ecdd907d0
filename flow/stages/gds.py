# GDS merge

import os
import re
import sys

import klayout.db as db


def tech_setting(text, name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, text, re.M)
    if not match:
        sys.exit("gds: %s not in the technology set-up" % name)
    return match.group(1).strip("{}").split()


# Read the set-up written by the technology step
tech_text = open(tech).read()
tech_lef = tech_setting(tech_text, "tech_lef")[0]
cell_lefs = tech_setting(tech_text, "cell_lefs")
macro_lefs = tech_setting(tech_text, "macro_lefs")
platform = os.path.dirname(os.path.dirname(tech_lef))

# Find each cell library's GDS beside its LEF
# The LEF asap7sc7p5t_28_R_1x_220121a.lef pairs with asap7sc7p5t_28_R_220121a.gds.
cell_gds = []
for lef in cell_lefs:
    name = os.path.basename(lef).replace("_1x", "").replace(".lef", ".gds")
    path = os.path.join(platform, "gds", name)
    if not os.path.exists(path):
        sys.exit("gds: no layout %s for %s" % (path, lef))
    cell_gds.append(path)
# The DEF reader takes relative LEF paths from the DEF's folder, and draws a
# macro whose LEF it misses as an empty box, so a mirrored block lands beside
# its place. Every path is made absolute.
extra_lefs = [os.path.abspath(path) for path in block_lefs.split()] if block_lefs else []
extra_gds = block_gds.split() if block_gds else []
for path in extra_lefs + extra_gds:
    if not os.path.exists(path):
        sys.exit("gds: no file %s" % path)

# Take the layer map and LEF/DEF options from the platform's technology
# LEF paths are given in full, so the DEF can be read from any folder. Every
# macro is first drawn from its LEF and then replaced by its layout.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs + extra_lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]
print("gds: read %s, top cell %s" % (def_file, top.name))

# Replace the cells' abstracts by their layouts
# A cell of a later file replaces the one read before, so a block's own GDS
# brings its cells along without doubling their shapes.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in cell_gds + extra_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, gds_options)
    print("gds: merged %s" % path)

# Check that every cell under the top has a layout
# The kit's SRAMs have none. Their cells are left empty, as black boxes,
# because their LEF's M4 supply pins stand 24 nm from the signal pins and,
# drawn, break M4.S.2.
macros = set()
for lef in cell_lefs + macro_lefs + extra_lefs:
    macros.update(re.findall(r"^MACRO\s+(\S+)", open(lef).read(), re.M))
abstract = []
for index in top.called_cells():
    name = layout.cell(index).name
    if name in macros and name not in drawn:
        abstract.append(name)
unexpected = [name for name in abstract if not name.startswith("fakeram")]
if unexpected:
    sys.exit("gds: no layout for %s" % " ".join(sorted(unexpected)))
for name in abstract:
    layout.cell(name).clear()
if abstract:
    print("gds: empty cells for %s" % " ".join(sorted(abstract)))

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out, save)
print("gds: wrote %s" % out)
