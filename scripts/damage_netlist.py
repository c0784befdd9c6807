#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_netlist.py  Damaged netlist copies for the netlist checks
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import netlist_sim as sim

OPEN_NET = "damage_open"
LOW_NET = "damage_low"


def arguments():
    parser = argparse.ArgumentParser(
        description="Write a copy of a netlist with one connection damaged",
        epilog="cut_si: scan input of a chain flop left open. tie_se: scan enable of a chain "
               "flop tied low. float_d: data input of a flop left open, the flop named by "
               "--flop or the one behind --port. spare_se: scan enable of the first spare flop "
               "on the scan_en port.")
    parser.add_argument("--kind", required=True, choices=["cut_si", "tie_se", "float_d", "spare_se"])
    parser.add_argument("--in", dest="source", default=sim.DEFAULT_NETLIST)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=None,
                        help="flop of the chain, counted from scan_in (default: the middle)")
    parser.add_argument("--flop", default=None)
    parser.add_argument("--port", default=None)
    return parser.parse_args()


def chain_flop(connectivity, chain, position):
    flops = sim.trace_chain(connectivity, chain).flops
    if position is None:
        position = len(flops) // 2
    if not 0 <= position < len(flops):
        raise sim.CheckFailure(f"chain {chain} has {len(flops)} flops, no position {position}")
    return flops[position]


def port_flop(connectivity, port):
    driver, _, _ = connectivity.trace_back(port)
    if driver is None or driver[0] in ("port", "constant") or "D" not in driver[0].pins:
        raise sim.CheckFailure(f"no flop drives port {port}")
    return driver[0]


def reconnect(text, inst, pin, net):
    statement = text[inst.start:inst.end]
    pattern = re.compile(r"\.%s\s*\([^()]*\)" % re.escape(pin))
    if len(pattern.findall(statement)) != 1:
        raise sim.CheckFailure(f"{inst.name} has no single pin {pin}")
    changed = pattern.sub(f".{pin}({net})", statement)
    return text[:inst.start] + changed + text[inst.end:]


def add_after_header(text, lines):
    header = re.search(r"\bmodule\b[^;]*;", text)
    return text[:header.end()] + "\n" + "\n".join(lines) + text[header.end():]


def main():
    options = arguments()
    netlist = sim.Netlist(options.source)
    library = sim.CellLibrary(Path.cwd())
    connectivity = sim.Connectivity(netlist, library)

    if options.kind in ("cut_si", "tie_se"):
        inst = chain_flop(connectivity, options.chain, options.position)
    elif options.kind == "spare_se":
        spares = sorted(flop.name for flop in connectivity.flops() if flop.name.startswith("spare_"))
        if not spares:
            raise sim.CheckFailure("no spare flop in the netlist")
        inst = connectivity.by_name[spares[0]]
    elif options.flop:
        inst = connectivity.by_name.get(options.flop)
        if inst is None or "D" not in inst.pins:
            raise sim.CheckFailure(f"no flop {options.flop}")
    elif options.port:
        inst = port_flop(connectivity, options.port)
    else:
        raise sim.CheckFailure("float_d needs --flop or --port")

    text = netlist.text
    if options.kind == "cut_si":
        text = reconnect(text, inst, "SI", OPEN_NET)
        text = add_after_header(text, [f" wire {OPEN_NET};"])
        change = f"SI of {inst.name} left open"
    elif options.kind == "tie_se":
        text = reconnect(text, inst, "SE", LOW_NET)
        text = add_after_header(text, [f" wire {LOW_NET};",
                                       f" TIELOx1_ASAP7_75t_R damage_tie (.L({LOW_NET}));"])
        change = f"SE of {inst.name} tied low"
    elif options.kind == "spare_se":
        text = reconnect(text, inst, "SE", "scan_en")
        change = f"SE of {inst.name} on scan_en"
    else:
        text = reconnect(text, inst, "D", OPEN_NET)
        text = add_after_header(text, [f" wire {OPEN_NET};"])
        change = f"D of {inst.name} left open"

    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text)
    print(f"wrote {options.out}: {change}")


if __name__ == "__main__":
    try:
        main()
    except sim.CheckFailure as error:
        print(f"damage_netlist: {error}")
        sys.exit(1)
