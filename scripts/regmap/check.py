#!/usr/bin/env python3
"""Check the generated files, the interface manual's register tables and the register
block against the register map."""

import argparse
import re
import runpy
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import generate  # noqa: E402

MANUAL = "doc/interface.rst"
REGISTER_BLOCK = "rtl/core/fh_regs.sv"
TB_PACKAGE = "tb/top/fh_tb_pkg.sv"
# testbench files that must take every register address from the map
TB_SOURCES = ["tb/top/*.sv", "tb/top/*.svh", "tests/cases/*.svh", "tb/unit/regs/tb_regs.sv"]
TB_REQUIRED = ["tb/top/fh_tb_flow.svh", "tb/top/fh_tb_inject.svh", "tb/top/fh_tb_xcheck.sv", "tb/top/fh_tb_cosim.svh",
               "tb/unit/regs/tb_regs.sv"]
SECTION = "Registers"
REGISTER_HEADER = ["Address", "Name", "Access", "Reset", "Fields"]
COUNTER_HEADER = ["k", "Counts"]

# a based or sized literal, or a bare decimal that is neither a size nor part of a name
LITERAL = r"(?:\b\d+\s*)?'[sS]?[hHdDbBoO]\s*[0-9a-fA-F_xXzZ?]+|(?<![\w'$.])\d[\d_]*(?![\w'.])"
PADDR = r"\bpaddr\b(?:\s*\[[^\]]*\])?"
CONSTANT = r"\b[A-Z][A-Z0-9_]*_(?:ADDRESS|RESET|BASE|LSB|WIDTH|SIZE|STRIDE)\b"


class Problems:
    def __init__(self):
        self.lines = []
        self.cannot_run = False

    def add(self, text):
        self.lines.append(text)

    def fatal(self, text):
        self.lines.append(text)
        self.cannot_run = True


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def first_difference(committed, generated):
    old, new = committed.splitlines(), generated.splitlines()
    for number, (a, b) in enumerate(zip(old, new), 1):
        if a != b:
            return number, a, b
    number = min(len(old), len(new)) + 1
    return number, old[number - 1] if number <= len(old) else "(end of file)", \
        new[number - 1] if number <= len(new) else "(end of file)"


# generated files

def check_generated(root, problems):
    with tempfile.TemporaryDirectory(prefix="regmap_") as out:
        result = subprocess.run([sys.executable, str(HERE / "generate.py"), "--map",
                                 str(root / generate.MAP), "--out", out], capture_output=True, text=True)
        if result.returncode != 0:
            problems.fatal(f"the generator failed on {generate.MAP}:")
            for line in (result.stdout + result.stderr).splitlines():
                problems.add(f"  {line}")
            return
        for path in generate.OUTPUTS:
            committed = root / path
            if not committed.is_file():
                problems.fatal(f"{path}: missing")
                continue
            generated = (Path(out) / path).read_bytes()
            if committed.read_bytes() != generated:
                number, old, new = first_difference(committed.read_text(errors="replace"), generated.decode())
                problems.add(f"{path}:{number}: differs from the generator's output: '{old.strip()}', "
                             f"generated '{new.strip()}'")


