#!/usr/bin/env python3
"""Side-to-side skew budget of the two LVDS sides and the routed stop path of their edge clocks."""
import argparse
import json
import sys

BIT_TIME = 1000 / 600
EDGE_PERIOD = 1000 / 300

# Assumed figures for the pair of sides, in ns (pin and clock plan, LVDS
# side-to-side skew). nextpnr has no figure for any of them: it does not
# model PLL phase error or jitter, the board, or the cell delays of the
# bridge, ECLKSYNCB, edge clock buffers, ODDRX2F, DELAYG and output buffer.
ASSUMED = [
    ("static phase error of two PLLs, 0.30 ns each (assumed)", 0.60),
    ("output jitter of two PLLs, 0.10 ns each (assumed)", 0.20),
    ("oscillator fan-out to the two reference pins on the board (assumed)", 0.10),
    ("edge clock spine and buffer mismatch between sides (assumed)", 0.20),
    ("ODDRX2F and output buffer mismatch between sides (assumed)", 0.10),
    ("clock output delay mismatch, 5% of 33 taps of 25 ps (assumed)", 0.04),
]


class FigureError(Exception):
    pass


def load(path, what):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        raise FigureError(f"cannot read {what} {path}: {error}")


class Tree:
    """Routed clock nets written by clock_tree_dump.py, indexed by driver and by user."""

    def __init__(self, data):
        if "error" in data:
            raise FigureError(f"the clock tree dump failed: {data['error']}")
        self.nets = {}
        self.broken = {}
        self.driven = {}
        self.users = {}
        for name, net in data.items():
            if "error" in net:
                self.broken[name] = net["error"]
            if "driver" not in net:
                continue
            self.nets[name] = net
            driver = net["driver"]
            self.driven[(driver["cell"], driver["port"])] = name
            for user in net["users"]:
                self.users.setdefault((user["cell"], user["port"]), []).append((name, user))

    def net_from(self, cell, port):
        name = self.driven.get((cell, port))
        if name is None:
            broken = f" (dumped without figures: {', '.join(sorted(self.broken))})" if self.broken else ""
            raise FigureError(f"the clock tree has no net driven by {cell}.{port}{broken}")
        if name in self.broken:
            raise FigureError(f"the clock tree has no figure for net {name}: {self.broken[name]}")
        for user in self.nets[name]["users"]:
            if user["delay"] is None:
                raise FigureError(f"the clock tree has no routed delay from {cell}.{port} to "
                                  f"{user['cell']}.{user['port']}")
        return name, self.nets[name]

    def into(self, cell, port):
        found = self.users.get((cell, port), [])
        if len(found) != 1:
            raise FigureError(f"the clock tree has {len(found)} routed nets into {cell}.{port}")
        name, user = found[0]
        if name in self.broken or user["delay"] is None:
            raise FigureError(f"the clock tree has no routed delay of net {name} into {cell}.{port}")
        return found[0]


