BUILD ?= build
CELLS_OUT := $(BUILD)/cells

CELLS_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4
CELLS_IVERILOG := iverilog -g2012
CELLS_MODELS := tb/cells/pdpw16kd_sim.sv tb/cells/dp16kd_sim.sv tb/cells/clkdivf_sim.sv tb/cells/eclksyncb_sim.sv
CELLS_FIFO_SEEDS := $(shell seq 1 20)

cells_chip = $(foreach name,$(1),rtl/cells/chip/$(name).sv)
cells_ecp5 = $(foreach name,$(1),rtl/cells/ecp5/$(name).sv)
cells_common = $(foreach name,$(1),rtl/common/$(name).sv)

# source groups
CELLS_SRAM_CHIP := $(call cells_chip,cell_sram_1c cell_sram_1c_clear cell_sram_2c)
CELLS_SRAM_ECP5 := $(call cells_ecp5,cell_sram_1c cell_sram_1c_clear cell_sram_2c ebr_sram_array ebr_pdpw16kd ebr_dp16kd) \
  tb/cells/pdpw16kd_sim.sv tb/cells/dp16kd_sim.sv
CELLS_SECDED := $(call cells_common,fh_secded_pkg fh_secded_enc fh_secded_dec)
CELLS_ECC := $(CELLS_SECDED) $(call cells_common,fh_ecc_word_encoder fh_ecc_word_decoder fh_ecc_word_decoder_piped fh_ecc_sram_1c fh_ecc_sram_2c)
CELLS_CRC := $(call cells_common,fh_crc32_pkg fh_crc32_step)
CELLS_CROSSING := $(call cells_common,fh_gray_sync fh_reset_bridge_side fh_reset_bridge fh_async_fifo)

# simulation runs: top, sources, defines and plusargs
CELLS_RUNS := sram_chip sram_ecp5 sram_ecp5_cer sram_ecp5_reset secded ecc_sram_chip ecc_sram_ecp5 crc32 \
  async_fifo_chip async_fifo_ecp5 clock_gate_chip clock_gate_ecp5 clock_div2_chip clock_div2_ecp5 \
  clock_stop_chip clock_stop_ecp5 sync_chip sync_ecp5 sync_exact_chip pad_reg_chip pad_reg_ecp5

CELLS_sram_chip_TOP := tb_sram
CELLS_sram_chip_SOURCES := $(CELLS_SRAM_CHIP) tb/cells/tb_sram.sv
CELLS_sram_ecp5_TOP := tb_sram
CELLS_sram_ecp5_SOURCES := $(CELLS_SRAM_ECP5) tb/cells/tb_sram.sv
CELLS_sram_ecp5_cer_TOP := tb_sram
CELLS_sram_ecp5_cer_SOURCES := $(CELLS_SRAM_ECP5) tb/cells/tb_sram.sv
CELLS_sram_ecp5_cer_DEFINES := EBR_OUTREG_NEEDS_CER
CELLS_sram_ecp5_reset_TOP := tb_sram
CELLS_sram_ecp5_reset_SOURCES := $(CELLS_SRAM_ECP5) tb/cells/tb_sram.sv
CELLS_sram_ecp5_reset_DEFINES := EBR_OUTREG_NEEDS_CER EBR_RESET_NEEDS_ENABLE

CELLS_secded_TOP := tb_secded
CELLS_secded_SOURCES := $(CELLS_SECDED) tb/cells/tb_secded.sv

CELLS_ecc_sram_chip_TOP := tb_ecc_sram
CELLS_ecc_sram_chip_SOURCES := $(CELLS_SRAM_CHIP) $(CELLS_ECC) tb/cells/tb_ecc_sram.sv
CELLS_ecc_sram_ecp5_TOP := tb_ecc_sram
CELLS_ecc_sram_ecp5_SOURCES := $(CELLS_SRAM_ECP5) $(CELLS_ECC) tb/cells/tb_ecc_sram.sv

CELLS_crc32_TOP := tb_crc32
CELLS_crc32_SOURCES := $(CELLS_CRC) tb/cells/tb_crc32.sv

