include = "signoff/pdcch_tx.common.toml"
name = "pdcch_tx_idle"
design = "build/idle/design.json"
patience = 3

# RELEASE 1.5 LAYOUT
# The ECO in eco/ joins spare cells of release 1.4's routed layout into STATUS bit 12 and
# routes the changed nets alone on M1 to M5. Its function is the patched RTL's, so the
# patched RTL synthesized by the unchanged script is the reference.
[vars]
layout = "build/idle/layout"

[files]
synth = "build/idle/synth/pdcch_tx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "the ECO connects spare cells already in release 1.4's rows and routes only the changed nets on M1 to M5, so the base layers, the ports, pins, outline and clock tree, and the M6 to M9 wiring with every via from the M5-to-M6 cut up stay as released"

# METAL-ONLY CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# POWER UNDER DCI TRAFFIC
# The workload run loads the reliability table and the CORESETs over APB before its first
# descriptor, while the lane and the grid idle. Power is averaged from the first descriptor
# beat of the first slot (taken at the clk edge at 11,481.9 ns) to the end of the run
# (20,327.6 ns), times read from release 1.0's workload run. Gating moves no cycle at the
# ports, so the times hold for every later release.
[power]
from_ns = 11481.0
to_ns = 20327.0

[[goal]]
figure = "power_mw"
max = 50

# STANDARD-CELL AREA
# Release 1.0's standard-cell area (8,468.5 um2), which the block's share of the processor
# was sized for. The spare groups count in it.
[[goal]]
figure = "cell_area_um2"
max = 8468

# SHIFT AND TEST MODES
# The shift mode adds the clock gate file to the constraints released with release 1.2, so
# that OpenSTA clocks the registers behind the gates (test-1). It moves no slack that the
# released constraints time.
[[mode]]
name = "shift"
sdc = ["constraints/pdcch_tx_shift.sdc", "constraints/pdcch_tx_shift_gates.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pdcch_tx_capture.sdc"]

[[mode]]
name = "at_speed"
sdc = ["constraints/pdcch_tx_at_speed.sdc"]

# CAPTURE CLOCKS
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "rd_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "pclk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# AT-SPEED CLOCKS
[[timing.clock]]
name = "clk"
modes = ["at_speed"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "rd_clk"
modes = ["at_speed"]
period_ns = 2.034
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "pclk"
modes = ["at_speed"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS IN CAPTURE
# The tester drives and samples the ports at its 10 ns period. APB keeps its own 4 ns.
[[timing.port]]
name = "dci_*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "map_*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "apb_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# PORT BUDGETS AT SPEED
# Neighbouring scanned flops of the processor drive and read the ports at speed, so they keep
# the functional budgets.
[[timing.port]]
name = "dci_*"
modes = ["at_speed"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "map_*"
modes = ["at_speed"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "apb_*"
modes = ["at_speed"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["at_speed"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# RESETS UNDER TEST
# The shift constraints hold the clock gates' test enables at 0 for the timer, so sign-off
# searches shift for crossings as well.
[[crossing]]
scheme = "other"
from = ["rst_n", "rd_rst_n", "presetn"]
modes = ["shift", "capture", "at_speed"]
reason = "with scan_mode set each raw reset passes its synchronizer to the domain's reset-cleared flops, clock gate enables and gated port outputs, and it enters the synchronizer's first stage as in func; in shift scan_en selects the scan input of every scan flop, so no reset term at a D input is captured, and opens every clock gate through its test enable, so no reset term at an enable stops a clock, which leaves the gated port outputs and the ten handshake synchronizer flops outside the chains as the only loads that it changes; in capture the tester changes a reset only in a cycle without a capture pulse, so in shift and capture it is bounded to the test period with no hold check, and in at_speed it is held inactive"
