source [file join [file dirname [info script]] .. .. flow corners.tcl]

read_db $::env(SPARE_START)
set block [ord::get_db_block]
file mkdir $build_dir/unfill

# fill comes out, and is put back by the final stage
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "unfill: $fillers fillers removed, [llength [$block getInsts]] instances left"
write_db $build_dir/unfill/$design.odb
