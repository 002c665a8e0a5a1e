"""Congestion map and cut counts of a global route, from its guides."""
import json
import os
import re
import struct
import zlib

import numpy
from openroad import Design, Tech

env = os.environ
out = env["OUT"]
guide_path = f"{out}/5_1_groute.guide"
picture = env.get("CONGESTION_PNG", f"{out}/reports/5_1_congestion.png")
adjustment = float(env["ROUTING_LAYER_ADJUSTMENT"])

tech = Tech()
for lef in env["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{out}/5_1_groute.def")
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

low, high = env["MIN_ROUTING_LAYER"], env["MAX_ROUTING_LAYER"]
layers = [layer for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
names = [layer.getName() for layer in layers]
layers = layers[names.index(low):names.index(high) + 1]
horizontal = [layer.getName() for layer in layers if layer.getDirection() == "HORIZONTAL"]
vertical = [layer.getName() for layer in layers if layer.getDirection() == "VERTICAL"]
pitch = {layer.getName(): layer.getPitch() for layer in layers}

# guides: net name, then rectangles with their layer
segments = []
gcell = None
with open(guide_path) as handle:
    net = None
    for line in handle:
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            size = min(x1 - x0, y1 - y0)
            gcell = size if gcell is None else min(gcell, size)
            segments.append((net, x0, y0, x1, y1, words[4]))

columns = (die.xMax() - die.xMin() + gcell - 1) // gcell
rows = (die.yMax() - die.yMin() + gcell - 1) // gcell
# a guide segment that spans gcells along its layer takes one track in each
demand = {name: numpy.zeros((rows, columns)) for name in horizontal + vertical}
for net, x0, y0, x1, y1, layer in segments:
    if layer not in demand:
        continue
    along = (x1 - x0) if layer in horizontal else (y1 - y0)
    if along <= gcell:
        continue
    demand[layer][y0 // gcell:y1 // gcell, x0 // gcell:x1 // gcell] += 1

# capacity, less the obstructions of macros, blocks and the keep-out; supply
# straps and pin access are not taken off, so the shading is an estimate and
# the router's own overflow is drawn over it
share = {name: adjustment for name in names}
settings = env.get("LAYER_ADJUSTMENTS", "").split()
for span, value in zip(settings[::2], settings[1::2]):
    first, _, last = span.partition("-")
    for name in names[names.index(first):names.index(last or first) + 1]:
        share[name] = float(value)
capacity = {name: numpy.full((rows, columns), gcell / pitch[name] * (1 - share[name]))
            for name in horizontal + vertical}
blocked = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        if layer is not None and layer.getName() in capacity:
            blocked.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is not None and layer.getName() in capacity:
        blocked.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for layer, x0, y0, x1, y1 in blocked:
    capacity[layer][y0 // gcell:(y1 + gcell - 1) // gcell, x0 // gcell:(x1 + gcell - 1) // gcell] = 0


def ratio(group):
    used = sum(demand[name] for name in group)
    room = sum(capacity[name] for name in group)
    return numpy.where(room > 0, used / numpy.maximum(room, 1e-9), numpy.where(used > 0, 2.0, 0.0))


load = numpy.maximum(ratio(horizontal), ratio(vertical))

# the units that a net joins: the registers, memories, ports and pins that
# its cone reaches through logic both ways, by the first two levels of their
# names, so that a cut's nets can be told apart by what they carry
def is_stop(inst):
    master = inst.getMaster()
    return master.isBlock() or any(mterm.getName() in ("CLK", "GCLK") for mterm in master.getMTerms())


def unit(inst):
    if inst.getMaster().isBlock() and "." not in inst.getName():
        return inst.getName()
    parts = inst.getName().replace("\\", "").split(".")
    name = ".".join(parts[:2]) if len(parts) > 2 else ".".join(parts[:-1]) or parts[0]
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name))


def cone(net, forward, found, seen):
    if net is None or net.getId() in seen or len(seen) > 200:
        return
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if (bterm.getIoType() == "INPUT") != forward:
            found.add("pin " + re.sub(r"\[\d+\]", "", bterm.getName()))
    for iterm in net.getITerms():
        if iterm.isInputSignal() if forward else iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_stop(inst):
                found.add(unit(inst))
            else:
                for other in inst.getITerms():
                    if other.isOutputSignal() if forward else other.isInputSignal():
                        cone(other.getNet(), forward, found, seen)


def carried(net_names):
    pairs = {}
    for name in net_names:
        net = block.findNet(name)
        if net is None or net.getSigType() != "SIGNAL":
            continue
        sources, sinks = set(), set()
        cone(net, False, sources, set())
        cone(net, True, sinks, set())
        key = f"{' '.join(sorted(sources))} > {' '.join(sorted(sinks))}"
        pairs[key] = pairs.get(key, 0) + 1
    return dict(sorted(pairs.items(), key=lambda item: -item[1])[:12])


# cuts at both edges of the middle gap and through its middle
middle = (die.xMin() + die.xMax()) // 2
half_gap = round(float(env.get("MIDDLE_GAP_UM", 0)) / 2 * dbu)
cuts = {}
for side, line in (("west", middle - half_gap), ("middle", middle), ("east", middle + half_gap)):
    column = line // gcell
    crossing = {name: set() for name in horizontal}
    for net, x0, y0, x1, y1, layer in segments:
        if layer in crossing and x0 < line < x1:
            crossing[layer].add(net)
    nets = set().union(*crossing.values())
    tracks = {name: float(capacity[name][:, column].sum() / gcell * gcell) for name in horizontal}
    cuts[side] = {
        "x_um": round(line / dbu, 2),
        "nets": len(nets),
        "crossings_by_layer": {name: len(found) for name, found in crossing.items()},
        "usable_tracks_by_layer": {name: round(value) for name, value in tracks.items()},
        "usable_tracks": round(sum(tracks.values())),
        "load_pct": round(100 * sum(len(found) for found in crossing.values()) / max(sum(tracks.values()), 1), 1),
        "most_nets_by_units": carried(nets),
    }

# the router's own report of gcells over capacity
overflow = []
with open(f"{out}/reports/5_1_congestion.rpt") as handle:
    for line in handle:
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            overflow.append([round(float(value) * dbu) for value in found.groups()])

summary = {
    "gcell_um": gcell / dbu,
    "adjustment": {name: share[name] for name in horizontal + vertical},
    "router_overflow_gcells": len(overflow),
    "estimated_gcells_over_90pct": int((load > 0.9).sum()),
    "cuts": cuts,
}
with open(f"{out}/reports/5_1_cut.json", "w") as handle:
    json.dump(summary, handle, indent=2)
print(json.dumps(summary, indent=2))

# picture: estimated use from blue (empty) through green (half) to yellow
# (90 % and more); the router's overflow in red; macros and blocks outlined
# in white, the keep-out in grey
scale = 2
image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
stops = [(0.0, (20, 20, 90)), (0.5, (40, 170, 60)), (0.9, (240, 220, 40)), (10.0, (240, 220, 40))]
for (level0, colour0), (level1, colour1) in zip(stops, stops[1:]):
    mask = (load >= level0) & (load < level1)
    share = numpy.clip((load - level0) / (level1 - level0), 0, 1)[..., None]
    blend = numpy.array(colour0) * (1 - share) + numpy.array(colour1) * share
    image[mask] = blend[mask].astype(numpy.uint8)
image[load >= 10.0] = (240, 220, 40)
for x0, y0, x1, y1 in overflow:
    image[max(y0 // gcell - 1, 0):y1 // gcell + 2, max(x0 // gcell - 1, 0):x1 // gcell + 2] = (230, 20, 20)
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    image[box.yMin() // gcell:box.yMax() // gcell, box.xMin() // gcell:box.xMax() // gcell] = (90, 90, 90)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        x0, y0 = box.xMin() // gcell, box.yMin() // gcell
        x1, y1 = min(box.xMax() // gcell, columns - 1), min(box.yMax() // gcell, rows - 1)
        image[y0:y1 + 1, x0] = image[y0:y1 + 1, x1] = (255, 255, 255)
        image[y0, x0:x1 + 1] = image[y1, x0:x1 + 1] = (255, 255, 255)
image = image[::-1].repeat(scale, axis=0).repeat(scale, axis=1)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


write_png(picture, image)
print(f"congestion map: {picture}")
