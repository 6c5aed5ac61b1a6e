source [file join [file dirname [info script]] corners.tcl]

# the failing setup paths of one stage at the slow corner, counted by class, then
# again after every cell on a failing path is given its SLVT twin; on the final
# stage, with its extracted parasitics, the worst path of every class instead
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "place"}]
set report_file $::env(CLASS_REPORT)
set swap_rounds 6

read_db $build_dir/$stage/$design.odb
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_modes
if {$stage eq "final"} {
    read_spef $build_dir/final/$design.spef
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_mode func

# classes by start and end, first match wins
set classes {
    ports {^(fill_|drain_|cmd_|rsp_)|^u_(fill_check|cmd_check)/} {^(fill_|drain_|cmd_|rsp_)|^u_(fill_check|cmd_check)/}
    reset {^u_(core_reset|reg_reset|stream_reset)/} {^$}
    sram_read {/u_macro$|/u_macro/} {^$}
    sram_write {^$} {/u_macro$|/u_macro/}
    xbar_lanes {^(u_xbar|g_element_bank|g_scale_bank)} {^$}
    accumulator {^$} {/u_block_acc/}
    lanes {^$} {^g_lane\[\d+\]\.u_lane/(?!u_norm)}
    normalization {^$} {/u_norm/|^u_result/|^u_agu_result/}
    sequencer {^$} {^(u_seq|u_cmd_rx|u_agu_)}
    registers {^$} {^u_reg}
}
set class_names {}
foreach {name start_pattern end_pattern} $classes {
    lappend class_names $name
}
lappend class_names other

proc class_of {start end} {
    foreach {name start_pattern end_pattern} $::classes {
        if {[regexp $start_pattern $start] || [regexp $end_pattern $end]} {
            return $name
        }
    }
    return other
}

proc failing_ends {{slack_max 0}} {
    find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max -scenes slow
}

proc class_table {label {slack_max 0}} {
    set count [dict create]
    set worst [dict create]
    set example [dict create]
    foreach name $::class_names {
        dict set count $name 0
        dict set worst $name [expr {$slack_max > 0 ? 1e30 : 0.0}]
    }
    set ::worst_ends [dict create]
    foreach path_end [failing_ends $slack_max] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        set name [class_of $start $end]
        dict incr count $name
        if {$slack < [dict get $worst $name]} {
            dict set worst $name $slack
            dict set example $name "$start -> $end"
            dict set ::worst_ends $name [list $start $end]
        }
    }
    set lines {}
    foreach name $::class_names {
        set value [dict get $worst $name]
        set line [format "%-8s %-14s %6d %8s" $label $name [dict get $count $name] \
            [expr {$value > 1e29 ? "none" : [format %.1f $value]}]]
        if {[dict exists $example $name]} {
            append line "  [dict get $example $name]"
        }
        lappend lines $line
    }
    return $lines
}

proc get_pins_or_ports {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} {
        set found [get_ports $name]
    }
    return $found
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    expr {100.0 * $slvt / $cells}
}

# final: every endpoint by class, with the full report of each class's worst path
if {$stage eq "final"} {
    set lines [list "stage final, slow corner, func mode, extracted: endpoints by class" \
        [format "%-8s %-14s %6s %8s  %s" when class count worst "worst path"]]
    lappend lines {*}[class_table final 1e6]
    set out [open $report_file w]
    puts $out [join $lines "\n"]
    foreach name $class_names {
        if {![dict exists $worst_ends $name]} {
            continue
        }
        lassign [dict get $worst_ends $name] start end
        puts $out "\nclass $name"
        with_output_to_variable text {
            report_checks -path_delay max -scenes slow -from [get_pins_or_ports $start] \
                -to [get_pins_or_ports $end] -format full_clock_expanded -digits 1
        }
        puts $out $text
    }
    close $out
    puts [join $lines "\n"]
    exit
}

set lines [list "stage $stage, slow corner, func mode: failing endpoints by class" \
    [format "%-8s %-14s %6s %8s  %s" when class count worst "worst path"]]
lappend lines {*}[class_table before]
set share_before [slvt_share]

# threshold swaps alone, round by round on what still fails
set db [ord::get_db]
for {set round 1} {$round <= $swap_rounds} {incr round} {
    set swapped 0
    foreach path_end [failing_ends] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
                continue
            }
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr swapped
            }
        }
    }
    estimate_parasitics -placement
    if {$swapped == 0} {
        break
    }
}
lappend lines {*}[class_table swapped]
lappend lines [format "SLVT share %.2f%% before, %.2f%% after the swaps" $share_before [slvt_share]]

set out [open $report_file w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
