# ECO 1 TOOL STEPS
# Synthesis of the patched RTL copy, the layout stages on the release's routed database,
# the final report and GDS of the flow as its own variant, and the equivalence proofs.
ECO_ABS := $(ECO_DIR)
ECO_LAYOUT := $(ECO_ABS)/layout
ECO_THREADS ?= 8
ECO_VARIANT := eco1
ECO_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/vtt/$(ECO_VARIANT)

$(ECO_SYNTH): tools/synth.tcl $(ECO_DIR)/rtl.md5 $(FLOW_SDC)
	rm -rf $(ECO_DIR)/synth/stages
	mkdir -p $(ECO_DIR)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/synth.tcl $(ECO_DIR)/synth $(FLOW_SDC) $(SYNTH_THREADS) $(ECO_RTL_FILES) \
	  > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

ECO_ENV = ECO_SCRIPTS=$(abspath eco) FLOW_SCRIPTS=$(abspath flow) ECO_WORK=$(ECO_LAYOUT) \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"

# Patch, placement, spares and the incremental route, in one session of the router
ECO_START_CHAINS := $(VTT_BUILD)/scan/chains.txt

$(ECO_LAYOUT)/2_route.odb: $(ECO_DIR)/base.txt $(ORFS_RESULTS)/6_final.odb $(ECO_PATCH_DIR)/commands.tcl $(ECO_START_CHAINS) \
    eco/eco_patch.tcl eco/eco_common.tcl eco/spare_cells.tcl flow/route.tcl flow/fastroute.tcl
	mkdir -p $(@D)
	$(ECO_ENV) ECO_START_ODB=$(ORFS_RESULTS)/6_final.odb ECO_COMMANDS=$(abspath $(ECO_PATCH_DIR)/commands.tcl) \
	ECO_START_CHAINS=$(ECO_START_CHAINS) \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit -no_init eco/eco_patch.tcl > $(@D)/patch.log 2>&1 \
	  || { tail -20 $(@D)/patch.log; exit 1; }
	grep -E "ECO-|DRT-0199|GRT-0752" $(@D)/patch.log | tail -12

$(ECO_LAYOUT)/chains.txt: $(call from_database,$(ECO_LAYOUT)/chains.txt,$(ECO_LAYOUT)/2_route.odb)

# Timing repair by buffers and sizing, each mode on this route's extraction
$(ECO_LAYOUT)/3_timing.odb: $(ECO_LAYOUT)/2_route.odb eco/eco_timing.tcl eco/eco_common.tcl $(FLOW_SDC)
	$(ECO_ENV) VTT_SDC=$(abspath $(FLOW_SDC)) RCX_RULES=$(RCX_RULES) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	  $(LAYPNR) -threads $(ECO_THREADS) -exit -no_init eco/eco_timing.tcl > $(@D)/timing.log 2>&1 \
	  || { tail -20 $(@D)/timing.log; exit 1; }
	grep -E "ECO-|DRT-0199|^(before|after) |worst slack" $(@D)/timing.log | tail -40

# Metal5 links between the VDD straps over the logic column, which the grid lacks
$(ECO_LAYOUT)/4_grid.odb: $(ECO_LAYOUT)/3_timing.odb eco/eco_grid.tcl eco/grid_fix.tcl
	$(ECO_ENV) $(LAYPNR) -threads $(ECO_THREADS) -exit -no_init eco/eco_grid.tcl > $(@D)/grid.log 2>&1 \
	  || { tail -20 $(@D)/grid.log; exit 1; }
	grep -E "FLW-097" $(@D)/grid.log | tail -3

# The flow's final report and GDS merge, as the stages after fill of a variant of its own
$(ECO_RESULTS)/6_final.gds: $(ECO_LAYOUT)/4_grid.odb
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_LAYOUT)/4_grid.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

