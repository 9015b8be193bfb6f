# Mudbank-VTT build. The tools and their options are in tools/.
include tools/flow.mk
# The bench's make file reads the simulator's include itself
ifneq ($(wildcard tb/bench.mk),)
ifneq ($(wildcard tools/sim.mk),)
include tb/bench.mk
endif
else
include $(wildcard tools/sim.mk)
endif
include releases.mk
include tests/lockstep/lockstep.mk tests/unit/unit.mk tests/power/enables.mk
include tools/gating.mk

LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
SIGNOFF_CONFIG ?= signoff/vtt.toml

.PHONY: synth floorplan place equiv-place check-floorplan picture early ci-flow

synth: $(SYNTH_NETLIST)

floorplan: $(VTT_BUILD)/floorplan/vtt.def

place: $(VTT_BUILD)/place/vtt.def

# FLOORPLAN CHECK
# Holds the placed layout and the flow's settings to the floorplan and scan targets
check-floorplan: $(VTT_BUILD)/floorplan/vtt.def $(VTT_BUILD)/place/vtt.def
	for stage in floorplan placed; do \
	  def=$(VTT_BUILD)/$$(echo $$stage | sed 's/placed/place/')/vtt.def; \
	  CHECK_LEFS="$(LEFS)" CHECK_DEF=$$def CHECK_STAGE=$$stage CHECK_CONFIG=flow/config.mk \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $${def%.def}.check.txt 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|NOTE)|checks:" $${def%.def}.check.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# SCAN CHAIN CHECK
# Traces the chains of a stage's netlist and compares them with the hand-off file
CHAINS_STAGE ?= place
CHAINS_DIR ?= $(VTT_BUILD)/$(CHAINS_STAGE)
.PHONY: check-chains
check-chains: $(CHAINS_DIR)/vtt.def $(SCAN_CHAINS)
	python3 scripts/check_chains.py $(CHAINS_DIR)/vtt.v $(addprefix --lib ,$(SLOW_LIBS)) \
	  --chains $(SCAN_CHAINS) $(if $(CHAINS_UNSCANNED),--unscanned $(CHAINS_UNSCANNED)) \
	  > $(CHAINS_DIR)/chains.check.txt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)|checks:" $(CHAINS_DIR)/chains.check.txt; \
	exit $$status

picture: $(VTT_BUILD)/place/vtt.png

$(VTT_BUILD)/place/vtt.png: $(VTT_BUILD)/place/vtt.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_init flow/picture.tcl > $(@D)/picture.log 2>&1

early: $(VTT_BUILD)/place/vtt.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# ROUTED LAYOUT
# Clock tree and timing repair, global and detailed routing, fill cells, then the final
# DEF, netlist and the GDS merged with the cells' and the SRAM's layout
.PHONY: cts route final
cts: $(ORFS_RESULTS)/4_cts.odb

route: $(ORFS_RESULTS)/5_route.odb

final: $(VTT_BUILD)/final/vtt.def

# LAYOUT CHECKS
# Each check prints PASS and FAIL lines and fails on a miss. A *_DIR, *_DEF or *_GDS
# on the command line points a check at another layout.
FINAL_DIR := $(VTT_BUILD)/final
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CLOCK_MODES := func shift capture
CLOCK_MAX_LATENCY_NS := 3.0
CLOCK_MAX_SKEW_NS := 0.6
HOLD_MAX_PCT := 8
PYTHON_EXE ?= python3

.PRECIOUS: %/parasitics/nominal.spef
%/parasitics/nominal.spef: %/vtt.def scripts/extract.tcl
	mkdir -p $(@D)
	EXTRACT_LEFS="$(LEFS)" EXTRACT_DEF=$< EXTRACT_RULES=$(RCX_RULES) EXTRACT_SPEF=$@ \
	  openroad -threads 4 -exit -no_init scripts/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }

# The corners take the nominal extraction with 12% more and 12% less capacitance, the
# spread that sign-off gives IHP's extraction rules
%/parasitics/slow.spef: %/parasitics/nominal.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $< > $@

%/parasitics/fast.spef: %/parasitics/nominal.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $< > $@

