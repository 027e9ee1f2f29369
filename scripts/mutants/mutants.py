#!/usr/bin/env python3
"""Draw planted faults into the mutant table, and run each against its check."""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "token", "replacement",
          "check", "status", "draw"]

# the fixed operator list
RTL_OPERATORS = ["invert-condition", "swap-comparison", "off-by-one", "swap-logic",
                 "swap-arithmetic", "stuck-at-zero"]
CONSTRAINT_OPERATORS = ["change-frequency", "change-io-type", "swap-sites"]
FLOW_OPERATORS = ["drop-flag", "change-setting"]
OPERATORS = RTL_OPERATORS + CONSTRAINT_OPERATORS + FLOW_OPERATORS

COMPARISON_SWAP = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
IO_TYPE_SWAP = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS18": "LVCMOS25",
                "LVDS": "LVCMOS25"}

# where each kind of row is drawn, and the check a new row gets
KINDS = {
    "rtl": (["rtl/core/**/*.sv", "rtl/common/*.sv", "rtl/shell/*.sv"], "sim-smoke"),
    "constraints": (["constraints/fh_top.lpf", "constraints/*.csv"],
                    "-f tests/mutants/mutants.mk check-pins"),
    "flow": (["flow/*.ys", "Makefile", "flow/*.mk"],
             "-f tests/mutants/mutants.mk check-flow-settings"),
}

# The settings table only compares options, so a row it catches shows nothing
# about the checks of real results.
SETTINGS_CHECK = "check-flow-settings"

# nextpnr and yosys options that name a file are not settings
FILE_OPTIONS = {"--json", "--textcfg", "--report", "--log", "--placed-svg", "--routed-svg",
                "--pre-pack", "--pre-place", "--pre-route", "--post-route", "-l", "-s", "-o",
                "-f", "-json", "-p"}

# first words of RTL lines that hold no logic to mutate
SKIPPED_WORDS = {
    "module", "endmodule", "import", "export", "package", "endpackage", "input", "output",
    "inout", "logic", "wire", "reg", "bit", "byte", "int", "integer", "genvar", "parameter",
    "localparam", "typedef", "function", "endfunction", "task", "endtask", "for", "generate",
    "endgenerate", "always_ff", "always_latch", "assert", "assume", "cover", "struct", "enum",
    "union", "automatic", "static"}
PURE_FUNCTIONS = {"$signed", "$unsigned", "$clog2", "$bits", "$onehot", "$onehot0", "$countones"}


class TableError(Exception):
    pass


class AnchorLost(Exception):
    pass


def glob_regex(pattern):
    parts = re.split(r"(\*\*/|\*|\?)", pattern)
    table = {"**/": "(?:.*/)?", "*": "[^/]*", "?": "[^/]"}
    return re.compile("".join(table.get(part, re.escape(part)) for part in parts))


def tree_files():
    """Files of the work tree that git knows or would add, as in a fresh checkout."""
    result = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                            cwd=ROOT, capture_output=True, check=True)
    return sorted({p for p in result.stdout.decode().split("\0") if p and (ROOT / p).is_file()})


def files_of(kind):
    patterns = [glob_regex(p) for p in KINDS[kind][0]]
    return [p for p in tree_files() if any(r.fullmatch(p) for r in patterns)]


# rtl lines

