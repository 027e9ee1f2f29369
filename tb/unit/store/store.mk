BUILD ?= build
STORE_BUILD := $(BUILD)/store
STORE_SEEDS ?= 1 2 3
STORE_CYCLES ?= 200000

STORE_RTL := rtl/core/fh_pkg.sv rtl/common/fh_secded_pkg.sv rtl/common/fh_secded_enc.sv \
  rtl/common/fh_secded_dec.sv rtl/core/store/fh_store_write.sv rtl/core/store/fh_store_pages.sv \
  rtl/core/store/fh_store_banks.sv rtl/core/store/fh_store_recovery.sv rtl/core/store/fh_store.sv
STORE_ECP5 := rtl/cells/ecp5/ebr_pdpw16kd.sv rtl/cells/ecp5/ebr_dp16kd.sv rtl/cells/ecp5/ebr_sram_array.sv \
  rtl/cells/ecp5/cell_sram_1c.sv rtl/cells/ecp5/cell_sram_1c_clear.sv

.PHONY: store-lint store-test store-ooc

store-lint:
	verilator --lint-only -Wall --top-module fh_store rtl/cells/chip/cell_sram_1c.sv rtl/cells/chip/cell_sram_1c_clear.sv $(STORE_RTL)
	@echo "store-lint: fh_store clean"

$(STORE_BUILD)/sim/Vtb_fh_store: $(STORE_RTL) rtl/cells/chip/cell_sram_1c.sv rtl/cells/chip/cell_sram_1c_clear.sv tb/unit/store/tb_fh_store.sv
	mkdir -p $(STORE_BUILD)/sim
	TMPDIR=/tmp verilator --binary --timing --assert -j 8 --timescale 1ns/1ps --top-module tb_fh_store \
	  -Mdir $(STORE_BUILD)/sim/obj -o ../Vtb_fh_store \
	  rtl/cells/chip/cell_sram_1c.sv rtl/cells/chip/cell_sram_1c_clear.sv $(STORE_RTL) tb/unit/store/tb_fh_store.sv > $(STORE_BUILD)/sim/build.log 2>&1

# with +plant_no_hold_back a table write to a failed entry reaches the walk
# copy before its second read, which must then be reported
store-test: $(STORE_BUILD)/sim/Vtb_fh_store
	for seed in $(STORE_SEEDS); do \
	  $(STORE_BUILD)/sim/Vtb_fh_store +verilator+seed+$$seed +cycles=$(STORE_CYCLES) \
	    > $(STORE_BUILD)/sim/seed$$seed.log 2>&1 || { tail -n 30 $(STORE_BUILD)/sim/seed$$seed.log; exit 1; }; \
	  grep -E "^(held-back write|PASS)" $(STORE_BUILD)/sim/seed$$seed.log; \
	done
	$(STORE_BUILD)/sim/Vtb_fh_store +verilator+seed+1 +cycles=$(STORE_CYCLES) +plant_no_hold_back \
	  > $(STORE_BUILD)/sim/plant_no_hold_back.log 2>&1 || true
	grep -q "^ERROR cycle [0-9]*: recovery read of page .* its successor on the free list is" \
	  $(STORE_BUILD)/sim/plant_no_hold_back.log \
	  || { echo "store-test: the write past the hold-back was not reported"; exit 1; }
	@echo "store-test: planted no_hold_back reported"

# out of context with the block RAM mapping, core_clk at 67 MHz
store-ooc:
	mkdir -p $(STORE_BUILD)/ooc
	printf '%s\n' $(abspath $(STORE_RTL) $(STORE_ECP5) tb/unit/store/fh_store_ooc.sv) \
	  "-v $$(yosys-config --datdir)/ecp5/cells_bb.v" "-v $(abspath flow/ecp5_dp16kd.sv)" \
	  > $(STORE_BUILD)/ooc/sources.f
	cd $(STORE_BUILD)/ooc && TMPDIR=/tmp yosys -q -l synth.log -s $(CURDIR)/tb/unit/store/ooc.ys > /dev/null
	for seed in $(STORE_SEEDS); do \
	  ( TMPDIR=/tmp nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	      --json $(STORE_BUILD)/ooc/fh_store_ooc.json --freq 67 --seed $$seed \
	      --report $(STORE_BUILD)/ooc/report_s$$seed.json --log $(STORE_BUILD)/ooc/pnr_s$$seed.log \
	      > /dev/null 2>&1; echo $$? > $(STORE_BUILD)/ooc/status_s$$seed ) & \
	done; wait
	python3 tb/unit/store/ooc_report.py $(STORE_BUILD)/ooc $(STORE_SEEDS)
