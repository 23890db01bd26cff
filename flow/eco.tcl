# Repair on the routed database

source [file join [file dirname [info script]] common.tcl]

set_thread_count [setting_from_env ECO_THREADS 8]
read_kit {slow fast}
read_db $results_dir/9_route.odb
set block [ord::get_db_block]
set spef_dir $results_dir/eco

# Hold the decap cells
# They stay where they are on the routed database, since a move would put
# their Metal1 next to wires that were routed beside another cell.
set decaps {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        lappend decaps $inst
    }
}
set report_dir $results_dir/reports
set eco_modes [list \
    func $sdc_func \
    shift [file join [file dirname $sdc_func] tynset_shift.sdc] \
    capture [file join [file dirname $sdc_func] tynset_capture.sdc] \
    mbist [file join [file dirname $sdc_func] tynset_mbist.sdc]]

# Read the extracted parasitics of each corner
foreach corner {slow fast} {
    set spef $spef_dir/9_route_$corner.spef
    if {![file exists $spef]} {
        stage_fail "parasitics $spef are missing"
    }
    read_spef -name $corner $spef
}

# Read every mode at both corners
set ::clock_tree_built 1
foreach {mode sdc} $eco_modes {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
    }
    read_constraints $sdc 0
    set_propagated_clock [all_clocks]
}
source $rc_script
set_layers

proc report_eco_scenes {label} {
    foreach {mode sdc} $::eco_modes {
        foreach corner {slow fast} {
            set handle [sta::find_scene ${mode}_$corner]
            stage_message [format "%s %s %s: setup %.3f ns, hold %.3f ns" $label $mode $corner \
                [expr {[sta::worst_slack_scene $handle max] * 1e9}] [expr {[sta::worst_slack_scene $handle min] * 1e9}]]
        }
    }
    stage_message [format "%s: %d slew, %d capacitance and %d fanout misses" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_eco_scenes "before repair"

# Note each cell and each net's pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Balance the AFE subtrees
# The ungated AFE branches hang beside the AFE clock gates on the nets that
# lead from the pad to the gates. The tree builder balances gated against
# free branches only coarsely, and the gates add their own delay, so the
# ungated registers come early. The subtree means must lie within 0.05 ns of
# each other (specification, Clock tree budget). A buffer inserted in front
# of a branch adds 0.11 ns or more at the slow corner, two to three times
# the gap, and a smaller first buffer of a branch, whose long wire the
# router then lays anew, came 0.13 ns later where the estimate gave 0.075.
# Instead each leaf buffer of the ungated registers takes the size, no wider
# than its own, that brings its registers' mean nearest the mean of the
# gated subtrees, without adding a slew miss. Timing is the slow corner in
# func, on the extracted parasitics of the routed nets, so the figures are
# estimates that the clock skew check settles.
set afe_gates {u_core.u_gate_afe_a.u_cell u_core.u_gate_afe_b.u_cell}
set afe_balance_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set afe_balance_threshold 0.02

proc clock_sinks {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$inst findITerm GCLK] ne "NULL"} {
                stage_fail "clock gate [$inst getName] stands inside an AFE subtree"
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend queue [[output_iterm $inst] getNet]
            } elseif {$pin eq "CLK" || ([[$inst getMaster] isBlock] && $pin in {A_CLK B_CLK})} {
                lappend found [$inst getName]/$pin
            } elseif {$pin ne "GATE_N"} {
                stage_fail "clock load [$inst getName]/$pin is of no known kind"
            }
        }
    }
    return $found
}

proc mean_latency {pins} {
    if {[llength $pins] == 0} {
        stage_fail "an AFE subtree reaches no register"
    }
    set total 0.0
    foreach name $pins {
        set pin [get_pins $name]
        set clock [get_property $pin clocks]
        if {[llength $clock] != 1} {
            stage_fail "$name sees [llength $clock] clocks"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            stage_fail "$name has no arrival"
        }
        set total [expr {$total + $arrival - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
    }
    expr {$total / [llength $pins]}
}

proc reaches_gate {net} {
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm GCLK] ne "NULL"} {
                return 1
            }
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend queue [[output_iterm $inst] getNet]
            }
        }
    }
    return 0
}

