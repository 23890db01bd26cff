# Decoupling cells

source [file join [file dirname [info script]] common.tcl]

set_thread_count [setting_from_env DECAP_THREADS 4]
read_kit
read_db $results_dir/8_cts.odb
set block [ord::get_db_block]
file mkdir $results_dir/reports

# Outline the zones
# Each decap zone is a placement region of the macro stage, with the middle
# band over the whole core width. Free sites that lie in no zone belong to
# the rest of the core.
set outlines [region_outlines]
dict set outlines core {}
foreach zone [dict keys $decap_need] {
    if {![dict exists $outlines $zone]} {
        stage_fail "decap zone $zone is not a region of the floorplan"
    }
}

# Note the SRAM pin edges
# Rows nearest a pin edge draw the most and are filled first.
set pin_edges {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    set edge_y [expr {[pins_face_north $inst] ? [$box yMax] + $halo : [$box yMin] - $halo}]
    lappend pin_edges [list [$box xMin] [$box xMax] $edge_y]
}

proc pin_edge_distance {x0 x1 y0 y1} {
    set nearest 1e12
    foreach edge $::pin_edges {
        lassign $edge edge_x0 edge_x1 edge_y
        if {$x1 <= $edge_x0 || $x0 >= $edge_x1} continue
        set nearest [expr {min($nearest, abs(($y0 + $y1) / 2.0 - $edge_y))}]
    }
    return $nearest
}

set site [dbu $site_width]

# Close the small gaps between cells
# Gaps of one to three sites take no decap cell, and after the clock tree
# they hold about 27,000 sites (50,000 um2) of the core. Within each run of
# cells that such gaps separate, every cell moves left until it meets the
# cell before it, so that the gaps join the larger free span at the run's
# end. A cell that would move more than the limit starts a new run, and
# cells that are held stay where they are.
set compact_gap [expr {4 * $site}]
set compact_limit [dbu $decap_compact_limit]
set row_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set movable [expr {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]}]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst $movable]
}
set compact_moves 0
set compact_sites 0
dict for {y cells} $row_cells {
    set end ""
    set original_end ""
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 inst movable
        set width [expr {$x1 - $x0}]
        if {$end ne ""} {
            set gap [expr {$x0 - $original_end}]
            set move [expr {$x0 - $end}]
            if {$movable && $gap > 0 && $gap < $compact_gap && $move <= $compact_limit && $move % $site == 0} {
                lassign [$inst getLocation] location_x location_y
                $inst setLocation [expr {$location_x - $move}] $location_y
                incr compact_moves
                incr compact_sites [expr {$move / $site}]
                set original_end $x1
                set end [expr {$x0 - $move + $width}]
                continue
            }
        }
        set original_end $x1
        set end $x1
    }
}
stage_message "$compact_moves cells moved left by $compact_sites sites in all to close small gaps"

# Find the free row spans
# A span is a run of free sites between two cells, cut at zone edges.
set taken {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc zone_cuts {zone y0 y1} {
    set cuts {}
    foreach box [dict get $::outlines $zone] {
        lassign [lmap value $box {dbu $value}] x0 box_y0 x1 box_y1
        if {$y0 >= $box_y0 && $y1 <= $box_y1} {
            lappend cuts [list $x0 $x1]
        }
    }
    return $cuts
}

set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set row_x0 [$box xMin]
    set cells [lsort -integer -index 0 [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]]
    set free {}
    set x [$box xMin]
    foreach cell $cells {
        lassign $cell cell_x0 cell_x1
        if {$cell_x1 <= [$box xMin] || $cell_x0 >= [$box xMax]} continue
        if {$cell_x0 > $x} {
            lappend free [list $x $cell_x0]
        }
        set x [expr {max($x, $cell_x1)}]
    }
    if {$x < [$box xMax]} {
        lappend free [list $x [$box xMax]]
    }

    # Split each free run among the zones, in their order
    foreach run $free {
        set pieces [list $run]
        foreach zone [dict keys $decap_need] {
            if {$zone eq "core"} {
                set cuts [list [list [$box xMin] [$box xMax]]]
            } else {
                set cuts [zone_cuts $zone $y0 $y1]
            }
            set rest {}
            foreach piece $pieces {
                lassign $piece a b
                foreach cut $cuts {
                    lassign $cut c d
                    set from [expr {max($a, $c)}]
                    set to [expr {min($b, $d)}]
                    set from [expr {$row_x0 + ($from - $row_x0 + $site - 1) / $site * $site}]
                    set to [expr {$row_x0 + ($to - $row_x0) / $site * $site}]
                    if {$to - $from >= $site} {
                        dict lappend spans $zone [list $from $to $y0 $y1 [$row getOrient] \
                            [pin_edge_distance $from $to $y0 $y1]]
                    }
                }
                set left $a
                foreach cut [lsort -integer -index 0 $cuts] {
                    lassign $cut c d
                    if {$d <= $a || $c >= $b} continue
                    if {$c > $left} {
                        lappend rest [list $left $c]
                    }
                    set left [expr {max($left, $d)}]
                }
                if {$left < $b} {
                    lappend rest [list $left $b]
                }
            }
            set pieces $rest
        }
    }
}

