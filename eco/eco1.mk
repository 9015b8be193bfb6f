# ECO 1: the record's ending bits and the ID of release 1.1, made on release 1.0's routed
# database. Release 1.0's sources stay as they are, so that make still rebuilds its layout.
ECO_DIR := $(abspath build/eco1)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model tests
ECO_SOURCES := $(shell find $(ECO_TREES) -type f)
ECO_RTL_FILES = $(ECO_SRC)/rtl/vtt_pkg.sv $(filter-out $(ECO_SRC)/rtl/vtt_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# PATCHED SOURCES
# A copy of the RTL, bench, model and tests with every patch of eco/ applied
.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco1.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Content stamp of the patched RTL: synthesis is redone when the RTL itself changes, not
# when a patch of the bench or the tests makes a new copy
$(ECO_DIR)/rtl.md5: $(ECO_SRC)/applied
	cd $(ECO_SRC) && md5sum rtl/*.sv > $(abspath $@).new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# BASE
# The ECO starts from release 1.0's routed database, rebuilt from this checkout. Its DEF
# must equal the release's, or the ECO would patch a layout that was never signed off.
ECO_BASE_DEF_MD5 := 64d647bbbc474ba69244db8732fcda4b

$(ECO_DIR)/base.txt: $(VTT_BUILD)/final/vtt.def
	mkdir -p $(@D)
	echo "$(ECO_BASE_DEF_MD5)  $<" | md5sum --check --quiet - \
	  || { echo "FAIL the rebuilt base DEF differs from release 1.0's"; exit 1; }
	echo "PASS base DEF $(ECO_BASE_DEF_MD5)" > $@

# FUNCTIONAL PATCH
# The changed RTL is synthesized as the release was. Its changed cones, cut where they meet
# logic of the release's synthesized netlist, patch that netlist and the routed database.
ECO_SYNTH := $(ECO_DIR)/synth/vtt.v
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCHED_SYNTH := $(ECO_DIR)/synth-patched/vtt.v

$(ECO_PATCH_DIR)/commands.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH) $(VTT_BUILD)/final/vtt.v eco/patch_netlist.py
	mkdir -p $(@D)
	python3 eco/patch_netlist.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --routed $(VTT_BUILD)/final/vtt.v --netlist $(@D)/synth.v --commands $@ --report $(@D)/report.txt

$(ECO_PATCHED_SYNTH): $(ECO_PATCH_DIR)/commands.tcl
	mkdir -p $(@D)
	cp $(ECO_PATCH_DIR)/synth.v $@

include tools/eco.mk

# MUTANT PROOFS
# The survivors of the patched RTL's own draw are the release's three, and each proof runs
# again on the patched copy
.PHONY: eco-proof-mutants
eco-proof-mutants: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory proof-mutants PROOF_RTL=$(ECO_SRC)/rtl PROOF_DIR=$(ECO_DIR)/proofs \
	  MUTANT_RTL=$(ECO_SRC)/rtl MUTANT_REF_FILES="$(ECO_RTL_FILES)" VTT_BUILD=$(ECO_DIR)/mutants

# OWN CHECKS OF THE PATCHED BLOCK
# The release's own checks, pointed at the patched layout, its chain file, the patched
# scan bench and RTL. The floorplan check reads the base's floorplan and placement, which
# the frozen check of sign-off holds the patched layout to.
ECO_FINAL := $(ECO_DIR)/final
ECO_CHAINS := $(ECO_DIR)/layout/chains.txt
ECO_CHECK_VARS = FINAL_DIR=$(ECO_FINAL) CHAINS_DIR=$(ECO_FINAL) SCAN_CHAINS=$(ECO_CHAINS) \
  SCAN_FINAL_DIR=$(ECO_FINAL) SCAN_FINAL_SIM_DIR=$(ECO_DIR)/scan/sim-final SCAN_TB=$(ECO_SRC)/tests/scan/vtt_scan_tb.sv \
  XCHECK_FILES="$(ECO_RTL_FILES) $(ECO_SRC)/tb/vtt_tb.sv $(BENCH_MODELS)" POPPY_DIR=$(ECO_DIR)/poppy \
  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_FINAL=$(ECO_FINAL) \
  HANDOFF_CHAINS=$(ECO_CHAINS)
ECO_OWN_CHECKS = $(filter-out equiv-%,$(OWN_CHECKS)) eco-equiv-synth eco-equiv-final

# eco-CHECK runs one own check on the patched block
.PHONY: eco-own-checks
eco-%: $(ECO_FINAL)/vtt.def $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

eco-own-checks: $(ECO_FINAL)/vtt.def $(ECO_SRC)/applied
	status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-chains $(ECO_CHECK_VARS) || status=1; \
	exit $$status
