# rails fed along their length
# check_power_grid sees a rail as connected even when only its ends, far
# off in a spine, reach the straps, so each follow-pin rail must meet a via
# to the layer above at least every DVE_RAIL_VIA_GAP um and near its ends.
proc rail_via_gaps {block net_name rail_layer limit} {
    set dbu [$block getDbUnitsPerMicron]
    set limit_dbu [expr {round($limit * $dbu)}]
    set rails {}
    set vias {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq $rail_layer} {
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[[$box getTechLayer] getName] eq $rail_layer && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    if {![llength $rails]} {
        error "rail_vias: no $net_name follow-pin rails on $rail_layer"
    }

    # via centres by row, then the longest stretch of each rail without one
    set bare 0
    set worst 0
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set xs {}
        dict for {y list} $vias {
            if {$y >= $y0 && $y <= $y1} {
                foreach x $list {
                    if {$x >= $x0 && $x <= $x1} {
                        lappend xs $x
                    }
                }
            }
        }
        set xs [lsort -integer $xs]
        set gap [expr {[llength $xs] ? max([lindex $xs 0] - $x0, $x1 - [lindex $xs end]) : $x1 - $x0}]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set gap [expr {max($gap, [lindex $xs $i] - [lindex $xs [expr {$i - 1}]])}]
        }
        set worst [expr {max($worst, $gap)}]
        if {$gap > $limit_dbu} {
            if {$bare < 5} {
                puts [format "rail_vias: %s rail at y %.3f um, x %.3f to %.3f um, runs %.1f um without a via" \
                    $net_name [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
                    [expr {$gap / double($dbu)}]]
            }
            incr bare
        }
    }
    puts [format "rail_vias: %s, %d rails on %s, longest stretch without a via %.1f um, %d over %.1f um" \
        $net_name [llength $rails] $rail_layer [expr {$worst / double($dbu)}] $bare $limit]
    return $bare
}

set rail_block [ord::get_db_block]
set bare_rails 0
foreach net_name {VDD VSS} {
    incr bare_rails [rail_via_gaps $rail_block $net_name M2 $::env(DVE_RAIL_VIA_GAP)]
}
if {$bare_rails} {
    error "rail_vias: $bare_rails rails reach the straps too seldom"
}
