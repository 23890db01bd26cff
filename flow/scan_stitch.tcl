# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

open_stage 5_spare_cells
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# Names as the netlist writes them, without the database's escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Drop a constant driver that nothing reads any more
proc remove_dead_driver {net} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set domain [register_domain $inst]
    if {$domain ni $clock_domains} {
        stage_fail "[$inst getName] is clocked from '$domain'"
    }
    lassign [centre $inst] x y
    lappend flops [list $inst $domain $x $y]
}
set count [llength $flops]
stage_message "$count scan flops"

# Split the die between the chains
# Chain 0 takes the northern half (side A's band and the north-east corner),
# chain 1 the rest, so the two differ by one flop at most.
set flops [lsort -real -decreasing -index 3 $flops]
set half [expr {($count + 1) / 2}]
set chains [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

# Order each chain
# Flops of one domain stay together, so a chain changes domain at most
# twice, and only from clk_afe to clk_core and from clk_core to clk_ring,
# the pairs that the constraints bound. Within a domain the chain snakes
# along horizontal strips.
proc snake {members} {
    set keyed {}
    foreach member $members {
        lassign $member inst domain x y
        set strip [expr {int(floor($y / $::chain_strip_height))}]
        set along [expr {$strip % 2 == 0 ? $x : -$x}]
        lappend keyed [list $strip $along $member]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# Find the one flop that a synchronizer's first stage drives, or none
proc second_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops [$iterm getInst]
        }
    }
    if {[llength $flops] != 1} {
        return ""
    }
    return [lindex $flops 0]
}

# Put each synchronizer's second stage right behind its first stage
# The first stage may feed its second stage and nothing else, so the scan
# path out of it must go into that same flop.
proc join_sync_stages {order} {
    set index 0
    while {$index < [llength $order]} {
        set inst [lindex $order $index 0]
        if {[is_first_sync_stage $inst]} {
            set second [second_stage $inst]
            if {$second ne ""} {
                set at [lsearch -exact -index 0 $order $second]
                if {$at > $index + 1} {
                    set member [lindex $order $at]
                    set order [linsert [lreplace $order $at $at] [expr {$index + 1}] $member]
                } elseif {$at >= 0 && $at < $index} {
                    set member [lindex $order $index]
                    set order [linsert [lreplace $order $index $index] $at $member]
                    set index $at
                }
            }
        }
        incr index
    }
    return $order
}

# Keep each synchronizer's two stages in one chain
foreach index {0 1} {
    foreach member [lindex $chains $index] {
        set inst [lindex $member 0]
        if {![is_first_sync_stage $inst]} continue
        set second [second_stage $inst]
        if {$second eq ""} continue
        set other [expr {1 - $index}]
        set at [lsearch -exact -index 0 [lindex $chains $other] $second]
        if {$at < 0} continue
        set moved [lindex $chains $other $at]
        lset chains $other [lreplace [lindex $chains $other] $at $at]
        lset chains $index [linsert [lindex $chains $index] end $moved]
    }
}

set ordered {}
foreach chain $chains {
    set order {}
    foreach domain $clock_domains {
        set members [lsearch -all -inline -index 1 $chain $domain]
        lappend order {*}[join_sync_stages [snake $members]]
    }

    # End on a plain flop
    # A chain that ends on a synchronizer's first stage would time that
    # stage to the scan output.
    set last [expr {[llength $order] - 1}]
    set end $last
    while {$end >= 0 && [is_first_sync_stage [lindex $order $end 0]]} {
        incr end -1
    }
    if {$end < 0} {
        stage_fail "no flop can end a scan chain"
    }
    if {$end != $last} {
        set order [linsert [lreplace $order $end $end] end [lindex $order $end]]
    }
    lappend ordered $order
}

# Stitch the chains
set test_mode [pad_core_net u_pad_test_mode p2c test_mode_core]
set listing [open $results_dir/scan_chains.txt w]
puts $listing "# Scan chains of tynset_chip, written by flow/scan_stitch.tcl"
puts $listing "# chain position instance domain"
set lengths {}
set lockups 0
foreach order $ordered index {0 1} {
    set previous ""
    set source [pad_core_net u_pad_scan_in_$index p2c scan_in_${index}_core]
    set position 0
    foreach member $order {
        lassign $member inst domain

        # Cross domains through a lockup latch
        # The latch opens while the launching clock is low, so the next
        # domain samples data that is held for half a period.
        if {$previous ne "" && $domain ne [lindex $previous 1]} {
            set launch [lindex $previous 0]
            set latch [new_cell $lockup_master "scan_lockup_${index}_$position" $launch]
            set tie [new_cell $tie_high_master "scan_lockup_${index}_${position}_tie" $launch]
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [output_net $tie L_HI]
            set source [output_net $latch Q]
            puts $listing "$index $position [plain_name $latch] [lindex $previous 1]"
            incr position
            incr lockups
        }

        set scan_in [$inst findITerm SCD]
        if {[$scan_in getNet] ne "NULL"} {
            $scan_in disconnect
        }
        $scan_in connect $source
        set source [output_net $inst Q]
        puts $listing "$index $position [plain_name $inst] $domain"
        incr position
        set previous $member
    }

    # Drive the scan output
    # The output pad shows the chain only while test_mode is high.
    set pad_pin [[$block findInst u_pad_scan_out_$index] findITerm c2p]
    set old [$pad_pin getNet]
    if {$old ne "NULL"} {
        $pad_pin disconnect
        remove_dead_driver $old
    }
    set gate [new_cell $scan_and_master "scan_out_${index}_gate" [lindex $previous 0]]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $test_mode
    set output [odb::dbNet_create $block scan_out_${index}_core]
    [$gate findITerm X] connect $output
    $pad_pin connect $output
    lappend lengths [llength $order]
}
close $listing

# Check the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
stage_message "chains of [join $lengths { and }] flops, $lockups lockup latches"
if {$longest - $shortest > $chain_balance * $longest} {
    stage_fail "the chains differ by more than [expr {100 * $chain_balance}]%"
}

connect_supplies
check_supply_pins
check_unconstrained
save_stage 6_scan_stitch