def edge_sides(tree):
    """Every ECLKSYNCB with the chain from its PLL and every output register it clocks."""
    sides = []
    for name, net in sorted(tree.nets.items()):
        driver = net["driver"]
        if driver["type"] != "EHXPLLL" or driver["port"] != "CLKOP":
            continue
        pll = driver["cell"]
        bridges = [user for user in net["users"] if user["type"] == "ECLKBRIDGECS"]
        syncs = [user for user in net["users"] if user["type"] == "ECLKSYNCB"]
        if not bridges and not syncs:
            continue
        tree.net_from(pll, "CLKOP")
        feedback = [user for user in net["users"] if user["cell"] == pll and user["port"] == "CLKFB"]
        if len(feedback) != 1:
            raise FigureError(f"PLL {pll} does not feed back from its CLKOP net {name}")
        reference_net, reference = tree.into(pll, "CLKI")
        chain = [("reference pin to CLKI", reference["delay"]), ("CLKOP to CLKFB", -feedback[0]["delay"])]
        if bridges:
            if len(bridges) != 1:
                raise FigureError(f"PLL {pll} drives {len(bridges)} bridges")
            chain.append(("CLKOP to bridge", bridges[0]["delay"]))
            bridge_net, bridge_out = tree.net_from(bridges[0]["cell"], "ECSOUT")
            syncs = [user for user in bridge_out["users"] if user["type"] == "ECLKSYNCB"]
        if len(syncs) != 1:
            raise FigureError(f"the edge clock of PLL {pll} reaches {len(syncs)} ECLKSYNCBs")
        sync = syncs[0]["cell"]
        chain.append(("bridge to ECLKSYNCB" if bridges else "CLKOP to ECLKSYNCB", syncs[0]["delay"]))

        outputs = []
        sync_net, sync_out = tree.net_from(sync, "ECLKO")
        for buffer in sync_out["users"]:
            if buffer["type"] != "TRELLIS_ECLKBUF":
                continue
            buffer_net, buffer_out = tree.net_from(buffer["cell"], "ECLKO")
            for register in buffer_out["users"]:
                if register["type"] != "IOLOGIC" or register["port"] != "ECLK":
                    continue
                pad_net, pad_out = tree.net_from(register["cell"], "IOLDO")
                pads = [user for user in pad_out["users"] if user["type"] == "TRELLIS_IO"]
                if len(pads) != 1:
                    raise FigureError(f"output register {register['cell']} drives {len(pads)} pads")
                outputs.append({
                    "pad": pads[0]["cell"].replace("$tr_io", ""),
                    "buffer": buffer["delay"],
                    "register": register["delay"],
                    "spine": register["spine"],
                    "pad_delay": pads[0]["delay"],
                })
        if not outputs:
            raise FigureError(f"ECLKSYNCB {sync} clocks no output register")
        head = sum(delay for _, delay in chain)
        for output in outputs:
            output["total"] = head + output["buffer"] + output["register"] + output["pad_delay"]
        pads = [output["pad"] for output in outputs]
        prefix = pads[0]
        for pad in pads[1:]:
            while not pad.startswith(prefix):
                prefix = prefix[:-1]
        sides.append({"pll": pll, "sync": sync, "reference": reference_net, "chain": chain,
                      "outputs": sorted(outputs, key=lambda output: output["pad"]),
                      "name": prefix.rstrip("_[") or sync,
                      "sync_input": sum(delay for _, delay in chain)})
    if len(sides) != 2:
        raise FigureError(f"found {len(sides)} edge clocks from a PLL through an ECLKSYNCB to output registers, not 2")
    return sides


def report_endpoints(report, cell, port):
    found = []
    for net in report.get("detailed_net_timings", []):
        for endpoint in net["endpoints"]:
            if endpoint["cell"] == cell and endpoint["port"] == port:
                found.append((net, endpoint))
    return found


def stop_paths(report, tree, sides):
    rows = []
    for side in sides:
        found = report_endpoints(report, side["sync"], "STOP")
        if len(found) != 1:
            raise FigureError(f"the report has {len(found)} routed nets into {side['sync']}.STOP")
        net, endpoint = found[0]
        low, high = (float(value) for value in endpoint["delay"])
        tree_net, routed = tree.into(side["sync"], "STOP")
        if tree_net != net["net"]:
            raise FigureError(f"the report and the clock tree disagree on the net into {side['sync']}.STOP")
        register = net["driver"]
        clock_net, clock = clock_arrival(tree, register)
        rows.append({"side": side, "net": net["net"], "register": register, "arrival": high,
                     "arrival_low": low, "route": routed["delay"], "clock_net": clock_net, "clock": clock})
    launches = {round(row["arrival"] - row["route"], 3) for row in rows}
    if len({row["register"] for row in rows}) == 1 and max(launches) - min(launches) > 0.002:
        raise FigureError(f"one register launches both stops but the report and the clock tree differ by {sorted(launches)} ns")
    return rows