CELLS_async_fifo_chip_TOP := tb_async_fifo
CELLS_async_fifo_chip_SOURCES := $(call cells_chip,cell_sync cell_reset_sync) $(CELLS_CROSSING) tb/cells/tb_async_fifo.sv
CELLS_async_fifo_chip_DEFINES := FH_SYNC_RANDOM_DELAY
CELLS_async_fifo_chip_ARGS := $(addprefix +seed=,$(CELLS_FIFO_SEEDS))
CELLS_async_fifo_ecp5_TOP := tb_async_fifo
CELLS_async_fifo_ecp5_SOURCES := $(call cells_ecp5,cell_sync cell_reset_sync) $(CELLS_CROSSING) tb/cells/tb_async_fifo.sv
CELLS_async_fifo_ecp5_DEFINES := FH_SYNC_RANDOM_DELAY
CELLS_async_fifo_ecp5_ARGS := $(addprefix +seed=,$(CELLS_FIFO_SEEDS))

CELLS_clock_gate_chip_TOP := tb_clock_gate
CELLS_clock_gate_chip_SOURCES := $(call cells_chip,cell_clock_gate) tb/cells/tb_clock_gate.sv
CELLS_clock_gate_ecp5_TOP := tb_clock_gate
CELLS_clock_gate_ecp5_SOURCES := $(call cells_ecp5,cell_clock_gate) tb/cells/tb_clock_gate.sv

CELLS_clock_div2_chip_TOP := tb_clock_div2
CELLS_clock_div2_chip_SOURCES := $(call cells_chip,cell_clock_div2) tb/cells/tb_clock_div2.sv
CELLS_clock_div2_ecp5_TOP := tb_clock_div2
CELLS_clock_div2_ecp5_SOURCES := $(call cells_ecp5,cell_clock_div2) tb/cells/clkdivf_sim.sv tb/cells/tb_clock_div2.sv

CELLS_clock_stop_chip_TOP := tb_clock_stop
CELLS_clock_stop_chip_SOURCES := $(call cells_chip,cell_clock_stop) tb/cells/tb_clock_stop.sv
CELLS_clock_stop_ecp5_TOP := tb_clock_stop
CELLS_clock_stop_ecp5_SOURCES := $(call cells_ecp5,cell_clock_stop) tb/cells/eclksyncb_sim.sv tb/cells/tb_clock_stop.sv

CELLS_sync_chip_TOP := tb_sync
CELLS_sync_chip_SOURCES := $(call cells_chip,cell_sync cell_reset_sync) $(call cells_common,fh_gray_sync fh_reset_stage) \
  tb/cells/tb_sync.sv
CELLS_sync_chip_DEFINES := FH_SYNC_RANDOM_DELAY
CELLS_sync_ecp5_TOP := tb_sync
CELLS_sync_ecp5_SOURCES := $(call cells_ecp5,cell_sync cell_reset_sync) $(call cells_common,fh_gray_sync fh_reset_stage) \
  tb/cells/tb_sync.sv
CELLS_sync_ecp5_DEFINES := FH_SYNC_RANDOM_DELAY
CELLS_sync_exact_chip_TOP := tb_sync
CELLS_sync_exact_chip_SOURCES := $(CELLS_sync_chip_SOURCES)

CELLS_pad_reg_chip_TOP := tb_pad_reg
CELLS_pad_reg_chip_SOURCES := $(call cells_chip,cell_pad_reg) tb/cells/tb_pad_reg.sv
CELLS_pad_reg_ecp5_TOP := tb_pad_reg
CELLS_pad_reg_ecp5_SOURCES := $(call cells_ecp5,cell_pad_reg) tb/cells/tb_pad_reg.sv

# Runs that must fail: a bad variant selected by a define, or a copy of one
# source file edited by sed. Each names the run it is based on.
CELLS_FAILS := gate_bad_chip gate_bad_ecp5 sram_collide_chip
CELLS_gate_bad_chip_BASE := clock_gate_chip
CELLS_gate_bad_chip_DEFINES := FH_TB_BAD_GATE
CELLS_gate_bad_ecp5_BASE := clock_gate_ecp5
CELLS_gate_bad_ecp5_DEFINES := FH_TB_BAD_GATE
CELLS_sram_collide_chip_BASE := sram_chip
CELLS_sram_collide_chip_DEFINES := FH_TB_SRAM_COLLIDE

