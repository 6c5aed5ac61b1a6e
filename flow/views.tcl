# one corner and mode a session, since a second corner in the session lends its
# clock-to-output times to the first
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set lib_corner [setting VIEW_CORNER SS]
set mode [setting VIEW_MODE func]
set step [setting VIEW_STEP model]
source [file join [file dirname [info script]] platform.tcl]

set view_dir $build_dir/views
set final_db $build_dir/final/$design.odb
set spef $view_dir/${design}_$lib_corner.spef
set name ${design}_${mode}_$lib_corner
set handoff_sdc $view_dir/$name.sdc
set work_dir $view_dir/work
set model_sdc $work_dir/$name.sdc
file mkdir $work_dir
read_db $final_db

switch $mode {
    func { set mode_sdc $sdc_file }
    shift { set mode_sdc [setting SHIFT_SDC_FILE constraints/shift.sdc] }
    default { error "no constraints for mode $mode" }
}

# parasitics: the rules hold one model, which every corner takes, as in sign-off
if {$step eq "parasitics"} {
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 $lib_corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

# abstract
if {$step eq "abstract"} {
    write_abstract_lef $view_dir/$design.lef
    exit
}

read_spef $spef

# model: the constraints without their driving cells, which would be counted
# into every arc, and the macros' clock pins against their slew limit
if {$step eq "model"} {
    read_constraints $model_sdc
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts [format "macro clock pin slew %s %s %s: %.1f ps" $mode $lib_corner [$inst getName] \
                [get_property [get_pins [$inst getName]/clk] slew_max]]
        }
    }
    write_timing_model -library_name $name $view_dir/$name.lib
    exit
}

if {$step ne "constraints"} {
    error "no step $step"
}

# the mode's constraints as the flow reads them, the port delays counting from
# the mean clock arrival at the port registers once the tree is built
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
set held $work_dir/${name}_held.sdc
write_sdc $held

# the register that stands for the mean, for each clock, as the timer holds it
set references [dict create]
set source [open $held]
foreach line [split [read $source] "\n"] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $source

# early and late arrival of the rising clock edge at that register, in ps
set ps_per_unit [expr {[sta::time_ui_sta 1.0] / 1e-12}]
set arrival [dict create]
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "$clock port delays count from [dict size $pins] registers: [dict keys $pins]"
    }
    set pin [lindex [dict keys $pins] 0]
    with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
    set edge_time [expr {[lindex [[lindex [get_clocks $clock] 0] waveform] 0] / 1e-12}]
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
        error "no rising $clock arrival at $pin:\n$text"
    }
    set early [expr {$early * $ps_per_unit - $edge_time}]
    set late [expr {$late * $ps_per_unit - $edge_time}]
    dict set arrival $clock [list $pin $early $late]
    puts [format "reference %s %s %s: early %.3f ps, late %.3f ps" $mode $lib_corner $clock $early $late]
}

# the same constraints with those delays as plain numbers from the clock edge at
# the pins: an input adds the arrival of its own side of the check (late for
# setup, early for hold), an output takes off that of the capture side
proc port_delay {command side delay clock} {
    lassign [dict get $::arrival $clock] pin early late
    if {$command eq "set_input_delay"} {
        set value [expr {$delay + ($side eq "-max" ? $late : $early)}]
    } else {
        set value [expr {$delay - ($side eq "-max" ? $early : $late)}]
    }
    format %.3f $value
}

set source [open $mode_sdc]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set outside [dict create]
set written {}
foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
        set helper [open $sourced]
        set text [read $helper]
        close $helper
        if {![string match "*proc at_mean_arrival*" $text]} {
            error "$mode_sdc: cannot carry the sourced $sourced into a hand-off SDC"
        }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        if {![dict exists $arrival $clock]} {
            error "$mode_sdc: no port delay of $clock counts from a register"
        }
        dict set outside $variable $clock
        lassign [dict get $arrival $clock] pin early late
        lappend written [format "# %s at %s reaches %s at %.3f ps early and %.3f ps late" \
            $clock $lib_corner $pin $early $late]
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$} \
            $line -> indent command variable side delay targets]} {
        if {![dict exists $outside $variable]} {
            error "$mode_sdc: \$$variable is not a mean clock arrival: $line"
        }
        set clock [dict get $outside $variable]
        lappend written "$indent$command -clock $clock $side [port_delay $command $side $delay $clock] $targets"
        continue
    }
    foreach variable [dict keys $outside] {
        if {[string first "\$$variable" $line] >= 0} {
            error "$mode_sdc: cannot write as a number: $line"
        }
    }
    lappend written $line
}

# propagated clocks at the end of the clocks' paragraph
set last_clock [lindex [lsearch -all -regexp $written {^\s*create_clock\s}] end]
if {$last_clock eq ""} {
    error "$mode_sdc creates no clock"
}
set blank [lsearch -start $last_clock -regexp $written {^\s*$}]
if {$blank < 0} {
    set blank [llength $written]
}
set written [linsert $written $blank "set_propagated_clock \[all_clocks\]"]
set header [list \
    "# $design, $mode mode at $lib_corner, written by flow/views.tcl from $mode_sdc" \
    "# on $final_db; port delays count from the clock edge at the block's pins" ""]

set copy [open $handoff_sdc w]
puts $copy [join [concat $header $written] "\n"]
close $copy

# the model's copy, without the driving cells
set copy [open $model_sdc w]
puts $copy [join [concat $header [lsearch -all -inline -not -regexp $written {^\s*set_driving_cell\M}]] "\n"]
close $copy
puts "constraints $mode $lib_corner: [llength [dict keys $outside]] arrivals written as numbers"
