# ==============================================================================
# eco_extract.tcl : extraction of the routed top ahead of the ECO
# ==============================================================================

# extract_parasitics drops the router's patches from the wires that it
# reads, so it runs here, in a session that writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/lcor_top/setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_eco_before.spef
