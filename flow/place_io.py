"""Pins and macros of a level, placed from the data flow, as commands for the router."""
import fnmatch
import json
import math
import os
import re

from openroad import Design, Tech

env = os.environ
out = env["OUT"]
level = env["LEVEL"]

tech = Tech()
for lef in env["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{out}/2_2_scan.def")
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
commands = []
record = {"pins": {}, "macros": {}}


def um(value):
    return value / dbu


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ports

ports = sorted((bterm.getName() for bterm in block.getBTerms()), key=natural_key)
taken = set()


def select(pattern):
    """Ports that match a glob, or a bus with a bit range such as tx_lane[0:31]."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if match:
        bus, low, high = match.group(1), int(match.group(2)), int(match.group(3))
        names = [f"{bus}[{bit}]" for bit in range(low, high + 1)]
    else:
        names = [name for name in ports if fnmatch.fnmatchcase(name, pattern)]
    chosen = [name for name in names if name not in taken and block.findBTerm(name)]
    taken.update(chosen)
    if not chosen:
        raise SystemExit(f"place_io: no port matches {pattern}")
    return chosen


def track_positions(layer_name):
    layer = db_tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "VERTICAL":
        return layer, grid.getGridX()
    return layer, grid.getGridY()


used_tracks = {}
min_tracks = int(env["PIN_MIN_TRACKS"])


def nearest_free_track(layer_name, target):
    layer, tracks = track_positions(layer_name)
    used = used_tracks.setdefault(layer_name, set())
    low, high = 0, len(tracks) - 1
    while low < high:
        middle = (low + high) // 2
        if tracks[middle] < target:
            low = middle + 1
        else:
            high = middle
    for offset in range(len(tracks)):
        for index in (low - offset, low + offset):
            if 0 <= index < len(tracks) and all(abs(index - other) >= min_tracks
                                                for other in range(index - min_tracks + 1, index + min_tracks)
                                                if other in used):
                used.add(index)
                return tracks[index]
    raise SystemExit(f"place_io: no free track on {layer_name} near {um(target)}")


def place_pins(names, edge, start, end, layers):
    """Spreads pins evenly over [start, end] um along an edge, west or south end first."""
    if edge in ("north", "south"):
        fixed = die.yMax() if edge == "north" else die.yMin()
    else:
        fixed = die.xMin() if edge == "west" else die.xMax()
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        along = nearest_free_track(layer, round((start + (index + 0.5) * step) * dbu))
        if edge in ("north", "south"):
            x, y = along, fixed
        else:
            x, y = fixed, along
        commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                        f"-location {{{um(x):.3f} {um(y):.3f}}} -force_to_die_boundary")
        record["pins"][name] = [edge, layer, round(um(x), 3), round(um(y), 3)]


def place_at(name, edge, x_um, layer):
    """One pin at an exact position along a south or north edge."""
    x = nearest_free_track(layer, round(x_um * dbu))
    y = die.yMax() if edge == "north" else die.yMin()
    commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                    f"-location {{{um(x):.3f} {um(y):.3f}}} -force_to_die_boundary")
    record["pins"][name] = [edge, layer, round(um(x), 3), round(um(y), 3)]


vertical = env["PIN_LAYER_VERTICAL"].split()
horizontal = env["PIN_LAYER_HORIZONTAL"].split()
width = um(die.xMax() - die.xMin())
height = um(die.yMax() - die.yMin())


def span(low, high, length):
    return low * length, high * length


if level == "temari_port":
    # north: down bus over the west half, up bus over the east half, core clock,
    # reset and credits between them
    place_pins(select("dn_*"), "north", *span(0.01, 0.47, width), vertical)
    place_pins(select("core_clk") + select("core_rst_n") + select("cr_*"), "north",
               *span(0.47, 0.53, width), vertical)
    place_pins(select("up_*"), "north", *span(0.53, 0.99, width), vertical)

    # south: transmit lanes in the west half with the forwarded clock and the
    # transmit clocks in their middle, receive lanes in the east half likewise
    place_pins(select("tx_lane[0:31]") + select("tx_clk") + select("tx_fclk") + select("tx_clk90")
               + select("tx_lane[32:63]") + select("tx_rst_n"), "south", *span(0.02, 0.48, width), vertical)
    place_pins(select("rx_lane[0:31]") + select("rx_fclk") + select("rx_rst_n")
               + select("rx_lane[32:63]"), "south", *span(0.52, 0.98, width), vertical)

    # west: ring input with its clock and reset, and scan; east: ring output
    place_pins(select("scan_*"), "west", *span(0.05, 0.55, height), horizontal)
    place_pins(select("ring_clk") + select("ring_rst_n") + select("ring_in_*"), "west",
               *span(0.6, 0.95, height), horizontal)
    place_pins(select("ring_out_*"), "east", *span(0.6, 0.95, height), horizontal)

else:
    def grid(value, step):
        return round(value / step) * step

    def grid_up(value, step):
        return math.ceil(value / step - 1e-9) * step

    # four ports along the south edge, west to east, above the lane band
    masters = {}
    for inst in block.getInsts():
        masters.setdefault(inst.getMaster().getName(), []).append(inst)

    def index_of(inst):
        numbers = re.findall(r"\d+", inst.getName())
        if not numbers:
            raise SystemExit(f"place_io: no index in {inst.getName()}")
        return int(numbers[-1])

    port_insts = sorted(masters["temari_port"], key=index_of)
    if [index_of(inst) for inst in port_insts] != [0, 1, 2, 3]:
        raise SystemExit("place_io: ports are not numbered 0 to 3")
    port_master = port_insts[0].getMaster()
    port_width = um(port_master.getWidth())
    port_height = um(port_master.getHeight())
    spacing = float(env["PORT_SPACING_UM"])
    keepout = float(env["KEEPOUT_UM"])
    core_x0, core_y0 = um(core.xMin()), um(core.yMin())
    core_x1, core_y1 = um(core.xMax()), um(core.yMax())

    # block origins on the pitch of M4 and M5, which the port's pins use, so
    # that its pins lie on the top's tracks; in y also on the rows
    port_y = grid_up(core_y0 + float(env["LANE_BAND_UM"]), 2.16)
    port_x = []
    for number, inst in enumerate(port_insts):
        x = grid_up(port_x[-1] + port_width + spacing if port_x else core_x0, 0.048)
        port_x.append(x)
        commands.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {port_y:.3f}}} "
                        f"-orientation R0 -exact")
        record["macros"][inst.getName()] = ["R0", x, port_y]
    if port_x[3] + port_width > um(die.xMax()) - keepout:
        raise SystemExit("place_io: port 3 reaches into the keep-out")

    # storage row over the station band: pair k is macro k of both banks,
    # mirrored so that their pins face the channel between them
    data = masters["fakeram7_64x256"]
    numbers = [re.findall(r"\d+", inst.getName()) for inst in data]
    fields = [index for index in range(len(numbers[0]))
              if len({int(found[index]) for found in numbers}) > 1]
    bank_field = [index for index in fields if len({int(found[index]) for found in numbers}) == 2]
    macro_field = [index for index in fields if len({int(found[index]) for found in numbers}) == 8]
    if len(data) != 16 or len(bank_field) != 1 or len(macro_field) != 1:
        raise SystemExit("place_io: data macros are not named by bank and macro number")
    sram = data[0].getMaster()
    sram_width, sram_height = um(sram.getWidth()), um(sram.getHeight())
    # the storage row under a band for the output registers at the north
    # edge; any height beyond the floorplan's least goes to the station band
    row_y = grid(core_y1 - float(env["NORTH_BAND_UM"]) - sram_height - 0.024, 0.048)
    if row_y - (port_y + port_height) < float(env["STATION_BAND_UM"]):
        raise SystemExit("place_io: the station band is lower than planned")

    middle = (core_x0 + core_x1) / 2
    gap = float(env["MIDDLE_GAP_UM"])
    channel = float(env["PAIR_CHANNEL_UM"])
    pair_width = 2 * sram_width + channel
    halves = [(core_x0, middle - gap / 2), (middle + gap / 2, core_x1)]
    pair_span = {}
    for inst, found in zip(data, numbers):
        bank = int(found[bank_field[0]])
        macro = int(found[macro_field[0]])
        # each pair stands at the outer end of its slot, so that the widest
        # space of a half lies by the gap, where the trunks come down
        low, high = halves[macro // 4]
        pitch = (high - low) / 4
        left = low + (macro % 4) * pitch + (0 if macro < 4 else pitch - pair_width - 0.054)
        pair_span[macro] = (left, left + pair_width)
        if bank == 0:
            x, orient = left, "MY"
        else:
            x, orient = left + sram_width + channel, "R0"
        x = grid(x, 0.054)
        commands.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {row_y:.3f}}} "
                        f"-orientation {orient} -exact")
        record["macros"][inst.getName()] = [orient, x, row_y, bank, macro]

    # middle gap: the mask map beside the ingress at its west end, the
    # default map beside the egress control at its east end, both with their
    # pins towards the middle, and the entry bitmaps in the middle with their
    # pins east, where the placer puts most of the entry control
    maps = masters["fakeram_256x64"]
    mask = [inst for inst in maps if "mask" in inst.getName()]
    default = [inst for inst in maps if "default" in inst.getName()]
    bitmap = masters["fakeram7_128x64"]
    if len(mask) != 1 or len(default) != 1 or len(bitmap) != 1:
        raise SystemExit("place_io: the map and bitmap memories are not found by name")
    gap_x0, gap_x1 = middle - gap / 2, middle + gap / 2
    map_width = um(maps[0].getMaster().getWidth())
    bitmap_width = um(bitmap[0].getMaster().getWidth())
    halo = float(env["MACRO_HALO_UM"])
    for inst, x, orient in ((mask[0], gap_x0 + 4 * halo, "MY"),
                            (bitmap[0], middle - bitmap_width / 2, "MY"),
                            (default[0], gap_x1 - 4 * halo - map_width, "R0")):
        x = grid(x, 0.054)
        commands.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {row_y:.3f}}} "
                        f"-orientation {orient} -exact")
        record["macros"][inst.getName()] = [orient, x, row_y]

    # south: each lane straight below the port's own pin, resets beside their
    # lanes, transmit clocks and reset just west of the keep-out
    lane_layer = env["PORT_LANE_LAYER"] if "PORT_LANE_LAYER" in env else vertical[0]
    for number, inst in enumerate(port_insts):
        for mterm in port_master.getMTerms():
            name = mterm.getName()
            top_name = None
            if name.startswith(("tx_lane[", "rx_lane[")) or name in ("tx_fclk", "rx_fclk", "rx_rst_n"):
                top_name = f"{name[:2]}{number}{name[2:]}"
            if top_name is None:
                continue
            taken.add(top_name)
            box = mterm.getBBox()
            place_at(top_name, "south", port_x[number] + um((box.xMin() + box.xMax()) / 2), lane_layer)
    clock_x = um(die.xMax()) - keepout - 6.0
    for offset, name in enumerate(select("tx_clk") + select("tx_clk90") + select("tx_rst_n")):
        place_at(name, "south", clock_x + 1.5 * offset, vertical[0])

    # north: the containers of pair k and their bitmap bits over its
    # channel, where the egress reads them; the egress's other outputs at
    # the east end of the gap, by the default map and the egress control,
    # and the ingress's control, profile and bitmap at its west end, by the
    # mask map
    pin_step = max(min_tracks * um(db_tech.findLayer(name).getPitch()) for name in vertical) / len(vertical)
    for macro in range(8):
        left, right = pair_span[macro]
        containers = select(f"out_data[{256 * macro}:{256 * macro + 255}]") \
            + select(f"out_bitmap[{8 * macro}:{8 * macro + 7}]")
        centre, half = (left + right) / 2, max(channel, 1.2 * pin_step * len(containers)) / 2
        place_pins(containers, "north", centre - half, centre + half, vertical)

    # the vector's beats side by side, bit by bit, so that each trunk's
    # multiplexer and staging for one bit lie under their four pins
    vector = select("in_data*")
    beats = 4
    beat_width = len(vector) // beats
    vector = [vector[beat * beat_width + bit] for bit in range(beat_width) for beat in range(beats)]
    half_vector = len(vector) // 2
    place_pins(select("in_profile*") + select("in_bitmap*") + vector[:half_vector]
               + select("in_valid") + select("in_ready") + vector[half_vector:]
               + select("out_valid") + select("out_ready") + select("out_err") + select("out_profile*"),
               "north", gap_x0, gap_x1, vertical)

    # west: clocks, resets, ring and scan; the core clock at the station band
    station = (port_y + port_height + row_y) / 2
    place_pins(select("scan_*"), "west", core_y0 + 2, port_y + port_height - 2, horizontal)
    place_pins(select("core_clk") + select("core_rst_n"), "west", station - 2, station + 2, horizontal)
    place_pins(select("ring_*"), "west", row_y, core_y1 - 2, horizontal)

    # regions: the registers behind each group of a port's pins stand over
    # those pins, and each reset synchronizer where its reset is needed. Both
    # are found in the netlist, by tracing pins through repeaters
    def is_repeater(inst):
        return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))

    def is_register(inst):
        names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
        return "CLK" in names and ("QN" in names or "Q" in names)

    def registers_from(net, forward, seen=None):
        seen = set() if seen is None else seen
        if net is None or net.getId() in seen:
            return []
        seen.add(net.getId())
        found = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if (iterm.isInputSignal() if forward else iterm.isOutputSignal()):
                if is_register(inst):
                    found.append(inst)
                elif is_repeater(inst):
                    for other in inst.getITerms():
                        if (other.isOutputSignal() if forward else other.isInputSignal()):
                            found += registers_from(other.getNet(), forward, seen)
        return found

    # a region is sized for its registers at a third of its area, so that the
    # logic between them fits too
    row_height = block.getRows()[0].getSite().getHeight() / dbu
    fill = 0.35

    def add_region(name, registers, x0, x1, y0=None, y1=None, minimum_height=0.0):
        """Region of at least the height that the registers need, from y0 up or from y1 down."""
        registers = sorted({inst.getName() for inst in registers})
        area = sum(um(block.findInst(inst).getMaster().getWidth()) * um(block.findInst(inst).getMaster().getHeight())
                   for inst in registers)
        height = max(minimum_height, math.ceil(area / fill / (x1 - x0) / row_height) * row_height)
        y0 = y1 - height if y0 is None else y0
        box = [round(value * dbu) for value in (x0, y0, x1, y0 + height)]
        commands.append(f"set region [odb::dbRegion_create $block {name}]")
        commands.append(f"odb::dbBox_create $region {box[0]} {box[1]} {box[2]} {box[3]}")
        commands.append("$region setRegionType INCLUSIVE")
        commands.append(f"set group [odb::dbGroup_create $region {name}]")
        commands.append("foreach name {" + " ".join(f"{{{inst}}}" for inst in registers) + "} {")
        commands.append("  $group addInst [$block findInst $name]")
        commands.append("}")
        record["regions"][name] = [round(um(value), 3) for value in box] + [len(registers)]

    # the registers behind each group of a port's north pins stand over
    # that group, above a strip left to the pins' own wiring, through which
    # the trunks and buses would otherwise reach them
    record["regions"] = {}
    pin_strip = 4.0
    for number, inst in enumerate(port_insts):
        groups = {}
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            box = mterm.getBBox()
            if box.yMax() < port_master.getHeight() or iterm.getNet() is None or mterm.getSigType() == "CLOCK":
                continue
            found = registers_from(iterm.getNet(), forward=mterm.getIoType() == "OUTPUT")
            if found:
                entry = groups.setdefault(mterm.getName().split("_")[0], [[], math.inf, -math.inf])
                entry[0] += found
                entry[1] = min(entry[1], port_x[number] + um(box.xMin()))
                entry[2] = max(entry[2], port_x[number] + um(box.xMax()))
        for prefix, (registers, low, high) in sorted(groups.items()):
            add_region(f"{inst.getName()}_{prefix}", registers, low, high,
                       y0=port_y + port_height + halo + pin_strip)

    # a reset synchronizer whose reset gates an output through logic (a
    # ready, whose budget leaves the gate the least time) stands under that
    # output in the middle of the station band, from where its reset reaches
    # the whole die soonest; any other stands beside its reset pin
    def gated_outputs(net, depth=4):
        found, frontier, seen = set(), [net], set()
        for _ in range(depth):
            following = []
            for each in frontier:
                if each is None or each.getId() in seen:
                    continue
                seen.add(each.getId())
                for bterm in each.getBTerms():
                    drivers = [iterm.getInst() for iterm in each.getITerms() if iterm.isOutputSignal()]
                    if bterm.getIoType() == "OUTPUT" and drivers and not is_register(drivers[0]):
                        found.add(bterm.getName())
                for iterm in each.getITerms():
                    inst = iterm.getInst()
                    if iterm.isInputSignal() and not is_register(inst) and not inst.getMaster().isBlock():
                        following += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
            frontier = following
        return found

    size = 20 * row_height
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or not bterm.getName().endswith("rst_n"):
            continue
        first = registers_from(bterm.getNet(), forward=True)
        if not first:
            continue
        outputs = [other.getNet() for stage in first for other in stage.getITerms() if other.isOutputSignal()]
        second = [reg for net in outputs for reg in registers_from(net, forward=True)]
        gated = sorted(name for stage in second for other in stage.getITerms() if other.isOutputSignal()
                       for name in gated_outputs(other.getNet()))
        if gated:
            x = record["pins"][gated[0]][2]
            add_region(f"sync_{bterm.getName()}", first + second, x - size / 2, x + size / 2, y0=station - size / 2,
                       minimum_height=size)
        else:
            y = record["pins"][bterm.getName()][3]
            add_region(f"sync_{bterm.getName()}", first + second, core_x0, core_x0 + size, y0=y - size / 2,
                       minimum_height=size)

missing = [name for name in ports if name not in taken]
if missing:
    raise SystemExit(f"place_io: {len(missing)} ports have no place, such as {missing[:5]}")

with open(f"{out}/2_3_io_place.tcl", "w") as handle:
    handle.write("\n".join(commands) + "\n")
with open(f"{out}/reports/io.json", "w") as handle:
    json.dump(record, handle, indent=1)
print(f"place_io: {len(record['pins'])} pins, {len(record['macros'])} macros")
