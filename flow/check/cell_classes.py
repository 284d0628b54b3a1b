# Cells of a top's database by the step that made them: synthesis, or the
# repair class of the layout step that added them

import argparse
import collections
import os
import re
import sys

import odb

# Added cells by name or master, first match. The names are the tools' own
# (Resizer, tree builder, placer) and ours (flow/ksw_top, flow/ksw_top8).
CLASSES = [
    ("lanes", "master", r"^ksw_lane$"),
    ("taps and end caps", "name", r"^(TAP_|PHY_EDGE_)"),
    ("fillers and decaps", "master", r"^(FILLER|DECAP)"),
    ("clock trunk", "name", r"^clock_(entry|south|spine|branch|lane|north|registers)"),
    ("clock balance delays", "name", r"^clock_(route_)?delay_[0-9]+$"),
    ("clock tree (tree builder)", "name", r"^(clkbuf_|clkload[0-9]+$)"),
    ("correction row buffers", "name", r"^corr_row_buffer_[0-9]+$"),
    ("port buffers", "name", r"^(input|output)[0-9]+$"),
    ("hold repair", "name", r"^hold[0-9]+$"),
    ("setup repair", "name", r"^(rebuffer|split|clone)[0-9]*$"),
    ("repair in timing-driven placement", "name", r"^place[0-9]+$"),
    ("long-wire repeaters", "name", r"^wire[0-9]+$"),
    ("slew and load repair", "name", r"^(load_slew|max_cap|max_length|fanout)[0-9]+$"),
    ("tie cell copies", "master", r"^TIE(HI|LO)x"),
]

INSTANCE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")


def plain(name):
    """A name without Verilog's escapes, as both the netlist and odb give it."""
    return name.lstrip("\\").replace("\\", "")


def synthesized_names(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no netlist {path}")
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) != "module":
                names.add(plain(match.group(2)))
    if not names:
        raise RuntimeError(f"no cell instance in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("netlist", help="the synthesis netlist of the same level")
    arguments = parser.parse_args()

    synthesized = synthesized_names(arguments.netlist)
    if not os.path.isfile(arguments.database):
        raise RuntimeError(f"no database {arguments.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()

    counts = collections.Counter()
    kept = 0
    unmatched = []
    for inst in block.getInsts():
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        found = None
        for label, field, pattern in CLASSES[:3]:
            if re.search(pattern, master if field == "master" else name):
                found = label
                break
        if found is None and name in synthesized:
            kept += 1
            continue
        if found is None:
            for label, field, pattern in CLASSES[3:]:
                if re.search(pattern, master if field == "master" else name):
                    found = label
                    break
        if found is None:
            unmatched.append((name, master))
            continue
        counts[found] += 1

    lanes = counts["lanes"]
    print(f"cells of {arguments.database} ({block.getName()}) by origin")
    print(f"{'class':40s} {'cells':>8s}")
    print(f"{'synthesized, kept':40s} {kept:8d}")
    print(f"{'synthesized, removed by the flow':40s} {len(synthesized) - lanes - kept:8d}")
    added = 0
    for label, _field, _pattern in CLASSES:
        print(f"{label:40s} {counts[label]:8d}")
        if label not in ("lanes", "taps and end caps", "fillers and decaps"):
            added += counts[label]
    print(f"{'added by the layout steps':40s} {added:8d}")
    print(f"{'logic cells (synthesized kept and added)':40s} {kept + added:8d}")

    if unmatched:
        for name, master in unmatched[:20]:
            print(f"FAIL cell {name} ({master}) is neither synthesized nor of a known class")
        print(f"CELL CLASSES FAIL: {len(unmatched)} cells of no class")
        return 1
    print("CELL CLASSES PASS: every cell has a class")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"CELL CLASSES FAIL: {error}")
        sys.exit(1)
