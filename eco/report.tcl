source [file join [file dirname [info script]] .. flow corners.tcl]

# the database, the folder of the reports, and the list of added cells, empty for 1.0
read_db $::env(ECO_REPORT_DB)
set out $::env(ECO_REPORT_OUT)
set list $::env(ECO_REPORT_ADDED)
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef

# arrival of the rising clock edge at a clock pin in ps, midway between early and late
proc arrival_ps {pin scene} {
    with_output_to_variable text {report_arrival -digits 3 -scene $scene $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at $pin in $scene"
    }
    expr {($early + $late) / 2}
}

# the ends whose logic the ECO changed, in 1.0 and after
set lines {}
set read_hold [get_pins -of_objects [get_cells u_reg_cdc/read_hold*] -filter "direction == input && name == D"]
if {[llength $read_hold] != 32} {
    error "[llength $read_hold] D pins of read_hold found"
}
proc worst_to {pins kind scene} {
    with_output_to_variable text {report_checks -path_delay $kind -scenes $scene -to $pins -format end -digits 1}
    set values {}
    foreach line [split $text "\n"] {
        if {[regexp {\s([-0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> value]} {
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        error "no $kind path to [llength $pins] pins in $scene"
    }
    tcl::mathfunc::min {*}$values
}
foreach scene $scenes {
    lappend lines [format "read_hold %s: setup %.1f ps, hold %.1f ps" $scene \
        [worst_to $read_hold max $scene] [worst_to $read_hold min $scene]]
}

set added {}
if {$list ne ""} {
    set file [open $list]
    set added [lmap name [split [string trim [read $file]] "\n"] { $block findInst $name }]
    close $file
}
set flops [lmap inst $added { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
if {[llength $added] > 0} {
    set added_pins [get_pins -of_objects [get_cells [lmap inst $added { $inst getName }]]]
}

# new flops against the old sinks of their leaves
foreach scene {slow fast} {
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    dict for {net new} $leaves {
        set old {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ni $new} {
                lappend old [arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $scene]
            }
        }
        set times [lmap flop $new { arrival_ps "[$flop getName]/CLK" $scene }]
        lappend lines [format "clock %s, %s: %d new flops at %.1f to %.1f ps, %d old sinks at %.1f to %.1f ps" $scene \
            [$net getName] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [llength $old] [tcl::mathfunc::min {*}$old] [tcl::mathfunc::max {*}$old]]
    }
}

# worst paths through the added cells, each mode and corner
foreach scene $scenes {
    lappend lines [format "design %s: setup %.1f ps, hold %.1f ps" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    if {[llength $added] == 0} {
        continue
    }
    report_checks -path_delay max -scenes $scene -through $added_pins -group_path_count 3 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -through $added_pins -group_path_count 3 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out/hold_$scene.rpt
    foreach {kind file} [list setup $out/setup_$scene.rpt hold $out/hold_$scene.rpt] {
        set text [read [set channel [open $file]]]
        close $channel
        set ends {}
        foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
            if {![regexp {Endpoint: (\S+)} $path -> end] || ![regexp {\n\s*([-0-9.]+)\s+slack} $path -> value]} {
                error "unread path in $file"
            }
            lappend ends [list $end $value]
        }
        if {[llength $ends] == 0} {
            error "no $kind path through the added cells in $scene"
        }
        lassign [lindex [lsort -real -index 1 $ends] 0] end value
        lappend lines [format "paths %s, %s: worst slack %.1f ps, at %s" $scene $kind $value $end]
    }
}
set file [open $out/summary.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
