# Clock tree and repair

source [file join [file dirname [info script]] common.tcl]

# Read the kit at both corners
set_thread_count [setting_from_env CTS_THREADS 4]
read_kit {slow fast}
read_db $results_dir/7_place.odb
set block [ord::get_db_block]

# Read each mode
foreach {mode sdc} $mode_files {
    set_mode $mode
    read_constraints $sdc
}
define_mode_scenes
set_layers

# Find the centre of the middle band
set middle [$block findRegion middle]
set box [lindex [$middle getBoundaries] 0]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]

# Release the placement regions
# Every cell stands in its region by now. Cells made from here on belong to
# no region, and the legalizer keeps such cells out of all regions, which
# pushed repair buffers for the lanes out of their channel.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Place the clock gates
# The gates of both sides stand at the centre of the middle band, so that
# each side's subtree starts where the root ends. Side A lies north.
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

# Pull the placement's stray SRAM cells in and legalize
settle_sram_cells "placement"
foreach {gate offset} $gate_offsets {
    set inst [$block findInst u_core.$gate.u_cell]
    lassign [$inst getLocation] x y
    stage_message [format "%s at %.1f %.1f" [$inst getName] [microns $x] [microns $y]]
}

# Start the core clock at the centre
# A buffer at the centre of the middle band takes every load of the clock
# pad, so that the trunk from the pad is one wire and the tree spreads from
# the centre, next to the gates. The tree builder moves and copies a buffer
# that it may touch, so the root is kept as placed.
set pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set root [insert_buffer -buffer_cell sg13g2_buf_16 -net [$pad_net getName] \
    -location [list [microns $centre_x] [microns $centre_y]] -buffer_name clk_core_root -net_name clk_core_root]
detailed_placement
set_dont_touch $root
[$block findInst [get_full_name $root]] setPlacementStatus FIRM

# Keep clock buffers off the SRAM pin edges
# The lanes' supply hot spots lie along the pin edges, so the tree gets a
# blockage there while it is built. The blockage goes again before repair,
# because the DOUT capture registers must stay where they are.
proc pin_edge_strip {inst depth} {
    set box [$inst getBBox]
    set halo [dbu $::macro_halo]
    if {[pins_face_north $inst]} {
        list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + [dbu $depth]}]
    } else {
        list [$box xMin] [expr {[$box yMin] - $halo - [dbu $depth]}] [$box xMax] [expr {[$box yMin] - $halo}]
    }
}

proc count_in_strips {insts} {
    set count 0
    foreach inst $insts {
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach strip $::strips {
            lassign $strip x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                incr count
                break
            }
        }
    }
    return $count
}

# Push tree cells out of the strips, away from their SRAM, to the first
# row beyond
proc clear_strips {insts} {
    set core_y [[[ord::get_db_block] getCoreArea] yMin]
    set row [dbu $::row_height]
    set moved 0
    foreach inst $insts {
        if {[count_in_strips [list $inst]] == 0} continue
        set cell [$inst getBBox]
        foreach strip $::strips {
            lassign $strip x0 y0 x1 y1 north
            if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
            if {$north} {
                set y [expr {$core_y + int(ceil(double($y1 - $core_y) / $row)) * $row}]
            } else {
                set y [expr {$core_y + int(floor(double($y0 - [$cell getDY] - $core_y) / $row)) * $row}]
            }
            $inst setLocation [$cell xMin] $y
            incr moved
            break
        }
    }
    return $moved
}

set clock_keepout 30.0
set strips {}
set blockages {}
foreach inst [macro_instances] {
    set strip [pin_edge_strip $inst $clock_keepout]
    lappend strips [concat $strip [pins_face_north $inst]]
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
# The register-level gates' subtrees end later than the leaf buffers beside
# them. Built to the budget's 0.15 ns, routing left 0.175 ns across clk_core
# and its subtree means 0.054 ns apart, so the tree is built to 0.10 ns.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.10
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

set tree_names {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend tree_names [$inst getName]
    }
}
proc tree_cells {} {
    set found {}
    foreach name $::tree_names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}
stage_message "[llength $tree_names] tree cells, [count_in_strips [tree_cells]] of them along an SRAM pin edge"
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

# Compare each SRAM clock pin with its DOUT capture registers
# The tree builder hangs the SRAMs on the register tree. Should it ever
# build them a tree of their own, their clock pins must be rehung on the
# leaves of their capture registers.
proc clock_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

