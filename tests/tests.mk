# TESTS AND SIGN-OFF RUNS
SIGNOFF_CONFIG := signoff/pdcch_tx.toml
WHOLE_RUN_CONFIG := signoff/pdcch_tx.whole_run.toml
SIGNOFF_CORES ?= 8
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

test:
	bash scripts/ci.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/layout/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/layout/place.def --out $(BUILD)/signoff/early

.PHONY: test signoff-function signoff-early

# PATCHED COPIES OF THE RTL
# $(call patched_rtl,FOLDER,PATCH) copies every RTL file into FOLDER and applies the patch there.
define patched_rtl
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(RTL_FILES) $(1)/
	patch -s -d $(1) -p1 < $(2)
endef

-include tests/mutants/mutants.mk
-include tests/mutants/survivors_core.mk
-include tests/mutants/survivors_lane.mk
-include tests/mutants/survivors_release12.mk
-include tests/assumptions/assumptions.mk
-include tests/gating/gating.mk
-include tests/equiv/equiv.mk

# UNIT BENCHES
# Benches with a LANES parameter run at one and at two lanes.
UNIT_LISTS ?= $(sort $(wildcard tests/unit/*.f)) $(sort $(wildcard tests/model/*.f))
UNIT_DIR := $(BUILD)/unit

unit:
	@rm -rf $(UNIT_DIR); mkdir -p $(UNIT_DIR); \
	benches=0; failures=0; \
	for list in $(UNIT_LISTS); do \
	  name=$$(basename $$list .f); \
	  python3 scripts/flist.py $$list > $(UNIT_DIR)/$$name.f && top=$$(python3 scripts/flist.py --top $$list) || exit 1; \
	  lanes=""; \
	  if grep -q 'parameter int LANES' $$(tail -1 $(UNIT_DIR)/$$name.f); then lanes="1 2"; fi; \
	  for count in $${lanes:-0}; do \
	    run=$$name$${lanes:+_lanes$$count}; \
	    start=$$SECONDS; \
	    $(call UNIT_SIM,$(UNIT_DIR)/$$name.f,$$top,$${lanes:+$$count},$(UNIT_DIR)/$$run.log); \
	    status=$$?; \
	    summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(UNIT_DIR)/$$run.log | tail -1); \
	    benches=$$((benches + 1)); \
	    if [ $$status -ne 0 ] || [ -z "$$summary" ] || [ "$${summary##*, }" != "0 failed" ]; then \
	      failures=$$((failures + 1)); \
	      printf '%-24s %s (exit %d, %d s) FAIL, see %s\n' $$run "$${summary:-no summary}" $$status $$((SECONDS - start)) $(UNIT_DIR)/$$run.log; \
	    else \
	      printf '%-24s %s (%d s)\n' $$run "$$summary" $$((SECONDS - start)); \
	    fi; \
	  done; \
	done; \
	echo "$$((benches - failures)) of $$benches benches passed"; \
	[ $$failures -eq 0 ] && [ $$benches -gt 0 ]

# LAYOUT NETLISTS
# Any stage's database gives its netlist (place.v, route.v), so the equivalence check
# and the scan simulation see the stitched chains and the layout's repairs.
PLACE_NETLIST := $(LAYOUT_DIR)/place.v

$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.odb flow/write_netlist.tcl
	rm -f $@
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=$*_netlist \
	  NETLIST_ODB=$(abspath $<) NETLIST_FILE=$(abspath $@)
	test -s $@

place-netlist: $(PLACE_NETLIST)

# PLACED NETLIST EQUIVALENCE
# The last netlist of the landing flow against the RTL, with scan_en held low and the
# scan outputs left out. The second target changes one gate in front of dci_ready and
# passes only if the check rejects the copy.
EQUIV_PLACE_DIR := $(BUILD)/equiv_place

equiv-place: $(PLACE_NETLIST) $(SYNTH_NETLIST)
	$(call EQUIV,$(PLACE_NETLIST),$(EQUIV_PLACE_DIR)/placed,$(EQUIV_HINTS),1)

equiv-place-bad: $(PLACE_NETLIST) $(SYNTH_NETLIST)
	mkdir -p $(EQUIV_PLACE_DIR)
	python3 scripts/break_netlist.py $(PLACE_NETLIST) $(EQUIV_PLACE_DIR)/changed_gate.v --gate-behind dci_ready
	$(call EQUIV_REJECTS,$(EQUIV_PLACE_DIR)/changed_gate.v,$(EQUIV_PLACE_DIR)/changed_gate,$(EQUIV_HINTS),1)

# CELL MODELS FOR NETLIST SIMULATION
# Logic cells and flops are written from the Liberty functions of the libraries that
# synthesis reads. The clock gate, which Liberty describes by a state table, and the
# SRAMs come from models/.
YOSYS_EXE ?= yosys
GATE_MODELS := $(BUILD)/checks/cells.v
MACRO_MODELS := $(addprefix models/,ICGx1_ASAP7_75t_L.v icg_drives.v fakeram7_128x64.v fakeregfile_128x64.v)

$(GATE_MODELS): tools/tools.mk
	mkdir -p $(dir $@)
	TMPDIR=/tmp $(YOSYS_EXE) -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part"
	mv $@.part $@

# SCAN SHIFT
# Every chain of the stitched netlist is shifted in shift mode and its length compared
# with the stitching report. SCAN_NETLIST and SCAN_REPORT take a later netlist of the
# same layout. The second target crosses chains 0 and 1 at their 100th flop, which keeps
# both lengths, and passes only if exactly those two chains fail.
SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_REPORT ?= $(LAYOUT_DIR)/logs/asap7/$(TOP)/base/3_3_place_gp.log
SCAN_DIR := $(BUILD)/checks/scan

# $(call SCAN_FILES,NETLIST,FILE_LIST)
SCAN_FILES = printf '%s\n' rtl/pdcch_pkg.sv $(GATE_MODELS) $(MACRO_MODELS) $(1) tests/scan/scan_shift_tb.sv > $(2)

scan-sim: $(SCAN_NETLIST) $(GATE_MODELS) tests/scan/scan_shift_tb.sv
	rm -rf $(SCAN_DIR)/stitched
	mkdir -p $(SCAN_DIR)/stitched
	$(call SCAN_FILES,$(SCAN_NETLIST),$(SCAN_DIR)/stitched/files.f)
	$(call CHECK_SIM,$(SCAN_DIR)/stitched/files.f,scan_shift_tb,$(SCAN_DIR)/stitched/sim.log) || { tail -20 $(SCAN_DIR)/stitched/sim.log; exit 1; }
	grep '^FAIL' $(SCAN_DIR)/stitched/sim.log || true
	python3 scripts/scan_lengths.py --log $(SCAN_DIR)/stitched/sim.log --report $(SCAN_REPORT) --config flow/config.mk

scan-sim-bad: $(SCAN_NETLIST) $(GATE_MODELS) tests/scan/scan_shift_tb.sv
	rm -rf $(SCAN_DIR)/crossed
	mkdir -p $(SCAN_DIR)/crossed
	python3 scripts/break_netlist.py $(SCAN_NETLIST) $(SCAN_DIR)/crossed/netlist.v --swap-si 0:100 1:100
	$(call SCAN_FILES,$(SCAN_DIR)/crossed/netlist.v,$(SCAN_DIR)/crossed/files.f)
	$(call CHECK_SIM,$(SCAN_DIR)/crossed/files.f,scan_shift_tb,$(SCAN_DIR)/crossed/sim.log) || true
	grep '^FAIL' $(SCAN_DIR)/crossed/sim.log || true
	grep -q '^FAIL chain 0:' $(SCAN_DIR)/crossed/sim.log
	grep -q '^FAIL chain 1:' $(SCAN_DIR)/crossed/sim.log
	grep -q ', 2 failed$$' $(SCAN_DIR)/crossed/sim.log

# RESET
# The RTL and the synthesized netlist from X, with every reset held its minimum. A netlist with
# spare flops has each of them checked at 0 after its first clock edge.
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_DIR := $(BUILD)/checks/reset
# The RTL that the reset and capture simulations run beside a netlist, the patched copies for an ECO.
SIM_RTL_FILES ?= $(RTL_FILES)

# $(call RESET_FILES,DIR,DESIGN FILES) lists the files of one run, with the include of its spare checks
RESET_FILES = { echo "+incdir+$(1)"; printf '%s\n' $(2) tests/reset/reset_tb.sv; } > $(1)/files.f

reset-sim: $(RESET_NETLIST) $(GATE_MODELS) tests/reset/reset_tb.sv tests/reset/spare_checks.py
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)/rtl $(RESET_DIR)/netlist
	python3 tests/reset/spare_checks.py $(RESET_DIR)/rtl/spare_checks.svh
	python3 tests/reset/spare_checks.py $(RESET_DIR)/netlist/spare_checks.svh --netlist $(RESET_NETLIST)
	$(call RESET_FILES,$(RESET_DIR)/rtl,$(MACRO_MODELS) $(SIM_RTL_FILES))
	$(call RESET_FILES,$(RESET_DIR)/netlist,rtl/pdcch_pkg.sv $(GATE_MODELS) $(MACRO_MODELS) $(RESET_NETLIST))
	status=0; \
	for design in rtl netlist; do \
	  $(call CHECK_SIM,$(RESET_DIR)/$$design/files.f,reset_tb,$(RESET_DIR)/$$design.log) || status=1; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RESET_DIR)/$$design.log | tail -1); \
	  grep '^FAIL' $(RESET_DIR)/$$design.log; \
	  grep -E '^[0-9]+ of [0-9]+ spare flops' $(RESET_DIR)/$$design.log || status=1; \
	  echo "$$design: $${summary:-no summary}"; \
	  [ "$${summary##*, }" = "0 failed" ] || status=1; \
	done; \
	exit $$status

# SPARE FLOP TIED HIGH
# $(call TIE_SPARE_HIGH,NETLIST,COPY) moves the D of the netlist's first spare flop from its
# group's TIELO to its TIEHI in the copy, and writes the flop's name to COPY.flop.
TIE_SPARE_HIGH = flop=$$(sed -n 's/^ *SDFH[A-Za-z0-9_]* \(spare_[0-9]*_flop\) (.*/\1/p' $(1) | head -1); \
  test -n "$$flop" || { echo "no spare flop in $(1)"; exit 1; }; \
  group=$${flop%_flop}; \
  sed -e "s/^\( *wire \)$${group}_low;/&\n\1$${group}_high;/" \
    -e "s/^\( *TIEHI[A-Za-z0-9_]* $${group}_tiehi \)();/\1(.H($${group}_high));/" \
    -e "/^ *SDFH[A-Za-z0-9_]* $$flop (/,/;/s/\.D($${group}_low)/.D($${group}_high)/" $(1) > $(2); \
  [ $$(grep -c "\b$${group}_high\b" $(2)) -eq 3 ] || { echo "$(2): $$flop not tied high"; exit 1; }; \
  echo "$$flop: D tied high in $(2)"; \
  echo $$flop > $(2).flop

# The run on such a copy must fail at that flop's first clock edge and at the end, and nowhere
# else. RESET_NETLIST must then name a netlist of the layout, since synthesis adds no spares.
RESET_BAD_DIR := $(BUILD)/checks/reset_spare_high

reset-sim-bad: $(RESET_NETLIST) $(GATE_MODELS) tests/reset/reset_tb.sv tests/reset/spare_checks.py
	rm -rf $(RESET_BAD_DIR)
	mkdir -p $(RESET_BAD_DIR)
	$(call TIE_SPARE_HIGH,$(RESET_NETLIST),$(RESET_BAD_DIR)/netlist.v)
	python3 tests/reset/spare_checks.py $(RESET_BAD_DIR)/spare_checks.svh --netlist $(RESET_BAD_DIR)/netlist.v
	$(call RESET_FILES,$(RESET_BAD_DIR),rtl/pdcch_pkg.sv $(GATE_MODELS) $(MACRO_MODELS) $(RESET_BAD_DIR)/netlist.v)
	! $(call CHECK_SIM,$(RESET_BAD_DIR)/files.f,reset_tb,$(RESET_BAD_DIR)/sim.log)
	grep '^FAIL' $(RESET_BAD_DIR)/sim.log
	flop=$$(cat $(RESET_BAD_DIR)/netlist.v.flop); \
	grep -q "^FAIL [0-9]* ps: $$flop holds 1 after its first clock edge," $(RESET_BAD_DIR)/sim.log && \
	grep -q "^FAIL [0-9]* ps: $$flop holds 1 at the end of the run," $(RESET_BAD_DIR)/sim.log && \
	! grep '^FAIL' $(RESET_BAD_DIR)/sim.log | grep -vF ": $$flop holds 1 "

.PHONY: unit place-netlist equiv-place equiv-place-bad scan-sim scan-sim-bad reset-sim reset-sim-bad

-include tests/capture/capture.mk

# SLVT SHARE
SLVT_NETLIST ?= $(SYNTH_NETLIST)

slvt-share: $(SLVT_NETLIST)
	python3 scripts/slvt_share.py $(addprefix --macro ,$(CELL_MACROS)) $(SLVT_NETLIST)

# The case holds two SLVT cells of four, so the check must reject it.
slvt-share-bad:
	! python3 scripts/slvt_share.py tests/cases/slvt_heavy.v

# RELEASE 1.4 SIGN-OFF
# Rebuilds the layout to GDS, adds the input hold stage's delay cells and signs off release
# 1.4's layout in all four modes. The project's own checks, the breakdown, the
# measurements for chip integration, the hand-off views with their check and the capture
# simulation run on the same layout. Every step runs, and the exit status counts them all.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
CTS_LOG := $(LAYOUT_DIR)/logs/asap7/$(TOP)/base/4_1_cts.log

signoff-base: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory power-whole-run || status=1; \
	$(MAKE) --no-print-directory check-cells CHECK_NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory slvt-share SLVT_NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_NETLIST) SCAN_REPORT=$(CTS_LOG) || status=1; \
	$(MAKE) --no-print-directory reset-sim reset-sim-bad RESET_NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan-view-bad capture-sim capture-sim-bad CAPTURE_NETLIST=$(ECO_NETLIST) || status=1; \
	scripts/check_floorplan.py --def $(ECO_DIR)/final.def --config flow/config.mk \
	  --pins flow/pin_order.cfg --lef $(FLOW_HOME)/platforms/asap7/lef || status=1; \
	python3 scripts/hold_buffers.py --max $(HOLD_BUFFERS_MAX) $(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory clock-pins clock-pins-bad || status=1; \
	$(MAKE) --no-print-directory hold-buffers-bad || status=1; \
	$(MAKE) --no-print-directory spare-spread spare-spread-bad || status=1; \
	$(MAKE) --no-print-directory doc-check doc-check-bad || status=1; \
	$(MAKE) --no-print-directory breakdown breakdown-bad BREAKDOWN_LAYOUT=$(ECO_DIR) BREAKDOWN_NAME=release \
	  BREAKDOWN_SIGNOFF=$(SIGNOFF_OUT)/report.json || status=1; \
	$(MAKE) --no-print-directory ir-slow-window || status=1; \
	$(MAKE) --no-print-directory measure measure-bad || status=1; \
	$(MAKE) --no-print-directory views views-check views-check-bad views-shift-flat views-shift-flat-bad \
	  VIEWS_LAYOUT=$(ECO_DIR) VIEWS_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	exit $$status

# Release 1.0's count, which the layout must not pass. The check must reject the routed
# netlist against one buffer fewer.
HOLD_BUFFERS_MAX := 2939

hold-buffers-bad: $(ECO_NETLIST)
	count=$$(python3 scripts/hold_buffers.py $(ECO_NETLIST) | sed -n 's/.*hold buffers \([0-9]*\),.*/\1/p'); \
	test -n "$$count" && ! python3 scripts/hold_buffers.py --max $$((count - 1)) $(ECO_NETLIST)

# Every SRAM clock pin within 10 ps of its clock's register mean at the slow corner, after the
# tree and at the final step, and the read port's rd_clk mean not above release 1.1's 166 ps.
# The case holds one pin on each clock 35 and 63 ps late and a read port mean of 170 ps.
CLOCK_PINS = python3 scripts/clock_pins.py --max-offset 10 --max-read-mean 166
# The input hold stage's final step writes the report of the released layout.
GATE_REPORTS ?= $(LAYOUT_DIR)/reports/asap7/$(TOP)/base/4_cts_gates.rpt $(ECO_DIR)/reports/asap7/$(TOP)/base/6_final_gates.rpt

clock-pins: final eco
	$(CLOCK_PINS) $(GATE_REPORTS)

clock-pins-bad:
	! $(CLOCK_PINS) tests/cases/clock_gates_late.rpt

# The signed-off power is averaged over DCI traffic; this gives the figure over the whole
# workload run, table loading included, on the same layout.
# SIGNOFF_LAYOUT names the layout's folder, SIGNOFF_DESIGN and SIGNOFF_SYNTH its design description
# and reference netlist.
SIGNOFF_LAYOUT ?= $(ECO_DIR)
SIGNOFF_DESIGN ?= design.json
SIGNOFF_SYNTH  ?= $(SYNTH_NETLIST)
SIGNOFF_VARS = -D layout=$(SIGNOFF_LAYOUT) -D design=$(SIGNOFF_DESIGN) -D synth=$(SIGNOFF_SYNTH)

power-whole-run: eco
	signoff run $(WHOLE_RUN_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_VARS) --only power \
	  --out $(BUILD)/signoff/whole_run

# The static drop at the slow corner with the activity over DCI traffic, for the integration
# notes beside the signed-off typical figure.
SLOW_WINDOW_CONFIG := signoff/pdcch_tx.slow_window.toml

ir-slow-window: eco
	signoff run $(SLOW_WINDOW_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_VARS) --only power,ir \
	  --out $(BUILD)/signoff/slow_window

# SPARE GROUPS
# Every control register within 20 um of a complete spare group, on the released layout
# unless SPARE_DEF names another. The check must fail once the group whose loss hurts most
# is taken out of a copy of the DEF.
SPARE_DEF ?= $(ECO_DIR)/final.def
SPARE_SPREAD = python3 scripts/spare_spread.py --lef $(FLOW_HOME)/platforms/asap7/lef --config flow/config.mk
SPARE_BAD := $(BUILD)/spare_spread_bad

spare-spread: $(SPARE_DEF)
	$(SPARE_SPREAD) --def $(SPARE_DEF) --out $(basename $(SPARE_DEF))_spare_spread.txt

spare-spread-bad: $(SPARE_DEF)
	mkdir -p $(SPARE_BAD)
	$(SPARE_SPREAD) --def $(SPARE_DEF) --out $(SPARE_BAD)/layout.txt --take-out $(SPARE_BAD)/taken_out.def
	! $(SPARE_SPREAD) --def $(SPARE_BAD)/taken_out.def --out $(SPARE_BAD)/taken_out.txt

.PHONY: slvt-share slvt-share-bad signoff-base power-whole-run hold-buffers-bad ir-slow-window clock-pins clock-pins-bad \
        spare-spread spare-spread-bad

# SPARE USE AFTER AN ECO
# The spare cells that a metal-only change used, the groups it left incomplete and the control
# registers then beyond 20 um of a complete unused group. The report fails nothing, since the
# 20 um rule stays with spare-spread on the base layout.
SPARE_USE_DEF ?= $(IDLE_DIR)/layout/final.def

spare-use: $(SPARE_USE_DEF)
	$(SPARE_SPREAD) --use --def $(SPARE_USE_DEF) --out $(basename $(SPARE_USE_DEF))_spare_use.txt

# REWIRE CHECK
# Every net off the ECO's list keeps its wiring and connections, and no listed net uses a
# layer above M5.
REWIRE_BASE ?= $(ECO_DIR)/final.def
REWIRE_ECO  ?= $(IDLE_DIR)/layout/final.def
REWIRE_LIST ?= $(IDLE_DIR)/layout/changed_nets.txt
REWIRE_CHECK = python3 scripts/rewire_check.py --top-layer M5 \
  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

rewire-check: $(REWIRE_BASE) $(REWIRE_ECO) $(REWIRE_LIST)
	$(REWIRE_CHECK) --base $(REWIRE_BASE) --eco $(REWIRE_ECO) --list $(REWIRE_LIST) \
	  --out $(basename $(REWIRE_ECO))_rewire.txt

# The copy moves one segment of one unlisted net by one track, and the check must then fail on
# that net alone. By default the copy is made from the base with an empty list, so no ECO is
# needed. With REWIRE_BAD_DEF and REWIRE_BAD_LIST set to the ECO's DEF and list, the moved net
# must be told apart from the ECO's own changes.
REWIRE_BAD_DEF  ?= $(REWIRE_BASE)
REWIRE_BAD_LIST ?=
REWIRE_BAD := $(BUILD)/rewire_check_bad
REWIRE_BAD_CHECK = $(REWIRE_CHECK) --base $(REWIRE_BASE) --list $(or $(REWIRE_BAD_LIST),$(REWIRE_BAD)/empty.txt)

rewire-check-bad: $(REWIRE_BASE) $(REWIRE_BAD_DEF) $(REWIRE_BAD_LIST)
	rm -rf $(REWIRE_BAD)
	mkdir -p $(REWIRE_BAD)
	: > $(REWIRE_BAD)/empty.txt
	$(REWIRE_BAD_CHECK) --eco $(REWIRE_BAD_DEF) --out $(REWIRE_BAD)/unmoved.txt
	$(REWIRE_BAD_CHECK) --eco $(REWIRE_BAD_DEF) --move-one $(REWIRE_BAD)/moved.def
	! $(REWIRE_BAD_CHECK) --eco $(REWIRE_BAD)/moved.def --out $(REWIRE_BAD)/moved.txt > /dev/null
	grep '^FAIL ' $(REWIRE_BAD)/moved.txt
	[ $$(grep -c '^FAIL ' $(REWIRE_BAD)/moved.txt) -eq 1 ]
	grep -qxF "FAIL changed, not listed: $$(cat $(REWIRE_BAD)/moved.def.net) (wiring, 1 shapes only in the base, 1 only in the ECO)" \
	  $(REWIRE_BAD)/moved.txt

.PHONY: spare-use rewire-check rewire-check-bad
