ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

# BENCH_FILES, BENCH_RUNS and BENCH_ARGS_<run> come from tb/bench.mk
POPPY        ?= poppy
POPPY_DIR    ?= $(BENCH_DIR)/poppy
POPPY_FLAGS  := --top $(BENCH_TOP) -DFUNCTIONAL --timescale 1ns/1ps --threads 4 --build-threads 4 \
                --cache $(POPPY_DIR)/cache
XCHECK_FILES ?= $(BENCH_FILES)

.PHONY: bench-4state xcheck $(addprefix bench-4state-,$(BENCH_RUNS))

$(POPPY_DIR)/bench.f: $(BENCH_FILES)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

# Seeds follow the run's +seed plusarg
$(addprefix bench-4state-,$(BENCH_RUNS)): bench-4state-%: $(POPPY_DIR)/bench.f
	@seed=$$(echo '$(BENCH_ARGS_$*)' | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	start=$$(date +%s.%N); \
	TMPDIR=/tmp $(POPPY) sim -f $(POPPY_DIR)/bench.f $(POPPY_FLAGS) --seed $${seed:-1} \
	  $(BENCH_ARGS_$*) $(BENCH_PERIOD) > $(POPPY_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if [ $$status -eq 0 ] && grep -v '^\s*$$' $(POPPY_DIR)/$*.log | tail -n 1 | grep -qx 'BENCH PASS' \
	   && ! grep -q 'BENCH FAIL' $(POPPY_DIR)/$*.log; \
	then echo "PASS $* in poppy ($$seconds s)"; \
	else echo "FAIL $* in poppy ($$seconds s, exit $$status)"; grep 'BENCH FAIL' $(POPPY_DIR)/$*.log | head -20; false; fi

bench-4state: $(POPPY_DIR)/bench.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f tb/bench.mk bench-4state-$$run || failed=1; \
	done; exit $$failed

# Four states from X: every output but res_tdata and cfg_rdata must be known once reset ends
xcheck:
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(POPPY_DIR)/xcheck.f
	@TMPDIR=/tmp $(POPPY) sim -f $(POPPY_DIR)/xcheck.f $(POPPY_FLAGS) --seed 1 +test=xcheck +seed=1 \
	  $(BENCH_PERIOD) > $(POPPY_DIR)/xcheck.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -v '^\s*$$' $(POPPY_DIR)/xcheck.log | tail -n 1 | grep -qx 'BENCH PASS' \
	   && ! grep -q 'BENCH FAIL' $(POPPY_DIR)/xcheck.log; \
	then echo "PASS xcheck"; \
	else echo "FAIL xcheck (exit $$status)"; grep 'BENCH FAIL\|unknown' $(POPPY_DIR)/xcheck.log | head -20; false; fi

# SCAN SHIFT
# Loads and unloads every chain of a netlist under the rotating group clocks, with the
# kit's cell models and the chain lengths and groups of the hand-off file
SCAN_NETLIST ?= build/vtt/place/vtt.v
SCAN_CHAINS  ?= build/vtt/scan/chains.txt
SCAN_SIM_DIR ?= build/scan/sim
SCAN_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS  := $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(SCAN_SIM_DIR)
	awk '$$1 == "chain" {printf "@%x %x%07x\n", $$2, $$4, $$8}' $(SCAN_CHAINS) > $(SCAN_SIM_DIR)/chains.hex
	printf '%s\n' tests/scan/vtt_scan_tb.sv $(SCAN_NETLIST) $(SCAN_MODELS) > $(SCAN_SIM_DIR)/scan.f
	@start=$$(date +%s.%N); \
	TMPDIR=/tmp $(POPPY) sim -f $(SCAN_SIM_DIR)/scan.f --top vtt_scan_tb -nospecify --timescale 1ns/1ps \
	  --threads 4 --build-threads 4 --cache $(SCAN_SIM_DIR)/cache --seed 1 +seed=1 +chains=$(SCAN_SIM_DIR)/chains.hex \
	  > $(SCAN_SIM_DIR)/scan.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E "^chain |shift edges" $(SCAN_SIM_DIR)/scan.log; \
	if [ $$status -eq 0 ] && grep -v '^\s*$$' $(SCAN_SIM_DIR)/scan.log | tail -n 1 | grep -qx 'BENCH PASS'; \
	then echo "PASS scan shift of $(SCAN_NETLIST) in poppy ($$seconds s)"; \
	else echo "FAIL scan shift of $(SCAN_NETLIST) in poppy ($$seconds s, exit $$status)"; \
	  grep 'BENCH FAIL\|ERROR' $(SCAN_SIM_DIR)/scan.log | head -20; false; fi

endif
