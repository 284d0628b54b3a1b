# SLVT share of the cells, per level and for the whole block

import argparse
import collections
import os
import re
import sys

import odb

FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Physical-only cells carry a flavour suffix too (fillers of every flavour
# are placed), so they are taken out by name before counting.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_KINDS = {"TAPCELL": "taps", "FILLER": "fillers", "DECAP": "decaps"}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return database, chip.getBlock()


def count_cells(block):
    """Cells by flavour, and by master those that are left out."""
    flavours = collections.Counter()
    physical = collections.Counter()
    blocks = collections.Counter()
    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        match = FLAVOUR_PATTERN.search(name)
        if master.isBlock():
            blocks[name] += 1
        elif PHYSICAL_ONLY.match(name):
            physical[name] += 1
        elif match:
            flavours[match.group(1)] += 1
        else:
            unknown[name] += 1
    return flavours, physical, blocks, unknown


def left_out(level, physical, blocks):
    kinds = collections.Counter({kind: 0 for kind in PHYSICAL_KINDS.values()})
    for name, count in physical.items():
        kinds[PHYSICAL_KINDS[PHYSICAL_ONLY.match(name).group(1)]] += count
    text = ", ".join(f"{kind} {count}" for kind, count in kinds.items())
    print(f"{level}: physical-only cells left out: {text}")
    if blocks:
        text = ", ".join(f"{name} {count}" for name, count in sorted(blocks.items()))
        print(f"{level}: memories and hardened blocks, which have no flavour, left out: {text}")


def row(level, flavours, limit):
    total = sum(flavours.values())
    if total == 0:
        fail(f"{level} has no cells to count")
        return
    share = 100.0 * flavours["SL"] / total
    verdict = "pass" if share <= limit else "FAIL"
    print(f"{level:<28} {total:>9} {flavours['SL']:>9} {flavours['L']:>9} {flavours['R']:>9}"
          f" {share:>9.2f}%  {verdict}")
    if share > limit:
        failures.append(f"{level} SLVT share {share:.2f}% over {limit:g}%")


def main(arguments):
    _, lane = read_block(arguments.lane)
    _, top = read_block(arguments.top)
    lane_name = lane.getName()
    print(f"databases: lane {arguments.lane}, top {arguments.top}")

    lane_count = sum(1 for inst in top.getInsts() if inst.getMaster().getName() == lane_name)
    if lane_count == 0:
        fail(f"{arguments.top} has no instance of {lane_name}")
        return

    counts = {}
    for level, block in ((lane_name, lane), (top.getName(), top)):
        flavours, physical, blocks, unknown = count_cells(block)
        for name, count in sorted(unknown.items()):
            fail(f"{level}: {count} cells of {name}, whose flavour is not known")
        if level == top.getName():
            for name in blocks:
                if name != lane_name:
                    fail(f"{level}: hardened block {name} is not counted")
        left_out(level, physical, blocks)
        counts[level] = flavours

    whole = collections.Counter(counts[top.getName()])
    for flavour, count in counts[lane_name].items():
        whole[flavour] += lane_count * count

    print(f"{'level':<28} {'cells':>9} {'SLVT':>9} {'LVT':>9} {'RVT':>9} {'SLVT share':>10}")
    row(lane_name, counts[lane_name], arguments.limit)
    row(top.getName(), counts[top.getName()], arguments.limit)
    row(f"block ({lane_count} x {lane_name} + top)", whole, arguments.limit)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="vt_share.py")
    parser.add_argument("--lane", required=True, help="the lane's database")
    parser.add_argument("--top", required=True, help="the top's database")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent, the specification's 28 by default")
    try:
        main(parser.parse_args())
    except SystemExit:
        raise
    except Exception as error:  # a check that cannot run fails
        fail(f"check stopped: {error}")
    if failures:
        print(f"vt_share: FAIL, {len(failures)} failures")
        for failure in failures:
            print("  " + failure)
        sys.exit(1)
    print("vt_share: pass")
