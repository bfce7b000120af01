#!/usr/bin/env python3
"""Write a floorplan DEF with u_err_sram1 turned upright-face-down and cap_valid moved to the east edge."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# u_err_sram1 faces south (N), so its port 0 data pins lie on the core edge
text, count = re.subn(r"(- u_err_sram1\.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 .*?\+ \w+ \( -?\d+ -?\d+ \) )FS", r"\1N", text, count=1, flags=re.S)
if count != 1:
    sys.exit("u_err_sram1 not found in %s" % source)

# cap_valid on the east edge
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
east = int(die.group(3))
text, count = re.subn(r"(- cap_valid \+ NET cap_valid.*?\+ PLACED \( )-?\d+ (-?\d+) \) \w+", r"\g<1>%d \2 ) W" % east, text, count=1, flags=re.S)
if count != 1:
    sys.exit("cap_valid not found in %s" % source)

with open(target, "w") as handle:
    handle.write(text)
