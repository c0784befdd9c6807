#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# activity_saif.py  Power-virus activity of the sign-off as SAIF
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((?P<name>[^"]+)\)" \{(?P<rate>\S+) (?P<probability>\S+)\}$')
RUN_END = re.compile(r"^SIGNOFF reset (\S+) (\S+)$")
CLOCK = re.compile(r"^SIGNOFF clock (\S+) (\S+) (\d+)$")
TERMINAL = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")
INSTANCE = re.compile(r"^[A-Za-z0-9_.\[\]]+$")
TCL_ESCAPES = {"[": "[", "]": "]", "\\": "\\", "$": "$", '"': '"', "{": "{", "}": "}"}

# The sign-off sets these lines after the entries. They map every pin's full
# name to an entry by dropping backslashes and turning the divider into a
# dot, so the names are read back on that rule only.
APPLY_BLOCK = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]

TIMESCALE_PS = 1
CLOCK_TOLERANCE = 4


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def tcl_unescape(text, where):
    out = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            if index + 1 >= len(text) or text[index + 1] not in TCL_ESCAPES:
                raise Unreadable(f"{where}: unexpected escape in {text!r}")
            out.append(TCL_ESCAPES[text[index + 1]])
            index += 2
            continue
        out.append(character)
        index += 1
    return "".join(out)


def read_activity(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    entries = {}
    trailer = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            where = f"{path} line {number}"
            text = line.strip()
            if trailer or text.startswith("foreach "):
                trailer.append(" ".join(text.split()))
                continue
            if not text:
                continue
            match = ENTRY.match(text)
            if not match:
                raise Unreadable(f"{where}: not an activity entry: {text[:100]!r}")
            name = tcl_unescape(match.group("name"), where)
            try:
                rate = float(match.group("rate"))
                probability = float(match.group("probability"))
            except ValueError:
                raise Unreadable(f"{where}: not numeric: {text[:100]!r}") from None
            if not (math.isfinite(rate) and rate >= 0.0):
                raise Unreadable(f"{where}: toggle rate {rate} of {name}")
            if not (0.0 <= probability <= 1.0):
                raise Unreadable(f"{where}: static probability {probability} of {name}")
            if name in entries:
                raise Unreadable(f"{where}: {name} is given twice")
            entries[name] = (rate, probability, number)
    if not entries:
        raise Unreadable(f"{path} holds no activity entry")
    if trailer != APPLY_BLOCK:
        raise Unreadable(f"{path}: the lines that apply the entries differ from the known naming rule")
    return entries


def read_run(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    ends = []
    clocks = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if match := RUN_END.match(text):
                ends.append(float(match.group(2)))
            elif match := CLOCK.match(text):
                clocks.append((match.group(1), float(match.group(2)), int(match.group(3))))
    if len(ends) != 1:
        raise Unreadable(f"{path}: {len(ends)} 'SIGNOFF reset' lines, expected one with the run's end time")
    if not clocks:
        raise Unreadable(f"{path} has no 'SIGNOFF clock' line")
    if ends[0] <= 0.0:
        raise Unreadable(f"{path}: run length {ends[0]} ns")
    return ends[0], clocks


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# The final netlist is flat, so a dot in an entry is the pin divider only at
# the last one. Instance names keep their own dots and brackets.
def split_name(name):
    if "." not in name:
        if not TERMINAL.match(name):
            raise Unreadable(f"{name!r} is no port name")
        return None, name
    instance, pin = name.rsplit(".", 1)
    if not TERMINAL.match(pin) or not INSTANCE.match(instance):
        raise Unreadable(f"{name!r} is no instance pin")
    return instance, pin


# read_saif takes no divider inside a name, escaped or not, and looks up an
# instance path unescaped. Each pin is therefore written in the scope of its
# own flat instance, with only the brackets escaped.
def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------
def durations(rate, probability, length_ps):
    high = round(probability * length_ps)
    toggles = round(rate * length_ps * 1e-12)
    return length_ps - high, high, toggles


def write_saif(path, design, scope, entries, length_ps):
    ports = []
    instances = {}
    for name, (rate, probability, _) in entries.items():
        instance, pin = split_name(name)
        values = durations(rate, probability, length_ps)
        if instance is None:
            ports.append((pin, values))
        else:
            instances.setdefault(instance, []).append((pin, values))

    def record(name, values, indent):
        return f"{indent}({saif_name(name)} (T0 {values[0]}) (T1 {values[1]}) (TC {values[2]}))\n"

    levels = scope.split("/")
    partial = path + ".part"
    with open(partial, "w") as handle:
        handle.write("(SAIFILE\n")
        handle.write('(SAIFVERSION "2.0")\n')
        handle.write('(DIRECTION "backward")\n')
        handle.write(f'(DESIGN "{design}")\n')
        handle.write('(PROGRAM_NAME "scripts/activity_saif.py")\n')
        handle.write("(DIVIDER / )\n")
        handle.write(f"(TIMESCALE {TIMESCALE_PS} ps)\n")
        handle.write(f"(DURATION {length_ps})\n")
        for depth, level in enumerate(levels):
            handle.write("  " * depth + f"(INSTANCE {saif_name(level)}\n")
        inner = "  " * len(levels)
        handle.write(f"{inner}(NET\n")
        for name, values in sorted(ports):
            handle.write(record(name, values, inner + "  "))
        handle.write(f"{inner})\n")
        for instance in sorted(instances):
            handle.write(f"{inner}(INSTANCE {saif_name(instance)}\n")
            handle.write(f"{inner}  (NET\n")
            for name, values in sorted(instances[instance]):
                handle.write(record(name, values, inner + "    "))
            handle.write(f"{inner}  )\n")
            handle.write(f"{inner})\n")
        for depth in reversed(range(len(levels))):
            handle.write("  " * depth + ")\n")
        handle.write(")\n")
    os.replace(partial, path)
    return len(ports), len(instances), sum(len(pins) for pins in instances.values())


def main():
    parser = argparse.ArgumentParser(description="Write the sign-off's workload activity as SAIF 2.0")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off's activity folder")
    parser.add_argument("--run-log", help="run.log of the same folder (default: beside --activity)")
    parser.add_argument("--out", required=True, help="SAIF file to write")
    parser.add_argument("--design", default="katun_aoe")
    parser.add_argument("--scope", default="katun_aoe",
                        help="instance path of the block in the SAIF, levels divided by /")
    args = parser.parse_args()
    run_log = args.run_log or os.path.join(os.path.dirname(args.activity), "run.log")

    try:
        entries = read_activity(args.activity)
        length_ns, clocks = read_run(run_log)
        length_ps = round(length_ns * 1000 / TIMESCALE_PS)

        # A clock toggles twice a period, so its entry tells whether the
        # activity and the run length belong to the same run.
        for clock, period, cycles in clocks:
            if clock not in entries:
                raise Unreadable(f"{args.activity} has no entry for the clock {clock}")
            toggles = entries[clock][0] * length_ns * 1e-9
            if abs(toggles - 2 * cycles) > CLOCK_TOLERANCE:
                raise Unreadable(f"{clock}: {toggles:.1f} toggles in {length_ns} ns, but {run_log} "
                                 f"counts {cycles} cycles of {period} ns")

        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        ports, instances, pins = write_saif(args.out, args.design, args.scope, entries, length_ps)
    except Unreadable as error:
        print(f"activity_saif: cannot convert: {error}", flush=True)
        sys.exit(2)

    print(f"activity_saif: {args.out}: {ports} ports and {pins} pins of {instances} instances, "
          f"duration {length_ps} ps ({length_ns} ns), scope {args.scope}")


if __name__ == "__main__":
    main()