SV_OPERATORS = sorted("""<<<= >>>= <<< >>> === !== ==? !=? <-> <<= >>= -> && || == != <= >=
<< >> ** ++ -- += -= *= /= +: -: :: '{ '( & | ^ ~ ! < > = + - * / % ? : ; , . ( ) [ ] { } @ #
'""".split(), key=len, reverse=True)
SV_TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//.*)"
    r"|(?P<string>\"(?:[^\"\\]|\\.)*\")"
    r"|(?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d[\d_]*(?:\.\d+)?)"
    r"|(?P<fill>'[01xXzZ](?![\w']))"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*|`[A-Za-z_][A-Za-z0-9_]*)"
    r"|(?P<operator>" + "|".join(re.escape(op) for op in SV_OPERATORS) + r")")


@dataclass
class Token:
    kind: str
    text: str
    start: int
    end: int
    depth: int = 0
    bracket: int = 0


def lex_sv(line):
    tokens = []
    position = 0
    while position < len(line):
        match = SV_TOKEN.match(line, position)
        if not match:
            raise TableError(f"cannot read '{line[position:]}'")
        tokens.append(Token(match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    depth = bracket = 0
    for token in tokens:
        if token.text == ")":
            depth -= 1
        elif token.text == "]":
            bracket -= 1
        token.depth, token.bracket = depth, bracket
        if token.text in ("(", "'("):
            depth += 1
        elif token.text == "[":
            bracket += 1
    return [t for t in tokens if t.kind not in ("space", "comment")]


def rtl_lines(text):
    """Lines of a SystemVerilog file that hold design logic, with their tokens.

    Declarations, loop headers, comments and code under `ifdef/`ifndef (the
    simulation checks) are left out."""
    in_comment = False
    conditional = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if in_comment:
            in_comment = "*/" not in stripped
            continue
        if stripped.startswith("/*"):
            in_comment = "*/" not in stripped
            continue
        if stripped.startswith(("`ifdef", "`ifndef")):
            conditional += 1
            continue
        if stripped.startswith("`endif"):
            conditional -= 1
            continue
        if conditional or not stripped or stripped.startswith(("//", "`")) or "/*" in stripped:
            continue
        try:
            tokens = lex_sv(line)
        except TableError:
            continue
        if not tokens or tokens[0].text in SKIPPED_WORDS:
            continue
        if any(t.kind == "string" or t.text.startswith("$") and t.text not in PURE_FUNCTIONS
               for t in tokens):
            continue
        # a declaration of a named type: "desc_t entry;" or "desc_t [1:0] entry;"
        if tokens[0].kind == "name" and tokens[0].text.endswith("_t") and len(tokens) > 1 \
                and (tokens[1].kind == "name" or tokens[1].text == "["):
            continue
        yield number, line, tokens


@dataclass
class Site:
    operator: str
    start: int
    end: int
    replacement: object


def assignment_of(tokens):
    """The statement's assignment operator and its closing semicolon, if on this line."""
    code = tokens[1:] if tokens and tokens[0].text == "assign" else tokens
    operator = None
    for token in code:
        if token.depth or token.bracket:
            continue
        if token.text in ("=", "<=") and operator is None:
            operator = token
        elif token.text == ";" and operator is not None:
            return operator, token
    return None