$(ECO_DIR)/final/vtt.def: $(call from_database,$(ECO_DIR)/final/vtt.def,$(ECO_RESULTS)/6_final.gds)
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $(@D)/vtt.def
	cp $(ECO_RESULTS)/6_final.gds $(@D)/vtt.gds
	cp $(ECO_RESULTS)/6_final.v $(@D)/vtt.v

$(ECO_DIR)/final/vtt.gds $(ECO_DIR)/final/vtt.v: $(ECO_DIR)/final/vtt.def

# EQUIVALENCE
# Three proofs make the chain from the changed RTL to the ECO's final netlist: the fresh
# synthesis of the changed RTL against it, guided by its stages; the patched synthesized
# netlist against that synthesis, register by register (the release's stages name the
# release's RTL and leave the patched netlist undecided); then the final netlist against
# the patched one, with scan held off and registers free, as the release's stitch proof.
ECO_EQ_DIR = $(realpath $(ECO_DIR))/eqcheck

.PHONY: eco-equiv-synth eco-equiv-final
eco-equiv-synth: $(ECO_PATCHED_SYNTH) $(ECO_SYNTH) $(ECO_DIR)/rtl.md5
	rm -rf $(ECO_EQ_DIR)-synth
	mkdir -p $(ECO_EQ_DIR)-synth/in
	sed -z $(EQ_SCAN_OUT_OFF) $(ECO_SYNTH) > $(ECO_EQ_DIR)-synth/in/synth.v
	cp $(ECO_EQ_DIR)-synth/in/synth.v $(ECO_EQ_DIR)-synth/in/stitch.v
	sed -z $(EQ_SCAN_OUT_OFF) $(ECO_PATCHED_SYNTH) > $(ECO_EQ_DIR)-synth/in/net.v
	cp -r $(ECO_DIR)/synth/stages $(ECO_EQ_DIR)-synth/in/stages
	cp $(SLOW_LIBS) $(ECO_EQ_DIR)-synth/in/
	$(GATESYN) ref --top vtt --remove-port scan_out $(addprefix --lib ,$(SLOW_LIBS)) -o $(ECO_EQ_DIR)-synth/in/ref.v \
	  $(ECO_RTL_FILES) > $(ECO_EQ_DIR)-synth/ref.log 2>&1
	for job in rtl netlist; do \
	  sed -e 's/@BUDGET@/$(EQ_BUDGET_S)/' -e 's/@THREADS@/$(SYNTH_THREADS)/' tools/eqcheck/$$job.yaml > $(ECO_EQ_DIR)-synth/$$job.yaml; \
	  (cd $(ECO_EQ_DIR)-synth && $(EQCHECK) --config $$job.yaml > $$job.log 2>&1); status=$$?; \
	  grep -h "Verdict" $(ECO_EQ_DIR)-synth/$$job.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

eco-equiv-final: $(ECO_PATCHED_SYNTH) $(ECO_DIR)/final/vtt.def
	rm -rf $(ECO_EQ_DIR)-final
	mkdir -p $(ECO_EQ_DIR)-final/in
	sed -z $(EQ_SCAN_OUT_OFF) $(ECO_PATCHED_SYNTH) > $(ECO_EQ_DIR)-final/in/synth.v
	sed -z $(EQ_SCAN_OUT_OFF) $(ECO_DIR)/final/vtt.v > $(ECO_EQ_DIR)-final/in/stitch.v
	cp $(SLOW_LIBS) $(ECO_EQ_DIR)-final/in/
	sed -e 's/@BUDGET@/$(EQ_BUDGET_S)/' -e 's/@THREADS@/$(SYNTH_THREADS)/' tools/eqcheck/stitch.yaml > $(ECO_EQ_DIR)-final/stitch.yaml
	(cd $(ECO_EQ_DIR)-final && $(EQCHECK) --config stitch.yaml > stitch.log 2>&1); status=$$?; \
	grep -h "Verdict" $(ECO_EQ_DIR)-final/stitch.log; exit $$status
