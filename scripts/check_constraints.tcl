# Constraint check of one mode

set design $::env(CHECK_DESIGN)
set sdc $::env(CHECK_SDC)

# libraries
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# netlist or placed layout
if {[file extension $design] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_verilog $design
    link_design $::env(DESIGN_TOP)
}

# read the constraints, and count every warning as a fault
set faults 0
with_output_to_variable messages {
    read_sdc $sdc
}
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        puts "fault: $line"
        incr faults
    }
}

# look for endpoints, clock pins and loops left untimed
with_output_to_variable findings {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $findings] ne ""} {
    puts $findings
    incr faults
}

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

if {$faults} {
    puts "constraints: [file tail $sdc] on [file tail $design]: $faults faults"
    exit 1
}
puts "constraints: [file tail $sdc] on [file tail $design]: clean"
