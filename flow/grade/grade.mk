# The speed grade's cost on built layouts (the plan, section Release 1.3):
# flat timing of the base, the kit-update ECO'd and the metal-ECO'd layouts
# under GRADE_ROOT in both functional modes, with the decoder streams of
# lanes 0, 3, 4 and 7 and every endpoint within 300 ps listed, then the
# endpoints tabled by class, with the sign-off command's own timing of each
# configuration where GRADE_SIGNOFF holds its output folders.
GRADE_ROOT ?= build
GRADE_OUT ?= build/grade
GRADE_SIGNOFF ?=
GRADE_LAYOUTS := base eco metal
GRADE_MODES := func func1100
period_func := $(FUNC_PERIOD_PS)
period_func1100 := 909

grade_top_base := $(GRADE_ROOT)/deseg
grade_top_eco := $(GRADE_ROOT)/eco/deseg
grade_top_metal := $(GRADE_ROOT)/metal-eco/deseg
grade_block_base := $(GRADE_ROOT)/lanebank
grade_block_eco := $(GRADE_ROOT)/eco/lanebank
grade_block_metal := $(GRADE_ROOT)/eco/lanebank

# $(1) layout, $(2) mode, $(3) corner, $(4) summary
grade_session = CLK_PERIOD_PS=$(period_$(2)) CORNER=$(3) ROLE=$(flat_role_$(3)) \
  LIB_FILES='$(call cell_libs,$(3)) $(MACRO_LIBS)' DESIGN_TOP=deseg CLOCK_TREE=1 \
  NETLISTS='$(grade_block_$(1))/final/lanebank.v $(grade_top_$(1))/final/deseg.v' SDC_FILE=constraints/deseg.func.sdc \
  TOP_SPEF=$(grade_top_$(1))/final/deseg_$(3).spef BLOCK_SPEFS='lanebank $(grade_block_$(1))/final/lanebank_$(3).spef' \
  PARASITICS=$(grade_top_$(1))/final/deseg_$(3).spef SUMMARY=$(4) REPORT_DIR=$(basename $(4))/ \
  DECODER_LANES='0 3 4 7' ENDPOINTS_FILE=$(basename $(4)).tsv ENDPOINT_LIMIT_PS=300 \
  timeout $(CHECK_TIMEOUT) $(CHECK_PNR) -log $(basename $(4)).log flow/kit/flat_paths.tcl > /dev/null \
  || { tail -5 $(basename $(4)).log; exit 1; }

grade_word = $(word $(2),$(subst ., ,$(1)))

$(GRADE_OUT)/%.txt: constraints/deseg.func.sdc flow/checks/flat_timing.tcl flow/kit/flat_paths.tcl flow/grade/endpoints.tcl
	@mkdir -p $(@D)
	@echo "flat timing of the $(call grade_word,$*,1) layout in $(call grade_word,$*,2) at $(call grade_word,$*,3)"
	@rm -rf $@ $(basename $@) && mkdir -p $(basename $@) && $(call grade_session,$(call grade_word,$*,1),$(call grade_word,$*,2),$(call grade_word,$*,3),$@)

.PHONY: grade-cost
grade-cost: $(foreach layout,$(GRADE_LAYOUTS),$(foreach mode,$(GRADE_MODES),$(foreach corner,SS FF,$(GRADE_OUT)/$(layout).$(mode).$(corner).txt)))
	@python3 flow/grade/classes.py --flat $(GRADE_OUT) $(foreach folder,$(GRADE_SIGNOFF),--signoff $(folder)) \
	  > $(GRADE_OUT)/classes.txt; status=$$?; cat $(GRADE_OUT)/classes.txt; exit $$status

# the top alone with the partition's timing views, as the top's sign-off
# times it, through the same lane reports: the difference from flat timing
# on each decoder lane (the plan, section Release 1.3)
$(GRADE_OUT)/%.views.txt: constraints/deseg.func.sdc flow/checks/flat_timing.tcl flow/kit/flat_paths.tcl flow/grade/endpoints.tcl
	@mkdir -p $(@D)
	@echo "timing of the $(call grade_word,$*,1) top on the partition's views in $(call grade_word,$*,2) at $(call grade_word,$*,3)"
	@rm -rf $@ $(basename $@) && mkdir -p $(basename $@) && CLK_PERIOD_PS=$(period_$(call grade_word,$*,2)) \
	  CORNER=$(call grade_word,$*,3) ROLE=$(flat_role_$(call grade_word,$*,3)) DESIGN_TOP=deseg CLOCK_TREE=1 \
	  LIB_FILES='$(call cell_libs,$(call grade_word,$*,3)) $(MACRO_LIBS) $(grade_block_$(call grade_word,$*,1))/views/lanebank_$(call grade_word,$*,3).lib' \
	  NETLISTS='$(grade_top_$(call grade_word,$*,1))/final/deseg.v' SDC_FILE=constraints/deseg.func.sdc \
	  TOP_SPEF=$(grade_top_$(call grade_word,$*,1))/final/deseg_$(call grade_word,$*,3).spef BLOCK_SPEFS= \
	  PARASITICS=$(grade_top_$(call grade_word,$*,1))/final/deseg_$(call grade_word,$*,3).spef SUMMARY=$@ REPORT_DIR=$(basename $@)/ \
	  DECODER_LANES='0 3 4 7' timeout $(CHECK_TIMEOUT) $(CHECK_PNR) -log $(basename $@).log flow/kit/flat_paths.tcl > /dev/null \
	  || { tail -5 $(basename $@).log; exit 1; }
