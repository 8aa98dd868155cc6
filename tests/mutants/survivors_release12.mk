# SURVIVORS OF RELEASE 1.2
# Survivors 26 and 104 repeat the pending reset and abort changes of the earlier draws. Their miters
# open every clock gate on every edge, which no longer models the RTL once the gated groups lost
# their hold legs, so the DMRS bench covers both here. Each run must fail on its patched copy at one
# and at two lanes with the check named below.
RELEASE12_SURVIVOR_UNITS := dmrs-pending_high dmrs-abort_zero

mutant-survivors-release12: $(addprefix mutant-unit-,$(RELEASE12_SURVIVOR_UNITS))

# UNIT BENCHES ON THE PATCHED COPIES
# The copies come from the rule of the other DMRS patches.
mutant-unit-dmrs-pending_high: $(MUTANT_DIR)/dmrs_pending_high.sv
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_pending_high,1,single start: buffer 0 ready after)
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_pending_high,2,single start: buffer 0 ready after)

mutant-unit-dmrs-abort_zero: $(MUTANT_DIR)/dmrs_abort_zero.sv
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_abort_zero,1,first of two: buffer 0 ready after)
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_abort_zero,2,first of two: buffer 0 ready after)

.PHONY: mutant-survivors-release12
