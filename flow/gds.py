# Stream out: the final DEF with the kit's cell layouts, run by klayout -zz
import os
import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
design = os.environ["DESIGN"]
vts = os.environ["SYNTH_VT"].split()
blocks = os.environ.get("BLOCKS", "").split()

# LEF paths are given whole: the technology file finds them relative to the
# DEF otherwise, and a DEF read from elsewhere loses its vias without an error.
# A block whose LEF is not found becomes an empty macro, and its mirrored
# instances then land one block width off.
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lefs += [os.path.join(kit, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeregfile_128x64")]
lefs += [os.path.abspath(os.path.join(os.path.dirname(build), block, f"{block}.lef")) for block in blocks]

technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options.dup()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)

gds_files = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
gds_files += [os.path.abspath(os.path.join(os.path.dirname(build), block, "final.gds")) for block in blocks]
for path in gds_files:
    layout.read(path)

top = layout.cell(design)
layout.write(os.path.join(build, "final.gds"))
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print(f"{design}: wrote final.gds; cells without layout: {' '.join(sorted(empty)) or 'none'}")
