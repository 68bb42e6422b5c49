# port registers within reach of their pins
source $::env(DVE_FLOW)/dve_lane/edge_registers.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set limit $::env(DVE_EDGE_MAX_DISTANCE)
set nearest [dict create]
set unread 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [edge_match $name $::env(DVE_EDGE_SKIP)]} {
        continue
    }
    set pin [$bterm getBBox]
    if {[$pin xMin] != [$die xMin] && [$pin xMax] != [$die xMax]} {
        continue
    }
    if {[$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]]} {
        incr unread
        continue
    }
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set registers 0
    foreach inst [edge_cells $bterm 6] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
        set register [$inst getName]
        if {![dict exists $nearest $register] || $distance < [lindex [dict get $nearest $register] 0]} {
            dict set nearest $register [list $distance $name $register]
        }
        incr registers
    }
    if {!$registers} {
        error "edge_distance: no register at port $name"
    }
}
# each register against the nearest pin that reaches it, since one behind an
# enable is reached from the enable's pin too
set distances [lsort -real -decreasing -index 0 [dict values $nearest]]
set mean [expr {[::tcl::mathop::+ {*}[lmap entry $distances {lindex $entry 0}]] / [llength $distances]}]
set over 0
foreach entry $distances {
    if {[lindex $entry 0] > $limit} {
        incr over
    }
}
foreach entry [lrange $distances 0 4] {
    puts [format "edge_distance: %.1f um from %s to %s" {*}$entry]
}
puts [format "edge_distance: %d port registers, mean %.1f um, farthest %.1f um, %d over %.1f um, %d ports unread" \
    [llength $distances] $mean [lindex $distances 0 0] $over $limit $unread]
if {$over} {
    error "edge_distance: $over port registers over $limit um from their pins"
}
