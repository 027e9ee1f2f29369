# place and route of the full design
SEEDS_OTHER ?= 2 3 4
# the placer uses the threads, so four seeds side by side take twelve cores
PNR_THREADS ?= 3
PNR_DIR = $(BUILD)/pnr/seed$(SEED)

.PHONY: pnr seeds crossings lvds-skew seed-checks release-runs flow-test

# the synthesized netlist with the placement blockage cells
$(BUILD)/pnr/fh_top_blocked.json: $(BUILD)/synth/fh_top.json flow/blockage.py
	mkdir -p $(@D)
	python3 flow/blockage.py $< $@

# One call: static placement and router1, both timing-driven (the defaults).
# With the placement blockage router1 routes the design, and it leaves the
# timing-critical arcs their fast wires. The post-route script writes the
# routed clock trees, which the report leaves out.
pnr: $(BUILD)/pnr/fh_top_blocked.json flow/floorplan.py scripts/flow/clock_tree_dump.py
	mkdir -p $(PNR_DIR)
	status=0; CLOCK_TREE_OUT=$(PNR_DIR)/clock_tree.json nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) \
	  --pre-place flow/floorplan.py --post-route scripts/flow/clock_tree_dump.py \
	  --placer static --seed $(SEED) --router router1 --threads $(PNR_THREADS) \
	  --textcfg $(PNR_DIR)/fh_top.config --write $(PNR_DIR)/fh_top_routed.json \
	  --report $(PNR_DIR)/report.json --detailed-timing-report \
	  --placed-svg $(PNR_DIR)/placed.svg --log $(PNR_DIR)/pnr.log --quiet || status=$$?; \
	  echo $$status > $(PNR_DIR)/status
	python3 scripts/flow/placement_png.py --blocked-rows $$(python3 flow/blockage.py --rows) \
	  $(PNR_DIR)/placed.svg $(PNR_DIR)/placement.png
	rm -f $(PNR_DIR)/placed.svg
	python3 scripts/flow/pnr_report.py --title "Place and route, seed $(SEED)" --report $(PNR_DIR)/report.json \
	  --log $(PNR_DIR)/pnr.log --clocks $(LPF) --status $(PNR_DIR)/status --out $(PNR_DIR)/report.md
	python3 scripts/flow/io_registers.py --netlist $(PNR_DIR)/fh_top_routed.json $(USB_PAD_REGISTERS) \
	  --title "USB pad registers, seed $(SEED)" --out $(PNR_DIR)/io_registers.md > /dev/null \
	  || { cat $(PNR_DIR)/io_registers.md 2>/dev/null; exit 1; }
	ecppack $(PNR_DIR)/fh_top.config $(PNR_DIR)/fh_top.bit

# The seeds are separate make runs, so a failing seed leaves the others
# running. Synthesis is a prerequisite here, so they never build it together.
seeds: $(BUILD)/pnr/fh_top_blocked.json
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j4 -k $(addprefix seed-,$(SEED) $(SEEDS_OTHER)) || true
	python3 scripts/flow/seed_summary.py --clocks $(LPF) --committed $(SEED) --out $(BUILD)/pnr/seeds.md \
	  $(foreach seed,$(SEED) $(SEEDS_OTHER),$(BUILD)/pnr/seed$(seed))

seed-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pnr SEED=$*

# clock-domain crossings of the routed committed seed
crossings:
	mkdir -p $(BUILD)/flow
	python3 scripts/flow/crossings.py --netlist $(BUILD)/synth/fh_top.json --clocks $(LPF) \
	  --report $(PNR_DIR)/report.json --out $(BUILD)/flow/crossings.md

# side-to-side skew and stop path of the two lvds sides on the routed committed seed
lvds-skew:
	mkdir -p $(BUILD)/flow
	python3 scripts/flow/lvds_skew.py --report $(PNR_DIR)/report.json --tree $(PNR_DIR)/clock_tree.json --lpf $(LPF) \
	  --clock-pad lvds_left_clk --clock-pad lvds_right_clk --marker u_core.left_marker \
	  --title "LVDS side-to-side skew and stop path, seed $(SEED)" --out $(BUILD)/flow/lvds_skew.md

