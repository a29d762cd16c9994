# Layout picture

import pya

# Colour the cells by unit
colours = {
    "die": 0x000000, "blockage": 0x9db4d6, "macro": 0xc0502a, "u_keystream": 0x3b7d3b, "u_ingress": 0x7a4fa0,
    "u_counter_cache": 0xd49a1e, "u_writeout": 0x2f76b5, "u_meta_assembly": 0xb5406e, "u_sector_buffer": 0x5aa6a6,
    "u_control": 0x8c8c3a, "u_ring_node": 0x6b3b1e, "u_config_sync": 0x6b3b1e, "other": 0xb8b8b8,
}
order = ["blockage", "other", "u_control", "u_ring_node", "u_config_sync", "u_sector_buffer", "u_meta_assembly",
         "u_writeout", "u_ingress", "u_counter_cache", "u_keystream", "macro", "die"]

# Read the boxes
view = pya.LayoutView()
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("pwe")
layers = {}
for number, kind in enumerate(order):
    layers[kind] = layout.layer(number + 1, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
count = 0
with open(data) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        kind = kind if kind in layers else "other"
        top.shapes(layers[kind]).insert(pya.Box(*[int(value) for value in corners]))
        count += 1
print(f"Read {count} boxes from {data}")

# Draw it
view.select_cell(top.cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"Wrote {png}")
