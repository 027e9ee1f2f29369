SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

BUILD ?= build
export TMPDIR := /tmp

PACKAGES := rtl/core/fh_pkg.sv $(sort $(wildcard rtl/common/*_pkg.sv))
COMMON := $(filter-out $(PACKAGES),$(sort $(wildcard rtl/common/*.sv)))
CORE := $(filter-out $(PACKAGES),$(sort $(wildcard rtl/core/*.sv rtl/core/*/*.sv)))
CHIP_CELLS := $(sort $(wildcard rtl/cells/chip/*.sv))
ECP5_CELLS := $(sort $(wildcard rtl/cells/ecp5/*.sv))
SHELL_RTL := $(sort $(wildcard rtl/shell/*.sv))

# subsystem with the chip cell models, top level with the prototype mapping
CHIP_SOURCES := $(PACKAGES) $(CHIP_CELLS) $(COMMON) $(CORE)
FPGA_SOURCES := $(PACKAGES) $(ECP5_CELLS) $(COMMON) $(CORE) $(SHELL_RTL)

# primitive declarations of the installed Yosys, read in place
YOSYS_DATDIR := $(shell yosys-config --datdir)
ECP5_LIBRARY := $(YOSYS_DATDIR)/ecp5/cells_bb.v $(YOSYS_DATDIR)/ecp5/common_sim.vh $(CURDIR)/flow/ecp5_dp16kd.sv

SEED ?= 1
DEVICE_FLAGS := --85k --package CABGA381 --speed 8
LPF := constraints/fh_top.lpf

.PHONY: test lint model-test model-mutants synth pack check-io-registers clean

# the top-level testbench build is the longest step, so it starts first
test: tb-build sim-host lint model-test model-mutants cells-test shell-test link-test store-test sorter-test egress-test usb-test regs-test trace-test hram-test events-test sim sim-selftest sim-xcheck synth pack check-io-registers check-pins check-flow-settings flow-test mutants-test mutants host-selftest host-test check-regmap check-regmap-selftest

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --top-module fh_core $(CHIP_SOURCES)
	@echo "lint: fh_core clean"

model-test:
	cd model && python3 -m unittest discover -s tests -t . 2>&1 | tail -n 5

# every model unit test against the wrong variants of the model (about 4 minutes)
model-mutants:
	PYTHONPATH=model python3 -m fhmodel.mutants

$(BUILD)/synth/fh_top.json: $(FPGA_SOURCES) flow/synth.ys
	mkdir -p $(BUILD)/synth
	printf '%s\n' $(abspath $(FPGA_SOURCES)) > $(BUILD)/synth/sources.f
	printf -- '-v %s\n' $(ECP5_LIBRARY) > $(BUILD)/synth/ecp5_library.f
	echo '--blackboxed-module TRELLIS_IO' >> $(BUILD)/synth/ecp5_library.f
	cd $(BUILD)/synth && yosys -q -l synth.log -s $(CURDIR)/flow/synth.ys \
	  -p 'tee -q -o utilization.txt stat' >/dev/null
	@grep -E "Number of cells|LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D|EHXPLLL" $(BUILD)/synth/utilization.txt | head -n 20

synth: $(BUILD)/synth/fh_top.json

pack: $(BUILD)/synth/fh_top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only \
	  --write $(BUILD)/pack/fh_top_packed.json --log $(BUILD)/pack/pack.log
	python3 scripts/check_pack.py $(BUILD)/pack/pack.log

# every register of the usb fifo pads in its pad's I/O cell, here on the
# packed design and in pnr on the routed one
USB_PAD_REGISTERS := --input 'usb_data[15:0]' --input usb_rxf_n --input usb_txe_n \
  --output 'usb_data[15:0]' --output usb_rd_n --output usb_wr_n --output usb_oe_n \
  --tristate 'usb_data[15:0]' --tristate 'usb_be[1:0]'

check-io-registers: pack
	python3 scripts/flow/io_registers.py --netlist $(BUILD)/pack/fh_top_packed.json $(USB_PAD_REGISTERS) \
	  --title "USB pad registers, packed design" --out $(BUILD)/pack/io_registers.md > /dev/null \
	  || { cat $(BUILD)/pack/io_registers.md 2>/dev/null; exit 1; }
	@head -n 3 $(BUILD)/pack/io_registers.md | tail -n 1

-include tb/cells/cells.mk
-include tb/shell/shell.mk
-include tb/unit/store/store.mk
-include tb/unit/sorter/sorter.mk
-include murphi/model.mk
-include tb/top/top.mk
-include flow/ooc.mk
-include flow/pnr.mk
-include tb/unit/link/link.mk
-include tb/unit/egress/egress.mk
-include tb/unit/usb/usb.mk
-include tb/unit/regs/regs.mk
-include tb/unit/trace/trace.mk
-include tb/unit/hram/hram.mk
-include tb/unit/events/events.mk
-include tests/mutants/mutants.mk
-include host/host.mk
-include regmap/regmap.mk

clean:
	rm -rf $(BUILD)/*
