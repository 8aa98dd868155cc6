include = "signoff/pdcch_tx.common.toml"
name = "pdcch_tx_eco"
design = "design.json"
patience = 3

# RELEASE 1.3 LAYOUT
# The ECO's stage in eco/ changes release 1.2's routed database. Its function is release 1.2's,
# so the synthesized netlist stays the reference.
[vars]
layout = "build/eco"

[files]
synth = "build/synth/pdcch_tx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/layout/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO only adds and resizes buffers at failing inputs and paths of release 1.2's routed layout, and every other cell stays in place"

# POWER UNDER DCI TRAFFIC
# The window of release 1.2's configuration.
[power]
from_ns = 11481.0
to_ns = 20327.0

[[goal]]
figure = "power_mw"
max = 50

# STANDARD-CELL AREA
[[goal]]
figure = "cell_area_um2"
max = 8468

# SHIFT AND TEST MODES
# The shift mode adds release 1.3's clock gate file to the released constraints, so that
# OpenSTA clocks the registers behind the gates (test-1). It moves no slack that the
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
# Release 1.3's shift constraints hold the clock gates' test enables at 0 for the timer, so
# sign-off searches shift for crossings as well.
[[crossing]]
scheme = "other"
from = ["rst_n", "rd_rst_n", "presetn"]
modes = ["shift", "capture", "at_speed"]
reason = "with scan_mode set each raw reset passes its synchronizer to the domain's reset-cleared flops and gated port outputs, and it enters the synchronizer's first stage as in func; in shift the flops take their scan inputs, and in capture the tester changes a reset only in a cycle without a capture pulse, so in both it is bounded to the test period with no hold check, and in at_speed it is held inactive"
