# out-of-context unit timing
OOC_UNITS := store sorter slot_audit egress link mdio hram trace usb stop
OOC_DIR = $(BUILD)/flow/ooc
OOC_SOURCES := $(PACKAGES) $(ECP5_CELLS) $(COMMON) $(CORE)

top_store := fh_store
top_sorter := fh_sorter
top_slot_audit := fh_slot_audit
top_egress := fh_egress_side
top_link := fh_link
top_mdio := fh_mdio
top_hram := fh_hram
top_trace := fh_trace
top_usb := fh_usb_bridge
top_stop := fh_stop_release

# the bridge's pad registers have no pads to go into out of context
prepack_usb := --pre-pack flow/ooc/pad_registers.py

.PHONY: ooc
.PRECIOUS: $(OOC_DIR)/%/unit.json

# one nextpnr per unit, four at a time
ooc:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j4 -k $(addprefix ooc-,$(OOC_UNITS)) || true
	python3 scripts/flow/ooc_summary.py --dir $(OOC_DIR) --out $(OOC_DIR)/summary.md $(OOC_UNITS)

$(OOC_DIR)/%/unit.json: $(OOC_SOURCES) flow/ooc.mk
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(OOC_SOURCES)) > $(@D)/sources.f
	printf -- '-v %s\n' $(ECP5_LIBRARY) > $(@D)/ecp5_library.f
	cd $(@D) && yosys -q -l synth.log \
	  -p 'read_slang -D SYNTHESIS -f ecp5_library.f -f sources.f --top $(top_$*)' \
	  -p 'hierarchy -check -top $(top_$*)' \
	  -p 'synth_ecp5 -top $(top_$*) -nowidelut -json unit.json' \
	  -p 'tee -q -o utilization.txt stat' >/dev/null

ooc-%: $(OOC_DIR)/%/unit.json
	status=0; nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --placer static --seed $(SEED) --threads 1 \
	  --json $< --pre-pack flow/ooc/$*.py $(prepack_$*) --report $(OOC_DIR)/$*/report.json \
	  --log $(OOC_DIR)/$*/pnr.log --quiet || status=$$?; \
	  echo $$status > $(OOC_DIR)/$*/status
	python3 scripts/flow/pnr_report.py --title "Out-of-context unit $*" --report $(OOC_DIR)/$*/report.json \
	  --log $(OOC_DIR)/$*/pnr.log --clocks flow/ooc/$*.py --status $(OOC_DIR)/$*/status \
	  --out $(OOC_DIR)/$*/report.md >/dev/null
