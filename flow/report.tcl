# Placement reports

source [file join [file dirname [info script]] common.tcl]

set stage [setting_from_env REPORT_STAGE 7_place]
set mode [setting_from_env REPORT_MODE func]
set sdc [setting_from_env REPORT_SDC constraints/tynset_$mode.sdc]
set report_dir $results_dir/reports
file mkdir $report_dir

open_stage $stage $sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# Report setup at the slow corner
set report $report_dir/${stage}_$mode.rpt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -group_path_count 40 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
stage_message [format "%s %s: worst setup slack %.3f ns, total %.3f ns" \
    $stage $mode [expr {$worst * 1e9}] [expr {$total * 1e9}]]
stage_message "wrote $report"

# Measure the density of each region
# The density counts cells whose centres fall in the box, over the row area
# that the box holds.
proc row_area {x0 y0 x1 y1} {
    set area 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + double($dx) * $dy}]
        }
    }
    return $area
}

set densities [open $report_dir/${stage}_density.txt w]
puts $densities "# region x0 y0 x1 y1 (um) cell_area_um2 row_area_um2 density"
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isCore] || ![$inst isPlaced]} continue
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set rows [row_area $x0 $y0 $x1 $y1]
        set scale [expr {[$block getDbUnitsPerMicron] ** 2}]
        set line [format "%s %.1f %.1f %.1f %.1f %.0f %.0f %.3f" [$region getName] \
            [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
            [expr {$area / $scale}] [expr {$rows / $scale}] [expr {$rows > 0 ? $area / $rows : 0}]]
        puts $densities $line
        stage_message "density $line"
    }
}
close $densities
