# edge clock stop releases bound beside their ECLKSYNCBs, run by nextpnr-ecp5
# --pre-place alone or from flow/floorplan.py
SIDES = (("left", "u_stop_left."), ("right", "u_stop_right."))
RELEASE_FLOPS = 4
SLICES = "ABCD"

# Tile of each release edge in the block of logic tiles beside the
# ECLKSYNCB: nearest, one column further in, one row further out, and the
# diagonal. The request registers sit in the nearest tile with the gate.
TILE_OF_EDGE = {("hram_clk", "CLK"): 0, ("hram_clk_90", "CLK"): 1, ("hram_clk", "INV"): 2, ("hram_clk_90", "INV"): 3}
CONTROL = ("CLKMUX", "LSRMUX", "CEMUX", "SRMODE", "GSR")


def driver_of(cell, port):
    if port not in cell.ports:
        return None
    net = cell.ports[port].net
    if net is None:
        return None
    return net.driver.cell


def net_name(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return ""
    return str(cell.ports[port].net.name)


def param(cell, name):
    return str(cell.params[name]).strip() if name in cell.params else ""


def edge(flop):
    return (net_name(flop, "CLK").replace("$glbnet$", ""), param(flop, "CLKMUX") or "CLK")


# ECP5 flip-flops in one slice share clock, LSR and CE with their muxes, and
# nextpnr holds every slice of a logic tile to one clock and one LSR.
def control_set(flop):
    return tuple(net_name(flop, port) for port in ("CLK", "LSR", "CE")) + tuple(param(flop, name) for name in CONTROL)


def flop_input(flop):
    for port in ("DI", "M"):
        driver = driver_of(flop, port)
        if driver is not None:
            return port, driver
    return None, None


def release_cells(side, sync):
    gate = driver_of(sync, "STOP")
    if gate is None or str(gate.type) != "TRELLIS_COMB":
        raise SystemExit("stop floorplan: %s.STOP is not driven by a release gate" % sync.name)
    flops = [driver_of(gate, port) for port in ("A", "B", "C", "D") if driver_of(gate, port) is not None]
    if len(flops) != RELEASE_FLOPS or any(str(flop.type) != "TRELLIS_FF" for flop in flops):
        raise SystemExit("stop floorplan: release gate %s is not driven by %d flip-flops" % (gate.name, RELEASE_FLOPS))
    edges = sorted(edge(flop) for flop in flops)
    if edges != sorted(TILE_OF_EDGE):
        raise SystemExit("stop floorplan: %s release flip-flops on edges %s" % (side, edges))

    # Each release with the LUT that decodes it, in one logic cell, or with
    # the register on another release edge that decodes it for it.
    releases = []
    stages = []
    request = []
    for flop in flops:
        port, lut = flop_input(flop)
        if port == "M" and str(lut.type) == "TRELLIS_FF" and edge(lut) in TILE_OF_EDGE and edge(lut) != edge(flop):
            stage = lut
            port, lut = flop_input(stage)
            if port != "DI" or str(lut.type) != "TRELLIS_COMB":
                raise SystemExit("stop floorplan: release stage %s has no LUT of its own" % stage.name)
            stages.append((edge(stage), stage, lut))
            releases.append((edge(flop), flop, None))
        elif port == "DI" and str(lut.type) == "TRELLIS_COMB":
            releases.append((edge(flop), flop, lut))
        else:
            raise SystemExit("stop floorplan: release flip-flop %s has no LUT of its own" % flop.name)
        for lut_port in ("A", "B", "C", "D"):
            source = driver_of(lut, lut_port)
            if source is not None and str(source.type) == "TRELLIS_FF":
                request.append(source)

    # The request and phase registers, each with the LUT that feeds it in
    # the same logic cell, and the first synchronizer stage. Synthesis may
    # keep the phase binary behind a clock enable or recode it one-hot.
    cells = []
    names = set()
    for flop in request:
        if str(flop.name) in names:
            continue
        names.add(str(flop.name))
        port, source = flop_input(flop)
        cells.append((flop, source if port == "DI" and str(source.type) == "TRELLIS_COMB" else None))
        if port == "M" and str(source.type) == "TRELLIS_FF" and edge(source) == edge(flop) \
                and str(source.name) not in names:
            names.add(str(source.name))
            cells.append((source, None))
    if any(edge(flop) != ("hram_clk", "CLK") for flop, _ in cells) or not 3 <= len(cells) <= 7:
        raise SystemExit("stop floorplan: %s request and phase registers %s, expected three to seven on rising hram_clk"
                         % (side, ", ".join(sorted(names))))
    return gate, releases, stages, cells


def reset_cells(side, flop):
    """The side's reset synchronizer behind the LSR of its release flip-flops, with the inverter ahead of LSR."""
    driver = driver_of(flop, "LSR")
    inverter = None
    if driver is not None and str(driver.type) == "TRELLIS_COMB":
        inverter = driver
        sources = [driver_of(driver, port) for port in ("A", "B", "C", "D") if driver_of(driver, port) is not None]
        driver = sources[0] if len(sources) == 1 else None
    if driver is None or str(driver.type) != "TRELLIS_FF":
        raise SystemExit("stop floorplan: the %s release reset is not driven by a synchronizer" % side)
    _, first = flop_input(driver)
    if first is None or str(first.type) != "TRELLIS_FF" or control_set(first) != control_set(driver):
        raise SystemExit("stop floorplan: the %s release reset synchronizer %s has no first stage" % (side, driver.name))
    return inverter, [driver, first]


def logic_tile_free(x, y):
    for slice_name in SLICES:
        for kind in ("K", "FF"):
            for index in (0, 1):
                bel = "X%d/Y%d/SLICE%s.%s%d" % (x, y, slice_name, kind, index)
                if bel not in free_bels:
                    return False
    return True


free_bels = set()
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) in ("TRELLIS_COMB", "TRELLIS_FF") and ctx.checkBelAvail(bel):
        free_bels.add(str(bel))

