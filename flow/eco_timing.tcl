# Routed-database timing for the repair stage

source [file join [file dirname [info script]] common.tcl]

# The open tool extracts, because the router's extraction counts the pads'
# pin metal as wire. The kit gives one set of extraction rules, so the slow
# corner takes its capacitance 12% higher and the fast corner 12% lower.
set layout [setting_from_env ECO_LAYOUT 9_route]
set label [setting_from_env ECO_LABEL before]
set report_dir $results_dir/reports
set spef_dir $results_dir/eco
file mkdir $report_dir $spef_dir
set_thread_count [setting_from_env ECO_THREADS 4]
set corner_scales {slow 1.12 fast 0.88}
set eco_modes [list \
    func $sdc_func \
    shift [file join [file dirname $sdc_func] tynset_shift.sdc] \
    capture [file join [file dirname $sdc_func] tynset_capture.sdc] \
    mbist [file join [file dirname $sdc_func] tynset_mbist.sdc]]

read_kit {slow fast}
read_def $results_dir/$layout.def

# Extract, and scale the capacitance of each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_dir/$layout.spef
foreach {corner scale} $corner_scales {
    scale_spef $spef_dir/$layout.spef $scale $spef_dir/${layout}_$corner.spef
}
stage_message "extracted $layout, with the capacitance scaled by [dict values $corner_scales]"

# Time every mode at both corners
foreach {corner scale} $corner_scales {
    read_spef -name $corner $spef_dir/${layout}_$corner.spef
}
set ::clock_tree_built 1
set report [open $report_dir/eco_$label.rpt w]
puts $report "# $layout, parasitics extracted per corner"
puts $report "# mode corner setup_ns setup_total_ns hold_ns hold_total_ns"
foreach {mode sdc} $eco_modes {
    set_mode $mode
    foreach {corner scale} $corner_scales {
        define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
    }
    read_constraints $sdc 0
    set_propagated_clock [all_clocks]
}
foreach {mode sdc} $eco_modes {
    foreach {corner scale} $corner_scales {
        set scene [sta::find_scene ${mode}_$corner]
        set line [format "%s %s %.3f %.3f %.3f %.3f" $mode $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
        puts $report $line
        stage_message "$label: $line"
    }
}

# Count the electrical misses
foreach kind {slew capacitance fanout} {
    utl::teeStringBegin
    report_check_types -max_$kind -violators
    set count [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
    puts $report "# max_$kind violations $count"
    stage_message "$label: max $kind violations $count"
}
close $report

# Keep the worst paths of each mode
set report $report_dir/eco_$label.rpt
foreach {mode sdc} $eco_modes {
    report_checks -scenes ${mode}_slow -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $report
    report_checks -scenes ${mode}_fast -path_delay min -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $report
}
stage_message "wrote $report"