def clock_to_output(report):
    """Largest flip-flop clock-to-output delay of the report's critical paths."""
    delays = [segment["delay"] for path in report.get("critical_paths", []) for segment in path["path"]
              if segment["type"] == "clk-to-q" and "TRELLIS_FF" in segment["from"]["cell"]]
    if not delays:
        raise FigureError("the report's critical paths give no flip-flop clock-to-output delay")
    return max(delays)


def clock_arrival(tree, cell):
    """Routed delay from a PLL output to the clock pin of a register, through a DCCA if there is one."""
    net_name, user = tree.into(cell, "CLK")
    delay = user["delay"]
    driver = tree.nets[net_name]["driver"]
    names = [net_name]
    if driver["type"] == "DCCA":
        upstream, before = tree.into(driver["cell"], "CLKI")
        delay += before["delay"]
        names.insert(0, upstream)
        driver = tree.nets[upstream]["driver"]
    if driver["type"] != "EHXPLLL":
        raise FigureError(f"the clock of {cell} does not come from a PLL output through at most one DCCA")
    return " > ".join(names), {"delay": delay, "pll": driver["cell"], "output": driver["port"],
                               "spine": user["spine"]}


def marker_path(report, name):
    nets = [net for net in report.get("detailed_net_timings", []) if net["net"] == name]
    if len(nets) != 1 or not nets[0]["endpoints"]:
        raise FigureError(f"the report has no routed delay of the start-up marker net {name}")
    return nets[0]


def budget(sides, clock_pads):
    by_pad = {}
    for side in sides:
        for output in side["outputs"]:
            by_pad[output["pad"]] = (side, output)
    missing = [pad for pad in clock_pads if pad not in by_pad]
    if missing:
        raise FigureError(f"forwarded clock pads {', '.join(missing)} are not clocked by an edge clock")
    first, second = (by_pad[pad] for pad in clock_pads)
    if first[0] is second[0]:
        raise FigureError("both forwarded clock pads are on one side")
    routed = abs(first[1]["total"] - second[1]["total"])
    rows = list(ASSUMED) + [(f"routed clock paths to {clock_pads[0]} and {clock_pads[1]} (nextpnr)", routed)]
    total = sum(value for _, value in rows)
    return rows, total, routed


