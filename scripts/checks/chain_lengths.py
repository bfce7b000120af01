#!/usr/bin/env python3
"""Chain lengths from the stitching log, or traced in a netlist, as plusargs of the scan shift bench."""

import argparse
import os
import re
import sys

CHAINS = 8
CHAIN_LINE = re.compile(r"^scan: chain (\d+) has (\d+) flops from ")


def from_log(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = CHAIN_LINE.match(line)
            if match:
                chain, length = int(match.group(1)), int(match.group(2))
                if chain in lengths:
                    sys.exit(f"chain_lengths: chain {chain} is reported twice in {path}")
                lengths[chain] = length
    return lengths


# A metal-only change splices flops into the chains after stitching, so its lengths are traced from
# each scan input to its scan output as the capture tables do.
def from_netlist(path, liberty_path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from scan_capture_tables import Netlist, TableError, follow_scan, parse_liberty
    netlist = Netlist(path, parse_liberty(liberty_path))
    lengths = {}
    try:
        for chain in range(CHAINS):
            net = netlist.port_net(f"scan_in[{chain}]")
            end_net = netlist.port_net(f"scan_out[{chain}]")
            count = 0
            while True:
                found, reaches_end = follow_scan(netlist, net, end_net)
                if reaches_end and not found:
                    break
                if len(found) != 1:
                    sys.exit(f"chain_lengths: chain {chain}: {len(found)} scan inputs reached from {net} after {count} flops")
                count += 1
                if count > len(netlist.cells):
                    sys.exit(f"chain_lengths: chain {chain} does not end")
                net = netlist.cells[found[0]][1]["Q"]
            lengths[chain] = count
    except TableError as error:
        sys.exit(f"chain_lengths: {error}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", nargs="?", help="log of the stage that stitched the chains")
    parser.add_argument("--netlist", help="netlist whose chains are traced instead")
    parser.add_argument("--liberty", help="Liberty of the netlist's cells, with --netlist")
    args = parser.parse_args()
    if args.netlist:
        if not args.liberty:
            sys.exit("chain_lengths: --netlist needs --liberty")
        source, lengths = args.netlist, from_netlist(args.netlist, args.liberty)
    elif args.log:
        source, lengths = args.log, from_log(args.log)
    else:
        sys.exit("chain_lengths: give a stitching log or --netlist")
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"chain_lengths: {source} gives chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)))


if __name__ == "__main__":
    main()