def literal_step(text, rng):
    """The literal one above or below, in its own size and base, or None."""
    match = re.fullmatch(r"(\d[\d_]*)?'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if match:
        size, signed, base, digits = match.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        try:
            value = int(digits.replace("_", ""), radix)
        except ValueError:
            return None
        limit = (1 << int(size.replace("_", ""))) - 1 if size else None
    elif re.fullmatch(r"\d[\d_]*", text):
        value, limit = int(text.replace("_", "")), None
    else:
        return None
    steps = [step for step in (1, -1) if value + step >= 0 and (limit is None or value + step <= limit)]
    if not steps:
        return None
    new = value + rng.choice(steps)
    if not match:
        return str(new)
    width = len(digits.replace("_", ""))
    body = str(new) if radix == 10 else format(new, {2: "b", 8: "o", 16: "x"}[radix]).zfill(width)
    if digits.isupper():
        body = body.upper()
    return f"{size or ''}'{signed}{base}{body}"


def is_zero(text):
    text = text.replace("_", "")
    return text in ("'0", "0") or re.fullmatch(r"\d*'[sS]?[bBoOdDhH]0+", text) is not None


def rtl_sites(line, tokens, rng):
    sites = []
    assignment = assignment_of(tokens)

    for index, token in enumerate(tokens[:-1]):
        if token.text == "if" and tokens[index + 1].text == "(":
            opening = tokens[index + 1]
            closing = next((t for t in tokens[index + 2:]
                            if t.text == ")" and t.depth == opening.depth), None)
            if closing is not None:
                condition = line[opening.end:closing.start]
                sites.append(Site("invert-condition", token.start, closing.end,
                                  f"if (!({condition}))"))

    for index, token in enumerate(tokens):
        previous = tokens[index - 1] if index else None
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token.text in COMPARISON_SWAP:
            # "<=" compares only inside parentheses or to the right of the assignment
            if token.text == "<=" and not token.depth and \
                    (assignment is None or token.start <= assignment[0].start):
                continue
            sites.append(Site("swap-comparison", token.start, token.end,
                              COMPARISON_SWAP[token.text]))
        elif token.text in ("&&", "||"):
            sites.append(Site("swap-logic", token.start, token.end,
                              "||" if token.text == "&&" else "&&"))
        elif token.text in ("+", "-") and not token.bracket and previous is not None \
                and (previous.kind in ("name", "number", "fill") or previous.text in (")", "]")):
            sites.append(Site("swap-arithmetic", token.start, token.end,
                              "-" if token.text == "+" else "+"))
        elif token.kind == "number" and not token.bracket \
                and not (following is not None and following.text == "'("):
            changed = literal_step(token.text, rng)
            if changed is not None:
                sites.append(Site("off-by-one", token.start, token.end, changed))

    if assignment is not None:
        operator, semicolon = assignment
        rhs = [t for t in tokens if operator.end <= t.start < semicolon.start]
        if rhs:
            text = line[rhs[0].start:rhs[-1].end]
            if not is_zero(text) and not text.startswith("'{"):
                sites.append(Site("stuck-at-zero", rhs[0].start, rhs[-1].end, "'0"))
    return sites


# constraint lines

LOCATE = re.compile(r'\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([A-Z0-9]+)"\s*;')
FREQUENCY = re.compile(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([0-9.]+)\s+MHZ\s*;')


def lower_frequency(text):
    # a tenth slower, the dangerous direction for timing
    value = round(float(text) * 0.9, 3)
    return str(int(value)) if value == int(value) else f"{value:g}"


def csv_fields(line):
    """Spans of the fields of one CSV line (commas inside quotes do not split)."""
    spans, start, quoted = [], 0, False
    for position, char in enumerate(line):
        if char == '"':
            quoted = not quoted
        elif char == "," and not quoted:
            spans.append((start, position))
            start = position + 1
    spans.append((start, len(line)))
    return spans


def constraint_sites(path, lines, number):
    line = lines[number - 1]
    sites = []
    if path.endswith(".lpf"):
        if line.lstrip().startswith("#"):
            return []
        match = FREQUENCY.match(line)
        if match:
            sites.append(Site("change-frequency", *match.span(1), lower_frequency(match.group(1))))
        match = re.search(r"IO_TYPE=([A-Z0-9_]+)", line)
        if match and match.group(1) in IO_TYPE_SWAP:
            sites.append(Site("change-io-type", *match.span(1), IO_TYPE_SWAP[match.group(1)]))
        match = LOCATE.match(line)
        if match:
            others = [m.group(1) for m in map(LOCATE.match, lines) if m and m.group(1) != match.group(1)]
            sites.append(Site("swap-sites", *match.span(1), others))
        return sites
    header = next(csv.reader([lines[0]]))
    spans = csv_fields(line)
    if number == 1 or len(spans) != len(header):
        return []
    field = {name: (span, line[slice(*span)]) for name, span in zip(header, spans)}
    if "freq_mhz" in field and re.fullmatch(r"[0-9.]+", field["freq_mhz"][1]):
        sites.append(Site("change-frequency", *field["freq_mhz"][0],
                          lower_frequency(field["freq_mhz"][1])))
    if field.get("io_type", (None, ""))[1] in IO_TYPE_SWAP:
        sites.append(Site("change-io-type", *field["io_type"][0],
                          IO_TYPE_SWAP[field["io_type"][1]]))
    if "pin" in field and field["pin"][1]:
        column = header.index("pin")
        others = []
        for other in lines[1:]:
            other_spans = csv_fields(other)
            if len(other_spans) == len(header):
                pin = other[slice(*other_spans[column])]
                if pin and pin != field["pin"][1]:
                    others.append(pin)
        sites.append(Site("swap-sites", *field["pin"][0], others))
    return sites


# flow lines

def flow_lines(path, lines):
    """Lines that hold flow settings: yosys script commands, and in makefiles the
    nextpnr commands with their continuation lines and the variables they use."""
    if path.endswith(".ys"):
        return [n for n, line in enumerate(lines, 1) if line.strip() and not line.lstrip().startswith("#")]
    chosen, variables = set(), set()
    for number, line in enumerate(lines, 1):
        if "nextpnr-ecp5" not in line or line.lstrip().startswith("#"):
            continue
        last = number
        while last < len(lines) and lines[last - 1].rstrip().endswith("\\"):
            last += 1
        for index in range(number, last + 1):
            chosen.add(index)
            variables.update(re.findall(r"\$\(([A-Z_]+)\)", lines[index - 1]))
    for number, line in enumerate(lines, 1):
        match = re.match(r"([A-Z_]+)\s*[:?]?=", line)
        if match and match.group(1) in variables:
            chosen.add(number)
    return sorted(chosen)


def setting_step(number, rng):
    return number + (rng.choice([1, -1]) if number > 1 else 1)


def flow_sites(line, rng):
    sites = []
    words = [(m.start(), m.end(), m.group()) for m in re.finditer(r"\S+", line)]
    for index, (start, end, word) in enumerate(words):
        if not re.fullmatch(r"--?[A-Za-z][A-Za-z0-9_-]*", word):
            continue
        value = words[index + 1] if index + 1 < len(words) else None
        if value is not None and (value[2][0] in "-\\'|&;" or value[2] in ("||", "&&")):
            value = None
        if word not in FILE_OPTIONS:
            finish = value[1] if value else end
            begin = start - 1 if start and line[start - 1] == " " else start
            if begin == start:
                finish += 1 if finish < len(line) and line[finish] == " " else 0
            sites.append(Site("drop-flag", begin, finish, ""))
        if value is not None and re.fullmatch(r"\d+", value[2]):
            sites.append(Site("change-setting", value[0], value[1],
                              str(setting_step(int(value[2]), rng))))
    match = re.match(r"\s*[A-Z_]+\s*[:?]?=\s*(\d+)\s*$", line)
    if match:
        sites.append(Site("change-setting", *match.span(1),
                          str(setting_step(int(match.group(1)), rng))))
    return sites


# drawing

def token_edges(path, line):
    """Positions where a token may start or end, for widening a token until unique."""
    if path.endswith(".sv"):
        tokens = lex_sv(line)
        return sorted({t.start for t in tokens} | {t.end for t in tokens})
    if path.endswith(".csv"):
        return sorted({edge for span in csv_fields(line) for edge in span})
    pattern = r'[^\s";=]+|[";=]' if path.endswith(".lpf") else r"\S+"
    return sorted({edge for m in re.finditer(pattern, line) for edge in m.span()})


def unique_span(line, start, end, edges):
    """Widen [start, end) over whole tokens, right first, until its text occurs once."""
    toward_right = True
    while True:
        text = line[start:end]
        first = line.find(text)
        if text and line.find(text, first + 1) < 0:
            return start, end
        right = [e for e in edges if e > end]
        left = [e for e in edges if e < start]
        if toward_right and right:
            end = right[0]
        elif left:
            start = left[-1]
        elif right:
            end = right[0]
        else:
            return None
        toward_right = not toward_right


def occurrence_of(lines, number):
    anchor = lines[number - 1].strip()
    return sum(1 for line in lines[:number] if line.strip() == anchor)


def changed_lines(path, since):
    """Line numbers of the work tree's file that differ from revision since."""
    known = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{since}^{{commit}}"],
                           cwd=ROOT, capture_output=True, text=True)
    if known.returncode != 0:
        raise TableError(f"no revision {since}")
    # a file that the revision lacks is new in every line, tracked or not
    present = subprocess.run(["git", "cat-file", "-e", f"{since}:{path}"], cwd=ROOT, capture_output=True)
    if present.returncode != 0:
        return set(range(1, len((ROOT / path).read_text().splitlines()) + 1))
    result = subprocess.run(["git", "diff", "--no-color", "--no-ext-diff", "-U0", since, "--", path],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise TableError(f"git diff against {since} failed: {result.stderr.strip()}")
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", result.stdout, re.MULTILINE):
        start, count = int(match.group(1)), int(match.group(2) or 1)
        numbers.update(range(start, start + count))
    return numbers


def sites_by_line(kind, rng, only=None, since=None):
    found = {}
    paths = files_of(kind)
    if only:
        patterns = [glob_regex(p) for p in only]
        paths = [p for p in paths if any(r.fullmatch(p) for r in patterns)]
    for path in paths:
        lines = (ROOT / path).read_text().splitlines()
        wanted = changed_lines(path, since) if since else None
        if kind == "rtl":
            for number, line, tokens in rtl_lines("\n".join(lines)):
                if wanted is None or number in wanted:
                    found[(path, number)] = rtl_sites(line, tokens, rng)
        elif kind == "constraints":
            for number in range(1, len(lines) + 1):
                if wanted is None or number in wanted:
                    found[(path, number)] = constraint_sites(path, lines, number)
        else:
            for number in flow_lines(path, lines):
                if wanted is None or number in wanted:
                    found[(path, number)] = flow_sites(lines[number - 1], rng)
    return {key: sites for key, sites in found.items() if sites}


def make_row(path, lines, number, site, rng):
    line = lines[number - 1]
    replacement = rng.choice(site.replacement) if site.operator == "swap-sites" else site.replacement
    span = unique_span(line, site.start, site.end, token_edges(path, line))
    if span is None:
        return None
    start, end = span
    token = line[start:end]
    new = line[start:site.start] + replacement + line[site.end:end]
    if new == token:
        return None
    return {"file": path, "anchor": line.strip(), "occurrence": str(occurrence_of(lines, number)),
            "operator": site.operator, "token": token, "replacement": new}


def draw(args):
    rows = read_table(args.table) if args.table.is_file() else []
    taken = {(row["file"], row["anchor"], row["occurrence"]) for row in rows}
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"M\d+", row["id"])]
    next_number = max(numbers, default=0) + 1
    rng = random.Random(args.seed)
    added = []
    for kind, count in (("rtl", args.rtl), ("constraints", args.constraints), ("flow", args.flow)):
        if count <= 0:
            continue
        by_line = sites_by_line(kind, rng, args.files, args.since)
        keys = sorted(by_line)
        drawn = 0
        while drawn < count:
            if not keys:
                raise TableError(f"no {kind} line left to draw")
            path, number = keys.pop(rng.randrange(len(keys)))
            lines = (ROOT / path).read_text().splitlines()
            if (path, lines[number - 1].strip(), str(occurrence_of(lines, number))) in taken:
                continue
            sites = by_line[(path, number)]
            operator = rng.choice(sorted({site.operator for site in sites}))
            site = rng.choice([s for s in sites if s.operator == operator])
            row = make_row(path, lines, number, site, rng)
            if row is None:
                continue
            row.update(id=f"M{next_number:03d}", check=KINDS[kind][1], status="active",
                       draw=f"seed {args.seed}")
            next_number += 1
            drawn += 1
            taken.add((path, row["anchor"], row["occurrence"]))
            added.append(row)

    if args.dry_run:
        csv.DictWriter(sys.stdout, fieldnames=FIELDS, lineterminator="\n").writerows(added)
        return 0
    new_file = not args.table.is_file()
    args.table.parent.mkdir(parents=True, exist_ok=True)
    with open(args.table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        if new_file:
            writer.writeheader()
        writer.writerows(added)
    for row in added:
        print(f"{row['id']} {row['operator']:<17} {row['file']}: "
              f"'{row['token']}' -> '{row['replacement']}'")
    return 0


# the table

def read_table(path):
    if not path.is_file():
        raise TableError(f"{path} not found")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise TableError(f"{path}: the header must be {','.join(FIELDS)}")
        rows = list(reader)
    seen = set()
    for number, row in enumerate(rows, 2):
        if None in row or any(row[field] is None for field in FIELDS):
            raise TableError(f"{path}:{number}: wrong number of fields")
        if row["id"] in seen:
            raise TableError(f"{path}:{number}: id {row['id']} used twice")
        seen.add(row["id"])
        if row["operator"] not in OPERATORS:
            raise TableError(f"{path}:{number}: unknown operator '{row['operator']}'")
        if not row["occurrence"].isdigit() or int(row["occurrence"]) < 1:
            raise TableError(f"{path}:{number}: occurrence must be a positive number")
        if not row["token"] or not row["check"]:
            raise TableError(f"{path}:{number}: token and check must not be empty")
        if row["status"] != "active" and not re.fullmatch(r"(equivalent|removed): \S.*", row["status"]):
            raise TableError(f"{path}:{number}: status must be 'active', 'equivalent: reason' "
                             f"or 'removed: reason'")
    return rows


def kind_of(row):
    if row["operator"] in RTL_OPERATORS:
        return "rtl"
    return "constraints" if row["operator"] in CONSTRAINT_OPERATORS else "flow"


# applying

def find_line(lines, anchor, occurrence):
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == anchor:
            seen += 1
            if seen == occurrence:
                return index
    raise AnchorLost(f"line '{anchor}' (occurrence {occurrence}) not found")


def replace_once(line, token, replacement):
    first = line.find(token)
    if first < 0:
        raise AnchorLost(f"token '{token}' not found in '{line.strip()}'")
    if line.find(token, first + 1) >= 0:
        raise AnchorLost(f"token '{token}' occurs more than once in '{line.strip()}'")
    return line[:first] + replacement + line[first + len(token):]


def site_of_line(path, line):
    if path.endswith(".lpf"):
        match = LOCATE.match(line)
        return match.group(1) if match else None
    fields = next(csv.reader([line]), [])
    return fields[1] if len(fields) > 1 else None


def swapped_sites(token, replacement):
    """The two sites of a swap, where the token and its replacement differ."""
    pairs = [(old, new) for old, new in zip(re.findall(r"[A-Z]+[0-9]+", token),
                                            re.findall(r"[A-Z]+[0-9]+", replacement)) if old != new]
    if len(pairs) != 1:
        raise AnchorLost(f"no single site swapped between '{token}' and '{replacement}'")
    return pairs[0]


def apply_row(row, directory):
    """Plant the row's fault in the copy; return the numbers of the lines changed."""
    path = directory / row["file"]
    if not path.is_file():
        raise AnchorLost(f"file {row['file']} not found")
    lines = path.read_text().split("\n")
    index = find_line(lines, row["anchor"], int(row["occurrence"]))
    lines[index] = replace_once(lines[index], row["token"], row["replacement"])
    changed = [index + 1]
    if row["operator"] == "swap-sites":
        old, new = swapped_sites(row["token"], row["replacement"])
        partners = [n for n, line in enumerate(lines) if n != index and site_of_line(row["file"], line) == new]
        if len(partners) != 1:
            raise AnchorLost(f"site {new} is on {len(partners)} other lines, one was expected")
        partner = partners[0]
        if row["file"].endswith(".lpf"):
            lines[partner] = lines[partner].replace(f'SITE "{new}"', f'SITE "{old}"', 1)
        else:
            start, end = csv_fields(lines[partner])[1]
            lines[partner] = lines[partner][:start] + old + lines[partner][end:]
        changed.append(partner + 1)
    path.write_text("\n".join(lines))
    return changed


# running

def make_copy(files, directory):
    if directory.exists():
        shutil.rmtree(directory)
    for path in files:
        target = directory / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / path, target)


