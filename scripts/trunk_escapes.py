#------------------------------------------------------------------------------
# trunk_escapes.py  Causes of clock-trunk wire below M5
#------------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/trunk_escapes.py DATABASE OUT_PREFIX
# Writes OUT_PREFIX.txt, one row for each piece of trunk wire below M5 beyond
# pin access with the pin that it serves and what stands in its way, and
# OUT_PREFIX_closeup1.png and _closeup2.png around the longest escape under
# an M5 strap and the longest jumper under M6 trunk wires.
import importlib.util
import math
import os
import re
import struct
import sys
import zlib

import numpy as np
import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
spec = importlib.util.spec_from_file_location("clock_layers", os.path.join(ROOT, "scripts", "clock_layers.py"))
clock_layers = importlib.util.module_from_spec(spec)
spec.loader.exec_module(clock_layers)

BUCKET_UM   = 2.0
NEAR_PIN_UM = 1.5
MACRO_UM    = 2.0
LEVELS      = (1, 2, 3, 4, 5, 6, 7)

database_path, prefix = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
bucket = int(BUCKET_UM * dbu)
routing = {layer.getName(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}
by_level = {layer.getRoutingLevel(): layer for layer in routing.values()}

_, clock = clock_layers.clock_nets(block, clock_layers.CLOCKS)
trunk_names = {name for name, (net, trunk) in clock.items() if trunk}
leaf_names = {name for name, (net, trunk) in clock.items() if not trunk}
ndr = block.findNonDefaultRule("clock_trunk")


def rule_of(layer, net):
    rule = net.getNonDefaultRule() if net is not None else None
    if rule is not None:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth(), layer_rule.getSpacing()
    return layer.getWidth(), layer.getSpacing()


#------------------------------------------------------------------------------
# Shape index
#------------------------------------------------------------------------------
index = {}


def add(level, box, kind, owner):
    for bx in range(box[0] // bucket, box[2] // bucket + 1):
        for by in range(box[1] // bucket, box[3] // bucket + 1):
            index.setdefault((level, bx, by), []).append((box, kind, owner))


def query(level, box):
    box = tuple(int(value) for value in box)
    found = {}
    for bx in range(box[0] // bucket, box[2] // bucket + 1):
        for by in range(box[1] // bucket, box[3] // bucket + 1):
            for item in index.get((level, bx, by), ()):
                other = item[0]
                if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                    found[id(item)] = item
    return list(found.values())


def via_boxes(via, point):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        boxes.append((layer.getRoutingLevel(), (point[0] + box.xMin(), point[1] + box.yMin(),
                                                point[0] + box.xMax(), point[1] + box.yMax())))
    return boxes


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, previous = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if previous is not None and point != previous:
                half = rule_of(layer, net)[0] // 2
                box = (min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                       max(previous[0], point[0]) + half, max(previous[1], point[1]) + half)
                yield layer.getRoutingLevel(), box
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if previous is not None:
                for level, box in via_boxes(via, previous):
                    yield level, box
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            pass


for net in block.getNets():
    name = net.getName()
    if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() in LEVELS:
                    add(layer.getRoutingLevel(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "strap", name)
        continue
    kind = "trunk" if name in trunk_names else "leaf" if name in leaf_names else "signal"
    for level, box in wire_shapes(net):
        if level in LEVELS:
            add(level, box, kind, name)

macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    bbox = inst.getBBox()
    macros.append((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax(), inst.getName()))
    # The SRAM views obstruct M1 to M4 over the whole macro
    for level in (1, 2, 3, 4):
        add(level, macros[-1][:4], "macro", inst.getName())


#------------------------------------------------------------------------------
# Escapes
#------------------------------------------------------------------------------
def box_distance(box, segment):
    (x1, y1), (x2, y2) = segment
    dx = max(box[0] - max(x1, x2), min(x1, x2) - box[2], 0)
    dy = max(box[1] - max(y1, y2), min(y1, y2) - box[3], 0)
    return math.hypot(dx, dy)


def pins_of(net):
    pins = []
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            pins.append(((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                         f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                         iterm.getInst().getMaster().getName()))
    return pins


def blockers(level, box, net_name):
    kinds = {}
    for other, kind, owner in query(level, box):
        if owner == net_name:
            continue
        kinds.setdefault(kind, set()).add(owner)
    return kinds


KIND_ORDER = ("strap", "macro", "trunk", "leaf", "signal")


def first_kind(kinds):
    for kind in KIND_ORDER:
        if kind in kinds:
            return kind
    return None


# What stands between the pin and a straight stack to M5: the first layer
# from M5 down to M2 whose landing, widened by the trunk rule's spacing, meets
# another net's shape
def stack_blocker(pin_box, net, plain=False):
    x = (pin_box[0] + pin_box[2]) // 2
    y = (pin_box[1] + pin_box[3]) // 2
    for level in (5, 4, 3, 2):
        layer = by_level[level]
        width, spacing = rule_of(layer, None if plain else net)
        reach = width // 2 + spacing
        kinds = blockers(level, (x - reach, y - reach, x + reach, y + reach), net.getName())
        kind = first_kind(kinds)
        if kind is not None:
            return f"M{level} {kind}", sorted(kinds[kind])[0]
    return "clear", ""


# For a run away from the pins: what takes the layer above it in the same
# direction along the run
def run_blocker(level, start, end, net, plain=False):
    upper = by_level.get(level + 2)
    if upper is None:
        return "none above", ""
    width, spacing = rule_of(upper, None if plain else net)
    reach = width // 2 + spacing
    box = (min(start[0], end[0]) - reach, min(start[1], end[1]) - reach,
           max(start[0], end[0]) + reach, max(start[1], end[1]) + reach)
    kinds = blockers(level + 2, box, net.getName())
    kind = first_kind(kinds)
    if kind is None:
        return f"M{level + 2} clear", ""
    return f"M{level + 2} {kind}", sorted(kinds[kind])[0]


def near_macro(point):
    margin = MACRO_UM * dbu
    for x1, y1, x2, y2, name in macros:
        if x1 - margin <= point[0] <= x2 + margin and y1 - margin <= point[1] <= y2 + margin:
            return name
    return ""


rows = []
for name in sorted(trunk_names):
    net = clock[name][0]
    wire = net.getWire()
    if wire is None:
        continue
    segments, vias, patches = clock_layers.wire_items(wire)
    boxes = clock_layers.pin_boxes(net, clock_layers.ACCESS_UM * dbu)
    pins = pins_of(net)
    for layer, level, start, end in segments:
        if level >= clock_layers.TRUNK_LEVEL:
            continue
        for first, last, inside in clock_layers.segment_pieces(start, end, boxes):
            if inside:
                continue
            length = (abs(last[0] - first[0]) + abs(last[1] - first[1])) / dbu
            if length <= 0:
                continue
            distance, pin_box, pin_name, master = min(
                (box_distance(box, (first, last)), box, pin_name, master) for box, pin_name, master in pins)
            distance /= dbu
            above = run_blocker(level, first, last, net)
            if above[0].endswith("strap") and level % 2 == 0:
                kind = "under strap"
                cause, owner = above
                plain = run_blocker(level, first, last, net, True)[0]
            elif distance <= NEAR_PIN_UM:
                kind = "escape"
                cause, owner = stack_blocker(pin_box, net)
                plain = stack_blocker(pin_box, net, True)[0]
            else:
                kind = "jumper"
                cause, owner = above
                plain = run_blocker(level, first, last, net, True)[0]
            macro = near_macro(first) or near_macro(last)
            rows.append(dict(net=name, layer=layer, length=length, plain=plain, pin=pin_name, master=master,
                             distance=distance, kind=kind, cause=cause, owner=owner, macro=macro,
                             x=first[0] / dbu, y=first[1] / dbu, x2=last[0] / dbu, y2=last[1] / dbu,
                             pin_box=pin_box))

#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------
lines = [f"Trunk wire below M5 beyond pin access in {database_path}",
         f"{len(rows)} pieces, {sum(row['length'] for row in rows):.2f} um, on "
         f"{len({row['net'] for row in rows})} nets", ""]

lines.append("By class (under strap: horizontal piece under an M6 strap, at the trunk rule's spacing; "
             "escape: piece within 1.5 um of a pin of the net, blocker over the pin's stack; "
             "jumper: farther, blocker on the same-direction layer above)")
classes = {}
for row in rows:
    key = (row["kind"], row["cause"], "near macro" if row["macro"] else "")
    entry = classes.setdefault(key, [0, 0.0, {}])
    entry[0] += 1
    entry[1] += row["length"]
    entry[2][row["layer"]] = entry[2].get(row["layer"], 0.0) + row["length"]
table = [("class", "blocker", "macro", "pieces", "um", "by layer")]
for key, (count, length, layers) in sorted(classes.items(), key=lambda item: -item[1][1]):
    table.append((key[0], key[1], key[2], str(count), f"{length:.2f}",
                  ", ".join(f"{layer} {value:.2f}" for layer, value in sorted(layers.items()))))
lines += clock_layers.columns(table, {3, 4})

lines += ["", "Blocker at the trunk rule's spacing and at the layer's own spacing (width of the default rule)"]
plains = {}
for row in rows:
    key = (row["kind"], row["cause"], row["plain"])
    entry = plains.setdefault(key, [0, 0.0])
    entry[0] += 1
    entry[1] += row["length"]
table = [("class", "trunk rule", "default rule", "pieces", "um")]
for key, (count, length) in sorted(plains.items(), key=lambda item: -item[1][1]):
    table.append((key[0], key[1], key[2], str(count), f"{length:.2f}"))
lines += clock_layers.columns(table, {3, 4})

lines += ["", "By unit of the net"]
units = {}
for row in rows:
    match = re.search(r"u_[a-z_]+", row["net"])
    unit = match.group(0) if match else "top"
    entry = units.setdefault(unit, [0, 0.0, set()])
    entry[0] += 1
    entry[1] += row["length"]
    entry[2].add(row["net"])
table = [("unit", "pieces", "um", "nets")]
for unit, (count, length, nets) in sorted(units.items(), key=lambda item: -item[1][1]):
    table.append((unit, str(count), f"{length:.2f}", str(len(nets))))
lines += clock_layers.columns(table, {1, 2, 3})

lines += ["", "By pin master"]
masters = {}
for row in rows:
    entry = masters.setdefault(row["master"], [0, 0.0])
    entry[0] += 1
    entry[1] += row["length"]
table = [("master", "pieces", "um")]
for master, (count, length) in sorted(masters.items(), key=lambda item: -item[1][1]):
    table.append((master, str(count), f"{length:.2f}"))
lines += clock_layers.columns(table, {1, 2})

lines += ["", "Pieces"]
table = [("net", "layer", "um", "from", "to", "pin", "master", "pin um", "class", "blocker", "by", "macro")]
for row in sorted(rows, key=lambda row: -row["length"]):
    table.append((row["net"], row["layer"], f"{row['length']:.3f}", f"({row['x']:.3f}, {row['y']:.3f})",
                  f"({row['x2']:.3f}, {row['y2']:.3f})", row["pin"], row["master"], f"{row['distance']:.2f}",
                  row["kind"], row["cause"], row["owner"], row["macro"]))
lines += clock_layers.columns(table, {2, 7})
with open(prefix + ".txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:40]))

#------------------------------------------------------------------------------
# Close-ups
#------------------------------------------------------------------------------
COLOURS = {1: (120, 120, 120), 2: (214, 39, 40), 3: (255, 127, 14), 4: (148, 103, 189),
           5: (31, 119, 180), 6: (44, 160, 44), 7: (23, 190, 207)}
SCALE = 200
HALF_UM = 2.5


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
              (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            handle.write(struct.pack(">I", len(data)) + tag + data +
                         struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff))


def closeup(row, path):
    centre = ((row["pin_box"][0] + row["pin_box"][2]) // 2, (row["pin_box"][1] + row["pin_box"][3]) // 2)
    half = int(HALF_UM * dbu)
    window = (centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
    size = int(2 * HALF_UM * SCALE)
    image = np.full((size, size, 3), 255, dtype=np.uint8)

    def paint(box, colour, alpha):
        x1 = max(0, int((box[0] - window[0]) / dbu * SCALE))
        x2 = min(size, int(math.ceil((box[2] - window[0]) / dbu * SCALE)))
        y1 = max(0, int((window[3] - box[3]) / dbu * SCALE))
        y2 = min(size, int(math.ceil((window[3] - box[1]) / dbu * SCALE)))
        if x2 > x1 and y2 > y1:
            image[y1:y2, x1:x2] = (image[y1:y2, x1:x2] * (1 - alpha) + np.array(colour) * alpha).astype(np.uint8)

    for level in (4, 5, 6):
        for box, kind, owner in query(level, window):
            if kind == "strap":
                paint(box, COLOURS[level], 0.3)
            elif owner == row["net"]:
                continue
            elif kind == "trunk":
                paint(box, COLOURS[level], 0.7)
            else:
                paint(box, COLOURS[level], 0.12)
    for level in (2, 3, 4, 5, 6):
        for box, kind, owner in query(level, window):
            if owner == row["net"]:
                paint(box, (0, 0, 0) if level < 5 else COLOURS[level], 0.9)
    paint(row["pin_box"], (255, 0, 255), 0.9)
    write_png(path, image)


# The longest escape under a strap and the longest jumper under M6 trunk
# wires, the two commonest classes on run r19's final database
PICKS = (("escape", "M5 strap"), ("jumper", "M6 trunk"))
for number, pick in enumerate(PICKS, 1):
    chosen = [row for row in rows if (row["kind"], row["cause"]) == pick]
    if not chosen:
        continue
    row = max(chosen, key=lambda row: row["length"])
    closeup(row, f"{prefix}_closeup{number}.png")
    print(f"closeup{number}: {row['net']} {row['layer']} {row['length']:.3f} um at pin {row['pin']}, "
          f"{row['kind']} {row['cause']} {row['owner']}")
