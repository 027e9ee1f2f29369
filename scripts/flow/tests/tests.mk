SHELL := /bin/bash
BUILD ?= build
DEVICE_FLAGS ?= --85k --package CABGA381 --speed 8
TEST_DIR = $(BUILD)/flow/test
CASE = scripts/flow/tests/crossing_case
LVDS_DIR = $(TEST_DIR)/lvds
ECP5_LIBRARY := $(addprefix -v $(shell yosys-config --datdir)/ecp5/,cells_bb.v common_sim.vh)
export TMPDIR := /tmp

.PHONY: all
.PRECIOUS: $(TEST_DIR)/%/unit.json $(TEST_DIR)/%/report.json $(LVDS_DIR)/%/unit.json $(LVDS_DIR)/%/report.json

# the crossing check on the four builds
all: lvds io $(TEST_DIR)/clean/report.json $(TEST_DIR)/unsynchronized/report.json $(TEST_DIR)/logic_ahead/report.json \
  $(TEST_DIR)/rising_capture/report.json $(TEST_DIR)/stage_faults/report.json
	python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/clean/unit.json --clocks $(CASE).py \
	  --report $(TEST_DIR)/clean/report.json --out $(TEST_DIR)/clean/crossings.md
	grep -q '| reset request: cell_reset_sync |.*| pass |$$' $(TEST_DIR)/clean/crossings.md
	grep -q '| related: fixed-phase related clocks |.*| pass |$$' $(TEST_DIR)/clean/crossings.md
	grep -q ' b_unit_stage.* | reset request: fh_reset_stage |.*| pass |$$' $(TEST_DIR)/clean/crossings.md
	grep -q ' b_link.*| fh_reset_stage.sv:[0-9]* | synchronizer: cell_reset_sync |.*| pass |$$' $(TEST_DIR)/clean/crossings.md
	test $$(sed -n '/^## Reset stages/,/^## Two-clock/p' $(TEST_DIR)/clean/crossings.md | grep -c '| pass |$$') -eq 2
	status=0; python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/stage_faults/unit.json \
	  --clocks $(CASE).py --report $(TEST_DIR)/stage_faults/report.json \
	  --out $(TEST_DIR)/stage_faults/crossings.md || status=$$?; test $$status -eq 1
	grep -q '^| unknown | 0 |$$' $(TEST_DIR)/stage_faults/crossings.md
	grep -q '^| b_pin_stage.*| FAIL (its data input is not one reset synchronizer of its clock) |$$' \
	  $(TEST_DIR)/stage_faults/crossings.md
	grep -q '^| b_late_stage.*| FAIL (it is cleared by another request than its synchronizer) |$$' \
	  $(TEST_DIR)/stage_faults/crossings.md

	# the clean stage's data taken from the first flop of its synchronizer,
	# by rewiring the inverter ahead of it in the netlist
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  cells = design["modules"]["crossing_case"]["cells"]; \
	  driver = {bit: name for name, cell in cells.items() for port, bits in cell["connections"].items() \
	            if cell["port_directions"][port] == "output" for bit in bits}; \
	  stage = [cell for cell in cells.values() if "fh_reset_stage.sv" in cell["attributes"].get("src", "") \
	           and cell["connections"]["CLK"] == design["modules"]["crossing_case"]["ports"]["b_clk"]["bits"]]; \
	  assert len(stage) == 1, "no stage of b_clk"; inverter = cells[driver[stage[0]["connections"]["DI"][0]]]; \
	  root = cells[driver[inverter["connections"]["D"][0]]]; first = root["connections"]["DI"][0]; \
	  assert "cell_reset_sync.sv" in root["attributes"]["src"] and cells[driver[first]]["type"] == "TRELLIS_FF", "no synchronizer pair"; \
	  inverter["connections"]["D"] = [first]; json.dump(design, open(sys.argv[2], "w"))' \
	  $(TEST_DIR)/clean/unit.json $(TEST_DIR)/first_flop.json
	status=0; python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/first_flop.json --clocks $(CASE).py \
	  --report $(TEST_DIR)/clean/report.json --out $(TEST_DIR)/first_flop.md || status=$$?; test $$status -eq 1
	grep -q '^| b_unit_stage.*| FAIL (its data input is the first flop of a reset synchronizer) |$$' $(TEST_DIR)/first_flop.md
	status=0; python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/unsynchronized/unit.json \
	  --clocks $(CASE).py --report $(TEST_DIR)/unsynchronized/report.json \
	  --out $(TEST_DIR)/unsynchronized/crossings.md || status=$$?; test $$status -eq 1
	grep -q '^| unknown | 1 |$$' $(TEST_DIR)/unsynchronized/crossings.md
	status=0; python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/logic_ahead/unit.json \
	  --clocks $(CASE).py --report $(TEST_DIR)/logic_ahead/report.json \
	  --out $(TEST_DIR)/logic_ahead/crossings.md || status=$$?; test $$status -eq 1
	grep -q 'registers ahead of a synchronizer first stage' $(TEST_DIR)/logic_ahead/crossings.md
	status=0; python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/rising_capture/unit.json \
	  --clocks $(CASE).py --report $(TEST_DIR)/rising_capture/report.json \
	  --out $(TEST_DIR)/rising_capture/crossings.md || status=$$?; test $$status -eq 1
	grep -q '| related: fixed-phase related clocks |.*| FAIL |$$' $(TEST_DIR)/rising_capture/crossings.md

	# the reset request arriving one source period later than routed
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  late = [endpoint for net in report["detailed_net_timings"] for endpoint in net["endpoints"] \
	          if endpoint["cell"].startswith("b_reset_sync.") and endpoint["port"] == "LSR"]; \
	  assert late, "no reset request in the report"; \
	  [endpoint.update(delay=[value + 20.0 for value in endpoint["delay"]]) for endpoint in late]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TEST_DIR)/clean/report.json $(TEST_DIR)/late_request.json
	status=0; python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/clean/unit.json --clocks $(CASE).py \
	  --report $(TEST_DIR)/late_request.json --out $(TEST_DIR)/late_request.md || status=$$?; test $$status -eq 1
	grep -q '| reset request: cell_reset_sync |.*| FAIL |$$' $(TEST_DIR)/late_request.md
	test $$(grep -c '| FAIL' $(TEST_DIR)/late_request.md) -eq 1

	# the same request reaching the stage behind that synchronizer one source
	# period later; synthesis renames the stage, so it is found by its source
	# file and clock
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  module = json.load(open(sys.argv[3]))["modules"]["crossing_case"]; \
	  stages = [name for name, cell in module["cells"].items() if "fh_reset_stage.sv" in cell["attributes"].get("src", "") \
	            and cell["connections"]["CLK"] == module["ports"]["b_clk"]["bits"]]; \
	  late = [endpoint for net in report["detailed_net_timings"] for endpoint in net["endpoints"] \
	          if endpoint["cell"] in stages and endpoint["port"] == "LSR"]; \
	  assert len(stages) == 1 and late, "no reset stage clear in the report"; \
	  [endpoint.update(delay=[value + 20.0 for value in endpoint["delay"]]) for endpoint in late]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TEST_DIR)/clean/report.json $(TEST_DIR)/late_stage.json \
	  $(TEST_DIR)/clean/unit.json
	status=0; python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/clean/unit.json --clocks $(CASE).py \
	  --report $(TEST_DIR)/late_stage.json --out $(TEST_DIR)/late_stage.md || status=$$?; test $$status -eq 1
	grep -q ' b_unit_stage.* | reset request: fh_reset_stage |.*| FAIL |$$' $(TEST_DIR)/late_stage.md
	test $$(grep -c '| FAIL' $(TEST_DIR)/late_stage.md) -eq 1

	# every bit of the four-bit Gray synchronizer 25 ns later than routed: the
	# skew stays, and the delay passes one destination period
	grep -q ' count_sync.*-bit bus | .* | skew, delay | .* | pass |$$' $(TEST_DIR)/clean/crossings.md
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  late = [endpoint for net in report["detailed_net_timings"] for endpoint in net["endpoints"] \
	          if endpoint["cell"].startswith("count_sync.") and endpoint["port"] != "LSR"]; \
	  assert len(late) == 4, "no four-bit bus in the report"; \
	  [endpoint.update(delay=[value + 25.0 for value in endpoint["delay"]]) for endpoint in late]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TEST_DIR)/clean/report.json $(TEST_DIR)/late_bus.json
	status=0; python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/clean/unit.json --clocks $(CASE).py \
	  --report $(TEST_DIR)/late_bus.json --out $(TEST_DIR)/late_bus.md || status=$$?; test $$status -eq 1
	grep -q ' count_sync.*-bit bus | .* | skew, delay | .* | FAIL |$$' $(TEST_DIR)/late_bus.md
	test $$(grep -c '| FAIL' $(TEST_DIR)/late_bus.md) -eq 1

	# the report script on a whole run, a cut report and a cut log
	python3 scripts/flow/pnr_report.py --report $(TEST_DIR)/clean/report.json --log $(TEST_DIR)/clean/pnr.log \
	  --clocks $(CASE).py --status $(TEST_DIR)/clean/status >/dev/null
	head -c 3000 $(TEST_DIR)/clean/report.json > $(TEST_DIR)/cut_report.json
	status=0; python3 scripts/flow/pnr_report.py --report $(TEST_DIR)/cut_report.json \
	  --log $(TEST_DIR)/clean/pnr.log --clocks $(CASE).py || status=$$?; test $$status -eq 2
	head -n 200 $(TEST_DIR)/clean/pnr.log > $(TEST_DIR)/cut_pnr.log
	status=0; python3 scripts/flow/pnr_report.py --report $(TEST_DIR)/clean/report.json \
	  --log $(TEST_DIR)/cut_pnr.log --clocks $(CASE).py || status=$$?; test $$status -eq 2
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["detailed_net_timings"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TEST_DIR)/clean/report.json $(TEST_DIR)/no_delays.json
	status=0; python3 scripts/flow/crossings.py --netlist $(TEST_DIR)/clean/unit.json --clocks $(CASE).py \
	  --report $(TEST_DIR)/no_delays.json --out $(TEST_DIR)/no_delays.md || status=$$?; test $$status -eq 2
	@echo "flow checks: the clean design passes, the faulty designs and stages, the late reset requests, the late bus and the cut reports fail"

