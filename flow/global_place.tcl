# Global placement and reset trees

source [file join [file dirname [info script]] common.tcl]

open_stage 4_power_grid
set block [ord::get_db_block]

# Split sinks, each {pin x y}, into groups of at most size, cutting across
# the longer side of their spread at the median.
proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 $half-1] $size] [split_sinks [lrange $sorted $half end] $size]
}

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Build a tree of buffers under a reset net, level by level from the
# registers up, with each buffer at the centre of the pins that it drives.
# Repair may size the buffers but not take the tree's nets apart, because
# it chains them again.
proc build_reset_tree {net} {
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [pin_place $iterm]
        }
    }
    set level 0
    set count 0
    set nets {}
    while {[llength $sinks] > $::reset_tree_fanout} {
        set master [[ord::get_db] findMaster [lindex $::reset_tree_buffers [expr {min($level, [llength $::reset_tree_buffers] - 1)}]]]
        set parents {}
        foreach group [split_sinks $sinks $::reset_tree_fanout] {
            set name "reset_tree_[$net getId]_${level}_$count"
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_out]
            set xs [lmap sink $group {lindex $sink 1}]
            set ys [lmap sink $group {lindex $sink 2}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            lappend nets $output
            [$buffer findITerm X] connect $output
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $output
            }
            set input [$buffer findITerm A]
            $input connect $net
            lappend parents [pin_place $input]
            incr count
        }
        set sinks $parents
        incr level
    }
    foreach tree_net $nets {
        $tree_net setDoNotTouch 1
    }
    return [list $count $level]
}

# Put the SRAM output registers beside their pins
# Every DOUT bit goes straight to a register, and a read leaves about
# 1.3 ns for the wire and the skew, so each register is held at the edge of
# the halo in front of its pin while the rest is placed. Legalization later
# lines them up in the first rows.
set output_registers {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set facing_down [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} continue
        set register [[lindex $loads 0] getInst]
        if {[$register findITerm CLK] eq "NULL"} continue
        set master [$register getMaster]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
        if {$facing_down} {
            set y [expr {[$box yMin] - [dbu $macro_halo] - [$master getHeight]}]
        } else {
            set y [expr {[$box yMax] + [dbu $macro_halo]}]
        }
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend output_registers $register
    }
}
stage_message "[llength $output_registers] SRAM output registers held beside their pins"

# Hold the reset nets
# A net that resets a whole side is left unbuffered by placement, since its
# repairs come out as long chains. It gets a balanced tree afterwards.
set reset_nets {}
foreach net [$block getNets] {
    set resets 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr resets
        }
    }
    if {$resets >= $reset_tree_least_loads} {
        lappend reset_nets $net
        $net setDoNotTouch 1
    }
}

if {$place_timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

foreach register $output_registers {
    $register setPlacementStatus PLACED
}

# Build the reset trees
foreach net $reset_nets {
    $net setDoNotTouch 0
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [build_reset_tree $net] buffers levels
    stage_message "reset net [$net getName]: $loads pins under $buffers buffers in $levels levels"
}

estimate_parasitics -placement
stage_message [format "worst setup slack %.3f ns after global placement" [expr {[sta::worst_slack_cmd max] * 1e9}]]
save_stage 5_global_place
