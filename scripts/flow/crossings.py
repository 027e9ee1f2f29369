#!/usr/bin/env python3
"""Lists, classifies and bounds every clock-domain crossing of a synthesized ECP5 netlist."""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_targets import ConstraintError, read_clocks  # noqa: E402

# sequential cells: clock pin, input pins sampled on it, output pins launched by it
SEQUENTIAL = {
    "TRELLIS_FF": [("CLK", r"DI|M|CE|LSR", r"Q")],
    "DP16KD": [("CLKA", r"(DIA|ADA|CSA)\d+|CEA|OCEA|WEA|RSTA", r"DOA\d+"),
               ("CLKB", r"(DIB|ADB|CSB)\d+|CEB|OCEB|WEB|RSTB", r"DOB\d+")],
    "PDPW16KD": [("CLKW", r"(DI|ADW|BE|CSW)\d+|CEW", r"$^"),
                 ("CLKR", r"(ADR|CSR)\d+|CER|OCER|RST", r"DO\d+")],
    "TRELLIS_DPR16X4": [("WCK", r"DI|WAD|WRE", r"DO")],
    "IDDRX1F": [("SCLK", r"RST", r"Q0|Q1")],
    "ODDRX1F": [("SCLK", r"D0|D1|RST", r"$^")],
    "ODDRX2F": [("SCLK", r"D[0-3]|RST", r"$^")],
}

# combinational cells: every output depends on these inputs
COMBINATIONAL = {
    "LUT4": r"A|B|C|D",
    "CCU2C": r"[ABCD][01]|CIN",
    "DELAYG": r"A",
    "DELAYF": r"A",
    "PFUMX": r"ALUT|BLUT|C0",
    "L6MUX21": r"D0|D1|SD",
    "MULT18X18D": r"[ABC]\d+|SIGNEDA|SIGNEDB|SOURCEA|SOURCEB",
    "TRELLIS_DPR16X4": r"RAD",
}

# clock network cells: their other inputs are listed as clock controls
CLOCK_CELLS = {
    "EHXPLLL": r"CLKI|CLKFB",
    "CLKDIVF": r"CLKI",
    "ECLKSYNCB": r"ECLKI",
    "ECLKBRIDGECS": r"CLK0|CLK1",
    "DCCA": r"CLKI",
    "DCSC": r"CLK0|CLK1",
}

IGNORED = {"$scopeinfo"}
PAD = "TRELLIS_IO"
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")

# Uncertainty between two outputs of one PLL, in ns: the static phase error of
# an output, the jitter of both outputs and the skew of the two primary clock
# trees, which nextpnr does not time. A falling edge adds the duty cycle error,
# as a fraction of the period. All are assumed figures (flow manual).
RELATED_PHASE_ERROR = 0.30
RELATED_JITTER = 0.20
RELATED_TREE_SKEW = 0.30
RELATED_DUTY_ERROR = 0.05


class NetlistError(Exception):
    pass


def source_location(attributes):
    text = attributes.get("src", "")
    first = text.split("|", 1)[0]
    match = re.match(r"(.*?):(\d+)", first)
    if not match:
        return "", 0
    return os.path.basename(match.group(1)), int(match.group(2))


def strip_index(name):
    return re.sub(r"\[\d+\]$", "", name)


def parameter_int(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text)


