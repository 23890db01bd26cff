# Clock skew, insertion delay and the scan_en tree

source [file join [file dirname [info script]] .. flow common.tcl]

proc skew_fail {text} {
    puts "clock_skew: FAIL $text"
    exit 1
}

set corner [setting_from_env SKEW_CORNER slow]
set def_file [setting_from_env SKEW_DEF $results_dir/final.def]
set work_dir [setting_from_env SKEW_DIR build/checks/clock_skew]
set fault [setting_from_env SKEW_FAULT 0]
set section [setting_from_env SKEW_SECTION clocks]
set_thread_count [setting_from_env THREADS 4]

# Budget
# Register skew holds within each subtree and across the clock, at every
# corner, and includes the SRAM clock pins. The lockup latches count apart,
# on the falling edge that opens them.
set clock_budget {
    clk_core {skew 0.15 spread 0.05 insertion {slow 2.5 typ 1.6 fast 1.2}}
    clk_afe  {skew 0.15 spread 0.05 insertion {slow 2.0 typ 1.3 fast 0.9}}
    clk_ring {skew 0.15 spread 0.05 insertion {slow 2.0 typ 1.3 fast 0.9}}
}
set lockup_budget {slow 3.2 typ 2.1 fast 1.4}
set sram_budget 0.10
set register_gate_budget 0.10

set subtrees {
    core_a {clock clk_core name "side A gated core"}
    core_b {clock clk_core name "side B gated core"}
    core   {clock clk_core name "ungated core"}
    afe_a  {clock clk_afe  name "side A gated AFE"}
    afe_b  {clock clk_afe  name "side B gated AFE"}
    afe    {clock clk_afe  name "ungated AFE"}
    ring   {clock clk_ring name "ring"}
}

set clock_gates {
    u_core.u_gate_core_a.u_cell core_a
    u_core.u_gate_core_b.u_cell core_b
    u_core.u_gate_afe_a.u_cell  afe_a
    u_core.u_gate_afe_b.u_cell  afe_b
}
set ungated {clk_core core clk_afe afe clk_ring ring}

# Choose the corner's views
# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set corner_libs {
    slow {}
    typ  {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C}
    fast {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C _bm_bist_slow_1p08V_125C _bm_bist_fast_1p32V_m55C
          slow_1p08V_125C fast_1p32V_m40C}
}
# The kit gives one extraction rule set, so the slow corner takes its
# capacitance 12% higher (maximum RC) and the fast corner 12% lower (minimum
# RC), as the layout's repair stage and views do.
set corner_scales {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $corner_libs $corner]} {
    skew_fail "no corner $corner"
}
if {$section ni {clocks scan_en}} {
    skew_fail "no section $section"
}
set libs [lmap lib $slow_libs {string map [dict get $corner_libs $corner] $lib}]
set rules_file $platform_dir/rcx_patterns.rules
set sdc_file [file join [file dirname [info script]] .. constraints tynset_func.sdc]
set spef_file $work_dir/tynset_chip_$corner.spef
set inputs [list $def_file $sdc_file $rules_file]
if {$section eq "scan_en"} {
    set sdc_file [file join [file dirname [info script]] .. constraints tynset_capture.sdc]
    set inputs [list $def_file $sdc_file $spef_file]
}
foreach file [concat $tech_lef $cell_lefs $libs $inputs] {
    if {![file exists $file]} {
        skew_fail "$file is missing"
    }
}
if {$section eq "scan_en"} {
    puts "clock_skew: $corner scan_en in capture, layout $def_file, parasitics $spef_file"
} else {
    puts "clock_skew: $corner corner, layout $def_file, rules [file tail $rules_file], capacitance scaled by [dict get $corner_scales $corner]"
}

# Read the kit and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]