# Find the ungated branches beside the gates' paths from the clock pad
set afe_subtrees {}
set gate_path_nets {}
foreach name $afe_gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        stage_fail "clock gate $name is missing"
    }
    dict set afe_subtrees $name [clock_sinks [[$gate findITerm GCLK] getNet]]
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL" && $net ni $gate_path_nets} {
        lappend gate_path_nets $net
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set branch_pins {}
foreach net $gate_path_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] in $afe_gates} continue
        if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
            stage_fail "[$inst getName] on the AFE gates' clock path is no buffer"
        }
        if {[reaches_gate [[output_iterm $inst] getNet]]} continue
        lappend branch_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
}
if {[llength $branch_pins] == 0} {
    stage_fail "no ungated AFE branch hangs beside the AFE clock gates' paths"
}
set ungated_sinks {}
foreach pin $branch_pins {
    lappend ungated_sinks {*}[clock_sinks [[output_iterm [$block findInst [lindex [split $pin /] 0]]] getNet]]
}

set_mode func
set gated_means [lmap name $afe_gates {mean_latency [dict get $afe_subtrees $name]}]
set target [expr {([tcl::mathop::+ {*}$gated_means]) / [llength $gated_means]}]
set ungated_mean [mean_latency $ungated_sinks]
stage_message [format "AFE subtrees before balance: gated %s ns, ungated %.3f ns (%d registers on %d branches)" \
    [join [lmap value $gated_means {format %.3f $value}] " and "] $ungated_mean [llength $ungated_sinks] [llength $branch_pins]]
if {$target - $ungated_mean > $afe_balance_threshold} {
    set slew_misses [sta::max_slew_violation_count]
    set leaves {}
    foreach pin $ungated_sinks {
        set driver [net_driver [[$block findITerm $pin] getNet]]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]] && $inst ni $leaves} {
            lappend leaves $inst
        }
    }
    foreach inst $leaves {
        set cell [get_cells [$inst getName]]
        set sinks [clock_sinks [[output_iterm $inst] getNet]]
        set original [[$inst getMaster] getName]
        set width [[$inst getMaster] getWidth]
        set best $original
        set best_error [expr {abs([mean_latency $sinks] - $target)}]
        set tried {}
        foreach master $afe_balance_cells {
            if {$master eq $original || [[[ord::get_db] findMaster $master] getWidth] > $width} continue
            replace_cell $cell $master
            set mean [mean_latency $sinks]
            lappend tried [format "%s %.3f" $master $mean]
            if {[sta::max_slew_violation_count] > $slew_misses} continue
            if {abs($mean - $target) < $best_error} {
                set best $master
                set best_error [expr {abs($mean - $target)}]
            }
        }
        replace_cell $cell $best
        if {$best ne $original} {
            set_dont_touch $cell
            stage_message [format "AFE balance: leaf %s (%d registers) resized from %s as %s, tried %s" [$inst getName] \
                [llength $sinks] $original $best [join $tried ", "]]
        }
    }
    set ungated_mean [mean_latency $ungated_sinks]
    stage_message [format "AFE balance: ungated %.3f ns against %.3f ns" $ungated_mean $target]
} else {
    stage_message "AFE balance: not needed"
}

# Flops and buffers behind a clock net
proc flops_behind {net} {
    set flops {}
    set buffers {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend queue [[output_iterm $inst] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $iterm
            }
        }
    }
    list $flops $buffers
}

