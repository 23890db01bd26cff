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
# Both AFE clock gates and the ungated AFE branches hang on one net of the
# tree. The tree builder balances gated against free branches only coarsely,
# and the gates add their own delay, so the ungated registers come early.
# The subtree means must lie within 0.05 ns of each other (specification,
# Clock tree budget). A buffer inserted in front of a branch adds 0.11 ns
# or more at the slow corner, two to three times the gap, so instead the
# first buffer of each ungated branch, which drives the branch's long wire,
# takes the size that brings its registers' mean nearest the mean of the
# gated subtrees, without adding a slew miss. Timing is the slow corner in
# func, on the extracted parasitics of the routed nets, so the figures are
# estimates that the clock skew check settles.
set afe_gates {u_core.u_gate_afe_a.u_cell u_core.u_gate_afe_b.u_cell}
set afe_balance_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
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

set split_net ""
set afe_subtrees {}
set afe_split 1
foreach name $afe_gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
        stage_fail "clock gate $name is missing"
    }
    set net [[$gate findITerm CLK] getNet]
    if {$split_net ne "" && $net ne $split_net} {
        set afe_split 0
    }
    set split_net $net
    dict set afe_subtrees $name [clock_sinks [[$gate findITerm GCLK] getNet]]
}
# The balance needs both AFE gates beside the ungated branches on one net.
if {$afe_split} {
    set branch_pins {}
    foreach iterm [$split_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] in $afe_gates} continue
        if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
            stage_fail "[$inst getName] on the AFE gates' clock net is no buffer"
        }
        lappend branch_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    if {[llength $branch_pins] == 0} {
        stage_fail "no ungated AFE branch hangs beside the AFE clock gates"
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
        foreach pin $branch_pins {
            set inst [$block findInst [lindex [split $pin /] 0]]
            set cell [get_cells [$inst getName]]
            set sinks [clock_sinks [[output_iterm $inst] getNet]]
            set original [[$inst getMaster] getName]
            set best $original
            set best_error [expr {abs([mean_latency $sinks] - $target)}]
            set tried {}
            foreach master $afe_balance_cells {
                if {$master eq $original} continue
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
            set_dont_touch $cell
            stage_message [format "AFE balance: branch %s (%d registers) %s as %s, tried %s" [$inst getName] \
                [llength $sinks] [expr {$best eq $original ? "kept" : "resized from $original"}] $best [join $tried ", "]]
        }
        set ungated_mean [mean_latency $ungated_sinks]
        stage_message [format "AFE balance: ungated %.3f ns against %.3f ns" $ungated_mean $target]
    } else {
        stage_message "AFE balance: not needed"
    }
} else {
    stage_message "AFE balance: the AFE clock gates hang on different nets, so the tree's own balance stands"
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
    foreach iterm [$gate getITerms] {
        $iterm disconnect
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

# Repair
# Hold keeps 0.12 ns in hand over the constraints' uncertainty, so that
# every mode keeps 0.10 ns at sign-off. The resizer's own hold repair strung
# about 600 buffers on 26 endpoints here, since it read each new buffer's
# delay short on the extracted nets. Each endpoint below the margin gets one
# delay cell in front of its pin instead, where setup has room for it.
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
        foreach path [find_timing_paths -scenes ${mode}_fast -path_delay min -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
                dict set found $pin $slack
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