def clean_environment():
    """The environment without the settings of a calling make, which would leak its
    variables and job server into the checks."""
    skipped = {"MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD", "SEED"}
    return dict({k: v for k, v in os.environ.items() if k not in skipped}, TMPDIR="/tmp")


def run_logged(command, directory, log, limit):
    """Run a shell command in its own process group; its exit status, or None on time-out."""
    log.write(f"$ {command}\n")
    log.flush()
    process = subprocess.Popen(command, shell=True, cwd=directory, stdout=log, stderr=subprocess.STDOUT,
                               start_new_session=True, env=clean_environment())
    try:
        return process.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        log.write(f"\ntime-out after {limit} s\n")
        return None


def elaborate(directory, log, limit):
    """Elaborate the RTL as the top-level testbench compiles it, errors only, so that a
    fault that does not build is told apart from one that a check catches."""
    listing = subprocess.run(["make", "-s", "--no-print-directory", "--eval",
                              "mutants-print-%: ; @echo $($*)", "mutants-print-TB_RTL"],
                             cwd=directory, capture_output=True, text=True, env=clean_environment())
    sources = listing.stdout.split()
    if listing.returncode != 0 or not sources:
        log.write(f"the source list TB_RTL of tb/top/top.mk is not available\n{listing.stderr}")
        return "cannot run"
    command = ("verilator --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD "
               "--top-module fh_top " + " ".join(sources) + " tb/shell/ecp5_prims_sim.sv")
    status = run_logged(command, directory, log, limit)
    return "builds" if status == 0 else "time-out" if status is None else "no build"


