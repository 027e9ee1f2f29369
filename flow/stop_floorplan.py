# edge clock stop releases next to their ECLKSYNCBs, run by nextpnr-ecp5
# --pre-place alone or from flow/floorplan.py
SIDES = (("left", "u_stop_left."), ("right", "u_stop_right."))
RELEASE_FLOPS = 4

syncs = {}
for name, cell in ctx.cells:
    if str(cell.type) == "ECLKSYNCB":
        for side, prefix in SIDES:
            if prefix in str(name):
                syncs.setdefault(side, []).append(cell)
if sorted(syncs) != ["left", "right"] or any(len(cells) != 1 for cells in syncs.values()):
    raise SystemExit("stop floorplan: expected one ECLKSYNCB per side, found %s"
                     % {side: [str(cell.name) for cell in cells] for side, cells in syncs.items()})

# The placer puts each ECLKSYNCB on its own die edge, where every ECLKSYNCB
# site of the side sits within two tile rows.
sync_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "ECLKSYNCB":
        loc = ctx.getBelLocation(bel)
        sync_sites.setdefault(loc.x, []).append(loc.y)
edges = {"left": min(sync_sites), "right": max(sync_sites)}
targets = {side: (x, sum(sync_sites[x]) / len(sync_sites[x])) for side, x in edges.items()}

def release_flops(sync):
    """The flip-flops behind the gate that drives an ECLKSYNCB's STOP."""
    net = sync.ports["STOP"].net
    if net is None or net.driver.cell is None:
        raise SystemExit("stop floorplan: %s.STOP is not driven" % sync.name)
    gate = net.driver.cell
    if str(gate.type) != "TRELLIS_COMB":
        raise SystemExit("stop floorplan: %s.STOP is driven by %s, not by the release gate" % (sync.name, gate.type))
    flops = []
    for port in ("A", "B", "C", "D"):
        info = gate.ports[port] if port in gate.ports else None
        if info is None or info.net is None or info.net.driver.cell is None:
            continue
        driver = info.net.driver.cell
        if str(driver.type) != "TRELLIS_FF":
            raise SystemExit("stop floorplan: release gate %s input %s is driven by %s" % (gate.name, port, driver.type))
        flops.append(driver)
    if len(flops) != RELEASE_FLOPS:
        raise SystemExit("stop floorplan: release gate %s has %d flip-flop inputs, not %d"
                         % (gate.name, len(flops), RELEASE_FLOPS))
    return flops

def driver_of(cell, port):
    info = cell.ports[port] if port in cell.ports else None
    if info is None or info.net is None:
        return None
    return info.net.driver.cell


def feeders(flop):
    """The logic ahead of a release flip-flop and the flip-flops it reads, one stage back."""
    cells = []
    for port in ("DI", "M"):
        driver = driver_of(flop, port)
        if driver is None:
            continue
        cells.append(driver)
        if str(driver.type) == "TRELLIS_COMB":
            for lut_port in ("A", "B", "C", "D"):
                source = driver_of(driver, lut_port)
                if source is not None and str(source.type) == "TRELLIS_FF":
                    cells.append(source)
    return cells


# The four flip-flops and their gate are held to a region of logic tiles
# beside the ECLKSYNCB sites. Binding them to sites of their own made the
# annealing placer fail an assertion, so the placer picks the sites.
REACH_X = 4
REACH_Y = 3
placed = set()
for side, _ in SIDES:
    flops = release_flops(syncs[side][0])
    gate = syncs[side][0].ports["STOP"].net.driver.cell
    x, y = targets[side]
    first, last = (x + 1, x + REACH_X) if side == "left" else (x - REACH_X, x - 1)
    region = "stop_release_" + side
    ctx.createRectangularRegion(region, first, int(y) - REACH_Y, last, int(y) + REACH_Y)
    # The request and release edge registers go with them, because the
    # flip-flop on the rising edge of hram_clk_90 takes them 2.5 ns after
    # they change.
    cells = flops + [gate] + [cell for flop in flops for cell in feeders(flop)]
    for cell in cells:
        if str(cell.name) in placed:
            continue
        ctx.constrainCellToRegion(cell.name, region)
        placed.add(str(cell.name))
    print("stop floorplan: %s release held to tiles X%d..%d, Y%d..%d" % (side, first, last, int(y) - REACH_Y, int(y) + REACH_Y))
print("stop floorplan: %d release cells constrained" % len(placed))