$(TEST_DIR)/clean/unit.json: DEFINES :=
$(TEST_DIR)/unsynchronized/unit.json: DEFINES := -D UNSYNCHRONIZED
$(TEST_DIR)/logic_ahead/unit.json: DEFINES := -D LOGIC_AHEAD
$(TEST_DIR)/rising_capture/unit.json: DEFINES := -D RISING_CAPTURE
$(TEST_DIR)/stage_faults/unit.json: DEFINES := -D STAGE_FAULTS

$(TEST_DIR)/%/unit.json: $(CASE).sv rtl/cells/ecp5/cell_sync.sv rtl/cells/ecp5/cell_reset_sync.sv rtl/common/fh_reset_stage.sv \
  rtl/shell/fh_pll.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p 'read_slang -D SYNTHESIS $(DEFINES) $(ECP5_LIBRARY) $(abspath $^) --top crossing_case' \
	  -p 'synth_ecp5 -top crossing_case -nowidelut -json $@' >/dev/null

$(TEST_DIR)/%/report.json: $(TEST_DIR)/%/unit.json
	status=0; nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static --threads 1 --json $< \
	  --pre-pack $(CASE).py --report $@ --detailed-timing-report --log $(@D)/pnr.log --quiet || status=$$?; \
	  echo $$status > $(@D)/status