# Report the scan_en tree in capture
# It runs in a session of its own after the corner's clock run, whose
# parasitics it reads, because the timer's pin arrivals would mix the
# capture clocks with the functional ones in one session.
if {$section eq "scan_en"} {

    # Walk scan_en from its pad
    # Every load must be a scan flop's or a register-level gate's SCE pin. The
    # side clock gates take test_mode on theirs.
    set pad [$block findInst u_pad_scan_en]
    if {$pad eq "NULL" || [$pad findITerm p2c] eq "NULL"} {
        skew_fail "pad u_pad_scan_en is missing"
    }
    set root [[$pad findITerm p2c] getNet]
    if {$root eq "NULL"} {
        skew_fail "u_pad_scan_en/p2c drives no net"
    }
    set queue [list [list $root 0 u_pad_scan_en]]
    set visited {}
    set tree_cells {}
    set scan_sinks {}
    set unknown {}
    set antenna_diodes 0
    set largest_fanout 0
    set largest_net ""
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net level driver
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
        dict set visited [$net getId] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            incr loads
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                dict incr tree_cells $master
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$level + 1}] $name]
                    }
                }
            } elseif {$pin eq "SCE" && [dict exists $clock_gates $name]} {
                lappend scan_sinks [list $name side_gate $level $driver]
            } elseif {$pin eq "SCE" && [string match sg13g2_slgcp_* $master]} {
                lappend scan_sinks [list $name register_gate $level $driver]
            } elseif {$pin eq "SCE" && [$inst findITerm CLK] ne "NULL"} {
                lappend scan_sinks [list $name scan_flop $level $driver]
            } elseif {[string match sg13g2_antennanp* $master]} {
                incr antenna_diodes
                incr loads -1
            } else {
                lappend unknown "$name/$pin ($master)"
            }
        }
        if {$loads > $largest_fanout} {
            set largest_fanout $loads
            set largest_net [$net getName]
        }
    }
    if {[llength $unknown] > 0} {
        skew_fail "[llength $unknown] scan_en loads of no known kind, first [lrange $unknown 0 4]"
    }

    # Check that every scan enable is reached
    set reached {}
    set kinds {scan_flop 0 register_gate 0 side_gate 0}
    foreach sink $scan_sinks {
        dict set reached [lindex $sink 0] 1
        dict incr kinds [lindex $sink 1]
    }
    set unreached {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst findITerm SCE] ne "NULL" && ![dict exists $clock_gates $name] && ![dict exists $reached $name]} {
            lappend unreached $name/SCE
        }
    }
    if {[llength $unreached] > 0} {
        skew_fail "[llength $unreached] scan enable pins are not reached from u_pad_scan_en, first [lrange $unreached 0 4]"
    }
    if {[dict get $kinds scan_flop] == 0} {
        skew_fail "scan_en reaches no scan flop"
    }
    set levels [lmap sink $scan_sinks {lindex $sink 2}]
    set cell_text [join [lmap {master count} [lsort -stride 2 $tree_cells] {format "%s %d" $master $count}] ", "]
    if {$cell_text eq ""} {
        set cell_text "no buffers"
    }
    puts [format "clock_skew: %s scan_en tree %d cells (%s), %d to %d levels, largest fanout %d on %s" \
        $corner [tcl::mathop::+ 0 {*}[dict values $tree_cells]] $cell_text \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $largest_fanout $largest_net]
    puts [format "clock_skew: %s scan_en %d sinks, %d scan flops, %d register-level gates, %d side clock gates" \
        $corner [llength $scan_sinks] [dict get $kinds scan_flop] [dict get $kinds register_gate] [dict get $kinds side_gate]]
    if {$antenna_diodes > 0} {
        puts "clock_skew: $corner scan_en $antenna_diodes antenna diodes on the tree, which load it and enable nothing"
    }

    # Read the parasitics and the capture constraints
    read_spef $spef_file
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc $sdc_file
    set text [utl::teeStringEnd]
    if {[regexp -line {^.*not found.*$} $text line]} {
        skew_fail "$sdc_file names an object the layout lacks: $line"
    }
    set_propagated_clock [all_clocks]

    # Find the worst paths from scan_en
    set report_file $work_dir/scan_en_$corner.rpt
    set worst {}
    foreach {delay check} {min hold max setup} {
        set slack ""
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1] {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
        if {$slack eq ""} {
            skew_fail "no $check path from scan_en is timed in capture"
        }
        set failing [llength [find_timing_paths -from [get_ports scan_en] -path_delay $delay -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
        dict set worst $check [list $slack $endpoint $failing]
    }
    report_checks -from [get_ports scan_en] -path_delay min_max -format full_clock_expanded -digits 3

    # Take the input delay off
    # The arrivals then count from the tester's edge, as the clock arrivals
    # do, and include the board's driver like them.
    set_input_delay -clock clk_core 0.0 [get_ports scan_en]
    proc pin_arrival {name delay {edges {rise fall}}} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            skew_fail "the timer finds [llength $pin] pins named $name"
        }
        set values {}
        foreach edge $edges {
            set value [get_property $pin arrival_${delay}_$edge]
            if {$value ne "" && abs($value) < 1e6} {
                lappend values $value
            }
        }
        if {[llength $values] == 0} {
            skew_fail "$name has no $delay arrival"
        }
        tcl::mathfunc::$delay {*}$values
    }

    # Measure each sink against its own clock pin
    # The earliest arrival is set against the clock's late one, as for hold,
    # and the latest against the clock's early one, as for setup. The clocks
    # rise at 0 in capture.
    set measured {}
    foreach sink $scan_sinks {
        lassign $sink name kind level driver
        set early [pin_arrival $name/SCE min]
        set late [pin_arrival $name/SCE max]
        lappend measured [list [get_full_name [get_pins $name/SCE]] $kind $level $early $late \
            [pin_arrival $name/CLK min rise] [pin_arrival $name/CLK max rise] $driver]
    }
    set earliest [lindex [lsort -real -index 3 $measured] 0]
    set latest [lindex [lsort -real -index 4 $measured] end]

    # Write the report, earliest sink first
    set report [open $report_file w]
    puts $report "# scan_en tree at the $corner corner in capture, written by scripts/clock_skew.tcl from $def_file"
    puts $report "# arrivals from the tester's edge at the pins without the input delay, clocks at each sink's own CLK"
    puts $report [format "# %d tree cells from u_pad_scan_en/p2c, %d to %d levels, largest fanout %d on %s" \
        [tcl::mathop::+ 0 {*}[dict values $tree_cells]] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
        $largest_fanout $largest_net]
    foreach {master count} [lsort -stride 2 $tree_cells] {
        puts $report [format "#   %-24s %5d" $master $count]
    }
    puts $report [format "# sinks: %d scan flops, %d register-level gates, %d side clock gates" \
        [dict get $kinds scan_flop] [dict get $kinds register_gate] [dict get $kinds side_gate]]
    foreach check {hold setup} {
        lassign [dict get $worst $check] slack endpoint failing
        puts $report [format "# worst %s slack from scan_en %.3f ns at %s, %d endpoints below zero" $check $slack $endpoint $failing]
    }
    puts $report [format "%-64s %-13s %5s %9s %13s %15s %9s %14s %15s  %s" pin kind level early_ns clock_late_ns \
        early_offset_ns late_ns clock_early_ns late_offset_ns driver]
    foreach entry [lsort -real -index 3 $measured] {
        lassign $entry pin kind level early late clock_early clock_late driver
        puts $report [format "%-64s %-13s %5d %9.3f %13.3f %15.3f %9.3f %14.3f %15.3f  %s" $pin $kind $level \
            $early $clock_late [expr {$early - $clock_late}] $late $clock_early [expr {$late - $clock_early}] $driver]
    }
    close $report

    # Summarize
    puts [format "clock_skew: %s scan_en insertion %.3f to %.3f ns from the port" $corner [lindex $earliest 3] [lindex $latest 4]]
    lassign $earliest pin kind level early late clock_early clock_late
    puts [format "clock_skew: %s scan_en earliest %s %.3f ns, its clock %.3f ns (late), %+.3f ns against it" \
        $corner $pin $early $clock_late [expr {$early - $clock_late}]]
    lassign $latest pin kind level early late clock_early clock_late
    puts [format "clock_skew: %s scan_en latest %s %.3f ns, its clock %.3f ns (early), %+.3f ns against it" \
        $corner $pin $late $clock_early [expr {$late - $clock_early}]]
    foreach check {hold setup} {
        lassign [dict get $worst $check] slack endpoint failing
        puts [format "clock_skew: %s scan_en %s slack in capture %.3f ns at %s, %d endpoints below zero" \
            $corner $check $slack $endpoint $failing]
    }
    puts "clock_skew: $corner scan_en report in $report_file"
    exit 0
}

