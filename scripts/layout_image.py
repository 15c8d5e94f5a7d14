# Layout picture from the boxes that scripts/layout_dump.tcl writes
#   klayout -zz -rd boxes=FILE -rd png=FILE -r scripts/layout_image.py
import klayout.db as db
import klayout.lay as lay

styles = {
    "die": ("#000000", False),
    "core": ("#808080", False),
    "halo": ("#f0d0a0", True),
    "macro": ("#606060", True),
    "Metal5": ("#a0e0a0", True),
    "TopMetal1": ("#c0c0ff", True),
    "cell": ("#4060c0", True),
    "flop": ("#c03030", True),
    "pin": ("#ff8000", True),
}
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("xeng")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles, start=1)}
with open(boxes) as lines:
    for line in lines:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        if kind == "pin":
            # Pins are a fraction of a micron; draw them 8 um long so they show.
            x0, y0, x1, y1 = x0 - 4, y0 - 4, x1 + 4, y1 + 4
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind, (color, filled) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 570)
