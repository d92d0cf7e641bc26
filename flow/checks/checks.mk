include tools/checks.mk

CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600
CHECKS := $(B)/checks
FLAT := $(CHECKS)/flat
FLAT_TOP := deseg

.PHONY: checks checks-selftest scan-selftest xprop xprop-selftest flat-timing flat-timing-selftest \
  targets targets-selftest $(foreach level,$(LEVELS),scan-$(level))

checks: $(foreach level,$(LEVELS),scan-$(level)) xprop flat-timing targets

checks-selftest: scan-selftest xprop-selftest flat-timing-selftest targets-selftest

# The checks read the last stage that a level has reached: its final
# netlist and parasitics once routed, its placed netlist until then. They
# stamp the flow's files rather than depend on them, so that they never
# start a layout stage.
check_stage = $(if $(wildcard $(B)/$(1)/final/$(1).v),final,place)
check_netlist = $(if $(filter final,$(call check_stage,$(1))),$(B)/$(1)/final/$(1).v,$(B)/$(1)/place/place.v)
check_database = $(B)/$(1)/$(call check_stage,$(1))/$(call check_stage,$(1)).odb
check_chains = $(B)/$(1)/place/scan_chains.txt
clock_tree = $(if $(filter place,$(foreach level,$(1) $(BLOCKS_$(1)),$(call check_stage,$(level)))),0,1)

# scan shift
# Every chain of a level shifts a pattern through, the flip-flops are
# compared with it, one functional cycle is captured and shifted out. A
# hardened block runs as its own netlist inside the top.
$(CHECKS)/cells/cells.txt: flow/checks/cell_models.py
	@python3 flow/checks/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(@D)

scan_netlists = $(foreach block,$(BLOCKS_$(1)),$(call check_netlist,$(block))) $(call check_netlist,$(1))
scan_bench_arguments = $(1) $(call check_netlist,$(1)) $(call check_chains,$(1)) \
  $(foreach block,$(BLOCKS_$(1)),$(block) $(call check_netlist,$(block)) $(call check_chains,$(block)))
scan_flow_files = $(call scan_netlists,$(1)) $(foreach level,$(1) $(BLOCKS_$(1)),$(call check_chains,$(level)))

$(CHECKS)/scan/%/inputs.sha: FORCE
	$(call stamp,$(call scan_flow_files,$*),)

# $(1) folder, $(2) arguments of scan_bench.py, $(3) netlists
scan_run = rm -rf $(1) && mkdir -p $(1) && python3 flow/checks/scan_bench.py $(1) $(2) \
  && { $(call library_files,$(CHECKS)/cells/cells.txt); printf '%s\n' sim/fakeram_256x64.v $(3) tests/scan/scan_tb.sv; } > $(1)/files.f \
  && timeout $(CHECK_TIMEOUT) $(call gate_simulate,$(1),$(1)/files.f,scan_tb) > $(1)/run.log 2>&1

define scan_target
scan-$(1): $(CHECKS)/scan/$(1)/pass.txt
	@cat $$<
endef
$(foreach level,$(LEVELS),$(eval $(call scan_target,$(level))))

$(CHECKS)/scan/%/pass.txt: $(CHECKS)/scan/%/inputs.sha $(CHECKS)/cells/cells.txt tests/scan/scan_tb.sv \
  flow/checks/scan_bench.py sim/fakeram_256x64.v
	@echo "scan shift of $* ($(call check_stage,$*))"
	@{ $(call scan_run,$(CHECKS)/scan/$*/run,$(call scan_bench_arguments,$*),$(call scan_netlists,$*)); } \
	  || { grep -v warning $(CHECKS)/scan/$*/run/run.log | tail -30; exit 1; }
	@grep -q '^SCAN PASS' $(CHECKS)/scan/$*/run/run.log || { tail -30 $(CHECKS)/scan/$*/run/run.log; exit 1; }
	@grep '^chain\|^capture\|^SCAN' $(CHECKS)/scan/$*/run/run.log > $@

