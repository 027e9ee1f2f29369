# gate-level smoke run: the synthesized netlist in place of the RTL of fh_top
GATE_BUILD := $(BUILD)/gate
GATE_NETLIST := $(GATE_BUILD)/fh_top_gate.v
GATE_BIN := $(GATE_BUILD)/obj/Vfh_tb
GATE_PROBES := tb/top/fh_tb_probes_gate.svh

# The Yosys cell models are read in place as a library, so that a model of
# the project's own takes the place of a library cell of the same name. Two
# do: DP16KD, a parameter list without behaviour in the library, and
# TRELLIS_IO, whose test for an open T Verilator rejects. The build fails if
# any other cell is replaced.
GATE_LIBRARY := $(YOSYS_DATDIR)/ecp5/cells_sim.v
GATE_REPLACED := DP16KD TRELLIS_IO
GATE_MODELS := tb/shell/ecp5_prims_sim.sv tb/cells/dp16kd_sim.sv tb/cells/pdpw16kd_sim.sv \
  tb/cells/mult18x18d_sim.sv tb/cells/trellis_io_sim.sv
GATE_BENCH := rtl/core/fh_pkg.sv $(filter-out tb/shell/ecp5_prims_sim.sv tb/top/fh_tb_gates.sv,$(TB_BENCH))

.PHONY: sim-gate sim-gate-selftest gate-build

$(GATE_NETLIST): $(BUILD)/synth/fh_top.json
	mkdir -p $(GATE_BUILD)
	yosys -q -l $(GATE_BUILD)/netlist.log -p 'read_json $<; write_verilog -noattr $@.new'
	mv $@.new $@

$(GATE_BUILD)/probes.txt: $(BUILD)/synth/fh_top.json $(GATE_PROBES) tb/top/check_gate_probes.py
	mkdir -p $(GATE_BUILD)
	python3 tb/top/check_gate_probes.py $< $(GATE_PROBES) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# the smoke case alone, because the other cases reach into the RTL hierarchy
$(GATE_BUILD)/cases.svh: tb/top/gate.mk
	mkdir -p $(GATE_BUILD)
	printf '%s\n' '`include "smoke.svh"' 'initial begin : run_smoke' '  wait (case_start);' \
	  '  if (case_name == "smoke") begin' '    case_known = 1'"'"'b1;' '    case_smoke();' '  end' 'end' > $@

$(GATE_BIN): $(GATE_NETLIST) $(GATE_BUILD)/probes.txt $(GATE_BUILD)/cases.svh $(GATE_MODELS) $(GATE_BENCH) \
    $(wildcard tb/top/*.svh) tests/cases/smoke.svh tb/top/gate.mk
	TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFH_GATE -DNO_INCLUDES --top-module fh_tb -Itb/top -I$(GATE_BUILD) -Itests/cases \
	  -I$(dir $(GATE_LIBRARY)) --no-skip-identical --Mdir $(GATE_BUILD)/obj -o Vfh_tb -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
	  -v $(GATE_LIBRARY) $(GATE_MODELS) $(GATE_NETLIST) $(GATE_BENCH) > $(GATE_BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(GATE_BUILD)/build.log; exit 1; }
	replaced="$$(grep -o "Duplicate declaration of module: '[A-Za-z0-9_]*'" $(GATE_BUILD)/build.log \
	  | sed "s/.*: '//; s/'//" | sort -u | tr '\n' ' ')"; \
	  [ "$$replaced" = "$(sort $(GATE_REPLACED)) " ] \
	  || { echo "gate-build: library cells replaced: $$replaced, expected $(GATE_REPLACED)"; rm -f $@; exit 1; }

gate-build: $(GATE_BIN)

$(GATE_BUILD)/smoke/result: $(GATE_BIN) $(TB_MODEL) tb/top/run_case.sh
	tb/top/run_case.sh $(GATE_BIN) smoke $(GATE_BUILD)/smoke

sim-gate: $(GATE_BUILD)/smoke/result
	@cat $<
	@grep -q "^smoke PASS " $< || { echo "sim-gate: the smoke case failed on the netlist"; exit 1; }
	@echo "sim-gate: smoke passes on the synthesized netlist"

# The same build with bit 4 of link 3's estimator difference stuck at 1 must
# give the reference model wrong estimates, and the probe check must reject a
# probe on the core reset synchronizer's stages[1], a name that synthesis
# leaves on a wire that nothing drives.
GATE_FAULT_EXPECT := MISMATCH trace.jsonl:[0-9]*: link 3: response seq

$(GATE_BUILD)/fault/result: $(GATE_BIN) $(TB_MODEL) tb/top/run_case.sh
	tb/top/run_case.sh $(GATE_BIN) smoke $(GATE_BUILD)/fault "$(GATE_FAULT_EXPECT)" +gate_fault

sim-gate-selftest: $(GATE_BUILD)/fault/result $(BUILD)/synth/fh_top.json
	@cat $<
	@grep -q "^smoke PASS " $< || { echo "sim-gate-selftest: the planted netlist fault was not reported"; exit 1; }
	@echo "sim-gate-selftest: the planted netlist fault was reported: $$(grep -m1 MISMATCH $(GATE_BUILD)/fault/check.log)"
	sed 's/u_sync_core\.stages_TRELLIS_FF_DI_Q /u_sync_core.stages [1]/' $(GATE_PROBES) > $(GATE_BUILD)/probes_dangling.svh
	! cmp -s $(GATE_PROBES) $(GATE_BUILD)/probes_dangling.svh
	status=0; python3 tb/top/check_gate_probes.py $(BUILD)/synth/fh_top.json $(GATE_BUILD)/probes_dangling.svh \
	  > $(GATE_BUILD)/probes_dangling.txt || status=$$?; \
	  [ $$status = 1 ] && grep -q "FAIL u_clocks.u_sync_core.stages: .* driven by nothing" $(GATE_BUILD)/probes_dangling.txt \
	  || { echo "sim-gate-selftest: the probe check passed a dangling probe (exit $$status)"; exit 1; }
	@echo "sim-gate-selftest: the probe check rejected the dangling probe"