# the lvds skew check on the two sides alone, placed on the real pins
LVDS_CASE = scripts/flow/tests/lvds_case
LVDS_SOURCES = $(LVDS_CASE).sv rtl/shell/fh_pll.sv rtl/shell/fh_lvds_side.sv rtl/cells/ecp5/cell_clock_stop.sv \
  rtl/cells/ecp5/cell_clock_div2.sv rtl/cells/ecp5/cell_sync.sv rtl/cells/ecp5/cell_reset_sync.sv rtl/core/fh_stop_release.sv
LVDS_CHECK = python3 scripts/flow/lvds_skew.py --lpf $(LVDS_DIR)/case.lpf --clock-pad lvds_left_clk --clock-pad lvds_right_clk

.PHONY: lvds
lvds: $(LVDS_DIR)/clean/unit.json $(LVDS_DIR)/clean/report.json $(LVDS_DIR)/right_stop_tied/report.json \
  $(LVDS_DIR)/shared_stop/report.json
	$(LVDS_CHECK) --marker marker --report $(LVDS_DIR)/clean/report.json --tree $(LVDS_DIR)/clean/clock_tree.json \
	  --out $(LVDS_DIR)/clean/lvds_skew.md >/dev/null
	grep -q '^Side-to-side skew: pass' $(LVDS_DIR)/clean/lvds_skew.md
	grep -q '^Stop release: pass' $(LVDS_DIR)/clean/lvds_skew.md
	test $$(grep -c '^| lvds_\(left\|right\) | hram_clk\(_90\)\? \(rising\|falling\) | ' $(LVDS_DIR)/clean/lvds_skew.md) -eq 8

	# both stops from the left release, far from the right ECLKSYNCB
	status=0; $(LVDS_CHECK) --marker marker --report $(LVDS_DIR)/shared_stop/report.json \
	  --tree $(LVDS_DIR)/shared_stop/clock_tree.json > $(LVDS_DIR)/shared_stop.out || status=$$?; \
	  test $$status -eq 1
	grep -q '^Side-to-side skew: pass' $(LVDS_DIR)/shared_stop.out
	grep -q '^Stop release: FAIL' $(LVDS_DIR)/shared_stop.out

	# the right stop tied off
	status=0; $(LVDS_CHECK) --marker marker --report $(LVDS_DIR)/right_stop_tied/report.json \
	  --tree $(LVDS_DIR)/right_stop_tied/clock_tree.json > $(LVDS_DIR)/right_stop_tied.out || status=$$?; \
	  test $$status -eq 2
	grep -q 'the report has 0 routed nets into u_stop_right.edge_clock_sync.STOP' $(LVDS_DIR)/right_stop_tied.out

	# the stop net left out of the report
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  nets = [net for net in report["detailed_net_timings"] if net["net"] != "stop_left"]; \
	  assert len(nets) == len(report["detailed_net_timings"]) - 1, "no stop net in the report"; \
	  report["detailed_net_timings"] = nets; json.dump(report, open(sys.argv[2], "w"))' \
	  $(LVDS_DIR)/clean/report.json $(LVDS_DIR)/no_stop.json
	status=0; $(LVDS_CHECK) --marker marker --report $(LVDS_DIR)/no_stop.json --tree $(LVDS_DIR)/clean/clock_tree.json \
	  > $(LVDS_DIR)/no_stop.out || status=$$?; test $$status -eq 2
	grep -q 'the report has 0 routed nets into u_stop_left.edge_clock_sync.STOP' $(LVDS_DIR)/no_stop.out

	# the left release on the rising edge of hram_clk routed 2 ns longer into its gate
	python3 -c 'import json, sys; tree = json.load(open(sys.argv[1])); \
	  nets = [net for net in tree.values() if (net.get("driver") or {}).get("clock") == {"net": "$$glbnet$$hram_clk", "inverted": False} \
	          and any(user["cell"] == "u_stop_left.stop_LUT4_Z" for user in net["users"])]; \
	  assert len(nets) == 1, "no left rising hram_clk release in the tree"; nets[0]["users"][0]["delay"] += 2.0; \
	  json.dump(tree, open(sys.argv[2], "w"))' $(LVDS_DIR)/clean/clock_tree.json $(LVDS_DIR)/long_release.json
	status=0; $(LVDS_CHECK) --marker marker --report $(LVDS_DIR)/clean/report.json --tree $(LVDS_DIR)/long_release.json \
	  > $(LVDS_DIR)/long_release.out || status=$$?; test $$status -eq 1
	grep -q '^Stop release: FAIL, .* (hram_clk rising)' $(LVDS_DIR)/long_release.out

	# the marker net missing
	status=0; $(LVDS_CHECK) --marker no_marker --report $(LVDS_DIR)/clean/report.json \
	  --tree $(LVDS_DIR)/clean/clock_tree.json > $(LVDS_DIR)/no_marker.out || status=$$?; test $$status -eq 2
	grep -q 'no routed delay of the start-up marker net no_marker' $(LVDS_DIR)/no_marker.out

	# the right edge clock written without routed wires
	python3 -c 'import json, sys; tree = json.load(open(sys.argv[1])); \
	  assert "eclk_right$$eclk2_0" in tree, "no right edge clock in the tree"; \
	  tree["eclk_right$$eclk2_0"] = {"error": "no routed wires"}; \
	  json.dump(tree, open(sys.argv[2], "w"))' $(LVDS_DIR)/clean/clock_tree.json $(LVDS_DIR)/broken_tree.json
	status=0; $(LVDS_CHECK) --marker marker --report $(LVDS_DIR)/clean/report.json --tree $(LVDS_DIR)/broken_tree.json \
	  > $(LVDS_DIR)/broken_tree.out || status=$$?; test $$status -eq 2
	grep -q 'no net driven by eclk_right$$eclk2_0$$buffer.ECLKO' $(LVDS_DIR)/broken_tree.out

	# the right feedback route 1.5 ns shorter, which the budget cannot take
	python3 -c 'import json, sys; tree = json.load(open(sys.argv[1])); \
	  feedback = [user for user in tree["eclk_right_pll"]["users"] if user["port"] == "CLKFB"]; \
	  assert len(feedback) == 1, "no right feedback in the tree"; feedback[0]["delay"] -= 1.5; \
	  json.dump(tree, open(sys.argv[2], "w"))' $(LVDS_DIR)/clean/clock_tree.json $(LVDS_DIR)/short_feedback.json
	status=0; $(LVDS_CHECK) --marker marker --report $(LVDS_DIR)/clean/report.json --tree $(LVDS_DIR)/short_feedback.json \
	  > $(LVDS_DIR)/short_feedback.out || status=$$?; test $$status -eq 1
	grep -q '^Side-to-side skew: FAIL' $(LVDS_DIR)/short_feedback.out

	# the post-route dump with nowhere to write
	status=0; env -u CLOCK_TREE_OUT nextpnr-ecp5 $(DEVICE_FLAGS) --json $(LVDS_DIR)/clean/unit.json \
	  --lpf $(LVDS_DIR)/case.lpf --placer static --threads 1 --post-route scripts/flow/clock_tree_dump.py \
	  --log $(LVDS_DIR)/no_out.log --quiet > $(LVDS_DIR)/no_out.out 2>&1 || status=$$?; test $$status -ne 0
	grep -q 'CLOCK_TREE_OUT is not set' $(LVDS_DIR)/no_out.out

	# the stop floorplan on one release shared by both sides, and with the
	# request registers packed without regard to their clock enables
	status=0; nextpnr-ecp5 $(DEVICE_FLAGS) --json $(LVDS_DIR)/shared_stop/unit.json --lpf $(LVDS_DIR)/case.lpf \
	  --pre-place flow/stop_floorplan.py --no-route --log $(LVDS_DIR)/shared_floorplan.log --quiet \
	  > $(LVDS_DIR)/shared_floorplan.out 2>&1 || status=$$?; test $$status -ne 0
	grep -q 'both ECLKSYNCBs are stopped from one release' $(LVDS_DIR)/shared_floorplan.out
	sed 's/^    return tuple(net_name(flop, port) for port in ("CLK", "LSR", "CE")) .*/    return ()/' \
	  flow/stop_floorplan.py > $(LVDS_DIR)/mixed_floorplan.py
	! cmp -s flow/stop_floorplan.py $(LVDS_DIR)/mixed_floorplan.py
	status=0; nextpnr-ecp5 $(DEVICE_FLAGS) --json $(LVDS_DIR)/clean/unit.json --lpf $(LVDS_DIR)/case.lpf \
	  --pre-place $(LVDS_DIR)/mixed_floorplan.py --no-route --log $(LVDS_DIR)/mixed_floorplan.log --quiet \
	  > $(LVDS_DIR)/mixed_floorplan.out 2>&1 || status=$$?; test $$status -ne 0
	grep -q 'illegal slice packing at' $(LVDS_DIR)/mixed_floorplan.out
	@echo "lvds checks: the two sides pass, the shared stop release and one long release fail, the tied-off stop, missing stop net, marker, broken tree and dump fail, the short feedback fails the budget, the stop floorplan refuses a shared release and a mixed slice"

