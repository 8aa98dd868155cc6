# RELEASE 1.5: STATUS IDLE BIT
# The RTL and bench of release 1.4 stay as they are, so make still rebuilds release 1.4's
# layout from them. The change of function is a patch applied to copies, and the metal-only
# ECO on release 1.4's routed database makes the same change with spare cells.
IDLE_DIR    := $(BUILD)/idle
IDLE_COPIES := $(IDLE_DIR)/copies
IDLE_RTL    := $(addprefix $(IDLE_COPIES)/,$(RTL_FILES))
IDLE_DESIGN := $(IDLE_DIR)/design.json

# PATCHED COPIES
# A patch that no longer applies exactly stops the build.
PATCH_COPY = patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -d $(1) -p1 < $(2)

$(IDLE_COPIES)/rtl.done: $(RTL_FILES) eco/rtl.patch
	rm -rf $(IDLE_COPIES)/rtl
	mkdir -p $(IDLE_COPIES)
	cp --parents $(RTL_FILES) $(IDLE_COPIES)/
	$(call PATCH_COPY,$(IDLE_COPIES),eco/rtl.patch)
	touch $@

$(IDLE_COPIES)/tb.done: tb/pdcch_tb_pkg.sv tb/pdcch_tx_tb.sv eco/tb.patch
	rm -rf $(IDLE_COPIES)/tb
	mkdir -p $(IDLE_COPIES)
	cp --parents tb/pdcch_tb_pkg.sv tb/pdcch_tx_tb.sv $(IDLE_COPIES)/
	$(call PATCH_COPY,$(IDLE_COPIES),eco/tb.patch)
	touch $@

$(IDLE_DESIGN): design.json scripts/patched_design.py $(IDLE_COPIES)/rtl.done $(IDLE_COPIES)/tb.done
	python3 scripts/patched_design.py design.json --copies $(IDLE_COPIES) --out $@

idle-copies: $(IDLE_DESIGN)

# The RTL patch must refuse a copy in which one line of its context has changed.
IDLE_PATCH_BAD := $(IDLE_DIR)/patch_bad

idle-patch-bad:
	rm -rf $(IDLE_PATCH_BAD)
	mkdir -p $(IDLE_PATCH_BAD)
	cp --parents $(RTL_FILES) $(IDLE_PATCH_BAD)/
	sed -i 's/^  assign dci_ready = ready_q & rst_n;$$/  assign dci_ready = rst_n \& ready_q;/' $(IDLE_PATCH_BAD)/rtl/dci_ingress.sv
	grep -q '^  assign dci_ready = rst_n & ready_q;$$' $(IDLE_PATCH_BAD)/rtl/dci_ingress.sv
	! $(call PATCH_COPY,$(IDLE_PATCH_BAD),eco/rtl.patch) 2> $(IDLE_PATCH_BAD)/error.txt
	cat $(IDLE_PATCH_BAD)/error.txt
	echo "the RTL patch refused the changed copy"

.PHONY: idle-copies idle-patch-bad

# SYNTHESIS OF THE PATCHED RTL
# The unchanged synthesis script gives the reference netlist of the ECO's equivalence check.
IDLE_SYNTH_DIR := $(IDLE_DIR)/synth
IDLE_SYNTH     := $(IDLE_SYNTH_DIR)/$(TOP).v

$(IDLE_SYNTH): $(IDLE_COPIES)/rtl.done $(SYNTH_SDC) tools/synth.tcl tools/libraries.tcl $(CELLS_DIR)/dont_use_synth.txt
	rm -rf $(IDLE_SYNTH_DIR)
	mkdir -p $(IDLE_SYNTH_DIR)
	$(call SYNTH,$(IDLE_SYNTH_DIR),$(IDLE_RTL)) > $(IDLE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(IDLE_SYNTH_DIR)/synth.log; exit 1; }

idle-synth: $(IDLE_SYNTH)

.PHONY: idle-synth

# FUNCTION CHECKS
IDLE_CONFIG := signoff/pdcch_tx_idle.toml

idle-function: $(IDLE_DESIGN)
	signoff run $(IDLE_CONFIG) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/idle_function

.PHONY: idle-function

# ECO ON RELEASE 1.4'S ROUTED DATABASE
IDLE_LAYOUT  := $(IDLE_DIR)/layout
IDLE_RESULTS := $(IDLE_LAYOUT)/results/asap7/$(TOP)/base
IDLE_CHANGED := $(IDLE_LAYOUT)/changed_nets.txt
IDLE_FLOW = $(LAYOUT_FLOW) WORK_HOME=$(abspath $(IDLE_LAYOUT))

# Spare gates joined by query, the changed nets listed, their wires destroyed and the nets
# routed again in the same session, with every other net held.
$(IDLE_RESULTS)/5_1_rewired.odb $(IDLE_RESULTS)/5_2_routed.def &: $(ECO_DIR)/route.odb eco/idle_rewire.tcl eco/idle_route.tcl
	rm -rf $(IDLE_LAYOUT)
	mkdir -p $(IDLE_RESULTS)
	cp $(ECO_RESULTS)/5_route.odb $(IDLE_RESULTS)/5_0_base.odb
	cp $(ECO_RESULTS)/5_route.sdc $(IDLE_RESULTS)/5_route.sdc
	$(IDLE_FLOW) run RUN_SCRIPT=$(abspath eco/idle_rewire.tcl) RUN_LOG_NAME_STEM=5_1_rewire \
	  IDLE_START=5_0_base.odb IDLE_CHANGED=$(abspath $(IDLE_CHANGED))