# Give the BIST done and failed bits back their multiplexers
# The ring reads these bits right after reset. Behind their register-level
# clock gate, whose enable is low in reset, a simulation that starts with
# the reset already low never clocks them, so they keep their random start
# values (specification, Register-level clock gates). Each flop takes a
# multiplexer that holds it while the enable is low, as the RTL writes it,
# and a clock buffer of the gate's delay takes the gate's place, so that
# the flops keep their clock arrival.
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set ungated_flops 0
set status_gates [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^u_core\.u_status_[ab]\.clockgate}]
foreach name $status_gates {
    set gate [$block findInst $name]
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm GATE] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    lassign [flops_behind $gated_net] flops buffers
    foreach iterm $flops {
        set flop [$iterm getInst]
        if {![regexp {^u_core\.u_status_[ab]\.bist_} [$flop getName]]} {
            stage_fail "$name clocks [$flop getName], not a BIST done or failed bit"
        }
        set data [$flop findITerm D]
        set data_net [$data getNet]
        regsub -all {[^A-Za-z0-9_]+} [$flop getName] _ base
        set mux [odb::dbInst_create $block $mux_master hold_mux_$base]
        set mux_net [odb::dbNet_create $block hold_mux_${base}_out]
        [$mux findITerm A0] connect [[$flop findITerm Q] getNet]
        [$mux findITerm A1] connect $data_net
        [$mux findITerm S] connect $enable_net
        [$mux findITerm X] connect $mux_net
        $data disconnect
        $data connect $mux_net
        lassign [$flop getLocation] x y
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
        incr ungated_flops
    }
    lassign [$gate getLocation] x y
    regsub -all {[^A-Za-z0-9_]+} $name _ base
    set buffer [odb::dbInst_create $block $buffer_master ungated_$base]
    # The test enable's net belongs to the scan_en tree, which is held.
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
    odb::dbInst_destroy $gate
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $gated_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
if {$ungated_flops != 8} {
    stage_fail "$ungated_flops BIST done and failed bits found behind the status units' clock gates, 8 expected"
}
stage_message "BIST done and failed bits: 8 flops take multiplexers in place of their clock gates"

# Balance the core clock's registers
# The tree builder balances the side gates' and register-level gates'
# subtrees only coarsely, so that a few leaf buffers end well before or
# after the rest of clk_core. Their registers set the clock's skew, which
# must stay within 0.15 ns at the slow and typical corners (specification,
# Clock tree budget). The window of 0.13 ns that already holds the most
# registers is the goal. A register-level gate whose registers all lie after
# it moves one level up the tree, onto its buffer's input net, if that net
# has room under the fanout limit and the move brings its registers nearer
# the window by about that buffer's delay. A late leaf buffer's parent,
# then each leaf buffer still outside the window, takes the size that
# brings its registers nearest it, the smallest among equals, without their
# clock slew passing 0.12 ns; an early leaf may take a delay cell. A size
# counts its effect on every register below the parent net, since a larger
# input slows the siblings too, and a larger cell must fit where it stands,
# between its row's other logic cells within 20 um, as the decap there
# gives way; a move would lengthen its wires. A register that is still
# outside, on a leaf of one or two, moves to a leaf nearby. Timing is the
# slow corner in func on the routed nets' parasitics; the clock skew check
# settles the result.
set balance_clock clk_core
set balance_width 0.13
set balance_slew 0.12
set balance_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_delay_cell sg13g2_dlygate4sd1_1
set balance_fanout 8
set balance_reach 20.0

