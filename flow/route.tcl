# Global route, antenna repair and detailed route

source [file join [file dirname [info script]] common.tcl]

set mode_files [list func $sdc_func shift [file join [file dirname $sdc_func] tynset_shift.sdc]]

# Read the kit at both corners
# The SRAMs have no fast view at -40 C, so their -55 C view stands in.
proc fast_view {lib} {
    string map {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C _bm_bist_slow_1p08V_125C _bm_bist_fast_1p32V_m55C
                slow_1p08V_125C fast_1p32V_m40C} $lib
}
set fast_libs [lmap lib $slow_libs {fast_view $lib}]

set_thread_count [setting_from_env ROUTE_THREADS 8]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $results_dir/8_cts.odb
set block [ord::get_db_block]

# Read each mode behind the built tree
# The functional mode stands for the memory BIST mode, whose constraints
# are the same. The SRAM clock pins keep the tree stage's extra 0.1 ns of
# hold uncertainty.
set ::clock_tree_built 1
set sram_hold_uncertainty 0.15
set sram_clock_pins [get_pins -of_objects [get_cells [lmap inst [macro_instances] {$inst getName}]] -filter "name =~ *_CLK"]
foreach {mode sdc} $mode_files {
    set_mode $mode
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}
foreach {mode sdc} $mode_files {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}

proc report_scenes {label} {
    foreach {mode sdc} $::mode_files {
        foreach corner {slow fast} {
            set handle [sta::find_scene ${mode}_$corner]
            stage_message [format "%s %s %s: setup %.3f ns (total %.3f), hold %.3f ns" $label $mode $corner \
                [expr {[sta::worst_slack_scene $handle max] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}] \
                [expr {[sta::worst_slack_scene $handle min] * 1e9}]]
        }
    }
}

# SRAM pin side
proc pins_face_north {inst} {
    set box [$inst getBBox]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        incr sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
        incr count
    }
    expr {$sum / $count > ([$box yMin] + [$box yMax]) / 2}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Cells that reach an SRAM pin directly or through a chain of repeaters:
# the driver of an input, or the loads of an output.
proc sram_pin_cells {macro iterm} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        return $found
    }
    if {[$iterm isInputSignal]} {
        while {[llength [$net getITerms]] == 2} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            lappend found $inst
            if {![is_repeater $inst]} break
            set net [[$inst findITerm A] getNet]
        }
        return $found
    }
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $macro || ![$load isInputSignal]} continue
            lappend found $inst
            set output [output_iterm $inst]
            if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# Move every cell that serves an SRAM pin and stands behind the SRAM, or
# far from the pin, to the pin side next to the pin. Repair buffers made
# inside a placement region were legalized outside it, some behind an SRAM,
# so that their nets detoured round it.
proc pull_sram_cells {} {
    set halo [dbu $::macro_halo]
    set row [dbu $::row_height]
    set reach [dbu $::sram_cell_reach]
    set moved 0
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        set north [pins_face_north $macro]
        set edge [expr {$north ? [$box yMax] + $halo + $row : [$box yMin] - $halo - 2 * $row}]
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set pin [$iterm getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            foreach inst [sram_pin_cells $macro $iterm] {
                if {[$inst isFixed]} continue
                set cell [$inst getBBox]
                set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
                set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
                set behind [expr {$north ? $y < [$box yMax] : $y > [$box yMin]}]
                if {!$behind && abs($x - $pin_x) + abs($y - $edge) <= $reach} continue
                $inst setLocation [expr {$pin_x - [$cell getDX] / 2}] $edge
                incr moved
            }
        }
    }
    return $moved
}

proc settle_sram_cells {label} {
    set moved [pull_sram_cells]
    stage_message "$label: $moved cells moved next to their SRAM pin"
    detailed_placement
}

set sram_cell_reach 100.0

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
set hold_margin 0.03
global_route -start_incremental
repair_design
repair_timing -setup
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
set stray [pull_sram_cells]
if {$stray > 0} {
    stage_fail "$stray cells that serve an SRAM pin stand far from it"
}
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