def sv_number(text):
    text = text.replace("_", "").strip()
    match = re.fullmatch(r"(\d+)?'([hdbo])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    return None


def expected_constants(regmap):
    constants = {}

    def fields(prefix, reset, items):
        constants[f"{prefix}_RESET"] = reset
        for field in items:
            name = f"{prefix}_{field.name.upper()}"
            constants[f"{name}_LSB"] = field.lsb
            constants[f"{name}_WIDTH"] = field.width
            constants[f"{name}_RESET"] = (reset >> field.lsb) & ((1 << field.width) - 1)

    for register in regmap.registers:
        constants[f"{register.name}_ADDRESS"] = register.address
        fields(register.name, register.reset, register.fields)
    for array in regmap.arrays:
        constants[f"{array.name}_BASE"] = array.base
        for index in array.indices:
            constants[f"{array.name}_{index.name.upper()}_SIZE"] = index.size
            constants[f"{array.name}_{index.name.upper()}_STRIDE"] = index.stride
        fields(array.name, array.reset, array.fields)
    return constants


def check_package(root, regmap, problems):
    path = root / generate.PACKAGE
    if not path.is_file():
        return
    text = path.read_text()
    found = {}
    for match in re.finditer(r"localparam\s+(?:int|logic(?:\s*\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);", text):
        value = sv_number(match.group(2))
        if value is None:
            problems.add(f"{generate.PACKAGE}:{line_of(text, match.start())}: cannot read the value of "
                         f"{match.group(1)}")
            continue
        found[match.group(1)] = (value, line_of(text, match.start()))
    expected = expected_constants(regmap)
    for name, value in expected.items():
        if name not in found:
            problems.add(f"{generate.PACKAGE}: {name} is missing")
        elif found[name][0] != value:
            problems.add(f"{generate.PACKAGE}:{found[name][1]}: {name} is 0x{found[name][0]:08X}, map 0x{value:08X}")
    for name in sorted(set(found) - set(expected)):
        problems.add(f"{generate.PACKAGE}:{found[name][1]}: {name} is not in the map")


def check_host(root, regmap, problems):
    path = root / generate.HOST_TABLE
    if not path.is_file():
        return
    try:
        table = runpy.run_path(str(path))
    except Exception as error:  # the file is data; any failure to load it is reported
        problems.add(f"{generate.HOST_TABLE}: cannot be loaded: {error}")
        return
    expected = generate.host_data(regmap)
    where = generate.HOST_TABLE

    def show(key, value):
        if key in ("address", "base"):
            return f"0x{value:03X}" if isinstance(value, int) else repr(value)
        if key == "reset":
            return f"0x{value:08X}" if isinstance(value, int) else repr(value)
        return str(value)

    def compare_entries(kind, have, want, keys):
        if not isinstance(have, list):
            problems.add(f"{where}: {kind} is not a list")
            return
        have_by_name = {e.get("name"): e for e in have if isinstance(e, dict)}
        for entry in want:
            name = entry["name"]
            other = have_by_name.get(name)
            if other is None:
                problems.add(f"{where}: {name} is missing")
                continue
            for key in keys:
                if other.get(key) != entry[key]:
                    problems.add(f"{where}: {name} {key} {show(key, other.get(key))}, map {show(key, entry[key])}")
            compare_fields(name, other.get("fields"), entry["fields"])
        for name in sorted(set(have_by_name) - {e["name"] for e in want}, key=str):
            problems.add(f"{where}: {name} is not in the map")

    def compare_fields(owner, have, want):
        if not isinstance(have, list):
            problems.add(f"{where}: {owner} fields is not a list")
            return
        have_by_name = {f.get("name"): f for f in have if isinstance(f, dict)}
        for field in want:
            other = have_by_name.get(field["name"])
            if other is None:
                problems.add(f"{where}: {owner}.{field['name']} is missing")
                continue
            for key in ("msb", "lsb", "access", "meaning"):
                if other.get(key) != field[key]:
                    problems.add(f"{where}: {owner}.{field['name']} {key} {other.get(key)}, map {field[key]}")
        for name in sorted(set(have_by_name) - {f["name"] for f in want}, key=str):
            problems.add(f"{where}: {owner}.{name} is not in the map")

    for key in ("ADDRESS_BITS", "DATA_BITS"):
        if table.get(key) != expected[key]:
            problems.add(f"{where}: {key} {table.get(key)}, map {expected[key]}")
    compare_entries("REGISTERS", table.get("REGISTERS"), expected["REGISTERS"],
                    ("address", "access", "reset", "meaning"))
    compare_entries("ARRAYS", table.get("ARRAYS"), expected["ARRAYS"],
                    ("base", "indices", "access", "reset", "meaning", "counters"))
    counters = table.get("COUNTERS")
    if not isinstance(counters, dict):
        problems.add(f"{where}: COUNTERS is not a dictionary")
        return
    for name, want in expected["COUNTERS"].items():
        if counters.get(name) != want:
            problems.add(f"{where}: counter table {name} differs from the map")
    for name in sorted(set(counters) - set(expected["COUNTERS"]), key=str):
        problems.add(f"{where}: counter table {name} is not in the map")


# interface manual

def section_lines(lines, title):
    """Line indices from the title of a section with a '-' underline to the next such title."""
    start = None
    for number in range(len(lines) - 1):
        underline = lines[number + 1]
        heading = lines[number].strip() and re.fullmatch(r"-{3,}", underline) and len(underline) >= len(lines[number])
        if not heading:
            continue
        if start is not None:
            return start, number
        if lines[number] == title:
            start = number + 2
    return (start, len(lines)) if start is not None else None


def list_tables(lines, start, end, problems):
    tables = []
    number = start
    while number < end:
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[number])
        if not match:
            number += 1
            continue
        indent = len(match.group(1))
        table = {"title": match.group(2).strip(), "line": number + 1, "rows": []}
        number += 1
        dash = None
        while number < end and (not lines[number].strip()
                                or len(lines[number]) - len(lines[number].lstrip()) > indent):
            line = lines[number]
            number += 1
            if not line.strip():
                continue
            row = re.match(r"^(\s*)\* -(?:\s+(.*))?$", line)
            cell = re.match(r"^(\s*)-(?:\s+(.*))?$", line)
            if row:
                dash = len(row.group(1)) + 2
                table["rows"].append({"line": number, "cells": [(row.group(2) or "").strip()]})
            elif cell and dash is not None and len(cell.group(1)) == dash:
                table["rows"][-1]["cells"].append((cell.group(2) or "").strip())
            elif not table["rows"] and re.match(r"^\s*:[\w-]+:", line):
                continue
            elif table["rows"] and len(line) - len(line.lstrip()) > dash:
                cells = table["rows"][-1]["cells"]
                cells[-1] = (cells[-1] + " " + line.strip()).strip()
            else:
                problems.add(f"{MANUAL}:{number}: cannot parse this line of a list-table: '{line.strip()}'")
        tables.append(table)
    return tables