# The routed changed nets written into the rewired database, which becomes the routed database
# of the final step.
$(IDLE_RESULTS)/5_3_routed_nets.txt: $(IDLE_RESULTS)/5_2_routed.def scripts/routed_nets.py
	python3 scripts/routed_nets.py --base $(IDLE_RESULTS)/5_1_rewired.def --routed $< --nets $(IDLE_CHANGED) --out $@

$(IDLE_LAYOUT)/route.odb: $(IDLE_RESULTS)/5_3_routed_nets.txt eco/idle_load.tcl
	$(IDLE_FLOW) run RUN_SCRIPT=$(abspath eco/idle_load.tcl) RUN_LOG_NAME_STEM=5_3_load IDLE_ROUTED=$(abspath $<)
	cp $(IDLE_RESULTS)/5_route.odb $@

$(IDLE_LAYOUT)/%.v: $(IDLE_LAYOUT)/%.odb flow/write_netlist.tcl
	rm -f $@
	$(IDLE_FLOW) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=$*_netlist \
	  NETLIST_ODB=$(abspath $<) NETLIST_FILE=$(abspath $@)
	test -s $@

# FINAL DEF AND MERGED GDS
$(IDLE_LAYOUT)/final.def $(IDLE_LAYOUT)/final.gds &: $(IDLE_LAYOUT)/route.odb $(FINAL_SCRIPTS) $(CELL_LIST)
	$(call FINAL_OUTPUTS,$(IDLE_FLOW),$(IDLE_RESULTS),$(IDLE_LAYOUT))

idle-eco: $(IDLE_LAYOUT)/final.def $(IDLE_LAYOUT)/final.gds $(IDLE_LAYOUT)/route.v

.PHONY: idle-eco

# PATHS THROUGH THE CHANGED NETS
# Worst setup at slow and hold at fast through every changed net, in each mode, on the ECO's
# layout and on release 1.4's (where the net exists), from the final step's parasitics.
IDLE_TIMING_DIR := $(IDLE_DIR)/timing
IDLE_MODE_SDC_func     := constraints/pdcch_tx_func.sdc
IDLE_MODE_SDC_shift    := constraints/pdcch_tx_shift.sdc constraints/pdcch_tx_shift_gates.sdc
IDLE_MODE_SDC_capture  := constraints/pdcch_tx_capture.sdc
IDLE_MODE_SDC_at_speed := constraints/pdcch_tx_at_speed.sdc
IDLE_MODES   := func shift capture at_speed
IDLE_CORNERS := slow fast
IDLE_TIMING_RESULTS = $(if $(filter base,$(1)),$(ECO_RESULTS),$(IDLE_RESULTS))

$(IDLE_TIMING_DIR)/%.txt: $(IDLE_LAYOUT)/final.def eco/idle_timing.tcl
	mkdir -p $(IDLE_TIMING_DIR)
	$(eval parts := $(subst -, ,$*))
	$(IDLE_FLOW) run RUN_SCRIPT=$(abspath eco/idle_timing.tcl) RUN_LOG_NAME_STEM=timing_$* NUM_CORES=2 \
	  IDLE_DB=$(abspath $(call IDLE_TIMING_RESULTS,$(word 1,$(parts)))/6_final.odb) \
	  IDLE_SPEF=$(abspath $(call IDLE_TIMING_RESULTS,$(word 1,$(parts)))/6_final.spef) \
	  IDLE_CORNER=$(word 3,$(parts)) IDLE_SDC="$(abspath $(IDLE_MODE_SDC_$(word 2,$(parts))))" \
	  IDLE_NETS=$(abspath $(IDLE_CHANGED)) IDLE_OUT=$(abspath $@)

IDLE_TIMING := $(foreach layout,base eco,$(foreach mode,$(IDLE_MODES),$(foreach corner,$(IDLE_CORNERS),\
  $(IDLE_TIMING_DIR)/$(layout)-$(mode)-$(corner).txt)))

idle-timing: $(IDLE_TIMING)

.PHONY: idle-timing

# HAND-OFF VIEWS
# The LEF abstract and the SDC of every mode must equal release 1.4's, from its release build.
IDLE_VIEWS_DIR = $(VIEWS_DIR)

idle-views-same:
	cd $(IDLE_VIEWS_DIR) && md5sum --check --strict $(abspath eco/release-1.4-views.md5)

.PHONY: idle-views-same

