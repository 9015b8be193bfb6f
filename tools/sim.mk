ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

# BENCH_FILES, BENCH_RUNS and BENCH_ARGS_<run> come from tb/bench.mk
POPPY        ?= poppy
# FOUR_STATE_DIR is the name that make files outside tools/ set
FOUR_STATE_DIR ?= $(BENCH_DIR)/poppy
POPPY_DIR    ?= $(FOUR_STATE_DIR)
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
	@TMPDIR=/tmp $(POPPY) sim -f $(POPPY_DIR)/xcheck.f $(POPPY_FLAGS) --seed 1 +test=xcheck +seed=1 $(BENCH_CASES) \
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
SCAN_TB      ?= tests/scan/vtt_scan_tb.sv
SCAN_SDF     ?=
SCAN_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELLS   := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_MODELS  := $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SCAN_CELLS) $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# With SDF the notifiers rest and every timing check is only reported. The functional
# inputs change at random points of the cycle, so the scan flops' D checks fire, and the
# kit's model would then turn the flop to x although shift selects SCD. The same goes for
# the GATE checks of the functional clock gates, whose SCE holds them open in shift. Those
# checks are counted apart, and any other check that fires fails the run, the GATE checks
# of the group gates and the SRAMs' gates included, whose SCE is tied low.
SCAN_D_CHECKS := awk '/^module sg13g2_sdf/ {scan = 1} /^endmodule/ {scan = 0} \
  scan && /\$$setuphold \(posedge CLK, (posedge|negedge) D,/ {print FILENAME ":" FNR ":"}' $(SCAN_CELLS)
SCAN_GATE_CHECKS := awk '/^module sg13g2_slgcp/ {gate = 1} /^endmodule/ {gate = 0} \
  gate && /\$$setuphold \(posedge CLK, (posedge|negedge) GATE,/ {print FILENAME ":" FNR ":"}' $(SCAN_CELLS)
SCAN_TIED_GATES := u_scan_groups\.|u_sram\.u_clock_gate|u_template\.u_clock_gate

# $(1) netlist, $(2) run folder, $(3) SDF, or nothing for zero delay
define scan_run
mkdir -p $(2)
awk '$$1 == "chain" {printf "@%x %x%07x\n", $$2, $$4, $$8}' $(SCAN_CHAINS) > $(2)/chains.hex
printf '%s\n' $(SCAN_TB) $(1) $(SCAN_MODELS) > $(2)/scan.f
$(SCAN_D_CHECKS) > $(2)/d_checks.txt
$(SCAN_GATE_CHECKS) > $(2)/gate_checks.txt
@start=$$(date +%s.%N); \
TMPDIR=/tmp $(POPPY) sim -f $(2)/scan.f --top vtt_scan_tb --timescale 1ns/1ps \
  $(if $(3),+sdf=$(3) +no_notifier,-nospecify) \
  --threads 4 --build-threads 4 --cache $(2)/cache --seed 1 +seed=1 +chains=$(2)/chains.hex \
  > $(2)/scan.log 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
grep -E "^chain |shift edges|entries were not applied" $(2)/scan.log; \
grep "timing check" $(2)/scan.log | grep -F -f $(2)/gate_checks.txt | grep -v -E '$(SCAN_TIED_GATES)' \
  > $(2)/gate_checks_fired.txt; \
d_checks=$$(grep "timing check" $(2)/scan.log | grep -c -F -f $(2)/d_checks.txt); \
gate_checks=$$(grep -c . $(2)/gate_checks_fired.txt); \
other_checks=$$(grep "timing check" $(2)/scan.log | grep -v -F -f $(2)/d_checks.txt | grep -v -c -x -F -f $(2)/gate_checks_fired.txt); \
$(if $(3),echo "timing checks: $$d_checks on scan flops' D pins; $$gate_checks on functional gates' GATE pins; $$other_checks others";) \
if [ $$status -eq 0 ] && [ $$other_checks -eq 0 ] \
   && grep -v '^\s*$$\|timing check' $(2)/scan.log | tail -n 1 | grep -qx 'BENCH PASS'; \
then echo "PASS scan shift of $(1)$(if $(3), with $(3)) in poppy ($$seconds s)"; \
else echo "FAIL scan shift of $(1)$(if $(3), with $(3)) in poppy ($$seconds s, exit $$status)"; \
  grep 'BENCH FAIL\|ERROR' $(2)/scan.log | head -20; \
  grep "timing check" $(2)/scan.log | grep -v -F -f $(2)/d_checks.txt | grep -v -x -F -f $(2)/gate_checks_fired.txt | head -20; false; fi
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
	@$(MAKE) --no-print-directory scan-capture-final