def render(title, sides, clock_pads, rows, total, stops, clock_output, marker):
    lines = [f"# {title}", ""]
    result = "pass" if total < BIT_TIME else "FAIL"
    lines += [f"Side-to-side skew: {result}, {total:.3f} ns against one bit time of {BIT_TIME:.3f} ns.", ""]

    lines += ["## Edge clock paths", "",
              "Routed pip delays from nextpnr's database, summed from each PLL's reference pin. A PLL aligns "
              "its CLKFB input with CLKI, so the CLKFB route counts negative. Cell delays are not included, "
              "and a spine wire that the router binds without a pip counts as zero.", "",
              "| Side | PLL | ECLKSYNCB | Segment | Delay ns |", "|---|---|---|---|---|"]
    for side in sides:
        for segment, delay in side["chain"]:
            lines.append(f"| {side['name']} | {side['pll']} | {side['sync']} | {segment} | {delay:.3f} |")
    lines += ["", "| Side | Pad | ECLKSYNCB to buffer ns | Buffer to register ns | Spine without pip | "
              "Register to pad ns | Reference pin to pad ns |", "|---|---|---|---|---|---|---|"]
    for side in sides:
        for output in side["outputs"]:
            mark = " (forwarded clock)" if output["pad"] in clock_pads else ""
            lines.append(f"| {side['name']} | {output['pad']}{mark} | {output['buffer']:.3f} | "
                         f"{output['register']:.3f} | {output['spine'] or ''} | {output['pad_delay']:.3f} | "
                         f"{output['total']:.3f} |")
    totals = [output["total"] for side in sides for output in side["outputs"]]
    lines += ["", f"Spread of all {len(totals)} outputs of both sides: {max(totals) - min(totals):.3f} ns.", ""]

    lines += ["## Side-to-side skew budget", "", "| Contribution | ns |", "|---|---|"]
    for name, value in rows:
        lines.append(f"| {name} | {value:.3f} |")
    lines += [f"| total, worst case | {total:.3f} |", f"| margin against one bit time | {BIT_TIME - total:.3f} |", ""]

    lines += ["## Stop path", "",
              "The clock arrival and the route are the routed clock tree and stop net. Report is the report's "
              "endpoint delay, which nextpnr counts from the launch clock pin of a primary clock. The release "
              "phase adds the clock arrival, the flip-flop clock-to-output delay of "
              f"{clock_output:.3f} ns and the route, less the edge clock at the ECLKSYNCB input, both counted "
              "from the reference pins, modulo one edge clock period. Cell delays of the PLL outputs, DCCA, "
              "bridge and ECLKSYNCB are not included.",
              "", "| Side | Net | Driver | Launch clock | Clock arrival ns | Route ns | Report ns | "
              "Edge clock at ECLKSYNCB ns | Release phase ns |", "|---|---|---|---|---|---|---|---|---|"]
    for stop in stops:
        side = stop["side"]
        reference = [side_ for side_ in sides if side_["pll"] == stop["clock"]["pll"]]
        if not reference:
            raise FigureError(f"stop register {stop['register']} is clocked by PLL {stop['clock']['pll']}, "
                              "which drives no edge clock")
        start = reference[0]["chain"][0][1] + reference[0]["chain"][1][1]
        stop["phase"] = (start + stop["clock"]["delay"] + clock_output + stop["route"] - side["sync_input"]) % EDGE_PERIOD
        lines.append(f"| {side['name']} | {stop['net']} | {stop['register']} | {stop['clock_net']} | "
                     f"{stop['clock']['delay']:.3f} | {stop['route']:.3f} | {stop['arrival']:.3f} | "
                     f"{side['sync_input']:.3f} | {stop['phase']:.3f} |")
    difference = stops[1]["phase"] - stops[0]["phase"]
    difference = (difference + EDGE_PERIOD / 2) % EDGE_PERIOD - EDGE_PERIOD / 2
    lines += ["", f"Release phase difference ({stops[1]['side']['name']} less {stops[0]['side']['name']}): "
              f"{difference:.3f} ns, {abs(difference) / EDGE_PERIOD:.0%} of an edge clock period.", ""]

    lines += ["## Start-up marker", "", "| Net | Driver | Endpoint | Arrival ns |", "|---|---|---|---|"]
    for endpoint in marker["endpoints"]:
        lines.append(f"| {marker['net']} | {marker['driver']} | {endpoint['cell']}.{endpoint['port']} | "
                     f"{max(endpoint['delay']):.3f} |")
    return "\n".join(lines) + "\n", result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--tree", required=True, help="clock tree JSON written by clock_tree_dump.py")
    parser.add_argument("--clock-pad", action="append", required=True, help="forwarded clock pad of each side")
    parser.add_argument("--marker", required=True, help="net of the start-up marker hop between the sides")
    parser.add_argument("--title", default="LVDS side-to-side skew and stop path")
    parser.add_argument("--out", help="markdown file to write")
    args = parser.parse_args()
    try:
        if len(args.clock_pad) != 2:
            raise FigureError("give exactly two forwarded clock pads")
        report = load(args.report, "report")
        if "detailed_net_timings" not in report:
            raise FigureError(f"{args.report} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
        tree = Tree(load(args.tree, "clock tree"))
        sides = edge_sides(tree)
        rows, total, _ = budget(sides, args.clock_pad)
        stops = stop_paths(report, tree, sides)
        marker = marker_path(report, args.marker)
        text, result = render(args.title, sides, args.clock_pad, rows, total, stops, clock_to_output(report), marker)
    except (FigureError, KeyError, TypeError, ValueError) as error:
        print(f"lvds skew: {error}")
        return 2
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0 if result == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
