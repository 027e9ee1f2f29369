#!/usr/bin/env python3
"""Write the register block's package, the host's register table and the testbench's
address function from the register map."""

import argparse
import json
import re
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MAP = "regmap/registers.json"
SCRIPT = "scripts/regmap/generate.py"
PACKAGE = "rtl/common/fh_regmap_pkg.sv"
HOST_TABLE = "host/fhhost/registers.py"
TB_FUNCTION = "tb/top/fh_tb_regmap.svh"

FORMAT = "fh-regmap 1"
ACCESSES = ("RO", "RW", "WO")
WORD = 4


class MapError(Exception):
    def __init__(self, problems):
        super().__init__("\n".join(problems))
        self.problems = problems


@dataclass
class Field:
    name: str
    msb: int
    lsb: int
    access: str
    meaning: str

    @property
    def width(self):
        return self.msb - self.lsb + 1


@dataclass
class Index:
    name: str
    size: int
    stride: int


@dataclass
class Register:
    name: str
    address: int
    access: str
    reset: int
    meaning: str
    fields: list


@dataclass
class Array:
    name: str
    base: int
    indices: list
    access: str
    reset: int
    meaning: str
    fields: list
    counters: str

    def addresses(self):
        result = [self.base]
        for index in self.indices:
            result = [a + i * index.stride for a in result for i in range(index.size)]
        return result


@dataclass
class CounterRow:
    k: list
    names: list
    counts: str


@dataclass
class CounterTable:
    name: str
    title: str
    rows: list

    def counters(self):
        return [(k, name, row.counts) for row in self.rows for k, name in zip(row.k, row.names)]


@dataclass
class RegisterMap:
    address_bits: int
    data_bits: int
    registers: list
    arrays: list
    counter_tables: list

    def table(self, name):
        return next(t for t in self.counter_tables if t.name == name)


# reading and validation

class Reader:
    """Collects every problem of the map instead of stopping at the first."""

    def __init__(self, source):
        self.source = source
        self.problems = []

    def problem(self, where, text):
        self.problems.append(f"{self.source}: {where}: {text}")

    def keys(self, where, item, required, optional=()):
        if not isinstance(item, dict):
            self.problem(where, "is not an object")
            return False
        missing = [k for k in required if k not in item]
        unknown = [k for k in item if k not in required and k not in optional]
        if missing:
            self.problem(where, f"lacks {', '.join(missing)}")
        if unknown:
            self.problem(where, f"has unknown keys {', '.join(unknown)}")
        return not missing

    def integer(self, where, value, low, high):
        if not isinstance(value, int) or isinstance(value, bool) or not low <= value <= high:
            self.problem(where, f"{value!r} is not an integer from {low} to {high}")
            return None
        return value

    def hex_value(self, where, value, digits):
        if not isinstance(value, str) or not re.fullmatch(rf"0x[0-9A-F]{{{digits}}}", value):
            self.problem(where, f"{value!r} is not 0x and {digits} upper-case hex digits")
            return None
        return int(value, 16)

    def text(self, where, value, pattern=None):
        if not isinstance(value, str) or not value.strip() or (pattern and not re.fullmatch(pattern, value)):
            self.problem(where, f"{value!r} is not a valid " + ("name" if pattern else "text"))
            return None
        return value


