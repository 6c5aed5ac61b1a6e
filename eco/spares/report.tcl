source [file join [file dirname [info script]] .. .. flow corners.tcl]

# the database with its SPEF beside it, and the folder of the reports
set layout [file rootname $::env(SPARE_REPORT_DB)]
set out $::env(SPARE_REPORT_OUT)
read_db $layout.odb
set ::clock_tree_built 1
read_modes
read_spef $layout.spef
set block [ord::get_db_block]
file mkdir $out

# cells by kind, spares apart
set cells 0
set spares 0
set spare_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    } else {
        incr cells
    }
}
set lines [list [format "cells: %d logic cells, %d spares of %.1f um2" $cells $spares $spare_area]]

# timing of every scene, with the worst paths kept
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 1 > $out/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 1 > $out/hold_$scene.rpt
    lappend lines [format "timing %s: setup %.1f ps, total %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# power at both corners, vectorless; the spares never switch, so leakage is all
# that they add
foreach scene {slow fast} {
    report_power -scene $scene -digits 5 -format json > $out/power_$scene.json
    set file [open $out/power_$scene.json]
    set text [read $file]
    close $file
    if {![regexp {"Total"\s*:\s*\{\s*"internal"\s*:\s*[-0-9.eE+]+,\s*"switching"\s*:\s*[-0-9.eE+]+,\s*"leakage"\s*:\s*([-0-9.eE+]+),\s*"total"\s*:\s*([-0-9.eE+]+)} \
        $text -> leakage total]} {
        error "no total power in $out/power_$scene.json"
    }
    lappend lines [format "power %s: %.3f mW vectorless, of which %.4f mW leakage" $scene [expr {$total * 1e3}] [expr {$leakage * 1e3}]]
}
set file [open $out/summary.txt w]
puts $file [join $lines "\n"]
close $file
