# Only the power and IR checks run on this configuration, for the static drop at the slow
# corner over DCI traffic that the integration notes give beside the signed-off typical one.
include = "signoff/pdcch_tx.common.toml"
name = "pdcch_tx_slow_window"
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

[power]
corner = "SS"
from_ns = 11481.0
to_ns = 20327.0
