# Power grid

source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring sits between the core and the pads and takes the supply from the
# pad ring's own core supply rails. The first grid is uniform over the core.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAM supply pins run upright on Metal4, and the core straps do not
# reach them, so each SRAM gets Metal5 straps across its pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} \
    -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

set block [ord::get_db_block]
set core [$block getCoreArea]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]

if {$uniform_grid} {
    stage_message "uniform grid: no pin edge straps, TopMetal2 straps as generated"
} else {

    # Draw the TopMetal2 straps on to the ring
    # The grid generator trims each TopMetal2 strap back to its last via on a
    # TopMetal1 strap, short of the east and west sides of the ring, which are
    # TopMetal1. Each strap is drawn on to the outer edge of its own net's ring
    # side, and the join below puts the vias there. The pads' own joins to
    # the ring lie outside the core and keep their length.
    # The pads' joins to the ring cross it on TopMetal2 too. An end that
    # would pass within the spacing of another net's join stays short, and
    # one that would leave a notch against its own net's join is widened to
    # meet it.
    set clearance [expr {[$top_metal2 getSpacing] + [dbu 0.5]}]
    set top_metal2_boxes {}
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $top_metal2} {
                    lappend top_metal2_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    proc strap_end_box {name x0 y0 x1 y1} {
        foreach other $::top_metal2_boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$ox1 <= $x0 || $ox0 >= $x1} continue
            set gap [expr {max($oy0 - $y1, $y0 - $oy1)}]
            if {$gap >= $::clearance} continue
            if {$other_name ne $name} {
                return {}
            }
            if {$gap > 0} {
                set y0 [expr {min($y0, $oy1)}]
                set y1 [expr {max($y1, $oy0)}]
            }
        }
        foreach other $::top_metal2_boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$other_name ne $name && $ox1 > $x0 && $ox0 < $x1 &&
                $oy1 > $y0 - $::clearance && $oy0 < $y1 + $::clearance} {
                return {}
            }
        }
        list $x0 $y0 $x1 $y1
    }

    set extended 0
    set blocked 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set ring_sides {}
        set straps {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                if {[$box getTechLayer] eq $top_metal1 && [$box getWireShapeType] eq "RING"} {
                    lappend ring_sides [list [$box xMin] [$box xMax]]
                }
                if {[$box getTechLayer] eq $top_metal2 && [$box getWireShapeType] eq "STRIPE" &&
                    [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {[llength $ring_sides] != 2 || [llength $straps] == 0} {
            stage_fail "$name has [llength $ring_sides] TopMetal1 ring sides and [llength $straps] TopMetal2 straps"
        }
        set ring_sides [lsort -integer -index 0 $ring_sides]
        set west [lindex $ring_sides 0 0]
        set east [lindex $ring_sides 1 1]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            foreach {from to} [list $west $x0 $x1 $east] {
                if {$from >= $to} continue
                set end [strap_end_box $name $from $y0 $to $y1]
                if {$end eq ""} {
                    incr blocked
                    continue
                }
                odb::dbSBox_create $wire $top_metal2 {*}$end STRIPE
                incr extended
            }
        }
    }
    stage_message "TopMetal2 straps drawn on to the ring at $extended ends, $blocked ends held short by the pad joins"

    # Pin edge straps
    # On the uniform grid the virus run's worst rows lie in the lane channels
    # within about 60 um of the halo along the SRAM pin edges, where the DOUT
    # capture registers and the lanes draw most, and each net reaches its rails
    # there through one via stack every 60 um. These strips get TopMetal1
    # straps at a third of that pitch, with via stacks down to the rails. The
    # stacks stand on the rails, whose Metal5 tracks the core straps' stacks
    # already take, so the tracks between the rails stay free for the pin
    # escapes and the lane buses.

    # Find the core straps
    # The TopMetal1 straps run across the whole core. The TopMetal2 ones are
    # kept as the spans that an extra strap must not end inside.
    set top_metal2_spans {}
    foreach name {VDD VSS} {
        set centres($name) {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
                if {[$box getTechLayer] eq $top_metal1 &&
                    [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
                    lappend centres($name) [expr {([$box xMin] + [$box xMax]) / 2}]
                }
                if {[$box getTechLayer] eq $top_metal2 &&
                    [$box xMax] > [$core xMin] && [$box xMin] < [$core xMax] &&
                    [$box yMax] > [$core yMin] && [$box yMin] < [$core yMax]} {
                    lappend top_metal2_spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set all_centres [concat $centres(VDD) $centres(VSS)]

    # Move a strap end outward to the middle of a row, clear of the rails' via
    # stacks, and past any TopMetal2 strap that it would end inside
    proc strap_end {y direction} {
        set core_y [[[ord::get_db_block] getCoreArea] yMin]
        set row [dbu $::row_height]
        while {1} {
            set rows [expr {double($y - $core_y) / $row - 0.5}]
            set rows [expr {$direction > 0 ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
            set y [expr {$core_y + round(($rows + 0.5) * $row)}]
            set moved 0
            foreach span $::top_metal2_spans {
                lassign $span low high
                if {$y > $low && $y < $high} {
                    set y [expr {$direction > 0 ? $high : $low}]
                    set moved 1
                }
            }
            if {!$moved} {
                return $y
            }
        }
    }

    # Draw the straps
    # They lie on the core straps' lattice at the finer pitch, from the SRAM
    # edge across the halo into the rows.
    set width [dbu $strap_width]
    set step [dbu $pin_edge_strap_pitch]
    set reach [dbu [expr {$macro_halo + $pin_edge_depth}]]
    set straps 0
    set edges 0
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        if {[pins_face_north $inst]} {
            set low [strap_end [$box yMax] -1]
            set high [strap_end [expr {min([$box yMax] + $reach, [$core yMax])}] 1]
        } else {
            set low [strap_end [expr {max([$box yMin] - $reach, [$core yMin])}] -1]
            set high [strap_end [$box yMin] 1]
        }
        incr edges
        foreach name {VDD VSS} {
            set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
            set base [lindex [lsort -integer $centres($name)] 0]
            set first [expr {int(ceil(double([$box xMin] + $width / 2 - $base) / $step))}]
            set last [expr {int(floor(double([$box xMax] - $width / 2 - $base) / $step))}]
            for {set k $first} {$k <= $last} {incr k} {
                set x [expr {$base + $k * $step}]
                set taken 0
                foreach other $all_centres {
                    if {abs($x - $other) < 2 * $width} {
                        set taken 1
                    }
                }
                if {$taken} continue
                odb::dbSBox_create $wire $top_metal1 [expr {$x - $width / 2}] $low [expr {$x + $width / 2}] $high STRIPE
                incr straps
            }
        }
    }
    if {$straps == 0} {
        stage_fail "no pin edge strap fits the SRAM edges"
    }

    # Count the rail via stacks
    proc rail_stacks {} {
        set count 0
        foreach name {VDD VSS} {
            foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
                foreach box [$wire getWires] {
                    if {![$box isVia]} continue
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "Metal1"} {
                        incr count
                    }
                }
            }
        }
        return $count
    }
    set stacks_before [rail_stacks]

    # Join the straps
    # The grids are built already, so the new shapes are joined as an existing
    # grid, to the rails below and the TopMetal2 straps above.
    pdngen -reset
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name pin_edges -existing
    add_pdn_connect -grid pin_edges -layers {Metal1 TopMetal1}
    add_pdn_connect -grid pin_edges -layers {TopMetal1 TopMetal2}
    pdngen
    stage_message [format "pin edge straps: %d along %d SRAM edges, %d rail via stacks added to %d" \
        $straps $edges [expr {[rail_stacks] - $stacks_before}] $stacks_before]
}

# Remove the vias under the bond pads
# The existing grid also joins the supply bond pads' own TopMetal1 and
# TopMetal2, and the kit bars TopVia2 under a pad opening (Pad.kR). The bond
# pad cell joins its two layers itself.
set bond_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $pad_master_bond} {
        lappend bond_boxes [$inst getBBox]
    }
}
set pad_vias 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            foreach bond $bond_boxes {
                if {[$box xMax] > [$bond xMin] && [$box xMin] < [$bond xMax] &&
                    [$box yMax] > [$bond yMin] && [$box yMin] < [$bond yMax]} {
                    odb::dbSBox_destroy $box
                    incr pad_vias
                    break
                }
            }
        }
    }
}
stage_message "removed $pad_vias vias under the bond pads"

# Remove the vias on the supply pads' own pins
# The core supply pad draws its supply pin on both TopMetal1 and TopMetal2
# and joins the two with TopVia2 cuts of its own. The grid generator puts a
# via array of its own on the same overlap, on another pitch, and the two
# sets of cuts merge and crowd (TV2.a, TV2.b). The pad's cuts join the
# layers, so the grid's arrays there are removed.
set pin_boxes {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $top_metal2} continue
                set rect [$shape getBox]
                $transform apply $rect
                lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
}
set pin_vias 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[$via getBottomLayer] ne $top_metal1 || [$via getTopLayer] ne $top_metal2} continue
            foreach pin $pin_boxes {
                lassign $pin x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    odb::dbSBox_destroy $box
                    incr pin_vias
                    break
                }
            }
        }
    }
}
stage_message "removed $pin_vias TopVia2 arrays on the supply pads' own pins"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
check_supply_pins
save_stage 4_power_grid
