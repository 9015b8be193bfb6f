# CLOCK GATING EQUIVALENCE
# The RTL of the clock gating step (GATING_STEP, the commit that made it) is proved equal
# to that of GATING_BASE, register by register, with each clock gate read as the enable
# of the registers below it and scan_en and scan_mode held at 0. Later steps that are not
# gating alone, such as the lanes' read rule, are not part of the proof.
# The checker takes word-level cells in the golden alone, so synthesis lowers both sides
# alike to generic gates and stops there, before any optimisation of the bits. SRAMs are
# compared at their pins.
GATING_BASE ?= 789e257
GATING_STEP ?= e1fcb3c
GATING_DIR ?= $(VTT_BUILD)/eqcheck-gating
GATING_BUDGET_S ?= 1800
GATING_THREADS ?= 3

# With GATING_CARRY_EDITS set, uncommitted changes to rtl/ are applied to the step's tree
# too, so that a release fault planted in rtl/ reaches the proof. They must touch only
# files that later steps left as the gating commit had them.
GATING_CARRY_EDITS ?=

# A register's cell name ends in its kind of flip-flop, which changes where an enable
# moves into a clock gate, so the kind is cut from the names on both sides
GATING_NAMES := -E 's/([^\\ ])\$$_[A-Z]+_([A-Z0-9]+_)* /\1$$reg /g'

# $(1) side, $(2) sources
define gating_gates
PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/eqcheck/gating.tcl $(GATING_DIR)/$(1).gates.v $(GATING_THREADS) $(2) \
  > $(GATING_DIR)/$(1).log 2>&1 || { tail -20 $(GATING_DIR)/$(1).log; exit 1; }
sed $(GATING_NAMES) $(GATING_DIR)/$(1).gates.v > $(GATING_DIR)/in/$(1).v
echo "$(1): $$(grep -c '\$$reg  ($$' $(GATING_DIR)/in/$(1).v) register bits, $$(grep -c '^  sg13g2_slgcp_' $(GATING_DIR)/in/$(1).v) clock gates"
endef

.PHONY: equiv-gating
equiv-gating:
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)/in $(GATING_DIR)/base $(GATING_DIR)/step
	git archive $(GATING_BASE) rtl | tar -x -C $(GATING_DIR)/base
	git archive $(GATING_STEP) rtl | tar -x -C $(GATING_DIR)/step
	$(if $(GATING_CARRY_EDITS),git diff --no-color --no-ext-diff HEAD -- rtl > $(GATING_DIR)/edits.patch)
	$(if $(GATING_CARRY_EDITS),patch -s -p1 --batch --forward -d $(GATING_DIR)/step -i $(GATING_DIR)/edits.patch)
	cp $(SLOW_LIBS) $(GATING_DIR)/in/
	$(call gating_gates,base,$(GATING_DIR)/base/rtl/vtt_pkg.sv $$(ls $(GATING_DIR)/base/rtl/*.sv | grep -v /vtt_pkg.sv))
	$(call gating_gates,rtl,$(GATING_DIR)/step/rtl/vtt_pkg.sv $$(ls $(GATING_DIR)/step/rtl/*.sv | grep -v /vtt_pkg.sv))
	sed -e 's/@BUDGET@/$(GATING_BUDGET_S)/' -e 's/@THREADS@/$(GATING_THREADS)/' tools/eqcheck/gating.yaml > $(GATING_DIR)/gating.yaml
	cd $(GATING_DIR) && cd "$$(pwd -P)" && $(EQCHECK) --config gating.yaml > gating.log 2>&1; status=$$?; \
	grep -h "Verdict" $(GATING_DIR)/gating.log; \
	exit $$status
