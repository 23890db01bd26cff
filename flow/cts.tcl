# Clock tree and repair

source [file join [file dirname [info script]] common.tcl]

set block_threads [setting_from_env CTS_THREADS 4]
set mode_files [list func $sdc_func shift [file join [file dirname $sdc_func] tynset_shift.sdc]]

# Read the kit at both corners
# The fast views are the slow ones renamed. The SRAMs have no fast view at
# -40 C, so their -55 C view stands in.
proc fast_view {lib} {
    string map {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C _bm_bist_slow_1p08V_125C _bm_bist_fast_1p32V_m55C
                slow_1p08V_125C fast_1p32V_m40C} $lib
}
set fast_libs [lmap lib $slow_libs {fast_view $lib}]

set_thread_count $block_threads
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $results_dir/7_place.odb
set block [ord::get_db_block]

# Read each mode
# The memory BIST mode reads the functional constraints unchanged, so the
# functional mode stands for it here.
foreach {mode sdc} $mode_files {
    set_mode $mode
    read_constraints $sdc
}
foreach {mode sdc} $mode_files {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_layers

proc report_scenes {label} {
    foreach scene [lmap {mode sdc} $::mode_files {list ${mode}_slow ${mode}_fast}] {
        set handle [sta::find_scene $scene]
        stage_message [format "%s %s: setup %.3f ns (total %.3f), hold %.3f ns" $label $scene \
            [expr {[sta::worst_slack_scene $handle max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $handle max] * 1e9}] \
            [expr {[sta::worst_slack_scene $handle min] * 1e9}]]
    }
}

# Place the clock gates
# The gates of both sides stand at the centre of the middle band, so that
# each side's subtree starts where the root ends. Side A lies north.
set middle [$block findRegion middle]
set box [lindex [$middle getBoundaries] 0]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
set gate_offsets {
    u_gate_core_a {0 2}
    u_gate_core_b {0 -2}
    u_gate_afe_a  {-30 0}
    u_gate_afe_b  {30 0}
}
foreach {gate offset} $gate_offsets {
    set inst [$block findInst u_core.$gate.u_cell]
    if {$inst eq "NULL"} {
        stage_fail "clock gate u_core.$gate.u_cell is missing"
    }
    lassign $offset dx rows
    set x [expr {$centre_x + [dbu $dx]}]
    set y [expr {$centre_y + $rows * [dbu $row_height]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach {gate offset} $gate_offsets {
    set inst [$block findInst u_core.$gate.u_cell]
    lassign [$inst getLocation] x y
    stage_message [format "%s at %.1f %.1f" [$inst getName] [microns $x] [microns $y]]
}

# Keep clock buffers off the SRAM pin edges
# The lanes' supply hot spots lie along the pin edges, so the tree gets a
# blockage there while it is built. The blockage goes again before repair,
# because the DOUT capture registers must stay where they are.
proc pin_edge_strip {inst depth} {
    set box [$inst getBBox]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        incr sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
        incr count
    }
    set halo [dbu $::macro_halo]
    if {$sum / $count < ([$box yMin] + [$box yMax]) / 2} {
        list [$box xMin] [expr {[$box yMin] - $halo - [dbu $depth]}] [$box xMax] [expr {[$box yMin] - $halo}]
    } else {
        list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + [dbu $depth]}]
    }
}

set clock_keepout 30.0
set strips {}
set blockages {}
foreach inst [macro_instances] {
    set strip [pin_edge_strip $inst $clock_keepout]
    lappend strips $strip
    lappend blockages [create_blockage -region [lmap value $strip {microns $value}]]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# Build the tree
# The tree builder stops at a clock port whose net leads into a pad, so the
# functional clocks are moved to the pads' core pins while the tree is
# built. Clusters of eight keep every clock net within the library's fanout
# limit.
set_mode func
foreach clock [all_clocks] {
    set name [get_name $clock]
    create_clock -name $name -period [get_property $clock period] [get_pins u_pad_$name/p2c]
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

set tree_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend tree_cells $inst
    }
}
set in_strips 0
foreach inst $tree_cells {
    set cell [$inst getBBox]
    foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr in_strips
            break
        }
    }
}
stage_message "[llength $tree_cells] tree cells, $in_strips of them along an SRAM pin edge"
adopt_region_cells
detailed_placement

# Time the tree
set ::clock_tree_built 1
foreach {mode sdc} $mode_files {
    set_mode $mode
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes "after the tree"
file mkdir $results_dir/reports
report_cts -out_file $results_dir/reports/8_cts_tree.rpt

save_stage 8_cts
