# Tynset-EC layout procedures

source [file join [file dirname [info script]] settings.tcl]

proc stage_message {text} {
    puts "tynset: $text"
}

proc stage_fail {text} {
    puts "tynset: FAIL $text"
    exit 1
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc read_kit {{corners slow}} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [set ::${corner}_libs] {
            read_liberty $lib
        }
    }
}

# Read constraints, and fail on any object that they name and the design
# lacks, since the timer only warns and goes on without it.
# Extracted layouts skip the layer values of the estimate.
proc read_constraints {sdc {layer_values 1}} {
    if {![file exists $sdc]} {
        stage_fail "constraints $sdc are missing"
    }
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*not found.*$} $text]
    if {[llength $unmatched] > 0} {
        stage_fail "[llength $unmatched] objects in $sdc match nothing"
    }
    set_timing_derate -early $::derate_early
    set_timing_derate -late $::derate_late
    if {$layer_values} {
        source $::rc_script
    }
}

proc define_mode_scenes {} {
    foreach {mode sdc} $::mode_files {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
}

proc report_scenes {label} {
    foreach {mode sdc} $::mode_files {
        foreach corner {slow fast} {
            set handle [sta::find_scene ${mode}_$corner]
            stage_message [format "%s %s %s: setup %.3f ns (total %.3f), hold %.3f ns" $label $mode $corner \
                [expr {[sta::worst_slack_scene $handle max] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}] \
                [expr {[sta::worst_slack_scene $handle min] * 1e9}]]
        }
    }
}

proc sram_clock_pins {} {
    get_pins -of_objects [get_cells [lmap inst [macro_instances] {$inst getName}]] -filter "name =~ *_CLK"
}

proc port_capture_clock_pins {} {
    set ports [get_ports {afe_*_adc_* frm_sync frm_tx_data ring_sync ring_din}]
    set endpoints [get_fanout -from $ports -endpoints_only -flat]
    set cells [get_cells -of_objects $endpoints]
    get_pins -of_objects $cells -filter "is_clock"
}

# Give the SRAM clock pins and the registers behind input ports more hold
# uncertainty while repairing
proc set_repair_hold_uncertainty {} {
    set_clock_uncertainty -hold $::sram_hold_uncertainty [sram_clock_pins]
    set_clock_uncertainty -hold $::port_hold_uncertainty [port_capture_clock_pins]
}

proc set_layers {} {
    set layers [join $::signal_layers -]
    set_routing_layers -signal $layers -clock $layers
}

proc open_stage {name {sdc ""}} {
    set_thread_count $::thread_count
    read_kit
    read_db $::results_dir/$name.odb
    if {$sdc eq ""} {
        set sdc $::sdc_func
    }
    read_constraints $sdc
    set_layers
}

proc save_stage {name} {
    file mkdir $::results_dir
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
    stage_message "wrote $::results_dir/$name.odb and .def"
}

# Instances below the core whose names match a pattern, in the separator of
# the flattened netlist. A pattern that matches nothing fails the stage,
# since a renamed unit would otherwise leave its cells out unseen.
proc core_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_core.$pattern" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        stage_fail "no instance matches u_core.$pattern"
    }
    return $found
}

