# GDS MERGE
# The DEF is streamed with the kit's layer map, standard cells take their
# layouts from the kit's GDS, and each hardened block named in MERGE_CELLS
# replaces its abstract. Cells with no layout (the register files and banks)
# keep the abstract that their LEF gives.
import os
import pya

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
def_file = os.environ["MERGE_DEF"]
out_file = os.environ["MERGE_GDS"]
block_files = [f for f in os.environ.get("MERGE_CELLS", "").split() if os.path.exists(f)]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeregfile_64x64")]
lefs += os.environ.get("MERGE_LEFS", "").split()
lefdef.lef_files = [os.path.abspath(f) for f in lefs]

# STANDARD CELLS
cell_layouts = []
for vt in ("R", "L", "SL"):
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))
    cell_layouts.append(library)
lefdef.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("read %s: top cell %s" % (def_file, top.name))

# HARDENED BLOCKS
# The abstract is renamed, the block's GDS is read beside it with cells that
# already exist left as they are, and every instance moves to the real cell.
for block_file in block_files:
    block = pya.Layout()
    block.read(block_file)
    name = block.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        raise SystemExit("%s: no cell %s in the DEF" % (block_file, name))
    abstract.name = name + "_abstract"
    read_options = pya.LoadLayoutOptions()
    read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(block_file, read_options)
    real = layout.cell(name)
    moved = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = real.cell_index()
            moved += 1
    layout.delete_cell(abstract.cell_index())
    print("merged %s: %d instances of %s" % (block_file, moved, name))

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print("cells without shapes: %s" % " ".join(sorted(empty)))
# No time stamps, so that the same layout gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print("wrote %s" % out_file)