@dataclass
class Job:
    name: str
    kind: str
    checks: list
    row: dict = None


@dataclass
class Outcome:
    result: str
    seconds: float
    where: str = ""
    detail: str = ""


def run_job(job, files, build, limit):
    """Outcomes of one copy: of its row, or of each check on an unmodified copy."""
    directory = build / job.name
    started = time.monotonic()
    make_copy(files, directory)
    where = ""

    def every(outcome):
        return {check: outcome for check in job.checks}

    with open(build / f"{job.name}.log", "w") as log:
        if job.row is not None:
            try:
                changed = apply_row(job.row, directory)
            except AnchorLost as error:
                log.write(f"anchor lost: {error}\n")
                return every(Outcome("anchor lost", time.monotonic() - started, job.row["file"], str(error)))
            where = f"{job.row['file']}:{changed[0]}"
            diff = subprocess.run(["diff", "-u", str(ROOT / job.row["file"]), str(directory / job.row["file"])],
                                  capture_output=True, text=True).stdout
            log.write(diff)
            if not diff:
                return every(Outcome("not applied", time.monotonic() - started, where))
        if job.kind == "rtl":
            built = elaborate(directory, log, limit)
            if built != "builds":
                if built == "no build" and job.row is None:
                    built = "fails"
                return every(Outcome(built, time.monotonic() - started, where,
                                     "no source list to elaborate" if built == "cannot run" else
                                     "the design does not elaborate"))
        outcomes = {}
        for check in job.checks:
            begun = time.monotonic()
            status = run_logged(f"make --no-print-directory {check}", directory, log, limit)
            seconds = time.monotonic() - (started if job.row is not None else begun)
            if status is None:
                outcomes[check] = Outcome("time-out", seconds, where, f"after {limit} s")
            elif job.row is None:
                outcomes[check] = Outcome("passes" if status == 0 else "fails", seconds, where,
                                          f"exit status {status}")
            else:
                outcomes[check] = Outcome("caught" if status != 0 else "survived", seconds, where,
                                          f"exit status {status}")
    return outcomes


