# Decoupling plan from the virus run

source [file join [file dirname [info script]] .. flow common.tcl]

set power_file [setting_from_env DECAP_POWER build/signoff/tynset/power/instances.tsv]
set layout [setting_from_env DECAP_LAYOUT $results_dir/final.odb]
set plan_file [setting_from_env DECAP_PLAN $results_dir/reports/decap_plan.rpt]
set supply 1.2
set period 7.272e-9
set droop 0.060

# Held logic decouples too. The simulated cells held still gave 0.41 to
# 0.73 fF per um2 of cell area (make decap-capacitance), and the plan takes
# the flop's and inverter's 0.45.
set logic_farads_per_um2 0.45e-15

read_kit
read_db $layout
set block [ord::get_db_block]

# Read each instance's power
if {![file exists $power_file]} {
    stage_fail "power file $power_file is missing"
}
set handle [open $power_file]
set header [split [gets $handle] \t]
if {[lrange $header 0 1] ne {instance cell} || [lindex $header end] ne "total_w"} {
    stage_fail "unexpected columns in $power_file: $header"
}
set watts [dict create]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields end]]} {
        stage_fail "unparsed line in $power_file: $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $handle
stage_message "[dict size $watts] instances with power"

# Sort the standard cells into zones
# A cell belongs to the first zone whose outline holds its centre.
set outlines [region_outlines]
set zones [concat [dict keys $decap_need]]
foreach zone $zones {
    set power($zone) 0.0
    set cells($zone) 0
    set area($zone) 0.0
}
set unmatched 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        incr unmatched
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set found core
    foreach zone $zones {
        if {$zone eq "core"} continue
        foreach outline [dict get $outlines $zone] {
            lassign $outline x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set found $zone
                break
            }
        }
        if {$found ne "core"} break
    }
    set power($found) [expr {$power($found) + [dict get $watts $name]}]
    incr cells($found)
    set area($found) [expr {$area($found) + [master_area $master]}]
}
if {$unmatched > 0} {
    stage_fail "$unmatched standard cells have no power in $power_file"
}

# Write the plan
# Each zone must hold its cycle's charge within the droop budget.
file mkdir [file dirname $plan_file]
set report [open $plan_file w]
puts $report "# Decoupling plan, written by scripts/decap_plan.tcl from $power_file"
puts $report [format "# %.2f V, %.3f ns cycle, %.0f mV droop budget within one cycle" $supply [expr {$period * 1e9}] [expr {$droop * 1e3}]]
puts $report [format "%-13s %7s %12s %9s %9s %9s %9s %9s" zone cells cell_um2 power_mw charge_pc total_nf \
    logic_nf need_nf]
set sums {0.0 0.0 0.0 0.0 0.0 0.0}
foreach zone $zones {
    set charge [expr {$power($zone) * $period / $supply}]
    set total [expr {$charge / $droop}]
    set logic [expr {$area($zone) * $logic_farads_per_um2}]
    set need [expr {max(0.0, $total - $logic)}]
    set figures [list $area($zone) [expr {$power($zone) * 1e3}] [expr {$charge * 1e12}] [expr {$total * 1e9}] \
        [expr {$logic * 1e9}] [expr {$need * 1e9}]]
    puts $report [format "%-13s %7d %12.0f %9.2f %9.1f %9.3f %9.3f %9.3f" $zone $cells($zone) {*}$figures]
    set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
}
puts $report [format "%-13s %7s %12.0f %9.2f %9.1f %9.3f %9.3f %9.3f" all "" {*}$sums]
close $report
stage_message "plan in $plan_file"
