foreach name {GATED_DB GATED_SPEF GATED_ACTIVITY GATED_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 2
    }
}
foreach file [list $::env(GATED_DB) $::env(GATED_SPEF) $::env(GATED_ACTIVITY)] {
    if {![file exists $file]} {
        puts "FAIL no file $file"
        exit 2
    }
}
set work $::env(GATED_DIR)
set root_clock [expr {[info exists ::env(GATED_CLOCK)] && $::env(GATED_CLOCK) ne "" ? $::env(GATED_CLOCK) : "core_clk"}]
file mkdir $work

set lib_corner TT
source [file join [file dirname [file normalize [info script]]] .. flow platform.tcl]
read_db $::env(GATED_DB)
read_spef $::env(GATED_SPEF)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet $root_clock]] == 0} {
    puts "FAIL no clock $root_clock in $sdc_file"
    exit 1
}

# the workload's activity, one entry a pin or port; the keys name a pin by its
# full name with each hierarchy divider written as a dot
set activity [dict create]
set stream [open $::env(GATED_ACTIVITY)]
set unparsed 0
while {[gets $stream line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} {
        continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$} $line -> key density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]} {
        incr unparsed
        continue
    }
    dict set activity [subst -nocommands -novariables $key] [list $density $duty]
}
close $stream
if {$unparsed > 0} {
    puts "FAIL $unparsed activity lines of $::env(GATED_ACTIVITY) are not parsed"
    exit 1
}
set root_port [get_full_name [lindex [get_property [get_clocks $root_clock] sources] 0]]
if {![dict exists $activity $root_port]} {
    puts "FAIL $::env(GATED_ACTIVITY) gives no activity of $root_port, the source of $root_clock"
    exit 1
}
lassign [dict get $activity $root_port] root_density root_duty
puts [format "activity: %d entries, %s at %.6g toggles/s, duty %.3f" [dict size $activity] $root_clock $root_density $root_duty]

# pins of equal activity are set together; densities are per ps
proc activity_key {object} {
    string map {\\ {} / .} [get_full_name $object]
}
set groups [dict create]
set matched 0
set pins_without 0
foreach pin [get_pins -hierarchical *] {
    set key [activity_key $pin]
    if {[dict exists $activity $key]} {
        dict lappend groups [dict get $activity $key] $pin
        dict unset activity $key
        incr matched
    } else {
        incr pins_without
    }
}
dict for {value pins} $groups {
    lassign $value density duty
    set_power_activity -pins $pins -density [expr {$density * 1e-12}] -duty $duty
}
set ports_set 0
foreach port [all_inputs] {
    set key [activity_key $port]
    if {[dict exists $activity $key]} {
        lassign [dict get $activity $key] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
        dict unset activity $key
        incr ports_set
    }
}
foreach port [all_outputs] {
    dict unset activity [activity_key $port]
}
puts "activity: $matched pins and $ports_set inputs set, $pins_without pins without an entry,\
    [dict size $activity] entries naming no pin or port"
if {$matched == 0} {
    puts "FAIL no pin of $::env(GATED_DB) has an entry in $::env(GATED_ACTIVITY)"
    exit 1
}
if {[dict size $activity] > 0} {
    puts "FAIL [dict size $activity] entries of $::env(GATED_ACTIVITY) name no pin, the first [lindex [dict keys $activity] 0]"
    exit 1
}

proc write_table {path} {
    set scene [sta::cmd_scene]
    set rows {}
    foreach inst [get_cells -hierarchical *] {
        lappend rows [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]]
    }
    set total 0.0
    set stream [open $path w]
    puts $stream [join {instance cell internal_w switching_w leakage_w total_w} \t]
    foreach row [lsort -index 0 $rows] {
        puts $stream [join $row \t]
        set total [expr {$total + [lindex $row 5]}]
    }
    close $stream
    return [list [llength $rows] $total]
}

# the workload as it is, for the comparison
lassign [write_table $work/plain.tsv] rows plain_w
puts [format "plain: %d instances, %.3f mW" $rows [expr {1e3 * $plain_w}]]

# every net behind a gate, through the tree's buffers and inverters to the
# registers' clock pins, is raised to the root's rate
set gates {}
foreach gate [get_cells -hierarchical -quiet -filter "is_clock_gate == 1"] {
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {[lsearch -exact [lmap clock [get_property $clock_pin clocks] { get_name $clock }] $root_clock] >= 0} {
        lappend gates $gate
    }
}
if {[llength $gates] == 0} {
    puts "FAIL no clock gate of $::env(GATED_DB) is clocked by $root_clock"
    exit 1
}

# reading a pin's activity after a change propagates the whole design's
# activity again, so the nets are all found before any is raised
set records {}
set raised_pins {}
foreach gate $gates {
    set pending [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    while {[llength $pending] > 0} {
        set driver [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [get_nets -of_objects $driver]
        set pins [get_pins -of_objects $net]
        lappend records [list [get_full_name $net] [get_full_name $gate] [get_full_name $driver] [llength $pins] \
            {*}[lrange [get_property $driver activity] 0 1]]
        lappend raised_pins {*}$pins
        foreach load $pins {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set cell [lindex [get_lib_cells -of_objects [$load instance]] 0]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend pending [get_pins -of_objects [$load instance] -filter "direction == output"]
            }
        }
    }
}
set_power_activity -pins $raised_pins -density [expr {$root_density * 1e-12}] -duty $root_duty
set raised [open $work/raised.tsv w]
puts $raised [join {net gate driver pins density_before duty_before density_after duty_after} \t]
foreach record $records {
    puts $raised [join [concat $record [list $root_density $root_duty]] \t]
}
close $raised
puts "raised: [llength $records] nets with [llength $raised_pins] pins behind [llength $gates] clock gates to\
    $root_clock's [format %.6g $root_density] toggles/s"

lassign [write_table $work/instances.tsv] rows gated_w
puts [format "gated: %d instances, %.3f mW, %.3f mW above the plain run" $rows [expr {1e3 * $gated_w}] \
    [expr {1e3 * ($gated_w - $plain_w)}]]
