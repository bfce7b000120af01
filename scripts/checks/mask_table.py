#!/usr/bin/env python3
"""XOR every layer of two GDS files of the block, write the mask table and judge the frozen layers."""

import argparse
import re
import sys
import time
import traceback
from collections import Counter
from pathlib import Path

# sky130 layers by group: family, then its pairs (a bare pair is named by the family alone)
LAYER_TABLE = """
base
nwell     64/20 pin=64/16 label=64/5 net=84/23
pwell     64/44 pin=122/16 label=64/59 res=64/13 cut=64/14
dnwell    64/18
pwelliso  pin=44/16 label=44/5
vhvi      74/21
diff      65/20 pin=65/16 label=65/6 res=65/13 cut=65/14 net=65/23 boundary=65/4 hv=65/8
tap       65/44 pin=65/48 label=65/5 net=65/41 boundary=65/60
poly      66/20 pin=66/16 label=66/5 res=66/13 cut=66/14 gate=66/9 boundary=66/4 probe=66/25 short=66/15
          net=66/23 model=66/83
licon1    66/44 pin=66/58 net=66/41 boundary=66/60
li1       67/20 pin=67/16 label=67/5 res=67/13 cut=67/14 net=67/23 boundary=67/4 blockage=67/10 short=67/15
          probe=67/25
nsdm      93/44
psdm      94/20
npc       95/20
hvtp      78/44
hvtr      18/20
lvtn      125/44
hvntm     125/20
ldntm     11/44
tunm      80/20
hvi       75/20
rpm       86/20
urpm      79/20
ncm       92/44
cfom      22/20 mask=23/0 maskAdd=22/21 maskDrop=22/22 fill=23/28 waffleDrop=22/24
fom       dummy=22/23
cp1m      33/44 mask=28/0 maskAdd=33/43 maskDrop=33/42 fill=28/28 waffleDrop=33/24
cnwm      109/44 mask=21/0 maskAdd=109/43 maskDrop=109/42
cdnm      110/20 mask=48/0 maskAdd=110/21 maskDrop=110/22
cnsdm     29/20 mask=30/0 maskAdd=29/21 maskDrop=29/22
cpsdm     31/20 mask=32/0 maskAdd=31/21 maskDrop=31/22
cnpc      44/20 mask=49/0 maskAdd=44/43 maskDrop=44/42
clvtnm    25/44 mask=25/0 maskAdd=25/43 maskDrop=25/42
chvtpm    88/44 mask=97/0 maskAdd=97/43 maskDrop=97/42
chvtrm    98/44 mask=98/0 maskAdd=98/43 maskDrop=98/42
ctunm     96/20 mask=20/0 maskAdd=96/21 maskDrop=96/22
conom     87/44 mask=88/0 maskAdd=87/43 maskDrop=87/42
cntm      26/20 mask=27/0 maskAdd=26/21 maskDrop=26/22
chvntm    38/20 mask=39/0 maskAdd=38/21 maskDrop=38/22
cldntm    11/20 mask=11/0
clvom     45/20 mask=46/0 maskAdd=45/21 maskDrop=45/22
cli1m     115/44 mask=56/0 maskAdd=115/43 maskDrop=115/42 fill=56/28
clicm1    106/44 mask=43/0 maskAdd=106/43 maskDrop=106/42

metal
mcon      67/44 pin=67/48 net=67/41 boundary=67/60
met1      68/20 pin=68/16 label=68/5 res=68/13 cut=68/14 net=68/23 boundary=68/4 blockage=68/10 short=68/15
          probe=68/25
via       68/44 pin=68/58 net=68/41 boundary=68/60
met2      69/20 pin=69/16 label=69/5 res=69/13 cut=69/14 net=69/23 boundary=69/4 blockage=69/10 short=69/15
          probe=69/25
via2      69/44 pin=69/58 net=69/41 boundary=69/60
met3      70/20 pin=70/16 label=70/5 res=70/13 cut=70/14 net=70/23 boundary=70/4 blockage=70/10 short=70/15
          probe=70/25 fuse=70/17
via3      70/44 pin=70/48 net=70/41 boundary=70/60
met4      71/20 pin=71/16 label=71/5 res=71/13 cut=71/14 net=71/23 boundary=71/4 blockage=71/10 short=71/15
          probe=71/25 fuse=71/17
via4      71/44 pin=71/48 net=71/41 boundary=71/60
met5      72/20 pin=72/16 label=72/5 res=72/13 cut=72/14 net=72/23 boundary=72/4 blockage=72/10 short=72/15
          probe=72/25 fuse=72/17
capm      89/44
capm2     97/44
pad       76/20 pin=76/16 label=76/5
nsm       61/20
rdl       74/20 pin=74/16 label=74/5
cmm1      62/20 mask=36/0 maskAdd=62/21 maskDrop=62/22 fill=36/28 waffleDrop=62/24
cviam     105/20 mask=40/0 maskAdd=105/21 maskDrop=105/22
cmm2      105/44 mask=41/0 maskAdd=105/43 maskDrop=105/42 fill=41/28 waffleDrop=105/52
cviam2    108/20 mask=44/0 maskAdd=108/21 maskDrop=108/22
cmm3      107/20 mask=34/0 maskAdd=107/21 maskDrop=107/22 fill=34/28 waffleDrop=107/24
cviam3    112/20 mask=50/0 maskAdd=112/21 maskDrop=112/22
cmm4      mask=51/0 maskAdd=112/43 maskDrop=112/42 fill=51/28 waffleDrop=112/4
cviam4    117/20 mask=58/0 maskAdd=117/21 maskDrop=117/22
cmm5      mask=59/0 fill=59/28 waffleDrop=117/4

marker
prBoundary  boundary=235/4
boundary    235/0 236/0 235/250 235/252
overlap     90/20 boundary=90/4
areaid    seal=81/1 core=81/2 frame=81/3 standardc=81/4 sigPadDiff=81/6 sigPadWell=81/7 sigPadMetNtr=81/8
          moduleCut=81/10 dieCut=81/11 frameRect=81/12 waffleWindow=81/13 lowTapDensity=81/14
          notCritSide=81/15 injection=81/17 esd=81/19 diode=81/23 rdlprobepad=81/27 deadZon=81/50
          critCorner=81/51 critSid=81/52 substrateCut=81/53 opcDrop=81/54 extendedDrain=81/57
          lvNative=81/60 hvnwell=81/63 analog=81/79 photo=81/81 etest=81/101 rfdiode=81/125
text      83/44
padCenter 81/20
"""

