# HAND-OFF VIEWS
# Built from the final database and stream of $(VIEWS_LAYOUT), which these rules take as
# they are: they never start the layout, so run make layout or make eco first. make signoff
# points VIEWS_LAYOUT at the ECO's layout and VIEWS_SIGNOFF at its sign-off folder.
VIEWS_LAYOUT  ?= $(LAYOUT_DIR)
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)
VIEWS_RESULTS := $(VIEWS_LAYOUT)/results/asap7/$(TOP)/base
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_WORK    ?= $(BUILD)/views_work
VIEWS_ODB     := $(VIEWS_RESULTS)/6_final.odb
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift capture at_speed
VIEW_CLOCKS  := clk rd_clk pclk

# The func models keep the plain names, and the others carry the mode.
# $(call VIEW_NAME,MODE,CORNER)
VIEW_NAME = $(if $(filter func,$(1)),$(2),$(1)_$(2))

# Constraints of each mode, in reading order. Release 1.3 adds its own shift file to the
# released one, which stays as signed off.
VIEWS_SDC_SOURCES_func     := constraints/$(TOP)_func.sdc
VIEWS_SDC_SOURCES_shift    := constraints/$(TOP)_shift.sdc constraints/$(TOP)_shift_gates.sdc
VIEWS_SDC_SOURCES_capture  := constraints/$(TOP)_capture.sdc
VIEWS_SDC_SOURCES_at_speed := constraints/$(TOP)_at_speed.sdc

VIEWS_SPEF_ALL := $(VIEWS_WORK)/$(TOP).spef
VIEWS_LIBS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                    $(VIEWS_DIR)/$(TOP)_$(call VIEW_NAME,$(mode),$(corner)).lib))
VIEWS_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDCS     := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_NETLISTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v
VIEWS_PORT_HOLD_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                            $(VIEWS_WORK)/port_hold_$(mode)_$(corner).txt))
VIEWS_ALL      := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_LIBS) $(VIEWS_SPEFS) \
                  $(VIEWS_SDCS) $(VIEWS_NETLISTS) $(VIEWS_DIR)/NOTES.rst

# The logs stay beside the views, so the layout folder is only read.
# $(call VIEWS_RUN,SCRIPT,LOG_STEM,VARIABLES)
VIEWS_RUN = $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) \
            LOG_DIR=$(abspath $(VIEWS_WORK)/logs) VIEWS_ODB=$(abspath $(VIEWS_ODB)) $(3)

views: $(VIEWS_ALL)

# GDS
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# PARASITICS
$(VIEWS_SPEF_ALL): $(VIEWS_ODB) flow/views_extract.tcl
	mkdir -p $(VIEWS_WORK)
	$(call VIEWS_RUN,flow/views_extract.tcl,views_extract,VIEWS_SPEF=$(abspath $@))
	test -s $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_SPEF_ALL)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# CONSTRAINTS
.SECONDEXPANSION:
$(VIEWS_SDCS): $(VIEWS_DIR)/$(TOP)_%.sdc: $$(VIEWS_SDC_SOURCES_$$*) $(VIEWS_SPEF_ALL) flow/views_sdc.tcl \
               flow/views_corner.tcl
	mkdir -p $(VIEWS_DIR)
	rm -f $@
	$(call VIEWS_RUN,flow/views_sdc.tcl,views_sdc_$*,VIEWS_SPEF=$(abspath $(VIEWS_SPEF_ALL)) \
	  VIEWS_SDC_SOURCE="$(abspath $(VIEWS_SDC_SOURCES_$*))" VIEWS_SDC=$(abspath $@))
	test -s $@

# The models count no driving cell into their arcs.
$(VIEWS_WORK)/model_%.sdc: $(VIEWS_DIR)/$(TOP)_%.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

