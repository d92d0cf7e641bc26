# kit-update ECO
# Each level's ECO starts from its routed base database under ECO_BASE and
# writes its layout and views under ECO_ROOT, the partition first, since the
# top is timed on the ECO'd partition's views. The base is rebuilt by make
# only where ECO_BASE is the flow's own build folder; any other base is
# stamped and taken as it stands.
ECO_BASE ?= build
ECO_ROOT ?= build/eco
ECO_KIT ?= build/kit-eco
ECO_KIT_FILES = $(ECO_KIT)/dont_use.txt $(ECO_KIT)/setRC.tcl $(ECO_KIT)/rcx_patterns.rules
ECO_CHANGE_LIMIT := 6
PARTITIONS := $(sort $(foreach level,$(LEVELS),$(BLOCKS_$(level))))

# KIT=eco builds whole layouts of its own under build/eco
ifeq ($(KIT),eco)
ifneq ($(filter eco eco-%,$(MAKECMDGOALS)),)
$(error the kit-update ECO runs with KIT=base)
endif
endif

.PHONY: eco eco-check eco-check-selftest $(foreach level,$(LEVELS),eco-$(level) eco-check-$(level))

eco: $(foreach level,$(LEVELS),eco-$(level))

eco_block_libs = $(foreach block,$(BLOCKS_$(1)),$(ECO_ROOT)/$(block)/views/$(block)_$(2).lib)
eco_block_lefs = $(foreach block,$(BLOCKS_$(1)),$(ECO_ROOT)/$(block)/views/$(block).lef)
eco_block_gds = $(foreach block,$(BLOCKS_$(1)),$(ECO_ROOT)/$(block)/final/final.gds)
eco_lib_files = $(call cell_libs,$(2)) $(MACRO_LIBS) $(call eco_block_libs,$(1),$(2))
eco_base_db = $(if $(filter $(B),$(ECO_BASE)),$(ECO_BASE)/$(1)/final/final.odb)
eco_environment = DONT_USE_FILE=$(ECO_KIT)/dont_use.txt SETRC_TCL=$(ECO_KIT)/setRC.tcl

define eco_level
eco-$(1): $(ECO_ROOT)/$(1)/final/final.gds $(ECO_ROOT)/$(1)/views/$(1).lef \
  $(foreach corner,$(CORNERS),$(ECO_ROOT)/$(1)/views/$(1)_$(corner).lib) \
  $(foreach mode,$(MODES),$(ECO_ROOT)/$(1)/final/timing.$(mode).txt) $(ECO_ROOT)/$(1)/synth/netlist.v
	@cat $(ECO_ROOT)/$(1)/final/final.txt $(foreach mode,$(MODES),$(ECO_ROOT)/$(1)/final/timing.$(mode).txt)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level))))

# the round: swaps, repair, incremental routing, fill, the final database,
# DEF, netlist, constraints and parasitics on the updated rules
$(ECO_ROOT)/%/final/inputs.sha: $$(call eco_base_db,$$*) $(ECO_KIT_FILES) build/common/dont_use.txt $$(call eco_block_lefs,$$*) \
  $$(foreach corner,SS FF,$$(call eco_block_libs,$$*,$$(corner))) FORCE
	$(call stamp,$(ECO_BASE)/$*/final/final.odb flow/common/eco.tcl $(ROUTE_COMMON) flow/common/checks.tcl $(LAYOUT_COMMON_deseg) \
	  constraints/$*.func.sdc $(ECO_KIT_FILES) build/common/dont_use.txt $(call eco_block_lefs,$*) \
	  $(call eco_block_libs,$*,SS) $(call eco_block_libs,$*,FF),$(TECH_LEF) $(CELL_LEFS) $(call eco_lib_files,$*,SS) $(call eco_lib_files,$*,FF))

