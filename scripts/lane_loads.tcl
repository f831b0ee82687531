# North lane loads

# Read the database with slow views at both corners
# The fitted layer values name both corners. Only the slow loads are used.
set views $::env(LOADS_SLICE_VIEWS)
set cell_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [list $cell_lib $sram_lib $views/pua_slice_slow.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LOADS_DB)
source flow/common/layer_rc_top.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::find_scene slow]
puts "lane_loads: $::env(LOADS_DB)"

# Estimate or extract the other nets
# Held lanes have no global route, so their wire load is taken from their
# drawn segments with the fitted layer capacitance.
set routed [expr {[[$block findNet lane_u_slice1_beat_data_5__stub] getWire] ne "NULL"}]
if {$routed} {
  puts "lane_loads: extracting the routed nets"
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  puts "lane_loads: estimating from the global routes"
  estimate_parasitics -global_routing
}
set capacitance [dict create]
foreach line [split [read [open flow/common/layer_rc_top.tcl]] \n] {
  if {[regexp {^set_layer_rc -corner slow -layer (\S+) .* -capacitance (\S+)} $line -> layer value]} {
    dict set capacitance $layer $value
  }
}

# Drawn load of a held lane, in fF
# The fitted values are in pF per um, and STA gives farads.
proc drawn_load {net} {
  global capacitance dbu
  set load 0.0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {![dict exists $capacitance $layer]} {
        continue
      }
      set length [expr {double(max([$box getDX], [$box getDY])) / $dbu}]
      set load [expr {$load + $length * [dict get $capacitance $layer] * 1e3}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set load [expr {$load + [sta::LibertyPort_capacitance [$pin liberty_port] $::corner max] * 1e15}]
    }
  }
  return $load
}

# Sort the loads by kind
set loads [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match lane_u_slice* $name]} {
    continue
  }
  set stub [string match *_stub $name]
  set base [expr {$stub ? [string range $name 0 end-5] : $name}]
  set channel [$block findInst ${base}_channel]
  set direction [expr {[[[$channel findITerm X] getNet] getName] eq $base ? "output" : "input"}]
  if {$stub} {
    set kind "stub, slice $direction"
  } else {
    set kind "lane, slice $direction"
  }
  if {[$net isSpecial]} {
    set load [drawn_load $net]
  } else {
    set load [expr {[[sta::find_net $name] capacitance $corner max] * 1e15}]
  }
  dict lappend loads $kind $load
}

# Report minimum, median and maximum in fF
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
puts [format "%-22s %6s %8s %8s %8s" kind nets min median max]
foreach kind [lsort [dict keys $loads]] {
  set values [dict get $loads $kind]
  puts [format "%-22s %6d %8.1f %8.1f %8.1f" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
}
