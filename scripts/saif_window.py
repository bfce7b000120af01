#!/usr/bin/env python3
"""Activity of a stretch of a run, from two activity files of the same run, as timer commands.

The simulator writes an activity file (SAIF) from a given time to the end of the run. Two runs of
the same deterministic bench, one counting from the stretch's start and one from its end, give the
stretch itself as their difference: toggles, and time high and low, of every net. The script writes
one set_power_activity command for each net, with the net's toggle density (transitions per ns) and
its duty, given to every pin on the net, as the dump reader of the timer does with its -nets option.

It fails on a net that is in only one file, on a count that falls, on a stretch of no length, on a
line it can't read, and on a net that was unknown for part of the stretch. A net unknown and still for
the whole stretch (the unused read port of an SRAM model) is taken as static with an even duty, and
counted. With --allow-unknown, a net unknown for part of the stretch (a register without reset before
its first load, in a stretch that starts at a burst) keeps its counted transitions, its unknown time is
split evenly between high and low, and the nets and the unknown time are reported.
"""

import argparse
import re
import sys

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def read_saif(path, scope):
    """Nets directly under the scope (a list of instance names), and the duration in ps."""
    nets = {}
    duration = None
    timescale_ps = None
    # Open groups, each a pair of kind and name: ("INSTANCE", name), ("NET", "") or ("", "")
    groups = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE "):
                fields = line.strip("()").split()
                if fields[1:] != ["1", "ps"]:
                    sys.exit(f"saif-window FAIL: {path} has timescale {' '.join(fields[1:])}, not 1 ps")
                timescale_ps = 1
            elif line.startswith("(INSTANCE "):
                groups.append(("INSTANCE", line.split()[1]))
            elif line in ("(NET", "(SAIFILE"):
                groups.append((line[1:], ""))
            elif line == ")":
                if not groups:
                    sys.exit(f"saif-window FAIL: line {number} of {path} closes no group")
                groups.pop()
            elif line.startswith("(") and line.endswith(")") and not line.startswith("(("):
                match = ENTRY.match(line)
                if match:
                    path_now = [name for kind, name in groups if kind == "INSTANCE"]
                    if path_now == scope and groups[-1][0] == "NET":
                        nets[match.group(1)] = tuple(int(match.group(i)) for i in range(2, 6))
                elif not re.match(r"^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|DATE|VENDOR|VERSION)\b", line):
                    sys.exit(f"saif-window FAIL: line {number} of {path} unparsed: {line[:80]}")
            else:
                sys.exit(f"saif-window FAIL: line {number} of {path} unparsed: {line[:80]}")
    if groups:
        sys.exit(f"saif-window FAIL: {path} ends with {len(groups)} groups open")
    if duration is None or timescale_ps is None:
        sys.exit(f"saif-window FAIL: {path} has no duration or timescale")
    return nets, duration


def timer_name(saif_name):
    """The netlist's flat name: the file escapes the dots of the flat names, the timer does not."""
    return saif_name.replace("\\.", ".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from-start", required=True, help="activity file counted from the stretch's start")
    parser.add_argument("--from-end", required=True, help="activity file counted from the stretch's end")
    parser.add_argument("--scope", default="rft_power_tb/dut")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-unknown", action="store_true",
                        help="take a net unknown for part of the stretch as static over that part")
    args = parser.parse_args()

    scope = args.scope.split("/")
    start, start_duration = read_saif(args.from_start, scope)
    end, end_duration = read_saif(args.from_end, scope)
    if set(start) != set(end):
        sys.exit(f"saif-window FAIL: the files name different nets ({len(set(start) ^ set(end))} differ)")
    if not start:
        sys.exit(f"saif-window FAIL: no net under {args.scope}")
    stretch_ps = start_duration - end_duration
    if stretch_ps <= 0:
        sys.exit(f"saif-window FAIL: stretch of {stretch_ps} ps")
    stretch_ns = stretch_ps / 1000.0

    toggles = 0
    unknown = 0
    partly = 0
    partly_ps = 0
    with open(args.out, "w") as out:
        out.write(f"# Activity of a {stretch_ns:.1f} ns stretch, from {args.from_start} less {args.from_end}\n")
        out.write("# Written by scripts/saif_window.py; not edited by hand\n")
        for name in sorted(start):
            t0, t1, tx, tc = (a - b for a, b in zip(start[name], end[name]))
            if min(t0, t1, tx, tc) < 0:
                sys.exit(f"saif-window FAIL: a count of {name} falls from the start file to the end file")
            if tx == stretch_ps and tc == 0:
                # Unknown and still for the whole stretch, as the unused read port of an SRAM model is:
                # no transition, and an even duty
                unknown += 1
                out.write(f"activity_of_net {{{timer_name(name)}}} 0 0.5\n")
                continue
            if tx != 0 and not args.allow_unknown:
                sys.exit(f"saif-window FAIL: {name} was unknown for {tx} ps of the stretch")
            if tx != 0:
                partly += 1
                partly_ps += tx
                t0 += tx // 2
                t1 += tx - tx // 2
            if t0 + t1 != stretch_ps:
                sys.exit(f"saif-window FAIL: {name} is high and low for {t0 + t1} ps of a {stretch_ps} ps stretch")
            density = tc / stretch_ns
            duty = t1 / stretch_ps
            toggles += tc
            out.write(f"activity_of_net {{{timer_name(name)}}} {density:.9g} {duty:.9g}\n")
    print(f"saif-window: {len(start)} nets over {stretch_ns:.1f} ns, {toggles} transitions, {unknown} nets unknown and "
          f"still for the whole stretch (taken as static), written to {args.out}")
    if partly:
        print(f"saif-window: note: {partly} nets unknown for part of the stretch, {partly_ps / partly / 1000:.1f} ns on "
              f"average, taken as static there")


if __name__ == "__main__":
    main()