def columns(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row[:-1], widths)) + "  " +
            row[-1].rjust(widths[-1]) for row in rows]


def run(args):
    try:
        rows = read_table(args.table)
    except TableError as error:
        print(f"mutants: FAIL: {error}")
        return 1
    active = [row for row in rows if row["status"] == "active"]
    if args.only:
        active = [row for row in active if row["id"] in args.only]
    files = tree_files()
    args.build.mkdir(parents=True, exist_ok=True)

    # One unmodified copy of each kind runs every check of its rows, which must
    # pass before their catches count. Its RTL checks share one testbench build.
    baselines = {}
    for row in active:
        checks = baselines.setdefault(kind_of(row), [])
        if row["check"] not in checks:
            checks.append(row["check"])
    jobs = [Job(f"base-{kind}", kind, checks) for kind, checks in baselines.items()]
    jobs += [Job(row["id"], kind_of(row), [row["check"]], row) for row in active]

    started = time.monotonic()
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_job, job, files, args.build, args.limit): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            job = futures[future]
            outcomes.update({(job.name, check): outcome for check, outcome in future.result().items()})

    failures = []
    lines = []
    for row in active:
        outcome = outcomes[(row["id"], row["check"])]
        base = outcomes[(f"base-{kind_of(row)}", row["check"])]
        result = outcome.result
        if base.result != "passes" and result in ("caught", "survived"):
            result = "no verdict"
        lines.append((row["id"], row["operator"], outcome.where, row["check"], result,
                      f"{outcome.seconds:.0f} s"))
        if result != "caught":
            failures.append(f"{row['id']}: {result}" + (f", {outcome.detail}" if outcome.detail else ""))
    report = columns([("id", "operator", "where", "check", "result", "time")] + lines)
    bases = []
    for kind, checks in baselines.items():
        for check in checks:
            outcome = outcomes[(f"base-{kind}", check)]
            bases.append((f"base-{kind}", check, outcome.result, f"{outcome.seconds:.0f} s"))
            if outcome.result != "passes":
                failures.append(f"{check} {outcome.result} on the unmodified design ({outcome.detail}), "
                                f"so its rows have no verdict; see {args.build}/base-{kind}.log")
    report += [""] + columns([("unmodified copy", "check", "result", "time")] + bases)

    # copies are kept only where there is something to look at
    for row in active:
        if outcomes[(row["id"], row["check"])].result == "caught":
            shutil.rmtree(args.build / row["id"], ignore_errors=True)
    for kind, checks in baselines.items():
        if all(outcomes[(f"base-{kind}", check)].result == "passes" for check in checks):
            shutil.rmtree(args.build / f"base-{kind}", ignore_errors=True)

    if not args.only:
        if len(active) < 3:
            failures.append(f"{len(active)} active rows, at least three are required")
        outside = [row for row in active if kind_of(row) != "rtl"]
        if not outside:
            failures.append("no active row in the constraints or the flow settings")
        elif all(SETTINGS_CHECK in row["check"] for row in outside):
            failures.append("no active row in the constraints or the flow settings is left to a check "
                            "of results, and the settings table alone does not count")
    report.append("")
    report.append(f"{len(active)} active rows, {time.monotonic() - started:.0f} s in all")
    text = "\n".join(report)
    print(text)
    (args.build / "summary.txt").write_text(text + "\n")
    for failure in failures:
        print(f"mutants: FAIL: {failure}")
    if failures:
        return 1
    print("mutants: PASS, every active row was caught")
    return 0