# SCAN CAPTURE
# Loads every chain of the routed netlist, lowers scan_en for one capture edge with every
# group open, raises it and unloads, with SDF. scan_en moves as late after an edge as the
# tester's budget allows, which the scan_en tree report of the corner gives as its launch.
# The capture edge follows the last load edge by the capture period and the first unload
# edge follows the capture edge by SCAN_EN_GAP_NS, which the Makefile sets beside the tree check.
#
# The expected unload comes from the slow corner with the capture period on both sides of
# the capture edge, the protocol that capture timing signs off. The same netlist without
# delays is no reference, because its clock tree races in delta cycles. The fast corner
# must give the same unload under that protocol. Bits that the reference holds as x (the
# SRAM read data, since no SRAM word was written) are not compared.
SCAN_CAPTURE_DIR       ?= $(SCAN_FINAL_SIM_DIR)/capture
SCAN_CAPTURE_PERIOD_NS := 40
SCAN_REFERENCE         := $(SCAN_CAPTURE_DIR)/slow-reference/unload.txt

# The negative run cuts the gap that capture timing needs by half the tree's latency, so
# that scan_en reaches the far half of the tree after the first unload edge
SCAN_EN_SHORT_GAP_NS ?= $$(awk '$$1 == "gap" {gap = $$3} $$1 == "latency" {tree = $$4} \
  END {printf "%.1f", int(10 * (gap - tree / 2)) / 10}' $(SCAN_FINAL_SIM_DIR)/scan_en_slow.txt)

$(SCAN_FINAL_SIM_DIR)/scan_en_%.txt: $(SCAN_FINAL_SIM_DIR)/parasitics/%.spef scripts/scan_en_tree.tcl constraints/vtt.sdc
	$(call scan_en_tree,$(@D),$*) > $@.log 2>&1 || { grep FAIL $@.log || tail -5 $@.log; exit 1; }
	mv $@.log $@

# $(1) run folder, $(2) corner, $(3) gap after the capture edge in ns, $(4) reference unload or nothing
define capture_run
mkdir -p $(1)
awk '$$1 == "chain" {printf "@%x %x%07x\n", $$2, $$4, $$8}' $(SCAN_CHAINS) > $(1)/chains.hex
printf '%s\n' tests/scan/vtt_capture_tb.sv $(SCAN_FINAL_SIM_DIR)/vtt.v $(SCAN_MODELS) > $(1)/scan.f
$(SCAN_D_CHECKS) > $(1)/d_checks.txt
@rm -f $(1)/unload.txt $(1)/status; \
launch=$$(awk '$$1 == "launch" {print $$3}' $(SCAN_FINAL_SIM_DIR)/scan_en_$(2).txt); \
[ -n "$$launch" ] || { echo "FAIL no launch line in $(SCAN_FINAL_SIM_DIR)/scan_en_$(2).txt"; exit 1; }; \
start=$$(date +%s.%N); \
TMPDIR=/tmp $(POPPY) sim -f $(1)/scan.f --top vtt_capture_tb --timescale 1ns/1ps \
  +sdf=$(SCAN_FINAL_SIM_DIR)/$(2).sdf +no_notifier --threads 4 --build-threads 4 --cache $(1)/cache \
  --seed 1 +seed=1 +chains=$(1)/chains.hex +se_gap_ns=$(3) +se_delay_ns=$$launch \
  +capture_ns=$(SCAN_CAPTURE_PERIOD_NS) +unload_out=$(1)/unload.txt $(if $(4),+unload_ref=$(4)) \
  > $(1)/scan.log 2>&1; \
echo $$? > $(1)/status; \
echo "$$(date +%s.%N) - $$start" | bc > $(1)/seconds; \
grep -E "^(capture edge|scan_en changes|unload:|compare:)" $(1)/scan.log; \
echo "timing checks: $$(grep 'timing check' $(1)/scan.log | grep -c -F -f $(1)/d_checks.txt) on scan flops' D pins and \
$$(grep 'timing check' $(1)/scan.log | grep -v -c -F -f $(1)/d_checks.txt) others"
endef

