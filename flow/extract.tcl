# Extraction of a routed database into a SPEF, in a session of its own:
# extraction drops the router's patches from the database that it works
# on, which the detailed router then reads as violations.

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
