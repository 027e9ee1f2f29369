#!/usr/bin/env python3
"""Side-to-side skew budget of the two LVDS sides and the routed stop path of their edge clocks."""
import argparse
import json
import re
import sys

BIT_TIME = 1000 / 600
EDGE_PERIOD = 1000 / 300

# The releases of one edge must reach the two ECLKSYNCBs less than this far
# apart, each against its own edge clock: three quarters of an edge clock
# period, the most that four release phases a quarter period apart can leave
# uncovered, less the assumed edge clock phase error between the sides, the
# ECLKSYNCB capture window and the error of the release edges (pin and clock
# plan, Edge clock stop).
STOP_BOUND = 0.75 * EDGE_PERIOD - 0.90 - 0.10 - 0.10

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


IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
LOCATE = re.compile(r'^\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')


class FigureError(Exception):
    pass


def pad_names(lpf_path, iodb_path):
    """Port name of every I/O bel that the LPF locates, keyed by bel name."""
    try:
        lines = open(lpf_path).read().splitlines()
    except OSError as error:
        raise FigureError(f"cannot read LPF {lpf_path}: {error}")
    pins = load(iodb_path, "I/O database").get("packages", {}).get(PACKAGE)
    if not pins:
        raise FigureError(f"{iodb_path} has no package {PACKAGE}")
    names = {}
    for line in lines:
        match = LOCATE.match(line)
        if not match:
            continue
        port, site = match.groups()
        pin = pins.get(site)
        if pin is None:
            raise FigureError(f"LPF site {site} of {port} is not a {PACKAGE} pin")
        names[f"X{pin['col']}/Y{pin['row']}/PIO{pin['pio']}"] = port
    return names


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


