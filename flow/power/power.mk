# power breakdown of the sign-off runs
# Each configuration is read from the sign-off command's own folder, so the
# targets never start a run. POWER_RUNS can point at another run's folders.
POWER_RUNS ?= $(B)/signoff
POWER_OUT ?= $(B)/power
POWER_CASES := tests/cases/power_breakdown
POWER_CONFIGS := $(LEVELS) $(addsuffix -eco,$(LEVELS))

power_level = $(patsubst %-eco,%,$(1))
power_suffix = $(if $(filter %-eco,$(1)),-eco)
power_partitions = $(foreach block,$(BLOCKS_$(call power_level,$(1))),$(POWER_RUNS)/$(block)$(call power_suffix,$(1))/report.json)
power_run_files = $(addprefix $(POWER_RUNS)/$(1)/,report.json power/instances.tsv layout/final.v)

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown: $(foreach config,$(POWER_CONFIGS),$(POWER_OUT)/$(config).txt)

define power_config
$(POWER_OUT)/$(1).txt: flow/power/breakdown.py signoff/$(call power_level,$(1)).limits.toml \
  $(call power_run_files,$(1)) $(call power_partitions,$(1))
	@mkdir -p $$(@D)
	@python3 flow/power/breakdown.py --name $(1) --report $(POWER_RUNS)/$(1)/report.json \
	  --instances $(POWER_RUNS)/$(1)/power/instances.tsv --netlist $(POWER_RUNS)/$(1)/layout/final.v \
	  --limits signoff/$(call power_level,$(1)).limits.toml \
	  $(foreach block,$(BLOCKS_$(call power_level,$(1))),--partition $(block)=$(POWER_RUNS)/$(block)$(call power_suffix,$(1))/report.json) \
	  > $$@.partial || { cat $$@.partial; rm -f $$@.partial; exit 1; }
	@mv $$@.partial $$@
	@echo "$$@: $$$$(tail -1 $$@)"
endef
$(foreach config,$(POWER_CONFIGS),$(eval $(call power_config,$(config))))

# the small case must pass, and each altered table must fail for its own reason
power_case = python3 flow/power/breakdown.py --report $(POWER_CASES)/report.json --instances $(POWER_CASES)/$(1).tsv \
  --netlist $(POWER_CASES)/netlist.v --limits $(POWER_CASES)/limits.toml

power-breakdown-selftest: flow/power/breakdown.py
	@mkdir -p $(POWER_OUT)/selftest
	@$(call power_case,instances) > $(POWER_OUT)/selftest/good.log 2>&1 \
	  || { cat $(POWER_OUT)/selftest/good.log; echo "the breakdown failed a good table"; exit 1; }
	@for entry in altered:'the kinds add up to' truncated:'fields, the header has' no_leakage:'no column leakage_w'; do \
	  name=$${entry%%:*}; log=$(POWER_OUT)/selftest/$$name.log; \
	  if $(call power_case,instances_$$name) > $$log 2>&1; then \
	    cat $$log; echo "the breakdown passed a bad table ($$name)"; exit 1; fi; \
	  grep -m1 "^BREAKDOWN FAIL: .*$${entry#*:}" $$log > $$log.expected || { cat $$log; echo "the breakdown failed for another reason ($$name)"; exit 1; }; \
	  $(call expected,power breakdown ($$name)) $$log.expected; \
	done
	@echo "power breakdown selftest: 3 bad tables failed, the good one passed"
