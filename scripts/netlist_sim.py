# ----------------------------------------------------------------------------
# netlist_sim.py  Netlist reader and simulation setup for netlist checks
# ----------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

DEFAULT_NETLIST = "build/flow/results/asap7/katun_aoe/base/6_final.v"
WORK_ROOT = "build/netlist_checks"
TOP = "katun_aoe"
MACRO_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv"]
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")
THREADS = 4


class CheckFailure(Exception):
    pass


def run_check(name, body):
    """Run a check body, turning every error into one FAIL line."""
    start = time.monotonic()
    try:
        summary = body()
    except CheckFailure as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {name}: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"PASS {name}: {summary} ({time.monotonic() - start:.0f} s)")


# A work folder is emptied before each run, but only one that a netlist check
# made, so that a mistyped --work never removes a source folder.
def prepare_work(path):
    work = Path(path)
    stamp = work / ".netlist_check"
    if work.exists():
        if any(work.iterdir()) and not stamp.exists():
            raise CheckFailure(f"work folder {work} holds files that no netlist check wrote")
        shutil.rmtree(work)
    work.mkdir(parents=True)
    stamp.touch()
    return work


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<mark>[()\[\]{};,.:=#])",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Instance:
    __slots__ = ("name", "cell", "pins", "start", "end")

    def __init__(self, name, cell, pins, start, end):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckFailure(f"netlist {path} not found")
        self.text = self.path.read_text()
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.module = None
        try:
            self._parse()
        except (IndexError, ValueError):
            raise CheckFailure(f"netlist {path} ends inside a statement or holds a bad number")

    # Tokens as (kind, text, offset), escaped names without backslash
    def _tokens(self):
        tokens = []
        position = 0
        text = self.text
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise CheckFailure(f"netlist: unreadable text at offset {position}: "
                                   f"{text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind == "skip":
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, match.start()))
        if position != len(text):
            raise CheckFailure(f"netlist: unreadable text at offset {position}")
        return tokens

    def _parse(self):
        tokens = self._tokens()
        index = 0

        def expect(text):
            nonlocal index
            if index >= len(tokens) or tokens[index][1] != text:
                found = tokens[index][1] if index < len(tokens) else "end of file"
                raise CheckFailure(f"netlist: expected {text!r}, found {found!r}")
            index += 1

        def skip_to(text):
            nonlocal index
            while index < len(tokens) and tokens[index][1] != text:
                index += 1
            expect(text)

        def range_spec():
            nonlocal index
            if tokens[index][1] != "[":
                return None
            msb = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ":":
                lsb = int(tokens[index + 3][1])
                index += 5
            else:
                lsb = msb
                index += 3
            return msb, lsb

        def expression():
            nonlocal index
            kind, value, _ = tokens[index]
            if value == "{":
                index += 1
                bits = []
                while True:
                    bits.extend(expression())
                    if tokens[index][1] == ",":
                        index += 1
                        continue
                    expect("}")
                    return bits
            if kind == "constant":
                index += 1
                return constant_bits(value)
            if kind != "name":
                raise CheckFailure(f"netlist: unexpected {value!r} in a connection")
            index += 1
            selected = range_spec()
            if selected is None:
                width = self.widths.get(value)
                if width is None:
                    return [value]
                selected = width
            return [f"{value}[{bit}]" for bit in bit_range(*selected)]

        modules = 0
        while index < len(tokens):
            if tokens[index][1] != "module":
                raise CheckFailure(f"netlist: expected 'module', found {tokens[index][1]!r}")
            modules += 1
            index += 1
            name = tokens[index][1]
            if modules > 1 or name != TOP:
                raise CheckFailure(f"netlist: expected one flat module {TOP}, found {name}")
            self.module = name
            skip_to(";")

            while tokens[index][1] != "endmodule":
                keyword = tokens[index][1]
                if keyword in DECLARATIONS:
                    index += 1
                    width = range_spec()
                    while True:
                        net = tokens[index][1]
                        index += 1
                        if width is not None:
                            self.widths[net] = width
                        if keyword in ("input", "output", "inout"):
                            self.ports[net] = keyword
                        if tokens[index][1] == ",":
                            index += 1
                            continue
                        expect(";")
                        break
                elif keyword == "assign":
                    index += 1
                    left = expression()
                    expect("=")
                    right = expression()
                    expect(";")
                    if len(left) != len(right):
                        raise CheckFailure("netlist: assign with unequal widths")
                    self.assigns.extend(zip(left, right))
                elif tokens[index][0] == "name":
                    start = tokens[index][2]
                    cell = keyword
                    index += 1
                    if tokens[index][1] == "#":
                        raise CheckFailure(f"netlist: parameterized cell {cell}")
                    instance = tokens[index][1]
                    index += 1
                    expect("(")
                    pins = {}
                    while tokens[index][1] != ")":
                        expect(".")
                        pin = tokens[index][1]
                        index += 1
                        expect("(")
                        pins[pin] = [] if tokens[index][1] == ")" else expression()
                        expect(")")
                        if tokens[index][1] == ",":
                            index += 1
                    expect(")")
                    end = tokens[index][2] + 1
                    expect(";")
                    self.instances.append(Instance(instance, cell, pins, start, end))
                else:
                    raise CheckFailure(f"netlist: unexpected {keyword!r}")
            index += 1
        if self.module is None:
            raise CheckFailure("netlist: no module found")

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            width = self.widths.get(name)
            if width is None:
                bits.append(name)
            else:
                bits.extend(f"{name}[{bit}]" for bit in bit_range(*width))
        return bits

    def logic_instances(self):
        return [inst for inst in self.instances if not PHYSICAL_ONLY.match(inst.cell)]

    def masters(self):
        return sorted({inst.cell for inst in self.logic_instances()})


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def constant_bits(text):
    size, _, rest = text.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xz" else digit * 3
                       for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def flavour_name(cell):
    """Kit model name of a netlist cell (every flavour maps to RVT)."""
    return FLAVOUR.sub("_ASAP7_75t_R", cell)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