CELLS_MUTANTS := sram_hold_ecp5 sram_pipeline_chip sram_clear_chip sram_clear_enable_ecp5 sram_clear_cer_ecp5 \
  sram_reset_model secded_order secded_double ecc_valid ecc_inject ecc_piped_select \
  crc_polynomial fifo_no_flush bridge_no_handshake bridge_slow_drop gray_binary gray_piped div2_start \
  stop_edge reset_release reset_stage_clear pad_reg_bit
CELLS_sram_hold_ecp5_BASE := sram_ecp5
CELLS_sram_hold_ecp5_FILE := rtl/cells/ecp5/ebr_sram_array.sv
CELLS_sram_hold_ecp5_EDIT := s/assign output_enable = read_pending | rd_clear;/assign output_enable = rd_en | rd_clear;/
CELLS_sram_pipeline_chip_BASE := sram_chip
CELLS_sram_pipeline_chip_FILE := rtl/cells/chip/cell_sram_1c.sv
CELLS_sram_pipeline_chip_EDIT := s/read_pending <= rd_en;/read_pending <= rd_en \&\& !rd_en;/
CELLS_sram_clear_chip_BASE := sram_chip
CELLS_sram_clear_chip_FILE := rtl/cells/chip/cell_sram_1c_clear.sv
CELLS_sram_clear_chip_EDIT := s/if (rd_clear) rd_data/if (rd_clear \&\& !rd_clear) rd_data/
CELLS_sram_clear_enable_ecp5_BASE := sram_ecp5_reset
CELLS_sram_clear_enable_ecp5_FILE := rtl/cells/ecp5/ebr_sram_array.sv
CELLS_sram_clear_enable_ecp5_EDIT := s/assign output_enable = read_pending | rd_clear;/assign output_enable = read_pending;/
CELLS_sram_clear_cer_ecp5_BASE := sram_ecp5_reset
CELLS_sram_clear_cer_ecp5_FILE := rtl/cells/ecp5/ebr_sram_array.sv
CELLS_sram_clear_cer_ecp5_EDIT := s/assign array_enable = rd_en | output_enable;/assign array_enable = rd_en | read_pending;/
CELLS_sram_reset_model_BASE := sram_ecp5
CELLS_sram_reset_model_FILE := tb/cells/pdpw16kd_sim.sv
CELLS_sram_reset_model_EDIT := s/if (output_reset) output_data/if (output_reset \&\& !output_reset) output_data/
CELLS_secded_order_BASE := secded
CELLS_secded_order_FILE := rtl/common/fh_secded_pkg.sv
CELLS_secded_order_EDIT := s/int position = 2;/int position = 4;/
CELLS_secded_double_BASE := secded
CELLS_secded_double_FILE := rtl/common/fh_secded_dec.sv
CELLS_secded_double_EDIT := s/assign double_error = (!parity_error \&\& syndrome != .0) || /assign double_error = /
CELLS_ecc_valid_BASE := ecc_sram_chip
CELLS_ecc_valid_FILE := rtl/common/fh_ecc_sram_1c.sv
CELLS_ecc_valid_EDIT := s/rd_valid <= read_pipeline\[1\];/rd_valid <= read_pipeline[0];/
CELLS_ecc_piped_select_BASE := ecc_sram_chip
CELLS_ecc_piped_select_FILE := rtl/common/fh_ecc_word_decoder_piped.sv
CELLS_ecc_piped_select_EDIT := s/\&\& rest_q\[group\] != value\[0\];/\&\& rest_q[group] == value[0];/
CELLS_ecc_inject_BASE := ecc_sram_ecp5
CELLS_ecc_inject_FILE := rtl/common/fh_ecc_word_encoder.sv
CELLS_ecc_inject_EDIT := s/checks\[group\*GROUP_CHECK\] ^ inject_double;/checks[group*GROUP_CHECK];/
CELLS_crc_polynomial_BASE := crc32
CELLS_crc_polynomial_FILE := rtl/common/fh_crc32_pkg.sv
CELLS_crc_polynomial_EDIT := s/hEDB8_8320/hEDB8_8330/
CELLS_fifo_no_flush_BASE := async_fifo_chip
CELLS_fifo_no_flush_FILE := rtl/common/fh_async_fifo.sv
CELLS_fifo_no_flush_EDIT := s/if (!wr_active) wr_pointer <= .0;/if (!wr_rst_n) wr_pointer <= 0;/
CELLS_bridge_no_handshake_BASE := async_fifo_chip
CELLS_bridge_no_handshake_FILE := rtl/common/fh_reset_bridge_side.sv
CELLS_bridge_no_handshake_EDIT := s/if (requested \&\& peer_ready_seen) granted/if (requested) granted/
CELLS_bridge_slow_drop_BASE := async_fifo_ecp5
CELLS_bridge_slow_drop_FILE := rtl/common/fh_reset_bridge_side.sv
CELLS_bridge_slow_drop_FLAGS := -z
CELLS_bridge_slow_drop_EDIT := s/\.STAGES(2)\n  ) active_sync/.STAGES(4)\n  ) active_sync/
CELLS_gray_binary_BASE := sync_chip
CELLS_gray_binary_FILE := rtl/common/fh_gray_sync.sv
CELLS_gray_binary_EDIT := s/else src_gray <= src_count ^ (src_count >> 1);/else src_gray <= src_count;/
CELLS_gray_piped_BASE := sync_chip
CELLS_gray_piped_FILE := rtl/common/fh_gray_sync.sv
CELLS_gray_piped_EDIT := s/dst_binary\[index\] = suffix\[index\] ^ /dst_binary[index] = suffix[index] | /
CELLS_div2_start_BASE := clock_div2_chip
CELLS_div2_start_FILE := rtl/cells/chip/cell_clock_div2.sv
CELLS_div2_start_EDIT := s/if (started) clk_out <= ~clk_out;/clk_out <= ~clk_out;/
CELLS_stop_edge_BASE := clock_stop_chip
CELLS_stop_edge_FILE := rtl/cells/chip/cell_clock_stop.sv
CELLS_stop_edge_EDIT := s/@(negedge clk_in)/@(posedge clk_in)/
CELLS_reset_release_BASE := sync_exact_chip
CELLS_reset_release_FILE := rtl/cells/chip/cell_reset_sync.sv
CELLS_reset_release_EDIT := s/assign rst_n_out = stages\[1\];/assign rst_n_out = stages[0];/
CELLS_reset_stage_clear_BASE := sync_exact_chip
CELLS_reset_stage_clear_FILE := rtl/common/fh_reset_stage.sv
CELLS_reset_stage_clear_EDIT := s/always_ff @(posedge clk or negedge request_n)/always_ff @(posedge clk)/
CELLS_pad_reg_bit_BASE := pad_reg_ecp5
CELLS_pad_reg_bit_FILE := rtl/cells/ecp5/cell_pad_reg.sv
CELLS_pad_reg_bit_EDIT := s/else flop <= d\[index\];/else flop <= d[0];/

