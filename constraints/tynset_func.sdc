# Tynset-EC functional mode

# clk_core
create_clock -name clk_core -period 7.272 [get_ports clk_core]
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_afe
create_clock -name clk_afe -period 60.38 [get_ports clk_afe]
set_clock_uncertainty -setup 1.812 [get_clocks clk_afe]
set_clock_uncertainty -hold 0.05 [get_clocks clk_afe]

# clk_ring
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# test pins
# The board ties scan_en low in functional use, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]
# The board ties test_mode low, so the clock gates follow their enables and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# The scan inputs only reach the scan muxes, which scan_en holds on functional data, so they are held too and stay out of functional timing.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] tynset_common.tcl]

# AFE ports
set_input_delay -clock clk_afe -max 24.0 [get_ports {afe_a_adc_* afe_b_adc_*}]
set_input_delay -clock clk_afe -min 0.0 [get_ports {afe_a_adc_* afe_b_adc_*}]
set_output_delay -clock clk_afe -max 30.0 [get_ports {afe_a_dac_* afe_b_dac_*}]
set_output_delay -clock clk_afe -min 0.0 [get_ports {afe_a_dac_* afe_b_dac_*}]

# framer port
set_input_delay -clock clk_afe -max 27.0 [get_ports {frm_sync frm_tx_data}]
set_input_delay -clock clk_afe -min 0.0 [get_ports {frm_sync frm_tx_data}]
set_output_delay -clock clk_afe -max 27.0 [get_ports frm_rx_data]
set_output_delay -clock clk_afe -min 0.0 [get_ports frm_rx_data]

# register ring and alarms
set_input_delay -clock clk_ring -max 40.0 [get_ports {ring_sync ring_din}]
set_input_delay -clock clk_ring -min 0.0 [get_ports {ring_sync ring_din}]
set_output_delay -clock clk_ring -max 40.0 [get_ports {ring_dout alarm_a alarm_b}]
set_output_delay -clock clk_ring -min 0.0 [get_ports {ring_dout alarm_a alarm_b}]

# chip reset
# rst_n is asynchronous to every clock and only reaches the reset synchronizers, which release it on their own clock. One core period bounds the assertion path.
if {[info exists ::tynset_synthesis]} {
    # Synthesis alone: synthesis turns a register's enable into a clock gate only where the register's clear is timed, and each
    # domain's clear is the test bypass's choice between rst_n and the synchronizer. Timing rst_n and test_mode as inputs of
    # clk_core in place of the delay bound lets the enables behind the synchronizers become clock gates. Layout and sign-off
    # read the delay bound.
    set_input_delay -clock clk_core 0.0 [get_ports {rst_n test_mode}]
} else {
    set_max_delay -ignore_clock_latency 7.272 -from [get_ports rst_n]
}
# Release is synchronized in each domain, so the pin has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# crossings
# The ring's held settings words and read requests reach clk_core with toggles that pass two-flop synchronizers. One core period keeps each word ahead of its synchronized toggle.
set_max_delay -ignore_clock_latency 7.272 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Snapshot data, its acknowledge toggle and the alarms reach clk_ring through synchronizers. One core period keeps held data ahead of its toggle.
set_max_delay -ignore_clock_latency 7.272 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The symbol words are held for 28 AFE clocks after their toggle, which is synchronized into clk_core like the decision queues' read pointers. One core period keeps the words ahead of the toggle.
set_max_delay -ignore_clock_latency 7.272 -from [get_clocks clk_afe] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_afe] -to [get_clocks clk_core]
# Decision queue entries and write pointers, the ACTIVE bits and the soft resets reach clk_afe. One core period keeps the skew between Gray pointer bits far below an AFE period.
set_max_delay -ignore_clock_latency 7.272 -from [get_clocks clk_core] -to [get_clocks clk_afe]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_afe]
