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
    parser.add_argument("--base-log", help="with --netlist: the stitching log of the layout that the netlist changed")
    parser.add_argument("--added", type=int, default=0,
                        help="with --base-log: flops that the change spliced into the chains")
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
    # A splice lengthens one chain by one flop and shortens none
    if args.base_log:
        base = from_log(args.base_log)
        if sorted(base) != list(range(CHAINS)):
            sys.exit(f"chain_lengths: {args.base_log} gives chains {sorted(base)}")
        shorter = [chain for chain in range(CHAINS) if lengths[chain] < base[chain]]
        added = sum(lengths.values()) - sum(base.values())
        if shorter or added != args.added:
            sys.exit(f"chain_lengths: {source} has {added} flops more than {args.base_log}, expected {args.added}"
                     + (f", and chains {shorter} are shorter" if shorter else ""))
        print(" ".join(f"chain {chain} {base[chain]} to {lengths[chain]}" for chain in range(CHAINS)
                       if lengths[chain] != base[chain]) or "no chain changed", file=sys.stderr)
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)))


if __name__ == "__main__":
    main()