# Net on the core side of a pad, made if synthesis left the pin open.
proc pad_core_net {pad pin name} {
    set block [ord::get_db_block]
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
        stage_fail "pad $pad is missing"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc is_flop {master} {
    dict exists $::scan_twins [$master getName]
}

# Cell area as it will be after scan replacement.
proc scan_area {insts} {
    set db [ord::get_db]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        if {[is_flop $master]} {
            set master [$db findMaster [dict get $::scan_twins [$master getName]]]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Find one SRAM by its master and its place in the hierarchy, whatever the
# separator below the wrapper.
proc find_sram {side wrapper} {
    set master [dict get $::sram_masters $wrapper]
    set found {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $master &&
            [regexp "^u_core\\.u_side_${side}\\.${wrapper}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stage_fail "expected one $master for side $side $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

# Outlines of the placement regions, from the placed SRAMs and the core.
# A lane region is the channel below or above coefficient SRAM 0 and a
# strip along the history SRAM's pins. The serial ports take the north-east
# corner beside side A's history SRAM, the test logic the south-west
# corner, which mirrors it. The middle band lies between the two rows
# across the channels, over the whole core width.
proc region_outlines {} {
    set core [[ord::get_db_block] getCoreArea]
    set core_x0 [microns [$core xMin]]
    set core_y0 [microns [$core yMin]]
    set core_x1 [microns [$core xMax]]
    set core_y1 [microns [$core yMax]]
    foreach side {a b} {
        foreach wrapper {u_coef0 u_coef1 u_hist} {
            set box [[find_sram $side $wrapper] getBBox]
            set edges($side,$wrapper) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
        }
    }
    lassign $edges(a,u_coef0) - a_edge_y
    lassign $edges(a,u_coef1) - a_across_y - a_across_top
    lassign $edges(a,u_hist) a_hist_x - a_hist_right
    lassign $edges(b,u_coef0) b_coef_x - - b_edge_top
    lassign $edges(b,u_coef1) - b_across_y - b_across_top
    lassign $edges(b,u_hist) b_hist_x

    set halo $::macro_halo
    set a_channel_low [expr {$a_across_top + $halo}]
    set a_channel_high [expr {$a_edge_y - $halo}]
    set b_channel_low [expr {$b_edge_top + $halo}]
    set b_channel_high [expr {$b_across_y - $halo}]
    dict create \
        lanes_a [list \
            [list $core_x0 $a_channel_low [expr {$a_hist_x - $halo}] $a_channel_high] \
            [list [expr {$a_hist_x - $halo}] [expr {$a_channel_high - $::hist_strip_height}] \
                  $a_hist_right $a_channel_high]] \
        lanes_b [list \
            [list [expr {$b_coef_x - $halo}] $b_channel_low $core_x1 $b_channel_high] \
            [list $b_hist_x $b_channel_low \
                  [expr {$b_coef_x - $halo}] [expr {$b_channel_low + $::hist_strip_height}]]] \
        serial_ports [list \
            [list [expr {$a_hist_right + $halo}] [expr {$a_edge_y - $halo}] $core_x1 $core_y1]] \
        test_corner [list \
            [list $core_x0 $core_y0 [expr {$b_hist_x - $halo}] [expr {$b_edge_top + $halo}]]] \
        middle_band [list \
            [list $core_x0 [expr {$b_across_top + $halo}] $core_x1 [expr {$a_across_y - $halo}]]]
}

# Lane channel height between the macros of one band, from the larger
# side's lane logic at the channel's target density.
proc lane_channel_height {channel_width} {
    set largest 0.0
    foreach region {lanes_a lanes_b} {
        set insts {}
        foreach pattern [dict get $::region_cells $region] {
            lappend insts {*}[core_instances $pattern]
        }
        set area [expr {[scan_area $insts] * $::tree_repair_growth}]
        set largest [expr {max($largest, $area)}]
    }
    set height [expr {$largest / $::lane_density / $channel_width + 2 * $::macro_halo}]
    return [list $largest [snap_up $height $::row_height]]
}

# Heights of the SRAM rows in a core from y0 to y1. Side A's edge row lies
# along the north edge and its row across the channel below it, and side B
# mirrors them along the south edge.
proc sram_rows {y0 y1 sram_height channel_height} {
    set a_edge [expr {$y0 + [snap_down [expr {$y1 - $y0 - $sram_height}] $::row_height]}]
    set a_across [expr {$y0 + [snap_down [expr {$a_edge - $channel_height - $sram_height - $y0}] $::row_height]}]
    set b_across [expr {$y0 + [snap_up [expr {$sram_height + $channel_height}] $::row_height]}]
    dict create a_edge $a_edge a_across $a_across b_edge $y0 b_across $b_across
}

# SRAM pin side
proc pins_face_north {inst} {
    set box [$inst getBBox]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        incr sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
        incr count
    }
    expr {$sum / $count > ([$box yMin] + [$box yMax]) / 2}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Cells that reach an SRAM pin directly or through a chain of repeaters:
# the driver of an input, or the loads of an output.
proc sram_pin_cells {macro iterm} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        return $found
    }
    if {[$iterm isInputSignal]} {
        while {[llength [$net getITerms]] == 2} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            lappend found $inst
            if {![is_repeater $inst]} break
            set net [[$inst findITerm A] getNet]
        }
        return $found
    }
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $macro || ![$load isInputSignal]} continue
            lappend found $inst
            set output [output_iterm $inst]
            if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# Move every cell that serves an SRAM pin and stands behind the SRAM, or
# far from the pin, to the pin side next to the pin. Repair buffers made
# inside a placement region were legalized outside it, some behind an SRAM,
# so that their nets detoured round it.
proc pull_sram_cells {} {
    set halo [dbu $::macro_halo]
    set row [dbu $::row_height]
    set reach [dbu $::sram_cell_reach]
    set moved 0
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        set north [pins_face_north $macro]
        set edge [expr {$north ? [$box yMax] + $halo + $row : [$box yMin] - $halo - 2 * $row}]
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            foreach inst [sram_pin_cells $macro $iterm] {
                if {[$inst isFixed]} continue
                set cell [$inst getBBox]
                set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
                set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
                set behind [expr {$north ? $y < [$box yMax] : $y > [$box yMin]}]
                if {!$behind && abs($x - $pin_x) + abs($y - $edge) <= $reach} continue
                $inst setLocation [expr {$pin_x - [$cell getDX] / 2}] $edge
                incr moved
            }
        }
    }
    return $moved
}

proc settle_sram_cells {label} {
    set moved [pull_sram_cells]
    stage_message "$label: $moved cells moved next to their SRAM pin"
    detailed_placement
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock domain of a clock net: the clock pad that it comes from, through
# buffers, inverters and clock gates. A gated clock belongs to its root.
proc clock_domain {net} {
    global domain_of_net
    set path {}
    set domain ""
    while {$net ne "NULL"} {
        set id [$net getId]
        if {[info exists domain_of_net($id)]} {
            set domain $domain_of_net($id)
            break
        }
        lappend path $id
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isPad]} {
            regsub {^u_pad_} [$inst getName] {} domain
            break
        }
        set next NULL
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    foreach id $path {
        set domain_of_net($id) $domain
    }
    return $domain
}

proc register_domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm GATE_N]
    }
    clock_domain [$clock getNet]
}

