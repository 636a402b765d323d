import os
import re

import pya

HIER = r"(?:\\?/|\.)"
MACRO_MASTER = r"^fakeram7_"
PHYSICAL_MASTER = r"^(FILLER|DECAP|TAPCELL)"
SPARE_GROUP = r"^(spare_g\d+)_"

# UNITS AND COLORS
# Instance name pattern, label, fill and frame.
UNITS = [
    (rf"^u_capture{HIER}u_buffer(\d)", "capture buffer {}", 0x9ec5f0, 0x1f5fa8),
    (rf"^u_fft{HIER}u_bank(\d)", "FFT bank {}", 0xa8dca0, 0x2e7d32),
    (rf"^u_fft{HIER}u_twiddle()", "twiddle table", 0xd7b8ec, 0x6a2c91),
    (rf"^u_power_map{HIER}u_map(\d)", "map bank {}", 0xf6c98c, 0xb35c00),
]
PIN_GROUPS = [
    (r"^adc_(data|valid)", "sample bus"),
    (r"^(clk_adc|adc_rst_n)$", "clk_adc"),
    (r"^coef_", "coefficients"),
    (r"^(h|irq$)", "AHB-Lite"),
    (r"^scan_", "scan"),
]
CELL_FILL = 0xd9d9d9
KEEPOUT_COLOR = 0xc62828
FENCE_COLOR = 0xe65100
SPARE_COLOR = 0x00838f
USED_SPARE_COLOR = 0xd81b60
PIN_COLOR = 0x303030
TEXT_COLOR = 0x202020

# HIGHLIGHTS
# PICTURE_HIGHLIGHT draws the cells of chosen units in colours of their own, as "pattern=label;pattern=label" with
# instance name patterns. PICTURE_DENSITY=BIN draws the standard cells as their area share in square bins of that
# side (um) instead.
HIGHLIGHT_COLORS = [0x1565c0, 0xc62828, 0x2e7d32, 0x6a1b9a]
DENSITY_STEPS = [(0.3, 0xe3f2fd), (0.5, 0x90caf9), (0.6, 0x42a5f5), (0.7, 0x1e88e5), (0.8, 0x0d47a1), (2.0, 0x000000)]

# Sizes on the die (um)
LABEL_SIZE = 3.0
PIN_LENGTH = 2.5
PIN_WIDTH = 0.1
SPARE_MARK = 3.2
USED_SPARE_MARK = 6.0
HALO = 0.5
FRAME = 9.0

# READ THE LAYOUT
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_cell_outlines = True
lefdef.instance_property_name = "name"
lefdef.pin_property_name = "name"
def_path = os.environ["PICTURE_DEF"]
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
dbu = layout.dbu
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
die = top.bbox_per_layer(outline)

# ROWS AND REGIONS
# The reader keeps neither, so they are taken from the DEF text.
rows = []
regions = []
with open(def_path) as text:
    in_regions = False
    for line in text:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ROW":
            x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
            rows.append((y, x + count * step))
        elif fields[0] == "REGIONS":
            in_regions = True
        elif fields[0] == "END" and in_regions:
            break
        elif in_regions:
            regions.append(line)

# A region statement may run over several lines, and the exclusive one is written as a fence.
fence = pya.Region()
for statement in " ".join(regions).split(";"):
    body, _, options = statement.partition("+")
    if "FENCE" in options.split():
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
        for lower, upper in zip(points[0::2], points[1::2]):
            fence.insert(pya.Box(*lower, *upper))
if not rows or fence.is_empty():
    raise RuntimeError(f"picture: no rows or no fence region in {def_path}")

# KEEP-OUT
# The corner that no row reaches, no larger than a quarter of the die width on a side.
side = die.width() // 4
west = die.right - side
north = die.bottom + side
for row_y, row_end in rows:
    if row_end > west and row_y < north:
        north = row_y
keepout = pya.Box(west, die.bottom, die.right, north)