# Walk each clock from its pad
# A side clock gate starts the subtree that it names, and an inverter turns
# the active edge. A register-level gate stays in the subtree that reaches
# it, and its registers and buffers are tagged with its name. Every other
# load must be a known sink, so that no register drops out of the count
# unseen.
set sinks {}
set tree_buffers {}
set gates_seen {}
set register_gates {}
set gate_buffers {}
set unknown {}
set antenna_diodes 0
foreach {clock subtree} $ungated {
    set pad [$block findInst u_pad_$clock]
    if {$pad eq "NULL"} {
        skew_fail "pad u_pad_$clock is missing"
    }
    set queue [list [list [[$pad findITerm p2c] getNet] $subtree 0 u_pad_$clock ""]]
    set visited {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net subtree inverted driver gate
        if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
        dict set visited [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[$inst findITerm GCLK] ne "NULL" && $pin eq "CLK"} {
                if {[dict exists $clock_gates $name]} {
                    dict set gates_seen $name $clock
                    lappend queue [list [[$inst findITerm GCLK] getNet] [dict get $clock_gates $name] $inverted $name ""]
                } elseif {[string match sg13g2_slgcp_* $master]} {
                    dict set register_gates $name $subtree
                    lappend queue [list [[$inst findITerm GCLK] getNet] $subtree $inverted $name $name]
                } else {
                    lappend unknown "clock gate $name ($master)"
                }
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                dict lappend tree_buffers $subtree $name
                if {$gate ne ""} {
                    dict lappend gate_buffers $gate $name
                }
                set next [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] $subtree $next $name $gate]
                    }
                }
            } elseif {[[$inst getMaster] isBlock] && $pin in {A_CLK B_CLK}} {
                lappend sinks [list $name/$pin sram $clock $subtree [expr {$inverted ? "fall" : "rise"}] $driver $gate]
            } elseif {$pin eq "CLK"} {
                lappend sinks [list $name/$pin register $clock $subtree [expr {$inverted ? "fall" : "rise"}] $driver $gate]
            } elseif {$pin eq "GATE_N"} {
                lappend sinks [list $name/$pin lockup $clock $subtree [expr {$inverted ? "rise" : "fall"}] $driver $gate]
            } elseif {[string match sg13g2_antennanp* $master]} {
                # An antenna diode that the router's repair put on a clock net loads it and clocks nothing.
                incr antenna_diodes
            } else {
                lappend unknown "$name/$pin ($master)"
            }
        }
    }
}
if {[llength $unknown] > 0} {
    skew_fail "[llength $unknown] clock loads of no known kind, first [lrange $unknown 0 4]"
}
if {$antenna_diodes > 0} {
    puts "clock_skew: $antenna_diodes antenna diodes on clock nets, which clock nothing"
}
foreach {gate subtree} $clock_gates {
    set clock [dict get $subtrees $subtree clock]
    if {![dict exists $gates_seen $gate]} {
        skew_fail "clock gate $gate is not reached from any clock pad"
    }
    if {[dict get $gates_seen $gate] ne $clock} {
        skew_fail "clock gate $gate is reached from [dict get $gates_seen $gate], not $clock"
    }
}
foreach subtree [dict keys $subtrees] {
    set count 0
    foreach sink $sinks {
        if {[lindex $sink 3] eq $subtree} {
            incr count
        }
    }
    if {$count == 0} {
        skew_fail "subtree $subtree reaches no sink"
    }
}
puts "clock_skew: [llength $sinks] clock sinks behind [llength [concat {*}[dict values $tree_buffers]]] tree buffers"

