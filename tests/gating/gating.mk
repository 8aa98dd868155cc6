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

# Gated register groups without a hold check, one "UNIT.GROUP: reason" a line, named after their gate
# (u_GROUP_gate under the unit's instance u_UNIT). The report prints them, and fails on a name without a
# gate, on a listed group that is still checked, and on a group gate that is neither checked nor listed.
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
dmrs.select: x2[0], upper[0] and low_pick load with req_valid, and dmrs_bits is zero without valid
dmrs.first: x1[1], x2[1] and upper[1] load with valid[0], and dmrs_bits is zero without valid
dmrs.stage: each jump stage s loads with valid[s - 1], and dmrs_bits is zero without valid
code.desc: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_code against release 1.1
code.word: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_code against release 1.1
crc.chunk: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_crc against release 1.1
crc.state: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_crc against release 1.1
input_il.pointer: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_input_il against release 1.1
input_il.cprime: loads only with its gate open, no hold path but for the bits outside the write; covered by the unit equivalence proof of lane_input_il against release 1.1
scan.info: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_scan against release 1.1
fill.info_shift: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_fill against release 1.1
fill.cprime_shift: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_fill against release 1.1
polar.d: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_polar against release 1.1
prep.header: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_prep against release 1.1
map.request: loads only with its gate open, no hold path; covered by the unit equivalence proof of coreset_map against release 1.1
map.divide: loads only with its gate open, no hold path but for span, rows, bundles_total and bundles_dci in DIVIDE and columns and c_first in DERIVE; covered by the unit equivalence proof of coreset_map against release 1.1
map.index: loads only with its gate open, no hold path; covered by the unit equivalence proof of coreset_map against release 1.1
map.groups_left: loads only with its gate open, no hold path; covered by the unit equivalence proof of coreset_map against release 1.1
map.put: loads only with its gate open, no hold path; covered by the unit equivalence proof of coreset_map against release 1.1
map.result: loads only with its gate open, no hold path but for the fields that a put step leaves; covered by the unit equivalence proof of coreset_map against release 1.1
rate_match.cb: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_rate_match against release 1.1
scramble.gold: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_scramble against release 1.1
reg_fmt.dci: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_reg_fmt against release 1.1
reg_fmt.walk: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_reg_fmt against release 1.1
reg_fmt.request: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_reg_fmt against release 1.1
reg_fmt.entry: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_reg_fmt against release 1.1
reg_fmt.entry_dmrs: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_reg_fmt against release 1.1
reg_fmt.output: loads only with its gate open, no hold path; covered by the unit equivalence proof of lane_reg_fmt against release 1.1
ingress.beat0: loads only with its gate open, no hold path; covered by the unit equivalence proof of dci_ingress against release 1.1
ingress.beat1: loads only with its gate open, no hold path; covered by the unit equivalence proof of dci_ingress against release 1.1
ingress.beat2: loads only with its gate open, no hold path; covered by the unit equivalence proof of dci_ingress against release 1.1
ingress.desc: loads only with its gate open, no hold path; covered by the unit equivalence proof of dci_ingress against release 1.1
ingress.queue_desc: loads only with its gate open, no hold path; covered by the unit equivalence proof of dci_ingress against release 1.1
slot_ctrl.dropped: loads its reset value or its data only with its gate open, no hold path; covered by the unit equivalence proof of slot_ctrl against release 1.1
slot_ctrl.status_word: loads its reset value or its data only with its gate open, no hold path; covered by the unit equivalence proof of slot_ctrl against release 1.1
slot_ctrl.group_part: loads only with its gate open, no hold path; covered by the unit equivalence proof of slot_ctrl against release 1.1
slot_ctrl.group_low: loads only with its gate open, no hold path; covered by the unit equivalence proof of slot_ctrl against release 1.1
slot_ctrl.group_count: loads only with its gate open, no hold path; covered by the unit equivalence proof of slot_ctrl against release 1.1
dmrs.id: loads only with its gate open, no hold path; covered by the unit equivalence proof of dmrs_gen against release 1.1
dmrs.symbol_base: loads only with its gate open, no hold path; covered by the unit equivalence proof of dmrs_gen against release 1.1
dmrs.product: loads only with its gate open, no hold path; covered by the unit equivalence proof of dmrs_gen against release 1.1
dmrs.symbol_product: loads only with its gate open, no hold path; covered by the unit equivalence proof of dmrs_gen against release 1.1
dmrs.x2_state: loads only with its gate open, no hold path; covered by the unit equivalence proof of dmrs_gen against release 1.1
writer.held: loads only with its gate open, no hold path; covered by the unit equivalence proof of grid_writer against release 1.1
cfg.tbl_wdata: loads only with its gate open, no hold path; covered by the unit equivalence proof of cfg_regs against release 1.1
cfg.stage_low: loads its reset value or its data only with its gate open, no hold path; covered by the unit equivalence proof of cfg_regs against release 1.1
cfg.shift: loads its reset value or its data only with its gate open, no hold path; covered by the unit equivalence proof of cfg_regs against release 1.1
cfg.dmrs_id: loads its reset value or its data only with its gate open, no hold path; covered by the unit equivalence proof of cfg_regs against release 1.1
cfg.carrier_rb: loads its reset value or its data only with its gate open, no hold path; covered by the unit equivalence proof of cfg_regs against release 1.1
cfg.drop_count: loads its reset value or its data only with its gate open, no hold path; covered by the unit equivalence proof of cfg_regs against release 1.1
apb.caddr: loads only with its gate open, no hold path; covered by the unit equivalence proof of apb_if against release 1.1
apb.cwdata: loads only with its gate open, no hold path; covered by the unit equivalence proof of apb_if against release 1.1
apb.rdata_hold: loads only with its gate open, no hold path; covered by the unit equivalence proof of apb_if against release 1.1
read.bank_raddr: loads only with its gate open, no hold path but for the addresses of the banks that a request leaves; covered by the unit equivalence proof of grid_read against release 1.1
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

