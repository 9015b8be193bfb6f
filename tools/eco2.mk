# ECO 2 TOOL STEPS
# Synthesis of ECO 2's RTL copy, the metal-only layout stages on release 1.1's routed
# database, the final report and GDS as a flow variant of its own, and the proofs.
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_THREADS ?= 8
ECO2_VARIANT := eco2
ECO2_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/vtt/$(ECO2_VARIANT)

$(ECO2_SYNTH): tools/synth.tcl $(ECO2_DIR)/rtl.md5 $(FLOW_SDC)
	rm -rf $(ECO2_DIR)/synth/stages
	mkdir -p $(ECO2_DIR)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/synth.tcl $(ECO2_DIR)/synth $(FLOW_SDC) $(SYNTH_THREADS) $(ECO2_RTL_FILES) \
	  > $(ECO2_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO2_DIR)/synth/synth.log; exit 1; }

ECO2_ENV = ECO_SCRIPTS=$(abspath eco) ECO2_SCRIPTS=$(abspath eco/eco2) FLOW_SCRIPTS=$(abspath flow) \
  ECO2_WORK=$(ECO2_LAYOUT)

# Spare reconnection and the incremental route, in one session of the router
$(ECO2_LAYOUT)/2_route.odb: $(ECO2_PATCH_DIR)/commands.tcl $(ECO_RESULTS)/6_final.gds \
    eco/eco2/eco2_patch.tcl eco/eco_common.tcl flow/route.tcl flow/fastroute.tcl
	mkdir -p $(@D)
	$(ECO2_ENV) ECO2_START_ODB=$(ECO_RESULTS)/6_final.odb ECO2_COMMANDS=$(abspath $(ECO2_PATCH_DIR)/commands.tcl) \
	  $(LAYPNR) -threads $(ECO2_THREADS) -exit -no_init eco/eco2/eco2_patch.tcl > $(@D)/patch.log 2>&1 \
	  || { tail -20 $(@D)/patch.log; exit 1; }
	grep -E "ECO-|DRT-0199|GRT-0752" $(@D)/patch.log | tail -12

# Timing of every mode on the route's extraction; the stage repairs nothing
$(ECO2_LAYOUT)/timing.txt: $(ECO2_LAYOUT)/2_route.odb eco/eco2/eco2_timing.tcl $(FLOW_SDC)
	$(ECO2_ENV) VTT_SDC=$(abspath constraints/vtt.sdc) RCX_RULES=$(RCX_RULES) SLOW_LIB_FILES="$(SLOW_LIBS)" \
	  FAST_LIB_FILES="$(FAST_LIBS)" $(LAYPNR) -threads $(ECO2_THREADS) -exit -no_init eco/eco2/eco2_timing.tcl \
	  > $@.log 2>&1; status=$$?; \
	grep -E "worst|^(PASS|FAIL)" $@.log; \
	[ $$status -eq 0 ] && mv $@.log $@

# The flow's final report and GDS merge, as the stages after fill of a variant of its own
$(ECO2_RESULTS)/6_final.gds: $(ECO2_LAYOUT)/timing.txt
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_LAYOUT)/2_route.odb $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-gds

$(ECO2_DIR)/final/vtt.def: $(call from_database,$(ECO2_DIR)/final/vtt.def,$(ECO2_RESULTS)/6_final.gds)
	mkdir -p $(@D)
	cp $(ECO2_RESULTS)/6_final.def $(@D)/vtt.def
	cp $(ECO2_RESULTS)/6_final.gds $(@D)/vtt.gds
	cp $(ECO2_RESULTS)/6_final.v $(@D)/vtt.v

$(ECO2_DIR)/final/vtt.gds $(ECO2_DIR)/final/vtt.v: $(ECO2_DIR)/final/vtt.def

# EQUIVALENCE
# The fresh synthesis of ECO 2's RTL against it, guided by its stages; the patched
# synthesized netlist against that synthesis, register by register, with the two spare
# flops under the new registers' names; then the final netlist against the patched one.
ECO2_EQ_DIR = $(realpath $(ECO2_DIR))/eqcheck

.PHONY: eco2-equiv-synth eco2-equiv-final
eco2-equiv-synth: $(ECO2_PATCHED_SYNTH) $(ECO2_SYNTH) $(ECO2_DIR)/rtl.md5
	rm -rf $(ECO2_EQ_DIR)-synth
	mkdir -p $(ECO2_EQ_DIR)-synth/in
	sed -z $(EQ_SCAN_OUT_OFF) $(ECO2_SYNTH) > $(ECO2_EQ_DIR)-synth/in/synth.v
	cp $(ECO2_EQ_DIR)-synth/in/synth.v $(ECO2_EQ_DIR)-synth/in/stitch.v
	sed -z $(EQ_SCAN_OUT_OFF) $(ECO2_PATCH_DIR)/synth-named.v > $(ECO2_EQ_DIR)-synth/in/net.v
	cp -r $(ECO2_DIR)/synth/stages $(ECO2_EQ_DIR)-synth/in/stages
	cp $(SLOW_LIBS) $(ECO2_EQ_DIR)-synth/in/
	$(GATESYN) ref --top vtt --remove-port scan_out $(addprefix --lib ,$(SLOW_LIBS)) -o $(ECO2_EQ_DIR)-synth/in/ref.v \
	  $(ECO2_RTL_FILES) > $(ECO2_EQ_DIR)-synth/ref.log 2>&1
	for job in rtl netlist; do \
	  sed -e 's/@BUDGET@/$(EQ_BUDGET_S)/' -e 's/@THREADS@/$(SYNTH_THREADS)/' tools/eqcheck/$$job.yaml > $(ECO2_EQ_DIR)-synth/$$job.yaml; \
	  (cd $(ECO2_EQ_DIR)-synth && $(EQCHECK) --config $$job.yaml > $$job.log 2>&1); status=$$?; \
	  grep -h "Verdict" $(ECO2_EQ_DIR)-synth/$$job.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

eco2-equiv-final: $(ECO2_PATCHED_SYNTH) $(ECO2_DIR)/final/vtt.def
	rm -rf $(ECO2_EQ_DIR)-final
	mkdir -p $(ECO2_EQ_DIR)-final/in
	sed -z $(EQ_SCAN_OUT_OFF) $(ECO2_PATCHED_SYNTH) > $(ECO2_EQ_DIR)-final/in/synth.v
	sed -z $(EQ_SCAN_OUT_OFF) $(ECO2_DIR)/final/vtt.v > $(ECO2_EQ_DIR)-final/in/stitch.v
	cp $(SLOW_LIBS) $(ECO2_EQ_DIR)-final/in/
	sed -e 's/@BUDGET@/$(EQ_BUDGET_S)/' -e 's/@THREADS@/$(SYNTH_THREADS)/' tools/eqcheck/stitch.yaml > $(ECO2_EQ_DIR)-final/stitch.yaml
	(cd $(ECO2_EQ_DIR)-final && $(EQCHECK) --config stitch.yaml > stitch.log 2>&1); status=$$?; \
	grep -h "Verdict" $(ECO2_EQ_DIR)-final/stitch.log; exit $$status
