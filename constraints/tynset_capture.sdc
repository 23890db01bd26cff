# Tynset-EC scan capture mode
#
# After each load the tester holds test_mode high, drops scan_en, pulses all
# three clock pins together once, and raises scan_en again before the unload
# (specification, Scan and test). Every path is timed from one test clock
# edge to the next, and scan_en is a timed input of that clock.

# clocks
# The tester drives all three clock pins in phase at 40 ns and pulses them together in capture, so the paths between the domains are timed as synchronous ones, with each tree's own insertion delay in their setup and hold checks.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_afe -period 40.0 [get_ports clk_afe]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The tester's clock pins may switch up to 0.2 ns apart (specification, Capture cycle), which falls on every path between two of the clocks.
foreach launch {clk_core clk_afe clk_ring} {
    foreach capture {clk_core clk_afe clk_ring} {
        if {$launch ne $capture} {
            set_clock_uncertainty -hold 0.25 -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# test pins
# The tester holds test_mode high, which opens the side clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tynset_common.tcl]

# scan enable
# The tester drops scan_en after the last shift edge and raises it after the capture edge, within 12 ns of a clock edge, so
# setup and hold are checked at every scan-enable pin and every register-level gate's test enable on both edges.
set_input_delay -clock clk_core -max 12.0 [get_ports scan_en]
set_input_delay -clock clk_core -min -0.2 [get_ports scan_en]

# scan and reset pins
# The tester may move an input, or strobe an output, 0.2 ns off its clock edges (specification, Capture cycle), hence the negative minimum delays.
set_input_delay -clock clk_core -max 12.0 [get_ports {scan_in[*] rst_n}]
set_input_delay -clock clk_core -min -0.2 [get_ports {scan_in[*] rst_n}]
set_output_delay -clock clk_core -max 12.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min -0.2 [get_ports {scan_out[*]}]

# AFE and framer ports
set_input_delay -clock clk_afe -max 12.0 [get_ports {afe_a_adc_* afe_b_adc_* frm_sync frm_tx_data}]
set_input_delay -clock clk_afe -min -0.2 [get_ports {afe_a_adc_* afe_b_adc_* frm_sync frm_tx_data}]
set_output_delay -clock clk_afe -max 12.0 [get_ports {afe_a_dac_* afe_b_dac_* frm_rx_data}]
set_output_delay -clock clk_afe -min -0.2 [get_ports {afe_a_dac_* afe_b_dac_* frm_rx_data}]

# register ring and alarms
set_input_delay -clock clk_ring -max 12.0 [get_ports {ring_sync ring_din}]
set_input_delay -clock clk_ring -min -0.2 [get_ports {ring_sync ring_din}]
set_output_delay -clock clk_ring -max 12.0 [get_ports {ring_dout alarm_a alarm_b}]
set_output_delay -clock clk_ring -min -0.2 [get_ports {ring_dout alarm_a alarm_b}]
