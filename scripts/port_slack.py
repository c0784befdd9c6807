# ----------------------------------------------------------------------------
# port_slack.py  Worst slack by port group from sign-off timing tables
# ----------------------------------------------------------------------------

import argparse
import os
import sys

# Port groups of the integration notes, with the direction whose paths
# count. The asynchronous inputs carry a max delay bound and no hold check.
GROUPS = [
    ("s_axis_tdata",           "input",  ["s_axis_tdata["],             True),
    ("s_axis_tvalid",          "input",  ["s_axis_tvalid"],             True),
    ("s_axis_tready",          "output", ["s_axis_tready"],             True),
    ("m_axis_tdata",           "output", ["m_axis_tdata["],             True),
    ("m_axis_tvalid",          "output", ["m_axis_tvalid"],             True),
    ("m_axis_tready",          "input",  ["m_axis_tready"],             True),
    ("scan_in",                "input",  ["scan_in["],                  True),
    ("scan_out",               "output", ["scan_out["],                 True),
    ("mbist_done, mbist_fail", "output", ["mbist_done", "mbist_fail"],  True),
    ("core_rst_n, host_rst_n", "input",  ["core_rst_n", "host_rst_n"],  False),
]
BOUNDED_MODE_GROUP = ("mbist_en", "input", ["mbist_en"], False)


class Unreadable(Exception):
    pass


def member(name, prefixes):
    return any(name == prefix or (prefix.endswith("[") and name.startswith(prefix)) for prefix in prefixes)


def read_table(folder, mode, corner):
    path = os.path.join(folder, mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    ports = {}
    paths = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output"):
                    raise Unreadable(f"{path} line {number}: port row {fields[:3]}")
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise Unreadable(f"{path} line {number}: slack row of {len(fields)} fields: {fields[:4]}")
                try:
                    value = float(fields[4])
                except ValueError:
                    raise Unreadable(f"{path} line {number}: slack {fields[4]!r} is not a number") from None
                check = "setup" if fields[1] == "max" else "hold"
                paths.append((check, fields[2].startswith("output"), value, fields[6], fields[5]))
    if not ports:
        raise Unreadable(f"{path} lists no port")
    if not paths:
        raise Unreadable(f"{path} holds no slack row")
    return path, ports, paths


def group_worst(ports, paths, check, direction, prefixes):
    names = [name for name, port_direction in ports.items()
             if port_direction == direction and member(name, prefixes)]
    if not names:
        raise Unreadable(f"no {direction} port matches {prefixes}")
    worst = None
    seen = set()
    for path_check, to_output, value, start, end in paths:
        if path_check != check:
            continue
        port = end if direction == "output" and to_output else start if direction == "input" else None
        if port is None or port not in names:
            continue
        seen.add(port)
        if worst is None or value < worst[0]:
            worst = (value, start, end)
    return worst, len(seen), len(names)


def cell(worst):
    return "none" if worst is None else f"{worst[0] * 1e3:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run (MODE/CORNER/sta.tsv)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--bound-mode", default="mbist", help="mode that times mbist_en against its bound")
    parser.add_argument("--threshold-ps", type=float, default=10.0, help="hold margin counted at the hold corner")
    parser.add_argument("--least", type=int, default=3, help="hold paths listed at the hold corner")
    parser.add_argument("--out", help="table written here as well")
    args = parser.parse_args()

    lines = []
    try:
        setup_file, setup_ports, setup_paths = read_table(args.timing, args.mode, args.setup_corner)
        hold_file, hold_ports, hold_paths = read_table(args.timing, args.mode, args.hold_corner)
        bound_file, bound_ports, bound_paths = read_table(args.timing, args.bound_mode, args.setup_corner)
        lines.append(f"# setup {setup_file}")
        lines.append(f"# hold  {hold_file}")
        lines.append(f"# bound {bound_file}")
        lines.append(f"{'ports':<24} {'setup_ps':>9} {'hold_ps':>9} {'seen':>9}  worst setup path | worst hold path")

        rows = [(group, args.mode) for group in GROUPS] + [(BOUNDED_MODE_GROUP, args.bound_mode)]
        for (label, direction, prefixes, held), mode in rows:
            ports, paths = (bound_ports, bound_paths) if mode == args.bound_mode else (setup_ports, setup_paths)
            setup, seen, total = group_worst(ports, paths, "setup", direction, prefixes)
            if setup is None:
                raise Unreadable(f"{label}: no setup path of {mode} {args.setup_corner} starts or ends at it")
            hold = None
            if held:
                hold, _, _ = group_worst(hold_ports, hold_paths, "hold", direction, prefixes)
                if hold is None:
                    raise Unreadable(f"{label}: no hold path of {mode} {args.hold_corner} starts or ends at it")
            name = label if mode == args.mode else f"{label}, {mode} mode"
            hold_text = f"{hold[1]} -> {hold[2]}" if hold else "no hold check"
            lines.append(f"{name:<24} {cell(setup):>9} {cell(hold):>9} {seen:>4} of {total:<3} "
                         f"{setup[1]} -> {setup[2]} | {hold_text}")

        # Hold margin at the hold corner, every endpoint
        values = sorted((value, start, end) for check, _, value, start, end in hold_paths if check == "hold")
        below = sum(1 for value, _, _ in values if value * 1e3 < args.threshold_ps)
        lines.append(f"hold {args.mode} {args.hold_corner}: {below} of {len(values)} endpoints below "
                     f"{args.threshold_ps:g} ps")
        for value, start, end in values[:args.least]:
            lines.append(f"  {value * 1e3:+.1f} ps  {start} -> {end}")
    except (Unreadable, OSError) as error:
        print(f"port_slack: cannot measure: {error}", flush=True)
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