# Count the registers behind each register-level gate
set gate_registers {}
foreach sink $sinks {
    lassign $sink pin kind clock subtree edge driver gate
    if {$gate ne "" && $kind ne "lockup"} {
        dict incr gate_registers $gate
    }
}
foreach gate [dict keys $register_gates] {
    if {![dict exists $gate_registers $gate]} {
        skew_fail "register-level gate $gate reaches no register"
    }
}
puts "clock_skew: [dict size $register_gates] register-level gates before [tcl::mathop::+ 0 {*}[dict values $gate_registers]] registers, with [llength [concat {*}[dict values $gate_buffers]]] buffers of their own"

# Extract the parasitics
file mkdir $work_dir
extract_parasitics -ext_model_file $rules_file
write_spef $work_dir/tynset_chip_${corner}_nominal.spef
scale_spef $work_dir/tynset_chip_${corner}_nominal.spef [dict get $corner_scales $corner] $spef_file
read_spef $spef_file

# Read the functional constraints
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc_file
set text [utl::teeStringEnd]
if {[regexp -line {^.*not found.*$} $text line]} {
    skew_fail "$sdc_file names an object the layout lacks: $line"
}
set_propagated_clock [all_clocks]

# Log the timer's own skew
# It counts the clock gates' own clock pins too, so its figures are not the
# tree's skew. The report also builds the timing graph, which the queries
# below need.
report_clock_skew

