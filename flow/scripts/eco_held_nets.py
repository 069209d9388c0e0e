#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_held_nets.py
# DEF for the ECO's scratch route: every routed net that the ECO did not
# change becomes a special net, with its wires as special wires
# ----------------------------------------------------------------------------
"""Usage: eco_held_nets.py hold IN.def CHANGED.txt CELLS.txt WIDTHS.txt GUIDES.txt
                            OUT.def OUT_GUIDES.txt ROUTE.txt
       eco_held_nets.py take ROUTED.def ROUTE.txt OUT.txt
       eco_held_nets.py prune IN.def NETS.txt PINS.txt VIAS.txt OUT.txt

The detailed router routes every regular net that has a guide and drops the
wire of every regular net without one, but takes special wires as they are.
So the ECO routes its changed nets in a scratch design in which each other
routed net is special: its pins stay connected and its wires become
obstacles of the same shapes.

CHANGED.txt names the changed nets, one a line, as the DEF writes them, and
CELLS.txt the new and resized cells, "NAME XMIN YMIN XMAX YMAX" a line.
A net with an M1 or M2 wire, or a via from either, over one of those cells
is routed again too (released): held, it would cover the new pins, which
then have no way out (run 21: 102 shorts on M2 that no iteration cleared).
WIDTHS.txt gives each routing layer's default width, "LAYER WIDTH" a line.
OUT_GUIDES.txt keeps the guides of GUIDES.txt (write_guides) for the nets to
route, and ROUTE.txt names those nets: the changed and the released ones.

A regular wire ends half its width past each point unless the point states
its own extension; here every point states it. A patch (RECT) becomes a
wire segment along its longer side, one unit wider where its centre would
fall between units. A net that has no wires stays a regular net. Any other
statement stops the script.

CELLS.txt and GUIDES.txt may be "-": no cell releases a net, and the
scratch route makes its own guides.

"prune" takes off the wiring that a removed pin leaves dangling on each net
of NETS.txt. PINS.txt gives the remaining pins, "NET LAYER,... XMIN YMIN
XMAX YMAX" a line, and VIAS.txt each via's layers, "VIA BOTTOM TOP" a line.
Segments are split where another wire or via joins them; then every
segment or via with an end that meets nothing and lies on no pin goes,
until none is left, and a patch goes with the last wire under it. A
dangling piece with a wire or via on a layer of ECO_HELD_LAYERS (names
split by spaces) stays, so that those layers keep their wiring, less its M1
wiring and vias down to M1 where no pin is left: a via's M1 enclosure alone
is below M1's minimum area. The remaining pins must still form one piece. The result has the format of
"take".

"take" lists the wiring of the nets of ROUTE.txt in the routed scratch DEF
for eco.tcl, a statement a line:
    net NAME RULE|-
    seg LAYER TAPER X1 Y1 EXT1|- X2 Y2 EXT2|-
    via LAYER TAPER X Y VIA
    rect LAYER TAPER X Y DX1 DY1 DX2 DY2
    end
"""

import os
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"eco_held_nets: {message}")


def read_rules(lines):
    """Widths of each non-default rule, by layer."""
    rules = {}
    rule = None
    for line in lines:
        m = re.match(r"\s*-\s+(\S+)\s*$", line)
        if m:
            rule = rules.setdefault(m.group(1), {})
            continue
        m = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
        if m and rule is not None:
            rule[m.group(1)] = int(m.group(2))
    return rules


def segment(layer, width, x1, y1, e1, x2, y2, e2):
    return f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )"


def patch(layer, x, y, box):
    """A RECT patch as a wire segment of the same extent."""
    left, bottom, right, top = x + box[0], y + box[1], x + box[2], y + box[3]
    if right - left >= top - bottom:
        if (bottom + top) % 2:
            top += 1
        centre = (bottom + top) // 2
        return segment(layer, top - bottom, left, centre, 0, right, centre, 0)
    if (left + right) % 2:
        right += 1
    centre = (left + right) // 2
    return segment(layer, right - left, centre, bottom, 0, centre, top, 0)


