# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export TMPDIR := /tmp

VTT_BUILD ?= $(abspath build/vtt)
RTL_FILES ?= rtl/vtt_pkg.sv $(filter-out rtl/vtt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= $(firstword $(wildcard constraints/vtt_flow.sdc) build/flow-scratch/vtt.sdc)

# SYNTHESIS
SYNTH_DIR := $(VTT_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/vtt.v

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FLOW_SDC) design.json
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FLOW_SDC) $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# LAYOUT
# OpenROAD-flow-scripts runs each stage in the layout tool. A stage is redone when the
# one before it or its own hook changed.
ORFS_WORK := $(VTT_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/vtt/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/vtt/base
SCAN_CHAINS := $(VTT_BUILD)/scan/chains.txt
ORFS = $(MAKE) --no-print-directory -C $(ORFS_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
  VTT_NETLIST=$(SYNTH_NETLIST) VTT_SDC=$(abspath $(FLOW_SDC)) VTT_DESIGN_JSON=$(abspath design.json) \
  VTT_SCAN_CHAINS=$(SCAN_CHAINS)

FLOORPLAN_HOOKS := flow/config.mk flow/parasitics.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/scan_cells.tcl flow/tracks.tcl flow/fastroute.tcl

$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FLOW_SDC) design.json
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(ORFS_RESULTS)/2_1_floorplan.odb: $(ORFS_RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS)
	$(ORFS) do-2_1_floorplan

$(ORFS_RESULTS)/2_2_floorplan_macro.odb: $(ORFS_RESULTS)/2_1_floorplan.odb flow/macros.tcl flow/regions.tcl
	$(ORFS) do-2_2_floorplan_macro

$(ORFS_RESULTS)/2_3_floorplan_tapcell.odb: $(ORFS_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/supply_taps.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(ORFS_RESULTS)/3_1_place_gp_skip_io.odb: $(ORFS_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/scan_cells.tcl
	$(ORFS) do-3_1_place_gp_skip_io

# A view whose database is absent while the view exists, as in a copy of a build without
# its databases, is taken as it stands. $(1) view, $(2) database
from_database = $(if $(wildcard $(2))$(if $(wildcard $(1)),,missing),$(2))

# The scan stitch hook of that stage writes the chain and group order
$(SCAN_CHAINS): $(call from_database,$(SCAN_CHAINS),$(ORFS_RESULTS)/3_1_place_gp_skip_io.odb)
	test -f $@ && touch $@

$(ORFS_RESULTS)/3_2_place_iop.odb: $(ORFS_RESULTS)/3_1_place_gp_skip_io.odb flow/pins.tcl flow/pins_release_2_0.txt
	$(ORFS) do-3_2_place_iop

$(ORFS_RESULTS)/3_3_place_gp.odb: $(ORFS_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

$(ORFS_RESULTS)/3_4_place_resized.odb: $(ORFS_RESULTS)/3_3_place_gp.odb flow/pre_resize.tcl flow/scan_en_tree.tcl flow/spare_cells.tcl
	$(ORFS) do-3_4_place_resized

$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/3_4_place_resized.odb flow/place_report.tcl
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb flow/pre_cts.tcl flow/sram_ties.tcl flow/clock_trunk.tcl flow/cts_repair.tcl \
    flow/sram_clock.tcl
	$(ORFS) do-4_1_cts do-4_cts

$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb flow/route.tcl
	$(ORFS) do-5_1_grt

$(ORFS_RESULTS)/5_2_route.odb: $(ORFS_RESULTS)/5_1_grt.odb flow/eco.tcl
	$(ORFS) do-5_2_route

$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(ORFS_RESULTS)/6_final.odb: $(ORFS_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The stream is merged with the cells' and the SRAM's GDS from the folder of 6_final.def,
# from which the technology file finds its LEFs.
$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.odb
	$(ORFS) do-gds

# Views for the open tools, which cannot read the layout tool's database
define write_views
$(VTT_BUILD)/$(1)/vtt.def: $(call from_database,$(VTT_BUILD)/$(1)/vtt.def,$(ORFS_RESULTS)/$(2).odb) flow/write_views.tcl
	mkdir -p $$(@D)
	VIEW_ODB=$(ORFS_RESULTS)/$(2).odb VIEW_DIR=$$(@D) $(LAYPNR) -exit -no_init flow/write_views.tcl > $$(@D)/views.log 2>&1 \
	  || { tail -20 $$(@D)/views.log; exit 1; }
endef

$(eval $(call write_views,floorplan,2_floorplan))
$(eval $(call write_views,place,3_place))
$(eval $(call write_views,stitch,3_1_place_gp_skip_io))

# The final DEF, GDS and netlist (without fill cells) as the flow wrote them
$(VTT_BUILD)/final/vtt.def: $(call from_database,$(VTT_BUILD)/final/vtt.def,$(ORFS_RESULTS)/6_final.gds)
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/6_final.def $(@D)/vtt.def
	cp $(ORFS_RESULTS)/6_final.gds $(@D)/vtt.gds
	cp $(ORFS_RESULTS)/6_final.v $(@D)/vtt.v

$(VTT_BUILD)/final/vtt.gds $(VTT_BUILD)/final/vtt.v: $(VTT_BUILD)/final/vtt.def

# EQUIVALENCE
# Three proofs make the chain from the RTL to a stage's netlist: the synthesized netlist
# against the RTL, guided by the synthesis stages; the netlist with its scan chains
# stitched against the synthesized one, with registers free, since flops and clock gates
# change group gates and lockup latches have no partner; then the stage's netlist against
# the stitched one, register by register. The stages name inner nets of the synthesized
# netlist, which the layout renames, so a single proof from the RTL to the stage ended
# with no answer. The checker refuses paths through a link and inputs in its own
# folder, so it runs in the real build folder with its inputs one folder below.
EQ_DIR = $(realpath $(VTT_BUILD))/eqcheck-$(EQ_STAGE)

# The chains drive scan_out, which the RTL ties low. The port is taken off the reference
# and off copies of both netlists, in which it becomes a plain wire.
EQ_SCAN_OUT_OFF := -e 's/,\s*scan_out\s*)/)/' -e 's/output \[15:0\] scan_out;/wire [15:0] scan_out;/'
EQ_BUDGET_S ?= 1800

define eqcheck_stage
.PHONY: equiv-$(1)
equiv-$(1): $(VTT_BUILD)/$(1)/vtt.def $(VTT_BUILD)/stitch/vtt.def
	$(MAKE) --no-print-directory equiv-run EQ_STAGE=$(1)
endef

$(eval $(call eqcheck_stage,place))
$(eval $(call eqcheck_stage,gplace))
$(eval $(call eqcheck_stage,final))

.PHONY: equiv-run
equiv-run:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	sed -z $(EQ_SCAN_OUT_OFF) $(SYNTH_NETLIST) > $(EQ_DIR)/in/synth.v
	sed -z $(EQ_SCAN_OUT_OFF) $(VTT_BUILD)/stitch/vtt.v > $(EQ_DIR)/in/stitch.v
	sed -z $(EQ_SCAN_OUT_OFF) $(VTT_BUILD)/$(EQ_STAGE)/vtt.v > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp $(SLOW_LIBS) $(EQ_DIR)/in/
	$(GATESYN) ref --top vtt --remove-port scan_out $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	for job in rtl stitch netlist; do \
	  sed -e 's/@BUDGET@/$(EQ_BUDGET_S)/' -e 's/@THREADS@/$(SYNTH_THREADS)/' tools/eqcheck/$$job.yaml > $(EQ_DIR)/$$job.yaml; \
	  (cd $(EQ_DIR) && $(EQCHECK) --config $$job.yaml > $$job.log 2>&1); status=$$?; \
	  grep -h "Verdict" $(EQ_DIR)/$$job.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# MUTANTS
# A mutant that the sign-off mutants check leaves alive and that can change no port is
# proved equal to the RTL at the ports: its patch is applied to a copy of the RTL, the copy
# is synthesized, and the netlist is proved against the reference of the unchanged RTL.
# MUTANT_PATCH points the job at another patch.
MUTANT_DIR = $(realpath $(VTT_BUILD))/mutant-$(MUTANT)
MUTANT_PATCH ?= tests/proofs/mutant_$(MUTANT).patch
MUTANT_RTL ?= rtl
MUTANT_REF_FILES ?= $(RTL_FILES)

.PHONY: equiv-mutant
equiv-mutant:
	test -n "$(realpath $(VTT_BUILD))"
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/in
	cp -r $(MUTANT_RTL) $(MUTANT_DIR)/rtl
	patch -s -d $(MUTANT_DIR) -p0 < $(MUTANT_PATCH)
	cp $(SLOW_LIBS) $(MUTANT_DIR)/in/
	$(GATESYN) ref --top vtt $(addprefix --lib ,$(SLOW_LIBS)) -o $(MUTANT_DIR)/in/ref.v $(MUTANT_REF_FILES) > $(MUTANT_DIR)/ref.log 2>&1
	cd $(MUTANT_DIR) && $(GATESYN) --top vtt $(addprefix --lib ,$(SLOW_LIBS)) --same-polarity --threads $(SYNTH_THREADS) \
	  --stages in/stages -o in/mutant.v $(RTL_FILES) > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	sed -e 's/@BUDGET@/$(EQ_BUDGET_S)/' -e 's/@THREADS@/$(SYNTH_THREADS)/' tools/eqcheck/mutant.yaml > $(MUTANT_DIR)/mutant.yaml
	(cd $(MUTANT_DIR) && $(EQCHECK) --config mutant.yaml > mutant.log 2>&1); status=$$?; \
	grep -h "Verdict" $(MUTANT_DIR)/mutant.log; \
	exit $$status

# CI FLOW
# Synthesis, floorplan and global placement, then the checks and equivalence
$(eval $(call write_views,gplace,3_3_place_gp))

.PHONY: ci-checks
ci-checks: $(VTT_BUILD)/gplace/vtt.def
	CHECK_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(FLOW_SDC) CHECK_LIBS="$(SLOW_LIBS)" \
	  $(LAYPNR) -exit -no_init flow/ci_checks.tcl > $(VTT_BUILD)/gplace/ci_checks.log 2>&1; status=$$?; \
	grep -E "FAULT|macros checked|STA-036|STA-047|unconstrained|unclocked|loop" $(VTT_BUILD)/gplace/ci_checks.log; \
	[ $$status -eq 0 ] && ! grep -qE "STA-036[0-9]|STA-0473|unconstrained endpoint|unclocked|combinational loop" $(VTT_BUILD)/gplace/ci_checks.log

# HAND-OFF VIEWS
# GDS, netlist, abstract, timing views of each mode and corner, SPEF of both corners, SDC
# of each mode, chain order and supply taps in one folder. HANDOFF_ODB, HANDOFF_CHAINS and
# HANDOFF_FINAL (the folder of vtt.def, vtt.v, vtt.gds and parasitics/) point it at
# another layout.
HANDOFF_DIR ?= $(VTT_BUILD)/handoff
HANDOFF_ODB ?= $(ORFS_RESULTS)/6_final.odb
HANDOFF_FINAL ?= $(VTT_BUILD)/final
HANDOFF_CHAINS ?= $(SCAN_CHAINS)
HANDOFF_THREADS ?= 4
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift capture
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/vtt_$(mode)_slow.lib $(HANDOFF_DIR)/vtt_$(mode)_fast.lib)
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,vtt.gds vtt.v vtt.lef vtt_slow.spef vtt_fast.spef chains.txt taps.txt) \
  $(HANDOFF_MODES:%=$(HANDOFF_DIR)/vtt_%.sdc) $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/vtt.gds: $(HANDOFF_FINAL)/vtt.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vtt.v: $(HANDOFF_FINAL)/vtt.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vtt_%.spef: $(HANDOFF_FINAL)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@

# The stitch's chain order, each chain line with the scan ports that it has in the netlist
$(HANDOFF_DIR)/chains.txt: $(HANDOFF_CHAINS) $(HANDOFF_DIR)/vtt.v scripts/write_chains.py scripts/check_chains.py
	mkdir -p $(@D)
	python3 scripts/write_chains.py $(HANDOFF_CHAINS) $(HANDOFF_DIR)/vtt.v $(addprefix --lib ,$(SLOW_LIBS)) -o $@

# The tap check's report without the tool's log lines
$(HANDOFF_FINAL)/taps.txt: $(HANDOFF_FINAL)/vtt.def scripts/check_taps.tcl
	$(MAKE) --no-print-directory check-taps TAPS_DEF=$<

$(HANDOFF_DIR)/taps.txt: $(HANDOFF_FINAL)/taps.txt
	mkdir -p $(@D)
	grep -E "^(PASS|FAIL|taps:)" $< > $@

$(HANDOFF_DIR)/vtt.lef: $(HANDOFF_ODB) flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF_WORK)
	ABSTRACT_ODB=$< ABSTRACT_LEF=$@ $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff_abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# Each mode's constraints as sign-off reads them, written out at the slow corner
$(HANDOFF_DIR)/vtt_%.sdc: $(HANDOFF_ODB) $(HANDOFF_FINAL)/parasitics/slow.spef constraints/vtt.sdc flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_ODB=$(HANDOFF_ODB) VIEWS_SPEF=$(HANDOFF_FINAL)/parasitics/slow.spef \
	VIEWS_SDC=constraints/vtt.sdc VIEWS_MODE=$* VIEWS_OUT=$@ \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff_sdc.tcl > $(HANDOFF_WORK)/vtt_$*_sdc.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/vtt_$*_sdc.log; exit 1; }

# The timing views are written from a copy of the constraints without set_driving_cell,
# whose cell the model would count into every arc
$(HANDOFF_WORK)/views.sdc: constraints/vtt.sdc
	mkdir -p $(@D)
	sed "/^set_driving_cell/d" $< > $@
	! grep -n "set_driving_cell" $@

# Each corner's view is written in a session of its own. With both corners loaded, the
# fast view takes figures from the slow one.
$(HANDOFF_DIR)/vtt_%.lib: $(HANDOFF_ODB) $(HANDOFF_FINAL)/parasitics/slow.spef $(HANDOFF_FINAL)/parasitics/fast.spef \
    $(HANDOFF_WORK)/views.sdc flow/handoff_views.tcl
	VIEWS_LIBS="$(if $(filter %_fast,$*),$(FAST_LIBS),$(SLOW_LIBS))" VIEWS_ODB=$(HANDOFF_ODB) \
	VIEWS_SPEF=$(HANDOFF_FINAL)/parasitics/$(lastword $(subst _, ,$*)).spef VIEWS_SDC=$(HANDOFF_WORK)/views.sdc \
	VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) VIEWS_OUT=$@ \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff_views.tcl > $(HANDOFF_WORK)/vtt_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/vtt_$*.log; exit 1; }

