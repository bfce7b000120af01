#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as a table for the run records."""

import argparse
import glob
import os
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (\S+).*?^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)",
                  re.S | re.M)


def paths(run, kind):
    found = []
    reports = sorted(glob.glob(os.path.join(run, "timing", "*", "*", f"{kind}.rpt")))
    for report in reports:
        corner = os.path.basename(os.path.dirname(report))
        mode = os.path.basename(os.path.dirname(os.path.dirname(report)))
        with open(report) as handle:
            text = handle.read()
        matches = PATH.findall(text)
        if text.count("Startpoint:") != len(matches):
            sys.exit(f"worst_paths: {report} has {text.count('Startpoint:')} paths, {len(matches)} read")
        for start, end, group, slack, _ in matches:
            found.append((float(slack), start, end, group, mode, corner))
    if not reports or not found:
        sys.exit(f"worst_paths: no {kind} paths under {run}/timing")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - check\n     - slack (ns)\n     - startpoint\n     - endpoint\n     - group\n     - mode, corner")
    for kind in ("setup", "hold"):
        for slack, start, end, group, mode, corner in paths(args.run, kind)[:args.count]:
            print(f"   * - {kind}\n     - {slack:+.3f}\n     - {start}\n     - {end}\n     - {group}\n     - {mode}, {corner}")


if __name__ == "__main__":
    main()
