#!/usr/bin/env python3
"""Add the placement blockage of the full design to a synthesized netlist.

The blockage is a set of unconnected LUT4 cells, one for every logic cell site
of the blocked rows. flow/floorplan.py binds each to a site of its row before
placement, so the placer keeps the design's logic out of those rows and the
routing of their tiles serves only the nets that pass through. The cells have
no inputs, drive nothing and are configured to a constant 0.
"""

import argparse
import json
import sys

# Tile rows of the LFE5U-85F whose logic cell sites are blocked: the rows on
# either side of each block RAM and multiplier row (22, 46, 70, 82 and 34, 58)
# and of row 10, and nine rows spread over the rest of the die.
ROWS = (4, 9, 11, 16, 21, 23, 28, 33, 35, 40, 45, 47, 52, 57, 59, 64, 69, 71, 76, 81, 83, 88, 92)
# logic cell sites of one tile row: 123 logic tiles of four slices of two LUT4s
SITES_PER_ROW = 984


def cell_name(row, index):
    return "fh_blockage_y%d_%d" % (row, index)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--rows", action="store_true", help="print the blocked rows and stop")
    args = parser.parse_args()
    if args.rows:
        print(",".join(str(row) for row in ROWS))
        return
    if not args.netlist or not args.out:
        parser.error("a netlist and an output file are needed")
    with open(args.netlist) as stream:
        design = json.load(stream)
    tops = [name for name, module in design.get("modules", {}).items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        sys.exit("blockage: expected one top module, found %d" % len(tops))
    cells = design["modules"][tops[0]]["cells"]
    for row in ROWS:
        for index in range(SITES_PER_ROW):
            name = cell_name(row, index)
            if name in cells:
                sys.exit("blockage: the netlist already has a cell %s" % name)
            cells[name] = {"hide_name": 0, "type": "LUT4", "parameters": {"INIT": "0" * 16},
                           "attributes": {}, "port_directions": {"Z": "output"}, "connections": {"Z": []}}
    with open(args.out, "w") as stream:
        json.dump(design, stream)
    print("blockage: %d cells in %d rows" % (len(ROWS) * SITES_PER_ROW, len(ROWS)))


if __name__ == "__main__":
    main()
