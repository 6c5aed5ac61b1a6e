set options [dict create -top dpc_cluster -sdc constraints/func.sdc -threads 4 -param {} -slvt_limit 35]
foreach {key value} $argv {
    if {$key eq "-param"} {
        dict lappend options -param $value
    } else {
        dict set options $key $value
    }
}
foreach key {-files -out} {
    if {![dict exists $options $key]} {
        error "usage: gatesyn tools/synth.tcl -files LIST -out DIR \[-top NAME\] \[-sdc FILE\] \[-threads N\] \[-param NAME=VALUE\].. \[-slvt_limit PERCENT\] \[-gating SETTINGS\]"
    }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out $out/reports
set_thread_count [dict get $options -threads]

# libraries
# slow corner in three thresholds, macros last because the first file sets the units
set platform $env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]
    }
}
lappend libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $libs
set listing [open $out/libs.txt w]
puts $listing [join $libs "\n"]
close $listing
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef] $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# cells
# flops without a scan twin, asynchronous and falling-edge wide flops, latches and scan cells
# (scan flops are swapped in after the floorplan); the fractional sizes follow the platform's own list
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# sources
set sources {}
set read_options [list -top $top]
set list [open [dict get $options -files]]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend read_options -include $folder
    } elseif {[regexp {^\+define\+(.+?)\+?$} $line -> macro]} {
        lappend read_options -define $macro
    } else {
        lappend sources $line
    }
}
close $list
foreach parameter [dict get $options -param] {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options $sources

# structure
# registers keep their names, values and polarity so that the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every module is kept, so cells can be counted by unit, and the two-rail checkers keep the
# structure that their self-checking rests on; this came out as fast as a flat build
set_keep_hierarchy -all

# constraints
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# an always-enabled clock gate would otherwise be dissolved
set clock_gates [get_cells -hierarchical u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# the port budgets count from the registers' mean clock arrival once the tree is built,
# so ports must not lose the tree's depth here; the layout balances the tree itself
set_layout_estimate -figures {latency 0 latency_growth 0}

# inferred clock gates
# only where a release's settings ask for them; the settings file holds a dict clock_gating
# with the gate cell, the fewest and most register bits a gate, the registers that keep their clock
# and whether registers behind the RTL's own gates may get a second gate (behind_gates, 0 if not given)
if {[dict exists $options -gating]} {
    source [dict get $options -gating]
    set gating_options {}
    if {![dict exists $clock_gating behind_gates] || ![dict get $clock_gating behind_gates]} {
        lappend gating_options -not_behind_gates
    }
    set_clock_gating -cells [dict get $clock_gating cell] -min_bits [dict get $clock_gating min_bits] \
        -max_bits [dict get $clock_gating max_bits] {*}$gating_options -except [dict get $clock_gating except]
}

# build
file delete -force $out/stages
synthesize -effort high -stages $out/stages -removed $out/reports/removed.txt

# netlist
write_netlist $out/$top.v
if {[dict exists $options -gating]} {
    file delete -force $out/hints
    write_hints $out/hints
}
write_register_record -flat $out/reports/registers.tsv

# reports
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_wns > $out/reports/wns.txt
report_tns > $out/reports/tns.txt
report_cell_usage > $out/reports/cells_by_module.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_check_types > $out/reports/limits.txt
report_memories > $out/reports/memories.txt
report_self_check > $out/reports/self_check.txt

# cells by unit
# a module's cells go to the nearest enclosing module that the table names, clock gates to the unit that they clock
set units {
    lanes {dpc_lane dpc_mul_array dpc_align dpc_adder_tree dpc_block_acc}
    normalization {dpc_norm dpc_result}
    {crossbar and bank ports} {dpc_bank_port dpc_xbar dpc_drain_mux dpc_fill dpc_drain dpc_sram_256x64 dpc_sram_256x32}
    {address generators} {dpc_agu}
    {control and register port} {dpc_cmd_rx dpc_parity_check dpc_two_rail dpc_seq dpc_regs dpc_reg_port dpc_reg_cdc dpc_mbist dpc_reset_sync dpc_sync}
}
set unit_of [dict create]
dict for {unit modules} $units {
    foreach module $modules {
        dict set unit_of $module $unit
    }
}

set cells [dict create]
set children [dict create]
set netlist [open $out/$top.v]
foreach line [split [read $netlist] "\n"] {
    if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
        dict set cells $module {}
        dict set children $module {}
    } elseif {[regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type instance]} {
        if {[regexp {_ASAP7_75t_|^fakeram} $type]} {
            dict lappend cells $module $type
        } else {
            dict lappend children $module $type
        }
    }
}
close $netlist

proc count_unit {module unit} {
    upvar cells cells children children unit_of unit_of tally tally instances instances
    regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module {} base
    if {[dict exists $unit_of $base]} {
        set unit [dict get $unit_of $base]
    }
    dict incr instances $base
    foreach type [dict get $cells $module] {
        if {[string match fakeram* $type]} {
            dict incr tally macros
        } else {
            dict incr tally $unit
            dict incr tally "module $base"
            if {[string match *_ASAP7_75t_SL $type]} {
                dict incr tally slvt
            }
        }
    }
    foreach child [dict get $children $module] {
        count_unit $child $unit
    }
}

set tally [dict create macros 0 slvt 0]
set instances [dict create]
count_unit $top {top level}

set report [open $out/reports/units.txt w]
set total 0
puts $report [format "%-28s %8s" unit cells]
foreach unit [list {*}[dict keys $units] {top level}] {
    set count [expr {[dict exists $tally $unit] ? [dict get $tally $unit] : 0}]
    incr total $count
    puts $report [format "%-28s %8d" $unit $count]
}
puts $report [format "%-28s %8d" "standard cells" $total]
puts $report [format "%-28s %8d" macros [dict get $tally macros]]
set slvt_share [expr {100.0 * [dict get $tally slvt] / max($total, 1)}]
puts $report [format "%-28s %8d  %.1f%%" "slvt cells" [dict get $tally slvt] $slvt_share]
puts $report ""
puts $report [format "%-28s %9s %8s" module instances cells]
foreach base [lsort [dict keys $instances]] {
    set count [expr {[dict exists $tally "module $base"] ? [dict get $tally "module $base"] : 0}]
    puts $report [format "%-28s %9d %8d" $base [dict get $instances $base] $count]
}
close $report

# threshold mix
if {$slvt_share > [dict get $options -slvt_limit]} {
    error [format "slvt cells are %.1f%% of the standard cells, over the limit of %s%%" $slvt_share [dict get $options -slvt_limit]]
}
puts [format "slvt cells: %.1f%% of %d standard cells" $slvt_share $total]