def read_fields(reader, where, items, access, reset, data_bits):
    fields = []
    if not isinstance(items, list):
        reader.problem(where, "fields is not a list")
        return fields
    used = 0
    for number, item in enumerate(items):
        place = f"{where} field {number}"
        if not reader.keys(place, item, ("name", "msb", "lsb", "meaning"), ("access",)):
            continue
        name = reader.text(place, item["name"], r"[a-z][a-z0-9_]*")
        place = f"{where} field {item['name']}"
        msb = reader.integer(place + " msb", item["msb"], 0, data_bits - 1)
        lsb = reader.integer(place + " lsb", item["lsb"], 0, data_bits - 1)
        meaning = reader.text(place + " meaning", item["meaning"])
        own = "access" in item
        field_access = item.get("access", access)
        if field_access not in ACCESSES:
            reader.problem(place, f"access {field_access!r} is not one of {', '.join(ACCESSES)}")
        elif own and field_access == access:
            reader.problem(place, f"gives access {field_access}, which is the register's own")
        if None in (name, msb, lsb, meaning):
            continue
        if lsb > msb:
            reader.problem(place, f"lsb {lsb} is above msb {msb}")
            continue
        mask = ((1 << (msb - lsb + 1)) - 1) << lsb
        if used & mask:
            reader.problem(place, f"bits {msb}:{lsb} overlap another field")
        used |= mask
        if any(f.name == name for f in fields):
            reader.problem(place, "is named twice")
        fields.append(Field(name, msb, lsb, field_access, meaning))
    if fields and reset is not None and reset & ~used:
        reader.problem(where, f"reset 0x{reset:08X} sets bits outside its fields")
    return fields


