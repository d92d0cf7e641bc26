# metal-only functional ECO of the top
# The RTL and bench changes are patches in eco/ on copies under METAL_ROOT.
# The layout stage starts from the kit-update ECO'd top as it stands: its
# database and the ECO'd partition's views are stamped, not depended on,
# so that no stage of the kit-update ECO or of the base is started here.
METAL_ROOT ?= $(B)/metal-eco
METAL_START ?= $(ECO_ROOT)/deseg/final/final.odb
METAL_START_NETLIST ?= $(dir $(METAL_START))deseg.v
METAL_START_DEF ?= $(dir $(METAL_START))final.def
METAL_RTL := $(METAL_ROOT)/rtl
METAL_TOP := $(METAL_ROOT)/deseg

ifeq ($(KIT),eco)
ifneq ($(filter metal-eco metal-eco-% xprop-metal xprop-metal-%,$(MAKECMDGOALS)),)
$(error the metal-only ECO runs with KIT=base)
endif
endif

.PHONY: metal-eco metal-eco-synth metal-eco-diff metal-eco-diff-selftest metal-eco-views metal-eco-tb \
  metal-eco-frozen-selftest xprop-metal xprop-metal-selftest

metal_rtl_files = $(shell tclsh flow/common/rtl_files.tcl $(METAL_RTL) deseg $(BLOCKS_deseg))
metal_sim_files = $(shell tclsh flow/common/rtl_files.tcl $(METAL_RTL) deseg)

