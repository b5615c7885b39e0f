# Scan replacement: every flop without an asynchronous reset becomes its scan twin

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_en port not found"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# The reset synchronizer's flops (DFFASRHQN) have no scan twin and stay off
# the chains. Any other sequential master would need a chain rule of its own.
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d_ASAP7_75t_} $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DLL|DHL|SDF)} $name] && ![regexp {^DFFASRHQN} $name]} {
        error "[$inst getName]: no scan rule for $name"
    }
}

foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
}

puts "Scan replacement: [llength $flops] flops"