def split_items(text):
    """Comma-separated items outside parentheses and inline literals."""
    items, depth, literal, current = [], 0, False, ""
    index = 0
    while index < len(text):
        if text.startswith("``", index):
            literal = not literal
            current += "``"
            index += 2
            continue
        char = text[index]
        if not literal:
            depth += char == "("
            depth -= char == ")"
            if char == "," and depth == 0:
                items.append(current.strip())
                current = ""
                index += 1
                continue
        current += char
        index += 1
    items.append(current.strip())
    return [item for item in items if item]


def parse_bits(text, data_bits):
    """Bit ranges named at the start of the fields text's items; None when one is unusable."""
    ranges = []
    for item in split_items(text):
        match = re.match(r"^(\d+)(?::(\d+))?(?=\s|;|$)", item)
        if match:
            msb = int(match.group(1))
            lsb = int(match.group(2)) if match.group(2) is not None else msb
            if not 0 <= lsb <= msb < data_bits:
                return None, item
            ranges.append((msb, lsb))
        elif re.match(r"^\d", item):
            return None, item
    return sorted(ranges, reverse=True), None


def parse_reset(text):
    if re.fullmatch(r"0x[0-9A-Fa-f_]+", text):
        return int(text[2:].replace("_", ""), 16)
    if re.fullmatch(r"\d{1,3}(?:,\d{3})*", text):
        return int(text.replace(",", ""))
    return None


def show_terms(terms):
    return " + ".join(f"{stride}{name}" for stride, name in terms)


def show_bits(ranges):
    return ", ".join(f"{m}" if m == l else f"{m}:{l}" for m, l in ranges) or "none"