syncs = {}
for name, cell in ctx.cells:
    if str(cell.type) == "ECLKSYNCB":
        for side, prefix in SIDES:
            if prefix in str(name):
                syncs.setdefault(side, []).append(cell)
if sorted(syncs) != ["left", "right"] or any(len(cells) != 1 for cells in syncs.values()):
    raise SystemExit("stop floorplan: expected one ECLKSYNCB per side, found %s"
                     % {side: [str(cell.name) for cell in cells] for side, cells in syncs.items()})
gates = [str(driver_of(syncs[side][0], "STOP").name) if driver_of(syncs[side][0], "STOP") else "" for side, _ in SIDES]
if gates[0] == gates[1]:
    raise SystemExit("stop floorplan: both ECLKSYNCBs are stopped from one release %s" % gates[0])

# The placer puts each ECLKSYNCB on its own die edge, where every ECLKSYNCB
# site of the side sits within two tile rows.
sync_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "ECLKSYNCB":
        loc = ctx.getBelLocation(bel)
        sync_sites.setdefault(loc.x, []).append(loc.y)
edges_x = {"left": min(sync_sites), "right": max(sync_sites)}

bound = []
reset_names = set()
for side, _ in SIDES:
    gate, releases, stages, request = release_cells(side, syncs[side][0])
    home = [(flop, lut) for release_edge, flop, lut in releases if release_edge == ("hram_clk", "CLK")][0]
    inverter, reset_flops = reset_cells(side, home[0])
    reset_net = net_name(home[0], "LSR")
    if any(net_name(flop, "LSR") not in (reset_net, "") for _, flop, _ in releases + stages) \
            or any(net_name(flop, "LSR") != reset_net for flop, _ in request):
        raise SystemExit("stop floorplan: the %s release flip-flops do not share one reset" % side)
    if any(str(flop.name) in reset_names for flop in reset_flops):
        raise SystemExit("stop floorplan: both releases are reset from one synchronizer %s" % reset_flops[0].name)
    reset_names.update(str(flop.name) for flop in reset_flops)
    x0 = edges_x[side]
    y0 = sum(sync_sites[x0]) / len(sync_sites[x0])
    tiles = sorted({(abs(int(bel.split("/")[0][1:]) - x0) + abs(int(bel.split("/")[1][1:]) - y0),
                     int(bel.split("/")[0][1:]), int(bel.split("/")[1][1:])) for bel in free_bels})
    nearest = next(((x, y) for _, x, y in tiles if logic_tile_free(x, y)), None)
    if nearest is None:
        raise SystemExit("stop floorplan: no free logic tile for the %s stop release" % side)
    step_x = 1 if side == "left" else -1
    step_y = 1 if nearest[1] > y0 else -1
    block = [nearest, (nearest[0] + step_x, nearest[1]), (nearest[0], nearest[1] + step_y),
             (nearest[0] + step_x, nearest[1] + step_y), (nearest[0] + 2 * step_x, nearest[1])]
    for x, y in block:
        if not logic_tile_free(x, y):
            raise SystemExit("stop floorplan: logic tile X%d/Y%d beside the %s ECLKSYNCB is taken" % (x, y, side))

    # Every release takes logic cell 0 of slice A of its edge's tile. The
    # request edge's tile also takes the gate and the request registers, a
    # slice for each control set.
    plan = []
    for release_edge, flop, lut in releases:
        x, y = block[TILE_OF_EDGE[release_edge]]
        plan.append((flop, "X%d/Y%d/SLICEA.FF0" % (x, y)))
        if lut is not None:
            plan.append((lut, "X%d/Y%d/SLICEA.K0" % (x, y)))
    for stage_edge, flop, lut in stages:
        x, y = block[TILE_OF_EDGE[stage_edge]]
        plan += [(flop, "X%d/Y%d/SLICEB.FF0" % (x, y)), (lut, "X%d/Y%d/SLICEB.K0" % (x, y))]

    # The reset synchronizer has an LSR of its own, so it takes a fifth tile
    # next to the rising hram_clk_90 release.
    x, y = block[4]
    plan += [(flop, "X%d/Y%d/SLICEA.FF%d" % (x, y, index)) for index, flop in enumerate(reset_flops)]
    if inverter is not None:
        plan.append((inverter, "X%d/Y%d/SLICEA.K0" % (x, y)))

    x, y = block[TILE_OF_EDGE[("hram_clk", "CLK")]]
    groups = [[home]]
    for item in sorted(request, key=lambda item: item[1] is None):
        for group in groups:
            if control_set(group[0][0]) == control_set(item[0]):
                group.append(item)
                break
        else:
            groups.append([item])
    slots = [group[index:index + 2] for group in groups for index in range(0, len(group), 2)]
    if len(slots) > len(SLICES):
        raise SystemExit("stop floorplan: the %s request registers need %d slices" % (side, len(slots)))
    free_luts = []
    for slice_name, items in zip(SLICES, slots):
        for index, (flop, lut) in enumerate(items):
            if str(flop.name) != str(home[0].name):
                plan.append((flop, "X%d/Y%d/SLICE%s.FF%d" % (x, y, slice_name, index)))
                if lut is not None:
                    plan.append((lut, "X%d/Y%d/SLICE%s.K%d" % (x, y, slice_name, index)))
            if lut is None:
                free_luts.append("X%d/Y%d/SLICE%s.K%d" % (x, y, slice_name, index))
        if len(items) == 1:
            free_luts.append("X%d/Y%d/SLICE%s.K1" % (x, y, slice_name))
    free_luts += ["X%d/Y%d/SLICE%s.K%d" % (x, y, slice_name, index) for slice_name in SLICES[len(slots):] for index in (0, 1)]
    plan.append((gate, free_luts[0]))

    for cell, bel in plan:
        ctx.bindBel(bel, cell, STRENGTH_USER)
        bound.append(bel)
    print("stop floorplan: %s release in tiles %s, gate %s at %s"
          % (side, ", ".join("X%d/Y%d" % tile for tile in block), gate.name, free_luts[0]))

invalid = [bel for bel in bound if not ctx.isBelLocationValid(bel, False)]
if invalid:
    raise SystemExit("stop floorplan: illegal slice packing at %s" % ", ".join(invalid))
print("stop floorplan: %d release cells bound" % len(bound))
