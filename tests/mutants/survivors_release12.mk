# SURVIVORS OF RELEASE 1.2
# Survivors 26 and 104 repeat the pending reset and abort changes of the earlier draws, which the
# DMRS miters of mutants.mk prove with the clock gates taken as enables. The DMRS bench sees both
# as well, and each run must fail on its patched copy at one and at two lanes with the check named
# below.
RELEASE12_SURVIVOR_UNITS := dmrs-pending_high dmrs-abort_zero reset_sync-scan_reset_high

# Survivor 12 keeps the raw reset off the read domain in scan mode, and survivor 20 of seed 2 does the
# same to the APB domain by holding the kept net itself. The patch changes every instance of the
# synchronizer, where sign-off changed only one domain's. The miter proves
# the patched copy equal to the unit with scan_mode held low, and must end with a counterexample
# when scan_mode is free. The unit bench must fail on the copy in scan mode.
RELEASE12_SURVIVOR_PROVED := reset_sync-scan_reset_high
RELEASE12_SURVIVOR_REJECTED := reset_sync-scan_reset_high_scan_free

mutant-survivors-release12: $(addprefix mutant-unit-,$(RELEASE12_SURVIVOR_UNITS)) \
  $(addprefix mutant-proof-,$(RELEASE12_SURVIVOR_PROVED)) $(addprefix mutant-reject-,$(RELEASE12_SURVIVOR_REJECTED))

# PATCHED COPIES
$(MUTANT_DIR)/reset_sync_%.sv: tests/mutants/reset_sync_%.patch rtl/reset_sync.sv
	$(call mutant_copy,rtl/reset_sync.sv,reset_sync,reset_sync_$*)

# PROOFS
mutant-proof-reset_sync-scan_reset_high: $(MUTANT_DIR)/reset_sync_scan_reset_high.sv
	$(call mutant_run,reset_sync,scan_reset_high) || { tail -5 $(MUTANT_DIR)/scan_reset_high.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/scan_reset_high.log

mutant-reject-reset_sync-scan_reset_high_scan_free: $(MUTANT_DIR)/reset_sync_scan_reset_high.sv
	status=0; $(call mutant_run,reset_sync,scan_reset_high_scan_free) || status=$$?; \
	  grep -E "DONE" $(MUTANT_DIR)/scan_reset_high_scan_free.log; [ $$status -eq 2 ]

# UNIT BENCHES ON THE PATCHED COPIES
# The DMRS copies come from the rule of the other DMRS patches.
mutant-unit-dmrs-pending_high: $(MUTANT_DIR)/dmrs_pending_high.sv
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_pending_high,1,single start: buffer 0 ready after)
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_pending_high,2,single start: buffer 0 ready after)

mutant-unit-dmrs-abort_zero: $(MUTANT_DIR)/dmrs_abort_zero.sv
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_abort_zero,1,first of two: buffer 0 ready after)
	$(call mutant_unit,tests/unit/dmrs_gen.f,rtl/dmrs_gen.sv,dmrs_abort_zero,2,first of two: buffer 0 ready after)

mutant-unit-reset_sync-scan_reset_high: $(MUTANT_DIR)/reset_sync_scan_reset_high.sv
	$(call mutant_unit,tests/unit/reset_sync.f,rtl/reset_sync.sv,reset_sync_scan_reset_high,,raw reset asserted while the clock is high: output 1)

.PHONY: mutant-survivors-release12
