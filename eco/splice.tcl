source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
file mkdir $build_dir/splice

# the one instance whose name is the path, or the path with the register suffix of synthesis
set register_block {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_(regs|reg_cdc|core_reset|reg_reset)/} $name]} {
        lappend register_block [regsub {\$.*} $name {}] $inst
    }
}
proc instance {path} {
    set found [lmap {name inst} $::register_block { if {$name ne $path} continue; set inst }]
    if {[llength $found] != 1} {
        error "[llength $found] instances match $path"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# an input port as the logic sees it, behind its input buffer
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "port $name does not end in one input buffer"
    }
    return [[$buffer findITerm Y] getNet]
}

# inputs of the added logic
set inputs [dict create \
    test_mode [port_net test_mode] \
    core_rst_n [port_net core_rst_n] \
    reg_rst_n [port_net reg_rst_n] \
    core_reset_stage_n [pin_net [instance {u_core_reset/stage[1]}] QN] \
    reg_reset_stage_n [pin_net [instance {u_reg_reset/stage[1]}] QN] \
    cross_reset_stage_n [pin_net [instance {u_reg_cdc/u_cross_reset/stage[1]}] QN] \
    request_synced_n [pin_net [instance {u_reg_cdc/u_request_sync/stage[1]}] QN] \
    request_seen_n [pin_net [instance u_reg_cdc/request_seen] QN] \
    hold_we_n [pin_net [instance u_reg_cdc/hold_we] QN] \
    hold_wdata3_n [pin_net [instance {u_reg_cdc/hold_wdata[3]}] QN] \
    status_busy_n [pin_net [instance {u_regs/status[0]}] QN]]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs "hold_addr_n\[$bit\]" [pin_net [instance "u_reg_cdc/hold_addr\[$bit\]"] QN]
}

# read_hold takes its next state from the added logic, which reads the old one
set read_hold {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [instance "u_reg_cdc/read_hold\[$bit\]"]
    lappend read_hold $flop
    dict set inputs "read_hold_d\[$bit\]" [pin_net $flop D]
}
set outputs [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    set net [odb::dbNet_create $block "u_reg_cdc/eco_read_hold_d_$bit"]
    dict set outputs "read_hold_eco_d\[$bit\]" $net
    set flop [lindex $read_hold $bit]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $net
}

# gates of the added logic, as synthesis wrote them
set file [open $::env(ECO_LOGIC)]
set text [read $file]
close $file
set cells [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text]
if {[llength $cells] == 0} {
    error "no cells read from $::env(ECO_LOGIC)"
}
set scan_enable_pins {}
set added {}
set touched {}
foreach {-> master name body} $cells {
    set name [string trimleft $name \\]

    # flops become their scan twins, named as synthesis names the RTL's register, with
    # the brackets escaped as in the names that the database read from the netlist
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set master SDFHx${drive}_ASAP7_75t_$vt
        set inst_name [string map {[ \\[ ] \\]} "u_regs/$name"]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        error "$name is a $master, which has no scan twin"
    } else {
        set inst_name "u_regs/eco$name"
    }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $db_master $inst_name]
    lappend added $inst_name

    foreach {-> pin net_name} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $body] {
        if {$net_name eq ""} {
            continue
        }
        if {$pin eq "CLK" && $net_name eq "clk"} {
            continue
        }
        if {[dict exists $inputs $net_name]} {
            set net [dict get $inputs $net_name]
            dict set touched [$net getName] $net
        } elseif {[dict exists $outputs $net_name]} {
            set net [dict get $outputs $net_name]
        } else {
            set net [$block findNet "u_regs/eco$net_name"]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "u_regs/eco$net_name"]
            }
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
    }
}

# the old nets that gained pins lose their wires, to be routed again
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# every pin of the added cells but the clock and scan pins is connected
set open {}
foreach name $added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" && [$iterm getSigType] eq "SIGNAL" && $pin ni {CLK SE SI}} {
            lappend open "$name/$pin"
        }
    }
}
if {[llength $open] > 0} {
    error "pins left open: [join $open {, }]"
}

set file [open $build_dir/splice/added.txt w]
puts $file [join $added "\n"]
close $file
puts "splice: [llength $added] cells added, [llength [lsearch -all $added u_regs/busy*]] of them flops, [dict size $touched] old nets reach them"
write_db $build_dir/splice/$design.odb
