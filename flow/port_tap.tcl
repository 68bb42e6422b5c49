# Leaf buffers of the input port registers hung higher in the register tree.
#
# The lane's inputs are timed against the mean clock arrival at the
# registers (70% of the period outside, a minimum delay of 0), so an input
# register clocked after that mean needs delay cells to hold. Along the
# west edge those registers sit at the far ends of the tree: routed, the
# fill-data registers were clocked 26.7 ps after the mean at FF and 40.9 ps
# after it at SS, and 450 of the 806 hold endpoints of the routed lane were
# input registers (lane_s25, before its ECO), with the worst at -50.7 ps
# (span_du_q).
#
# Each leaf buffer whose registers are mostly input registers (reached from
# the ports named in DVE_PORT_TAP with no register between) takes its input
# from the net DVE_PORT_TAP_LEVELS buffers further up, and so drops those
# buffers from its path. tree_net_up comes from post_cts.tcl, which sources
# this file.

proc port_tap {} {
    set block [ord::get_db_block]
    set levels $::env(DVE_PORT_TAP_LEVELS)

    set inputs [port_input_registers $::env(DVE_PORT_TAP) port_tap]

    set moved 0
    set registers 0
    foreach entry [port_leaves $inputs] {
        lassign $entry inst count total
        # up the chain of tree buffers
        set input [$inst findITerm A]
        set up [tree_net_up [$input getNet] $levels]
        if {$up eq [$input getNet]} {
            continue
        }
        $input disconnect
        $input connect $up
        incr moved
        incr registers $total
        puts "port_tap: [$inst getName] ($count of $total registers on inputs) onto [$up getName]"
    }
    puts "port_tap: [dict size $inputs] input registers, $moved leaves with $registers registers moved $levels levels up"
}
