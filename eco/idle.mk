# RELEASE 1.5: STATUS IDLE BIT
# The RTL and bench of release 1.4 stay as they are, so make still rebuilds release 1.4's
# layout from them. The change of function is a patch applied to copies, and the metal-only
# ECO on release 1.4's routed database makes the same change with spare cells.
IDLE_DIR    := $(BUILD)/idle
IDLE_COPIES := $(IDLE_DIR)/copies
IDLE_RTL    := $(addprefix $(IDLE_COPIES)/,$(RTL_FILES))
IDLE_BENCH  := $(IDLE_COPIES)/tb/pdcch_tb_pkg.sv $(IDLE_COPIES)/tb/pdcch_tx_tb.sv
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

.PHONY: idle-copies

# SYNTHESIS OF THE PATCHED RTL
# The unchanged synthesis script gives the reference netlist of the ECO's equivalence check.
IDLE_SYNTH_DIR := $(IDLE_DIR)/synth
IDLE_SYNTH     := $(IDLE_SYNTH_DIR)/$(TOP).v

$(IDLE_SYNTH): $(IDLE_COPIES)/rtl.done $(SYNTH_SDC) tools/synth.tcl $(CELLS_DIR)/dont_use_synth.txt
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
