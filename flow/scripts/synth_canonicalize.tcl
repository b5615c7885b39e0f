# Synthesis views of the wrappers, applied right after elaboration

# Swap the behavioral latch gate for the library's integrated gate. Slang
# names each elaborated copy clock_gate$<instance>, so the cells are retyped
# to the one synthesis view.
read_verilog -overwrite $::env(FLOW_DIR)/synth/clock_gate.v
chtype -set clock_gate {t:clock_gate$*}

# Slang gives a black box's instances the module's genvars as parameters,
# which a gate netlist of a hardened block can't carry, so they are dropped.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach block $::env(SYNTH_BLACKBOXES) {
        set cells [tee -q -s result.string dump t:$block]
        set arguments {}
        foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
            lappend arguments -unset $name
        }
        if {[llength $arguments]} {
            setparam {*}[lsort -unique -stride 2 -index 1 $arguments] t:$block
        }
    }
}

hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays as plain flops
# Slang reads an unpacked register array as a memory. Yosys would then drop
# its constant bits and join words written together into one wide word before
# it names the flops (p2_last[13] becomes p2_last[0][13]), so the netlist's
# register names would no longer be the RTL's. The arrays are mapped here,
# ahead of those passes, and every flop keeps its array name and index.
if {[info exists ::env(SYNTH_ARRAYS_AS_FLOPS)]} {
    memory_collect
    memory_map
}
