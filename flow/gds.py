# GDS of morlaix from its routed DEF: $PYTHON_EXE flow/gds.py DEF GDS

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
views = "build/flow/views"
srams = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Layer map and LEF/DEF options come from the platform's technology. Its LEF paths count from the
# DEF's folder, so the LEFs are named here with full paths, or the vias would be lost.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.abspath(os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef")),
    os.path.abspath(os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")),
] + [os.path.abspath(os.path.join(views, name + ".lef")) for name in srams]
config.read_lef_with_def = False
config.macro_layout_files = [
    os.path.join(pdk, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
] + [os.path.join(pdk, "sky130_sram_macros", "gds", name + ".gds") for name in srams]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# Every instance must now point at the kit's own layout of its cell.
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)[:10]))

# The block's pins are also drawn on the metal datatype (20) beside the pin datatype (16), so that
# wires from above reach them and the checks read them as metal.
for metal in (68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(metal, 16)
    if pin_layer is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pin_layer))

layout.write(gds_file)
print("gds: %s written, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
