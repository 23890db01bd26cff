# Spare cells

source [file join [file dirname [info script]] common.tcl]

open_stage 5_global_place
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Split places, each {x y}, into count parts of near equal size, cutting
# across the longer side of their spread.
proc split_places {places count} {
    if {$count <= 1 || [llength $places] <= 1} {
        return [list $places]
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $places]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $first / $count}]
    concat [split_places [lrange $sorted 0 $cut-1] $first] \
           [split_places [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Sort the cells into the groups
# A cell goes to the first group whose patterns match it. The middle band
# takes the cells that no group matches and that stand in the band.
set outlines [region_outlines]
set band [lmap value [lindex [dict get $outlines middle_band] 0] {dbu $value}]
set members [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set name [$inst getName]
    set group ""
    dict for {candidate plan} $spare_groups {
        foreach pattern [lindex $plan 1] {
            if {[string match "u_core.$pattern" $name]} {
                set group $candidate
                break
            }
        }
        if {$group ne ""} break
    }
    if {$group eq ""} {
        lassign [centre $inst] x y
        lassign $band x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set group middle_band
    }
    dict lappend members $group [concat [centre $inst] [list $inst]]
}

# Keep-outs
# No cluster may stand on an SRAM or its halo.
set halo [dbu $macro_halo]
set keepouts {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc clear_of_keepouts {x y width height} {
    set core [[ord::get_db_block] getCoreArea]
    foreach keepout $::keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x + $width / 2 <= $x0 || $x - $width / 2 >= $x1 || $y + $height <= $y0 || $y - $height >= $y1} continue
        set moves [list [list [expr {$x0 - $width / 2}] $y] [list [expr {$x1 + $width / 2}] $y] \
                        [list $x [expr {$y0 - $height}]] [list $x [expr {$y1 + $height}]]]
        set best ""
        foreach move $moves {
            lassign $move to_x to_y
            if {$to_x - $width / 2 < [$core xMin] || $to_x + $width / 2 > [$core xMax] ||
                $to_y - $height < [$core yMin] || $to_y + $height > [$core yMax]} continue
            set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $to_x $to_y]
            }
        }
        if {$best eq ""} {
            stage_fail "no place clear of the SRAMs for a spare cluster near [microns $x] [microns $y]"
        }
        lassign $best - x y
    }
    list $x $y
}

# Look up the masters
set cluster_cells {}
set cluster_inputs 0
set cluster_width 0
foreach {kind name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        stage_fail "spare cell $name is not in the kit"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells [list ${kind}_$index $master]
        incr cluster_width [$master getWidth]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
                incr cluster_inputs
            }
        }
    }
}
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} {
    stage_fail "tie cell $spare_tie_master is not in the kit"
}
set tie_count [expr {($cluster_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
incr cluster_width [expr {$tie_count * [$tie_master getWidth]}]
set row [dbu $row_height]
set strip_width [expr {$cluster_width / 2}]

# Build one cluster
# The cells stand in two rows from the cluster's place, in the order of
# the mix, ties last. Detailed placement makes them legal.
proc build_cluster {prefix x y clock} {
    set block [ord::get_db_block]
    set ties {}
    for {set index 0} {$index < $::tie_count} {incr index} {
        set tie [odb::dbInst_create $block $::tie_master ${prefix}_tie_$index]
        set net [odb::dbNet_create $block ${prefix}_tie_${index}_low]
        [$tie findITerm L_LO] connect $net
        lappend ties $tie
    }

    # Tie every input low but the clock
    set built {}
    set input 0
    foreach cell $::cluster_cells {
        lassign $cell suffix master
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        lappend built $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            set tie [lindex $ties [expr {$input / $::spare_tie_fanout}]]
            $iterm connect [[$tie findITerm L_LO] getNet]
            incr input
        }
    }
    lappend built {*}$ties
    foreach tie $ties {
        [[$tie findITerm L_LO] getNet] setDoNotTouch 1
    }

    # Place and protect
    lassign [clear_of_keepouts $x $y $::strip_width [expr {2 * $::row}]] x y
    set left [expr {$x - $::strip_width / 2}]
    set at_x $left
    set at_y $y
    foreach inst $built {
        set width [[$inst getMaster] getWidth]
        if {$at_y == $y && $at_x + $width > $left + $::strip_width} {
            set at_x $left
            set at_y [expr {$y - $::row}]
        }
        $inst setLocation $at_x $at_y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set at_x [expr {$at_x + $width}]
    }
    return $built
}

# The clock above a register-level clock gate
# A spare flop must keep its clock when it is used, so it never hangs behind
# a gate that a register's enable closes.
proc free_clock {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![regexp {^u_core\.u_gate_} [$inst getName]]} {
            return [free_clock [[$inst findITerm CLK] getNet]]
        }
    }
    return $net
}

# The clock of most registers in a part, before the tree, or else that of
# the register nearest to the cluster
proc part_clock {part x y} {
    set counts [dict create]
    foreach place $part {
        set iterm [[lindex $place 2] findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict incr counts [[free_clock [$iterm getNet]] getId]
    }
    if {[dict size $counts] > 0} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        return [odb::dbNet_getNet [ord::get_db_block] $best]
    }
    set nearest ""
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} continue
        lassign [centre $inst] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [free_clock [$iterm getNet]]]
        }
    }
    if {$nearest eq ""} {
        stage_fail "no register to take a spare cluster's clock from"
    }
    lindex $nearest 1
}

# Place the clusters of each group
# Each group's cells are split into as many parts as it has clusters, and
# a cluster stands at the median place of its part.
file mkdir $results_dir/reports
set report [open $results_dir/reports/spare_cells.rpt w]
puts $report "# Spare cells per group, written by flow/spare_cells.tcl"
puts $report [format "%-12s %8s %8s %8s %10s" group cells clusters spares area_um2]
set total_cells 0
set total_area 0.0
dict for {group plan} $spare_groups {
    set clusters [lindex $plan 0]
    if {![dict exists $members $group]} {
        stage_fail "spare group $group holds no cells"
    }
    set places [dict get $members $group]
    set count 0
    set area 0.0
    set index 0
    foreach part [split_places $places $clusters] {
        set x [median [lmap place $part {lindex $place 0}]]
        set y [median [lmap place $part {lindex $place 1}]]
        foreach inst [build_cluster spare_${group}_$index $x $y [part_clock $part $x $y]] {
            incr count
            set area [expr {$area + [master_area [$inst getMaster]]}]
        }
        incr index
    }
    if {$index != $clusters} {
        stage_fail "spare group $group has $index clusters, against $clusters planned"
    }
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
    puts $report [format "%-12s %8d %8d %8d %10.1f" $group [llength $places] $clusters $count $area]
    stage_message [format "spare %-12s %2d clusters, %3d cells, %7.1f um2 among %d cells" \
        $group $clusters $count $area [llength $places]]
}
puts $report [format "%-12s %8s %8s %8d %10.1f" all "" "" $total_cells $total_area]
close $report
stage_message [format "spare cells: %d cells of %.1f um2 in all" $total_cells $total_area]

adopt_region_cells
connect_supplies
check_supply_pins
save_stage 5_spare_cells
