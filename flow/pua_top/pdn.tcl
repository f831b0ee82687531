# Top power grid

source [file join [file dirname [info script]] .. common columns.tcl]

# Connect the supplies
# The header SRAMs' array supply VDDARRAY! is VDD too.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, strip columns and the TopMetal2 straps
# The TopMetal2 straps cover the whole die and are the block's supply pins,
# where the chip feeds it. pdngen leaves out the TopMetal1 columns over
# every macro that has a grid of its own.
# The straps are 13 um wide, for 65% of TopMetal2 against the kit's 70%
# density limit, and stand 7 um apart, above the 5 um that the kit
# recommends beside lines over 5 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 16.0 -pitch 40.0 -offset 8.0
add_pdn_stripe -grid core -layer TopMetal2 -width 13.0 -spacing 7.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 over the header SRAMs
# Their supply pins run upright on Metal4, VDD! in the lower fifth and
# VDDARRAY! above it. Stripes every 19.8 um reach both.
define_pdn_grid -name header -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid header -layer Metal5 -width 2.0 -spacing 7.9 -pitch 19.8 -offset 4.0 \
  -starts_with POWER
add_pdn_stripe -grid header -layer TopMetal1 -width 4.0 -spacing 16.0 -pitch 40.0 -offset 8.0
add_pdn_connect -grid header -layers {Metal4 Metal5}
add_pdn_connect -grid header -layers {Metal5 TopMetal1}
add_pdn_connect -grid header -layers {TopMetal1 TopMetal2}

# Supply columns over the slices
# The top owns two TopMetal1 columns in every repeat of the column plan,
# over every slice, because the top's analysis does not conduct through a
# slice. pdngen draws a column 2.0 um wide, since a TopVia2 cut with its
# enclosure needs 1.9 um of TopMetal1, and pdn_channel.tcl widens it to
# 4.0 um over the slices. The lane wires give up its neighbours.
# The TopMetal2 straps join the slices' TopMetal1 supply pins in the same grid.
# The slices' halos cover the channel between the slice rows, so that the
# core grid's TopMetal1 stripes stay out of it. Those stripes lie off the
# column plan and would close half of the TopMetal1 tracks on which the north
# lanes cross that channel. The vertical channel keeps them, because its
# short rows have no other supply. The columns themselves cross the channel
# and feed its rails after pdngen (pdn_channel.tcl).
# The south slices' halos also reach 14 um down into the strip, over its
# top two rows, where the north lanes turn down to their strip buffers
# (lanes.tcl). The strip's stripes stop under those rows, since a stripe
# there would close about 45% of the columns to the lanes.
# An east slice is mirrored, so there its VSS column comes first from the
# west, and snapping puts every column on its track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width $columns::strap_width
set repeat [expr {$columns::repeat * $columns::pitch}]
set vdd_x [columns::x [dict get $columns::supply top_vdd]]
set vss_x [columns::x [dict get $columns::supply top_vss]]
set column_spacing [expr {$vss_x - $vdd_x - $column_width}]
set channel $::env(TOP_CHANNEL)
set turn_rows 14.0
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} halo [list \
    [list 0 $turn_rows 0 $channel] [list 0 $channel 0 0] [list 0 $channel 0 0] [list 0 $turn_rows 0 $channel]] {
  set slice [$block findInst $name]
  set width [expr {double([[$slice getMaster] getWidth]) / $dbu}]
  if {[$slice getOrient] eq "R0"} {
    set first [expr {$vdd_x - $column_width / 2}]
    set polarity POWER
  } else {
    set first [expr {fmod($width - $vss_x, $repeat) - $column_width / 2}]
    set polarity GROUND
  }
  define_pdn_grid -name columns_$name -macro -instances $name -voltage_domains CORE \
    -grid_over_boundary -halo $halo
  add_pdn_stripe -grid columns_$name -layer TopMetal1 -width $column_width \
    -spacing $column_spacing -pitch $repeat -offset $first -starts_with $polarity -snap_to_grid
  add_pdn_connect -grid columns_$name -layers {TopMetal1 TopMetal2}
}

