# Extraction of the routed database in a session of its own: extract_parasitics
# drops the router's patches from the wires it reads, so the ECO's own session
# must never extract before it writes its database.
read_db $::env(ECO_DB_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF_OUT)