# PICTURE LAYOUT
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0, name)
    return layers[name]


font = pya.TextGenerator.default_generator()


# The viewer's own text does not turn, so labels are drawn as glyph polygons on a white halo.
def label(text, x, y, vertical=False, size=LABEL_SIZE, room=None):
    glyphs = font.text(text, dbu, size / font.dheight())
    if room is not None and glyphs.bbox().width() * dbu > room:
        glyphs = font.text(text, dbu, size / font.dheight() * room / (glyphs.bbox().width() * dbu))
    if vertical:
        glyphs.transform(pya.Trans.R90)
    center = glyphs.bbox().center()
    glyphs.move(round(x / dbu) - center.x, round(y / dbu) - center.y)
    canvas.shapes(layer("labels")).insert(glyphs)
    canvas.shapes(layer("halo")).insert(glyphs.sized(round(HALO / dbu)))


canvas.shapes(layer("die")).insert(die)

# CELLS AND MACROS
highlights = []
for entry in filter(None, os.environ.get("PICTURE_HIGHLIGHT", "").split(";")):
    pattern, _, text = entry.partition("=")
    highlights.append((re.compile(pattern), text, pya.Region()))
if len(highlights) > len(HIGHLIGHT_COLORS):
    raise RuntimeError("picture: more highlights than colours")
density_bin = float(os.environ.get("PICTURE_DENSITY", "0") or 0)
cell_boxes = []
cells = pya.Region()
spares = {}
found = {index: 0 for index in range(len(UNITS))}
for instance in top.each_inst():
    master = instance.cell.name
    if re.match(PHYSICAL_MASTER, master):
        continue
    box = instance.bbox(outline)
    spare = re.match(SPARE_GROUP, instance.property("name") or "")
    if spare:
        spares[spare.group(1)] = spares.get(spare.group(1), pya.Box()) + box
        continue
    if not re.match(MACRO_MASTER, master):
        name = instance.property("name") or ""
        for pattern, text, region in highlights:
            if pattern.match(name):
                region.insert(box)
                break
        else:
            cells.insert(box)
        cell_boxes.append(box)
        continue
    name = instance.property("name")
    for index, (pattern, text, fill, frame) in enumerate(UNITS):
        match = re.match(pattern, name)
        if match:
            break
    else:
        raise RuntimeError(f"picture: macro {name} belongs to no unit")
    found[index] += 1
    canvas.shapes(layer(f"unit{index}")).insert(box)
    dbox = box.to_dtype(dbu)
    # Labels run along the macro's long side and shrink to fit it.
    vertical = dbox.height() > dbox.width()
    room = 0.9 * max(dbox.width(), dbox.height())
    label(text.format(match.group(1)), dbox.center().x, dbox.center().y, vertical, room=room)
if not all(found.values()):
    raise RuntimeError(f"picture: a unit has no macro, {found}")