# Plant the fault
# The leaf buffer of side A's core subtree that drives the most registers
# gets 0.3 ns more delay on both edges. The gate fault gives side A's
# register-level gate with the most registers 0.25 ns more instead, which
# moves its registers well past the 0.10 ns limit on their offset.
if {$fault eq "gate"} {
    set gate_sinks {}
    dict for {gate subtree} $register_gates {
        if {$subtree eq "core_a"} {
            dict set gate_sinks $gate [dict get $gate_registers $gate]
        }
    }
    if {[dict size $gate_sinks] == 0} {
        skew_fail "side A's gated core has no register-level gate to plant the fault on"
    }
    set gate [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $gate_sinks]] 0]
    set edge [lindex [get_timing_edges -from $gate/CLK -to $gate/GCLK] 0]
    foreach transition {rise fall} {
        set_assigned_delay -cell -$transition -from $gate/CLK -to $gate/GCLK [expr {[get_property $edge delay_max_$transition] + 0.25}]
    }
    puts "clock_skew: fault planted, register-level gate $gate before [dict get $gate_sinks $gate] registers is 0.25 ns slower"
} elseif {$fault} {
    set leaf_sinks {}
    foreach sink $sinks {
        lassign $sink pin kind clock subtree edge driver gate
        if {$subtree eq "core_a" && $kind eq "register" && $gate eq "" && $driver in [dict get $tree_buffers core_a]} {
            dict incr leaf_sinks $driver
        }
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $leaf_sinks]] 0]
    set edge [get_timing_edges -from $leaf/A -to $leaf/X]
    foreach transition {rise fall} {
        set_assigned_delay -cell -$transition -from $leaf/A -to $leaf/X [expr {[get_property $edge delay_max_$transition] + 0.3}]
    }
    puts "clock_skew: fault planted, leaf buffer $leaf before [dict get $leaf_sinks $leaf] registers is 0.3 ns slower"
}

