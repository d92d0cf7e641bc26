# the project's own checks: Poppy simulates, laypnr estimates parasitics and
# times the flat hierarchy

# gate-level netlists run with the cell models' specify blocks off:
# $(1) include folder, $(2) file list, $(3) top
gate_simulate = poppy sim -nospecify --threads $(CHECK_THREADS) +incdir+$(1) -f $(2) --top $(3)

# four-state RTL: $(1) file list, $(2) top
rtl_simulate = poppy sim --threads $(CHECK_THREADS) -f $(1) --top $(2) --seed 1

# The same without the design's own assertions, so that only the bench's
# check can fail a self-test.
rtl_simulate_bench_only = poppy sim --no-assert --threads $(CHECK_THREADS) -f $(1) --top $(2) --seed 1

# a run of the top-level bench: $(1) file list, $(2) top, $(3) seed
bench_simulate = poppy sim --threads $(CHECK_THREADS) -f $(1) --top $(2) --seed $(3)

# a file list, one a line, as library files whose modules are never tops
library_files = sed 's/^/-v /' $(1)

CHECK_PNR = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)

# bank clock gates
# The bank's own bench drives one partition's bank ports and reads every
# SRAM word back. The monitor bound into the bank must count each case that
# the bench is built to reach, and no SRAM clock without an access.
POWER_BENCH := $(B)/power-bench
POWER_MONITOR := tests/power/bank_gate_monitor.sv
power_bench_files = $(call lint_files,lanebank) $(CELL_MODELS) $(POWER_MONITOR) tests/power/bank_gate_tb.sv

.PHONY: power-bench power-bench-selftest power-reach

power-bench: $(POWER_BENCH)/pass.txt
	@cat $<

$(POWER_BENCH)/pass.txt: $$(power_bench_files)
	@mkdir -p $(@D)
	@printf '%s\n' $(power_bench_files) > $(@D)/files.f
	@timeout $(CHECK_TIMEOUT) $(call rtl_simulate,$(@D)/files.f,bank_gate_tb) > $(@D)/run.log 2>&1 \
	  || { grep -v warning $(@D)/run.log | tail -30; exit 1; }
	@grep -q '^POWER BENCH PASS' $(@D)/run.log || { tail -30 $(@D)/run.log; exit 1; }
	@awk '/^GATE MONITOR/ {lines++; for (i = 4; i < NF; i += 2) count[$$i] = $$(i + 1)} \
	  END {if (lines != 1) {print "power bench: " lines + 0 " monitor lines, not 1"; exit 1}; \
	  split("hit_after_store rmw_after_full read_before_rmw read_after_rmw over_enable", names); \
	  for (k = 1; k <= 5; k++) if (!(names[k] in count)) {print "power bench: no count " names[k]; exit 1}; \
	  for (k = 1; k <= 4; k++) if (count[names[k]] < 1) {print "power bench did not reach " names[k]; failed = 1}; \
	  if (count["over_enable"] != 0) {print "power bench: SRAM clock enabled without an access"; failed = 1}; \
	  exit failed}' $(@D)/run.log || { grep '^GATE MONITOR' $(@D)/run.log; exit 1; }
	@grep '^words\|^POWER BENCH\|^GATE MONITOR' $(@D)/run.log > $@

# RTL copies with the SRAM clock enable formed a cycle early from the queue
# head, and with the bank queue's pointers gated without their reset; the
# bench must fail on each, first in the case that was built for it
POWER_SELFTEST := $(POWER_BENCH)/selftest

# $(1) name, $(2) patch, $(3) case of the first failure, $(4) a case that must fail as well
define power_selftest_case
	@rm -rf $(POWER_SELFTEST)/$(1) && mkdir -p $(POWER_SELFTEST)/$(1)
	@cp -r rtl $(POWER_SELFTEST)/$(1)/rtl
	@patch -s -d $(POWER_SELFTEST)/$(1) -p1 < $(2)
	@printf '%s\n' $(patsubst rtl/%,$(POWER_SELFTEST)/$(1)/rtl/%,$(call lint_files,lanebank)) $(CELL_MODELS) \
	  $(POWER_MONITOR) tests/power/bank_gate_tb.sv > $(POWER_SELFTEST)/$(1)/files.f
	@if timeout $(CHECK_TIMEOUT) $(call rtl_simulate_bench_only,$(POWER_SELFTEST)/$(1)/files.f,bank_gate_tb) \
	  > $(POWER_SELFTEST)/$(1)/run.log 2>&1; then echo "power bench passed the RTL with $(1)"; exit 1; fi
	@grep -q '^POWER BENCH FAIL .* first in $(3)' $(POWER_SELFTEST)/$(1)/run.log && grep -q '^case $(4)' $(POWER_SELFTEST)/$(1)/run.log \
	  || { grep -v warning $(POWER_SELFTEST)/$(1)/run.log | tail -20; echo "power bench failed for another reason ($(1))"; exit 1; }
	@echo "power bench self-test, $(1), failed as it should: $$(grep '^case \|^POWER BENCH FAIL [0-9]' $(POWER_SELFTEST)/$(1)/run.log | tr '\n' ' ')"
endef

power-bench-selftest: $$(power_bench_files) tests/cases/gate_early_enable.patch tests/cases/queue_gate_no_reset.patch
	@rm -rf $(POWER_SELFTEST)
	$(call power_selftest_case,early_enable,tests/cases/gate_early_enable.patch,back_to_back,table_full:)
	$(call power_selftest_case,queue_gate,tests/cases/queue_gate_no_reset.patch,core_reset_,core_reset_)

# every run of the top-level bench with the monitor bound into the banks
POWER_REACH := $(POWER_BENCH)/reach
bench_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/deseg.json"))["bench"]["$(1)"]))')

power-reach: $$(call lint_files,deseg) $(CELL_MODELS) $(POWER_MONITOR) designs/deseg.json $$(call bench_field,files)
	@rm -rf $(POWER_REACH) && mkdir -p $(POWER_REACH)
	@printf '%s\n' $(call lint_files,deseg) $(CELL_MODELS) $(call bench_field,files) $(POWER_MONITOR) > $(POWER_REACH)/files.f
	@python3 -c 'import json; [print(run) for run in json.load(open("designs/deseg.json"))["bench"]["plusargs"]]' > $(POWER_REACH)/runs.txt
	@while read -r run; do \
	  name=$$(echo "$$run" | sed 's/+test=//; s/ +seed=/_/'); seed=$${run##*+seed=}; \
	  timeout $(CHECK_TIMEOUT) $(call bench_simulate,$(POWER_REACH)/files.f,deseg_tb,$$seed) $$run +period_ns=1 \
	    > $(POWER_REACH)/$$name.log 2>&1 || { tail -20 $(POWER_REACH)/$$name.log; exit 1; }; \
	done < $(POWER_REACH)/runs.txt
	@python3 flow/checks/gate_reach.py $$(sed 's/+test=//; s/ +seed=/_/; s|^|$(POWER_REACH)/|; s/$$/.log/' $(POWER_REACH)/runs.txt) \
	  > $(POWER_REACH)/reach.txt; status=$$?; cat $(POWER_REACH)/reach.txt; exit $$status