$(ECO_ROOT)/%/final/final.def: $(ECO_ROOT)/%/final/inputs.sha
	@echo "kit-update ECO of $* from $(ECO_BASE)/$*/final/final.odb"
	@DESIGN_TOP=$* STAGE_DIR=$(@D) BASE_DB=$(ECO_BASE)/$*/final/final.odb SDC_FILE=constraints/$*.func.sdc \
	  CELL_LEFS='$(CELL_LEFS) $(call eco_block_lefs,$*)' LIB_FILES='$(call eco_lib_files,$*,SS)' FAST_LIB_FILES='$(call eco_lib_files,$*,FF)' \
	  $(eco_environment) BASE_DONT_USE_FILE=build/common/dont_use.txt RULES_FILE=$(ECO_KIT)/rcx_patterns.rules \
	  $(PNR) -log $(@D)/eco.log flow/common/eco.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/final.txt

$(ECO_ROOT)/%/final/final.odb: $(ECO_ROOT)/%/final/final.def ;

# the sign-off command reads the synthesized netlist beside the layout
$(ECO_ROOT)/%/synth/netlist.v: $(ECO_BASE)/%/synth/netlist.v
	@mkdir -p $(@D)
	cp $< $@

# timing of each mode on the extracted wires, and its constraints
define eco_timing_rules
$(ECO_ROOT)/%/final/timing.$(1).sha: $(ECO_ROOT)/%/final/final.def FORCE
	$$(call stamp,$(ECO_ROOT)/$$*/final/final.odb $(foreach corner,SS FF,$(ECO_ROOT)/$$*/final/$$*_$(corner).spef) \
	  constraints/$$*.$(1).sdc flow/common/routed_timing.tcl $(ROUTE_COMMON) flow/common/checks.tcl $(ECO_KIT)/dont_use.txt \
	  $(ECO_KIT)/setRC.tcl $$(call eco_block_libs,$$*,SS) $$(call eco_block_libs,$$*,FF),$(TECH_LEF) $(CELL_LEFS) $$(call eco_lib_files,$$*,SS) \
	  $$(call eco_lib_files,$$*,FF))

$(ECO_ROOT)/%/final/timing.$(1).txt: $(ECO_ROOT)/%/final/timing.$(1).sha
	@echo "timing of the ECO'd $$* in $(1)"
	@DESIGN_TOP=$$* STAGE_DIR=$$(@D) LAYOUT_DB=$$(@D)/final.odb SPEF_STEM=$$(@D)/$$* MODE=$(1) SDC_FILE=constraints/$$*.$(1).sdc \
	  CELL_LEFS='$(CELL_LEFS) $$(call eco_block_lefs,$$*)' LIB_FILES='$$(call eco_lib_files,$$*,SS)' FAST_LIB_FILES='$$(call eco_lib_files,$$*,FF)' \
	  $(eco_environment) $(PNR) -log $$(@D)/timing.$(1).log flow/common/routed_timing.tcl > /dev/null \
	  || { tail -20 $$(@D)/timing.$(1).log; exit 1; }
endef
$(foreach mode,$(MODES),$(eval $(call eco_timing_rules,$(mode))))

# GDS, with the ECO'd partitions merged into the top
$(ECO_ROOT)/%/final/final.gds: $(ECO_ROOT)/%/final/final.def flow/common/gds.py $$(call eco_block_gds,$$*) $$(call eco_block_lefs,$$*)
	@echo "GDS of the ECO'd $*"
	@$(KLAYOUT_PYTHON) flow/common/gds.py $(KLAYOUT_TECH) $< $* $(@D)/partial.gds --lef $(TECH_LEF) $(CELL_LEFS) $(call eco_block_lefs,$*) \
	  --gds $(CELL_GDS) $(call eco_block_gds,$*) --black-box $(BLACK_BOXES) > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# abstract and timing views, one session per corner, from the functional
# constraints without the driving cells
$(ECO_ROOT)/%/views/views.sdc: constraints/%.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_ROOT)/%/views/inputs.sha: $(ECO_ROOT)/%/final/final.def $(ECO_ROOT)/%/views/views.sdc FORCE
	$(call stamp,$(ECO_ROOT)/$*/final/final.odb $(foreach corner,$(CORNERS),$(ECO_ROOT)/$*/final/$*_$(corner).spef) \
	  $(ECO_ROOT)/$*/views/views.sdc flow/common/views.tcl flow/common/load.tcl flow/common/checks.tcl $(ECO_KIT_FILES) \
	  $(foreach corner,$(CORNERS),$(call eco_block_libs,$*,$(corner))),$(TECH_LEF) $(CELL_LEFS) \
	  $(foreach corner,$(CORNERS),$(call eco_lib_files,$*,$(corner))))