# patched copies of the RTL and the testbench
$(METAL_RTL)/patched.txt: eco/rtl.patch $(wildcard rtl/*.sv)
	@rm -rf $(METAL_RTL) && mkdir -p $(METAL_ROOT)
	@cp -r rtl $(METAL_RTL)
	@patch -s --no-backup-if-mismatch -d $(METAL_ROOT) -p1 < eco/rtl.patch
	@grep '^+++ ' eco/rtl.patch | sed 's|^+++ [^/]*/||; s|\t.*||' > $@

$(METAL_ROOT)/tb/patched.txt: eco/tb.patch $(wildcard tb/*)
	@rm -rf $(METAL_ROOT)/tb && mkdir -p $(METAL_ROOT)
	@cp -r tb $(METAL_ROOT)/tb
	@patch -s --no-backup-if-mismatch -d $(METAL_ROOT) -p1 < eco/tb.patch
	@grep '^+++ ' eco/tb.patch | sed 's|^+++ [^/]*/||; s|\t.*||' > $@

# the sign-off configuration's bench; the layout does not wait for it
metal-eco-tb: $(METAL_ROOT)/tb/patched.txt

# synthesis of the patched top, with the partition as a block through its
# ECO'd views, under the kit update's list of cells not to use
METAL_SYNTH := $(METAL_TOP)/synth

metal-eco-synth: $(METAL_SYNTH)/netlist.v

$(METAL_SYNTH)/inputs.sha: $(METAL_RTL)/patched.txt $(ECO_KIT)/dont_use.txt FORCE
	$(call stamp,$(call metal_rtl_files) constraints/deseg.func.sdc tools/synth.tcl tools/tools.mk \
	  $(ECO_KIT)/dont_use.txt $(call eco_block_libs,deseg,SS),$(call eco_lib_files,deseg,SS))

$(METAL_SYNTH)/netlist.v: $(METAL_SYNTH)/inputs.sha
	@echo "synthesis of the patched deseg"
	@rm -rf $(@D)/stages
	@DESIGN_TOP=deseg SYNTH_DIR=$(@D) RTL_FILES='$(call metal_rtl_files)' LIB_FILES='$(call eco_lib_files,deseg,SS)' \
	  SDC_FILE=constraints/deseg.func.sdc SDC_DIR=/opt/signoff DONT_USE_FILE=$(ECO_KIT)/dont_use.txt \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cell_counts.rpt

# four-state reset of the patched RTL, with the bench's check widened to
# the fields that the change keeps known; the self-test runs the widened
# bench on the unpatched RTL, which must fail
METAL_XPROP := $(METAL_ROOT)/xprop

$(METAL_XPROP)/xprop_tb.sv: tests/xprop/xprop_tb.sv eco/xprop.patch
	@rm -rf $(@D)/tests && mkdir -p $(@D)/tests/xprop
	@cp $< $(@D)/tests/xprop/
	@patch -s --no-backup-if-mismatch -d $(@D) -p1 < eco/xprop.patch
	@mv $(@D)/tests/xprop/xprop_tb.sv $@ && rm -rf $(@D)/tests

xprop-metal: $(METAL_XPROP)/pass.txt
	@cat $<

$(METAL_XPROP)/pass.txt: $(METAL_RTL)/patched.txt $(METAL_XPROP)/xprop_tb.sv $(CELL_MODELS)
	@printf '%s\n' $(call metal_sim_files) $(CELL_MODELS) $(METAL_XPROP)/xprop_tb.sv > $(@D)/files.f
	@timeout $(CHECK_TIMEOUT) $(call rtl_simulate,$(@D)/files.f,xprop_tb) > $(@D)/run.log 2>&1 \
	  || { grep -v warning $(@D)/run.log | tail -30; exit 1; }
	@grep -q '^XPROP PASS' $(@D)/run.log || { tail -30 $(@D)/run.log; exit 1; }
	@grep '^traffic\|^XPROP' $(@D)/run.log > $@

xprop-metal-selftest: $$(xprop_files) $(METAL_XPROP)/xprop_tb.sv
	@mkdir -p $(METAL_XPROP)/selftest
	@printf '%s\n' $(call lint_files,deseg) $(CELL_MODELS) $(METAL_XPROP)/xprop_tb.sv > $(METAL_XPROP)/selftest/files.f
	@if timeout $(CHECK_TIMEOUT) $(call rtl_simulate_bench_only,$(METAL_XPROP)/selftest/files.f,xprop_tb) \
	  > $(METAL_XPROP)/selftest/run.log 2>&1; then echo "four-state check passed the unpatched RTL"; exit 1; fi
	@grep '^XPROP FAIL .* unknown control outputs' $(METAL_XPROP)/selftest/run.log > $(METAL_XPROP)/selftest/run.expected \
	  || { tail -20 $(METAL_XPROP)/selftest/run.log; echo "four-state check did not run"; exit 1; }
	@grep -m4 'ro_last\|ro_tb\|ro_bytes\|sts_data' $(METAL_XPROP)/selftest/run.log >> $(METAL_XPROP)/selftest/run.expected || true
	@$(call expected,metal-ECO four-state) $(METAL_XPROP)/selftest/run.expected

# the difference between the patched netlist and the layout's, as a change
# list for the layout stage; scan is compared in functional mode, as
# sign-off does
METAL_DIFF := $(METAL_TOP)/diff

metal-eco-diff: $(METAL_DIFF)/changes.txt

$(METAL_DIFF)/start.sha: FORCE
	$(call stamp,$(METAL_START_NETLIST) $(call eco_block_libs,deseg,SS),$(call eco_lib_files,deseg,SS))

$(METAL_DIFF)/changes.txt: $(METAL_SYNTH)/netlist.v $(METAL_DIFF)/start.sha flow/metal/netlist_diff.py
	@echo "difference of the patched deseg from $(METAL_START_NETLIST)"
	@python3 flow/metal/netlist_diff.py --synth $< --layout $(METAL_START_NETLIST) --lib $(call eco_lib_files,deseg,SS) \
	  --hold scan_en=0 --ignore 'scan_out*' --changes $@.new > $(@D)/diff.txt 2>&1 || { cat $(@D)/diff.txt; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(@D)/diff.txt

# the round: spares rewired, the touched nets routed, the final database,
# DEF, netlist, constraints and parasitics on the kit update's rules, and
# the spare-use report. METAL_MOVE_ONE_CELL=1 moves one spare by a site,
# for the frozen check's self-test only.
METAL_FINAL ?= $(METAL_TOP)/final
METAL_MOVE_ONE_CELL ?= 0
metal_lib_files = $(call eco_lib_files,deseg,$(1))
metal_environment = DESIGN_TOP=deseg SDC_FILE=constraints/deseg.func.sdc CELL_LEFS='$(CELL_LEFS) $(call eco_block_lefs,deseg)' \
  LIB_FILES='$(call metal_lib_files,SS)' FAST_LIB_FILES='$(call metal_lib_files,FF)' $(eco_environment)

$(METAL_FINAL)/inputs.sha: $(METAL_DIFF)/changes.txt FORCE
	$(call stamp,$(METAL_START) $(METAL_DIFF)/changes.txt flow/metal/metal_eco.tcl $(ROUTE_COMMON) flow/common/checks.tcl \
	  constraints/deseg.func.sdc $(ECO_KIT_FILES) $(call eco_block_lefs,deseg) $(call eco_block_libs,deseg,SS) \
	  $(call eco_block_libs,deseg,FF),$(TECH_LEF) $(CELL_LEFS) $(call metal_lib_files,SS) $(call metal_lib_files,FF) \
	  move=$(METAL_MOVE_ONE_CELL))

$(METAL_FINAL)/final.def: $(METAL_FINAL)/inputs.sha
	@echo "metal-only ECO of deseg from $(METAL_START)"
	@$(metal_environment) STAGE_DIR=$(@D) START_DB=$(METAL_START) CHANGES_FILE=$(METAL_DIFF)/changes.txt \
	  RULES_FILE=$(ECO_KIT)/rcx_patterns.rules MOVE_ONE_CELL=$(METAL_MOVE_ONE_CELL) CUT_SUPPLY=0 \
	  $(PNR) -log $(@D)/metal.log flow/metal/metal_eco.tcl > /dev/null || { tail -20 $(@D)/metal.log; exit 1; }
	@cat $(@D)/final.txt $(@D)/spares.txt

$(METAL_FINAL)/final.odb: $(METAL_FINAL)/final.def ;

# timing of each mode on the extracted wires
define metal_timing_rules
$(METAL_FINAL)/timing.$(1).sha: $(METAL_FINAL)/final.def FORCE
	$$(call stamp,$(METAL_FINAL)/final.odb $(foreach corner,SS FF,$(METAL_FINAL)/deseg_$(corner).spef) \
	  constraints/deseg.$(1).sdc flow/common/routed_timing.tcl $(ROUTE_COMMON) flow/common/checks.tcl $(ECO_KIT_FILES) \
	  $(call eco_block_libs,deseg,SS) $(call eco_block_libs,deseg,FF),$(TECH_LEF) $(CELL_LEFS) $(call metal_lib_files,SS) \
	  $(call metal_lib_files,FF))

$(METAL_FINAL)/timing.$(1).txt: $(METAL_FINAL)/timing.$(1).sha
	@echo "timing of the metal-ECO'd deseg in $(1)"
	@$$(metal_environment) STAGE_DIR=$$(@D) LAYOUT_DB=$$(@D)/final.odb SPEF_STEM=$$(@D)/deseg MODE=$(1) \
	  SDC_FILE=constraints/deseg.$(1).sdc $(PNR) -log $$(@D)/timing.$(1).log flow/common/routed_timing.tcl > /dev/null \
	  || { tail -20 $$(@D)/timing.$(1).log; exit 1; }
endef
$(foreach mode,$(MODES),$(eval $(call metal_timing_rules,$(mode))))

# GDS, with the ECO'd partition merged in
$(METAL_FINAL)/final.gds: $(METAL_FINAL)/final.def flow/common/gds.py
	@echo "GDS of the metal-ECO'd deseg"
	@$(KLAYOUT_PYTHON) flow/common/gds.py $(KLAYOUT_TECH) $< deseg $(@D)/partial.gds --lef $(TECH_LEF) $(CELL_LEFS) \
	  $(call eco_block_lefs,deseg) --gds $(CELL_GDS) $(call eco_block_gds,deseg) --black-box $(BLACK_BOXES) \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

metal-eco: $(METAL_FINAL)/final.gds $(foreach mode,$(MODES),$(METAL_FINAL)/timing.$(mode).txt)
	@cat $(METAL_FINAL)/final.txt $(foreach mode,$(MODES),$(METAL_FINAL)/timing.$(mode).txt)

# hand-off views: abstract and timing views one session per corner, from
# the functional constraints without the driving cells, beside the GDS,
# netlist, parasitics and constraints of the final folder
METAL_VIEWS := $(METAL_TOP)/views

metal-eco-views: $(METAL_VIEWS)/deseg.lef $(foreach corner,$(CORNERS),$(METAL_VIEWS)/deseg_$(corner).lib) $(METAL_FINAL)/final.gds
	@ls $(METAL_VIEWS)/deseg.lef $(foreach corner,$(CORNERS),$(METAL_VIEWS)/deseg_$(corner).lib $(METAL_FINAL)/deseg_$(corner).spef) \
	  $(METAL_FINAL)/final.gds $(METAL_FINAL)/deseg.v $(METAL_FINAL)/deseg.sdc

$(METAL_VIEWS)/views.sdc: constraints/deseg.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_VIEWS)/inputs.sha: $(METAL_FINAL)/final.def $(METAL_VIEWS)/views.sdc FORCE
	$(call stamp,$(METAL_FINAL)/final.odb $(foreach corner,$(CORNERS),$(METAL_FINAL)/deseg_$(corner).spef) \
	  $(METAL_VIEWS)/views.sdc flow/common/views.tcl flow/common/load.tcl flow/common/checks.tcl $(ECO_KIT_FILES) \
	  $(foreach corner,$(CORNERS),$(call eco_block_libs,deseg,$(corner))),$(TECH_LEF) $(CELL_LEFS) \
	  $(foreach corner,$(CORNERS),$(call metal_lib_files,$(corner))))

$(METAL_VIEWS)/deseg_%.lib: $(METAL_VIEWS)/inputs.sha
	@echo "views of the metal-ECO'd deseg at $*"
	@DESIGN_TOP=deseg STAGE_DIR=$(@D) LAYOUT_DB=$(METAL_FINAL)/final.odb SPEF_FILE=$(METAL_FINAL)/deseg_$*.spef \
	  SDC_FILE=$(@D)/views.sdc CORNER=$* CELL_LEFS='$(CELL_LEFS) $(call eco_block_lefs,deseg)' LIB_FILES='$(call metal_lib_files,$*)' \
	  $(eco_environment) $(PNR) -log $(@D)/views_$*.log flow/common/views.tcl > /dev/null || { tail -20 $(@D)/views_$*.log; exit 1; }

$(METAL_VIEWS)/deseg.lef: $(METAL_VIEWS)/deseg_SS.lib ;

# The frozen check must fail the stage run again in a folder of its own
# with one spare moved by a site.
METAL_FROZEN_SELFTEST := $(METAL_ROOT)/frozen-selftest

metal-eco-frozen-selftest: $(METAL_DIFF)/changes.txt
	@$(MAKE) --no-print-directory METAL_FINAL=$(METAL_FROZEN_SELFTEST)/deseg/final METAL_MOVE_ONE_CELL=1 \
	  $(METAL_FROZEN_SELFTEST)/deseg/final/final.def
	@rm -rf $(METAL_FROZEN_SELFTEST)/signoff
	@if signoff run signoff/deseg-metal-eco.toml -D root=$(METAL_FROZEN_SELFTEST) -D start=$(METAL_START_DEF) --only frozen \
	  --out $(METAL_FROZEN_SELFTEST)/signoff -v > $(METAL_FROZEN_SELFTEST)/signoff.log 2>&1; then \
	  cat $(METAL_FROZEN_SELFTEST)/signoff.log; echo "the frozen check passed a layout with a moved cell"; exit 1; fi
	@grep -q '^FAIL  *frozen' $(METAL_FROZEN_SELFTEST)/signoff.log && grep -q 'cells_moved=1' $(METAL_FROZEN_SELFTEST)/signoff.log \
	  || { tail -20 $(METAL_FROZEN_SELFTEST)/signoff.log; echo "the frozen check failed for another reason"; exit 1; }
	@grep '^FAIL  *frozen\|fail base_layers\|^figures' $(METAL_FROZEN_SELFTEST)/signoff.log > $(METAL_FROZEN_SELFTEST)/signoff.expected
	@$(call expected,frozen) $(METAL_FROZEN_SELFTEST)/signoff.expected

# The difference must fail on a layout netlist that lacks a register which
# the patched netlist reads, and on one with the drivers of two outputs
# exchanged, whose old functions no single gate turns into the new ones.
METAL_DIFF_SELFTEST := $(METAL_DIFF)/selftest

# $(1) case, $(2) sed script on the layout netlist, $(3) expected message
define metal_diff_selftest_case
	@sed '$(2)' $(METAL_START_NETLIST) > $(METAL_DIFF_SELFTEST)/$(1).v
	@cmp -s $(METAL_DIFF_SELFTEST)/$(1).v $(METAL_START_NETLIST) && { echo "no change made for $(1)"; exit 1; } || true
	@if python3 flow/metal/netlist_diff.py --synth $(METAL_SYNTH)/netlist.v --layout $(METAL_DIFF_SELFTEST)/$(1).v \
	  --lib $(call eco_lib_files,deseg,SS) --hold scan_en=0 --ignore 'scan_out*' --changes $(METAL_DIFF_SELFTEST)/$(1).txt \
	  > $(METAL_DIFF_SELFTEST)/$(1).log 2>&1; then echo "the difference mapped a bad layout netlist ($(1))"; exit 1; fi
	@grep -m1 '$(3)' $(METAL_DIFF_SELFTEST)/$(1).log > $(METAL_DIFF_SELFTEST)/$(1).expected || { tail -5 $(METAL_DIFF_SELFTEST)/$(1).log; \
	  echo "the difference failed for another reason ($(1))"; exit 1; }
	@$(call expected,netlist difference ($(1))) $(METAL_DIFF_SELFTEST)/$(1).expected
endef

metal-eco-diff-selftest: $(METAL_SYNTH)/netlist.v $(METAL_DIFF)/start.sha flow/metal/netlist_diff.py
	@rm -rf $(METAL_DIFF_SELFTEST) && mkdir -p $(METAL_DIFF_SELFTEST)
	$(call metal_diff_selftest_case,renamed,s/u_readout\.u_output\.out_valid\$$_DFF_P_/u_readout.u_output.out_valid_renamed/,which the layout lacks)
	$(call metal_diff_selftest_case,exchanged,s/\.Y(ro_last)/.Y(exchanged)/; s/\.Y(ro_tb\[0\])/.Y(ro_last)/; s/\.Y(exchanged)/.Y(ro_tb[0])/,no spare gate)

# own checks on the metal-ECO'd top beside the kit-update ECO'd partition,
# with the base's floorplan and scan chains, which neither ECO changes, and
# the four-state reset check of the patched RTL
METAL_SIGNOFF ?= build/signoff
metal_check_copies = $(METAL_ROOT)/deseg/floorplan/floorplan.def $(METAL_ROOT)/deseg/place/scan_chains.txt

$(METAL_ROOT)/deseg/floorplan/floorplan.def: $(ECO_BASE)/deseg/floorplan/floorplan.def
	@mkdir -p $(@D)
	cp $< $@

$(METAL_ROOT)/deseg/place/scan_chains.txt: $(ECO_BASE)/deseg/place/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: metal-checks
metal-checks: $(metal_check_copies) $(eco_check_copies)
	@ln -sfn $(abspath $(ECO_ROOT)/lanebank) $(METAL_ROOT)/lanebank
	@$(MAKE) --no-print-directory -k B=$(METAL_ROOT) \
	  TARGET_REPORTS='$(METAL_SIGNOFF)/lanebank-eco/report.json $(METAL_SIGNOFF)/deseg-metal-eco/report.json' \
	  $(foreach level,$(LEVELS),scan-$(level)) flat-timing targets
	@$(MAKE) --no-print-directory xprop-metal

# The stage must stop when a supply shape differs from its start's: it runs
# again in a folder of its own with one VSS shape taken off.
METAL_SUPPLY_SELFTEST := $(METAL_ROOT)/supply-selftest

.PHONY: metal-eco-supply-selftest
metal-eco-supply-selftest: $(METAL_DIFF)/changes.txt
	@rm -rf $(METAL_SUPPLY_SELFTEST) && mkdir -p $(METAL_SUPPLY_SELFTEST)
	@if $(metal_environment) STAGE_DIR=$(METAL_SUPPLY_SELFTEST) START_DB=$(METAL_START) CHANGES_FILE=$(METAL_DIFF)/changes.txt \
	  RULES_FILE=$(ECO_KIT)/rcx_patterns.rules MOVE_ONE_CELL=0 CUT_SUPPLY=1 \
	  $(PNR) -log $(METAL_SUPPLY_SELFTEST)/metal.log flow/metal/metal_eco.tcl > /dev/null 2>&1; then \
	  echo "the metal-only stage passed a cut supply shape"; exit 1; fi
	@grep -m1 'the supply wiring differs' $(METAL_SUPPLY_SELFTEST)/metal.log > $(METAL_SUPPLY_SELFTEST)/metal.expected \
	  || { tail -5 $(METAL_SUPPLY_SELFTEST)/metal.log; echo "the metal-only stage failed for another reason"; exit 1; }
	@$(call expected,supply comparison) $(METAL_SUPPLY_SELFTEST)/metal.expected
