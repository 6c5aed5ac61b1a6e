set slack_tolerance_ps 1.0

foreach name {CHECK_ROLE CHECK_CORNER CHECK_MODE CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
set role $::env(CHECK_ROLE)
set lib_corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set figures_file $::env(CHECK_FIGURES)
if {$role ni {reference readback}} {
    puts "FAIL CHECK_ROLE is $role, not reference or readback"
    exit 2
}
foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    if {![file exists $::env($name)]} {
        puts "FAIL no file $::env($name)"
        exit 2
    }
}
if {$role eq "readback" && ![file exists $figures_file]} {
    puts "FAIL no reference figures $figures_file"
    exit 2
}

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] corner_liberty.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# the kit's and the macros' timing views, the netlist and its parasitics, nothing else
read_corner_liberty $lib_corner
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_spef $::env(CHECK_SPEF)

# the flow's constraints need the tree's arrivals and propagated clocks; the
# hand-off constraints must bring their own, and read without a warning
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
if {$role eq "reference"} {
    set ::clock_tree_built 1
    with_output_to_variable text { read_sdc $::env(CHECK_SDC) }
    set_propagated_clock [all_clocks]
} else {
    set source [open $::env(CHECK_SDC)]
    set lines [split [read $source] "\n"]
    close $source
    foreach line [lsearch -all -inline -regexp $lines {^\s*source\s|at_mean_arrival|-reference_pin}] {
        fault "the SDC leans on the flow: $line"
    }
    with_output_to_variable text { read_sdc $::env(CHECK_SDC) }
}
foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        fault "reading the SDC: $line"
    }
}

set ps_per_unit [expr {[sta::time_ui_sta 1.0] / 1e-12}]
proc ps {value} {
    if {abs($value) > 1e20} {
        return none
    }
    format %.3f [expr {$value * $::ps_per_unit}]
}
# the worst slack over the endpoints inside the block; the ports are judged one by one
# below, where an output of the hand-off constraints may be tighter than the flow's
proc inside_worst {delay} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
        if {![get_property [get_property $path endpoint] is_port]} {
            return [get_property $path slack]
        }
    }
    return 1e30
}
set setup [ps [inside_worst max]]
set hold [ps [inside_worst min]]
puts "$role $mode $lib_corner: worst setup $setup ps inside the block, [ps [worst_slack -max]] ps at any endpoint"
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $text -> unconstrained
puts "$role $mode $lib_corner: setup $setup ps, hold $hold ps, $unconstrained unconstrained endpoints"

# worst slack at each data port, in both directions
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    dict set ports $name [list [get_property $port direction] \
        [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]]
}

if {$role eq "reference"} {
    if {$setup eq "none" || $hold eq "none"} {
        fault "the flow's constraints time nothing"
    }
    if {[llength $faults] > 0} {
        exit 1
    }
    set out [open $figures_file w]
    puts $out [list setup $setup hold $hold unconstrained $unconstrained ports $ports]
    close $out
    exit
}

# against the flow's own figures
set source [open $figures_file]
set reference [read $source]
close $source
if {$unconstrained > 0} {
    fault "$unconstrained unconstrained endpoints"
}
foreach {kind value} [list setup $setup hold $hold] {
    set wanted [dict get $reference $kind]
    if {$value eq "none" || $wanted eq "none"} {
        fault "$kind slack is $value ps, the flow's own is $wanted ps"
    } elseif {abs($value - $wanted) > $slack_tolerance_ps} {
        fault [format "%s slack %s ps differs from the flow's own %s ps by %.3f ps" $kind $value $wanted [expr {$value - $wanted}]]
    } else {
        puts [format "ok   %s slack %s ps, the flow's own %s ps" $kind $value $wanted]
    }
}

# every port timed where the flow times it; inputs alike, outputs never better,
# since the flow's output delays earn the shared part of the two clock paths back
set worst [dict create input 0.0 output 0.0]
set port_faults 0
dict for {name figures} [dict get $reference ports] {
    if {![dict exists $ports $name]} {
        fault "port $name is missing"
        incr port_faults
        continue
    }
    lassign $figures direction wanted_max wanted_min
    lassign [dict get $ports $name] - value_max value_min
    foreach {side value wanted} [list max $value_max $wanted_max min $value_min $wanted_min] {
        if {($value eq "none") != ($wanted eq "none")} {
            fault "port $name, $side: slack $value ps, the flow's own $wanted ps"
            incr port_faults
            continue
        }
        if {$value eq "none"} {
            continue
        }
        set difference [expr {$value - $wanted}]
        if {abs($difference) > abs([dict get $worst $direction])} {
            dict set worst $direction $difference
        }
        if {($direction eq "input" && abs($difference) > $slack_tolerance_ps) || $difference > $slack_tolerance_ps} {
            fault [format "port %s, %s: slack %s ps, the flow's own %s ps" $name $side $value $wanted]
            incr port_faults
        }
    }
}
if {[dict size $ports] != [dict size [dict get $reference ports]]} {
    fault "[dict size $ports] ports, the flow's netlist has [dict size [dict get $reference ports]]"
    incr port_faults
}
if {$port_faults == 0} {
    puts [format "ok   %d ports timed as in the flow; largest difference %.3f ps at an input, %.3f ps at an output" \
        [dict size $ports] [dict get $worst input] [dict get $worst output]]
}

if {[llength $faults] > 0} {
    puts "check_views_sdc: [llength $faults] faults in $::env(CHECK_SDC)"
    exit 1
}
puts "check_views_sdc: $::env(CHECK_SDC) stands alone at $lib_corner"
