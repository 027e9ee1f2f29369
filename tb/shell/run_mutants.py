#!/usr/bin/env python3
"""Build broken copies of the shell and require the testbench to fail on each."""

import argparse
import subprocess
import sys
from pathlib import Path

MUTANTS = [
    ("serializer sends bit 4p+3 first", "rtl/shell/fh_lvds_side.sv",
     ".D0   (data_q[4*pair]),", ".D0   (data_q[4*pair+3]),"),
    ("serializer repeats bit 4p+1", "rtl/shell/fh_lvds_side.sv",
     ".D2   (data_q[4*pair+2]),", ".D2   (data_q[4*pair+1]),"),
    ("receive nibbles swapped", "rtl/shell/fh_rgmii.sv",
     "gmii_rxd   <= {rx_fall[3:0], rx_rise[3:0]};",
     "gmii_rxd   <= {rx_rise[3:0], rx_fall[3:0]};"),
    ("receive error taken without the xor", "rtl/shell/fh_rgmii.sv",
     "gmii_rx_er <= rx_rise[4] ^ rx_fall[4];", "gmii_rx_er <= rx_fall[4];"),
    ("transmit control without the xor", "rtl/shell/fh_rgmii.sv",
     "{1'b0, gmii_tx_en ^ gmii_tx_er, gmii_txd[7:4]}", "{1'b0, gmii_tx_en, gmii_txd[7:4]}"),
    ("core clock divider wrong", "rtl/shell/fh_top.sv",
     ".CLKOS_DIV     (12),", ".CLKOS_DIV     (11),"),
    ("hyperram clock not shifted", "rtl/shell/fh_top.sv",
     ".CLKOS3_SHIFT  (12)", ".CLKOS3_SHIFT  (0)"),
    ("core reset reaches the transmit domain", "rtl/core/fh_clocks.sv",
     "assign tx_request_n         = global_rst_n & ~soft_reset[8];",
     "assign tx_request_n         = core_request_n & ~soft_reset[8];"),
    ("core reset reaches the whole-chip synchronizer", "rtl/core/fh_clocks.sv",
     ".rst_n_in  (global_rst_n),", ".rst_n_in  (core_request_n),"),
    ("soft reset bits shifted", "rtl/core/fh_clocks.sv",
     "assign usb_request_n        = global_rst_n & ~soft_reset[11];",
     "assign usb_request_n        = global_rst_n & ~soft_reset[12];"),
    ("hyperram chip select not forced in reset", "rtl/shell/fh_top.sv",
     "assign hram_cs_n_idle = core_hram_cs_n | ~hram_pin_rst_n;",
     "assign hram_cs_n_idle = core_hram_cs_n;"),
    ("hyperram output bytes swapped", "rtl/shell/fh_hram_phy.sv",
     ".D0   (dq_out[8 + bit_index]),", ".D0   (dq_out[bit_index]),"),
    ("hyperram capture samples swapped", "rtl/shell/fh_hram_phy.sv",
     "dq_in <= {rise_sample[7:0], fall_sample[7:0]};", "dq_in <= {fall_sample[7:0], rise_sample[7:0]};"),
    ("hyperram delay lines step the wrong way", "rtl/shell/fh_hram_phy.sv",
     "delay_direction <= read_delay < delay_tap;", "delay_direction <= read_delay > delay_tap;"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    passed = failed = 0
    for number, (name, target, old, new) in enumerate(MUTANTS):
        if target not in args.files:
            print(f"FAIL {name}: {target} is not in the testbench file list")
            failed += 1
            continue
        source = Path(target).read_text()
        if source.count(old) != 1:
            print(f"FAIL {name}: the line to change is not found exactly once in {target}")
            failed += 1
            continue
        folder = args.build / f"mutant{number:02d}"
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / Path(target).name
        copy.write_text(source.replace(old, new))
        files = [str(copy) if path == target else path for path in args.files]
        image = folder / "fh_top_tb.vvp"
        build = subprocess.run(["iverilog", "-g2012", "-s", "fh_top_tb", "-o", str(image)] + files,
                               capture_output=True, text=True)
        if build.returncode != 0:
            print(f"FAIL {name}: does not build\n{build.stdout}{build.stderr}")
            failed += 1
            continue
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                             timeout=600)
        log = run.stdout + run.stderr
        (folder / "run.log").write_text(log)
        caught = run.returncode != 0 and "fh_top_tb: PASS" not in log
        first = next((line for line in log.splitlines() if line.startswith("FAIL")), "")
        if caught:
            passed += 1
            print(f"ok   {name}: {first}")
        else:
            failed += 1
            print(f"FAIL {name}: the testbench passed a broken shell")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
