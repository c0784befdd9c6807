#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py  Four-state netlist reset, no unknown control output
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

import netlist_sim as sim

HARNESS = "tests/netlist/reset_xcheck_tb.sv"
RESET_CYCLES = 32
RUN_CYCLES = 1200

# Outputs show reset from the fifth edge at which their reset input is
# sampled low (Katun-AOE Interface and Programming Model, section 8).
KNOWN_FROM = 5
CLOCK_OF = {
    "s_axis_tready": "CORE",
    "mbist_done":    "CORE",
    "mbist_fail":    "CORE",
    "m_axis_tvalid": "HOST",
}
UNCHECKED = {"scan_out": "CORE", "m_axis_tdata": "HOST"}


def arguments():
    parser = argparse.ArgumentParser(description="Four-state reset of a netlist")
    parser.add_argument("--netlist", default=sim.DEFAULT_NETLIST)
    parser.add_argument("--work", default=f"{sim.WORK_ROOT}/reset_xcheck")
    parser.add_argument("--build-timeout", type=int, default=600)
    parser.add_argument("--run-timeout", type=int, default=600)
    return parser.parse_args()


def read_trace(log_path):
    samples = {"CORE": [], "HOST": []}
    ended = False
    for line in Path(log_path).read_text().splitlines():
        if line == "END":
            ended = True
            continue
        match = re.match(r"^(CORE|HOST) (\d+) (.*)$", line)
        if not match:
            continue
        values = dict(field.split("=", 1) for field in match.group(3).split())
        edge = int(match.group(2))
        if edge != len(samples[match.group(1)]) + 1:
            raise sim.CheckFailure(f"simulation log skips {match.group(1)} edge {edge}")
        samples[match.group(1)].append(values)
    if not ended:
        raise sim.CheckFailure(f"simulation log {log_path} has no END line")
    return samples


def known(value):
    return bool(value) and not re.search(r"[xXzZ]", value)


def main():
    options = arguments()
    root = Path.cwd()
    harness = root / HARNESS
    if not harness.is_file():
        raise sim.CheckFailure(f"{HARNESS} not found (run from the repository root)")

    netlist = sim.Netlist(options.netlist)
    library = sim.CellLibrary(root)
    library.check_masters(netlist)

    # Every one-bit output of the top is checked
    single = [name for name, kind in netlist.ports.items()
              if kind == "output" and name not in netlist.widths]
    unobserved = sorted(set(single) - set(CLOCK_OF))
    if unobserved:
        raise sim.CheckFailure(f"one-bit output {unobserved[0]} is not observed by the harness")
    absent = sorted(set(CLOCK_OF) - set(single))
    if absent:
        raise sim.CheckFailure(f"netlist has no one-bit output {absent[0]}")

    work = sim.prepare_work(options.work)
    cells = work / "cells_four_state.v"
    library.write(cells, "four_state", netlist.masters())
    netlist_copy = work / "netlist.v"
    sim.write_netlist_copy(netlist, netlist_copy)

    sources = [cells, *library.macro_files, netlist_copy, harness]
    program, build_seconds, version = sim.icarus_build(work, sources, "reset_xcheck_tb",
                                              options.build_timeout)
    log_path = work / "reset.log"
    run_seconds = sim.run_tool(["vvp", "-n", str(program), f"+reset_cycles={RESET_CYCLES}",
                                f"+run_cycles={RUN_CYCLES}"],
                               log_path, options.run_timeout, what="four-state simulation")
    samples = read_trace(log_path)
    for clock, rows in samples.items():
        if len(rows) < RESET_CYCLES + (RUN_CYCLES if clock == "CORE" else 0):
            raise sim.CheckFailure(f"simulation log holds only {len(rows)} {clock} edges")

    # From the fifth edge of reset on, every control output is 0 or 1
    rows_out = ["output         clock  known from  unknown after  final"]
    results = {}
    for name, clock in CLOCK_OF.items():
        rows = samples[clock]
        if any(name not in row for row in rows):
            raise sim.CheckFailure(f"simulation log lacks {name}")
        unknown = [edge for edge, row in enumerate(rows, 1)
                   if edge >= KNOWN_FROM and not known(row[name])]
        first_known = next((edge for edge, row in enumerate(rows, 1) if known(row[name])), None)
        results[name] = unknown
        rows_out.append(f"{name:13s}  {clock.lower():5s}  {first_known or '-':>10}  "
                        f"{len(unknown):13d}  {rows[-1][name]}")
    print("\n".join(rows_out))

    for name, unknown in results.items():
        if unknown:
            clock = CLOCK_OF[name].lower()
            raise sim.CheckFailure(f"{name} is {samples[CLOCK_OF[name]][unknown[0] - 1][name]} "
                                   f"at {clock}_clk edge {unknown[0]} and on {len(unknown)} "
                                   f"edges from edge {KNOWN_FROM} of reset on")

    core = samples["CORE"]
    rise = next((edge for edge in range(RESET_CYCLES + 1, len(core) + 1)
                 if core[edge - 1]["s_axis_tready"] == "1"), None)
    rise_text = f"s_axis_tready rose {rise - RESET_CYCLES} core_clk edges after release" \
        if rise else "s_axis_tready stayed low"
    unknown_data = {name: sum(char in "xXzZ" for char in samples[clock][-1][name])
                    for name, clock in UNCHECKED.items()}
    data_text = ", ".join(f"{name} {count} unknown bits at the end"
                          for name, count in unknown_data.items())
    return (f"{len(CLOCK_OF)} one-bit outputs ({', '.join(CLOCK_OF)}) known on every edge from "
            f"edge {KNOWN_FROM} of a {RESET_CYCLES}-edge reset through {RUN_CYCLES} core_clk "
            f"edges after release, {rise_text}; not checked: {data_text} "
            f"({version}, build {build_seconds:.0f} s, run {run_seconds:.0f} s)")


if __name__ == "__main__":
    sim.run_check("reset_xcheck", main)
