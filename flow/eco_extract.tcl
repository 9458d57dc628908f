# Parasitics for the ECO, extracted in a session of their own: extraction reorders the
# stored wires, and a database written after it lost the router's minimum-area patches
# (8,810 Metal2 misses at the top) and gave DRT-1010 on wires that begin at off-track pins.
# The kit's rules are nominal, so the slow corner's file carries 1.12 times the
# capacitance and the fast corner's 0.88 times, as sign-off reads them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_max.spef

# Each adjust_rc scales the extracted values, not those of the call before
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_min.spef
