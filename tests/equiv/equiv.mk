# UNIT EQUIVALENCE WITH RELEASE 1.1
# Each listed unit of the working RTL is proved equal to its release 1.1 copy: from any state of
# either copy, the other can start in a state from which every output and macro pin agrees for all
# inputs. Clock gate cells count as enables of the registers behind them, so a group that loads only
# when its gate opens can match a release group that reloads its own value in reset. scan_en is held
# low, since in shift the netlist's scan flops take scan data, which the RTL leaves out.
UNIT_EQUIV_RELEASE := b38d3293c8d432a07c9932a65c7068aa300a949e
UNIT_EQUIV_DIR := $(BUILD)/unit_equiv
UNIT_EQUIV_REFERENCE := $(UNIT_EQUIV_DIR)/release
UNIT_EQUIV_SCAN ?= low

# Another copy of the RTL can stand in for the working one, as a folder that holds rtl/.
UNIT_EQUIV_RTL ?=

# UNITS
# name:top module:parameters (comma-separated, - for none):clocks (comma-separated)
UNIT_EQUIV_UNITS := \
  apb_if:apb_if:-:pclk,clk \
  cfg_regs:cfg_regs:LANES=1:clk \
  dci_ingress:dci_ingress:LANES=1:clk \
  dmrs_gen:dmrs_gen:LANES=1:clk \
  grid_read:grid_read:-:rd_clk \
  grid_writer:grid_writer:LANES=1:clk \
  lane_code:lane_code:-:clk \
  lane_crc:lane_crc:-:clk \
  lane_fill:lane_fill:-:clk \
  lane_input_il:lane_input_il:-:clk \
  lane_polar:lane_polar:-:clk \
  lane_rate_match:lane_rate_match:-:clk \
  lane_reg_fmt:lane_reg_fmt:-:clk \
  lane_scan:lane_scan:-:clk \
  lane_scramble:lane_scramble:-:clk \
  slot_ctrl:slot_ctrl:LANES=1:clk

# COPIES THAT MUST FAIL
# Each takes one load term off one gate enable of a group without a hold path. Terms are written
# without blanks, which the comparison ignores.
# unit:RTL file:enable:term
UNIT_EQUIV_BAD := \
  apb_if:rtl/apb_if.sv:caddr_en:capture \
  cfg_regs:rtl/cfg_regs.sv:carrier_rb_en:!rst_n \
  coreset_map:rtl/coreset_map.sv:index_en:state==GEN \
  dci_ingress:rtl/dci_ingress.sv:desc_en:complete \
  dmrs_gen:rtl/dmrs_gen.sv:symbol_product_en:product_done \
  grid_read:rtl/grid_read.sv:bank_raddr_en:request_en \
  grid_writer:rtl/grid_writer.sv:held_en:hold_incoming \
  lane_code:rtl/lane_code.sv:desc_en:take \
  lane_crc:rtl/lane_crc.sv:state_en:start \
  lane_fill:rtl/lane_fill.sv:info_shift_en:prepare \
  lane_input_il:rtl/lane_input_il.sv:pointer_en:place_valid \
  lane_polar:rtl/lane_polar.sv:d_en:shift_valid \
  lane_prep:rtl/lane_prep.sv:header_en:accept \
  lane_rate_match:rtl/lane_rate_match.sv:cb_en:advance \
  lane_reg_fmt:rtl/lane_reg_fmt.sv:walk_en:take \
  lane_scan:rtl/lane_scan.sv:info_en:mark_valid \
  lane_scramble:rtl/lane_scramble.sv:gold_en:advance \
  slot_ctrl:rtl/slot_ctrl.sv:dropped_en:counted

# UNITS PROVED BY INDUCTION
# The equivalence checker found no relation for these two. Each runs beside its release copy in a
# miter whose registers start alike but free, and the solver proves every output and register
# pair equal by k-induction. Entries 6 and 7 of multiple, r_after and q_after, which the RTL leaves
# undefined, read as 0 in both copies. Their must-fail copies come from the list above.
UNIT_INDUCTION := coreset_map lane_prep
UNIT_INDUCTION_RELEASE := $(UNIT_EQUIV_DIR)/induction_release.sv
UNIT_INDUCTION_TIMEOUT ?= 600

UNIT_EQUIV_NAMES := $(foreach entry,$(UNIT_EQUIV_UNITS),$(firstword $(subst :, ,$(entry))))
UNIT_EQUIV_BAD_NAMES := $(foreach entry,$(UNIT_EQUIV_BAD),$(firstword $(subst :, ,$(entry))))

# $(call unit_field,LIST,NAME,FIELD)
unit_field = $(word $(3),$(subst :, ,$(filter $(2):%,$(1))))
unit_top = $(call unit_field,$(UNIT_EQUIV_UNITS),$(1),2)
unit_parameters = $(filter-out -,$(call unit_field,$(UNIT_EQUIV_UNITS),$(1),3))
unit_clocks = $(call unit_field,$(UNIT_EQUIV_UNITS),$(1),4)
bad_file = $(call unit_field,$(UNIT_EQUIV_BAD),$(1),2)
bad_enable = $(call unit_field,$(UNIT_EQUIV_BAD),$(1),3)
bad_term = $(call unit_field,$(UNIT_EQUIV_BAD),$(1),4)

# RELEASE COPY
$(UNIT_EQUIV_REFERENCE)/design.json:
	rm -rf $(UNIT_EQUIV_REFERENCE)
	mkdir -p $(UNIT_EQUIV_REFERENCE)
	git archive $(UNIT_EQUIV_RELEASE) rtl design.json | tar -x -C $(UNIT_EQUIV_REFERENCE)

