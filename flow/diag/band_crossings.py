"""Band crossings of a routed top: a diagnostic, not a check.

    openroad -no_init -no_splash -exit -python flow/diag/band_crossings.py DB X [X ...]

For each x (um) it counts the signal nets with a horizontal routed piece
that crosses the vertical line x inside the band (y = 1,100 to 1,320 um),
by layer and by net name with indices folded, and it prints where the
merge's capture and serial_word flops and the partitions' dmp_data pins
lie. It reads the routed wires only and judges nothing.
"""
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests"))
from pin_diodes import wire_pieces  # noqa: E402

BAND_Y = (1_100_000, 1_320_000)


def crossings(block, x):
    names, layers, total = collections.Counter(), collections.Counter(), 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        segments, _ = wire_pieces(net.getWire())
        hit = False
        for layer, x0, y0, x1, y1 in segments:
            if y0 == y1 and BAND_Y[0] <= y0 <= BAND_Y[1] and min(x0, x1) < x < max(x0, x1):
                hit = True
                layers[layer] += 1
        if hit:
            total += 1
            names[re.sub(r"\\\[\d+\\\]|\[\d+\]|\d+", "#", net.getName())] += 1
    return total, layers, names


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: band_crossings.py DB X [X ...]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    for arg in sys.argv[2:]:
        total, layers, names = crossings(block, int(float(arg) * 1000))
        print(f"band_crossings: x = {arg} um: {total} nets, pieces by layer {dict(sorted(layers.items()))}")
        for name, count in names.most_common(8):
            print(f"band_crossings:   {count} {name}")
    spread = collections.defaultdict(list)
    for inst in block.getInsts():
        match = re.match(r"u_merge\.(capture|serial_word)\\?\[", inst.getName())
        if match and inst.getMaster().isSequential():
            spread[match.group(1)].append(inst.getLocation()[0] / 1000)
    for name, xs in sorted(spread.items()):
        xs.sort()
        print(f"band_crossings: u_merge.{name}: {len(xs)} flops, x {xs[0]:.0f} to {xs[-1]:.0f} um, median {xs[len(xs) // 2]:.0f}")
    for inst in block.getInsts():
        if inst.getName().startswith("u_part") and inst.getMaster().isBlock():
            xs = sorted(it.getAvgXY()[1] / 1000 for it in inst.getITerms()
                        if it.getMTerm().getName().startswith("dmp_data") and it.getAvgXY()[0])
            if xs:
                print(f"band_crossings: {inst.getName()} {inst.getOrient()}: {len(xs)} dmp_data pins, x {xs[0]:.0f} to {xs[-1]:.0f} um")


if __name__ == "__main__":
    main()
