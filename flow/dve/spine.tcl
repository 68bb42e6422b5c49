# west spine units, south to north in the order of the flow
# The contexts are split by use: their pyramid bases go with the fill
# arbiter, which reads 2,071 nets of them, and their matrices with line
# setup (1,339 nets). Either bus would fill a horizontal cut of the spine.
# The main reset synchronizer stands with the crossing at the middle of the
# block, because every unit takes its synchronous reset from it in one cycle
# (-178.3 ps into the table from beside the decoder, run top_s8e).
set units {
    table    {{^u_fill_arbiter/u_table/}}
    return   {{^u_fill_return/}}
    crossing {{^u_(axi_fabric|request_fifo|return_fifo|reset_bridge|fabric_reset|main_reset)/}}
    arbiter  {{^u_fill_arbiter/} {^u_context/(base|previous_base)\[}
              {^u_context/g_ctx\[\d\]\.(g_base\[|kept_tiles_w|u_previous_gate/|g_register\[1[1-8]\]\.)}}
    decoder  {{^u_(command_input|decoder)/}}
    setup    {{^u_line_setup/} {^u_context/(matrix\[|g_ctx\[\d\]\.)}}
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# members by name
set names [dict keys $units]
foreach name $names {
    set unit_cells($name) {}
    set unit_area($name) 0.0
}
set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL"} {
        continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]

    # The contexts' own gates carry no register name, so each one follows
    # the register that drives it into the arbiter, or else line setup.
    if {[string match u_context/_* $inst_name]} {
        lappend loose $inst
        continue
    }
    foreach name $names {
        set matched 0
        foreach pattern [dict get $units $name] {
            if {[regexp $pattern $inst_name]} {
                set matched 1
                break
            }
        }
        if {$matched} {
            lappend unit_cells($name) $inst
            set unit_area($name) [expr {$unit_area($name) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
            break
        }
    }
}
foreach inst $unit_cells(arbiter) {
    set in_arbiter([$inst getName]) 1
}
foreach inst $loose {
    set unit setup
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [info exists in_arbiter([[$driver getInst] getName])]} {
                set unit arbiter
            }
        }
    }
    set master [$inst getMaster]
    lappend unit_cells($unit) $inst
    set unit_area($unit) [expr {$unit_area($unit) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# table bands by lane
# The table reads each lane's destination bit and slot out of all 128 entries
# through OR trees that synthesis pairs across entries in no order, so
# grouping entries would spread every tree. The table stands instead in bands
# of one lane each, which keeps a lane gate with its six registers and its
# trees, and the entry nets that remain cross the bands once. A gate joins a
# band when the registers of its fan-in and fan-out cones inside the table
# belong to that lane alone. The rest (busy and position bits, merge window,
# decoders) stand in a shared band, which talks to all of them.

# table buffers off
# Synthesis split each entry's lookup select into buffers of ten loads
# taken from every lane, which would tie the bands together. The table's
# buffers are removed here, and repair after placement buffers the nets
# again by location.
set table_buffers {}
foreach inst $unit_cells(table) {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
        lappend table_buffers [$inst getName]
        set removed([$inst getName]) 1
    }
}
set buffer_cells [get_cells -quiet $table_buffers]
if {![llength $table_buffers] || [llength $buffer_cells] != [llength $table_buffers]} {
    error "top spine: [llength $buffer_cells] of [llength $table_buffers] table buffers found for removal"
}
set kept {}
foreach inst $unit_cells(table) {
    if {![info exists removed([$inst getName])]} {
        lappend kept $inst
    }
}
set unit_cells(table) $kept
remove_buffers {*}$buffer_cells
puts "top spine: [llength $table_buffers] buffers of the outstanding table removed"

# lanes whose registers a table cell reaches through gates
proc lane_cone {inst direction} {
    set name [$inst getName]
    if {[info exists ::lane_cone($direction,$name)]} {
        return $::lane_cone($direction,$name)
    }
    set ::lane_cone($direction,$name) 0
    set mask 0
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                continue
            }
            set next [$other getInst]
            set next_name [$next getName]
            if {[info exists ::table_lane($next_name)]} {
                set mask [expr {$mask | (1 << $::table_lane($next_name))}]
            } elseif {[info exists ::table_gate($next_name)]} {
                set mask [expr {$mask | [lane_cone $next $direction]}]
            }
        }
    }
    set ::lane_cone($direction,$name) $mask
    return $mask
}

# band of each cell
set lanes {}
foreach inst $unit_cells(table) {
    set name [$inst getName]
    if {[regexp {g_entry\[\d+\]\.g_lane\[(\d+)\]\.} [string map {\\ {}} $name] -> lane]} {
        set ::table_lane($name) $lane
        if {$lane ni $lanes} {
            lappend lanes $lane
        }
    } elseif {[$inst findITerm CLK] eq "NULL"} {
        set ::table_gate($name) 1
    }
}
if {![llength $lanes]} {
    error "top spine: no lane registers in the outstanding table"
}
set lanes [lsort -integer $lanes]
foreach inst $unit_cells(table) {
    set name [$inst getName]
    if {[info exists ::table_lane($name)]} {
        set band($name) table_lane$::table_lane($name)
    } elseif {[info exists ::table_gate($name)]} {
        set mask [expr {[lane_cone $inst in] | [lane_cone $inst out]}]
        if {$mask && !($mask & ($mask - 1))} {
            set band($name) table_lane[expr {round(log($mask) / log(2))}]
        }
    }
}
array unset ::lane_cone

