# Draws a small PNG of a routed layout from its GDS, for the README and runs/.
#   klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [-rd marks=FILE]
# It draws the signal layers Metal2 to Metal4 and the macros' outlines, and leaves out the
# supply straps of Metal5 and TopMetal1, which would cover the rest. FILE, if given, lists cells to
# mark in red, one "name x_um y_um" a line (scripts/eco_cells.py writes it from a DEF). The
# colours are cut to a palette of 32 afterwards (ImageMagick's convert), so that the picture stays
# small enough to commit.
import subprocess
import pya

gds = gds  # noqa: F821, set by -rd
png = png  # noqa: F821
try:
    marks  # noqa: F821
except NameError:
    marks = ""

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# Layers drawn, back to front: (layer, datatype, colour, name)
LAYERS = [
    (10, 0, 0xB8C8E0, "Metal2"),
    (30, 0, 0x9FD3A8, "Metal3"),
    (50, 0, 0xE8C07A, "Metal4"),
]
MACRO = layout.layer(250, 0)
MARK = layout.layer(251, 0)
FRAME = layout.layer(252, 0)
top.shapes(FRAME).insert(top.bbox())

# Macros: instances of cells that are not the kit's standard cells
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("RM_IHPSG13"):
        top.shapes(MACRO).insert(inst.bbox())

count = 0
if marks:
    half = int(round(12.0 / dbu))
    for line in open(marks):
        words = line.split()
        if len(words) != 3:
            raise SystemExit(f"marks: line not read: {line!r}")
        x, y = int(round(float(words[1]) / dbu)), int(round(float(words[2]) / dbu))
        top.shapes(MARK).insert(pya.Box(x - half, y - half, x + half, y + half))
        count += 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
view.max_hier()


def add(layer, datatype, colour, name, dither=1, width=0):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = width
    props.name = name
    view.insert_layer(view.end_layers(), props)


for layer, datatype, colour, name in LAYERS:
    add(layer, datatype, colour, name, dither=0)
add(250, 0, 0x404040, "macros", dither=1, width=2)
add(251, 0, 0xE00000, "marked cells", dither=0, width=1)
add(252, 0, 0x000000, "die", dither=1, width=1)
view.zoom_fit()
view.save_image(png, 1000, 665)
subprocess.run(["convert", png, "-colors", "32", png], check=True)
print(f"Picture: {png}, {count} cells marked")