# a failing run leaves its log in place for inspection
define cells_run_rule
$(CELLS_OUT)/verilator/$(1).log: $$(CELLS_$(1)_SOURCES) tb/cells/cells.mk
	mkdir -p $(CELLS_OUT)/verilator/$(1)
	$(CELLS_VERILATOR) $$(addprefix -D,$$(CELLS_$(1)_DEFINES)) --top-module $$(CELLS_$(1)_TOP) \
	  -Mdir $(CELLS_OUT)/verilator/$(1) -o sim $$(CELLS_$(1)_SOURCES) \
	  > $(CELLS_OUT)/verilator/$(1)/build.log 2>&1 || (tail -n 30 $(CELLS_OUT)/verilator/$(1)/build.log; exit 1)
	rm -f $$@ $$@.run
	for args in $$(or $$(CELLS_$(1)_ARGS),+seed=1); do \
	  $(CELLS_OUT)/verilator/$(1)/sim $$$$args >> $$@.run 2>&1 || { tail -n 20 $$@.run; exit 1; }; done
	test "$$$$(grep -c '^PASS ' $$@.run)" -eq "$$(words $$(or $$(CELLS_$(1)_ARGS),+seed=1))" || { tail -n 20 $$@.run; exit 1; }
	mv $$@.run $$@

