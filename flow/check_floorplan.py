"""The placed design and the flow's settings against the floorplan and scan targets."""
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
level = env["LEVEL"]
out = env["OUT"]
placed = env.get("CHECK_DEF", f"{out}/3_place.def")
# utilization is judged on the placed design, before trees and repair
placed_only = f"{out}/3_place.def"

# targets of the specification, by level
TARGETS = {
    "temari_port": {"utilization": 64.0, "top_layer": "M6", "link_band_um": 15.0},
    "temari_d2d": {"utilization": 62.0, "top_layer": "M7", "keepout_um": 40.0, "channel_um": 12.0,
                   "aspect": 5.0, "supply_layers": ("M8", "M9")},
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []
notes = []


def fail(rule, text):
    failures.append(f"{rule}: {text}")


def matches(name, pattern):
    """Glob match in which brackets are literal, as in bus bits."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]").replace("]", "[]]").replace("[[[]]", "[[]"))


tech = Tech()
for lef in env["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(placed)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
target = TARGETS[level]


def um(value):
    return value / dbu


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def pin_box(bterm):
    boxes = [pin.getBBox() for pin in bterm.getBPins()]
    if not boxes:
        return None
    return boxes[0]


def pin_edge(box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


# settings against targets

if float(env["CORE_UTILIZATION"]) != target["utilization"]:
    fail("settings", f"CORE_UTILIZATION {env['CORE_UTILIZATION']} against {target['utilization']}")
if env["MAX_ROUTING_LAYER"] != target["top_layer"]:
    fail("settings", f"MAX_ROUTING_LAYER {env['MAX_ROUTING_LAYER']} against {target['top_layer']}")
# the lane flops sit in rows along the south edge; a fence for the link
# domains, where one is set, stays within the band
if level == "temari_port":
    if not env.get("LANE_ROWS"):
        fail("settings", "LANE_ROWS is not set, so the lane flops are not held to the south rows")
    if env.get("LINK_BAND_UM") and float(env["LINK_BAND_UM"]) > target["link_band_um"]:
        fail("settings", f"LINK_BAND_UM {env['LINK_BAND_UM']} above {target['link_band_um']}")
if level == "temari_d2d":
    if float(env["KEEPOUT_UM"]) != target["keepout_um"]:
        fail("settings", f"KEEPOUT_UM {env['KEEPOUT_UM']} against {target['keepout_um']}")
    if float(env["PORT_SPACING_UM"]) > target["channel_um"]:
        fail("settings", f"PORT_SPACING_UM {env['PORT_SPACING_UM']} above {target['channel_um']}")

# placement and utilization

unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
if unplaced:
    fail("placement", f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")

keepout = target.get("keepout_um", 0.0)
keep_box = (die.xMax() - round(keepout * dbu), die.yMin(), die.xMax(), die.yMin() + round(keepout * dbu))
core_area = um(core.xMax() - core.xMin()) * um(core.yMax() - core.yMin()) - keepout * keepout


def cell_area(masters):
    used = 0.0
    for master in masters:
        if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "CORE_SPACER"):
            continue
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        used += um(master.getWidth()) * um(master.getHeight())
    return used


if placed != placed_only:
    notes.append(f"utilization of {placed}: "
                 f"{100 * cell_area(inst.getMaster() for inst in block.getInsts()) / core_area:.1f} %")
    with open(placed_only) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("utilization", f"no COMPONENTS section in {placed_only}")
        section_text = ""
    else:
        section_text = section.group(1)
    names = re.findall(r"^\s*-\s+\S+\s+(\S+)", section_text, re.M)
    masters = [tech.getDB().findMaster(name) for name in names]
    if None in masters:
        fail("utilization", f"a cell of {placed_only} has no LEF")
        masters = [master for master in masters if master is not None]
    used = cell_area(masters)
else:
    used = cell_area(inst.getMaster() for inst in block.getInsts())
utilization = 100 * used / core_area
notes.append(f"utilization {utilization:.1f} % placed (target {target['utilization']} % at the floorplan)")
if not target["utilization"] - 3 <= utilization <= target["utilization"] + 8:
    fail("utilization", f"{utilization:.1f} % lies outside {target['utilization'] - 3} to "
                        f"{target['utilization'] + 8} %")

if level == "temari_d2d":
    aspect = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    notes.append(f"outline {um(die.xMax()):.1f} x {um(die.yMax()):.1f} um, {aspect:.2f} to 1")
    if not 4.5 <= aspect <= 5.5:
        fail("outline", f"aspect {aspect:.2f} is not about 5 to 1")

# keep-out: no cells, rows, pins or wiring below M6

if keepout:
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), *keep_box):
            fail("keep-out", f"instance {inst.getName()} lies in it")
    for row in block.getRows():
        if overlaps(row.getBBox(), *keep_box):
            fail("keep-out", f"row {row.getName()} reaches into it")
    low_layers = set(LAYERS[:5])
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in low_layers and overlaps(box, *keep_box):
                    fail("keep-out", f"pin {bterm.getName()} lies in it")
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layers = set()
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if via:
                        layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {sbox.getTechLayer().getName()}
                if layers & low_layers and overlaps(sbox, *keep_box):
                    fail("keep-out", f"{net.getName()} has {sorted(layers & low_layers)} wiring in it")
                    break

# pins on their sides

width = die.xMax() - die.xMin()


def expect(patterns, edge, low=None, high=None, rule="pins"):
    found = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not any(matches(name, pattern) for pattern in patterns):
            continue
        found += 1
        box = pin_box(bterm)
        if box is None:
            fail(rule, f"{name} has no shape")
            continue
        if pin_edge(box) != edge:
            fail(rule, f"{name} is on the {pin_edge(box)} edge, not the {edge}")
        centre = (box.xMin() + box.xMax()) / 2
        if low is not None and not low <= centre <= high:
            fail(rule, f"{name} at x {um(centre):.2f} lies outside {um(low):.1f} to {um(high):.1f} um")
    if not found:
        fail(rule, f"no pin matches {patterns}")


if level == "temari_port":
    half = die.xMin() + width // 2
    expect(["dn_*"], "north", die.xMin(), half)
    expect(["up_*"], "north", half, die.xMax())
    expect(["cr_*", "core_clk", "core_rst_n"], "north")
    expect(["tx_lane[*]", "tx_fclk"], "south", die.xMin(), half)
    expect(["rx_lane[*]", "rx_fclk"], "south", half, die.xMax())
    expect(["tx_clk", "tx_clk90", "tx_rst_n", "rx_rst_n"], "south")
    expect(["ring_in_*", "ring_clk", "ring_rst_n", "scan_*"], "west")
    expect(["ring_out_*"], "east")
    fclk = pin_box(block.findBTerm("tx_fclk"))
    lanes = sorted((pin_box(block.findBTerm(f"tx_lane[{lane}]")).xMin(), lane) for lane in range(64))
    west_of = sum(1 for x, _ in lanes if x < fclk.xMin())
    if west_of != 32:
        fail("pins", f"tx_fclk has {west_of} transmit lanes to its west, not 32")
    fclk = pin_box(block.findBTerm("rx_fclk"))
    west_of = sum(1 for lane in range(64) if pin_box(block.findBTerm(f"rx_lane[{lane}]")).xMin() < fclk.xMin())
    if west_of != 32:
        fail("pins", f"rx_fclk has {west_of} receive lanes to its west, not 32")

# macros, by master name

if level == "temari_d2d":
    insts = {}
    for inst in block.getInsts():
        insts.setdefault(inst.getMaster().getName(), []).append(inst)
    ports = sorted(insts.get("temari_port", []), key=lambda inst: inst.getBBox().xMin())
    if len(ports) != 4:
        fail("macros", f"{len(ports)} ports instead of 4")
    else:
        numbers = [int(re.findall(r"\d+", inst.getName())[-1]) for inst in ports]
        if numbers != [0, 1, 2, 3]:
            fail("macros", f"ports run {numbers} from west to east")
        for left, right in zip(ports, ports[1:]):
            channel = um(right.getBBox().xMin() - left.getBBox().xMax())
            if channel > target["channel_um"] or channel < 0:
                fail("macros", f"channel of {channel:.2f} um between {left.getName()} and {right.getName()}")
        for number, inst in enumerate(ports):
            box = inst.getBBox()
            band = um(box.yMin() - core.yMin())
            if not 2.5 <= band <= 6.0:
                fail("macros", f"{inst.getName()} stands {band:.2f} um above the core edge, not on the lane band")
            if inst.getOrient() != "R0":
                fail("macros", f"{inst.getName()} is turned {inst.getOrient()}")
            lo, hi = box.xMin(), box.xMax()
            expect([f"tx{number}_lane[*]", f"tx{number}_fclk", f"rx{number}_lane[*]", f"rx{number}_fclk"],
                   "south", lo, hi)
            master = inst.getMaster()
            for mterm in master.getMTerms():
                name = mterm.getName()
                if not name.startswith(("tx_lane", "rx_lane")):
                    continue
                top = block.findBTerm(f"{name[:2]}{number}{name[2:]}")
                inner = mterm.getBBox()
                offset = abs((pin_box(top).xMin() + pin_box(top).xMax()) / 2
                             - (lo + (inner.xMin() + inner.xMax()) / 2))
                if offset > 0.05 * dbu:
                    fail("pins", f"{top.getName()} lies {um(offset):.3f} um beside its port pin")
        expect(["rx*_rst_n", "tx_rst_n", "tx_clk", "tx_clk90"], "south")
        expect(["core_clk", "core_rst_n", "ring_*", "scan_*"], "west")

    # pairs: macro k of both banks, mirrored, pins facing one channel
    data = insts.get("fakeram7_64x256", [])
    if len(data) != 16:
        fail("macros", f"{len(data)} data macros instead of 16")
    else:
        numbers = [re.findall(r"\d+", inst.getName()) for inst in data]
        fields = [index for index in range(len(numbers[0])) if len({found[index] for found in numbers}) > 1]
        bank_field = [index for index in fields if len({found[index] for found in numbers}) == 2]
        macro_field = [index for index in fields if len({found[index] for found in numbers}) == 8]
        pairs = {}
        for inst, found in zip(data, numbers):
            pairs.setdefault(int(found[macro_field[0]]), {})[int(found[bank_field[0]])] = inst
        middle = (die.xMin() + die.xMax()) / 2
        for macro, banks in sorted(pairs.items()):
            left, right = sorted(banks.values(), key=lambda inst: inst.getBBox().xMin())
            # pins lie on the master's west edge, so R0 faces west and MY east
            if left.getOrient() != "MY" or right.getOrient() != "R0":
                fail("macros", f"pair {macro} is turned {left.getOrient()} and {right.getOrient()}")
            if left.getBBox().yMin() != right.getBBox().yMin():
                fail("macros", f"pair {macro} is not in one row")
            west = right.getBBox().xMax() < middle
            if west != (macro < 4):
                fail("macros", f"pair {macro} is over the wrong half")
            expect([f"out_data[{bit}]" for bit in range(256 * macro, 256 * macro + 256)], "north",
                   left.getBBox().xMin(), right.getBBox().xMax())
        expect(["in_*"], "north", middle - 100 * dbu, middle + 100 * dbu)
    for inst in insts.get("fakeram_256x64", []) + insts.get("fakeram7_128x64", []):
        if abs((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 - (die.xMin() + die.xMax()) / 2) > 90 * dbu:
            fail("macros", f"{inst.getName()} is outside the middle gap")
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            if overlaps(first.getBBox(), second.getBBox().xMin(), second.getBBox().yMin(),
                        second.getBBox().xMax(), second.getBBox().yMax()):
                fail("macros", f"{first.getName()} overlaps {second.getName()}")
    grid = tech.getDB().getTech().getManufacturingGrid()
    for inst in blocks:
        x, y = inst.getLocation()
        if x % grid or y % grid:
            fail("macros", f"{inst.getName()} is off the manufacturing grid")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            if not (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                    and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()):
                fail("macros", f"{inst.getName()} leaves the core")
            if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"):
                fail("macros", f"{inst.getName()} is not fixed")

# scan chains: scan_in through scan-in pins to scan_out

scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
plain_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFFH", "DFFL"))]
if plain_flops:
    fail("scan", f"{len(plain_flops)} flops have no scan twin, such as {plain_flops[0].getName()}")
chained = set()
chain_lengths = []


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB", "DLL"))


def scan_loads(net, depth=0):
    """Scan-in pins and output ports that a chain net reaches, through repeaters."""
    pins, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDF"):
            pins.append(iterm)
        elif inst.getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in[") and depth < 64:
            # a port's chain: go on from the matching scan output of the block
            through = inst.findITerm(iterm.getMTerm().getName().replace("scan_in", "scan_out"))
            if through is not None and through.getNet() is not None:
                more_pins, more_ports = scan_loads(through.getNet(), depth + 1)
                pins += more_pins
                ports += more_ports
        elif is_repeater(inst) and depth < 64:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more_pins, more_ports = scan_loads(output.getNet(), depth + 1)
                    pins += more_pins
                    ports += more_ports
    return pins, ports


for bterm in block.getBTerms():
    if not re.fullmatch(r"scan_in\[\d+\]", bterm.getName()):
        continue
    net = bterm.getNet()
    length = 0
    outs = []
    while net is not None:
        pins, ports = scan_loads(net)
        outs = [name for name in ports if name.startswith("scan_out")]
        if len(pins) != 1:
            if len(pins) > 1:
                fail("scan", f"a chain net from {bterm.getName()} reaches {len(pins)} scan inputs")
            break
        flop = pins[0].getInst()
        if flop.getName() in chained:
            fail("scan", f"{flop.getName()} is reached twice")
            break
        chained.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
    chain_lengths.append((bterm.getName(), length, outs))
stitched = [entry for entry in chain_lengths if entry[1] > 0]
if not stitched:
    fail("scan", "no chain is stitched")
else:
    for name, length, outs in stitched:
        if not outs:
            fail("scan", f"the chain from {name} ({length} flops) reaches no scan_out")
    missing = len(scan_flops) - len(chained)
    if missing:
        fail("scan", f"{missing} of {len(scan_flops)} scan flops are in no chain")
    lengths = [length for _, length, _ in stitched]
    notes.append(f"{len(stitched)} chains of {min(lengths)} to {max(lengths)} flops")

# routing layers: no signal wire above the level's top layer

top_index = LAYERS.index(target["top_layer"])
above = set(LAYERS[top_index + 1:])
routed = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    high = None
    while high is None and paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            layer = step.shape.getTechLayer()
            if layer is not None and layer.getName() in above:
                high = layer.getName()
                break
    if high is not None:
        fail("layers", f"net {net.getName()} is routed on {high}")
notes.append(f"{routed} signal nets have wires")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in above:
                fail("layers", f"pin {bterm.getName()} is on {layer.getName()}")
if level == "temari_d2d":
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if not sbox.isVia():
                        supply_layers.add(sbox.getTechLayer().getName())
    for layer in target["supply_layers"]:
        if layer not in supply_layers:
            fail("layers", f"the supply mesh has no {layer}")

for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL {failure}")
print(f"check_floorplan {level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
sys.exit(1 if failures else 0)
