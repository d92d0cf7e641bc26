LEVELS := lanebank deseg
MODES := func shift
CORNERS := SS TT FF
THREADS ?= 4
KIT ?= base

# clock period of the functional constraints (ps). The layout closes the
# speed grade's mode func1100 at 909 ps, the tighter of the two functional
# modes for every setup path and the same for hold; the sign-off command
# times func at 1000 ps and func1100 from the same constraints, each mode
# with its own period, and the own flat timing does the same.
FLOW_PERIOD_PS := 909
FUNC_PERIOD_PS := 1000
export CLK_PERIOD_PS := $(FLOW_PERIOD_PS)

empty :=
space := $(empty) $(empty)
comma := ,

# a self-test's messages of the check it feeds a bad input, marked as
# expected: $(1) the check
expected = sed "s/^/$(1) self-test, failed as it should: /"

include tools/tools.mk

# kit, where the machine's environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
cell_libs = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib

# synthesis and layout leave alone the kit's fractional-drive cells, which
# crowd the routes, flip-flops and latches without a scan twin, scan cells,
# which come in by the swap, and clock gates but the instantiated ones
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*

# the kit update is derived from the installed kit at build time
ifeq ($(KIT),base)
B := build
DONT_USE_FILE := build/common/dont_use.txt
SETRC_TCL := $(PLATFORM_DIR)/setRC.tcl
else ifeq ($(KIT),eco)
B := build/eco
DONT_USE_FILE := build/kit-eco/dont_use.txt
SETRC_TCL := build/kit-eco/setRC.tcl
else
$(error KIT is base or eco, not $(KIT))
endif

# levels
# a hardened block stands in its parent as its views
BLOCKS_deseg := lanebank
rtl_files = $(shell tclsh flow/common/rtl_files.tcl rtl $(1) $(BLOCKS_$(1)))
block_libs = $(foreach block,$(BLOCKS_$(1)),$(B)/$(block)/views/$(block)_$(2).lib)
block_lefs = $(foreach block,$(BLOCKS_$(1)),$(B)/$(block)/views/$(block).lef)
block_clocks = $(foreach block,$(BLOCKS_$(1)),$(B)/$(block)/views/$(block)_clock.txt)
lib_files = $(call cell_libs,$(2)) $(MACRO_LIBS) $(call block_libs,$(1),$(2))

export FLOW_DIR := flow
export PLATFORM_DIR TECH_LEF SETRC_TCL DONT_USE_FILE THREADS

# a layout stage reads its level's scripts, but for the other stages' main
# ones, and the common steps; the stages after placement time two corners
LAYOUT_STAGES := floorplan place cts route finish
LAYOUT_COMMON := flow/common/load.tcl flow/common/checks.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
  flow/common/spares.tcl
