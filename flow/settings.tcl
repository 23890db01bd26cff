# Tynset-EC layout settings

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs and results
set results_dir [setting_from_env RESULTS_DIR build/tynset]
set netlist_file [setting_from_env SYNTH_NETLIST build/synth/tynset_chip.v]
set sdc_func [setting_from_env SDC_FUNC constraints/tynset_func.sdc]
set top_module tynset_chip
set thread_count 8

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $sram_dir/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef]
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib]
set rc_script $platform_dir/setRC.tcl
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42

# Fast corner
# The fast views are the slow ones renamed. The SRAMs have no fast view at
# -40 C, so their -55 C view stands in.
set fast_libs [lmap lib $slow_libs {
    string map {slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C _bm_bist_slow_1p08V_125C _bm_bist_fast_1p32V_m55C
                slow_1p08V_125C fast_1p32V_m40C} $lib
}]

# Timing
# From the clock tree on, the functional mode stands for the memory BIST
# mode, whose constraints are the same. The SRAM clock pins get 0.1 ns more
# hold uncertainty than the constraints give, because the SRAMs' hold time
# is long and the estimate before routing falls short there.
set derate_early 0.95
set derate_late 1.05
set mode_files [list func $sdc_func shift [file join [file dirname $sdc_func] tynset_shift.sdc] \
    capture [file join [file dirname $sdc_func] tynset_capture.sdc]]
set sram_hold_uncertainty 0.15

# The router's extraction counts each pad's pin metal as about 1.5 pF of
# wire, which makes input paths read slower than they are, so hold repair
# left a 1 ps miss on an input port at the fast corner. The registers behind
# input ports get the same extra hold uncertainty as the SRAM clock pins
# while repairing.
set port_hold_uncertainty 0.15

# Hold repair keeps 0.08 ns in hand. With 0.03 the routed and extracted
# layout kept only 2 ps on an input port path at the fast corner, where
# extraction at sign-off can read a few picoseconds worse.
set hold_margin 0.08

# Floorplan
# Scan twins are counted exactly from the netlist. The clock tree and repair
# grew the cell area by 9.3% from there to the routed layout of the first
# whole run (826,463 against 756,109 um2), and 10% is taken.
set core_utilization 0.53
set tree_repair_growth 1.10
# The outline was frozen at the RTL freeze: a 1587.6 um core in a 2328 um die,
# sized by the rule above from the netlist of that time. A later netlist keeps
# it, and the floorplan reports the utilization that the rule would give.
set frozen_core_side 1587.6

# Pad ring
# The seal ring and the bond pads (70 um each) lie between the die edge and
# the pads. The core ring needs the room between the pads and the core.
set seal_ring_room 70.0
set bond_pad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set core_ring_room 50.0
set pad_master_corner sg13g2_Corner
set pad_master_bond bondpad_70x70
set physical_only_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_order {
    north {vdd_north_0 vss_north_0 iovdd_north_0 iovss_north_0 frm_sync frm_tx_data frm_rx_data
           vdd_north_1 vss_north_1 ring_sync ring_din ring_dout iovdd_north_1 iovss_north_1}
    west  {iovdd_west_0 iovss_west_0 vdd_west_0 iovdd_west_1 iovss_west_1 afe_a_adc_data afe_a_adc_sync
           afe_a_dac_data afe_a_dac_sync iovdd_west_2 iovss_west_2 vss_west_0 iovdd_west_3 iovss_west_3}
    east  {iovdd_east_0 iovss_east_0 vdd_east_0 iovdd_east_1 iovss_east_1 afe_b_adc_data afe_b_adc_sync
           afe_b_dac_data afe_b_dac_sync iovdd_east_2 iovss_east_2 vss_east_0 iovdd_east_3 iovss_east_3}
    south {test_mode scan_en scan_in_0 scan_in_1 rst_n clk_ring clk_afe clk_core
           vdd_south_0 vss_south_0 scan_out_0 scan_out_1 alarm_a alarm_b}
}
set afe_pad_sides {west afe_a_ east afe_b_}

