# Run by scripts/scan_shift.py: openroad -no_init -threads 2 -exit scripts/scan_shift.tcl
# with SCAN_DB, SCAN_WORK, and for the top SCAN_LANE_CHAINS (the lane's own
# chain table). Writes SCAN_WORK/netlist.v and SCAN_WORK/chains.txt.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "scan shift: $::env(SCAN_DB) holds no block"
}
set work $::env(SCAN_WORK)

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    return [$bterm getNet]
}

# Next hop of a chain from a net: the SI pin, lock-up latch or lane scan_in
# pin that it reaches through buffers and inverters, or the scan_out port.
proc next_hops {net} {
    set hops {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend hops [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend hops [list flop $inst $inversions]
            } elseif {[regexp {^D[HL]Lx} $master] && $pin eq "D"} {
                lappend hops [list latch $inst $inversions]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend hops [list lane $inst $index $inversions]
            } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
                set step [regexp {^INV} $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $hops
}

proc chain_flops {block index} {
    set flops {}
    set net [port_net $block "scan_in\[$index\]"]
    while {$net ne "NULL"} {
        set hops [next_hops $net]
        if {[llength $hops] != 1 || [lindex $hops 0 0] ne "flop"} {
            break
        }
        set inst [lindex $hops 0 1]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

# test faults on a copy of the database
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
    set index $::env(SCAN_FAULT_CHAIN)
    set flops [chain_flops $block $index]
    if {[llength $flops] < 4} {
        error "scan shift: chain $index has too few flops for a test fault"
    }
    set victim [lindex $flops [expr {[llength $flops] / 2}]]
    switch $::env(SCAN_FAULT) {
        cut {
            [$victim findITerm SI] disconnect
        }
        enable {
            set tie NULL
            foreach inst [$block getInsts] {
                if {[string match TIELO* [[$inst getMaster] getName]]} {
                    set tie [[$inst findITerm L] getNet]
                    break
                }
            }
            if {$tie eq "NULL"} {
                error "scan shift: no tie-low net for the enable fault"
            }
            [$victim findITerm SE] disconnect
            [$victim findITerm SE] connect $tie
        }
        lockup {
            # the lane's scan_in taken from ahead of its lock-up latch
            set net [port_net $block "scan_in\[$index\]"]
            set victim NULL
            while {$net ne "NULL" && $victim eq "NULL"} {
                set hops [next_hops $net]
                if {[llength $hops] != 1} {
                    break
                }
                set hop [lindex $hops 0]
                switch [lindex $hop 0] {
                    flop {
                        set net [[[lindex $hop 1] findITerm QN] getNet]
                    }
                    latch {
                        set latch [lindex $hop 1]
                        set net [[$latch findITerm Q] getNet]
                        if {[lindex [next_hops $net] 0 0] eq "lane"} {
                            set victim $latch
                        }
                    }
                    default {
                        set net NULL
                    }
                }
            }
            if {$victim eq "NULL"} {
                error "scan shift: chain $index enters no lane behind a lock-up latch"
            }
            set data [[$victim findITerm D] getNet]
            [$victim findITerm D] disconnect
            foreach iterm [[[$victim findITerm Q] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $data
                }
            }
        }
        default {
            error "scan shift: unknown fault $::env(SCAN_FAULT)"
        }
    }
    puts "scan shift: fault $::env(SCAN_FAULT) on [$victim getName], chain $index"
    write_db $work/faulty.odb
}

# lengths and inversions of the lane's chains, for the top
set lane_chains [dict create]
if {[info exists ::env(SCAN_LANE_CHAINS)]} {
    set file [open $::env(SCAN_LANE_CHAINS)]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "chain"} {
            lassign $line - index length inversions
            dict set lane_chains $index [list $length $inversions]
        }
    }
    close $file
}

# trace every chain from its scan_in port
set width 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set width [expr {max($width, $index + 1)}]
    }
}
set table [open $work/chains.txt w]
set taken [dict create]
for {set index 0} {$index < $width} {incr index} {
    set net [port_net $block "scan_in\[$index\]"]
    set length 0
    set inversions 0
    set lanes {}
    set latches 0
    set last ""
    set state open
    while {$state eq "open"} {
        if {$net eq "NULL"} {
            set state "breaks after $length flops"
            break
        }
        set hops [next_hops $net]
        if {[llength $hops] != 1} {
            set state "breaks after $length flops ([llength $hops] next stages)"
            break
        }
        set hop [lindex $hops 0]

        # a lane's chain is entered and left through lock-up latches
        if {$last eq "lane" && [lindex $hop 0] ne "latch"} {
            set state "leaves [lindex $lanes end] with no lock-up latch"
            break
        }
        if {[lindex $hop 0] eq "lane" && $last ne "latch"} {
            set state "enters [[lindex $hop 1] getName]/[lindex $hop 2] with no lock-up latch"
            break
        }
        set last [lindex $hop 0]

        switch [lindex $hop 0] {
            latch {
                lassign $hop - inst step
                if {![string match DLL* [[$inst getMaster] getName]]} {
                    set state "passes [$inst getName], a latch transparent while its clock is high"
                    break
                }
                if {[dict exists $taken [$inst getName]]} {
                    set state "loops at [$inst getName]"
                    break
                }
                dict set taken [$inst getName] $index
                incr latches
                incr inversions $step
                set net [[$inst findITerm Q] getNet]
            }
            port {
                lassign $hop - name step
                incr inversions $step
                set state [expr {$name eq "scan_out\[$index\]" ? "closed" : "ends on $name"}]
            }
            flop {
                lassign $hop - inst step
                if {[dict exists $taken [$inst getName]]} {
                    set state "loops at [$inst getName]"
                    break
                }
                dict set taken [$inst getName] $index
                incr length
                incr inversions [expr {$step + 1}]
                set net [[$inst findITerm QN] getNet]
            }
            lane {
                lassign $hop - inst lane_index step
                if {![dict exists $lane_chains $lane_index]} {
                    set state "enters [$inst getName] chain $lane_index with no lane chain table"
                    break
                }
                lassign [dict get $lane_chains $lane_index] lane_length lane_inversions
                incr length $lane_length
                incr inversions [expr {$step + $lane_inversions}]
                lappend lanes "[$inst getName]/$lane_index"
                set net [[$inst findITerm "scan_out\[$lane_index\]"] getNet]
            }
        }
    }
    if {$state eq "closed"} {
        puts $table "chain $index $length [expr {$inversions % 2}] $latches $lanes"
    } else {
        puts $table "broken $index $length $state"
    }
}

# every scan flop on exactly one chain, and no flop or latch without scan but the lock-up latches
set flops 0
set on_chains 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flops
        if {[dict exists $taken [$inst getName]]} {
            incr on_chains
        } else {
            puts $table "loose [$inst getName]"
        }
    } elseif {[regexp {^DLL} $master] && [dict exists $taken [$inst getName]]} {
        continue
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
        puts $table "plain [$inst getName] $master"
    }
}
puts $table "flops $flops $on_chains"
close $table

write_verilog $work/netlist.v
