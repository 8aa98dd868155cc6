# GRID BANK, FILL AND CORESET MAP SURVIVORS
# Patches, miter proofs and unit runs for the survivors of the gated RTL in the grid bank's read
# gate, the fill stage and the CORESET map. Each proof must pass, each changed copy of the same
# miter must end with a counterexample, and each unit bench that can see its mutant must fail on
# the patched copy. The fill stage's mutant changes no register in any state that reset reaches,
# so no bench can see it and the proof stands alone.
# The bank and fill miters keep the gate cell's model and the toggling clock of global_clock.v. The
# bank's gated clocks drive its macro, which the enable model refuses, and the fill proof took 325 s
# by PDR with gates as enables, where k-induction on the cell model takes under a minute.
LANE_SURVIVORS_PROVED := bank-read_open fill-group_low map-total_inverted
LANE_SURVIVORS_REJECTED := bank-read_shut fill-prepare_low map-derive_inverted
LANE_SURVIVORS_UNIT := bank-read_open map-total_inverted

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

$(MUTANT_DIR)/fill_%.sv: tests/mutants/fill_%.patch rtl/lane_fill.sv
	$(call mutant_copy,rtl/lane_fill.sv,lane_fill,fill_$*)

$(MUTANT_DIR)/map_%.sv: tests/mutants/map_%.patch rtl/coreset_map.sv
	$(call mutant_copy,rtl/coreset_map.sv,coreset_map,map_$*)

# PROOFS
mutant-proof-bank-%: $(MUTANT_DIR)/bank_%.sv
	$(call mutant_run,bank,$*) || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

mutant-proof-fill-%: $(MUTANT_DIR)/fill_%.sv
	$(call mutant_run,fill,$*) || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

mutant-proof-map-%: $(MUTANT_DIR)/map_%.sv
	$(call mutant_run,map,$*) || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

mutant-reject-bank-%: $(MUTANT_DIR)/bank_%.sv
	status=0; $(call mutant_run,bank,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

mutant-reject-fill-%: $(MUTANT_DIR)/fill_%.sv
	status=0; $(call mutant_run,fill,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

mutant-reject-map-%: $(MUTANT_DIR)/map_%.sv
	status=0; $(call mutant_run,map,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

# UNIT BENCHES ON THE PATCHED COPIES
mutant-unit-bank-%: $(MUTANT_DIR)/bank_%.sv
	$(call mutant_unit,tests/unit/grid_bank.f,rtl/grid_bank.sv,bank_$*,,read clock pin pulsed)

mutant-unit-map-%: $(MUTANT_DIR)/map_%.sv
	$(call mutant_unit,tests/unit/coreset_map.f,rtl/coreset_map.sv,map_$*,,N_REG / L)

.PHONY: mutant-survivors-lane
