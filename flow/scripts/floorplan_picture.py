# ----------------------------------------------------------------------------
# floorplan_picture.py
# Floorplan picture with macros, units and power grid
# ----------------------------------------------------------------------------

# Run as: BUILD_DIR=... PICTURE_DB=final.odb PICTURE=out.png
#         openroad -python -no_init -exit flow/scripts/floorplan_picture.py
# OpenROAD's Python reads the database but has no drawing library, so the
# script hands the shapes to KLayout, which runs this same file to draw them
# with Qt.

import json
import os
import re
import subprocess
import sys
import tempfile

# Units by the top-level prefix of the instance name, first match wins
UNITS = [
    ("ingest",           ("ingest/",),                                   "#f58231"),
    ("bank",             ("bank/",),                                     "#911eb4"),
    ("engine/lane_bank", ("engine/lane_bank/",),                         "#e6194b"),
    ("engine/peak",      ("engine/peak/",),                              "#ffe119"),
    ("engine/update",    ("engine/update/",),                            "#3cb44b"),
    ("engine/refit",     ("engine/refit/",),                             "#4363d8"),
    ("engine/cordic",    ("engine/cordic/",),                            "#42d4f4"),
    ("engine sequencer", ("engine/",),                                   "#808000"),
    ("kalman",           ("kalman/",),                                   "#f032e6"),
    ("meas_fifo",        ("meas_fifo/",),                                "#9a6324"),
    ("regs",             ("regs/",),                                     "#469990"),
    ("crossings",        ("snapshot_crossing/", "records_crossing/",
                          "compute_reset_sync/", "control_reset_sync/"), "#000075"),
    ("others",           ("",),                                          "#a9a9a9"),
]

# Supply layers drawn in translucent black, with their opacity and legend
GRID = [
    ("M5 M6", 80, "M5 and M6 supply mesh"),
    ("M8",    55, "M8 supply straps, horizontal"),
    ("M9",    75, "M9 supply straps and pins, vertical"),
]

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return len(UNITS) - 1


# ----------------------------------------------------------------------------
# Shapes from the database (OpenROAD)
# ----------------------------------------------------------------------------

