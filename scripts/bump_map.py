# ----------------------------------------------------------------------------
# bump_map.py  Bump map picture over straps and macros
# ----------------------------------------------------------------------------
# Run in two steps, the first in OpenROAD's Python and the second with
# matplotlib:
#   openroad -python -exit -no_splash scripts/bump_map.py layout --odb FINAL --out LAYOUT.json
#   python3 scripts/bump_map.py draw --layout LAYOUT.json --bumps BUMPS.csv --out BUMPS.png

import argparse
import csv
import json
import os
import sys

BUMP_HEADER = ["name", "net", "x_um", "y_um", "pad_um"]
RAILS = {"VDD": "tab:red", "VSS": "tab:blue"}
STRAP_LAYER = "M9"
PICTURE_LIMIT = 150 * 1024


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout from the final database
# ----------------------------------------------------------------------------
def extract(odb_path, out_path):
    import odb

    if not os.path.isfile(odb_path):
        raise Unreadable(f"{odb_path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{odb_path} holds no design")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / units, shape.yMin() / units, shape.xMax() / units, shape.yMax() / units]

    macros = [{"name": inst.getName(), "master": inst.getMaster().getName(), "box": box(inst.getBBox())}
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == STRAP_LAYER:
                    straps.append({"net": net.getName(), "box": box(shape)})
    if not straps:
        raise Unreadable(f"{odb_path} has no {STRAP_LAYER} supply wires")

    layout = {"design": block.getName(), "die": box(block.getDieArea()), "macros": macros, "straps": straps}
    with open(out_path + ".part", "w") as handle:
        json.dump(layout, handle, indent=1)
    os.replace(out_path + ".part", out_path)
    print(f"bump_map: {out_path}: {len(macros)} macros, {len(straps)} {STRAP_LAYER} straps")


# ----------------------------------------------------------------------------
# Inputs of the picture
# ----------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    try:
        with open(path) as handle:
            layout = json.load(handle)
        die = [float(value) for value in layout["die"]]
        macros = [(item["name"], [float(value) for value in item["box"]]) for item in layout["macros"]]
        straps = [(item["net"], [float(value) for value in item["box"]]) for item in layout["straps"]]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {type(error).__name__}: {error}") from None
    if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1]:
        raise Unreadable(f"{path}: die {die}")
    return layout.get("design", "katun_aoe"), die, macros, straps


def read_bumps(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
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
                    raise Unreadable(f"{path} line {number}: header {row}, expected {BUMP_HEADER}")
                continue
            if len(row) != len(BUMP_HEADER):
                raise Unreadable(f"{path} line {number}: {len(row)} fields in {line.strip()!r}")
            try:
                x, y, pad = float(row[2]), float(row[3]), float(row[4])
            except ValueError:
                raise Unreadable(f"{path} line {number}: not numeric: {line.strip()!r}") from None
            if row[1] not in RAILS:
                raise Unreadable(f"{path} line {number}: {row[1]} is no supply rail")
            if pad <= 0.0:
                raise Unreadable(f"{path} line {number}: pad of {pad} um")
            if any(bump["name"] == row[0] for bump in bumps):
                raise Unreadable(f"{path} line {number}: {row[0]} is listed twice")
            bumps.append({"name": row[0], "net": row[1], "x": x, "y": y, "pad": pad})
    if not bumps:
        raise Unreadable(f"{path} lists no bumps")
    return bumps


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def draw(design, die, macros, straps, bumps, out_path):
    import matplotlib

    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Patch, Rectangle

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = plt.subplots(figsize=(11.0, 1.4 + 9.5 * height / width), dpi=100)
    axes.add_patch(Rectangle((die[0], die[1]), width, height, fill=False, linewidth=1.0, edgecolor="black"))

    for _, (x0, y0, x1, y1) in macros:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="0.85", edgecolor="0.35",
                                 linewidth=0.7))
    for net, (x0, y0, x1, y1) in straps:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, linewidth=0, alpha=0.35,
                                 facecolor=RAILS.get(net, "grey")))
    for bump in bumps:
        half = bump["pad"] / 2
        colour = RAILS[bump["net"]]
        axes.add_patch(Rectangle((bump["x"] - half, bump["y"] - half), bump["pad"], bump["pad"],
                                 facecolor=colour, edgecolor="black", linewidth=0.8, alpha=0.55))
        axes.text(bump["x"], bump["y"] + 1.5, bump["net"], ha="center", va="bottom", fontsize=7,
                  fontweight="bold")
        axes.text(bump["x"], bump["y"] - 1.5, f"{bump['name']}\n({bump['x']:g}, {bump['y']:g})",
                  ha="center", va="top", fontsize=5.5)

    handles = [Patch(facecolor=RAILS[net], alpha=0.55, edgecolor="black", label=f"{net} bump")
               for net in RAILS]
    handles += [Patch(facecolor=RAILS[net], alpha=0.35, label=f"{net} {STRAP_LAYER} strap") for net in RAILS]
    handles.append(Patch(facecolor="0.85", edgecolor="0.35", label="macro"))
    axes.legend(handles=handles, loc="upper center", bbox_to_anchor=(0.5, -0.22), ncol=5, fontsize=7,
                frameon=False)
    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 2, die[3] + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)", fontsize=8)
    axes.set_ylabel("y (um)", fontsize=8)
    axes.tick_params(labelsize=7)
    counts = {net: sum(1 for bump in bumps if bump["net"] == net) for net in RAILS}
    axes.set_title(f"{design} bumps, {width:.3f} x {height:.3f} um, {counts['VDD']} VDD and "
                   f"{counts['VSS']} VSS, {bumps[0]['pad']:g} um pads on {STRAP_LAYER}", fontsize=9)
    figure.savefig(out_path + ".part.png", dpi=100, bbox_inches="tight")
    plt.close(figure)
    size = os.path.getsize(out_path + ".part.png")
    if size > PICTURE_LIMIT:
        raise Unreadable(f"{out_path} would take {size // 1024} kB, over {PICTURE_LIMIT // 1024} kB")
    os.replace(out_path + ".part.png", out_path)
    return size


def main():
    parser = argparse.ArgumentParser(description="Bump map picture of the final database")
    steps = parser.add_subparsers(dest="step", required=True)
    layout_step = steps.add_parser("layout", help="die, macros and straps of the database, in OpenROAD")
    layout_step.add_argument("--odb", required=True)
    layout_step.add_argument("--out", required=True, help="layout JSON")
    draw_step = steps.add_parser("draw", help="picture of the bumps over the layout")
    draw_step.add_argument("--layout", required=True, help="layout JSON of the first step")
    draw_step.add_argument("--bumps", required=True, help="bump map (katun_aoe_bumps.csv)")
    draw_step.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        if args.step == "layout":
            extract(args.odb, args.out)
            return
        design, die, macros, straps = read_layout(args.layout)
        bumps = read_bumps(args.bumps)
        size = draw(design, die, macros, straps, bumps, args.out)
    except Unreadable as error:
        print(f"bump_map: cannot draw: {error}", flush=True)
        sys.exit(2)
    print(f"bump_map: {args.out}: {len(bumps)} bumps, {len(macros)} macros, {len(straps)} "
          f"{STRAP_LAYER} straps ({size // 1024} kB)")


if __name__ == "__main__":
    main()
