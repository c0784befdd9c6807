# ----------------------------------------------------------------------------
# damage_supply.py  Placed database with one open supply pin
# ----------------------------------------------------------------------------
# Writes a deliberately damaged copy of a database, in which one supply pin
# of one instance is taken off its net, so the placement checks must fail.
# Run as: openroad -python -exit -no_splash tests/faults/damage_supply.py
#         --odb GOOD --out DAMAGED --inst NAME --pin VDD

import argparse
import os

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="good database")
    parser.add_argument("--out", required=True, help="damaged copy")
    parser.add_argument("--inst", required=True, help="instance, by its name as the checks print it")
    parser.add_argument("--pin", required=True, help="supply pin of the instance")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        raise RuntimeError(f"{args.odb} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    inst = next((inst for inst in block.getInsts() if inst.getName().replace("\\", "") == args.inst), None)
    if inst is None:
        raise RuntimeError(f"{args.odb} has no instance {args.inst}")
    iterm = inst.findITerm(args.pin)
    if iterm is None or iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
        raise RuntimeError(f"{args.inst} has no supply pin {args.pin}")
    net = iterm.getNet()
    if net is None:
        raise RuntimeError(f"{args.inst}/{args.pin} is open in the good database already")

    held = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    iterm.disconnect()
    inst.setDoNotTouch(held)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    odb.write_db(db, args.out)
    print(f"damage_supply: {args.inst}/{args.pin} taken off {net.getName()}", flush=True)


if __name__ == "__main__":
    main()
