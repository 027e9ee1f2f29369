# USB bridge unit: back-to-back commands through an FT600 model, run from the repository root
USB_BUILD ?= $(or $(BUILD),build)/usb/sim
USB_FLAGS_BUILD ?= $(or $(BUILD),build)/usb/flags
USB_CELLS := rtl/cells/chip/cell_sync.sv rtl/cells/chip/cell_pad_reg.sv
USB_FLAGS_SOURCES := tb/top/fh_tb_pkg.sv tb/top/ft600_model.sv $(USB_CELLS) \
  rtl/core/fh_usb_bridge.sv tb/unit/usb/tb_usb_flags.sv

.PHONY: usb-test usb-flags-test

usb-test: usb-flags-test
	mkdir -p $(USB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(USB_BUILD) -o tb_usb_bridge \
	  --top-module tb $(USB_CELLS) rtl/core/fh_usb_bridge.sv tb/unit/usb/tb_usb_bridge.sv \
	  > $(USB_BUILD)/build.log 2>&1 || { tail -n 20 $(USB_BUILD)/build.log; exit 1; }
	$(USB_BUILD)/tb_usb_bridge | tee $(USB_BUILD)/run.log | tail -n 2
	grep -q "^PASS usb" $(USB_BUILD)/run.log

	# pad registers, a WR# copy, a queue flag and the queue's write edge a cycle behind what they
	# follow, each of which the bridge's own comparisons must report
	mkdir -p $(USB_BUILD)/late_pad
	sed -e 's/\.d     ({rd_n_next, oe_n_next, wr_n_next}),/.d     ({rd_n_next, oe_n_next, wr_n}),/' \
	  -e 's/\.d     (data_out_next),/.d     (data_out),/' \
	  -e 's/\.d     ({18{data_off_next}}),/.d     ({18{!data_oe}}),/' \
	  -e 's/else strobe_oe_n <= oe_n_next;/else strobe_oe_n <= oe_n;/' \
	  -e 's/else queued_now <= queue_confirm ? now_if_confirm : now_if_refused;/else queued_now <= tx_head != tx_tail;/' \
	  -e 's/always_ff @(posedge usb_clk) queue_write_edge <= !wr_n;/always_ff @(posedge usb_clk) queue_write_edge <= write_edge;/' \
	  rtl/core/fh_usb_bridge.sv > $(USB_BUILD)/late_pad/fh_usb_bridge.sv
	test $$(diff rtl/core/fh_usb_bridge.sv $(USB_BUILD)/late_pad/fh_usb_bridge.sv | grep -c '^>') -eq 6
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(USB_BUILD)/late_pad -o tb_usb_bridge \
	  --top-module tb $(USB_CELLS) $(USB_BUILD)/late_pad/fh_usb_bridge.sv tb/unit/usb/tb_usb_bridge.sv \
	  > $(USB_BUILD)/late_pad/build.log 2>&1 || { tail -n 20 $(USB_BUILD)/late_pad/build.log; exit 1; }
	$(USB_BUILD)/late_pad/tb_usb_bridge +verilator+error+limit+100000 > $(USB_BUILD)/late_pad/run.log 2>&1 || true
	for message in "strobe pad registers .* differ from their fabric twins" \
	  "data pad registers .* differ from their fabric twin" "enable pad registers .* differ from their fabric twin" \
	  "the WR# copies of the bridge state differ from the originals" \
	  "the registered queue flags disagree with the pointers" \
	  "the queue's copy of the write edge differs from the original"; do \
	  grep -q "fh_usb_bridge: $$message" $(USB_BUILD)/late_pad/run.log \
	    || { echo "usb-test: not reported: $$message"; tail -n 5 $(USB_BUILD)/late_pad/run.log; exit 1; }; \
	done
	@echo "usb-test: the late strobe, data and enable pad registers, WR# copy, queue flag and queue write edge were each reported"

# The bridge under random TXE# and RXF# pulses, then twice with the pulses
# hidden from the bridge, where the words lost or taken from an empty FIFO
# must be reported.
usb-flags-test:
	mkdir -p $(USB_FLAGS_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir $(USB_FLAGS_BUILD) \
	  -o tb_usb_flags --top-module tb_usb_flags $(USB_FLAGS_SOURCES) \
	  > $(USB_FLAGS_BUILD)/build.log 2>&1 || { tail -n 20 $(USB_FLAGS_BUILD)/build.log; exit 1; }
	timeout 600 $(USB_FLAGS_BUILD)/tb_usb_flags > $(USB_FLAGS_BUILD)/run.log 2>&1 || true
	grep -E "^ *[0-9.]+ us  (usb|ft600):|^ERROR" $(USB_FLAGS_BUILD)/run.log | head -n 12
	grep -q "^PASS usb_flags" $(USB_FLAGS_BUILD)/run.log
	timeout 600 $(USB_FLAGS_BUILD)/tb_usb_flags +plant=txe_hidden +commands=200 +resets=0 \
	  > $(USB_FLAGS_BUILD)/plant_txe.log 2>&1 || true
	grep -q "^FAIL usb_flags" $(USB_FLAGS_BUILD)/plant_txe.log \
	  && grep -q "taken before it is written again" $(USB_FLAGS_BUILD)/plant_txe.log \
	  && grep -q "trace_sent at .* with no word taken" $(USB_FLAGS_BUILD)/plant_txe.log \
	  || { echo "usb-flags-test: a bridge blind to TXE# pulses was not reported"; exit 1; }
	timeout 600 $(USB_FLAGS_BUILD)/tb_usb_flags +plant=rxf_hidden +commands=200 +resets=0 \
	  > $(USB_FLAGS_BUILD)/plant_rxf.log 2>&1 || true
	grep -q "^FAIL usb_flags" $(USB_FLAGS_BUILD)/plant_rxf.log && grep -q "^ERROR" $(USB_FLAGS_BUILD)/plant_rxf.log \
	  || { echo "usb-flags-test: a bridge blind to RXF# pulses was not reported"; exit 1; }
	@echo "usb-flags-test: both planted bridges reported"
