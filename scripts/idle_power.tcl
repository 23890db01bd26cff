# Standard-cell power of one activity file

source [file join [file dirname [info script]] .. flow settings.tcl]

proc power_fail {text} {
    puts "power: FAIL $text"
    exit 1
}

set def_file [setting_from_env POWER_DEF ""]
set spef_file [setting_from_env POWER_SPEF ""]
set activity_file [setting_from_env POWER_SAIF ""]
set scope [setting_from_env POWER_SCOPE tynset_tb/dut]
set sdc_file [setting_from_env POWER_SDC constraints/tynset_func.sdc]
set least_annotated [setting_from_env POWER_LEAST_ANNOTATED 99.0]
foreach file [list $def_file $activity_file $sdc_file] {
    if {$file eq "" || ![file exists $file]} {
        power_fail "input '$file' is missing"
    }
}

# Read the kit at the typical corner
set typical_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $typical_libs {
    read_liberty $lib
}

# Read the layout and the functional constraints
read_def $def_file
read_sdc $sdc_file
source $rc_script

# Take the parasitics
if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        power_fail "parasitics $spef_file are missing"
    }
    read_spef $spef_file
    puts "power: parasitics extracted, from $spef_file"
} else {
    estimate_parasitics -placement
    puts "power: parasitics estimated from the placement"
}

# Annotate the activity
# Each pin that the file does not reach would take a guessed activity, so
# too few annotated pins make the figure worthless.
read_saif -scope $scope $activity_file
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
set annotated 0
set missing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
        if {$source eq "unannotated"} {
            incr missing $count
        } else {
            incr annotated $count
        }
    }
}
set total [expr {$annotated + $missing}]
if {$annotated == 0} {
    power_fail "no annotation summary could be read"
}
set annotated_pct [expr {100.0 * $annotated / $total}]
puts [format "power: %d of %d pins annotated (%.1f%%)" $annotated $total $annotated_pct]
if {$annotated_pct < $least_annotated} {
    power_fail [format "only %.1f%% of the pins are annotated, against at least %.0f%%" $annotated_pct $least_annotated]
}

# Note slow clock pins
# Before the clock tree a gated clock drives thousands of pins on one net,
# and its transitions of tens of nanoseconds left those pins with about an
# eighth of the activity that the trace gives, so clock power is understated.
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
        set worst_slew $slew
    }
}
puts [format "power: register clock pins see transitions up to %.2f ns" $worst_slew]
if {$worst_slew > 1.0} {
    puts "power: note, such transitions cut the clock pins' activity, so clock power is understated"
}

# Report the groups
report_power
set groups [sta::design_power [sta::cmd_scene]]
set names {total sequential combinational clock macro pad}
foreach name $names index {0 1 2 3 4 5} {
    set group_total [lindex $groups [expr {4 * $index + 3}]]
    set power($name) [expr {1000.0 * $group_total}]
}
set standard_cell [expr {$power(sequential) + $power(combinational) + $power(clock)}]
foreach name $names {
    puts [format "power: %s_mw %.4f" $name $power($name)]
}
puts [format "power: standard_cell_mw %.4f" $standard_cell]