def convert(name, statements, widths, rule):
    """Special wiring for the regular wiring statements of one net."""
    out = []
    for text in statements:
        m = re.match(r"(\S+)(\s+TAPER)?\s+(.*)$", text)
        if not m:
            fail(f"net {name}: cannot read '{text}'")
        layer, taper, rest = m.group(1), m.group(2), m.group(3)
        if layer not in widths:
            fail(f"net {name}: no width for layer {layer}")
        width = widths[layer] if taper or rule is None else rule.get(layer, widths[layer])
        half = width // 2
        points = []
        position = 0
        while position < len(rest):
            chunk = rest[position:].lstrip()
            if not chunk:
                break
            skip = len(rest) - position - len(chunk)
            m = POINT.match(chunk)
            if m:
                x = points[-1][0] if m.group(1) == "*" else int(m.group(1))
                y = points[-1][1] if m.group(2) == "*" else int(m.group(2))
                ext = half if m.group(3) is None else int(m.group(3))
                points.append((x, y, ext))
                position += skip + m.end()
                continue
            m = RECT.match(chunk)
            if m:
                if len(points) != 1:
                    fail(f"net {name}: RECT after {len(points)} points in '{text}'")
                box = [int(v) for v in m.groups()]
                out.append(patch(layer, points[0][0], points[0][1], box))
                position += skip + m.end()
                points = []
                break
            m = re.match(r"([A-Za-z]\w*)", chunk)
            if m:
                if len(points) != 1 or chunk[m.end():].strip():
                    fail(f"net {name}: via not alone after one point in '{text}'")
                out.append(f"{layer} 0 ( {points[0][0]} {points[0][1]} ) {m.group(1)}")
                points = []
                break
            fail(f"net {name}: cannot read '{chunk}' in '{text}'")
        if len(points) == 2:
            (x1, y1, e1), (x2, y2, e2) = points
            out.append(segment(layer, width, x1, y1, e1, x2, y2, e2))
        elif points:
            fail(f"net {name}: {len(points)} points in '{text}'")
    return out


def split_entries(lines):
    """Net entries of a NETS section, each as its list of lines."""
    entries, current = [], []
    for line in lines:
        if re.match(r"\s*-\s", line) and not current:
            current = [line]
        elif current:
            current.append(line)
        else:
            fail(f"text outside a net: '{line.strip()}'")
        if current and line.rstrip().endswith(";"):
            entries.append(current)
            current = []
    if current:
        fail("last net has no end")
    return entries