# TIMING MODELS
# One session a corner and mode.
# $(call VIEWS_MODEL_RULE,MODE,CORNER)
define VIEWS_MODEL_RULE
$(VIEWS_DIR)/$(TOP)_$(call VIEW_NAME,$(1),$(2)).lib: $(VIEWS_WORK)/model_$(1).sdc $(VIEWS_SPEF_ALL) \
    flow/views_model.tcl flow/views_corner.tcl
	mkdir -p $(VIEWS_DIR)
	rm -f $$@
	$$(call VIEWS_RUN,flow/views_model.tcl,views_model_$(call VIEW_NAME,$(1),$(2)),VIEW_CORNER=$(2) \
	  VIEWS_LIBRARY=$(TOP)_$(call VIEW_NAME,$(1),$(2)) VIEWS_SPEF=$$(abspath $(VIEWS_SPEF_ALL)) \
	  VIEWS_MODEL_SDC=$$(abspath $(VIEWS_WORK)/model_$(1).sdc) \
	  VIEWS_SRAM_PORTS=$$(abspath $(VIEWS_WORK)/sram_ports_$(call VIEW_NAME,$(1),$(2)).txt) \
	  VIEWS_FIGURES=$$(abspath $(VIEWS_WORK)/worst_$(call VIEW_NAME,$(1),$(2)).txt) VIEWS_LIB=$$(abspath $$@))
	test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEWS_MODEL_RULE,$(mode),$(corner)))))

# INPUT HOLD WITH IDEAL EDGES
# The routed block under the models' own constraints, one input a line with the register
# and cells of its worst hold path.
# $(call VIEWS_PORT_HOLD_RULE,MODE,CORNER)
define VIEWS_PORT_HOLD_RULE
$(VIEWS_WORK)/port_hold_$(1)_$(2).txt: $(VIEWS_WORK)/model_$(1).sdc $(VIEWS_SPEF_ALL) flow/views_port_hold.tcl \
    flow/views_corner.tcl
	rm -f $$@
	$$(call VIEWS_RUN,flow/views_port_hold.tcl,views_port_hold_$(1)_$(2),VIEW_CORNER=$(2) \
	  VIEWS_SPEF=$$(abspath $(VIEWS_SPEF_ALL)) VIEWS_MODEL_SDC=$$(abspath $(VIEWS_WORK)/model_$(1).sdc) \
	  VIEWS_PORT_HOLD=$$(abspath $$@))
	test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEWS_PORT_HOLD_RULE,$(mode),$(corner)))))

# Every input below VIEWS_HOLD_REPORT ps in any mode at any corner, for the fixes beside
# the first registers.
VIEWS_HOLD_REPORT ?= 3

$(VIEWS_WORK)/port_hold.txt: $(VIEWS_PORT_HOLD_TABLES) scripts/views.py
	python3 scripts/views.py port-hold --layout $(VIEWS_LAYOUT) --below $(VIEWS_HOLD_REPORT) --out $@ \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    --table $(mode):$(corner)=$(VIEWS_WORK)/port_hold_$(mode)_$(corner).txt))

views-port-hold: $(VIEWS_WORK)/port_hold.txt
	cat $<

# NETLISTS
$(VIEWS_NETLISTS) &: $(VIEWS_ODB) flow/views_netlist.tcl
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_NETLISTS)
	$(call VIEWS_RUN,flow/views_netlist.tcl,views_netlist,VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/$(TOP).v) \
	  VIEWS_PHYSICAL_NETLIST=$(abspath $(VIEWS_DIR)/$(TOP)_physical.v))
	test -s $(VIEWS_DIR)/$(TOP).v && test -s $(VIEWS_DIR)/$(TOP)_physical.v

# ABSTRACT
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_ODB) flow/views_lef.tcl scripts/views.py
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	rm -f $(VIEWS_WORK)/abstract_closed.lef
	$(call VIEWS_RUN,flow/views_lef.tcl,views_lef,VIEWS_RAW_LEF=$(abspath $(VIEWS_WORK)/abstract_closed.lef) \
	  VIEWS_STRIPES=$(abspath $(VIEWS_WORK)/m7_stripes.txt))
	python3 scripts/views.py lef --raw $(VIEWS_WORK)/abstract_closed.lef --stripes $(VIEWS_WORK)/m7_stripes.txt --out $@

