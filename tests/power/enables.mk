# SRAM ENABLES
# The locked bench's workload run with an access monitor bound into every vtt_sram
ifeq ($(BENCH_TOP),)
include tb/bench.mk
endif

ENABLES_DIR     ?= build/enables
ENABLES_BASE    ?= 2fb612b
ENABLES_MONITOR := tests/power/vtt_sram_access.sv
ENABLES_FAULT   := tests/power/template_every_sample.patch
ENABLES_SETS    := workload steep
ENABLES_RTL     := rtl release-2.0 fault

# Release 2.0's RTL, and rtl/ with the fault applied
$(ENABLES_DIR)/release-2.0/rtl.stamp:
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	git archive $(ENABLES_BASE) rtl | tar -x -C $(@D)
	touch $@

$(ENABLES_DIR)/fault/rtl.stamp: $(BENCH_RTL) $(ENABLES_FAULT)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(ENABLES_FAULT)
	touch $@

$(ENABLES_DIR)/rtl/files.f: $(BENCH_RTL) tb/vtt_tb.sv $(ENABLES_MONITOR)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_RTL) tb/vtt_tb.sv $(ENABLES_MONITOR) $(BENCH_MODELS) > $@

$(ENABLES_DIR)/release-2.0/files.f $(ENABLES_DIR)/fault/files.f: $(ENABLES_DIR)/%/files.f: \
    $(ENABLES_DIR)/%/rtl.stamp tb/vtt_tb.sv $(ENABLES_MONITOR)
	printf '%s\n' $(@D)/rtl/vtt_pkg.sv $$(ls $(@D)/rtl/*.sv | grep -v '/vtt_pkg.sv$$') \
	  tb/vtt_tb.sv $(ENABLES_MONITOR) $(BENCH_MODELS) > $@

# One run for each RTL and case set. Release 2.0 runs at its own 8.333 ns, which the bench takes
# as the first +period_ns it is given.
ENABLES_PERIOD_release-2.0 := +period_ns=8.333

define enables_runs
$(ENABLES_DIR)/$(1)/$(2).log: $(ENABLES_DIR)/$(1)/files.f
	$$(call four_state_run,$$<,$$@,$$(BENCH_ARGS_$(2)) $$(ENABLES_PERIOD_$(1))) || { tail -20 $$@; false; }
endef
$(foreach rtl,$(ENABLES_RTL),$(foreach set,$(ENABLES_SETS),$(eval $(call enables_runs,$(rtl),$(set)))))

ENABLES_LOGS := $(foreach set,$(ENABLES_SETS),$(ENABLES_DIR)/release-2.0/$(set).log $(ENABLES_DIR)/rtl/$(set).log)

.PHONY: sram-enables sram-enables-fault
sram-enables: $(ENABLES_LOGS)
	@python3 scripts/sram_enables.py $(foreach set,$(ENABLES_SETS), \
	  "2.0 $(set)=$(ENABLES_DIR)/release-2.0/$(set).log" "3.0 $(set)=$(ENABLES_DIR)/rtl/$(set).log") \
	  > $(ENABLES_DIR)/enables.txt; status=$$?; cat $(ENABLES_DIR)/enables.txt; exit $$status

# Passes only when the count fails on the template reads of the faulty RTL
sram-enables-fault: $(ENABLES_DIR)/fault/workload.log
	@python3 scripts/sram_enables.py "fault=$<" > $(ENABLES_DIR)/fault/enables.txt; status=$$?; \
	grep '^FAIL' $(ENABLES_DIR)/fault/enables.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL fault: lane [0-9]* template reads' $(ENABLES_DIR)/fault/enables.txt; \
	then echo "PASS the count fails on a template bank read for every sample"; \
	else echo "FAIL the count did not catch a template bank read for every sample (exit $$status)"; false; fi
