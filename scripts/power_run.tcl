foreach name {POWER_DB POWER_SDC POWER_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
set activity_file [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set vcd_file [expr {[info exists ::env(POWER_VCD)] ? $::env(POWER_VCD) : ""}]
if {($activity_file eq "") == ($vcd_file eq "")} {
    puts "FAIL give exactly one of POWER_ACTIVITY and POWER_VCD"
    exit 2
}
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach file [list $::env(POWER_DB) {*}$spef_file $::env(POWER_SDC) {*}$activity_file {*}$vcd_file] {
    if {![file exists $file]} {
        puts "FAIL no file $file"
        exit 2
    }
}
set work $::env(POWER_DIR)
file mkdir $work

set lib_corner TT
source [file join [file dirname [file normalize [info script]]] .. flow platform.tcl]
read_db $::env(POWER_DB)

# the final constraints name the slow library of each driving cell, which is
# not read at TT, so the cell is taken from whichever library holds it
set in [open $::env(POWER_SDC)]
set out [open $work/power.sdc w]
while {[gets $in line] >= 0} {
    regsub -- {-library \S+ } $line {} line
    puts $out $line
}
close $in
close $out
read_sdc $work/power.sdc

# without parasitics the database is one after the tree, estimated as the
# tree stage estimates it
if {$spef_file ne ""} {
    read_spef $spef_file
    puts "parasitics: $spef_file"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}

# activity of every pin
set leaf_pins [get_pins -hierarchical *]
if {$activity_file ne ""} {
    # sign-off's file holds {density duty} a pin, named with '.' for '/'
    set stream [open $activity_file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            set given([string map {\\ {}} $name]) [list $density $duty]
        }
    }
    close $stream
    puts "activity: [array size given] entries in $activity_file"
    set seconds_per_unit [sta::time_ui_sta 1.0]
    foreach pin $leaf_pins {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists given($name)]} {
            lappend by_value($given($name)) $pin
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[info exists given($name)] && [get_property $port direction] eq "input" && [llength [get_clocks -quiet $name]] == 0} {
            lappend by_port($given($name)) $port
        }
    }
    foreach value [array names by_value] {
        lassign $value density duty
        set_power_activity -pins $by_value($value) -density [expr {$density * $seconds_per_unit}] -duty $duty
    }
    foreach value [array names by_port] {
        lassign $value density duty
        set_power_activity -input_ports $by_port($value) -density [expr {$density * $seconds_per_unit}] -duty $duty
    }
} else {
    set scope [expr {[info exists ::env(POWER_VCD_SCOPE)] ? $::env(POWER_VCD_SCOPE) : ""}]
    read_vcd -scope $scope -nets $vcd_file
}
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "FAIL the activity annotation gives no count of unannotated pins"
    exit 1
}
set pin_count [llength $leaf_pins]
puts [format "activity: %d of %d pins without an annotation" $unannotated $pin_count]
if {$vcd_file ne ""} {
    if {![regexp {(?n)^vcd\s+(\d+)} $annotation -> annotated]} {
        puts "FAIL the activity annotation gives no count of pins annotated from the dump"
        exit 1
    }
    puts "activity: $annotated pins annotated from $vcd_file"
}
if {$unannotated > 0.01 * $pin_count} {
    puts "FAIL $unannotated of $pin_count pins have no activity from the run"
    exit 1
}

# kinds of cell
set registers {}
set clock_gates {}
foreach inst [get_cells *] {
    set cell [get_property $inst liberty_cell]
    if {$cell in {"" NULL}} {
        set kind($inst) physical
    } elseif {[get_property $cell is_memory]} {
        set kind($inst) macro
    } elseif {[get_property $cell is_clock_gate]} {
        set kind($inst) clock
        lappend clock_gates $inst
    } elseif {[get_property $cell is_sequential]} {
        set kind($inst) register
        lappend registers $inst
    } else {
        set kind($inst) logic
    }
}

