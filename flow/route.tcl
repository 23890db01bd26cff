# Global route, antenna repair and detailed route

source [file join [file dirname [info script]] common.tcl]

# Read the kit at both corners
set_thread_count [setting_from_env ROUTE_THREADS 8]
read_kit {slow fast}
read_db $results_dir/8_decap.odb
set block [ord::get_db_block]

# Read each mode behind the built tree
set ::clock_tree_built 1
foreach {mode sdc} $mode_files {
    set_mode $mode
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    set_repair_hold_uncertainty
}
define_mode_scenes

# Set the layers and their capacity
# Metal2 is held back most, since pin access crowds it.
set_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally
file mkdir $results_dir/reports
set start [clock seconds]
utl::teeStringBegin
global_route -allow_congestion -verbose \
    -congestion_report_file $results_dir/reports/9_congestion.rpt
set text [utl::teeStringEnd]
set shortages [regexp -all -inline -line {GRT-9038\] Overflow.*: (\d+) tracks on (\d+) gcell edges, (\d+) edges short} $text]
if {![regexp -line {^Total\s+.*\s(\d+)\s*$} $text -> overflow] || [llength $shortages] == 0} {
    stage_fail "global route printed no overflow"
}
set short_edges [lindex $shortages end]
stage_message "global route: overflow $overflow tracks over the adjusted capacity, $short_edges edges short of tracks, [expr {[clock seconds] - $start}] s"

# Judge the global routes
# The adjustments hold back tracks for pin access, so an overflow over them
# alone is kept. An edge that lacks real tracks stops the stage.
if {$short_edges > 0} {
    stage_fail "global route leaves $short_edges edges short of tracks, see $results_dir/reports/9_congestion.rpt"
}

# Time the global routes
estimate_parasitics -global_routing
report_scenes "global route"

# Repair on the global routes
# Setup keeps 1.0 ns in hand, as on the routed database, because the repair
# stops at the first slack above zero, and the specification asks for 0.90 ns
# in func.
set route_setup_margin 1.0
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
settle_sram_cells "global route repair"
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "global route repair"

# Repair antennas
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 10]
stage_message "antenna repair added $diodes diodes"
if {$diodes > 0} {
    global_route -start_incremental
    settle_sram_cells "antenna repair"
    global_route -end_incremental
}
# Fill the repair rooms with decap
# The decap stage leaves rooms along the rows for this stage's repair cells.
# What the repair left of them takes decap too, before detailed routing,
# where it stays clean. The repair on the routed database removes a decap
# cell wherever a new or resized cell needs its site.
set decaps_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_decap*]]
# The filler placement must close every gap, so gaps under four sites take
# fill cells for the moment, and these go again at once.
filler_placement -prefix DECAP_ROOM_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set room_decaps {}
foreach inst [$block getInsts] {
    if {![string match DECAP_ROOM_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master]} {
        odb::dbInst_destroy $inst
    } else {
        lappend room_decaps $master
    }
}
set room_farads 0.0
foreach {name farads} $decap_cells {
    set room_farads [expr {$room_farads + $farads * [llength [lsearch -all $room_decaps $name]]}]
}
stage_message [format "repair rooms: %d decap cells of %.3f nF added to %d" [llength $room_decaps] \
    [expr {$room_farads * 1e9}] $decaps_before]

check_sram_cells
check_placement -verbose
connect_supplies
write_db $results_dir/9_global_route.odb

# Route in detail
set start [clock seconds]
detailed_route -output_drc $results_dir/reports/9_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
stage_message "detailed route: $violations violations after [expr {[clock seconds] - $start}] s"
set antennas [check_antennas -report_file $results_dir/reports/9_antenna.rpt]
stage_message "antenna check: $antennas nets"
save_stage 9_route
