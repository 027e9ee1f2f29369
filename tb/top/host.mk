# host-mode cases: the testbench and the host tool over two named pipes
HOST_CASES := host_short host_late_edge host_drop_word host_phy_down host_acquire_limit host_recovery
HOST_SEED ?= 1
HOST_DIR := $(TB_BUILD)/host
HOST_TOOL := host/fh-host $(wildcard host/fhhost/*.py)
HOST_SCRIPTS := tb/top/run_host_case.sh tb/top/compare_verdicts.py

.PHONY: sim-host sim-host-full-rate sim-host-full-rate-recovery

$(HOST_DIR)/%/result: $(TB_BIN) $(TB_MODEL) $(HOST_TOOL) $(HOST_SCRIPTS) tests/cases/%.fhs $(wildcard tests/cases/host_board*.json)
	tb/top/run_host_case.sh $(TB_BIN) $* $(HOST_DIR)/$* $(HOST_SEED)

# host_short again with the same seed must give the same frames at the same
# simulated times, the same captured records and the same outcomes; both runs
# go side by side
$(HOST_DIR)/host_short_again/result: $(TB_BIN) $(TB_MODEL) $(HOST_TOOL) $(HOST_SCRIPTS) tests/cases/host_short.fhs \
    $(wildcard tests/cases/host_board*.json)
	tb/top/run_host_case.sh $(TB_BIN) host_short $(HOST_DIR)/host_short_again $(HOST_SEED)

$(HOST_DIR)/repeat.result: $(HOST_DIR)/host_short/result $(HOST_DIR)/host_short_again/result
	first=$(HOST_DIR)/host_short; again=$(HOST_DIR)/host_short_again; faults=""; \
	  [ "$$(cut -d' ' -f2-7 $$first/result)" = "$$(cut -d' ' -f2-7 $$again/result)" ] \
	    || faults="$$faults the outcomes differ;"; \
	  grep -q " < RUN " $$first/run/transport.log || faults="$$faults no RUN frame in the first transport log;"; \
	  cmp -s $$first/run/transport.log $$again/run/transport.log || faults="$$faults the transport logs differ;"; \
	  cmp -s $$first/capture/records.bin $$again/capture/records.bin || faults="$$faults the captured records differ;"; \
	  if [ -z "$$faults" ]; then \
	    echo "host_repeat PASS $$(grep -c " < RUN " $$first/run/transport.log) RUN frames and $$(($$(stat -c %s $$first/capture/records.bin) / 16)) records identical"; \
	  else echo "host_repeat FAIL$$faults"; fi > $@

# the comparison must fail on host_short's verdicts with one of the key's
# turned around
$(HOST_DIR)/compare_selftest.result: $(HOST_DIR)/host_short/result tb/top/compare_verdicts.py
	verdicts=$(HOST_DIR)/host_short; status=0; \
	  python3 tb/top/compare_verdicts.py $$verdicts/tool_verdicts.jsonl $$verdicts/key_verdicts.jsonl --plant 7 \
	    > $(HOST_DIR)/compare_selftest.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^DISAGREE record 7 " $(HOST_DIR)/compare_selftest.log; then \
	    echo "host_compare_selftest PASS the planted disagreement at record 7 was reported"; \
	  else echo "host_compare_selftest FAIL the planted disagreement at record 7 was not reported"; fi > $@

HOST_RESULTS := $(foreach c,$(HOST_CASES),$(HOST_DIR)/$(c)/result) $(HOST_DIR)/repeat.result \
  $(HOST_DIR)/compare_selftest.result

# a case listed in tests/cases/known_misses.txt must fail and is shown as a miss
define host_judge
fail=0; for result in $(1); do \
  if [ ! -f $$result ]; then echo "$$result FAIL, no result"; fail=1; continue; fi; \
  set -- $$(head -n 1 $$result); \
  if grep -q "^$$1 " $(TB_MISSES); then \
    if [ "$$2" = PASS ]; then echo "$$1 FAIL passes but is listed as a known miss"; fail=1; \
    else echo "$$1 MISS (listed known miss) $$(cut -d' ' -f3- $$result)"; fi; \
  else cat $$result; [ "$$2" = PASS ] || fail=1; fi; \
done; exit $$fail
endef

sim-host: $(HOST_RESULTS)
	@$(call host_judge,$(HOST_RESULTS))

sim-host-full-rate: $(HOST_DIR)/host_full_rate/result
	@$(call host_judge,$<)

sim-host-full-rate-recovery: $(HOST_DIR)/host_full_rate_recovery/result
	@$(call host_judge,$<)
