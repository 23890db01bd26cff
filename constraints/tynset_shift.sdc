# Tynset-EC scan shift mode

# clocks
# The tester drives all three clock pins in phase at 40 ns, so the domains are timed as one and the lockup latches carry the chains between them.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_afe -period 40.0 [get_ports clk_afe]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test pins
# The tester holds scan_en high for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, which opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tynset_common.tcl]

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
