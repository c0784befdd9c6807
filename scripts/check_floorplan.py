# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/check_floorplan.py --odb PLACED
#         --floorplan-odb FLOORPLAN --config flow/config.mk

import argparse
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 2.0
FLUSH_TOLERANCE = 0.3
CHANNEL_RANGE = (8.0, 12.0)
CENTRE_RANGE = (60.0, 80.0)
EGRESS_REACH = 100.0
SIGNAL_TOP = "M7"
SUPPLY_ONLY = ("M8", "M9")
CHAINS = {"core_clk": 15, "host_clk": 1}
HOST_CHAIN = 15
BANK = "fakeram_256x64"
LOG = "fakeregfile_128x64"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Check:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.misses.append(text)
        return condition


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def union_area(rects, clip):
    boxes = []
    for x0, y0, x1, y1 in rects:
        box = (max(x0, clip[0]), max(y0, clip[1]), min(x1, clip[2]), min(y1, clip[3]))
        if box[0] < box[2] and box[1] < box[3]:
            boxes.append(box)
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def halo_rects(block, halo):
    rects = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_um(block, inst.getBBox())
            rects.append((x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1]))
    return rects


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
DRIVERS = {}


def driver(net):
    key = net.getId()
    if key not in DRIVERS:
        found = net.getFirstOutput()
        if found is None:
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    found = bterm
                    break
        DRIVERS[key] = found
    return DRIVERS[key]


def passes_through(inst):
    name = inst.getMaster().getName()
    if name.startswith("ICG"):
        return inst.findITerm("CLK")
    if re.match(r"^(BUF|INV|HB)", name):
        return inst.findITerm("A")
    return None