# Insertion delay and skew over all sinks of both clocks, SRAM clock pins included, in
# each mode at both corners
CLOCK_DIR ?= $(FINAL_DIR)
.PHONY: check-clock
check-clock: $(CLOCK_DIR)/parasitics/slow.spef $(CLOCK_DIR)/parasitics/fast.spef scripts/clock_tree.tcl
	status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    report=$(CLOCK_DIR)/clock_$${mode}_$$corner.txt; \
	    CLOCK_LEFS="$(LEFS)" CLOCK_LIBS="$$libs" CLOCK_DEF=$(CLOCK_DIR)/vtt.def CLOCK_SDC=constraints/vtt.sdc \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_DIR)/parasitics/$$corner.spef \
	    CLOCK_MAX_LATENCY=$(CLOCK_MAX_LATENCY_NS) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW_NS) \
	      openroad -exit -no_init scripts/clock_tree.tcl > $$report 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|NOTE)" $$report || { tail -5 $$report; status=1; }; \
	  done; \
	done; \
	exit $$status

# Latency from scan_en to every load of its buffer tree at both corners, and the least time
# between the clk_core edges on either side of a scan_en change that capture timing allows.
# That time must not exceed the one stated in the integration notes.
SCAN_EN_DIR ?= $(FINAL_DIR)
SCAN_EN_GAP_NS ?= 9

# $(1) layout folder, $(2) corner
scan_en_tree = SCAN_EN_LEFS="$(LEFS)" SCAN_EN_LIBS="$(if $(filter fast,$(2)),$(FAST_LIBS),$(SLOW_LIBS))" \
  SCAN_EN_DEF=$(1)/vtt.def SCAN_EN_SDC=constraints/vtt.sdc SCAN_EN_SPEF=$(1)/parasitics/$(2).spef \
  SCAN_EN_CORNER=$(2) openroad -exit -no_init scripts/scan_en_tree.tcl

.PHONY: check-scan-en
check-scan-en: $(SCAN_EN_DIR)/parasitics/slow.spef $(SCAN_EN_DIR)/parasitics/fast.spef scripts/scan_en_tree.tcl
	status=0; \
	$(foreach corner,slow fast,SCAN_EN_GAP=$(SCAN_EN_GAP_NS) $(call scan_en_tree,$(SCAN_EN_DIR),$(corner)) \
	  > $(SCAN_EN_DIR)/scan_en_$(corner).txt 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|latency|gap)" $(SCAN_EN_DIR)/scan_en_$(corner).txt || status=1;) \
	exit $$status

# Hold buffers against 8% of the cell area
HOLD_DEF ?= $(FINAL_DIR)/vtt.def
.PHONY: check-hold-area
check-hold-area: $(HOLD_DEF) scripts/hold_area.tcl
	HOLD_LEFS="$(LEFS)" HOLD_DEF=$(HOLD_DEF) HOLD_MAX_PCT=$(HOLD_MAX_PCT) \
	  openroad -exit -no_init scripts/hold_area.tcl > $(dir $(HOLD_DEF))hold_area.txt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)|^cell area|^hold" $(dir $(HOLD_DEF))hold_area.txt; \
	exit $$status

# One top cell, the SRAMs merged with their own layout, and no shape on TopMetal2
CHECK_GDS ?= $(FINAL_DIR)/vtt.gds
.PHONY: check-gds
check-gds: $(CHECK_GDS) scripts/check_gds.py
	$(PYTHON_EXE) scripts/check_gds.py $(CHECK_GDS) --map $(PLATFORM_DIR)/sg13g2.map --top vtt --macro $(SRAM)

# The five TopMetal1 supply taps of each rail on the ends of its straps, at their places
TAPS_DEF ?= $(FINAL_DIR)/vtt.def
.PHONY: check-taps
check-taps: $(TAPS_DEF) scripts/check_taps.tcl
	TAPS_LEFS="$(LEFS)" TAPS_DEF=$(TAPS_DEF) openroad -exit -no_init scripts/check_taps.tcl \
	  > $(dir $(TAPS_DEF))taps.txt 2>&1; status=$$?; \
	grep -E "^FAIL|^taps:" $(dir $(TAPS_DEF))taps.txt; \
	exit $$status