# clock networks from the clock ports through buffers, inverters and gates;
# a sink keeps the nearest gate above it and the cell that drives its clock
proc trace_clock {pin gate driver} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        if {[info exists ::traced($inst)]} {
            continue
        }
        set ::traced($inst) 1
        set cell [get_property $inst liberty_cell]
        if {$cell in {"" NULL}} {
            continue
        }
        set ::driver_of($inst) $driver
        if {[get_property $cell is_clock_gate]} {
            set ::gate_of($inst) $gate
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                trace_clock $output $inst $inst
            }
        } elseif {$::kind($inst) eq "logic" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set ::kind($inst) clock
            set ::gate_of($inst) $gate
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                trace_clock $output $gate $inst
            }
        } else {
            set ::gate_of($inst) $gate
        }
    }
}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        trace_clock $source - -
    }
}
set clock_cells 0
foreach inst [array names kind] {
    if {$kind($inst) eq "clock"} {
        incr clock_cells
    }
}
puts "clock networks: $clock_cells buffers, inverters and gates, [llength $clock_gates] of them gates"

# first evaluation with every activity as given
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set power($inst) [sta::instance_power $inst $scene]
}

# second evaluation with the registers' data pins and outputs still, each at
# its own duty, so that a register's internal power is its clock pin's alone
foreach inst $registers {
    set clock_density($inst) 0.0
    set output_density($inst) 0.0
    foreach pin [get_pins -of_objects $inst] {
        lassign [get_property $pin activity] density duty
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
            set clock_density($inst) [expr {max($clock_density($inst), $density)}]
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set output_density($inst) [expr {max($output_density($inst), $density)}]
        }
        lappend still($duty) $pin
    }
}
foreach duty [array names still] {
    set_power_activity -pins $still($duty) -density 0.0 -duty $duty
}
set over 0
foreach inst $registers {
    set clock_pin($inst) [lindex [sta::instance_power $inst $scene] 0]
    if {$clock_pin($inst) > [lindex $power($inst) 0] * 1.001 + 1e-12} {
        incr over
    }
}
if {$over > 0} {
    puts "FAIL $over registers draw more internal power with their data still than with it moving"
    exit 1
}

# one row an instance
set stream [open $work/instances.tsv w]
puts $stream [join {instance cell kind gate driver clock clock_density output_density internal_w switching_w leakage_w clock_pin_w} \t]
set totals [dict create]
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    lassign $power($inst) internal switching leakage
    set gate -
    if {[info exists gate_of($inst)] && $gate_of($inst) ne "-"} {
        set gate [string map {\\ {}} [get_full_name $gate_of($inst)]]
    }
    set driver -
    if {[info exists driver_of($inst)] && $driver_of($inst) ne "-"} {
        set driver [string map {\\ {}} [get_full_name $driver_of($inst)]]
    }
    set domain -
    set clock_pin_w 0.0
    set clock_rate 0.0
    set output_rate 0.0
    if {$kind($inst) eq "register"} {
        set clock_pin_w $clock_pin($inst)
        set clock_rate $clock_density($inst)
        set output_rate $output_density($inst)
        foreach pin [get_pins -of_objects $inst] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] > 0} {
                set domain [get_property [lindex $clocks 0] name]
                break
            }
        }
    }
    puts $stream [join [list $name $cell $kind($inst) $gate $driver $domain $clock_rate $output_rate $internal $switching $leakage $clock_pin_w] \t]
    if {![dict exists $totals $kind($inst)]} {
        dict set totals $kind($inst) 0.0
    }
    dict set totals $kind($inst) [expr {[dict get $totals $kind($inst)] + $internal + $switching + $leakage}]
}
close $stream
dict for {group watts} $totals {
    puts [format "power: %-8s %9.4f mW" $group [expr {1e3 * $watts}]]
}
set stream [open $work/clocks.txt w]
foreach clock [get_clocks *] {
    set line [format "clock: %s %.6g s" [get_property $clock name] [expr {[get_property $clock period] * [sta::time_ui_sta 1.0]}]]
    puts $line
    puts $stream $line
}
close $stream
puts "power run: [llength [get_cells *]] instances in $work/instances.tsv"
