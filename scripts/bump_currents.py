# ----------------------------------------------------------------------------
# bump_currents.py  Current of each bump from the sign-off's grid currents
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import os
import sys
import tomllib

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUMP_HEADER = ["name", "net", "x_um", "y_um", "pad_um"]
RAILS = ("VDD", "VSS")
TOLERANCE_UM = 0.001


class Unreadable(Exception):
    pass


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


def read_sources(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    with open(path, "rb") as handle:
        try:
            power = tomllib.load(handle)["power"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise Unreadable(f"{path}: {error}") from None
    sources = {}
    for net in RAILS:
        points = power.get("sources", {}).get(net)
        if not points:
            raise Unreadable(f"{path} gives no sources.{net}")
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    return sources


# Each source is an ideal supply, so every current at it flows away from it
# (VDD) or into it (VSS), and a segment between two source nodes carries
# none. The sign-off feeds each source point over a square pin on its layer,
# and the grid usually has no node at the point itself, so every node inside
# the square belongs to the source. The bump's current is then the sum over
# the segments that leave its source nodes.
def read_currents(path, points, source_um):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    half = source_um / 2 + TOLERANCE_UM
    buckets = {}
    for index, (layer, x, y) in enumerate(points):
        for column in range(math.floor(x - half), math.floor(x + half) + 1):
            buckets.setdefault((layer, column), []).append(index)

    def source_of(layer, x, y):
        for index in buckets.get((layer, math.floor(x)), ()):
            _, source_x, source_y = points[index]
            if abs(x - source_x) <= half and abs(y - source_y) <= half:
                return index
        return None

    at_point = [0.0] * len(points)
    touched = [0] * len(points)
    segments = 0
    largest = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if header != CURRENT_HEADER:
            raise Unreadable(f"{path} line 1: header {header}, expected {CURRENT_HEADER}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != 7:
                raise Unreadable(f"{path} line {number}: {len(row)} fields")
            try:
                x0, y0, x1, y1, current = (float(row[1]), float(row[2]), float(row[4]), float(row[5]),
                                           abs(float(row[6])))
            except ValueError:
                raise Unreadable(f"{path} line {number}: not numeric: {row}") from None
            segments += 1
            ends = [source_of(row[0].strip(), x0, y0), source_of(row[3].strip(), x1, y1)]
            if largest is None or current > largest[0]:
                largest = (current, row[0].strip(), x0, y0, row[3].strip(), x1, y1)
            if ends[0] is not None and ends[1] is not None:
                continue
            for index in ends:
                if index is not None:
                    at_point[index] += current
                    touched[index] += 1
    if not segments:
        raise Unreadable(f"{path} holds no segment")
    missing = [points[index] for index, count in enumerate(touched) if count == 0]
    if missing:
        raise Unreadable(f"{path}: {len(missing)} of {len(points)} source points touch no segment, "
                         f"for instance {missing[0]}")
    return at_point, segments, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder with ir/NET.current.csv")
    parser.add_argument("--bumps", required=True, help="bump map (katun_aoe_bumps.csv)")
    parser.add_argument("--sources", required=True, help="source points (katun_aoe.bumps.toml)")
    parser.add_argument("--source-um", type=float, default=1.6,
                        help="side of the square pin over which the sign-off feeds each source point")
    parser.add_argument("--scale", type=float, default=1.25, help="power scale of the second column")
    parser.add_argument("--out", help="table written here as well")
    args = parser.parse_args()

    lines = []
    try:
        bumps = read_bumps(args.bumps)
        sources = read_sources(args.sources)
        lines.append(f"{'bump':<10} {'rail':<4} {'x_um':>7} {'points':>6} {'current_mA':>10} "
                     f"{f'x{args.scale:g}_mA':>10}")
        for net in RAILS:
            points = sources[net]
            at_point, segments, largest = read_currents(
                os.path.join(args.signoff, "ir", f"{net}.current.csv"), points, args.source_um)
            total = 0.0
            for bump in (bump for bump in bumps if bump["net"] == net):
                half = bump["pad"] / 2 + TOLERANCE_UM
                under = [index for index, (_, x, y) in enumerate(points)
                         if abs(x - bump["x"]) <= half and abs(y - bump["y"]) <= half]
                if not under:
                    raise Unreadable(f"{bump['name']} has no source point under its pad")
                current = 1e3 * sum(at_point[index] for index in under)
                total += current
                lines.append(f"{bump['name']:<10} {net:<4} {bump['x']:7.1f} {len(under):6d} {current:10.1f} "
                             f"{args.scale * current:10.1f}")
            lines.append(f"{net + ' total':<15} {'':>7} {len(points):6d} {total:10.1f} {args.scale * total:10.1f}"
                         f"  ({segments} segments)")
            amps, layer0, x0, y0, layer1, x1, y1 = largest
            lines.append(f"{net} largest segment {1e3 * amps:.2f} mA, {layer0} ({x0:.3f}, {y0:.3f}) "
                         f"to {layer1} ({x1:.3f}, {y1:.3f})")
    except (Unreadable, OSError) as error:
        print(f"bump_currents: cannot measure: {error}", flush=True)
        sys.exit(2)

    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out + ".part", "w") as handle:
            handle.write(text)
        os.replace(args.out + ".part", args.out)
    print(text, end="", flush=True)


if __name__ == "__main__":
    main()