# Spare clusters at 1% to 2% of the cells, each with its whole mix, every register within
# 120 um of a cluster centre, every spare input tied and every spare output open
SPARES_DEF ?= $(FINAL_DIR)/vtt.def
.PHONY: check-spares
check-spares: $(SPARES_DEF) scripts/check_spares.tcl
	SPARES_LEFS="$(LEFS)" SPARES_DEF=$(SPARES_DEF) openroad -exit -no_init scripts/check_spares.tcl \
	  > $(dir $(SPARES_DEF))spares.txt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|spares:)|^  " $(dir $(SPARES_DEF))spares.txt; \
	exit $$status

# Picture of the routed layout, reduced to a few colours
doc/vtt_layout.png: $(FINAL_DIR)/vtt.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(FINAL_DIR)/vtt.png \
	  PICTURE_WIDTH=1000 openroad -exit -no_init scripts/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	convert $(FINAL_DIR)/vtt.png -colors 16 PNG8:$@

# Floorplan picture for the README: cells coloured by unit, SRAMs, signal pins and supply taps
doc/vtt_floorplan.png: $(FINAL_DIR)/vtt.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $< $(addprefix --lef ,$(LEFS)) --width 900 $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  --raster $(FINAL_DIR)/floorplan.ppm --overlay $(FINAL_DIR)/floorplan.mvg > $(FINAL_DIR)/floorplan.log 2>&1
	convert mvg:$(FINAL_DIR)/floorplan.mvg +dither -colors 48 -strip PNG8:$@

# MUTANT PROOFS
# Survivors of the sign-off mutants check that no port can see. Each patch is applied to a
# copy of the RTL file it names, and each target fails unless its proof passes. Mutant 12 is
# proved in the equivalence checker (equiv-mutant in tools/flow.mk), the others in
# SymbiYosys against the clean unit. PROOF_RTL points the SymbiYosys proofs at another copy
# of the RTL, and PROOF_PATCHES every proof at other patches.
PROOF_DIR ?= build/proofs
PROOF_RTL ?= rtl
PROOF_PATCHES ?= tests/proofs
PROOF_THREADS ?= 3
SBY ?= sby
MUTANT_PROOFS := proof-mutant-12 proof-mutant-92 proof-mutant-110

.PHONY: proof-mutants $(MUTANT_PROOFS)
proof-mutants:
	status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory $$proof || status=1; \
	done; \
	exit $$status

# $(1) folder, $(2) job file with @MUTANT_DIR@ for the folder, $(3) task
define sby_run
sed 's|@MUTANT_DIR@|$(1)|' $(2) > $(1)/job.sby
TMPDIR=/tmp $(SBY) -f --prefix $(1)/sby $(1)/job.sby $(3) > $(1)/sby.log 2>&1; status=$$?; \
grep -E "failed assertion|DONE" $(1)/sby.log; exit $$status
endef

# The clean files go to clean/, and the mutant's module is renamed so that a miter can hold both.
# $(1) mutant number, $(2) module that the patch changes, $(3) the other files of the miter
define mutant_copy
rm -rf $(PROOF_DIR)/mutant_$(1)
mkdir -p $(PROOF_DIR)/mutant_$(1)/clean $(PROOF_DIR)/mutant_$(1)/rtl
cp $(addprefix $(PROOF_RTL)/,$(2).sv $(3)) $(PROOF_DIR)/mutant_$(1)/clean/
cp $(PROOF_RTL)/$(2).sv $(PROOF_DIR)/mutant_$(1)/rtl/
patch -s -d $(PROOF_DIR)/mutant_$(1) -p0 < $(PROOF_PATCHES)/mutant_$(1).patch
sed 's/^module $(2)$$/module $(2)_mutant/' $(PROOF_DIR)/mutant_$(1)/rtl/$(2).sv > $(PROOF_DIR)/mutant_$(1)/$(2)_mutant.sv
endef

# Level-1 convergence test with bit 5 of the used sample count inverted
proof-mutant-12:
	mkdir -p $(VTT_BUILD)
	$(MAKE) --no-print-directory equiv-mutant MUTANT=12 MUTANT_PATCH=$(PROOF_PATCHES)/mutant_12.patch \
	  SYNTH_THREADS=$(PROOF_THREADS)

# Start gate of the NCC search enabled by init alone
proof-mutant-92:
	$(call mutant_copy,92,vtt_ncc,vtt_pkg.sv vtt_clock_gate.sv vtt_ncc_picker.sv)
	$(call sby_run,$(PROOF_DIR)/mutant_92,tests/proofs/mutant_92.sby,prove)

