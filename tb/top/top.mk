# top-level testbench, run from the repository root
TB_BUILD := $(BUILD)/tb
TB_BIN := $(TB_BUILD)/obj/Vfh_tb
TB_JOBS ?= 8
# the generated classes are compiled in this many files; fewer, larger files
# take far longer in the compiler than their size alone gives
TB_GROUPS ?= 24

TB_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/*.svh))))
TB_SELFTESTS := $(filter selftest_%,$(TB_CASES))
# the longest short cases go first, so that they do not finish a parallel run alone
TB_FIRST := trace_readout_ms hram_capture_sweep mdio_phys
# host-mode cases need the host tool at the pipes and run from host.mk
TB_HOST_CASES := $(filter host_%,$(TB_CASES))
TB_SHORT := $(TB_FIRST) $(filter-out $(TB_FIRST) full_rate full_rate_recovery trace_readout_full $(TB_SELFTESTS) $(TB_HOST_CASES),$(TB_CASES))

TB_RTL := rtl/core/fh_pkg.sv $(sort $(wildcard rtl/common/*_pkg.sv)) \
  $(sort $(wildcard rtl/cells/chip/*.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(filter-out rtl/core/fh_pkg.sv,$(sort $(wildcard rtl/core/*.sv rtl/core/*/*.sv))) \
  $(sort $(wildcard rtl/shell/*.sv))
TB_BENCH := tb/shell/ecp5_prims_sim.sv tb/top/fh_tb_pkg.sv tb/top/rgmii_peer.sv \
  tb/top/lvds_decoder.sv tb/top/ft600_model.sv tb/top/hyperram_model.sv tb/top/mdio_phy_model.sv \
  tb/top/fh_tb_gates.sv tb/top/fh_tb.sv
TB_HEADERS := $(wildcard tb/top/*.svh) $(wildcard tests/cases/*.svh)
TB_MODEL := $(wildcard model/fhmodel/*.py)

.PHONY: sim sim-full-rate sim-full-rate-recovery sim-selftest sim-xcheck tb-build FORCE

# the case list is compiled in and each case is chosen with +case; the list
# is rewritten only when it changes, so that a removed case also rebuilds.
# Each make run writes its own temporary file, since runs side by side (the
# full-rate cases of the release runs) all remake this target.
$(TB_BUILD)/cases.svh: FORCE
	mkdir -p $(TB_BUILD)
	{ for c in $(TB_CASES); do \
	    echo "\`include \"$$c.svh\""; \
	    echo "initial begin : run_$$c"; \
	    echo "  wait (case_start);"; \
	    echo "  if (case_name == \"$$c\") begin"; \
	    echo "    case_known = 1'b1;"; \
	    echo "    case_$$c();"; \
	    echo "  end"; \
	    echo "end"; \
	  done; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

FORCE:

$(TB_BIN): $(TB_RTL) $(TB_BENCH) $(TB_HEADERS) $(TB_BUILD)/cases.svh tb/top/top.mk
	mkdir -p $(TB_BUILD)
	TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fh_tb -Itb/top -I$(TB_BUILD) -Itests/cases --Mdir $(TB_BUILD)/obj -o Vfh_tb \
	  -j $(TB_JOBS) --output-groups $(TB_GROUPS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" $(TB_RTL) $(TB_BENCH) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/build.log; exit 1; }

tb-build: $(TB_BIN)

# a self-test names the message it must produce in its first line
$(TB_BUILD)/%/result: $(TB_BIN) $(TB_MODEL) tb/top/run_case.sh
	tb/top/run_case.sh $(TB_BIN) $* $(TB_BUILD)/$* \
	  "$$(sed -n '1s,^ *// expect: ,,p' tests/cases/$*.svh)"

sim-%: $(TB_BUILD)/%/result
	@grep -q "^$* PASS " $<

# a case that could not run has no result and counts as a failure; a case or
# self-test listed in tests/cases/known_misses.txt must fail, and is shown as
# a miss
TB_MISSES := tests/cases/known_misses.txt

sim-selftest: $(addprefix $(TB_BUILD)/,$(addsuffix /result,$(TB_SELFTESTS)))
	@fail=0; for c in $(TB_SELFTESTS); do \
	  set -- $$(cat $(TB_BUILD)/$$c/result); \
	  if grep -q "^$$c " $(TB_MISSES); then \
	    if [ "$$2" = PASS ]; then printf '%-28s %-6s %s\n' $$1 FAIL "passes but is listed as a known miss"; fail=1; \
	    else printf '%-28s %-6s %s\n' $$1 MISS "(listed known miss)"; fi; \
	  else \
	    printf '%-28s %-6s %s %s\n' $$1 $$2 $$3 $$4; \
	    [ "$$2" = PASS ] || fail=1; \
	  fi; \
	done; exit $$fail

sim-full-rate: $(TB_BUILD)/full_rate/result
	@grep -q "^full_rate PASS " $<

sim-full-rate-recovery: $(TB_BUILD)/full_rate_recovery/result
	@grep -q "^full_rate_recovery PASS " $<


sim: $(addprefix $(TB_BUILD)/,$(addsuffix /result,$(TB_SHORT)))
	@printf '%-24s %-6s %s\n' case result details
	@fail=0; for c in $(TB_SHORT); do \
	  listed=0; grep -q "^$$c " $(TB_MISSES) && listed=1; \
	  if [ -f $(TB_BUILD)/$$c/result ]; then \
	    set -- $$(cat $(TB_BUILD)/$$c/result); \
	    if [ $$listed = 1 ] && [ "$$2" = PASS ]; then \
	      printf '%-24s %-6s %s\n' $$1 FAIL "passes but is listed as a known miss"; fail=1; \
	    elif [ $$listed = 1 ]; then \
	      printf '%-24s %-6s %s %s %s\n' $$1 MISS $$3 $$4 "(listed known miss)"; \
	    else \
	      printf '%-24s %-6s %s %s %s %s\n' $$1 $$2 $$3 $$4 $$5 $$6; \
	      [ "$$2" = PASS ] || fail=1; \
	    fi; \
	  else printf '%-24s %-6s\n' $$c FAIL; fail=1; fi; \
	done; \
	for c in $$(cut -d' ' -f1 $(TB_MISSES)); do \
	  case " $(TB_SHORT) $(TB_SELFTESTS) $(TB_HOST_CASES) " in *" $$c "*) ;; *) echo "known miss $$c is not a case"; fail=1;; esac; \
	done; exit $$fail

