#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_bumps.py  Damaged bump maps for the bump check failure tests
# ----------------------------------------------------------------------------
# Writes a deliberately damaged copy of a bump map, with one fault of the
# chosen kind, for a failure test of the bump map check.

import argparse
import sys

KINDS = {
    "missing":     "the middle bump removed",
    "swapped_net": "the middle bump moved to the other rail",
    "off_grid":    "the middle bump moved 5 um east, off the grid",
    "overhang":    "a bump added one pitch east of the last, its pad over the die edge",
    "unparsed":    "the middle bump written with ';' between its fields",
}
HEADER = "name,net,x_um,y_um,pad_um"
PITCH = 50.0
OFF_GRID = 5.0
OTHER_RAIL = {"VDD": "VSS", "VSS": "VDD"}


def main():
    parser = argparse.ArgumentParser(description="Write a bump map with one deliberate fault")
    parser.add_argument("--kind", required=True, choices=sorted(KINDS))
    parser.add_argument("--in", dest="source", required=True, help="good bump map")
    parser.add_argument("--out", required=True, help="damaged copy")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines()
    if HEADER not in lines:
        raise RuntimeError(f"{args.source} has no header line {HEADER!r}")
    first = lines.index(HEADER) + 1
    rows = [number for number in range(first, len(lines))
            if lines[number].strip() and not lines[number].startswith("#")]
    if len(rows) < 3:
        raise RuntimeError(f"{args.source} lists {len(rows)} bumps, too few to damage one in the middle")
    middle = rows[len(rows) // 2]
    fields = lines[middle].split(",")
    if len(fields) != 5 or fields[1] not in OTHER_RAIL:
        raise RuntimeError(f"{args.source} line {middle + 1} is not a bump: {lines[middle]!r}")

    if args.kind == "missing":
        del lines[middle]
    elif args.kind == "swapped_net":
        fields[1] = OTHER_RAIL[fields[1]]
        lines[middle] = ",".join(fields)
    elif args.kind == "off_grid":
        fields[2] = f"{float(fields[2]) + OFF_GRID:.1f}"
        lines[middle] = ",".join(fields)
    elif args.kind == "unparsed":
        lines[middle] = ";".join(fields)
    else:
        # The good map holds every grid position whose pad fits, so the next
        # position east of the easternmost bump overhangs the die.
        bumps = [lines[number].split(",") for number in rows]
        last = max(bumps, key=lambda bump: (float(bump[2]), -float(bump[3])))
        column, row = (int(part) for part in last[0].split("_")[1:3])
        x = float(last[2]) + PITCH
        lines.insert(rows[-1] + 1, f"bump_{column + 1}_{row},{OTHER_RAIL[last[1]]},{x:.1f},{last[3]},{last[4]}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}: {KINDS[args.kind]}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"damage_bumps: {type(error).__name__}: {error}")
        sys.exit(1)
