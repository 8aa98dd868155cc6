# CLOCK GATING CHECKS
# The checks sample the ungated clocks and are bound into the RTL by the bind files beside them, in
# every bench run. The sign-off bench stays without them, since sign-off bars a bench that reaches
# into the design.
GATING_DIR := $(BUILD)/gating
GATING_SOURCES := tests/gating/gating_checks.sv \
  $(filter-out tests/gating/gating_checks.sv,$(sort $(wildcard tests/gating/*.sv)))
GATING_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
GATING_TESTS := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null))
GATING_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
GATING_PREFIX := pdcch_tx_tb.dut.

# Register groups that stay ungated, or gated without a hold check, one "GROUP: reason" a line.
# The report prints them.
define GATING_EXEMPT
endef

# Check instances whose gate no bench run closes, one "PATH: reason" a line, with the path below
# the design's top. Any other gate that never closes fails.
define GATING_IDLE
endef

# $(call gating_files,RTL_FOLDER,FILE_LIST)
gating_files = printf '%s\n' $(MACRO_MODELS) $(addprefix $(1),$(RTL_FILES)) $(GATING_BENCH) $(GATING_SOURCES) > $(2)

# $(call gating_run,FOLDER,RUN)
gating_run = status=0; $(call BENCH_SIM,$(1)/files.f,pdcch_tx_tb,+test=$(2) +period_ns=$(GATING_PERIOD),$(1)/$(2).log) \
  || status=$$?; echo $$status > $(1)/$(2).status

# EVERY BENCH RUN
gating-files:
	rm -rf $(GATING_DIR)/design
	mkdir -p $(GATING_DIR)/design
	$(call gating_files,,$(GATING_DIR)/design/files.f)

# A run always ends with a status file, so that the report sees every run.
gating-run-%:
	$(call gating_run,$(GATING_DIR)/design,$*)

# CI calls this target without -j, so the runs go two at a time from here.
gating-sim: gating-files
	$(MAKE) --no-print-directory -j2 $(addprefix gating-run-,$(GATING_TESTS))
	$(file >$(GATING_DIR)/design/exempt.txt,$(GATING_EXEMPT))
	$(file >$(GATING_DIR)/design/idle.txt,$(GATING_IDLE))
	python3 scripts/gating_report.py --dir $(GATING_DIR)/design --runs $(GATING_TESTS) --prefix $(GATING_PREFIX) \
	  --exempt $(GATING_DIR)/design/exempt.txt --idle $(GATING_DIR)/design/idle.txt

# PATCHED COPIES
# Each patch breaks one gate in a copy of the RTL, and the checks must report exactly the checks
# listed for it (by name, or by instance path for one instance), with the bench verdict beside them.
# A copy whose register gate enable lacks its reset term (register_gate_no_reset) joins the list
# with the register gates.
# patch:bench run:bench verdict:checks that must fail
GATING_BAD := \
  bank_write_gate_closed:basic:fail:g_bank[0].u_bank.u_check_write \
  table_gate_closed:basic:fail:table

GATING_BAD_DIR := $(GATING_DIR)/bad
GATING_BAD_PATCHES := $(foreach entry,$(GATING_BAD),$(firstword $(subst :, ,$(entry))))

# $(call gating_bad_run,PATCH)
gating_bad_run = $(word 2,$(subst :, ,$(filter $(1):%,$(GATING_BAD))))

gating-bad-%: tests/gating/%.patch
	rm -rf $(GATING_BAD_DIR)/$*
	mkdir -p $(GATING_BAD_DIR)/$*
	cp --parents $(RTL_FILES) $(GATING_BAD_DIR)/$*/
	patch -s -d $(GATING_BAD_DIR)/$* -p1 < $<
	$(call gating_files,$(GATING_BAD_DIR)/$*/,$(GATING_BAD_DIR)/$*/files.f)
	test -n "$(call gating_bad_run,$*)"
	$(call gating_run,$(GATING_BAD_DIR)/$*,$(call gating_bad_run,$*))

gating-sim-bad:
	rm -rf $(GATING_BAD_DIR)
	$(MAKE) --no-print-directory -j2 $(addprefix gating-bad-,$(GATING_BAD_PATCHES))
	python3 scripts/gating_report.py --dir $(GATING_BAD_DIR) --prefix $(GATING_PREFIX) \
	  --patched $(foreach entry,$(GATING_BAD),'$(entry)')

.PHONY: gating-files gating-sim gating-sim-bad
