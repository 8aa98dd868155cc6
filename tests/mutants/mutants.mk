# MUTANT PROOFS
# Each patch changes one line of one unit. A miter runs the patched copy beside the unchanged unit,
# with the units that drive it where the proof needs them, and the solver proves that no output
# differs, by k-induction or, for the long proof, by PDR. Each miter also has a changed copy that
# must end with a counterexample.
MUTANT_DIR := $(BUILD)/mutants/formal
MUTANT_PROVED := pick_valid rank_valid rate_match-bit124 dmrs_start-abort_zero reg_fmt-count_always
MUTANT_REJECTED := pick_stuck_low rate_match-bit106 dmrs_start-pending_low reg_fmt-count_double dmrs_reset-product_short
MUTANT_LONG := dmrs_reset-pending_high
MUTANT_TIMEOUT ?= 1200

# PATCHED COPIES
# $(call mutant_copy,RTL file,module,copy name)
define mutant_copy
	rm -rf $(MUTANT_DIR)/$(3)
	mkdir -p $(MUTANT_DIR)/$(3)
	cp --parents $(1) $(MUTANT_DIR)/$(3)/
	patch -s -d $(MUTANT_DIR)/$(3) -p1 < $<
	sed 's/^module $(2)\b/module $(2)_mutant/' $(MUTANT_DIR)/$(3)/$(1) > $@
	grep -q '^module $(2)_mutant\b' $@
endef

# UNIT BENCHES ON THE PATCHED COPIES
# The unit list takes the patched copy of one RTL file in place of that file.
# A run passes here only when it ends with its summary, some checks failed and one of them matches
# the check that was written for the mutant. A bench with a LANES parameter must fail at both counts.
# $(call mutant_unit,UNIT LIST,RTL FILE,COPY,LANES,FAILED CHECK)
define mutant_unit
	python3 scripts/flist.py $(1) | sed 's#^$(2)$$#$(MUTANT_DIR)/$(3)/$(2)#' > $(MUTANT_DIR)/unit_$(3)$(4).f
	grep -qx '$(MUTANT_DIR)/$(3)/$(2)' $(MUTANT_DIR)/unit_$(3)$(4).f
	status=0; $(call UNIT_SIM,$(MUTANT_DIR)/unit_$(3)$(4).f,$$(python3 scripts/flist.py --top $(1)),$(4),$(MUTANT_DIR)/unit_$(3)$(4).log) \
	  || status=$$?; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(MUTANT_DIR)/unit_$(3)$(4).log | tail -1); \
	echo "$(3) $(if $(4),lanes $(4) ,)$${summary:-no summary} (exit $$status)"; \
	[ $$status -eq 0 ] && [ -n "$$summary" ] && [ "$${summary##*, }" != "0 failed" ] \
	  && grep -E '^FAIL .*($(5))' $(MUTANT_DIR)/unit_$(3)$(4).log | head -3 | grep .
endef

$(MUTANT_DIR)/input_il_%.sv: tests/mutants/input_il_%.patch rtl/lane_input_il.sv
	$(call mutant_copy,rtl/lane_input_il.sv,lane_input_il,$*)

$(MUTANT_DIR)/rate_match_%.sv: tests/mutants/rate_match_%.patch rtl/lane_rate_match.sv
	$(call mutant_copy,rtl/lane_rate_match.sv,lane_rate_match,rate_match_$*)

$(MUTANT_DIR)/dmrs_%.sv: tests/mutants/dmrs_%.patch rtl/dmrs_gen.sv
	$(call mutant_copy,rtl/dmrs_gen.sv,dmrs_gen,dmrs_$*)

$(MUTANT_DIR)/reg_fmt_%.sv: tests/mutants/reg_fmt_%.patch rtl/lane_reg_fmt.sv
	$(call mutant_copy,rtl/lane_reg_fmt.sv,lane_reg_fmt,reg_fmt_$*)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROVED)) $(addprefix mutant-reject-,$(MUTANT_REJECTED))

# Proofs that take longer than CI allows for one step
mutant-proofs-long: $(addprefix mutant-proof-,$(MUTANT_LONG))

# RUNS
# $(call mutant_run,sby file,task)
define mutant_run
timeout $(MUTANT_TIMEOUT) sby -f -d $(MUTANT_DIR)/sby_$(2) tests/mutants/$(1).sby $(2) > $(MUTANT_DIR)/$(2).log 2>&1
endef

mutant-proof-%: $(MUTANT_DIR)/input_il_%.sv
	$(call mutant_run,input_il,$*) || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

mutant-proof-rate_match-%: $(MUTANT_DIR)/rate_match_%.sv
	$(call mutant_run,rate_match,$*) || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

mutant-proof-dmrs_start-%: $(MUTANT_DIR)/dmrs_%.sv
	$(call mutant_run,dmrs_start,$*) || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

mutant-proof-dmrs_reset-%: $(MUTANT_DIR)/dmrs_%.sv
	$(call mutant_run,dmrs_reset,$*) || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

