foreach name {CUT_IN CUT_OUT CUT_MARGIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(CUT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep-out, found by its M1 obstruction, and the band around it
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set margin [expr {round($::env(CUT_MARGIN) * $dbu)}]
        set band [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
if {![info exists band]} {
    puts "FAIL no keep-out obstruction on M1 in $::env(CUT_IN)"
    exit 1
}
lassign $band band_x1 band_y1 band_x2 band_y2
proc centre_inside {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$x > $::band_x1 && $x < $::band_x2 && $y > $::band_y1 && $y < $::band_y2}
}

# M5 straps leave the band, with the via stacks from M2 up to M6 and the M3
# patches of those stacks, so that no piece is left floating
set cut_straps 0
set cut_other 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set straps {}
        set others {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                if {$layers in {M2-M3 M3-M4 M4-M5 M5-M6} && [centre_inside $box]} {
                    lappend others $box
                }
            } elseif {[[$box getTechLayer] getName] eq "M3" && [centre_inside $box]} {
                lappend others $box
            } elseif {[[$box getTechLayer] getName] eq "M5" && [$box xMax] > $band_x1 && [$box xMin] < $band_x2 \
                    && [$box yMax] > $band_y1 && [$box yMin] < $band_y2} {
                lappend straps $box
            }
        }
        foreach box $straps {
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x1 y1 x2 y2 shape
            odb::dbSBox_destroy $box
            if {$y1 < $band_y1} {
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $band_y1 $shape
            }
            if {$y2 > $band_y2} {
                odb::dbSBox_create $swire $layer $x1 $band_y2 $x2 $y2 $shape
            }
            incr cut_straps
        }
        foreach box $others {
            odb::dbSBox_destroy $box
            incr cut_other
        }
    }
}
puts [format "cut: %d M5 straps and %d vias and patches within %.1f um of the keep-out (%.3f %.3f %.3f %.3f)" \
    $cut_straps $cut_other $::env(CUT_MARGIN) {*}[lmap value $band { expr {$value / double($dbu)} }]]
if {$cut_straps == 0} {
    puts "FAIL no M5 strap crosses the band"
    exit 1
}
file mkdir [file dirname $::env(CUT_OUT)]
write_db $::env(CUT_OUT)