def collect(build_dir, db_name):
    import odb

    path = os.path.join(build_dir, db_name)
    if not os.path.isfile(path):
        sys.exit("floorplan_picture: no database at " + path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    def box_of(box):
        return [box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale]

    shapes = {
        "title": "%s  %s" % (block.getName(), db_name),
        "die": box_of(block.getDieArea()),
        "core": box_of(block.getCoreArea()),
        "macros": [],
        "cells": [],
        "stripes": [],
        "pins": [],
    }

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            index = re.search(r"(\d+)", inst.getName())
            shapes["macros"].append([index.group(1) if index else "", box_of(inst.getBBox())])
        elif not PHYSICAL.match(master.getName()):
            shapes["cells"].append([unit_of(inst.getName())] + box_of(inst.getBBox()))

    drawn = {layer for layers, _, _ in GRID for layer in layers.split()}
    for net_name in ("VDD", "VSS"):
        for swire in block.findNet(net_name).getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getWireShapeType() != "STRIPE":
                    continue
                layer = box.getTechLayer().getName()
                if layer in drawn:
                    shapes["stripes"].append([layer] + box_of(box))

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes["pins"].append([bterm.getName()] + box_of(box))

    return shapes


# ----------------------------------------------------------------------------
# Picture (KLayout)
# ----------------------------------------------------------------------------

def draw(shapes, picture):
    import pya

    width = 1200
    legend_width = 280
    margin = 24
    title_height = 30
    die_x0, die_y0, die_x1, die_y1 = shapes["die"]
    scale = (width - legend_width - 2 * margin) / (die_x1 - die_x0)
    die_height = (die_y1 - die_y0) * scale
    height = int(title_height + die_height + 2 * margin + 14)

    # Die coordinates in um to image pixels, y upwards
    def to_pixels(box):
        x0, y0, x1, y1 = box
        left = margin + (x0 - die_x0) * scale
        top = title_height + margin + (die_y1 - y1) * scale
        return pya.QRectF(left, top, (x1 - x0) * scale, (y1 - y0) * scale)

    def colour(code, alpha=255):
        result = pya.QColor(code)
        result.setAlpha(alpha)
        return result

    # Alignment goes in as a plain integer, because KLayout crashes on the
    # enum values in drawText.
    centred = int(pya.Qt.AlignCenter)
    right = int(pya.Qt.AlignRight)

    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor("#ffffff"))
    painter = pya.QPainter(image)
    font = pya.QFont("DejaVu Sans", 9)
    painter.setFont(font)

    # Outline and core
    painter.fillRect(to_pixels(shapes["die"]), pya.QBrush(colour("#ffffff")))
    painter.fillRect(to_pixels(shapes["core"]), pya.QBrush(colour("#ececec")))

    # Cells, each in its unit's colour. They are drawn at four times the
    # size and scaled down, so that a cell row of about one pixel neither
    # vanishes nor doubles.
    brushes = [pya.QBrush(colour(code)) for _, _, code in UNITS]
    counts = [0] * len(UNITS)
    areas = [0.0] * len(UNITS)
    fine = pya.QImage(width * 4, height * 4, pya.QImage.Format_ARGB32)
    fine.fill(pya.QColor(0, 0, 0, 0))
    cells = pya.QPainter(fine)
    cells.scale(4.0, 4.0)
    for unit, x0, y0, x1, y1 in shapes["cells"]:
        cells.fillRect(to_pixels((x0, y0, x1, y1)), brushes[unit])
        counts[unit] += 1
        areas[unit] += (x1 - x0) * (y1 - y0)
    cells.end()
    painter.drawImage(pya.QPointF(0, 0), fine.scaled(width, height, pya.Qt.IgnoreAspectRatio,
                                                      pya.Qt.SmoothTransformation))

    # Macros with their index
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    for index, box in shapes["macros"]:
        rectangle = to_pixels(box)
        painter.fillRect(rectangle, pya.QBrush(colour("#c8ced6")))
        painter.setPen(colour("#303030"))
        painter.drawRect(rectangle)
        painter.drawText(rectangle, centred, "SRAM\n%s" % index)

    # Supply stripes, translucent over the cells
    for layers, alpha, _ in GRID:
        brush = pya.QBrush(colour("#000000", alpha))
        for stripe in shapes["stripes"]:
            if stripe[0] not in layers.split():
                continue
            rectangle = to_pixels(stripe[1:])
            if rectangle.width < 1.0:
                rectangle = pya.QRectF(rectangle.x, rectangle.y, 1.0, rectangle.height)
            if rectangle.height < 1.0:
                rectangle = pya.QRectF(rectangle.x, rectangle.y, rectangle.width, 1.0)
            painter.fillRect(rectangle, brush)

    # Die edge and pins, each pin a tick outside the edge
    painter.setPen(colour("#000000"))
    painter.drawRect(to_pixels(shapes["die"]))
    groups = {}
    for name, x0, y0, x1, y1 in shapes["pins"]:
        centre = to_pixels((x0, y0, x1, y1)).center()
        if x0 <= die_x0:
            side, tick = "west", pya.QLineF(centre.x - 5, centre.y, centre.x, centre.y)
        elif x1 >= die_x1:
            side, tick = "east", pya.QLineF(centre.x, centre.y, centre.x + 5, centre.y)
        elif y0 <= die_y0:
            side, tick = "south", pya.QLineF(centre.x, centre.y, centre.x, centre.y + 5)
        else:
            side, tick = "north", pya.QLineF(centre.x, centre.y - 5, centre.x, centre.y)
        painter.drawLine(tick)
        prefix = name.split("_")[0] + "_" if name.startswith(("chan_", "meas_", "reg_")) else ""
        if prefix:
            groups.setdefault((prefix, side), []).append(centre)
    for (prefix, side), centres in groups.items():
        x = sum(point.x for point in centres) / len(centres)
        y = sum(point.y for point in centres) / len(centres)
        if side == "west":
            painter.save()
            painter.translate(x - 8, y)
            painter.rotate(-90)
            painter.drawText(pya.QRectF(-40, -14, 80, 14), centred, prefix)
            painter.restore()
        elif side == "east":
            painter.save()
            painter.translate(x + 8, y)
            painter.rotate(90)
            painter.drawText(pya.QRectF(-40, -14, 80, 14), centred, prefix)
            painter.restore()
        else:
            painter.drawText(pya.QRectF(x - 40, y + 6, 80, 14), centred, prefix)

    # Title
    bold = pya.QFont("DejaVu Sans", 10)
    bold.setBold(True)
    painter.setFont(bold)
    die_text = "die %.3f x %.3f um" % (die_x1 - die_x0, die_y1 - die_y0)
    painter.drawText(pya.QPointF(margin, 22), "%s    %s" % (shapes["title"], die_text))

    # Legend: units, then macros and grid
    painter.setFont(font)
    left = width - legend_width + 6
    top = title_height + margin
    total = sum(areas)
    painter.drawText(pya.QPointF(left, top + 10), "Unit")
    painter.drawText(pya.QRectF(left + 130, top - 1, 60, 14), right, "cells")
    painter.drawText(pya.QRectF(left + 195, top - 1, 50, 14), right, "area")
    top += 18
    for (name, _, code), count, area in zip(UNITS, counts, areas):
        painter.fillRect(pya.QRectF(left, top, 14, 12), pya.QBrush(colour(code)))
        painter.drawText(pya.QPointF(left + 20, top + 10), name)
        painter.drawText(pya.QRectF(left + 130, top - 1, 60, 14), right, "{:,}".format(count))
        painter.drawText(pya.QRectF(left + 195, top - 1, 50, 14), right,
                         "%.1f%%" % (100.0 * area / total))
        top += 17
    painter.drawText(pya.QPointF(left, top + 12), "Area: share of standard-cell area")
    top += 30

    painter.fillRect(pya.QRectF(left, top, 14, 12), pya.QBrush(colour("#c8ced6")))
    painter.setPen(colour("#303030"))
    painter.drawRect(pya.QRectF(left, top, 14, 12))
    painter.drawText(pya.QPointF(left + 20, top + 10), "SRAM macro (fakeram_256x64)")
    top += 17
    for _, alpha, text in GRID:
        painter.fillRect(pya.QRectF(left, top, 14, 12), pya.QBrush(colour("#ececec")))
        painter.fillRect(pya.QRectF(left, top, 14, 12), pya.QBrush(colour("#000000", alpha)))
        painter.drawText(pya.QPointF(left + 20, top + 10), text)
        top += 17
    painter.drawText(pya.QPointF(left, top + 12), "M1 and M2 rails not drawn")
    top += 17
    painter.drawText(pya.QPointF(left, top + 12), "Ticks on the edges are signal pins")

    painter.end()
    if not image.save(picture, "PNG"):
        raise RuntimeError("cannot write " + picture)


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

if "pya" in sys.modules:
    with open(os.environ["PICTURE_SHAPES"]) as handle:
        draw(json.load(handle), os.environ["PICTURE"])
else:
    build_dir = os.environ["BUILD_DIR"]
    picture = os.environ["PICTURE"]
    shapes = collect(build_dir, os.environ.get("PICTURE_DB", "final.odb"))
    with tempfile.TemporaryDirectory() as work:
        shapes_file = os.path.join(work, "shapes.json")
        with open(shapes_file, "w") as handle:
            json.dump(shapes, handle)
        environment = dict(os.environ, PICTURE_SHAPES=shapes_file, QT_QPA_PLATFORM="offscreen")
        # klayout -zz has no font database, so the picture is drawn under -z.
        subprocess.run(["klayout", "-z", "-nc", "-rx", "-r", os.path.abspath(__file__)],
                       env=environment, check=True)
    print("floorplan_picture: wrote %s, %d cells, %d macros, %d stripes"
          % (picture, len(shapes["cells"]), len(shapes["macros"]), len(shapes["stripes"])))