# Logic cells by row, for the room that a larger cell finds where it stands
set row_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap* [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set row_bounds {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_bounds [$box yMin] [list [$box xMin] [$box xMax]]
}

# Decap cells by row, which give way to a larger cell
set row_decaps {}
foreach inst $decaps {
    dict lappend row_decaps [[$inst getBBox] yMin] $inst
}

# Span in which a cell can stand without moving a logic cell
proc balance_span {inst} {
    set box [$inst getBBox]
    set reach [dbu $::balance_reach]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    set row_left [$box xMin]
    set row_right [$box xMax]
    foreach bounds [dict get $::row_bounds [$box yMin]] {
        lassign $bounds low high
        if {$low <= [$box xMin] && $high >= [$box xMax]} {
            set row_left $low
            set row_right $high
        }
    }
    set left [expr {max($left, $row_left)}]
    set right [expr {min($right, $row_right)}]
    foreach cell [dict get $::row_cells [$box yMin]] {
        lassign $cell low high name
        if {$name eq [$inst getName]} continue
        if {$high <= [$box xMin]} {
            set left [expr {max($left, $high)}]
        } elseif {$low >= [$box xMax]} {
            set right [expr {min($right, $low)}]
        }
    }
    list $left $right
}

# Stand a cell that grew where it fits in its span, nearest its old place,
# and take away the decap under it
proc balance_place {inst span} {
    lassign $span left right
    set box [$inst getBBox]
    set width [$box getDX]
    set x [$box xMin]
    if {$x + $width > $right} {
        set x [expr {$right - $width}]
    }
    if {$x < $left} {
        stage_fail "[$inst getName] does not fit in its row"
    }
    set y [$box yMin]
    set kept {}
    foreach decap [dict get $::row_decaps $y] {
        set other [$decap getBBox]
        if {[$other xMax] <= $x || [$other xMin] >= $x + $width} {
            lappend kept $decap
            continue
        }
        set index [lsearch -exact $::decaps $decap]
        set ::decaps [lreplace $::decaps $index $index]
        dict unset ::cells_before [$decap getName]
        odb::dbInst_destroy $decap
        incr ::balance_decaps
    }
    dict set ::row_decaps $y $kept
    $inst setLocation $x $y
}

# Each register and SRAM clock pin of the clock, with the buffer that drives
# it and the register-level gate above it
proc balance_sinks {clock} {
    set pad [$::block findInst u_pad_$clock]
    if {$pad eq "NULL"} {
        stage_fail "pad u_pad_$clock is missing"
    }
    set found {}
    set queue [list [list [[$pad findITerm p2c] getNet] "" u_pad_$clock]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net gate domain
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[$inst findITerm GCLK] ne "NULL" && $pin eq "CLK"} {
                set next [expr {[string match *clockgate* $name] ? $name : $gate}]
                lappend queue [list [[$inst findITerm GCLK] getNet] $next $name]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [[output_iterm $inst] getNet] $gate $domain]
            } elseif {$pin eq "CLK" || ([[$inst getMaster] isBlock] && $pin in {A_CLK B_CLK})} {
                set driver [[[$iterm getNet] getFirstOutput] getInst]
                lappend found [list $name/$pin [$driver getName] $gate $domain]
            } elseif {$pin ne "GATE_N" && ![string match sg13g2_antennanp* $master]} {
                stage_fail "clock load $name/$pin ($master) is of no known kind"
            }
        }
    }
    return $found
}

proc balance_latency {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        stage_fail "$name has no arrival"
    }
    return $arrival
}

proc balance_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [balance_latency $pin]}]
    }
    expr {$total / [llength $pins]}
}

proc balance_worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}]
    }
    return $worst
}

# Distance of a latency from the window, 0 inside it
proc balance_outside {value} {
    expr {$value < $::window_low ? $::window_low - $value : ($value > $::window_high ? $value - $::window_high : 0.0)}
}

