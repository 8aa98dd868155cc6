# MUTANT PROOFS
# Each patch changes one line of the input interleaver. The miter runs the copy beside the unchanged
# module and the solver proves by induction that no output differs after reset.
MUTANT_DIR := $(BUILD)/mutants/formal
MUTANT_PROVED := pick_valid rank_valid
MUTANT_REJECTED := pick_stuck_low
MUTANT_TIMEOUT ?= 1200

$(MUTANT_DIR)/input_il_%.sv: tests/mutants/input_il_%.patch rtl/lane_input_il.sv
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*
	cp --parents rtl/lane_input_il.sv $(MUTANT_DIR)/$*/
	patch -s -d $(MUTANT_DIR)/$* -p1 < $<
	sed 's/^module lane_input_il (/module lane_input_il_mutant (/' $(MUTANT_DIR)/$*/rtl/lane_input_il.sv > $@

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROVED)) $(addprefix mutant-reject-,$(MUTANT_REJECTED))

mutant-proof-%: $(MUTANT_DIR)/input_il_%.sv
	timeout $(MUTANT_TIMEOUT) sby -f -d $(MUTANT_DIR)/sby_$* tests/mutants/input_il.sby $* > $(MUTANT_DIR)/$*.log 2>&1 \
	  || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

# A mutant that changes the output must end with a counterexample (sby exit 2), not with an error.
mutant-reject-%: $(MUTANT_DIR)/input_il_%.sv
	status=0; timeout $(MUTANT_TIMEOUT) sby -f -d $(MUTANT_DIR)/sby_$* tests/mutants/input_il.sby $* \
	  > $(MUTANT_DIR)/$*.log 2>&1 || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

.PHONY: mutant-proofs
