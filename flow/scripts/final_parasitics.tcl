# Final report: the SPEF read for each corner, then the constraints
#
# The stock report reads its extraction once for every corner. Read so,
# r24's top showed hold -3.46 ps at FF at 13 endpoints that pass at +0.75
# ps with the SPEF read for each corner, as sign-off reads its own
# extraction. Its read_spef is wrapped here, and the constraints are read
# again after the parasitics, since the port budgets count from the
# register nearest the extracted mean clock arrival.
if {[env_var_exists_and_non_empty CORNERS] && [info commands read_spef_all_corners] eq ""} {
    rename read_spef read_spef_all_corners
    proc read_spef {args} {
        if {"-corner" in $args} {
            return [read_spef_all_corners {*}$args]
        }
        foreach corner $::env(CORNERS) {
            read_spef_all_corners -corner $corner {*}$args
        }
        set ::clock_tree_built 1
        read_sdc $::env(FLOW_SDC_FILE)
        puts "final report: [lindex $args end] read for corners $::env(CORNERS), then $::env(FLOW_SDC_FILE)"
    }
}
