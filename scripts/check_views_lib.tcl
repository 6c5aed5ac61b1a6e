set arc_tolerance_ps 5.0

foreach name {CHECK_ROLE CHECK_CORNER CHECK_MODE CHECK_SDC CHECK_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
set role $::env(CHECK_ROLE)
set lib_corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set figures_file $::env(CHECK_FIGURES)
switch $role {
    flat { set inputs {CHECK_SDC CHECK_NETLIST CHECK_SPEF} }
    model { set inputs {CHECK_SDC CHECK_NETLIST CHECK_LIBERTY CHECK_FIGURES} }
    default {
        puts "FAIL CHECK_ROLE is $role, not flat or model"
        exit 2
    }
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL $name names no file"
        exit 2
    }
}

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] corner_liberty.tcl]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set work [file dirname $figures_file]
file mkdir $work
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

# times in the unit of the first library read, taken in ps
proc ps {value} {
    if {abs($value) > 1e20} {
        return none
    }
    format %.3f [expr {$value * [sta::time_ui_sta 1.0] / 1e-12}]
}

# slack of the rising and falling checks at each data port, which stand for its
# arcs once the delays and loads at the ports are the same on both sides
proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}
proc port_figures {} {
    set figures [dict create]
    set clock_ports [clock_ports]
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend values [ps [get_property $port $property]]
        }
        dict set figures [get_full_name $port] $values
    }
    return $figures
}

# arrival at each output that an input reaches without a register, by edge
proc through_arcs {} {
    set arcs [dict create]
    set clock_ports [clock_ports]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        foreach side {max min} {
            if {[llength [find_timing_paths -from $port -to [all_outputs] -path_delay $side -unconstrained]] == 0} {
                continue
            }
            foreach edge {rise fall} {
                foreach path_end [find_timing_paths -from $port -${edge}_to [all_outputs] -path_delay $side \
                        -unconstrained -group_path_count 100000] {
                    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
                    dict set arcs "$name [get_full_name [get_property $path_end endpoint]] $side/$edge" [ps $arrival]
                }
            }
        }
    }
    return $arcs
}

# the constraints of both sides, read without a warning; a model arc counts
# from the clock at the pin, so the bounds that ignore the clock latency (the
# reset pins' and the crossings', which no port arc passes) are left out
proc read_checked_sdc {side dropped} {
    set source [open $::env(CHECK_SDC)]
    set lines [split [read $source] "\n"]
    close $source
    foreach pattern [concat {{^\s*set_max_delay\s.*-ignore_clock_latency}} $dropped] {
        set lines [lsearch -all -inline -not -regexp $lines $pattern]
    }
    set file $::work/[file rootname [file tail $::env(CHECK_SDC)]]_$side.sdc
    set out [open $file w]
    puts $out [join $lines "\n"]
    close $out
    with_output_to_variable text { read_sdc $file }
    foreach line [split $text "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            fault "reading $file: $line"
        }
    }
}

# flat: the block's own timing with the constraints that the model was made from
if {$role eq "flat"} {
    read_corner_liberty $lib_corner
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
    read_spef $::env(CHECK_SPEF)
    read_checked_sdc flat {}
    set figures [port_figures]
    set through [through_arcs]
    if {[llength $faults] > 0} {
        exit 1
    }
    set out [open $figures_file w]
    puts $out [list ports $figures through $through]
    close $out
    puts "flat $mode $lib_corner: [dict size $figures] data ports, [dict size $through] arrivals through from an input to an output"
    exit
}

# model: the block as one cell of its Liberty model, its pins wired to ports of
# the same names
set source [open $::env(CHECK_NETLIST)]
set declarations {}
while {[gets $source line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;} $line -> direction range port]} {
        lappend declarations [list $direction $range $port]
    }
}
close $source
if {[llength $declarations] == 0} {
    puts "FAIL no port declarations in $::env(CHECK_NETLIST)"
    exit 2
}
set shell $work/${design}_shell.v
set out [open $shell w]
puts $out "module ${design}_shell ([join [lmap item $declarations { lindex $item 2 }] {, }]);"
foreach item $declarations {
    lassign $item direction range port
    puts $out "  $direction $range $port;"
}
puts $out "  $design u_block ([join [lmap item $declarations { format {.%s(%s)} [lindex $item 2] [lindex $item 2] }] {, }]);"
puts $out "endmodule"
close $out

# the models' checks hold the derates and their delays do not, so the global
# derates stay; no port arc passes a macro, so the macros' derates go
read_liberty $::env(CHECK_LIBERTY)
read_verilog $shell
link_design ${design}_shell
read_checked_sdc model {{^\s*set_timing_derate\s.*get_lib_cells}}
set figures [port_figures]
set through [through_arcs]
puts "model $mode $lib_corner: [dict size $figures] data ports, [dict size $through] arrivals through from an input to an output"

# against the flat figures
set source [open $figures_file]
set flat [read $source]
close $source
set arcs 0
set worst 0.0
set worst_arc ""
proc compare {arc value wanted} {
    if {($value eq "none") != ($wanted eq "none")} {
        fault "$arc: model $value ps, flat $wanted ps"
        return
    }
    if {$value eq "none"} {
        return
    }
    incr ::arcs
    set difference [expr {$value - $wanted}]
    if {abs($difference) > abs($::worst)} {
        set ::worst $difference
        set ::worst_arc $arc
    }
    if {abs($difference) > $::arc_tolerance_ps} {
        fault [format "%s: model %s ps, flat %s ps, %.3f ps apart" $arc $value $wanted $difference]
    }
}

# arcs through, compared by arrival
dict for {arc wanted} [dict get $flat through] {
    if {![dict exists $through $arc]} {
        fault "$arc: no path in the model"
        continue
    }
    compare "through $arc" [dict get $through $arc] $wanted
}
dict for {arc value} $through {
    if {![dict exists $flat through $arc]} {
        fault "$arc: no path in the flat block"
    }
}

# register arcs, compared by the slack of their checks
set labels {setup/rise setup/fall hold/rise hold/fall}
set outputs [lmap port [all_outputs] { get_full_name $port }]
dict for {port flat_values} [dict get $flat ports] {
    if {![dict exists $figures $port]} {
        fault "port $port is missing from the model"
        continue
    }
    foreach label $labels value [dict get $figures $port] wanted $flat_values {
        if {$port in $outputs} {
            set label [string map {setup max hold min} $label]
        }
        compare "$port $label" $value $wanted
    }
}
if {[dict size $figures] != [dict size [dict get $flat ports]]} {
    fault "the model has [dict size $figures] ports, the flat block [dict size [dict get $flat ports]]"
}
if {$arcs == 0} {
    fault "no arc timed"
}
puts [format "arcs %d compared, largest difference %.3f ps (%s)" $arcs $worst $worst_arc]
if {[llength $faults] > 0} {
    puts "check_views_lib: [llength $faults] faults in $::env(CHECK_LIBERTY)"
    exit 1
}
puts "check_views_lib: $::env(CHECK_LIBERTY) holds the flat timing within $arc_tolerance_ps ps"
