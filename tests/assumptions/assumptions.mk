# ASSUMPTIONS OF THE MUTANT PROOFS
# The rate-match, REG walk and DMRS reset miters assume things of their units' inputs. The checker,
# bound into the RTL, checks each assumption on the real signals in every cycle of every bench
# run. The sign-off bench stays without it, since sign-off bars a bench that reaches into the design.
ASSUMPTION_DIR := $(BUILD)/assumptions
ASSUMPTION_SOURCES := tests/assumptions/assumption_checker.sv tests/assumptions/assumption_bind.sv
ASSUMPTION_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
ASSUMPTION_TESTS := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null))

ASSUMPTION_CHECKS := rate_match.selects_one_hot rate_match.n128_regs_present rate_match.n128_six_regs \
  reg_fmt.ready_one_lane reg_fmt.flag_high_running \
  dmrs_reset.start_spacing dmrs_reset.request_started dmrs_reset.read_started

# reset_sweep resets the core around APB accesses and sends no DCI, and collide sends none at AL 1,
# so these checks have nothing to see there. Every other zero count fails.
ASSUMPTION_IDLE := $(addprefix reset_sweep:,$(filter-out reg_fmt.ready_one_lane,$(ASSUMPTION_CHECKS))) \
  collide:rate_match.n128_regs_present collide:rate_match.n128_six_regs

# $(call assumption_files,RTL_FOLDER,FILE_LIST)
assumption_files = printf '%s\n' $(MACRO_MODELS) $(addprefix $(1),$(RTL_FILES)) $(ASSUMPTION_BENCH) $(ASSUMPTION_SOURCES) > $(2)

# $(call assumption_report,FOLDER,RUNS,OPTIONS)
assumption_report = python3 scripts/assumption_report.py --dir $(1) --runs $(2) \
  --checks $(ASSUMPTION_CHECKS) --idle $(ASSUMPTION_IDLE) $(3)

# EVERY BENCH RUN
assumption-files:
	rm -rf $(ASSUMPTION_DIR)/design
	mkdir -p $(ASSUMPTION_DIR)/design
	$(call assumption_files,,$(ASSUMPTION_DIR)/design/files.f)

# A run always ends with a status file, so that the report sees every run.
assumption-run-%: assumption-files
	status=0; $(call BENCH_SIM,$(ASSUMPTION_DIR)/design/files.f,pdcch_tx_tb,+test=$*,$(ASSUMPTION_DIR)/design/$*.log) \
	  || status=$$?; echo $$status > $(ASSUMPTION_DIR)/design/$*.status

assumption-sim: $(addprefix assumption-run-,$(ASSUMPTION_TESTS))
	$(call assumption_report,$(ASSUMPTION_DIR)/design,$(ASSUMPTION_TESTS))

# PATCHED COPIES
# Each patch breaks one assumption in a copy of the RTL, and the checker must report exactly the
# checks listed for it, with the bench verdict listed beside them. A copy whose walk waits for a
# DMRS flag that never rises stalls until the bench's watchdog, about two seconds.
# patch:bench run:bench verdict:checks that must fail
ASSUMPTION_BAD := \
  grid_writer_ready_gap:basic:pass:reg_fmt.ready_one_lane \
  lane_prep_length_two_hot:basic:pass:rate_match.selects_one_hot \
  coreset_map_count_late:basic:fail:rate_match.n128_regs_present \
  lane_prep_n128_al2:basic:fail:rate_match.n128_six_regs \
  dmrs_gen_flag_from_pending:basic:fail:reg_fmt.flag_high_running \
  slot_ctrl_start_twice:basic:pass:dmrs_reset.start_spacing \
  lane_reg_fmt_request_in_reset:reset_all:pass:dmrs_reset.request_started \
  slot_ctrl_no_dmrs_start:basic:fail:reg_fmt.flag_high_running,dmrs_reset.read_started

# A stalled walk requests nothing, and the last copy starts no DMRS run at all.
ASSUMPTION_BAD_IDLE := dmrs_gen_flag_from_pending:dmrs_reset.request_started \
  slot_ctrl_no_dmrs_start:dmrs_reset.request_started slot_ctrl_no_dmrs_start:dmrs_reset.start_spacing

ASSUMPTION_BAD_DIR := $(ASSUMPTION_DIR)/bad
ASSUMPTION_BAD_PATCHES := $(foreach entry,$(ASSUMPTION_BAD),$(firstword $(subst :, ,$(entry))))

# $(call assumption_bad_run,PATCH)
assumption_bad_run = $(word 2,$(subst :, ,$(filter $(1):%,$(ASSUMPTION_BAD))))

assumption-bad-%: tests/assumptions/%.patch
	$(call patched_rtl,$(ASSUMPTION_BAD_DIR)/$*,$<)
	$(call assumption_files,$(ASSUMPTION_BAD_DIR)/$*/,$(ASSUMPTION_BAD_DIR)/$*/files.f)
	test -n "$(call assumption_bad_run,$*)"
	status=0; $(call BENCH_SIM,$(ASSUMPTION_BAD_DIR)/$*/files.f,pdcch_tx_tb,+test=$(call assumption_bad_run,$*),$(ASSUMPTION_BAD_DIR)/$*/$(call assumption_bad_run,$*).log) \
	  || status=$$?; echo $$status > $(ASSUMPTION_BAD_DIR)/$*/$(call assumption_bad_run,$*).status

# CI calls this target without -j, so the copies are run two at a time from here.
assumption-sim-bad:
	rm -rf $(ASSUMPTION_BAD_DIR)
	$(MAKE) --no-print-directory -j2 $(addprefix assumption-bad-,$(ASSUMPTION_BAD_PATCHES))
	python3 scripts/assumption_report.py --dir $(ASSUMPTION_BAD_DIR) --patched $(ASSUMPTION_BAD) \
	  --checks $(ASSUMPTION_CHECKS) --idle $(ASSUMPTION_BAD_IDLE)

.PHONY: assumption-files assumption-sim assumption-sim-bad