def edge_sides(tree, pads_by_bel):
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
            _, bridge_out = tree.net_from(bridges[0]["cell"], "ECSOUT")
            syncs = [user for user in bridge_out["users"] if user["type"] == "ECLKSYNCB"]
        if len(syncs) != 1:
            raise FigureError(f"the edge clock of PLL {pll} reaches {len(syncs)} ECLKSYNCBs")
        sync = syncs[0]["cell"]
        chain.append(("bridge to ECLKSYNCB" if bridges else "CLKOP to ECLKSYNCB", syncs[0]["delay"]))

        outputs = []
        _, sync_out = tree.net_from(sync, "ECLKO")
        for buffer in sync_out["users"]:
            if buffer["type"] != "TRELLIS_ECLKBUF":
                continue
            _, buffer_out = tree.net_from(buffer["cell"], "ECLKO")
            for register in buffer_out["users"]:
                if register["type"] != "IOLOGIC" or register["port"] != "ECLK":
                    continue
                _, pad_out = tree.net_from(register["cell"], "IOLDO")
                pads = [user for user in pad_out["users"] if user["type"] == "TRELLIS_IO"]
                if len(pads) != 1:
                    raise FigureError(f"output register {register['cell']} drives {len(pads)} pads")
                pad = pads_by_bel.get(pads[0]["bel"])
                if pad is None:
                    raise FigureError(f"output pad {pads[0]['cell']} at {pads[0]['bel']} has no LOCATE in the LPF")
                outputs.append({
                    "pad": pad,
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


def edge_name(clock):
    return f"{clock['net'].replace('$glbnet$', '')} {'falling' if clock['inverted'] else 'rising'}"


def release_paths(report, tree, side):
    """Every release into a side's ECLKSYNCB STOP: from one register, or from the flip-flops of a release gate."""
    sync = side["sync"]
    found = report_endpoints(report, sync, "STOP")
    if not found:
        raise FigureError(f"the report has 0 routed nets into {sync}.STOP")
    net_name, routed = tree.into(sync, "STOP")
    if any(net["net"] != net_name for net, _ in found):
        raise FigureError(f"the report and the clock tree disagree on the net into {sync}.STOP")
    driver = tree.nets[net_name]["driver"]
    if driver["type"] == "TRELLIS_FF":
        if len(found) != 1:
            raise FigureError(f"the report has {len(found)} routed nets into {sync}.STOP")
        arrival = max(float(value) for value in found[0][1]["delay"])
        return [{"side": side, "edge": "one register", "register": driver["cell"], "net": net_name,
                 "route_in": None, "route": routed["delay"], "arrival": arrival}]
    if driver["type"] != "TRELLIS_COMB":
        raise FigureError(f"{sync}.STOP is driven by a {driver['type']}, neither a register nor a release gate")
    gate = driver["cell"]
    paths = []
    for port in "ABCD":
        if not tree.users.get((gate, port)):
            continue
        name, user = tree.into(gate, port)
        flop = tree.nets[name]["driver"]
        if flop["type"] != "TRELLIS_FF" or not flop.get("clock"):
            raise FigureError(f"release gate {gate} input {port} is not driven by a clocked flip-flop")
        paths.append({"side": side, "edge": edge_name(flop["clock"]), "register": flop["cell"], "net": name,
                      "route_in": user["delay"], "route": routed["delay"], "arrival": user["delay"] + routed["delay"]})
    if not paths:
        raise FigureError(f"release gate {gate} has no routed input in the clock tree")
    if len({path["edge"] for path in paths}) != len(paths):
        raise FigureError(f"two flip-flops of release gate {gate} share a clock edge")
    return paths


def stop_differences(report, tree, sides):
    """Release paths of both sides and, for each release edge, the first side's release less the second's."""
    paths = [release_paths(report, tree, side) for side in sides]
    for side_paths in paths:
        for path in side_paths:
            path["relative"] = path["arrival"] - path["side"]["sync_input"]
    edges = [sorted(path["edge"] for path in side_paths) for side_paths in paths]
    if edges[0] != edges[1]:
        raise FigureError(f"the two sides release on different edges: {', '.join(edges[0])} against {', '.join(edges[1])}")
    by_edge = [{path["edge"]: path for path in side_paths} for side_paths in paths]
    differences = [(edge, by_edge[0][edge]["relative"] - by_edge[1][edge]["relative"]) for edge in edges[0]]
    return paths[0] + paths[1], differences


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


def render(title, sides, clock_pads, rows, total, stops, differences, marker):
    lines = [f"# {title}", ""]
    skew_result = "pass" if total < BIT_TIME else "FAIL"
    worst_edge, worst = max(differences, key=lambda item: abs(item[1]))
    stop_result = "pass" if abs(worst) < STOP_BOUND else "FAIL"
    result = "pass" if skew_result == stop_result == "pass" else "FAIL"
    lines += [f"Side-to-side skew: {skew_result}, {total:.3f} ns against one bit time of {BIT_TIME:.3f} ns.", "",
              f"Stop release: {stop_result}, the releases of one edge reach the two ECLKSYNCBs up to "
              f"{abs(worst):.3f} ns apart ({worst_edge}) against {STOP_BOUND:.3f} ns.", ""]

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
              "A release gate's flip-flops are followed through their routes into the gate and from the gate "
              "to STOP, from the dump. Their clock-to-output and gate delays are the same cells on both sides "
              "and are left out. A single stop register is taken from the report's endpoint delay (clock to "
              "output and route). nextpnr gives a primary clock the same arrival at every register, so each "
              "release less its side's edge clock at the ECLKSYNCB input is compared edge by edge. Cell delays "
              "of the bridge and ECLKSYNCB are not included.", "",
              "| Side | Release edge | Register | Route to gate ns | Route to STOP ns | Edge clock at ECLKSYNCB ns "
              "| Release less edge clock ns |", "|---|---|---|---|---|---|---|"]
    for stop in stops:
        route_in = "" if stop["route_in"] is None else f"{stop['route_in']:.3f}"
        lines.append(f"| {stop['side']['name']} | {stop['edge']} | {stop['register']} | {route_in} | "
                     f"{stop['route']:.3f} | {stop['side']['sync_input']:.3f} | {stop['relative']:.3f} |")
    lines += ["", f"| Release edge | {sides[0]['name']} less {sides[1]['name']} ns | Edge clock periods |",
              "|---|---|---|"]
    for edge, difference in differences:
        lines.append(f"| {edge} | {difference:.3f} | {difference / EDGE_PERIOD:.2f} |")
    lines.append("")

    lines += ["## Start-up marker", "", "| Net | Driver | Endpoint | Arrival ns |", "|---|---|---|---|"]
    for endpoint in marker["endpoints"]:
        lines.append(f"| {marker['net']} | {marker['driver']} | {endpoint['cell']}.{endpoint['port']} | "
                     f"{max(endpoint['delay']):.3f} |")
    return "\n".join(lines) + "\n", result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--tree", required=True, help="clock tree JSON written by clock_tree_dump.py")
    parser.add_argument("--lpf", required=True, help="LPF that locates the pads")
    parser.add_argument("--iodb", default=IODB, help="Trellis I/O database of the device")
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
        sides = edge_sides(tree, pad_names(args.lpf, args.iodb))
        rows, total, _ = budget(sides, args.clock_pad)
        stops, differences = stop_differences(report, tree, sides)
        marker = marker_path(report, args.marker)
        text, result = render(args.title, sides, args.clock_pad, rows, total, stops, differences, marker)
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
