#------------------------------------------------------------------------------
# eco_extract.tcl  Routed parasitics for the ECO stage, in a session apart
#------------------------------------------------------------------------------
# After extract_parasitics, the detailed router no longer reads the routed
# wires as the layout that it drew. A trial on r07's routed database with
# the wires of 53 nets removed counted 38 markers at 30% of the router's
# first pass, and 855,983 when the same session had extracted first; the
# ECO route of r07, extracted in its own session, counted 2,146,067 after
# that pass. This session writes the ECO's input database before it
# extracts, and the SPEF after; eco.tcl reads both and extracts nothing
# before its route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] net_names.tcl]

set block [ord::get_db_block]
rename_clashing_nets $block
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_input.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
