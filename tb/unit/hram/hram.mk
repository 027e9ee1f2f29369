# HyperRAM controller unit: fh_hram with the prototype PHY against the device model, run from the repository root
HRAM_BUILD ?= $(or $(BUILD),build)/hram/sim

# each planted fault and the message that must report it (+ stands for a space)
HRAM_PLANTS := latency:ERROR+.*trace_rd_valid+13+cycles flush_age:ERROR+.*when+the+oldest+waited \
  retry_wait:ERROR+.*calibration+retried first_tap:ERROR+.*after+the+first+calibration \
  burst_room:ERROR+.*crosses+a+multiple+of+16 layout:ERROR+.*ring+word outputs:ERROR+.*ring_read+steps \
  outputs:ERROR+.*readout+FIFO+holds+65 check_read:ERROR+.*after+the+calibration+retried

.PHONY: hram-test

hram-test:
	mkdir -p $(HRAM_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir $(HRAM_BUILD) -o tb_fh_hram \
	  --top-module tb -y rtl/cells/chip -y rtl/common -y rtl/core/hram rtl/common/fh_secded_pkg.sv \
	  tb/top/fh_tb_pkg.sv rtl/core/fh_hram.sv rtl/core/fh_event_cross.sv rtl/shell/fh_hram_phy.sv \
	  tb/shell/ecp5_prims_sim.sv tb/top/hyperram_model.sv tb/unit/hram/tb_fh_hram.sv \
	  > $(HRAM_BUILD)/build.log 2>&1 || { tail -n 20 $(HRAM_BUILD)/build.log; exit 1; }
	$(HRAM_BUILD)/tb_fh_hram | tee $(HRAM_BUILD)/run.log | tail -n 3
	grep -q "^PASS hram" $(HRAM_BUILD)/run.log
	for entry in $(HRAM_PLANTS); do \
	  plant=$${entry%%:*}; message=$${entry#*:}; \
	  $(HRAM_BUILD)/tb_fh_hram +plant=$$plant > $(HRAM_BUILD)/plant_$$plant.log; \
	  if grep -q "^FAIL hram" $(HRAM_BUILD)/plant_$$plant.log && grep -q "^$${message//+/ }" $(HRAM_BUILD)/plant_$$plant.log; \
	  then echo "hram-test: planted $$plant reported as $${message//+/ }"; \
	  else echo "hram-test: planted $$plant not reported as $${message//+/ }"; exit 1; fi; \
	done
