#------------------------------------------------------------------------------
# trunk_reroute_nets.py  Nets to draw again for the trunk reroute stage
#------------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/trunk_reroute_nets.py DATABASE OUT
# Reads a routed database and writes OUT, one net on each line:
#   trunk NAME     a clock-trunk net to draw again first, alone
#   blocker NAME   a net to draw again after the trunk nets
# A trunk net is listed when it has wire below M5 beyond pin access, by the
# measure of scripts/clock_layers.py. Round each such piece (and each via
# below M5 beyond pin access), widened by HALO_UM, every other net with a
# shape on M5 or M6 is listed too: a trunk net as trunk, any other net as a
# blocker, except a net with a port, which keeps its wire.
# flow/trunk_route.tcl reads the list.
import importlib.util
import os
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
spec = importlib.util.spec_from_file_location("clock_layers", os.path.join(ROOT, "scripts", "clock_layers.py"))
clock_layers = importlib.util.module_from_spec(spec)
spec.loader.exec_module(clock_layers)

HALO_UM = 0.6
LEVELS  = (5, 6)
BUCKET_UM = 2.0

if len(sys.argv) != 3:
    sys.exit("usage: trunk_reroute_nets.py DATABASE OUT")
database_path, out_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
if block is None:
    sys.exit(f"trunk_reroute_nets.py: no block in {database_path}")
dbu = block.getDbUnitsPerMicron()
halo = int(HALO_UM * dbu)
bucket = int(BUCKET_UM * dbu)

_, clock = clock_layers.clock_nets(block, clock_layers.CLOCKS)
trunk_names = {name for name, (net, trunk) in clock.items() if trunk}
if not trunk_names:
    sys.exit("trunk_reroute_nets.py: no clock-trunk nets found")


def wire_boxes(net):
    """Boxes of the net's wire segments and via landings, by routing level"""
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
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
                half = layer.getWidth() // 2
                boxes.append((layer.getRoutingLevel(),
                              (min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                               max(previous[0], point[0]) + half, max(previous[1], point[1]) + half)))
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if previous is not None:
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer is not None and box_layer.getType() == "ROUTING":
                        boxes.append((box_layer.getRoutingLevel(),
                                      (previous[0] + box.xMin(), previous[1] + box.yMin(),
                                       previous[0] + box.xMax(), previous[1] + box.yMax())))
            layer = decoder.getLayer()
    return boxes


# Shapes on M4 to M6 of every routed net
index = {}
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    for level, box in wire_boxes(net):
        if level not in LEVELS:
            continue
        for bx in range(box[0] // bucket, box[2] // bucket + 1):
            for by in range(box[1] // bucket, box[3] // bucket + 1):
                index.setdefault((bx, by), []).append((box, name))


def nets_in(window):
    found = set()
    for bx in range(window[0] // bucket, window[2] // bucket + 1):
        for by in range(window[1] // bucket, window[3] // bucket + 1):
            for box, name in index.get((bx, by), ()):
                if box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]:
                    found.add(name)
    return found


# Trunk wire below M5 beyond pin access, as clock_layers.py measures it
windows = []
listed_trunk = set()
low_um = 0.0
for name in sorted(trunk_names):
    net = clock[name][0]
    wire = net.getWire()
    if wire is None:
        continue
    segments, vias, _ = clock_layers.wire_items(wire)
    pins = clock_layers.pin_boxes(net, clock_layers.ACCESS_UM * dbu)
    for layer, level, start, end in segments:
        if level >= clock_layers.TRUNK_LEVEL:
            continue
        for first, last, inside in clock_layers.segment_pieces(start, end, pins):
            if inside or first == last:
                continue
            low_um += (abs(last[0] - first[0]) + abs(last[1] - first[1])) / dbu
            listed_trunk.add(name)
            windows.append((int(min(first[0], last[0])) - halo, int(min(first[1], last[1])) - halo,
                            int(max(first[0], last[0])) + halo, int(max(first[1], last[1])) + halo))
    for bottom, top, point, cut in vias:
        if bottom < clock_layers.TRUNK_LEVEL and point is not None and not clock_layers.inside_any(point, pins):
            listed_trunk.add(name)
            windows.append((int(point[0]) - halo, int(point[1]) - halo, int(point[0]) + halo, int(point[1]) + halo))

# A net with a port stays as it is: the stage takes the blockers out of the
# first pass by disconnecting their pins, and the router does not read a
# port without a net
blocker_names = set()
port_nets = set()
for window in windows:
    for name in nets_in(window):
        if name in trunk_names:
            listed_trunk.add(name)
        elif block.findNet(name).getBTerms():
            port_nets.add(name)
        else:
            blocker_names.add(name)

with open(out_path, "w") as handle:
    handle.write(f"# Generated by scripts/trunk_reroute_nets.py from {os.path.basename(database_path)}\n")
    handle.write(f"# {low_um:.2f} um of trunk wire below M5 beyond pin access; {len(windows)} windows, "
                 f"halo {HALO_UM} um; {len(listed_trunk)} trunk nets, {len(blocker_names)} blockers; "
                 f"{len(port_nets)} port nets in the windows kept\n")
    for name in sorted(listed_trunk):
        handle.write(f"trunk {name}\n")
    for name in sorted(blocker_names):
        handle.write(f"blocker {name}\n")
print(f"trunk_reroute_nets.py: {low_um:.2f} um below M5 beyond pin access, {len(windows)} windows, "
      f"{len(listed_trunk)} trunk nets and {len(blocker_names)} blockers listed in {out_path}")
