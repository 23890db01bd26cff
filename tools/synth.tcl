# Tynset-EC synthesis

set out $::env(SYNTH_DIR)
set top $::env(DESIGN_TOP)

# libraries
read_liberty $::env(STDCELL_LIB)
read_liberty $::env(PAD_LIB)
read_liberty {*}$::env(SRAM_LIBS)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF) $::env(PAD_LEF) {*}$::env(SRAM_LEFS)

# keep the pads for the pad ring only
set_dont_use sg13g2_IOPad*

set_thread_count $::env(SYNTH_THREADS)

# sources
foreach dir $::env(RTL_INCLUDES) {
    read_rtl -include $dir
}
read_rtl -top $top {*}$::env(RTL_FILES)

# keep every register as written, so that the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# register-level clock gates
# An enable shared by four register bits or more becomes the kit's integrated clock gate (specification,
# Register-level clock gates). The echo control's pass counters load in nearly every cycle of a pass, where a
# gate costs more than it saves, so they keep their multiplexers.
set ungated {}
foreach side {a b} {
    foreach register {hist_address read_cycles tap_address since_start} {
        lappend ungated u_core/u_side_$side/u_echo/$register
    }
}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -except $ungated

# keep module paths in the flat names for placement regions and scan chains
set_keep_hierarchy -all -across
set_flatten_separator .

# constraints, with the reset timed for synthesis (see the chip reset in the constraints)
set ::tynset_synthesis 1
read_sdc $::env(SYNTH_SDC)

# keep the pads and the kit's clock gates, also where nothing reads them or their enable is constant
set gates {}
foreach cell [get_cells -hierarchical -filter {liberty_cell != ""}] {
    if {[regexp {^sg13g2_(slgcp_|IOPad)} [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
set_dont_touch $gates

# A weight on power puts each enable's bank behind one gate, with a tree behind it, in place of a gate for every
# eight flops
synthesize -stages $out/stages -power 1
write_hints $out/hints

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

# count logic cells by module path as sign-off does, with buffers, ties, pads and macros aside
set count [dict create]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_buffer] || [get_property $cell is_macro]} continue
    if {[regexp {^sg13g2_(tie|dly|IOPad)} $master]} continue
    set path [join [lrange [split [get_full_name $cell] /] 0 end-1] .]
    dict incr count [expr {$path eq "" ? "(top)" : $path}]
}
set total 0
set units [open $out/units.txt w]
dict for {path cells} $count {
    puts $units "$path $cells"
    incr total $cells
}
close $units
puts "logic cells: $total"

write_netlist -flat -paths $out/$top.v
