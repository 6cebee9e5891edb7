import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# CELL SIZES
sizes = {}
for path in [os.environ['SC_LEF']] + os.environ['ADDITIONAL_LEFS'].split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'MACRO':
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
            sizes.setdefault(macro, (float(words[1]), float(words[3].rstrip(';'))))

# BASE CELLS
# Every cell that the base lacks, fill aside, is the ECO's.
base_cells = set()
with open(os.environ['IMAGE_BASE_DEF']) as stream:
    in_components = False
    for line in stream:
        if line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components and line.lstrip().startswith('-'):
            base_cells.add(line.split()[1])
spare_patterns = [re.compile(p.replace('*', '.*')) for p in os.environ['IMAGE_SPARE_CELLS'].split()]

# PLACED CELLS
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('picture')
layers = {name: layout.layer(index, 0) for index, name in enumerate(['logic', 'macro', 'eco', 'spare', 'die'], 1)}
units = 1000
counts = {'eco': 0, 'spare': 0}
with open(os.environ['IMAGE_DEF']) as stream:
    in_components = False
    for line in stream:
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('DIEAREA'):
            numbers = [int(v) for v in re.findall(r'-?\d+', line)]
            top.shapes(layers['die']).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components and line.lstrip().startswith('-'):
            words = line.split()
            name = words[1].replace('\\', '')
            added = words[1] not in base_cells
            master = words[2]
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if not place or master not in sizes or master.startswith('sg13g2_fill'):
                continue
            width, height = sizes[master]
            if place.group(3) in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x, y = int(place.group(1)), int(place.group(2))
            box = db.Box(x, y, x + int(width * units), y + int(height * units))
            if master.startswith('RM_'):
                kind = 'macro'
            elif any(p.fullmatch(name) for p in spare_patterns):
                kind = 'spare'
            elif added:
                kind = 'eco'
            else:
                kind = 'logic'
            if kind in counts:
                counts[kind] += 1
                # a marker around each new cell, so that it shows at the picture's scale
                box = box.enlarged(4000, 4000)
            top.shapes(layers[kind]).insert(box)
if counts['eco'] == 0 or counts['spare'] == 0:
    sys.exit(f'eco_picture: {counts["eco"]} ECO cells and {counts["spare"]} spares found in the DEF')

# DRAWING
view = lay.LayoutView()
view.show_layout(layout, False)
colours = {'logic': 0xc8c8c8, 'macro': 0x6f8fb0, 'eco': 0xe0301e, 'spare': 0x1e8c3c, 'die': 0x000000}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f'{layout.get_info(layer).layer}/0@1'
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name in ('eco', 'spare', 'macro') else (1 if name == 'die' else 0)
    view.insert_layer(view.end_layers(), properties)
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.max_hier()
view.zoom_fit()
view.save_image(os.environ['IMAGE_FILE'], 1600, 1290)
print(f'eco_picture: {counts["eco"]} ECO cells in red, {counts["spare"]} spares in green')
