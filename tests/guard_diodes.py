# ============================================================================
# guard_diodes.py    Top: a diode at each gate that a partition drives
# ============================================================================
#
# Run as: openroad -no_init -no_splash -exit -python tests/guard_diodes.py DATABASE
#
# A top wire from a partition output reaches its driver only inside the
# partition, on the layers that the partition's route took, so each
# standard-cell input that such a wire reaches must have an antenna diode
# (sg13g2_antennanp) on its net within MAX_DISTANCE_UM (centre to centre,
# Manhattan), and the routed wire must join that diode to the input through
# the lowest layer that reaches the input's pin: the pin's own layer, or
# Metal2 for a pin on Metal1 (which a route reaches by a via from Metal2).
# The nearest diode on the net is judged. The partitions' own inputs are
# judged by tests/pin_diodes.py on the partition's database. A database
# without partitions, a net without a wire, a load without a diode or a
# diode that no wire reaches fails.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_diodes import DIODE, joined, wire_pieces  # noqa: E402

MAX_DISTANCE_UM = 20.0


def fail(message):
    print(f"guard_diodes: FAIL {message}")
    sys.exit(1)


def pin_boxes(iterm):
    """The pin's shapes as (layer, x0, y0, x1, y1), in the block's frame."""
    boxes = []
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            layer = shape.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.getX() for corner in corners)
            ys = sorted(corner.getY() for corner in corners)
            boxes.append((layer.getName(), xs[0], ys[0], xs[1], ys[1]))
    return boxes


def centre(box):
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def main():
    if len(sys.argv) != 2:
        fail("usage: guard_diodes.py DATABASE")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        fail(f"cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    level = {layer.getName(): layer.getRoutingLevel()
             for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"}
    name_of = {value: key for key, value in level.items()}
    partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not partitions:
        fail("no partition in the database")

    problems, distances, joins, checked = [], [], {}, 0
    for partition in partitions:
        for iterm in partition.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or not iterm.isOutputSignal():
                continue
            diodes = [load for load in net.getITerms() if load.getInst().getMaster().getName() == DIODE]
            for load in net.getITerms():
                master = load.getInst().getMaster()
                if not load.isInputSignal() or master.isBlock() or master.getName() == DIODE:
                    continue
                checked += 1
                name = f"{load.getInst().getName()}/{load.getMTerm().getName()}"
                where = centre(load.getBBox())
                if not diodes:
                    problems.append(f"{name}: no diode on its net")
                    continue
                diode = min(diodes, key=lambda d: abs(centre(d.getBBox())[0] - where[0])
                            + abs(centre(d.getBBox())[1] - where[1]))
                at = centre(diode.getBBox())
                distance = (abs(at[0] - where[0]) + abs(at[1] - where[1])) / 1000.0
                distances.append(distance)
                if net.getWire() is None:
                    problems.append(f"{name}: its net has no routed wire")
                    continue
                boxes = pin_boxes(load)
                if not boxes:
                    problems.append(f"{name}: no pin shape")
                    continue
                pin_level = min(level[box[0]] for box in boxes)
                allowed = max(pin_level, level["Metal2"])
                box = diode.getBBox()
                diode_boxes = [("Metal1", box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                segments, vias = wire_pieces(net.getWire())
                needed = next((top for top in range(1, max(level.values()) + 1)
                               if joined(segments, vias, level, top, boxes, diode_boxes)), None)
                key = f"pin {name_of[pin_level]}, joined on {name_of[needed] if needed else 'nothing'}"
                joins[key] = joins.get(key, 0) + 1
                if distance > MAX_DISTANCE_UM:
                    problems.append(f"{name}: diode {diode.getInst().getName()} {distance:.1f} um away")
                if needed is None:
                    problems.append(f"{name}: no wire joins diode {diode.getInst().getName()} to the pin")
                elif needed > allowed:
                    problems.append(f"{name}: diode joined on {name_of[needed]}, above {name_of[allowed]}")

    if not checked:
        fail("no gate that a partition drives")
    distances.sort()
    print(f"guard_diodes: {checked} inputs that the partitions drive, nearest diode median "
          f"{distances[len(distances) // 2]:.1f} um, largest {distances[-1]:.1f} um" if distances
          else f"guard_diodes: {checked} inputs that the partitions drive, no diode measured")
    for key in sorted(joins):
        print(f"guard_diodes:   {key}: {joins[key]}")
    for problem in problems[:20]:
        print(f"guard_diodes:   {problem}")
    if problems:
        fail(f"{len(problems)} problems on {checked} inputs")
    print(f"guard_diodes: PASS {checked} inputs")


if __name__ == "__main__":
    main()
