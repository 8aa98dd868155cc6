include = "signoff/pdcch_tx.common.toml"
design = "design.json"
patience = 3

# RELEASE 1.2 LAYOUT
[files]
synth = "build/synth/pdcch_tx.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# SHIFT MODE
[[mode]]
name = "shift"
sdc = ["constraints/pdcch_tx_shift.sdc"]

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
# was sized for.
[[goal]]
figure = "cell_area_um2"
max = 8468