# The abstract is held to its pins and obstructions, to the timing views' pins, and to
# the DEF's die and pins and the GDS's shapes. The chain file, ports included, is held to
# the netlist. Each mode's SDC must read onto the netlist without a warning. Each mode's
# two views are read back into the timer, and the fast one's clock-to-output and minimum
# period must lie below the slow one's.
.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_FINAL)/vtt.def flow/handoff_check_abstract.tcl flow/handoff_check_layout.py \
    flow/handoff_check_sdc.tcl flow/handoff_check_views.tcl scripts/check_chains.py
	status=0; \
	CHECK_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CHECK_LEF=$(HANDOFF_DIR)/vtt.lef CHECK_LIB=$(HANDOFF_DIR)/vtt_func_slow.lib \
	  openroad -exit -no_init flow/handoff_check_abstract.tcl > $(HANDOFF_WORK)/abstract.check.txt 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|NOTE|abstract:) " $(HANDOFF_WORK)/abstract.check.txt \
	  || { tail -5 $(HANDOFF_WORK)/abstract.check.txt; status=1; }; \
	$(PYTHON_EXE) flow/handoff_check_layout.py --lef $(HANDOFF_DIR)/vtt.lef --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --def $(HANDOFF_FINAL)/vtt.def --gds $(HANDOFF_DIR)/vtt.gds --map $(PLATFORM_DIR)/sg13g2.map \
	  > $(HANDOFF_WORK)/layout.check.txt 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|layout:) " $(HANDOFF_WORK)/layout.check.txt \
	  || { tail -5 $(HANDOFF_WORK)/layout.check.txt; status=1; }; \
	python3 scripts/check_chains.py $(HANDOFF_DIR)/vtt.v $(addprefix --lib ,$(SLOW_LIBS)) --chains $(HANDOFF_DIR)/chains.txt \
	  --ports $(if $(CHAINS_UNSCANNED),--unscanned $(CHAINS_UNSCANNED)) > $(HANDOFF_WORK)/chains.check.txt 2>&1 || status=1; \
	grep -E "^(FAIL|  chain)|hand-off file|checks:" $(HANDOFF_WORK)/chains.check.txt \
	  || { tail -5 $(HANDOFF_WORK)/chains.check.txt; status=1; }; \
	for mode in $(HANDOFF_MODES); do \
	  CHECK_LIBS="$(SLOW_LIBS)" CHECK_NETLIST=$(HANDOFF_DIR)/vtt.v CHECK_SDC=$(HANDOFF_DIR)/vtt_$$mode.sdc CHECK_MODE=$$mode \
	    sta -no_init -exit flow/handoff_check_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.check.txt 2>&1 || status=1; \
	  grep -E "^sdc |Warning|Error" $(HANDOFF_WORK)/sdc_$$mode.check.txt; \
	  ! grep -qE "Warning|Error" $(HANDOFF_WORK)/sdc_$$mode.check.txt || status=1; \
	  CHECK_MODE=$$mode CHECK_SLOW_LIB=$(HANDOFF_DIR)/vtt_$${mode}_slow.lib CHECK_FAST_LIB=$(HANDOFF_DIR)/vtt_$${mode}_fast.lib \
	  CHECK_TOP=$(HANDOFF_WORK)/check_$$mode.v sta -no_init -exit flow/handoff_check_views.tcl \
	    > $(HANDOFF_WORK)/views_$$mode.check.txt 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|clock-to-output|setup|hold|minimum period) " $(HANDOFF_WORK)/views_$$mode.check.txt \
	    || { tail -5 $(HANDOFF_WORK)/views_$$mode.check.txt; status=1; }; \
	done; \
	(cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES))); \
	exit $$status