proc balance_spread {label pins} {
    set values [lmap pin $pins {balance_latency $pin}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    stage_message [format "clock balance %s: %d clock pins of %s from %.3f to %.3f ns, %.3f ns apart" \
        $label [llength $values] $::balance_clock $low $high [expr {$high - $low}]]
}

# How far the pins lie outside the window: the worst, and the sum
proc balance_miss {pins} {
    set values [lmap pin $pins {balance_outside [balance_latency $pin]}]
    list [tcl::mathfunc::max 0.0 {*}$values] [tcl::mathop::+ 0.0 {*}$values]
}

# Try each master on a cell and keep the one that brings the worst pin
# below its parent net nearest the window, then the worst of its own pins,
# then the sum of all, and the smallest among equals, without a slew over
# the limit. A larger input slows the siblings, so all count.
proc balance_key {own others pins area} {
    set own_worst [lindex [balance_miss $own] 0]
    set others_worst [lindex [balance_miss $others] 0]
    list [expr {max($own_worst, $others_worst)}] $own_worst [lindex [balance_miss $pins] 1] $area
}

# Worst pins within 5 ps of each other count as equal.
proc balance_better {key best} {
    foreach value $key reference $best tolerance {0.005 1e-4 1e-4 1e-4} {
        if {$value < $reference - $tolerance} {
            return 1
        }
        if {$value > $reference + $tolerance} {
            return 0
        }
    }
    return 0
}

proc balance_size {inst masters own pins} {
    set cell [get_cells [$inst getName]]
    set original [[$inst getMaster] getName]
    set span [balance_span $inst]
    set room [expr {[lindex $span 1] - [lindex $span 0]}]
    set width [[$inst getMaster] getWidth]
    set others [lmap pin $pins {if {$pin in $own} continue; set pin}]
    set best $original
    set best_key [balance_key $own $others $pins [[$inst getMaster] getArea]]
    set tried [list [format "%s %.3f/%.3f" $original {*}[lrange $best_key 0 1]]]
    foreach master $masters {
        if {$master eq $original} continue
        if {[[[ord::get_db] findMaster $master] getWidth] > $room} {
            lappend tried "$master no room"
            continue
        }
        replace_cell $cell $master
        if {[balance_worst_slew $pins] > $::balance_slew} {
            lappend tried "$master slew"
            continue
        }
        set key [balance_key $own $others $pins [[[ord::get_db] findMaster $master] getArea]]
        lappend tried [format "%s %.3f/%.3f" $master {*}[lrange $key 0 1]]
        if {[balance_better $key $best_key]} {
            set best $master
            set best_key $key
        }
    }
    stage_message "clock balance: [$inst getName] as $best of [join $tried {, }] (worst ns outside the window below the parent/of its own)"
    replace_cell $cell $best
    if {[[$inst getMaster] getWidth] > $width} {
        balance_place $inst $span
    }
    if {$best ne $original} {
        set_dont_touch $cell
        lappend ::balance_resized "[$inst getName] $original $best"
    }
    return $best
}

set_mode func
set balance_found [balance_sinks $balance_clock]
set balance_pins [lmap sink $balance_found {lindex $sink 0}]
balance_spread before $balance_pins

# The window that holds the most pins
set sorted [lsort -real [lmap pin $balance_pins {balance_latency $pin}]]
set best_count 0
set first 0
for {set last 0} {$last < [llength $sorted]} {incr last} {
    while {[lindex $sorted $last] - [lindex $sorted $first] > $balance_width} {
        incr first
    }
    if {$last - $first + 1 > $best_count} {
        set best_count [expr {$last - $first + 1}]
        set window_low [lindex $sorted $first]
    }
}
set window_high [expr {$window_low + $balance_width}]
stage_message [format "clock balance: window %.3f to %.3f ns holds %d of %d pins" \
    $window_low $window_high $best_count [llength $sorted]]

# Register-level gates whose registers come late
set gate_pins {}
set leaf_pins {}
foreach sink $balance_found {
    lassign $sink pin driver gate
    if {$gate ne ""} {
        dict lappend gate_pins $gate $pin
    }
    dict lappend leaf_pins $driver $pin
}
set rehung {}
dict for {gate pins} $gate_pins {
    set mean [balance_mean $pins]
    if {$mean <= $window_high} continue
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} continue
    set parent [[$buffer findITerm A] getNet]
    set loads [llength [lsearch -all -inline [lmap iterm [$parent getITerms] {$iterm isInputSignal}] 1]]
    set gain [expr {[balance_latency [$buffer getName]/X] - [balance_latency [$buffer getName]/A]}]
    set estimate [expr {$mean - $gain}]
    if {$loads >= $balance_fanout || [balance_outside $estimate] >= [balance_outside $mean]} {
        stage_message [format "clock balance: gate %s late at %.3f ns stays, its buffer's input net has %d loads, %.3f ns after a move" \
            $gate $mean $loads $estimate]
        continue
    }
    dict set rehung $gate [list $clock_pin $parent]
    stage_message [format "clock balance: gate %s at %.3f ns moves onto %s (%d loads) before %s, about %.3f ns" \
        $gate $mean [$parent getName] $loads [$buffer getName] $estimate]
}

# Late leaves' parents
set balance_resized {}
set balance_decaps 0
set leaves {}
dict for {leaf pins} $leaf_pins {
    set inst [$block findInst $leaf]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    set skip 0
    foreach sink $balance_found {
        lassign $sink pin driver gate
        if {$driver eq $leaf && [dict exists $rehung $gate]} {
            set skip 1
        }
    }
    if {!$skip} {
        lappend leaves $leaf
    }
}
set parents {}
foreach leaf $leaves {
    if {[balance_mean [dict get $leaf_pins $leaf]] <= $window_high} continue
    set parent [[[[$block findInst $leaf] findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL"} continue
    set parent [$parent getInst]
    if {[regexp {^sg13g2_buf} [[$parent getMaster] getName]] && [$parent getName] ni $parents} {
        lappend parents [$parent getName]
    }
}
# The clock pins below a net, through buffers
proc balance_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $::leaf_pins $name]} {
            lappend pins {*}[dict get $::leaf_pins $name]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            lappend pins {*}[balance_pins_below [[output_iterm [$iterm getInst]] getNet]]
        }
    }
    return $pins
}

