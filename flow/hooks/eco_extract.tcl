# ROUTED EXTRACTION FOR THE ECO STAGE
# In a session of its own, because extraction rebuilds each net's wire in
# order and drops the router's min-area patches: S9h's database written
# after it lost all 153,902 and its GDS broke V1.M2.EN.2 at nearly every
# stacked via. This session writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_routed.spef
