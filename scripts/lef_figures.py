# ----------------------------------------------------------------------------
# lef_figures.py  Pin spans and obstructions of the LEF view
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Pin groups of the integration notes, in the order of their sections
GROUPS = [
    ("ingress",       r"s_axis_t(data\[\d+\]|valid|ready)"),
    ("core_clk",      r"core_clk"),
    ("egress",        r"m_axis_t(data\[\d+\]|valid|ready)"),
    ("host_clk",      r"host_clk"),
    ("resets",        r"(core|host)_rst_n"),
    ("memory BIST",   r"mbist_(en|done|fail)"),
    ("test",          r"test_mode|scan_en"),
    ("scan",          r"scan_(in|out)\[\d+\]"),
]
EDGE_TOLERANCE = 0.001


class Unreadable(Exception):
    pass


def read_lef(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    size = None
    pins = {}
    obstructions = {}
    pin = None
    use = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path} line {number}: SIZE {line.strip()!r}") from None
            elif keyword == "PIN":
                pin, use, section = words[1], "SIGNAL", "pin"
            elif keyword == "USE" and section == "pin":
                use = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                try:
                    rect = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise Unreadable(f"{path} line {number}: RECT {line.strip()!r}") from None
                if len(rect) != 4:
                    raise Unreadable(f"{path} line {number}: RECT with {len(rect)} numbers")
                if section == "pin" and use == "SIGNAL":
                    pins.setdefault(pin, []).append((layer, rect))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(rect)
    if size is None:
        raise Unreadable(f"{path} gives no SIZE")
    if not pins:
        raise Unreadable(f"{path} has no signal pin shape")
    if not obstructions:
        raise Unreadable(f"{path} has no OBS shape")
    return size, pins, obstructions


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if y1 >= height - EDGE_TOLERANCE:
        return "north", (x0 + x1) / 2
    if y0 <= EDGE_TOLERANCE:
        return "south", (x0 + x1) / 2
    if x0 <= EDGE_TOLERANCE:
        return "west", (y0 + y1) / 2
    if x1 >= width - EDGE_TOLERANCE:
        return "east", (y0 + y1) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF view (katun_aoe.lef)")
    parser.add_argument("--out", help="table written here as well")
    args = parser.parse_args()

    lines = []
    try:
        (width, height), pins, obstructions = read_lef(args.lef)
        lines.append(f"size {width:.3f} x {height:.3f} um, {len(pins)} signal pins, {args.lef}")

        # Obstructions against the outline
        lines.append(f"{'layer':<7} {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9}  short of west, south, east, north (um)")
        for layer in sorted(obstructions, key=lambda name: (not re.fullmatch(r"M\d+", name), name)):
            rects = obstructions[layer]
            x0, y0 = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
            x1, y1 = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
            lines.append(f"{layer:<7} {x0:9.3f} {y0:9.3f} {x1:9.3f} {y1:9.3f}  "
                         f"{x0:.3f}, {y0:.3f}, {width - x1:.3f}, {height - y1:.3f}")

        # Pin spans by group, centre of each pin along its edge
        lines.append(f"{'pins':<14} {'count':>5}  edge   layer  span of pin centres (um)")
        placed = set()
        for label, pattern in GROUPS:
            names = [name for name in pins if re.fullmatch(pattern, name)]
            if not names:
                raise Unreadable(f"no pin of the {label} group ({pattern})")
            edges, layers, positions = set(), set(), []
            for name in names:
                for layer, rect in pins[name]:
                    edge, position = edge_of(rect, width, height)
                    if edge is None:
                        raise Unreadable(f"pin {name} on {layer} at {rect} touches no edge")
                    edges.add(edge)
                    layers.add(layer)
                    positions.append(position)
            placed.update(names)
            axis = "y" if edges <= {"west", "east"} else "x"
            lines.append(f"{label:<14} {len(names):5d}  {'/'.join(sorted(edges)):<6} {'/'.join(sorted(layers)):<6} "
                         f"{axis} = {min(positions):.3f} to {max(positions):.3f}")
        others = sorted(set(pins) - placed)
        if others:
            raise Unreadable(f"{len(others)} signal pins in no group: {', '.join(others[:5])}")
    except (Unreadable, OSError) as error:
        print(f"lef_figures: cannot measure: {error}", flush=True)
        sys.exit(2)

    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out + ".part", "w") as handle:
            handle.write(text)
        os.replace(args.out + ".part", args.out)
    print(text, end="", flush=True)


if __name__ == "__main__":
    main()
