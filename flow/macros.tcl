# Macro placement and regions

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Find the SRAMs
foreach side {a b} {
    foreach wrapper {u_coef0 u_coef1 u_hist} {
        set sram($side,$wrapper) [find_sram $side $wrapper]
    }
}
set coef_width [microns [[$sram(a,u_coef0) getMaster] getWidth]]
set hist_width [microns [[$sram(a,u_hist) getMaster] getWidth]]
set sram_height [microns [[$sram(a,u_coef0) getMaster] getHeight]]

# Size the lane channel
lassign [lane_channel_height $coef_width] lane_area channel_height
stage_message [format "lane logic %.0f um2 grown, channel %.2f um between the macros" \
    $lane_area $channel_height]

# Place side A along the north edge
# The SRAM pins are on the bottom edge in R0, so the edge row faces south
# and the row across the channel is mirrored to face north.
set rows [sram_rows $core_y0 $core_y1 $sram_height $channel_height]
set a_edge_y [dict get $rows a_edge]
set a_across_y [dict get $rows a_across]
set a_hist_x [expr {$core_x0 + [snap_up [expr {$coef_width + $macro_gap}] $site_width]}]

# Place side B along the south edge
# Side B is side A turned by 180 degrees about the core centre, with the
# macros mirrored only, since R180 is not allowed.
set b_edge_y [dict get $rows b_edge]
set b_across_y [dict get $rows b_across]
set b_coef_x [expr {$core_x0 + [snap_down [expr {$core_x1 - $core_x0 - $coef_width}] $site_width]}]
set b_hist_x [expr {$core_x0 + [snap_down [expr {$b_coef_x - $core_x0 - $macro_gap - $hist_width}] $site_width]}]

set places [list \
    a,u_coef0 $core_x0   $a_edge_y   R0 \
    a,u_hist  $a_hist_x  $a_edge_y   R0 \
    a,u_coef1 $core_x0   $a_across_y MX \
    b,u_coef0 $b_coef_x  $b_edge_y   MX \
    b,u_hist  $b_hist_x  $b_edge_y   MX \
    b,u_coef1 $b_coef_x  $b_across_y R0]
foreach {key x y orientation} $places {
    set inst $sram($key)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    stage_message [format "%-32s %-3s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
}

# Keep the halos free of cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [macro_instances] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, [microns [$box xMin]] - $macro_halo)}] \
        [expr {max($core_y0, [microns [$box yMin]] - $macro_halo)}] \
        [expr {min($core_x1, [microns [$box xMax]] + $macro_halo)}] \
        [expr {min($core_y1, [microns [$box yMax]] + $macro_halo)}]]
}
check_macros

# Outline the regions
set region_boxes [region_outlines]
lassign [lindex [dict get $region_boxes middle_band] 0] - middle_low - middle_high
dict unset region_boxes middle_band

# Size the middle region
# Its cells get a box at the centre of the middle band, as tall as the band
# and wide enough for half density.
set middle_cells {}
foreach pattern [dict get $region_cells middle] {
    lappend middle_cells {*}[core_instances $pattern]
}
set middle_area [expr {[scan_area $middle_cells] * $tree_repair_growth}]
set middle_width [snap_up [expr {max(100.0, 2.0 * $middle_area / ($middle_high - $middle_low))}] $site_width]
set centre [expr {($core_x0 + $core_x1) / 2}]
dict set region_boxes middle [list [list [expr {$centre - $middle_width / 2}] $middle_low \
    [expr {$centre + $middle_width / 2}] $middle_high]]

# Make the regions
dict for {name patterns} $region_cells {
    set members {}
    foreach pattern $patterns {
        foreach inst [core_instances $pattern] {
            if {[[$inst getMaster] isCore]} {
                lappend members $inst
            }
        }
    }
    if {[llength $members] == 0} {
        stage_fail "region $name has no standard cells"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box [dict get $region_boxes $name] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    set area [expr {[scan_area $members] * $tree_repair_growth}]
    stage_message [format "region %-12s %5d cells, %.0f um2 grown in %.0f um2 (%.0f%%)" \
        $name [llength $members] $area $room [expr {100 * $area / $room}]]
    if {$area > $region_fill_limit * $room} {
        stage_fail "region $name is too small for its cells"
    }
}

save_stage 2_macros
