# ----------------------------------------------------------------------------
# ir_maps.py  Static drop maps per rail at 1.25 times virus power
# ----------------------------------------------------------------------------
# Run as: python3 scripts/ir_maps.py --signoff OUT --bumps flow/katun_aoe_bumps.csv
#         --out DIR [--plan build/flow/floorplan/katun_aoe_plan.json]
# OUT is the --out folder of a sign-off run that included power and ir.

import argparse
import csv
import json
import math
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

# ----------------------------------------------------------------------------
# Scale and limits
# ----------------------------------------------------------------------------
# The sign-off solves the drop at the workload's power and at the typical
# corner's 0.7 V. Static drop is linear in the load current, so the drop at
# 1.25 times the power is 1.25 times the solved drop.
SUPPLY = 0.7
POWER_SCALE = 1.25
LIMIT_PCT = 3.0
RAILS = {"VDD": "POWER", "VSS": "GROUND"}

# Every map uses the same colour scale, from zero to the limit, so that maps
# of different runs can be compared side by side.
SCALE_MV = LIMIT_PCT / 100.0 * SUPPLY * 1e3

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BUMP_HEADER = ["name", "net", "x_um", "y_um", "pad_um"]
BIN = 1.0
EDGE_TOLERANCE = 0.01
VOLTAGE_TOLERANCE = 1e-6


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_voltages(path, net, die):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise Unreadable(f"{path} is empty")
        if header != VOLTAGE_HEADER:
            raise Unreadable(f"{path} line 1: header {header}, expected {VOLTAGE_HEADER}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(VOLTAGE_HEADER):
                raise Unreadable(f"{path} line {line}: {len(row)} fields in {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path} line {line}: not numeric: {row}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Unreadable(f"{path} line {line}: not finite: {row}")
            if not (die[0] - EDGE_TOLERANCE <= x <= die[2] + EDGE_TOLERANCE
                    and die[1] - EDGE_TOLERANCE <= y <= die[3] + EDGE_TOLERANCE):
                raise Unreadable(f"{path} line {line}: ({x}, {y}) lies outside the die {die}")
            nodes.append((row[0].replace("\\", ""), x, y, volts))
    if not nodes:
        raise Unreadable(f"{path} holds no node")

    # A node beyond its rail means the run's supply was not 0.7 V.
    if RAILS[net] == "POWER":
        highest = max(node[3] for node in nodes)
        if highest > SUPPLY + VOLTAGE_TOLERANCE:
            raise Unreadable(f"{path}: a node at {highest:.6f} V lies above the {SUPPLY} V supply")
        drops = [SUPPLY - node[3] for node in nodes]
    else:
        lowest = min(node[3] for node in nodes)
        if lowest < -VOLTAGE_TOLERANCE:
            raise Unreadable(f"{path}: a node at {lowest:.6f} V lies below ground")
        drops = [node[3] for node in nodes]
    return nodes, numpy.array(drops)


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
            try:
                bumps.append({"name": row[0], "net": row[1], "x": float(row[2]), "y": float(row[3]),
                              "pad": float(row[4])})
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number}: {line.strip()!r}") from None
    if not bumps:
        raise Unreadable(f"{path} lists no bumps")
    return bumps


# Regions where the grid differs from its base pattern, as the floorplan
# plan lists them. A plan without the key has none.
def read_regions(path, die):
    if path is None:
        return []
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    try:
        with open(path) as handle:
            plan = json.load(handle)
    except ValueError as error:
        raise Unreadable(f"{path}: {error}") from None
    regions = []
    for number, entry in enumerate(plan.get("grid_regions", []), start=1):
        try:
            region = {"net": str(entry["net"]), "x0": float(entry["x0"]), "x1": float(entry["x1"]),
                      "layer": str(entry["layer"])}
        except (KeyError, TypeError, ValueError):
            raise Unreadable(f"{path}: grid region {number} is not net, x0, x1 and layer: {entry!r}") from None
        if region["net"] not in RAILS:
            raise Unreadable(f"{path}: grid region {number} is on {region['net']}, not a supply rail")
        if not (die[0] - EDGE_TOLERANCE <= region["x0"] < region["x1"] <= die[2] + EDGE_TOLERANCE):
            raise Unreadable(f"{path}: grid region {number} spans x = {region['x0']} to {region['x1']}, "
                             f"not within the die")
        regions.append(region)
    return regions


def lef_size(path):
    with open(path) as handle:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.MULTILINE)
    if not match:
        raise Unreadable(f"{path} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


# The sign-off's own DEF export gives the die and the macros of the solved
# layout. Macro sizes come from the platform LEF of each macro.
def read_layout(path, lef_folder):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not (units and area and section):
        raise Unreadable(f"{path} lacks its units, a rectangular die area or its components")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in area.groups())

    sizes = {}
    macros = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        re.MULTILINE)
    for name, master, x, y, orient in placed.findall(section.group(1)):
        if master not in sizes:
            lef = os.path.join(lef_folder, f"{master}.lef")
            sizes[master] = lef_size(lef) if os.path.isfile(lef) else None
        if sizes[master] is None:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name.replace("\\", ""), int(x) / scale, int(y) / scale, width, height))
    return die, macros


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def draw(net, nodes, drops, die, macros, bumps, regions, path):
    scaled = POWER_SCALE * drops * 1e3
    columns = max(1, math.ceil((die[2] - die[0]) / BIN))
    rows = max(1, math.ceil((die[3] - die[1]) / BIN))
    grid = numpy.full((rows, columns), numpy.nan)
    for (_, x, y, _), value in zip(nodes, scaled):
        column = min(columns - 1, int((x - die[0]) / BIN))
        row = min(rows - 1, int((y - die[1]) / BIN))
        if numpy.isnan(grid[row, column]) or value > grid[row, column]:
            grid[row, column] = value

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = plt.subplots(figsize=(11.0, 0.9 + 9.0 * height / width + 0.9), dpi=100)
    image = axes.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap="inferno_r",
                        vmin=0.0, vmax=SCALE_MV, interpolation="nearest", aspect="equal")
    axes.add_patch(Rectangle((die[0], die[1]), width, height, fill=False, linewidth=0.8, edgecolor="black"))
    for _, x, y, macro_width, macro_height in macros:
        axes.add_patch(Rectangle((x, y), macro_width, macro_height, fill=False, linewidth=0.7,
                                 edgecolor="tab:blue"))
    for bump in bumps:
        own = bump["net"] == net
        pad = bump["pad"]
        axes.add_patch(Rectangle((bump["x"] - pad / 2, bump["y"] - pad / 2), pad, pad, fill=False,
                                 linewidth=1.4 if own else 0.8, linestyle="-" if own else "--",
                                 edgecolor="tab:green" if own else "grey"))
        axes.text(bump["x"], bump["y"], bump["net"], ha="center", va="center", fontsize=7,
                  color="tab:green" if own else "grey")
    for region in regions:
        own = region["net"] == net
        axes.add_patch(Rectangle((region["x0"], die[1]), region["x1"] - region["x0"], height, fill=False,
                                 hatch="///" if own else "..", linewidth=0.9, linestyle="-" if own else ":",
                                 edgecolor="magenta" if own else "grey"))
        axes.text((region["x0"] + region["x1"]) / 2, die[3] - 1.0, f"{region['layer']} {region['net']}",
                  ha="center", va="top", fontsize=6, color="magenta" if own else "grey")
    worst = int(numpy.argmax(scaled))
    axes.plot(nodes[worst][1], nodes[worst][2], marker="x", color="tab:cyan", markersize=8, markeredgewidth=2)

    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"katun_aoe {net} static drop at {POWER_SCALE:g} x workload power "
                   f"(sign-off drop x {POWER_SCALE:g}), worst {scaled[worst]:.1f} mV "
                   f"= {scaled[worst] / (SUPPLY * 10):.2f}% of {SUPPLY} V", fontsize=9)
    bar = figure.colorbar(image, ax=axes, extend="max", fraction=0.03, pad=0.06)
    bar.set_label(f"drop (mV), fixed scale 0 to {LIMIT_PCT:g}% of {SUPPLY} V", fontsize=8)
    percent = bar.ax.secondary_yaxis("left", functions=(lambda mv: mv / (SUPPLY * 10),
                                                        lambda pct: pct * SUPPLY * 10))
    percent.set_ylabel("% of supply", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    percent.tick_params(labelsize=7)
    figure.savefig(path, dpi=100, bbox_inches="tight")
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder with ir/ and layout/")
    parser.add_argument("--bumps", required=True, help="bump map (katun_aoe_bumps.csv)")
    parser.add_argument("--out", required=True, help="folder for the maps and the summary")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--plan", help="floorplan plan (katun_aoe_plan.json), for its grid regions")
    args = parser.parse_args()

    lines = []
    try:
        die, macros = read_layout(os.path.join(args.signoff, "layout", "final.def"),
                                  os.path.join(args.flow_home, "platforms", "asap7", "lef"))
        bumps = read_bumps(args.bumps)
        regions = read_regions(args.plan, die)
        solved = {}
        for net in RAILS:
            solved[net] = read_voltages(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"), net, die)
        os.makedirs(args.out, exist_ok=True)
        for net, (nodes, drops) in solved.items():
            path = os.path.join(args.out, f"katun_aoe_ir_{net}.png")
            draw(net, nodes, drops, die, macros, bumps, regions, path)
            worst = int(numpy.argmax(drops))
            name, x, y, _ = nodes[worst]
            solved_mv = drops[worst] * 1e3
            lines.append(f"{net:<4} worst {POWER_SCALE * solved_mv:6.2f} mV {POWER_SCALE * solved_mv / (SUPPLY * 10):5.2f}% "
                         f"at {POWER_SCALE:g} x power ({solved_mv:.2f} mV {solved_mv / (SUPPLY * 10):.2f}% as solved) "
                         f"at ({x:.2f}, {y:.2f}) um on {name}, {len(nodes)} nodes, map {path} "
                         f"({os.path.getsize(path) // 1024} kB)")
    except Unreadable as error:
        print(f"ir_maps: cannot map: {error}", flush=True)
        sys.exit(2)

    lines.append(f"{len(macros)} macros, {len(regions)} grid regions and {len(bumps)} bumps drawn; "
                 f"colour scale fixed at 0 to {SCALE_MV:.1f} mV; the specification's limit is "
                 f"{LIMIT_PCT:g}% of {SUPPLY} V at {POWER_SCALE:g} x power, judged by the sign-off's ir check")
    with open(os.path.join(args.out, "katun_aoe_ir.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)


if __name__ == "__main__":
    main()
