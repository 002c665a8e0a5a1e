"""Outline of a level from its synthesized netlist."""
import json
import math
import os

from openroad import Design, Tech

env = os.environ
out = env["OUT"]
level = env["LEVEL"]

tech = Tech()
for lef in env["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(f"{out}/synth/synth.v")
design.link(env["DESIGN_NAME"])
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def master_area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def find_master(name):
    for library in db.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    raise SystemExit(f"floorplan: no master {name}")


site = None
for library in db.getLibs():
    site = site or library.findSite(env["SITE"])
row_height = site.getHeight() / dbu
site_width = site.getWidth() / dbu

# scan twins: the floorplan is sized for the cells after the swap
scan_twin = {}
for pair in env["SCAN_MAP"].split():
    plain, scan = pair.split(":")
    scan_twin[plain] = scan

cell_area = 0.0
macro_area = 0.0
block_area = 0.0
flops = 0
block_masters = set(env.get("BLOCK_NAMES", "").split())
block_size = None
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() in block_masters:
        block_area += master_area(master)
        block_size = (master.getWidth() / dbu, master.getHeight() / dbu)
    elif master.isBlock():
        macro_area += master_area(master)
    else:
        name = master.getName()
        base, _, vt = name.partition("_ASAP7_75t_")
        if base in scan_twin:
            flops += 1
            master = find_master(f"{scan_twin[base]}_ASAP7_75t_{vt}")
        cell_area += master_area(master)

utilization = float(env["CORE_UTILIZATION"]) / 100
aspect = float(env["CORE_ASPECT_RATIO"])
margin = float(env["CORE_MARGIN"])
keepout = float(env.get("KEEPOUT_UM", 0))
core_needed = (cell_area + macro_area + block_area) / utilization + keepout * keepout
width = math.sqrt(core_needed / aspect)
height = aspect * width
floor = {}

# the top is never smaller than its row of ports with the keep-out, and the
# bands stacked over them
if level == "temari_d2d":
    spacing = float(env["PORT_SPACING_UM"])
    port_width, port_height = block_size
    sram_height = max(inst.getMaster().getHeight() / dbu
                      for inst in block.getInsts() if inst.getMaster().isBlock()
                      and inst.getMaster().getName() not in block_masters)
    # the pins place the ports on a 2.16 um grid in y, so the lane band
    # comes out at least as high as its setting
    lane_band = math.ceil((margin + float(env["LANE_BAND_UM"])) / 2.16 - 1e-9) * 2.16 - margin
    floor["width_um"] = 4 * port_width + 3 * spacing + keepout + 2 * spacing
    floor["height_um"] = (lane_band + port_height + float(env["STATION_BAND_UM"])
                          + sram_height + float(env["NORTH_BAND_UM"]) + 0.048)
    width = max(width, floor["width_um"])
    height = max(core_needed / width, floor["height_um"])

rows = math.ceil(height / row_height)
sites = math.ceil(width / site_width)
core_width = sites * site_width
core_height = rows * row_height
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
core_used = core_width * core_height - keepout * keepout

summary = {
    "level": level,
    "cell_area_um2": round(cell_area, 1),
    "flops": flops,
    "macro_area_um2": round(macro_area, 1),
    "block_area_um2": round(block_area, 1),
    "core_um": [round(core_width, 3), round(core_height, 3)],
    "die_um": [round(die_width, 3), round(die_height, 3)],
    "utilization_pct": round(100 * (cell_area + macro_area + block_area) / core_used, 2),
    "structural_floor_um": floor,
}
with open(f"{out}/reports/outline.json", "w") as handle:
    json.dump(summary, handle, indent=2)
print(json.dumps(summary, indent=2))

with open(f"{out}/2_1_outline.tcl", "w") as handle:
    handle.write(f"initialize_floorplan -site {env['SITE']} "
                 f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
                 f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}\n")