# EXEMPT LIST
# Run after gating-sim, on its logs: the report must reject an exempt group that is still checked, an
# exempt name without a gate and an exempt group left out of the list, each with exactly one failure.
GATING_EXEMPT_BAD_DIR := $(GATING_DIR)/exempt_bad

# $(call gating_exempt_bad,CASE,EXPECTED)
gating_exempt_bad = status=0; \
  python3 scripts/gating_report.py --dir $(GATING_DIR)/design --runs $(GATING_TESTS) --prefix $(GATING_PREFIX) \
    --exempt $(GATING_EXEMPT_BAD_DIR)/$(1).txt --idle $(GATING_EXEMPT_BAD_DIR)/idle.txt > $(GATING_EXEMPT_BAD_DIR)/$(1).log \
    || status=$$?; \
  grep '^FAIL' $(GATING_EXEMPT_BAD_DIR)/$(1).log; \
  [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(GATING_EXEMPT_BAD_DIR)/$(1).log)" -eq 1 ] \
    && grep -qF '$(2)' $(GATING_EXEMPT_BAD_DIR)/$(1).log

gating-exempt-bad-dir:
	rm -rf $(GATING_EXEMPT_BAD_DIR)
	mkdir -p $(GATING_EXEMPT_BAD_DIR)

# The lists are written when the recipe is expanded, after the folder rule has run.
gating-exempt-bad: gating-exempt-bad-dir
	$(file >$(GATING_EXEMPT_BAD_DIR)/exempt.txt,$(GATING_EXEMPT))
	$(file >$(GATING_EXEMPT_BAD_DIR)/idle.txt,$(GATING_IDLE))
	{ cat $(GATING_EXEMPT_BAD_DIR)/exempt.txt; echo 'map.busy: listed although checked'; } > $(GATING_EXEMPT_BAD_DIR)/checked.txt
	{ cat $(GATING_EXEMPT_BAD_DIR)/exempt.txt; echo 'scan.marks: a group that has no gate'; } > $(GATING_EXEMPT_BAD_DIR)/no_gate.txt
	grep -v '^code.desc:' $(GATING_EXEMPT_BAD_DIR)/exempt.txt > $(GATING_EXEMPT_BAD_DIR)/left_out.txt
	$(call gating_exempt_bad,checked,map.busy: exempted)
	$(call gating_exempt_bad,no_gate,scan.marks: exempted)
	$(call gating_exempt_bad,left_out,u_code.u_desc_gate: the gate of code.desc has neither)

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

.PHONY: gating-files gating-sim gating-exempt-bad-dir gating-exempt-bad gating-sim-bad gating-trace-rtl gating-trace gating-trace-bad
