# the one release gate of the SHARED_STOP build beside the left ECLKSYNCB,
# where the merged stop register of run lvds-01 sat, run by nextpnr-ecp5
# --pre-place
gates = []
for name, cell in ctx.cells:
    if str(cell.type) == "ECLKSYNCB":
        net = cell.ports["STOP"].net
        if net is not None and net.driver.cell is not None:
            gates.append(str(net.driver.cell.name))
if len(gates) != 2 or gates[0] != gates[1]:
    raise SystemExit("left gate: the two ECLKSYNCBs are not stopped from one gate (%s)" % ", ".join(gates))
for name, cell in ctx.cells:
    if str(name) == gates[0]:
        ctx.bindBel("X2/Y47/SLICEA.K0", cell, STRENGTH_USER)
