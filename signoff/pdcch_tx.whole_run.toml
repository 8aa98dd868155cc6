# Only the power check runs on this configuration, for the figure over the whole workload run
# that is reported beside the signed-off one over DCI traffic.
include = "signoff/pdcch_tx.common.toml"
name = "pdcch_tx_whole_run"
design = "$design"
patience = 3

# LAYOUT
# Release 1.2's layout unless -D layout=build/eco names release 1.3's.
[vars]
layout = "build/layout"
design = "design.json"
synth = "build/synth/pdcch_tx.v"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

# SHIFT MODE
[[mode]]
name = "shift"
sdc = ["constraints/pdcch_tx_shift.sdc"]