$(LVDS_DIR)/clean/unit.json: LVDS_DEFINES :=
$(LVDS_DIR)/right_stop_tied/unit.json: LVDS_DEFINES := -D RIGHT_STOP_TIED
$(LVDS_DIR)/shared_stop/unit.json: LVDS_DEFINES := -D SHARED_STOP

# the stop floorplan needs a release of its own on each STOP, which the
# tied-off and shared builds lack, and the shared gate sits by the left side
$(LVDS_DIR)/clean/report.json: LVDS_PREPLACE := --pre-place flow/stop_floorplan.py
$(LVDS_DIR)/shared_stop/report.json: LVDS_PREPLACE := --pre-place scripts/flow/tests/left_gate.py
$(LVDS_DIR)/right_stop_tied/report.json: LVDS_PREPLACE :=

$(LVDS_DIR)/%/unit.json: $(LVDS_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p 'read_slang -D SYNTHESIS $(LVDS_DEFINES) $(ECP5_LIBRARY) $(abspath $^) --top lvds_case' \
	  -p 'synth_ecp5 -top lvds_case -nowidelut -json $@' >/dev/null

# the case's pins and clocks taken from the design's own LPF
$(LVDS_DIR)/case.lpf: constraints/fh_top.lpf
	mkdir -p $(@D)
	grep -E '"(ref_clk_(left|right)|reset_n|core_reset_n|lvds_(left|right)_(data\[[0-7]\]|clk)|core_clk|hram_clk(_90)?|(e|s)clk_(left|right)(_in)?)"' \
	  $< > $@
	test $$(grep -c '^LOCATE' $@) -eq 22

$(LVDS_DIR)/%/report.json: $(LVDS_DIR)/%/unit.json $(LVDS_DIR)/case.lpf scripts/flow/clock_tree_dump.py \
  flow/stop_floorplan.py scripts/flow/tests/left_gate.py
	CLOCK_TREE_OUT=$(@D)/clock_tree.json nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LVDS_DIR)/case.lpf \
	  --placer static --seed 1 --threads 1 $(LVDS_PREPLACE) --post-route scripts/flow/clock_tree_dump.py --report $@ \
	  --detailed-timing-report --log $(@D)/pnr.log --quiet

