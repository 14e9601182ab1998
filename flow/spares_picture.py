# map of the spare groups (red) over the macros and the logic cells, drawn from a DEF:
# klayout -zz -rd def=DEF -rd image=PNG -r flow/spares_picture.py
import re
import pya

text = open(globals()['def']).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [int(v) for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
components = re.search(r'COMPONENTS \d+ ;(.*?)END COMPONENTS', text, re.S).group(1)

# macro outlines from their LEF sizes, in um
macro_size = {
    'RM_IHPSG13_1P_1024x64_c2_bm_bist': (784.48, 336.46),
    'RM_IHPSG13_1P_2048x64_c2_bm_bist': (784.48, 626.7),
    'RM_IHPSG13_2P_512x32_c2_bm_bist': (685.49, 219.77),
    'RM_IHPSG13_1P_256x64_c2_bm_bist': (784.48, 118.78),
}
colors = {'die': 0x000000, 'macro': 0x7070b0, 'logic': 0xb8b8b8, 'spare': 0xd02020}

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell('map')
layers = {name: layout.layer(number, 0) for number, name in enumerate(colors, 1)}
top.shapes(layers['die']).insert(pya.Box(*die))
for name, master, x, y in re.findall(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', components):
    x, y = int(x), int(y)
    if master in macro_size:
        width, height = (int(v * units) for v in macro_size[master])
        top.shapes(layers['macro']).insert(pya.Box(x, y, x + width, y + height))
    elif name.startswith('spare_'):
        top.shapes(layers['spare']).insert(pya.Box(x - 6 * units, y - 6 * units, x + 6 * units, y + 6 * units))
    elif not re.search('fill|tap|antenna|tie', master):
        top.shapes(layers['logic']).insert(pya.Box(x, y, x + 2 * units, y + 4 * units))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (name, color) in enumerate(colors.items(), 1):
    node = pya.LayerPropertiesNode()
    node.source = f'{number}/0@1'
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if name in ('spare', 'logic') else 1
    view.insert_layer(view.end_layers(), node)
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.max_hier()
view.zoom_fit()
view.save_image(globals()['image'], 1200, 760)