# NOTES
# $(call VIEWS_NOTES_MODEL,MODE,CORNER)
VIEWS_NOTES_MODEL = --model $(1):$(2)=$(VIEWS_DIR)/$(TOP)_$(call VIEW_NAME,$(1),$(2)).lib \
                    --sram-ports $(1):$(2)=$(VIEWS_WORK)/sram_ports_$(call VIEW_NAME,$(1),$(2)).txt \
                    --worst $(1):$(2)=$(VIEWS_WORK)/worst_$(call VIEW_NAME,$(1),$(2)).txt \
                    --port-hold $(1):$(2)=$(VIEWS_WORK)/port_hold_$(1)_$(2).txt

$(VIEWS_DIR)/NOTES.rst: $(VIEWS_LIBS) $(VIEWS_PORT_HOLD_TABLES) scripts/views.py
	python3 scripts/views.py notes --layout $(VIEWS_LAYOUT) --commit $$(git rev-parse --short HEAD) \
	  --signoff-report $(VIEWS_SIGNOFF)/report.json \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call VIEWS_NOTES_MODEL,$(mode),$(corner)))) \
	  --out $@

.PHONY: views views-port-hold

# CHECK
# The models of every mode against flat timing of the routed netlist with its parasitics,
# port by port at every corner, the input hold of the models with ideal edges, and the
# abstract read back against the layout and the pin order.
VIEWS_CHECK_DIR := $(VIEWS_WORK)/check
VIEWS_TOLERANCE ?= 2
VIEWS_HOLD_FLOOR ?= 0

$(VIEWS_CHECK_DIR)/check_%.sdc: $(VIEWS_DIR)/$(TOP)_%.sdc scripts/check_views.py
	mkdir -p $(@D)
	python3 scripts/check_views.py port-sdc --sdc $< --out $@ --references $(VIEWS_CHECK_DIR)/references_$*.txt

$(VIEWS_CHECK_DIR)/wrapper.v: $(VIEWS_DIR)/$(TOP).v scripts/check_views.py
	mkdir -p $(@D)
	python3 scripts/check_views.py wrapper --netlist $< --cell $(TOP) --out $@

# The flat side also writes the early clock arrival at each input's reference register,
# which the input hold of the models counts from.
# $(call VIEWS_FLAT_PORTS,MODE,CORNER,TABLE,LOG_NAME)
VIEWS_FLAT_PORTS = $(call VIEWS_RUN,flow/views_ports.tcl,views_check_$(4),VIEW_SIDE=flat VIEW_CORNER=$(2) \
                   VIEWS_TOP=$(TOP) VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/$(TOP).v) \
                   VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_$(2).spef) \
                   VIEWS_CHECK_SDC=$(abspath $(VIEWS_CHECK_DIR)/check_$(1).sdc) VIEWS_PORTS=$(abspath $(3)) \
                   VIEWS_REFERENCES=$(abspath $(VIEWS_CHECK_DIR)/references_$(1).txt) \
                   VIEWS_ARRIVALS=$(abspath $(VIEWS_CHECK_DIR)/arrivals_$(1)_$(2).txt))

# $(call VIEWS_MODEL_PORTS,MODE,LIBERTY,TABLE,LOG_NAME)
VIEWS_MODEL_PORTS = $(call VIEWS_RUN,flow/views_ports.tcl,views_check_$(4),VIEW_SIDE=model \
                    VIEWS_TOP=pdcch_tx_model_top VIEWS_LIB=$(abspath $(2)) \
                    VIEWS_WRAPPER=$(abspath $(VIEWS_CHECK_DIR)/wrapper.v) \
                    VIEWS_CHECK_SDC=$(abspath $(VIEWS_CHECK_DIR)/check_$(1).sdc) VIEWS_PORTS=$(abspath $(3)))

