#!/usr/bin/env python3
# ==============================================================================
# routed_picture.py    Picture of the routed layout from its GDS
# ==============================================================================
#
# Usage: routed_picture.py LAYOUT.gds PICTURE.png WIDTH_PX MACRO.lef...
# Draws each macro's outline and the top cell's own shapes on M3 to M7 (the
# routed wires and the M5 to M7 supply straps), at the layers' GDS numbers of
# the ASAP7 technology. Standard cells, the M1 and M2 rails with the wires on
# M2 that they would hide, and the M8 and M9 straps are left out, so that the
# routing shows. The macros' cells are empty in the GDS, so their outlines
# are drawn from the sizes in their LEF files. Needs the klayout module
# ($PYTHON_EXE).

import os
import sys

from lef_abstract import read_macro

try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError:
    sys.exit("routed_picture: the klayout module is missing, run with $PYTHON_EXE")

# (GDS layer, datatype, name, colour)
LAYERS = [
    (30, 0, "M3", 0x1f77b4),
    (40, 0, "M4", 0x2ca02c),
    (50, 0, "M5", 0xff7f0e),
    (60, 0, "M6", 0x9467bd),
    (70, 0, "M7", 0xd62728),
]
MACRO_PREFIXES = ("fakeram", "fakeregfile")

if len(sys.argv) < 5:
    sys.exit("usage: routed_picture.py LAYOUT.gds PICTURE.png WIDTH_PX MACRO.lef...")
source, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
sizes = {}
for lef in sys.argv[4:]:
    name = os.path.splitext(os.path.basename(lef))[0]
    size, _, _ = read_macro(lef, name)
    if size is None:
        sys.exit(f"routed_picture: {lef} has no macro {name}")
    sizes[name] = size

view = klay.LayoutView()
index = view.load_layout(source, True)
layout = view.cellview(index).layout()
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"routed_picture: {source} has {len(tops)} top cells, not one")
top = tops[0]
box = top.bbox()
if box.empty():
    sys.exit(f"routed_picture: {source} is empty")

# Macro outlines on a layer of their own
outline = layout.layer(kdb.LayerInfo(10000, 0, "macros"))
macros = 0
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(MACRO_PREFIXES):
        if name not in sizes:
            sys.exit(f"routed_picture: no LEF given for macro {name}")
        width_um, height_um = sizes[name]
        top.shapes(outline).insert(inst.dcplx_trans * kdb.DBox(0, 0, width_um, height_um))
        macros += 1
if macros == 0:
    sys.exit(f"routed_picture: no macro found in {source}")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
view.set_config("inst-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.clear_layers()

found = 0
for gds_layer, datatype, name, colour in LAYERS:
    if layout.find_layer(gds_layer, datatype) is None:
        continue
    found += 1
    props = klay.LayerPropertiesNode()
    props.source = f"{gds_layer}/{datatype}@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
if found == 0:
    sys.exit(f"routed_picture: none of M3 to M7 is in {source}")

# The last entry is drawn on top: M3 up to M7, then the macros
props = klay.LayerPropertiesNode()
props.source = f"10000/0@{index + 1}"
props.name = "macros"
props.fill_color = 0x505050
props.frame_color = 0x000000
props.dither_pattern = 0
props.width = 1
view.insert_layer(view.end_layers(), props)

view.zoom_box(box.to_dtype(layout.dbu))
height = int(round(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"routed_picture: {picture}, {width} x {height} px, {found} layers, {macros} macros")
