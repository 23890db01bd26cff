# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]

# Targets of the specification
set target_utilization 0.53
set target_halo 20.0
set target_orientations {R0 MX}
set target_balance 0.05
set target_chains 2
set target_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_top_layer Metal5
set target_pads {
    north {vdd_north_0 vss_north_0 iovdd_north_0 iovss_north_0 frm_sync frm_tx_data frm_rx_data
           vdd_north_1 vss_north_1 ring_sync ring_din ring_dout iovdd_north_1 iovss_north_1}
    west  {iovdd_west_0 iovss_west_0 vdd_west_0 iovdd_west_1 iovss_west_1 afe_a_adc_data afe_a_adc_sync
           afe_a_dac_data afe_a_dac_sync iovdd_west_2 iovss_west_2 vss_west_0 iovdd_west_3 iovss_west_3}
    east  {iovdd_east_0 iovss_east_0 vdd_east_0 iovdd_east_1 iovss_east_1 afe_b_adc_data afe_b_adc_sync
           afe_b_dac_data afe_b_dac_sync iovdd_east_2 iovss_east_2 vss_east_0 iovdd_east_3 iovss_east_3}
    south {test_mode scan_en scan_in_0 scan_in_1 rst_n clk_ring clk_afe clk_core
           vdd_south_0 vss_south_0 scan_out_0 scan_out_1 alarm_a alarm_b}
}

# A deliberately wrong setting can be given in a file of its own.
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}
set def_file [setting_from_env CHECK_DEF $results_dir/placed.def]
set chain_file [setting_from_env CHECK_CHAINS $results_dir/scan_chains.txt]

set passed 0
set failed 0
proc verdict {name faults {figure ""}} {
    if {[llength $faults] == 0} {
        puts [string trim "check $name: ok $figure"]
        incr ::passed
    } else {
        puts [string trim "check $name: FAIL $figure"]
        foreach fault [lrange $faults 0 9] {
            puts "  $fault"
        }
        if {[llength $faults] > 10} {
            puts "  and [expr {[llength $faults] - 10}] more"
        }
        incr ::failed
    }
}

