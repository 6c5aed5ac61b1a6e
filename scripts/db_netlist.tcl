foreach name {NETLIST_DB NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
if {![file exists $::env(NETLIST_DB)]} {
    puts "FAIL no file $::env(NETLIST_DB)"
    exit 2
}
read_db $::env(NETLIST_DB)

# cells with supply pins alone (taps, fillers) have no model to simulate
set physical {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict incr physical [$master getName]
    } else {
        incr cells
    }
}
dict for {master count} $physical {
    puts "netlist: $count $master left out"
}

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_OUT)
puts "netlist: $cells instances of $::env(NETLIST_DB) in $::env(NETLIST_OUT)"
