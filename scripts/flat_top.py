#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_top.py  Four-copy top netlist and its ideal top wires
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

TOP = "katun_aoe_flat"
BLOCK = "katun_aoe"
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")


class CannotTime(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Write the top netlist of four block copies for flat timing")
    parser.add_argument("--netlists", nargs=4, required=True, help="final netlist of each copy, in copy order")
    parser.add_argument("--spefs", nargs=4, required=True, help="SPEF of each copy, in copy order")
    parser.add_argument("--shared", nargs="*", default=[], help="ports fed to every copy from one top port")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="report.json of the block's sign-off run")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Block ports
# ----------------------------------------------------------------------------
# Returns the module name and its ports as (direction, msb, lsb, name), with
# msb and lsb None for a scalar. Every copy must have the ports of the first.
def block_ports(path):
    text = Path(path).read_text(errors="replace")
    header = re.search(r"^\s*module\s+(\S+)\s*\(([^;]*)\);", text, re.M)
    if header is None:
        raise CannotTime(f"{path} holds no module")
    module = header.group(1)
    if module != BLOCK and not module.startswith(BLOCK + "_"):
        raise CannotTime(f"{path} holds module {module}, not {BLOCK}")
    order = [name.strip() for name in header.group(2).split(",")]
    declared = {}
    body = text[header.end():]
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            declared[name.strip()] = (direction, None if msb is None else int(msb),
                                      None if lsb is None else int(lsb))
    ports = []
    for name in order:
        if name not in declared:
            raise CannotTime(f"{path}: port {name} of {module} has no direction")
        direction, msb, lsb = declared[name]
        if direction == "inout":
            raise CannotTime(f"{path}: port {name} is an inout")
        ports.append((direction, msb, lsb, name))
    return module, ports


def bits(port):
    direction, msb, lsb, name = port
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def top_name(copy, name, shared):
    return name if name in shared else f"slice{copy}_{name}"


# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------
def write_netlist(path, modules, ports, shared):
    names = []
    declarations = []
    for direction, msb, lsb, name in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        copies = [0] if name in shared else range(len(modules))
        for copy in copies:
            names.append(top_name(copy, name, shared))
            declarations.append(f"  {direction} {width}{top_name(copy, name, shared)};")
    lines = [f"// {Path(path).name}  written by scripts/flat_top.py", "",
             f"module {TOP} ({', '.join(names)});"]
    lines += declarations
    lines.append("")
    for copy, module in enumerate(modules):
        connections = [f".{name}({top_name(copy, name, shared)})" for _, _, _, name in ports]
        lines.append(f"  {module} u_slice{copy} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Top wires
# ----------------------------------------------------------------------------
# The chip's own wiring is not modelled, so every top net is a 1 mOhm piece
# with no capacitance. OpenSTA joins a copy's port net to a top net only when
# the top net's network already exists, so this file is read before the
# copies' own.
def write_spef(path, copies, ports, shared):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{TOP}"', '*DATE "flat timing"', '*VENDOR "katun_aoe"',
             '*PROGRAM "scripts/flat_top.py"', '*VERSION "1"', '*DESIGN_FLOW "IDEAL TOP WIRES"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    nets = []
    for port in ports:
        direction = "I" if port[0] == "input" else "O"
        for bit in bits(port):
            if port[3] in shared:
                nets.append((bit, direction, [f"u_slice{copy}:{bit}" for copy in range(copies)]))
            else:
                nets += [(f"slice{copy}_{bit}", direction, [f"u_slice{copy}:{bit}"]) for copy in range(copies)]
    lines += [f"{net} {direction}" for net, direction, _ in nets]
    for net, direction, pins in nets:
        lines += ["", f"*D_NET {net} 0", "*CONN", f"*P {net} {direction}"]
        lines += [f"*I {pin} {direction}" for pin in pins]
        lines.append("*RES")
        lines += [f"{index} {net} {pin} 0.001" for index, pin in enumerate(pins, 1)]
        lines.append("*END")
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Block sign-off figures
# ----------------------------------------------------------------------------
# The worst path of each figure is taken from the slack check's item, when
# the report gives one, to show whether the block's figure is a port path.
def write_figures(path, report, modes):
    if not Path(report).is_file():
        raise CannotTime(f"the block's sign-off report {report} does not exist (make signoff-run writes it)")
    try:
        content = json.loads(Path(report).read_text())
        figures = content["figures"]
    except (ValueError, KeyError) as error:
        raise CannotTime(f"{report} is not a sign-off report ({error})")
    checks = content.get("checks", {})
    items = checks.get("slack", {}).get("items", []) if isinstance(checks, dict) else []
    paths = {}
    for item in items:
        found = re.search(r"\(at least 0\), ([^;]+)", item.get("text", ""))
        if found:
            paths[item.get("name")] = found.group(1).strip()

    lines = [f"# {Path(path).name}  written by scripts/flat_top.py from {report}"]
    for mode in modes:
        for corner in CORNERS:
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    raise CannotTime(f"{report} has no figure {key}")
                text = paths.get(f"{check}/{mode}/{corner}", "not given in the report")
                lines.append(f"set block_slack({mode},{corner},{check}) {figures[key] * 1000.0:.2f}")
                lines.append(f"set block_path({mode},{corner},{check}) {{{text}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    options = arguments()
    for copy, (netlist, spef) in enumerate(zip(options.netlists, options.spefs)):
        if not Path(netlist).is_file():
            raise CannotTime(f"netlist of u_slice{copy} {netlist} does not exist")
        if not Path(spef).is_file():
            raise CannotTime(f"SPEF of u_slice{copy} {spef} does not exist")

    modules = []
    ports = None
    for copy, netlist in enumerate(options.netlists):
        module, found = block_ports(netlist)
        if ports is not None and found != ports:
            raise CannotTime(f"u_slice{copy} ({netlist}) has other ports than u_slice0")
        if module in modules and options.netlists[modules.index(module)] != netlist:
            raise CannotTime(f"{netlist} and {options.netlists[modules.index(module)]} both hold module {module}")
        modules.append(module)
        ports = found
    missing = set(options.shared) - {port[3] for port in ports if port[0] == "input"}
    if missing:
        raise CannotTime(f"shared port {' '.join(sorted(missing))} is no input of {modules[0]}")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_figures(out / "block_slack.tcl", options.report, options.modes)
    write_netlist(out / f"{TOP}.v", modules, ports, options.shared)
    write_spef(out / f"{TOP}.spef", len(modules), ports, options.shared)
    count = sum(len(bits(port)) for port in ports)
    shared = " ".join(options.shared) if options.shared else "no port"
    print(f"flat_top: {TOP} with {len(modules)} copies of {count} port bits, {shared} shared")


if __name__ == "__main__":
    try:
        main()
    except CannotTime as reason:
        print(f"flat_timing: cannot time: {reason}")
        sys.exit(1)
