# SURVIVOR IN THE CONFIGURATION REGISTERS
# The miter runs the patched copy beside the unchanged unit with each clock gate as the enable of
# its flops. The mutant can change the ports, so the miter must end with a counterexample. The unit
# bench passes on the RTL and must fail on the patched copy.
CORE_SURVIVOR_REJECTED := cfg_regs-clear_inverted
CORE_SURVIVOR_UNITS := cfg_regs-clear_inverted

$(MUTANT_DIR)/cfg_regs_%.sv: tests/mutants/cfg_regs_%.patch rtl/cfg_regs.sv
	$(call mutant_copy,rtl/cfg_regs.sv,cfg_regs,cfg_regs_$*)

mutant-survivors-core: $(addprefix mutant-reject-,$(CORE_SURVIVOR_REJECTED)) $(addprefix mutant-unit-,$(CORE_SURVIVOR_UNITS))

# MUST-FAIL MITER
mutant-reject-cfg_regs-%: $(MUTANT_DIR)/cfg_regs_%.sv
	status=0; $(call mutant_run,cfg_regs,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

# UNIT BENCHES ON THE PATCHED COPIES
mutant-unit-cfg_regs-clear_inverted: $(MUTANT_DIR)/cfg_regs_clear_inverted.sv
	$(call mutant_unit,tests/unit/apb_tb.f,rtl/cfg_regs.sv,cfg_regs_clear_inverted,,read 0x050 .* expected 0x00000000)

.PHONY: mutant-survivors-core
