# Picture of the routed block (klayout -zz): signal layers Metal2 to Metal5 of the final GDS, the
# macros' outlines and the supply stripes faint. Reads gds_file and writes png_file, width pixels wide.
import pya

layers = [
    ("Metal2", 10, 0x4f7fcf),
    ("Metal3", 30, 0x4fa86f),
    ("Metal4", 50, 0xcf8f3f),
    ("Metal5", 67, 0xb04fb0),
    ("TopMetal1", 126, 0xd0d0d0),
    ("TopMetal2", 134, 0xe4e4e4),
]

view = pya.LayoutView()
index = view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()
for name, number, color in layers:
    entry = pya.LayerPropertiesNode()
    entry.source = f"{number}/0@{index + 1}"
    entry.name = name
    entry.fill_color = color
    entry.frame_color = color
    entry.dither_pattern = 0
    entry.width = 0
    if name.startswith("TopMetal"):
        entry.transparent = True
    view.insert_layer(view.end_layers(), entry)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
outline = view.cellview(index).layout().top_cell().dbbox()
view.zoom_box(outline)
width = int(width)
height = int(width * outline.height() / outline.width())
view.save_image(png_file, width, height)
print(f"picture: {png_file}, {width} x {height} pixels")
