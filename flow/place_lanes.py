"""The port's lane cells in the rows along its south edge, each lane under its pin."""
import os
import re

from openroad import Design, Tech

env = os.environ
out = env["OUT"]
rows_wanted = int(env["LANE_ROWS"])

tech = Tech()
for lef in env["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{out}/2_4_pdn.def")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def transmit_cells(net):
    """The cell that drives a lane pin and, behind it, the flops it combines."""
    cells = []
    inst = driver(net)
    frontier = [inst] if inst else []
    while frontier and len(cells) < 6:
        inst = frontier.pop(0)
        if inst in cells:
            continue
        cells.append(inst)
        if is_flop(inst):
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                source = driver(iterm.getNet())
                if source is not None and not source.getMaster().isBlock():
                    frontier.append(source)
    return [cell for cell in cells if cell.getPlacementStatus() not in ("FIRM", "FIXED")]


def receive_cells(net, depth=0):
    """The capture flops that a lane pin reaches, through input buffers."""
    cells = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_flop(inst):
            cells.append(inst)
        elif inst.getMaster().getName().startswith("BUF") and depth < 2:
            cells.append(inst)
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    cells += receive_cells(output.getNet(), depth + 1)
    return cells


lanes = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if re.fullmatch(r"tx_lane\[\d+\]", name) or name == "tx_fclk":
        cells = transmit_cells(bterm.getNet())
    elif re.fullmatch(r"rx_lane\[\d+\]", name):
        cells = receive_cells(bterm.getNet())
    else:
        continue
    box = bterm.getBPins()[0].getBBox()
    lanes.append(((box.xMin() + box.xMax()) // 2, name, cells))
lanes.sort(key=lambda lane: lane[0])

# the bottom rows, with what taps and end caps already hold
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())[:rows_wanted]
taken = {row.getName(): [] for row in rows}
for inst in block.getInsts():
    if inst.isPlaced():
        box = inst.getBBox()
        for row in rows:
            if box.yMin() < row.getBBox().yMax() and box.yMax() > row.getBBox().yMin():
                taken[row.getName()].append((box.xMin(), box.xMax()))


def free_start(row, start, width):
    site = row.getSite().getWidth()
    box = row.getBBox()
    x = box.xMin() + max(0, (start - box.xMin() + site - 1) // site) * site
    while x + width <= box.xMax():
        clash = [high for low, high in taken[row.getName()] if low < x + width and high > x]
        if not clash:
            return x
        x = box.xMin() + ((max(clash) - box.xMin() + site - 1) // site) * site
    return None


# one row holds about 180 scan flops, too few for the lanes, so neighbouring
# lanes take turns over the rows; the cells are fixed before global placement
commands = []
placed = 0
for index, (pin_x, name, cells) in enumerate(lanes):
    width = sum(cell.getMaster().getWidth() for cell in cells)
    row = rows[index % len(rows)]
    x = free_start(row, pin_x - width // 2, width)
    if x is None:
        raise SystemExit(f"place_lanes: no room for {name} in row {row.getName()}")
    orient = "R0" if row.getOrient() == "R0" else "MX"
    for cell in cells:
        commands.append(f"place_inst -name {{{cell.getName()}}} "
                        f"-location {{{x / dbu:.3f} {row.getBBox().yMin() / dbu:.3f}}} "
                        f"-orientation {orient} -status FIRM")
        cell_width = cell.getMaster().getWidth()
        taken[row.getName()].append((x, x + cell_width))
        x += cell_width
        placed += 1

with open(f"{out}/3_lanes.tcl", "w") as handle:
    handle.write("\n".join(commands) + "\n")
print(f"place_lanes: {placed} cells of {len(lanes)} lanes in {len(rows)} rows")
