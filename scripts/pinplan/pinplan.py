#!/usr/bin/env python3
"""Check the pin plan against the Trellis I/O database and write the LPF."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

EXPECTED_PINS = 176
GROUP_SIZES = {"clock": 3, "reset": 2, "mgmt": 2, "hram": 13, "usb": 24,
               "lvds_left": 9, "lvds_right": 9}
GROUP_SIZES.update({f"rgmii{link}": 12 for link in range(8)})

# banks each interface may use
GROUP_BANKS = {
    "hram": {0},
    "lvds_left": {6, 7},
    "lvds_right": {2},
    "reset": {6, 7},
    "usb": {2, 3},
    "mgmt": {1, 2, 3, 6, 7},
    "clock": {1, 2, 3, 6, 7},
}
GROUP_BANKS.update({f"rgmii{link}": {1, 2, 3, 6, 7} for link in range(8)})
EXCLUSIVE_BANKS = {0: "hram"}

IO_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVDS": 2.5}
DIFFERENTIAL = {"LVDS"}
DIRECTIONS = {"in", "out", "inout"}


class PlanError(Exception):
    pass


def load_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def load_iodb(path):
    if not path.is_file():
        raise PlanError(f"I/O database not found: {path}")
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database["packages"]:
        raise PlanError(f"package {PACKAGE} missing from {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        meta = metadata.get(key)
        if meta is None:
            raise PlanError(f"pin {name} has no PIO metadata")
        pins[name] = {"row": site["row"], "col": site["col"], "pio": site["pio"],
                      "bank": meta["bank"], "function": meta.get("function", "")}
    return pins


def site_name(pin, max_col, max_row):
    if pin["col"] == 0:
        return f"PL{pin['row']}{pin['pio']}"
    if pin["col"] == max_col:
        return f"PR{pin['row']}{pin['pio']}"
    if pin["row"] == 0:
        return f"PT{pin['col']}{pin['pio']}"
    if pin["row"] == max_row:
        return f"PB{pin['col']}{pin['pio']}"
    raise PlanError(f"pin at row {pin['row']} col {pin['col']} is on no edge")


def complement_of(pins, pin_name):
    pin = pins[pin_name]
    for name, other in pins.items():
        if (other["row"], other["col"]) == (pin["row"], pin["col"]) and other["pio"] == "B":
            return name
    return None


def check(plan, banks, clocks, pins):
    errors = []
    bank_info = {}
    for row in banks:
        bank = int(row["bank"])
        bank_info[bank] = {"side": row["side"],
                           "vccio": float(row["vccio"]) if row["vccio"] else None}

    used = {}
    group_count = {}
    bank_groups = {}
    rxc_side = {}
    lvds_sides = {}

    for row in plan:
        port, pin_name, io_type = row["port"], row["pin"], row["io_type"]
        group, requires = row["group"], row["requires"]
        where = f"{port} on {pin_name}"

        if row["dir"] not in DIRECTIONS:
            errors.append(f"{where}: direction '{row['dir']}' is not in, out or inout")
        if io_type not in IO_VCCIO:
            errors.append(f"{where}: unknown I/O type {io_type}")
            continue
        if pin_name not in pins:
            errors.append(f"{where}: pin not in package {PACKAGE}")
            continue
        pin = pins[pin_name]
        bank = pin["bank"]
        info = bank_info.get(bank)
        if info is None or info["vccio"] is None:
            errors.append(f"{where}: bank {bank} is not available to the design")
            continue
        if abs(info["vccio"] - IO_VCCIO[io_type]) > 1e-6:
            errors.append(f"{where}: {io_type} needs VCCIO {IO_VCCIO[io_type]} V, "
                          f"bank {bank} is at {info['vccio']} V")

        group_count[group] = group_count.get(group, 0) + 1
        bank_groups.setdefault(bank, set()).add(group)
        allowed = GROUP_BANKS.get(group)
        if allowed is None:
            errors.append(f"{where}: unknown group {group}")
        elif bank not in allowed:
            errors.append(f"{where}: group {group} may not use bank {bank}")

        taken = [pin_name]
        if requires == "lvds" or io_type in DIFFERENTIAL:
            if requires != "lvds" or io_type not in DIFFERENTIAL:
                errors.append(f"{where}: LVDS I/O type and the lvds requirement must go together")
            if info["side"] not in ("left", "right"):
                errors.append(f"{where}: true LVDS outputs exist only on the left and right sides")
            if pin["pio"] != "A":
                errors.append(f"{where}: the true pin of an LVDS pair must be PIO A, "
                              f"{pin_name} is PIO {pin['pio']}")
            else:
                partner = complement_of(pins, pin_name)
                if partner is None:
                    errors.append(f"{where}: PIO B of the pair is not bonded in {PACKAGE}")
                else:
                    taken.append(partner)
            lvds_sides.setdefault(group, set()).add(info["side"])
        elif requires == "pclk":
            if not pin["function"].startswith("PCLKT"):
                errors.append(f"{where}: clock input needs a PCLKT pin, "
                              f"function is '{pin['function'] or 'none'}'")
        elif requires.startswith("pll:"):
            corner = requires[4:]
            if not re.fullmatch(rf"{corner}C_GPLL[01]T_IN", pin["function"]):
                errors.append(f"{where}: reference for PLL {corner} needs its dedicated input, "
                              f"function is '{pin['function'] or 'none'}'")
        elif requires:
            errors.append(f"{where}: unknown requirement '{requires}'")

        if requires in ("pclk",) or requires.startswith("pll:"):
            if not row["freq_mhz"]:
                errors.append(f"{where}: clock input without a frequency")
        elif row["freq_mhz"]:
            errors.append(f"{where}: frequency given for a pin that is not a clock input")

        for name in taken:
            if name in used:
                errors.append(f"{where}: pin {name} already used by {used[name]}")
            else:
                used[name] = port if name == pin_name else f"{port} (complement)"

        match = re.fullmatch(r"rgmii_rxc\[(\d)\]", port)
        if match:
            rxc_side[int(match.group(1))] = info["side"]

    ports = [row["port"] for row in plan]
    for port in {p for p in ports if ports.count(p) > 1}:
        errors.append(f"{port}: listed more than once")

    # receive groups stay on the side of their clock pin
    for row in plan:
        match = re.fullmatch(r"rgmii_(rx_ctl|rxd)\[(\d+)\]", row["port"])
        if match and row["pin"] in pins:
            link = int(match.group(2)) if match.group(1) == "rx_ctl" else int(match.group(2)) // 4
            side = bank_info[pins[row["pin"]]["bank"]]["side"]
            if link in rxc_side and side != rxc_side[link]:
                errors.append(f"{row['port']} on {row['pin']}: receive pin on the {side} side, "
                              f"its clock on the {rxc_side[link]} side")

    for bank, group in EXCLUSIVE_BANKS.items():
        others = bank_groups.get(bank, set()) - {group}
        if others:
            errors.append(f"bank {bank} is reserved for {group}, also holds {sorted(others)}")

    for group, size in GROUP_SIZES.items():
        if group_count.get(group, 0) != size:
            errors.append(f"group {group} has {group_count.get(group, 0)} ports, expected {size}")
    for group in group_count:
        if group not in GROUP_SIZES:
            errors.append(f"group {group} is not part of the plan")

    for group, sides in lvds_sides.items():
        if len(sides) != 1:
            errors.append(f"{group} spans sides {sorted(sides)}")

    if len(used) != EXPECTED_PINS:
        errors.append(f"{len(used)} pins used, the plan states {EXPECTED_PINS}")

    if not clocks:
        errors.append("no internal clock nets listed")
    for row in clocks:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", row["net"]) or not row["freq_mhz"]:
            errors.append(f"clock net entry {row} is malformed")

    return errors, used


def pclk_summary(plan, pins, banks):
    usable = {int(b["bank"]) for b in banks if b["vccio"] == "2.5"}
    side_of = {int(b["bank"]): b["side"] for b in banks}
    by_pin = {}
    for row in plan:
        by_pin[row["pin"]] = row["port"]
        if row["requires"] == "lvds":
            partner = complement_of(pins, row["pin"])
            by_pin[partner] = row["port"] + " (complement)"
    lines = []
    for side in ("left", "top", "right"):
        candidates = sorted(name for name, pin in pins.items()
                            if pin["function"].startswith("PCLKT") and pin["bank"] in usable
                            and side_of[pin["bank"]] == side)
        lvds = [n for n in candidates if by_pin.get(n, "").startswith("lvds")]
        clocks = [n for n in candidates if not by_pin.get(n, "").startswith("lvds") and n in by_pin]
        lines.append(f"{side}: {len(candidates)} PCLKT pins at 2.5 V, {len(lvds)} taken by LVDS, "
                     f"{len(clocks)} carry clocks ({', '.join(by_pin[n] for n in clocks)})")
    return lines


def lpf_text(plan, clocks):
    out = []
    out.append("# input clocks")
    for row in plan:
        if row["freq_mhz"]:
            out.append(f'FREQUENCY PORT "{row["port"]}" {row["freq_mhz"]} MHZ;')
    out.append("")
    out.append("# generated clocks")
    for row in clocks:
        out.append(f'FREQUENCY NET "{row["net"]}" {row["freq_mhz"]} MHZ;')

    titles = {"clock": "reference clocks", "reset": "resets", "mgmt": "phy management",
              "lvds_left": "lvds left side", "lvds_right": "lvds right side",
              "hram": "hyperram", "usb": "usb fifo"}
    order = ["clock", "reset"] + [f"rgmii{link}" for link in range(8)] + \
            ["mgmt", "lvds_left", "lvds_right", "hram", "usb"]
    for group in order:
        out.append("")
        out.append(f"# {titles.get(group, group.replace('rgmii', 'rgmii link '))}")
        for row in plan:
            if row["group"] != group:
                continue
            settings = f"IO_TYPE={row['io_type']}"
            if row["options"]:
                settings += " " + row["options"]
            out.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]}";')
            out.append(f'IOBUF PORT "{row["port"]}" {settings};')
    return "\n".join(out) + "\n"


def bank_table(plan, pins, banks):
    used = {}
    for row in plan:
        taken = [row["pin"]]
        if row["requires"] == "lvds":
            taken.append(complement_of(pins, row["pin"]))
        for name in taken:
            used[pins[name]["bank"]] = used.get(pins[name]["bank"], 0) + 1
    bonded = {}
    for pin in pins.values():
        bonded[pin["bank"]] = bonded.get(pin["bank"], 0) + 1
    lines = [".. csv-table:: Banks",
             "   :header: Bank, Side, VCCIO, Bonded, Used, Contents",
             ""]
    for row in banks:
        bank = int(row["bank"])
        vccio = f'{row["vccio"]} V' if row["vccio"] else "not used"
        lines.append(f'   {bank}, {row["side"]}, {vccio}, {bonded.get(bank, 0)}, '
                     f'{used.get(bank, 0)}, "{row["contents"]}"')
    lines.append(f'   all, , , {sum(bonded.values())}, {sum(used.values())}, ""')
    return "\n".join(lines) + "\n"


def rst_table(plan, pins, banks):
    max_col = max(p["col"] for p in pins.values())
    max_row = max(p["row"] for p in pins.values())
    vccio = {int(row["bank"]): row["vccio"] for row in banks}
    lines = [".. csv-table:: Pins",
             "   :header: Port, Pin, Bank, VCCIO, PIO, I/O type, Dir, Role, Clock-capable",
             ""]

    def add(port, pin_name, io_type, direction, role):
        pin = pins[pin_name]
        function = pin["function"]
        capable = function if (function.startswith("PCLKT") or "GPLL" in function) else "no"
        lines.append(f'   ``{port}``, {pin_name}, {pin["bank"]}, {vccio[pin["bank"]]} V, '
                     f'{site_name(pin, max_col, max_row)}, {io_type}, {direction}, '
                     f'"{role}", {capable}')

    for row in plan:
        add(row["port"], row["pin"], row["io_type"], row["dir"], row["role"])
        if row["requires"] == "lvds":
            add(row["port"] + " (B)", complement_of(pins, row["pin"]), "LVDS",
                row["dir"], "complement of the pair")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", type=Path, default=ROOT / "constraints/pinplan.csv")
    parser.add_argument("--banks", type=Path, default=ROOT / "constraints/banks.csv")
    parser.add_argument("--clocks", type=Path, default=ROOT / "constraints/clocks.csv")
    parser.add_argument("--iodb", type=Path, default=IODB)
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints/fh_top.lpf")
    parser.add_argument("--doc", type=Path, default=ROOT / "doc/pins.rst")
    parser.add_argument("--mode", choices=["write", "check", "table"], default="check",
                        help="write the LPF, check that the committed LPF and the bank "
                             "and pin tables in the document are current, or print both tables")
    args = parser.parse_args()

    try:
        pins = load_iodb(args.iodb)
        plan = load_csv(args.plan)
        banks = load_csv(args.banks)
        clocks = load_csv(args.clocks)
        errors, used = check(plan, banks, clocks, pins)
    except (OSError, KeyError, ValueError, PlanError) as error:
        print(f"pinplan: FAIL: {error}", file=sys.stderr)
        return 1

    if errors:
        for error in errors:
            print(f"pinplan: ERROR: {error}", file=sys.stderr)
        print(f"pinplan: FAIL: {len(errors)} violations", file=sys.stderr)
        return 1

    report = sys.stderr if args.mode == "table" else sys.stdout
    for line in pclk_summary(plan, pins, banks):
        print(f"pinplan: {line}", file=report)
    print(f"pinplan: {len(plan)} ports on {len(used)} pins of {len(pins)} bonded I/O",
          file=report)

    text = lpf_text(plan, clocks)
    if args.mode == "write":
        args.lpf.write_text(text)
        print(f"pinplan: wrote {args.lpf}")
    elif args.mode == "check":
        if not args.lpf.is_file() or args.lpf.read_text() != text:
            print(f"pinplan: FAIL: {args.lpf} is missing or not generated from the plan",
                  file=sys.stderr)
            return 1
        print(f"pinplan: {args.lpf} matches the plan")
        document = args.doc.read_text() if args.doc.is_file() else ""
        for title, table in (("bank", bank_table(plan, pins, banks)),
                             ("pin", rst_table(plan, pins, banks))):
            if table not in document:
                print(f"pinplan: FAIL: the {title} table in {args.doc} is missing or out of date",
                      file=sys.stderr)
                return 1
            print(f"pinplan: the {title} table in {args.doc} matches the plan")
    else:
        sys.stdout.write(bank_table(plan, pins, banks) + "\n" + rst_table(plan, pins, banks))
    print("pinplan: PASS", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
