SHELL_UNIT_BUILD := $(or $(BUILD),build)/shell
SHELL_UNIT_CELLS ?= rtl/cells/ecp5

SHELL_UNIT_RTL := rtl/core/fh_clocks.sv rtl/core/fh_stop_release.sv rtl/common/fh_reset_stage.sv rtl/shell/fh_pll.sv \
                  rtl/shell/fh_rgmii.sv rtl/shell/fh_lvds_side.sv rtl/shell/fh_hram_phy.sv rtl/shell/fh_top.sv
SHELL_UNIT_CELL_FILES := $(addprefix $(SHELL_UNIT_CELLS)/,cell_clock_stop.sv cell_clock_div2.sv cell_reset_sync.sv cell_sync.sv)
SHELL_UNIT_CHIP_CELLS := $(addprefix rtl/cells/chip/,cell_clock_stop.sv cell_clock_div2.sv cell_reset_sync.sv cell_sync.sv)
SHELL_UNIT_TB_FILES := tb/shell/ecp5_prims_sim.sv $(SHELL_UNIT_CELL_FILES) $(SHELL_UNIT_RTL) \
                       tb/shell/fh_core_stub.sv tb/shell/fh_top_tb.sv

.PHONY: shell-test shell-pins shell-lint shell-sim shell-sim-verilator shell-sim-icarus shell-mutants

shell-test: shell-pins shell-lint shell-sim shell-mutants

shell-pins:
	python3 scripts/pinplan/test_pinplan.py

shell-lint:
	verilator --lint-only -Wall --timing --top-module fh_top tb/shell/lint.vlt tb/shell/ecp5_prims_sim.sv \
	  $(SHELL_UNIT_CELL_FILES) tb/shell/fh_core_stub.sv $(SHELL_UNIT_RTL)
	verilator --lint-only -Wall --top-module fh_clocks $(SHELL_UNIT_CHIP_CELLS) rtl/core/fh_clocks.sv rtl/core/fh_stop_release.sv

shell-sim: shell-sim-verilator shell-sim-icarus

shell-sim-verilator:
	mkdir -p $(SHELL_UNIT_BUILD)/sim
	TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fh_top_tb --Mdir $(SHELL_UNIT_BUILD)/sim/verilator $(SHELL_UNIT_TB_FILES) \
	  > $(SHELL_UNIT_BUILD)/sim/verilator_build.log 2>&1 \
	  || (tail -40 $(SHELL_UNIT_BUILD)/sim/verilator_build.log; exit 1)
	$(SHELL_UNIT_BUILD)/sim/verilator/Vfh_top_tb > $(SHELL_UNIT_BUILD)/sim/verilator.log 2>&1 \
	  || (tail -40 $(SHELL_UNIT_BUILD)/sim/verilator.log; exit 1)
	grep -q '^fh_top_tb: PASS' $(SHELL_UNIT_BUILD)/sim/verilator.log
	grep 'passed, .* failed' $(SHELL_UNIT_BUILD)/sim/verilator.log

shell-sim-icarus:
	mkdir -p $(SHELL_UNIT_BUILD)/sim
	iverilog -g2012 -s fh_top_tb -o $(SHELL_UNIT_BUILD)/sim/fh_top_tb.vvp $(SHELL_UNIT_TB_FILES)
	vvp -n $(SHELL_UNIT_BUILD)/sim/fh_top_tb.vvp > $(SHELL_UNIT_BUILD)/sim/icarus.log 2>&1 \
	  || (tail -40 $(SHELL_UNIT_BUILD)/sim/icarus.log; exit 1)
	grep -q '^fh_top_tb: PASS' $(SHELL_UNIT_BUILD)/sim/icarus.log
	grep 'passed, .* failed' $(SHELL_UNIT_BUILD)/sim/icarus.log

shell-mutants:
	python3 tb/shell/run_mutants.py --build $(SHELL_UNIT_BUILD)/mutants $(SHELL_UNIT_TB_FILES)