puts "check: $def_file"
if {![file exists $def_file]} {
    puts "check: FAIL $def_file is missing"
    exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Settings
set faults {}
if {$core_utilization != $target_utilization} {
    lappend faults "core_utilization is $core_utilization"
}
if {$macro_halo != $target_halo} {
    lappend faults "macro_halo is $macro_halo"
}
if {$allowed_orientations ne $target_orientations} {
    lappend faults "allowed_orientations are $allowed_orientations"
}
if {$chain_balance > $target_balance} {
    lappend faults "chain_balance is $chain_balance"
}
lassign $signal_layers lowest highest
if {$lowest ni $target_layers || $highest ne $target_top_layer} {
    lappend faults "signal layers $lowest to $highest"
}
dict for {side names} $target_pads {
    if {[lrange [dict get $pad_order $side] 0 end] ne [lrange $names 0 end]} {
        lappend faults "pad order of the $side side differs"
    }
}
verdict settings $faults

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set faults {}
if {$utilization > $target_utilization} {
    lappend faults [format "%.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
verdict utilization $faults [format "(%.1f%% of a %.0f x %.0f um core)" \
    [expr {100 * $utilization}] [microns [$core dx]] [microns [$core dy]]]

# Macros
# Each SRAM's pins face the lane channel of its side, which lies between
# its coefficient SRAMs.
set faults {}
set srams {}
foreach inst [macro_instances] {
    if {![regexp {u_side_([ab])\.(u_coef0|u_coef1|u_hist)[./]} [$inst getName] -> side wrapper]} {
        lappend faults "[$inst getName] is no SRAM of a side"
        continue
    }
    dict set srams $side $wrapper $inst
}
foreach side {a b} {
    if {[llength [dict keys [dict get $srams $side]]] != 3} {
        lappend faults "side $side has [llength [dict keys [dict get $srams $side]]] SRAMs"
        continue
    }
    set coef0 [[dict get $srams $side u_coef0] getBBox]
    set coef1 [[dict get $srams $side u_coef1] getBBox]
    set channel [expr {([$coef0 yMin] + [$coef0 yMax] + [$coef1 yMin] + [$coef1 yMax]) / 4.0}]
    dict for {wrapper inst} [dict get $srams $side] {
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        if {$orientation ni $target_orientations} {
            lappend faults "[$inst getName] is $orientation"
            continue
        }
        set pin_edge [expr {$orientation eq "R0" ? [$box yMin] : [$box yMax]}]
        set far_edge [expr {$orientation eq "R0" ? [$box yMax] : [$box yMin]}]
        if {abs($pin_edge - $channel) >= abs($far_edge - $channel)} {
            lappend faults "[$inst getName] turns its pins away from the channel"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] leaves the core"
        }
        lassign [$inst getLocation] x y
        if {($x - [$core xMin]) % [dbu $site_width] != 0 || ($y - [$core yMin]) % [dbu $row_height] != 0} {
            lappend faults "[$inst getName] is off the placement grid"
        }
    }
}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    foreach other [macro_instances] {
        if {[$inst getId] >= [$other getId]} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros $faults "([llength [macro_instances]] SRAMs)"

# Halos
set faults {}
set halo [dbu $target_halo]
set keepouts {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "[$inst getName] lies in the halo of $name"
        }
    }
}
verdict halos $faults

# Pads
# Every pad lies on its side, and the pads of a side follow the order of
# the specification, north and south from west to east, west and east from
# north to south.
set faults {}
dict for {side names} $target_pads {
    set places {}
    foreach name $names {
        set inst [$block findInst u_pad_$name]
        if {$inst eq "NULL"} {
            lappend faults "u_pad_$name is missing"
            continue
        }
        set box [$inst getBBox]
        set gaps [dict create \
            north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
            west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        if {$nearest ne $side} {
            lappend faults "u_pad_$name is on the $nearest side"
        }
        switch $side {
            north - south { lappend places [list $name [$box xMin]] }
            west - east { lappend places [list $name [expr {-[$box yMin]}]] }
        }
    }
    set order [lmap place [lsort -integer -index 1 $places] {lindex $place 0}]
    if {$order ne [lrange $names 0 end]} {
        lappend faults "the $side side reads $order"
    }
}

# The AFE pads face the middle band, between the lower SRAM of side A and
# the upper SRAM of side B.
if {[dict exists $srams a u_coef1] && [dict exists $srams b u_coef1]} {
    set middle_low [[[dict get $srams b u_coef1] getBBox] yMax]
    set middle_high [[[dict get $srams a u_coef1] getBBox] yMin]
    foreach name [concat [dict get $target_pads west] [dict get $target_pads east]] {
        if {![string match afe_* $name]} continue
        set box [[$block findInst u_pad_$name] getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre < $middle_low || $centre > $middle_high} {
            lappend faults "u_pad_$name is not beside the middle band"
        }
    }
}
verdict pads $faults

# Scan chains
# Each chain is traced from its scan input pad through the scan data pins
# to the gate of its scan output pad. Repair may have put buffers and pairs
# of inverters on the way, so loads are found through them, and a load
# reached through an odd number of inverters counts as a fault.
proc loads_through_buffers {net} {
    set loads {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} {
                    lappend nets [list $out $inverted]
                }
            } elseif {[regexp {^sg13g2_inv} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets [list $out [expr {!$inverted}]]
                }
            } else {
                lappend loads [list $iterm $inverted]
            }
        }
    }
    return $loads
}

