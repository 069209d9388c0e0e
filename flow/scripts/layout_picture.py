# ----------------------------------------------------------------------------
# layout_picture.py
# Readable die and zoom pictures of a routed GDS
# ----------------------------------------------------------------------------

# Run as: QT_QPA_PLATFORM=offscreen klayout -z -r flow/scripts/layout_picture.py
#           -rd gds=final.gds -rd def=final.def -rd lef=fakeram_256x64.lef -rd out=die.png
# Zoom:     add -rd window="x1 y1 x2 y2" (um) and -rd highlight=file
# Pair:     add -rd second_gds=... -rd second_def=... -rd second_title=...
# Others:   title, width, height, layers (die view), oversampling, threads
# A highlight file holds instance name patterns (glob on DEF names without
# escapes) or lines "rect x1 y1 x2 y2" in um.

import fnmatch
import re
import sys

import pya


def argument(name, default=None):
    value = globals().get(name)
    return default if value in (None, "") else value


def fail(message):
    sys.stderr.write("layout_picture: %s\n" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Style
# ----------------------------------------------------------------------------

BACKGROUND = "#0c0e13"
BAND_COLOR = "#1b1f27"
BAND       = 46
FONT       = "DejaVu Sans"
HIGHLIGHT  = "#ffe600"

# Metals: name, GDS layer, via cut below, minimum signal width (um), color
METALS = [
    ("M1", 19, 18, 0.018, "#a39478"),
    ("M2", 20, 21, 0.018, "#3d7eff"),
    ("M3", 30, 25, 0.018, "#e0483e"),
    ("M4", 40, 35, 0.024, "#3cc060"),
    ("M5", 50, 45, 0.024, "#f0a33a"),
    ("M6", 60, 55, 0.032, "#b96cff"),
    ("M7", 70, 65, 0.032, "#3fd6e3"),
    ("M8", 80, 75, 0.0,   "#ff7ac0"),
    ("M9", 90, 85, 0.0,   "#f0e060"),
]

# Derived layers, written into the loaded layout before drawing
RAILS  = 1001
LOGIC  = 1002
MACROS = 1003
SIGNAL = 1100
SUPPLY = 1200

# KLayout stock dither patterns
SOLID   = 0
HOLLOW  = 1
HATCHED = 5

PHYSICAL_CELLS = ("FILLER*", "TAPCELL*", "DECAP*", "VIA*")
BOUNDARY       = (100, 0)
PIN            = 251


def entry(name, layer, datatype, fill, frame, dither, width, legend):
    return {"name": name, "source": (layer, datatype), "fill": fill, "frame": frame,
            "dither": dither, "width": width, "legend": legend}


def die_layers(shown):
    # Wiring below M5 is a haze at 10 pixels per um, so by default only
    # M5 to M7 signal wires are drawn. The M8 and M9 straps stay as thin
    # outlines to show the grid without covering the rows.
    layers = [
        entry("macro", MACROS, 0, "#1d3250", "#7fb2ff", SOLID, 3, "SRAM macro"),
        entry("cell",  LOGIC,  0, "#2a2f3c", "#2a2f3c", SOLID, 0, "logic cell"),
        entry("rail",  RAILS,  0, "#5a6378", "#5a6378", SOLID, 1, "M1 rail"),
    ]
    for name, number, _, _, fill in METALS[1:7]:
        if name in shown:
            layers.append(entry(name, SIGNAL + number, 0, fill, fill, SOLID, 1, name))
    for name, number, _, _, _ in METALS[7:]:
        layers.append(entry(name, SUPPLY + number, 0, "#000000", "#6a7080", HOLLOW, 1, None))
    layers[-1]["legend"] = "M8 M9 straps"
    return layers


def dimmed(fill):
    red, green, blue = (int(fill[index:index + 2], 16) for index in (1, 3, 5))
    return "#%02x%02x%02x" % (red * 11 // 20, green * 11 // 20, blue * 11 // 20)


def zoom_layers():
    # Supply wires are dim outlines only, so that the cells and the signal
    # wiring under the straps stay readable.
    layers = [
        entry("macro",  MACROS,      0, "#1d3250", "#7fb2ff", SOLID,  3, "SRAM macro"),
        entry("cell",   LOGIC,       0, "#262b36", "#262b36", SOLID,  0, "logic cell"),
        entry("bound",  *BOUNDARY,      "#000000", "#4a5263", HOLLOW, 1, None),
    ]
    name, number, _, _, fill = METALS[0]
    layers.append(entry(name, number, 0, "#5e5646", fill, SOLID, 1, name))
    layers.append(entry("pin", number, PIN, "#f2e6c4", "#f2e6c4", HATCHED, 1, "M1 pin"))
    for name, number, cut, _, fill in METALS[1:]:
        outline = 2 if number >= 50 else 1
        layers.append(entry(name + " supply", SUPPLY + number, 0, "#000000", dimmed(fill), HOLLOW, outline, None))
        layers.append(entry("V" + name[1:] + " supply", SUPPLY + cut, 0, "#5a6070", "#5a6070", SOLID, 1, None))
    for name, number, _, _, fill in METALS[1:]:
        layers.append(entry(name, SIGNAL + number, 0, fill, fill, SOLID, 1, name))
    for name, _, cut, _, _ in METALS[1:]:
        layers.append(entry("V" + name[1:], SIGNAL + cut, 0, "#ffffff", "#ffffff", SOLID, 1, None))
    layers[-1]["legend"] = "via"
    return layers


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------

def read_components(path):
    components = []
    units = 1000.0
    statement = ""
    inside = False
    placement = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = placement.match(statement.strip())
            statement = ""
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if not inside:
        fail("no COMPONENTS section in " + path)
    return components


def read_blocks(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return {name: sizes[name] for name in blocks if name in sizes}


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


def read_highlights(path):
    patterns = []
    rectangles = []
    if not path:
        return patterns, rectangles
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "rect":
                if len(words) != 5:
                    fail("bad highlight line: " + line.strip())
                x1, y1, x2, y2 = (float(word) for word in words[1:])
                rectangles.append(pya.DBox(x1, y1, x2, y2))
            else:
                patterns.extend(words)
    return patterns, rectangles


# ----------------------------------------------------------------------------
# One layout
# ----------------------------------------------------------------------------

class Picture:
    def __init__(self, gds, def_path, blocks, highlights, window):
        self.view = pya.LayoutView()
        for key, value in (("drawing-workers",      argument("threads", "2")),
                           ("background-color",     BACKGROUND),
                           ("grid-visible",         "false"),
                           ("text-visible",         "false"),
                           ("cell-box-visible",     "false"),
                           ("ghost-cells-visible",  "false")):
            self.view.set_config(key, value)
        index = self.view.load_layout(gds, True)
        self.layout = self.view.cellview(index).layout()
        self.top = self.layout.top_cell()
        self.die = self.top.dbbox()
        self.window = window
        self.macros = []
        self.marks = list(highlights[1])
        self.found = set()

        # Rails, logic cells and wires
        rails = self.top.shapes(self.layer(METALS[0][1], 0))
        self.top.shapes(self.layer(RAILS, 0)).insert(rails)
        cells = pya.RecursiveShapeIterator(self.layout, self.top, self.layer(*BOUNDARY))
        cells.unselect_cells(" ".join(PHYSICAL_CELLS))
        self.top.shapes(self.layer(LOGIC, 0)).insert(pya.Region(cells))
        self.split_wires()

        # Macros and highlights from the DEF
        if def_path:
            self.place(read_components(def_path), blocks, highlights[0])
        else:
            if highlights[0]:
                fail("instance highlights need -rd def")
            for cell in self.layout.each_cell():
                if cell.bbox().empty() and cell.parent_cells() > 0:
                    fail("%s has no GDS shapes, pass -rd def and -rd lef to draw it" % cell.name)

        self.style()

    def layer(self, number, datatype):
        return self.layout.layer(number, datatype)

    def split_wires(self):
        # The die view takes top-level wires only, which leaves out the
        # via pads. The zoom view flattens everything in the window.
        def flat(number):
            source = self.layer(number, 0)
            if self.window is None:
                return pya.Region(self.top.shapes(source))
            return pya.Region(self.top.begin_shapes_rec_overlapping(source, self.window))

        rails = pya.Region(self.top.shapes(self.layer(RAILS, 0)))
        below = rails
        for name, number, cut, width, _ in METALS[1:]:
            wires = flat(number)

            # Wider than one and a half signal widths is supply. The M2
            # followpins have signal width and are told by lying on the M1 rails.
            half = int(round(0.75 * width / self.layout.dbu))
            supply = wires.sized(-half).sized(half) if half else wires.dup()
            if name == "M2":
                supply += wires.inside(rails.sized(8))
            signal = wires - supply
            self.top.shapes(self.layer(SIGNAL + number, 0)).insert(signal)
            self.top.shapes(self.layer(SUPPLY + number, 0)).insert(supply)

            # Cuts inside supply metal belong to the grid
            if self.window is not None:
                cuts = flat(cut)
                grid = cuts.inside(below + supply)
                self.top.shapes(self.layer(SIGNAL + cut, 0)).insert(cuts - grid)
                self.top.shapes(self.layer(SUPPLY + cut, 0)).insert(grid)
            below = supply

    def place(self, components, blocks, patterns):
        found = set()
        macros = self.top.shapes(self.layer(MACROS, 0))
        outline = self.layer(*BOUNDARY)
        for name, master, x, y, orient in components:
            if master in blocks:
                box = placed_box(x, y, orient, *blocks[master])
                self.macros.append((name, box))
                macros.insert(box)
                continue
            cell = self.layout.cell(master)

            # Empty GDS cells that no LEF sizes would vanish from the picture
            if cell is not None and cell.bbox().empty():
                fail("%s (%s) has no GDS shapes and no LEF block size, pass its LEF with -rd lef" % (name, master))
            hits = [pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern)]
            if hits:
                if cell is None:
                    fail("cell %s of %s is not in the GDS" % (master, name))
                size = cell.dbbox_per_layer(outline)
                if size.empty():
                    size = cell.dbbox()
                self.marks.append(placed_box(x, y, orient, size.width(), size.height()))
                found.update(hits)
        self.found = found

    def layers(self):
        if self.window is None:
            return die_layers(argument("layers", "M5 M6 M7").split())
        return zoom_layers()

    def style(self):
        self.view.clear_layers()
        for layer in self.layers():
            properties = pya.LayerPropertiesNode()
            properties.source = "%d/%d@1" % layer["source"]
            properties.name = layer["name"]
            properties.fill_color = int(layer["fill"][1:], 16)
            properties.frame_color = int(layer["frame"][1:], 16)
            properties.dither_pattern = layer["dither"]
            properties.width = layer["width"]
            properties.xfill = layer["name"] == "macro"
            self.view.insert_layer(self.view.end_layers(), properties)
        self.view.max_hier()

    def render(self, box, width, height):
        oversampling = int(argument("oversampling", "2"))
        return self.view.get_image_with_options(width, height, 1, oversampling, 0, box, False)

    def close(self):
        self.view._destroy()


# ----------------------------------------------------------------------------
# Painting
# ----------------------------------------------------------------------------

LEFT   = (pya.Qt.AlignVCenter | pya.Qt.AlignLeft).to_i()
CENTER = pya.Qt.AlignCenter.to_i()


def fitted(box, width, height):
    # Widen the box to the image aspect so that the mapping to pixels is exact
    scale = max(box.width() / width, box.height() / height)
    center = box.center()
    half_width = scale * width / 2
    half_height = scale * height / 2
    return pya.DBox(center.x - half_width, center.y - half_height, center.x + half_width, center.y + half_height)


class Mapping:
    def __init__(self, box, width):
        self.box = box
        self.scale = width / box.width()

    def rect(self, box):
        x = (box.left - self.box.left) * self.scale
        y = BAND + (self.box.top - box.top) * self.scale
        return x, y, box.width() * self.scale, box.height() * self.scale


def font(pixels, bold=False):
    result = pya.QFont(FONT)
    result.setPixelSize(int(pixels))
    result.setBold(bold)
    return result


def color(text):
    return pya.QColor(text)


def pen(text, width):
    result = pya.QPen(color(text))
    result.setWidthF(width)
    return result


def draw_band(painter, width, title, legend, mapping):
    painter.fillRect(0, 0, width, BAND, color(BAND_COLOR))
    painter.setPen(color("#e8e8e8"))
    painter.setFont(font(20, True))
    painter.drawText(pya.QRect(14, 0, width, BAND), LEFT, title)

    # Scale bar
    painter.setFont(font(16))
    step = 0.1
    for candidate in (0.2, 0.5, 1, 2, 5, 10, 20, 50, 100):
        if candidate * mapping.scale <= 160:
            step = candidate
    bar = step * mapping.scale
    x = width - 14 - bar
    painter.fillRect(pya.QRectF(x, BAND / 2 + 6, bar, 4), color("#e8e8e8"))
    painter.drawText(pya.QRectF(x - 20, 2, bar + 40, BAND / 2 + 2), CENTER, "%g um" % step)
    x -= 36

    # Legend, right to left
    for label, fill, frame in reversed(legend):
        text_width = painter.fontMetrics().horizontalAdvance(label)
        x -= text_width
        painter.setPen(color("#d0d0d0"))
        painter.drawText(pya.QRectF(x, 0, text_width, BAND), LEFT, label)
        x -= 26
        painter.fillRect(pya.QRectF(x, BAND / 2 - 9, 20, 18), color(fill))
        painter.setPen(pen(frame, 2))
        painter.drawRect(pya.QRectF(x, BAND / 2 - 9, 20, 18))
        x -= 18


def draw_macros(painter, picture, mapping):
    for name, box in picture.macros:
        x, y, width, height = mapping.rect(box)
        painter.save()
        painter.translate(x + width / 2, y + height / 2)
        if height > width:
            painter.rotate(-90)
            width, height = height, width
        size = 22
        painter.setFont(font(size, True))
        while size > 8 and painter.fontMetrics().horizontalAdvance(name) + 16 > width:
            size -= 1
            painter.setFont(font(size, True))
        metrics = painter.fontMetrics()
        plate_width = metrics.horizontalAdvance(name) + 12
        plate_height = metrics.height() + 6
        painter.fillRect(pya.QRectF(-plate_width / 2, -plate_height / 2, plate_width, plate_height), color(BACKGROUND))
        painter.setPen(color("#cfe0ff"))
        painter.drawText(pya.QRectF(-width / 2, -height / 2, width, height), CENTER, name)
        painter.restore()


def draw_marks(painter, marks, mapping):
    for box in marks:
        x, y, width, height = mapping.rect(box)
        grown = pya.QRectF(x - 3, y - 3, width + 6, height + 6)
        painter.setPen(pen("#000000", 6))
        painter.drawRect(grown)
        painter.setPen(pen(HIGHLIGHT, 3))
        painter.drawRect(grown)


def draw_cell_names(painter, picture, box, mapping):
    painter.setFont(font(13))
    metrics = painter.fontMetrics()
    outline = picture.layer(*BOUNDARY)
    for instance in picture.top.each_overlapping_inst(box):
        name = instance.cell.name
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in PHYSICAL_CELLS):
            continue
        x, y, width, height = mapping.rect(instance.dbbox_per_layer(outline))
        label = name.split("_ASAP7")[0]
        if metrics.horizontalAdvance(label) + 4 > width:
            continue
        painter.setPen(color("#000000"))
        painter.drawText(pya.QRectF(x + 1, y + 1, width, height), CENTER, label)
        painter.setPen(color("#f4f4f4"))
        painter.drawText(pya.QRectF(x, y, width, height), CENTER, label)


def legend_of(picture):
    entries = []
    for layer in picture.layers():
        if layer["legend"]:
            fill = layer["fill"] if layer["dither"] == SOLID else BAND_COLOR
            entries.append((layer["legend"], fill, layer["frame"]))
    if picture.window is not None:
        entries.append(("supply (outline)", BAND_COLOR, "#9aa0ad"))
    if picture.marks:
        entries.append(("highlight", BAND_COLOR, HIGHLIGHT))
    return entries


def panel(picture, box, width, height, title):
    mapping = Mapping(box, width)
    layout_image = picture.render(box, width, height - BAND)
    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(color(BACKGROUND))
    painter = pya.QPainter(image)

    # An open painter crashes KLayout on exit, so it is closed on every path
    try:
        painter.setRenderHint(pya.QPainter.Antialiasing, True)
        painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        painter.drawImage(0, BAND, layout_image)
        painter.setClipRect(pya.QRect(0, BAND, width, height - BAND))
        if picture.window is not None:
            draw_cell_names(painter, picture, box, mapping)
        draw_macros(painter, picture, mapping)
        draw_marks(painter, picture.marks, mapping)
        painter.setClipping(False)
        draw_band(painter, width, title, legend_of(picture), mapping)
    finally:
        painter.end()
    return image


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    # Qt fonts crash KLayout without its main window, which -zz leaves out
    if pya.Application.instance().main_window() is None:
        fail("run with klayout -z, not -zz, because the text needs Qt fonts")

    gds = argument("gds")
    out = argument("out")
    if not gds or not out:
        fail("give -rd gds=... and -rd out=...")
    width = int(argument("width", "2400"))
    height = int(argument("height", "1500"))
    blocks = read_blocks(argument("lef", "").split())
    highlights = read_highlights(argument("highlight"))

    window = None
    if argument("window"):
        corners = [float(word) for word in argument("window").replace(",", " ").split()]
        if len(corners) != 4:
            fail("window needs x1 y1 x2 y2 in um")
        window = fitted(pya.DBox(*corners), width, height - BAND)

    inputs = [(gds, argument("def"), argument("title", gds))]
    if argument("second_gds"):
        second = argument("second_gds")
        inputs.append((second, argument("second_def"), argument("second_title", second)))

    images = []
    found = set()
    for path, def_path, title in inputs:
        picture = Picture(path, def_path, blocks, highlights, window)
        if window is None:
            margin = 0.01 * max(picture.die.width(), picture.die.height())
            box = fitted(picture.die.enlarged(margin, margin), width, height - BAND)
        else:
            box = window
        images.append(panel(picture, box, width, height, title))
        found |= picture.found
        picture.close()

    # A cell that an ECO removes or adds needs to be found on one side only
    for pattern in highlights[0]:
        if pattern not in found:
            fail("no instance matches " + pattern)

    # Panels side by side
    gap = 12
    result = pya.QImage(len(images) * width + (len(images) - 1) * gap, height, pya.QImage.Format_RGB32)
    result.fill(color("#3a3f4a"))
    painter = pya.QPainter(result)
    try:
        for index, image in enumerate(images):
            painter.drawImage(index * (width + gap), 0, image)
    finally:
        painter.end()
    if not result.save(out, "PNG"):
        fail("cannot write " + out)


main()
