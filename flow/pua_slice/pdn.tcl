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

# Place the straps on the supply columns
# A strap is 2.0 um wide, enough for the top's TopVia2 cuts, and the
# neighbouring columns stay free of signals (columns.tcl). The straps are the
# slice's supply pins. Every repeat holds the slice's own pair, and each
# repeat clear of the banks a second pair under the top's own columns, which
# join it. The second pair halves the length of cell rail that each strap
# feeds in the bank channels. Over a bank and in the band below it the
# second pair is left out, because with it detailed routing left shorts on
# Metal4 and Metal5 over the foot of the back-to-back banks that it could
# not clear.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_width $columns::strap_width
set strap_pitch [expr {$columns::repeat * $columns::pitch}]
set bank_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend bank_spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}

# Cell rails and TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set vdd_x [columns::x [dict get $columns::supply slice_vdd]]
set vss_x [columns::x [dict get $columns::supply slice_vss]]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing [expr {$vss_x - $vdd_x - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$vdd_x - $core_west}] -starts_with POWER
set second 0
for {set repeat 0} {$repeat < 8} {incr repeat} {
  set vdd_x [columns::x [expr {$repeat * $columns::repeat + [dict get $columns::supply top_vdd]}]]
  set vss_x [columns::x [expr {$repeat * $columns::repeat + [dict get $columns::supply top_vss]}]]
  set clear 1
  foreach span $bank_spans {
    if {$vss_x + $strap_width >= [lindex $span 0] && $vdd_x - $strap_width <= [lindex $span 1]} {
      set clear 0
    }
  }
  if {!$clear} {
    continue
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing [expr {$vss_x - $vdd_x - $strap_width}] \
    -pitch $strap_pitch -offset [expr {$vdd_x - $core_west}] -number_of_straps 1 -starts_with POWER
  incr second
}
puts "pdn: second strap pairs in $second repeats clear of the banks"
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
