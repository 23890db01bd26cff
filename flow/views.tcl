# Hand-off views

source [file join [file dirname [info script]] common.tcl]

set corner [setting_from_env VIEW_CORNER ""]
set view_dir [setting_from_env VIEW_DIR $results_dir/views]
set report_dir $results_dir/reports
set mode_files [list \
    func $sdc_func \
    shift [file join [file dirname $sdc_func] tynset_shift.sdc] \
    capture [file join [file dirname $sdc_func] tynset_capture.sdc] \
    mbist [file join [file dirname $sdc_func] tynset_mbist.sdc]]
file mkdir $view_dir $report_dir
set_thread_count [setting_from_env VIEW_THREADS 4]

# Read the kit at one corner
# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
set corner_names {
    slow {}
    typ  {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C slow_1p08V_125C typ_1p20V_25C}
    fast {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C _bm_bist_slow_1p08V_125C _bm_bist_fast_1p32V_m55C
          slow_1p08V_125C fast_1p32V_m40C}
}
if {$corner ne "" && ![dict exists $corner_names $corner]} {
    stage_fail "no corner $corner"
}
set libs [lmap lib $slow_libs {string map [dict get $corner_names [expr {$corner eq "" ? "slow" : $corner}]] $lib}]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $results_dir/final.def

if {$corner eq ""} {
    # Write the abstract and the netlist
    write_abstract_lef -bloat_occupied_layers $view_dir/tynset_chip.lef
    write_verilog -remove_cells [concat $physical_only_cells sg13g2_fill_* sg13g2_decap_*] $view_dir/tynset_chip.v

    # Write the constraints of each mode
    foreach {mode sdc} $mode_files {
        set_mode $mode
        read_constraints $sdc
        write_sdc $view_dir/tynset_chip_$mode.sdc
    }
    stage_message "wrote the abstract, the netlist and the constraints of each mode to $view_dir"
    exit
}

# Extract the parasitics
# The kit gives one set of extraction rules, so the slow corner takes its
# capacitance 12% higher (maximum RC) and the fast corner 12% lower (minimum
# RC), as the routed-database repair does.
set corner_scales {slow 1.12 typ 1.0 fast 0.88}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/tynset_chip_${corner}_nominal.spef
scale_spef $view_dir/tynset_chip_${corner}_nominal.spef [dict get $corner_scales $corner] $view_dir/tynset_chip_$corner.spef
file delete $view_dir/tynset_chip_${corner}_nominal.spef
read_spef -name $corner $view_dir/tynset_chip_$corner.spef

# Report each mode
# The wires are known from the extraction, so the estimate's layer values
# are not read. The open tool stops on them in a second mode.
foreach {mode sdc} $mode_files {
    set scene ${mode}_$corner
    set_mode $mode
    define_scene $scene -mode $mode -liberty $libs -spef $corner
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set report $report_dir/final_$scene.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $report
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $report
    report_checks -scenes $scene -path_delay max -fields {slew cap fanout} -digits 3 >> $report
    report_checks -scenes $scene -path_delay min -fields {slew cap fanout} -digits 3 >> $report
    report_clock_latency -scenes $scene >> $report
    report_clock_skew -scenes $scene >> $report
    set handle [sta::find_scene $scene]
    stage_message [format "final %s %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $mode $corner \
        [expr {[sta::worst_slack_scene $handle max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}] \
        [expr {[sta::worst_slack_scene $handle min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $handle min] * 1e9}]]
}

# Write the timing view
# The view is timed without the board's input drivers, which would
# otherwise count into every arc from an input.
set abstract_dir $results_dir/abstract
file mkdir $abstract_dir
foreach source [list $sdc_func [file join [file dirname $sdc_func] tynset_common.tcl]] {
    set input [open $source]
    set output [open $abstract_dir/[file tail $source] w]
    foreach line [split [read $input] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $output $line
        }
    }
    close $input
    close $output
}
set_mode abstract
define_scene abstract_$corner -mode abstract -liberty $libs -spef $corner
read_sdc $abstract_dir/[file tail $sdc_func]
set_propagated_clock [all_clocks]
write_timing_model -scene abstract_$corner -library_name tynset_chip_$corner $view_dir/tynset_chip_$corner.lib
stage_message "wrote the $corner timing view and parasitics to $view_dir"
