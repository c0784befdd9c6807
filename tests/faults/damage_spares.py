# ----------------------------------------------------------------------------
# damage_spares.py  Damaged database for the spare cell view
# ----------------------------------------------------------------------------
# Writes a deliberately damaged copy of a database, in which one spare gate
# has lost its dont_touch and one has an input moved off its tie cell onto a
# logic net, so the spare view must fail on it.
# Run as: openroad -python -exit -no_splash tests/faults/damage_spares.py
#         --odb GOOD --out DAMAGED

import argparse
import os

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="good database")
    parser.add_argument("--out", required=True, help="damaged copy")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        raise RuntimeError(f"{args.odb} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    gates = sorted((inst for inst in block.getInsts()
                    if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("NAND2")),
                   key=lambda inst: inst.getName())
    if len(gates) < 2:
        raise RuntimeError(f"{args.odb} holds fewer than two spare NAND2 gates")

    # Hold cleared on the first
    gates[0].setDoNotTouch(False)

    # Input A of the second onto the net of a logic flop's clock
    logic = next(inst for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_"))
    target = logic.findITerm("CLK").getNet()
    tied = gates[1].findITerm("A").getNet()
    tied.setDoNotTouch(False)
    gates[1].setDoNotTouch(False)
    gates[1].findITerm("A").disconnect()
    gates[1].findITerm("A").connect(target)

    odb.write_db(db, args.out)
    print(f"damage_spares: {gates[0].getName()} without dont_touch, "
          f"{gates[1].getName()}/A on {target.getName()}", flush=True)


if __name__ == "__main__":
    main()
