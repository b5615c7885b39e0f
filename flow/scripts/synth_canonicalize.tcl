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
