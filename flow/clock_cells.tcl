# A clock buffer of master, named name, driving a new clock net named after
# it (clkbuf_X drives clknet_X), fed from input and placed at x y (database
# units). The tree scripts share it.
proc clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
