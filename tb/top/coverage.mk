# line coverage of the rtl under the short cases, a release check run by hand
COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_BIN := $(COVERAGE_BUILD)/obj/Vfh_tb
COVERAGE_MIN ?= 90

# files that hold no line point: packages, whose functions get none, modules
# of instances and continuous assignments only, and three cells that the top
# level does not instantiate (fh_async_fifo, fh_crc32_step,
# cell_sram_1c_clear); the summary fails when one of them gains a point or
# another file has none
COVERAGE_NO_POINTS := rtl/core/fh_pkg.sv rtl/common/fh_crc32_pkg.sv rtl/common/fh_secded_pkg.sv \
  rtl/common/fh_ecc_word_decoder.sv rtl/common/fh_reset_bridge.sv rtl/core/fh_clocks.sv \
  rtl/shell/fh_pll.sv rtl/shell/fh_top.sv rtl/common/fh_async_fifo.sv \
  rtl/common/fh_crc32_step.sv rtl/cells/chip/cell_sram_1c_clear.sv rtl/common/fh_regmap_pkg.sv

# the case list comes from the rule of top.mk, run again with this folder as
# its build folder; the sub-make sees TB_BUILD equal to COVERAGE_BUILD and
# leaves the rest of this file out
ifneq ($(TB_BUILD),$(COVERAGE_BUILD))

.PHONY: coverage

$(COVERAGE_BUILD)/cases.svh: FORCE
	$(MAKE) --no-print-directory TB_BUILD=$(COVERAGE_BUILD) $@

$(COVERAGE_BIN): $(TB_RTL) $(TB_BENCH) $(TB_HEADERS) $(COVERAGE_BUILD)/cases.svh tb/top/top.mk tb/top/coverage.mk
	mkdir -p $(COVERAGE_BUILD)
	TMPDIR=/tmp verilator --binary --timing --coverage-line --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fh_tb -Itb/top -I$(COVERAGE_BUILD) -Itests/cases --Mdir $(COVERAGE_BUILD)/obj -o Vfh_tb \
	  -j 6 --output-groups $(TB_GROUPS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" $(TB_RTL) $(TB_BENCH) > $(COVERAGE_BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(COVERAGE_BUILD)/build.log; exit 1; }

# run_case.sh takes no extra plusargs, so it is given this wrapper, which
# names the coverage file of the case from COVERAGE_FILE
$(COVERAGE_BUILD)/run_binary.sh: tb/top/coverage.mk
	mkdir -p $(COVERAGE_BUILD)
	printf '#!/bin/sh\nexec %s "$$@" +verilator+coverage+file+"$$COVERAGE_FILE"\n' \
	  $(abspath $(COVERAGE_BIN)) > $@
	chmod +x $@

$(COVERAGE_BUILD)/%/result: $(COVERAGE_BIN) $(COVERAGE_BUILD)/run_binary.sh $(TB_MODEL) tb/top/run_case.sh
	COVERAGE_FILE=$(COVERAGE_BUILD)/$*/coverage.dat \
	  tb/top/run_case.sh $(COVERAGE_BUILD)/run_binary.sh $* $(COVERAGE_BUILD)/$*

COVERAGE_DATA := $(foreach c,$(TB_SHORT),$(COVERAGE_BUILD)/$(c)/coverage.dat)

# every short case must pass, or fail where it is a listed known miss, and
# leave its own coverage file
coverage: $(addprefix $(COVERAGE_BUILD)/,$(addsuffix /result,$(TB_SHORT)))
	@fail=0; for c in $(TB_SHORT); do \
	  set -- $$(cat $(COVERAGE_BUILD)/$$c/result); \
	  if grep -q "^$$c " $(TB_MISSES); then \
	    if [ "$$2" = PASS ]; then printf '%-24s %-6s %s\n' $$1 FAIL "passes but is listed as a known miss"; fail=1; \
	    else printf '%-24s %-6s %s %s %s\n' $$1 MISS $$3 $$4 "(listed known miss)"; fi; \
	  else \
	    printf '%-24s %-6s %s %s %s\n' $$1 $$2 $$3 $$4 $$5; \
	    [ "$$2" = PASS ] || fail=1; \
	  fi; \
	  [ -s $(COVERAGE_BUILD)/$$c/coverage.dat ] || { echo "$$c left no coverage file"; fail=1; }; \
	done; exit $$fail

	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_DATA)
	rm -rf $(COVERAGE_BUILD)/annotated
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 $(COVERAGE_BUILD)/merged.dat \
	  > $(COVERAGE_BUILD)/annotate.log
	printf 'Cases: %s\n\n' "$(TB_SHORT)" > $(COVERAGE_BUILD)/summary.md
	python3 scripts/coverage_summary.py --min $(COVERAGE_MIN) $(COVERAGE_BUILD)/merged.dat $(TB_RTL) \
	  --no-points $(COVERAGE_NO_POINTS) | tee -a $(COVERAGE_BUILD)/summary.md

endif
