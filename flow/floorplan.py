# block RAM floorplan, run by nextpnr-ecp5 --pre-place
import re

ROWS = (22, 46, 70, 82)

sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites.setdefault(loc.y, []).append((loc.x, str(bel)))
for row in sites.values():
    row.sort()
if sorted(sites) != list(ROWS) or any(len(sites[row]) != 52 for row in ROWS):
    raise SystemExit("floorplan: unexpected block RAM rows %s" % {row: len(sites[row]) for row in sites})

rams = {}
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        rams[str(name)] = cell
plan = {}

def put(cell_name, row, index):
    bel = sites[row][index][1]
    if bel in plan.values():
        raise SystemExit("floorplan: site %s given twice" % bel)
    plan[cell_name] = bel

def take(pattern):
    names = sorted(name for name in rams if re.match(pattern, name) and name not in plan)
    if not names:
        raise SystemExit("floorplan: no block RAM matches %s" % pattern)
    return names

# Store banks by slice: the 36-bit slice s of banks 0 to 5 sits in one block
# of six sites in row 70 and that of banks 6 to 11 at the same sites in row 82,
# so the OR of a slice's twelve outputs gathers from two blocks twelve rows
# apart. Sites 24 to 27 of both rows are free.
STORE_ROWS = (70, 82)
store = re.compile(r"u_core\.u_store\.banks\.g_bank\[(\d+)\]\.g_macro\[(\d+)\]\..*g_column\[(\d+)\]")
for name in take(r"u_core\.u_store\.banks\."):
    bank, macro, column = (int(value) for value in store.match(name).groups())
    slice_index = macro * 2 + column
    block = slice_index * 6 + bank % 6
    put(name, STORE_ROWS[bank // 6], block if slice_index < 4 else block + 4)

# Link buffers beside their receive pins, links 0 and 1 on the top edge, 2, 3,
# 4 and 7 on the left and 5 and 6 on the right. In row 46 a free site is left
# between the block RAMs of two links, and between the units, because the
# routing next to a row of busy block RAM sites was the most congested of the
# die.
link_sites = {0: (22, 24), 1: (22, 27), 2: (46, 0), 3: (46, 3), 4: (46, 6), 7: (46, 9),
              5: (46, 46), 6: (46, 49)}
for link, (row, first) in link_sites.items():
    for offset, name in enumerate(take(r"u_core\.g_link\[%d\]\.u_link\.buffer\." % link)):
        put(name, row, first + offset)

# egress lane buffers next to their LVDS sides
for offset, name in enumerate(take(r"u_core\.u_left\.")):
    put(name, 46, 12 + offset)
for offset, name in enumerate(take(r"u_core\.u_right\.")):
    put(name, 46, 41 + offset)

# Trace record FIFO and HyperRAM readout FIFO on the top edge, below the
# HyperRAM pins of bank 0, so that the controller between them sits next to
# its pins
for offset, name in enumerate(take(r"u_core\.u_trace\.") + take(r"u_core\.u_hram\.")):
    put(name, 22, 2 + offset)

# sorter, store page tables and counters in the middle of row 46
middle = take(r"u_core\.u_sorter\.") + take(r"u_core\.u_store\.pages\.") + take(r"u_core\.u_regs\.")
if len(middle) > 23:
    raise SystemExit("floorplan: %d block RAMs for the 23 middle sites of row 46" % len(middle))
for offset, name in enumerate(middle):
    put(name, 46, 17 + offset)

rest = sorted(name for name in rams if name not in plan)
if rest:
    raise SystemExit("floorplan: block RAMs without a site: %s" % ", ".join(rest))

for name, bel in plan.items():
    ctx.bindBel(bel, rams[name], STRENGTH_USER)
print("floorplan: %d block RAMs placed" % len(plan))

# Placement blockage (flow/blockage.py): every cell named fh_blockage_yR_K
# takes one logic cell site of tile row R, and a blocked row is taken whole.
blockers = {}
for name, cell in ctx.cells:
    found = re.fullmatch(r"fh_blockage_y(\d+)_(\d+)", str(name))
    if found:
        blockers.setdefault(int(found.group(1)), []).append((int(found.group(2)), cell))
logic_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_COMB":
        loc = ctx.getBelLocation(bel)
        if loc.y in blockers:
            logic_sites.setdefault(loc.y, []).append((loc.x, loc.z, bel))
for row, cells in sorted(blockers.items()):
    row_sites = sorted(logic_sites.get(row, []), key=lambda site: site[:2])
    if len(cells) != len(row_sites):
        raise SystemExit("floorplan: %d blockage cells for the %d logic cell sites of row %d"
                         % (len(cells), len(row_sites), row))
    for (_, cell), (_, _, bel) in zip(sorted(cells, key=lambda item: item[0]), row_sites):
        ctx.bindBel(bel, cell, STRENGTH_USER)
print("floorplan: %d logic cell sites blocked in rows %s"
      % (sum(len(cells) for cells in blockers.values()), ", ".join(str(row) for row in sorted(blockers))))

# Reset stages of the egress sides. Left free, the placer puts each stage in
# the tile of the synchronizer that feeds it, so the stage's net still spans
# the whole side (run pnr-18). Each is held to a block of tiles in the middle
# of the area its side's logic takes on every seed of that run: the left side
# x 2 to 37, rows 45 to 93, the right side x 96 to 124, rows 6 to 86.
STAGE_REGIONS = {"u_core.left_side_stage.": (12, 62, 24, 76), "u_core.right_side_stage.": (108, 40, 120, 52)}
# Synthesis names the cells of the request's fan-in after the stage as well,
# so the stage is taken by the name of its flip-flop's output.
flops = [str(name) for name, cell in list(ctx.cells) if str(cell.type) == "TRELLIS_FF"]
for prefix, (x0, y0, x1, y1) in STAGE_REGIONS.items():
    stages = [name for name in flops if name == prefix + "reset_TRELLIS_FF_Q"]
    if len(stages) != 1:
        raise SystemExit("floorplan: %d flip-flops named %sreset_TRELLIS_FF_Q, expected one reset stage"
                         % (len(stages), prefix))
    region = prefix.split(".")[1]
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    ctx.constrainCellToRegion(stages[0], region)
print("floorplan: %d reset stages held to their sides" % len(STAGE_REGIONS))

# edge clock stop releases, also run alone on the flow-test design of the two sides
exec(open("flow/stop_floorplan.py").read(), {"ctx": ctx, "STRENGTH_USER": STRENGTH_USER})