# HAND-OFF BOUNDARY TIMING
# Each mode and corner is timed flat on the routed block, then through its timing view as
# the one instance of a top with the same constraints, one corner to a session. The views
# are taken as they stand in BOUNDARY_VIEWS. The table fails where a view is optimistic
# against flat timing by more than BOUNDARY_TOLERANCE (ns), or where an interface is timed
# on one side only.
BOUNDARY_DIR ?= $(HANDOFF_WORK)/boundary
BOUNDARY_VIEWS ?= $(HANDOFF_DIR)

# The views read up to 15 ps optimistic at input hold, because the driver at the top sees
# a view pin's capacitance, port wire included, as one lumped load, which the wire's
# resistance shields in flat timing. Outputs agree within 3 ps.
BOUNDARY_TOLERANCE ?= 0.020
BOUNDARY_CORNERS := slow fast
BOUNDARY_ENV = BOUNDARY_WORK=$(BOUNDARY_DIR) BOUNDARY_MODE=$$mode BOUNDARY_CORNER=$$corner

# Flat timing runs in openroad on the final DEF, as sign-off does. laypnr takes an output
# budget's reference pin at its early arrival for setup, with reconvergence credit, and
# read the shift setup of cfg_rdata 0.16 ns below sign-off.
.PHONY: handoff-boundary
handoff-boundary: $(HANDOFF_VIEWS) $(HANDOFF_FINAL)/parasitics/slow.spef $(HANDOFF_FINAL)/parasitics/fast.spef \
    flow/handoff_boundary.tcl constraints/vtt.sdc
	mkdir -p $(BOUNDARY_DIR)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(BOUNDARY_CORNERS); do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    $(BOUNDARY_ENV) BOUNDARY_STEP=flat BOUNDARY_LIBS="$$libs" BOUNDARY_LEFS="$(LEFS)" \
	    BOUNDARY_DEF=$(HANDOFF_FINAL)/vtt.def BOUNDARY_SPEF=$(HANDOFF_FINAL)/parasitics/$$corner.spef \
	    BOUNDARY_SDC=constraints/vtt.sdc \
	      openroad -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff_boundary.tcl \
	      > $(BOUNDARY_DIR)/flat_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(BOUNDARY_DIR)/flat_$${mode}_$$corner.log; exit 1; }; \
	    $(BOUNDARY_ENV) BOUNDARY_STEP=model BOUNDARY_LIBS="$$libs" \
	    BOUNDARY_VIEW=$(BOUNDARY_VIEWS)/vtt_$${mode}_$$corner.lib \
	      sta -no_init -exit flow/handoff_boundary.tcl > $(BOUNDARY_DIR)/model_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(BOUNDARY_DIR)/model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	BOUNDARY_STEP=table BOUNDARY_WORK=$(BOUNDARY_DIR) BOUNDARY_MODES="$(HANDOFF_MODES)" \
	BOUNDARY_CORNERS="$(BOUNDARY_CORNERS)" BOUNDARY_TOLERANCE=$(BOUNDARY_TOLERANCE) \
	  tclsh flow/handoff_boundary.tcl > $(BOUNDARY_DIR)/table.txt; status=$$?; \
	cat $(BOUNDARY_DIR)/table.txt; exit $$status