class Netlist:
    def __init__(self, path, top=None):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        modules = data.get("modules", {})
        if top is None:
            tops = [name for name, module in modules.items()
                    if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
            if len(tops) != 1:
                raise NetlistError(f"netlist {path} has {len(tops)} top modules, name one with --top")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"netlist {path} has no module {top}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module.get("ports", {})

        # names of every bit
        self.bit_names = collections.defaultdict(list)
        for name, info in module["netnames"].items():
            bits = info["bits"]
            offset = info.get("offset", 0)
            upto = info.get("upto", 0)
            file, line = source_location(info.get("attributes", {}))
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                index = offset + (len(bits) - 1 - position if upto else position)
                label = f"{name}[{index}]" if len(bits) > 1 or offset else name
                self.bit_names[bit].append((label, info.get("hide_name", 0), file, line))

        self.port_of_bit = {}
        for name, info in self.ports.items():
            for position, bit in enumerate(info["bits"]):
                if not isinstance(bit, str):
                    self.port_of_bit[bit] = f"{name}[{position}]" if len(info["bits"]) > 1 else name

        # drivers
        self.driver = {}
        for name, cell in self.cells.items():
            if cell["type"] in IGNORED:
                continue
            directions = cell.get("port_directions")
            if directions is None:
                raise NetlistError(f"cell {name} ({cell['type']}) has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for position, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port, position)
            if (cell["type"] not in SEQUENTIAL and cell["type"] not in COMBINATIONAL
                    and cell["type"] not in CLOCK_CELLS and cell["type"] != PAD):
                raise NetlistError(f"cell {name} has type {cell['type']}, which the crossing check does not model")
            if cell["type"] == "MULT18X18D":
                registered = [key for key, value in cell["parameters"].items()
                              if key.startswith("REG_") and value.strip() != "NONE"]
                if registered:
                    raise NetlistError(f"multiplier {name} uses its registers ({', '.join(registered)}), "
                                       "which the crossing check does not model")

        self.domain_of_clock = {}
        self.domain_names = {}
        self.clocked_outputs = {}
        self.endpoints = []
        self.clock_controls = []
        self._find_sequential()

    def clock_domain(self, bit):
        if isinstance(bit, str):
            return None
        if bit in self.domain_of_clock:
            return self.domain_of_clock[bit]
        key = bit
        names = [entry[0] for entry in self.bit_names.get(bit, []) if not entry[1]]
        driver = self.driver.get(bit)
        if driver and self.cells[driver[0]]["type"] == PAD:
            pad_bits = self.cells[driver[0]]["connections"].get("B", [])
            pad = self.port_of_bit.get(pad_bits[0]) if pad_bits else None
            if pad:
                key = ("pad", pad)
                names = [pad] + names
        if key not in self.domain_names:
            top_level = [name for name in names if "." not in name]
            self.domain_names[key] = (top_level or names or [f"net{bit}"])
        self.domain_of_clock[bit] = key
        return key

    def domain_label(self, key):
        return self.domain_names[key][0]

    def pll_output(self, key):
        """(PLL cell, divider, phase in eighths of a VCO cycle) of a clock that a PLL output drives."""
        if isinstance(key, tuple):
            return None
        driver = self.driver.get(key)
        if driver is None or self.cells[driver[0]]["type"] != "EHXPLLL" or driver[1] not in PLL_OUTPUTS:
            return None
        parameters = self.cells[driver[0]]["parameters"]
        try:
            divider = parameter_int(parameters[driver[1] + "_DIV"])
            phase = 8 * parameter_int(parameters[driver[1] + "_CPHASE"]) + parameter_int(parameters[driver[1] + "_FPHASE"])
        except (KeyError, ValueError) as error:
            raise NetlistError(f"PLL {driver[0]} output {driver[1]} has no readable divider or phase: {error}")
        return driver[0], divider, phase

    def inverted_clock(self, cell):
        return str(self.cells[cell]["parameters"].get("CLKMUX", "CLK")).strip() == "INV"

    def _find_sequential(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            for clock_port, inputs, outputs in SEQUENTIAL.get(kind, []):
                clock_bits = connections.get(clock_port, [])
                if not clock_bits or isinstance(clock_bits[0], str):
                    continue
                domain = self.clock_domain(clock_bits[0])
                for port, bits in connections.items():
                    if re.fullmatch(outputs, port):
                        for position, bit in enumerate(bits):
                            if not isinstance(bit, str):
                                self.clocked_outputs[bit] = domain
                    elif re.fullmatch(inputs, port):
                        for position, bit in enumerate(bits):
                            if not isinstance(bit, str):
                                self.endpoints.append((name, port, position, bit, domain))
            if kind in CLOCK_CELLS:
                for port, bits in connections.items():
                    if (cell["port_directions"].get(port) == "input"
                            and not re.fullmatch(CLOCK_CELLS[kind], port)):
                        for position, bit in enumerate(bits):
                            if not isinstance(bit, str):
                                self.clock_controls.append((name, port, bit))

    def fanin(self, bit):
        """Input bits behind a combinational driver, or None at a register or a pad."""
        driver = self.driver.get(bit)
        if driver is None:
            return None, None
        name, port, _ = driver
        cell = self.cells[name]
        kind = cell["type"]
        if bit in self.clocked_outputs:
            return ("clocked", self.clocked_outputs[bit]), self._comb_inputs(cell, kind, port)
        if kind in COMBINATIONAL:
            return None, self._comb_inputs(cell, kind, port)
        return None, None

    def _comb_inputs(self, cell, kind, port):
        if kind not in COMBINATIONAL:
            return []
        if kind == "TRELLIS_DPR16X4" and port != "DO":
            return []
        pattern = COMBINATIONAL[kind]
        bits = []
        for input_port, input_bits in cell["connections"].items():
            if cell["port_directions"].get(input_port) == "input" and re.fullmatch(pattern, input_port):
                bits.extend(bit for bit in input_bits if not isinstance(bit, str))
        return bits


class Cones:
    """Clock domains, and on request the registers, behind every bit."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.interned = {}
        self.loops = 0

    def _intern(self, values):
        key = frozenset(values)
        return self.interned.setdefault(key, key)

    def domains(self, bit):
        if isinstance(bit, str):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            clocked, inputs = self.netlist.fanin(current)
            if not expanded:
                if clocked and not inputs:
                    self.memo[current] = self._intern([clocked[1]])
                    continue
                if not inputs:
                    self.memo[current] = self.interned.setdefault(frozenset(), frozenset())
                    continue
                active.add(current)
                stack.append((current, True))
                for input_bit in inputs:
                    if input_bit in active:
                        self.loops += 1
                    elif input_bit not in self.memo:
                        stack.append((input_bit, False))
                continue
            active.discard(current)
            values = set()
            for input_bit in inputs:
                values |= self.memo.get(input_bit, frozenset())
            if clocked:
                values.add(clocked[1])
            self.memo[current] = self._intern(values)
        return self.memo[bit]

    def registers(self, bit, domain=None):
        """Driver (cell, port, position) of every clocked output behind bit, by domain."""
        found = collections.defaultdict(set)
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in seen:
                continue
            seen.add(current)
            if domain is not None and domain not in self.domains(current):
                continue
            clocked, inputs = self.netlist.fanin(current)
            if clocked:
                found[clocked[1]].add(self.netlist.driver[current])
            stack.extend(inputs or [])
        return found


KEPT = {"first_stage"}

# A reset stage is one flop of the domain clock that takes its domain's
# synchronized reset as data and is cleared by the synchronizer's own request.
TREE_STAGE_FILES = {"fh_reset_stage.sv"}

GENERATED = re.compile(r"\$|_(TRELLIS_FF|LUT4|CCU2C|MULT18X18D|DP16KD|PDPW16KD|TRELLIS_DPR16X4|TRELLIS_IO)")


class Register:
    def __init__(self, netlist, cell_name, port="Q", position=0):
        cell = netlist.cells[cell_name]
        self.cell = cell_name
        self.type = cell["type"]
        self.file, self.line = source_location(cell.get("attributes", {}))
        self.location = f"{self.file}:{self.line}" if self.file else cell_name
        bits = cell["connections"].get(port, [])
        bit = bits[position] if position < len(bits) else None
        self.bit = bit
        names = []
        if self.type == "TRELLIS_FF" and bit is not None and not isinstance(bit, str):
            names = [entry[0] for entry in netlist.bit_names.get(bit, [])
                     if not entry[1] and not GENERATED.search(entry[0])]
        # Synthesis keeps names only on some nets. A register output is also known
        # by the ports it passes, so the shallowest name is taken, unless the
        # register carries a name the RTL keeps.
        kept = [name for name in names if strip_index(name).rsplit(".", 1)[-1] in KEPT]
        self.name = kept[0] if kept else min(names, key=lambda name: (name.count("."), len(name))) if names else None
        self.base = strip_index(self.name) if self.name else None
        self.leaf = self.base.rsplit(".", 1)[-1] if self.base else ""
        self.instance = self.base.rsplit(".", 1)[0] if self.base and "." in self.base else ""

    @property
    def label(self):
        return self.base or self.location

    @property
    def first_stage(self):
        return self.file == "cell_sync.sv" and self.leaf == "first_stage"

    @property
    def reset_stage(self):
        return self.file == "cell_reset_sync.sv"

    @property
    def tree_stage(self):
        return self.file in TREE_STAGE_FILES


def synchronizers(netlist, registers):
    """cell_sync instances: first stages by their kept name, later stages by the register chain behind them."""
    sinks = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        if cell["type"] == "TRELLIS_FF":
            for port in ("DI", "M"):
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, str):
                        sinks[bit].append(name)
    instances = {}
    later = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        register = registers(name)
        if not register.first_stage:
            continue
        entry = instances.setdefault(register.instance, {
            "domain": netlist.clock_domain(cell["connections"]["CLK"][0]),
            "first": [], "stages": None, "sources": set()})
        entry["first"].append(name)
        stages = 1
        current = cell["connections"]["Q"][0]
        while True:
            following = [sink for sink in sinks.get(current, []) if registers(sink).file == "cell_sync.sv"
                         and not registers(sink).first_stage]
            if len(following) != 1:
                break
            later[following[0]] = register.instance
            stages += 1
            current = netlist.cells[following[0]]["connections"]["Q"][0]
        entry["stages"] = stages if entry["stages"] is None else min(entry["stages"], stages)
    return instances, later


def classify(netlist, cones, registers, stop_registers, args):
    """Crossing records, one per register input and source clock."""
    instances, later = synchronizers(netlist, registers)
    crossings = []
    for cell, port, position, bit, domain in netlist.endpoints:
        foreign = cones.domains(bit) - {domain}
        if not foreign:
            continue
        sources = cones.registers(bit)
        for source_domain in sorted(foreign, key=str):
            crossings.append({
                "cell": cell, "port": port, "position": position, "bit": bit,
                "domain": domain, "source_domain": source_domain,
                "sources": sorted(sources[source_domain]),
                "local_sources": len(sources.get(domain, ())),
                "other_sources": sum(len(value) for key, value in sources.items()
                                     if key not in (domain, source_domain)),
            })
    for crossing in crossings:
        destination = registers(crossing["cell"])
        if destination.first_stage:
            instances[destination.instance]["sources"].add(crossing["source_domain"])

    qualifier_cache = {}
    for crossing in crossings:
        destination = registers(crossing["cell"], crossing["port"], crossing["position"]) \
            if netlist.cells[crossing["cell"]]["type"] != "TRELLIS_FF" else registers(crossing["cell"])
        crossing["destination"] = destination
        source_registers = [registers(cell, port, position) for cell, port, position in crossing["sources"]]
        crossing["source_names"] = sorted({register.label for register in source_registers})
        single = len(crossing["sources"]) == 1 and not crossing["local_sources"] and not crossing["other_sources"]
        crossing.update(qualifier="", stages=0, bus=False, group=destination.location, kind="")
        data_pin = crossing["port"] in ("DI", "M")
        if destination.first_stage and data_pin and single:
            files = {register.file for register in source_registers}
            if "fh_reset_bridge_side.sv" in files:
                kind = "fh_reset_bridge"
            elif "fh_gray_sync.sv" in files:
                kind = "fh_gray_sync"
            elif "fh_event_cross.sv" in files:
                kind = "fh_event_cross"
            else:
                kind = "cell_sync"
            entry = instances[destination.instance]
            crossing.update({"class": "synchronizer", "kind": kind, "group": destination.instance,
                             "bus": len(entry["first"]) > 1, "stages": entry["stages"]})
        elif destination.first_stage:
            count = len(crossing["sources"]) + crossing["local_sources"] + crossing["other_sources"]
            crossing.update({"class": "unknown", "group": destination.instance,
                             "kind": f"{count} registers ahead of a synchronizer first stage"
                             if data_pin else f"reaches the synchronizer pin {crossing['port']}"})
        elif destination.reset_stage and crossing["port"] == "LSR":
            group = destination.location + " " + destination.cell.split("_TRELLIS_FF")[0]
            resets = [register.reset_stage or register.tree_stage for register in source_registers]
            if all(resets):
                crossing.update({"class": "synchronizer", "kind": "cell_reset_sync", "group": group})
            elif single:
                crossing.update({"class": "reset request", "kind": "cell_reset_sync", "group": group})
            else:
                crossing.update({"class": "unknown", "group": group,
                                 "kind": "a reset synchronizer clear fed by logic of several registers"})
        elif destination.reset_stage:
            crossing.update({"class": "unknown", "kind": f"reaches the reset synchronizer pin {crossing['port']}"})
        elif destination.tree_stage and crossing["port"] == "LSR":
            group = destination.location + " " + destination.cell.split("_TRELLIS_FF")[0]
            if single and not source_registers[0].reset_stage and not source_registers[0].tree_stage:
                crossing.update({"class": "reset request", "kind": "fh_reset_stage", "group": group})
            else:
                crossing.update({"class": "unknown", "group": group,
                                 "kind": "a reset stage clear fed by another clock's reset or by several registers"})
        elif destination.tree_stage:
            crossing.update({"class": "unknown", "kind": f"reaches the reset stage pin {crossing['port']}"})
        elif destination.leaf in (args.marker, args.marker + "_falling") and data_pin:
            crossing["group"] = destination.base
            if single:
                crossing.update({"class": "marker", "kind": "start-up marker"})
            else:
                crossing.update({"class": "unknown", "kind": "the marker register has another source"})
        elif related(netlist, crossing["source_domain"], crossing["domain"]):
            edges = {netlist.inverted_clock(cell) for cell, _, _ in crossing["sources"]
                     if netlist.cells[cell]["type"] == "TRELLIS_FF"}
            edges = edges or {False}
            capture = netlist.inverted_clock(crossing["cell"]) if netlist.cells[crossing["cell"]]["type"] == "TRELLIS_FF" else False
            crossing.update({"class": "related", "kind": "fixed-phase related clocks", "group": destination.base or destination.location,
                             "edges": [launch_to_capture(netlist, crossing["source_domain"], launch, crossing["domain"], capture)
                                       for launch in sorted(edges)]})
        elif crossing["port"] in ("LSR", "RST") and crossing["domain"] in stop_registers:
            stops = [stop for stop in stop_registers[crossing["domain"]] if stop[1] == crossing["source_domain"]]
            if stops:
                crossing.update({"class": "clock stopped", "kind": "asynchronous clear",
                                 "qualifier": ", ".join(sorted({stop[0] for stop in stops}))})
            else:
                crossing.update({"class": "unknown",
                                 "kind": "asynchronous clear from a clock that does not stop this one"})
        else:
            key = (crossing["cell"], crossing["source_domain"])
            if key not in qualifier_cache:
                qualifier_cache[key] = find_qualifier(netlist, cones, later, instances, crossing["cell"],
                                                      crossing["domain"], crossing["source_domain"], args.depth)
            found = qualifier_cache[key]
            if found:
                crossing.update({"class": "held", "kind": "held bus", "qualifier": found[0],
                                 "stages": instances[found[0]]["stages"]})
            else:
                crossing.update({"class": "unknown",
                                 "kind": "no synchronizer from the source clock in its fan-in" if args.depth == 1
                                 else f"no synchronizer from the source clock within {args.depth} register stages"})
    return crossings, instances


def related(netlist, source_domain, domain):
    """Two outputs of one PLL with the same divider, so their edges keep a fixed offset."""
    source = netlist.pll_output(source_domain)
    destination = netlist.pll_output(domain)
    return source is not None and destination is not None and source[:2] == destination[:2]


def launch_to_capture(netlist, source_domain, launch_inverted, domain, capture_inverted):
    """Fraction of the period from a launch edge to the next capture edge, and the falling edges used."""
    _, divider, source_phase = netlist.pll_output(source_domain)
    _, _, phase = netlist.pll_output(domain)
    period = 8 * divider
    launch = source_phase + (period // 2 if launch_inverted else 0)
    capture = phase + (period // 2 if capture_inverted else 0)
    offset = (capture - launch) % period or period
    return offset / period, int(launch_inverted) + int(capture_inverted)


def find_qualifier(netlist, cones, later, instances, cell, domain, source_domain, depth):
    """Nearest synchronizer from source_domain whose later stage is in the register cone of cell."""
    frontier = [cell]
    seen = {cell}
    for level in range(1, depth + 1):
        next_frontier = []
        for current in frontier:
            cell_info = netlist.cells[current]
            inputs = [bit for port, bits in cell_info["connections"].items()
                      if cell_info["port_directions"].get(port) == "input" and not port.startswith("CLK")
                      for bit in bits]
            for bit in inputs:
                for driver in cones.registers(bit, domain).get(domain, ()):
                    name = driver[0]
                    if name in seen:
                        continue
                    seen.add(name)
                    instance = later.get(name)
                    if instance and source_domain in instances[instance]["sources"]:
                        return instance, level
                    if netlist.cells[name]["type"] == "TRELLIS_FF":
                        next_frontier.append(name)
        frontier = next_frontier
    return None


def leaves(netlist, bit):
    """Registers, pads and other cells whose outputs reach bit through combinational cells."""
    found = set()
    seen = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if isinstance(current, str) or current in seen:
            continue
        seen.add(current)
        clocked, inputs = netlist.fanin(current)
        driver = netlist.driver.get(current)
        if clocked or (driver and inputs is None):
            found.add(driver[:2])
        elif driver is None:
            found.add(("port", netlist.port_of_bit.get(current, f"net{current}")))
        else:
            stack.extend(inputs)
    return found


def check_stages(netlist, cones, registers):
    """Each reset stage with its synchronizer, and what is wrong with it: a stage
    must take the last flop of one reset synchronizer of its clock as data and be
    cleared by exactly what clears that synchronizer."""
    rows = []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "TRELLIS_FF" or not registers(name).tree_stage:
            continue
        connections = cell["connections"]
        domain = netlist.clock_domain(connections["CLK"][0])
        data = [bit for bit in connections.get("DI", []) if not isinstance(bit, str)]
        sources = cones.registers(data[0]) if data else {}
        drivers = sorted(driver for found in sources.values() for driver in found)
        root = drivers[0][0] if len(drivers) == 1 and set(sources) == {domain} else None
        note = ""
        if root is None or not registers(root).reset_stage:
            note = "its data input is not one reset synchronizer of its clock"
            root = None
        else:
            root_data = [bit for bit in netlist.cells[root]["connections"].get("DI", []) if not isinstance(bit, str)]
            ahead = [driver for found in (cones.registers(root_data[0]).values() if root_data else [])
                     for driver in found]
            if len(ahead) != 1 or not registers(ahead[0][0]).reset_stage:
                note = "its data input is the first flop of a reset synchronizer"
            elif leaves(netlist, connections["LSR"][0]) != leaves(netlist, netlist.cells[root]["connections"]["LSR"][0]):
                note = "it is cleared by another request than its synchronizer"
        rows.append({"stage": registers(name).label, "domain": domain, "note": note,
                     "root": f"{registers(root).location} {root.split('_TRELLIS_FF')[0]}" if root else ""})
    return rows


# A stop release retimes its request through registers of another clock, so
# the registers that stop a clock are looked for this many register stages
# back from STOP.
STOP_STAGES = 4


def stopped_clocks(netlist, cones):
    """For every clock domain behind an ECLKSYNCB, the registers driving its STOP: {domain: [(name, domain)]}."""
    stops = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != "ECLKSYNCB":
            continue
        frontier = [bit for bit in cell["connections"].get("STOP", []) if not isinstance(bit, str)]
        sources = []
        seen_registers = set()
        for _ in range(STOP_STAGES):
            next_frontier = []
            for bit in frontier:
                for domain, drivers in cones.registers(bit).items():
                    for driver in drivers:
                        if driver[0] in seen_registers:
                            continue
                        seen_registers.add(driver[0])
                        sources.append((Register(netlist, *driver).label, domain))
                        register = netlist.cells[driver[0]]
                        if register["type"] == "TRELLIS_FF":
                            next_frontier.extend(bit for port in ("DI", "M", "CE")
                                                 for bit in register["connections"].get(port, [])
                                                 if not isinstance(bit, str))
            frontier = next_frontier
        reached = set()
        stack = [bit for bit in cell["connections"].get("ECLKO", []) if not isinstance(bit, str)]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in netlist.domain_of_clock:
                reached.add(netlist.domain_of_clock[bit])
            for other, other_cell in netlist.cells.items():
                if other_cell["type"] in ("CLKDIVF", "DCCA", "ECLKBRIDGECS"):
                    connections = other_cell["connections"]
                    if any(bit in bits for port, bits in connections.items()
                           if other_cell["port_directions"].get(port) == "input"):
                        for port, bits in connections.items():
                            if other_cell["port_directions"].get(port) == "output":
                                stack.extend(b for b in bits if not isinstance(b, str))
        for domain in reached:
            stops.setdefault(domain, []).extend(sources)
    return stops


def read_routed(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read routed report {path}: {error}")
    if "detailed_net_timings" not in report:
        raise NetlistError(f"{path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    arrivals = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            low, high = endpoint["delay"]
            port = "D" if endpoint["port"] in ("DI", "M") and not endpoint["cell"].endswith("$IOL") else endpoint["port"]
            arrivals[(endpoint["cell"], port)].append((float(low), float(high)))
    setups = [segment["delay"] for path in report.get("critical_paths", []) for segment in path["path"]
              if segment["type"] == "setup"]
    if not setups:
        raise NetlistError(f"{path} has no setup segment in its critical paths")
    return arrivals, max(setups)


IOLOGIC_PORTS = {"D0": "TXDATA0", "D1": "TXDATA1", "D2": "TXDATA2", "D3": "TXDATA3", "RST": "LSR"}


def routed_pin(netlist, cell, port):
    """Name of a register input in the routed design. nextpnr packs DDR registers into
    the I/O logic of their pad, named after the pad's buffer, and renames their pins."""
    kind = netlist.cells[cell]["type"]
    if kind == "TRELLIS_FF":
        return cell, "D" if port in ("DI", "M") else port
    if kind not in ("ODDRX1F", "ODDRX2F", "IDDRX1F"):
        return cell, port
    output = kind.startswith("O")
    bits = netlist.cells[cell]["connections"].get("Q" if output else "D", [])
    bit = bits[0] if bits else "x"
    for _ in range(3):
        if isinstance(bit, str):
            break
        if bit in netlist.port_of_bit:
            return netlist.port_of_bit[bit] + "$tr_io$IOL", IOLOGIC_PORTS.get(port, port)
        if output:
            found = [name for name, other in netlist.cells.items()
                     if any(bit in value for key, value in other["connections"].items()
                            if other["port_directions"].get(key) == "input")]
        else:
            found = [netlist.driver[bit][0]] if bit in netlist.driver else []
        if len(found) != 1:
            break
        if netlist.cells[found[0]]["type"] == PAD:
            return found[0] + "$IOL", IOLOGIC_PORTS.get(port, port)
        if netlist.cells[found[0]]["type"] not in ("DELAYG", "DELAYF"):
            break
        following = netlist.cells[found[0]]["connections"].get("Z" if output else "A", [])
        bit = following[0] if following else "x"
    return cell, port


def measure(netlist, crossings, arrivals):
    pins = {}
    for crossing in crossings:
        key = (crossing["cell"], crossing["port"])
        if key not in pins:
            pins[key] = routed_pin(netlist, *key)
        rows = arrivals.get(pins[key])
        crossing["arrival"] = (min(row[0] for row in rows), max(row[1] for row in rows)) if rows else None


def bound_groups(groups, periods, setup):
    """Adds measured figure, bound and result to each group."""
    for group in groups:
        members = group["members"]
        period_source = periods.get(group["source_domain"])
        period_destination = periods.get(group["domain"])
        group["result"] = "pass"
        group["note"] = ""
        if group["class"] == "unknown":
            group["result"] = "FAIL"
            group["note"] = members[0]["kind"]
            group["measured"] = group["bound"] = None
            continue
        missing = [member for member in members if member.get("arrival") is None]
        if "arrival" not in members[0]:
            group["measured"] = group["bound"] = None
            group["result"] = "listed"
            continue
        if missing:
            group["result"] = "FAIL"
            group["note"] = f"{len(missing)} of {len(members)} paths not found in the routed report"
            group["measured"] = group["bound"] = None
            continue
        if period_source is None or period_destination is None:
            group["result"] = "FAIL"
            group["note"] = "no frequency for a clock of this crossing"
            group["measured"] = group["bound"] = None
            continue
        latest = max(member["arrival"][1] for member in members)
        earliest = min(member["arrival"][0] for member in members)
        if group["class"] == "synchronizer" and group["bus"] and len(members) > 1:
            group["measured"] = (latest - earliest, latest)
            group["bound"] = (period_source, period_destination)
            group["figure"] = "skew, delay"
        elif group["class"] == "synchronizer":
            group["measured"] = latest
            group["bound"] = period_destination
            group["figure"] = "delay"
        elif group["class"] == "marker":
            group["measured"] = latest + setup
            group["bound"] = period_destination / 2
            group["figure"] = "delay + setup"
        elif group["class"] == "held":
            group["measured"] = latest
            group["bound"] = (group["stages"] - 1) * period_destination
            group["figure"] = "delay"
        elif group["class"] == "clock stopped":
            group["measured"] = latest
            group["bound"] = period_source
            group["figure"] = "delay"
        elif group["class"] == "reset request":
            group["measured"] = latest
            group["bound"] = period_source
            group["figure"] = "delay"
        elif group["class"] == "related":
            group["measured"] = latest + setup
            group["bound"] = min(fraction * period_destination - related_uncertainty(falling, period_destination)
                                 for member in members for fraction, falling in member["edges"])
            group["figure"] = "delay + setup"
        if any(member["local_sources"] or member["other_sources"] for member in members):
            group["figure"] += " (upper bound)"
        measured = group["measured"] if isinstance(group["measured"], tuple) else (group["measured"],)
        bound = group["bound"] if isinstance(group["bound"], tuple) else (group["bound"],)
        if any(value >= limit for value, limit in zip(measured, bound)):
            group["result"] = "FAIL"


def related_uncertainty(falling_edges, period):
    return RELATED_PHASE_ERROR + RELATED_JITTER + RELATED_TREE_SKEW + falling_edges * RELATED_DUTY_ERROR * period


def group_crossings(netlist, crossings):
    groups = collections.OrderedDict()
    for crossing in crossings:
        key = (crossing["class"], crossing["group"], crossing["domain"], crossing["source_domain"],
               crossing["qualifier"], crossing["bus"])
        if key not in groups:
            groups[key] = {"class": crossing["class"], "kind": crossing["kind"], "name": crossing["group"],
                           "domain": crossing["domain"], "source_domain": crossing["source_domain"],
                           "qualifier": crossing["qualifier"], "stages": crossing["stages"],
                           "bus": crossing["bus"], "members": [], "sources": set()}
        groups[key]["members"].append(crossing)
        groups[key]["sources"].update(crossing["source_names"])
    order = {"unknown": 0, "marker": 1, "synchronizer": 2, "held": 3, "clock stopped": 4, "reset request": 5,
             "related": 6}
    return sorted(groups.values(), key=lambda group: (order[group["class"]], group["name"]))


def fmt(value):
    if isinstance(value, tuple):
        return " / ".join(fmt(part) for part in value)
    return "" if value is None else f"{value:.2f}"


def write_report(path, netlist, groups, stages, memories, controls, setup, routed, periods):
    label = netlist.domain_label
    lines = ["# Clock-domain crossings", ""]
    counts = collections.Counter(group["class"] for group in groups)
    failing = [group for group in groups if group["result"] == "FAIL"]
    stage_failures = [stage for stage in stages if stage["note"]]
    bits = sum(len(group["members"]) for group in groups)
    lines.append(f"Netlist: {len(groups)} crossings ({bits} register inputs) between "
                 f"{len({group['domain'] for group in groups} | {group['source_domain'] for group in groups})} clocks.")
    if routed and routed.endswith(".json"):
        lines.append(f"Routed report: {routed}, register setup {setup:.2f} ns as nextpnr models it.")
    elif routed:
        lines.append(f"Routed report: {routed}.")
    else:
        lines.append("No routed report was given, so no delay is bounded.")
    if failing or stage_failures:
        lines.append(f"Result: FAIL, {len(failing) + len(stage_failures)} failing.")
    elif routed:
        lines.append("Result: pass.")
    else:
        lines.append("Result: every crossing classified, no delay bounded.")
    lines += ["", "| Class | Crossings |", "|---|---|"]
    for name in ("synchronizer", "held", "marker", "clock stopped", "reset request", "related", "unknown"):
        lines.append(f"| {name} | {counts.get(name, 0)} |")
    lines += ["", "## Crossings", "",
              "| From | To | Destination | Bits | Sources | Class | Qualifier | Figure | Measured ns | Bound ns | Result |",
              "|---|---|---|---|---|---|---|---|---|---|---|"]
    for group in groups:
        sources = sorted(group["sources"])
        source_text = ", ".join(sources[:3]) + (f" and {len(sources) - 3} more" if len(sources) > 3 else "")
        bus = group["bus"] and len(group["members"]) > 1
        kind = group["kind"] + (f", {len(group['members'])}-bit bus" if bus else "")
        qualifier = group["qualifier"]
        if group["class"] == "held":
            qualifier = f"{qualifier} ({group['stages']} stages)"
        result = group["result"] + (f" ({group['note']})" if group["note"] else "")
        lines.append(f"| {label(group['source_domain'])} | {label(group['domain'])} | {group['name']} | "
                     f"{len(group['members'])} | {source_text} | {group['class']}: {kind} | {qualifier} | "
                     f"{group.get('figure', '')} | {fmt(group.get('measured'))} | {fmt(group.get('bound'))} | {result} |")
    lines += ["", "## Reset stages", "",
              "A reset stage must take the last flop of one reset synchronizer of its clock as data and be "
              "cleared by exactly what clears that synchronizer.", "",
              "| Stage | Clock | Synchronizer | Result |", "|---|---|---|---|"]
    for stage in stages:
        result = f"FAIL ({stage['note']})" if stage["note"] else "pass"
        lines.append(f"| {stage['stage']} | {label(stage['domain'])} | {stage['root']} | {result} |")
    lines += ["", "## Two-clock memories", "",
              "These are no register crossings. Their pointers cross through the synchronizers above.", "",
              "| Memory | Write clock | Read clock |", "|---|---|---|"]
    for name, write, read in memories:
        lines.append(f"| {name} | {label(write)} | {label(read)} |")
    lines += ["", "## Clock controls", "", "| Cell | Pin | Driven from |", "|---|---|---|"]
    for name, port, domains in controls:
        lines.append(f"| {name} | {port} | {', '.join(sorted(label(domain) for domain in domains)) or 'constant or pad'} |")
    lines += ["", "## Clocks", "", "| Clock | Period ns |", "|---|---|"]
    for domain in sorted({group["domain"] for group in groups} | {group["source_domain"] for group in groups}, key=label):
        lines.append(f"| {label(domain)} | {fmt(periods.get(domain))} |")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return failing, stage_failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized JSON from Yosys")
    parser.add_argument("--top", help="top module, if the netlist marks none")
    parser.add_argument("--clocks", required=True, help="LPF or ctx.addClock script with every clock frequency")
    parser.add_argument("--report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--out", required=True, help="markdown report to write")
    parser.add_argument("--marker", default="marker_sample", help="register name of the start-up marker capture")
    parser.add_argument("--depth", type=int, default=1, help="register stages searched for a qualifier")
    args = parser.parse_args()

    KEPT.update((args.marker, args.marker + "_falling"))
    try:
        targets = read_clocks(args.clocks)
        netlist = Netlist(args.netlist, args.top)
    except (ConstraintError, NetlistError) as error:
        print(f"crossings: {error}")
        return 2

    # a clock is named as in the clock file where it is constrained
    periods = {}
    for key, names in netlist.domain_names.items():
        for name in names:
            if name in targets:
                periods[key] = 1000.0 / targets[name]
                names.remove(name)
                names.insert(0, name)
                break

    cones = Cones(netlist)
    register_cache = {}

    def registers(cell, port="Q", position=0):
        key = (cell, port, position)
        if key not in register_cache:
            register_cache[key] = Register(netlist, cell, port, position)
        return register_cache[key]

    stops = stopped_clocks(netlist, cones)
    try:
        crossings, _ = classify(netlist, cones, registers, stops, args)
    except NetlistError as error:
        print(f"crossings: {error}")
        return 2

    memories = []
    for name, cell in netlist.cells.items():
        clocks = [netlist.clock_domain(cell["connections"][port][0]) for port, _, _ in SEQUENTIAL.get(cell["type"], [])
                  if port in cell["connections"] and not isinstance(cell["connections"][port][0], str)]
        if cell["type"] in ("DP16KD", "PDPW16KD") and len(set(clocks)) > 1:
            memories.append((name, clocks[0], clocks[1]))
    controls = []
    for name, port, bit in netlist.clock_controls:
        domains = cones.domains(bit)
        controls.append((name, port, domains))

    # An unreadable routed report still leaves the list written, with every
    # crossing unmeasured.
    setup = 0.0
    routed = None
    unreadable = None
    if args.report:
        try:
            arrivals, setup = read_routed(args.report)
            routed = args.report
        except NetlistError as error:
            unreadable = str(error)
            arrivals = {}
        measure(netlist, crossings, arrivals)
    groups = group_crossings(netlist, crossings)
    bound_groups(groups, periods, setup)
    stages = check_stages(netlist, cones, registers)
    failing, stage_failures = write_report(args.out, netlist, groups, stages, memories, controls, setup,
                                           routed or unreadable, periods)

    label = netlist.domain_label
    counts = collections.Counter(group["class"] for group in groups)
    print(f"crossings: {len(groups)} crossings, " + ", ".join(f"{counts[name]} {name}" for name in sorted(counts))
          + f", {len(stages)} reset stages, report in {args.out}")
    for stage in stage_failures:
        print(f"crossings: FAIL reset stage {stage['stage']} on {label(stage['domain'])}: {stage['note']}")
    for group in failing[:20]:
        print(f"crossings: FAIL {label(group['source_domain'])} -> {label(group['domain'])} {group['name']}: "
              f"{group['class']}, {group['note'] or 'measured ' + fmt(group.get('measured')) + ' ns against ' + fmt(group.get('bound')) + ' ns'}")
    if len(failing) > 20:
        print(f"crossings: {len(failing) - 20} more failing crossings in {args.out}")
    if cones.loops:
        print(f"crossings: {cones.loops} combinational loop arcs were cut")
    if unreadable:
        print(f"crossings: {unreadable}")
        return 2
    if not args.report:
        print("crossings: no routed report, delays not bounded")
        return 1 if failing or stage_failures else 3
    return 1 if failing or stage_failures else 0


if __name__ == "__main__":
    sys.exit(main())