# the I/O cell register check on the usb bridge with the design's usb pads,
# packed and routed, and on a copy with the WR# pad register left in the fabric
IO_DIR = $(TEST_DIR)/io
IO_CASE = scripts/flow/tests/usb_case
IO_SOURCES = $(IO_CASE).sv rtl/cells/ecp5/cell_sync.sv rtl/cells/ecp5/cell_reset_sync.sv \
  rtl/cells/ecp5/cell_pad_reg.sv rtl/core/fh_usb_bridge.sv
IO_PADS := --input 'usb_data[15:0]' --input usb_rxf_n --input usb_txe_n \
  --output 'usb_data[15:0]' --output usb_rd_n --output usb_wr_n --output usb_oe_n \
  --tristate 'usb_data[15:0]' --tristate 'usb_be[1:0]'
IO_CHECK = python3 scripts/flow/io_registers.py $(IO_PADS)

.PHONY: io
io: $(IO_DIR)/clean/packed.json $(IO_DIR)/clean/routed.json $(IO_DIR)/fabric_wr/packed.json \
  $(IO_DIR)/fabric_wr/routed.json
	$(IO_CHECK) --netlist $(IO_DIR)/clean/packed.json > $(IO_DIR)/clean_packed.out
	grep -q '^I/O cell registers: pass, 55 of 55 in their I/O cells$$' $(IO_DIR)/clean_packed.out
	$(IO_CHECK) --netlist $(IO_DIR)/clean/routed.json > $(IO_DIR)/clean_routed.out
	grep -q '^I/O cell registers: pass, 55 of 55 in their I/O cells$$' $(IO_DIR)/clean_routed.out
	test $$(grep -c '| input | .* | pass | input delay of 88 taps |$$' $(IO_DIR)/clean_routed.out) -eq 18

	# the WR# pad register left in the fabric, packed and routed
	for stage in packed routed; do \
	  status=0; $(IO_CHECK) --netlist $(IO_DIR)/fabric_wr/$$stage.json > $(IO_DIR)/fabric_wr_$$stage.out || status=$$?; \
	  test $$status -eq 1 || exit 1; \
	  grep -q '^I/O cell registers: FAIL, 54 of 55 in their I/O cells$$' $(IO_DIR)/fabric_wr_$$stage.out || exit 1; \
	  grep -q "^io registers: usb_wr_n output register not in its I/O cell: $$(cat $(IO_DIR)/fabric_wr/register) " \
	    $(IO_DIR)/fabric_wr_$$stage.out || exit 1; \
	done

	# the synthesized netlist, which has no I/O cells yet, and a cut netlist
	status=0; $(IO_CHECK) --netlist $(IO_DIR)/clean/unit.json > $(IO_DIR)/unpacked.out || status=$$?; test $$status -eq 2
	grep -q 'is not a packed one' $(IO_DIR)/unpacked.out
	head -c 20000 $(IO_DIR)/clean/packed.json > $(IO_DIR)/cut.json
	status=0; $(IO_CHECK) --netlist $(IO_DIR)/cut.json > $(IO_DIR)/cut.out || status=$$?; test $$status -eq 2
	@echo "io checks: the bridge's 55 pad registers pass packed and routed, the WR# register in the fabric fails both, an unpacked and a cut netlist cannot be checked"

