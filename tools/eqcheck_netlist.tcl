# Netlist for the equivalence check

foreach lib $::env(EQ_LIBS) {
    read_liberty $lib
}

set layout $::env(EQ_LAYOUT)
if {[file extension $layout] eq ".def"} {
    foreach lef $::env(EQ_LEFS) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_verilog $layout
    link_design $::env(DESIGN_TOP)
}

# take the scan outputs off, as the reference has none
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match "scan_out*" [$term getName]]} {
        puts "removing port [$term getName]"
        odb::dbBTerm_destroy $term
    }
}

# leave out bond pads, corners and fillers, which have no Liberty view
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $physical && [llength [get_lib_cells -quiet $master]] == 0} {
        lappend physical $master
    }
}
puts "leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(EQ_NETLIST)
