# The tree's root nets carry a double-spacing rule. Where they cross
# congestion, the global router drops the rule a few nets at a time and
# starts its overflow iterations again (4 rounds in the lane, over 39 at the
# top), so the rule comes off all of them first.
set released 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr released
    }
}
puts "pre_grt: non-default rule removed from $released nets"

# The platform derates every layer by 25% from the floorplan on. At that
# derate the lane's middle band ran out of horizontal capacity, and the
# register tree's west half detoured up to 3.5 times its span (the root net
# 245.7 um for 70 um, run lane_s29). At 15% the first global route left no
# overflow and 7% less wire, and the root net took 98.6 um.
if {[env_var_exists_and_non_empty DVE_GRT_ADJUSTMENT]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(DVE_GRT_ADJUSTMENT)
}

# Places where the detailed router runs out of room get a derate of their
# own: DVE_GRT_REGIONS holds groups of x0 y0 x1 y1 (um), the layers and the
# adjustment. At the 15% derate the lane's south-west corner, where the span
# input registers and the stepper sit beside the west pins, kept 34
# violations after 21 detailed-route iterations, 8 of them shorts (run
# lane_s30h). At the platform's 25% it kept 32 of the first global route's
# 35 congested places and routed clean (lane_s29). A region's adjustment
# comes on top of the layer's: 35% and 25% there left 1,921 and 967
# overflows (lane_s31's first starts), and 12% on top of 15% gives the 25%
# of lane_s29.
if {[env_var_exists_and_non_empty DVE_GRT_REGIONS]} {
    set regions $::env(DVE_GRT_REGIONS)
    if {[llength $regions] % 6 != 0} {
        error "pre_grt: DVE_GRT_REGIONS needs groups of x0 y0 x1 y1 layers adjustment"
    }
    foreach {x0 y0 x1 y1 layers adjustment} $regions {
        foreach layer [split $layers ,] {
            set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
            puts "pre_grt: $layer derated by $adjustment in $x0 $y0 $x1 $y1 um"
        }
    }
}

# Buffering on the global route's parasitics with a margin: sign-off's
# extraction of the routed top gave 849 slew misses, 501 of them within 12%
# of the limit and 139 beyond 25% (top_s17h), where the repair on top_s17's
# global route had left none. The margins apply to this stage's repair
# alone, not to the repair after placement.
foreach {setting margin} {DVE_GRT_SLEW_MARGIN SLEW_MARGIN DVE_GRT_CAP_MARGIN CAP_MARGIN} {
    if {[env_var_exists_and_non_empty $setting]} {
        set ::env($margin) $::env($setting)
        puts "pre_grt: repair on the global route with [string tolower $margin] $::env($setting)%"
    }
}

# clock nets on the layers that the tree was built for
if {[info exists ::env(DVE_CLOCK_LAYERS)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(DVE_CLOCK_LAYERS)
}

source $::env(DVE_FLOW)/grt_first_pass.tcl
