#!/usr/bin/env python3
"""Copy the hand-off views with a LEF 10 um narrower than the layout and tap_ack a track up, a tt SPEF cut in half,
a hold table over its limit and a spare table without its cell table."""

import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
lef_name = "murter_rft.lef"
spef_name = "murter_rft_tt_025C_1v80.spef"
hold_name = "murter_rft_hold.rst"
spares_name = "murter_rft_spares.rst"

if not (source / lef_name).is_file() or not (source / spef_name).is_file():
    sys.exit(f"no hand-off views in {source}")
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)
for path in source.iterdir():
    if path.name not in (lef_name, spef_name, hold_name, spares_name):
        (target / path.name).symlink_to(path)

# SIZE of the block macro, 10 um short in x
text = (source / lef_name).read_text()
text, count = re.subn(r"(MACRO murter_rft\b.*?SIZE )([\d.]+)( BY [\d.]+ ;)",
                      lambda match: f"{match.group(1)}{float(match.group(2)) - 10:.3f}{match.group(3)}",
                      text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"no SIZE of murter_rft in {source / lef_name}")

# tap_ack one met3 track up its edge
text, count = re.subn(r"(PIN tap_ack\s.*?RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                      lambda match: f"{match.group(1)}{match.group(2)} {float(match.group(3)) + 0.68:.3f} "
                                    f"{match.group(4)} {float(match.group(5)) + 0.68:.3f}",
                      text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"no tap_ack pin in {source / lef_name}")
(target / lef_name).write_text(text)

# The header, the name map and the first half of the nets, cut at a net boundary so that the file still parses
text = (source / spef_name).read_text()
starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, flags=re.M)]
if len(starts) < 2:
    sys.exit(f"no nets in {source / spef_name}")
(target / spef_name).write_text(text[:starts[len(starts) // 2]])
# The hold buffers' share over the limit in the summary row
text = (source / hold_name).read_text()
text, count = re.subn(r"(   \* - \d+\n     - \d+\n     - \d+\n     - )[\d.]+(\n     - )([\d.]+)",
                      lambda match: f"{match.group(1)}{float(match.group(3)) + 1:.2f}{match.group(2)}{match.group(3)}",
                      text, count=1)
if count != 1:
    sys.exit(f"no summary row in {source / hold_name}")
(target / hold_name).write_text(text)

# The spare table's cell table taken out
text = (source / spares_name).read_text()
head, found, _ = text.partition(".. list-table::")
if not found:
    sys.exit(f"no cell table in {source / spares_name}")
(target / spares_name).write_text(head)
print(f"{target}: {lef_name} 10 um narrow with tap_ack moved, {spef_name} cut after {len(starts) // 2} of {len(starts)} nets, "
      f"{hold_name} over its limit, {spares_name} without its cell table")
