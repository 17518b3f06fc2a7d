# ---------------------------------------------------------------
# save_image.py  picture of the ECO's spares and changed nets
# ---------------------------------------------------------------

import math
import os

import pya

build = os.environ["BUILD_DIR"]
kit_lef = os.environ["PLATFORM_DIR"] + "/lef"

# ===============================================================
# ECO report
# ===============================================================

# The spares, the register and the changed nets are read from the
# layout step's own report, so the picture follows the build.
spares = []
changed = []
with open(f"{build}/eco.rpt") as report:
    for line in report:
        words = line.split()
        if words[:1] == ["spare"]:
            spares.append(words[2])
        elif words[:1] == ["register"]:
            register = words[1].rsplit("/", 1)[0]
        elif len(words) == 3 and words[1] == "net":
            changed.append((words[2], words[0]))
changed_nets = [name for name, kind in changed]
spare_group = spares[0].rsplit("_", 1)[0] + "_"
group_number = spare_group.split("_")[1]

# ===============================================================
# Layouts
# ===============================================================

metals = ["M1", "M2", "M3", "M4", "M5"]
cuts = ["V1", "V2", "V3", "V4"]


def read_def(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{kit_lef}/asap7_tech_1x_201209.lef"] + \
        [f"{kit_lef}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [os.environ["TILE_LEF"]]
    config.read_lef_with_def = False
    # The default mode leaves the cells empty without their GDS
    config.macro_resolution_mode = 1
    config.produce_net_names = True
    config.net_property_name = "NET"
    config.produce_inst_names = True
    config.instance_property_name = "INST"
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def layer_index(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def net_shapes(layout):
    top = layout.top_cell()
    shapes = {net: {layer: pya.Region() for layer in metals + cuts} for net in changed_nets}
    for layer in metals:
        for shape in top.shapes(layer_index(layout, layer)).each():
            net = shape.property("NET")
            if net in shapes:
                shapes[net][layer].insert(shape.polygon)

    # Vias carry no net name, so each cut goes to the net whose wire it
    # sits in, and each via's pads go with its cut.
    for number, layer in enumerate(cuts):
        cut_region = pya.Region(top.begin_shapes_rec(layer_index(layout, layer)))
        for net in changed_nets:
            metal = shapes[net][metals[number]] + shapes[net][metals[number + 1]]
            shapes[net][layer] = cut_region.overlapping(metal)
    for number, layer in enumerate(metals):
        pads = top.begin_shapes_rec(layer_index(layout, layer))
        pads.min_depth = 1
        pads = pya.Region(pads)
        for net in changed_nets:
            net_cuts = pya.Region()
            for cut in cuts[max(number - 1, 0):number + 1]:
                net_cuts += shapes[net][cut]
            shapes[net][layer] += pads.overlapping(net_cuts)
    return shapes


layout = read_def(f"{build}/layout.def")
dbu = layout.dbu
for cell in [layout.cell(index) for index in range(layout.cells())]:
    if cell.name.startswith("FILLER"):
        layout.delete_cell(cell.cell_index())

eco_shapes = net_shapes(layout)
start_shapes = net_shapes(read_def(os.environ["START_DEF"]))
added = {net: {layer: eco_shapes[net][layer] - start_shapes[net][layer] for layer in metals + cuts} for net in changed_nets}
kept = {net: {layer: eco_shapes[net][layer] & start_shapes[net][layer] for layer in metals + cuts} for net in changed_nets}
removed = {net: {layer: start_shapes[net][layer] - eco_shapes[net][layer] for layer in metals + cuts} for net in changed_nets}
masks = [layer for layer in ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
         if any(not added[net][layer].is_empty() or not removed[net][layer].is_empty() for net in changed_nets)]

outline = layer_index(layout, "OUTLINE")
instances = {}
for inst in layout.top_cell().each_inst():
    name = inst.property("INST")
    if name is not None and (name.startswith(spare_group) or name == register):
        instances[name] = (inst.cell.dbbox(outline).transformed(inst.dcplx_trans), inst.cell.name)

# ===============================================================
# Style
# ===============================================================

width = 1800
margin = 24
background = "#1b1f24"
text_colour = "#e8e8e8"
dim_text = "#9aa3ad"
spare_colour = "#ffffff"
net_colours = ["#ff6b6b", "#ffa94d", "#ffe066", "#74c0fc", "#63e6be", "#da77f2", "#f783ac", "#a9e34b"]
colour_of = dict(zip(changed_nets, net_colours))

#                     layer      fill       frame
background_layers = [("OUTLINE", "#2a3038", "#667180"),
                     ("M1.PIN",  "#34465c", "#34465c"),
                     ("M1",      "#34465c", "#34465c"),
                     ("M2",      "#2f4034", "#2f4034"),
                     ("M3",      "#40342c", "#40342c")]

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, fill, frame in background_layers:
    info = layout.get_info(layer_index(layout, name))
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", background)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def font(size, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    return face


def colour(name, alpha=255):
    value = pya.QColor(name)
    value.setAlpha(alpha)
    return value


def pen(name, width, alpha=255, dashed=False):
    line = pya.QPen(colour(name, alpha))
    line.setWidthF(width)
    if dashed:
        line.setStyle(pya.Qt.DashLine)
    return line


def text_width(painter, text):
    return pya.QFontMetricsF(painter.font).horizontalAdvance(text)


# ===============================================================
# Panels
# ===============================================================

class Panel:
    """A layout area drawn at a fixed scale into the picture"""

    def __init__(self, box, top):
        self.box = box
        self.left = margin
        self.top = top
        self.width = width - 2 * margin
        self.scale = self.width / box.width()
        self.height = round(box.height() * self.scale)
        self.labels = []
        self.keep_out = []
        self.wires = []
        self.placements = []

    def point(self, x, y):
        return pya.QPointF(self.left + (x - self.box.left) * self.scale, self.top + (self.box.top - y) * self.scale)

    def rect(self, box):
        corner = self.point(box.left, box.top)
        return pya.QRectF(corner.x, corner.y, box.width() * self.scale, box.height() * self.scale)

    def draw_layout(self, painter):
        image = view.get_image_with_options(self.width, self.height, 1, 2, 0, self.box, False)
        painter.drawImage(pya.QPointF(self.left, self.top), image)

    def draw_region(self, painter, region):
        for polygon in region.each_merged():
            points = [self.point(point.x * dbu, point.y * dbu) for point in polygon.each_point_hull()]
            painter.drawPolygon(pya.QPolygonF(points))

    # Removed wire as a dashed outline, kept wire faint, added wire solid
    # with its vias framed in white. Pens are wider than the wires, which
    # are only a pixel or two across at the region's scale.
    def draw_nets(self, painter, pen_width):
        painter.save()
        painter.setClipRect(pya.QRectF(self.left, self.top, self.width, self.height))
        for net in changed_nets:
            painter.setPen(pen(colour_of[net], 2, dashed=True))
            painter.setBrush(pya.QBrush())
            for layer in metals:
                self.draw_region(painter, removed[net][layer])
            painter.setPen(pen(colour_of[net], pen_width * 0.5, 140))
            painter.setBrush(pya.QBrush(colour(colour_of[net], 110)))
            for layer in metals + cuts:
                self.draw_region(painter, kept[net][layer])
            painter.setPen(pen(colour_of[net], pen_width))
            painter.setBrush(pya.QBrush(colour(colour_of[net])))
            for layer in metals:
                self.draw_region(painter, added[net][layer])
            painter.setPen(pen("#ffffff", pen_width))
            for layer in cuts:
                self.draw_region(painter, added[net][layer])
            for layer in metals:
                for polygon in (eco_shapes[net][layer] + removed[net][layer]).each():
                    self.wires.append(self.rect(polygon.bbox().to_dtype(dbu)).adjusted(-3, -3, 3, 3))
        painter.restore()

    def draw_cell(self, painter, name, used):
        box, master = instances[name]
        painter.setPen(pen(spare_colour if used else dim_text, 3 if used else 2, dashed=not used))
        painter.setBrush(pya.QBrush(colour(spare_colour, 40 if used else 0)))
        painter.drawRect(self.rect(box))
        self.keep_out.append(self.rect(box))

    def draw_scale(self, painter):
        length = 10 ** math.floor(math.log10(self.box.width() / 8))
        for step in (5, 2, 1):
            if step * length <= self.box.width() / 8:
                length *= step
                break
        x = self.left + 16
        y = self.top + self.height - 20
        bar = pya.QRectF(x, y - 6, length * self.scale, 6)
        painter.fillRect(bar, colour(text_colour))
        painter.setPen(colour(text_colour))
        painter.setFont(font(18, True))
        painter.drawText(pya.QPointF(x, y - 12), f"{length:g} um")
        self.keep_out.append(pya.QRectF(x - 4, y - 36, max(bar.width, 60) + 8, 40))

    def add_label(self, text, target, colour_name, note=""):
        self.labels.append((text, target, colour_name, note))

    # Each label takes the free place around its target, nearest first,
    # whose leader crosses the fewest cells, labels and other leaders, and
    # whose box hides the fewest wires. Leaders are drawn first, so that
    # no box is crossed by a line.
    def place_labels(self, painter, size):
        placed = []
        leaders = []
        for text, target, colour_name, note in self.labels:
            painter.setFont(font(size, True))
            box_width = text_width(painter, text)
            painter.setFont(font(size - 4))
            box_width = max(box_width, text_width(painter, note)) + 16
            box_height = 2 * size + 12 if note else size + 12
            free = []
            for distance in (50, 80, 120, 170, 230, 300):
                for dx, dy in ((1, -1), (-1, -1), (1, 1), (-1, 1), (0, -1), (0, 1), (1, 0), (-1, 0)):
                    x = target.x + dx * distance - (box_width / 2 if dx == 0 else (0 if dx > 0 else box_width))
                    y = target.y + dy * distance * 0.6 - (box_height / 2 if dy == 0 else (0 if dy > 0 else box_height))
                    rect = pya.QRectF(x, y, box_width, box_height)
                    inside = x >= self.left + 4 and y >= self.top + 4 and \
                        x + box_width <= self.left + self.width - 4 and y + box_height <= self.top + self.height - 4
                    if inside and not any(rect.intersects(other) for other in placed + self.keep_out):
                        free.append(rect)
            if not free:
                raise RuntimeError(f"no room for the label {text}")

            def cost(rect):
                line = points_along(target, self.anchor(target, rect))
                blocked = [other for other in self.keep_out + placed if not other.contains(target)]
                crossed = sum(1 for other in blocked if any(other.contains(point) for point in line))
                covered = sum(1 for leader in leaders if any(rect.contains(point) for point in points_along(*leader)))
                tangled = sum(1 for leader in leaders if segments_cross(target, self.anchor(target, rect), *leader))
                hidden = sum(1 for wire in self.wires if rect.intersects(wire))
                return 4 * (crossed + covered) + 2 * tangled + hidden

            best = min(free, key=cost)
            placed.append(best.adjusted(-6, -6, 6, 6))
            leaders.append((target, self.anchor(target, best)))
            self.placements.append((best, text, note, target, colour_name, size))

        for rect, text, note, target, colour_name, size in self.placements:
            painter.setPen(pen(colour_name, 2))
            painter.drawLine(target, self.anchor(target, rect))
            painter.setBrush(pya.QBrush(colour(colour_name)))
            painter.drawEllipse(target, 4, 4)
        for placement in self.placements:
            self.draw_label(painter, *placement)

    @staticmethod
    def anchor(target, rect):
        return pya.QPointF(min(max(target.x, rect.left), rect.right), min(max(target.y, rect.top), rect.bottom))

    def draw_label(self, painter, rect, text, note, target, colour_name, size):
        painter.setPen(pen(colour_name, 2))
        painter.setBrush(pya.QBrush(colour(background, 230)))
        painter.drawRoundedRect(rect, 4, 4)
        painter.setPen(colour(colour_name))
        painter.setFont(font(size, True))
        painter.drawText(pya.QPointF(rect.left + 8, rect.top + size + 2), text)
        if note:
            painter.setPen(colour(text_colour))
            painter.setFont(font(size - 4))
            painter.drawText(pya.QPointF(rect.left + 8, rect.top + 2 * size + 4), note)


def points_along(start, end, count=40):
    return [pya.QPointF(start.x + (end.x - start.x) * step / count, start.y + (end.y - start.y) * step / count)
            for step in range(1, count)]


def segments_cross(first, second, third, fourth):
    def side(a, b, c):
        return (b.x - a.x) * (c.y - a.y) - (b.y - a.y) * (c.x - a.x)
    return side(first, second, third) * side(first, second, fourth) < 0 and \
        side(third, fourth, first) * side(third, fourth, second) < 0


def label_point(net, box):
    """Middle of the net's longest wire within box, added wire first"""
    clip = pya.Region(box.to_itype(dbu))
    for shapes in (added[net], eco_shapes[net]):
        best = None
        for layer in metals:
            for polygon in (shapes[layer] & clip).each_merged():
                extent = polygon.bbox()
                length = max(extent.width(), extent.height())
                if best is None or length > best[0]:
                    best = (length, extent.center())
        if best is not None:
            return best[1].to_dtype(dbu)
    return None


# ===============================================================
# Picture
# ===============================================================

group_box = pya.DBox()
for name, (box, master) in instances.items():
    if name.startswith(spare_group):
        group_box += box

region = pya.DBox()
for net in changed_nets:
    for layer in metals:
        region += (eco_shapes[net][layer] + start_shapes[net][layer]).bbox().to_dtype(dbu)
region = region.enlarged(0.8, 0.8)
detail = group_box.enlarged(0.3, 0.4)

title_height = 56
main = Panel(region, title_height)
detail_panel = Panel(detail, main.top + main.height + 64)
legend_top = detail_panel.top + detail_panel.height + 24
legend_rows = (len(changed_nets) + 1) // 2
height = legend_top + 40 + 34 * (legend_rows + 3) + 64

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(colour(background))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

painter.setPen(colour(text_colour))
painter.setFont(font(26, True))
painter.drawText(pya.QPointF(margin, 38), f"bcjr_top release 1.3, metal revision ECO: the spares of group {group_number} "
                 f"and the {len(changed_nets)} changed nets")

# Region of the changed nets
main.draw_layout(painter)
main.draw_nets(painter, 3)
for name in instances:
    if name.startswith(spare_group):
        main.draw_cell(painter, name, name in spares)
group_rect = main.rect(group_box.enlarged(0.15, 0.15))
painter.setPen(pen(spare_colour, 2, dashed=True))
painter.setBrush(pya.QBrush())
painter.drawRect(group_rect)
main.keep_out.append(group_rect)
register_box, register_master = instances[register]
painter.setPen(pen(text_colour, 3))
painter.drawRect(main.rect(register_box))
main.draw_scale(painter)
main.add_label(f"spare group {group_number}", pya.QPointF(group_rect.center().x, group_rect.top), spare_colour,
               note="shown enlarged below")
main.add_label(register, main.point(register_box.center().x, register_box.center().y), text_colour,
               note=register_master)
for net, kind in changed:
    point = label_point(net, region)
    if point is not None and not group_box.enlarged(0.4, 0.4).contains(point):
        main.add_label(net, main.point(point.x, point.y), colour_of[net], note=kind)
main.place_labels(painter, 20)

# Spare group enlarged
painter.setPen(colour(text_colour))
painter.setFont(font(22, True))
painter.drawText(pya.QPointF(margin, detail_panel.top - 16),
                 f"Spare group {group_number} enlarged: spares used by the ECO (solid) and the rest of the group (dashed)")
detail_panel.draw_layout(painter)
detail_panel.draw_nets(painter, 2)
for name in instances:
    if name.startswith(spare_group):
        detail_panel.draw_cell(painter, name, name in spares)
detail_panel.draw_scale(painter)
for name in instances:
    if name.startswith(spare_group):
        box, master = instances[name]
        detail_panel.add_label(name, detail_panel.point(box.center().x, box.center().y),
                               spare_colour if name in spares else dim_text, note=master)
for net, kind in changed:
    point = label_point(net, detail)
    if point is not None:
        detail_panel.add_label(net, detail_panel.point(point.x, point.y), colour_of[net])
detail_panel.place_labels(painter, 20)

# Legend
painter.setFont(font(20, True))
painter.setPen(colour(text_colour))
painter.drawText(pya.QPointF(margin, legend_top + 24), "Changed nets, as the ECO's report names them")
for number, (net, kind) in enumerate(changed):
    x = margin + (number % 2) * (width // 2)
    y = legend_top + 40 + 34 * (number // 2)
    painter.setPen(pen(colour_of[net], 1))
    painter.setBrush(pya.QBrush(colour(colour_of[net])))
    painter.drawRect(pya.QRectF(x, y + 6, 36, 14))
    painter.setPen(colour(text_colour))
    painter.setFont(font(20))
    painter.drawText(pya.QPointF(x + 48, y + 21), f"{net}  ({kind})")

notes = [
    "A new net is made by the ECO, a rerouted net lost its old wire and was routed again, an extended net gained a branch.",
    "Solid wire was added by the ECO (new vias framed in white), faint wire is as in release 1.2, dashed outlines were removed.",
    f"Masks changed: {', '.join(masks)}. Other cells and wires dim, fill cells hidden, scale bars in um of the routed top.",
]
painter.setPen(colour(text_colour))
painter.setFont(font(18))
for number, note in enumerate(notes):
    painter.drawText(pya.QPointF(margin, legend_top + 40 + 34 * (legend_rows + number) + 21), note)

# The picture is generated and copied into the documents by make, so
# it says where it comes from and is never edited by hand.
painter.setPen(colour(dim_text))
painter.setFont(font(18))
painter.drawText(pya.QPointF(margin, height - 24),
                 "Generated by make eco-picture (flow/eco/save_image.py) from build/eco/layout.def and eco.rpt, "
                 "against build/top/final.def.")
painter.end()
image.setText("Description", "Generated by make eco-picture from the ECO build. Do not edit.")
if not image.save(f"{build}/eco_region.png", "PNG"):
    raise RuntimeError(f"cannot write {build}/eco_region.png")
