# ----------------------------------------------------------------------------
# views_readback.py  Hand-off views read back against the block
# ----------------------------------------------------------------------------
# Run with a Python that has the KLayout module:
#   $PYTHON_EXE scripts/views_readback.py --views build/views --plan PLAN.json
#       --corner slow fast --timing SLOW_TABLE FAST_TABLE
#       --layer-properties $PLATFORM_DIR/KLayout/asap7.lyp --expect FILE...
# Each TABLE is written by scripts/views_readback.tcl from the final database.

import argparse
import csv
import json
import os
import re
import sys

DESIGN = "katun_aoe"
TOLERANCE_PS = 5.0
OUTPUT_LOAD_FF = 5.0
OUTPUT_SLEW_LIMIT_PS = 320.0
TIME_UNIT = "1ps"
EDGE_TOLERANCE = 0.005
SPAN_TOLERANCE = 0.03

# Pin edges, layers and groups of the specification's pin table
EDGES = {
    "north": {"layer": "M5", "span": "ingress", "count": 131,
              "ports": re.compile(r"^(s_axis_tdata\[\d+\]|s_axis_tvalid|s_axis_tready|core_clk)$")},
    "south": {"layer": "M5", "span": "egress", "count": 131,
              "ports": re.compile(r"^(m_axis_tdata\[\d+\]|m_axis_tvalid|m_axis_tready|host_clk)$")},
    "west": {"layer": "M4", "span": "west", "count": 39,
             "ports": re.compile(r"^(core_rst_n|host_rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|"
                                 r"mbist_en|mbist_done|mbist_fail)$")},
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
GDS_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
              "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
LIBERTY_CHECKS = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge",
                  "transition": "rising_edge"}
LIBERTY_TABLES = {"setup": "{edge}_constraint", "hold": "{edge}_constraint", "clock_to_output": "cell_{edge}",
                  "transition": "{edge}_transition"}
PORT_CLASSES = ("clock", "untimed")


class Unreadable(Exception):
    pass


class Check:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def miss(self, text):
        self.misses.append(text)

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.misses.append(text)
        return condition


def existing(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{path} does not exist or is empty")
    return path


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = None
    pins = {}
    pin = None
    in_port = False
    layer = None
    with open(existing(path)) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{path} line {number}: a second MACRO")
                macro = {"name": words[1], "size": None}
            elif words[0] == "SIZE" and macro is not None and pin is None:
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path} line {number}: {line.strip()!r}") from None
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "rects": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and words[0] == "RECT":
                try:
                    pin["rects"].append((layer, *(float(value) for value in words[1:5])))
                except ValueError:
                    raise Unreadable(f"{path} line {number}: {line.strip()!r}") from None
            elif pin is not None and in_port and words[0] == "END" and len(words) == 1:
                in_port = False
            elif pin is not None and words[0] == "END" and words[1:2] == [pin["name"]]:
                pin = None
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path} has no MACRO with a SIZE")
    return macro, pins


def pin_edge(rect, width, height):
    _, x0, y0, x1, y1 = rect
    sides = []
    if abs(y1 - height) <= EDGE_TOLERANCE:
        sides.append(("north", (x0 + x1) / 2))
    if abs(y0) <= EDGE_TOLERANCE:
        sides.append(("south", (x0 + x1) / 2))
    if abs(x0) <= EDGE_TOLERANCE:
        sides.append(("west", (y0 + y1) / 2))
    if abs(x1 - width) <= EDGE_TOLERANCE:
        sides.append(("east", (y0 + y1) / 2))
    return sides