$(CELLS_OUT)/icarus/$(1).log: $$(CELLS_$(1)_SOURCES) tb/cells/cells.mk
	mkdir -p $(CELLS_OUT)/icarus
	$(CELLS_IVERILOG) $$(addprefix -D,$$(CELLS_$(1)_DEFINES)) -s $$(CELLS_$(1)_TOP) \
	  -o $(CELLS_OUT)/icarus/$(1).vvp $$(CELLS_$(1)_SOURCES) \
	  > $(CELLS_OUT)/icarus/$(1).build.log 2>&1 || (cat $(CELLS_OUT)/icarus/$(1).build.log; exit 1)
	vvp -n $(CELLS_OUT)/icarus/$(1).vvp $$(firstword $$(CELLS_$(1)_ARGS)) > $$@.run 2>&1 || { tail -n 20 $$@.run; exit 1; }
	grep -q '^PASS ' $$@.run || { tail -n 20 $$@.run; exit 1; }
	mv $$@.run $$@
endef

# The build must succeed and the run must end with a failed check.
define cells_fail_rule
$(CELLS_OUT)/failing/$(1).log: $$(CELLS_$(1)_SOURCES) tb/cells/cells.mk
	mkdir -p $(CELLS_OUT)/failing
	$(CELLS_IVERILOG) $$(addprefix -D,$$(CELLS_$(1)_DEFINES)) -s $$(CELLS_$$(CELLS_$(1)_BASE)_TOP) \
	  -o $(CELLS_OUT)/failing/$(1).vvp $$(CELLS_$(1)_SOURCES) \
	  > $(CELLS_OUT)/failing/$(1).build.log 2>&1 || (cat $(CELLS_OUT)/failing/$(1).build.log; exit 1)
	if vvp -n $(CELLS_OUT)/failing/$(1).vvp $$(firstword $$(CELLS_$$(CELLS_$(1)_BASE)_ARGS)) > $$@.run 2>&1; then \
	  tail -n 5 $$@.run; echo "$(1): the check did not fail"; exit 1; fi
	grep -q '^FAIL ' $$@.run || { tail -n 20 $$@.run; exit 1; }
	mv $$@.run $$@
endef

define cells_fail_sources
CELLS_$(1)_SOURCES = $$(CELLS_$$(CELLS_$(1)_BASE)_SOURCES)
CELLS_$(1)_DEFINES += $$(CELLS_$$(CELLS_$(1)_BASE)_DEFINES)
endef

define cells_mutant_sources
CELLS_$(1)_COPY := $(CELLS_OUT)/mutants/$(1)/$$(notdir $$(CELLS_$(1)_FILE))
CELLS_$(1)_SOURCES = $$(patsubst $$(CELLS_$(1)_FILE),$$(CELLS_$(1)_COPY),$$(CELLS_$$(CELLS_$(1)_BASE)_SOURCES))
CELLS_$(1)_DEFINES = $$(CELLS_$$(CELLS_$(1)_BASE)_DEFINES)

$$(CELLS_$(1)_COPY): $$(CELLS_$(1)_FILE) tb/cells/cells.mk
	mkdir -p $$(@D)
	sed $$(CELLS_$(1)_FLAGS) -e '$$(CELLS_$(1)_EDIT)' $$< > $$@
	! cmp -s $$< $$@
endef

$(foreach run,$(CELLS_RUNS),$(eval $(call cells_run_rule,$(run))))
$(foreach run,$(CELLS_FAILS),$(eval $(call cells_fail_sources,$(run))))
$(foreach run,$(CELLS_MUTANTS),$(eval $(call cells_mutant_sources,$(run))))
$(foreach run,$(CELLS_FAILS) $(CELLS_MUTANTS),$(eval $(call cells_fail_rule,$(run))))

