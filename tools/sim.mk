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
# kit's cell models and the chain lengths and groups of the hand-off file. Without
# SCAN_SDF the netlist runs with zero delay (-nospecify), which suits a netlist without a
# clock tree.
SCAN_NETLIST ?= build/vtt/place/vtt.v
SCAN_CHAINS  ?= build/vtt/scan/chains.txt
SCAN_SIM_DIR ?= build/scan/sim
SCAN_SDF     ?=
SCAN_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELLS   := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_MODELS  := $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SCAN_CELLS) $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# With SDF the notifiers rest and every timing check is only reported. The functional
# inputs change at random points of the cycle, so the scan flops' D checks fire, and the
# kit's model would then turn the flop to x although shift selects SCD. Those checks are
# counted apart, and any other check that fires fails the run.
SCAN_D_CHECKS := awk '/^module sg13g2_sdf/ {scan = 1} /^endmodule/ {scan = 0} \
  scan && /\$$setuphold \(posedge CLK, (posedge|negedge) D,/ {print FILENAME ":" FNR ":"}' $(SCAN_CELLS)

# $(1) netlist, $(2) run folder, $(3) SDF, or nothing for zero delay
define scan_run
mkdir -p $(2)
awk '$$1 == "chain" {printf "@%x %x%07x\n", $$2, $$4, $$8}' $(SCAN_CHAINS) > $(2)/chains.hex
printf '%s\n' tests/scan/vtt_scan_tb.sv $(1) $(SCAN_MODELS) > $(2)/scan.f
$(SCAN_D_CHECKS) > $(2)/d_checks.txt
@start=$$(date +%s.%N); \
TMPDIR=/tmp $(POPPY) sim -f $(2)/scan.f --top vtt_scan_tb --timescale 1ns/1ps \
  $(if $(3),+sdf=$(3) +no_notifier,-nospecify) \
  --threads 4 --build-threads 4 --cache $(2)/cache --seed 1 +seed=1 +chains=$(2)/chains.hex \
  > $(2)/scan.log 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
grep -E "^chain |shift edges|entries were not applied" $(2)/scan.log; \
d_checks=$$(grep "timing check" $(2)/scan.log | grep -c -F -f $(2)/d_checks.txt); \
other_checks=$$(grep "timing check" $(2)/scan.log | grep -v -c -F -f $(2)/d_checks.txt); \
$(if $(3),echo "timing checks: $$d_checks on scan flops' D pins and $$other_checks others";) \
if [ $$status -eq 0 ] && [ $$other_checks -eq 0 ] \
   && grep -v '^\s*$$\|timing check' $(2)/scan.log | tail -n 1 | grep -qx 'BENCH PASS'; \
then echo "PASS scan shift of $(1)$(if $(3), with $(3)) in poppy ($$seconds s)"; \
else echo "FAIL scan shift of $(1)$(if $(3), with $(3)) in poppy ($$seconds s, exit $$status)"; \
  grep 'BENCH FAIL\|ERROR' $(2)/scan.log | head -20; \
  grep "timing check" $(2)/scan.log | grep -v -F -f $(2)/d_checks.txt | head -20; false; fi
endef

.PHONY: scan-sim scan-sim-final
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_SIM_DIR),$(SCAN_SDF))

# ROUTED NETLIST
# With zero delay a flop behind more tree buffers can clock a delta cycle later and take
# its neighbour's new bit, so the routed netlist runs with the delays of its layout at
# both corners, written as SDF from the extraction in the shift mode. The netlist and DEF
# are copied first so that a rebuild of the layout cannot split them. The hand-off file is
# taken as it is, because remaking it would leave it newer than the layout.
SCAN_FINAL_DIR     ?= build/vtt/final
SCAN_FINAL_SIM_DIR ?= build/scan/sim-final

$(SCAN_FINAL_SIM_DIR)/vtt.def: $(SCAN_FINAL_DIR)/vtt.def $(SCAN_FINAL_DIR)/vtt.v
	mkdir -p $(@D)
	cp $(SCAN_FINAL_DIR)/vtt.v $(@D)/vtt.v
	cp $(SCAN_FINAL_DIR)/vtt.def $@

$(SCAN_FINAL_SIM_DIR)/vtt.v: $(SCAN_FINAL_SIM_DIR)/vtt.def

# The corners' parasitics come from the layout checks' rules (parasitics/%.spef)
$(SCAN_FINAL_SIM_DIR)/%.sdf: $(SCAN_FINAL_SIM_DIR)/parasitics/%.spef constraints/vtt.sdc scripts/write_sdf.tcl
	SDF_LEFS="$(LEFS)" SDF_LIBS="$(if $(filter fast,$*),$(FAST_LIBS),$(SLOW_LIBS))" \
	SDF_DEF=$(@D)/vtt.def SDF_SDC=constraints/vtt.sdc SDF_SPEF=$< SDF_FILE=$@ \
	  $(LAYPNR) -threads 4 -exit -no_init scripts/write_sdf.tcl > $(@D)/$*_sdf.log 2>&1 \
	  || { tail -20 $(@D)/$*_sdf.log; exit 1; }

scan-sim-final: $(SCAN_FINAL_SIM_DIR)/vtt.v $(SCAN_FINAL_SIM_DIR)/fast.sdf $(SCAN_FINAL_SIM_DIR)/slow.sdf
	$(call scan_run,$(SCAN_FINAL_SIM_DIR)/vtt.v,$(SCAN_FINAL_SIM_DIR)/fast,$(SCAN_FINAL_SIM_DIR)/fast.sdf)
	$(call scan_run,$(SCAN_FINAL_SIM_DIR)/vtt.v,$(SCAN_FINAL_SIM_DIR)/slow,$(SCAN_FINAL_SIM_DIR)/slow.sdf)

endif