def check_register_row(row, regmap, seen, problems):
    where = f"{MANUAL}:{row['line']}"
    cells = row["cells"]
    if len(cells) != len(REGISTER_HEADER):
        problems.add(f"{where}: cannot parse a register row of {len(cells)} cells: {cells}")
        return
    address_text, name_text, access, reset_text, fields_text = cells
    name_match = re.fullmatch(r"``([A-Z][A-Z0-9_]*)((?:\[[A-Za-z]\])*)``", name_text)
    address_match = re.fullmatch(r"0x([0-9A-Fa-f]+)((?:\s*\+\s*\d*[A-Za-z])*)", address_text)
    reset = parse_reset(reset_text)
    bits, bad_item = parse_bits(fields_text, regmap.data_bits)
    unparsed = []
    if not name_match:
        unparsed.append(f"name '{name_text}'")
    if not address_match:
        unparsed.append(f"address '{address_text}'")
    if access not in generate.ACCESSES:
        unparsed.append(f"access '{access}'")
    if reset is None:
        unparsed.append(f"reset '{reset_text}'")
    if bits is None:
        unparsed.append(f"field bits '{bad_item}'")
    if unparsed:
        problems.add(f"{where}: cannot parse the {' and '.join(unparsed)}")
        return
    name = name_match.group(1)
    index_names = re.findall(r"\[([A-Za-z])\]", name_match.group(2))
    base = int(address_match.group(1), 16)
    terms = [(int(c) if c else 1, letter) for c, letter in
             re.findall(r"\+\s*(\d*)([A-Za-z])", address_match.group(2))]
    if [letter for _, letter in terms] != index_names:
        problems.add(f"{where}: {name} has indices {index_names} but its address names {[l for _, l in terms]}")
        return
    if name in seen:
        problems.add(f"{where}: {name} has a second row")
        return
    seen.add(name)

    register = next((r for r in regmap.registers if r.name == name), None)
    array = next((a for a in regmap.arrays if a.name == name), None)
    if register is None and array is None:
        problems.add(f"{where}: {name} is not in the map")
        return
    if register is not None and index_names:
        problems.add(f"{where}: {name} is an array in the manual and a register in the map")
        return
    if array is not None and not index_names:
        problems.add(f"{where}: {name} is a register in the manual and an array in the map")
        return
    entry = register or array
    digits = (regmap.address_bits + 3) // 4
    if register is not None and base != register.address:
        problems.add(f"{where}: {name} address 0x{base:0{digits}X}, map 0x{register.address:0{digits}X}")
    if array is not None:
        if base != array.base:
            problems.add(f"{where}: {name} base 0x{base:0{digits}X}, map 0x{array.base:0{digits}X}")
        mapped = [(i.stride, i.name) for i in array.indices]
        if terms != mapped:
            problems.add(f"{where}: {name} address terms {show_terms(terms)}, map {show_terms(mapped)}")
    if access != entry.access:
        problems.add(f"{where}: {name} access {access}, map {entry.access}")
    if reset != entry.reset:
        problems.add(f"{where}: {name} reset 0x{reset:08X}, map 0x{entry.reset:08X}")
    mapped_bits = sorted(((f.msb, f.lsb) for f in entry.fields), reverse=True)
    if bits != mapped_bits:
        problems.add(f"{where}: {name} field bits {show_bits(bits)}, map {show_bits(mapped_bits)}")


def check_counter_table(table, regmap, problems):
    where = f"{MANUAL}:{table['line']}"
    mapped = next((t for t in regmap.counter_tables if t.title == table["title"]), None)
    if mapped is None:
        problems.add(f"{where}: counter table '{table['title']}' is not in the map")
        return None
    rows = []
    for row in table["rows"][1:]:
        cells = row["cells"]
        if len(cells) != 2 or not re.fullmatch(r"\d+(?:\s*,\s*\d+)*", cells[0]) or not cells[1]:
            problems.add(f"{MANUAL}:{row['line']}: cannot parse a counter row: {cells}")
            return mapped
        rows.append((row["line"], [int(k) for k in re.findall(r"\d+", cells[0])], " ".join(cells[1].split())))
    for number in range(max(len(rows), len(mapped.rows))):
        if number >= len(rows):
            problems.add(f"{where}: '{table['title']}' has no row for k {mapped.rows[number].k}")
            continue
        line, ks, counts = rows[number]
        if number >= len(mapped.rows):
            problems.add(f"{MANUAL}:{line}: '{table['title']}' k {ks} is not in the map")
            continue
        want = mapped.rows[number]
        if ks != want.k:
            problems.add(f"{MANUAL}:{line}: '{table['title']}' k {ks}, map {want.k}")
        elif counts != " ".join(want.counts.split()):
            problems.add(f"{MANUAL}:{line}: '{table['title']}' k {ks} counts '{counts}', map '{want.counts}'")
    return mapped


