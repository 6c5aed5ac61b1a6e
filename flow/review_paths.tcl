source [file join [file dirname [info script]] corners.tcl]

# the paths that the review findings of the 1.2 GHz grade name, at the slow
# corner in function mode, on one stage's database: after placement and the
# tree with estimated wires, on the final stage with its extracted parasitics
set stage [expr {[info exists ::env(REVIEW_STAGE)] ? $::env(REVIEW_STAGE) : "final"}]
set report_file $::env(REVIEW_REPORT)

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

# name, finding, start points, end points; every set must time at least one path
proc registers {pattern} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        error "no pins match $pattern"
    }
    return $pins
}
set sets [list \
    fill_tree GR-1 [get_ports {fill_tdata[*] fill_tuser[*]}] [registers {u_fill_check/held*/D}] \
    fill_pair GR-1 [registers {u_fill_check/held*/CLK}] [get_ports {fill_chk[*]}] \
    command_tree GR-1 [get_ports {cmd_data[*] cmd_parity[*]}] [registers {u_cmd_rx/u_check/held*/D}] \
    command_pair GR-1 [registers {u_cmd_rx/u_check/held*/CLK}] [get_ports {cmd_chk[*]}] \
    stream_gates GR-3 [registers {u_stream_reset/held*/CLK}] [get_ports {fill_tready drain_tvalid}] \
]

set lines [list "stage $stage, slow corner, func mode[expr {$stage eq "final" ? ", extracted" : ", estimated wires"}]" \
    [format "%-14s %-7s %6s %9s  %s" paths finding ends "worst ps" "worst path"]]
set details {}
set ends {}
foreach {name finding from to} $sets {
    set path_ends [find_timing_paths -path_delay max -scenes slow -from $from -to $to \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $path_ends] == 0} {
        error "no path timed for $name"
    }
    set worst_end ""
    foreach path_end $path_ends {
        if {$worst_end eq "" || [get_property $path_end slack] < [get_property $worst_end slack]} {
            set worst_end $path_end
        }
    }
    set start [get_full_name [get_property $worst_end startpoint]]
    set end [get_full_name [get_property $worst_end endpoint]]
    lappend lines [format "%-14s %-7s %6d %9.1f  %s -> %s" $name $finding [llength $path_ends] \
        [get_property $worst_end slack] $start $end]
    lappend ends "paths $name ($finding), each end:"
    foreach path_end $path_ends {
        lappend ends [format "  %9.1f  %s -> %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    if {$stage eq "final"} {
        with_output_to_variable text {
            report_checks -path_delay max -scenes slow -from [get_property $worst_end startpoint] \
                -to [get_property $worst_end endpoint] -format full_clock_expanded -digits 1
        }
        lappend details "paths $name ($finding)" $text
    }
}

set out [open $report_file w]
puts $out [join [concat $lines {""} $ends {""} $details] "\n"]
close $out
puts [join $lines "\n"]