# The checks on every seed of seeds, each written beside its seed's report.
# Every check runs, and the target fails if one did.
seed-checks:
	status=0; for seed in $(SEED) $(SEEDS_OTHER); do \
	  python3 scripts/flow/io_registers.py --netlist $(BUILD)/pnr/seed$$seed/fh_top_routed.json $(USB_PAD_REGISTERS) \
	    --title "USB pad registers, seed $$seed" --out $(BUILD)/pnr/seed$$seed/io_registers.md > /dev/null \
	    && echo "seed $$seed io-registers: pass" || { echo "seed $$seed io-registers: FAIL"; status=1; }; \
	  python3 scripts/flow/crossings.py --netlist $(BUILD)/synth/fh_top.json --clocks $(LPF) \
	    --report $(BUILD)/pnr/seed$$seed/report.json --out $(BUILD)/pnr/seed$$seed/crossings.md > /dev/null \
	    && echo "seed $$seed crossings: pass" || { echo "seed $$seed crossings: FAIL"; status=1; }; \
	  python3 scripts/flow/lvds_skew.py --report $(BUILD)/pnr/seed$$seed/report.json \
	    --tree $(BUILD)/pnr/seed$$seed/clock_tree.json --lpf $(LPF) \
	    --clock-pad lvds_left_clk --clock-pad lvds_right_clk --marker u_core.left_marker \
	    --title "LVDS side-to-side skew and stop path, seed $$seed" --out $(BUILD)/pnr/seed$$seed/lvds_skew.md \
	    > /dev/null && echo "seed $$seed lvds-skew: pass" || { echo "seed $$seed lvds-skew: FAIL"; status=1; }; \
	done; exit $$status

# The full-size runs of a release. The flow steps run in sequence, so that no
# more than four nextpnr processes run at once. The full-rate case, its
# host-mode twin, coverage and the four-state run go beside them, each with
# three jobs. The gate-level smoke run and its self-test come last among the
# flow steps, because they read the synthesis that seeds makes. Every step
# runs, each into a log of its own, and the target fails if one did.
RELEASE_DIR = $(BUILD)/release
RELEASE_FLOW := ooc seeds crossings lvds-skew seed-checks sim-gate sim-gate-selftest
RELEASE_SIMS := coverage sim-xcheck
RELEASE_TB_SIMS := sim-full-rate sim-host-full-rate sim-full-rate-recovery sim-host-full-rate-recovery

# The full-rate cases share one testbench build, and two make runs that
# build it at once spoil each other's precompiled headers, so they start once
# it is built.
release-runs:
	rm -rf $(RELEASE_DIR); mkdir -p $(RELEASE_DIR)
	step() { $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $${2-} $$1 > $(RELEASE_DIR)/$$1.log 2>&1 \
	  && echo "$$1 PASS" >> $(RELEASE_DIR)/steps || echo "$$1 FAIL" >> $(RELEASE_DIR)/steps; }; \
	sims=""; for name in $(RELEASE_SIMS); do step $$name -j3 & sims="$$sims $$!"; done; \
	{ step tb-build; for name in $(RELEASE_TB_SIMS); do step $$name -j3 & done; wait; } & sims="$$sims $$!"; \
	for name in $(RELEASE_FLOW); do step $$name; done; \
	wait $$sims; \
	cat $(RELEASE_DIR)/steps; \
	test $$(grep -c " PASS$$" $(RELEASE_DIR)/steps) -eq $(words tb-build $(RELEASE_FLOW) $(RELEASE_SIMS) $(RELEASE_TB_SIMS))

# the flow checks shown failing on bad input
flow-test:
	$(MAKE) --no-print-directory -f scripts/flow/tests/tests.mk BUILD=$(BUILD) DEVICE_FLAGS="$(DEVICE_FLAGS)"