# one partition netlist with a link cut, and one with two stages exchanged,
# which keeps the chain's length
SCAN_SELFTEST := $(CHECKS)/scan/selftest

scan-selftest: $(CHECKS)/scan/lanebank/inputs.sha $(CHECKS)/cells/cells.txt tests/scan/scan_tb.sv \
  flow/checks/scan_bench.py flow/checks/break_chain.py sim/fakeram_256x64.v
	@for mode in cut swap; do \
	  dir=$(SCAN_SELFTEST)/$$mode; \
	  python3 flow/checks/break_chain.py $$mode $(call check_netlist,lanebank) $(call check_chains,lanebank) 1 1000 $(SCAN_SELFTEST)/$$mode.v || exit 1; \
	  if { $(call scan_run,$$dir,lanebank $(SCAN_SELFTEST)/$$mode.v $(call check_chains,lanebank),$(SCAN_SELFTEST)/$$mode.v); }; then \
	    echo "scan check passed a netlist with a chain link $$mode"; exit 1; \
	  fi; \
	  grep -q '^SCAN FAIL' $$dir/run.log || { tail -20 $$dir/run.log; echo "scan check did not run"; exit 1; }; \
	  echo "scan self-test, link $$mode, failed as it should: $$(grep -m3 '^chain [0-9]*: [lsu]' $$dir/run.log | tr '\n' ' ')$$(grep '^SCAN FAIL' $$dir/run.log)"; \
	done

# four-state reset
xprop_files = $(call lint_files,deseg) $(CELL_MODELS) tests/xprop/xprop_tb.sv

xprop: $(CHECKS)/xprop/pass.txt
	@cat $<

$(CHECKS)/xprop/pass.txt: $$(xprop_files)
	@mkdir -p $(@D)
	@printf '%s\n' $(xprop_files) > $(@D)/files.f
	@timeout $(CHECK_TIMEOUT) $(call rtl_simulate,$(@D)/files.f,xprop_tb) > $(@D)/run.log 2>&1 \
	  || { grep -v warning $(@D)/run.log | tail -30; exit 1; }
	@grep -q '^XPROP PASS' $(@D)/run.log || { tail -30 $(@D)/run.log; exit 1; }
	@grep '^traffic\|^XPROP' $(@D)/run.log > $@

# a copy of the RTL without the reset of the FIFOs' fill count
XPROP_SELFTEST := $(CHECKS)/xprop/selftest

xprop-selftest: $$(xprop_files) tests/cases/xprop_fifo_count_reset.patch
	@rm -rf $(XPROP_SELFTEST) && mkdir -p $(XPROP_SELFTEST)
	@cp -r rtl $(XPROP_SELFTEST)/rtl
	@patch -s -d $(XPROP_SELFTEST) -p1 < tests/cases/xprop_fifo_count_reset.patch
	@printf '%s\n' $$(tclsh flow/common/rtl_files.tcl $(XPROP_SELFTEST)/rtl deseg) $(CELL_MODELS) tests/xprop/xprop_tb.sv \
	  > $(XPROP_SELFTEST)/files.f
	@if timeout $(CHECK_TIMEOUT) $(call rtl_simulate_bench_only,$(XPROP_SELFTEST)/files.f,xprop_tb) > $(XPROP_SELFTEST)/run.log 2>&1; then \
	  echo "four-state check passed the RTL without a reset"; exit 1; \
	fi
	@grep '^XPROP FAIL .* unknown control outputs' $(XPROP_SELFTEST)/run.log > $(XPROP_SELFTEST)/run.expected \
	  || { tail -20 $(XPROP_SELFTEST)/run.log; echo "four-state check did not run"; exit 1; }
	@$(call expected,four-state) $(XPROP_SELFTEST)/run.expected

