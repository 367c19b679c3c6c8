"""Summary of a strict antenna report: one line per gate, worst ratio first.

Each marker of the deck is a gate polygon with the ratios of its net, one
marker per layer on which the cumulative ratio breaks the limit. Markers are
grouped by gate, and the check fails when any gate has one.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree


def main(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"ANTENNA STRICT FAIL: cannot read {path}: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"ANTENNA STRICT FAIL: {path} has no items section")
        return 1

    gates = {}
    for item in items:
        category = item.findtext("category", "").strip("'")
        text = ElementTree.tostring(item, encoding="unicode")
        polygon = re.search(r"polygon: \(([-\d.]+),([-\d.]+);", text)
        ratios = {name: float(value)
                  for name, value in re.findall(r"\[#(\w+)\] float: ([-\d.e+]+)", text)}
        cumulative = [value for name, value in ratios.items() if name.startswith("sum_")]
        if not category or polygon is None or not cumulative:
            print(f"ANTENNA STRICT FAIL: unparsed marker in {path}: {text[:200]}")
            return 1
        gate = (float(polygon.group(1)), float(polygon.group(2)))
        worst = max(cumulative)
        if gate not in gates or gates[gate][0] < worst:
            gates[gate] = (worst, category)

    # A gate's fingers are separate polygons a few um apart: each is listed.
    for (x, y), (worst, category) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f"  gate at ({x:9.3f}, {y:9.3f}) um   cumulative ratio {worst:7.1f}   {category}")
    if gates:
        print(f"ANTENNA STRICT FAIL: {len(gates)} gate polygons over the kit's limits")
        return 1
    print("ANTENNA STRICT PASS: no gate over the kit's limits")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: summary.py REPORT.lyrdb")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
