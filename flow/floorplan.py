# ----------------------------------------------------------------------------
# floorplan.py  Macro sites, pin spans and bumps in the fixed outline
# ----------------------------------------------------------------------------

import argparse
import json
import math
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze: 50% of the free area for the frozen netlist,
# at 4.5:1 (Katun-AOE Specification, section 5.1)
DIE_WIDTH = 329.022
DIE_HEIGHT = 72.900
HALO = 2.0
CHANNEL = 10.0
CENTRE = 70.0
CORE_MARGIN = 1.08
ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD = 20.0

M9_SLOT = 5.0
M9_WIDTH = 1.6

PIN_PITCH_EDGE = 0.48
PIN_PITCH_WEST = 1.44

BANK = "fakeram_256x64"
LOG = "fakeregfile_128x64"
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def bumps_in(width, height):
    """Checkerboard bumps whose whole pad lies inside the outline."""
    found = []
    i = 0
    while BUMP_OFFSET + BUMP_PITCH * i + PAD / 2 <= width:
        j = 0
        while BUMP_OFFSET + BUMP_PITCH * j + PAD / 2 <= height:
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            found.append({"name": f"bump_{i}_{j}", "net": net,
                          "x": BUMP_OFFSET + BUMP_PITCH * i, "y": BUMP_OFFSET + BUMP_PITCH * j})
            j += 1
        i += 1
    return found


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 4)


