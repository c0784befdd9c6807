#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_views.py  Damaged hand-off views for the read-back failure tests
# ----------------------------------------------------------------------------
# Writes a copy of a views folder, a sign-off activity folder or a floorplan
# plan with one deliberate fault. Files that are not damaged are linked.

import argparse
import json
import os
import re
import shutil
import sys

KINDS = {
    "liberty_shift":     "setup of s_axis_tvalid (rise) made 20 ps later in the slow Liberty",
    "liberty_slew":      "rise slew of m_axis_tvalid made 400 ps slower at every load in the slow Liberty",
    "lef_pin_side":      "core_clk moved from the north edge to the south edge in the LEF",
    "gds_missing":       "the GDS left out",
    "activity_unparsed": "the middle activity entry cut short by its probability",
    "activity_length":   "the run's end time in run.log halved",
    "plan_region":       "a grid region added that reaches past the east edge of the die",
}
DESIGN = "katun_aoe"
SHIFT_PS = 20.0
SLOW_SLEW_PS = 400.0
STAMP = ".damaged_views"


def fresh_folder(path):
    if os.path.exists(path):
        if os.listdir(path) and not os.path.exists(os.path.join(path, STAMP)):
            raise RuntimeError(f"{path} holds files that this script did not write")
        shutil.rmtree(path)
    os.makedirs(path)
    open(os.path.join(path, STAMP), "w").close()


def linked_copy(source, out, damaged):
    fresh_folder(out)
    for name in sorted(os.listdir(source)):
        if name != damaged and not name.startswith("."):
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(out, name))


def rewrite(source, target, change):
    with open(source) as handle:
        text = handle.read()
    damaged = change(text)
    if damaged == text:
        raise RuntimeError(f"{source}: nothing to damage")
    with open(target, "w") as handle:
        handle.write(damaged)


def shift_setup(text):
    pin = re.search(r'pin\("s_axis_tvalid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*'
                    r'values\("(-?[\d.]+)"\)', text, re.DOTALL)
    if not pin:
        raise RuntimeError("no setup_rising rise constraint of s_axis_tvalid")
    value = float(pin.group(1)) + SHIFT_PS
    return text[:pin.start(1)] + f"{value:.5f}" + text[pin.end(1):]


# The search stops at the next pin, so no other pin's table is taken.
def slow_slew(text):
    table = re.search(r'pin\("m_axis_tvalid"\) \{(?:(?!pin\().)*?rise_transition\(\w+\) \{\s*'
                      r'index_1\("[^"]*"\);\s*values\("([^"]*)"\)', text, re.DOTALL)
    if not table:
        raise RuntimeError("no rise transition table of m_axis_tvalid")
    values = ",".join(f"{float(value) + SLOW_SLEW_PS:.5f}" for value in table.group(1).split(","))
    return text[:table.start(1)] + values + text[table.end(1):]


def move_clock(text):
    match = re.search(r"(PIN core_clk\b.*?RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)", text, re.DOTALL)
    if not match:
        raise RuntimeError("no RECT of core_clk")
    x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
    rect = f"{x0:g} 0 {x1:g} {y1 - y0:g}"
    return text[:match.start(2)] + rect + text[match.end(5):]


def cut_entry(text):
    lines = text.splitlines(keepends=True)
    entries = [number for number, line in enumerate(lines) if line.startswith('set "::so::activity(')]
    if not entries:
        raise RuntimeError("no activity entry")
    middle = entries[len(entries) // 2]
    lines[middle] = re.sub(r"\{(\S+) \S+\}", r"{\1}", lines[middle])
    return "".join(lines)


def halve_run(text):
    return re.sub(r"^SIGNOFF reset (\S+) (\S+)$", lambda match: f"SIGNOFF reset {match.group(1)} "
                  f"{float(match.group(2)) / 2:.3f}", text, flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Copy views, activity or plan with one deliberate fault")
    parser.add_argument("--kind", required=True, choices=sorted(KINDS))
    parser.add_argument("--source", required=True,
                        help="good views folder, sign-off activity folder or floorplan plan")
    parser.add_argument("--out", required=True, help="damaged copy (a folder, or a file for plan_region)")
    args = parser.parse_args()

    if args.kind == "plan_region":
        with open(args.source) as handle:
            plan = json.load(handle)
        east = plan["die"][2]
        plan.setdefault("grid_regions", []).insert(0, {"net": "VDD", "x0": east - 40.0, "x1": east + 10.0,
                                                       "layer": "M8"})
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            json.dump(plan, handle, indent=1)
    elif args.kind.startswith("activity"):
        damaged = "activity.tcl" if args.kind == "activity_unparsed" else "run.log"
        linked_copy(args.source, args.out, damaged)
        change = cut_entry if args.kind == "activity_unparsed" else halve_run
        rewrite(os.path.join(args.source, damaged), os.path.join(args.out, damaged), change)
    else:
        damaged = {"liberty_shift": f"{DESIGN}_slow.lib", "liberty_slew": f"{DESIGN}_slow.lib",
                   "lef_pin_side": f"{DESIGN}.lef", "gds_missing": f"{DESIGN}.gds"}[args.kind]
        linked_copy(args.source, args.out, damaged)
        if args.kind != "gds_missing":
            change = {"liberty_shift": shift_setup, "liberty_slew": slow_slew, "lef_pin_side": move_clock}[args.kind]
            rewrite(os.path.join(args.source, damaged), os.path.join(args.out, damaged), change)
    print(f"wrote {args.out}: {KINDS[args.kind]}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"damage_views: {type(error).__name__}: {error}")
        sys.exit(1)