def check_manual(root, regmap, problems):
    path = root / MANUAL
    if not path.is_file():
        problems.fatal(f"{MANUAL}: missing")
        return
    lines = path.read_text().splitlines()
    bounds = section_lines(lines, SECTION)
    if bounds is None:
        problems.fatal(f"{MANUAL}: no section '{SECTION}'")
        return
    tables = list_tables(lines, bounds[0], bounds[1], problems)
    register_tables = [t for t in tables if t["rows"] and t["rows"][0]["cells"] == REGISTER_HEADER]
    counter_tables = [t for t in tables if t["rows"] and t["rows"][0]["cells"] == COUNTER_HEADER]
    for table in tables:
        if table not in register_tables and table not in counter_tables:
            header = table["rows"][0]["cells"] if table["rows"] else []
            problems.add(f"{MANUAL}:{table['line']}: cannot parse a list-table with the header {header}")
    if len(register_tables) != 1:
        problems.add(f"{MANUAL}: {len(register_tables)} register tables in section '{SECTION}', one was expected")
        return
    seen = set()
    for row in register_tables[0]["rows"][1:]:
        check_register_row(row, regmap, seen, problems)
    for name in [r.name for r in regmap.registers] + [a.name for a in regmap.arrays]:
        if name not in seen:
            problems.add(f"{MANUAL}:{register_tables[0]['line']}: no row for {name}")
    found = [check_counter_table(t, regmap, problems) for t in counter_tables]
    for table in regmap.counter_tables:
        if not any(table is other for other in found):
            problems.add(f"{MANUAL}: no counter table '{table.title}' in section '{SECTION}'")


# register block

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)


def block_end(text, start, opening, closing):
    """Offset just after the keyword that closes the block opened at start."""
    depth = 0
    for match in re.compile(rf"\b(?:{opening}|{closing})\b").finditer(text, start):
        depth += 1 if re.fullmatch(opening, match.group(0)) else -1
        if depth == 0:
            return match.end()
    return len(text)


def write_cases(text):
    """(start, end) of every case statement on paddr."""
    spans = []
    for match in re.finditer(r"\bcase\s*\(\s*paddr\b[^)]*\)", text):
        spans.append((match.start(), block_end(text, match.start(), "case", "endcase")))
    return spans


def case_items(text, start, end):
    """(label, offset, body) of each item of a case statement."""
    body_start = text.index(")", start) + 1
    items = []
    label = re.compile(r"^[ \t]*([^:;?=<>\n]+?)\s*:(?!:)", re.M)
    matches = [m for m in label.finditer(text, body_start, end)
               if m.group(1).strip() not in ("default", "begin", "end")
               and not re.match(r"(begin|end)\b", m.group(1).strip())]
    for number, match in enumerate(matches):
        stop = matches[number + 1].start() if number + 1 < len(matches) else end
        items.append((match.group(1).strip(), match.start(1), text[match.end():stop]))
    return items


def reset_assignments(text):
    """signal: (right-hand side, offset) for every assignment under 'if (!rst_n)'."""
    result = {}
    for match in re.finditer(r"\bif\s*\(\s*!\s*rst_n\s*\)\s*", text):
        start = match.end()
        if text.startswith("begin", start):
            end = block_end(text, start, "begin", "end")
        else:
            end = text.index(";", start) + 1
        for assignment in re.finditer(r"\b(\w+)\s*<=\s*([^;]+);", text[start:end]):
            result.setdefault(assignment.group(1), (assignment.group(2).strip(), start + assignment.start()))
    return result


