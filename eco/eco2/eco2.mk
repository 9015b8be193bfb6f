# ECO 2: the NOT_CONVERGED interrupt and the ID of release 1.2, made in metal only on
# release 1.1's routed database and its spare cells. Every variable here starts with
# ECO2_, so that no recipe of ECO 1 reads a value of this file.
ECO2_DIR := $(abspath build/eco2)
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL_FILES = $(ECO2_SRC)/rtl/vtt_pkg.sv $(filter-out $(ECO2_SRC)/rtl/vtt_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)))

# PATCHED SOURCES
# Release 1.1's patched copy with ECO 2's patches applied after ECO 1's
.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO_SRC)/applied $(ECO2_PATCHES) eco/eco2/eco2.mk
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	touch $@

$(ECO2_DIR)/rtl.md5: $(ECO2_SRC)/applied
	cd $(ECO2_SRC) && md5sum rtl/*.sv > $(abspath $@).new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# BASE
# Release 1.1's final DEF, rebuilt from this checkout, must equal the released one
ECO2_BASE_DEF_MD5 := dc6d9fb995bd33fd79cd4cb6ef53896d

$(ECO2_DIR)/base.txt: $(ECO_DIR)/base.txt $(ECO_FINAL)/vtt.def
	mkdir -p $(@D)
	echo "$(ECO2_BASE_DEF_MD5)  $(ECO_FINAL)/vtt.def" | md5sum --check --quiet - \
	  || { echo "FAIL the rebuilt release 1.1 DEF differs from the released one"; exit 1; }
	echo "PASS release 1.1 DEF $(ECO2_BASE_DEF_MD5)" > $@

ECO2_SYNTH := $(ECO2_DIR)/synth/vtt.v

# SPARE-CELL PATCH
# The changed registers' terms, mapped onto spare cells of release 1.1 and bound to named
# spares near the logic they join; the same gates patch release 1.1's synthesized netlist.
# The north strip begins at the top of the SRAM columns.
ECO2_PATCH_DIR := $(ECO2_DIR)/patch
ECO2_PATCHED_SYNTH := $(ECO2_DIR)/synth-patched/vtt.v
ECO2_NORTH_Y := 1302.66

$(ECO2_PATCH_DIR)/commands.tcl: $(ECO2_DIR)/base.txt $(ECO_PATCHED_SYNTH) $(ECO2_SYNTH) $(ECO_FINAL)/vtt.v \
    eco/eco2/patch_spares.py eco/eco2/terms.txt eco/patch_netlist.py
	mkdir -p $(@D)
	python3 eco/eco2/patch_spares.py --terms eco/eco2/terms.txt --old $(ECO_PATCHED_SYNTH) --new $(ECO2_SYNTH) \
	  --routed $(ECO_FINAL)/vtt.v --def $(ECO_FINAL)/vtt.def $(addprefix --lib ,$(SLOW_LIBS)) \
	  --fast-lib $(word 1,$(FAST_LIBS)) --north-y $(ECO2_NORTH_Y) --netlist $(@D)/synth.v --names $(@D)/names.txt \
	  --named-netlist $(@D)/synth-named.v \
	  --commands $@ --report $(@D)/report.txt > $(@D)/patch.log 2>&1 || { tail -5 $(@D)/patch.log; exit 1; }
	grep -E "^(new|changed) registers|stages|^spares used|^simulation" $(@D)/report.txt

$(ECO2_PATCHED_SYNTH): $(ECO2_PATCH_DIR)/commands.tcl
	mkdir -p $(@D)
	cp $(ECO2_PATCH_DIR)/synth.v $@

include tools/eco2.mk

# OWN CHECKS OF THE PATCHED BLOCK
# The release's own checks, pointed at ECO 2's layout and its patched copy. The chains are
# release 1.1's, since the two new registers are spare flops without scan; the chain check
# lists them with the reason.
ECO2_FINAL := $(ECO2_DIR)/final
ECO2_CHAINS := $(ECO_DIR)/layout/chains.txt
ECO2_UNSCANNED := $(ECO2_LAYOUT)/unscanned.txt
ECO2_CHECK_VARS = FINAL_DIR=$(ECO2_FINAL) CHAINS_DIR=$(ECO2_FINAL) SCAN_CHAINS=$(ECO2_CHAINS) \
  SCAN_FINAL_DIR=$(ECO2_FINAL) SCAN_FINAL_SIM_DIR=$(ECO2_DIR)/scan/sim-final SCAN_TB=$(ECO2_SRC)/tests/scan/vtt_scan_tb.sv \
  XCHECK_FILES="$(ECO2_RTL_FILES) $(ECO2_SRC)/tb/vtt_tb.sv $(BENCH_MODELS)" FOUR_STATE_DIR=$(ECO2_DIR)/four-state \
  HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_ODB=$(ECO2_RESULTS)/6_final.odb HANDOFF_FINAL=$(ECO2_FINAL) \
  HANDOFF_CHAINS=$(ECO2_CHAINS) CHAINS_UNSCANNED=$(ECO2_UNSCANNED)
ECO2_OWN_CHECKS = $(filter-out equiv-%,$(OWN_CHECKS)) eco2-equiv-synth eco2-equiv-final eco2-masks

$(ECO2_UNSCANNED): $(call from_database,$(ECO2_UNSCANNED),$(ECO2_LAYOUT)/2_route.odb)
	awk '{gsub(/[{}]/, ""); print $$1, "holds", $$2, "of ECO 2 on a spare flop without scan; it takes rst_cfg_n like every cfg flop, and the tester masks the captures of u_regs.irq and u_cfg_axil.rdata[2], which read it"}' \
	  $(ECO2_LAYOUT)/registers.txt > $@

# Release 1.1's GDS against release 1.2's, layer by layer: only metal and via layers may differ
.PHONY: eco2-masks
eco2-masks: $(ECO2_FINAL)/vtt.def
	$(PYTHON_EXE) eco/eco2/compare_masks.py $(ECO_FINAL)/vtt.gds $(ECO2_FINAL)/vtt.gds --map $(PLATFORM_DIR)/sg13g2.map \
	  --top vtt --report $(ECO2_FINAL)/masks.txt

# eco2-CHECK runs one own check on the patched block
.PHONY: eco2-own-checks
eco2-%: $(ECO2_FINAL)/vtt.def $(ECO2_SRC)/applied $(ECO2_UNSCANNED)
	$(MAKE) --no-print-directory $* $(ECO2_CHECK_VARS)

eco2-own-checks: $(ECO2_FINAL)/vtt.def $(ECO2_SRC)/applied $(ECO2_UNSCANNED)
	status=0; \
	for check in $(filter-out eco2-%,$(ECO2_OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check $(ECO2_CHECK_VARS) || status=1; \
	done; \
	for check in $(filter eco2-%,$(ECO2_OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-chains $(ECO2_CHECK_VARS) || status=1; \
	exit $$status

# MUTANT PROOFS
# The survivors of ECO 2's own draw are the release's, and each proof runs again on its copy
.PHONY: eco2-proof-mutants
eco2-proof-mutants: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory proof-mutants PROOF_RTL=$(ECO2_SRC)/rtl PROOF_DIR=$(ECO2_DIR)/proofs \
	  MUTANT_RTL=$(ECO2_SRC)/rtl MUTANT_REF_FILES="$(ECO2_RTL_FILES)" VTT_BUILD=$(ECO2_DIR)/mutants
