# Slack under supply droop, one mode at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

proc droop_fail {text} {
    puts "droop_margin: FAIL $text"
    exit 1
}

set def_file [setting_from_env DROOP_DEF ""]
set spef_file [setting_from_env DROOP_SPEF ""]
set sdc_file [setting_from_env DROOP_SDC ""]
set corner [setting_from_env DROOP_CORNER slow]
set check [setting_from_env DROOP_CHECK setup]
set factors [setting_from_env DROOP_FACTORS 1.0]
set setup_factors [setting_from_env DROOP_SETUP_FACTORS ""]
set path_factor [setting_from_env DROOP_PATH_FACTOR ""]
set result_file [setting_from_env DROOP_RESULT ""]
set mix_file [setting_from_env DROOP_MIX ""]
set_thread_count [setting_from_env DROOP_THREADS 2]
foreach file [list $def_file $spef_file $sdc_file] {
    if {$file eq "" || ![file exists $file]} {
        droop_fail "input '$file' is missing"
    }
}
if {$result_file eq ""} {
    droop_fail "no result file given"
}

# Read the kit at the corner
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $def_file

# Time as sign-off does
# The constraints bring the 5% derates and the uncertainty. Every clock is
# propagated through the routed tree, with the extracted parasitics.
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file

proc worst {side} {
    expr {[sta::worst_slack_cmd $side] * 1e9}
}

# Note the path mix
# The worst setup paths, launch clock included, give the stages that the
# delay factor is weighted by.
if {$mix_file ne ""} {
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $mix_file
}

# Scan the derates
# A droop slows the cells of the data path and of the launch clock, whose
# late derate takes the delay factor. The capture clock keeps its early
# derate. The setup times, which the constraints leave underated, take the
# scan flop's own factor. At hold the capture clock takes the factor.
set output [open $result_file w]
puts $output "# slack under droop, $check at the $corner corner, written by scripts/droop_margin.tcl"
puts $output "factor\tsetup_factor\tslack_ns"
set index 0
foreach factor $factors {
    set late [expr {$derate_late * $factor}]
    if {$check eq "setup"} {
        set check_factor [expr {$setup_factors eq "" ? $factor : [lindex $setup_factors $index]}]
        set_timing_derate -late -cell_delay $late
        set_timing_derate -late -cell_check $check_factor
        set slack [worst max]
    } else {
        set check_factor 1.0
        set_timing_derate -late -clock -cell_delay $late
        set slack [worst min]
    }
    puts $output [format "%.5f\t%.5f\t%.4f" $factor $check_factor $slack]
    flush $output
    puts [format "droop_margin: %s %s factor %.4f slack %.3f ns" $corner $check $factor $slack]
    incr index
}
close $output

# Report the worst path at one factor
if {$path_factor ne ""} {
    lassign $path_factor factor check_factor
    if {$check eq "setup"} {
        set_timing_derate -late -cell_delay [expr {$derate_late * $factor}]
        set_timing_derate -late -cell_check $check_factor
        report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    } else {
        set_timing_derate -late -clock -cell_delay [expr {$derate_late * $factor}]
        report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
}
puts "droop_margin: done"
