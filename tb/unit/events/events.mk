# event crossing unit: pulses counted across unrelated clocks and resets, run from the repository root
EVENTS_BUILD ?= $(or $(BUILD),build)/events
EVENTS_SOURCES := rtl/core/fh_event_cross.sv tb/unit/events/tb_event_cross.sv

# source and destination periods in ps, the destination faster in the last two
EVENTS_CLOCKS := 6667:20000 10000:20000 7500:20000 20000:7500 13000:6667
EVENTS_SEEDS := 1 2 3 4
EVENTS_ICARUS_CLOCKS := 6667:20000 20000:7500

.PHONY: events-test

events-test:
	mkdir -p $(EVENTS_BUILD)/verilator $(EVENTS_BUILD)/icarus
	verilator --binary --timing --timescale 1ns/1ps -DFH_SYNC_RANDOM_DELAY -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(EVENTS_BUILD)/verilator -o tb_event_cross --top-module tb_event_cross -y rtl/cells/chip $(EVENTS_SOURCES) \
	  > $(EVENTS_BUILD)/verilator/build.log 2>&1 || { tail -n 20 $(EVENTS_BUILD)/verilator/build.log; exit 1; }
	iverilog -g2012 -DFH_SYNC_RANDOM_DELAY -s tb_event_cross -y rtl/cells/chip -Y .sv \
	  -o $(EVENTS_BUILD)/icarus/tb_event_cross.vvp $(EVENTS_SOURCES) \
	  > $(EVENTS_BUILD)/icarus/build.log 2>&1 || { cat $(EVENTS_BUILD)/icarus/build.log; exit 1; }
	for clocks in $(EVENTS_CLOCKS); do for seed in $(EVENTS_SEEDS); do \
	  log=$(EVENTS_BUILD)/verilator/run_$${clocks%:*}_$${clocks#*:}_$$seed.log; \
	  $(EVENTS_BUILD)/verilator/tb_event_cross +src_ps=$${clocks%:*} +dst_ps=$${clocks#*:} +seed=$$seed > $$log 2>&1 \
	    && grep -q "^PASS events" $$log \
	    || { grep -m 24 "^ERROR" $$log || true; grep -E "^FAIL|^kind|: [0-9]+ errors$$" $$log || true; \
	         echo "events-test: Verilator, src_clk $${clocks%:*} ps, dst_clk $${clocks#*:} ps, seed $$seed failed"; exit 1; }; \
	done; done
	for clocks in $(EVENTS_ICARUS_CLOCKS); do \
	  log=$(EVENTS_BUILD)/icarus/run_$${clocks%:*}_$${clocks#*:}.log; \
	  vvp -n $(EVENTS_BUILD)/icarus/tb_event_cross.vvp +src_ps=$${clocks%:*} +dst_ps=$${clocks#*:} +seed=1 > $$log 2>&1 \
	    && grep -q "^PASS events" $$log \
	    || { grep -m 24 "^ERROR" $$log || true; grep -E "^FAIL|^kind|: [0-9]+ errors$$" $$log || true; \
	         echo "events-test: Icarus, src_clk $${clocks%:*} ps, dst_clk $${clocks#*:} ps failed"; exit 1; }; \
	done
	@grep -h "^PASS events" $(EVENTS_BUILD)/verilator/run_6667_20000_1.log
	@echo "events-test: $(words $(EVENTS_CLOCKS)) clock pairs with $(words $(EVENTS_SEEDS)) seeds each in Verilator and $(words $(EVENTS_ICARUS_CLOCKS)) in Icarus passed"