# four-state run in Icarus, with its self-test run alongside: an unknown
# forced on link 3's transmit state must be reported at rgmii_tx_ctl[3]
XCHECK_DIR = $(TB_BUILD)/xcheck

sim-xcheck:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -s fh_tb_xcheck -o $(XCHECK_DIR)/fh_tb_xcheck.vvp $(TB_RTL) \
	  tb/shell/ecp5_prims_sim.sv tb/top/fh_tb_xcheck.sv > $(XCHECK_DIR)/build.log 2>&1 \
	  || { grep -E ": (error|sorry)|error\(s\)" $(XCHECK_DIR)/build.log | grep -v "constant selects" | head -n 20; exit 1; }
	timeout 900 vvp -n $(XCHECK_DIR)/fh_tb_xcheck.vvp +xcheck_force_x > $(XCHECK_DIR)/selftest.log 2>&1 & \
	  selftest=$$!; \
	  timeout 900 vvp -n $(XCHECK_DIR)/fh_tb_xcheck.vvp > $(XCHECK_DIR)/run.log 2>&1 \
	    || { echo "sim-xcheck: the run did not finish"; tail -n 20 $(XCHECK_DIR)/run.log; exit 1; }; \
	  wait $$selftest || { echo "sim-xcheck: the self-test did not finish"; exit 1; }
	@! grep -E "^(ERROR|WARNING|FATAL)" $(XCHECK_DIR)/run.log
	@grep "^fh_tb_xcheck: " $(XCHECK_DIR)/run.log
	@grep -q "^fh_tb_xcheck: PASS" $(XCHECK_DIR)/run.log
	@grep -q "^fh_tb_xcheck: FAIL" $(XCHECK_DIR)/selftest.log \
	  && grep -q "^fh_tb_xcheck: unknown rgmii_tx_ctl\[3\] " $(XCHECK_DIR)/selftest.log \
	  || { echo "sim-xcheck: the self-test's forced unknown was not reported"; tail -n 20 $(XCHECK_DIR)/selftest.log; exit 1; }
	@echo "sim-xcheck: the self-test reported the unknown forced on link 3"
-include tb/top/coverage.mk
-include tb/top/gate.mk
-include tb/top/host.mk