def read_common(reader, where, item, data_bits):
    access = item["access"]
    if access not in ACCESSES:
        reader.problem(where, f"access {access!r} is not one of {', '.join(ACCESSES)}")
    reset = reader.hex_value(where + " reset", item["reset"], data_bits // 4)
    meaning = reader.text(where + " meaning", item["meaning"])
    fields = read_fields(reader, where, item["fields"], access, reset, data_bits)
    return access, reset, meaning, fields


def load_map(path, source=MAP):
    path = Path(path)
    reader = Reader(source)
    try:
        document = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise MapError([f"{source}: cannot read: {error}"])

    if not reader.keys("map", document, ("format", "address_bits", "data_bits", "registers", "arrays",
                                         "counter_tables")):
        raise MapError(reader.problems)
    if document["format"] != FORMAT:
        reader.problem("map", f"format {document['format']!r} is not {FORMAT!r}")
    address_bits = reader.integer("address_bits", document["address_bits"], 4, 32)
    data_bits = reader.integer("data_bits", document["data_bits"], 8, 64)
    if address_bits is None or data_bits is None or data_bits % 4:
        raise MapError(reader.problems + [f"{source}: the bus widths are unusable"])
    digits = (address_bits + 3) // 4
    name_pattern = r"[A-Z][A-Z0-9_]*"

    tables = []
    for number, item in enumerate(document["counter_tables"]):
        where = f"counter table {number}"
        if not reader.keys(where, item, ("name", "title", "rows")):
            continue
        name = reader.text(where, item["name"], r"[a-z]+")
        where = f"counter table {item['name']}"
        title = reader.text(where + " title", item["title"])
        rows = []
        expected = 0
        for row_number, row in enumerate(item["rows"]):
            place = f"{where} row {row_number}"
            if not reader.keys(place, row, ("k", "names", "counts")):
                continue
            k, names = row["k"], row["names"]
            if not isinstance(k, list) or not isinstance(names, list) or not k or len(k) != len(names):
                reader.problem(place, "k and names are not lists of the same nonzero length")
                continue
            for value in k:
                if value != expected:
                    reader.problem(place, f"k {value!r} where {expected} comes next")
                expected += 1
            for counter in names:
                reader.text(place + " name", counter, r"[a-z][a-z0-9_]*")
            counts = reader.text(place + " counts", row["counts"])
            rows.append(CounterRow(list(k), list(names), counts))
        every = [n for row in rows for n in row.names]
        if len(set(every)) != len(every):
            reader.problem(where, "names a counter twice")
        if name is not None:
            if any(t.name == name for t in tables):
                reader.problem(where, "is named twice")
            tables.append(CounterTable(name, title, rows))

    registers = []
    for number, item in enumerate(document["registers"]):
        where = f"register {number}"
        if not reader.keys(where, item, ("name", "address", "access", "reset", "meaning", "fields")):
            continue
        name = reader.text(where, item["name"], name_pattern)
        where = f"register {item['name']}"
        address = reader.hex_value(where + " address", item["address"], digits)
        if address is not None and (address % WORD or address >= 1 << address_bits):
            reader.problem(where, f"address 0x{address:0{digits}X} is not a word address of the bus")
        access, reset, meaning, fields = read_common(reader, where, item, data_bits)
        if address is not None and registers and registers[-1].address is not None \
                and address <= registers[-1].address:
            reader.problem(where, "is not in address order")
        registers.append(Register(name, address, access, reset, meaning, fields))

    arrays = []
    for number, item in enumerate(document["arrays"]):
        where = f"array {number}"
        if not reader.keys(where, item, ("name", "base", "indices", "access", "reset", "meaning", "fields"),
                           ("counters",)):
            continue
        name = reader.text(where, item["name"], name_pattern)
        where = f"array {item['name']}"
        base = reader.hex_value(where + " base", item["base"], digits)
        indices = []
        for index in item["indices"] if isinstance(item["indices"], list) else []:
            if not reader.keys(where + " index", index, ("name", "size", "stride")):
                continue
            index_name = reader.text(where + " index", index["name"], r"[A-Za-z]")
            size = reader.integer(where + " index size", index["size"], 1, 1 << address_bits)
            stride = reader.integer(where + " index stride", index["stride"], WORD, 1 << address_bits)
            if stride is not None and stride % WORD:
                reader.problem(where, f"stride {stride} is not a multiple of {WORD}")
            if None not in (index_name, size, stride):
                indices.append(Index(index_name, size, stride))
        if not indices:
            reader.problem(where, "has no index")
        if len({i.name for i in indices}) != len(indices):
            reader.problem(where, "names an index twice")
        access, reset, meaning, fields = read_common(reader, where, item, data_bits)
        counters = item.get("counters")
        if counters is not None:
            table = next((t for t in tables if t.name == counters), None)
            if table is None:
                reader.problem(where, f"counters {counters!r} is not a counter table")
            elif not indices or indices[-1].name != "k" or indices[-1].size != len(table.counters()):
                reader.problem(where, f"its last index is not k of size {len(table.counters())}, "
                                      f"the counters of table {counters}")
        arrays.append(Array(name, base, indices, access, reset, meaning, fields, counters))

    for table in tables:
        if not any(a.counters == table.name for a in arrays):
            reader.problem(f"counter table {table.name}", "is used by no array")

    # every name once, every word at most once
    names = [r.name for r in registers] + [a.name for a in arrays]
    for name in sorted({n for n in names if names.count(n) > 1}):
        reader.problem(f"register {name}", "is named twice")
    owner = {}
    for register in registers:
        if register.address is not None:
            owner.setdefault(register.address, []).append(register.name)
    for array in arrays:
        if array.base is None:
            continue
        for address in array.addresses():
            if address >= 1 << address_bits:
                reader.problem(f"array {array.name}", f"reaches 0x{address:X}, beyond the address space")
                break
            owner.setdefault(address, []).append(array.name)
    for address, owners in sorted(owner.items()):
        if len(owners) > 1:
            reader.problem(f"address 0x{address:0{digits}X}", f"belongs to {' and '.join(sorted(set(owners)))}")

    if reader.problems:
        raise MapError(reader.problems)
    return RegisterMap(address_bits, data_bits, registers, arrays, tables)


# generated files

def header(comment):
    return f"{comment} generated by {SCRIPT} from {MAP}, do not edit\n"


def sv_hex(value, bits):
    if bits == 1:
        return f"1'b{value}"
    digits = f"{value:0{(bits + 3) // 4}X}"
    if len(digits) > 4:
        groups = []
        while digits:
            groups.insert(0, digits[-4:])
            digits = digits[:-4]
        digits = "_".join(groups)
    return f"{bits}'h{digits}"


def sv_type(bits):
    return "logic" if bits == 1 else f"logic [{bits - 1}:0]"


def array_title(array):
    return array.name + "".join(f"[{i.name}]" for i in array.indices)


def render_package(regmap):
    address = regmap.address_bits
    data = regmap.data_bits
    lines = [header("//").rstrip("\n"), "package fh_regmap_pkg;", "",
             "  /* verilator lint_off UNUSEDPARAM */"]

    def reset_lines(prefix, reset, fields):
        lines.append(f"  localparam {sv_type(data)} {prefix}_RESET = {sv_hex(reset, data)};")
        for field in fields:
            name = f"{prefix}_{field.name.upper()}"
            value = (reset >> field.lsb) & ((1 << field.width) - 1)
            lines.append(f"  localparam int {name}_LSB = {field.lsb};")
            lines.append(f"  localparam int {name}_WIDTH = {field.width};")
            lines.append(f"  localparam {sv_type(field.width)} {name}_RESET = {sv_hex(value, field.width)};")

    for register in regmap.registers:
        lines += ["", f"  // {register.name}, {register.access}",
                  f"  localparam {sv_type(address)} {register.name}_ADDRESS = {sv_hex(register.address, address)};"]
        reset_lines(register.name, register.reset, register.fields)

    for array in regmap.arrays:
        lines += ["", f"  // {array_title(array)}, {array.access}",
                  f"  localparam {sv_type(address)} {array.name}_BASE = {sv_hex(array.base, address)};"]
        for index in array.indices:
            lines.append(f"  localparam int {array.name}_{index.name.upper()}_SIZE = {index.size};")
            lines.append(f"  localparam int {array.name}_{index.name.upper()}_STRIDE = {index.stride};")
        reset_lines(array.name, array.reset, array.fields)

    lines += ["", "  /* verilator lint_on UNUSEDPARAM */", "", "endpackage"]
    return "\n".join(lines) + "\n"


def host_data(regmap):
    """The host table as plain Python values, which the check compares with the committed one."""

    def fields(items):
        return [{"name": f.name, "msb": f.msb, "lsb": f.lsb, "access": f.access, "meaning": f.meaning}
                for f in items]

    registers = [{"name": r.name, "address": r.address, "access": r.access, "reset": r.reset,
                  "meaning": r.meaning, "fields": fields(r.fields)} for r in regmap.registers]
    arrays = [{"name": a.name, "base": a.base,
               "indices": [{"name": i.name, "size": i.size, "stride": i.stride} for i in a.indices],
               "access": a.access, "reset": a.reset, "meaning": a.meaning, "fields": fields(a.fields),
               "counters": a.counters} for a in regmap.arrays]
    counters = {t.name: [{"k": k, "name": name, "counts": counts} for k, name, counts in t.counters()]
                for t in regmap.counter_tables}
    return {"ADDRESS_BITS": regmap.address_bits, "DATA_BITS": regmap.data_bits,
            "REGISTERS": registers, "ARRAYS": arrays, "COUNTERS": counters}


def python_value(key, value, bits):
    if key in ("address", "base"):
        return f"0x{value:0{(bits['address'] + 3) // 4}X}"
    if key == "reset":
        return f"0x{value:0{bits['data'] // 4}X}"
    if value is None:
        return "None"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{json.dumps(k)}: {python_value(k, v, bits)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "[" + ", ".join(python_value(key, v, bits) for v in value) + "]"
    return json.dumps(value)


def python_entry(entry, bits, indent):
    pad = " " * indent
    lines = [pad + "{"]
    for key, value in entry.items():
        if key == "fields" and value:
            lines.append(f'{pad}    "fields": [')
            for field in value:
                lines.append(f"{pad}        {python_value(key, field, bits)},")
            lines.append(f"{pad}    ],")
        else:
            lines.append(f'{pad}    "{key}": {python_value(key, value, bits)},')
    lines.append(pad + "},")
    return lines


def render_host(regmap):
    data = host_data(regmap)
    bits = {"address": regmap.address_bits, "data": regmap.data_bits}
    lines = [header("#").rstrip("\n"), "", f"ADDRESS_BITS = {data['ADDRESS_BITS']}",
             f"DATA_BITS = {data['DATA_BITS']}", "", "REGISTERS = ["]
    for register in data["REGISTERS"]:
        lines += python_entry(register, bits, 4)
    lines += ["]", "", "# an address is base plus the sum of index times stride", "ARRAYS = ["]
    for array in data["ARRAYS"]:
        lines += python_entry(array, bits, 4)
    lines += ["]", "", "# the counters of each counter array, by k", "COUNTERS = {"]
    for name, counters in data["COUNTERS"].items():
        lines.append(f'    "{name}": [')
        for counter in counters:
            lines.append(f"        {python_value(name, counter, bits)},")
        lines.append("    ],")
    lines.append("}")
    return "\n".join(lines) + "\n"


def dense(array):
    """True when the elements fill base to base + span word by word, the last index fastest."""
    stride = WORD
    for index in reversed(array.indices):
        if index.stride != stride:
            return False
        stride *= index.size
    return True


def render_testbench(regmap):
    width = max(len(r.name) for r in regmap.registers) + 3
    digits = (regmap.address_bits + 3) // 4
    lines = [header("//").rstrip("\n"), "function automatic int regmap_address(input string name);",
             "  case (name)"]
    for register in regmap.registers:
        label = f'"{register.name}":'
        lines.append(f"    {label:<{width}} return 'h{register.address:0{digits}X};")
    lines += [f"    {'default:':<{width}} return -1;", "  endcase", "endfunction"]

    # array elements by name and indices, -1 for an index out of range
    width = max(len(a.name) for a in regmap.arrays) + 3
    lines += ["", "function automatic int regmap_element(input string name, input int first, input int second = 0);",
              "  case (name)"]
    for array in regmap.arrays:
        label = f'"{array.name}":'
        variables = ["first", "second"][:len(array.indices)]
        ranges = [f"{v} >= 0 && {v} < {i.size}" for v, i in zip(variables, array.indices)]
        if len(array.indices) == 1:
            ranges.append("second == 0")
        offset = " + ".join(f"{i.stride} * {v}" for v, i in zip(variables, array.indices))
        lines.append(f"    {label:<{width}} return {' && '.join(ranges)} ? 'h{array.base:0{digits}X} + {offset} : -1;")
    lines += [f"    {'default:':<{width}} return -1;", "  endcase", "endfunction"]

    # the name of the register or array element at an address, empty where nothing is mapped
    lines += ["", "function automatic string regmap_name(input int address);", "  case (address)"]
    for register in regmap.registers:
        lines.append(f"    'h{register.address:0{digits}X}: return \"{register.name}\";")
    lines += ["    default: ;", "  endcase"]
    for array in regmap.arrays:
        if not dense(array) or len(array.indices) > 2:
            raise MapError([f"array {array.name}: the testbench functions take one or two indices whose "
                            f"elements follow each other word by word"])
        span = WORD
        for index in array.indices:
            span *= index.size
        words = "(address - 'h{:0{}X}) / {}".format(array.base, digits, WORD)
        lines.append(f"  if (address >= 'h{array.base:0{digits}X} && address < 'h{array.base + span:0{digits}X}"
                     f" && address % {WORD} == 0)")
        if len(array.indices) == 1:
            lines.append(f'    return $sformatf("{array.name}[%0d]", {words});')
        else:
            inner = array.indices[1].size
            lines.append(f'    return $sformatf("{array.name}[%0d][%0d]", {words} / {inner}, {words} % {inner});')
    lines += ['  return "";', "endfunction"]
    return "\n".join(lines) + "\n"


OUTPUTS = {PACKAGE: render_package, HOST_TABLE: render_host, TB_FUNCTION: render_testbench}


def generate(regmap, out):
    written = []
    for path, render in OUTPUTS.items():
        target = Path(out) / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(render(regmap))
        written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", type=Path, default=ROOT / MAP, help="the register map")
    parser.add_argument("--out", type=Path, default=ROOT, help="the folder that takes the repository paths")
    args = parser.parse_args()
    try:
        regmap = load_map(args.map, MAP if args.map.resolve() == ROOT / MAP else str(args.map))
    except MapError as error:
        for problem in error.problems:
            print(f"FAIL {problem}")
        return 1
    for target in generate(regmap, args.out):
        print(f"wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
