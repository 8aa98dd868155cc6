# Only the power check runs on this configuration, for the figure over the whole workload run
# that is reported beside the signed-off one over DCI traffic.
include = "signoff/pdcch_tx.common.toml"
name = "pdcch_tx_whole_run"
design = "design.json"
patience = 3
