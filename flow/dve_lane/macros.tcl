# texel and lead macros by master
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend macros [$inst getName]
    }
}
if {[llength $macros] != 10} {
    error "lane macros: expected 10 fakeram_256x64, found [llength $macros]"
}

# pairs by parent array: the two halves of each texel bank or of the lead ram
# (a flat netlist separates the levels of a name with dots)
set pairs [dict create]
foreach name [lsort $macros] {
    set parts [split $name /.]
    if {[llength $parts] < 3} {
        error "lane macros: $name is not inside an array wrapper"
    }
    dict lappend pairs [join [lrange $parts 0 end-2] /] $name
}
dict for {array halves} $pairs {
    if {[llength $halves] != 2} {
        error "lane macros: array $array holds [llength $halves] macros"
    }
}
if {[dict size $pairs] != 5} {
    error "lane macros: expected 5 arrays, found [dict size $pairs]"
}

# lead ram at the west, the banks after it in index order
set order [lsort -dictionary [dict keys $pairs]]
set lead [lsearch -all -inline -glob $order *lead*]
if {[llength $lead] != 1} {
    error "lane macros: no single lead ram among $order"
}
set order [concat $lead [lsearch -all -inline -not -exact $order $lead]]

# one row along the north edge
# The global router takes no track over a macro on any layer up to M5, so a
# row across the middle left the lane's north and south halves joined only
# through the channels and the row's ends (global route of run lane_s2_cts).
set core [$block getCoreArea]
set ram [[ord::get_db] findMaster fakeram_256x64]
set ram_width [expr {double([$ram getWidth]) / $micron}]
set ram_height [expr {double([$ram getHeight]) / $micron}]
set channel $::env(DVE_MACRO_CHANNEL)
set row_height 0.27
set site_width 0.054
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set channel [expr {round($channel / $site_width) * $site_width}]
set row_width [expr {5 * (2 * $ram_width + $channel)}]
set x [expr {$core_x + round(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]

# The row stands DVE_MACRO_SHIFT um east of the middle. West of the lead ram
# the fill and span inputs' registers and their buffers sit in a pocket
# 21 um wide, and its 721 nets to the rest of the lane leave through the
# pocket's south side, which has about 700 vertical tracks after the
# router's derate: the pocket's mouth is where the lane's overflow and its
# router violations lie (runs lane_s17 to lane_s19). The east pocket has no
# pins and 396 such nets.
if {[info exists ::env(DVE_MACRO_SHIFT)] && $::env(DVE_MACRO_SHIFT) ne ""} {
    set x [expr {$x + round($::env(DVE_MACRO_SHIFT) / $site_width) * $site_width}]
}
set y [expr {$core_y + floor(($core_height - $ram_height) / $row_height) * $row_height}]

# The macros have every pin on their left edge. The west macro of a pair
# (the low half, where the names tell) is mirrored so that both face the
# channel between them.
foreach array $order {
    lassign [dict get $pairs $array] west east
    if {[string match *hi* $west] && [string match *lo* $east]} {
        lassign [list $east $west] west east
    }
    place_macro -macro_name $west -location [format "%.3f %.3f" $x $y] -orientation MY
    set east_x [expr {$x + $ram_width + $channel}]
    place_macro -macro_name $east -location [format "%.3f %.3f" $east_x $y] -orientation R0
    set x [expr {$east_x + $ram_width}]
    puts [format "lane macros: %s at %.3f (MY) and %.3f (R0), y %.3f" $array [expr {$east_x - $ram_width - $channel}] $east_x $y]

    # The channel is kept for the nets that leave the pins. Cells placed there
    # drew the read and write logic of every bank into one channel, and its
    # nets to the other pairs then had no horizontal track over the macros
    # (run lane_s3). The blockage is soft, so that the global placer keeps
    # logic out and repair buffers for the pins can still be legalized there.
    # The blockage reaches DVE_MACRO_MOUTH below the row: with cells right up
    # to the row, global routing overflowed at the channels' mouths (run
    # lane_s13), where the pins' nets turn out of the channel.
    set mouth [expr {round($::env(DVE_MACRO_MOUTH) / $row_height) * $row_height}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($east_x - $channel) * $micron)}] [expr {round(($y - $mouth) * $micron)}] \
        [expr {round($east_x * $micron)}] [$core yMax]]
    $blockage setSoft
}
