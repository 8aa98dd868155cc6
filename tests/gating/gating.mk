# CLOCK GATING CHECKS
# The checks sample the ungated clocks and are bound into the RTL by the bind files beside them, in
# every bench run. The sign-off bench stays without them, since sign-off bars a bench that reaches
# into the design. port_trace.sv is bound only by the trace comparison.
GATING_DIR := $(BUILD)/gating
GATING_SOURCES := tests/gating/gating_checks.sv \
  $(filter-out tests/gating/gating_checks.sv tests/gating/port_trace.sv,$(sort $(wildcard tests/gating/*.sv)))
GATING_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
GATING_TESTS := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null))
GATING_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
GATING_PREFIX := pdcch_tx_tb.dut.

# Register groups that stay ungated, or gated without a hold check, one "GROUP: reason" a line.
# The report prints them.
define GATING_EXEMPT
scan.look_entry: loads on word_valid and is read by the pick stage only while look_valid is high
scan.pick_entry: loads on look_valid and is read by the mark stage only while pick_valid is high
scan.position: mark_middle and mark_low load on pick_valid, and outside mark_valid every mark_high bit is zero
fill.split: split_bits, split_rank and split_count load on prepare and are read only while split_valid is high
fill.group: group_bits, group_rank and group_count load on split_valid and are read only while group_valid is high
ingress.data_q: loads when a beat can be taken (dci_valid and ready_q) and is read only on a taken beat
writer.incoming: loads with a REG taken (reg_valid and reg_ready) and is read only with incoming_valid
writer.stage_write: loads with a push and is read only with stage_valid
writer.port: each bank's bank_waddr, bank_wdata and bank_whalf load with the bank's next write, and the bank ignores them without bank_wen
dmrs.request: req_rb, pick_offset and pick_state load with dreq_valid and are read only with req_valid
dmrs.stages: the selection and each jump stage load with the valid of the stage before, and dmrs_bits is zero without valid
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
# patch:bench run:bench verdict:checks that must fail
GATING_BAD := \
  bank_write_gate_closed:basic:fail:g_bank[0].u_bank.u_check_write \
  table_gate_closed:basic:fail:table \
  register_gate_no_reset:reset_sweep:pass:slot_ctrl.active

GATING_BAD_DIR := $(GATING_DIR)/bad
GATING_BAD_PATCHES := $(foreach entry,$(GATING_BAD),$(firstword $(subst :, ,$(entry))))

# $(call gating_bad_run,PATCH)
gating_bad_run = $(word 2,$(subst :, ,$(filter $(1):%,$(GATING_BAD))))

gating-bad-%: tests/gating/%.patch
	$(call patched_rtl,$(GATING_BAD_DIR)/$*,$<)
	$(call gating_files,$(GATING_BAD_DIR)/$*/,$(GATING_BAD_DIR)/$*/files.f)
	test -n "$(call gating_bad_run,$*)"
	$(call gating_run,$(GATING_BAD_DIR)/$*,$(call gating_bad_run,$*))

gating-sim-bad:
	rm -rf $(GATING_BAD_DIR)
	$(MAKE) --no-print-directory -j2 $(addprefix gating-bad-,$(GATING_BAD_PATCHES))
	python3 scripts/gating_report.py --dir $(GATING_BAD_DIR) --prefix $(GATING_PREFIX) \
	  --patched $(foreach entry,$(GATING_BAD),'$(entry)')

# PORT TRACES
VERILATOR_EXE ?= verilator

# The same bench in Verilator, built with the options of sign-off's bench build, in two states
# with unique random initial values. The build takes two threads. It is optimized at -O1 as sign-off's
# is: at -O0 it builds in 72 s instead of about 190 s, but the errors run then takes 87 s instead of 5 s.
# $(call BENCH_VERILATOR_BUILD,FILE_LIST,TOP,OBJ_DIR,LOG)
BENCH_VERILATOR_BUILD = timeout $(CHECK_TIMEOUT) $(VERILATOR_EXE) --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module $(2) --Mdir $(3) -o bench -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
  -f $(1) > $(4) 2>&1

# $(call BENCH_VERILATOR,BINARY,PLUSARGS,LOG)
BENCH_VERILATOR = timeout $(BENCH_TIMEOUT) $(1) +verilator+seed+1 $(2) > $(3) 2>&1

# Gating must move no value at the ports. Every bench run is traced at the ports on release 1.0's
# RTL and on the working RTL, in the simulator and in Verilator, and the four traces of a run must
# agree line for line.
GATING_RELEASE := 5700f43
GATING_TRACE_DIR := $(GATING_DIR)/trace
GATING_TRACE_VERSIONS := release work
GATING_TRACE_PAIRS := release/simulator:work/simulator release/verilator:work/verilator \
  release/simulator:release/verilator work/simulator:work/verilator
GATING_RELEASE_FILES = $(shell git show $(GATING_RELEASE):design.json 2>/dev/null \
  | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2>/dev/null)

# $(call gating_trace_files,FOLDER,RTL_FOLDER,RTL_FILES)
gating_trace_files = printf '%s\n' $(MACRO_MODELS) $(addprefix $(2),$(3)) $(GATING_BENCH) tests/gating/port_trace.sv \
  > $(1)/files.f

# A missing commit fails here, and nothing is traced.
# $(call gating_release_rtl,FOLDER)
gating_release_rtl = mkdir -p $(1)/release && \
  git archive -o $(1)/release/rtl.tar $(GATING_RELEASE) rtl && \
  tar -x -f $(1)/release/rtl.tar -C $(1)/release && \
  test -n "$(GATING_RELEASE_FILES)" && \
  $(call gating_trace_files,$(1)/release,$(1)/release/,$(filter-out models/%,$(GATING_RELEASE_FILES)))

# $(call gating_trace_sim,FOLDER,RUN)
gating_trace_sim = mkdir -p $(1)/simulator && status=0; \
  $(call BENCH_SIM,$(1)/files.f,pdcch_tx_tb,+test=$(2) +period_ns=$(GATING_PERIOD) +port_trace=$(1)/simulator/$(2).trace,$(1)/simulator/$(2).log) \
  || status=$$?; echo $$status > $(1)/simulator/$(2).status

# $(call gating_trace_verilator,FOLDER,RUN)
gating_trace_verilator = status=0; \
  $(call BENCH_VERILATOR,$(1)/verilator/obj/bench,+test=$(2) +period_ns=$(GATING_PERIOD) +port_trace=$(1)/verilator/$(2).trace,$(1)/verilator/$(2).log) \
  || status=$$?; echo $$status > $(1)/verilator/$(2).status

gating-trace-rtl:
	rm -rf $(GATING_TRACE_DIR)
	$(call gating_release_rtl,$(GATING_TRACE_DIR))
	mkdir -p $(GATING_TRACE_DIR)/work
	$(call gating_trace_files,$(GATING_TRACE_DIR)/work,,$(RTL_FILES))

# One Verilator build for each RTL version
gating-trace-build-%:
	mkdir -p $(GATING_TRACE_DIR)/$*/verilator
	$(call BENCH_VERILATOR_BUILD,$(GATING_TRACE_DIR)/$*/files.f,pdcch_tx_tb,$(GATING_TRACE_DIR)/$*/verilator/obj,$(GATING_TRACE_DIR)/$*/verilator/build.log) \
	  || { tail -20 $(GATING_TRACE_DIR)/$*/verilator/build.log; exit 1; }

# Runs as gating-trace-SIMULATOR-VERSION-RUN
gating_trace_version = $(firstword $(subst -, ,$(1)))
gating_trace_test = $(patsubst $(call gating_trace_version,$(1))-%,%,$(1))

gating-trace-simulator-%:
	$(call gating_trace_sim,$(GATING_TRACE_DIR)/$(call gating_trace_version,$*),$(call gating_trace_test,$*))

gating-trace-verilator-%:
	$(call gating_trace_verilator,$(GATING_TRACE_DIR)/$(call gating_trace_version,$*),$(call gating_trace_test,$*))

# The two Verilator builds take two threads each, and then the runs go two at a time.
gating-trace: gating-trace-rtl
	$(MAKE) --no-print-directory -j2 $(addprefix gating-trace-build-,$(GATING_TRACE_VERSIONS))
	$(MAKE) --no-print-directory -j2 \
	  $(foreach simulator,simulator verilator,$(foreach version,$(GATING_TRACE_VERSIONS),$(foreach test,$(GATING_TESTS),gating-trace-$(simulator)-$(version)-$(test))))
	python3 scripts/port_trace_compare.py --dir $(GATING_TRACE_DIR) --runs $(GATING_TESTS) --compare $(GATING_TRACE_PAIRS)

# The table gate held closed must show at the ports of the basic run, so this target passes only
# when the comparison fails.
GATING_TRACE_BAD_DIR := $(GATING_DIR)/trace_bad

gating-trace-bad: tests/gating/table_gate_closed.patch
	rm -rf $(GATING_TRACE_BAD_DIR)
	$(call gating_release_rtl,$(GATING_TRACE_BAD_DIR))
	$(call patched_rtl,$(GATING_TRACE_BAD_DIR)/patched,$<)
	$(call gating_trace_files,$(GATING_TRACE_BAD_DIR)/patched,$(GATING_TRACE_BAD_DIR)/patched/,$(RTL_FILES))
	$(call gating_trace_sim,$(GATING_TRACE_BAD_DIR)/release,basic)
	$(call gating_trace_sim,$(GATING_TRACE_BAD_DIR)/patched,basic)
	python3 scripts/port_trace_compare.py --dir $(GATING_TRACE_BAD_DIR) --runs basic \
	  --compare release/simulator:patched/simulator --verdict patched/simulator:fail --differ

.PHONY: gating-files gating-sim gating-sim-bad gating-trace-rtl gating-trace gating-trace-bad
