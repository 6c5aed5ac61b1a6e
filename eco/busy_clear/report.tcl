source [file join [file dirname [info script]] .. .. flow platform.tcl]

# the slow corner that platform.tcl reads, with the typical and fast ones beside it
set slow_libs [lmap library [get_libs *] { get_name $library }]
foreach corner {TT FF} {
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]] 0]
        }
    }
}
set typical_libs [concat [lmap library [get_libs *_TT_*] { get_name $library }] fakeram_256x64 fakeram7_256x32]
set fast_libs [concat [lmap library [get_libs *_FF_*] { get_name $library }] fakeram_256x64 fakeram7_256x32]
set report_scenes {}
foreach mode {func shift} {
    set_mode $mode
    foreach {corner libs} [list slow $slow_libs typical $typical_libs fast $fast_libs] {
        set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
        define_scene $scene -mode $mode -liberty $libs
        lappend report_scenes $scene
    }
}

# the database with its SPEF beside it
set layout [file rootname $::env(R13_REPORT_DB)]
set out $::env(R13_REPORT_OUT)
read_db $layout.odb
set ::clock_tree_built 1
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/shift.sdc"}]
foreach {mode file} [list shift $shift_sdc_file func $sdc_file] {
    set_mode $mode
    read_constraints $file
    set_propagated_clock [all_clocks]
}
read_spef $layout.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out

# worst paths of every scene
set lines {}
foreach scene $report_scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 1 > $out/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 1 > $out/hold_$scene.rpt
    lappend lines [format "timing %s: setup %.1f ps, total %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# the nets that the change wired, with the paths through them
if {[info exists ::env(R13_REPORT_NETS)]} {
    set file [open $::env(R13_REPORT_NETS)]
    set names [lsort -unique [lmap line [split [string trim [read $file]] "\n"] { lindex $line 1 }]]
    close $file
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "net $name has no wires"
        }
        set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set slacks {}
        foreach scene $report_scenes {
            foreach {kind check} {max setup min hold} {
                set paths [find_timing_paths -through [get_nets $name] -path_delay $kind -scenes $scene]
                if {[llength $paths] == 0} {
                    lappend slacks "$scene $check none"
                    continue
                }
                report_checks -through [get_nets $name] -path_delay $kind -scenes $scene -digits 1 \
                    -fields {slew cap} > $out/net_[string map {/ _} $name]_${check}_$scene.rpt
                set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
                lappend slacks [format "%s %s %.1f" $scene $check $worst]
            }
        }
        set_mode func
        lappend lines [format "net %s: %.2f um, %.2f fF, driver %s (%s) slew %.1f ps; %s" $name \
            [expr {[[$net getWire] getLength] / double($dbu)}] [get_property [get_nets $name] capacitance] \
            [get_full_name $driver_pin] [[[$driver getInst] getMaster] getName] [get_property $driver_pin slew_max] \
            [join $slacks ", "]]
    }
}

# limits of slew, load and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
set file [open $out/limits.rpt]
set violators [regexp -all -line {VIOLATED} [read $file]]
close $file
lappend lines "limits: $violators slew, load or fanout violations"

set file [open $out/summary.txt w]
puts $file [join $lines "\n"]
close $file
