# wire parasitics of a routed database by the given rules, as sign-off extracts them
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)