def rect_union_area(rects, clip):
    """Area of the union of rectangles inside clip, by coordinate compression."""
    boxes = []
    for x0, y0, x1, y1 in rects:
        box = (max(x0, clip[0]), max(y0, clip[1]), min(x1, clip[2]), min(y1, clip[3]))
        if box[0] < box[2] and box[1] < box[3]:
            boxes.append(box)
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# ----------------------------------------------------------------------------
# Standard cell area after the scan swap
# ----------------------------------------------------------------------------
def cell_area(odb_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master

    def area(master):
        return master.getWidth() * master.getHeight() / units / units

    total = 0.0
    flops = 0
    macros = {BANK: 0, LOG: 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros[name] = macros.get(name, 0) + 1
            continue
        swapped = name
        for plain, scan in SCAN_SWAP.items():
            if name.startswith(plain + "_"):
                swapped = scan + name[len(plain):]
                flops += 1
        total += area(masters[swapped])
    sizes = {name: (masters[name].getWidth() / units, masters[name].getHeight() / units)
             for name in (BANK, LOG)}
    return total, flops, macros, sizes


# ----------------------------------------------------------------------------
# Macro sites relative to the core
# ----------------------------------------------------------------------------
def bank_sites(bank, row_west, core_top):
    """Eight banks in mirrored pairs, four west and four east of the centre."""
    width, height = bank
    y = snap_down(core_top - height, M4_PITCH)
    sites = []
    x = row_west
    for index in range(8):
        if index == 4:
            x += CENTRE
        orient = "MY" if index % 2 == 0 else "R0"
        sites.append({"index": index, "x": round(x, 4), "y": y, "orient": orient,
                      "w": width, "h": height})
        x += width
        if index % 2 == 0:
            x += CHANNEL
    return sites


def layout(core_width, core_height, bank, log):
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN

    bumps = bumps_in(die_width, die_height)
    if not bumps:
        sys.exit("floorplan.py: no bump pad fits inside the outline")
    centre = sum(bump["x"] for bump in bumps) / len(bumps)

    span = 8 * bank[0] + 4 * CHANNEL + CENTRE
    row_west = snap(centre - span / 2, SITE)
    if row_west < core[0] + HALO or row_west + span > core[2] - HALO:
        sys.exit(f"floorplan.py: bank row of {span:.1f} um does not fit a {core_width:.1f} um core")
    banks = bank_sites(bank, row_west, core[3])
    centre_west = banks[3]["x"] + bank[0]
    centre_east = banks[4]["x"]
    if core_height < bank[1] + HALO + 4 * ROW:
        sys.exit("floorplan.py: core too low for the bank row")

    # Macro pins sit on M4 tracks only when the origin is on the M4 pitch.
    log_west = snap((centre_west + centre_east) / 2 - log[0], SITE)
    log_y = round(math.ceil(core[1] / M4_PITCH - 1e-6) * M4_PITCH, 4)
    logs = {
        "log_prefix": {"x": log_west, "y": log_y, "orient": "R0", "w": log[0], "h": log[1]},
        "log_info": {"x": round(log_west + log[0], 4), "y": log_y, "orient": "MY",
                     "w": log[0], "h": log[1]},
    }

    halos = []
    for site in banks + list(logs.values()):
        halos.append((site["x"] - HALO, site["y"] - HALO,
                      site["x"] + site["w"] + HALO, site["y"] + site["h"] + HALO))
    blocked = rect_union_area(halos, core)

    m9 = []
    slot = 0
    x = M9_SLOT / 2
    while x + M9_WIDTH / 2 <= die_width - CORE_MARGIN:
        net = "VDD" if slot % 2 == 0 else "VSS"
        for bump in bumps:
            if abs(x - bump["x"]) <= PAD / 2 - M9_WIDTH / 2:
                net = bump["net"]
        if x - M9_WIDTH / 2 >= CORE_MARGIN:
            m9.append({"net": net, "x": round(x, 4)})
        slot += 1
        x += M9_SLOT

    return {
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [round(value, 4) for value in core],
        "halo": HALO,
        "channel": CHANNEL,
        "banks": banks,
        "logs": logs,
        "centre": [round(centre_west, 4), round(centre_east, 4)],
        "bump_centroid": centre,
        "blocked_area": blocked,
        "free_area": (core[2] - core[0]) * (core[3] - core[1]) - blocked,
        "bumps": bumps,
        "pad": PAD,
        "m9_straps": m9,
        "m9_width": M9_WIDTH,
    }


def pin_spans(plan, ingress_count, egress_count, west_count):
    centre = (plan["centre"][0] + plan["centre"][1]) / 2
    ingress_width = PIN_PITCH_EDGE * (ingress_count - 1)
    ingress = [round(centre - ingress_width / 2, 3), round(centre + ingress_width / 2, 3)]

    log_east = plan["logs"]["log_info"]["x"] + plan["logs"]["log_info"]["w"] + HALO + 1.0
    egress_width = PIN_PITCH_EDGE * (egress_count - 1)
    egress = [round(log_east, 3), round(log_east + egress_width, 3)]

    core = plan["core"]
    west_height = PIN_PITCH_WEST * (west_count - 1)
    middle = (core[1] + core[3]) / 2
    west = [round(middle - west_height / 2, 3), round(middle + west_height / 2, 3)]
    if west[0] < core[1] or west[1] > core[3]:
        sys.exit("floorplan.py: west pins do not fit the outline height")
    return {"ingress": ingress, "egress": egress, "west": west,
            "edge_pitch": PIN_PITCH_EDGE, "west_pitch": PIN_PITCH_WEST}


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.4f}"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    cells, flops, macros, sizes = cell_area(args.synth)
    if macros.get(BANK) != 8 or macros.get(LOG) != 2:
        sys.exit(f"floorplan.py: expected 8 {BANK} and 2 {LOG}, found {macros}")

    bank = sizes[BANK]
    log = sizes[LOG]

    core_width = snap(DIE_WIDTH - 2 * CORE_MARGIN, SITE)
    core_height = snap(DIE_HEIGHT - 2 * CORE_MARGIN, ROW)
    plan = layout(core_width, core_height, bank, log)
    if abs(plan["die"][2] - DIE_WIDTH) > 1e-3 or abs(plan["die"][3] - DIE_HEIGHT) > 1e-3:
        sys.exit(f"floorplan.py: rows and sites give {plan['die'][2]} x {plan['die'][3]} um, "
                 f"not the fixed outline")

    plan["cell_area"] = cells
    plan["flops"] = flops
    plan["utilization"] = cells / plan["free_area"]
    plan["aspect"] = plan["die"][2] / plan["die"][3]
    plan["pins"] = pin_spans(plan, 131, 131, 39)

    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the fixed outline and the netlist.\n")
        for key in ("die", "core", "halo", "channel", "centre", "pad", "m9_width"):
            handle.write(f"set ::katun_plan({key}) {tcl_value(plan[key])}\n")
        handle.write(f"set ::katun_plan(banks) {tcl_value(plan['banks'])}\n")
        handle.write(f"set ::katun_plan(logs) {tcl_value(plan['logs'])}\n")
        handle.write(f"set ::katun_plan(pins) {tcl_value(plan['pins'])}\n")
        handle.write(f"set ::katun_plan(m9_straps) {tcl_value(plan['m9_straps'])}\n")

    die = plan["die"]
    core = plan["core"]
    with open(args.mk, "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the fixed outline and the netlist.\n")
        handle.write(f"export DIE_AREA  = {die[0]} {die[1]} {die[2]} {die[3]}\n")
        handle.write(f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")

    print(f"cells {cells:.1f} um2 after scan swap ({flops} flops)")
    print(f"outline {die[2]:.3f} x {die[3]:.3f} um, die {die[2] * die[3]:.1f} um2, "
          f"aspect {plan['aspect']:.2f}")
    print(f"free core {plan['free_area']:.1f} um2, macros and halos {plan['blocked_area']:.1f} um2, "
          f"utilization {100 * plan['utilization']:.1f}%")
    print(f"bank row {plan['banks'][0]['x']:.2f} to "
          f"{plan['banks'][7]['x'] + bank[0]:.2f} um, bump centroid {plan['bump_centroid']:.1f} um")


if __name__ == "__main__":
    main()