# $(call VIEWS_CHECK_RULE,MODE,CORNER)
define VIEWS_CHECK_RULE
$(VIEWS_CHECK_DIR)/ports_flat_$(1)_$(2).txt: $(VIEWS_CHECK_DIR)/check_$(1).sdc $(VIEWS_DIR)/$(TOP)_$(2).spef \
    $(VIEWS_DIR)/$(TOP).v flow/views_ports.tcl flow/views_corner.tcl
	rm -f $$@ $(VIEWS_CHECK_DIR)/arrivals_$(1)_$(2).txt
	$$(call VIEWS_FLAT_PORTS,$(1),$(2),$$@,flat_$(1)_$(2))
	test -s $$@ && test -s $(VIEWS_CHECK_DIR)/arrivals_$(1)_$(2).txt

$(VIEWS_CHECK_DIR)/ports_model_$(1)_$(2).txt: $(VIEWS_CHECK_DIR)/check_$(1).sdc \
    $(VIEWS_DIR)/$(TOP)_$(call VIEW_NAME,$(1),$(2)).lib $(VIEWS_CHECK_DIR)/wrapper.v flow/views_ports.tcl
	rm -f $$@
	$$(call VIEWS_MODEL_PORTS,$(1),$(VIEWS_DIR)/$(TOP)_$(call VIEW_NAME,$(1),$(2)).lib,$$@,model_$(1)_$(2))
	test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call VIEWS_CHECK_RULE,$(mode),$(corner)))))

VIEWS_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,flat model,\
                  $(VIEWS_CHECK_DIR)/ports_$(side)_$(mode)_$(corner).txt)))

$(VIEWS_CHECK_DIR)/lef_dump.txt: $(VIEWS_DIR)/$(TOP).lef flow/views_lef_read.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call VIEWS_RUN,flow/views_lef_read.tcl,views_check_lef,VIEWS_TOP=$(TOP) VIEWS_LEF=$(abspath $<) \
	  VIEWS_LEF_DUMP=$(abspath $@))

# $(call VIEWS_CHECK_LEF,DUMP)
VIEWS_CHECK_LEF = python3 scripts/check_views.py lef --dump $(1) --def $(VIEWS_LAYOUT)/final.def --config flow/config.mk \
                  --pins flow/pin_order.cfg --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# In every test mode each scan port must have arcs. A timer that passes no clock edge
# through a clock gate held open leaves the chains that start behind one untimed on both
# sides, which would otherwise pass as equal.
VIEWS_TIMED_shift    := scan_in scan_out
VIEWS_TIMED_capture  := scan_in scan_out
VIEWS_TIMED_at_speed := scan_in scan_out

# $(call VIEWS_CHECK_TIMING,MODE,DIR,LIB_PATTERN,CORNERS)
VIEWS_CHECK_TIMING = python3 scripts/check_views.py timing --mode $(1) --dir $(2) --lib-pattern $(3) --corners $(4) \
                     --clocks $(VIEW_CLOCKS) --tolerance $(VIEWS_TOLERANCE) --timed $(VIEWS_TIMED_$(1))

# $(call VIEWS_CHECK_HOLD,DIR,MODES,CORNERS)
VIEWS_CHECK_HOLD = python3 scripts/check_views.py port-hold --dir $(1) --modes $(2) --corners $(3) \
                   --clocks $(VIEW_CLOCKS) --floor $(VIEWS_HOLD_FLOOR)

views-check: $(VIEWS_CHECK_DIR)/lef_dump.txt $(VIEWS_TABLES)
	status=0; \
	$(call VIEWS_CHECK_LEF,$(VIEWS_CHECK_DIR)/lef_dump.txt) || status=1; \
	$(foreach mode,$(VIEW_MODES),$(call VIEWS_CHECK_TIMING,$(mode),$(VIEWS_CHECK_DIR),\
	  $(VIEWS_DIR)/$(TOP)_$(call VIEW_NAME,$(mode),CORNER).lib,$(VIEW_CORNERS)) || status=1;) \
	$(call VIEWS_CHECK_HOLD,$(VIEWS_CHECK_DIR),$(VIEW_MODES),$(VIEW_CORNERS)) || status=1; \
	exit $$status