$(IO_DIR)/clean/unit.json: $(IO_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p 'read_slang -D SYNTHESIS $(ECP5_LIBRARY) --blackboxed-module TRELLIS_IO $(abspath $^) --top usb_case' \
	  -p 'synth_ecp5 -top usb_case -nowidelut -json $@' >/dev/null

# the same netlist with syn_useioff taken off the flop that drives usb_wr_n
$(IO_DIR)/fabric_wr/unit.json: $(IO_DIR)/clean/unit.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); top = design["modules"]["usb_case"]; \
	  pad = top["ports"]["usb_wr_n"]["bits"][0]; \
	  flops = [name for name, cell in top["cells"].items() if cell["type"] == "TRELLIS_FF" \
	           and cell["connections"]["Q"] == [pad] and "syn_useioff" in cell["attributes"]]; \
	  assert len(flops) == 1, "no single WR# pad register"; del top["cells"][flops[0]]["attributes"]["syn_useioff"]; \
	  json.dump(design, open(sys.argv[2], "w")); open(sys.argv[3], "w").write(flops[0])' \
	  $< $@ $(@D)/register

# the case's pins taken from the design's own LPF, without a clock target
$(IO_DIR)/case.lpf: constraints/fh_top.lpf
	mkdir -p $(@D)
	grep -E '^(LOCATE COMP|IOBUF PORT) "(usb_[a-z_]+(\[[0-9]+\])?|reset_n)"' $< > $@
	test $$(grep -c '^LOCATE' $@) -eq 25

$(IO_DIR)/%/packed.json: $(IO_DIR)/%/unit.json $(IO_DIR)/case.lpf
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(IO_DIR)/case.lpf --pack-only --write $@ \
	  --log $(@D)/pack.log --quiet

$(IO_DIR)/%/routed.json: $(IO_DIR)/%/unit.json $(IO_DIR)/case.lpf
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(IO_DIR)/case.lpf --placer static --seed 1 --threads 1 \
	  --write $@ --log $(@D)/pnr.log --quiet
