# Parasitics of a routed database for the ECO's checks and repair sessions
#
# The platform has one set of extraction rules, so one SPEF serves the slow
# and the fast corner alike, as in sign-off. The database is never written
# here: the extractor rewrites its wires in a form that the detailed router
# cannot start from.

read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# The extractor leaves a capacitance table in the working directory
file delete $::env(DESIGN_NAME).totCap
