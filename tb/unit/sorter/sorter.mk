# sorter unit testbench, run from the repository root
SORTER_BUILD ?= $(or $(BUILD),build)/sorter/sim
SORTER_SEEDS ?= 1 2 3 4
SORTER_SOURCES := rtl/core/fh_pkg.sv rtl/common/fh_secded_pkg.sv rtl/common/fh_secded_enc.sv \
  rtl/common/fh_secded_dec.sv rtl/common/fh_ecc_word_encoder.sv rtl/common/fh_ecc_word_decoder.sv \
  rtl/common/fh_ecc_sram_1c.sv rtl/common/fh_serial_div.sv rtl/common/fh_event_merge.sv rtl/cells/chip/cell_sram_1c.sv \
  $(sort $(wildcard rtl/core/sorter/*.sv)) rtl/core/store/fh_slot_audit.sv

.PHONY: sorter-test

$(SORTER_BUILD)/obj/Vtb_fh_sorter: $(SORTER_SOURCES) tb/unit/sorter/tb_fh_sorter.sv
	mkdir -p $(SORTER_BUILD)
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	  --top-module tb_fh_sorter -Mdir $(SORTER_BUILD)/obj $(SORTER_SOURCES) tb/unit/sorter/tb_fh_sorter.sv \
	  > $(SORTER_BUILD)/build.log 2>&1 || { grep -v "^ " $(SORTER_BUILD)/build.log | head -n 40; exit 1; }

# each seed runs its own random traffic
sorter-test: $(SORTER_BUILD)/obj/Vtb_fh_sorter
	for seed in $(SORTER_SEEDS); do \
	  $(SORTER_BUILD)/obj/Vtb_fh_sorter +seed=$$seed > $(SORTER_BUILD)/seed$$seed.log 2>&1 \
	    || { tail -n 20 $(SORTER_BUILD)/seed$$seed.log; exit 1; }; \
	  grep -q "^PASS tb_fh_sorter" $(SORTER_BUILD)/seed$$seed.log || { tail -n 20 $(SORTER_BUILD)/seed$$seed.log; exit 1; }; \
	  grep "symbols taken" $(SORTER_BUILD)/seed$$seed.log; \
	done

# Insertion bound with both classes: eight takes and seven control insertions
# ahead of a 1,440-byte fragment. The run with the trace merge holding each
# record eight cycles instead of one stretches the operations and must break
# the bound.
SORTER_CLASSES_SOURCES := $(filter-out tb/unit/sorter/tb_fh_sorter.sv,$(SORTER_SOURCES))

.PHONY: sorter-classes-test

$(SORTER_BUILD)/classes/Vtb_fh_sorter_classes: $(SORTER_CLASSES_SOURCES) tb/unit/sorter/tb_fh_sorter_classes.sv
	mkdir -p $(SORTER_BUILD)/classes
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	  --top-module tb_fh_sorter_classes -Mdir $(SORTER_BUILD)/classes -o Vtb_fh_sorter_classes \
	  $(SORTER_CLASSES_SOURCES) tb/unit/sorter/tb_fh_sorter_classes.sv \
	  > $(SORTER_BUILD)/classes/build.log 2>&1 || { grep -v "^ " $(SORTER_BUILD)/classes/build.log | head -n 40; exit 1; }

sorter-classes-test: $(SORTER_BUILD)/classes/Vtb_fh_sorter_classes
	$< > $(SORTER_BUILD)/classes/run.log 2>&1 || { tail -n 20 $(SORTER_BUILD)/classes/run.log; exit 1; }
	grep -q "^PASS tb_fh_sorter_classes" $(SORTER_BUILD)/classes/run.log || { tail -n 20 $(SORTER_BUILD)/classes/run.log; exit 1; }
	grep "accepted" $(SORTER_BUILD)/classes/run.log
	$< +record_hold=8 > $(SORTER_BUILD)/classes/planted.log 2>&1 || true
	grep -q "above the bound" $(SORTER_BUILD)/classes/planted.log \
	  || { echo "sorter-classes-test: the planted hold was not reported"; tail -n 20 $(SORTER_BUILD)/classes/planted.log; exit 1; }
	@echo "sorter-classes-test: the planted eight-cycle record hold broke the bound"

sorter-test: sorter-classes-test

# Planted faults on seed 1: drain_idle built without the symbol table, and
# failed next-page lookups that never reach the lane engines. Each must be
# reported.
.PHONY: sorter-planted-test

sorter-planted-test: $(SORTER_BUILD)/obj/Vtb_fh_sorter
	$< +seed=1 +plant_drain_gap > $(SORTER_BUILD)/planted_drain.log 2>&1 || true
	grep -q "drain idle with no fragment in custody" $(SORTER_BUILD)/planted_drain.log \
	  || { echo "sorter-planted-test: the drain-idle gap was not reported"; tail -n 20 $(SORTER_BUILD)/planted_drain.log; exit 1; }
	$< +seed=1 +plant_walk_silent > $(SORTER_BUILD)/planted_walk.log 2>&1 || true
	grep -q "behind a failed lookup not poisoned" $(SORTER_BUILD)/planted_walk.log \
	  || { echo "sorter-planted-test: the unpoisoned walk was not reported"; tail -n 20 $(SORTER_BUILD)/planted_walk.log; exit 1; }
	@echo "sorter-planted-test: both planted faults reported"

sorter-test: sorter-planted-test