MODULE_BLOCK = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule\b", re.S | re.M)
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:logic\b|wire\b|reg\b)?\s*(?:\[[^\]]*\])?\s*"
    r"((?!input\b|output\b|inout\b)[A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)"
)


def kit_directory():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    directory = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    for name in KIT_FILES:
        if not (directory / name).is_file():
            raise CheckFailure(f"cell model {directory / name} not found")
    return directory


def module_ports(text):
    """Ports of every module in a Verilog text: {module: {pin: direction}}."""
    modules = {}
    for match in MODULE_BLOCK.finditer(text):
        ports = {}
        for declaration in PORT_DECLARATION.finditer(match.group(2) + ";" + match.group(3)):
            for pin in re.split(r"\s*,\s*", declaration.group(2).strip()):
                ports[pin] = declaration.group(1)
        modules[match.group(1)] = ports
    return modules


class CellLibrary:
    """Kit models, macro models and the pin directions of every master."""

    def __init__(self, root):
        self.directory = kit_directory()
        self.kit_text = {name: (self.directory / name).read_text() for name in KIT_FILES}
        self.ports = {}
        self.sequential = set()
        for name, text in self.kit_text.items():
            found = module_ports(text)
            self.ports.update(found)
            if name == SEQUENTIAL_FILE:
                self.sequential.update(found)
        self.macro_files = []
        for model in MACRO_MODELS:
            path = Path(root) / model
            if not path.is_file():
                raise CheckFailure(f"macro model {model} not found")
            self.macro_files.append(path)
            self.ports.update(module_ports(path.read_text()))

    def pins(self, cell):
        ports = self.ports.get(flavour_name(cell))
        if ports is None:
            raise CheckFailure(f"no simulation model for cell {cell}")
        return ports

    def check_masters(self, netlist):
        for cell in netlist.masters():
            self.pins(cell)

    def write(self, path, flavour, used):
        """Write the run-time cell file for 'four_state' or 'two_state' runs."""
        used_sequential = sorted({flavour_name(cell) for cell in used
                                  if flavour_name(cell) in self.sequential})
        lines = ["`timescale 1ns/1ps"]
        for name, text in self.kit_text.items():
            if name == SEQUENTIAL_FILE:
                text = MODULE_BLOCK.sub(lambda match: self._sequential(match, flavour), text)
            lines.append(text)
            lines.append("`timescale 1ns/1ps")
        if flavour == "four_state":
            lines.extend(self._delayed_wrapper(cell) for cell in used_sequential
                         if not CLOCK_GATE.match(cell))
        else:
            lines.extend(two_state_model(cell) for cell in used_sequential)
        Path(path).write_text("\n".join(lines) + "\n")

    # The kit's sequential models read their inputs through the delayed_*
    # nets of their timing checks, which only some simulators drive. The
    # checks are removed and each delayed net is tied to its pin instead.
    def _sequential(self, match, flavour):
        name = match.group(1)
        if flavour == "two_state":
            return ""
        block = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(0), flags=re.S)
        ties = [f"\tassign delayed_{pin} = {pin};" for pin, kind in self.ports[name].items()
                if kind == "input" and re.search(rf"\bdelayed_{pin}\b", block)]
        block = re.sub(r"^endmodule\b", "\n".join(ties + ["endmodule"]), block, flags=re.M)
        if not CLOCK_GATE.match(name):
            block = block.replace(f"module {name}", f"module {name}_kit", 1)
        return block

    # Flop outputs change 10 ps after the clock edge. Every clock tree buffer
    # has zero delay, so without it a flop on a later leaf of the tree would
    # take the new value of a flop on an earlier leaf at the same edge.
    def _delayed_wrapper(self, cell):
        ports = self.ports[cell]
        outputs = [pin for pin, kind in ports.items() if kind == "output"]
        inputs = [pin for pin, kind in ports.items() if kind == "input"]
        lines = [f"module {cell} ({', '.join(ports)});"]
        lines += [f"  output {pin};" for pin in outputs]
        lines += [f"  input {pin};" for pin in inputs]
        lines += [f"  wire {pin}_now;" for pin in outputs]
        connections = ", ".join([f".{pin}({pin}_now)" for pin in outputs] +
                                [f".{pin}({pin})" for pin in inputs])
        lines.append(f"  {cell}_kit kit_cell ({connections});")
        lines += [f"  assign #0.01 {pin} = {pin}_now;" for pin in outputs]
        lines.append("endmodule")
        return "\n".join(lines)