CELLS_SIM_LOGS := $(foreach run,$(CELLS_RUNS),$(CELLS_OUT)/verilator/$(run).log $(CELLS_OUT)/icarus/$(run).log)
CELLS_FAIL_LOGS := $(foreach run,$(CELLS_FAILS) $(CELLS_MUTANTS),$(CELLS_OUT)/failing/$(run).log)

# lint, every module as top, with both cell folders and some parameter sets
CELLS_PACKAGES := rtl/common/fh_secded_pkg.sv rtl/common/fh_crc32_pkg.sv
CELLS_COMMON_MODULES := fh_secded_enc fh_secded_dec fh_ecc_word_encoder fh_ecc_word_decoder \
  fh_ecc_sram_1c fh_ecc_sram_2c fh_crc32_step fh_gray_sync fh_reset_stage fh_reset_bridge_side fh_reset_bridge \
  fh_async_fifo
CELLS_LINT_VARIANTS := fh_secded_enc:-GDATA=12 fh_secded_dec:-GDATA=128 fh_ecc_sram_1c:-GDATA=256 \
  fh_ecc_sram_2c:-GDATA=100 fh_ecc_sram_1c:-GDECODE_REG=0 fh_crc32_step:-GBYTES=8 \
  fh_async_fifo:-GDEPTH=4 cell_sram_1c:-GWIDTH=288 cell_sram_2c:-GDEPTH=4096 cell_sram_1c:-GDEPTH=600 \
  cell_sram_1c_clear:-GDEPTH=600