# Markers follow the placed cells, so they are frozen with the base layers.
DEFAULT_FROZEN = "base,marker"
UNNAMED = "unnamed"


class CompareError(Exception):
    pass


def read_layer_table():
    names = {}
    group = None
    family = None
    for line in LAYER_TABLE.strip().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and "=" not in words[0] and "/" not in words[0]:
            group = words[0]
            continue
        if not line[0].isspace():
            family = words.pop(0)
        for word in words:
            purpose, _, pair = word.rpartition("=")
            layer, datatype = (int(number) for number in pair.split("/"))
            name = f"{family}.{purpose}" if purpose else family
            if (layer, datatype) in names:
                raise CompareError(f"layer table names {pair} twice")
            names[(layer, datatype)] = (name, family, group)
    return names


def frozen_pairs(selection, pairs, names):
    """Pairs that the list selects by group, family, full name or number."""
    groups = {group for _, _, group in names.values()}
    families = {family for _, family, _ in names.values()}
    full_names = {name for name, _, _ in names.values()}
    chosen = set()
    for token in filter(None, (word.strip() for word in selection.split(","))):
        match = re.fullmatch(r"(\d+)/(\d+)", token)
        if match:
            chosen.update(pair for pair in pairs if pair == (int(match.group(1)), int(match.group(2))))
        elif token in groups | families | full_names:
            chosen.update(pair for pair in pairs if pair in names and token in names[pair])
        else:
            raise CompareError(f"unknown layer {token!r} in the frozen list")
    return chosen


def label_set(db, top, index):
    labels = Counter()
    if index is None:
        return labels
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        labels[(text.string, text.x, text.y)] += 1
    return labels


def compare_pair(db, store, base, new, pair):
    """Flat shape counts, XOR area and differing labels of one layer, from the two hierarchies."""
    regions = []
    counts = []
    labels = []
    for layout, top in (base, new):
        index = layout.find_layer(*pair)
        if index is None:
            region = db.Region()
        else:
            region = db.Region(top.begin_shapes_rec(index), store)
        label = label_set(db, top, index)
        regions.append(region)
        labels.append(label)
        counts.append(region.count() + sum(label.values()))
    xor = regions[0] ^ regions[1]
    area = xor.area() * base[0].dbu ** 2
    box = None if xor.is_empty() else xor.bbox().to_dtype(base[0].dbu)
    differing = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())
    return {"base": counts[0], "new": counts[1], "area": area, "labels": differing,
            "changed": box is not None or differing > 0, "box": box}


