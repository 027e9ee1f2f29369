#!/usr/bin/env python3
"""Run both pin checks on the committed plan and on deliberately broken copies."""

import csv
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
PLAN = ROOT / "constraints/pinplan.csv"
LPF = ROOT / "constraints/fh_top.lpf"
TOP = ROOT / "rtl/shell/fh_top.sv"
DOC = ROOT / "doc/pins.rst"


def set_field(port, field, value):
    def edit(rows):
        hits = [row for row in rows if row["port"] == port]
        if len(hits) != 1:
            raise RuntimeError(f"broken plan refers to {port}, found {len(hits)} rows")
        hits[0][field] = value
        return rows
    return edit


def drop_port(port):
    def edit(rows):
        kept = [row for row in rows if row["port"] != port]
        if len(kept) != len(rows) - 1:
            raise RuntimeError(f"broken plan refers to {port}, which is not in the plan")
        return kept
    return edit


PLAN_CASES = [
    ("receive clock off a PCLKT pin", set_field("rgmii_rxc[0]", "pin", "A12"),
     "clock input needs a PCLKT pin"),
    ("LVDS true pin on PIO B", set_field("lvds_left_data[0]", "pin", "B1"),
     "must be PIO A"),
    ("LVDS pair on the top side", set_field("lvds_right_clk", "pin", "A12"),
     "true LVDS outputs exist only on the left and right sides"),
    ("pin used twice", set_field("usb_rd_n", "pin", "F16"), "already used by"),
    ("signal on the complement of an LVDS pair", set_field("reset_n", "pin", "B1"),
     "already used by"),
    ("2.5 V I/O type in the 1.8 V bank", set_field("hram_cs_n", "io_type", "LVCMOS25"),
     "needs VCCIO 2.5 V, bank 0 is at 1.8 V"),
    ("PLL reference off its dedicated input", set_field("ref_clk_left", "pin", "P4"),
     "reference for PLL LL needs its dedicated input"),
    ("reset input on the right side", set_field("core_reset_n", "pin", "T17"),
     "group reset may not use bank 3"),
    ("pin not in the package", set_field("mdc", "pin", "Z99"), "pin not in package"),
    ("configuration bank", set_field("mdc", "pin", "R1"), "bank 8 is not available"),
    ("HyperRAM bank shared", set_field("mdc", "pin", "B6"), "group mgmt may not use bank 0"),
    ("port dropped", drop_port("usb_oe_n"), "group usb has 23 ports"),
    ("clock without frequency", set_field("usb_clk", "freq_mhz", ""), "clock input without a frequency"),
]


def replace_line(old, new):
    def edit(text):
        if old not in text:
            raise RuntimeError(f"broken LPF refers to '{old}', which is not in the file")
        return text.replace(old, new, 1)
    return edit


LPF_CASES = [
    ("IOBUF missing", replace_line('IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;\n', ""),
     "port usb_rd_n has no IOBUF"),
    ("LOCATE missing", replace_line('LOCATE COMP "rgmii_txd[5]" SITE "A16";\n', ""),
     "port rgmii_txd[5] has no LOCATE"),
    ("IO_TYPE missing", replace_line('IOBUF PORT "mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;',
                                     'IOBUF PORT "mdc" SLEWRATE=SLOW;'),
     "port mdc has no IO_TYPE"),
    ("line not understood", replace_line("# resets\n", "BLOCK RESETPATHS;\n"),
     "line not understood"),
    ("constraint for no port", replace_line("# resets\n",
                                            'LOCATE COMP "spare" SITE "M5";\n'),
     "constraint for spare"),
    ("site used twice", replace_line('LOCATE COMP "mdc" SITE "B19";',
                                     'LOCATE COMP "mdc" SITE "B20";'),
     "site B20 given to"),
]


DOC_CASES = [
    ("bank table with a wrong VCCIO", "   0, top, 1.8 V, 27, 13,", "   0, top, 2.5 V, 27, 13,",
     "the bank table in"),
    ("bank table with a wrong pin count", "   all, , , 205, 176,", "   all, , , 205, 175,",
     "the bank table in"),
    ("pin table with a wrong bank voltage", "``hram_cs_n``, E6, 0, 1.8 V,", "``hram_cs_n``, E6, 0, 2.5 V,",
     "the pin table in"),
]


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0

    def expect(condition, name, output=""):
        nonlocal passed, failed
        if condition:
            passed += 1
            print(f"ok   {name}")
        else:
            failed += 1
            print(f"FAIL {name}\n{output}")

    with open(PLAN, newline="") as handle:
        reader = csv.DictReader(handle)
        fields = reader.fieldnames
        rows = list(reader)

    code, output = run([sys.executable, HERE / "pinplan.py", "--mode", "check"])
    expect(code == 0, "committed plan passes and matches the LPF", output)
    code, output = run([sys.executable, HERE / "check_lpf.py"])
    expect(code == 0, "committed LPF covers every port", output)

    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for name, edit, message in PLAN_CASES:
            broken = edit([dict(row) for row in rows])
            path = scratch / "plan.csv"
            (scratch / "out.lpf").unlink(missing_ok=True)
            with open(path, "w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
                writer.writeheader()
                writer.writerows(broken)
            code, output = run([sys.executable, HERE / "pinplan.py", "--mode", "write",
                                "--plan", path, "--lpf", scratch / "out.lpf"])
            expect(code == 1 and message in output and not (scratch / "out.lpf").exists(),
                   f"pinplan rejects: {name}", output)

        for name, edit, message in LPF_CASES:
            path = scratch / "broken.lpf"
            path.write_text(edit(LPF.read_text()))
            code, output = run([sys.executable, HERE / "check_lpf.py", "--lpf", path])
            expect(code == 1 and message in output, f"check_lpf rejects: {name}", output)

        for name, old, new, message in DOC_CASES:
            path = scratch / "pins.rst"
            text = DOC.read_text()
            if old not in text:
                raise RuntimeError(f"broken document refers to '{old}', which is not in it")
            path.write_text(text.replace(old, new, 1))
            code, output = run([sys.executable, HERE / "pinplan.py", "--mode", "check", "--doc", path])
            expect(code == 1 and message in output, f"pinplan rejects: {name}", output)

        top = scratch / "fh_top.sv"
        top.write_text(TOP.read_text().replace("  output logic        usb_oe_n\n",
                                               "  output logic        usb_oe_n,\n"
                                               "  output logic        usb_siwu_n\n", 1))
        code, output = run([sys.executable, HERE / "check_lpf.py", "--top", top])
        expect(code == 1 and "port usb_siwu_n has no LOCATE" in output,
               "check_lpf rejects: port without a pin", output)

        top.write_text(TOP.read_text().replace("  input  logic        usb_rxf_n,\n",
                                               "  input  usb_rxf_n,\n", 1))
        code, output = run([sys.executable, HERE / "check_lpf.py", "--top", top])
        expect(code == 1 and "port line not understood" in output,
               "check_lpf rejects: port line it cannot parse", output)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
