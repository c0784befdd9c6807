# ----------------------------------------------------------------------------
# slvt_swap.py  Damaged database for the SLVT share failure test
# ----------------------------------------------------------------------------
# Writes a deliberately damaged copy of a database, in which every second
# logic cell is swapped to its SLVT twin, so the SLVT check must fail on it.
# Run as: openroad -python -exit -no_splash tests/faults/slvt_swap.py
#         --odb GOOD --out DAMAGED

import argparse
import os
import sys

import odb

SLVT_SUFFIX = "_SL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="good database")
    parser.add_argument("--out", required=True, help="damaged copy")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        raise RuntimeError(f"{args.odb} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{args.odb} holds no design")
    block = chip.getBlock()

    # Every second logic cell that is not SLVT yet. OpenDB refuses to swap
    # the master of a dont_touch instance (ODB-0368) and aborts the session,
    # so the spare cells are left alone.
    candidates = 0
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() != "CORE" or name.endswith(SLVT_SUFFIX) or inst.isDoNotTouch():
            continue
        candidates += 1
        if candidates % 2 == 1:
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + SLVT_SUFFIX)
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    if swapped == 0:
        raise RuntimeError(f"no cell of {args.odb} could be swapped to an SLVT twin")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    odb.write_db(db, args.out)
    print(f"wrote {args.out}: {swapped} of {candidates} non-SLVT logic cells swapped to SLVT")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"slvt_swap: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