define eco_views_rules
$(ECO_ROOT)/$(1)/views/$(1)_%.lib: $(ECO_ROOT)/$(1)/views/inputs.sha
	@echo "views of the ECO'd $(1) at $$*"
	@DESIGN_TOP=$(1) STAGE_DIR=$$(@D) LAYOUT_DB=$(ECO_ROOT)/$(1)/final/final.odb SPEF_FILE=$(ECO_ROOT)/$(1)/final/$(1)_$$*.spef \
	  SDC_FILE=$$(@D)/views.sdc CORNER=$$* CELL_LEFS='$(CELL_LEFS) $(call eco_block_lefs,$(1))' LIB_FILES='$$(call eco_lib_files,$(1),$$*)' \
	  $(eco_environment) $(PNR) -log $$(@D)/views_$$*.log flow/common/views.tcl > /dev/null || { tail -20 $$(@D)/views_$$*.log; exit 1; }

$(ECO_ROOT)/$(1)/views/$(1).lef: $(ECO_ROOT)/$(1)/views/$(1)_SS.lib ;
endef
$(foreach level,$(LEVELS),$(eval $(call eco_views_rules,$(level))))

# changes against the base
# The check reads the DEF files as they stand and starts no layout stage;
# a missing one fails it. The limit holds for the partitions, and the top's
# share is reported.
eco_check = python3 flow/checks/eco_changes.py --level $(1) --base $(2) --eco $(3) --dont-use $(4) \
  --base-dont-use $(5) $(if $(filter $(1),$(PARTITIONS)),--limit $(ECO_CHANGE_LIMIT))

eco-check: $(foreach level,$(LEVELS),eco-check-$(level))

define eco_check_rules
eco-check-$(1): build/common/dont_use.txt
	@mkdir -p $(ECO_ROOT)/$(1)
	@$(call eco_check,$(1),$(ECO_BASE)/$(1)/final/final.def,$(ECO_ROOT)/$(1)/final/final.def,$(ECO_KIT)/dont_use.txt,build/common/dont_use.txt) \
	  > $(ECO_ROOT)/$(1)/changes.txt; status=$$$$?; cat $(ECO_ROOT)/$(1)/changes.txt; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call eco_check_rules,$(level))))

# A good ECO of a small layout passes, and each bad input fails with its
# own message: the base given as the ECO'd layout, which keeps its banned
# cells, an ECO that changes more than the limit, a missing file, and a DEF
# that announces more cells than it holds.
ECO_CASES := tests/cases/eco
eco_selftest_case = $(call eco_check,$(1),$(ECO_CASES)_base.def,$(2),$(ECO_CASES)_dont_use.txt,$(ECO_CASES)_base_dont_use.txt)

eco-check-selftest:
	@mkdir -p $(ECO_ROOT)/selftest
	@$(call eco_selftest_case,lanebank,$(ECO_CASES)_swapped.def) | tail -1 | grep '^ECO CHANGES PASS' \
	  || { echo "the ECO check failed a good ECO"; exit 1; }
	@for entry in base:'banned instances left' churn:'over the limit' missing:'cannot read' short:'COMPONENTS 24 announced'; do \
	  name=$${entry%%:*}; log=$(ECO_ROOT)/selftest/$$name.log; \
	  if $(call eco_selftest_case,lanebank,$(ECO_CASES)_$$name.def) > $$log 2>&1; then \
	    cat $$log; echo "the ECO check passed a bad input ($$name)"; exit 1; fi; \
	  grep -m1 "$${entry#*:}" $$log > $$log.expected || { cat $$log; echo "the ECO check failed for another reason ($$name)"; exit 1; }; \
	  $(call expected,ECO check ($$name)) $$log.expected; \
	done