unit_release_files = $(addprefix $(UNIT_EQUIV_REFERENCE)/,$(filter-out models/%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(UNIT_EQUIV_REFERENCE)/design.json"))["files"]))')))

# $(call unit_proof,NAME,WORK_DIR,RTL_FOLDER)
unit_proof = $(call UNIT_EQUIV,$(2),$(call unit_top,$(1)),$(call unit_parameters,$(1)),$(call unit_clocks,$(1)),$(unit_release_files),$(addprefix $(3),$(RTL_FILES)))
unit_reject = $(call UNIT_EQUIV_REJECTS,$(2),$(call unit_top,$(1)),$(call unit_parameters,$(1)),$(call unit_clocks,$(1)),$(unit_release_files),$(addprefix $(3),$(RTL_FILES)))

# $(call unit_copy,NAME) writes the working RTL with one load term off into copy_NAME
define unit_copy
	@test -n "$(filter $(call bad_file,$(1)),$(RTL_FILES))" || { echo "$(1): no RTL file $(call bad_file,$(1))"; exit 1; }
	@rm -rf $(UNIT_EQUIV_DIR)/copy_$(1)
	@for file in $(RTL_FILES); do \
	  mkdir -p $(UNIT_EQUIV_DIR)/copy_$(1)/$$(dirname $$file) && cp $(UNIT_EQUIV_RTL)$$file $(UNIT_EQUIV_DIR)/copy_$(1)/$$file || exit 1; \
	done
	python3 scripts/drop_load_term.py $(UNIT_EQUIV_RTL)$(call bad_file,$(1)) $(UNIT_EQUIV_DIR)/copy_$(1)/$(call bad_file,$(1)) \
	  $(call bad_enable,$(1)) '$(call bad_term,$(1))'
endef

# $(call unit_induction,NAME,RUN,RTL FOLDER)
unit_induction = RELEASE_COPY=$(UNIT_INDUCTION_RELEASE) WORKING_RTL=$(3) timeout $(UNIT_INDUCTION_TIMEOUT) \
  sby -f -d $(UNIT_EQUIV_DIR)/$(2) tests/equiv/release_miter.sby $(1) > $(UNIT_EQUIV_DIR)/$(2).log 2>&1

# PROOFS
unit-equiv: $(addprefix unit-equiv-proof-,$(UNIT_EQUIV_NAMES) $(UNIT_INDUCTION))

unit-equiv-proof-%: $(UNIT_EQUIV_REFERENCE)/design.json
	@test -n "$(call unit_top,$*)" || { echo "$*: no such unit in the list"; exit 1; }
	@start=$$SECONDS; $(call unit_proof,$*,$(UNIT_EQUIV_DIR)/proof_$*,$(UNIT_EQUIV_RTL)); \
	  status=$$?; echo "$* proof: exit $$status, $$((SECONDS - start)) s"; exit $$status

# PATCHED COPIES
unit-equiv-bad: $(addprefix unit-equiv-reject-,$(UNIT_EQUIV_BAD_NAMES))

unit-equiv-reject-%: $(UNIT_EQUIV_REFERENCE)/design.json
	@test -n "$(call unit_top,$*)" || { echo "$*: no such unit in the list"; exit 1; }
	$(call unit_copy,$*)
	@start=$$SECONDS; $(call unit_reject,$*,$(UNIT_EQUIV_DIR)/reject_$*,$(UNIT_EQUIV_DIR)/copy_$*/); \
	  status=$$?; echo "$* copy: $$([ $$status -eq 0 ] && echo rejected || echo 'not rejected'), $$((SECONDS - start)) s"; exit $$status

# INDUCTION
$(UNIT_INDUCTION_RELEASE): $(UNIT_EQUIV_REFERENCE)/design.json
	sed 's/^module coreset_map\b/module coreset_map_release/' $(UNIT_EQUIV_REFERENCE)/rtl/coreset_map.sv > $@.part
	sed 's/^module lane_prep\b/module lane_prep_release/; s/^\( *\)coreset_map u_map\b/\1coreset_map_release u_map/' \
	  $(UNIT_EQUIV_REFERENCE)/rtl/lane_prep.sv >> $@.part
	[ $$(grep -c '^module [a-z_]*_release\b\|^ *coreset_map_release u_map\b' $@.part) -eq 3 ]
	mv $@.part $@

$(addprefix unit-equiv-proof-,$(UNIT_INDUCTION)): unit-equiv-proof-%: $(UNIT_INDUCTION_RELEASE)
	@start=$$SECONDS; status=0; $(call unit_induction,$*,induction_$*,$(UNIT_EQUIV_RTL)rtl) || status=$$?; \
	  grep -E 'summary: engine|DONE|ERROR' $(UNIT_EQUIV_DIR)/induction_$*.log | sed 's/^SBY [0-9:]* //'; \
	  echo "$* proof: exit $$status, $$((SECONDS - start)) s"; exit $$status

# A copy must end with a counterexample (exit 2), not with an error, a time-out or no answer.
$(addprefix unit-equiv-reject-,$(UNIT_INDUCTION)): unit-equiv-reject-%: $(UNIT_INDUCTION_RELEASE)
	$(call unit_copy,$*)
	@start=$$SECONDS; status=0; $(call unit_induction,$*,induction_copy_$*,$(UNIT_EQUIV_DIR)/copy_$*/rtl) || status=$$?; \
	  grep -E 'summary: engine|DONE|ERROR' $(UNIT_EQUIV_DIR)/induction_copy_$*.log | sed 's/^SBY [0-9:]* //'; \
	  echo "$* copy: $$([ $$status -eq 2 ] && echo rejected || echo 'not rejected'), $$((SECONDS - start)) s"; [ $$status -eq 2 ]

.PHONY: unit-equiv unit-equiv-bad
