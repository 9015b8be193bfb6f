# LOCKSTEP COMPARISON
# Release 2.0's RTL and rtl/, renamed apart, in the pair module that the locked bench and
# the random testbench drive
LOCKSTEP_DIR       ?= build/lockstep
LOCKSTEP_COMMIT    ?= 2fb612b
LOCKSTEP_RTL       ?= rtl
LOCKSTEP_TIMEOUT   ?= 600
LOCKSTEP_SEEDS     ?= 1 2 3 4 5 6 7 8
LOCKSTEP_REFERENCE := $(LOCKSTEP_DIR)/reference-$(LOCKSTEP_COMMIT)
LOCKSTEP_CURRENT   := $(LOCKSTEP_DIR)/current
LOCKSTEP_RENAME    := tests/lockstep/rename_rtl.py
LOCKSTEP_READY     := tests/lockstep/reference_template_ready.patch
LOCKSTEP_EVENTS    := tests/lockstep/reference_core_events.patch

# The bench imports the package under its own name, so it gets release 2.0's copy, the
# one it was signed off with
LOCKSTEP_SOURCES := $(LOCKSTEP_REFERENCE)/rtl/vtt_pkg.sv -f $(LOCKSTEP_REFERENCE)/files.f \
                    -f $(LOCKSTEP_CURRENT)/files.f tests/lockstep/vtt_pair.sv