def two_state_model(cell):
    """Behavioural flop and clock gate models for Verilator."""
    if re.match(r"^SDFHx\d+_", cell):
        return (f"module {cell} (output logic QN, input logic D, input logic SE,\n"
                f"    input logic SI, input logic CLK);\n"
                f"  always @(posedge CLK) QN <= SE ? !SI : !D;\n"
                f"endmodule")
    if re.match(r"^DFFHQNx\d+_", cell):
        return (f"module {cell} (output logic QN, input logic D, input logic CLK);\n"
                f"  always @(posedge CLK) QN <= !D;\n"
                f"endmodule")
    if re.match(r"^ICGx\w+_", cell):
        # The latch is modelled as a falling-edge register. Both pass the same
        # enable as long as ENA and SE have settled by the falling edge, as
        # enables launched at the rising edge have.
        return (f"module {cell} (output logic GCLK, input logic ENA, input logic SE,\n"
                f"    input logic CLK);\n"
                f"  logic open;\n"
                f"  always @(negedge CLK) open <= ENA | SE;\n"
                f"  assign GCLK = CLK & open;\n"
                f"endmodule")
    raise CheckFailure(f"no two-state model for sequential cell {cell}")


def write_netlist_copy(netlist, path):
    """Run-time copy of the netlist, every cell on its RVT model, no fill."""
    pieces = []
    position = 0
    for inst in netlist.instances:
        if PHYSICAL_ONLY.match(inst.cell):
            pieces.append(netlist.text[position:inst.start])
            position = inst.end
    pieces.append(netlist.text[position:])
    text = FLAVOUR.sub("_ASAP7_75t_R", "".join(pieces))
    Path(path).write_text("`timescale 1ns/1ps\n" + text)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")


class Connectivity:
    def __init__(self, netlist, library):
        self.library = library
        self.drivers = {}
        self.by_name = {}
        for name in netlist.port_bits("input"):
            self.drivers[name] = ("port", name)
        for inst in netlist.logic_instances():
            self.by_name[inst.name] = inst
            directions = library.pins(inst.cell)
            for pin, bits in inst.pins.items():
                kind = directions.get(pin)
                if kind is None:
                    raise CheckFailure(f"{inst.name}: pin {pin} not on cell {inst.cell}")
                for bit in bits:
                    if kind != "output":
                        continue
                    if bit in self.drivers:
                        raise CheckFailure(f"net {bit} has two drivers")
                    self.drivers[bit] = (inst, pin)
        self.aliases = {}
        for left, right in netlist.assigns:
            self.aliases[left] = right

    def source(self, net):
        """Driver of a net through assigns: (inst, pin), ('port', name) or None."""
        seen = 0
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
            seen += 1
            if seen > 64:
                return None
        if net.startswith("1'b"):
            return ("constant", net)
        return self.drivers.get(net)

    def trace_back(self, net, through_clock_gates=False, limit=256):
        """Follow buffers and inverters back from a net.

        Returns (driver, inversions, path) with driver as in source().
        """
        inversions = 0
        path = []
        for _ in range(limit):
            driver = self.source(net)
            if driver is None or driver[0] in ("port", "constant"):
                return driver, inversions, path
            inst, pin = driver
            if BUFFER.match(inst.cell):
                net = inst.pins["A"][0]
            elif INVERTER.match(inst.cell):
                net = inst.pins["A"][0]
                inversions += 1
            elif through_clock_gates and CLOCK_GATE.match(inst.cell):
                net = inst.pins["CLK"][0]
            else:
                return driver, inversions, path
            path.append(inst)
        raise CheckFailure(f"no source within {limit} cells behind {net}")

    def flops(self):
        return [inst for inst in self.by_name.values()
                if flavour_name(inst.cell) in self.library.sequential
                and not CLOCK_GATE.match(inst.cell)]

    def clock_port(self, inst):
        bits = inst.pins.get("CLK") or []
        if len(bits) != 1:
            return None
        driver, _, _ = self.trace_back(bits[0], through_clock_gates=True)
        if driver is None or driver[0] != "port":
            return None
        return driver[1]


