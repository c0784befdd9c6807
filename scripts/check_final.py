# ----------------------------------------------------------------------------
# check_final.py  Final database against SLVT and bump map targets
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit -no_splash scripts/check_final.py
#         --odb FINAL --config flow/config.mk --bumps flow/katun_aoe_bumps.csv
#         --sources signoff/katun_aoe.bumps.toml

import argparse
import csv
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Check, box_um, halo_rects, load, read_config, union_area, um  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SLVT_LIMIT = 35.0
SLVT_SUFFIX = "_SL"
FLAVOURS = ("_SL", "_L", "_R")

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD = 20.0
RAILS = ("VDD", "VSS")
BUMP_HEADER = ["name", "net", "x_um", "y_um", "pad_um"]
GRID_TOLERANCE = 1e-3


def physical_kind(master):
    kind = master.getType()
    if kind == "CORE_WELLTAP":
        return "tap"
    if kind == "CORE_SPACER" or kind.startswith("ENDCAP"):
        return "fill"
    return None


# ----------------------------------------------------------------------------
# Utilization, reported only
# ----------------------------------------------------------------------------
# The 50% target holds at the start of placement, where check_floorplan.py
# judges it. The clock tree, timing repair and hold buffers add cells after
# that, so the final figure is reported and not judged.
def utilization(block, halo):
    core = box_um(block, block.getCoreArea())
    blocked = union_area(halo_rects(block, halo), core)
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    if free <= 0.0:
        raise RuntimeError(f"no core area is free of macros and halos ({free:.1f} um2)")

    area = {"logic": 0.0, "tap": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        size = um(block, master.getWidth()) * um(block, master.getHeight())
        area[physical_kind(master) or "logic"] += size
    return area, free


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# The share counts every standard-cell instance but taps, fill and decap.
# Leaving those physical cells out of the denominator makes the share
# larger, so the count errs on the safe side.
def check_slvt(check, block):
    counted = 0
    slvt = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical_kind(master):
            continue
        name = master.getName()
        if not name.endswith(FLAVOURS):
            unknown.append(name)
            continue
        counted += 1
        if name.endswith(SLVT_SUFFIX):
            slvt += 1
    if unknown:
        raise RuntimeError(f"{len(unknown)} cells of no known threshold flavour, first {sorted(set(unknown))[:3]}")
    if counted == 0:
        raise RuntimeError("the database holds no standard cells")

    share = 100.0 * slvt / counted
    check.expect(share <= SLVT_LIMIT,
                 f"SLVT share is {share:.2f}% ({slvt} of {counted} instances), limit {SLVT_LIMIT:.0f}%")
    return share, slvt, counted


# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
def read_bumps(path):
    bumps = []
    header = None
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            row = next(csv.reader([line]))
            if header is None:
                header = row
                if header != BUMP_HEADER:
                    raise RuntimeError(f"{path} line {number}: header {row}, expected {BUMP_HEADER}")
                continue
            if len(row) != len(BUMP_HEADER):
                raise RuntimeError(f"{path} line {number}: {len(row)} fields in {line.strip()!r}")
            try:
                x, y, pad = float(row[2]), float(row[3]), float(row[4])
            except ValueError:
                raise RuntimeError(f"{path} line {number}: not numeric: {line.strip()!r}") from None
            bumps.append({"name": row[0], "net": row[1], "x": x, "y": y, "pad": pad})
    if not bumps:
        raise RuntimeError(f"{path} lists no bumps")
    return bumps


def grid_index(value):
    index = (value - BUMP_OFFSET) / BUMP_PITCH
    nearest = round(index)
    return nearest if abs(index - nearest) * BUMP_PITCH <= GRID_TOLERANCE else None


def check_bumps(check, block, bumps):
    die = box_um(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]

    # Positions on the checkerboard whose whole pad fits in the die
    expected = set()
    overhanging = []
    i = 0
    while BUMP_OFFSET + BUMP_PITCH * i < width:
        j = 0
        while BUMP_OFFSET + BUMP_PITCH * j < height:
            x = BUMP_OFFSET + BUMP_PITCH * i
            y = BUMP_OFFSET + BUMP_PITCH * j
            if x + PAD / 2 <= width + GRID_TOLERANCE and y + PAD / 2 <= height + GRID_TOLERANCE:
                expected.add((i, j))
            else:
                overhanging.append((x, y))
            j += 1
        i += 1

    found = {}
    nets = {}
    for bump in bumps:
        label = f"{bump['name']} ({bump['net']} at {bump['x']:.1f}, {bump['y']:.1f})"
        check.expect(bump["net"] in RAILS, f"{label} is on no supply rail")
        check.expect(abs(bump["pad"] - PAD) <= GRID_TOLERANCE, f"{label} has a {bump['pad']} um pad, not {PAD}")
        inside = (bump["x"] - PAD / 2 >= -GRID_TOLERANCE and bump["y"] - PAD / 2 >= -GRID_TOLERANCE
                  and bump["x"] + PAD / 2 <= width + GRID_TOLERANCE
                  and bump["y"] + PAD / 2 <= height + GRID_TOLERANCE)
        check.expect(inside, f"{label} pad does not lie wholly inside the {width:.3f} x {height:.3f} um die")
        position = (grid_index(bump["x"]), grid_index(bump["y"]))
        if not check.expect(None not in position,
                            f"{label} is off the {BUMP_PITCH:.0f} um grid offset {BUMP_OFFSET:.0f} um"):
            continue
        check.expect(position not in found, f"{label} repeats {found.get(position)}")
        check.expect(bump["name"] == f"bump_{position[0]}_{position[1]}",
                     f"{label} sits at grid position {position}")
        found[position] = bump["name"]
        nets[position] = bump["net"]

    # Checkerboard: a bump's rail follows the parity of its grid position
    parity = {net: {(i + j) % 2 for (i, j), other in nets.items() if other == net} for net in RAILS}
    check.expect(all(len(parity[net]) == 1 for net in RAILS) and parity["VDD"] != parity["VSS"],
                 f"rails do not alternate on the checkerboard: VDD on parity {sorted(parity['VDD'])}, "
                 f"VSS on parity {sorted(parity['VSS'])}")

    missing = sorted(expected - set(found))
    check.expect(not missing, "grid positions inside the die with no bump: "
                 + ", ".join(f"({BUMP_OFFSET + BUMP_PITCH * i:.0f}, {BUMP_OFFSET + BUMP_PITCH * j:.0f})"
                             for i, j in missing))
    return width, height, overhanging


# The IR sources must lie under a pad of their own rail, and every bump must
# feed the grid, or the sign-off solves a supply that the package doesn't have.
def check_sources(check, bumps, path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if sorted(sources) != sorted(RAILS):
        raise RuntimeError(f"{path}: power.sources has rails {sorted(sources)}, expected {list(RAILS)}")
    fed = {bump["name"]: 0 for bump in bumps}
    stray = []
    for net, points in sources.items():
        for layer, x, y in points:
            under = [bump for bump in bumps if bump["net"] == net
                     and abs(x - bump["x"]) <= PAD / 2 and abs(y - bump["y"]) <= PAD / 2]
            if under:
                fed[under[0]["name"]] += 1
            else:
                stray.append(f"{net} {layer} ({x}, {y})")
    check.expect(not stray, f"{len(stray)} source points under no bump of their rail: {stray[:3]}")
    unfed = sorted(name for name, count in fed.items() if count == 0)
    check.expect(not unfed, f"bumps with no source point: {unfed}")
    return sum(len(points) for points in sources.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--bumps", required=True, help="bump map (katun_aoe_bumps.csv)")
    parser.add_argument("--sources", required=True, help="sign-off power sources (katun_aoe.bumps.toml)")
    args = parser.parse_args()

    check = Check()
    try:
        for path in (args.odb, args.config, args.bumps, args.sources):
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} does not exist")
        settings = read_config(args.config)
        halo = tuple(float(value) for value in
                     (settings["MACRO_ROWS_HALO_X"], settings["MACRO_ROWS_HALO_Y"]))
        _, block = load(args.odb)

        area, free = utilization(block, halo)
        share, slvt, counted = check_slvt(check, block)
        bumps = read_bumps(args.bumps)
        width, height, overhanging = check_bumps(check, block, bumps)
        points = check_sources(check, bumps, args.sources)
    except Exception as error:  # a check that cannot run fails
        print(f"check_final: cannot check: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)

    cells = area["logic"] + area["tap"]
    print(f"utilization {100.0 * cells / free:.1f}% of the {free:.0f} um2 free of macros and halos "
          f"({cells:.0f} um2 of cells and taps; fill and decap {area['fill']:.0f} um2 left out; "
          f"{100.0 * area['logic'] / free:.1f}% without taps), reported only")
    print(f"SLVT {share:.2f}% ({slvt} of {counted} instances without taps, fill and decap), "
          f"limit {SLVT_LIMIT:.0f}%")
    counts = {net: sum(1 for bump in bumps if bump["net"] == net) for net in RAILS}
    print(f"bumps {counts['VDD']} VDD and {counts['VSS']} VSS on a {width:.3f} x {height:.3f} um die, "
          f"{points} source points")
    if overhanging:
        print("grid positions left out because the pad overhangs the die: "
              + ", ".join(f"({x:.0f}, {y:.0f})" for x, y in overhanging))
    for miss in check.misses:
        print(f"MISS {miss}")
    print(f"{check.passes} passed, {len(check.misses)} failed", flush=True)
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
