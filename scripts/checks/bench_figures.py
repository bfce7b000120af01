#!/usr/bin/env python3
"""Bench cycle figures against the goals of a limits file."""

import argparse
import re
import sys
import tomllib

FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="locked limits file with the bench goals")
    parser.add_argument("log", help="log of the bench's workload run")
    options = parser.parse_args()

    with open(options.limits, "rb") as handle:
        limits = tomllib.load(handle)
    goals = {goal["figure"][len("bench_"):]: goal for goal in limits.get("goal", [])
             if goal["figure"].startswith("bench_")}
    if not goals:
        sys.exit(f"bench figures: FAIL, {options.limits} has no bench goal")

    figures = {}
    with open(options.log) as handle:
        for line in handle:
            if line.startswith("FIGURE"):
                match = FIGURE.match(line.strip())
                if not match:
                    sys.exit(f"bench figures: FAIL, line not understood: {line.strip()}")
                figures[match.group(1)] = int(match.group(2))

    failed = 0
    for name, goal in sorted(goals.items()):
        value = figures.get(name)
        if value is None:
            print(f"FAIL {name}: no FIGURE line in {options.log}")
            failed += 1
            continue
        low, high = goal.get("min"), goal.get("max")
        good = (low is None or value >= low) and (high is None or value <= high)
        bound = " and ".join(part for part in (f"at least {low:,}" if low is not None else "",
                                                f"at most {high:,}" if high is not None else "") if part)
        print(f"{'PASS' if good else 'FAIL'} {name} {value:,} ({bound})")
        failed += not good
    print(f"bench figures: {'PASS' if not failed else 'FAIL'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
