#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every netlist chain
# ----------------------------------------------------------------------------

import argparse
import random
import re
from pathlib import Path

import netlist_sim as sim

CHAINS = 16
HOST_CHAIN = 15
MARGIN = 256
MARKER = [1] * 16 + [0] * 16
SEED = 7
HARNESS = "tests/netlist/scan_shift_tb.sv"


def arguments():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("--netlist", default=sim.DEFAULT_NETLIST)
    parser.add_argument("--work", default=f"{sim.WORK_ROOT}/scan_shift")
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=300)
    return parser.parse_args()


def expected_clock(index):
    return "host_clk" if index == HOST_CHAIN else "core_clk"


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
def trace(netlist, library):
    connectivity = sim.Connectivity(netlist, library)
    chains = [sim.trace_chain(connectivity, index) for index in range(CHAINS)]

    for chain in chains:
        for flop in chain.flops:
            clock = connectivity.clock_port(flop)
            if clock != expected_clock(chain.index):
                raise sim.CheckFailure(f"chain {chain.index}: {flop.name} is clocked from "
                                       f"{clock or 'no port'}, not {expected_clock(chain.index)}")

    on_chain = {flop.name for chain in chains for flop in chain.flops}
    spares = [flop for flop in connectivity.flops() if is_spare(connectivity, flop)]
    flops = [flop for flop in connectivity.flops() if flop not in spares]
    missing = sorted(flop.name for flop in flops if flop.name not in on_chain)
    if missing:
        shown = ", ".join(missing[:3])
        raise sim.CheckFailure(f"{len(missing)} of {len(flops)} flops are on no chain ({shown})")
    return chains, len(flops), len(spares)


# A spare flop stays off the chains only while it serves nothing: data, scan
# input and scan enable tied low, and its output open.
def is_spare(connectivity, flop):
    if not flop.name.startswith("spare_"):
        return False
    for pin in ("D", "SI", "SE"):
        bits = flop.pins.get(pin) or []
        driver = connectivity.source(bits[0]) if len(bits) == 1 else None
        if driver is None or driver[0] in ("port", "constant") or not driver[0].cell.startswith("TIELO"):
            return False
    return not any(flop.pins.get("QN") or [])


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def stimulus(cycles):
    generator = random.Random(SEED)
    streams = []
    for _ in range(CHAINS):
        bits = MARKER + [generator.getrandbits(1) for _ in range(cycles + 1 - len(MARKER))]
        streams.append(bits)
    words = []
    for cycle in range(cycles + 1):
        words.append(sum(streams[index][cycle] << index for index in range(CHAINS)))
    return streams, words


def read_trace(log_path, cycles):
    samples = {"CORE": {}, "HOST": {}}
    ended = False
    for line in Path(log_path).read_text().splitlines():
        match = re.match(r"^(CORE|HOST) (\d+) ([0-9a-fA-F]+)$", line)
        if match:
            base = 16 if match.group(1) == "CORE" else 2
            samples[match.group(1)][int(match.group(2))] = int(match.group(3), base)
        elif line == "END":
            ended = True
    if not ended:
        raise sim.CheckFailure(f"simulation log {log_path} has no END line")
    for clock, table in samples.items():
        absent = [cycle for cycle in range(1, cycles + 1) if cycle not in table]
        if absent:
            raise sim.CheckFailure(f"simulation log lacks {clock} sample {absent[0]}")
    return samples


def outputs_of(samples, index, cycles):
    if index == HOST_CHAIN:
        return {cycle: samples["HOST"][cycle] for cycle in range(1, cycles + 1)}
    return {cycle: (samples["CORE"][cycle] >> index) & 1 for cycle in range(1, cycles + 1)}


def matches(output, stream, delay, parity, cycles):
    return all(output[cycle] == stream[cycle - delay] ^ parity
               for cycle in range(delay, cycles + 1))


def compare(chain, output, stream, cycles):
    length = len(chain.flops)
    parity = int(chain.inverting)
    if matches(output, stream, length, parity, cycles):
        return
    first = next(cycle for cycle in range(length, cycles + 1)
                 if output[cycle] != stream[cycle - length] ^ parity)
    found = [delay for delay in range(1, cycles - MARGIN // 2)
             for polarity in (0, 1) if matches(output, stream, delay, polarity, cycles)]
    seen = f"the output follows a delay of {found[0]}" if found else "no delay fits the output"
    raise sim.CheckFailure(f"chain {chain.index}: scan_out differs at edge {first} from the "
                           f"pattern delayed by the traced {length} flops ({seen})")


def main():
    options = arguments()
    root = Path.cwd()
    harness = root / HARNESS
    if not harness.is_file():
        raise sim.CheckFailure(f"{HARNESS} not found (run from the repository root)")

    netlist = sim.Netlist(options.netlist)
    library = sim.CellLibrary(root)
    library.check_masters(netlist)
    chains, flop_count, spare_count = trace(netlist, library)

    work = sim.prepare_work(options.work)
    cells = work / "cells_two_state.v"
    library.write(cells, "two_state", netlist.masters())
    netlist_copy = work / "netlist.v"
    sim.write_netlist_copy(netlist, netlist_copy)

    longest = max(len(chain.flops) for chain in chains)
    cycles = longest + MARGIN
    streams, words = stimulus(cycles)
    stimulus_path = work / "stimulus.hex"
    stimulus_path.write_text("".join(f"{word:04x}\n" for word in words))

    sources = [cells, *library.macro_files, netlist_copy, harness]
    binary, build_seconds, version = sim.verilator_build(work, sources, "scan_shift_tb",
                                                options.build_timeout)
    log_path = work / "shift.log"
    run_seconds = sim.run_tool([str(binary), f"+cycles={cycles}", f"+stimulus={stimulus_path}"],
                               log_path, options.run_timeout, what="shift simulation")
    samples = read_trace(log_path, cycles)

    for chain in chains:
        output = outputs_of(samples, chain.index, cycles)
        compare(chain, output, streams[chain.index], cycles)

    rows = ["chain  clock     flops  buffers  inverters  polarity"]
    for chain in chains:
        rows.append(f"{chain.index:5d}  {expected_clock(chain.index):8s}  {len(chain.flops):5d}  "
                    f"{chain.buffers:7d}  {chain.inverters:9d}  "
                    f"{'inverting' if chain.inverting else 'true'}")
    (work / "chains.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))

    core_lengths = sorted({len(chain.flops) for chain in chains if chain.index != HOST_CHAIN})
    core_text = "-".join(str(length) for length in (core_lengths[0], core_lengths[-1])) \
        if len(core_lengths) > 1 else str(core_lengths[0])
    inverting = sum(chain.inverting for chain in chains)
    on_chains = sum(len(chain.flops) for chain in chains)
    return (f"{CHAINS} chains, core 0-14 {core_text} flops, host 15 "
            f"{len(chains[HOST_CHAIN].flops)} flops, {on_chains} of {flop_count} flops on chains, "
            f"{spare_count} tied spare flops off the chains, "
            f"{inverting} inverting, {cycles} shift cycles matched at the traced lengths "
            f"({version}, build {build_seconds:.0f} s, run {run_seconds:.0f} s)")


if __name__ == "__main__":
    sim.run_check("scan_shift", main)
