# UNIT BENCHES
# Each bench in tests/unit builds on its own in Verilator with the package, the clock gate,
# its unit's RTL files and the kit models of the top-level bench. The result output and the
# sequencer also take the register file, which samples their events on clk_cfg.
UNIT_DIR     ?= build/unit
UNIT_TIMEOUT ?= 600
UNIT_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS  := $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

UNITS := cfg_axil lk_lane ncc pixel_in pyramid regs result_out scan_groups sequencer update

UNIT_RTL_cfg_axil    := vtt_cfg_axil
UNIT_RTL_lk_lane     := vtt_lk_lane vtt_lk_address vtt_lk_sample vtt_sram
UNIT_RTL_ncc         := vtt_ncc vtt_ncc_picker
UNIT_RTL_pixel_in    := vtt_pixel_in
UNIT_RTL_pyramid     := vtt_pyramid
UNIT_RTL_regs        := vtt_regs
UNIT_RTL_result_out  := vtt_result_out vtt_regs
UNIT_RTL_scan_groups := vtt_scan_groups
UNIT_RTL_sequencer   := vtt_sequencer vtt_regs
UNIT_RTL_update      := vtt_update vtt_update_multiplier

# UNIT_RTL_DIR points the benches at another copy of the RTL, with a UNIT_DIR of its own
UNIT_RTL_DIR ?= rtl
unit_files = $(patsubst %,$(UNIT_RTL_DIR)/%.sv,vtt_pkg vtt_clock_gate $(UNIT_RTL_$(1))) tests/unit/vtt_$(1)_tb.sv $(UNIT_MODELS)

UNIT_VERILATOR_FLAGS := --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3

.PHONY: unit $(addprefix unit-,$(UNITS))

# $(1) unit
define unit_build
$(UNIT_DIR)/$(1)/bench: $(call unit_files,$(1))
	mkdir -p $$(@D)
	TMPDIR=/tmp verilator $(UNIT_VERILATOR_FLAGS) --top-module vtt_$(1)_tb -o bench -Mdir $$(@D) $(call unit_files,$(1)) \
	  > $$(@D)/build.log 2>&1 || (tail -30 $$(@D)/build.log; false)
endef

$(foreach name,$(UNITS),$(eval $(call unit_build,$(name))))

# A bench passes when it exits with 0 and its last line (Verilator's report lines, which
# start with '- ', aside) begins with PASS, with no line beginning with FAIL. A bench that
# runs past UNIT_TIMEOUT seconds is stopped and fails.
$(addprefix unit-,$(UNITS)): unit-%: $(UNIT_DIR)/%/bench
	@start=$$(date +%s.%N); \
	timeout $(UNIT_TIMEOUT) $< > $(UNIT_DIR)/$*/run.log 2>&1; status=$$?; \
	seconds=$$(printf '%.2f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	last=$$(grep -v '^- ' $(UNIT_DIR)/$*/run.log | grep -v '^\s*$$' | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$last" | grep -q '^PASS\b' && ! grep -q '^FAIL' $(UNIT_DIR)/$*/run.log; \
	then echo "PASS unit-$* ($$seconds s): $$last"; \
	else echo "FAIL unit-$* ($$seconds s, exit $$status)"; \
	  grep -E '^FAIL|%Error|\$$fatal' $(UNIT_DIR)/$*/run.log | head -20; \
	  [ $$status -eq 124 ] && echo "stopped after $(UNIT_TIMEOUT) s"; false; fi

unit:
	@failed=0; for name in $(UNITS); do \
	  $(MAKE) --no-print-directory unit-$$name || failed=1; \
	done; exit $$failed