# flat timing
# Each level's parasitics come from its stage's SPEF, one named for the
# corner or the stage's only one, or else are estimated from its placement.
flat_spefs = $(wildcard $(B)/$(1)/$(call check_stage,$(1))/*.spef)
flat_spef = $(or $(filter %$(2).spef,$(call flat_spefs,$(1))),$(if $(call flat_spefs,$(1)),$(if \
  $(word 2,$(call flat_spefs,$(1))),$(FLAT)/$(1).$(2).missing.spef,$(call flat_spefs,$(1))),$(FLAT)/$(1).estimated.spef))
flat_role_SS := slow
flat_role_FF := fast
flat_netlists = $(foreach block,$(BLOCKS_$(1)),$(call check_netlist,$(block))) $(call check_netlist,$(1))
flat_blocks = $(foreach block,$(BLOCKS_$(1)),$(block) $(call flat_spef,$(block),$(2)))
flat_level = $(firstword $(subst ., ,$(1)))
flat_corner = $(word 2,$(subst ., ,$(1)))
flat_parasitics = $(call flat_spef,$(1),$(2)) $(foreach block,$(BLOCKS_$(1)),$(call flat_spef,$(block),$(2)))
flat_estimates = $(filter %.estimated.spef,$(call flat_parasitics,$(1),$(2)))

$(FLAT)/%.estimated.sha: FORCE
	$(call stamp,$(call check_database,$*),$(CELL_LEFS) $(call block_lefs,$*))

$(FLAT)/%.estimated.spef: $(FLAT)/%.estimated.sha flow/checks/placed_parasitics.tcl
	@echo "parasitics of $* estimated from its placement"
	@PLACE_DB=$(call check_database,$*) SPEF_FILE=$@ CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' LIB_FILES='$(call lib_files,$*,SS)' \
	  timeout $(CHECK_TIMEOUT) $(CHECK_PNR) -log $(FLAT)/$*.estimated.log flow/checks/placed_parasitics.tcl > /dev/null \
	  || { tail -20 $(FLAT)/$*.estimated.log; exit 1; }

# $(1) level, $(2) corner, $(3) summary, $(4) constraints, $(5) top parasitics, $(6) blocks and their
# parasitics, $(7) clock period of the functional constraints (ps)
flat_session = CLK_PERIOD_PS=$(7) CORNER=$(2) ROLE=$(flat_role_$(2)) LIB_FILES='$(call cell_libs,$(2)) $(MACRO_LIBS)' \
  NETLISTS='$(call flat_netlists,$(1))' DESIGN_TOP=$(1) CLOCK_TREE=$(call clock_tree,$(1)) SDC_FILE=$(4) TOP_SPEF=$(5) \
  BLOCK_SPEFS='$(6)' SUMMARY=$(3) REPORT_DIR=$(dir $(3)) \
  PARASITICS='$(if $(filter %.estimated.spef,$(5)),estimated from the placement,$(5))' \
  timeout $(CHECK_TIMEOUT) $(CHECK_PNR) -log $(basename $(3)).log flow/checks/flat_timing.tcl > /dev/null

$(FLAT)/%.inputs.sha: FORCE
	$(call stamp,$(call flat_netlists,$(call flat_level,$*)) $(filter-out $(call flat_estimates,$(call \
	  flat_level,$*),$(call flat_corner,$*)),$(call flat_parasitics,$(call flat_level,$*),$(call flat_corner,$*))),$(call \
	  clock_tree,$(call flat_level,$*)))

# Every mode is timed: func in $(FLAT), the speed grade's func1100 in
# $(FLAT)/func1100, and shift in $(FLAT)/shift, where it covers scan_en and
# the scan inputs from the top's ports to the partitions' registers, which
# neither level's own timing sees whole. A session that fails leaves its
# reason in the summary, dated so that the next run repeats it.
FLAT_MODES := func func1100 shift
flat_period_func := $(FUNC_PERIOD_PS)
flat_period_func1100 := 909
flat_period_shift := 10000
flat_folder_func := $(FLAT)
flat_folder_func1100 := $(FLAT)/func1100
flat_folder_shift := $(FLAT)/shift
flat_sdc_func := func
flat_sdc_func1100 := func
flat_sdc_shift := shift

define flat_mode_rules
$(flat_folder_$(1))/%.txt: $(FLAT)/%.inputs.sha $$$$(call flat_estimates,$$$$(call flat_level,$$$$*),$$$$(call flat_corner,$$$$*)) \
  constraints/$$$$(call flat_level,$$$$*).$(flat_sdc_$(1)).sdc flow/checks/flat_timing.tcl
	@mkdir -p $$(@D)
	@echo "flat timing of $$(call flat_level,$$*) in $(1) at $$(call flat_corner,$$*)"
	@$$(call flat_session,$$(call flat_level,$$*),$$(call flat_corner,$$*),$$@,constraints/$$(call flat_level,$$*).$(flat_sdc_$(1)).sdc,$$(call \
	  flat_spef,$$(call flat_level,$$*),$$(call flat_corner,$$*)),$$(call flat_blocks,$$(call flat_level,$$*),$$(call flat_corner,$$*)),$(flat_period_$(1))) \
	  || { echo "error the session failed, see $$(basename $$@).log" > $$@; tail -5 $$(basename $$@).log; touch -d @0 $$@; }
endef
$(foreach mode,$(FLAT_MODES),$(eval $(call flat_mode_rules,$(mode))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,SS FF,$(flat_folder_$(mode))/$(FLAT_TOP).$(corner).txt))
	@python3 flow/checks/flat_verdict.py $^

# A missing parasitics file named explicitly, the partitions without their
# parasitics, and the clk period halved. The halved period must fail the
# verdict and move the worst setup slack between clk's registers by the
# whole cut, within the summaries' rounding; the worst slack of all paths
# moves less where a port path is worst, since a port budget is a share of
# the period. The comparison itself must fail on the as-built summary given
# twice.
FLAT_SELFTEST := $(FLAT)/selftest
FLAT_CUT_PS := $(shell expr $(FUNC_PERIOD_PS) / 2)

# $(1) summary as built, $(2) summary with the period cut, $(3) the cut (ps)
flat_register_drop = awk -v cut=$(3) '$$1 == "reg_setup_slack_ps" {slack[FILENAME] = $$2} \
  END {if (!(ARGV[1] in slack) || !(ARGV[2] in slack)) {print "flat timing self-test: no register-to-register slack"; exit 2}; \
  drop = slack[ARGV[1]] - slack[ARGV[2]]; \
  printf "flat timing self-test: setup slack between registers %.1f ps as built, %.1f ps with the period cut by %d ps, %.1f ps less\n", \
    slack[ARGV[1]], slack[ARGV[2]], cut, drop; \
  if (drop < cut - 0.2 || drop > cut + 0.2) exit 1}' $(1) $(2)

flat-timing-selftest: $(FLAT)/$(FLAT_TOP).SS.txt
	@rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	@if $(call flat_session,$(FLAT_TOP),SS,$(FLAT_SELFTEST)/missing.txt,constraints/$(FLAT_TOP).func.sdc,$(FLAT_SELFTEST)/none.spef,$(call \
	  flat_blocks,$(FLAT_TOP),SS),$(FUNC_PERIOD_PS)); then echo "flat timing ran without its parasitics file"; exit 1; fi
	@grep -h 'no parasitics file' $(FLAT_SELFTEST)/missing.log > $(FLAT_SELFTEST)/missing.expected \
	  || { echo "flat timing failed for another reason"; exit 1; }
	@$(call expected,flat timing) $(FLAT_SELFTEST)/missing.expected
	@$(call flat_session,$(FLAT_TOP),SS,$(FLAT_SELFTEST)/bare.txt,constraints/$(FLAT_TOP).func.sdc,$(call flat_spef,$(FLAT_TOP),SS),,$(FUNC_PERIOD_PS))
	@if python3 flow/checks/flat_verdict.py $(FLAT_SELFTEST)/bare.txt > $(FLAT_SELFTEST)/bare.verdict; then \
	  echo "flat timing passed partitions without parasitics"; exit 1; fi
	@grep 'without parasitics FAIL' $(FLAT_SELFTEST)/bare.verdict > $(FLAT_SELFTEST)/bare.expected || { cat $(FLAT_SELFTEST)/bare.verdict; exit 1; }
	@$(call expected,flat timing) $(FLAT_SELFTEST)/bare.expected
	@$(call flat_session,$(FLAT_TOP),SS,$(FLAT_SELFTEST)/cut.txt,constraints/$(FLAT_TOP).func.sdc,$(call \
	  flat_spef,$(FLAT_TOP),SS),$(call flat_blocks,$(FLAT_TOP),SS),$(FLAT_CUT_PS))
	@grep -qx 'period_ps $(FLAT_CUT_PS).0' $(FLAT_SELFTEST)/cut.txt || { echo "the clk period was not cut"; exit 1; }
	@if python3 flow/checks/flat_verdict.py $(FLAT_SELFTEST)/cut.txt > $(FLAT_SELFTEST)/cut.verdict; then \
	  echo "flat timing passed a halved period"; exit 1; fi
	@grep 'SS at $(FLAT_CUT_PS) ps setup: .* FAIL' $(FLAT_SELFTEST)/cut.verdict > $(FLAT_SELFTEST)/cut.expected \
	  || { cat $(FLAT_SELFTEST)/cut.verdict; exit 1; }
	@$(call expected,flat timing) $(FLAT_SELFTEST)/cut.expected
	@if $(call flat_register_drop,$(FLAT)/$(FLAT_TOP).SS.txt,$(FLAT)/$(FLAT_TOP).SS.txt,$(FLAT_CUT_PS)) > $(FLAT_SELFTEST)/same.log; then \
	  cat $(FLAT_SELFTEST)/same.log; echo "the period comparison passed two equal summaries"; exit 1; fi
	@$(call flat_register_drop,$(FLAT)/$(FLAT_TOP).SS.txt,$(FLAT_SELFTEST)/cut.txt,$(FLAT_CUT_PS)) \
	  || { echo "halving the period did not move the setup slack between registers by the cut"; exit 1; }

# targets that sign-off does not measure
# The latency run is the Makefile's own. Port registers are timed flat at
# each level once the clock tree is built.
TARGETS_DIR := $(CHECKS)/targets
INSERTION_LIMIT_PS ?=
TARGET_REPORTS ?= $(B)/signoff-*/report.json $(B)/signoff-*/*/report.json $(foreach level,$(LEVELS),$(B)/signoff/$(level)/report.json)
port_clock_summaries = $(if $(filter 1,$(call clock_tree,$(1))),$(foreach corner,SS FF,$(FLAT)/$(1).$(corner).txt))
targets_arguments = \
  $(foreach level,$(LEVELS),--slvt $(level)=$(call check_netlist,$(level))) \
  $(foreach level,$(filter-out $(FLAT_TOP),$(LEVELS)),--utilization $(level)=$(B)/$(level)/synth/netlist.v,$(B)/$(level)/floorplan/floorplan.def) \
  $(foreach level,$(LEVELS),--port-clocks $(level)=$(subst $(space),$(comma),$(call port_clock_summaries,$(level)))) \
  $(if $(INSERTION_LIMIT_PS),--insertion-limit-ps $(INSERTION_LIMIT_PS)) \
  $(foreach level,$(LEVELS),--ir $(level)=signoff/$(level).limits.toml) \
  $(foreach pattern,$(TARGET_REPORTS),--reports '$(pattern)')

targets: $(foreach level,$(LEVELS),$(call port_clock_summaries,$(level)))
	@mkdir -p $(TARGETS_DIR)
	@$(MAKE) --no-print-directory latency > $(TARGETS_DIR)/latency.out 2>&1; echo $$? > $(TARGETS_DIR)/latency.status
	@CELL_LEFS='$(CELL_LEFS)' python3 flow/checks/targets.py $(targets_arguments) --latency $(B)/latency/latency.log,$(TARGETS_DIR)/latency.status

targets-selftest:
	@CELL_LEFS='$(CELL_LEFS)' python3 flow/checks/targets.py $(targets_arguments) --selftest $(TARGETS_DIR)/selftest
