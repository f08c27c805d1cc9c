# ============================================================================
# layout_image.py : PNG picture of a placed or routed DEF
# ============================================================================

# Usage: klayout -zz -r flow/layout_image.py -rd layout=DEF -rd lefs="A B ..."
#        -rd png=FILE [-rd width=PIXELS] [-rd wires=1] [-rd markers=RPT]
import re

import pya

width = int(globals().get("width", "1600"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_obstructions = True

view = pya.LayoutView()
index = view.load_layout(layout, options, True)
cellview = view.cellview(index)
design = cellview.layout()

# Layers shown: macros (their M4 obstruction), standard cells by threshold
# voltage (their implant layers), blockages and the north pins. Wires and
# straps are left out to keep the picture readable.
styles = {
    "M4.OBS": (0x3060c0, 0x3060c0, 0),
    "RVTN.OBS": (0xa0a0a0, 0xa0a0a0, 0),
    "LVTN.OBS": (0x40a040, 0x40a040, 0),
    "SLVTN.OBS": (0xe08020, 0xe08020, 0),
    "PLACEMENT_BLK": (0xd0a000, 0xd0a000, 5),
    "M5.PIN": (0xd02020, 0xd02020, 0),
}
# A routed picture adds the signal wires of M2 to M6 in light tints under the
# cells.
if globals().get("wires", "0") == "1":
    wire_styles = {
        "M2": (0xd8c8e8, 0xd8c8e8, 0),
        "M3": (0xc8e0f0, 0xc8e0f0, 0),
        "M4": (0xf0d8c0, 0xf0d8c0, 0),
        "M5": (0xd0f0d0, 0xd0f0d0, 0),
        "M6": (0xf0c8d0, 0xf0c8d0, 0),
    }
    styles = {**wire_styles, **styles}

# Router markers, read from the detailed router's report, are drawn as black
# frames grown by 0.5 um, so that single markers stay visible.
markers = globals().get("markers", "")
if markers:
    marker_layer = design.layer(pya.LayerInfo(9999, 0, "MARKERS"))
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    marker_count = 0
    with open(markers) as report:
        for line in report:
            match = pattern.search(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                box = pya.DBox(x1, y1, x2, y2).enlarged(0.5, 0.5)
                cellview.cell.shapes(marker_layer).insert(box)
                marker_count += 1
    if marker_count == 0:
        raise RuntimeError(f"layout_image: no marker read from {markers}")
    styles["MARKERS"] = (0x000000, 0x000000, 1)
    print(f"layout_image: {marker_count} markers from {markers}")

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.clear_layers()
found = {design.get_info(layer_index).name: layer_index for layer_index in design.layer_indexes()}
for name, (frame, fill, dither) in styles.items():
    if name not in found:
        continue
    layer_index = found[name]
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layer_index
    node.source_cellview = index
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.name = name
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()

# The strip is 4:1, so the picture keeps that shape.
box = cellview.cell.dbbox()
height = max(200, int(width * box.height() / box.width()) + 40)
view.save_image(png, width, height)
print(f"layout_image: wrote {png} ({width} x {height})")
