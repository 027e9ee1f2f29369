# egress unit testbenches, run from the repository root
EGRESS_BUILD ?= $(or $(BUILD),build)/egress/sim
EGRESS_RTL ?= rtl/core/egress
EGRESS_SOURCES = $(EGRESS_EXTRA) rtl/core/fh_pkg.sv rtl/common/fh_crc32_pkg.sv rtl/common/fh_secded_pkg.sv \
  $(EGRESS_RTL)/fh_crc32_term.sv $(EGRESS_RTL)/fh_lane_buffer.sv $(EGRESS_RTL)/fh_lane_framer.sv $(EGRESS_RTL)/fh_egress_side.sv $(EGRESS_RTL)/fh_startup.sv
EGRESS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -y rtl/cells/chip -y rtl/common

.PHONY: egress-test egress-side-test egress-startup-test egress-startup-left-slip egress-lane-buffer-test

egress-test: egress-side-test egress-startup-test egress-startup-left-slip egress-lane-buffer-test

egress-side-test:
	mkdir -p $(EGRESS_BUILD)
	$(EGRESS_VERILATOR) --Mdir $(EGRESS_BUILD)/side -o tb_egress_side --top-module tb_egress_side \
	  $(EGRESS_SOURCES) tb/unit/egress/tb_egress_side.sv
	$(EGRESS_BUILD)/side/tb_egress_side

egress-startup-test:
	mkdir -p $(EGRESS_BUILD)
	$(EGRESS_VERILATOR) --Mdir $(EGRESS_BUILD)/startup -o tb_egress_startup --top-module tb_egress_startup \
	  $(EGRESS_SOURCES) rtl/core/fh_stop_release.sv tb/unit/egress/tb_egress_startup.sv
	$(EGRESS_BUILD)/startup/tb_egress_startup

# the left divider late on every attempt, which every marker check must see
egress-startup-left-slip: egress-startup-test
	$(EGRESS_BUILD)/startup/tb_egress_startup +left_slip

egress-lane-buffer-test:
	mkdir -p $(EGRESS_BUILD)
	$(EGRESS_VERILATOR) --Mdir $(EGRESS_BUILD)/lane_buffer -o tb_lane_buffer --top-module tb_lane_buffer \
	  $(EGRESS_SOURCES) tb/unit/egress/tb_lane_buffer.sv
	$(EGRESS_BUILD)/lane_buffer/tb_lane_buffer
