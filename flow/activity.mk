# SWITCHING ACTIVITY
# The workload run on the working RTL, dumped whole, against the registers of the last synthesis.
# The window defaults hold until signoff/pdcch_tx.toml gives [power] from_ns and to_ns, which then win.
ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_FROM_NS ?= 11481.0
ACTIVITY_TO_NS ?= 20327.0
ACTIVITY_CONFIG ?= $(SIGNOFF_CONFIG)

ACTIVITY_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
ACTIVITY_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
ACTIVITY_VCD := $(ACTIVITY_DIR)/workload.vcd
ACTIVITY_LOG := $(ACTIVITY_DIR)/workload.log

# Entries written through a pointer (write_ptr, start_buf, current with the load step) are groups
# of their own. Unpacked arrays such as the REG queue come apart in the record already.
ACTIVITY_ENTRIES := u_ingress/queue_desc:4 u_slot_ctrl/active:2 u_dmrs/x2_state:2x3x3
ACTIVITY_PORTS := fakeregfile_128x64:wen_in:wclk fakeregfile_128x64:ren_in:rclk fakeram7_128x64:ce_in:clk

$(ACTIVITY_VCD): $(RTL_FILES) $(MACRO_MODELS) $(ACTIVITY_BENCH)
	mkdir -p $(ACTIVITY_DIR)
	rm -f $@ $@.part
	printf '%s\n' $(MACRO_MODELS) $(RTL_FILES) $(ACTIVITY_BENCH) > $(ACTIVITY_DIR)/files.f
	$(call DUMP_SIM,$(ACTIVITY_DIR)/files.f,pdcch_tx_tb,+test=workload +period_ns=$(ACTIVITY_PERIOD_NS),$@.part,$(ACTIVITY_LOG)) \
	  || { tail -5 $(ACTIVITY_LOG); exit 1; }
	mv $@.part $@

# $(call ACTIVITY_REPORT,REGISTERS,CONFIG,OUT)
ACTIVITY_REPORT = python3 scripts/activity.py --vcd $(ACTIVITY_VCD) --bench-log $(ACTIVITY_LOG) \
  --registers $(1) --netlist $(SYNTH_NETLIST) --config $(2) \
  --from-ns $(ACTIVITY_FROM_NS) --to-ns $(ACTIVITY_TO_NS) --scope pdcch_tx_tb.dut --clocks clk rd_clk pclk \
  --ports $(ACTIVITY_PORTS) --entries $(ACTIVITY_ENTRIES) --beat dci_valid dci_ready --out $(3)

# The report is written on every call, since the window may come from the command line.
activity: $(ACTIVITY_VCD) $(SYNTH_NETLIST)
	rm -f $(ACTIVITY_DIR)/activity.txt $(ACTIVITY_DIR)/activity.tsv
	$(call ACTIVITY_REPORT,$(SYNTH_DIR)/registers.tsv,$(ACTIVITY_CONFIG),$(ACTIVITY_DIR)/activity)
	sed '/^  20 /q' $(ACTIVITY_DIR)/activity.txt

# BAD INPUTS
# A record with a register that the dump does not hold, and two windows that do not fit the run:
# one that ends after it and one that starts after the first descriptor beat.
ACTIVITY_BAD := $(ACTIVITY_DIR)/bad

activity-bad: $(ACTIVITY_VCD) $(SYNTH_NETLIST) tests/cases/power_window_late.toml tests/cases/power_window_after_beat.toml
	rm -rf $(ACTIVITY_BAD)
	mkdir -p $(ACTIVITY_BAD)
	sed 's#^u_cfg/freq_map\[#u_cfg/freq_mask[#' $(SYNTH_DIR)/registers.tsv > $(ACTIVITY_BAD)/registers.tsv
	! cmp -s $(SYNTH_DIR)/registers.tsv $(ACTIVITY_BAD)/registers.tsv
	$(call MUST_FAIL,$(ACTIVITY_BAD)/group.log,register groups of the record are not in the dump: u_cfg/freq_mask,\
	  $(call ACTIVITY_REPORT,$(ACTIVITY_BAD)/registers.tsv,$(ACTIVITY_CONFIG),$(ACTIVITY_BAD)/group))
	$(call MUST_FAIL,$(ACTIVITY_BAD)/late.log,is outside the run,\
	  $(call ACTIVITY_REPORT,$(SYNTH_DIR)/registers.tsv,tests/cases/power_window_late.toml,$(ACTIVITY_BAD)/late))
	$(call MUST_FAIL,$(ACTIVITY_BAD)/after_beat.log,before the window starts,\
	  $(call ACTIVITY_REPORT,$(SYNTH_DIR)/registers.tsv,tests/cases/power_window_after_beat.toml,$(ACTIVITY_BAD)/after_beat))

.PHONY: activity activity-bad