# own checks on the ECO'd layouts
# The ECO keeps the base's floorplan and scan chains, so the checks read
# the base's copies beside the ECO'd netlists, parasitics and views, and
# the drop figures of the ECO'd levels' own sign-off runs.
ECO_SIGNOFF ?= build/signoff
eco_check_copies = $(foreach level,$(LEVELS),$(ECO_ROOT)/$(level)/floorplan/floorplan.def $(ECO_ROOT)/$(level)/place/scan_chains.txt)

$(ECO_ROOT)/%/floorplan/floorplan.def: $(ECO_BASE)/%/floorplan/floorplan.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_ROOT)/%/place/scan_chains.txt: $(ECO_BASE)/%/place/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco-checks
eco-checks: $(eco_check_copies)
	@$(MAKE) --no-print-directory -k B=$(ECO_ROOT) \
	  TARGET_REPORTS='$(foreach level,$(LEVELS),$(ECO_SIGNOFF)/$(level)-eco/report.json)' checks

# the README's picture of the ECO'd top, drawn like the base's
doc-images: doc/images/deseg_eco_routed.png

doc/images/%_eco_routed.png: $(ECO_ROOT)/%/final/final.def flow/common/image.tcl
	@DEF_FILE=$< IMAGE_FILE=$@ IMAGE_HEIGHT=480 HIDE_LAYERS='M8 V8 M9' \
	  CELL_LEFS='$(CELL_LEFS) $(call eco_block_lefs,$*)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(ECO_ROOT)/$*/image_doc.log 2>&1 \
	  || { tail -20 $(ECO_ROOT)/$*/image_doc.log; exit 1; }

# decoder streams of lanes 0, 3, 4 and 7 in flat timing in the speed
# grade's mode func1100, the tighter one, on the base and on the ECO'd
# layouts, the top's route of each wire included
DECODER_LANES := $(ECO_ROOT)/checks/decoder
decoder_session = CLK_PERIOD_PS=909 DECODER_LANES='0 3 4 7' CORNER=$(1) ROLE=$(flat_role_$(1)) LIB_FILES='$(call cell_libs,$(1)) $(MACRO_LIBS)' \
  NETLISTS='$(2)/lanebank/final/lanebank.v $(2)/deseg/final/deseg.v' DESIGN_TOP=deseg CLOCK_TREE=1 \
  SDC_FILE=constraints/deseg.func.sdc TOP_SPEF=$(2)/deseg/final/deseg_$(1).spef \
  BLOCK_SPEFS='lanebank $(2)/lanebank/final/lanebank_$(1).spef' SUMMARY=$(3) REPORT_DIR=$(dir $(3)) \
  PARASITICS=$(2)/deseg/final/deseg_$(1).spef timeout $(CHECK_TIMEOUT) $(PNR) -log $(basename $(3)).log \
  flow/kit/flat_paths.tcl > /dev/null || { tail -5 $(basename $(3)).log; exit 1; }

.PHONY: decoder-lanes
decoder-lanes: $(foreach root,base eco,$(DECODER_LANES)/$(root)/deseg.SS.txt)
	@for root in base eco; do echo "$$root:"; grep '^dec_lane' $(DECODER_LANES)/$$root/deseg.SS.txt; done

$(DECODER_LANES)/%/deseg.SS.txt: FORCE
	@rm -f $@ && mkdir -p $(@D)
	@$(call decoder_session,SS,$(if $(filter base,$*),$(ECO_BASE),$(ECO_ROOT)),$@)

# layers of the decoder wires of lanes 3 and 7 in the routed databases
.PHONY: decoder-layers
decoder-layers: $(foreach root,base eco,$(DECODER_LANES)/$(root)/layers.txt)

$(DECODER_LANES)/%/layers.txt: FORCE
	@mkdir -p $(@D)
	@echo "$*:"
	@LAYOUT_DB=$(if $(filter base,$*),$(ECO_BASE),$(ECO_ROOT))/deseg/final/final.odb REPORT_FILE=$@ \
	  $(PNR) -log $(@D)/layers.log flow/checks/decoder_layers.tcl > /dev/null || { tail -5 $(@D)/layers.log; exit 1; }
	@cat $@