proc balance_parent_net {inst} {
    [$inst findITerm A] getNet
}

foreach name $parents {
    set inst [$block findInst $name]
    set pins [balance_pins_below [balance_parent_net $inst]]
    set own [balance_pins_below [[output_iterm $inst] getNet]]
    if {[llength $own] > 0} {
        balance_size $inst $balance_cells $own $pins
    }
}

# Leaves still outside the window
foreach leaf $leaves {
    set pins [dict get $leaf_pins $leaf]
    set mean [balance_mean $pins]
    if {[balance_outside $mean] == 0.0} continue
    set masters $balance_cells
    if {$mean < $window_low} {
        lappend masters $balance_delay_cell
    }
    set inst [$block findInst $leaf]
    balance_size $inst $masters $pins [balance_pins_below [balance_parent_net $inst]]
}
foreach line $balance_resized {
    stage_message "clock balance: resized $line"
}
balance_spread "after sizing" $balance_pins

# A register left outside the window on a leaf of one or two registers
# moves to the nearest leaf buffer of the same gate within 40 um whose
# registers lie in the window, 0.01 ns inside its edges, and which drives
# fewer than eight pins. A leaf buffer left without a load goes.
set leaf_domain {}
foreach sink $balance_found {
    lassign $sink pin driver gate domain
    dict set leaf_domain $driver $domain
}
set balance_moved {}
set balance_removed {}
foreach leaf $leaves {
    set pins [dict get $leaf_pins $leaf]
    if {[llength $pins] > 2} continue
    foreach pin $pins {
        set value [balance_latency $pin]
        if {[balance_outside $value] == 0.0} continue
        lassign [split $pin /] register_name
        lassign [[$block findInst $register_name] getLocation] px py
        set nearest ""
        set nearest_distance [dbu 40.0]
        foreach other $leaves {
            if {$other eq $leaf || [dict get $leaf_domain $other] ne [dict get $leaf_domain $leaf]} continue
            set other_pins [dict get $leaf_pins $other]
            if {[llength $other_pins] == 0 || [llength $other_pins] >= $balance_fanout} continue
            set mean [balance_mean $other_pins]
            if {$mean < $window_low + 0.01 || $mean > $window_high - 0.01} continue
            lassign [[$block findInst $other] getLocation] ox oy
            set distance [expr {abs($ox - $px) + abs($oy - $py)}]
            if {$distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            stage_message [format "clock balance: %s at %.3f ns finds no leaf buffer to move to" $pin $value]
            continue
        }
        set iterm [[$block findInst $register_name] findITerm [lindex [split $pin /] 1]]
        $iterm disconnect
        $iterm connect [[output_iterm [$block findInst $nearest]] getNet]
        dict lappend leaf_pins $nearest $pin
        dict set leaf_pins $leaf [lsearch -all -inline -not -exact [dict get $leaf_pins $leaf] $pin]
        lappend balance_moved $pin
        stage_message [format "clock balance: %s at %.3f ns moves from %s to %s, %.1f um away" \
            $pin $value $leaf $nearest [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
    }
    if {[llength [dict get $leaf_pins $leaf]] == 0} {
        set inst [$block findInst $leaf]
        foreach iterm [$inst getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        lappend balance_removed $leaf
    }
}

# Move the late gates
dict for {gate move} $rehung {
    lassign $move clock_pin parent
    $clock_pin disconnect
    $clock_pin connect $parent
}
stage_message "clock balance: [llength $balance_resized] buffers resized, $balance_decaps decap cells gave them room, [llength $balance_moved] registers moved to another leaf, [llength $balance_removed] buffers removed, [dict size $rehung] register-level gates moved up the tree"

# Repair
# Hold keeps 0.12 ns in hand over the constraints' uncertainty, so that
# every mode keeps 0.10 ns at sign-off. The slow corner counts too, since in
# capture the clock trees' different insertion delays grow with the delays.
# With 0.15 ns in hand 499 delay cells went in, where 0.12 needs about 70,
# and the setup slack fell by 0.46 ns.
# The resizer's own hold repair strung about 600 buffers on 26 endpoints
# here, since it read each new buffer's delay short on the extracted nets.
# Each endpoint below the margin gets one delay cell in front of its pin
# instead, where setup has room for it.
set eco_hold_margin 0.12
set eco_setup_margin 1.0
set eco_setup_room 1.5
set hold_cell sg13g2_dlygate4sd1_1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp

proc hold_endpoints {margin} {
    set found {}
    foreach {mode sdc} $::eco_modes {
        foreach corner {slow fast} {
            foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 10000 \
                              -endpoint_path_count 1 -slack_max $margin] {
                set pin [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
                    dict set found $pin $slack
                }
            }
        }
    }
    return $found
}

proc worst_setup {pin} {
    set worst 1e9
    foreach {mode sdc} $::eco_modes {
        foreach path [find_timing_paths -scenes ${mode}_slow -path_delay max -to [get_pins $pin]] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set hold_cells 0
set hold_skipped {}
for {set round 1} {$round <= 3} {incr round} {
    set endpoints [hold_endpoints $eco_hold_margin]
    if {[dict size $endpoints] == 0} break
    set inserted 0
    dict for {pin slack} $endpoints {
        if {$pin in $hold_skipped} continue
        if {[worst_setup $pin] < $eco_setup_room} {
            lappend hold_skipped $pin
            continue
        }
        incr hold_cells
        insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
            -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
        incr inserted
    }
    stage_message [format "hold round %d: %d endpoints under %.2f ns, %d delay cells added" \
        $round [dict size $endpoints] $eco_hold_margin $inserted]
    if {$inserted == 0} break
}
if {[llength $hold_skipped] > 0} {
    stage_message "hold: [llength $hold_skipped] endpoints left under the margin for want of setup room: [lrange $hold_skipped 0 9]"
}

# Make room for the new and resized cells
# Decap cells that lie where a new or resized cell stands, or within its
# own width beside it, give way.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set decaps_removed 0
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$box getDX]}]
    set x1 [expr {[$box xMax] + [$box getDX]}]
    set kept {}
    foreach decap $decaps {
        set other [$decap getBBox]
        if {[$other xMax] <= $x0 || [$other xMin] >= $x1 || [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
            lappend kept $decap
            continue
        }
        dict unset cells_before [$decap getName]
        odb::dbInst_destroy $decap
        incr decaps_removed
    }
    set decaps $kept
}
stage_message "$decaps_removed decap cells removed to make room for the repair"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# List the changes
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added "$name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    } elseif {$location ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed {}
dict for {name record} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name [lindex $record 0]"
    }
}