# Measure each sink
# The latency of a sink is its late arrival less the time of its clock edge.
proc latency {name edge} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        skew_fail "the timer finds [llength $pin] pins named $name"
    }
    set clock [get_property $pin clocks]
    if {[llength $clock] != 1} {
        skew_fail "$name sees [llength $clock] clocks"
    }
    set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        skew_fail "$name has no $edge arrival"
    }
    expr {$arrival - $edge_time}
}

set latencies {}
foreach sink $sinks {
    lassign $sink pin kind clock subtree edge
    dict set latencies $pin [latency $pin $edge]
}

# List every sink, latest first, with the buffer or gate that drives it
file mkdir $work_dir
set sink_file $work_dir/sinks_$corner.rpt
set sink_report [open $sink_file w]
puts $sink_report "# Clock sinks at the $corner corner, latest first, written by scripts/clock_skew.tcl from $def_file"
puts $sink_report [format "%-56s %-8s %-8s %-7s %-5s %10s  %-40s %s" pin kind clock subtree edge latency_ns driver register_gate]
set ordered [lmap sink $sinks {list [dict get $latencies [lindex $sink 0]] $sink}]
foreach entry [lsort -real -decreasing -index 0 $ordered] {
    lassign [lindex $entry 1] pin kind clock subtree edge driver gate
    puts $sink_report [format "%-56s %-8s %-8s %-7s %-5s %10.3f  %-40s %s" $pin $kind $clock $subtree $edge \
        [dict get $latencies $pin] $driver [expr {$gate eq "" ? "-" : $gate}]]
}
close $sink_report

# Compare with the budget
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

set checked 0
set missed 0
proc judge {value limit text} {
    incr ::checked
    if {$value > $limit} {
        incr ::missed
        puts [format "clock_skew: %s MISS %s %.3f ns, at most %.3f ns" $::corner $text $value $limit]
    }
}

proc register_latencies {clock subtree} {
    set found {}
    foreach sink $::sinks {
        lassign $sink pin kind sink_clock sink_subtree
        if {$kind ne "lockup" && $sink_clock eq $clock && ($subtree eq "" || $sink_subtree eq $subtree)} {
            lappend found [dict get $::latencies $pin]
        }
    }
    return $found
}

# Check each subtree and each clock
set subtree_means {}
foreach {clock limits} $clock_budget {
    set insertion_limit [dict get $limits insertion $corner]
    set means {}
    set skew_limit [dict get $limits skew]
    foreach {subtree about} $subtrees {
        if {[dict get $about clock] ne $clock} continue
        set name [dict get $about name]
        set values [register_latencies $clock $subtree]
        lassign [spread $values] low mean high skew
        lappend means $mean
        dict set subtree_means $subtree $mean
        puts [format "clock_skew: %s %-8s %-18s %5d registers  insertion %.3f %.3f %.3f ns (at most %.1f)  skew %.3f ns (at most %.2f)" \
            $corner $clock $name [llength $values] $low $mean $high $insertion_limit $skew $skew_limit]
        judge $skew $skew_limit "$clock $name skew"
        judge $high $insertion_limit "$clock $name insertion delay"
    }
    set values [register_latencies $clock ""]
    lassign [spread $values] low mean high skew
    lassign [spread $means] - - - mean_spread
    puts [format "clock_skew: %s %-8s %-18s %5d registers  insertion %.3f %.3f %.3f ns  skew %.3f ns (at most %.2f)  subtree means %.3f ns apart (at most %.2f)" \
        $corner $clock "whole clock" [llength $values] $low $mean $high $skew $skew_limit $mean_spread [dict get $limits spread]]
    judge $skew $skew_limit "$clock skew"
    judge $mean_spread [dict get $limits spread] "$clock spread of subtree means"
}

