# Hold at the fast corner on a final database, with the parasitics read in
# one of three ways (SPEF_MODE):
#   once    - the flow's final report: 6_final.spef once, for every corner
#   corner  - 6_final.spef read with -corner for each corner, as the ECO does
#   signoff - sign-off's own extraction, SIGNOFF_PARASITICS/SS.spef for the
#             slow corner and FF.spef for the fast one
# Then the constraints are read again, as in the ECO, and hold is reported
# at the fast corner: the worst endpoints and the path to HOLD_PIN; then
# setup, the worst endpoints and the worst path.
# A diagnostic run on the routed database; it writes nothing back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set mode $::env(SPEF_MODE)
switch $mode {
    once {
        read_spef $::env(RESULTS_DIR)/6_final.spef
    }
    corner {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
        }
    }
    signoff {
        read_spef -corner slow $::env(SIGNOFF_PARASITICS)/SS.spef
        read_spef -corner fast $::env(SIGNOFF_PARASITICS)/FF.spef
    }
    default {
        error "SPEF_MODE is once, corner or signoff, not $mode"
    }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
puts "SPEF_MODE $mode"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
report_checks -path_delay min -scenes fast -group_path_count 15 -endpoint_path_count 1 -format end -digits 2
report_checks -path_delay min -scenes fast -to $::env(HOLD_PIN) -format full -fields {cap slew} -digits 2
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 2
report_checks -path_delay max -format full -digits 2