LAYOUT_COMMON_deseg := flow/common/decoder_wires.tcl $(LAYOUT_HOOKS)
stage_scripts = $(filter-out $(foreach stage,$(filter-out $(2),$(LAYOUT_STAGES)),flow/$(1)/$(stage).tcl), \
  $(wildcard flow/$(1)/*.tcl)) $(LAYOUT_COMMON) $(LAYOUT_COMMON_$(1))
ROUTE_COMMON := flow/common/corners.tcl flow/common/reports.tcl

# hash of a stage's inputs and settings, rewritten only when they change, so
# that a stage reruns on new content and never on a new date alone
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(strip $(2))' && echo 'clock period $(CLK_PERIOD_PS) ps'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all lint ci ci-flow model FORCE check-floorplan check-floorplan-selftest kit-eco check-bumps signoff

all: $(foreach level,$(LEVELS),finish-$(level) views-$(level) image-$(level)) check-floorplan equiv-lanebank check-bumps

# continuous integration: the README's test command
ci: lint latency latency-selftest xprop xprop-selftest power-bench power-bench-selftest power-breakdown-selftest ci-signoff ci-flow check-floorplan-selftest ci-early

ci-flow: place-lanebank check-floorplan equiv-lanebank

model:
	$(MAKE) -C model

synth-%: $(B)/%/synth/netlist.v ;
floorplan-%: $(B)/%/floorplan/floorplan.odb ;
place-%: $(B)/%/place/place.odb $(foreach mode,$(MODES),$(B)/%/place/timing.$(mode).txt) ;
cts-%: $(B)/%/cts/cts.odb ;
route-%: $(B)/%/route/route.odb ;
finish-%: $$(B)/$$*/final/final.gds $$(B)/$$*/$$*_routed.png ;
views-%: $$(B)/$$*/views/$$*.lef $$(foreach corner,$$(CORNERS),$$(B)/$$*/views/$$*_$$(corner).lib) ;
image-%: $$(B)/$$*/$$*.png ;
equiv-%: $(B)/%/equiv/report.json ;

# lint in Verilator and in Yosys's slang reader, with the project's own
# models of the clock gate and the SRAM
lint: $(foreach level,$(LEVELS),$(B)/lint/$(level).ok)

lint_files = $(shell tclsh flow/common/rtl_files.tcl rtl $(1))
CELL_MODELS := sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v

$(B)/lint/%.ok: $$(call lint_files,$$*) $(CELL_MODELS)
	@mkdir -p $(@D)
	verilator --lint-only -Wall --top-module $* $(call lint_files,$*) $(addprefix -v ,$(CELL_MODELS))
	yosys -q -p 'read_slang --top $* $(call lint_files,$*) $(CELL_MODELS)'
	@touch $@

# kit
build/common/dont_use.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(DONT_USE)' | tr ' ' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: kit-eco-selftest kit-cost
KIT_DERIVED := build/kit-eco/dont_use.txt build/kit-eco/setRC.tcl build/kit-eco/rcx_patterns.rules

kit-eco: $(KIT_DERIVED)

$(KIT_DERIVED) &: build/common/dont_use.txt flow/kit/derive.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
	@mkdir -p build/kit-eco
	tclsh flow/kit/derive.tcl $(LIB_DIR) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	  build/common/dont_use.txt build/kit-eco

# an empty library folder, cells without an AOI, a table row of three
# numbers, and rules without an M5 table
KIT_SELFTEST := build/kit-eco/selftest

# $(1) case, $(2) library folder, $(3) extraction rules, $(4) expected message
define kit_selftest_case
	@mkdir -p $(KIT_SELFTEST)/$(1)
	@if tclsh flow/kit/derive.tcl $(2) $(PLATFORM_DIR)/setRC.tcl $(3) build/common/dont_use.txt $(KIT_SELFTEST)/$(1) \
	  > $(KIT_SELFTEST)/$(1).log 2>&1; then echo "kit update derived from a bad input ($(1))"; exit 1; fi
	@grep -m1 '$(4)' $(KIT_SELFTEST)/$(1).log > $(KIT_SELFTEST)/$(1).expected \
	  || { head -5 $(KIT_SELFTEST)/$(1).log; echo "kit update failed for another reason ($(1))"; exit 1; }
	@$(call expected,kit update ($(1))) $(KIT_SELFTEST)/$(1).expected
endef

kit-eco-selftest: build/common/dont_use.txt flow/kit/derive.tcl
	@rm -rf $(KIT_SELFTEST) && mkdir -p $(KIT_SELFTEST)/empty
	$(call kit_selftest_case,library,$(KIT_SELFTEST)/empty,$(PLATFORM_DIR)/rcx_patterns.rules,no slow-corner Liberty file)
	$(call kit_selftest_case,cells,tests/cases/kit_no_aoi,$(PLATFORM_DIR)/rcx_patterns.rules,no AOI cell among)
	$(call kit_selftest_case,row,$(LIB_DIR),tests/cases/kit_rcx_bad_row.rules,line 16 not understood)
	$(call kit_selftest_case,layer,$(LIB_DIR),tests/cases/kit_rcx_no_m5.rules,no capacitance table of M5)

# cost of the kit update on the routed base layouts
# Both levels' base databases are extracted with the derived rules, the
# partition's views are written from its new parasitics, and the top is
# timed flat and by the sign-off command, with the base figures from the
# same command beside them. The base files are stamped, not depended on,
# so that no layout stage of the base is started, and the figures are
# refused if a base file changed while the measurement ran.
KIT_COST := build/kit-cost
KIT_FLAT_NETLISTS := build/lanebank/final/lanebank.v build/deseg/final/deseg.v
KIT_BASE_lanebank := $(foreach file,final/final.odb final/final.def final/lanebank.v synth/netlist.v,build/lanebank/$(file))
KIT_BASE_deseg := $(foreach file,final/final.odb final/final.def final/deseg.v synth/netlist.v,build/deseg/$(file)) \
  $(foreach file,lanebank.lef $(foreach corner,$(CORNERS),lanebank_$(corner).lib),build/lanebank/views/$(file))

kit-cost: $(foreach level,$(LEVELS),build/signoff-kitbase/$(level)/report.json build/signoff-kitcost/$(level)/report.json) \
  $(foreach corner,SS FF,$(KIT_COST)/flat-base/deseg.$(corner).txt $(KIT_COST)/flat/deseg.$(corner).txt)
	@python3 flow/kit/cost.py --base build/signoff-kitbase --eco build/signoff-kitcost \
	  --flat-base $(KIT_COST)/flat-base --flat-eco $(KIT_COST)/flat \
	  --stamps $(foreach level,$(LEVELS),$(KIT_COST)/$(level)/inputs.sha) $(KIT_COST)/flat-base/inputs.sha \
	  > $(KIT_COST)/cost.txt; status=$$?; cat $(KIT_COST)/cost.txt; exit $$status

# The sign-off command reads each level's databases under the root that
# -D root= gives, so the base files are linked there. A verdict of FAIL is
# a figure here, not an error.
define kit_cost_rules
$(KIT_COST)/$(1)/inputs.sha: FORCE
	$$(call stamp,$(KIT_BASE_$(1)),)

$(foreach corner,$(CORNERS),$(KIT_COST)/$(1)/final/$(1)_$(corner).spef) &: $(KIT_COST)/$(1)/inputs.sha $(KIT_DERIVED) flow/kit/extract.tcl
	@echo "extraction of $(1) with the kit update's rules"
	@mkdir -p $(KIT_COST)/$(1)/final
	@LAYOUT_DB=build/$(1)/final/final.odb RULES_FILE=build/kit-eco/rcx_patterns.rules SPEF_STEM=$(KIT_COST)/$(1)/final/$(1) \
	  CORNERS='$(CORNERS)' $(PNR) -log $(KIT_COST)/$(1)/final/extract.log flow/kit/extract.tcl > /dev/null \
	  || { tail -20 $(KIT_COST)/$(1)/final/extract.log; exit 1; }
	@for file in final.odb final.def final.gds; do ln -sfn ../../../$(1)/final/$$$$file $(KIT_COST)/$(1)/final/$$$$file; done
	@mkdir -p $(KIT_COST)/$(1)/synth && ln -sfn ../../../$(1)/synth/netlist.v $(KIT_COST)/$(1)/synth/netlist.v

build/signoff-kitbase/$(1)/report.json: $(KIT_COST)/$(1)/inputs.sha signoff/$(1).toml
	@mkdir -p $$(@D)
	@echo "sign-off timing of $(1), base"
	@signoff run signoff/$(1).toml --only timing --out $$(@D) > $$(@D).log 2>&1; \
	  status=$$$$?; tail -1 $$(@D).log; test $$$$status -le 1 -a -f $$@

build/signoff-kitcost/$(1)/report.json: signoff/$(1)-eco.toml $(KIT_COST)/$(1)/final/$(1)_SS.spef
	@mkdir -p $$(@D)
	@echo "sign-off timing of $(1) on the kit update's wires"
	@signoff run signoff/$(1)-eco.toml -D root=$(KIT_COST) --only timing --out $$(@D) > $$(@D).log 2>&1; \
	  status=$$$$?; tail -1 $$(@D).log; test $$$$status -le 1 -a -f $$@
endef
$(foreach level,$(LEVELS),$(eval $(call kit_cost_rules,$(level))))

build/signoff-kitcost/deseg/report.json: $(foreach corner,$(CORNERS),$(KIT_COST)/lanebank/views/lanebank_$(corner).lib)

$(KIT_COST)/lanebank/views/views.sdc: constraints/lanebank.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(KIT_COST)/lanebank/views/lanebank_%.lib: $(KIT_COST)/lanebank/final/lanebank_%.spef $(KIT_COST)/lanebank/views/views.sdc \
  flow/common/views.tcl $(KIT_DERIVED)
	@echo "views of lanebank at $* on the kit update's wires"
	@DESIGN_TOP=lanebank STAGE_DIR=$(@D) LAYOUT_DB=build/lanebank/final/final.odb SPEF_FILE=$< SDC_FILE=$(@D)/views.sdc \
	  CORNER=$* CELL_LEFS='$(CELL_LEFS)' LIB_FILES='$(call cell_libs,$*) $(MACRO_LIBS)' \
	  SETRC_TCL=build/kit-eco/setRC.tcl DONT_USE_FILE=build/kit-eco/dont_use.txt \
	  $(PNR) -log $(@D)/views_$*.log flow/common/views.tcl > /dev/null || { tail -20 $(@D)/views_$*.log; exit 1; }

$(KIT_COST)/lanebank/views/lanebank.lef: $(KIT_COST)/lanebank/views/lanebank_SS.lib ;

# flat timing as the own check runs it, with the decoder streams of lanes
# 3 and 7 added: $(1) corner, $(2) summary, $(3) top parasitics, $(4) the
# partition's parasitics
kit_flat_session = CORNER=$(1) ROLE=$(flat_role_$(1)) LIB_FILES='$(call cell_libs,$(1)) $(MACRO_LIBS)' \
  NETLISTS='$(KIT_FLAT_NETLISTS)' DESIGN_TOP=deseg CLOCK_TREE=1 SDC_FILE=constraints/deseg.func.sdc \
  TOP_SPEF=$(3) BLOCK_SPEFS='lanebank $(4)' SUMMARY=$(2) REPORT_DIR=$(dir $(2)) PARASITICS=$(3) \
  timeout $(CHECK_TIMEOUT) $(PNR) -log $(basename $(2)).log flow/kit/flat_paths.tcl > /dev/null \
  || { tail -5 $(basename $(2)).log; exit 1; }
KIT_FLAT_SCRIPTS := constraints/deseg.func.sdc flow/checks/flat_timing.tcl flow/kit/flat_paths.tcl

$(KIT_COST)/flat/deseg.%.txt: $(KIT_COST)/deseg/final/deseg_%.spef $(KIT_COST)/lanebank/final/lanebank_%.spef $(KIT_FLAT_SCRIPTS)
	@mkdir -p $(@D)
	@echo "flat timing of deseg at $* on the kit update's wires"
	@$(call kit_flat_session,$*,$@,$(word 1,$^),$(word 2,$^))

$(KIT_COST)/flat-base/inputs.sha: FORCE
	$(call stamp,$(KIT_FLAT_NETLISTS) $(foreach level,$(LEVELS),$(foreach corner,SS FF,build/$(level)/final/$(level)_$(corner).spef)),)

$(KIT_COST)/flat-base/deseg.%.txt: $(KIT_COST)/flat-base/inputs.sha $(KIT_FLAT_SCRIPTS)
	@mkdir -p $(@D)
	@echo "flat timing of deseg at $*, base"
	@$(call kit_flat_session,$*,$@,build/deseg/final/deseg_$*.spef,build/lanebank/final/lanebank_$*.spef)

# synthesis
$(B)/%/synth/inputs.sha: $(DONT_USE_FILE) $$(call block_libs,$$*,SS) FORCE
	$(call stamp,$(call rtl_files,$*) constraints/$*.func.sdc tools/synth.tcl tools/tools.mk \
	  $(DONT_USE_FILE) $(call block_libs,$*,SS),$(call lib_files,$*,SS))

$(B)/%/synth/netlist.v: $(B)/%/synth/inputs.sha
	@echo "synthesis of $*"
	@rm -rf $(@D)/stages
	@DESIGN_TOP=$* SYNTH_DIR=$(@D) RTL_FILES='$(call rtl_files,$*)' LIB_FILES='$(call lib_files,$*,SS)' \
	  SDC_FILE=constraints/$*.func.sdc SDC_DIR=/opt/signoff $(SYNTH) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cell_counts.rpt

# floorplan, power grid and scan flip-flops
$(B)/%/floorplan/inputs.sha: $(B)/%/synth/netlist.v FORCE
	$(call stamp,$< $(call stage_scripts,$*,floorplan) constraints/$*.func.sdc $(SETRC_TCL) $(DONT_USE_FILE) \
	  $(call block_lefs,$*) $(call block_libs,$*,SS),$(TECH_LEF) $(CELL_LEFS) $(call lib_files,$*,SS))

$(B)/%/floorplan/floorplan.odb: $(B)/%/floorplan/inputs.sha
	@echo "floorplan of $*"
	@DESIGN_TOP=$* STAGE_DIR=$(@D) NETLIST=$(B)/$*/synth/netlist.v SDC_FILE=constraints/$*.func.sdc \
	  CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' LIB_FILES='$(call lib_files,$*,SS)' \
	  $(PNR) -log $(@D)/floorplan.log flow/$*/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }

# scan chains, global placement and placed timing
$(B)/%/place/inputs.sha: $(B)/%/floorplan/floorplan.odb FORCE
	$(call stamp,$< $(call stage_scripts,$*,place) constraints/$*.func.sdc $(SETRC_TCL) $(DONT_USE_FILE) \
	  $(call block_lefs,$*) $(call block_libs,$*,SS),$(TECH_LEF) $(CELL_LEFS) $(call lib_files,$*,SS))

$(B)/%/place/place.odb: $(B)/%/place/inputs.sha
	@echo "placement of $*"
	@DESIGN_TOP=$* STAGE_DIR=$(@D) FLOORPLAN_DB=$(B)/$*/floorplan/floorplan.odb SDC_FILE=constraints/$*.func.sdc \
	  CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' LIB_FILES='$(call lib_files,$*,SS)' \
	  $(PNR) -log $(@D)/place.log flow/$*/place.tcl > /dev/null || { tail -20 $(@D)/place.log; exit 1; }

define timing_rules
$(B)/%/place/timing.$(1).sha: $(B)/%/place/place.odb FORCE
	$$(call stamp,$$< flow/common/timing.tcl flow/common/load.tcl flow/common/checks.tcl \
	  constraints/$$*.$(1).sdc $(SETRC_TCL) $(DONT_USE_FILE) $$(call block_libs,$$*,SS),$(TECH_LEF) $(CELL_LEFS) $$(call lib_files,$$*,SS))

$(B)/%/place/timing.$(1).txt: $(B)/%/place/timing.$(1).sha
	@echo "placed timing of $$* in $(1)"
	@DESIGN_TOP=$$* STAGE_DIR=$$(@D) PLACE_DB=$$(@D)/place.odb MODE=$(1) SDC_FILE=constraints/$$*.$(1).sdc \
	  CELL_LEFS='$(CELL_LEFS) $$(call block_lefs,$$*)' LIB_FILES='$$(call lib_files,$$*,SS)' \
	  $(PNR) -log $$(@D)/timing.$(1).log flow/common/timing.tcl > /dev/null || { tail -20 $$(@D)/timing.$(1).log; exit 1; }
	@echo "$$* $(1):"; cat $$@
endef
$(foreach mode,$(MODES),$(eval $(call timing_rules,$(mode))))

# clock tree and its repair at both corners
$(B)/%/cts/inputs.sha: $(B)/%/place/place.odb $$(call block_clocks,$$*) FORCE
	$(call stamp,$< $(call stage_scripts,$*,cts) $(ROUTE_COMMON) constraints/$*.func.sdc $(SETRC_TCL) $(DONT_USE_FILE) \
	  $(call block_lefs,$*) $(call block_libs,$*,SS) $(call block_libs,$*,FF) $(call block_clocks,$*),$(TECH_LEF) $(CELL_LEFS) $(call lib_files,$*,SS) $(call lib_files,$*,FF))

$(B)/%/cts/cts.odb: $(B)/%/cts/inputs.sha
	@echo "clock tree of $*"
	@DESIGN_TOP=$* STAGE_DIR=$(@D) PLACE_DB=$(B)/$*/place/place.odb SDC_FILE=constraints/$*.func.sdc \
	  CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' LIB_FILES='$(call lib_files,$*,SS)' FAST_LIB_FILES='$(call lib_files,$*,FF)' \
	  $(PNR) -log $(@D)/cts.log flow/$*/cts.tcl > /dev/null || { tail -20 $(@D)/cts.log; exit 1; }
	@cat $(@D)/cts.txt

# global route, repair on its wires, detailed route
$(B)/%/route/inputs.sha: $(B)/%/cts/cts.odb FORCE
	$(call stamp,$< $(call stage_scripts,$*,route) $(ROUTE_COMMON) constraints/$*.func.sdc $(SETRC_TCL) $(DONT_USE_FILE) \
	  $(call block_lefs,$*) $(call block_libs,$*,SS) $(call block_libs,$*,FF),$(TECH_LEF) $(CELL_LEFS) $(call lib_files,$*,SS) $(call lib_files,$*,FF))

$(B)/%/route/route.odb: $(B)/%/route/inputs.sha
	@echo "routing of $*"
	@DESIGN_TOP=$* STAGE_DIR=$(@D) CTS_DB=$(B)/$*/cts/cts.odb SDC_FILE=constraints/$*.func.sdc \
	  CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' LIB_FILES='$(call lib_files,$*,SS)' FAST_LIB_FILES='$(call lib_files,$*,FF)' \
	  $(PNR) -log $(@D)/route.log flow/$*/route.tcl > /dev/null || { tail -20 $(@D)/route.log; exit 1; }
	@cat $(@D)/routed.txt

# fill, routed checks, the final database, DEF, netlist, constraints and
# the parasitics of each corner
$(B)/%/final/inputs.sha: $(B)/%/route/route.odb FORCE
	$(call stamp,$< $(call stage_scripts,$*,finish) $(ROUTE_COMMON) constraints/$*.func.sdc $(SETRC_TCL) $(DONT_USE_FILE) \
	  $(call block_lefs,$*) $(call block_libs,$*,SS) $(call block_libs,$*,FF),$(TECH_LEF) $(CELL_LEFS) $(call lib_files,$*,SS) $(call lib_files,$*,FF) \
	  $(PLATFORM_DIR)/rcx_patterns.rules)

$(B)/%/final/final.def: $(B)/%/final/inputs.sha
	@echo "finishing of $*"
	@DESIGN_TOP=$* STAGE_DIR=$(@D) ROUTE_DB=$(B)/$*/route/route.odb SDC_FILE=constraints/$*.func.sdc \
	  CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' LIB_FILES='$(call lib_files,$*,SS)' FAST_LIB_FILES='$(call lib_files,$*,FF)' \
	  $(PNR) -log $(@D)/finish.log flow/$*/finish.tcl > /dev/null || { tail -20 $(@D)/finish.log; exit 1; }
	@cat $(@D)/final.txt

$(B)/%/final/final.odb: $(B)/%/final/final.def ;

# GDS: the routed DEF with the kit's cell layouts and the blocks' own GDS
# merged in by KLayout; the kit has no layout of the SRAM, which stays a
# black box with its LEF pins
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
BLACK_BOXES := fakeram_256x64
block_gds = $(foreach block,$(BLOCKS_$(1)),$(B)/$(block)/final/final.gds)

$(B)/%/final/final.gds: $(B)/%/final/final.def flow/common/gds.py $$(call block_gds,$$*)
	@echo "GDS of $*"
	@$(KLAYOUT_PYTHON) flow/common/gds.py $(KLAYOUT_TECH) $< $* $(@D)/partial.gds --lef $(TECH_LEF) $(CELL_LEFS) $(call block_lefs,$*) \
	  --gds $(CELL_GDS) $(call block_gds,$*) --black-box $(BLACK_BOXES) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# abstract and timing views for the parent, one session per corner, from
# the functional constraints without the driving cells
$(B)/%/views/views.sdc: constraints/%.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B)/%/views/inputs.sha: $(B)/%/final/final.def $(B)/%/views/views.sdc FORCE
	$(call stamp,$(B)/$*/final/final.odb $(foreach corner,$(CORNERS),$(B)/$*/final/$*_$(corner).spef) \
	  $(B)/$*/views/views.sdc flow/common/views.tcl flow/common/load.tcl flow/common/checks.tcl \
	  $(SETRC_TCL) $(foreach corner,$(CORNERS),$(call block_libs,$*,$(corner))),$(TECH_LEF) $(CELL_LEFS) $(foreach corner,$(CORNERS),$(call lib_files,$*,$(corner))))

define views_rules
$(B)/$(1)/views/$(1)_%.lib: $(B)/$(1)/views/inputs.sha
	@echo "views of $(1) at $$*"
	@DESIGN_TOP=$(1) STAGE_DIR=$$(@D) LAYOUT_DB=$(B)/$(1)/final/final.odb SPEF_FILE=$(B)/$(1)/final/$(1)_$$*.spef \
	  SDC_FILE=$$(@D)/views.sdc CORNER=$$* CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$(1))' LIB_FILES='$$(call lib_files,$(1),$$*)' \
	  $(PNR) -log $$(@D)/views_$$*.log flow/common/views.tcl > /dev/null || { tail -20 $$(@D)/views_$$*.log; exit 1; }

