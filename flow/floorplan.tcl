# Floorplan and pad ring

source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
read_kit
read_verilog $netlist_file
link_design $top_module
read_constraints $sdc_func
set block [ord::get_db_block]

# Size the core
set cell_area [scan_area [$block getInsts]]
set macro_area 0.0
foreach inst [macro_instances] {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
set grown_area [expr {$cell_area * $tree_repair_growth}]
set core_side [expr {sqrt(($grown_area + $macro_area) / $core_utilization)}]
stage_message [format "cells %.0f um2 with scan, %.0f um2 grown, macros %.0f um2" \
    $cell_area $grown_area $macro_area]
stage_message [format "this netlist would take a core of %.2f um at %.0f%% utilization" \
    $core_side [expr {100 * $core_utilization}]]
set core_height [snap_up $frozen_core_side $row_height]
set core_width [snap_up $core_height $site_width]
stage_message [format "core %.2f x %.2f um, the frozen outline, at %.1f%% utilization" \
    $core_width $core_height [expr {100 * ($grown_area + $macro_area) / ($core_width * $core_height)}]]

# Size the die
set pad_offset [expr {$seal_ring_room + $bond_pad_size}]
set pad_inner [expr {$pad_offset + $pad_depth}]
set margin [expr {$pad_inner + $core_ring_room}]
set die_side [expr {ceil($core_height + 2 * $margin)}]
set core_x [snap_up [expr {($die_side - $core_width) / 2}] $site_width]
set core_y [snap_up [expr {($die_side - $core_height) / 2}] $row_height]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
stage_message [format "die %.0f x %.0f um" $die_side $die_side]

# Make tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_layers

# Find the middle band
# The AFE pads must face the middle band, so its height is known before the
# macros are placed.
set coef_master [[ord::get_db] findMaster [dict get $sram_masters u_coef0]]
set sram_height [microns [$coef_master getHeight]]
set channel_width [microns [$coef_master getWidth]]
lassign [lane_channel_height $channel_width] lane_area channel_height
set rows [sram_rows $core_y [expr {$core_y + $core_height}] $sram_height $channel_height]
set middle_low [expr {[dict get $rows b_across] + $sram_height}]
set middle_high [dict get $rows a_across]
stage_message [format "lane logic %.0f um2 grown, channel %.1f um, middle band %.1f to %.1f um" \
    $lane_area $channel_height $middle_low $middle_high]
if {$middle_high - $middle_low < 2 * $macro_halo} {
    stage_fail "the bands leave no middle band"
}

# Make the pad rows
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
    -corner_site pad_corner_site -offset $pad_offset

# Space the pads evenly between the corners
set row_length [expr {$die_side - 2 * $pad_inner}]
set pitch [expr {$row_length / 14.0}]
set pad_places {}
dict for {side names} $pad_order {
    set index 0
    foreach name $names {
        set start [expr {$pad_inner + $index * $pitch + ($pitch - $pad_width) / 2}]
        if {$side in {west east}} {
            set start [expr {$die_side - $start - $pad_width}]
        }
        dict set pad_places $name [list $side [expr {round($start)}]]
        incr index
    }
}

# Keep the AFE pads in the middle band
# Pads whose centres fall outside the band are drawn together around its
# centre, at the widest spacing that keeps every centre inside.
dict for {side prefix} $afe_pad_sides {
    set names [lsearch -all -inline [dict get $pad_order $side] "${prefix}*"]
    set centres [lmap name $names {expr {[lindex [dict get $pad_places $name] 1] + $pad_width / 2}}]
    if {[tcl::mathfunc::min {*}$centres] >= $middle_low && [tcl::mathfunc::max {*}$centres] <= $middle_high} continue
    set count [llength $names]
    set spacing [expr {min($pitch, ($middle_high - $middle_low) / ($count - 1))}]
    if {$spacing < $pad_width} {
        stage_fail "the middle band is too short for the $side AFE pads"
    }
    set centre [expr {($middle_low + $middle_high) / 2}]
    set index 0
    foreach name $names {
        set start [expr {$centre + (($count - 1) / 2.0 - $index) * $spacing - $pad_width / 2}]
        dict set pad_places $name [list $side [expr {round($start)}]]
        incr index
    }
    stage_message [format "moved the %s AFE pads to a %.1f um spacing" $side $spacing]
}

# Place the pads
set row_names {north IO_NORTH south IO_SOUTH west IO_WEST east IO_EAST}
dict for {name place} $pad_places {
    lassign $place side start
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
        stage_fail "pad u_pad_$name is missing"
    }
    place_pad -row [dict get $row_names $side] -location $start u_pad_$name
}
set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isFixed]} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced] > 0} {
    stage_fail "pads outside the pad order: $unplaced"
}
place_corners $pad_master_corner
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_supplies
connect_by_abutment
place_bondpad -bond $pad_master_bond u_pad_* -offset [list 5.0 [expr {-$bond_pad_size}]]
remove_io_rows

# Report the pad places
dict for {side names} $pad_order {
    set line {}
    foreach name $names {
        set box [[$block findInst u_pad_$name] getBBox]
        if {$side in {west east}} {
            lappend line [format "%s@%.0f" $name [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        } else {
            lappend line [format "%s@%.0f" $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
        }
    }
    stage_message "$side: $line"
}

save_stage 1_floorplan