def read_changed(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def section(lines, keyword):
    start = next((i for i, l in enumerate(lines) if l.startswith(keyword + " ")), None)
    end = next((i for i, l in enumerate(lines) if l.startswith("END " + keyword)), None)
    if start is None or end is None:
        fail(f"no {keyword} section")
    return start, end


def guides(source, changed, target):
    """The guides of the changed nets."""
    kept = 0
    keep = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            text = line.strip()
            if text and text not in "()" and len(text.split()) == 1:
                keep = text in changed
                kept += keep
            if keep:
                out.write(line)
    return kept


BIN = 2000
LOW_LAYERS = ("M1", "M2")
LOW_VIAS = re.compile(r"VIA(12|23)")
VIA_REACH = 50


def read_cells(path):
    """Boxes of the new and resized cells, in bins of BIN units."""
    bins = {}
    if path == "-":
        return bins
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            box = tuple(int(v) for v in fields[1:5])
            for bx in range(box[0] // BIN, box[2] // BIN + 1):
                for by in range(box[1] // BIN, box[3] // BIN + 1):
                    bins.setdefault((bx, by), []).append(box)
    return bins


def low_boxes(special):
    """M1 and M2 boxes of a net's special wiring, and of its vias from them."""
    for text in special:
        fields = text.replace("(", " ").replace(")", " ").split()
        if len(fields) == 5:
            if LOW_VIAS.match(fields[4]):
                x, y = int(fields[2]), int(fields[3])
                yield (x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH)
            continue
        if fields[0] not in LOW_LAYERS:
            continue
        half = int(fields[1]) // 2
        x1, y1, e1, x2, y2, e2 = (int(v) for v in fields[2:8])
        ext = max(e1, e2)
        if y1 == y2:
            yield (min(x1, x2) - ext, y1 - half, max(x1, x2) + ext, y1 + half)
        else:
            yield (x1 - half, min(y1, y2) - ext, x1 + half, max(y1, y2) + ext)


def over_cells(special, bins):
    for box in low_boxes(special):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                for cell in bins.get((bx, by), ()):
                    if box[0] < cell[2] and cell[0] < box[2] and box[1] < cell[3] and cell[1] < box[3]:
                        return True
    return False


def hold(source, changed_file, cells_file, widths_file, guides_in, target, guides_out,
         route_file):
    changed = read_changed(changed_file)
    bins = read_cells(cells_file)
    widths = {}
    with open(widths_file) as handle:
        for line in handle:
            layer, width = line.split()
            widths[layer] = int(width)
    with open(source) as handle:
        lines = handle.read().split("\n")

    rule_start, rule_end = section(lines, "NONDEFAULTRULES") if any(
        l.startswith("NONDEFAULTRULES ") for l in lines) else (0, 0)
    rules = read_rules(lines[rule_start + 1:rule_end]) if rule_end else {}
    special_start, special_end = section(lines, "SPECIALNETS")
    nets_start, nets_end = section(lines, "NETS")

    kept, held = [], []
    found = set()
    released = []
    for entry in split_entries(lines[nets_start + 1:nets_end]):
        name = entry[0].split()[1]
        text = " ".join(l.strip() for l in entry)
        head, routed, wiring = text.partition("+ ROUTED")
        if name in changed:
            found.add(name)
            if routed:
                fail(f"changed net {name} still has wires")
            kept.append(entry)
            continue
        if not routed:
            kept.append(entry)
            continue
        wiring = wiring.rstrip().rstrip(";")
        statements = [s.strip() for s in wiring.split(" NEW ")]
        m = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule = None
        if m:
            if m.group(1) not in rules:
                fail(f"net {name}: no rule {m.group(1)}")
            rule = rules[m.group(1)]
            head = head.replace(m.group(0), " ")
        special = convert(name, statements, widths, rule)
        if over_cells(special, bins):
            released.append(name)
            kept.append([f"    {head.strip()} ;"])
            continue
        body = "\n      NEW ".join(special)
        held.append(f"    {head.strip()}\n      + ROUTED {body} ;")
    missing = changed - found
    if missing:
        fail(f"{len(missing)} changed nets not in the DEF, such as {sorted(missing)[0]}")

    specials = split_entries(lines[special_start + 1:special_end])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;")
    for entry in specials:
        out.extend(entry)
    out.extend(held)
    out.append("END SPECIALNETS")
    out.extend(lines[special_end + 1:nets_start])
    out.append(f"NETS {len(kept)} ;")
    for entry in kept:
        out.extend(entry)
    out.extend(lines[nets_end:])
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    route = changed | set(released)
    guided = guides(guides_in, route, guides_out) if guides_in != "-" else 0
    with open(route_file, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(route)))
    print(f"eco_held_nets: {len(held)} nets held as special wiring, {len(kept)} regular nets,"
          f" {len(found)} changed and {len(released)} released to route ({guided} with guides)")


def wiring_of(lines, changed, source):
    """Wiring statements of the named nets, as "take" writes them."""
    nets_start, nets_end = section(lines, "NETS")
    out = {}
    for entry in split_entries(lines[nets_start + 1:nets_end]):
        name = entry[0].split()[1]
        if name not in changed:
            continue
        text = " ".join(l.strip() for l in entry)
        head, routed_word, wiring = text.partition("+ ROUTED")
        m = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        statements = []
        wiring = wiring.rstrip().rstrip(";")
        for statement in (s.strip() for s in wiring.split(" NEW ") if routed_word):
            m2 = re.match(r"(\S+)(\s+TAPER)?\s+(.*)$", statement)
            if not m2:
                fail(f"net {name}: cannot read '{statement}'")
            layer, taper, rest = m2.group(1), 1 if m2.group(2) else 0, m2.group(3)
            points = POINT.findall(rest)
            tail = POINT.sub("", rest).strip()
            if len(points) == 2 and not tail:
                (x1, y1, e1), (x2, y2, e2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                statements.append(("seg", layer, taper, int(x1), int(y1), e1 or "-",
                                   int(x2), int(y2), e2 or "-"))
            elif len(points) == 1 and RECT.fullmatch(tail):
                x, y, e = points[0]
                if e:
                    fail(f"net {name}: extension on a patch in '{statement}'")
                box = tuple(int(v) for v in RECT.fullmatch(tail).groups())
                statements.append(("rect", layer, taper, int(x), int(y)) + box)
            elif len(points) == 1 and re.fullmatch(r"[A-Za-z]\w*", tail):
                x, y, e = points[0]
                if e:
                    fail(f"net {name}: extension on a via in '{statement}'")
                statements.append(("via", layer, taper, int(x), int(y), tail))
            else:
                fail(f"net {name}: cannot read '{statement}'")
        out[name] = (m.group(1) if m else "-", statements)
    missing = changed - set(out)
    if missing:
        fail(f"{len(missing)} nets not in {source}, such as {sorted(missing)[0]}")
    return out


def write_wiring(wiring, target):
    with open(target, "w") as handle:
        for name in sorted(wiring):
            rule, statements = wiring[name]
            handle.write(f"net {name} {rule}\n")
            for statement in statements:
                handle.write(" ".join(str(v) for v in statement) + "\n")
            handle.write("end\n")


def take(routed, changed_file, target):
    """The wiring of the changed nets, a statement a line."""
    changed = read_changed(changed_file)
    with open(routed) as handle:
        lines = handle.read().split("\n")
    wiring = wiring_of(lines, changed, routed)
    write_wiring(wiring, target)
    print(f"eco_held_nets: wiring of {len(wiring)} routed nets taken")


def split_segments(statements):
    """Segments cut at every point where another wire, via or patch meets them."""
    points = {}
    for st in statements:
        if st[0] == "seg":
            points.setdefault(st[1], set()).update({(st[3], st[4]), (st[6], st[7])})
        elif st[0] == "via":
            for layer in VIA_LAYERS[st[5]]:
                points.setdefault(layer, set()).add((st[3], st[4]))
        else:
            points.setdefault(st[1], set()).add((st[3], st[4]))
    out = []
    for st in statements:
        if st[0] != "seg":
            out.append(st)
            continue
        kind, layer, taper, x1, y1, e1, x2, y2, e2 = st
        if x1 == x2:
            low, high = sorted((y1, y2))
            cuts = sorted(y for x, y in points.get(layer, ()) if x == x1 and low < y < high)
            stops = [(x1, y) for y in cuts]
        elif y1 == y2:
            low, high = sorted((x1, x2))
            cuts = sorted(x for x, y in points.get(layer, ()) if y == y1 and low < x < high)
            stops = [(x, y1) for x in cuts]
        else:
            fail(f"segment not on an axis: {st}")
        if not stops:
            out.append(st)
            continue
        if (x1, y1) > (x2, y2):
            x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
        chain = [(x1, y1, e1)] + [(x, y, "-") for x, y in stops] + [(x2, y2, e2)]
        for (ax, ay, ae), (bx, by, be) in zip(chain, chain[1:]):
            out.append(("seg", layer, taper, ax, ay, ae, bx, by, be))
    return out


def ends(st):
    if st[0] == "seg":
        return [(st[1], st[3], st[4]), (st[1], st[6], st[7])]
    if st[0] == "via":
        return [(layer, st[3], st[4]) for layer in VIA_LAYERS[st[5]]]
    return [(st[1], st[3], st[4])]


def lands_off_pin(st, pins):
    """M1 wiring, or a via down to M1, at a point where no pin is left."""
    return any(end[0] == "M1" and not on_pin(end, pins) for end in ends(st))


def on_pin(end, pins):
    layer, x, y = end
    return any(layer in l and a <= x <= c and b <= y <= d for l, a, b, c, d in pins)


def prune_net(name, statements, pins):
    statements = split_segments(statements)
    alive = set(range(len(statements)))
    while True:
        count = {}
        for index in alive:
            if statements[index][0] == "rect":
                continue
            for end in ends(statements[index]):
                count[end] = count.get(end, 0) + 1
        dead = set()
        for index in alive:
            st = statements[index]
            if st[0] == "rect":
                if count.get(ends(st)[0], 0) == 0:
                    dead.add(index)
                continue
            for end in ends(st):
                if count[end] == 1 and not on_pin(end, pins):
                    dead.add(index)
        if not dead:
            break
        alive -= dead

    # A dangling piece that reaches the held upper layers stays whole
    gone = sorted(set(range(len(statements))) - alive)
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for index in gone:
        for end in ends(statements[index]):
            parent[find(("end",) + end)] = find(("piece", index))
    pieces = {}
    for index in gone:
        pieces.setdefault(find(("piece", index)), []).append(index)
    for members in pieces.values():
        if any(end[0] in HELD_LAYERS for i in members for end in ends(statements[i])):
            alive.update(i for i in members if not lands_off_pin(statements[i], pins))

    # The pins left must still be joined by the wiring
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    # A pin joins the wires that reach it.
    kept = [statements[i] for i in sorted(alive)]
    for st in kept:
        first = ends(st)[0]
        for end in ends(st)[1:]:
            parent[find(end)] = find(first)
    groups = set()
    for pin in pins:
        touching = [end for st in kept for end in ends(st) if on_pin(end, [pin])]
        if not touching:
            fail(f"net {name}: pin {pin} has no wire after pruning")
        for end in touching[1:]:
            parent[find(end)] = find(touching[0])
    for pin in pins:
        touching = [end for st in kept for end in ends(st) if on_pin(end, [pin])]
        groups.add(find(touching[0]))
    if len(groups) > 1:
        fail(f"net {name}: wiring falls into {len(groups)} pieces after pruning")
    return kept, len(statements) - len(kept)


VIA_LAYERS = {}
HELD_LAYERS = set()


def prune(source, nets_file, pins_file, vias_file, target):
    nets = read_changed(nets_file)
    HELD_LAYERS.update(os.environ.get("ECO_HELD_LAYERS", "").split())
    with open(vias_file) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                VIA_LAYERS[fields[0]] = (fields[1], fields[2])
    pins = {}
    with open(pins_file) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                pins.setdefault(fields[0], []).append(
                    (tuple(fields[1].split(",")),) + tuple(int(v) for v in fields[2:6]))
    with open(source) as handle:
        lines = handle.read().split("\n")
    wiring = wiring_of(lines, nets, source)
    removed = 0
    whole = 0
    for name, (rule, statements) in wiring.items():
        for st in statements:
            if st[0] == "via" and st[5] not in VIA_LAYERS:
                fail(f"net {name}: via {st[5]} has no layers in {vias_file}")
        if name not in pins:
            fail(f"net {name}: no pin in {pins_file}")
        kept, gone = prune_net(name, statements, pins[name])
        wiring[name] = (rule, kept)
        removed += gone
        whole += gone == 0
    write_wiring(wiring, target)
    print(f"eco_held_nets: {removed} pieces of wiring pruned from {len(wiring) - whole} nets,"
          f" {whole} nets keep every wire")


def main():
    if len(sys.argv) == 10 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "take":
        take(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "prune":
        prune(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