if density_bin > 0:
    # Each bin takes the colour of its cell area over its own area.
    step = round(density_bin / dbu)
    columns = (die.width() + step - 1) // step
    filled = {}
    for box in cell_boxes:
        for column in range((box.left - die.left) // step, (box.right - 1 - die.left) // step + 1):
            for row in range((box.bottom - die.bottom) // step, (box.top - 1 - die.bottom) // step + 1):
                bin_box = pya.Box(die.left + column * step, die.bottom + row * step,
                                  die.left + (column + 1) * step, die.bottom + (row + 1) * step)
                overlap = box & bin_box
                filled[(column, row)] = filled.get((column, row), 0) + overlap.area()
    for (column, row), area in filled.items():
        share = area / step / step
        for index, (limit, _) in enumerate(DENSITY_STEPS):
            if share < limit:
                break
        bin_box = pya.Box(die.left + column * step, die.bottom + row * step,
                          die.left + (column + 1) * step, die.bottom + (row + 1) * step) & die
        canvas.shapes(layer(f"density{index}")).insert(bin_box)
    # The legend stands above the north edge, east of the AHB-Lite pins.
    x = die.to_dtype(dbu).right - 19.0 * (len(DENSITY_STEPS) - 1)
    for index, (limit, _) in enumerate(DENSITY_STEPS[:-1]):
        middle = pya.DPoint(x + index * 19.0, die.to_dtype(dbu).top + FRAME / 2)
        mark = pya.DBox(middle.x - SPARE_MARK / 2, middle.y - SPARE_MARK / 2, middle.x + SPARE_MARK / 2,
                        middle.y + SPARE_MARK / 2)
        canvas.shapes(layer(f"density{index}")).insert(mark.to_itype(dbu))
        label(f"<{round(100 * limit)}%", middle.x + SPARE_MARK / 2 + 6.0, middle.y)
else:
    canvas.shapes(layer("cells")).insert(cells.merged())
    x = die.to_dtype(dbu).left + SPARE_MARK
    for index, (_, text, region) in enumerate(highlights):
        canvas.shapes(layer(f"highlight{index}")).insert(region.merged())
        middle = pya.DPoint(x, die.to_dtype(dbu).top + FRAME / 2)
        mark = pya.DBox(middle.x - SPARE_MARK / 2, middle.y - SPARE_MARK / 2, middle.x + SPARE_MARK / 2,
                        middle.y + SPARE_MARK / 2)
        canvas.shapes(layer(f"highlight{index}")).insert(mark.to_itype(dbu))
        width = font.text(text, dbu, LABEL_SIZE / font.dheight()).bbox().width() * dbu
        label(text, middle.x + SPARE_MARK + width / 2, middle.y)
        x += 2 * SPARE_MARK + width + 6.0

# SPARE GROUPS
# A group is a few microns wide, so each is marked by a square at its centre. Groups that a metal ECO uses (the
# group column of its spare binding) get a larger square of their own colour.
used = set()
binding_path = os.environ.get("PICTURE_SPARE_BINDING", "")
if binding_path:
    for line in open(binding_path):
        fields = line.split()
        if fields and fields[0] == "cell":
            used.add(fields[-1])
    if not used or not used <= set(spares):
        raise RuntimeError(f"picture: {binding_path} names no group, or groups that the layout lacks")
for name, box in spares.items():
    middle = box.to_dtype(dbu).center()
    size = USED_SPARE_MARK if name in used else SPARE_MARK
    mark = pya.DBox(middle.x - size / 2, middle.y - size / 2, middle.x + size / 2, middle.y + size / 2)
    canvas.shapes(layer("used_spares" if name in used else "spares")).insert(mark.to_itype(dbu))

# LEGEND OF THE USED GROUPS
if used:
    middle = pya.DPoint(die.to_dtype(dbu).left + USED_SPARE_MARK, die.to_dtype(dbu).top + FRAME / 2)
    mark = pya.DBox(middle.x - USED_SPARE_MARK / 2, middle.y - USED_SPARE_MARK / 2,
                    middle.x + USED_SPARE_MARK / 2, middle.y + USED_SPARE_MARK / 2)
    canvas.shapes(layer("used_spares")).insert(mark.to_itype(dbu))
    text = f"{len(used)} SPARE GROUPS USED BY THE ECO"
    width = font.text(text, dbu, LABEL_SIZE / font.dheight()).bbox().width() * dbu
    label(text, middle.x + USED_SPARE_MARK + width / 2, middle.y)

# KEEP-OUT AND CLOCK ROOT FENCE
canvas.shapes(layer("keepout")).insert(keepout)
center = keepout.to_dtype(dbu).center()
label("PLL keep-out", center.x, center.y)
canvas.shapes(layer("fence")).insert(fence)
fence_box = fence.bbox().to_dtype(dbu)
label("clock root", fence_box.center().x, fence_box.top + LABEL_SIZE)

# PINS
# A pin shape is a fraction of a pixel, so each pin is drawn as a tick outside its edge.
groups = {}
ddie = die.to_dtype(dbu)
for layer_index in layout.layer_indexes():
    if not layout.get_info(layer_index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(layer_index).each():
        box = shape.dbbox()
        edges = {
            "south": box.bottom <= ddie.bottom,
            "north": box.top >= ddie.top,
            "west": box.left <= ddie.left,
            "east": box.right >= ddie.right,
        }
        touched = [edge for edge, touching in edges.items() if touching]
        # Supply straps run from edge to edge and are left out.
        if len(touched) != 1:
            continue
        edge = touched[0]
        middle = box.center()
        if edge == "south":
            tick = pya.DBox(middle.x - PIN_WIDTH / 2, ddie.bottom - PIN_LENGTH, middle.x + PIN_WIDTH / 2, ddie.bottom)
        elif edge == "north":
            tick = pya.DBox(middle.x - PIN_WIDTH / 2, ddie.top, middle.x + PIN_WIDTH / 2, ddie.top + PIN_LENGTH)
        elif edge == "west":
            tick = pya.DBox(ddie.left - PIN_LENGTH, middle.y - PIN_WIDTH / 2, ddie.left, middle.y + PIN_WIDTH / 2)
        else:
            tick = pya.DBox(ddie.right, middle.y - PIN_WIDTH / 2, ddie.right + PIN_LENGTH, middle.y + PIN_WIDTH / 2)
        canvas.shapes(layer("pins")).insert(tick)
        name = shape.property("name") or ""
        for pattern, text in PIN_GROUPS:
            if re.match(pattern, name):
                groups[(text, edge)] = groups.get((text, edge), pya.DBox()) + tick
                break

# Group names stand beyond the ticks.
gap = PIN_LENGTH + LABEL_SIZE
for (text, edge), box in groups.items():
    if edge == "south":
        label(text, box.center().x, ddie.bottom - gap)
    elif edge == "north":
        label(text, box.center().x, ddie.top + gap)
    elif edge == "west":
        label(text, ddie.left - gap, box.center().y, vertical=True)
    else:
        label(text, ddie.right + gap, box.center().y, vertical=True)

# VIEW
# Drawn bottom to top: cells, fence and macros, keep-out, pins and labels.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.show_layout(picture, False)
view.clear_layers()

styles = [
    ("die", 0x000000, 0x404040, 1),
    ("cells", CELL_FILL, CELL_FILL, 0),
] + [(f"highlight{index}", HIGHLIGHT_COLORS[index], HIGHLIGHT_COLORS[index], 0) for index in range(len(highlights))] + [
    (f"density{index}", color, color, 0) for index, (_, color) in enumerate(DENSITY_STEPS)
] + [(f"unit{index}", fill, frame, 0) for index, (_, _, fill, frame) in enumerate(UNITS)] + [
    ("fence", FENCE_COLOR, FENCE_COLOR, 0),
    ("spares", SPARE_COLOR, SPARE_COLOR, 0),
    ("used_spares", USED_SPARE_COLOR, USED_SPARE_COLOR, 0),
    ("keepout", KEEPOUT_COLOR, KEEPOUT_COLOR, 12),
    ("pins", PIN_COLOR, PIN_COLOR, 0),
    ("halo", 0xffffff, 0xffffff, 0),
    ("labels", TEXT_COLOR, TEXT_COLOR, 0),
]
for name, fill, frame, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer(name)).layer}/0@{cellview + 1}"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
area = ddie.enlarged(FRAME, FRAME)
width = int(os.environ.get("PICTURE_WIDTH", "820"))
height = round(width * area.height() / area.width())
view.save_image_with_options(os.environ["PICTURE"], width, height, 0, 3, 0, area, False)
print(f"picture: {os.environ['PICTURE']} {width} x {height}, keep-out {keepout.to_dtype(dbu)}, fence {fence_box}, "
      f"{len(spares)} spare groups, {len(used)} used")