$(CELLS_OUT)/lint.log: $(wildcard rtl/cells/chip/*.sv rtl/cells/ecp5/*.sv) $(CELLS_PACKAGES) \
    $(call cells_common,$(CELLS_COMMON_MODULES)) $(CELLS_MODELS) tb/cells/models.vlt tb/cells/cells.mk
	mkdir -p $(CELLS_OUT)
	rm -f $@.run
	for folder in chip ecp5; do \
	  for file in rtl/cells/$$folder/*.sv; do \
	    verilator --lint-only -Wall -y rtl/cells/$$folder tb/cells/models.vlt $(CELLS_MODELS) $$file \
	      --top-module $$(basename $$file .sv) >> $@.run 2>&1 || { tail -n 30 $@.run; exit 1; }; \
	    echo "clean $$folder $$(basename $$file .sv)" >> $@.run; done; \
	  for module in $(CELLS_COMMON_MODULES); do \
	    verilator --lint-only -Wall -y rtl/cells/$$folder -y rtl/common tb/cells/models.vlt $(CELLS_MODELS) \
	      $(CELLS_PACKAGES) rtl/common/$$module.sv --top-module $$module >> $@.run 2>&1 || { tail -n 30 $@.run; exit 1; }; \
	    echo "clean $$folder $$module" >> $@.run; done; \
	  for variant in $(CELLS_LINT_VARIANTS); do \
	    module=$${variant%%:*}; file=rtl/common/$$module.sv; \
	    test -f $$file || file=rtl/cells/$$folder/$$module.sv; \
	    verilator --lint-only -Wall $${variant#*:} -y rtl/cells/$$folder -y rtl/common tb/cells/models.vlt \
	      $(CELLS_MODELS) $(CELLS_PACKAGES) $$file --top-module $$module >> $@.run 2>&1 || { tail -n 30 $@.run; exit 1; }; \
	    echo "clean $$folder $$variant" >> $@.run; done; \
	done
	cmp rtl/cells/chip/cell_sync.sv rtl/cells/ecp5/cell_sync.sv
	cmp rtl/cells/chip/cell_reset_sync.sv rtl/cells/ecp5/cell_reset_sync.sv
	mv $@.run $@

# block RAM mapping: PDPW16KD count with the output register, per wrapper
CELLS_SYNTH_TOPS := synth_sram_512x72:2 synth_sram_clear_512x72:2 synth_ecc_sram_512x256:8
CELLS_SYNTH_LIBRARY := $(sort $(wildcard rtl/cells/ecp5/*.sv)) $(filter-out $(CELLS_PACKAGES),$(CELLS_ECC))
CELLS_YOSYS_DATA := $(shell yosys-config --datdir 2>/dev/null)

# PDPW16KD, CLKDIVF and ECLKSYNCB are declared in cells_bb.v and DP16KD in
# cells_sim.v. Both are read as libraries, which repeat some flop modules.
CELLS_YOSYS_LIBRARIES := --allow-lib-module-redef -I $(CELLS_YOSYS_DATA)/ecp5 \
  -v $(CELLS_YOSYS_DATA)/ecp5/cells_bb.v -v $(CELLS_YOSYS_DATA)/ecp5/cells_sim.v

$(CELLS_OUT)/synth/%.stat: $(CELLS_SYNTH_LIBRARY) tb/cells/synth_cells_top.sv tb/cells/cells.mk
	mkdir -p $(CELLS_OUT)/synth
	test -f "$(CELLS_YOSYS_DATA)/ecp5/cells_bb.v"
	printf '%s\n' \
	  "read_slang -D SYNTHESIS $(abspath rtl/common/fh_secded_pkg.sv tb/cells/synth_cells_top.sv) $(addprefix -v ,$(abspath $(CELLS_SYNTH_LIBRARY))) $(CELLS_YOSYS_LIBRARIES) --top $*" \
	  "hierarchy -check -top $*" \
	  "synth_ecp5 -nowidelut -top $*" \
	  "tee -o $*.stat stat" \
	  "select -assert-count $(lastword $(subst :, ,$(filter $*:%,$(CELLS_SYNTH_TOPS)))) t:PDPW16KD" \
	  "select -assert-count $(lastword $(subst :, ,$(filter $*:%,$(CELLS_SYNTH_TOPS)))) t:PDPW16KD r:REGMODE=OUTREG %i" \
	  "select -assert-none t:DP16KD t:TRELLIS_DPR16X4" \
	  "write_json $*.json" \
	  > $(CELLS_OUT)/synth/$*.ys
	cd $(CELLS_OUT)/synth && yosys -q -l $*.log -s $*.ys > /dev/null
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only \
	  --json $(CELLS_OUT)/synth/$*.json --log $(CELLS_OUT)/synth/$*.pack.log > /dev/null 2>&1
	grep -q "DP16KD: *$(lastword $(subst :, ,$(filter $*:%,$(CELLS_SYNTH_TOPS))))/" $(CELLS_OUT)/synth/$*.pack.log

$(CELLS_OUT)/synth/summary.txt: $(foreach top,$(CELLS_SYNTH_TOPS),$(CELLS_OUT)/synth/$(firstword $(subst :, ,$(top))).stat)
	for stat in $^; do echo "== $$(basename $$stat .stat)"; grep -E "cells$$|PDPW16KD|DP16KD|LUT4|TRELLIS_FF|CCU2C" $$stat; \
	  grep -E "DP16KD:" $${stat%.stat}.pack.log | sed 's/^Info: */    nextpnr pack /'; done > $@

# every prototype cell and common block through read_slang and synth_ecp5
CELLS_SYNTH_BLOCKS := fh_async_fifo fh_reset_bridge fh_reset_stage fh_gray_sync fh_crc32_step:-G,BYTES=8 \
  fh_ecc_sram_2c:-G,DATA=128 fh_secded_dec:-G,DATA=128 cell_sram_2c:-G,DEPTH=4096,-G,WIDTH=36 \
  cell_sram_1c:-G,DEPTH=600,-G,WIDTH=37 cell_sram_1c_clear:-G,DEPTH=600,-G,WIDTH=37 cell_clock_div2 cell_clock_stop cell_clock_gate cell_sync cell_reset_sync \
  cell_pad_reg:-G,WIDTH=18
CELLS_SYNTH_ALL := $(sort $(wildcard rtl/cells/ecp5/*.sv)) $(call cells_common,$(CELLS_COMMON_MODULES))

$(CELLS_OUT)/synth/blocks.txt: $(CELLS_SYNTH_ALL) $(CELLS_PACKAGES) tb/cells/cells.mk
	mkdir -p $(CELLS_OUT)/synth/blocks
	test -f "$(CELLS_YOSYS_DATA)/ecp5/cells_bb.v"
	rm -f $@.run
	for block in $(CELLS_SYNTH_BLOCKS); do \
	  top=$${block%%:*}; options=$$(echo "$${block#$$top}" | tr ',:' '  '); \
	  file=$$(ls $(CELLS_SYNTH_ALL) | grep "/$$top.sv$$"); \
	  libraries=$$(ls $(CELLS_SYNTH_ALL) | grep -v "/$$top.sv$$" | sed 's/^/-v /' | tr '\n' ' '); \
	  yosys -q -l $(CELLS_OUT)/synth/blocks/$$top.log \
	    -p "read_slang -D SYNTHESIS $(CELLS_PACKAGES) $$file $$libraries $(CELLS_YOSYS_LIBRARIES) --top $$top $$options" \
	    -p "synth_ecp5 -nowidelut -top $$top" -p "tee -q -o $(CELLS_OUT)/synth/blocks/$$top.stat stat" > /dev/null \
	    || { tail -n 20 $(CELLS_OUT)/synth/blocks/$$top.log; exit 1; }; \
	  echo "$$top $$options: $$(grep -E '^ +[0-9]+ +[A-Z][A-Z0-9_]+$$' $(CELLS_OUT)/synth/blocks/$$top.stat | awk '{print $$2 " " $$1}' | tr '\n' ' ')" >> $@.run; \
	done
	mv $@.run $@

# the same check must fail when the output register is left out
$(CELLS_OUT)/failing/synth_noreg.log: $(CELLS_OUT)/synth/synth_sram_512x72.stat
	mkdir -p $(CELLS_OUT)/failing/synth_noreg
	sed -e 's/parameter string REGMODE = "OUTREG"/parameter string REGMODE = "NOREG"/' \
	  rtl/cells/ecp5/ebr_pdpw16kd.sv > $(CELLS_OUT)/failing/synth_noreg/ebr_pdpw16kd.sv
	! cmp -s rtl/cells/ecp5/ebr_pdpw16kd.sv $(CELLS_OUT)/failing/synth_noreg/ebr_pdpw16kd.sv
	sed -e 's#$(abspath rtl/cells/ecp5/ebr_pdpw16kd.sv)#$(abspath $(CELLS_OUT)/failing/synth_noreg/ebr_pdpw16kd.sv)#' \
	  -e 's#tee -o synth_sram_512x72.stat#tee -o noreg.stat#' -e 's#write_json synth_sram_512x72.json#write_json noreg.json#' \
	  $(CELLS_OUT)/synth/synth_sram_512x72.ys > $(CELLS_OUT)/failing/synth_noreg/noreg.ys
	! cmp -s $(CELLS_OUT)/synth/synth_sram_512x72.ys $(CELLS_OUT)/failing/synth_noreg/noreg.ys
	cd $(CELLS_OUT)/failing/synth_noreg && if yosys -q -l noreg.log -s noreg.ys > /dev/null 2>&1; then \
	  echo "synth_noreg: the mapping check did not fail"; exit 1; fi
	grep -q "Assertion failed" $(CELLS_OUT)/failing/synth_noreg/noreg.log
	grep "Assertion failed" $(CELLS_OUT)/failing/synth_noreg/noreg.log > $@

.PHONY: cells-test cells-lint cells-sim cells-fail cells-synth

cells-lint: $(CELLS_OUT)/lint.log
	@echo "cells-lint: $$(grep -c '^clean ' $<) lint runs clean"

cells-sim: $(CELLS_SIM_LOGS)
	@grep -h '^PASS ' $^ | sort | uniq -c

cells-fail: $(CELLS_FAIL_LOGS) $(CELLS_OUT)/failing/synth_noreg.log
	@echo "cells-fail: $(words $^) deliberately broken runs failed as required"

cells-synth: $(CELLS_OUT)/synth/summary.txt $(CELLS_OUT)/synth/blocks.txt
	@cat $^

cells-test: cells-lint cells-sim cells-fail cells-synth
	@echo "cells-test: $(words $(CELLS_SIM_LOGS)) simulation runs passed, $(words $(CELLS_FAIL_LOGS) synth_noreg) broken runs failed, mapping checked"
