#!/usr/bin/env python3
"""Write a floorplan DEF with tap_ack moved one met3 track up its edge."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

text, count = re.subn(r"(- tap_ack \+ NET tap_ack.*?\+ PLACED \( -?\d+ )(-?\d+)",
                      lambda match: "%s%d" % (match.group(1), int(match.group(2)) + 680), text, count=1, flags=re.S)
if count != 1:
    sys.exit("tap_ack not found in %s" % source)

with open(target, "w") as handle:
    handle.write(text)