def check_lef(check, path, plan, bumps):
    macro, pins = read_lef(path)
    die = plan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(macro["name"] == DESIGN, f"LEF macro is {macro['name']}, not {DESIGN}")
    check.expect(abs(macro["size"][0] - width) <= EDGE_TOLERANCE and abs(macro["size"][1] - height) <= EDGE_TOLERANCE,
                 f"LEF size {macro['size'][0]} x {macro['size'][1]} um, plan die {width:.3f} x {height:.3f} um")

    counts = {edge: 0 for edge in EDGES}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        owner = [edge for edge, rule in EDGES.items() if rule["ports"].match(name)]
        if not check.expect(len(owner) == 1, f"LEF pin {name} belongs to no edge of the pin table"):
            continue
        rule = EDGES[owner[0]]
        span = plan["pins"][rule["span"]]
        if not check.expect(len(pin["rects"]) == 1, f"LEF pin {name} has {len(pin['rects'])} shapes, not 1"):
            continue
        rect = pin["rects"][0]
        sides = pin_edge(rect, width, height)
        on_edge = [position for side, position in sides if side == owner[0]]
        check.expect(on_edge, f"LEF pin {name} lies on {[side for side, _ in sides] or 'no edge'}, "
                              f"not {owner[0]}")
        check.expect(rect[0] == rule["layer"], f"LEF pin {name} is on {rect[0]}, not {rule['layer']}")
        if on_edge:
            check.expect(span[0] - SPAN_TOLERANCE <= on_edge[0] <= span[1] + SPAN_TOLERANCE,
                         f"LEF pin {name} at {on_edge[0]:.3f} um lies outside the {rule['span']} span "
                         f"{span[0]:.3f} to {span[1]:.3f} um")
            counts[owner[0]] += 1
    for edge, rule in EDGES.items():
        check.expect(counts[edge] == rule["count"], f"{counts[edge]} LEF pins on the {edge} edge, "
                                                    f"not {rule['count']}")

    # Supply pins and the bumps above them
    straps = {}
    for net, use in SUPPLIES.items():
        pin = pins.get(net)
        if not check.expect(pin is not None and pin["use"] == use, f"LEF has no {use} pin {net}"):
            continue
        straps[net] = [rect for rect in pin["rects"] if rect[0] == SUPPLY_LAYER]
        check.expect(straps[net], f"LEF pin {net} has no {SUPPLY_LAYER} shape")
    for bump in bumps:
        half = bump["pad"] / 2
        pad = (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)
        under = {net: sum(1 for _, x0, y0, x1, y1 in rects
                          if x0 < pad[2] and x1 > pad[0] and y0 < pad[3] and y1 > pad[1])
                 for net, rects in straps.items()}
        other = [net for net in under if net != bump["net"] and under[net]]
        check.expect(under.get(bump["net"], 0) > 0,
                     f"{bump['name']} ({bump['net']}) has no {SUPPLY_LAYER} shape of its net under the pad")
        check.expect(not other, f"{bump['name']} ({bump['net']}) lies over {SUPPLY_LAYER} shapes of {other}")
    signals = sum(counts.values())
    return f"LEF {macro['name']} {macro['size'][0]} x {macro['size'][1]} um, {signals} signal pins " \
           f"(north {counts['north']}, south {counts['south']}, west {counts['west']}), " \
           f"{len(bumps)} bumps over {SUPPLY_LAYER} shapes of their own net"


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def layer_names(path):
    with open(existing(path)) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>([^<]*)</source>", text, re.DOTALL):
        match = re.match(r"\s*(\d+)/(\d+)", source)
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)$", name)
        if match and label:
            names[(int(match.group(1)), int(match.group(2)))] = label.group(1).strip()
    if not names:
        raise Unreadable(f"{path} names no layer")
    return names


