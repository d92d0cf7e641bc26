# metal-only ECO: the testbench patch on a copy of tb/, run as sign-off runs
# it, on a copy of rtl/ with and without the RTL patch
METAL_BENCH := $(B)/metal-bench
METAL_RTL_PATCH ?= eco/rtl.patch
METAL_TB_PATCH ?= eco/tb.patch

design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/deseg.json"))["$(1)"]))')
first_period = $(shell python3 -c 'import json; print(json.load(open("designs/deseg.json"))["clocks"][0]["period_ns"])')
metal_sources = $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(CELL_MODELS) designs/deseg.json flow/metal/bench_verdict.py

.PHONY: metal-bench metal-bench-selftest

# $(1) folder, $(2) RTL patch or nothing
define metal_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl tb $(1)/
	@$(if $(2),patch -s -d $(1) -p1 < $(2))
	@patch -s -d $(1) -p1 < $(METAL_TB_PATCH)
	@printf '%s\n' $(filter-out $(call bench_field,files),$(CELL_MODELS)) $(addprefix $(1)/,$(call design_field,files)) \
	  $(patsubst tb/%,$(1)/tb/%,$(call bench_field,files)) > $(1)/files.f
	@python3 -c 'import json; [print(run) for run in json.load(open("designs/deseg.json"))["bench"]["plusargs"]]' > $(1)/runs.txt
endef

# every run of the bench, each to its own log, whatever its outcome
define metal_runs
	@while read -r run; do \
	  name=$$(echo "$$run" | sed 's/+test=//; s/ +seed=/_/'); seed=$${run##*+seed=}; \
	  timeout $(CHECK_TIMEOUT) $(call bench_simulate,$(1)/files.f,deseg_tb,$$seed) $$run +period_ns=$(first_period) \
	    > $(1)/$$name.log 2>&1; \
	  echo "$$name: exit $$?" >> $(1)/exits.txt; \
	done < $(1)/runs.txt
endef
metal_logs = $$(sed 's/+test=//; s/ +seed=/_/; s|^|$(1)/|; s/$$/.log/' $(1)/runs.txt)

metal-bench: $(METAL_BENCH)/pass.txt
	@cat $<

$(METAL_BENCH)/inputs.sha: FORCE
	$(call stamp,$(metal_sources) $(METAL_RTL_PATCH) $(METAL_TB_PATCH),$(CHECK_THREADS))

$(METAL_BENCH)/pass.txt: $(METAL_BENCH)/inputs.sha
	$(call metal_copy,$(METAL_BENCH)/patched,$(METAL_RTL_PATCH))
	$(call metal_runs,$(METAL_BENCH)/patched)
	@python3 flow/metal/bench_verdict.py --pass $(call metal_logs,$(METAL_BENCH)/patched) > $@.new \
	  || { cat $@.new; grep -v ': exit 0$$' $(METAL_BENCH)/patched/exits.txt; exit 1; }
	@if grep -v ': exit 0$$' $(METAL_BENCH)/patched/exits.txt; then cat $@.new; exit 1; fi
	@mv $@.new $@

# the patched bench on the RTL as it stands must fail every run on the idle
# field check, and on nothing else
metal-bench-selftest: $(metal_sources) $(METAL_TB_PATCH)
	$(call metal_copy,$(METAL_BENCH)/selftest,)
	$(call metal_runs,$(METAL_BENCH)/selftest)
	@if grep -v ': exit 1$$' $(METAL_BENCH)/selftest/exits.txt; then echo "metal bench did not fail every run on the RTL without its patch"; exit 1; fi
	@python3 flow/metal/bench_verdict.py --miss $(call metal_logs,$(METAL_BENCH)/selftest) > $(METAL_BENCH)/selftest/verdict.txt \
	  || { cat $(METAL_BENCH)/selftest/verdict.txt; exit 1; }
	@$(call expected,metal bench) $(METAL_BENCH)/selftest/verdict.txt
