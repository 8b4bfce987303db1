# A picture layout drawn to a PNG by KLayout's layout view, for flow/patch_picture.py, which passes
# the layout, the layer styles from the bottom up, the box and the size with -rd

import pya

HOLLOW = 1
DASHED = 2

view = pya.LayoutView()
view.load_layout(layout, False)
view.max_hier()
view.clear_layers()
for style in styles.split(";"):
    source, colour, kind = style.split()
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if kind == "fill" else HOLLOW
    properties.line_style = DASHED if kind == "dashed" else 0
    properties.width = 1 if kind in ("line", "text") else 2
    view.insert_layer(view.end_layers(), properties)

for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("apply-text-trans", "true"), ("text-font", "2"), ("text-lazy-rendering", "false"),
                   ("text-point-mode", "false")):
    view.set_config(key, value)
left, bottom, right, top = (float(value) for value in box.split(","))
width, height = (int(value) for value in size.split(","))
view.save_image_with_options(png, width, height, 0, 0, 0, pya.DBox(left, bottom, right, top), False)
print(f"draw_picture: {png}, {width} x {height}")
