# SURVIVORS IN THE CONFIGURATION REGISTERS AND THE DMRS GENERATOR
# The miters run the patched copy beside the unchanged unit with each clock gate as the enable of its
# flops, since both changes act only through a gate that stays shut. A mutant that can change the
# ports must end with a counterexample, and its proof under the bench's traffic must pass. Each unit bench passes on the RTL and must fail on its patched copy.
CORE_SURVIVOR_PROVED := cfg_regs-clear_inverted_no_idle_clear
CORE_SURVIVOR_REJECTED := cfg_regs-clear_inverted dmrs_state-state_current_low
CORE_SURVIVOR_UNITS := cfg_regs-clear_inverted dmrs-state_current_low

$(MUTANT_DIR)/cfg_regs_%.sv: tests/mutants/cfg_regs_%.patch rtl/cfg_regs.sv
	$(call mutant_copy,rtl/cfg_regs.sv,cfg_regs,cfg_regs_$*)

mutant-survivors-core: $(addprefix mutant-proof-,$(CORE_SURVIVOR_PROVED)) \
  $(addprefix mutant-reject-,$(CORE_SURVIVOR_REJECTED)) $(addprefix mutant-unit-,$(CORE_SURVIVOR_UNITS))

# PROOFS
# The proof shares the patched copy of the must-fail run and adds the bench's DROP_CORESET clears.
mutant-proof-cfg_regs-clear_inverted_no_idle_clear: $(MUTANT_DIR)/cfg_regs_clear_inverted.sv
	$(call mutant_run,cfg_regs,clear_inverted_no_idle_clear) || { tail -5 $(MUTANT_DIR)/clear_inverted_no_idle_clear.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/clear_inverted_no_idle_clear.log

mutant-reject-cfg_regs-%: $(MUTANT_DIR)/cfg_regs_%.sv
	status=0; $(call mutant_run,cfg_regs,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

# The DMRS copy comes from the rule of the other DMRS patches.
mutant-reject-dmrs_state-%: $(MUTANT_DIR)/dmrs_%.sv
	status=0; $(call mutant_run,dmrs_state,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

# UNIT BENCHES ON THE PATCHED COPIES
mutant-unit-cfg_regs-clear_inverted: $(MUTANT_DIR)/cfg_regs_clear_inverted.sv
	$(call mutant_unit,tests/unit/apb_tb.f,rtl/cfg_regs.sv,cfg_regs_clear_inverted,,read 0x050 .* expected 0x00000000)

mutant-unit-dmrs-state_current_low: $(MUTANT_DIR)/dmrs_state_current_low.sv
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_state_current_low,1,slot 3 symbol 1 coreset 0 )
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_state_current_low,2,slot 3 symbol 1 coreset 0 )

.PHONY: mutant-survivors-core