def read_gds(db, path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"no top cell {top_name} in {path}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        print(f"note: {path} has other top cells, which are not compared: {', '.join(others[:10])}")
    return layout, top


def write_table(path, options, rows, verdict):
    header = ["layer", "GDS pair", "group", "frozen", "shapes in base", "shapes in new", "XOR area (um2)",
              "labels differing", "changed"]
    lines = [header]
    for row in rows:
        result = row.get("result")
        lines.append([row["name"], row["pair"], row["group"], "yes" if row["frozen"] else "no",
                      str(result["base"]) if result else "-", str(result["new"]) if result else "-",
                      f"{result['area']:.6f}" if result else "-", str(result["labels"]) if result else "-",
                      ("yes" if result["changed"] else "no") if result else "error"])
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    render = lambda line: "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()
    text = [f".. Generated by scripts/checks/mask_table.py from {options.base} and {options.new}; "
            "not edited by hand.", "", "Mask comparison", "===============", "",
            f"Base layout ``{options.base}``, new layout ``{options.new}``, top cell ``{options.top}``. "
            f"Each layer is XORed on the flattened layouts, and labels are matched by text and place. "
            f"Frozen: {options.frozen_text}.", "",
            verdict, "", rule, render(header), rule]
    text.extend(render(line) for line in lines[1:])
    text.append(rule)
    path.write_text("\n".join(text) + "\n")


def run(options):
    start = time.time()
    if options.out.exists():
        options.out.unlink()
    for path in (options.base, options.new):
        if not path.is_file():
            raise CompareError(f"no file {path}")

    import klayout.db as db

    names = read_layer_table()
    base = read_gds(db, options.base, options.top)
    new = read_gds(db, options.new, options.top)
    if abs(base[0].dbu - new[0].dbu) > 1e-12:
        raise CompareError(f"database units differ: {base[0].dbu} and {new[0].dbu} um")
    # Rows follow the layer table from the wells up, with the unnamed pairs last
    order = {pair: number for number, pair in enumerate(names)}
    pairs = sorted({(info.layer, info.datatype) for layout, _ in (base, new) for info in layout.layer_infos()},
                   key=lambda pair: (order.get(pair, len(order)), pair))
    if not pairs:
        raise CompareError("neither file holds a layer")

    frozen = frozen_pairs(options.frozen, pairs, names) | frozen_pairs(options.also_frozen, pairs, names)
    options.frozen_text = ",".join(filter(None, (options.frozen, options.also_frozen)))
    print(f"read {options.base} and {options.new} in {time.time() - start:.0f} s, {len(pairs)} layers")

    store = db.DeepShapeStore()
    store.threads = options.threads
    rows = []
    for pair in pairs:
        name, _, group = names.get(pair, (f"{pair[0]}/{pair[1]}", None, UNNAMED))
        row = {"name": name, "pair": f"{pair[0]}/{pair[1]}", "group": group, "frozen": pair in frozen}
        layer_start = time.time()
        try:
            row["result"] = compare_pair(db, store, base, new, pair)
        except Exception as error:
            row["error"] = f"{type(error).__name__}: {error}"
        rows.append(row)
        state = "frozen" if row["frozen"] else "free"
        result = row.get("result")
        if result is None:
            print(f"{name:<22} {row['pair']:>7} {group:<8} {state:<6} ERROR {row['error']}")
            continue
        where = ""
        if result["box"] is not None:
            box = result["box"]
            where = f" within ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) um"
        print(f"{name:<22} {row['pair']:>7} {group:<8} {state:<6} shapes {result['base']:>9} {result['new']:>9} "
              f"xor {result['area']:.6f} um2 labels {result['labels']} "
              f"{'changed' if result['changed'] else 'unchanged'}{where} ({time.time() - layer_start:.1f} s)")

    failed = [row for row in rows if "result" not in row]
    changed = [row for row in rows if "result" in row and row["result"]["changed"]]
    frozen_changed = [row for row in changed if row["frozen"]]
    label = lambda row: row["name"] if row["name"] == row["pair"] else f"{row['name']} ({row['pair']})"
    if failed:
        verdict = f"mask-table FAIL: {len(failed)} of {len(rows)} layers not compared: " + ", ".join(map(label, failed))
        status = 2
    elif frozen_changed:
        verdict = "mask-table FAIL: frozen layers changed: " + ", ".join(map(label, frozen_changed))
        status = 1
    else:
        free = ", ".join(map(label, changed)) or "none"
        verdict = (f"mask-table PASS: {len(rows)} layers compared, {len(frozen)} frozen and unchanged, "
                   f"changed: {free}")
        status = 0
    options.out.parent.mkdir(parents=True, exist_ok=True)
    write_table(options.out, options, rows, verdict)
    print(f"wrote {options.out} in {time.time() - start:.0f} s")
    print(verdict)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True)
    parser.add_argument("--new", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="murter_rft")
    parser.add_argument("--frozen", default=DEFAULT_FROZEN,
                        help="groups, layer families, full names (met1.pin) or pairs (68/20) that must not change")
    parser.add_argument("--also-frozen", default="", help="more layers, in the same form")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    options = parser.parse_args()

    # Every failure is exit 2, so that a crash can never pass for a frozen layer that changed (exit 1).
    try:
        return run(options)
    except CompareError as error:
        print(f"mask-table FAIL: {error}")
    except Exception:
        traceback.print_exc()
        print("mask-table FAIL: the comparison stopped with an error")
    return 2


if __name__ == "__main__":
    sys.exit(main())
