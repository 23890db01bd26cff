# Power grid

source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring sits between the core and the pads and takes the supply from the
# pad ring's own core supply rails. The first grid is uniform over the core.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The SRAM supply pins run upright on Metal4, and the core straps do not
# reach them, so each SRAM gets Metal5 straps across its pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} \
    -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
check_supply_pins
save_stage 4_power_grid
