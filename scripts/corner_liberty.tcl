# the kit's libraries of one corner, one a group and threshold (the oldest
# where the kit has two), and the macros' views; needs flow/settings.tcl
proc read_corner_liberty {corner} {
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]]
            if {[llength $found] == 0} {
                puts "FAIL no $group ${vt}VT library at $corner"
                exit 2
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach macro [list $::element_macro $::scale_macro] {
        read_liberty $::platform_dir/lib/NLDM/$macro.lib
    }
}
