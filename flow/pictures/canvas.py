import klayout.db as db
import klayout.lay as lay

from layout import fail

SANS = 2


def blend(colour, weight, base=0xffffff):
    mixed = 0
    for shift in (16, 8, 0):
        own, other = (colour >> shift) & 255, (base >> shift) & 255
        mixed |= round(own + (other - own) * weight) << shift
    return mixed


def ramp(fraction):
    stops = [(0.0, 0x1a237e), (0.2, 0x1e88e5), (0.4, 0x26c6da), (0.6, 0x9ccc65), (0.8, 0xfdd835), (0.9, 0xfb8c00), (1.0, 0xc62828)]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, lower), (high, upper) in zip(stops, stops[1:]):
        if fraction <= high:
            return blend(lower, (fraction - low) / (high - low), upper)
    return stops[-1][1]


PALETTE = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45, 0x469990, 0x9a6324,
           0xffe119, 0x800000, 0x000075, 0x808000, 0xfabed4]
GREY = 0xb4b4b4
INK = 0x202020


def node(index, info, colour, fill=True, line=1, pattern=None):
    properties = lay.LayerPropertiesNode()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.source_cellview = index
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern if pattern is not None else (0 if fill else 1)
    properties.width = line
    return properties


def around(area, size, side_pixels, title_pixels=40, margin_pixels=12):
    x0, y0, x1, y1 = area
    width, height = x1 - x0, y1 - y0
    if height + (title_pixels + 2 * margin_pixels) * width / size > width + side_pixels * width / size:
        pixel = height / (size - title_pixels - 2 * margin_pixels)
    else:
        pixel = width / (size - side_pixels - 2 * margin_pixels)
    frame = (x0 - margin_pixels * pixel, y0 - margin_pixels * pixel,
             x1 + (side_pixels + margin_pixels) * pixel, y1 + (title_pixels + margin_pixels) * pixel)
    return Canvas(frame, round((frame[2] - frame[0]) / pixel))


class Canvas:
    def __init__(self, frame, width):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.frame = db.DBox(*frame)
        self.width = width
        self.height = max(1, round(width * self.frame.height() / self.frame.width()))
        self.pixel = self.frame.width() / width
        self.styles = []
        self.drawn = 0
        self.clip = None
        self.origins = []

    def style(self, colour, fill=True, line=1, pattern=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, fill, line, pattern))
        return index

    def mask(self, area):
        layer = self.style(0xffffff)
        x0, y0, x1, y1 = area
        frame = self.frame
        for box in ((frame.left, frame.bottom, frame.right, y0), (frame.left, y1, frame.right, frame.top),
                    (frame.left, y0, x0, y1), (x1, y0, frame.right, y1)):
            self.box(layer, *box)

    def box(self, layer, x0, y0, x1, y1):
        box = db.DBox(x0, y0, x1, y1)
        if self.clip is not None:
            box = box & self.clip
            if box.empty():
                return
        self.top.shapes(layer).insert(box)
        self.drawn += 1

    def region(self, layer, boxes):
        region = db.Region()
        for x0, y0, x1, y1 in boxes:
            region.insert(db.DBox(x0, y0, x1, y1).to_itype(self.layout.dbu))
        region.merge()
        if self.clip is not None:
            region &= db.Region(self.clip.to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(region)
        self.drawn += region.count()

    def line(self, layer, points, width_pixels=2.0):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width_pixels * self.pixel)
        self.top.shapes(layer).insert(path)
        self.drawn += 1

    def marker(self, layer, x, y, size_pixels=5.0):
        half = size_pixels * self.pixel / 2
        self.box(layer, x - half, y - half, x + half, y + half)

    def text(self, layer, string, x, y, pixels=14.0):
        size = pixels * self.pixel
        for row, part in enumerate(string.split("\n")):
            self.top.shapes(layer).insert(db.DText(part, db.DTrans(x, y - row * size * 1.35), size, SANS))
            self.origins.append((x, y - row * size * 1.35))

    def legend(self, text_layer, entries, x, y, pixels=14.0):
        size = pixels * self.pixel
        for layer, label in entries:
            self.box(layer, x, y - size, x + size, y)
            self.text(text_layer, label, x + 1.6 * size, y - 0.85 * size, pixels)
            y -= size * (1.5 + 1.35 * label.count("\n"))
        return y

    def scale(self, text_layer, levels, low, high, unit, x, y, length_pixels, pixels=14.0, steps=5):
        thick = 1.4 * pixels * self.pixel
        length = length_pixels * self.pixel
        bottom = y - length
        for index, layer in enumerate(levels):
            y0 = bottom + length * index / len(levels)
            self.box(layer, x, y0, x + thick, bottom + length * (index + 1) / len(levels))
        for step in range(steps + 1):
            value = low + (high - low) * step / steps
            tick_y = bottom + length * step / steps
            self.text(text_layer, f"{value:.{self.digits(high - low)}f}", x + thick * 1.4, tick_y - 0.35 * pixels * self.pixel, pixels)
        self.text(text_layer, unit, x, y + 1.2 * pixels * self.pixel, pixels)
        return bottom

    @staticmethod
    def digits(span):
        if span >= 10:
            return 0
        if span >= 1:
            return 1
        return 2

    def view(self, view=None):
        if view is None:
            view = lay.LayoutView()
        # Showing a layout adds a default layer list for it, so the list is rebuilt from the other
        # layouts' entries and the canvas styles.
        index = view.show_layout(self.layout, view.cellviews() > 0)
        nodes = []
        for cellview in range(view.cellviews() - 1):
            layers = view.begin_layers()
            while not layers.at_end():
                if layers.current().source_cellview == cellview:
                    nodes.append(layers.current().dup())
                layers.next()
        view.clear_layers()
        for properties in nodes:
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("cell-box-visible", "false")
        for layer, colour, fill, line, pattern in self.styles:
            view.insert_layer(view.end_layers(), node(index, self.layout.get_info(layer), colour, fill, line, pattern))
        view.max_hier()
        return view

    def save(self, image_file, view=None):
        if self.drawn == 0:
            fail("nothing to draw")
        view = view or self.view()
        pixels = view.get_pixels_with_options(self.width, self.height, 0, 2, 0, self.frame)

        # The renderer marks every text origin with a dot, which is painted over with the colour beside it.
        for x, y in self.origins:
            column = round((x - self.frame.left) / self.pixel)
            row = round((self.frame.top - y) / self.pixel)
            if not (3 <= column < self.width and 1 <= row < self.height - 1):
                continue
            beside = pixels.pixel(column - 3, row)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    if 0 <= column + dx < self.width:
                        pixels.set_pixel(column + dx, row + dy, beside)
        pixels.write_png(image_file)
