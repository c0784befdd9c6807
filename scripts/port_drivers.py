# ----------------------------------------------------------------------------
# port_drivers.py  Cells between the ports and their registers
# ----------------------------------------------------------------------------
# Run in OpenROAD's Python:
#   openroad -python -exit -no_splash scripts/port_drivers.py --odb FINAL [--out TABLE]

import argparse
import os
import re
import sys

import odb

SCAN_OUTPUT = re.compile(r"scan_out\[\d+\]")
INVERTER = re.compile(r"INV")
BUFFER = re.compile(r"(BUF|HB)")


class Unreadable(Exception):
    pass


def signal_terms(inst, io_type):
    return [term for term in inst.getITerms()
            if term.getMTerm().getSigType() not in ("POWER", "GROUND") and term.getMTerm().getIoType() == io_type]


# A register is a macro or any cell with a clock pin
def is_register(master):
    return master.isBlock() or any(term.getName() == "CLK" for term in master.getMTerms())


def driver_of(net):
    for term in net.getITerms():
        if term.getMTerm().getIoType() == "OUTPUT" and term.getMTerm().getSigType() not in ("POWER", "GROUND"):
            return term
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


# Walks back from an output port through one-input cells to its register
def output_chain(bterm):
    inverters = buffers = 0
    net = bterm.getNet()
    while True:
        if net is None:
            raise Unreadable(f"{bterm.getName()} has no net")
        driver = driver_of(net)
        if driver is None:
            raise Unreadable(f"net {net.getName()} of {bterm.getName()} has no driver")
        if isinstance(driver, odb.dbBTerm):
            return f"input {driver.getName()}", inverters, buffers
        inst = driver.getInst()
        master = inst.getMaster()
        if is_register(master):
            return f"{master.getName()}/{driver.getMTerm().getName()}", inverters, buffers
        inputs = signal_terms(inst, "INPUT")
        if len(inputs) != 1:
            return f"logic {master.getName()} ({inst.getName()})", inverters, buffers
        if INVERTER.match(master.getName()):
            inverters += 1
        elif BUFFER.match(master.getName()):
            buffers += 1
        else:
            return f"logic {master.getName()} ({inst.getName()})", inverters, buffers
        net = inputs[0].getNet()


# Longest run of logic cells (buffers and inverters aside) from a net to the
# registers, and the outputs reached without a register
def input_cone(net, memo, active):
    key = net.getId()
    if key in memo:
        return memo[key]
    if key in active:
        raise Unreadable(f"combinational loop through net {net.getName()}")
    active.add(key)
    depth = 0
    outputs = set(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    for term in net.getITerms():
        if term.getMTerm().getIoType() != "INPUT":
            continue
        inst = term.getInst()
        master = inst.getMaster()
        if is_register(master):
            continue
        step = 0 if INVERTER.match(master.getName()) or BUFFER.match(master.getName()) else 1
        for output in signal_terms(inst, "OUTPUT"):
            if output.getNet() is None:
                continue
            below, reached = input_cone(output.getNet(), memo, active)
            depth = max(depth, step + below)
            outputs |= reached
    active.discard(key)
    memo[key] = (depth, frozenset(outputs))
    return memo[key]


def group_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", help="table written here as well")
    args = parser.parse_args()

    lines = []
    try:
        if not os.path.isfile(args.odb):
            raise Unreadable(f"{args.odb} does not exist")
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None:
            raise Unreadable(f"cannot read {args.odb}")
        block = db.getChip().getBlock()
        bterms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
        outputs = [bterm for bterm in bterms if bterm.getIoType() == "OUTPUT"]
        inputs = [bterm for bterm in bterms if bterm.getIoType() == "INPUT"]
        if not outputs or not inputs:
            raise Unreadable(f"{len(inputs)} inputs and {len(outputs)} outputs in {args.odb}")

        # Outputs, by the cells between register and pin
        kinds = {}
        for bterm in outputs:
            source, inverters, buffers = output_chain(bterm)
            scan = "scan" if SCAN_OUTPUT.fullmatch(bterm.getName()) else "functional"
            kinds.setdefault((scan, source, inverters, buffers), []).append(bterm.getName())
        functional = sum(len(names) for (scan, *_), names in kinds.items() if scan == "functional")
        lines.append(f"outputs {len(outputs)} ({functional} functional, {len(outputs) - functional} scan), {args.odb}")
        lines.append(f"  {'count':>5}  {'kind':<10} {'driven from':<28} {'inverters':>9} {'buffers':>7}  ports")
        for (scan, source, inverters, buffers), names in sorted(kinds.items()):
            groups = sorted({group_name(name) for name in names})
            lines.append(f"  {len(names):5d}  {scan:<10} {source:<28} {inverters:9d} {buffers:7d}  {', '.join(groups)}")

        # Inputs, by the logic ahead of their first registers
        memo = {}
        depths = {}
        through = []
        for bterm in inputs:
            if bterm.getNet() is None:
                raise Unreadable(f"input {bterm.getName()} has no net")
            depth, reached = input_cone(bterm.getNet(), memo, set())
            depths.setdefault(group_name(bterm.getName()), []).append(depth)
            through.extend(f"{bterm.getName()} -> {output}" for output in sorted(reached))
        lines.append(f"inputs {len(inputs)}, logic cells ahead of the first registers (buffers and inverters aside)")
        for name in sorted(depths):
            values = depths[name]
            lines.append(f"  {name:<16} {len(values):4d} ports  {min(values)} to {max(values)}")
        lines.append(f"input to output without a register: {len(through)}")
        for path in through[:20]:
            lines.append(f"  {path}")
    except (Unreadable, OSError, RecursionError) as error:
        print(f"port_drivers: cannot measure: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)

    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out + ".part", "w") as handle:
            handle.write(text)
        os.replace(args.out + ".part", args.out)
    print(text, end="", flush=True)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