mutant-proof-reg_fmt-%: $(MUTANT_DIR)/reg_fmt_%.sv
	$(call mutant_run,reg_fmt,$*) || { tail -5 $(MUTANT_DIR)/$*.log; exit 1; }
	grep -E "DONE" $(MUTANT_DIR)/$*.log

# A mutant that changes the output must end with a counterexample (sby exit 2), not with an error
# or a time-out.
mutant-reject-%: $(MUTANT_DIR)/input_il_%.sv
	status=0; $(call mutant_run,input_il,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

mutant-reject-rate_match-%: $(MUTANT_DIR)/rate_match_%.sv
	status=0; $(call mutant_run,rate_match,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

mutant-reject-dmrs_start-%: $(MUTANT_DIR)/dmrs_%.sv
	status=0; $(call mutant_run,dmrs_start,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

mutant-reject-dmrs_reset-%: $(MUTANT_DIR)/dmrs_%.sv
	status=0; $(call mutant_run,dmrs_reset,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

mutant-reject-reg_fmt-%: $(MUTANT_DIR)/reg_fmt_%.sv
	status=0; $(call mutant_run,reg_fmt,$*) || status=$$?; grep -E "DONE" $(MUTANT_DIR)/$*.log; [ $$status -eq 2 ]

.PHONY: mutant-proofs mutant-proofs-long

# ENABLE MODEL OF THE CLOCK GATES
# All miters but the bank's read the gate cell as a blackbox, and gate_enables.py moves the flops
# behind each gate onto the gate's clock with ENA | SE as their enable. The pass must refuse a
# gated clock that reaches anything but a flop's clock pin, and a second clock, which the
# single-clock solver would merge. The bank is refused twice, with its macro as a blackbox and as
# the memory of its model.
GATE_ENABLES_DIR := $(MUTANT_DIR)/gate_enables
GATE_ENABLES_BAD := chained logic two_clocks bank_macro bank_memory

gate_enables_read_chained := read_slang -D CHAINED --top gate_enables_bad clock_gate.sv gate_enables_bad.sv
gate_enables_read_logic := read_slang -D LOGIC --top gate_enables_bad clock_gate.sv gate_enables_bad.sv
gate_enables_read_two_clocks := read_slang -D TWO_CLOCKS --top gate_enables_bad clock_gate.sv gate_enables_bad.sv
gate_enables_read_bank_macro := read_verilog -lib fakeregfile_128x64.v; read_slang --top grid_bank clock_gate.sv grid_bank.sv
gate_enables_read_bank_memory := read_slang --top grid_bank clock_gate.sv fakeregfile_128x64.v grid_bank.sv

gate_enables_top_bank_macro := grid_bank
gate_enables_top_bank_memory := grid_bank

gate_enables_refusal_chained := GCLK drives pin CLK of u_inner.u_icg, another clock gate
gate_enables_refusal_logic := GCLK drives pin B of .*, a \$$and cell
gate_enables_refusal_two_clocks := more than one clock is left
gate_enables_refusal_bank_macro := GCLK drives pin [rw]clk of u_macro, a pin of the instance of fakeregfile_128x64
gate_enables_refusal_bank_memory := GCLK drives pin (RD|WR)_CLK of .*, a memory

gate_enables_script = read_verilog -lib ICGx1_ASAP7_75t_L.v; $(gate_enables_read_$(1)); \
  prep -top $(or $(gate_enables_top_$(1)),gate_enables_bad); flatten; write_json gated.json; \
  exec -expect-return 0 -- python3 gate_enables.py gated.json enabled.json

mutant-gate-enables-bad: $(addprefix mutant-gate-enables-bad-,$(GATE_ENABLES_BAD))

mutant-gate-enables-bad-%: tests/mutants/gate_enables.py tests/mutants/gate_enables_bad.sv rtl/clock_gate.sv rtl/grid_bank.sv
	rm -rf $(GATE_ENABLES_DIR)/$*
	mkdir -p $(GATE_ENABLES_DIR)/$*
	cp tests/mutants/gate_enables.py tests/mutants/gate_enables_bad.sv rtl/clock_gate.sv rtl/grid_bank.sv \
	  models/ICGx1_ASAP7_75t_L.v models/fakeregfile_128x64.v $(GATE_ENABLES_DIR)/$*/
	status=0; cd $(GATE_ENABLES_DIR)/$* && TMPDIR=/tmp $(YOSYS_EXE) -q -l yosys.log -p '$(call gate_enables_script,$*)' \
	  > /dev/null 2>&1 || status=$$?; \
	  grep -E '^ERROR: gate enables: ' yosys.log | head -1; \
	  [ $$status -ne 0 ] && [ ! -e enabled.json ] && grep -qE '^ERROR: gate enables: .*$(gate_enables_refusal_$*)' yosys.log

.PHONY: mutant-gate-enables-bad