def source(net):
    """Port or cell output behind buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        found = driver(net)
        if found is None or isinstance(found, odb.dbBTerm):
            return found
        through = passes_through(found.getInst())
        if through is None:
            return found
        net = through.getNet()
    return None


def sinks(net):
    """Scan inputs and output ports that a net reaches through buffers."""
    scan_inputs = []
    ports = []
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            scan_inputs.append(iterm)
        elif re.match(r"^(BUF|HB)", name):
            output = [term for term in inst.getITerms() if term.getMTerm().getIoType() == "OUTPUT"]
            if output and output[0].getNet() is not None:
                more_inputs, more_ports = sinks(output[0].getNet())
                scan_inputs += more_inputs
                ports += more_ports
    ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return scan_inputs, ports


def clock_of(inst):
    found = source(inst.findITerm("CLK").getNet())
    if isinstance(found, odb.dbBTerm):
        return found.getName()
    return None


def first_stage(inst, domains):
    """A synchronizer's first stage, or any flop that samples another clock's
    flop within a few gates of its D pin."""
    if "sync_stage1" in inst.getName():
        return True
    domain = domains[inst.getName()]
    frontier = [inst.findITerm("D").getNet()]
    seen = set()
    for _ in range(8):
        following = []
        for net in frontier:
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            found = driver(net)
            if found is None or isinstance(found, odb.dbBTerm):
                continue
            cell = found.getInst()
            if cell.getName() in domains:
                if domains[cell.getName()] != domain:
                    return True
                continue
            if cell.getMaster().isBlock():
                continue
            following += [term.getNet() for term in cell.getITerms()
                          if term.getMTerm().getIoType() == "INPUT" and term.getNet() is not None]
        frontier = following
    return False


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(check, block, halo):
    core = box_um(block, block.getCoreArea())
    blocked = union_area(halo_rects(block, halo), core)
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        area += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * area / free
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the start of placement is {utilization:.1f}%, "
                 f"target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")
    return utilization, area, free


def check_keepouts(check, block, halo):
    rects = halo_rects(block, halo)
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        for rect in rects:
            if x0 < rect[2] - 1e-3 and x1 > rect[0] + 1e-3 and y0 < rect[3] - 1e-3 and y1 > rect[1] + 1e-3:
                inside.append(inst.getName())
                break
    check.expect(not inside, f"{len(inside)} standard cells inside a macro halo, first {inside[:3]}")


def pin_side(block, bterm):
    die = box_um(block, block.getDieArea())
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            x0, y0, x1, y1 = box_um(block, box)
            if abs(y1 - die[3]) < 1e-3:
                sides.add("north")
            if abs(y0 - die[1]) < 1e-3:
                sides.add("south")
            if abs(x0 - die[0]) < 1e-3:
                sides.add("west")
            if abs(x1 - die[2]) < 1e-3:
                sides.add("east")
    return sides


def bank_index(name):
    start = name.find("bank")
    digits = re.findall(r"\d+", name[start + 4:]) if start >= 0 else []
    return int(digits[0]) if len(digits) == 1 else None


def pin_edge(block, inst):
    x0, y0, x1, y1 = box_um(block, inst.getBBox())
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = box_um(block, iterm.getBBox())
        if abs(pin[0] - x0) < 0.05:
            return "west"
        if abs(pin[2] - x1) < 0.05:
            return "east"
    return None


def check_macros(check, block):
    core = box_um(block, block.getCoreArea())
    banks = {}
    logs = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == BANK:
            banks[bank_index(inst.getName())] = inst
        elif master == LOG:
            for role in ("log_prefix", "log_info"):
                if role in inst.getName():
                    logs[role] = inst
    if not check.expect(sorted(key for key in banks if key is not None) == list(range(8)) and None not in banks,
                        f"bank indices found: {sorted(banks, key=str)}"):
        return None
    if not check.expect(len(logs) == 2, f"log macros found: {sorted(logs)}"):
        return None

    boxes = {index: box_um(block, inst.getBBox()) for index, inst in banks.items()}
    for index in range(8):
        check.expect(abs(boxes[index][3] - core[3]) <= FLUSH_TOLERANCE,
                     f"bank {index} top at {boxes[index][3]:.3f}, core top {core[3]:.3f}")
        if index:
            check.expect(boxes[index][0] > boxes[index - 1][0], f"bank {index} is west of bank {index - 1}")
    for west in (0, 2, 4, 6):
        east = west + 1
        gap = boxes[east][0] - boxes[west][2]
        check.expect(CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1],
                     f"banks {west} and {east} leave a {gap:.2f} um channel")
        check.expect(pin_edge(block, banks[west]) == "east" and pin_edge(block, banks[east]) == "west",
                     f"banks {west} and {east} do not face their pins into the channel "
                     f"({pin_edge(block, banks[west])}, {pin_edge(block, banks[east])})")
    centre = (boxes[3][2], boxes[4][0])
    check.expect(CENTRE_RANGE[0] <= centre[1] - centre[0] <= CENTRE_RANGE[1],
                 f"centre section is {centre[1] - centre[0]:.1f} um wide")

    prefix = box_um(block, logs["log_prefix"].getBBox())
    info = box_um(block, logs["log_info"].getBBox())
    for role, box in (("log_prefix", prefix), ("log_info", info)):
        check.expect(abs(box[1] - core[1]) <= FLUSH_TOLERANCE, f"{role} bottom is not at the south edge")
        check.expect(centre[0] <= box[0] and box[2] <= centre[1], f"{role} lies outside the centre section")
    check.expect(abs(prefix[1] - info[1]) < 1e-3 and min(abs(prefix[2] - info[0]), abs(info[2] - prefix[0])) < 1.0,
                 "log macros are not side by side")
    return centre, ((prefix[0] + info[2]) / 2 if prefix[0] < info[0] else (info[0] + prefix[2]) / 2)


def check_pins(check, block, centre, log_centre):
    wrong = []
    ingress_x = []
    egress_x = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if name.startswith("s_axis_") or name == "core_clk":
            want = "north"
        elif name.startswith("m_axis_") or name == "host_clk":
            want = "south"
        else:
            want = "west"
        sides = pin_side(block, bterm)
        if sides != {want}:
            wrong.append(f"{name} on {sorted(sides) or 'no edge'}")
            continue
        box = box_um(block, bterm.getBBox())
        if want == "north":
            ingress_x.append((box[0] + box[2]) / 2)
        elif want == "south":
            egress_x.append((box[0] + box[2]) / 2)
    check.expect(not wrong, f"{len(wrong)} ports on the wrong side: {wrong[:4]}")
    if centre and ingress_x:
        check.expect(centre[0] <= min(ingress_x) and max(ingress_x) <= centre[1],
                     f"ingress pins span {min(ingress_x):.1f} to {max(ingress_x):.1f} um, "
                     f"outside the centre section {centre[0]:.1f} to {centre[1]:.1f}")
    if log_centre is not None and egress_x:
        reach = max(abs(x - log_centre) for x in egress_x)
        check.expect(reach <= EGRESS_REACH, f"egress pins reach {reach:.1f} um from the log macros")


def check_layers(check, block, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {SIGNAL_TOP}")
    order = {}
    for layer in block.getTech().getLayers():
        if layer.getType() == "ROUTING":
            order[layer.getName()] = layer.getRoutingLevel()
    top = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else 0
    if top > 0:
        check.expect(top <= order[SIGNAL_TOP], f"the database allows signal routing up to level {top}")
    above = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and order.get(layer.getName(), 0) > order[SIGNAL_TOP]:
                    above.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer().getName() in SUPPLY_ONLY:
                    above.append(net.getName())
    check.expect(not above, f"signals above {SIGNAL_TOP}: {sorted(set(above))[:4]}")

    shapes = {name: {"horizontal": 0, "vertical": 0, "nets": set()} for name in SUPPLY_ONLY}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                name = box.getTechLayer().getName()
                if name in shapes:
                    key = "horizontal" if box.getDX() > box.getDY() else "vertical"
                    shapes[name][key] += 1
                    shapes[name]["nets"].add(net.getName())
    check.expect(shapes["M8"]["horizontal"] > 0 and shapes["M8"]["vertical"] == 0
                 and shapes["M8"]["nets"] == {"VDD", "VSS"}, f"M8 mesh: {shapes['M8']}")
    check.expect(shapes["M9"]["vertical"] > 0 and shapes["M9"]["horizontal"] == 0
                 and shapes["M9"]["nets"] == {"VDD", "VSS"}, f"M9 mesh: {shapes['M9']}")


def check_chains(check, block, settings):
    expected = int(settings.get("KATUN_SCAN_CHAINS", "0"))
    check.expect(expected == sum(CHAINS.values()), f"KATUN_SCAN_CHAINS is {expected}")

    flops = {}
    domains = {}
    spares = 0
    for inst in block.getInsts():
        if spare_flop(inst):
            spares += 1
        elif inst.getMaster().getName().startswith("SDFH"):
            flops[inst.getName()] = inst
            domains[inst.getName()] = clock_of(inst)
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops were not swapped to scan flops")
    unclocked = [name for name, clock in domains.items() if clock not in CHAINS]
    check.expect(not unclocked, f"{len(unclocked)} scan flops without core_clk or host_clk")

    def enabled_by_scan_en(inst):
        found = source(inst.findITerm("SE").getNet())
        return isinstance(found, odb.dbBTerm) and found.getName() == "scan_en"

    enable = [inst.getName() for inst in block.getInsts()
              if re.match(r"^(SDFH|ICG)", inst.getMaster().getName()) and not spare_flop(inst)
              and not enabled_by_scan_en(inst)]
    check.expect(not enable, f"{len(enable)} scan flops or clock gates whose SE is not scan_en, first {enable[:3]}")

    visited = set()
    per_clock = {clock: 0 for clock in CHAINS}
    for index in range(expected):
        port = block.findBTerm(f"scan_in[{index}]")
        if not check.expect(port is not None and port.getNet() is not None, f"scan_in[{index}] drives nothing"):
            continue
        chain = []
        net = port.getNet()
        end = None
        for _ in range(len(flops) + 1):
            scan_inputs, ports = sinks(net)
            if not scan_inputs and f"scan_out[{index}]" in ports:
                end = f"scan_out[{index}]"
                break
            if not check.expect(len(scan_inputs) == 1, f"chain {index} forks or stops after {len(chain)} flops"):
                break
            inst = scan_inputs[0].getInst()
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        if not check.expect(end == f"scan_out[{index}]", f"chain {index} ends at {end}, not scan_out[{index}]"):
            continue
        clocks = {domains[inst.getName()] for inst in chain}
        if not check.expect(len(clocks) == 1, f"chain {index} crosses clocks {sorted(map(str, clocks))}"):
            continue
        clock = clocks.pop()
        per_clock[clock] = per_clock.get(clock, 0) + 1
        check.expect((clock == "host_clk") == (index == HOST_CHAIN),
                     f"chain {index} is on {clock}, the constraints time scan port {HOST_CHAIN} on host_clk")
        check.expect(not first_stage(chain[-1], domains),
                     f"chain {index} ends on the synchronizer first stage {chain[-1].getName()}")
        names = {inst.getName() for inst in chain}
        check.expect(not names & visited, f"chain {index} shares flops with another chain")
        visited |= names
    check.expect(per_clock == CHAINS, f"chains per clock {per_clock}, target {CHAINS}")
    missing = set(flops) - visited
    check.expect(not missing, f"{len(missing)} scan flops on no chain, first {sorted(missing)[:3]}")
    return len(visited), spares


# A spare flop stays off the chains only while it serves nothing: data, scan
# input and scan enable tied low, and its output open.
def spare_flop(inst):
    if not inst.getName().startswith("spare_") or not inst.getMaster().getName().startswith("SDFH"):
        return False
    for pin in ("D", "SI", "SE"):
        net = inst.findITerm(pin).getNet()
        driver = net.getFirstOutput() if net is not None else None
        if driver is None or not driver.getInst().getMaster().getName().startswith("TIELO"):
            return False
    return inst.findITerm("QN").getNet() is None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan-odb", required=True, help="database at the start of placement")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_config(args.config)
        halo = tuple(float(value) for value in
                     (settings["MACRO_ROWS_HALO_X"], settings["MACRO_ROWS_HALO_Y"]))
        _, start = load(args.floorplan_odb)
        _, placed = load(args.odb)

        utilization, area, free = check_utilization(check, start, halo)
        check_keepouts(check, placed, halo)
        found = check_macros(check, placed)
        centre, log_centre = found if found else (None, None)
        check_pins(check, placed, centre, log_centre)
        check_layers(check, placed, settings)
        stitched, spares = check_chains(check, placed, settings)
    except Exception as error:  # a check that cannot run fails
        print(f"check_floorplan: cannot check: {error!r}", flush=True)
        sys.exit(2)

    print(f"utilization {utilization:.1f}% ({area:.0f} of {free:.0f} um2 free), "
          f"{stitched} flops on chains, {spares} tied spare flops off them")
    for miss in check.misses:
        print(f"MISS {miss}")
    print(f"{check.passes} passed, {len(check.misses)} failed", flush=True)
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