# FULL SIGN-OFF
# Rebuilds release 1.4's layout, checks it against the release's checksums, runs the ECO and
# signs the ECO's layout off in all four modes. The project's own checks, the breakdown, the
# measurements and the hand-off views with their checks run on the ECO's layout, and the
# spread of the spare groups on the base. Every step runs, and the exit status counts them all.
IDLE_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_idle
IDLE_NETLIST     := $(IDLE_LAYOUT)/route.v
IDLE_ON = SIGNOFF_LAYOUT=$(IDLE_LAYOUT) SIGNOFF_DESIGN=$(IDLE_DESIGN) SIGNOFF_SYNTH=$(IDLE_SYNTH) \
  SIM_RTL_FILES="$(IDLE_RTL)"

signoff: base-check idle-eco $(IDLE_DESIGN) $(IDLE_SYNTH)
	status=0; \
	signoff run $(IDLE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(IDLE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory power-whole-run $(IDLE_ON) || status=1; \
	$(MAKE) --no-print-directory check-cells CHECK_NETLIST=$(IDLE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory slvt-share SLVT_NETLIST=$(IDLE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(IDLE_NETLIST) SCAN_REPORT=$(CTS_LOG) || status=1; \
	$(MAKE) --no-print-directory reset-sim reset-sim-bad RESET_NETLIST=$(IDLE_NETLIST) $(IDLE_ON) || status=1; \
	$(MAKE) --no-print-directory scan-view-bad capture-sim capture-sim-bad CAPTURE_NETLIST=$(IDLE_NETLIST) \
	  $(IDLE_ON) || status=1; \
	scripts/check_floorplan.py --def $(IDLE_LAYOUT)/final.def --config flow/config.mk \
	  --pins flow/pin_order.cfg --lef $(FLOW_HOME)/platforms/asap7/lef || status=1; \
	python3 scripts/hold_buffers.py --max $(HOLD_BUFFERS_MAX) $(IDLE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory clock-pins clock-pins-bad GATE_REPORTS="$(LAYOUT_DIR)/reports/asap7/$(TOP)/base/4_cts_gates.rpt \
	  $(IDLE_LAYOUT)/reports/asap7/$(TOP)/base/6_final_gates.rpt" || status=1; \
	$(MAKE) --no-print-directory hold-buffers-bad || status=1; \
	$(MAKE) --no-print-directory spare-spread spare-spread-bad || status=1; \
	$(MAKE) --no-print-directory spare-use rewire-check rewire-check-bad REWIRE_BAD_DEF=$(IDLE_LAYOUT)/final.def \
	  REWIRE_BAD_LIST=$(IDLE_CHANGED) || status=1; \
	$(MAKE) --no-print-directory doc-check doc-check-bad || status=1; \
	$(MAKE) --no-print-directory breakdown breakdown-bad BREAKDOWN_LAYOUT=$(IDLE_LAYOUT) BREAKDOWN_NAME=release \
	  BREAKDOWN_SIGNOFF=$(IDLE_SIGNOFF_OUT)/report.json BREAKDOWN_REFERENCE=$(IDLE_SYNTH) || status=1; \
	$(MAKE) --no-print-directory ir-slow-window $(IDLE_ON) || status=1; \
	$(MAKE) --no-print-directory measure measure-bad MEASURE_LAYOUT=$(IDLE_LAYOUT) MEASURE_RESULTS=$(IDLE_RESULTS) \
	  || status=1; \
	$(MAKE) --no-print-directory views views-check views-check-bad views-shift-flat views-shift-flat-bad \
	  VIEWS_LAYOUT=$(IDLE_LAYOUT) VIEWS_SIGNOFF=$(IDLE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory idle-views-same idle-timing idle-rerouted || status=1; \
	exit $$status

.PHONY: signoff

# PICTURE
# The ECO's GDS with the changed nets drawn over it by layer and the used groups boxed.
$(IDLE_LAYOUT)/changes.png: $(IDLE_LAYOUT)/final.gds $(IDLE_LAYOUT)/final.def scripts/eco_picture.py \
                            scripts/rewire_check.py scripts/spare_spread.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --gds $(IDLE_LAYOUT)/final.gds --def $(IDLE_LAYOUT)/final.def \
	  --list $(IDLE_CHANGED) --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --out $@

idle-picture: $(IDLE_LAYOUT)/changes.png

.PHONY: idle-picture

# REROUTED NETS
# Sign-off's count of rerouted nets must equal the ECO's list. A list with one more name must
# fail.
IDLE_REROUTED = python3 -c 'import json, sys; \
  count = json.load(open(sys.argv[1]))["figures"]["nets_rerouted"]; \
  listed = sum(1 for line in open(sys.argv[2]) if line.strip()); \
  print(f"nets_rerouted {count}, listed {listed}"); sys.exit(count != listed)'

idle-rerouted: $(IDLE_CHANGED)
	$(IDLE_REROUTED) $(IDLE_SIGNOFF_OUT)/report.json $(IDLE_CHANGED)
	{ cat $(IDLE_CHANGED); echo one_more_net; } > $(IDLE_DIR)/changed_nets_bad.txt
	! $(IDLE_REROUTED) $(IDLE_SIGNOFF_OUT)/report.json $(IDLE_DIR)/changed_nets_bad.txt

.PHONY: idle-rerouted
