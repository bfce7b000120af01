#!/usr/bin/env python3
"""Chain lengths from the stitching log, as plusargs of the scan shift bench."""

import re
import sys

CHAINS = 8
CHAIN_LINE = re.compile(r"^scan: chain (\d+) has (\d+) flops from ")


def main():
    lengths = {}
    with open(sys.argv[1]) as log:
        for line in log:
            match = CHAIN_LINE.match(line)
            if match:
                chain, length = int(match.group(1)), int(match.group(2))
                if chain in lengths:
                    sys.exit(f"chain_lengths: chain {chain} is reported twice in {sys.argv[1]}")
                lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"chain_lengths: {sys.argv[1]} reports chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)))


if __name__ == "__main__":
    main()
