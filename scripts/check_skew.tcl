set skew_limit_ps 80.0
set port_spread_limit_ps 30.0
set clock_name core_clk
set port_groups {
    command {cmd_* rsp_*}
    stream {fill_* drain_*}
}

foreach name {CHECK_DB CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
set database $::env(CHECK_DB)
set lib_corner $::env(CHECK_CORNER)
if {![file exists $database]} {
    puts "FAIL no database $database"
    exit 2
}

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] corner_liberty.tcl]
set sdc_file [expr {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne "" ? $::env(SDC_FILE) : "constraints/func.sdc"}]
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# the kit's views at the corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_corner_liberty $lib_corner

if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# arrival of the rising clock edge at a clock pin in ps, midway between the
# early and the late arrival, so that the 5% derates do not count as skew
set ps_per_unit [expr {[sta::time_ui_sta 1.0] / 1e-12}]
set clock [lindex [get_clocks $clock_name] 0]
set edge_time [expr {[lindex [$clock waveform] 0] / 1e-12}]
proc arrival_ps {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $::clock_name]
    if {![regexp $pattern $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2 * $::ps_per_unit - $::edge_time}
}

# sinks of the core clock: flops, latches and macro clock pins
set arrival [dict create]
set pin_of [dict create]
set missing {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set time [arrival_ps $pin]
    if {$time eq ""} {
        lappend missing $name
        continue
    }
    dict set arrival $name $time
    dict set pin_of [get_full_name [$pin instance]] $name
}
if {[llength $missing] > 0} {
    puts "FAIL [llength $missing] sinks have no arrival of the rising $clock_name edge, the first [lindex $missing 0]"
    exit 1
}
if {[dict size $arrival] == 0} {
    puts "FAIL no sink of $clock_name found"
    exit 1
}

set faults {}
set ranked [lsort -real -stride 2 -index 1 $arrival]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest
set skew [expr {$latest - $earliest}]
puts "corner $lib_corner"
puts "database $database"
puts "sinks [dict size $arrival]"
puts [format "latency_min_ps %.1f %s" $earliest $earliest_pin]
puts [format "latency_max_ps %.1f %s" $latest $latest_pin]
puts [format "skew_ps %.1f" $skew]
if {$skew > $skew_limit_ps} {
    lappend faults [format "skew_ps %.1f is over %.1f" $skew $skew_limit_ps]
}

# registers on port paths, which take a port's input or drive an output
set macros [list $element_macro $scale_macro]
proc matches {port patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [get_full_name $port]]} {
            return 1
        }
    }
    return 0
}
set port_pins [dict create]
foreach {group patterns} $port_groups {
    set inputs [lmap port [all_inputs] { if {![matches $port $patterns]} continue; set port }]
    set outputs [lmap port [all_outputs] { if {![matches $port $patterns]} continue; set port }]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        puts "FAIL the $group ports {$patterns} match no input or no output"
        exit 1
    }
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {![dict exists $pin_of $cell_name] || [get_property $cell ref_name] in $macros} {
            continue
        }
        dict set port_pins $group [dict get $pin_of $cell_name] 1
    }
    if {![dict exists $port_pins $group]} {
        puts "FAIL no register on the $group port paths"
        exit 1
    }
}

# spread of the port registers around their common mean
set registers [dict create]
dict for {group pins} $port_pins {
    set times [lmap pin [dict keys $pins] { dict get $arrival $pin }]
    puts [format "port_registers_%s %d mean %.1f" $group [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    foreach pin [dict keys $pins] {
        dict set registers $pin [dict get $arrival $pin]
    }
}
set times [dict values $registers]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set spread 0.0
set farthest ""
dict for {pin time} $registers {
    if {abs($time - $mean) > $spread} {
        set spread [expr {abs($time - $mean)}]
        set farthest $pin
    }
}
puts "port_registers [dict size $registers]"
puts [format "port_mean_ps %.1f" $mean]
puts [format "port_spread_ps %.1f %s" $spread $farthest]
if {$spread > $port_spread_limit_ps} {
    lappend faults [format "port_spread_ps %.1f is over %.1f" $spread $port_spread_limit_ps]
}

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults] > 0} {
    exit 1
}
puts "skew: pass at $lib_corner"