# A register that takes its data from another clock domain, within a few
# gates, or from a constant as a reset synchronizer does, may be the first
# stage of a synchronizer.
proc is_first_sync_stage {inst} {
    set domain [register_domain $inst]
    set net [[$inst findITerm D] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
        return 1
    }
    set nets [list $net]
    for {set depth 0} {$depth < $::sync_search_depth} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[$source findITerm CLK] ne "NULL" || [$source findITerm GATE_N] ne "NULL"} {
                if {[register_domain $source] ne $domain} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Tie every supply pin to its net. The rules stay in the database, so a
# stage that adds cells only calls global_connect again.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    add_global_connection -net VDD -pin_pattern {^vdd$}
    add_global_connection -net VSS -pin_pattern {^vss$}
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect
}

# Give each cell that belongs to no group the group of the region that it
# stands in. The legalizer keeps such cells out of every region, and
# buffers and lockup latches are born without a group.
proc adopt_region_cells {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    stage_message "$adopted new cells joined the region they stand in"
}

# Stage checks

proc check_unconstrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints
    set text [utl::teeStringEnd]
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
        stage_fail "$count unconstrained endpoints"
    }
    stage_message "every endpoint is constrained"
}

proc check_sram_cells {} {
    set stray [pull_sram_cells]
    if {$stray > 0} {
        stage_fail "$stray cells that serve an SRAM pin stand far from it"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [macro_instances]
    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            puts "  $name is not fixed"
            incr faults
        }
        if {[$inst getOrient] ni $::allowed_orientations} {
            puts "  $name has orientation [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "  $name leaves the core"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            puts "  $name is off the manufacturing grid"
            incr faults
        }
        if {($x - [$core xMin]) % [dbu $::site_width] != 0 || ($y - [$core yMin]) % [dbu $::row_height] != 0} {
            puts "  $name is off the placement grid"
            incr faults
        }
        foreach other $macros {
            if {[$inst getId] >= [$other getId]} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
                [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                puts "  $name overlaps [$other getName]"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        stage_fail "$faults macro placement faults"
    }
    stage_message "[llength $macros] macros are legal"
}

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open < 10} {
                    puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        stage_fail "$open supply pins are unconnected"
    }
    stage_message "every supply pin is connected"
}

# Copy a parasitics file with its capacitance unit scaled, for a corner's
# RC spread.
proc scale_spef {source scale target} {
    set input [open $source]
    set output [open $target w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            set scaled 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
        stage_fail "$source has no capacitance unit"
    }
}
