# Buffering, setup repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan_stitch

# Buffer the high-fanout nets
estimate_parasitics -placement
repair_design
adopt_region_cells
detailed_placement

# Repair slew and setup
# Legal places give the repairs their true wire lengths. Slew at the SRAM
# inputs is left to the repair after the clock tree, since a third pass of
# buffering here cost more setup than it won back.
estimate_parasitics -placement
repair_design
repair_timing -setup
stage_message [format "setup repair leaves %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
adopt_region_cells
detailed_placement

check_placement -verbose
check_macros
connect_supplies
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_unconstrained
save_stage 7_place
write_verilog -remove_cells $physical_only_cells $results_dir/7_place.v
