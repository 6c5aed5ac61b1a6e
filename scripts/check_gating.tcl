foreach name {GATING_DB GATING_CORNER GATING_MODE GATING_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
set database $::env(GATING_DB)
set lib_corner $::env(GATING_CORNER)
set mode $::env(GATING_MODE)
set sdc_file $::env(GATING_SDC)
set spef [expr {[info exists ::env(GATING_SPEF)] ? $::env(GATING_SPEF) : ""}]
set bar_ps [expr {[info exists ::env(GATING_BAR)] && $::env(GATING_BAR) ne "" ? $::env(GATING_BAR) : 0.0}]
if {$lib_corner ni {SS FF}} {
    puts "FAIL GATING_CORNER is $lib_corner, not SS or FF"
    exit 2
}
if {$mode ni {func shift}} {
    puts "FAIL GATING_MODE is $mode, not func or shift"
    exit 2
}
if {![string is double -strict $bar_ps]} {
    puts "FAIL GATING_BAR is $bar_ps, not a number of ps"
    exit 2
}
foreach file [concat [list $database $sdc_file] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $file]} {
        puts "FAIL no file $file"
        exit 2
    }
}

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir corner_liberty.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# the kit's views at the corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_corner_liberty $lib_corner
read_db $database

# port budgets count from the tree's arrival on the wires, as in sign-off, so
# the parasitics come before the constraints
source $platform_dir/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
# the port delays count from the propagated tree's mean arrival, as in the
# flow after the tree and in sign-off
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set ps_per_unit [expr {[sta::time_ui_sta 1.0] / 1e-12}]
proc ps {value} {
    if {abs($value) > 1e20} {
        return ""
    }
    expr {$value * $::ps_per_unit}
}
proc lib_pin {cell name} {
    get_pins -of_objects $cell -filter "lib_pin_name == $name"
}

# sinks behind a gate, followed through the tree's buffers and inverters
proc sinks_behind {pin} {
    set counts [dict create registers 0 macros 0 gates 0 other 0 tree 0]
    set pending [list $pin]
    while {[llength $pending] > 0} {
        set driver [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [lindex [get_lib_cells -of_objects [$load instance]] 0]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                dict incr counts tree
                lappend pending [get_pins -of_objects [$load instance] -filter "direction == output"]
            } elseif {[get_property $cell is_clock_gate]} {
                dict incr counts gates
            } elseif {[get_property $load is_register_clock]} {
                dict incr counts [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macros" : "registers"}]
            } else {
                dict incr counts other
            }
        }
    }
    return $counts
}

# enable checks of the library between CLK and ENA, and which the case
# analysis leaves timed
proc enable_arcs {clock enable} {
    with_output_to_variable text { report_edges -from $clock -to $enable }
    set arcs 0
    set disabled 0
    foreach line [split $text \n] {
        if {[regexp {^\S+ -> \S+ (setup|hold)} $line]} {
            incr arcs
        } elseif {[string match "*Disabled by constant*" $line]} {
            incr disabled
        }
    }
    list $arcs $disabled
}

proc load_ff {net} {
    with_output_to_variable text { report_net -digits 3 [get_full_name $net] }
    if {![regexp {Total capacitance: (?:[-0-9.]+-)?([-0-9.]+)} $text -> total]} {
        return ""
    }
    return $total
}

set gates [get_cells -hierarchical -quiet -filter "is_clock_gate == 1"]
puts "corner $lib_corner"
puts "mode $mode"
puts "database $database"
puts "parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]"
puts "constraints $sdc_file"
puts "gates [llength $gates]"
if {[llength $gates] == 0} {
    puts "FAIL no clock gate in $database"
    exit 1
}

