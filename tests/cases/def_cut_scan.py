#!/usr/bin/env python3
"""Bad input for the floorplan check's chains: a copy of a routed DEF with one flop's scan input cut."""

import re
import sys


def main():
    source, target, flop = sys.argv[1:4]
    text = open(source).read()
    start = text.index("\nNETS ")
    pattern = re.escape("( " + flop + " SCD )")
    nets, count = re.subn(pattern, "", text[start:], count=1)
    if count != 1:
        sys.exit(f"def_cut_scan: no scan input of {flop} in {source}")
    with open(target, "w") as out:
        out.write(text[:start] + nets)


if __name__ == "__main__":
    main()