def check_register_block(root, regmap, problems):
    path = root / REGISTER_BLOCK
    if not path.is_file():
        problems.fatal(f"{REGISTER_BLOCK}: missing")
        return
    text = strip_comments(path.read_text())
    where = REGISTER_BLOCK
    constants = expected_constants(regmap)

    if not re.search(r"\bimport\s+fh_regmap_pkg::\*\s*;", text):
        problems.add(f"{where}: does not import fh_regmap_pkg")

    for match in re.finditer(CONSTANT, text):
        name = match.group(0)
        if name not in constants and not re.search(rf"localparam\b[^;]*\b{name}\s*=", text):
            problems.add(f"{where}:{line_of(text, match.start())}: {name} is not a constant of fh_regmap_pkg")

    # literal addresses
    comparisons = [rf"{PADDR}\s*(?:===|!==|==|!=|<=|>=|<|>|\+|-)\s*\(?\s*({LITERAL})",
                   rf"({LITERAL})\s*(?:===|!==|==|!=|<=|>=|<|>)\s*{PADDR}",
                   rf"\(\s*{PADDR}\s*,\s*({LITERAL})"]
    for pattern in comparisons:
        for match in re.finditer(pattern, text):
            problems.add(f"{where}:{line_of(text, match.start())}: literal register address "
                         f"{match.group(1).strip()} in the address decode")
    for match in re.finditer(rf"{PADDR}\s+inside\s*\{{([^}}]*)\}}", text):
        for literal in re.findall(LITERAL, match.group(1)):
            problems.add(f"{where}:{line_of(text, match.start())}: literal register address {literal} "
                         f"in the address decode")

    # write decode
    written = {}
    write_signals = {}
    spans = write_cases(text)
    if not spans:
        problems.add(f"{where}: no case statement on paddr, so no register is written through its constant")
    for start, end in spans:
        for label, offset, body in case_items(text, start, end):
            for item in (part.strip() for part in label.split(",")):
                if re.fullmatch(LITERAL, item):
                    problems.add(f"{where}:{line_of(text, offset)}: literal register address {item} "
                                 f"in the address decode")
                    continue
                match = re.fullmatch(r"([A-Z][A-Z0-9_]*)_ADDRESS", item)
                register = next((r for r in regmap.registers if match and r.name == match.group(1)), None)
                if register is None:
                    problems.add(f"{where}:{line_of(text, offset)}: the write decode label {item} "
                                 f"is not the address constant of a register of the map")
                    continue
                if register.access == "RO":
                    problems.add(f"{where}:{line_of(text, offset)}: {register.name} is written, "
                                 f"but it is RO in the map")
                written[register.name] = line_of(text, offset)
                for assignment in re.finditer(r"\b(\w+)\s*<=\s*([^;]+);", body):
                    if re.search(r"\bpwdata\b", assignment.group(2)):
                        write_signals[assignment.group(1)] = (register, line_of(text, offset))
    for register in regmap.registers:
        if register.access in ("RW", "WO") and register.name not in written:
            problems.add(f"{where}: {register.name} ({register.access}) is not written through "
                         f"{register.name}_ADDRESS")

    # read decode, outside the write decode
    outside = text
    for start, end in reversed(spans):
        outside = outside[:start] + re.sub(r"[^\n]", " ", outside[start:end]) + outside[end:]
    decoded = set()
    for statement in outside.split(";"):
        if re.search(r"\bpaddr\b", statement):
            decoded.update(re.findall(r"\b([A-Z][A-Z0-9_]*)_(?:ADDRESS|BASE)\b", statement))
    for register in regmap.registers:
        if register.access in ("RO", "RW") and register.name not in decoded:
            problems.add(f"{where}: {register.name} ({register.access}) is not read through "
                         f"{register.name}_ADDRESS")
        if register.access == "WO" and register.name in decoded:
            problems.add(f"{where}: {register.name} is WO in the map, but its address is decoded outside "
                         f"the write decode")
    for array in regmap.arrays:
        if array.name not in decoded:
            problems.add(f"{where}: {array.name} is not decoded through {array.name}_BASE")

    # field positions
    for match in re.finditer(r"\bpwdata\s*\[([^\]]*)\]", text):
        if re.search(LITERAL, match.group(1)):
            problems.add(f"{where}:{line_of(text, match.start())}: literal field position "
                         f"pwdata[{match.group(1).strip()}]")

    # reset values
    resets = reset_assignments(text)
    for signal, (register, line) in sorted(write_signals.items()):
        if signal not in resets:
            problems.add(f"{where}:{line}: {signal} ({register.name}) has no reset value")
            continue
        value, offset = resets[signal]
        names = [register.name] + [f"{register.name}_{f.name.upper()}" for f in register.fields]
        allowed = "|".join(re.escape(n) for n in names)
        if not re.fullmatch(rf"(?:{allowed})_RESET(?:\s*\[[^\]]*\])?", value):
            problems.add(f"{where}:{line_of(text, offset)}: {signal} ({register.name}) resets to {value}, "
                         f"not to a {register.name} reset constant of fh_regmap_pkg")


