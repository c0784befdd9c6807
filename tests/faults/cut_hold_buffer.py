#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_hold_buffer.py  Block copy with one path's hold buffers shorted out
# ----------------------------------------------------------------------------
# Writes a copy of the final netlist and its SPEF in which the hold buffers
# of the path that then keeps the worst hold slack are removed, each input
# net joined to its output net, so flat timing must fail hold on the copy
# that uses it.

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODULE = "katun_aoe"
PICKER = Path(__file__).with_name("hold_buffer.tcl")


class Refused(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Remove the hold buffers of a path whose loss fails hold")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="fast corner libraries")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--module", default=MODULE + "_hold_cut", help="module name of the damaged copy")
    parser.add_argument("--out", required=True, help="folder of the damaged netlist and SPEF")
    return parser.parse_args()


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Choice of the buffer
# ----------------------------------------------------------------------------
def pick(options, out):
    environment = dict(os.environ, HOLD_LIBERTY=" ".join(options.liberty), HOLD_NETLIST=options.netlist,
                       HOLD_SPEF=options.spef, HOLD_MODE=options.mode)
    log = out / "hold_buffer.log"
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_splash", "-exit", str(PICKER)], stdout=stream,
                                stderr=subprocess.STDOUT, env=environment).returncode
    lines = log.read_text(errors="replace").splitlines()
    found = [line for line in lines if line.startswith("hold_buffer ")]
    if status != 0 or len(found) != 1:
        raise Refused(f"no buffer chosen (exit {status}, see {log})")
    fields = found[0].split()
    names, left = fields[1].split(","), float(fields[3])
    if left >= 0.0:
        raise Refused(f"removing {' '.join(names)} leaves {left:+.1f} ps, so no path's hold buffers fail hold")
    print(found[0])
    return names


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def cut_netlist(text, buffer, module):
    header = re.search(rf"^\s*module\s+{MODULE}\s*\(", text, re.M)
    if header is None:
        raise Refused(f"no module {MODULE}")
    statement = re.compile(r"^\s*\S+\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);\s*$", re.M | re.S)
    for match in statement.finditer(text):
        if plain(match.group(1)) != buffer:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(2)))
        if set(pins) != {"A", "Y"}:
            raise Refused(f"{buffer} is no buffer with pins A and Y")
        source, target = pins["A"].strip(), pins["Y"].strip()
        text = text[:match.start()] + "\n" + text[match.end():]
        break
    else:
        raise Refused(f"no instance {buffer} in the netlist")

    text = re.sub(rf"^\s*wire\s+{re.escape(target)}\s*;\s*\n", "", text, count=1, flags=re.M)
    replacement = source + " " if source.startswith("\\") else source
    text = IDENTIFIER.sub(lambda found: replacement if found.group(0) == target else found.group(0), text)
    text = text[:header.start()] + re.sub(rf"module\s+{MODULE}\b", f"module {module}",
                                          text[header.start():], count=1)
    return text, plain(source), plain(target)


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The output net's network joins the input net's: its nodes are renumbered
# past the input net's, and both buffer pins become one node. Coupling
# capacitors on other nets follow the renumbering.
def cut_spef(text, buffer, source, target):
    start = text.index("*D_NET")
    header, body = text[:start], text[start:]
    names = dict((plain(name), index) for index, name in re.findall(r"^\*(\d+)\s+(\S+)\s*$", header, re.M))
    for name in (buffer, source, target):
        if name not in names:
            raise Refused(f"{name} is not in the SPEF name map")
    inst, kept, gone = (f"*{names[name]}" for name in (buffer, source, target))

    blocks = re.split(r"(?=^\*D_NET )", body, flags=re.M)
    find = {block.split()[1]: position for position, block in enumerate(blocks) if block.startswith("*D_NET")}
    if kept not in find or gone not in find:
        raise Refused(f"the SPEF has no network of {source} or {target}")

    numbers = [int(number) for number in re.findall(rf"{re.escape(kept)}:(\d+)\b", body)]
    offset = max(numbers, default=0) + 1
    joint = offset + max([int(number) for number in re.findall(rf"{re.escape(gone)}:(\d+)\b", body)], default=0) + 1

    def renumber(line):
        line = re.sub(rf"{re.escape(gone)}:(\d+)\b", lambda found: f"{kept}:{int(found.group(1)) + offset}", line)
        return re.sub(rf"{re.escape(inst)}:[AY]\b", f"{kept}:{joint}", line)

    def sections(block):
        parts = {"*CONN": [], "*CAP": [], "*RES": []}
        current = None
        for line in block.splitlines()[1:]:
            word = line.strip()
            if word in parts:
                current = word
            elif word and word != "*END" and current:
                parts[current].append(line.strip())
        return float(block.split()[2]), parts

    total_kept, kept_parts = sections(blocks[find[kept]])
    total_gone, gone_parts = sections(blocks[find[gone]])
    connections = [line for line in kept_parts["*CONN"] + gone_parts["*CONN"]
                   if not line.startswith(f"*I {inst}:")]
    merged = [f"*D_NET {kept} {total_kept + total_gone:.6g}", "*CONN"] + connections + ["*CAP"]
    capacitors = [renumber(line) for line in kept_parts["*CAP"] + gone_parts["*CAP"]]
    merged += [f"{index} {' '.join(line.split()[1:])}" for index, line in enumerate(capacitors, 1)]
    merged.append("*RES")
    resistors = [renumber(line) for line in kept_parts["*RES"] + gone_parts["*RES"]]
    merged += [f"{index} {' '.join(line.split()[1:])}" for index, line in enumerate(resistors, 1)]
    merged += ["*END", "", ""]

    blocks[find[kept]] = "\n".join(merged)
    blocks[find[gone]] = ""
    blocks = [block if position == find[kept] else renumber_block(block, renumber)
              for position, block in enumerate(blocks)]
    return header + "".join(blocks)


def renumber_block(block, renumber):
    return "\n".join(renumber(line) if line[:1].isdigit() else line for line in block.split("\n"))


def main():
    options = arguments()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (options.netlist, options.spef):
        if not Path(path).is_file():
            raise Refused(f"{path} does not exist")

    netlist = Path(options.netlist).read_text()
    spef = Path(options.spef).read_text()
    joined = []
    buffers = pick(options, out)
    for index, buffer in enumerate(buffers):
        module = options.module if index == len(buffers) - 1 else MODULE
        netlist, source, target = cut_netlist(netlist, buffer, module)
        spef = cut_spef(spef, buffer, source, target)
        joined.append(f"{buffer} removed, {target} joined to {source}")
    (out / "netlist.v").write_text(netlist)
    (out / "block.spef").write_text(spef)
    print(f"wrote {out}/netlist.v and block.spef: {'; '.join(joined)}, module {options.module}")


if __name__ == "__main__":
    try:
        main()
    except Refused as reason:
        print(f"cut_hold_buffer: {reason}")
        sys.exit(1)
