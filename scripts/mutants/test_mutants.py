#!/usr/bin/env python3
"""Tests of the mutant runner and the flow settings check on small repositories."""

import csv
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
MUTANTS = HERE / "mutants.py"
FLOW_SETTINGS = HERE / "flow_settings.py"
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "token", "replacement",
          "check", "status", "draw"]

DESIGN = """module fh_top (
  input  logic clk,
  input  logic rst_n,
  input  logic a,
  input  logic b,
  output logic y
);

  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) count <= '0;
    else if (a && b) count <= count + 4'd1;

  assign y = count == 4'd9;

endmodule
"""

LPF = """FREQUENCY PORT "clk" 50 MHZ;
LOCATE COMP "a" SITE "A4";
IOBUF PORT "a" IO_TYPE=LVCMOS25;
LOCATE COMP "b" SITE "A5";
IOBUF PORT "b" IO_TYPE=LVCMOS25;
"""

# the checks: the first two read the lines the rows change, "weak" reads
# nothing that a fault changes, "broken" fails on a good tree and "slow" hangs
MAKEFILE = """TB_RTL := rtl/shell/fh_top.sv
SEED ?= 1

check-rtl:
\tgrep -q 'count + 4.d1;' rtl/shell/fh_top.sv
\tgrep -q 'count == 4.d9;' rtl/shell/fh_top.sv
\tgrep -q 'if (a && b)' rtl/shell/fh_top.sv

check-pins:
\tgrep -q '"a" SITE "A4"' constraints/fh_top.lpf
\tgrep -q '"clk" 50 MHZ' constraints/fh_top.lpf

check-weak:
\ttest -f rtl/shell/fh_top.sv

check-broken:
\tfalse

check-slow:
\tsleep 60

synth:
\tyosys -q -s flow/synth.ys

pnr:
\tnextpnr-ecp5 --85k --package CABGA381 --json top.json --threads 1 --seed $(SEED) > log 2>&1
"""

SYNTH = """read_slang -D SYNTHESIS -f sources.f --top fh_top
synth_ecp5 -top fh_top -nowidelut -json fh_top.json
"""

FLOW_TABLE = """step,command,option,value
flow/synth.ys,read_slang,-D,SYNTHESIS
flow/synth.ys,read_slang,-f,sources.f
flow/synth.ys,read_slang,--top,fh_top
flow/synth.ys,synth_ecp5,-top,fh_top
flow/synth.ys,synth_ecp5,-nowidelut,
flow/synth.ys,synth_ecp5,-json,fh_top.json
synth,yosys,-q,
synth,yosys,-s,flow/synth.ys
pnr,nextpnr-ecp5,--85k,
pnr,nextpnr-ecp5,--package,CABGA381
pnr,nextpnr-ecp5,--json,top.json
pnr,nextpnr-ecp5,--threads,1
pnr,nextpnr-ecp5,--seed,1
"""


def row(identity, file, anchor, operator, token, replacement, check, status="active"):
    return {"id": identity, "file": file, "anchor": anchor, "occurrence": "1",
            "operator": operator, "token": token, "replacement": replacement,
            "check": check, "status": status, "draw": "test"}


GOOD_ROWS = [
    row("M001", "rtl/shell/fh_top.sv", "else if (a && b) count <= count + 4'd1;", "off-by-one",
        "4'd1", "4'd2", "check-rtl"),
    row("M002", "rtl/shell/fh_top.sv", "assign y = count == 4'd9;", "swap-comparison",
        "==", "!=", "check-rtl"),
    row("M003", "constraints/fh_top.lpf", 'LOCATE COMP "a" SITE "A4";', "swap-sites",
        "A4", "A5", "check-pins"),
]


