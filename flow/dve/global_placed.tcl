# spine regions off after global placement
# The detailed placer keeps every cell outside a region's group out of that
# region, whatever its type. Repair, tree and hold buffers for the units'
# own nets could then only be legalized outside the units, and after the
# tree 1,599 clock buffers of the outstanding table found no place within
# reach (DPL-0036, run top_s8). The regions therefore steer the global
# placement only. The span pair fences stay.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    if {![string match spine_* [$region getName]]} {
        continue
    }
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr released
}
if {$released == 0} {
    error "global placed: no spine regions to release"
}
puts "global placed: $released spine regions released"

source $::env(DVE_FLOW)/checks/global_placed.tcl
