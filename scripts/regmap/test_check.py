#!/usr/bin/env python3
"""Self-test of the register map check: one planted disagreement per copy of the files it reads."""

import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CHECK = HERE / "check.py"
FILES = ["regmap/registers.json", "doc/interface.rst", "rtl/core/fh_regs.sv", "rtl/common/fh_regmap_pkg.sv",
         "host/fhhost/registers.py", "tb/top/fh_tb_regmap.svh", "tb/top/fh_tb_pkg.sv"]
TESTBENCH = ["tb/top/*.sv", "tb/top/*.svh", "tests/cases/*.svh", "tb/unit/regs/tb_regs.sv"]


class CheckTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory(prefix="regmap_selftest_")
        cls.clean = Path(cls.folder.name) / "clean"
        paths = set(FILES)
        for pattern in TESTBENCH:
            paths.update(path.relative_to(ROOT).as_posix() for path in ROOT.glob(pattern))
        for path in sorted(paths):
            target = cls.clean / path
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / path, target)

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def run_check(self, root):
        result = subprocess.run([sys.executable, str(CHECK), "--root", str(root)], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def planted(self, path, old, new):
        """A copy of the clean files with exactly one occurrence of old replaced."""
        root = Path(self.folder.name) / self.id().split(".")[-1]
        if root.exists():
            shutil.rmtree(root)
        shutil.copytree(self.clean, root)
        text = (root / path).read_text()
        self.assertEqual(text.count(old), 1, f"the plant's anchor {old!r} is not in {path} exactly once")
        (root / path).write_text(text.replace(old, new))
        return root

    def assert_caught(self, root, *messages):
        status, output = self.run_check(root)
        self.assertEqual(status, 1, f"the check did not fail on the plant (exit {status}):\n{output}")
        for message in messages:
            self.assertRegex(output, re.compile(message, re.M), f"expected message missing:\n{output}")

    def test_clean_copy_passes(self):
        status, output = self.run_check(self.clean)
        self.assertEqual(status, 0, output)
        self.assertIn("check-regmap: PASS", output)

    def test_manual_address(self):
        root = self.planted("doc/interface.rst", "   * - 0x014\n     - ``DEADLINE_OFFSET``",
                            "   * - 0x074\n     - ``DEADLINE_OFFSET``")
        self.assert_caught(root, r"^FAIL doc/interface\.rst:\d+: DEADLINE_OFFSET address 0x074, map 0x014$")

    def test_package_reset(self):
        root = self.planted("rtl/common/fh_regmap_pkg.sv", "WINDOW_LATE_RESET = 32'h0000_0064;",
                            "WINDOW_LATE_RESET = 32'h0000_0065;")
        self.assert_caught(root, r"^FAIL rtl/common/fh_regmap_pkg\.sv:\d+: WINDOW_LATE_RESET is 0x00000065, "
                                 r"map 0x00000064$",
                           r"^FAIL rtl/common/fh_regmap_pkg\.sv:\d+: differs from the generator's output")

    def test_host_access(self):
        root = self.planted("host/fhhost/registers.py", '"name": "WINDOW_LATE",\n        "address": 0x01C,\n'
                            '        "access": "RW",', '"name": "WINDOW_LATE",\n        "address": 0x01C,\n'
                            '        "access": "RO",')
        self.assert_caught(root, r"^FAIL host/fhhost/registers\.py: WINDOW_LATE access RO, map RW$",
                           r"^FAIL host/fhhost/registers\.py:\d+: differs from the generator's output")

    def test_literal_address(self):
        root = self.planted("rtl/core/fh_regs.sv", "WINDOW_LATE_ADDRESS: window_late",
                            "12'h01C: window_late")
        self.assert_caught(root, r"^FAIL rtl/core/fh_regs\.sv:\d+: literal register address 12'h01C "
                                 r"in the address decode$",
                           r"^FAIL rtl/core/fh_regs\.sv: WINDOW_LATE \(RW\) is not written through "
                           r"WINDOW_LATE_ADDRESS$")

    def test_literal_reset(self):
        root = self.planted("rtl/core/fh_regs.sv", "window_early <= WINDOW_EARLY_RESET;",
                            "window_early <= 32'd3700;")
        self.assert_caught(root, r"^FAIL rtl/core/fh_regs\.sv:\d+: window_early \(WINDOW_EARLY\) resets to "
                                 r"32'd3700, not to a WINDOW_EARLY reset constant of fh_regmap_pkg$")

    def test_literal_field(self):
        root = self.planted("rtl/core/fh_regs.sv",
                            "gain <= pwdata[ESTIMATOR_GAIN_LSB +: ESTIMATOR_GAIN_WIDTH];", "gain <= pwdata[7:0];")
        self.assert_caught(root, r"^FAIL rtl/core/fh_regs\.sv:\d+: literal field position pwdata\[7:0\]$")

    def test_manual_unparsed_row(self):
        root = self.planted("doc/interface.rst", "     - ``HOLD_LIMIT``\n     - RW",
                            "     - ``HOLD_LIMIT``\n     - R/W")
        self.assert_caught(root, r"^FAIL doc/interface\.rst:\d+: cannot parse the access 'R/W'$")

    def test_manual_field_bits(self):
        root = self.planted("doc/interface.rst", "7:0 gain, 11:8 acquire_count", "7:0 gain, 12:8 acquire_count")
        self.assert_caught(root, r"^FAIL doc/interface\.rst:\d+: ESTIMATOR field bits 15:12, 12:8, 7:0, "
                                 r"map 15:12, 11:8, 7:0$")

    def test_manual_array_stride(self):
        root = self.planted("doc/interface.rst", "0x100 + 64L + 4k", "0x100 + 32L + 4k")
        self.assert_caught(root, r"^FAIL doc/interface\.rst:\d+: LINK_COUNT address terms 32L \+ 4k, "
                                 r"map 64L \+ 4k$")

    def test_manual_counter(self):
        root = self.planted("doc/interface.rst", "     - late fragments (including expired)",
                            "     - late fragments")
        self.assert_caught(root, r"^FAIL doc/interface\.rst:\d+: 'Per-link counters' k \[4\] counts "
                                 r"'late fragments', map 'late fragments \(including expired\)'$")

    def test_testbench_function(self):
        root = self.planted("tb/top/fh_tb_regmap.svh", "\"HOLD_LIMIT\":           return 'h020;",
                            "\"HOLD_LIMIT\":           return 'h024;")
        self.assert_caught(root, r"^FAIL tb/top/fh_tb_regmap\.svh:\d+: differs from the generator's output")

    def test_testbench_literal_address(self):
        root = self.planted("tb/top/fh_tb_flow.svh", 'reg_read("HRAM_STATUS", status);',
                            "reg_read_address('h05C, status);")
        self.assert_caught(root, r"^FAIL tb/top/fh_tb_flow\.svh:\d+: literal register address 'h05C, not taken "
                                 r"from the map$")

    def test_unit_literal_address(self):
        root = self.planted("tb/unit/regs/tb_regs.sv", "paddr == MDIO_COMMAND_ADDRESS", "paddr == 12'h060")
        self.assert_caught(root, r"^FAIL tb/unit/regs/tb_regs\.sv:\d+: literal register address 12'h060, not taken "
                                 r"from the map$")

    def test_command_word_address(self):
        root = self.planted("tests/cases/domain_resets.svh", """u_usb.to_fpga.push_back(16'(reg_address("ID")));""",
                            "u_usb.to_fpga.push_back(16'h0000);")
        self.assert_caught(root, r"^FAIL tests/cases/domain_resets\.svh:\d+: literal register address 16'h0000, "
                                 r"not taken from the map$")

    def test_map_overlap(self):
        root = self.planted("regmap/registers.json", '"address": "0x018"', '"address": "0x014"')
        status, output = self.run_check(root)
        self.assertEqual(status, 2, output)
        self.assertRegex(output, r"FAIL regmap/registers\.json: address 0x014: belongs to DEADLINE_OFFSET "
                                 r"and WINDOW_EARLY")

    def test_map_reset_outside_fields(self):
        root = self.planted("regmap/registers.json", '"reset": "0x00000DF2"', '"reset": "0x00010DF2"')
        status, output = self.run_check(root)
        self.assertEqual(status, 2, output)
        self.assertRegex(output, r"FAIL regmap/registers\.json: register SYMBOL_PERIOD: reset 0x00010DF2 sets "
                                 r"bits outside its fields")

    def test_map_counter_count(self):
        root = self.planted("regmap/registers.json", '{"name": "k", "size": 8, "stride": 4}',
                            '{"name": "k", "size": 9, "stride": 4}')
        status, output = self.run_check(root)
        self.assertEqual(status, 2, output)
        self.assertRegex(output, r"FAIL regmap/registers\.json: array CLASS_COUNT: its last index is not k of "
                                 r"size 8, the counters of table class")


if __name__ == "__main__":
    unittest.main(verbosity=2)