$(B)/$(1)/views/$(1).lef: $(B)/$(1)/views/$(1)_SS.lib ;
$(B)/$(1)/views/$(1)_clock.txt: $(B)/$(1)/views/$(1)_SS.lib ;
endef

# layout picture, drawn by OpenROAD, which reads the DEF
$(B)/%.png: $$(dir $$@)place/place.def flow/common/image.tcl
	@echo "picture $@"
	@DEF_FILE=$< IMAGE_FILE=$@ CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$(notdir $*))' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(dir $@)image.log 2>&1 || { tail -20 $(dir $@)image.log; exit 1; }

$(B)/%/place/place.def: $(B)/%/place/place.odb ;

# routed picture, about 800 pixels tall
$(B)/%_routed.png: $$(dir $$@)final/final.def flow/common/image.tcl
	@echo "picture $@"
	@DEF_FILE=$< IMAGE_FILE=$@ IMAGE_HEIGHT=800 CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$(notdir $*))' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(dir $@)image_routed.log 2>&1 || { tail -20 $(dir $@)image_routed.log; exit 1; }

# the documents' pictures of the routed levels, without the top's supply
# mesh, which hides the cells; committed, so they are drawn only on request
.PHONY: doc-images
doc-images: $(foreach level,$(LEVELS),doc/images/$(level)_routed.png)

