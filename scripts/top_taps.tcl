# Supply tap positions of the top

set results build/pua_top/results/ihp-sg13g2/pua_top/base
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set slice_views build/pua_slice/results/ihp-sg13g2/pua_slice/base
if {[info exists env(TOP_SLICE_VIEWS)]} {
  set slice_views $env(TOP_SLICE_VIEWS)
}
set slice_mw $env(TOP_SLICE_MW)

# Read the power corner and the placed top
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty $slice_views/pua_slice_fast.lib
read_db $results/3_place.odb
read_sdc constraints/pua_top_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Load the grid with the top's cells and the slices' own power
# Every input toggles at a fifth of the clock rate, which is the workload's
# rate into the lanes. The slices' figure comes from their own runs.
set_power_activity -input -activity 0.2
report_power
set block [ord::get_db_block]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set_pdnsim_inst_power -inst $name -power [expr {$slice_mw / 1000.0}]
}
set_pdnsim_net_voltage -net VDD -voltage 1.32
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Find the TopMetal2 strap of a net nearest to a height
proc strap_at {net y} {
  set best ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $box]
      }
    }
  }
  return [lindex $best 1]
}

# Place a net's taps on the TopMetal2 straps nearest to the given fractions
proc tap_boxes {net columns rows} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach row $rows {
    set strap [strap_at $net [expr {[$die yMin] + $row * [$die dy]}]]
    set half [expr {([$strap yMax] - [$strap yMin]) / 2}]
    foreach column $columns {
      set x [expr {round([$die xMin] + $column * [$die dx])}]
      lappend boxes [list [expr {$x - $half}] [$strap yMin] [expr {$x + $half}] [$strap yMax]]
    }
  }
  return $boxes
}

# Feed a net at its taps alone, and return the worst drop in volts
# The strap pins are taken out of the solver's view beforehand, so that the
# taps are the only sources.
proc worst_drop {net_name columns rows} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set port [odb::dbBTerm_create $net "${net_name}_tap"]
  set pin [odb::dbBPin_create $port]
  foreach box [tap_boxes $net $columns $rows] {
    odb::dbBox_create $pin $layer {*}$box
  }
  $pin setPlacementStatus FIRM
  set file [file join build/pua_top/reports "taps_$net_name.csv"]
  analyze_power_grid -net $net_name -voltage_file $file -allow_reuse
  odb::dbBTerm_destroy $port
  set worst 0.0
  set nominal [expr {$net_name eq "VDD" ? 1.32 : 0.0}]
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($volts - $nominal))}]
  }
  close $stream
  return $worst
}

# Take the strap pins out of the solver's view
foreach net_name {VDD VSS} {
  foreach port [[$block findNet $net_name] getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Try tap rows and columns, as fractions of the die
# Wider searches put the optimum near columns at 15%, 50% and 85% of the
# width and rows at 30% and 80% of the height, so only its neighbourhood is
# tried here.
set best {}
foreach inset {0.12 0.15 0.18} {
  foreach low {0.28 0.3 0.32} {
    foreach high {0.8 0.85} {
      set columns [list $inset 0.5 [format %.2f [expr {1 - $inset}]]]
      set rows [list $low $high]
      set drop [worst_drop VDD $columns $rows]
      puts [format "top_taps: columns %s rows %s: worst VDD drop %.2f mV (%.3f%%)" \
        $columns $rows [expr {$drop * 1000}] [expr {$drop / 1.2 * 100}]]
      if {$best eq "" || $drop < [lindex $best 0]} {
        set best [list $drop $columns $rows]
      }
    }
  }
}
lassign $best drop columns rows
set ground [worst_drop VSS $columns $rows]
puts [format "top_taps: best columns %s rows %s, VDD %.2f mV, VSS %.2f mV" $columns $rows \
  [expr {$drop * 1000}] [expr {$ground * 1000}]]

# List the taps in microns for the sign-off configuration
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  foreach box [tap_boxes [$block findNet $net_name] $columns $rows] {
    lassign $box x_min y_min x_max y_max
    puts [format "top_taps: %s tap on TopMetal2 at %.2f %.2f" $net_name \
      [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
  }
}
