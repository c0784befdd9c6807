# ----------------------------------------------------------------------------
# spare_view.py  Spare cell view of the final database
# ----------------------------------------------------------------------------
# Run in OpenROAD's Python:
#   openroad -python -exit -no_splash scripts/spare_view.py --odb FINAL --halo 2 --out SPARES.csv

import argparse
import csv
import re
import sys

import odb

FLOP_PREFIX = "SDFH"
TIE_PREFIX = "TIELO"


def fail(message):
    print(f"FAIL spares: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--halo", type=float, required=True, help="macro halo, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="spares that an ECO has taken, one instance a line")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        fail(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Spares taken by an ECO leave the view. Every other spare must still
    # be free.
    used = set()
    if args.used:
        try:
            with open(args.used) as stream:
                used = {line.strip() for line in stream if line.strip()}
        except OSError as error:
            fail(f"cannot read {args.used}: {error}")
        for name in sorted(used):
            inst = block.findInst(name)
            if inst is None or not name.startswith("spare_"):
                fail(f"{name} in {args.used} is not a spare of {args.odb}")

    # Macro keep-outs
    keepouts = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            keepouts.append((box.xMin() / units - args.halo, box.yMin() / units - args.halo,
                             box.xMax() / units + args.halo, box.yMax() / units + args.halo))

    rows = []
    misses = []
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master.isFiller():
            continue
        cells += 1
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        if name in used:
            continue
        box = inst.getBBox()
        x0, y0, x1, y1 = (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)
        rows.append((name, master.getName(), x0, y0))
        kind = master.getName()

        if inst.getPlacementStatus() not in ("PLACED", "LOCKED", "FIRM"):
            misses.append(f"{name} is not placed")
        for kx0, ky0, kx1, ky1 in keepouts:
            if x1 > kx0 and x0 < kx1 and y1 > ky0 and y0 < ky1:
                misses.append(f"{name} lies under a macro or its halo")
        if kind.startswith(TIE_PREFIX):
            if not inst.isDoNotTouch():
                misses.append(f"{name} has no dont_touch")
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND") and (
                        iterm.getNet() is None or iterm.getNet().getSigType() != mterm.getSigType()):
                    misses.append(f"{name}/{mterm.getName()} is on no {mterm.getSigType().lower()} net")
            continue

        # Supplies on their nets, inputs tied low, outputs open
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                if iterm.getNet() is None or iterm.getNet().getSigType() != mterm.getSigType():
                    misses.append(f"{name}/{mterm.getName()} is on no {mterm.getSigType().lower()} net")
                continue
            net = iterm.getNet()
            if mterm.getIoType() == "OUTPUT":
                if net is not None:
                    misses.append(f"{name}/{mterm.getName()} drives {net.getName()}")
                continue
            if kind.startswith(FLOP_PREFIX) and mterm.getName() == "CLK":
                continue
            driver = net.getFirstOutput() if net is not None else None
            if driver is None or not driver.getInst().getMaster().getName().startswith(TIE_PREFIX):
                misses.append(f"{name}/{mterm.getName()} is not tied")
        if kind.startswith(FLOP_PREFIX):
            if inst.isDoNotTouch():
                misses.append(f"{name} is a flop with dont_touch, which stops the tree builder")
            clock = inst.findITerm("CLK").getNet()
            if clock is None or clock.getSigType() != "CLOCK":
                misses.append(f"{name} has no clock")
        elif not inst.isDoNotTouch():
            misses.append(f"{name} has no dont_touch")

    if not rows:
        fail(f"no spare cell in {args.odb}")
    rows.sort()
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "cell", "x_um", "y_um"])
        for name, cell, x, y in rows:
            writer.writerow([name, cell, f"{x:.3f}", f"{y:.3f}"])

    counts = {}
    for _, cell, _, _ in rows:
        stem = cell.split("_")[0]
        counts[stem] = counts.get(stem, 0) + 1
    mix = ", ".join(f"{stem} {count}" for stem, count in sorted(counts.items()))
    clusters = len({re.match(r"spare_c\d+_r\d+", name).group(0) for name, _, _, _ in rows
                    if re.match(r"spare_c\d+_r\d+", name)})
    print(f"KATUN spares {len(rows)} cells in {clusters} clusters, "
          f"{100.0 * len(rows) / cells:.2f}% of {cells} cells: {mix}", flush=True)
    if used:
        print(f"KATUN spares {len(used)} taken by an ECO and left out: {', '.join(sorted(used))}", flush=True)
    for miss in misses[:20]:
        print(f"FAIL spares: {miss}")
    if misses:
        print(f"FAIL spares: {len(misses)} faults", flush=True)
        sys.exit(1)
    print("PASS spares", flush=True)


if __name__ == "__main__":
    main()