doc/images/%_routed.png: $(B)/%/final/final.def flow/common/image.tcl
	@DEF_FILE=$< IMAGE_FILE=$@ IMAGE_HEIGHT=480 HIDE_LAYERS='M8 V8 M9' \
	  CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(B)/$*/image_doc.log 2>&1 \
	  || { tail -20 $(B)/$*/image_doc.log; exit 1; }

# equivalence of the placed netlist, scan chains included, with the RTL
$(B)/%/equiv/inputs.sha: $(B)/%/place/place.odb $(B)/%/synth/netlist.v FORCE
	$(call stamp,$(B)/$*/place/place.odb $(B)/$*/synth/netlist.v $(call rtl_files,$*) \
	  flow/common/equiv_netlist.tcl tools/tools.mk $(call block_libs,$*,SS),$(call lib_files,$*,SS))

$(B)/%/equiv/report.json: $(B)/%/equiv/inputs.sha
	@echo "equivalence of $*"
	@rm -rf $(@D)/in $@
	@mkdir -p $(@D)/in
	@cp -r $(B)/$*/synth/stages $(@D)/in/stages
	@DESIGN_TOP=$* PLACE_DB=$(B)/$*/place/place.odb EQUIV_NETLIST=$(@D)/in/netlist.v LIB_FILES='$(call lib_files,$*,SS)' \
	  CELL_LEFS='$(CELL_LEFS) $(call block_lefs,$*)' $(PNR) -log $(@D)/netlist.log flow/common/equiv_netlist.tcl > /dev/null
	@$(call reference,$*,$(call lib_files,$*,SS),$(@D)/in/reference.v,$(call rtl_files,$*)) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }
	@$(call equiv_job,$*,$(call lib_files,$*,SS),$(@D)/job.yaml)
	@cd $(realpath $(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; rm -f report.json; exit 1; }
	@grep -h Verdict $(@D)/run.log

# bump feed points of the top, read from its M9 straps; the sign-off
# configuration includes the committed copy, which must match
$(B)/deseg/bumps/bumps.toml: $(B)/deseg/place/place.odb flow/deseg/bumps.tcl
	@mkdir -p $(@D)
	@PLACE_DB=$< BUMPS_FILE=$@ CELL_LEFS='$(CELL_LEFS) $(call block_lefs,deseg)' LIB_FILES='$(call lib_files,deseg,SS)' \
	  $(PNR) -log $(@D)/bumps.log flow/deseg/bumps.tcl > /dev/null || { tail -20 $(@D)/bumps.log; exit 1; }

check-bumps: $(B)/deseg/bumps/bumps.toml
	@cmp -s $< signoff/deseg.bumps.toml || { echo "signoff/deseg.bumps.toml differs from the layout's bumps in $<"; exit 1; }
	@echo "bump feed points match the layout"

# floorplan and scan targets of the placed partition
check-floorplan: $(B)/lanebank/place/place.odb
	CELL_LEFS='$(CELL_LEFS)' python3 flow/checks/floorplan.py $(B)/lanebank

check-floorplan-selftest: $(B)/lanebank/place/place.odb
	CELL_LEFS='$(CELL_LEFS)' python3 flow/checks/floorplan.py --selftest $(B)/lanebank

FORCE:

# write latency, input beat to SRAM write, on an idle design; the self-test
# runs it against a limit below the measured figure and expects a failure
.PHONY: latency latency-selftest
latency_files = $(call lint_files,deseg) $(CELL_MODELS) tests/latency/latency_tb.sv

latency: $(B)/latency/latency.log

$(B)/latency/latency.log: $$(latency_files)
	@mkdir -p $(@D)
	@printf '%s\n' $(latency_files) > $(@D)/files.f
	$(SIMULATE) -f $(@D)/files.f --top latency_tb --seed 1 > $@.new 2>&1 || { cat $@.new; exit 1; }
	@grep -q '^LATENCY PASS' $@.new || { cat $@.new; exit 1; }
	@grep '^FIGURE' $@.new
	@mv $@.new $@

latency-selftest: $$(latency_files)
	@mkdir -p $(B)/latency
	@printf '%s\n' $(latency_files) > $(B)/latency/files.f
	@if $(SIMULATE) -f $(B)/latency/files.f --top latency_tb --seed 1 +limit=7 > $(B)/latency/selftest.log 2>&1; then \
	  echo "latency check passed a limit of 7 cycles"; exit 1; \
	fi
	@grep '^LATENCY FAIL' $(B)/latency/selftest.log > $(B)/latency/selftest.expected \
	  || { tail -20 $(B)/latency/selftest.log; echo "latency check failed for another reason"; exit 1; }
	@$(call expected,latency) $(B)/latency/selftest.expected

# sign-off groups that need only the sources, at both levels
.PHONY: ci-signoff ci-early
CI_CHECKS := lock,design,bench,mutants,coverage

ci-signoff:
	signoff run signoff/lanebank.toml --only $(CI_CHECKS) --out $(B)/signoff-ci/lanebank
	signoff run signoff/deseg.toml --only $(CI_CHECKS) --out $(B)/signoff-ci/deseg

# constraints and taps before routing: the placed partition, the top's
# synthesized netlist
ci-early: $(B)/lanebank/place/place.odb $(B)/deseg/synth/netlist.v views-lanebank
	signoff run signoff/lanebank.toml --early $(B)/lanebank/place/place.def --out $(B)/signoff-ci/lanebank-early
	signoff run signoff/deseg.toml --early $(B)/deseg/synth/netlist.v --out $(B)/signoff-ci/deseg-early

# the project's own sign-off scripts
include flow/checks/checks.mk
include flow/eco/eco.mk
include flow/metal/metal.mk
include flow/checks/proofs.mk
include flow/power/power.mk
include flow/metal/bench.mk
include flow/grade/grade.mk

# views of the base layouts; where the build folder is the ECO's, as for
# the own checks on the ECO'd layouts, the ECO's rules make them
ifneq ($(B),$(ECO_ROOT))
$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))
endif

