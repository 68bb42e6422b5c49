# pin sides
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set bottom [expr {[$die yMin] / double($micron)}]
set top [expr {[$die yMax] / double($micron)}]
set third [expr {($top - $bottom) / 3.0}]
set middle [format "%.2f-%.2f" [expr {$bottom + $third}] [expr {$top - $third}]]

# west middle: clocks, resets, commands and the AXI4 port, so that the
# farthest lane is half the stack away. The spine script narrows each group
# to its own unit once the units have their regions.
set_io_pin_constraint -pin_names {clk aclk rst_n aresetn rc_* m_axi_*} -region left:$middle

# east middle: pixels; east: status
set_io_pin_constraint -pin_names {px_*} -region right:$middle
set_io_pin_constraint -pin_names {st_*} -region right:*

# west, beside each lane: the four chains through that lane. Each runs
# through spine flops level with its lane before and after the lane, and a
# lane's chain ports at the south edge were up to 800 um from the top lanes,
# which the half period of each side's scan budget cannot carry.
set lane_height [expr {[[[ord::get_db] findMaster dve_lane] getHeight] / double($micron)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($micron)}]
for {set i 0} {$i < $::env(DVE_LANES)} {incr i} {
    set low [expr {$core_bottom + $i * ($lane_height + $::env(DVE_LANE_CHANNEL))}]
    set chains {}
    for {set k [expr {4 * $i}]} {$k < 4 * $i + 4} {incr k} {
        lappend chains "scan_in\[$k\]" "scan_out\[$k\]"
    }
    set_io_pin_constraint -pin_names $chains -region left:[format "%.2f-%.2f" $low [expr {$low + $lane_height}]]
}

# west: the top's own chains, level with their first and last flops in the
# spine. At the south edge the aclk chain's last flop, in the middle of the
# stack, was 430 um from its pin (run top_s3, -74.8 ps on scan_out[26]).
set top_chains {}
for {set k [expr {4 * $::env(DVE_LANES)}]} {$k < 4 * $::env(DVE_LANES) + 3} {incr k} {
    lappend top_chains "scan_in\[$k\]" "scan_out\[$k\]"
}
set_io_pin_constraint -pin_names $top_chains -region left:*

# south: test enables
set_io_pin_constraint -pin_names {scan_en test_mode} -region bottom:*