# Unroute every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
# A resized cell's pins lie elsewhere in its new master, so its nets are
# rerouted like those of a moved cell.
foreach name [concat $moved [lmap line $resized {lindex $line 0}]] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set changes [open $report_dir/eco_changes.txt w]
puts $changes "# Changes of the routed-database repair, written by flow/eco.tcl"
puts $changes "# [llength $added] added, [llength $resized] resized, [llength $removed] removed, [llength $moved] moved, [dict size $touched] nets rerouted"
foreach line $added { puts $changes "added $line" }
foreach line $resized { puts $changes "resized $line" }
foreach line $removed { puts $changes "removed $line" }
foreach line $moved { puts $changes "moved $line" }
close $changes
stage_message "repair: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [llength $moved] moved, [dict size $touched] nets to reroute"

# Route the changed nets
if {[dict size $touched] > 0} {
    set start [clock seconds]
    detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    stage_message "detailed route: $violations violations after [expr {[clock seconds] - $start}] s"
    if {$violations > 0} {
        stage_fail "$violations router violations remain after the repair, see $report_dir/9_eco_drc.rpt"
    }
}

# Repair antennas on the rerouted nets
set antennas [check_antennas -report_file $report_dir/9_eco_antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    set diodes [repair_antennas sg13g2_antennanp -ratio_margin 10]
    stage_message "antenna repair round $round: $antennas nets, $diodes diodes"
    detailed_placement
    detailed_route -output_drc $report_dir/9_eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $report_dir/9_eco_antenna.rpt]
}
if {$antennas > 0} {
    stage_fail "$antennas nets break the antenna rules after the repair"
}
check_placement -verbose
connect_supplies
check_supply_pins
save_stage 9_eco
