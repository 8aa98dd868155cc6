# SCAN CHAIN VIEW
# Written from the stitched netlist of the layout. CAPTURE_NETLIST takes a later netlist
# with the same chains.
CAPTURE_NETLIST ?= $(LAYOUT_DIR)/route.v
CAPTURE_DIR := $(BUILD)/capture
SCAN_VIEW := $(CAPTURE_DIR)/scan_chains.txt
SCAN_PORTS := $(shell sed -n 's/^export SCAN_CHAINS *= *\([0-9]*\).*/\1/p' flow/config.mk)
SCAN_LIMIT := $(shell sed -n 's/^export SCAN_CHAIN_LIMIT *= *\([0-9]*\).*/\1/p' flow/config.mk)

# The reset synchronizer stages count as known, because scan_mode passes each raw reset
# around them.
CAPTURE_BYPASSED := '*_reset.stage1_n*' '*_reset.stage2_n*'

# $(call SCAN_CHAINS,NETLIST,VIEW,LIMIT)
SCAN_CHAINS = python3 scripts/scan_chains.py $(1) $(2) --models $(GATE_MODELS) $(MACRO_MODELS) --sram $(CELL_MACROS) \
  --chains $(SCAN_PORTS) --limit $(3) --bypassed $(CAPTURE_BYPASSED)

scan-view: $(CAPTURE_NETLIST) $(GATE_MODELS)
	mkdir -p $(CAPTURE_DIR)
	$(call SCAN_CHAINS,$(CAPTURE_NETLIST),$(SCAN_VIEW).part,$(SCAN_LIMIT))
	mv $(SCAN_VIEW).part $(SCAN_VIEW)

# The view must reject three cases:
# - the chains of a copy crossed at their 100th flop, which end at each other's scan_out
# - a limit one below the longest chain of the view, with its spare flops counted
# - a copy with one spare flop's D tied high, which is then no spare and has no register
scan-view-bad: scan-view
	mkdir -p $(CAPTURE_DIR)/crossed $(CAPTURE_DIR)/short $(CAPTURE_DIR)/spare_high
	python3 scripts/break_netlist.py $(CAPTURE_NETLIST) $(CAPTURE_DIR)/crossed/netlist.v --swap-si 0:100 1:100
	! $(call SCAN_CHAINS,$(CAPTURE_DIR)/crossed/netlist.v,$(CAPTURE_DIR)/crossed/scan_chains.txt,$(SCAN_LIMIT)) \
	  2> $(CAPTURE_DIR)/crossed/error.txt
	cat $(CAPTURE_DIR)/crossed/error.txt
	grep -q '^scan_chains: chain 0: scan_in\[0\] ends at scan_out\[1\]$$' $(CAPTURE_DIR)/crossed/error.txt
	awk '$$1 == "chain" && $$6 > longest { chain = $$2; longest = $$6; spares = $$8 } \
	  END { print chain, longest, spares }' $(SCAN_VIEW) > $(CAPTURE_DIR)/short/longest.txt
	read -r chain longest spares < $(CAPTURE_DIR)/short/longest.txt; \
	! $(call SCAN_CHAINS,$(CAPTURE_NETLIST),$(CAPTURE_DIR)/short/scan_chains.txt,$$((longest - 1))) \
	  2> $(CAPTURE_DIR)/short/error.txt || exit 1; \
	cat $(CAPTURE_DIR)/short/error.txt; \
	grep -qx "scan_chains: chain $$chain: $$longest flops ($$spares spare), over the limit of $$((longest - 1))" \
	  $(CAPTURE_DIR)/short/error.txt
	$(call TIE_SPARE_HIGH,$(CAPTURE_NETLIST),$(CAPTURE_DIR)/spare_high/netlist.v)
	! $(call SCAN_CHAINS,$(CAPTURE_DIR)/spare_high/netlist.v,$(CAPTURE_DIR)/spare_high/scan_chains.txt,$(SCAN_LIMIT)) \
	  2> $(CAPTURE_DIR)/spare_high/error.txt
	cat $(CAPTURE_DIR)/spare_high/error.txt
	flop=$$(cat $(CAPTURE_DIR)/spare_high/netlist.v.flop); \
	grep -qx "scan_chains: $$flop: D is not tied low, so the flop is no spare and has no RTL register" \
	  $(CAPTURE_DIR)/spare_high/error.txt

# CAPTURE
# Every chain is loaded through the scan ports, one clock pulses once or twice with
# scan_en low, and every flop unloaded is compared, through the view, with the RTL run
# from the same register values, and every spare flop with 0. The second target flips the
# scan inversion of one flop in a copy of the view and passes only if the simulation fails
# on that flop's load and on no other flop's. It then runs the view on a copy of the
# netlist with one spare flop's D tied high and passes only if that flop alone fails its
# capture.
CAPTURE_FLIP_CHAIN := 0
CAPTURE_FLIP_POSITION := 100

