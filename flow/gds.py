"""Merge the routed DEF with the kit's cell and SRAM layouts into one GDS.

Run with klayout -zz -r flow/gds.py -rd input_def=IN.def -rd output_gds=OUT.gds.
"""

import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram = os.environ.get("SRAM_MASTER", "RM_IHPSG13_2P_512x32_c2_bm_bist")
lef_files = [
    os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(kit, "libs.ref/sg13g2_sram/lef", sram + ".lef"),
]
cell_layouts = [
    os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref/sg13g2_sram/gds", sram + ".gds"),
]
layer_map = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
top_name = "vdcm_edec"

# the kit's decks read pins on datatype 2 and their labels on datatype 25
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25

# routed design
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(input_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("gds: no cell %s in %s" % (top_name, input_def))

# the cells come in as LEF views; they are emptied and filled from the layouts
macros = set()
for path in lef_files:
    with open(path) as handle:
        macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
placed = {layout.cell(index).name for index in top.each_child_cell()}
for name in placed & macros:
    layout.cell(name).clear()
for path in cell_layouts:
    layout.read(path)

missing = sorted(name for name in placed & macros if layout.cell(name).is_empty())
if missing:
    sys.exit("gds: no layout for %d cells: %s" % (len(missing), " ".join(missing[:10])))

# top cell alone, with the cells it uses
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# pin shapes and labels of the block's ports
pins = 0
labels = 0
for name, number in metal_layers.items():
    pin_layer = result.find_layer(number, PIN_DATATYPE)
    label_layer = result.find_layer(number, LABEL_DATATYPE)
    if pin_layer is not None:
        pins += result_top.shapes(pin_layer).size()
    if label_layer is not None:
        labels += result_top.shapes(label_layer).size()
print("gds: %d cells placed, %d port pin shapes, %d port labels" % (len(placed), pins, labels))
if not pins or not labels:
    sys.exit("gds: the ports have no pin shapes or labels on datatypes %d and %d" % (PIN_DATATYPE, LABEL_DATATYPE))

result.write(output_gds)
print("gds: wrote %s" % output_gds)