# Fill the spans
# The zones are filled in the plan's order, each from the rows nearest the
# SRAM pin edges, and every zone takes all the decap that fits, since the
# plan's need exceeds the room in most of them. Along each row a room of a
# few sites is left free at intervals for the repair cells of later stages,
# which are placed next to the cells that they serve.
set decap_masters {}
foreach {name farads} $decap_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        stage_fail "decap cell $name is not in the kit"
    }
    lappend decap_masters [list $master [expr {[$master getWidth] / $site}] $farads]
}
set room [expr {$decap_room_sites * $site}]
set room_spacing [dbu $decap_room_spacing]
set report [open $results_dir/reports/decap.rpt w]
puts $report "# Decap cells per zone, written by flow/decap.tcl"
puts $report [format "%-13s %10s %12s %8s %8s %12s %8s" zone need_nf free_um2 decap_8 decap_4 placed_nf of_need]
set total_count 0
set total_farads 0.0
set index 0
dict for {zone need} $decap_need {
    set need_farads [expr {$need * 1e-9}]
    set farads 0.0
    set free_area 0.0
    set counts [dict create]
    foreach entry $decap_masters {
        dict set counts [[lindex $entry 0] getName] 0
    }
    set last_room [dict create]
    set zone_spans [expr {[dict exists $spans $zone] ? [dict get $spans $zone] : {}}]
    foreach span [lsort -real -index 5 [lsort -integer -index 0 $zone_spans]] {
        lassign $span x0 x1 y0 y1 orient
        set free_area [expr {$free_area + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
        set key $y0
        if {![dict exists $last_room $key]} {
            dict set last_room $key -1e12
        }
        set x $x0
        if {$x1 - $x0 >= $room && $x0 - [dict get $last_room $key] > $room_spacing} {
            set x [expr {$x0 + $room}]
            dict set last_room $key $x
        }
        foreach entry $decap_masters {
            lassign $entry master sites cell_farads
            set width [expr {$sites * $site}]
            while {$x + $width <= $x1} {
                set inst [odb::dbInst_create $block $master decap_[incr index]]
                $inst setOrient $orient
                $inst setLocation $x $y0
                $inst setPlacementStatus PLACED
                set x [expr {$x + $width}]
                set farads [expr {$farads + $cell_farads}]
                dict incr counts [$master getName]
            }
        }
    }
    set count [tcl::mathop::+ {*}[dict values $counts]]
    incr total_count $count
    set total_farads [expr {$total_farads + $farads}]
    set share [expr {$need > 0 ? 100.0 * $farads / $need_farads : 100.0}]
    puts $report [format "%-13s %10.3f %12.0f %8d %8d %12.3f %7.1f%%" $zone $need $free_area \
        [dict get $counts sg13g2_decap_8] [dict get $counts sg13g2_decap_4] [expr {$farads * 1e9}] $share]
    stage_message [format "decap %-12s %6d cells, %.3f nF of %.3f nF needed (%.0f%%), %.0f um2 free" \
        $zone $count [expr {$farads * 1e9}] $need $share $free_area]
}
set total_need [tcl::mathop::+ {*}[dict values $decap_need]]
puts $report [format "%-13s %10.3f %12s %8s %8s %12.3f %7.1f%%" all $total_need "" "" "" \
    [expr {$total_farads * 1e9}] [expr {100.0 * $total_farads * 1e9 / $total_need}]]
close $report
stage_message [format "decap: %d cells, %.3f nF of %.3f nF needed in all" $total_count \
    [expr {$total_farads * 1e9}] $total_need]

connect_supplies
check_supply_pins
check_placement -verbose
save_stage 8_decap