set sram_clock_spread 0.1
set_mode func
foreach inst [macro_instances] {
    set name [$inst getName]
    set capture {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match "*_DOUT*" [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {[$register findITerm CLK] ne "NULL"} {
                lappend capture [clock_arrival [$register getName]/CLK]
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
    set sram_clock [expr {max([clock_arrival $name/A_CLK], [clock_arrival $name/B_CLK])}]
    stage_message [format "%s clock at %.3f ns, its %d capture registers at %.3f ns on average" \
        $name $sram_clock [llength $capture] $mean]
    if {abs($sram_clock - $mean) > $sram_clock_spread} {
        stage_fail "the clock of $name is more than $sram_clock_spread ns away from its capture registers"
    }
}

# Delay scan_en behind its pad
# The tester may move scan_en right at a clock edge, while the clock trees
# reach the flops 1 to 2.3 ns after the pads, so the pins near the root of
# scan_en's buffer tree miss hold in capture by up to 0.8 ns. Delay cells
# between the pad and the tree delay every pin alike, where the 28 ns that
# the tester's input delay leaves in the 40 ns test cycle has room for them.
set scan_en_hold_margin 0.3
set scan_en_delay_cell sg13g2_dlygate4sd3_1
set scan_en_delay_limit 8
proc scan_en_hold {} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path [find_timing_paths -from [get_ports scan_en] -scenes capture_$corner -path_delay min] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
set scan_en_delays 0

# Place the delay cells at the first buffers of the tree
set root_loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_scan_en/p2c]] -filter "direction == input"] {
    [[$block findITerm [get_full_name $pin]] getInst] getLocation
}]
set scan_en_x [expr {round([tcl::mathop::+ {*}[lmap location $root_loads {lindex $location 0}]] / [llength $root_loads])}]
set scan_en_y [expr {round([tcl::mathop::+ {*}[lmap location $root_loads {lindex $location 1}]] / [llength $root_loads])}]
while {[scan_en_hold] < $scan_en_hold_margin} {
    if {$scan_en_delays == $scan_en_delay_limit} {
        stage_fail [format "scan_en hold is %.3f ns in capture after %d delay cells" [scan_en_hold] $scan_en_delays]
    }
    stage_message [format "scan_en hold %.3f ns in capture, delay cell %d added" [scan_en_hold] [expr {$scan_en_delays + 1}]]
    incr scan_en_delays
    set root_net [get_nets -of_objects [get_pins u_pad_scan_en/p2c]]
    set delay_cell [insert_buffer -buffer_cell $scan_en_delay_cell -net $root_net \
        -buffer_name scan_en_delay -net_name scan_en_delay_net]
    set_dont_touch $delay_cell
    set delay_cell [$block findInst [get_full_name $delay_cell]]
    $delay_cell setLocation $scan_en_x $scan_en_y
    $delay_cell setPlacementStatus PLACED
    estimate_parasitics -placement
}
stage_message [format "scan_en hold %.3f ns in capture behind %d delay cells" [scan_en_hold] $scan_en_delays]
detailed_placement

# Keep the scan_en tree as placement built it
# Once capture times scan_en, the load repair rebuilds its tree for slew
# that the Liberty limits already allow: on a trial layout it added 314
# buffers, whose room the lane channels' clock wires and decap then missed.
set scan_en_nets [list [[$block findITerm u_pad_scan_en/p2c] getNet]]
set scan_en_tree 0
for {set index 0} {$index < [llength $scan_en_nets]} {incr index} {
    set net [lindex $scan_en_nets $index]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
        incr scan_en_tree
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend scan_en_nets [$output getNet]
            }
        }
    }
}
stage_message "scan_en tree: [llength $scan_en_nets] nets and $scan_en_tree cells held as they are"

# Repair the loads of the tree
repair_design
settle_sram_cells "load repair"

# Repair setup and hold
# Setup keeps 0.3 ns in hand, since it reads worse at global route than
# here.
set setup_margin 0.3
foreach {mode sdc} $mode_files {
    set_mode $mode
    set_repair_hold_uncertainty
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
stage_message "timing repair: [clear_strips [tree_cells]] tree cells moved off the SRAM pin edges"
settle_sram_cells "timing repair"
estimate_parasitics -placement
report_scenes "after repair"

# Check the stage
check_sram_cells
set stray [count_in_strips [tree_cells]]
if {$stray > 0} {
    stage_fail "$stray clock tree cells stand along an SRAM pin edge"
}
check_placement -verbose
connect_supplies
check_supply_pins
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach {mode sdc} $mode_files {
    set_mode $mode
    check_unconstrained
}
save_stage 8_cts
