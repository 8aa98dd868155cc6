read_db $::env(VIEWS_ODB)

# The platform's rules hold one process corner, so one extraction serves every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
