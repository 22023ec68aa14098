import pya

# klayout -zz -r picture.py -rd design=DEF -rd lefs="TECH.lef CELLS.lef ..." -rd png=OUT.png

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
source = pya.Layout()
source.read(design, options)
top = source.top_cell()

# cells by kind, then supply straps and pins on M4 and M5
kinds = [
    ("flops", ("SDF", "DFF"), 0x2060d0),
    ("clock gates", ("ICG",), 0xe08000),
    ("buffers", ("BUF", "INV"), 0x60b060),
    ("taps", ("TAPCELL",), 0x000000),
    ("logic", ("",), 0xb0b0b8),
]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(index, 0, name) for index, (name, _, _) in enumerate(kinds)}
for instance in top.each_inst():
    cell = instance.cell.name
    if cell.startswith("VIA"):
        continue
    for name, prefixes, _ in kinds:
        if cell.startswith(prefixes):
            canvas.shapes(layers[name]).insert(instance.bbox())
            break

metal = {name: picture.layer(10 + number, 0, name) for number, name in enumerate(("M4", "M5"))}
for index in source.layer_indexes():
    name = (source.get_info(index).name or "").split(".")[0]
    if name in metal:
        canvas.shapes(metal[name]).insert(top.shapes(index))
outline = picture.layer(20, 0, "outline")
canvas.shapes(outline).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
sketch = png.rsplit(".", 1)[0] + ".oas"
picture.write(sketch)
view.load_layout(sketch, True)
view.max_hier()
colors = {name: color for name, _, color in kinds}
colors.update({"M4": 0x8040c0, "M5": 0xc02020, "outline": 0x000000})
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = picture.get_info(node.layer_index()).name
    node.frame_color = colors[name]
    node.fill_color = colors[name]
    node.dither_pattern = 1 if name == "outline" else 0
    layer.next()
view.zoom_fit()
view.save_image(png, 900, 1500)