# A copy of the abstract with M7 closed over its first stripes and dci_ready on M3, a copy
# of the slow func model with dci_ready 30 ps later, a copy of the slow shift model with
# scan_in[0] and scan_out[22] 30 ps later, copies of the slow shift tables in which
# scan_in[3] is untimed on both sides, and a copy of the slow capture model whose hold arcs
# at dci_valid are 40 ps longer. Passes only if the check rejects exactly those faults,
# and the input hold check no other input than dci_valid beyond what it rejects in the
# real models.
VIEWS_BAD_DIR     := $(VIEWS_WORK)/bad
VIEWS_BAD_FUNC    := $(VIEWS_BAD_DIR)/$(TOP)_slow.lib
VIEWS_BAD_SHIFT   := $(VIEWS_BAD_DIR)/$(TOP)_shift_slow.lib
VIEWS_BAD_CAPTURE := $(VIEWS_BAD_DIR)/$(TOP)_capture_slow.lib
VIEWS_BAD_HOLD    := $(VIEWS_BAD_DIR)/hold/ports_model_capture_slow.txt

views-check-bad: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_shift_slow.lib \
                 $(VIEWS_DIR)/$(TOP)_capture_slow.lib \
                 $(VIEWS_CHECK_DIR)/ports_flat_func_slow.txt $(VIEWS_CHECK_DIR)/ports_flat_shift_slow.txt \
                 $(VIEWS_CHECK_DIR)/ports_flat_capture_slow.txt $(VIEWS_CHECK_DIR)/ports_model_capture_slow.txt \
                 $(VIEWS_CHECK_DIR)/check_func.sdc $(VIEWS_CHECK_DIR)/check_shift.sdc \
                 $(VIEWS_CHECK_DIR)/check_capture.sdc $(VIEWS_CHECK_DIR)/wrapper.v
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR) $(VIEWS_BAD_DIR)/hold
	python3 scripts/check_views.py damage --pin dci_ready --lef $(VIEWS_DIR)/$(TOP).lef $(VIEWS_BAD_DIR)/$(TOP).lef \
	  --lib $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_BAD_FUNC)
	python3 scripts/check_views.py damage --pin 'scan_in[0]' --lib $(VIEWS_DIR)/$(TOP)_shift_slow.lib $(VIEWS_BAD_SHIFT)
	python3 scripts/check_views.py damage --pin 'scan_out[22]' --lib $(VIEWS_BAD_SHIFT) $(VIEWS_BAD_SHIFT)
	python3 scripts/check_views.py damage --pin dci_valid --add -40 --lib $(VIEWS_DIR)/$(TOP)_capture_slow.lib \
	  $(VIEWS_BAD_CAPTURE)
	cp $(VIEWS_CHECK_DIR)/ports_flat_func_slow.txt $(VIEWS_CHECK_DIR)/ports_flat_shift_slow.txt $(VIEWS_BAD_DIR)/
	cp $(VIEWS_CHECK_DIR)/arrivals_capture_slow.txt $(VIEWS_BAD_DIR)/hold/
	$(call VIEWS_RUN,flow/views_lef_read.tcl,views_check_bad_lef,VIEWS_TOP=$(TOP) \
	  VIEWS_LEF=$(abspath $(VIEWS_BAD_DIR)/$(TOP).lef) VIEWS_LEF_DUMP=$(abspath $(VIEWS_BAD_DIR)/lef_dump.txt))
	$(call VIEWS_MODEL_PORTS,func,$(VIEWS_BAD_FUNC),$(VIEWS_BAD_DIR)/ports_model_func_slow.txt,bad_model_func)
	$(call VIEWS_MODEL_PORTS,shift,$(VIEWS_BAD_SHIFT),$(VIEWS_BAD_DIR)/ports_model_shift_slow.txt,bad_model_shift)
	$(call VIEWS_MODEL_PORTS,capture,$(VIEWS_BAD_CAPTURE),$(VIEWS_BAD_HOLD),bad_model_capture)
	! $(call VIEWS_CHECK_LEF,$(VIEWS_BAD_DIR)/lef_dump.txt) > $(VIEWS_BAD_DIR)/lef.log
	! $(call VIEWS_CHECK_TIMING,func,$(VIEWS_BAD_DIR),$(VIEWS_BAD_DIR)/$(TOP)_CORNER.lib,slow) \
	  > $(VIEWS_BAD_DIR)/timing_func.log
	! $(call VIEWS_CHECK_TIMING,shift,$(VIEWS_BAD_DIR),$(VIEWS_BAD_DIR)/$(TOP)_shift_CORNER.lib,slow) \
	  > $(VIEWS_BAD_DIR)/timing_shift.log
	mkdir -p $(VIEWS_BAD_DIR)/untimed
	for side in flat model; do \
	  sed 's/^{scan_in\[3\]} input .*/{scan_in[3]} input INF INF/' $(VIEWS_CHECK_DIR)/ports_$${side}_shift_slow.txt \
	    > $(VIEWS_BAD_DIR)/untimed/ports_$${side}_shift_slow.txt; \
	done
	! $(call VIEWS_CHECK_TIMING,shift,$(VIEWS_BAD_DIR)/untimed,$(VIEWS_DIR)/$(TOP)_shift_CORNER.lib,slow) \
	  > $(VIEWS_BAD_DIR)/untimed.log
	$(call VIEWS_CHECK_HOLD,$(VIEWS_CHECK_DIR),capture,slow) > $(VIEWS_BAD_DIR)/hold_real.log || true
	! $(call VIEWS_CHECK_HOLD,$(VIEWS_BAD_DIR)/hold,capture,slow) > $(VIEWS_BAD_DIR)/hold.log
	grep '^FAIL' $(VIEWS_BAD_DIR)/lef.log $(VIEWS_BAD_DIR)/timing_func.log $(VIEWS_BAD_DIR)/timing_shift.log \
	  $(VIEWS_BAD_DIR)/untimed.log $(VIEWS_BAD_DIR)/hold.log
	grep -q '^FAIL M7 stripe' $(VIEWS_BAD_DIR)/lef.log
	grep -q '^FAIL pin dci_ready is on M3' $(VIEWS_BAD_DIR)/lef.log
	grep -q '^FAIL func slow: dci_ready setup slack' $(VIEWS_BAD_DIR)/timing_func.log
	grep -q '^FAIL func slow: dci_ready hold slack' $(VIEWS_BAD_DIR)/timing_func.log
	[ $$(grep -c '^FAIL' $(VIEWS_BAD_DIR)/timing_func.log) -eq 2 ]
	grep -q '^FAIL shift slow: scan_in\[0\] setup slack' $(VIEWS_BAD_DIR)/timing_shift.log
	grep -q '^FAIL shift slow: scan_in\[0\] hold slack' $(VIEWS_BAD_DIR)/timing_shift.log
	grep -q '^FAIL shift slow: scan_out\[22\] setup slack' $(VIEWS_BAD_DIR)/timing_shift.log
	grep -q '^FAIL shift slow: scan_out\[22\] hold slack' $(VIEWS_BAD_DIR)/timing_shift.log
	[ $$(grep -c '^FAIL' $(VIEWS_BAD_DIR)/timing_shift.log) -eq 4 ]
	grep -q '^FAIL shift slow: scan_in\[3\] is not timed for setup and hold' $(VIEWS_BAD_DIR)/untimed.log
	[ $$(grep -c '^FAIL' $(VIEWS_BAD_DIR)/untimed.log) -eq 1 ]
	grep -q '^FAIL capture slow: dci_valid hold slack .* with an ideal edge' $(VIEWS_BAD_DIR)/hold.log
	diff <(grep '^FAIL' $(VIEWS_BAD_DIR)/hold_real.log) \
	  <(grep '^FAIL' $(VIEWS_BAD_DIR)/hold.log | grep -v '^FAIL capture slow: dci_valid ')

