# host-mode cases: the testbench and the host tool over two named pipes
HOST_CASES := host_short host_late_edge host_drop_word host_phy_down host_acquire_limit host_ring_wrap host_recovery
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
# turned around, and with record 7, a fragment long before any link event,
# made undetermined in the tool's
$(HOST_DIR)/compare_selftest.result: $(HOST_DIR)/host_short/result tb/top/compare_verdicts.py
	run=$(HOST_DIR)/host_short; log=$(HOST_DIR)/compare_selftest.log; faults=""; \
	  records="--records $$run/run/trace.jsonl --stamps $$run/run/stamps.jsonl --capture $$run/capture"; \
	  status=0; python3 tb/top/compare_verdicts.py $$run/tool_verdicts.jsonl $$run/key_verdicts.jsonl $$records \
	    --plant 7 > $$log 2>&1 || status=$$?; \
	  { [ $$status -eq 1 ] && grep -q "^DISAGREE record 7 .* key mismatch" $$log; } \
	    || faults="$$faults the planted disagreement at record 7 was not reported;"; \
	  status=0; python3 tb/top/compare_verdicts.py $$run/tool_verdicts.jsonl $$run/key_verdicts.jsonl $$records \
	    --plant-undetermined 7 > $$log.undetermined 2>&1 || status=$$?; \
	  { [ $$status -eq 1 ] && grep -q "^DISAGREE record 7 .*: undetermined, but" $$log.undetermined; } \
	    || faults="$$faults the planted undetermined record 7 was not reported;"; \
	  if [ -z "$$faults" ]; then \
	    echo "host_compare_selftest PASS the planted disagreement and the planted undetermined record 7 were reported"; \
	  else echo "host_compare_selftest FAIL$$faults"; fi > $@

# host_ring_wrap with a copy of the tool that takes W as read, without
# unwrapping it, must fail at the capture's identity once W has wrapped
WRAP_PLANT := $(HOST_DIR)/wrap_plant

$(HOST_DIR)/wrap_selftest.result: $(TB_BIN) $(TB_MODEL) $(HOST_TOOL) $(HOST_SCRIPTS) tests/cases/host_ring_wrap.fhs \
    $(wildcard tests/cases/host_board*.json)
	rm -rf $(WRAP_PLANT)
	mkdir -p $(WRAP_PLANT)/host
	cp -r host/fh-host host/fhhost $(WRAP_PLANT)/host/
	rm -rf $(WRAP_PLANT)/host/fhhost/__pycache__
	ln -s $(CURDIR)/model $(WRAP_PLANT)/model
	sed -i 's/^    return unwrapped + ((pointer - unwrapped) % POINTER_MODULO)$$/    return pointer/' \
	  $(WRAP_PLANT)/host/fhhost/trace.py
	run=$(HOST_DIR)/host_ring_wrap_planted; \
	  if ! grep -q "^    return pointer$$" $(WRAP_PLANT)/host/fhhost/trace.py; then \
	    echo "host_wrap_selftest FAIL the planted unwrap did not apply"; \
	  else \
	    FH_HOST_TOOL=$(WRAP_PLANT)/host/fh-host tb/top/run_host_case.sh $(TB_BIN) host_ring_wrap $$run $(HOST_SEED) \
	      > /dev/null; \
	    if grep -q "^host_ring_wrap FAIL .*session exit 1" $$run/result && grep -q "identity open" $$run/tool.log; then \
	      echo "host_wrap_selftest PASS the tool without the unwrap failed at the capture's identity"; \
	    else echo "host_wrap_selftest FAIL the tool without the unwrap was not caught: $$(cut -d' ' -f2- $$run/result)"; fi; \
	  fi > $@

HOST_RESULTS := $(foreach c,$(HOST_CASES),$(HOST_DIR)/$(c)/result) $(HOST_DIR)/repeat.result \
  $(HOST_DIR)/compare_selftest.result $(HOST_DIR)/wrap_selftest.result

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
