# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]

open_stage 2_macros
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
# The enable is not read before scan goes in, so its net may be missing.
set scan_en [pad_core_net u_pad_scan_en p2c scan_en_core]

# Swap every flop for its scan twin
# The twin has the same pins plus SCD and SCE, so each flop is rebuilt under
# its own name with its own nets and group. SCD stays open until the chains
# are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_en
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict incr swapped [$twin getName]
}
dict for {name count} $swapped {
    stage_message [format "%6d %s" $count $name]
}

# Drive the test enable of every register-level clock gate from scan_en
# Synthesis ties the test enable of the gates that it infers low through a
# tie cell and buffers. In shift, scan_en opens every such gate, so that
# every flop behind one takes the chain's data; in capture the gates follow
# their enables. The four side gates keep test_mode. Buffers and ties that
# drove only these pins go.
set old_nets {}
set register_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[regexp {^u_core\.u_gate_[a-z_]+\.u_cell$} [$inst getName]]} continue
    set iterm [$inst findITerm SCE]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set old_nets [$net getName] 1
        $iterm disconnect
    }
    $iterm connect $scan_en
    incr register_gates
}
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
    set next {}
    foreach name $pending {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
        if {$driver ne "" && [regexp {^sg13g2_(buf|tielo)} [[$driver getMaster] getName]]} {
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
                    lappend next [$input getName]
                }
            }
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
    }
    set pending [lsort -unique $next]
}
stage_message "$register_gates register-level clock gates take scan_en as test enable; $removed buffers and ties that held them low removed"

# Report sequential cells left without a scan twin
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dl[hl]|sdfbb)} $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
if {[llength $plain] > 0} {
    stage_message "[llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}

connect_supplies
check_supply_pins
save_stage 3_scan_swap