def check_gds(check, path, plan, names):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(existing(path))
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}") from None
    tops = [cell.name for cell in layout.top_cells()]
    if not check.expect(tops == [DESIGN], f"GDS top cells {tops}, not [{DESIGN}]"):
        return f"GDS top cells {tops}"
    top = layout.top_cells()[0]
    box = top.dbbox()
    die = plan["die"]
    check.expect(all(abs(value - expected) <= EDGE_TOLERANCE
                     for value, expected in zip((box.left, box.bottom, box.right, box.top), die)),
                 f"GDS extent {box}, plan die {die}")

    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            present[(info.layer, info.datatype)] = names.get((info.layer, info.datatype), "not in the kit's list")
    drawn = {name.split()[0] for key, name in present.items() if name.endswith("drawing")}
    for layer in GDS_LAYERS:
        check.expect(layer in drawn, f"GDS has no {layer} drawing shape")
    listing = ", ".join(f"{key[0]}/{key[1]} {name}" for key, name in sorted(present.items()))
    return f"GDS top cell {tops[0]}, extent {box.right:.3f} x {box.top:.3f} um, {len(present)} layers: {listing}"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")


def read_liberty(path):
    root = Group("root", "")
    stack = [root]
    with open(existing(path)) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("/*"):
                continue
            if text == "}":
                if len(stack) < 2:
                    raise Unreadable(f"{path} line {number}: unbalanced brace")
                stack.pop()
            elif match := GROUP_OPEN.match(text):
                group = Group(match.group(1), match.group(2).strip())
                stack[-1].groups.append(group)
                stack.append(group)
            elif match := COMPLEX.match(text):
                stack[-1].attributes[match.group(1)] = [float(value) for value in
                                                        re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                                                   match.group(2))]
            elif match := SIMPLE.match(text):
                stack[-1].attributes[match.group(1)] = match.group(2).strip()
            else:
                raise Unreadable(f"{path} line {number}: unparsed: {text[:80]!r}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    return root


def liberty_pins(group, found):
    for child in group.groups:
        if child.kind == "pin":
            found[child.name] = child
        liberty_pins(child, found)
    return found


def interpolate(index, values, point):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise Unreadable(f"table of {len(values)} values over {len(index)} indices")
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            share = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[-1]


# A chip-level timer adds the pin's own capacitance to the load that it
# sees on the net, so the table is read at the constraints' load plus that.
def liberty_value(pin, clock, check, edge):
    kind = LIBERTY_CHECKS[check]
    arcs = [arc for arc in pin.groups if arc.kind == "timing"
            and arc.attributes.get("related_pin") == clock and arc.attributes.get("timing_type") == kind]
    if len(arcs) != 1:
        return None
    table_kind = LIBERTY_TABLES[check].format(edge=edge)
    tables = [table for table in arcs[0].groups if table.kind == table_kind]
    if len(tables) != 1 or "values" not in tables[0].attributes:
        return None
    table = tables[0]
    load = OUTPUT_LOAD_FF + float(pin.attributes.get("capacitance", 0.0))
    return interpolate(table.attributes.get("index_1", []), table.attributes["values"], load)


# A clock port or a port without a timed path has a row without figures.
def read_timing(path):
    rows = []
    with open(existing(path)) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                if len(fields) != 6:
                    raise ValueError
                if fields[1] in PORT_CLASSES and fields[2] == "-" and fields[4:] == ["-", "-"]:
                    rows.append((fields[0], fields[1], None, fields[3], None, None))
                    continue
                if fields[1] not in LIBERTY_CHECKS or fields[2] not in ("rise", "fall"):
                    raise ValueError
                rows.append((fields[0], fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
            except ValueError:
                raise Unreadable(f"{path} line {number}: {line.strip()!r}") from None
    if not rows:
        raise Unreadable(f"{path} holds no port figure")
    return rows


def data_arcs(pin):
    return [arc for arc in pin.groups if arc.kind == "timing"
            and arc.attributes.get("timing_type") in LIBERTY_CHECKS.values()]


def check_liberty(check, path, timing, corner):
    root = read_liberty(path)
    for library in root.groups:
        unit = library.attributes.get("time_unit")
        check.expect(unit == TIME_UNIT, f"Liberty {path} has time unit {unit}, not {TIME_UNIT}")
    cells = [group for library in root.groups for group in library.groups
             if group.kind == "cell" and group.name == DESIGN]
    if not check.expect(len(cells) == 1, f"Liberty {path} has no cell {DESIGN}"):
        return [], None
    pins = liberty_pins(cells[0], {})
    lines = []
    covered = set()
    for port, kind, edge, clock, block, derated in timing:
        pin = pins.get(port)
        if kind in PORT_CLASSES:
            if kind == "clock":
                check.expect(pin is not None and pin.attributes.get("clock") == "true",
                             f"Liberty pin {port} is not a clock pin, the block has clock {clock} on it")
            else:
                check.expect(pin is not None and not data_arcs(pin),
                             f"Liberty pin {port} {'is missing' if pin is None else 'has timing arcs'}, "
                             f"the block has no timed path through it")
            covered.add((port, None, None, None))
            lines.append(f"{port:<18} {kind:<15} {'-':<4} {clock:<8} {'-':>9} {'-':>9} {'-':>8} {'-':>9} {'-':>8}")
            continue
        covered.add((port, LIBERTY_CHECKS[kind], clock, LIBERTY_TABLES[kind].format(edge=edge)))
        value = liberty_value(pin, clock, kind, edge) if pin else None
        if not check.expect(value is not None, f"Liberty has no {kind} {edge} arc of {port} to {clock}"):
            continue
        difference = value - block
        check.expect(abs(difference) <= TOLERANCE_PS,
                     f"Liberty {kind} {edge} of {port}: {value:.2f} ps, the block gives {block:.2f} ps "
                     f"({difference:+.2f} ps, tolerance {TOLERANCE_PS:g} ps)")
        lines.append(f"{port:<18} {kind:<15} {edge:<4} {clock:<8} {value:9.2f} {block:9.2f} {difference:+8.2f} "
                     f"{derated:9.2f} {value - derated:+8.2f}")

    # Every signal pin and table of the view must have a row in the block's table.
    ports = {key[0] for key in covered}
    tables = {table.format(edge=edge) for table in LIBERTY_TABLES.values() for edge in ("rise", "fall")}
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        if name not in ports:
            check.miss(f"Liberty pin {name} has no row in the block's port table")
            continue
        for arc in data_arcs(pin):
            for table in arc.groups:
                key = (name, arc.attributes.get("timing_type"), arc.attributes.get("related_pin"), table.kind)
                if table.kind in tables and key not in covered:
                    check.miss(f"Liberty {key[3]} of the {key[1]} arc of {name} to {key[2]} "
                               f"has no figure from the block")
    return lines, check_output_slew(check, pins, timing, corner)


# Slew at each output pin with the specification's load, from the block and
# from the view, against the data slew limit
def check_output_slew(check, pins, timing, corner):
    block = {(port, edge): (clock, figure) for port, kind, edge, clock, figure, _ in timing if kind == "transition"}
    outputs = sorted(name for name, pin in pins.items() if pin.attributes.get("direction") == "output")
    check.expect(outputs, f"Liberty at {corner} has no output pin")
    above = set()
    worst = None
    for port in outputs:
        for edge in ("rise", "fall"):
            clock, figure = block.get((port, edge), (None, None))
            value = liberty_value(pins[port], clock, "transition", edge) if clock else None
            if not check.expect(figure is not None and value is not None,
                                f"output {port} has no {edge} slew at {corner} "
                                f"{'in the block' if figure is None else 'in the Liberty view'}"):
                continue
            for source, slew in (("block", figure), ("Liberty view", value)):
                if not check.expect(slew <= OUTPUT_SLEW_LIMIT_PS,
                                    f"slew at output {port} ({edge}, {corner}) in the {source}: {slew:.2f} ps "
                                    f"at {OUTPUT_LOAD_FF:g} fF, above {OUTPUT_SLEW_LIMIT_PS:g} ps"):
                    above.add(port)
                if worst is None or slew > worst[0]:
                    worst = (slew, port, edge, source)
    if worst is None:
        return f"output slew at {corner}: no output has a figure"
    return (f"output slew at {corner}, {OUTPUT_LOAD_FF:g} fF: {len(above)} of {len(outputs)} outputs above "
            f"{OUTPUT_SLEW_LIMIT_PS:g} ps, worst {worst[1]} {worst[2]} {worst[0]:.2f} ps in the {worst[3]}")


# ----------------------------------------------------------------------------
# Other views
# ----------------------------------------------------------------------------
def read_bumps(path):
    bumps = []
    with open(existing(path), newline="") as handle:
        rows = [row for row in csv.reader(line for line in handle if not line.startswith("#")) if row]
    if not rows or rows[0] != ["name", "net", "x_um", "y_um", "pad_um"]:
        raise Unreadable(f"{path}: header {rows[0] if rows else None}")
    for row in rows[1:]:
        try:
            bumps.append({"name": row[0], "net": row[1], "x": float(row[2]), "y": float(row[3]),
                          "pad": float(row[4])})
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: {row}") from None
    if not bumps:
        raise Unreadable(f"{path} lists no bumps")
    return bumps


# A view of another design or a cut-off file shows in its first lines.
MARKERS = {".v": re.compile(rf"^module {DESIGN}\b"), ".spef": re.compile(rf'^\*DESIGN "{DESIGN}"'),
           ".sdc": re.compile(r"^create_clock\b")}


def check_present(check, paths):
    for path in paths:
        existing(path)
        marker = next((pattern for suffix, pattern in MARKERS.items() if path.endswith(suffix)), None)
        if marker is None:
            continue
        with open(path, errors="replace") as handle:
            found = any(marker.search(line) for line in handle)
        check.expect(found, f"{path} has no line matching {marker.pattern}")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back against the block")
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--plan", required=True, help="floorplan plan (katun_aoe_plan.json)")
    parser.add_argument("--timing", nargs="+", required=True,
                        help="port figures from scripts/views_readback.tcl, one table for each corner")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--corner", nargs="+", default=["slow"], help="corner of each timing table")
    parser.add_argument("--expect", nargs="*", default=[], help="every view file that must exist")
    args = parser.parse_args()

    def view(suffix):
        return os.path.join(args.views, f"{DESIGN}{suffix}")

    check = Check()
    try:
        check_present(check, args.expect)
        with open(existing(args.plan)) as handle:
            plan = json.load(handle)
        bumps = read_bumps(view("_bumps.csv"))
        if len(args.corner) != len(args.timing):
            raise Unreadable(f"{len(args.timing)} timing tables for {len(args.corner)} corners")
        summaries = [check_lef(check, view(".lef"), plan, bumps),
                     check_gds(check, view(".gds"), plan, layer_names(args.layer_properties))]
        rows = {corner: check_liberty(check, view(f"_{corner}.lib"), read_timing(table), corner)
                for corner, table in zip(args.corner, args.timing)}
    except (Unreadable, KeyError, ValueError) as error:
        print(f"views_readback: cannot check: {type(error).__name__}: {error}", flush=True)
        sys.exit(2)

    summaries += [rows[corner][1] for corner in args.corner if rows[corner][1]]
    for summary in summaries:
        print(summary)
    for corner in args.corner:
        print(f"Liberty {corner} against the block at {corner}, outputs at {OUTPUT_LOAD_FF:g} fF "
              f"and their pin capacitance, "
              f"tolerance {TOLERANCE_PS:g} ps (ps):")
        print(f"{'port':<18} {'check':<15} {'edge':<4} {'clock':<8} {'liberty':>9} {'block':>9} {'diff':>8} "
              f"{'derated':>9} {'diff':>8}")
        for row in rows[corner][0]:
            print(row)
    for miss in check.misses:
        print(f"MISS {miss}")
    print(f"{check.passes} passed, {len(check.misses)} failed", flush=True)
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