.PHONY: views-check views-check-bad

# FLAT SHIFT TIMING IN OPENSTA
# The routed netlist with its parasitics at the slow corner, timed flat in OpenSTA under
# the released shift constraints alone and under the views' shift SDC, which adds the
# release's own clock gate file. The reading fails while a scan or descriptor port is
# untimed or a register has no rising clock edge, and when the added file moves a slack
# that the released constraints already timed.
STA_EXE         ?= sta
VIEWS_FLAT_DIR  := $(VIEWS_WORK)/shift_flat
VIEWS_FLAT_RUN   = $(LAYOUT_FLOW) run OPENROAD_EXE=$(STA_EXE) RUN_SCRIPT=$(abspath flow/views_shift_flat.tcl) \
                   RUN_LOG_NAME_STEM=views_shift_flat_$(1) LOG_DIR=$(abspath $(VIEWS_WORK)/logs) VIEW_CORNER=slow \
                   VIEWS_TOP=$(TOP) VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/$(TOP).v) \
                   VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(TOP)_slow.spef) VIEWS_FLAT_SDCS="$(abspath $(2))" \
                   VIEWS_FLAT_READING=$(abspath $(VIEWS_FLAT_DIR)/$(1).txt)
VIEWS_FLAT_CHECK = python3 scripts/check_views.py flat-reading --reading $(1) \
                   --timed scan_in scan_out dci_data dci_valid dci_last dci_ready