set faults {}
set worst(setup) {}
set worst(hold) {}
set registers_behind 0
puts [format "%-50s %6s %6s %6s %8s %8s %9s %9s %6s %s" gate regs macros tree load_ff delay_ps setup_ps hold_ps arcs "setup from / hold from"]
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
    set name [get_full_name $gate]
    set clock [lib_pin $gate CLK]
    set enable [lib_pin $gate ENA]
    set test [lib_pin $gate SE]
    set output [lib_pin $gate GCLK]
    if {[llength $clock] != 1 || [llength $enable] != 1 || [llength $output] != 1 || [llength $test] != 1} {
        lappend faults "$name has not exactly one CLK, ENA, SE and GCLK pin"
        continue
    }

    set behind [sinks_behind $output]
    incr registers_behind [dict get $behind registers]
    if {[dict get $behind registers] + [dict get $behind macros] + [dict get $behind gates] == 0} {
        lappend faults "$name clocks no register"
    }
    if {[llength [get_property $output clocks]] == 0} {
        lappend faults "$name passes no clock to GCLK"
    }
    set load [load_ff [get_nets -of_objects $output]]
    set delay [expr {[get_property $output arrival_max_rise] - [get_property $clock arrival_max_rise]}]
    lassign [enable_arcs $clock $enable] arcs disabled

    set slack(setup) [ps [get_property $enable slack_max]]
    set slack(hold) [ps [get_property $enable slack_min]]
    foreach kind {setup hold} {
        set delay_kind [expr {$kind eq "setup" ? "max" : "min"}]
        set path [lindex [find_timing_paths -to $enable -path_delay $delay_kind] 0]
        set from($kind) [expr {$path eq "" ? "-" : [get_full_name [get_property $path startpoint]]}]
        if {$slack($kind) eq ""} {
            if {$mode eq "func"} {
                lappend faults "$name has no ENA $kind check timed"
            }
            continue
        }
        if {$worst($kind) eq "" || $slack($kind) < [lindex $worst($kind) 0]} {
            set worst($kind) [list $slack($kind) $name $from($kind)]
        }
        if {$mode eq "func" && $slack($kind) < $bar_ps} {
            lappend faults [format "%s: ENA %s slack %.1f ps is under %.1f ps, from %s" $name $kind $slack($kind) $bar_ps $from($kind)]
        }
    }

    # in shift, scan_en holds SE high and so the gate open whatever its enable
    if {$mode eq "shift" && [sta::pin_sim_logic_value $test] ne "1"} {
        lappend faults "$name: SE is [sta::pin_sim_logic_value $test] in shift, not held at 1"
    }
    set shown {}
    foreach kind {setup hold} {
        lappend shown [expr {$slack($kind) eq "" ? "none" : [format %.1f $slack($kind)]}]
    }
    puts [format "%-50s %6d %6d %6d %8s %8.1f %9s %9s %6s %s / %s" $name [dict get $behind registers] \
        [dict get $behind macros] [dict get $behind tree] [expr {$load eq "" ? "?" : [format %.2f $load]}] \
        [ps $delay] {*}$shown "[expr {$arcs - $disabled}]/$arcs" $from(setup) $from(hold)]
    if {$load eq ""} {
        lappend faults "$name: no capacitance read for its GCLK net"
    }
    if {$arcs == 0} {
        lappend faults "$name: the library gives no setup or hold check from CLK to ENA"
    }
}

puts "registers_behind $registers_behind"
foreach kind {setup hold} {
    if {$worst($kind) eq ""} {
        puts "worst_${kind}_ps none"
    } else {
        puts [format "worst_%s_ps %.1f %s from %s" $kind {*}$worst($kind)]
    }
}
if {$mode eq "shift"} {
    puts "shift: the ENA slacks are reported and not judged, since SE holds every gate open"
}
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults] > 0} {
    exit 1
}
if {$mode eq "func"} {
    puts [format "gating: pass at %s %s, %d gates, every ENA setup and hold slack at least %.1f ps" \
        $lib_corner $mode [llength $gates] $bar_ps]
} else {
    puts [format "gating: pass at %s %s, %d gates, each with SE held at 1 and a clock on GCLK" \
        $lib_corner $mode [llength $gates]]
}