# ----------------------------------------------------------------------------
# Simulators
# ----------------------------------------------------------------------------
def run_tool(command, log_path, timeout, cwd=None, what="tool"):
    """Run a command with its output in a log; a crash or time-out fails."""
    environment = dict(os.environ, TMPDIR="/tmp")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{what} timed out after {timeout} s (log {log_path})")
        except FileNotFoundError:
            raise CheckFailure(f"{what}: {command[0]} not found")
    if result.returncode != 0:
        tail = Path(log_path).read_text().strip().splitlines()[-1:] or ["no output"]
        raise CheckFailure(f"{what} exited with {result.returncode} ({tail[0][:160]}; log {log_path})")
    return time.monotonic() - start


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired):
        raise CheckFailure(f"{command[0]} not found or not answering")
    lines = (result.stdout + result.stderr).strip().splitlines()
    if result.returncode != 0 or not lines:
        raise CheckFailure(f"{' '.join(command)} failed")
    words = []
    for word in lines[0].split():
        if word != "version":
            words.append(word)
        if re.search(r"\d", word):
            break
    return " ".join(words)


def verilator_build(work, sources, top, timeout, include=None):
    """Verilator binary of a harness and the netlist, built with 4 jobs."""
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--x-assign", "fast",
               "--x-initial", "fast", "-O2", "--output-split", "20000",
               "-CFLAGS", "-O1", "--Mdir", str(Path(work) / "obj_dir"),
               "-o", top]
    if include is not None:
        command.append(f"-I{include}")
    command += [str(source) for source in sources]
    seconds = run_tool(command, Path(work) / "build.log", timeout, what="verilator build")
    binary = Path(work) / "obj_dir" / top
    if not binary.is_file():
        raise CheckFailure(f"verilator build left no binary {binary}")
    return binary, seconds, tool_version(["verilator", "--version"])


def icarus_build(work, sources, top, timeout):
    output = Path(work) / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-s", top, "-o", str(output)]
    command += [str(source) for source in sources]
    seconds = run_tool(command, Path(work) / "build.log", timeout, what="iverilog build")
    if not output.is_file():
        raise CheckFailure(f"iverilog left no output {output}")
    return output, seconds, tool_version(["iverilog", "-V"])


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self, index, flops, inversions, buffers, inverters):
        self.index = index
        self.flops = flops
        self.inversions = inversions
        self.buffers = buffers
        self.inverters = inverters

    @property
    def inverting(self):
        return self.inversions % 2 == 1


def trace_chain(connectivity, index):
    """Flops of one chain from scan_in to scan_out, traced back from the output.

    Every scan flop counts one inversion (its QN output in shift).
    """
    net = f"scan_out[{index}]"
    flops = []
    seen = set()
    inversions = 0
    buffers = 0
    inverters = 0
    while True:
        driver, inverted, path = connectivity.trace_back(net)
        inversions += inverted
        inverters += inverted
        buffers += len(path) - inverted
        if driver is None:
            raise CheckFailure(f"chain {index}: {net} has no driver "
                               f"after {len(flops)} flops from scan_out[{index}]")
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                raise CheckFailure(f"chain {index}: reaches port {driver[1]}, not scan_in[{index}]")
            break
        if driver[0] == "constant":
            raise CheckFailure(f"chain {index}: {net} is tied to {driver[1]}")
        inst, pin = driver
        if "SI" not in inst.pins or pin != "QN":
            raise CheckFailure(f"chain {index}: {net} is driven by {inst.cell} {inst.name} "
                               f"pin {pin}, not by a scan flop")
        if inst.name in seen:
            raise CheckFailure(f"chain {index}: loop at {inst.name}")
        seen.add(inst.name)
        flops.append(inst)
        inversions += 1
        net = inst.pins["SI"][0] if inst.pins["SI"] else None
        if net is None:
            raise CheckFailure(f"chain {index}: {inst.name} has no scan input")
    flops.reverse()
    return Chain(index, flops, inversions, buffers, inverters)