proc scan_loads {net} {
    set loads {}
    foreach load [loads_through_buffers $net] {
        lassign $load iterm inverted
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($master eq $::lockup_master && $pin eq "D") ||
            ($master eq $::scan_and_master && [string match scan_out_* [$inst getName]])} {
            if {$inverted} {
                puts "  [$inst getName]/$pin takes inverted scan data"
                incr ::inverted_loads
            }
            lappend loads $iterm
        }
    }
    return $loads
}

set inverted_loads 0
set faults {}
set chained [dict create]
set lengths {}
set traced {}
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
for {set index 0} {$index < $target_chains} {incr index} {
    set pad [$block findInst u_pad_scan_in_$index]
    set net [[$pad findITerm p2c] getNet]
    set order {}
    set previous ""
    set lockup 0
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $index splits or stops after [llength $order] flops"
            break
        }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $lockup_master} {
            set lockup 1
            lappend traced [list $index [llength $traced] [$inst getName]]
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {$master eq $scan_and_master} {
            set gated 0
            foreach load [loads_through_buffers $test_mode] {
                lassign $load iterm inverted
                if {[$iterm getInst] eq $inst && !$inverted} {
                    set gated 1
                }
            }
            if {!$gated} {
                lappend faults "scan_out\[$index\] is not gated by test_mode"
            }
            set out [[$inst findITerm X] getNet]
            set pads [lmap load [$out getITerms] {[$load getInst] getName}]
            if {"u_pad_scan_out_$index" ni $pads} {
                lappend faults "chain $index does not reach u_pad_scan_out_$index"
            }
            set ended 1
            break
        }
        if {[dict exists $chained [$inst getName]]} {
            lappend faults "[$inst getName] is in a chain twice"
            break
        }
        dict set chained [$inst getName] $index
        set domain [register_domain $inst]
        if {$previous ne "" && $domain ne [lindex $previous 1] && !$lockup} {
            lappend faults "chain $index goes from [lindex $previous 1] to $domain without a lockup latch at [$inst getName]"
        }
        set lockup 0
        set previous [list $inst $domain]
        lappend order $inst
        lappend traced [list $index [llength $traced] [$inst getName]]
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
        lappend faults "chain $index has no end at its scan output"
    } elseif {$previous ne "" && [is_first_sync_stage [lindex $previous 0]]} {
        lappend faults "chain $index ends on the synchronizer stage [[lindex $previous 0] getName]"
    }
    lappend lengths [llength $order]
}

# Every scan flop is in a chain and takes scan_en
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set enabled {}
foreach load [loads_through_buffers $scan_en] {
    lassign $load iterm inverted
    if {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
        dict set enabled [[$iterm getInst] getName] 1
    }
}
if {$inverted_loads > 0} {
    lappend faults "$inverted_loads scan data pins take inverted data"
}
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    incr flops
    if {![dict exists $chained [$inst getName]]} {
        lappend faults "[$inst getName] is in no chain"
    }
    if {![dict exists $enabled [$inst getName]]} {
        lappend faults "[$inst getName] does not take scan_en"
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || $longest - $shortest > $target_balance * $longest} {
    lappend faults "chains of [join $lengths { and }] flops are out of balance"
}
verdict chains $faults "([join $lengths { and }] of $flops scan flops)"

# The listing for the shift simulation matches the layout
set faults {}
if {![file exists $chain_file]} {
    lappend faults "$chain_file is missing"
} else {
    set listed {}
    set file [open $chain_file]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line index position name
        lappend listed [list $index $name]
    }
    close $file
    set found [lmap item $traced {list [lindex $item 0] [string map {\\ {}} [lindex $item 2]]}]
    if {$listed ne $found} {
        lappend faults "the listing differs from the traced chains"
    }
}
verdict chain_listing $faults

# Routing layers
# Signal wires, where there are any yet, stay on the signal layers.
set faults {}
set allowed [lrange $target_layers [lsearch $target_layers $lowest] [lsearch $target_layers $highest]]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $allowed} {
            lappend faults "[$net getName] runs on $layer"
            break
        }
    }
}
verdict layers $faults "($lowest to $highest)"

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
