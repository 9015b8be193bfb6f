BENCH_DIR     ?= build/bench
BENCH_TOP     := vtt_tb
# The functional period is design.json's, as sign-off gives it to the bench
CORE_PERIOD_NS := $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"][0])')
BENCH_PERIOD  := +period_ns=$(CORE_PERIOD_NS)
# The locked bench names release 1.2's build copy as its case folder
BENCH_CASES   := +cases=tests/cases
BENCH_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_RTL     := rtl/vtt_pkg.sv $(filter-out rtl/vtt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS  := $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_SOURCES := $(BENCH_RTL) tb/vtt_tb.sv
BENCH_FILES   := $(BENCH_SOURCES) $(BENCH_MODELS)

# RUNS
BENCH_RUNS := workload shift resets_a resets_b resets_c meet phases edges ncc tracking axil backpressure

BENCH_ARGS_workload     := +test=workload +seed=1 $(BENCH_CASES)
BENCH_ARGS_shift        := +test=shift +seed=2 $(BENCH_CASES)
BENCH_ARGS_resets_a     := +test=resets +seed=3 $(BENCH_CASES)
BENCH_ARGS_resets_b     := +test=resets +seed=4 $(BENCH_CASES)
BENCH_ARGS_resets_c     := +test=resets +seed=14 $(BENCH_CASES)
BENCH_ARGS_meet         := +test=meet +seed=5 $(BENCH_CASES)
BENCH_ARGS_phases       := +test=phases +seed=6 $(BENCH_CASES)
BENCH_ARGS_edges        := +test=edges +seed=7 $(BENCH_CASES)
BENCH_ARGS_ncc          := +test=ncc +seed=8 $(BENCH_CASES)
BENCH_ARGS_axil         := +test=axil +seed=9 $(BENCH_CASES)
BENCH_ARGS_backpressure := +test=backpressure +seed=10 $(BENCH_CASES)
BENCH_ARGS_tracking     := +test=tracking +seed=11 $(BENCH_CASES)

# The steep-pose level-0 workload, a case set of its own for the power cases; not one of
# sign-off's bench runs
BENCH_ARGS_steep        := +test=workload +seed=1 +cases=tests/cases/steep

# VERILATOR
BENCH_VERILATOR_FLAGS := --binary --timing -DFUNCTIONAL --top-module $(BENCH_TOP) \
                         --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS) steep)

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	TMPDIR=/tmp verilator $(BENCH_VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator_build.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator_build.log; false)

# A run passes on a last line of BENCH PASS with no BENCH FAIL before it (Verilator's
# own report lines, which start with '- ', follow $$finish and are skipped)
$(addprefix bench-,$(BENCH_RUNS) steep): bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) $(BENCH_ARGS_$*) $(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log; \
	then echo "PASS $* ($$seconds s)"; \
	else echo "FAIL $* ($$seconds s)"; grep 'BENCH FAIL' $(BENCH_DIR)/$*.log | head -20; false; fi

bench: $(BENCH_BINARY)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f tb/bench.mk bench-$$run || failed=1; \
	done; exit $$failed

include tools/sim.mk
