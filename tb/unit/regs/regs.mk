# register block unit: counter reads, clears and saturation against a reference count, run from the repository root
REGS_BUILD ?= $(or $(BUILD),build)/regs/sim

# each planted fault and the message that must report it
# (+ stands for a space)
REGS_PLANTS := slip:ERROR+counter error_event:ERROR+counter+149+at+354 ring_read:ERROR+register+054 \
  mdio_busy:ERROR+mdio_start+while+a+frame+runs wrap:ERROR+counter+148+at+350 \
  wait_limit:ERROR+read+of+[0-9a-f]*+held+pready+low class_address:ERROR+counter+20[89]+at+4c[04]

.PHONY: regs-test

regs-test:
	mkdir -p $(REGS_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir $(REGS_BUILD) -o tb_regs \
	  --top-module tb -y rtl/cells/chip -y rtl/common rtl/core/fh_pkg.sv rtl/common/fh_secded_pkg.sv \
	  rtl/core/fh_regs.sv tb/unit/regs/tb_regs.sv > $(REGS_BUILD)/build.log 2>&1 || { tail -n 20 $(REGS_BUILD)/build.log; exit 1; }
	$(REGS_BUILD)/tb_regs | tee $(REGS_BUILD)/run.log | tail -n 3
	grep -q "^PASS regs" $(REGS_BUILD)/run.log
	for entry in $(REGS_PLANTS); do \
	  plant=$${entry%%:*}; message=$${entry#*:}; \
	  $(REGS_BUILD)/tb_regs +plant=$$plant > $(REGS_BUILD)/plant_$$plant.log; \
	  if grep -q "^FAIL regs" $(REGS_BUILD)/plant_$$plant.log && grep -q "^$${message//+/ }" $(REGS_BUILD)/plant_$$plant.log; \
	  then echo "regs-test: planted $$plant reported"; \
	  else echo "regs-test: planted $$plant not reported"; exit 1; fi; \
	done
