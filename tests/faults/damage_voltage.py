#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_voltage.py  Damaged IR voltage files for IR map failure tests
# ----------------------------------------------------------------------------
# Copies the ir/ folder of a sign-off output and deliberately damages one
# voltage file of the copy, for a failure test of the IR maps. The copy's
# layout/ is a link to the original, so the maps read the same die.

import argparse
import os
import shutil
import sys

KINDS = {
    "missing":      "file removed",
    "empty":        "file emptied",
    "header_only":  "only the header line kept",
    "bad_line":     "the middle node line cut short by its last field",
    "above_supply": "the middle node set 12 mV above the supply",
    "below_ground": "the middle node set 12 mV below ground",
}
RAIL_OF_KIND = {"above_supply": "VDD", "below_ground": "VSS"}
SUPPLY = 0.7
EXCESS = 0.012
STAMP = ".damaged_voltage"


def fresh_folder(path):
    if os.path.exists(path):
        if os.listdir(path) and not os.path.exists(os.path.join(path, STAMP)):
            raise RuntimeError(f"{path} holds files that this script did not write")
        shutil.rmtree(path)
    os.makedirs(path)
    open(os.path.join(path, STAMP), "w").close()


def main():
    parser = argparse.ArgumentParser(description="Copy a sign-off ir/ folder with one damaged voltage file")
    parser.add_argument("--kind", required=True, choices=sorted(KINDS))
    parser.add_argument("--signoff", required=True, help="good sign-off output folder with ir/ and layout/")
    parser.add_argument("--out", required=True, help="damaged copy of the sign-off output folder")
    parser.add_argument("--net", choices=["VDD", "VSS"], default=None,
                        help="rail whose file is damaged (default VDD, fixed for above_supply and below_ground)")
    args = parser.parse_args()

    net = RAIL_OF_KIND.get(args.kind, args.net or "VDD")
    if args.net and args.net != net:
        raise RuntimeError(f"{args.kind} damages the {net} file, not {args.net}")
    layout = os.path.abspath(os.path.join(args.signoff, "layout"))
    if not os.path.isfile(os.path.join(layout, "final.def")):
        raise RuntimeError(f"{layout}/final.def does not exist")
    for rail in ("VDD", "VSS"):
        if not os.path.isfile(os.path.join(args.signoff, "ir", f"{rail}.voltage.csv")):
            raise RuntimeError(f"{args.signoff}/ir/{rail}.voltage.csv does not exist")

    fresh_folder(args.out)
    shutil.copytree(os.path.join(args.signoff, "ir"), os.path.join(args.out, "ir"))
    os.symlink(layout, os.path.join(args.out, "layout"))
    target = os.path.join(args.out, "ir", f"{net}.voltage.csv")

    if args.kind == "missing":
        os.remove(target)
    else:
        with open(target) as handle:
            lines = handle.read().splitlines()
        if len(lines) < 3:
            raise RuntimeError(f"{target} holds {len(lines) - 1} nodes, too few to damage one in the middle")
        middle = len(lines) // 2
        fields = lines[middle].split(",")
        if args.kind == "empty":
            lines = []
        elif args.kind == "header_only":
            lines = lines[:1]
        elif args.kind == "bad_line":
            lines[middle] = ",".join(fields[:-1])
        elif args.kind == "above_supply":
            lines[middle] = ",".join(fields[:-1] + [f"{SUPPLY + EXCESS:.6f}"])
        else:
            lines[middle] = ",".join(fields[:-1] + [f"{-EXCESS:.6f}"])
        with open(target, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    print(f"wrote {args.out}: {net}.voltage.csv {KINDS[args.kind]}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"damage_voltage: {type(error).__name__}: {error}")
        sys.exit(1)
