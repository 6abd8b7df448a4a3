# ----------------------------------------------------------------------------
# pdn.tcl : power grid of otdoa_rx
# ----------------------------------------------------------------------------
source flow/settings.tcl

read_db $build_dir/2_1_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================
# The SRAMs have a periphery supply (VDD!) and an array supply (VDDARRAY!),
# both on VDD in this block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the
# chip, so the grid stops below it. The rails reach TopMetal1 by via stacks
# where the straps cross them. Metal5 runs parallel to the rails, so a core
# strap over a rail would block those stacks (PDN-0179): the Metal5 straps
# are centred between two rails, and their pitch is the TopMetal1 pitch, a
# whole number of rows, so every one of them stays clear of the stacks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $core_m5_width \
    -pitch $core_m5_pitch -offset $core_m5_offset -spacing $core_m5_spacing
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width \
    -pitch $tm1_strap_pitch -offset $tm1_strap_offset

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ============================================================================
# Macro grid
# ============================================================================
# The SRAM supply pins run upright on Metal4, VDD! over the periphery end
# and VDDARRAY! over the array. Metal5 straps at this pitch cross both
# regions in either orientation and carry them up to TopMetal1.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_.*} \
    -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_m5_width \
    -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Checks and write
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_2_pdn.odb
