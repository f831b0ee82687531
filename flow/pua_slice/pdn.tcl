# Slice power grid

source [file join [file dirname [info script]] .. common columns.tcl]

# Connect the supplies
# The banks' array supply VDDARRAY! is VDD too.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Place the straps on the slice's supply columns
# A strap is 2.0 um wide, enough for the top's TopVia2 cuts, and the
# neighbouring columns stay free of signals (columns.tcl). The straps are the
# slice's supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set vdd_x [columns::x [dict get $columns::supply slice_vdd]]
set vss_x [columns::x [dict get $columns::supply slice_vss]]
set strap_width $columns::strap_width
set strap_offset [expr {$vdd_x - $core_west}]
set strap_spacing [expr {$vss_x - $vdd_x - $strap_width}]
set strap_pitch [expr {$columns::repeat * $columns::pitch}]

# Cell rails and TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Join the banks to the straps above them
# A bank's Metal4 supply pins run across it, 2.81 um wide every 5.62 um,
# VDD and VSS in turn. VDD! covers one third of a VDD row and VDDARRAY! the
# rest, so a Metal5 stripe over a row joins both to whichever strap crosses
# the bank. A stripe pair over every fourth pair of rows leaves seven eighths
# of Metal5 over the bank to the wires that cross it. The rows of the wider
# half of the bank set the offsets, which differ between the orientations.
foreach orient {R90 R270} offset {3.255 11.285} first {POWER GROUND} {
  define_pdn_grid -name bank_$orient -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -orient $orient \
    -voltage_domains CORE
  add_pdn_stripe -grid bank_$orient -layer Metal5 -width 2.81 -spacing 2.81 -pitch 44.96 \
    -offset $offset -starts_with $first
  add_pdn_connect -grid bank_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid bank_$orient -layers {Metal5 TopMetal1}
}