LOCKSTEP_INPUTS  := $(LOCKSTEP_REFERENCE)/files.f $(LOCKSTEP_CURRENT)/files.f \
                    $(wildcard $(LOCKSTEP_RTL)/*.sv) tests/lockstep/vtt_pair.sv
LOCKSTEP_FLAGS   := --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3

.PHONY: lockstep lockstep-bench lockstep-random lockstep-rename \
  $(addprefix lockstep-bench-,$(BENCH_RUNS)) $(addprefix lockstep-random-,$(LOCKSTEP_SEEDS))

# RENAMED SOURCES
# The reference gets the two repairs made since release 2.0, its only differences in function
# from the current RTL. With the pixel input's, pix_tready also falls after a discarded
# template packet. With the core events', a DONE or PKT_ERR pulse that has begun keeps its
# second cycle through a core reset, so that the clk_cfg edge in that cycle still sets the
# interrupt bit.
$(LOCKSTEP_REFERENCE)/files.f: $(LOCKSTEP_RENAME) $(LOCKSTEP_READY) $(LOCKSTEP_EVENTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(LOCKSTEP_COMMIT) rtl | tar -x -C $(@D)
	patch --quiet --forward -p1 -d $(@D) < $(LOCKSTEP_READY)
	patch --quiet --forward -p1 -d $(@D) < $(LOCKSTEP_EVENTS)
	python3 $(LOCKSTEP_RENAME) --prefix release20_ --out $(@D)/renamed --list $@ $(@D)/rtl/*.sv

# The current copy is renamed on every call, and a file is written only when its text
# changes, so the simulations are rebuilt only after a change in rtl/
lockstep-rename:
	@mkdir -p $(LOCKSTEP_CURRENT)
	@python3 $(LOCKSTEP_RENAME) --prefix current_ --out $(LOCKSTEP_CURRENT)/renamed \
	  --list $(LOCKSTEP_CURRENT)/files.f $(wildcard $(LOCKSTEP_RTL)/*.sv)

$(LOCKSTEP_CURRENT)/files.f: lockstep-rename ;

# BUILDS
$(LOCKSTEP_DIR)/bench/Vvtt_tb: $(LOCKSTEP_INPUTS) tb/vtt_tb.sv $(BENCH_MODELS)
	mkdir -p $(@D)
	TMPDIR=/tmp verilator $(LOCKSTEP_FLAGS) --top-module vtt_tb -Mdir $(@D) \
	  $(LOCKSTEP_SOURCES) tb/vtt_tb.sv $(BENCH_MODELS) > $(@D)/build.log 2>&1 \
	  || (tail -40 $(@D)/build.log; false)

$(LOCKSTEP_DIR)/random/Vvtt_random_tb: $(LOCKSTEP_INPUTS) tests/lockstep/vtt_random_tb.sv $(BENCH_MODELS)
	mkdir -p $(@D)
	TMPDIR=/tmp verilator $(LOCKSTEP_FLAGS) --top-module vtt_random_tb -Mdir $(@D) \
	  $(LOCKSTEP_SOURCES) tests/lockstep/vtt_random_tb.sv $(BENCH_MODELS) > $(@D)/build.log 2>&1 \
	  || (tail -40 $(@D)/build.log; false)

# VERDICT
# A run passes when the simulator exits with 0, its last line is BENCH PASS with no BENCH
# FAIL anywhere, and the pair's count shows clock cycles of both domains compared with no
# difference. Verilator's report lines ('- ') and the count ('lockstep: ') are not taken
# as the last line.
# $(1) log, $(2) name of the run, $(3) command
define lockstep_run
@start=$$(date +%s.%N); \
timeout $(LOCKSTEP_TIMEOUT) $(3) > $(1) 2>&1; status=$$?; \
seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
last=$$(grep -v -e '^- ' -e '^lockstep: ' -e '^\s*$$' $(1) | tail -n 1); \
count=$$(sed -n 's/^lockstep: \([0-9]*\) clk_core cycles and \([0-9]*\) clk_cfg cycles compared, \([0-9]*\) differences$$/\1 \2 \3/p' $(1)); \
set -- $$count 0 0 0; \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1) \
   && [ -n "$$count" ] && [ $$1 -gt 0 ] && [ $$2 -gt 0 ] && [ $$3 -eq 0 ]; \
then echo "PASS $(2) ($$seconds s, $$1 clk_core and $$2 clk_cfg cycles compared)"; \
else summary="$${count:+$$3 differences in $$1 clk_core and $$2 clk_cfg cycles}"; \
  echo "FAIL $(2) ($$seconds s, exit $$status, $${summary:-no lockstep count})"; \
  grep 'BENCH FAIL' $(1) | head -12; false; fi
endef

# LOCKED BENCH
# The twelve runs of tb/bench.mk with their plusargs
$(addprefix lockstep-bench-,$(BENCH_RUNS)): lockstep-bench-%: $(LOCKSTEP_DIR)/bench/Vvtt_tb
	$(call lockstep_run,$(LOCKSTEP_DIR)/bench/$*.log,lockstep-bench-$*,$< $(BENCH_ARGS_$*) $(BENCH_PERIOD) +lockstep_report)

lockstep-bench: lockstep-rename
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory lockstep-bench-$$run || failed=1; \
	done; exit $$failed

# RANDOM STIMULUS
$(addprefix lockstep-random-,$(LOCKSTEP_SEEDS)): lockstep-random-%: $(LOCKSTEP_DIR)/random/Vvtt_random_tb
	$(call lockstep_run,$(LOCKSTEP_DIR)/random/seed_$*.log,lockstep-random-$*,$< +seed=$* $(BENCH_PERIOD) +lockstep_report)
	@grep '^reached:' $(LOCKSTEP_DIR)/random/seed_$*.log

lockstep-random: lockstep-rename
	@failed=0; for seed in $(LOCKSTEP_SEEDS); do \
	  $(MAKE) --no-print-directory lockstep-random-$$seed || failed=1; \
	done; exit $$failed

lockstep: lockstep-rename
	@failed=0; \
	$(MAKE) --no-print-directory lockstep-bench || failed=1; \
	$(MAKE) --no-print-directory lockstep-random || failed=1; \
	if [ $$failed -eq 0 ]; then echo "PASS lockstep against $(LOCKSTEP_COMMIT)"; \
	else echo "FAIL lockstep against $(LOCKSTEP_COMMIT)"; fi; \
	exit $$failed