# The released shift constraints alone, resolved on this layout as the views resolve theirs.
$(VIEWS_FLAT_DIR)/shift_released.sdc: constraints/$(TOP)_shift.sdc $(VIEWS_SPEF_ALL) flow/views_sdc.tcl \
                                     flow/views_corner.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call VIEWS_RUN,flow/views_sdc.tcl,views_sdc_shift_released,VIEWS_SPEF=$(abspath $(VIEWS_SPEF_ALL)) \
	  VIEWS_SDC_SOURCE=$(abspath $<) VIEWS_SDC=$(abspath $@))
	test -s $@

$(VIEWS_FLAT_DIR)/released.txt: $(VIEWS_FLAT_DIR)/shift_released.sdc $(VIEWS_DIR)/$(TOP).v \
                                $(VIEWS_DIR)/$(TOP)_slow.spef flow/views_shift_flat.tcl flow/views_corner.tcl
	rm -f $@
	$(call VIEWS_FLAT_RUN,released,$<)
	test -s $@

$(VIEWS_FLAT_DIR)/views.txt: $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_DIR)/$(TOP).v \
                             $(VIEWS_DIR)/$(TOP)_slow.spef flow/views_shift_flat.tcl flow/views_corner.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call VIEWS_FLAT_RUN,views,$<)
	test -s $@

views-shift-flat: $(VIEWS_FLAT_DIR)/views.txt $(VIEWS_FLAT_DIR)/released.txt
	$(call VIEWS_FLAT_CHECK,$(VIEWS_FLAT_DIR)/views.txt) --before $(VIEWS_FLAT_DIR)/released.txt

# The released shift constraints alone leave the chains behind clock gates untimed, so
# the reading must fail on them.
views-shift-flat-bad: $(VIEWS_FLAT_DIR)/released.txt
	! $(call VIEWS_FLAT_CHECK,$<) > $(VIEWS_FLAT_DIR)/bad.log
	cat $(VIEWS_FLAT_DIR)/bad.log
	grep -q '^FAIL scan_in\[[0-9]*\] is untimed' $(VIEWS_FLAT_DIR)/bad.log
	grep -q '^FAIL scan_out\[[0-9]*\] is untimed' $(VIEWS_FLAT_DIR)/bad.log

.PHONY: views-shift-flat views-shift-flat-bad