# every level to GDS, base and ECO, the sign-off command on the five
# configurations, the partitions first, each with its power in the speed
# grade's mode run beside it (three checks), and the project's own checks on
# the three layouts. No other run may share the machine's memory with it
# (run r30). It runs outside CI, goes on past a failing part, and passes
# only with SIGNOFF PASS everywhere and every own check and self-test
# passing. SIGNOFF_FLAGS=--release applies the release bars. A self-test
# prints the messages of the check it feeds a bad input, which are expected;
# the last lines list every part with its verdict, also kept in
# $(SIGNOFF_SUMMARY).
SIGNOFF_CONFIGS := $(LEVELS) $(addsuffix -eco,$(LEVELS)) deseg-metal-eco
SIGNOFF_FLAGS ?=
SIGNOFF_SUMMARY := $(B)/signoff-summary.txt
SIGNOFF_OWN := checks checks-selftest power-bench power-bench-selftest power-breakdown power-breakdown-selftest \
  eco-check-selftest kit-eco-selftest mutant-proofs mutant-proofs-selftest eco-checks metal-checks metal-bench \
  metal-bench-selftest xprop-metal-selftest metal-eco-diff-selftest metal-eco-frozen-selftest metal-eco-supply-selftest \
  decoder-lanes decoder-layers

