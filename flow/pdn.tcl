source [file join [file dirname [info script]] platform.tcl]

read_db $build_dir/floorplan/$design.odb
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# keep-out, found by its M1 obstruction
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
}
if {![info exists keepout]} {
    error "no keep-out obstruction on M1 in the floorplan"
}

# stripes of VDD and VSS spread evenly at each pitch
proc interleaved_stripe {grid layer width pitch offset} {
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
        -spacing [expr {$pitch / 2 - $width}] -offset $offset
}

# lower grid
# the keep-out is a domain of its own while this part is built, which gives
# it a ring on M6 and M7 that the stripes ending at its edge join
set_voltage_domain -name CORE -power VDD -ground VSS
create_voltage_domain MONITOR -area $keepout
set_voltage_domain -name MONITOR -region MONITOR -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 at 2.7 um halves the rail run to the nearest stripe, which the static IR
# run on the trial placement needed at the lanes' clock gates. A variant can
# take another pitch from CORE_M5_PITCH.
set core_m5_pitch 2.7
if {[info exists ::env(CORE_M5_PITCH)] && $::env(CORE_M5_PITCH) ne ""} {
    set core_m5_pitch $::env(CORE_M5_PITCH)
}
interleaved_stripe core M5 0.12 $core_m5_pitch 0.3
interleaved_stripe core M6 0.288 5.4 0.5
interleaved_stripe core M7 0.544 10.8 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name monitor -voltage_domains MONITOR
add_pdn_ring -grid monitor -layers {M6 M7} -widths 0.544 -spacings 0.3 -core_offsets 0.3
add_pdn_connect -grid monitor -layers {M6 M7} -cut_pitch 0.078

# macro grids: a halo of half a channel keeps the channels free of M5 stripes
define_pdn_grid -name element_macros -macro -cells $element_macro \
    -halo [list [expr {$element_channel / 2}] 0 [expr {$element_channel / 2}] 0]
interleaved_stripe element_macros M5 0.12 5.4 0.3
add_pdn_connect -grid element_macros -layers {M4 M5}
add_pdn_connect -grid element_macros -layers {M5 M6}

define_pdn_grid -name scale_macros -macro -cells $scale_macro \
    -halo [list [expr {$scale_channel / 2}] 0 [expr {$scale_channel / 2}] 0]
interleaved_stripe scale_macros M5 0.12 2.7 0.3
add_pdn_connect -grid scale_macros -layers {M4 M5}
add_pdn_connect -grid scale_macros -layers {M5 M6}

pdngen
delete_voltage_domain MONITOR

# upper mesh over the whole block, the keep-out too
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
interleaved_stripe mesh M8 1.6 8.0 2.0
interleaved_stripe mesh M9 1.6 8.0 2.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name lower -existing
add_pdn_connect -grid lower -layers {M7 M8}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $build_dir/pdn
write_db $build_dir/pdn/$design.odb
write_def $build_dir/pdn/$design.def