# $(call CAPTURE_FILES,VIEW,RUN_DIR,NETLIST)
CAPTURE_FILES = rm -rf $(2) && mkdir -p $(2) && \
  python3 tests/capture/view_include.py $(1) $(2)/capture_view.svh && \
  sed 's/^module $(TOP) (/module $(TOP)_gates (/' $(3) > $(2)/netlist.v && \
  grep -q '^module $(TOP)_gates (' $(2)/netlist.v && \
  { echo "+incdir+$(2)"; printf '%s\n' $(GATE_MODELS) $(MACRO_MODELS) $(2)/netlist.v $(SIM_RTL_FILES) tests/capture/capture_tb.sv; } > $(2)/files.f

capture-sim: scan-view
	$(call CAPTURE_FILES,$(SCAN_VIEW),$(CAPTURE_DIR)/view,$(CAPTURE_NETLIST))
	status=0; \
	$(call CHECK_SIM,$(CAPTURE_DIR)/view/files.f,capture_tb,$(CAPTURE_DIR)/view/sim.log) || status=1; \
	grep -E '^(FAIL|clk|rd_clk|pclk|never|unknown) |flops compared in at least one pattern' $(CAPTURE_DIR)/view/sim.log; \
	summary=$$(grep -E '^capture: [0-9]+ flop captures compared, [0-9]+ spare flop captures compared, [0-9]+ failures$$' \
	  $(CAPTURE_DIR)/view/sim.log); \
	echo "$${summary:-capture: no summary, see $(CAPTURE_DIR)/view/sim.log}"; \
	[ $$status -eq 0 ] && [ "$${summary##*, }" = "0 failures" ]

capture-sim-bad: scan-view
	mkdir -p $(CAPTURE_DIR)
	awk '($$1 == "flop" || $$1 == "spare") && $$2 == $(CAPTURE_FLIP_CHAIN) && $$3 == $(CAPTURE_FLIP_POSITION) { $$7 = 1 - $$7; print $$4 > "$(CAPTURE_DIR)/flipped_flop.txt" } { print }' \
	  $(SCAN_VIEW) > $(CAPTURE_DIR)/flipped_view.txt
	test -s $(CAPTURE_DIR)/flipped_flop.txt
	$(call CAPTURE_FILES,$(CAPTURE_DIR)/flipped_view.txt,$(CAPTURE_DIR)/flipped,$(CAPTURE_NETLIST))
	! $(call CHECK_SIM,$(CAPTURE_DIR)/flipped/files.f,capture_tb,$(CAPTURE_DIR)/flipped/sim.log)
	grep '^FAIL' $(CAPTURE_DIR)/flipped/sim.log | head -20
	flop=$$(cat $(CAPTURE_DIR)/flipped_flop.txt); \
	grep -qF "FAIL load clk pulses 1 pattern 0: chain $(CAPTURE_FLIP_CHAIN) position $(CAPTURE_FLIP_POSITION) $$flop holds" $(CAPTURE_DIR)/flipped/sim.log && \
	! grep '^FAIL load' $(CAPTURE_DIR)/flipped/sim.log | grep -vF " $$flop "
	mkdir -p $(CAPTURE_DIR)/spare_high
	$(call TIE_SPARE_HIGH,$(CAPTURE_NETLIST),$(CAPTURE_DIR)/spare_high/netlist.v)
	$(call CAPTURE_FILES,$(SCAN_VIEW),$(CAPTURE_DIR)/spare_high/run,$(CAPTURE_DIR)/spare_high/netlist.v)
	! $(call CHECK_SIM,$(CAPTURE_DIR)/spare_high/run/files.f,capture_tb,$(CAPTURE_DIR)/spare_high/run/sim.log)
	grep -E '^FAIL|^capture: ' $(CAPTURE_DIR)/spare_high/run/sim.log | head -20
	flop=$$(cat $(CAPTURE_DIR)/spare_high/netlist.v.flop); \
	grep -qE "^FAIL spare [a-z_]+ pulses 1 pattern 0: chain [0-9]+ position [0-9]+ $$flop gives 1, " \
	  $(CAPTURE_DIR)/spare_high/run/sim.log && \
	! grep '^FAIL' $(CAPTURE_DIR)/spare_high/run/sim.log | grep -vF " $$flop gives 1, "

.PHONY: scan-view scan-view-bad capture-sim capture-sim-bad
