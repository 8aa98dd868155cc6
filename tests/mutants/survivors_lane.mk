# GRID BANK SURVIVOR
# Patch, miter proof and unit run for the survivor of the gated RTL in the grid bank's read gate.
# The proof must pass, the changed copy of the same miter must end with a counterexample, and the
# unit bench must fail on the patched copy.
# The bank miter keeps the gate cell's model and two free clocks in multiclock mode, because its
# gated clocks drive the macro, which the enable model refuses.
LANE_SURVIVORS_PROVED := bank-read_open
LANE_SURVIVORS_REJECTED := bank-read_shut
LANE_SURVIVORS_UNIT := bank-read_open

mutant-survivors-lane: $(addprefix mutant-proof-,$(LANE_SURVIVORS_PROVED)) \
  $(addprefix mutant-reject-,$(LANE_SURVIVORS_REJECTED)) $(addprefix mutant-unit-,$(LANE_SURVIVORS_UNIT))

# PATCHED COPIES
# The bank's patch changes the clock gate, and only the bank's read gate takes the changed copy.
# The miter reads the renamed bank beside the real one, and the unit bench reads the copy of
# grid_bank.sv in the copy's folder, which carries the changed gate with it.
$(MUTANT_DIR)/bank_%.sv: tests/mutants/bank_%.patch rtl/clock_gate.sv rtl/grid_bank.sv
	rm -rf $(MUTANT_DIR)/bank_$*
	mkdir -p $(MUTANT_DIR)/bank_$*
	cp --parents rtl/clock_gate.sv $(MUTANT_DIR)/bank_$*/
	patch -s -d $(MUTANT_DIR)/bank_$* -p1 < $<
	sed 's/^module clock_gate\b/module clock_gate_mutant/' $(MUTANT_DIR)/bank_$*/rtl/clock_gate.sv > $@.part
	sed 's/^module grid_bank\b/module grid_bank_mutant/; s/^\( *\)clock_gate u_rgate\b/\1clock_gate_mutant u_rgate/' \
	  rtl/grid_bank.sv >> $@.part
	grep -q '^module grid_bank_mutant\b' $@.part
	[ $$(grep -c '^ *clock_gate_mutant u_' $@.part) -eq 1 ]
	sed -n '/^module clock_gate_mutant\b/,/^endmodule/p' $@.part > $(MUTANT_DIR)/bank_$*/rtl/grid_bank.sv
	sed 's/^\( *\)clock_gate u_rgate\b/\1clock_gate_mutant u_rgate/' rtl/grid_bank.sv >> $(MUTANT_DIR)/bank_$*/rtl/grid_bank.sv
	mv $@.part $@

# PROOFS
mutant-proof-bank-%: $(MUTANT_DIR)/bank_%.sv
	$(call mutant_run,bank,$*) || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

mutant-reject-bank-%: $(MUTANT_DIR)/bank_%.sv
	status=0; $(call mutant_run,bank,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

# UNIT BENCHES ON THE PATCHED COPIES
mutant-unit-bank-%: $(MUTANT_DIR)/bank_%.sv
	$(call mutant_unit,tests/unit/grid_bank.f,rtl/grid_bank.sv,bank_$*,,read clock pin pulsed)

.PHONY: mutant-survivors-lane
