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

LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
SIGNOFF_CONFIG ?= signoff/vtt.toml

.PHONY: synth floorplan place eqcheck-place check-floorplan picture early ci-flow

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

picture: $(VTT_BUILD)/place/vtt.png

$(VTT_BUILD)/place/vtt.png: $(VTT_BUILD)/place/vtt.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_init flow/picture.tcl > $(@D)/picture.log 2>&1

early: $(VTT_BUILD)/place/vtt.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# CI runs the flow through global placement
ci-flow:
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory eqcheck-gplace

# CONTINUOUS INTEGRATION
# Sign-off's source checks, the flow through global placement with its checks and
# equivalence proofs, then detailed placement for the floorplan check and the
# early sign-off run, which need a legal placement.
.PHONY: ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(VTT_BUILD)/place/vtt.def --out build/signoff-early

# README picture, a reduced copy of the placed layout's picture
doc/vtt_place.png: $(VTT_BUILD)/place/vtt.png
	convert $< -resize 900x -colors 64 $@