def check_testbench(root, problems):
    path = root / TB_PACKAGE
    if not path.is_file():
        problems.fatal(f"{TB_PACKAGE}: missing")
        return
    text = strip_comments(path.read_text())
    if f'`include "{generate.TB_FUNCTION}"' not in text:
        problems.add(f"{TB_PACKAGE}: does not include {generate.TB_FUNCTION}")
    function = re.search(r"function\s+automatic\s+int\s+reg_address\b.*?endfunction", text, re.S)
    if not function or "regmap_address(" not in function.group(0):
        problems.add(f"{TB_PACKAGE}: reg_address does not take its addresses from regmap_address")


# testbench files

def blank_strings_and_comments(text):
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/', blank, text, flags=re.S)


# The testbench writes a register address in hex, 12 bits wide or unsized
# with at most three digits, and other data in other forms. The address word
# of a host register command is found by its place after the command word.
ADDRESS_LITERAL = r"(?<![\w'$.])12\s*'[sS]?[hH]\s*[0-9a-fA-F_]+|(?<![\w'$.])'[hH]\s*[0-9a-fA-F_]{1,3}(?![0-9a-fA-F_])"
COMMAND_WORD = r"16\s*'[hH]\s*A50[12]"
COMMAND_ADDRESS = [
    rf"{COMMAND_WORD}\s*,\s*({LITERAL})",
    rf"(?:push_back|send_word)\s*\(\s*{COMMAND_WORD}\s*\)\s*;\s*[\w.]*?(?:push_back|send_word)\s*\(\s*({LITERAL})\s*\)",
    rf"aimed_prepare\s*\(\s*'\{{[^}}]*{COMMAND_WORD}\s*\}}\s*\)\s*;(?:(?!aimed_prepare).){{0,400}}?"
    rf"aimed_last\s*\(\s*({LITERAL})\s*\)",
]


def testbench_files(root, problems):
    paths = set()
    for pattern in TB_SOURCES:
        paths.update(path.relative_to(root).as_posix() for path in root.glob(pattern))
    paths.discard(generate.TB_FUNCTION)
    for path in TB_REQUIRED:
        if path not in paths:
            problems.fatal(f"{path}: missing")
    return sorted(paths)


def check_testbench_literals(root, problems):
    files = testbench_files(root, problems)
    for path in files:
        text = blank_strings_and_comments((root / path).read_text())
        found = [(match.start(), match.group(0).strip()) for match in re.finditer(ADDRESS_LITERAL, text)]
        for pattern in COMMAND_ADDRESS:
            found += [(match.start(1), match.group(1).strip()) for match in re.finditer(pattern, text, re.S)]
        for offset, literal in sorted(set(found)):
            problems.add(f"{path}:{line_of(text, offset)}: literal register address {literal}, not taken from "
                         f"the map")
    return len(files)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=generate.ROOT, help="the repository to check")
    args = parser.parse_args()
    root = args.root.resolve()
    problems = Problems()
    try:
        regmap = generate.load_map(root / generate.MAP)
    except generate.MapError as error:
        for problem in error.problems:
            print(f"FAIL {problem}")
        print("check-regmap: FAIL, the map is unusable")
        return 2
    check_generated(root, problems)
    check_package(root, regmap, problems)
    check_host(root, regmap, problems)
    check_manual(root, regmap, problems)
    check_register_block(root, regmap, problems)
    check_testbench(root, problems)
    testbench_count = check_testbench_literals(root, problems)
    for line in problems.lines:
        print(line if line.startswith("  ") else f"FAIL {line}")
    if problems.lines:
        print(f"check-regmap: FAIL, {sum(not l.startswith('  ') for l in problems.lines)} disagreements")
        return 2 if problems.cannot_run else 1
    print(f"check-regmap: PASS, {len(regmap.registers)} registers, {len(regmap.arrays)} arrays and "
          f"{len(regmap.counter_tables)} counter tables agree with {MANUAL}, {REGISTER_BLOCK} and "
          f"{len(generate.OUTPUTS)} generated files, and {testbench_count} testbench files use no literal "
          f"register address")
    return 0


if __name__ == "__main__":
    sys.exit(main())