class Repository:
    def __init__(self, directory):
        self.root = Path(directory)
        files = {"rtl/shell/fh_top.sv": DESIGN, "constraints/fh_top.lpf": LPF, "Makefile": MAKEFILE,
                 "tb/shell/ecp5_prims_sim.sv": "", "flow/synth.ys": SYNTH,
                 "tests/mutants/flow_settings.csv": FLOW_TABLE, ".gitignore": "build\n"}
        for name, text in files.items():
            (self.root / name).parent.mkdir(parents=True, exist_ok=True)
            (self.root / name).write_text(text)
        subprocess.run(["git", "init", "-q"], cwd=self.root, check=True)
        subprocess.run(["git", "add", "."], cwd=self.root, check=True)

    def write_table(self, rows):
        path = self.root / "tests/mutants/table.csv"
        with open(path, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)

    def mutants(self, *arguments):
        result = subprocess.run([sys.executable, MUTANTS, "--root", self.root, *arguments],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def flow(self, *arguments):
        result = subprocess.run([sys.executable, FLOW_SETTINGS, "--root", self.root,
                                 "--table", self.root / "tests/mutants/flow_settings.csv", *arguments],
                                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr


class RunnerTest(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.repository = Repository(self.scratch.name)

    def tearDown(self):
        self.scratch.cleanup()

    def run_rows(self, rows, *arguments):
        self.repository.write_table(rows)
        return self.repository.mutants("run", "--limit", "20", *arguments)

    def test_every_row_caught_passes(self):
        code, output = self.run_rows(GOOD_ROWS)
        self.assertEqual(code, 0, output)
        self.assertEqual(output.count(" caught "), 3, output)
        self.assertIn("mutants: PASS", output)

    def test_surviving_row_fails(self):
        rows = GOOD_ROWS + [row("M004", "rtl/shell/fh_top.sv", "if (!rst_n) count <= '0;",
                                "invert-condition", "if (!rst_n)", "if (!(!rst_n))", "check-weak")]
        code, output = self.run_rows(rows)
        self.assertEqual(code, 1, output)
        self.assertIn("M004: survived", output)

    def test_lost_anchor_fails(self):
        rows = GOOD_ROWS + [row("M004", "rtl/shell/fh_top.sv", "assign y = count != 4'd9;",
                                "swap-comparison", "!=", "==", "check-rtl")]
        code, output = self.run_rows(rows)
        self.assertEqual(code, 1, output)
        self.assertIn("M004: anchor lost", output)

    def test_token_found_twice_fails(self):
        rows = GOOD_ROWS + [row("M004", "rtl/shell/fh_top.sv", "else if (a && b) count <= count + 4'd1;",
                                "stuck-at-zero", "count", "'0", "check-rtl")]
        code, output = self.run_rows(rows)
        self.assertEqual(code, 1, output)
        self.assertIn("occurs more than once", output)

    def test_fault_that_does_not_build_fails(self):
        rows = GOOD_ROWS + [row("M004", "rtl/shell/fh_top.sv", "assign y = count == 4'd9;",
                                "stuck-at-zero", "count == 4'd9", "count ==", "check-rtl")]
        code, output = self.run_rows(rows)
        self.assertEqual(code, 1, output)
        self.assertIn("M004: no build", output)

    def test_check_failing_on_the_good_design_fails(self):
        rows = GOOD_ROWS + [row("M004", "rtl/shell/fh_top.sv", "assign y = count == 4'd9;",
                                "swap-comparison", "==", "!=", "check-broken")]
        code, output = self.run_rows(rows)
        self.assertEqual(code, 1, output)
        self.assertIn("M004: no verdict", output)
        self.assertIn("check-broken fails on the unmodified design", output)

    def test_missing_check_target_fails(self):
        rows = GOOD_ROWS + [row("M004", "rtl/shell/fh_top.sv", "assign y = count == 4'd9;",
                                "swap-comparison", "==", "!=", "check-missing")]
        code, output = self.run_rows(rows)
        self.assertEqual(code, 1, output)
        self.assertIn("check-missing fails on the unmodified design", output)

    def test_time_out_fails(self):
        rows = GOOD_ROWS + [row("M004", "rtl/shell/fh_top.sv", "assign y = count == 4'd9;",
                                "swap-comparison", "==", "!=", "check-slow")]
        self.repository.write_table(rows)
        code, output = self.repository.mutants("run", "--limit", "3")
        self.assertEqual(code, 1, output)
        self.assertIn("M004: time-out", output)

    def test_too_few_rows_fail(self):
        rows = [dict(GOOD_ROWS[0]), dict(GOOD_ROWS[1]), dict(GOOD_ROWS[2], status="removed: test")]
        code, output = self.run_rows(rows)
        self.assertEqual(code, 1, output)
        self.assertIn("2 active rows, at least three are required", output)
        self.assertIn("no active row in the constraints or the flow settings", output)

    def test_settings_table_alone_fails(self):
        rows = GOOD_ROWS[:2] + [dict(GOOD_ROWS[2], status="equivalent: test"),
                                row("M004", "flow/synth.ys", "synth_ecp5 -top fh_top -nowidelut -json fh_top.json",
                                    "drop-flag", " -nowidelut", "", "check-flow-settings")]
        code, output = self.run_rows(rows)
        self.assertEqual(code, 1, output)
        self.assertIn("the settings table alone does not count", output)

    def test_bad_table_fails(self):
        for field, value, message in (("operator", "swap-everything", "unknown operator"),
                                      ("status", "equivalent", "status must be"),
                                      ("occurrence", "0", "occurrence must be")):
            rows = [dict(GOOD_ROWS[0], **{field: value})] + GOOD_ROWS[1:]
            code, output = self.run_rows(rows)
            self.assertEqual(code, 1, output)
            self.assertIn(message, output)

    def test_equivalent_and_removed_rows_are_kept_but_not_run(self):
        rows = GOOD_ROWS + [row("M004", "rtl/shell/fh_top.sv", "gone", "swap-logic", "&&", "||",
                                "check-weak", "removed: the line was deleted")]
        code, output = self.run_rows(rows)
        self.assertEqual(code, 0, output)
        self.assertNotIn("M004", output)


class DrawTest(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.repository = Repository(self.scratch.name)
        (self.repository.root / "tests/mutants/table.csv").unlink(missing_ok=True)

    def tearDown(self):
        self.scratch.cleanup()

    def table(self):
        with open(self.repository.root / "tests/mutants/table.csv", newline="") as handle:
            return list(csv.DictReader(handle))

    def test_draw_is_seeded_and_only_appends(self):
        code, output = self.repository.mutants("draw", "--seed", "3", "--rtl", "2", "--constraints", "1",
                                               "--dry-run")
        self.assertEqual(code, 0, output)
        code, again = self.repository.mutants("draw", "--seed", "3", "--rtl", "2", "--constraints", "1",
                                              "--dry-run")
        self.assertEqual(output, again)
        self.assertFalse((self.repository.root / "tests/mutants/table.csv").exists())

        code, output = self.repository.mutants("draw", "--seed", "3", "--rtl", "2", "--constraints", "1")
        self.assertEqual(code, 0, output)
        first = self.table()
        self.assertEqual([r["id"] for r in first], ["M001", "M002", "M003"])
        code, output = self.repository.mutants("draw", "--seed", "4", "--rtl", "1", "--flow", "1")
        self.assertEqual(code, 0, output)
        second = self.table()
        self.assertEqual(second[:3], first)
        self.assertEqual([r["id"] for r in second[3:]], ["M004", "M005"])
        self.assertEqual(len({(r["file"], r["anchor"]) for r in second}), 5)

        for entry in second:
            code, output = self.repository.mutants("apply", entry["id"])
            self.assertEqual(code, 0, output)
            original = (self.repository.root / entry["file"]).read_text()
            planted = (self.repository.root / "build/mutants" / entry["id"] / entry["file"]).read_text()
            self.assertNotEqual(original, planted, entry)

    def test_draw_narrowed_to_files_and_changed_lines(self):
        root = self.repository.root
        subprocess.run(["git", "-c", "user.name=test", "-c", "user.email=test@example.com", "commit", "-q",
                        "-m", "base"], cwd=root, check=True)
        code, output = self.repository.mutants("draw", "--seed", "5", "--rtl", "1", "--since", "HEAD")
        self.assertEqual(code, 1, output)
        self.assertIn("no rtl line left to draw", output)

        design = root / "rtl/shell/fh_top.sv"
        design.write_text(design.read_text().replace("  assign y = count == 4'd9;\n",
                                                     "  assign y = count == 4'd9;\n  assign z = a || b;\n"))
        (root / "rtl/core").mkdir()
        (root / "rtl/core/fh_new.sv").write_text("module fh_new (input logic a, output logic y);\n"
                                                 "  assign y = !a;\nendmodule\n")
        for seed in range(1, 9):
            code, output = self.repository.mutants("draw", "--seed", str(seed), "--rtl", "1", "--since", "HEAD",
                                                   "--files", "rtl/shell/*.sv", "--dry-run")
            self.assertEqual(code, 0, output)
            self.assertIn("assign z = a || b;", output)
        code, output = self.repository.mutants("draw", "--seed", "5", "--rtl", "1", "--files", "rtl/core/*.sv",
                                               "--dry-run")
        self.assertEqual(code, 0, output)
        self.assertIn("rtl/core/fh_new.sv", output)
        code, output = self.repository.mutants("draw", "--seed", "5", "--rtl", "1", "--files", "rtl/other/*.sv")
        self.assertEqual(code, 1, output)
        self.assertIn("no rtl line left to draw", output)
        code, output = self.repository.mutants("draw", "--seed", "5", "--rtl", "1", "--since", "no-such-revision")
        self.assertEqual(code, 1, output)
        self.assertIn("no revision no-such-revision", output)
        self.assertFalse((root / "tests/mutants/table.csv").exists())

    def test_draw_runs_out_of_lines(self):
        code, output = self.repository.mutants("draw", "--seed", "1", "--constraints", "9")
        self.assertEqual(code, 1, output)
        self.assertIn("no constraints line left to draw", output)


class FlowSettingsTest(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.repository = Repository(self.scratch.name)

    def tearDown(self):
        self.scratch.cleanup()

    def edit(self, name, old, new):
        path = self.repository.root / name
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new, 1))

    def test_matching_flow_passes(self):
        code, output = self.repository.flow()
        self.assertEqual(code, 0, output)

    def test_dropped_flag_fails(self):
        self.edit("flow/synth.ys", " -nowidelut", "")
        code, output = self.repository.flow()
        self.assertEqual(code, 1, output)
        self.assertIn("flow/synth.ys: synth_ecp5 -nowidelut is missing", output)

    def test_changed_setting_fails(self):
        self.edit("Makefile", "--threads 1", "--threads 2")
        code, output = self.repository.flow()
        self.assertEqual(code, 1, output)
        self.assertIn("pnr: nextpnr-ecp5 --threads 1 is missing", output)
        self.assertIn("pnr: nextpnr-ecp5 --threads 2 is not in the table", output)

    def test_changed_variable_fails(self):
        self.edit("Makefile", "SEED ?= 1", "SEED ?= 2")
        code, output = self.repository.flow()
        self.assertEqual(code, 1, output)
        self.assertIn("pnr: nextpnr-ecp5 --seed 2 is not in the table", output)

    def test_added_flag_fails(self):
        self.edit("Makefile", "--seed $(SEED)", "--seed $(SEED) --timing-allow-fail")
        code, output = self.repository.flow()
        self.assertEqual(code, 1, output)
        self.assertIn("--timing-allow-fail is not in the table", output)

    def test_missing_step_cannot_run(self):
        self.edit("Makefile", "pnr:", "place:")
        code, output = self.repository.flow()
        self.assertEqual(code, 2, output)

    def test_missing_table_cannot_run(self):
        (self.repository.root / "tests/mutants/flow_settings.csv").unlink()
        code, output = self.repository.flow()
        self.assertEqual(code, 2, output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