# Column count of lane 1 read with bit 1 inverted
proof-mutant-110:
	$(call mutant_copy,110,vtt_lk_address,vtt_pkg.sv vtt_clock_gate.sv)
	$(call sby_run,$(PROOF_DIR)/mutant_110,tests/proofs/mutant_110.sby,prove)

# SIGN-OFF
# Releases 1.0 to 1.2 rebuilt and held to their DEFs, the project's own checks of the routed
# layout and the hand-off views, then the whole sign-off command as a release run and its
# shift and capture power cases. The release run plants the faults of signoff/vtt.toml in
# copies of this build, so the own checks run first and leave their inputs there. It runs
# outside CI. Every part runs, and the target fails if any of them failed.
SHIFT_POWER := -D power_mode=shift -D "power_run=test=shift,seed=2,cases=cases +period_ns=10" \
  -D power_from=shift_start_ns -D power_to=shift_end_ns
# The capture edge's charge: one 40 ns capture period of the same bench run. The power
# check runs the bench at the mode's period, which sets the functional parts to 40 ns too.
CAPTURE_POWER := -D power_mode=capture -D "power_run=test=shift,seed=2,cases=cases +period_ns=40" \
  -D power_from=capture_start_ns -D power_to=capture_end_ns
# The steep-pose level-0 case: a frame whose samples need a new window word at every sample,
# from a case set of its own, for the block's level-0 maximum
STEEP_POWER := -D power_mode=func -D "power_run=+test=workload +seed=1 +cases=tests/cases/steep" \
  -D power_from=level0_start_ns -D power_to=level0_end_ns
# A release run compares its figures with runs/signoff.csv. After a change that moves
# them, SIGNOFF_RUN=--record writes that file anew in a run without the release bars.
SIGNOFF_RUN ?= --release
OWN_CHECKS := check-clock check-scan-en check-hold-area check-gds check-taps check-spares check-floorplan xcheck scan-sim-final \
  scan-sim-se-short equiv-place equiv-final handoff handoff-boundary sram-enables
.PHONY: signoff own-checks
own-checks: $(FINAL_DIR)/vtt.def
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-chains CHAINS_STAGE=final || status=1; \
	exit $$status

signoff: releases
	$(MAKE) --no-print-directory $(FINAL_DIR)/vtt.def
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN) || status=1; \
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out build/signoff/vtt-shift $(SHIFT_POWER) || status=1; \
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out build/signoff/vtt-capture $(CAPTURE_POWER) || status=1; \
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out build/signoff/vtt-steep $(STEEP_POWER) || status=1; \
	exit $$status

# CI runs the flow through global placement
ci-flow:
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory equiv-gplace

# CONTINUOUS INTEGRATION
# Sign-off's source checks, the clock gating proof against release 1.2's RTL, the unit
# benches, the lockstep comparison over the locked bench's runs and one random seed,
# the flow through global placement with its checks and equivalence proofs, then
# detailed placement for the floorplan check and the early sign-off run, which need a
# legal placement. The placed chains are traced and shifted.
.PHONY: ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) --no-print-directory equiv-gating
	$(MAKE) --no-print-directory -j4 $(foreach name,$(UNITS),$(UNIT_DIR)/$(name)/bench)
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory lockstep-bench lockstep-random-1
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-chains scan-sim
	signoff run $(SIGNOFF_CONFIG) --early $(VTT_BUILD)/place/vtt.def --out build/signoff-early

# README picture, a reduced copy of the placed layout's picture
doc/vtt_place.png: $(VTT_BUILD)/place/vtt.png
	convert $< -resize 900x -colors 64 $@

# RELEASE 2.0'S PINS
# The table that the pin placement reads, written anew from release 2.0's final DEF
.PHONY: pin-table
pin-table: $(RELEASE_2_0_DIR)/release-2.0.txt scripts/pin_table.py
	python3 scripts/pin_table.py $(RELEASE_2_0_DEF) \
	  --source "release 2.0's final DEF (commit $(RELEASE_2_0_COMMIT), MD5 $(RELEASE_2_0_DEF_MD5))" \
	  > flow/pins_release_2_0.txt
