source flow/common.tcl
source flow/settings/trk_part.tcl
open_stage scan_swap

# supply nets
# The SRAMs' array supply VDDARRAY! is joined to VDD inside the partition.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps run over the SRAMs too and become the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
    -offset [expr {$strap_top_pitch / 4}] -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# code SRAMs
# Turned R90 or R270, an SRAM's Metal4 supply bars run east to west. Metal5
# straps lie on the bars along their whole length, in the bars' own pattern
# from each end, and the TopMetal1 straps above cross them.
define_pdn_grid -name srams -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
foreach offset $sram_bar_offsets {
    add_pdn_stripe -grid srams -layer Metal5 -width $sram_bar_width -spacing $sram_bar_width \
        -pitch $sram_bar_pitch -offset $offset -starts_with POWER -number_of_straps $sram_bar_pairs
}
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

save_stage grid