signoff:
	@mkdir -p $(B) && : > $(SIGNOFF_SUMMARY); status=0; \
	verdict() { if [ "$$1" = 0 ]; then word=pass; else word=FAIL; status=1; fi; \
	  shift; printf '%-4s  %s\n' $$word "$$*" >> $(SIGNOFF_SUMMARY); }; \
	$(MAKE) --no-print-directory all; verdict $$? layouts of both levels, their GDS and views; \
	$(MAKE) --no-print-directory eco eco-check; verdict $$? kit-update ECO of both levels and its count; \
	$(MAKE) --no-print-directory metal-eco metal-eco-views metal-eco-tb; verdict $$? metal-only ECO of the top, its views and bench; \
	for config in $(SIGNOFF_CONFIGS); do \
	  checks=$$(case $$config in lanebank*) echo placement,power,goals;; *) echo bench,power,goals;; esac); \
	  signoff run signoff/$$config.power1100.toml --only $$checks --out $(B)/signoff/$$config-power1100 \
	    > $(B)/signoff-$$config-power1100.log 2>&1 & power=$$!; \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(B)/signoff/$$config | tee $(B)/signoff-$$config.log; \
	  last=$$(tail -1 $(B)/signoff-$$config.log); \
	  case "$$last" in "SIGNOFF PASS"*) verdict 0 $$config: $$last;; *) verdict 1 $$config: $$last;; esac; \
	  wait $$power; cat $(B)/signoff-$$config-power1100.log; \
	  last=$$(tail -1 $(B)/signoff-$$config-power1100.log); \
	  case "$$last" in "SIGNOFF PARTIAL"*) verdict 0 $$config.power1100: $$last;; *) verdict 1 $$config.power1100: $$last;; esac; \
	done; \
	for target in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory -k $$target; verdict $$? make $$target; \
	done; \
	echo; echo "make signoff: every part and its verdict"; cat $(SIGNOFF_SUMMARY); \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)); parts=$$(wc -l < $(SIGNOFF_SUMMARY)); \
	if [ $$status = 0 ]; then echo "MAKE SIGNOFF PASS: $$parts parts"; else echo "MAKE SIGNOFF FAIL: $$failed of $$parts parts"; fi; \
	exit $$status
