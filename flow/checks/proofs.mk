# mutant proofs
# Each proof runs a pair of the original and a mutated copy of the RTL from
# one power-up state and asserts that they agree at the unit's ports. The
# self-test runs the same pair with a change that the ports do show, and
# passes only on a counterexample.
PROOFS := $(B)/proofs
PROOF_TIMEOUT ?= 900
PROOF_NAMES := acknowledge_reset offset_gate

proof_patch_acknowledge_reset := tests/cases/mutant_acknowledge_reset.patch
proof_bad_acknowledge_reset := tests/cases/selftest_control_reset.patch
proof_top_acknowledge_reset := acknowledge_reset_pair
proof_mutated_acknowledge_reset := axil_regs
proof_units_acknowledge_reset := axil_regs
proof_shared_acknowledge_reset := reset_ctrl
proof_depth_acknowledge_reset := 16

proof_patch_offset_gate := tests/cases/mutant_offset_gate_open.patch
proof_bad_offset_gate := tests/cases/selftest_offset_gate_late.patch
proof_top_offset_gate := offset_gate_pair
proof_mutated_offset_gate := lane_realign
proof_units_offset_gate := lane_strip lane_realign
proof_shared_offset_gate :=
proof_depth_offset_gate := 12

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs: $(foreach name,$(PROOF_NAMES),$(PROOFS)/$(name)/pass.txt)
	@cat $^

mutant-proofs-selftest: $(foreach name,$(PROOF_NAMES),$(PROOFS)/selftest/$(name).txt)
	@$(call expected,mutant proof) $^

proof_inputs = rtl/*.sv sim/ICGx1_ASAP7_75t_R.v tests/proofs/proof_clock.v tests/proofs/$(1).sv flow/checks/mutant_proof.py

# $(1) proof, $(2) patch, $(3) expected verdict, $(4) folder
proof_run = timeout $$(( $(PROOF_TIMEOUT) + 60 )) python3 flow/checks/mutant_proof.py --top $(proof_top_$(1)) \
  --pair-file tests/proofs/$(1).sv --patch $(2) --mutated $(proof_mutated_$(1)) --units $(proof_units_$(1)) \
  --shared $(proof_shared_$(1)) --depth $(proof_depth_$(1)) --timeout $(PROOF_TIMEOUT) --expect $(3) --out $(4)

$(PROOFS)/%/pass.txt: $$(wildcard $$(call proof_inputs,$$*)) $$(proof_patch_$$*)
	@echo "mutant proof $*"
	@mkdir -p $(@D)
	@$(call proof_run,$*,$(proof_patch_$*),pass,$(@D)/run) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }
	@grep '^PROOF PASS' $(@D).log > $@ || { cat $(@D).log; exit 1; }

$(PROOFS)/selftest/%.txt: $$(wildcard $$(call proof_inputs,$$*)) $$(proof_bad_$$*)
	@echo "mutant proof $* on a visible change"
	@mkdir -p $(@D)
	@$(call proof_run,$*,$(proof_bad_$*),fail,$(@D)/$*) > $(@D)/$*.log 2>&1 || { cat $(@D)/$*.log; exit 1; }
	@grep '^PROOF FAIL\|^failed assertion' $(@D)/$*.log > $@ || { cat $(@D)/$*.log; exit 1; }