# $(1) run folder, $(2) name of the run. A timing check other than on a D pin fails it.
define capture_pass
@if [ "$$(cat $(1)/status)" = 0 ] && ! grep 'timing check' $(1)/scan.log | grep -q -v -F -f $(1)/d_checks.txt \
   && grep -v '^\s*$$\|timing check' $(1)/scan.log | tail -n 1 | grep -qx 'BENCH PASS'; \
then echo "PASS $(2) in poppy ($$(cat $(1)/seconds) s)"; \
else echo "FAIL $(2) in poppy ($$(cat $(1)/seconds) s, exit $$(cat $(1)/status))"; \
  grep 'BENCH FAIL\|ERROR' $(1)/scan.log | head -20; false; fi
endef

SCAN_CAPTURE_INPUTS := $(SCAN_FINAL_SIM_DIR)/vtt.v $(SCAN_FINAL_SIM_DIR)/slow.sdf $(SCAN_FINAL_SIM_DIR)/fast.sdf \
  $(SCAN_FINAL_SIM_DIR)/scan_en_slow.txt $(SCAN_FINAL_SIM_DIR)/scan_en_fast.txt tests/scan/vtt_capture_tb.sv

.PHONY: scan-capture-final scan-sim-se-short
scan-capture-final: $(SCAN_CAPTURE_INPUTS)
	$(call capture_run,$(SCAN_CAPTURE_DIR)/slow-reference,slow,$(SCAN_CAPTURE_PERIOD_NS),)
	$(call capture_pass,$(SCAN_CAPTURE_DIR)/slow-reference,reference capture at the slow corner)
	$(call capture_run,$(SCAN_CAPTURE_DIR)/fast-reference,fast,$(SCAN_CAPTURE_PERIOD_NS),$(SCAN_REFERENCE))
	$(call capture_pass,$(SCAN_CAPTURE_DIR)/fast-reference,reference capture at the fast corner)
	$(call capture_run,$(SCAN_CAPTURE_DIR)/slow,slow,$(SCAN_EN_GAP_NS),$(SCAN_REFERENCE))
	$(call capture_pass,$(SCAN_CAPTURE_DIR)/slow,capture at the slow corner with $(SCAN_EN_GAP_NS) ns to the first unload edge)
	$(call capture_run,$(SCAN_CAPTURE_DIR)/fast,fast,$(SCAN_EN_GAP_NS),$(SCAN_REFERENCE))
	$(call capture_pass,$(SCAN_CAPTURE_DIR)/fast,capture at the fast corner with $(SCAN_EN_GAP_NS) ns to the first unload edge)

# Passes only on a finished run that reports mismatches
scan-sim-se-short: $(SCAN_CAPTURE_INPUTS)
	$(call capture_run,$(SCAN_CAPTURE_DIR)/slow-reference,slow,$(SCAN_CAPTURE_PERIOD_NS),)
	$(call capture_pass,$(SCAN_CAPTURE_DIR)/slow-reference,reference capture at the slow corner)
	$(call capture_run,$(SCAN_CAPTURE_DIR)/slow-short,slow,$(SCAN_EN_SHORT_GAP_NS),$(SCAN_REFERENCE))
	@mismatches=$$(sed -n 's/^compare: [0-9]* bits compared, \([0-9]*\) mismatches.*/\1/p' $(SCAN_CAPTURE_DIR)/slow-short/scan.log); \
	gap=$$(sed -n 's/.* \([0-9.]*\) ns before the first unload edge/\1/p' $(SCAN_CAPTURE_DIR)/slow-short/scan.log); \
	if [ "$$(cat $(SCAN_CAPTURE_DIR)/slow-short/status)" = 1 ] && [ -n "$$mismatches" ] && [ "$$mismatches" -gt 0 ]; \
	then echo "PASS short gap of $$gap ns at the slow corner gives $$mismatches mismatches"; \
	else echo "FAIL short gap of $${gap:-?} ns at the slow corner: exit $$(cat $(SCAN_CAPTURE_DIR)/slow-short/status), \
	$${mismatches:-no} mismatches reported"; false; fi

# BENCH RUN FROM A FILE LIST
# $(1) file list, $(2) log, $(3) plusargs, whose +seed gives the seed
define four_state_run
seed=$$(echo '$(3)' | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
TMPDIR=/tmp $(POPPY) sim -f $(1) --top $(BENCH_TOP) -DFUNCTIONAL --timescale 1ns/1ps \
  --threads 3 --build-threads 3 --cache $(dir $(2))cache --seed $${seed:-1} $(3) $(BENCH_PERIOD) > $(2) 2>&1
endef

endif