def apply(args):
    rows = {row["id"]: row for row in read_table(args.table)}
    if args.id not in rows:
        raise TableError(f"no row {args.id}")
    directory = args.build / args.id
    make_copy(tree_files(), directory)
    try:
        changed = apply_row(rows[args.id], directory)
    except AnchorLost as error:
        print(f"mutants: FAIL: {args.id}: anchor lost: {error}")
        return 1
    print(f"{directory}: {rows[args.id]['file']} lines {changed} changed")
    return 0


def main():
    global ROOT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=ROOT, help="repository whose design is used")
    parser.add_argument("--table", type=Path, help="mutant table (tests/mutants/table.csv of the root)")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("draw", help="append rows drawn with a seed")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--rtl", type=int, default=0)
    command.add_argument("--constraints", type=int, default=0)
    command.add_argument("--flow", type=int, default=0)
    command.add_argument("--files", nargs="+", help="draw only from files matching these patterns")
    command.add_argument("--since", help="draw only lines added or changed since this revision")
    command.add_argument("--dry-run", action="store_true", help="print the rows, append nothing")
    command = commands.add_parser("run", help="run every active row against its check")
    command.add_argument("--build", type=Path, help="output folder (build/mutants of the root)")
    command.add_argument("--jobs", type=int, default=4)
    command.add_argument("--limit", type=int, default=1800, help="seconds allowed for each step")
    command.add_argument("--only", nargs="+", help="run only these rows")
    command = commands.add_parser("apply", help="copy the tree and plant one row's fault")
    command.add_argument("id")
    command.add_argument("--build", type=Path, help="output folder (build/mutants of the root)")
    args = parser.parse_args()
    ROOT = args.root.resolve()
    args.table = args.table or ROOT / "tests/mutants/table.csv"
    if hasattr(args, "build"):
        args.build = (args.build or ROOT / "build/mutants").absolute()
    try:
        return {"draw": draw, "run": run, "apply": apply}[args.command](args)
    except (TableError, OSError, subprocess.CalledProcessError) as error:
        print(f"mutants: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
