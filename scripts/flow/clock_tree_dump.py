# Runs inside nextpnr after routing (--post-route) and writes to
# $CLOCK_TREE_OUT, because nextpnr times clock nets as ideal and leaves them
# out of its report.
import json
import os

CLOCK_DRIVERS = {"EHXPLLL", "ECLKBRIDGECS", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF", "DCCA"}
CLOCK_INPUTS = {("EHXPLLL", "CLKI"), ("EHXPLLL", "CLKFB"), ("ECLKSYNCB", "STOP"), ("CLKDIVF", "RST")}

path = os.environ.get("CLOCK_TREE_OUT")
if not path:
    raise RuntimeError("CLOCK_TREE_OUT is not set, so the clock tree dump has nowhere to go")


# the bindings' iterators are not iterable themselves, so each is read into a
# list once before use
def wanted(net, users):
    driver = net.driver.cell
    if driver is not None and driver.type in CLOCK_DRIVERS:
        return True
    if driver is not None and driver.type == "IOLOGIC" and net.driver.port == "IOLDO":
        return True
    if any(user.cell.name in release_gates for user in users):
        return True
    return any((user.cell.type, user.port) in CLOCK_INPUTS for user in users)


# A stop release drives STOP through a gate of its release flip-flops, and
# the nets into that gate are written with the clock and edge of each driver.
def release_gate_names():
    gates = set()
    for _, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.type != "TRELLIS_COMB":
            continue
        if any(user.cell.type == "ECLKSYNCB" and user.port == "STOP" for user in list(net.users)):
            gates.add(driver.name)
    return gates


def clock_of(cell):
    if cell.type != "TRELLIS_FF" or "CLK" not in cell.ports or cell.ports["CLK"].net is None:
        return None
    return {"net": cell.ports["CLK"].net.name, "inverted": str(cell.params["CLKMUX"]) == "INV"}


# Arrival at every wire of a routed net, summed over its pips from the
# source, with the spine wire the walk started again from, if any. The
# global and edge-clock routers bind some spine wires without their pips,
# and a bank edge-clock spine has no pip into it at all. A walk that meets
# such a wire takes a pip into it from a wire of the same net where there is
# one, and otherwise counts the spine as a root of zero delay.
def arrivals(net, wires, source):
    uphill = {}
    for wire, pipmap in wires:
        uphill[str(wire)] = (wire, pipmap.pip)
    bound = set(uphill) | {source}

    def pip_into(name, wire):
        entry = uphill.get(name)
        if entry is not None and entry[1] is not None:
            return entry[1]
        for pip in ctx.getPipsUphill(wire):
            if str(ctx.getPipSrcWire(pip)) in bound:
                return pip
        return None

    found = {source: (0.0, None)}
    for name, (wire, _) in uphill.items():
        chain = []
        current, current_wire = name, wire
        while current not in found:
            pip = pip_into(current, current_wire)
            if pip is None:
                found[current] = (0.0, current)
                break
            chain.append((current, pip))
            current_wire = ctx.getPipSrcWire(pip)
            current = str(current_wire)
            if len(chain) > 10000:
                raise RuntimeError(f"the walk from {name} does not end")
        for node, pip in reversed(chain):
            delay, spine = found[str(ctx.getPipSrcWire(pip))]
            found[node] = (delay + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay()), spine)
    return found


# A problem with one net is written into the dump rather than raised,
# because an error here would stop nextpnr before it writes its report.
def dump_net(name, net, net_users):
    driver = net.driver.cell
    entry = {"driver": {"cell": driver.name, "type": driver.type, "port": net.driver.port,
                        "bel": str(driver.bel), "clock": clock_of(driver)},
             "users": []}
    wires = list(net.wires)
    if not wires:
        entry["error"] = "no routed wires"
        return entry
    arrival = arrivals(net, wires, str(ctx.getBelPinWire(driver.bel, net.driver.port)))
    for user in net_users:
        sink = str(ctx.getBelPinWire(user.cell.bel, user.port))
        delay, spine = arrival.get(sink, (None, None))
        entry["users"].append({"cell": user.cell.name, "type": user.cell.type, "port": user.port,
                               "bel": str(user.cell.bel),
                               "delay": None if delay is None else round(delay, 4), "spine": spine})
    return entry


dump = {}
try:
    release_gates = release_gate_names()
    for name, net in ctx.nets:
        net_users = list(net.users)
        if net.driver.cell is None or not net_users or not wanted(net, net_users):
            continue
        try:
            dump[name] = dump_net(name, net, net_users)
        except Exception as error:
            dump[name] = {"error": f"{type(error).__name__}: {error}"}
except Exception as error:
    dump = {"error": f"{type(error).__name__}: {error}"}

with open(path, "w") as handle:
    json.dump(dump, handle, indent=1, sort_keys=True)
print(f"clock tree dump: {len(dump)} nets written to {path}")