# Macros
# Each band holds one side: coefficient SRAM 0 and the history along the
# core edge, coefficient SRAM 1 across the lane channel from them.
set sram_masters {
    u_coef0 RM_IHPSG13_2P_256x32_c2_bm_bist
    u_coef1 RM_IHPSG13_2P_256x32_c2_bm_bist
    u_hist  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set macro_halo 20.0
set macro_gap 40.0
set lane_density 0.65
set allowed_orientations {R0 MX}
set sram_cell_reach 100.0

# Regions
# Patterns match instance names below u_core. A pattern that matches no
# instance stops the stage.
set hist_strip_height 60.0
set region_fill_limit 0.8
set region_cells {
    lanes_a      {u_side_a.u_lane0.* u_side_a.u_lane1.* u_side_a.u_coef0.* u_side_a.u_coef1.* u_side_a.u_hist.*
                  u_side_a.u_echo.x_filter* u_side_a.u_echo.pass_x* u_side_a.u_echo.held_x*}
    lanes_b      {u_side_b.u_lane0.* u_side_b.u_lane1.* u_side_b.u_coef0.* u_side_b.u_coef1.* u_side_b.u_hist.*
                  u_side_b.u_echo.x_filter* u_side_b.u_echo.pass_x* u_side_b.u_echo.held_x*}
    serial_ports {u_framer.* u_ring.u_shift.*}
    middle       {u_ring.u_regs.* u_settings_a.* u_settings_b.* u_status_a.* u_status_b.* u_snapshot.* u_gate_*}
    test_corner  {u_reset_core.* u_reset_afe.* u_reset_ring.*}
}

# Power grid
# The ring's sides are 10 um wide and run the core's whole length side by
# side, so they stand 5 um apart, the kit's space for TopMetal2 lines wider
# than 5 um over more than 50 um (TM2.bR).
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 6.0
set rail_width 0.44
set strap_width 4.0
set strap_pitch 60.0
set strap_offset 30.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# Pin edge straps
set pin_edge_strap_pitch 20.0
set pin_edge_depth 60.0

# Uniform grid
# The grid of the first layouts, without the pin edge straps and with the
# TopMetal2 straps as the grid generator leaves them, is built only for the
# IR map that the final grid is judged against.
set uniform_grid [setting_from_env UNIFORM_GRID 0]

# Scan
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_and_master sg13g2_and2_1
set clock_domains {clk_afe clk_core clk_ring}
set chain_balance 0.05
set chain_strip_height 40.0
set sync_search_depth 4

# Spare cells
# A cluster holds what a metal-only fix most often needs here: inverters,
# gates for an enable, a decode or a status bit, a multiplexer, two flops
# with reset and a buffer for a long net. Each group's clusters stand among
# the cells of its instance patterns, and the middle band's among all cells
# that no other group takes. Every input is tied low through tie cells of
# its own cluster, each tie driving at most the library's fanout of eight,
# so the flops are held in reset. The flops' clock pins take the clock of
# most registers around them, because sign-off fails a register that is
# clocked in no mode.
set spare_mix {
    inv   sg13g2_inv_2    2
    nand2 sg13g2_nand2_2  2
    nor2  sg13g2_nor2_2   2
    nand3 sg13g2_nand3_1  1
    a21oi sg13g2_a21oi_2  1
    o21ai sg13g2_o21ai_1  1
    xor2  sg13g2_xor2_1   1
    mux2  sg13g2_mux2_2   1
    flop  sg13g2_dfrbp_1  2
    buf   sg13g2_buf_8    1
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8
set spare_groups {
    lanes_a     {5 {u_side_a.u_lane0.* u_side_a.u_lane1.* u_side_a.u_coef0.* u_side_a.u_coef1.* u_side_a.u_hist.*
                    u_side_a.u_echo.x_filter* u_side_a.u_echo.pass_x* u_side_a.u_echo.held_x*}}
    lanes_b     {5 {u_side_b.u_lane0.* u_side_b.u_lane1.* u_side_b.u_coef0.* u_side_b.u_coef1.* u_side_b.u_hist.*
                    u_side_b.u_echo.x_filter* u_side_b.u_echo.pass_x* u_side_b.u_echo.held_x*}}
    ring_ports  {3 {u_ring.* u_framer.* u_settings_* u_status_* u_snapshot.*}}
    side_a      {11 {u_side_a.* u_queue_a.*}}
    side_b      {11 {u_side_b.* u_queue_b.*}}
    middle_band {5 {}}
}

# Placement and routing layers
# Timing-driven global placement left the placed design 1.3 ns better in
# func than plain global placement, at the same density.
set signal_layers {Metal2 Metal5}
set place_density 0.62
set place_timing_driven [setting_from_env PLACE_TIMING_DRIVEN 1]

# Reset trees
# The kit's cells may drive eight pins at most. Leaves drive registers
# nearby, the levels above them span ever wider areas.
set reset_tree_least_loads 64
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Decoupling
# Each cell's capacitance is the typical corner's, from its own simulation
# (make decap-capacitance). The need of each zone is the added decap of the
# decoupling plan in the specification, in nF, and the zones are filled in
# this order, the rest of the core last.
set decap_cells {sg13g2_decap_8 35.47e-15 sg13g2_decap_4 17.92e-15}
set decap_need {lanes_a 0.732 lanes_b 0.751 middle_band 1.972 serial_ports 0.007 test_corner 0.002 core 1.465}
set decap_room_sites 8
set decap_room_spacing 30.0
# Cells move at most this far, in um, to close gaps too small for decap.
# Trials with 2 and 6 um gave the same decap but less setup after the
# routed-database repair (specification, Decoupling).
set decap_compact_limit [setting_from_env DECAP_COMPACT_LIMIT 4.0]
