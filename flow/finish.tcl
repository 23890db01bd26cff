# Fillers and final database

source [file join [file dirname [info script]] common.tcl]

set_thread_count [setting_from_env FINISH_THREADS 4]
read_kit
read_db $results_dir/9_eco.odb
set block [ord::get_db_block]
file mkdir $results_dir/reports

# Fill the rows
# Only fill cells go in here. Decap cells placed after routing can break
# the Metal1 spacing to the wires, so the decap stage places them before.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_supply_pins
check_placement -verbose

# Check the wiring
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "  [$net getName] has no wire"
        }
        incr unrouted
    }
}
if {$unrouted > 0} {
    stage_fail "$unrouted nets have no wire"
}
stage_message "every signal net is routed"

set drc_report $results_dir/reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
if {$markers > 0} {
    stage_fail "$markers router rule violations, see $drc_report"
}
stage_message "the router's checker finds no violation"

set antennas [check_antennas -report_file $results_dir/reports/final_antenna.rpt]
if {$antennas > 0} {
    stage_fail "$antennas nets break the antenna rules"
}
stage_message "no net breaks the antenna rules"

# Write the final layout before any extraction, which drops the router's patches
save_stage final
