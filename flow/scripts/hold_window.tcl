# Hold repair for paths with a narrow window between the fast corner's hold
# check and the slow corner's setup check
#
# The resolve inputs count from the mean clock arrival, and 5% derates on
# both sides of about 600 ps of insertion (no common path is credited
# against a reference pin) leave such a path about 75 ps to cover at FF and
# 190 ps at most at SS (r18's tree). The resizer pads with BUFx2 in RVT,
# which takes 2.47 ps at SS for each ps at FF on these paths, so a path that
# meets hold at FF comes within a few ps of its setup limit, and the
# resizer stops (RSZ-0064, -6.9 ps at beat_data[72] with 23.9 ps of setup
# left). BUFx2 in SLVT takes about 1.85 ps at SS for each ps at FF.
#
# For each endpoint still short of the hold margin: every single-load
# RVT or LVT BUFx2 on its shortest path becomes SLVT, and SLVT buffers are
# then added in front of the endpoint while its setup slack keeps the room,
# with parasitics estimated again before each round when estimate names how.

proc hold_window_endpoints {margin} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {![$pin is_top_level_port]} {
            lappend names [get_full_name $pin]
        }
    }
    return $names
}

# Setup slack of the worst timed path to an endpoint
proc hold_window_setup_slack {name} {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0]
    return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

proc hold_window_repair {margin setup_room rounds {estimate {}}} {
    set fast_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_SL] 0]
    if {$fast_buffer eq ""} {
        error "hold_window_repair: no BUFx2_ASAP7_75t_SL in the libraries"
    }
    set swapped 0
    foreach name [hold_window_endpoints $margin] {
        set path [lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] ni {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}} continue
            set net [get_nets -of_objects $pin]
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} continue
            replace_cell $cell $fast_buffer
            incr swapped
        }
    }
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        # The new buffers' wires count only once parasitics are estimated
        # again: without that, r18's third tree overshot setup by 5 ps.
        if {$estimate ne {}} {
            {*}$estimate
        }
        set added_now 0
        set endpoints [hold_window_endpoints $margin]
        foreach name $endpoints {
            if {[hold_window_setup_slack $name] < $setup_room} continue
            incr ::hold_window_buffers
            insert_buffer -buffer_cell $fast_buffer -load_pins $name \
                -buffer_name hold_window_$::hold_window_buffers \
                -net_name hold_window_${::hold_window_buffers}_net
            incr added_now
        }
        puts "hold window round $round: [llength $endpoints] endpoints short of $margin ps, $added_now buffers"
        incr added $added_now
        if {$added_now == 0} break
    }
    if {$estimate ne {}} {
        {*}$estimate
    }
    puts "hold window repair: $swapped buffers made SLVT, $added SLVT buffers added"
    return $added
}
if {![info exists ::hold_window_buffers]} {
    set ::hold_window_buffers 0
}
