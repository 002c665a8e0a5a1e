"""Physical targets of one level's layout: SLVT share, utilization, channels between the ports and the keep-out.

Runs in OpenROAD's Python: openroad -python physical.py ARGUMENTS.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

from targets import LEVELS, PORTS, Unreadable, Verdict, kit_lefs, main_guard, need_def, need_file  # noqa: E402

SLVT_SHARE = 28.0
START_UTILIZATION = {"temari_d2d": 62.0, "temari_port": 64.0}
# a floorplan lands within a point of its setting once rows and sites are rounded
START_TOLERANCE = 1.0
CHANNEL = 12.0
KEEPOUT = 40.0
# the keep-out holds no routing below M6
KEEPOUT_TOP_LEVEL = 5

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")


def load(tech, path, what):
    need_def(path, what)
    design = Design(tech)
    try:
        design.readDef(path)
    except RuntimeError as error:
        raise Unreadable(f"{what} {path} can't be read ({error})")
    block = design.getBlock()
    if block is None:
        raise Unreadable(f"{what} {path} holds no design")
    return block


def unload(block):
    # the database holds one design at a time
    odb.dbChip.destroy(block.getChip())


def core_box(block):
    core = block.getCoreArea()
    return core.xMin(), core.yMin(), core.xMax(), core.yMax()


def is_logic(master):
    return not master.isBlock() and master.getType() not in PHYSICAL_TYPES \
        and not master.getName().startswith(PHYSICAL_NAMES)


def cells(block):
    """Logic cells, macros (SRAMs) and ports of a block."""
    logic, macros, ports = [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "temari_port":
            ports.append(inst)
        elif master.isBlock():
            macros.append(inst)
        elif is_logic(master):
            logic.append(inst)
    return logic, macros, ports


def area(insts, dbu):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu


def utilization(block, level, keepout):
    """Utilization as the floorplan counts it: cells, SRAMs and port footprints over the core less the keep-out."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu - keepout * keepout
    logic, macros, ports = cells(block)
    if level == "temari_d2d" and len(ports) != 4:
        raise Unreadable(f"the layout holds {len(ports)} ports, not 4")
    return 100.0 * (area(logic, dbu) + area(macros, dbu) + area(ports, dbu)) / core_area


def slvt(insts):
    return sum(1 for inst in insts if inst.getMaster().getName().endswith("_SL")), len(insts)


def overlaps(box, keep):
    return box.xMin() < keep[2] and box.xMax() > keep[0] and box.yMin() < keep[3] and box.yMax() > keep[1]


def low_layer(layer):
    return layer is not None and 1 <= layer.getRoutingLevel() <= KEEPOUT_TOP_LEVEL


def low_via(via):
    return via is not None and low_layer(via.getBottomLayer())


def wire_in(wire, keep):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            low = low_via(shape.getTechVia() or shape.getVia()) if shape.isVia() else low_layer(shape.getTechLayer())
            if low and overlaps(shape.getBox(), keep):
                return True
    return False


def keepout_faults(block, keep):
    """Cells, pins and wires below M6 in the keep-out, and the signal nets with and without wires."""
    faults = []
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), keep):
            faults.append(f"cell {inst.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if low_layer(box.getTechLayer()) and overlaps(box, keep):
                    faults.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    routed = unrouted = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                low = low_via(sbox.getTechVia() or sbox.getBlockVia()) if sbox.isVia() else low_layer(sbox.getTechLayer())
                if low and overlaps(sbox, keep):
                    faults.append(f"supply wiring of {net.getName()}")
                    break
        wire = net.getWire()
        signal = net.getSigType() not in ("POWER", "GROUND")
        if wire is None:
            if signal and len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted += 1
            continue
        if signal:
            routed += 1
        if wire_in(wire, keep):
            faults.append(f"wiring of {net.getName()}")
    return faults, routed, unrouted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--def", dest="layout", required=True, help="the level's final or latest DEF")
    parser.add_argument("--start-def", required=True,
                        help="the level's DEF after the scan swap, whose cells the floorplan is sized for")
    parser.add_argument("--port-def", help="the port's final or latest DEF, for the die's SLVT share")
    parser.add_argument("--lef", action="append", default=[], help="a block's abstract, for a level that holds one")
    args = parser.parse_args()

    for lef in args.lef:
        need_file(lef, "abstract")
    tech = Tech()
    for lef in kit_lefs() + args.lef:
        tech.readLef(lef)
    die_level = args.level == "temari_d2d"
    if die_level and not args.lef:
        raise Unreadable("the die holds the port as a block and needs its abstract (--lef)")
    keepout = KEEPOUT if die_level else 0.0
    verdict = Verdict("physical", args.level)

    # utilization at the start of placement
    start = load(tech, args.start_def, "starting layout")
    start_utilization = utilization(start, args.level, keepout)
    start_core = core_box(start)
    unload(start)

    # SLVT share over the whole die: the top's cells and four copies of the port's
    if die_level:
        if not args.port_def:
            raise Unreadable("the die's SLVT share counts the ports' cells and needs the port's DEF (--port-def)")
        port = load(tech, args.port_def, "port layout")
        port_fast, port_total = slvt(cells(port)[0])
        unload(port)

    block = load(tech, args.layout, "layout")
    dbu = block.getDbUnitsPerMicron()
    verdict.note(f"from {args.layout}")
    logic, macros, ports = cells(block)
    fast, total = slvt(logic)
    if die_level:
        verdict.note(f"top {fast} of {total} cells SLVT, each port {port_fast} of {port_total}, "
                     f"from {args.port_def}")
        fast, total = fast + len(PORTS) * port_fast, total + len(PORTS) * port_total
    if not total:
        raise Unreadable(f"{args.layout} holds no logic cells")
    verdict.figure("SLVT share of cells", 100.0 * fast / total, SLVT_SHARE, "max", "%")

    if core_box(block) != start_core:
        raise Unreadable(f"the core of {args.layout} is not that of {args.start_def}")
    target = START_UTILIZATION[args.level]
    verdict.figure("starting utilization", start_utilization,
                   (target - START_TOLERANCE, target + START_TOLERANCE), "window", "%")
    verdict.note(f"utilization of this layout by the same definition: "
                 f"{utilization(block, args.level, keepout):.1f} %, which has no target")

    if not die_level:
        verdict.note("channels and the keep-out are the die's")
        return verdict.finish()

    # channels between neighbouring ports
    placed = sorted(ports, key=lambda inst: inst.getBBox().xMin())
    for left, right in zip(placed, placed[1:]):
        # a channel below zero is an overlap
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        verdict.figure(f"channel {left.getName()} to {right.getName()}", channel, (0.0, CHANNEL), "window", "um")

    # keep-out at the south-east corner of the die
    die = block.getDieArea()
    size = round(KEEPOUT * dbu)
    keep = (die.xMax() - size, die.yMin(), die.xMax(), die.yMin() + size)
    faults, routed, unrouted = keepout_faults(block, keep)
    for fault in faults[:10]:
        verdict.note(f"in the keep-out: {fault}")
    verdict.figure("cells, pins and wiring below M6 in the keep-out", len(faults), 0, "max", "")
    if unrouted:
        verdict.gap(f"{unrouted} of {routed + unrouted} signal nets of {args.layout} have no wires, "
                    "so the keep-out's rule on routing is not shown")
    return verdict.finish()


if __name__ == "__main__":
    main_guard("physical", main)