# Check the lockup latches
# They close on the rising edge with their neighbours, so the rising
# latency is shown beside the falling one for comparison.
set lockup_limit [dict get $lockup_budget $corner]
foreach sink $sinks {
    lassign $sink pin kind clock subtree
    if {$kind ne "lockup"} continue
    set fall [dict get $latencies $pin]
    puts [format "clock_skew: %s %-8s lockup %-28s %-18s falling %.3f ns (at most %.1f), rising %.3f ns" \
        $corner $clock $pin [dict get $subtrees $subtree name] $fall $lockup_limit [latency $pin rise]]
    judge $fall $lockup_limit "lockup latch $pin falling-edge latency"
}

# Check each SRAM clock pin against its capture registers
foreach sink $sinks {
    lassign $sink pin kind clock subtree
    if {$kind ne "sram"} continue
    lassign [split $pin /] name clock_pin
    set port [string index $clock_pin 0]
    set capture {}
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match ${port}_DOUT* [[$iterm getMTerm] getName]]} continue
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {[$load isInputSignal] && [$register findITerm CLK] ne "NULL"} {
                lappend capture [latency [$register getName]/CLK rise]
            }
        }
    }
    if {[llength $capture] == 0} {
        skew_fail "$pin has no capture registers on ${port}_DOUT"
    }
    lassign [spread $capture] - mean
    set own [dict get $latencies $pin]
    puts [format "clock_skew: %s %-8s SRAM %-40s %.3f ns, its %3d capture registers %.3f ns on average (apart at most %.2f)" \
        $corner $clock $pin $own [llength $capture] $mean $sram_budget]
    judge [expr {abs($own - $mean)}] $sram_budget "$pin against its capture registers"
}

# Check each register-level gate against its subtree
# Its offset is taken from the mean of the whole subtree, its own registers
# included.
set report_file $work_dir/register_gates_$corner.rpt
set report [open $report_file w]
puts $report "# Register-level clock gates at the $corner corner, written by scripts/clock_skew.tcl from $def_file"
puts $report [format "# offset of each gate's register mean from its subtree mean, at most %.2f ns" $register_gate_budget]
puts $report [format "%-56s %-8s %-18s %9s %9s %9s %9s %9s %12s %9s" gate clock subtree registers earliest_ns mean_ns latest_ns skew_ns subtree_ns offset_ns]
set gate_latencies {}
foreach sink $sinks {
    lassign $sink pin kind clock subtree edge driver gate
    if {$gate ne "" && $kind ne "lockup"} {
        dict lappend gate_latencies $gate [dict get $latencies $pin]
    }
}
set worst_offset ""
set worst_gate ""
foreach gate [lsort [dict keys $register_gates]] {
    set subtree [dict get $register_gates $gate]
    set clock [dict get $subtrees $subtree clock]
    set subtree_mean [dict get $subtree_means $subtree]
    set values [dict get $gate_latencies $gate]
    lassign [spread $values] low mean high skew
    set offset [expr {$mean - $subtree_mean}]
    puts $report [format "%-56s %-8s %-18s %9d %9.3f %9.3f %9.3f %9.3f %12.3f %9.3f" \
        $gate $clock [dict get $subtrees $subtree name] [llength $values] $low $mean $high $skew $subtree_mean $offset]
    if {$worst_gate eq "" || abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
        set worst_gate $gate
    }
    judge [expr {abs($offset)}] $register_gate_budget "register-level gate $gate offset from the [dict get $subtrees $subtree name] mean"
}
close $report
if {$worst_gate eq ""} {
    puts "clock_skew: $corner register-level gates    0, report in $report_file"
} else {
    puts [format "clock_skew: %s register-level gates %4d, worst offset %+.3f ns at %s (at most %.2f apart), report in %s" \
        $corner [dict size $register_gates] $worst_offset $worst_gate $register_gate_budget $report_file]
}

puts "clock_skew: $corner corner, $missed of $checked limits missed"
if {$missed > 0} {
    exit 1
}