# The shared band stands at the north end, beside the fill return and the
# arbiter, whose request key it compares with the merge window in one cycle.
# Between lanes 2 and 3 it lay 250 um from the request register, and that
# path missed by 118.3 ps at placement (second attempt of top_s11).
set bands {}
foreach lane $lanes {
    lappend bands table_lane$lane
}
lappend bands table_shared
foreach name $bands {
    set unit_cells($name) {}
    set unit_area($name) 0.0
}
foreach inst $unit_cells(table) {
    set name [expr {[info exists band([$inst getName])] ? $band([$inst getName]) : "table_shared"}]
    set master [$inst getMaster]
    lappend unit_cells($name) $inst
    set unit_area($name) [expr {$unit_area($name) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set names [concat $bands [lsearch -all -inline -exact -not $names table]]

# columns
# The units stop short of the span pair fences by the corridor, which
# keeps the vertical buses to the far lanes clear of the units' own wiring.
set fence_west [$core xMax]
foreach region [$block getRegions] {
    if {[string match span_pair_* [$region getName]]} {
        foreach box [$region getBoundaries] {
            set fence_west [expr {min($fence_west, [$box xMin])}]
        }
    }
}
if {$fence_west == [$core xMax]} {
    error "top spine: no span pair fences to stand beside"
}
set west [$core xMin]
set east [expr {$fence_west - round($::env(DVE_SPINE_CORRIDOR) * $micron)}]
set width [expr {double($east - $west) / $micron}]

# heights at the spine utilization, on whole rows
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set utilization $::env(DVE_SPINE_UTILIZATION)
foreach name $names {
    set unit_height($name) [expr {ceil($unit_area($name) / $width / $utilization / $row_height) * $row_height}]
}
set unit_height(table) 0.0
foreach name $bands {
    set unit_height(table) [expr {$unit_height(table) + $unit_height($name)}]
}

# The crossing meets the arbiter at the middle of the block, so the AXI4
# pins beside it and the command pins beside the decoder both fall in the
# middle third of the west edge.
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set y [expr {$middle - $unit_height(crossing) - $unit_height(return) - $unit_height(table)}]
set y [expr {[$core yMin] / double($micron) + round(($y - [$core yMin] / double($micron)) / $row_height) * $row_height}]
if {$y * $micron < [$core yMin]} {
    error [format "top spine: the units reach %.1f um below the core" [expr {[$core yMin] / double($micron) - $y}]]
}
foreach name $names {
    set y0 [expr {round($y * $micron)}]
    set y1 [expr {round(($y + $unit_height($name)) * $micron)}]
    if {$y1 > [$core yMax]} {
        error "top spine: $name ends above the core"
    }
    set region [odb::dbRegion_create $block spine_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $y0 $east $y1
    set group [odb::dbGroup_create $region spine_$name]
    foreach inst $unit_cells($name) {
        $group addInst $inst
    }
    if {![llength $unit_cells($name)]} {
        error "top spine: no cells of $name"
    }
    puts [format "top spine: %-8s %6d cells %7.0f um2, %.2f %.2f %.2f %.2f" $name [llength $unit_cells($name)] $unit_area($name) \
        [expr {$west / double($micron)}] [expr {$y0 / double($micron)}] [expr {$east / double($micron)}] [expr {$y1 / double($micron)}]]
    set y [expr {$y1 / double($micron)}]
}

# pins beside their units
# The AXI4 port stands beside the clock crossing and the commands beside the
# decoder, each within the middle third of the west edge that the floorplan
# set for them all.
set die [$block getDieArea]
set third [expr {[$die dy] / 3}]
foreach {name pins} {crossing {aclk aresetn m_axi_*} decoder {clk rst_n rc_*}} {
    set box [lindex [[$block findRegion spine_$name] getBoundaries] 0]
    set low [expr {max([$box yMin], [$die yMin] + $third) / double($micron)}]
    set high [expr {min([$box yMax], [$die yMax] - $third) / double($micron)}]
    if {$high - $low < 5.0} {
        error [format "top spine: %s leaves %.1f um of the west edge's middle third for its pins" $name [expr {$high - $low}]]
    }
    set terms {}
    foreach pattern $pins {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                $bterm resetConstraintRegion
                lappend terms [$bterm getName]
            }
        }
    }
    set_io_pin_constraint -pin_names $terms -region left:[format "%.2f-%.2f" $low $high]
    puts [format "top spine: %d pins beside %s, %.2f to %.2f um" [llength $terms] $name $low $high]
}
