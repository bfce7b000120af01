#!/usr/bin/env python3
"""Bad netlist for the scan capture check: one clock gate's test enable back on scan_mode, as in release 1.2."""

import re
import sys


def main():
    source, gate, target = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()

    # The gate cell of the RTL wrapper, under its flattened escaped name
    instance = re.compile(r"^\s*sky130_fd_sc_hd__sdlclkp_\d+\s+\\" + re.escape(gate) + r"\.u_cell\s*\((.*?)\);",
                          re.M | re.S)
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        sys.exit(f"scan_capture_sce_mode: {len(matches)} clock gate cells named {gate} in {source}")
    match = matches[0]
    old = re.search(r"\.SCE\(\s*([^()]*?)\s*\)", match.group(1))
    if not old:
        sys.exit(f"scan_capture_sce_mode: {gate} has no SCE connection")
    if not re.search(r"^\s*input\s+scan_mode\s*;", text, re.M):
        sys.exit(f"scan_capture_sce_mode: {source} has no scan_mode input")

    changed = re.sub(r"\.SCE\([^()]*\)", ".SCE(scan_mode)", match.group(0), count=1)
    with open(target, "w") as netlist:
        netlist.write(text[:match.start()] + changed + text[match.end():])
    print(f"scan_capture_sce_mode: SCE of {gate} moved from {old.group(1)} to scan_mode")


if __name__ == "__main__":
    main()
