"""Floorplan rules of ksw_top, held against a database of the top.

Run as: openroad -python -exit tests/check_top_floorplan.py DATABASE
"""

import os
import re
import sys

import odb

LANE = "ksw_lane"
CHANNEL_LIMIT_UM = 12.0
TRACK_PERIOD_UM = 0.192
TOP_SIGNAL_LEVEL = 7  # M7
SETUP = "flow/ksw_top/setup.tcl"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape_to_top(inst, box):
    """A master pin box in top coordinates, for the orientations a lane may take."""
    origin_x, origin_y = inst.getOrigin()
    sign_x, sign_y = {"R0": (1, 1), "MY": (-1, 1), "MX": (1, -1), "R180": (-1, -1)}[inst.getOrient()]
    xs = sorted((origin_x + sign_x * box.xMin(), origin_x + sign_x * box.xMax()))
    ys = sorted((origin_y + sign_y * box.yMin(), origin_y + sign_y * box.yMax()))
    return xs[0], ys[0], xs[1], ys[1]


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer)
        operation = decoder.next()
    return layers


def main(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
        return
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    microns = block.getDbUnitsPerMicron()
    period = round(TRACK_PERIOD_UM * microns)

    # square die
    die = block.getDieArea()
    if die.dx() != die.dy():
        fail(f"die is {die.dx() / microns} x {die.dy() / microns} um, not square")
    centre_x = (die.xMin() + die.xMax()) / 2

    # lanes by name, lane n being the nth
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == LANE),
                   key=lambda inst: natural_key(inst.getName()))
    if not lanes:
        fail(f"no instance of {LANE}")
        return
    rows = (len(lanes) + 1) // 2
    print(f"die {die.dx() / microns:.3f} um square, {len(lanes)} lanes in {rows} rows")

    # place, orientation and track period
    columns = {0: [], 1: []}
    for index, inst in enumerate(lanes):
        name = inst.getName()
        box = inst.getBBox()
        planned = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != planned:
            fail(f"{name} is {inst.getOrient()}, planned {planned}")
        west = box.xMax() <= centre_x
        if west != (index % 2 == 0):
            fail(f"{name} is in the {'west' if west else 'east'} column")
        if box.xMin() % period or box.yMin() % period:
            fail(f"{name} at ({box.xMin() / microns}, {box.yMin() / microns}) is off the "
                 f"{TRACK_PERIOD_UM} um track period")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        columns[index % 2].append((index // 2, inst))

    # rows from the south and the channels between them
    for column, members in columns.items():
        members.sort(key=lambda item: item[1].getBBox().yMin())
        if [row for row, _ in members] != sorted(row for row, _ in members):
            fail(f"lanes of column {column} are not in row order from the south")
        for (_, lower), (_, upper) in zip(members, members[1:]):
            gap = (upper.getBBox().yMin() - lower.getBBox().yMax()) / microns
            if gap < 0 or gap > CHANNEL_LIMIT_UM:
                fail(f"channel between {lower.getName()} and {upper.getName()} is {gap:.3f} um")
            else:
                print(f"channel {lower.getName()} to {upper.getName()}: {gap:.3f} um")

    # lane pins on the top's tracks
    grids = {}
    pins = 0
    for inst in lanes:
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    if layer.getName() not in grids:
                        grid = block.findTrackGrid(layer)
                        if grid is None:
                            fail(f"no tracks on {layer.getName()}")
                            grids[layer.getName()] = (set(), set())
                        else:
                            grids[layer.getName()] = (set(grid.getGridX()), set(grid.getGridY()))
                    x_tracks, y_tracks = grids[layer.getName()]
                    x_low, y_low, x_high, y_high = shape_to_top(inst, box)
                    if layer.getDirection() == "HORIZONTAL":
                        centre, tracks = (y_low + y_high) // 2, y_tracks
                    else:
                        centre, tracks = (x_low + x_high) // 2, x_tracks
                    pins += 1
                    if centre not in tracks:
                        fail(f"{inst.getName()}/{mterm.getName()} on {layer.getName()} at "
                             f"{centre / microns} um is off the top's tracks")
    print(f"{pins} lane pin shapes checked against the top's tracks")

    # signals up to M7, M8 and M9 for supplies only
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                    fail(f"port {bterm.getName()} has a pin on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = set()
        if net.getWire() is not None:
            layers |= {layer.getName() for layer in wire_layers(net.getWire())
                       if layer.getRoutingLevel() > TOP_SIGNAL_LEVEL}
        for swire in net.getSWires():
            layers |= {box.getTechLayer().getName() for box in swire.getWires()
                       if box.getTechLayer() is not None
                       and box.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LEVEL}
        if layers:
            fail(f"signal net {net.getName()} has wires on {', '.join(sorted(layers))}")

    # the flow's own routing layer limit
    with open(SETUP) as setup:
        settings = setup.read()
    match = re.search(r"^set max_routing_layer (\S+)", settings, re.MULTILINE)
    if not match:
        fail(f"{SETUP} sets no max_routing_layer")
    else:
        layer = tech.findLayer(match.group(1))
        if layer is None or layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
            fail(f"{SETUP} routes signals up to {match.group(1)}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit tests/check_top_floorplan.py DATABASE")
        sys.exit(2)
    try:
        main(sys.argv[1])
    except Exception as error:  # a check that cannot run fails
        fail(f"check stopped: {error!r}")
    if failures:
        print(f"check_top_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_top_floorplan: pass")
